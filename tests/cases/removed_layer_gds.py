#!/usr/bin/env python3
import sys

import klayout.db as kdb

# A strap on M7 with a via and an M8 wire over it, as a grid above M7 would leave
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("lap")
strap = kdb.DBox(1.0, 0.0, 1.544, 20.0)
top.shapes(layout.layer(70, 0)).insert(strap)
top.shapes(layout.layer(75, 0)).insert(kdb.DBox(1.2, 5.0, 1.232, 5.032))
top.shapes(layout.layer(80, 0)).insert(kdb.DBox(0.0, 4.9, 30.0, 5.3))

clean = len(sys.argv) > 2 and sys.argv[2] == "--clean"
if clean:
    for layer in (75, 80):
        top.shapes(layout.layer(layer, 0)).clear()
layout.write(sys.argv[1])
