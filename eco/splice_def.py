#!/usr/bin/env python3
"""Splice the ECO's new wires into the edited released DEF.

Ties lose their vias onto the pins that left them, a tie with no pin left
loses its wires, and the changed nets gain the wires that the router drew in
its own session. Every other line of the edited DEF is kept as it is.
"""

import argparse
import re
import sys

VIA_ITEM = re.compile(r"^(\s*)(\+ ROUTED|NEW) M1 \( (-?\d+) (-?\d+) \) (\w+)( ;)?\s*$")


def net_blocks(lines):
    """Index of each net's first and last line in the NETS section."""
    blocks = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            start = index
        if start is not None and line.rstrip().endswith(";"):
            blocks[name] = (start, index)
            start = None
    return blocks


def routing(lines, first, last):
    """The routing lines of a net block, without the closing ';'."""
    result = []
    routed = False
    for line in lines[first:last + 1]:
        if re.match(r"^\s*\+ ROUTED", line):
            routed = True
        if routed:
            result.append(line.rstrip().removesuffix(";").rstrip())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--cut-pins", required=True)
    parser.add_argument("--emptied", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--boxes", required=True, help="box of each net's new or removed wiring (um), written here")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.edited) as handle:
        lines = handle.read().splitlines()
    with open(arguments.routed) as handle:
        routed_lines = handle.read().splitlines()
    cuts = {}
    with open(arguments.cut_pins) as handle:
        for line in handle:
            words = line.split()
            if words:
                cuts.setdefault(words[0], []).append(tuple(int(word) for word in words[-4:]))
    with open(arguments.emptied) as handle:
        emptied = {line.strip() for line in handle if line.strip()}
    with open(arguments.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    blocks = net_blocks(lines)
    routed_blocks = net_blocks(routed_lines)
    replace = {}
    removed_vias = 0
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200]), re.M).group(1))
    boxes_out = []

    def note_box(net, items):
        points = [(int(x), int(y)) for item in items
                  for x, y in re.findall(r"\( (-?\d+) (-?\d+)", re.sub(r"RECT \([^)]*\)", "", item))]
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes_out.append(f"net {net} {min(xs) / units:.3f} {min(ys) / units:.3f} "
                             f"{max(xs) / units:.3f} {max(ys) / units:.3f}")

    # Ties
    for net, boxes in cuts.items():
        escaped = net.replace("[", "\\[").replace("]", "\\]") if net not in blocks else net
        first, last = blocks[escaped]
        block = [line for line in lines[first:last + 1]]
        head = [line for line in block if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
        items = [line.rstrip().removesuffix(";").rstrip() for line in block if re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
        if head and head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip().removesuffix(";").rstrip()
        if net in emptied:
            kept = []
        else:
            kept = []
            for item in items:
                match = VIA_ITEM.match(item)
                if match:
                    x, y = int(match.group(3)), int(match.group(4))
                    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                        removed_vias += 1
                        continue
                kept.append(item)
        removed_vias += len(items) - len(kept) if net in emptied else 0
        note_box(net, [item for item in items if item not in kept])
        if kept:
            kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
        new_block = head + kept
        new_block[-1] = new_block[-1] + " ;"
        replace[first] = (last, new_block)
        print(f"tie {net}: {len(items) - len(kept)} of {len(items)} items removed")

    # Changed nets gain the router's wires
    added = 0
    for net in changed:
        key = net if net in blocks else net.replace("[", "\\[").replace("]", "\\]")
        first, last = blocks[key]
        if first in replace:
            print(f"FAIL  {net} is both a tie and a changed net")
            return 1
        new_wires = routing(routed_lines, *routed_blocks[key])
        if not new_wires:
            print(f"FAIL  {net} has no wires in the router's session")
            return 1
        block = [line.rstrip() for line in lines[first:last + 1]]
        block[-1] = block[-1].removesuffix(";").rstrip()
        # A new via that repeats a released one on a tap is drawn once
        released = {re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line.removesuffix(";").strip()) for line in block}
        repeated = [item for item in new_wires if re.sub(r"^\s*(\+ ROUTED|NEW) ", "", item.strip()) in released]
        new_wires = [item for item in new_wires if item not in repeated]
        if repeated:
            print(f"net {net}: {len(repeated)} repeated released items left out")
        has_routing = any(re.match(r"^\s*\+ ROUTED", line) for line in block)
        if has_routing:
            new_wires[0] = re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", new_wires[0])
        block += new_wires
        block[-1] = block[-1] + " ;"
        replace[first] = (last, block)
        added += len(new_wires)
        note_box(net, new_wires)
        print(f"net {net}: {len(new_wires)} wire and via items added")

    output = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, block = replace[index]
            output.extend(block)
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    with open(arguments.boxes, "w") as handle:
        handle.write("\n".join(boxes_out) + "\n")
    print(f"vias removed from ties {removed_vias}, items added {added}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
