#!/usr/bin/env python3
"""Copy of a block's GDS with one M1 rectangle added, for the mask comparison's failing case."""

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
m1 = layout.layer(19, 0)
box = top.dbbox()
x = box.left + box.width() / 2
y = box.bottom + box.height() / 2
top.shapes(m1).insert(kdb.DBox(x, y, x + 0.018, y + 0.2))
layout.write(target)
print(f"M1 rectangle added at {x:.3f} {y:.3f}")
