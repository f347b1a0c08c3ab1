[power]
# Both ends of each TopMetal2 strap, where the chip joins it. Written by
# scripts/power_sources.py from the routed DEF (make power-sources).
sources.VDD = [
  ["TopMetal2", 2.060, 51.400],
  ["TopMetal2", 4858.420, 51.400],
  ["TopMetal2", 2.060, 127.000],
  ["TopMetal2", 4858.420, 127.000],
  ["TopMetal2", 2.060, 202.600],
  ["TopMetal2", 4858.420, 202.600],
  ["TopMetal2", 2.060, 278.200],
  ["TopMetal2", 4858.420, 278.200],
  ["TopMetal2", 2.060, 353.800],
  ["TopMetal2", 4858.420, 353.800],
  ["TopMetal2", 2.060, 429.400],
  ["TopMetal2", 4858.420, 429.400],
  ["TopMetal2", 2.060, 505.000],
  ["TopMetal2", 4858.420, 505.000],
  ["TopMetal2", 2.060, 580.600],
  ["TopMetal2", 4858.420, 580.600],
  ["TopMetal2", 2.060, 656.200],
  ["TopMetal2", 4858.420, 656.200],
  ["TopMetal2", 2.060, 731.800],
  ["TopMetal2", 4858.420, 731.800],
  ["TopMetal2", 2.060, 807.400],
  ["TopMetal2", 4858.420, 807.400],
  ["TopMetal2", 2.060, 883.000],
  ["TopMetal2", 4858.420, 883.000],
  ["TopMetal2", 2.060, 958.600],
  ["TopMetal2", 4858.420, 958.600],
  ["TopMetal2", 2.060, 1034.200],
  ["TopMetal2", 4858.420, 1034.200],
  ["TopMetal2", 2.060, 1109.800],
  ["TopMetal2", 4858.420, 1109.800],
  ["TopMetal2", 2.060, 1185.400],
  ["TopMetal2", 4858.420, 1185.400],
  ["TopMetal2", 2.060, 1261.000],
  ["TopMetal2", 4858.420, 1261.000],
  ["TopMetal2", 2.060, 1336.600],
  ["TopMetal2", 4858.420, 1336.600],
  ["TopMetal2", 2.060, 1412.200],
  ["TopMetal2", 4858.420, 1412.200],
  ["TopMetal2", 2.060, 1487.800],
  ["TopMetal2", 4858.420, 1487.800],
  ["TopMetal2", 2.060, 1563.400],
  ["TopMetal2", 4858.420, 1563.400],
  ["TopMetal2", 2.060, 1639.000],
  ["TopMetal2", 4858.420, 1639.000],
  ["TopMetal2", 2.060, 1714.600],
  ["TopMetal2", 4858.420, 1714.600],
  ["TopMetal2", 2.060, 1790.200],
  ["TopMetal2", 4858.420, 1790.200],
  ["TopMetal2", 2.060, 1865.800],
  ["TopMetal2", 4858.420, 1865.800],
  ["TopMetal2", 2.060, 1941.400],
  ["TopMetal2", 4858.420, 1941.400],
  ["TopMetal2", 2.060, 2017.000],
  ["TopMetal2", 4858.420, 2017.000],
  ["TopMetal2", 2.060, 2092.600],
  ["TopMetal2", 4858.420, 2092.600],
  ["TopMetal2", 2.060, 2168.200],
  ["TopMetal2", 4858.420, 2168.200],
  ["TopMetal2", 2.060, 2243.800],
  ["TopMetal2", 4858.420, 2243.800],
  ["TopMetal2", 2.060, 2319.400],
  ["TopMetal2", 4858.420, 2319.400],
  ["TopMetal2", 2.060, 2395.000],
  ["TopMetal2", 4858.420, 2395.000],
]
sources.VSS = [
  ["TopMetal2", 2.060, 13.600],
  ["TopMetal2", 4858.420, 13.600],
  ["TopMetal2", 2.060, 89.200],
  ["TopMetal2", 4858.420, 89.200],
  ["TopMetal2", 2.060, 164.800],
  ["TopMetal2", 4858.420, 164.800],
  ["TopMetal2", 2.060, 240.400],
  ["TopMetal2", 4858.420, 240.400],
  ["TopMetal2", 2.060, 316.000],
  ["TopMetal2", 4858.420, 316.000],
  ["TopMetal2", 2.060, 391.600],
  ["TopMetal2", 4858.420, 391.600],
  ["TopMetal2", 2.060, 467.200],
  ["TopMetal2", 4858.420, 467.200],
  ["TopMetal2", 2.060, 542.800],
  ["TopMetal2", 4858.420, 542.800],
  ["TopMetal2", 2.060, 618.400],
  ["TopMetal2", 4858.420, 618.400],
  ["TopMetal2", 2.060, 694.000],
  ["TopMetal2", 4858.420, 694.000],
  ["TopMetal2", 2.060, 769.600],
  ["TopMetal2", 4858.420, 769.600],
  ["TopMetal2", 2.060, 845.200],
  ["TopMetal2", 4858.420, 845.200],
  ["TopMetal2", 2.060, 920.800],
  ["TopMetal2", 4858.420, 920.800],
  ["TopMetal2", 2.060, 996.400],
  ["TopMetal2", 4858.420, 996.400],
  ["TopMetal2", 2.060, 1072.000],
  ["TopMetal2", 4858.420, 1072.000],
  ["TopMetal2", 2.060, 1147.600],
  ["TopMetal2", 4858.420, 1147.600],
  ["TopMetal2", 2.060, 1223.200],
  ["TopMetal2", 4858.420, 1223.200],
  ["TopMetal2", 2.060, 1298.800],
  ["TopMetal2", 4858.420, 1298.800],
  ["TopMetal2", 2.060, 1374.400],
  ["TopMetal2", 4858.420, 1374.400],
  ["TopMetal2", 2.060, 1450.000],
  ["TopMetal2", 4858.420, 1450.000],
  ["TopMetal2", 2.060, 1525.600],
  ["TopMetal2", 4858.420, 1525.600],
  ["TopMetal2", 2.060, 1601.200],
  ["TopMetal2", 4858.420, 1601.200],
  ["TopMetal2", 2.060, 1676.800],
  ["TopMetal2", 4858.420, 1676.800],
  ["TopMetal2", 2.060, 1752.400],
  ["TopMetal2", 4858.420, 1752.400],
  ["TopMetal2", 2.060, 1828.000],
  ["TopMetal2", 4858.420, 1828.000],
  ["TopMetal2", 2.060, 1903.600],
  ["TopMetal2", 4858.420, 1903.600],
  ["TopMetal2", 2.060, 1979.200],
  ["TopMetal2", 4858.420, 1979.200],
  ["TopMetal2", 2.060, 2054.800],
  ["TopMetal2", 4858.420, 2054.800],
  ["TopMetal2", 2.060, 2130.400],
  ["TopMetal2", 4858.420, 2130.400],
  ["TopMetal2", 2.060, 2206.000],
  ["TopMetal2", 4858.420, 2206.000],
  ["TopMetal2", 2.060, 2281.600],
  ["TopMetal2", 4858.420, 2281.600],
  ["TopMetal2", 2.060, 2357.200],
  ["TopMetal2", 4858.420, 2357.200],
]
