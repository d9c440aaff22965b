#!/usr/bin/env python3
"""Share of the die that one or more DRC runs of the sign-off checked.

Each run leaves the layout of every window it checked as drc/windowN.gds.
A window's box is taken as the median of its layers' extents, since the
clip keeps shapes that cross its edge. The share is an estimate by area.
With --changes, each listed cell or net box is matched to the runs whose
windows hold it whole, and those that no run held are listed. With
--spares, each spare cluster of the DEF is such an item.
"""

import argparse
import glob
import os
import re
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
    parser.add_argument("--changes", help="file of 'cell|net NAME X0 Y0 X1 Y1' lines, in um")
    parser.add_argument("--spares", help="DEF whose spare clusters are matched as items")
    parser.add_argument("--lef", action="append", default=[], help="a cell LEF, for the spares' widths (repeat)")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    changes = read_changes(args.changes) if args.changes else []
    if args.spares:
        changes += read_clusters(args.spares, args.lef)
    drawn = {}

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
        for kind, name, box in changes:
            if (kdb.Region(box.to_itype(DBU)) - region).is_empty():
                drawn.setdefault((kind, name), []).append(os.path.basename(os.path.normpath(run)))
        together = (together + region).merged()
        run_share = (region & die_region).area() / die_region.area()
        share = (together & die_region).area() / die_region.area()
        print(f"{run}: {len(files)} windows, {100 * run_share:.1f}% of the die, {100 * share:.1f}% together so far")
    print(f"together {100 * (together & die_region).area() / die_region.area():.1f}% of the die")
    if changes:
        report_changes(changes, drawn, together, args.runs)


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[0] not in ("cell", "net"):
                sys.exit(f"drc_windows: {path}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (float(word) for word in words[2:])
            changes.append((words[0], words[1], kdb.DBox(x0, y0, x1, y1)))
    if not changes:
        sys.exit(f"drc_windows: {path} lists nothing")
    return changes


def read_clusters(path, lefs):
    """One box for each spare cluster, around its cells."""
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    component = re.compile(r"^\s*- (spare_(\d+)_\w+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    boxes = {}
    for match in component.finditer(text):
        master = match.group(3)
        if master not in sizes:
            sys.exit(f"drc_windows: no LEF size for {master}")
        width, height = sizes[master]
        if match.group(6) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(4)) / units, float(match.group(5)) / units
        box = kdb.DBox(x, y, x + width, y + height)
        cluster = f"spare_{match.group(2)}"
        boxes[cluster] = boxes[cluster] + box if cluster in boxes else box
    if not boxes:
        sys.exit(f"drc_windows: no spare cells in {path}")
    return [("cluster", name, box) for name, box in sorted(boxes.items())]


def report_changes(changes, drawn, together, runs):
    """Items drawn whole by one run, and the share of each that the runs together drew."""
    for kind in ("cell", "net", "cluster"):
        items = [(name, box) for item_kind, name, box in changes if item_kind == kind]
        if not items:
            continue
        held = [name for name, _ in items if (kind, name) in drawn]
        print(f"{kind}s drawn whole by one run: {len(held)} of {len(items)}")
        for run in runs:
            label = os.path.basename(os.path.normpath(run))
            count = sum(1 for name, _ in items if label in drawn.get((kind, name), []))
            print(f"  {label}: {count}")
        partial = []
        for name, box in items:
            region = kdb.Region(box.enlarged(0.001, 0.001).to_itype(DBU))
            share = (region & together).area() / region.area()
            if share < 1.0:
                partial.append((share, name))
        print(f"{kind}s inside the runs' windows together: {len(items) - len(partial)} of {len(items)}")
        for share, name in sorted(partial):
            print(f"  not drawn whole: {kind} {name} ({100 * share:.0f}% of its box drawn)")

if __name__ == "__main__":
    main()
