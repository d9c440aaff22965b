#!/usr/bin/env python3
"""Bad copies of the hand-off views for the read-back check: one LEF pin moved, one model arc dropped, or one
arc made 40 ps tighter."""

import argparse
import re
import shutil
import sys
from pathlib import Path

DESIGN = "phrae_plp"
FILES = [f"{DESIGN}.lef"] + [f"{DESIGN}_{corner}.lib" for corner in ("slow", "typical", "fast")]

# eg1_data[5] is moved 1 um north along the east edge, onto no slot of the
# order; the slow model loses the setup arcs of wb_tvalid
MOVED_PIN = "eg1_data[5]"
MOVED_BY = 1.0
ARC_PIN = "wb_tvalid"
ARC_TYPE = "setup_rising"

# The slow model asks 40 ps more setup of cp3_valid than the block needs
SHIFT_PIN = "cp3_valid"
SHIFT_PS = 40.0


def move_pin(path):
    text = path.read_text()
    block = re.search(r"^(\s*PIN\s+" + re.escape(MOVED_PIN) + r"\s*\n.*?^\s*END\s+" + re.escape(MOVED_PIN) + r"\s*$)",
                      text, re.S | re.M)
    if not block:
        sys.exit(f"views_bad: no pin {MOVED_PIN} in {path}")

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:.3f} {y0 + MOVED_BY:.3f} {x1:.3f} {y1 + MOVED_BY:.3f} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, block.group(1))
    path.write_text(text[:block.start(1)] + moved + text[block.end(1):])


def drop_arc(path):
    text = path.read_text()
    start = text.find(f'pin("{ARC_PIN}")')
    if start < 0:
        sys.exit(f"views_bad: no pin {ARC_PIN} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    pin = text[start:end]
    kept, dropped, position = [], 0, 0
    for group in re.finditer(r"^\s*timing\(\)\s*\{", pin, re.M):
        depth, index = 0, group.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(pin[index], 0)
            if depth == 0:
                break
            index += 1
        body = pin[group.start():index + 1]
        if re.search(r"timing_type\s*:\s*" + ARC_TYPE + ";", body):
            kept.append(pin[position:group.start()])
            position = index + 1
            dropped += 1
    if not dropped:
        sys.exit(f"views_bad: {ARC_PIN} has no {ARC_TYPE} arc in {path}")
    kept.append(pin[position:])
    path.write_text(text[:start] + "".join(kept) + text[end:])


def shift_arc(path):
    text = path.read_text()
    start = text.find(f'pin("{SHIFT_PIN}")')
    if start < 0:
        sys.exit(f"views_bad: no pin {SHIFT_PIN} in {path}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    pin = text[start:end]
    arc = re.search(r"timing_type\s*:\s*setup_rising;(.*?)\n      \}", pin, re.S)
    if not arc:
        sys.exit(f"views_bad: {SHIFT_PIN} has no setup_rising arc in {path}")

    def shifted(match):
        numbers = [f"{float(value) + SHIFT_PS:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    body = re.sub(r'"([-0-9.,eE]+)"', shifted, arc.group(1))
    pin = pin[:arc.start(1)] + body + pin[arc.end(1):]
    path.write_text(text[:start] + pin + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["pin", "arc", "shift"])
    parser.add_argument("source", type=Path, help="folder of good views")
    parser.add_argument("output", type=Path, help="folder for the bad copy; may be the source")
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        if (args.source / name).resolve() != (args.output / name).resolve():
            shutil.copyfile(args.source / name, args.output / name)
    if args.fault == "pin":
        move_pin(args.output / f"{DESIGN}.lef")
        print(f"views_bad: {MOVED_PIN} moved {MOVED_BY} um north")
    elif args.fault == "shift":
        shift_arc(args.output / f"{DESIGN}_slow.lib")
        print(f"views_bad: setup_rising arc of {SHIFT_PIN} {SHIFT_PS:g} ps tighter in the slow model")
    else:
        drop_arc(args.output / f"{DESIGN}_slow.lib")
        print(f"views_bad: {ARC_TYPE} arcs of {ARC_PIN} dropped from the slow model")


if __name__ == "__main__":
    main()
