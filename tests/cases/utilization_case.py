#!/usr/bin/env python3
"""Copies of a layout that fill the core to a given share, which the floorplan check's utilization bound must reject.

Cells are taken out (repair buffers first) or copies of one buffer added.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
REMOVABLE = re.compile(r"(^|/)(hold|rebuffer|split|load_slew)\d+$")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def write_text(path, lines):
    opener = gzip.open(path, "wt") if str(path).endswith(".gz") else open(path, "w")
    with opener as out:
        out.writelines(lines)


def utilization(lines, sizes, core_area):
    area = 0.0
    for line in lines:
        found = COMPONENT.match(line)
        if found and found.group(2) in sizes and not found.group(2).startswith(("FILLER", "DECAP")):
            width, height = sizes[found.group(2)]
            area += width * height
    return area / core_area


def scale(source, target, percent, settings_path):
    settings = check_floorplan.read_settings(settings_path)
    lef = check_floorplan.read_lef(check_floorplan.tcl_list(settings["cell_lefs"])
                                   + check_floorplan.tcl_list(settings["macro_lefs"]))
    sizes = {name: cell["size"] for name, cell in lef.items()}
    with open_text(source) as text:
        lines = text.readlines()
    units = float(next(re.search(r"MICRONS\s+(\d+)", line).group(1) for line in lines if line.startswith("UNITS")))
    corners = next(re.findall(r"-?\d+", line) for line in lines if line.startswith("DIEAREA"))
    die = [float(value) / units for value in corners]
    margin = float(settings["core_margin"])
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    goal = percent / 100.0
    now = utilization(lines, sizes, core_area)

    # Too full: drop repair buffers first, then other logic cells, never
    # a macro, tap, spare or flop
    for removable in (lambda name, master: REMOVABLE.search(name),
                      lambda name, master: not master.startswith(("TAPCELL", "SDF", "DFF", "fakeram"))
                      and not name.startswith("spare_")):
        for index in range(len(lines) - 1, -1, -1):
            if now <= goal + 0.00005:
                break
            found = COMPONENT.match(lines[index])
            if not found or not lines[index].strip().endswith(";"):
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if master in sizes and removable(name, master):
                width, height = sizes[master]
                if now - width * height / core_area >= goal:
                    now -= width * height / core_area
                    lines[index] = ""

    # Too empty: add buffers on top of the first placed one
    buffer = "BUFx2_ASAP7_75t_L"
    width, height = sizes[buffer]
    added = []
    while now < goal:
        added.append(f"    - utilization_case_{len(added)} {buffer} + PLACED ( 10000 10000 ) N ;\n")
        now += width * height / core_area
    if added:
        at = next(i for i, line in enumerate(lines) if line.strip().startswith("END COMPONENTS"))
        lines[at:at] = added
    lines = [line for line in lines if line]
    count = sum(1 for line in lines if COMPONENT.match(line))
    lines = [re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", line) for line in lines]
    write_text(target, lines)
    print(f"utilization_case: {target} at {100 * now:.4f}% of the core")
    if abs(now - goal) > 0.0001:
        sys.exit(f"utilization_case: could not come within 0.01 points of {percent}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--percent", type=float, required=True)
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    args = parser.parse_args()
    scale(args.source, args.target, args.percent, args.settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
