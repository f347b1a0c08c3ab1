.. Written by scripts/feed_currents.py (make feed-currents) from the top's last
   sign-off run; not edited by hand.

.. list-table::
   :header-rows: 1

   * - Strap centre y um
     - Net
     - West end mA
     - East end mA
   * - 13.60
     - ``VSS``
     - 0.505
     - 0.523
   * - 51.40
     - ``VDD``
     - 0.570
     - 0.558
   * - 89.20
     - ``VSS``
     - 0.538
     - 0.551
   * - 127.00
     - ``VDD``
     - 0.605
     - 0.598
   * - 164.80
     - ``VSS``
     - 0.611
     - 0.612
   * - 202.60
     - ``VDD``
     - 0.680
     - 0.686
   * - 240.40
     - ``VSS``
     - 0.737
     - 0.715
   * - 278.20
     - ``VDD``
     - 0.808
     - 0.840
   * - 316.00
     - ``VSS``
     - 0.943
     - 0.878
   * - 353.80
     - ``VDD``
     - 1.011
     - 1.092
   * - 391.60
     - ``VSS``
     - 1.273
     - 1.129
   * - 429.40
     - ``VDD``
     - 1.325
     - 1.496
   * - 467.20
     - ``VSS``
     - 1.799
     - 1.514
   * - 505.00
     - ``VDD``
     - 1.510
     - 1.740
   * - 542.80
     - ``VSS``
     - 1.483
     - 1.286
   * - 580.60
     - ``VDD``
     - 1.125
     - 1.239
   * - 618.40
     - ``VSS``
     - 1.079
     - 0.984
   * - 656.20
     - ``VDD``
     - 0.875
     - 0.925
   * - 694.00
     - ``VSS``
     - 0.828
     - 0.790
   * - 731.80
     - ``VDD``
     - 0.712
     - 0.728
   * - 769.60
     - ``VSS``
     - 0.675
     - 0.667
   * - 807.40
     - ``VDD``
     - 0.609
     - 0.606
   * - 845.20
     - ``VSS``
     - 0.588
     - 0.595
   * - 883.00
     - ``VDD``
     - 0.548
     - 0.536
   * - 920.80
     - ``VSS``
     - 0.548
     - 0.562
   * - 958.60
     - ``VDD``
     - 0.520
     - 0.504
   * - 996.40
     - ``VSS``
     - 0.254
     - 0.165
   * - 1034.20
     - ``VDD``
     - 0.288
     - 0.191
   * - 1072.00
     - ``VSS``
     - 0.260
     - 0.173
   * - 1109.80
     - ``VDD``
     - 0.291
     - 0.201
   * - 1147.60
     - ``VSS``
     - 0.265
     - 0.186
   * - 1185.40
     - ``VDD``
     - 0.287
     - 0.209
   * - 1223.20
     - ``VSS``
     - 0.255
     - 0.195
   * - 1261.00
     - ``VDD``
     - 0.284
     - 0.213
   * - 1298.80
     - ``VSS``
     - 0.239
     - 0.199
   * - 1336.60
     - ``VDD``
     - 0.271
     - 0.213
   * - 1374.40
     - ``VSS``
     - 0.220
     - 0.193
   * - 1412.20
     - ``VDD``
     - 0.258
     - 0.210
   * - 1450.00
     - ``VSS``
     - 0.210
     - 0.186
   * - 1487.80
     - ``VDD``
     - 0.531
     - 0.516
   * - 1525.60
     - ``VSS``
     - 0.589
     - 0.602
   * - 1563.40
     - ``VDD``
     - 0.562
     - 0.551
   * - 1601.20
     - ``VSS``
     - 0.633
     - 0.639
   * - 1639.00
     - ``VDD``
     - 0.627
     - 0.627
   * - 1676.80
     - ``VSS``
     - 0.731
     - 0.720
   * - 1714.60
     - ``VDD``
     - 0.738
     - 0.759
   * - 1752.40
     - ``VSS``
     - 0.903
     - 0.856
   * - 1790.20
     - ``VDD``
     - 0.914
     - 0.974
   * - 1828.00
     - ``VSS``
     - 1.186
     - 1.074
   * - 1865.80
     - ``VDD``
     - 1.186
     - 1.319
   * - 1903.60
     - ``VSS``
     - 1.643
     - 1.411
   * - 1941.40
     - ``VDD``
     - 1.605
     - 1.869
   * - 1979.20
     - ``VSS``
     - 1.719
     - 1.467
   * - 2017.00
     - ``VDD``
     - 1.235
     - 1.382
   * - 2054.80
     - ``VSS``
     - 1.235
     - 1.111
   * - 2092.60
     - ``VDD``
     - 0.948
     - 1.015
   * - 2130.40
     - ``VSS``
     - 0.936
     - 0.883
   * - 2168.20
     - ``VDD``
     - 0.762
     - 0.786
   * - 2206.00
     - ``VSS``
     - 0.754
     - 0.739
   * - 2243.80
     - ``VDD``
     - 0.644
     - 0.646
   * - 2281.60
     - ``VSS``
     - 0.650
     - 0.654
   * - 2319.40
     - ``VDD``
     - 0.575
     - 0.566
   * - 2357.20
     - ``VSS``
     - 0.603
     - 0.616
   * - 2395.00
     - ``VDD``
     - 0.544
     - 0.529
