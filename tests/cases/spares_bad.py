#!/usr/bin/env python3
"""Bad copies of a placed layout for the spare checks: a cluster removed, a spare input left floating, and a spare used by an ECO."""

import argparse
import math
import re
import shutil
import sys
from pathlib import Path

MEMBER = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
LOGIC = re.compile(r"^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA)\d")
LOGIC_INPUTS = ("A", "B", "A1", "A2", "B1", "B2")


class Layout:
    """A DEF held as text, with its COMPONENTS and NETS cut into statements."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.sections = {}
        for section in ("COMPONENTS", "NETS"):
            match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\n", self.text, re.S | re.M)
            if not match:
                sys.exit(f"spares_bad: {path} has no {section}")
            self.sections[section] = match
        self.components = re.split(r"(?<=;)", self.sections["COMPONENTS"].group(2))
        self.statements = re.split(r"(?<=;)", self.sections["NETS"].group(2))

        self.places = {}
        self.masters = {}
        for statement in self.components:
            words = statement.split()
            if len(words) < 3:
                continue
            self.masters[words[1]] = words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    self.places[words[1]] = (float(words[at + 2]), float(words[at + 3]))

        self.net_at = {}
        for index, statement in enumerate(self.statements):
            for member in self.members(index):
                self.net_at[member] = index

    def members(self, index):
        head = self.statements[index].split("+", 1)[0]
        return [(inst, pin) for inst, pin in MEMBER.findall(head) if not inst[0].isdigit() and inst != "*"]

    def name(self, index):
        return self.statements[index].split()[1]

    def remove(self, member):
        index = self.net_at.pop(member)
        inst, pin = (re.escape(word) for word in member)
        self.statements[index] = re.sub(rf"\(\s*{inst}\s+{pin}\s*\)\s*", "", self.statements[index], count=1)
        return index

    def add(self, index, member):
        statement = self.statements[index]
        name = self.name(index)
        at = statement.index(name) + len(name)
        self.statements[index] = statement[:at] + f" ( {member[0]} {member[1]} )" + statement[at:]
        self.net_at[member] = index

    def new_net(self, name, members):
        self.statements.insert(len(self.statements) - 1, f"\n    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in members)
                               + " + USE SIGNAL ;")
        index = len(self.statements) - 2
        for member in members:
            self.net_at[member] = index

    def drop_net(self, index):
        for member in self.members(index):
            self.net_at.pop(member, None)
        self.statements[index] = ""

    def drop_cells(self, prefix):
        kept = [statement for statement in self.components if not statement.split()[1:2] or not statement.split()[1].startswith(prefix)]
        dropped = len(self.components) - len(kept)
        self.components = kept
        return dropped

    def write(self, path):
        components = self.sections["COMPONENTS"]
        nets = self.sections["NETS"]
        component_count = sum(1 for statement in self.components if statement.strip().startswith("-"))
        net_count = sum(1 for statement in self.statements if statement.strip().startswith("-"))
        text = (self.text[:components.start()] + f"COMPONENTS {component_count} ;\n" + "".join(self.components)
                + "END COMPONENTS\n" + self.text[components.end():nets.start()] + f"NETS {net_count} ;\n"
                + "".join(self.statements) + "END NETS\n" + self.text[nets.end():])
        Path(path).write_text(text)


def remove_cluster(layout, cluster):
    """Take every cell of a cluster out, and close the scan chains over its flops."""
    prefix = f"spare_{cluster:02d}_"
    flops = sorted(inst for inst, pin in layout.net_at if inst.startswith(prefix) and pin == "QN")
    for flop in flops:
        if (flop, "SI") in layout.net_at and (flop, "QN") in layout.net_at:
            scan_in = layout.remove((flop, "SI"))
            scan_out = layout.remove((flop, "QN"))
            for member in layout.members(scan_out):
                layout.remove(member)
                layout.add(scan_in, member)
            layout.drop_net(scan_out)
    for member in [member for member in layout.net_at if member[0].startswith(prefix)]:
        index = layout.remove(member)
        if not layout.members(index):
            layout.drop_net(index)
    dropped = layout.drop_cells(prefix)
    if not dropped:
        sys.exit(f"spares_bad: no cluster {cluster} in the layout")
    print(f"spares_bad: removed cluster spare_{cluster:02d} ({dropped} cells, {len(flops)} flops taken out of their chains)")


def float_input(layout, cell, pin):
    if (cell, pin) not in layout.net_at:
        sys.exit(f"spares_bad: {cell} {pin} is on no net")
    index = layout.remove((cell, pin))
    print(f"spares_bad: {cell} {pin} taken off {layout.name(index)}")


def use_spare(layout, buffer):
    """Put a spare buffer in series with the nearest logic input, as an ECO would."""
    if (buffer, "A") not in layout.net_at:
        sys.exit(f"spares_bad: {buffer} A is on no net")
    home = layout.places.get(buffer, (0.0, 0.0))
    candidates = sorted({inst for inst, pin in layout.net_at
                         if pin in LOGIC_INPUTS and LOGIC.match(layout.masters.get(inst, "")) and not inst.startswith("spare_")})
    if not candidates:
        sys.exit("spares_bad: no logic cell to load the spare")
    target = min(candidates, key=lambda inst: math.dist(layout.places[inst], home) if inst in layout.places else math.inf)
    pin = next(pin for pin in LOGIC_INPUTS if (target, pin) in layout.net_at)
    layout.remove((buffer, "A"))
    net = layout.remove((target, pin))
    layout.add(net, (buffer, "A"))
    if (buffer, "Y") in layout.net_at:
        layout.remove((buffer, "Y"))
    layout.new_net(f"{buffer}_y", [(buffer, "Y"), (target, pin)])
    print(f"spares_bad: {buffer} put between {layout.name(net)} and {target} {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", type=Path, help="layout that passes the spare checks")
    parser.add_argument("out", type=Path, help="folder for the copies")
    parser.add_argument("--cluster", type=int, required=True, help="cluster to remove")
    parser.add_argument("--floating", required=True, help="spare input to take off its tie, as CELL/PIN")
    parser.add_argument("--used", required=True, help="spare buffer to use")
    parser.add_argument("--replace", choices=["removed", "floating", "used"],
                        help="then write that copy over the good layout, to plant it as a fault")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    layout = Layout(args.good)
    remove_cluster(layout, args.cluster)
    layout.write(args.out / "removed.def")

    layout = Layout(args.good)
    float_input(layout, *args.floating.rsplit("/", 1))
    layout.write(args.out / "floating.def")

    layout = Layout(args.good)
    use_spare(layout, args.used)
    layout.write(args.out / "used.def")
    (args.out / "used.txt").write_text(f"# spares used by the case\n{args.used}\n")

    if args.replace:
        shutil.copyfile(args.out / f"{args.replace}.def", args.good)


if __name__ == "__main__":
    main()
