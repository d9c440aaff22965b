#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block, and the frozen ones among them."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_map(technology):
    """Drawing layers of the technology's map, name -> (layer, datatype)."""
    with open(technology) as handle:
        text = handle.read()
    layers = {}
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if datatype == "0" and name not in ("BOUNDARY", "DIEAREA"):
            layers[name] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"mask_diff: no layer map in {technology}")
    return layers


def load(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"mask_diff: no cell {top} in {path}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", default="phrae_plp")
    parser.add_argument("--frozen", nargs="+", default=[], help="layers that must not change")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layers = layer_map(args.technology)
    unknown = [name for name in args.frozen if name not in layers]
    if unknown:
        sys.exit(f"mask_diff: frozen layers not in the map: {' '.join(unknown)}")
    before, before_top = load(args.before, args.top)
    after, after_top = load(args.after, args.top)
    store = kdb.DeepShapeStore()
    store.threads = args.threads

    changed = []
    print(f"{'layer':6s} {'shapes before':>14s} {'after':>10s} {'differ (um2)':>14s}")
    for name, (number, datatype) in layers.items():
        old_index = before.find_layer(number, datatype)
        new_index = after.find_layer(number, datatype)
        old = kdb.Region(before_top.begin_shapes_rec(old_index), store) if old_index is not None else kdb.Region()
        new = kdb.Region(after_top.begin_shapes_rec(new_index), store) if new_index is not None else kdb.Region()
        difference = old ^ new
        area = difference.area() * before.dbu * before.dbu
        print(f"{name:6s} {old.count():14d} {new.count():10d} {area:14.6f}")
        if not difference.is_empty():
            changed.append(name)
    print(f"masks that differ: {' '.join(changed) if changed else 'none'}")
    broken = [name for name in args.frozen if name in changed]
    if broken:
        print(f"FAIL  frozen masks differ: {' '.join(broken)}")
        return 1
    print(f"PASS  frozen masks unchanged: {' '.join(args.frozen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
