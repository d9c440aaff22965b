#!/usr/bin/env python3
"""Share of the die that one or more DRC runs of the sign-off checked.

Each run leaves the layout of every window it checked as drc/windowN.gds.
A window's box is taken as the median of its layers' extents, since the
clip keeps shapes that cross its edge. The share is an estimate by area.
"""

import argparse
import glob
import os
import sys

import klayout.db as kdb

DBU = 0.001


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def window_box(path, die):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 0.5 * die.width() or box.height() > 0.5 * die.height():
            continue
        boxes.append(box)
    if not boxes:
        sys.exit(f"drc_windows: no layer of {path} lies within one window")
    return kdb.DBox(median(b.left for b in boxes), median(b.bottom for b in boxes),
                    median(b.right for b in boxes), median(b.top for b in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    die = kdb.DBox(0, 0, args.die[0], args.die[1])
    die_region = kdb.Region(die.to_itype(DBU))
    together = kdb.Region()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: no window layouts in {run}/drc")
        region = kdb.Region()
        for path in files:
            region.insert(window_box(path, die).to_itype(DBU))
        region.merge()
        together = (together + region).merged()
        run_share = (region & die_region).area() / die_region.area()
        share = (together & die_region).area() / die_region.area()
        print(f"{run}: {len(files)} windows, {100 * run_share:.1f}% of the die, {100 * share:.1f}% together so far")
    print(f"together {100 * (together & die_region).area() / die_region.area():.1f}% of the die")


if __name__ == "__main__":
    main()
