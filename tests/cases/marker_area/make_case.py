"""Writes small.gds and small.lyrdb into a folder: one Metal2 piece of 0.06 um2
under an M2.d marker, which scripts/check_marker_area.py must fail.

    $PYTHON_EXE tests/cases/marker_area/make_case.py build/marker_case
    $PYTHON_EXE scripts/check_marker_area.py build/marker_case/small.gds small \
        build/marker_case/small.lyrdb      # exits 1: 0.0600 um2, least 0.144
"""
import os
import sys

import klayout.db as db

here = sys.argv[1]
os.makedirs(here, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("small")
cell.shapes(layout.layer(10, 0)).insert(db.DBox(1.0, 1.0, 1.2, 1.3))
layout.write(os.path.join(here, "small.gds"))

with open(os.path.join(here, "small.lyrdb"), "w") as markers:
    markers.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>small</top-cell>
 <items>
  <item>
   <category>'M2.d'</category>
   <cell>small</cell>
   <values>
    <value>polygon: (1,1;1,1.3;1.2,1.3;1.2,1)</value>
   </values>
  </item>
 </items>
</report-database>
""")
