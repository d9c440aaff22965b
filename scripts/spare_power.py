#!/usr/bin/env python3
"""Leakage of the spare cells of a Phrae-PLP layout, by kind, from the kit's LVT Liberty at TT and SS."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

LIBRARY_FILES = [
    "asap7sc7p5t_AO_LVT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib",
]
CORNERS = ["TT", "SS"]

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*([-0-9.eE+]+)")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")

# In functional mode a spare flop loads its tied D with scan_en low, so it
# holds 0 and QN is high; its clock toggles and its scan input follows the
# chain, so those two pins are averaged over.
FREE_PINS = {"CLK", "SI"}
HELD_HIGH = {"QN"}


def spare_cells(def_path):
    """Instance name, master and kind of every spare cell in the DEF."""
    cells = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                spare = SPARE.match(match.group(1))
                if spare:
                    cells.append((match.group(1), match.group(2), spare.group(2)))
    return cells


def read_leakage(path, wanted):
    """Leakage entries and input pins of the wanted cells of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    group = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell = match.group(1) if match.group(1) in wanted else None
                if cell:
                    cells[cell] = {"entries": [], "inputs": set()}
                group = None
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"^\s*leakage_power\s*\(", line):
                group = {"value": 0.0, "when": None}
                cells[cell]["entries"].append(group)
                continue
            match = PIN.match(line)
            if match:
                group = None
                pin = match.group(1)
                continue
            if group is not None:
                if line.strip() == "}":
                    group = None
                    continue
                match = VALUE.match(line)
                if match:
                    group["value"] = float(match.group(1))
                match = WHEN.match(line)
                if match:
                    group["when"] = match.group(1)
            elif pin is not None:
                match = DIRECTION.match(line)
                if match and match.group(1) == "input":
                    cells[cell]["inputs"].add(pin)
                    pin = None
    return cells


def literals(when):
    """Pin values named by a Liberty condition such as (A1 * !A2 * Y)."""
    if "+" in when:
        raise ValueError(f"condition with more than one term: {when}")
    values = {}
    for term in when.replace("(", " ").replace(")", " ").split("*"):
        term = term.strip()
        if term:
            values[term.lstrip("!")] = not term.startswith("!")
    return values


def leakage(cell):
    """Leakage of one cell in pW: in the state a spare holds, and the kit's state average."""
    states = defaultdict(float)
    average = 0.0
    for entry in cell["entries"]:
        if entry["when"] is None:
            average += entry["value"]
        else:
            states[entry["when"]] += entry["value"]
    held = []
    for when, value in states.items():
        matches = True
        for name, high in literals(when).items():
            if name in FREE_PINS:
                continue
            if name in HELD_HIGH and not high:
                matches = False
            if name in cell["inputs"] and high:
                matches = False
        if matches:
            held.append(value)
    if not states:
        return average, average
    if not held:
        raise ValueError("no leakage state matches a tied spare")
    return sum(held) / len(held), average


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    args = parser.parse_args()

    cells = spare_cells(args.def_path)
    if not cells:
        sys.exit(f"{args.def_path}: no spare cells")
    counts = Counter((kind, master) for _, master, kind in cells)
    masters = {master for _, master, _ in cells}
    clusters = len({SPARE.match(name).group(1) for name, _, _ in cells})

    figures = {}
    for corner in CORNERS:
        found = {}
        for pattern in LIBRARY_FILES:
            path = os.path.join(args.platform, "lib", "NLDM", pattern.format(corner=corner))
            found.update(read_leakage(path, masters))
        missing = masters - set(found)
        if missing:
            sys.exit(f"no {corner} Liberty for {' '.join(sorted(missing))}")
        figures[corner] = {master: leakage(found[master]) for master in masters}

    print(f"spare cells: {len(cells)} in {clusters} clusters")
    print(f"{'kind':<6} {'master':<22} {'count':>5} " +
          " ".join(f"{corner + '_pW':>8} {corner + '_nW':>8}" for corner in CORNERS))
    totals = {corner: [0.0, 0.0] for corner in CORNERS}
    order = sorted(counts, key=lambda item: (-figures["SS"][item[1]][0] * counts[item], item[0]))
    for kind, master in order:
        count = counts[(kind, master)]
        row = f"{kind:<6} {master:<22} {count:5d} "
        for corner in CORNERS:
            held, average = figures[corner][master]
            totals[corner][0] += held * count
            totals[corner][1] += average * count
            row += f"{held:8.1f} {held * count / 1000:8.2f} "
        print(row.rstrip())
    for corner in CORNERS:
        held, average = totals[corner]
        print(f"total {corner} held_state_nW {held / 1000:.2f} state_average_nW {average / 1000:.2f}")


if __name__ == "__main__":
    main()
