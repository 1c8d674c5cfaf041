#!/usr/bin/env python3
"""M8 test layout for the deck's spacing rules between long straps."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("m8_spacing")
m8 = layout.layer(80, 0)


def strap(x0, y0, x1, y1):
    top.shapes(m8).insert(db.DBox(x0, y0, x1, y1))


# Released straps over a pin pair, 0.488 um wide and 0.096 um apart
strap(0, 0, 20, 0.488)
strap(0, 0.584, 20, 1.072)

# A 2.0 um strap 1.0 um from the pair
strap(0, 2.072, 20, 4.072)

# A 2.0 um strap only 0.6 um from a 0.488 um strap
strap(30, 0, 50, 0.488)
strap(30, 1.088, 50, 3.088)

# Two 2.0 um straps 1.0 um apart
strap(90, 0, 110, 2.0)
strap(90, 3.0, 110, 5.0)

layout.write(sys.argv[1])
print(f"m8 spacing: wrote {sys.argv[1]}")
