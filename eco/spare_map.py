#!/usr/bin/env python3
"""Changed logic of a functional ECO, mapped onto the spare cells' kinds.

The patched RTL's netlist and the released netlist are simulated side by side
on random register states and inputs, with registers paired by name. A
register whose next state differs is changed. Its new fan-in cone is cut at
the nets that the released netlist already carries, and the function between
those nets and the register is rebuilt from the spare kinds with the fewest
cells. The result names nets and registers only: the router's edit stage
binds each gate to a free spare.
"""

import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.state = None
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    cell.functions[pin.group(1)] = function.group(1)
            state = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if state:
                state_body = group_body(body, state.end() - 1)
                next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", state_body)
                cell.state = (state.group(1), state.group(2), state.group(3))
                cell.next_state = next_state.group(2) if next_state else None
            elif re.search(r"\bstatetable\s*\(", body):
                cell.state = ("table", None, None)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


_compiled = {}


def evaluator(function):
    """Liberty function as compiled Python over v (pin -> bit vector) and MASK."""
    if function in _compiled:
        return _compiled[function]
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'&|]|\d", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {function!r}")
            result = inner
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    text = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function {function!r}")
    _compiled[function] = compile(text, function, "eval")
    return _compiled[function]


# Netlists

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = text.index(");")
    ports = {}
    for kind, high, low, name in PORT.findall(text):
        name = name.lstrip("\\")
        if high:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    cells = {}
    for match in INSTANCE.finditer(text, header + 2):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\")
        cells[name.strip().lstrip("\\")] = (master, pins)
    assigns = [(left.lstrip("\\"), right.lstrip("\\")) for left, right in ASSIGN.findall(text)]
    return ports, cells, assigns


def register_name(instance):
    """Register's RTL name, without the suffix that synthesis appends ($_DFF_P_ and the like)."""
    return instance.split("$", 1)[0]


class Design:
    """Bit-parallel simulation of one flat netlist."""

    def __init__(self, path, library, constants, seed_values):
        self.ports, self.cells, assigns = read_netlist(path)
        self.library = library
        self.values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.driver = {}
        self.registers = {}
        self.sources = seed_values
        self.constants = constants
        for port, kind in self.ports.items():
            if kind == "input":
                self.values[port] = constants.get(port, self.source(f"port:{port}"))
        pending = []
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                # Macros: their outputs are free, by instance and pin
                for pin, net in pins.items():
                    self.values.setdefault(net, self.source(f"macro:{name}/{pin}"))
                continue
            for pin in cell.functions:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
            if cell.state:
                self.start_register(name, master, cell, pins)
            elif cell.functions:
                pending.append(name)
        self.assigns = assigns
        self.evaluate(pending)

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(WIDTH)
        return self.sources[key]

    def start_register(self, name, master, cell, pins):
        kind, first, second = cell.state
        if kind == "ff" and "D" in pins:
            state = self.source(f"reg:{register_name(name)}")
            # The state variable as the cell stores it, with scan and clears idle
            idle = {pin: 0 for pin in cell.inputs}
            idle.update({pin: MASK for pin in cell.inputs if pin in ("RESETN", "SETN", "RESET_B", "SET_B")})
            idle["D"] = state
            stored = eval(evaluator(cell.next_state), {"MASK": MASK}, {"v": idle})
            variables = {first: stored, second: MASK ^ stored}
            self.registers[name] = (master, pins)
        else:
            variables = {first: self.source(f"state:{name}")} if first else {}
            if second:
                variables[second] = MASK ^ variables[first]
        for pin, function in cell.functions.items():
            if pin in pins:
                if not all(token in variables for token in re.findall(r"[A-Za-z_]\w*", function)):
                    self.values[pins[pin]] = self.source(f"state:{name}/{pin}")
                else:
                    self.values[pins[pin]] = eval(evaluator(function), {"MASK": MASK}, {"v": variables})

    def evaluate(self, pending):
        inputs_of = {}
        waiting = defaultdict(list)
        missing = {}
        for name in pending:
            master, pins = self.cells[name]
            cell = self.library[master]
            needed = [pins[pin] for pin in cell.inputs if pin in pins]
            inputs_of[name] = needed
            count = 0
            for net in set(needed):
                if net not in self.values:
                    waiting[net].append(name)
                    count += 1
            missing[name] = count
        ready = [name for name in pending if missing[name] == 0]
        for left, right in self.assigns:
            if right in self.values:
                self.values[left] = self.values[right]
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            cell = self.library[master]
            variables = {pin: self.values.get(pins.get(pin), 0) for pin in cell.inputs}
            for pin, function in cell.functions.items():
                if pin in pins:
                    net = pins[pin]
                    self.values[net] = eval(evaluator(function), {"MASK": MASK}, {"v": variables})
                    for other in waiting.pop(net, []):
                        missing[other] -= 1
                        if missing[other] == 0:
                            ready.append(other)
        left = [name for name in pending if missing[name] > 0]
        # Nets that nothing drives read 0, as in sign-off's checks
        for name in left:
            master, pins = self.cells[name]
            for net in inputs_of[name]:
                self.values.setdefault(net, 0)
        if left:
            self.evaluate(left)

    def next_states(self):
        """Register name -> value at its D pin."""
        result = {}
        for name, (master, pins) in self.registers.items():
            result[register_name(name)] = (name, self.values.get(pins["D"], 0))
        return result


# Mapping onto spare kinds

def spare_kinds(settings):
    with open(settings) as handle:
        text = handle.read()
    block = re.search(r"set spare_kinds \{(.*?)\}", text, re.S).group(1)
    kinds = []
    for line in block.strip().splitlines():
        master, count, kind = line.split()
        kinds.append((master, int(count), kind))
    return kinds


def truth_tables(count):
    """Truth tables of the leaves over all 2^count assignments."""
    size = 1 << count
    tables = []
    for leaf in range(count):
        table = 0
        for row in range(size):
            if row >> leaf & 1:
                table |= 1 << row
        tables.append(table)
    return tables, (1 << size) - 1


def map_function(target, literals, gates, full, max_cost=4):
    """Fewest spare gates that build target from the literals, as a tree.

    literals: {table: (description, cost)}; gates: [(kind, master, pins, function)].
    Returns an expression tree: ("leaf", description) or ("gate", kind, master, {pin: subtree}).
    """
    best = {}
    for table, (description, cost) in literals.items():
        if table not in best or best[table][0] > cost:
            best[table] = (cost, ("leaf", description))
    if target in best:
        return best[target]
    by_cost = defaultdict(dict)
    for table, entry in best.items():
        by_cost[entry[0]][table] = entry
    for cost in range(1, max_cost + 1):
        found = {}
        for kind, master, pins, function in gates:
            arity = len(pins)
            for split in itertools.product(range(cost), repeat=arity):
                if sum(split) != cost - 1:
                    continue
                pools = [list(by_cost[part].items()) for part in split]
                if any(not pool for pool in pools):
                    continue
                for choice in itertools.product(*pools):
                    variables = {pin: table for pin, (table, _) in zip(pins, choice)}
                    table = eval(function, {"MASK": full}, {"v": variables}) & full
                    if table in best or table in found:
                        continue
                    tree = ("gate", kind, master, {pin: entry[1] for pin, (_, entry) in zip(pins, choice)})
                    found[table] = (cost, tree)
                    if table == target:
                        return found[table]
        for table, entry in found.items():
            best[table] = entry
            by_cost[cost][table] = entry
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="flat netlist of the patched RTL's synthesis")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the spare kinds")
    parser.add_argument("--constant", action="append", default=[], help="input held in functional mode, NAME=0|1")
    parser.add_argument("--registers", required=True, help="file of the registers that the patch changes, one a line")
    parser.add_argument("--json", required=True, help="gates to bind, written here")
    parser.add_argument("--tcl", required=True, help="the same as a Tcl dict, for the router")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = read_liberty(arguments.liberty)
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = MASK if value == "1" else 0
    seeds = {}
    old = Design(arguments.old, library, constants, seeds)
    new = Design(arguments.new, library, constants, seeds)
    old_next = old.next_states()
    new_next = new.next_states()

    # Changed registers and outputs
    only_new = sorted(set(new_next) - set(old_next))
    only_old = sorted(set(old_next) - set(new_next))
    changed = sorted(name for name in set(new_next) & set(old_next) if new_next[name][1] != old_next[name][1])
    outputs = sorted(port for port, kind in new.ports.items() if kind == "output"
                     and port in old.ports and new.values.get(port) != old.values.get(port)
                     and not port.startswith("scan_out"))
    print(f"registers: {len(old_next)} released, {len(new_next)} patched")
    print(f"registers only in the patched netlist: {len(only_new)} {' '.join(only_new[:8])}")
    print(f"registers only in the released netlist: {len(only_old)} {' '.join(only_old[:8])}")
    print(f"changed registers: {len(changed)} {' '.join(changed)}")
    print(f"changed outputs: {len(outputs)} {' '.join(outputs)}")
    if only_new:
        print("FAIL  the patch needs new registers: bind spare flops by hand")
        return 1
    if outputs:
        print("FAIL  outputs changed without a register: not handled")
        return 1
    with open(arguments.registers) as handle:
        listed = [line.split("#")[0].strip() for line in handle]
    listed = [name for name in listed if name]
    unchanged = [name for name in listed if name not in changed]
    if unchanged:
        print(f"FAIL  listed registers that the patch leaves as they were: {' '.join(unchanged)}")
        return 1
    # Two flat syntheses of one RTL may differ in states that reset never
    # reaches. Such registers keep their released logic, and the equivalence
    # check of the result against the patched RTL decides them.
    unlisted = [name for name in changed if name not in listed]
    print(f"differ from the patched synthesis, not in the change list, kept: {len(unlisted)} {' '.join(unlisted)}")
    changed = listed

    # Released nets by value, either polarity; constants and ties left out
    released = {}
    for net, value in old.values.items():
        if value in (0, MASK) or net.startswith("1'"):
            continue
        if net not in old.driver and net not in old.ports:
            continue
        released.setdefault(value, []).append(net)

    kinds = spare_kinds(arguments.settings)
    gates = []
    for master, count, kind in kinds:
        cell = library[master]
        if cell.state or not cell.functions or not cell.inputs:
            continue
        if kind in ("buf",):
            continue
        (pin, function), = cell.functions.items()
        gates.append((kind, master, cell.inputs, evaluator(function), pin))

    result = {"registers": [], "seed": arguments.seed, "width": WIDTH}
    for register in changed:
        instance, value = new_next[register]
        old_instance = old_next[register][0]
        master, pins = new.cells[instance]

        # Cut of the new cone at released nets
        leaves = []
        cone = []
        seen = set()
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new.values.get(net, 0)
            if net != pins["D"] and (value in released or (MASK ^ value) in released):
                leaves.append(net)
                continue
            if net not in new.driver:
                print(f"FAIL  {register}: cone reaches {net}, which the released netlist lacks")
                return 1
            name, _ = new.driver[net]
            cone.append(name)
            cell_master, cell_pins = new.cells[name]
            if library[cell_master].state:
                print(f"FAIL  {register}: cone reaches register {name} without a released partner")
                return 1
            for pin in library[cell_master].inputs:
                stack.append(cell_pins[pin])
        if len(leaves) > 6:
            print(f"FAIL  {register}: {len(leaves)} leaves, more than the mapping takes")
            return 1

        # Function of D over the leaves
        tables, full = truth_tables(len(leaves))
        local = {net: table for net, table in zip(leaves, tables)}
        order = []
        placed = set(leaves)
        remaining = list(cone)
        while remaining:
            progress = False
            for name in list(remaining):
                cell_master, cell_pins = new.cells[name]
                cell = library[cell_master]
                if all(cell_pins[pin] in placed for pin in cell.inputs):
                    variables = {pin: local[cell_pins[pin]] for pin in cell.inputs}
                    for pin, function in cell.functions.items():
                        if pin in cell_pins:
                            local[cell_pins[pin]] = eval(evaluator(function), {"MASK": full}, {"v": variables}) & full
                            placed.add(cell_pins[pin])
                    remaining.remove(name)
                    order.append(name)
                    progress = True
            if not progress:
                print(f"FAIL  {register}: cone does not order")
                return 1
        target = local[pins["D"]]

        # Literals: each leaf by a released net of either polarity
        literals = {}
        for net, table in zip(leaves, tables):
            value = new.values[net]
            if value in released:
                literals[table] = ({"nets": sorted(released[value])}, 0)
            if (MASK ^ value) in released:
                literals[full ^ table] = ({"nets": sorted(released[MASK ^ value])}, 0)
        spare_gates = [(kind, master, inputs, function) for kind, master, inputs, function, _ in gates]
        mapped = map_function(target, literals, spare_gates, full)
        if mapped is None:
            print(f"FAIL  {register}: no mapping onto the spare kinds within 4 cells")
            return 1
        cost, tree = mapped

        # Flatten the tree into gates, output gate first
        flat = []

        def walk(node):
            if node[0] == "leaf":
                return node[1]
            _, kind, gate_master, children = node
            index = len(flat)
            entry = {"id": f"g{index}", "kind": kind, "master": gate_master, "inputs": {}}
            flat.append(entry)
            for pin, child in children.items():
                entry["inputs"][pin] = walk(child)
            entry["output"] = [pin for kind_, master_, _, _, pin in gates if master_ == gate_master][0]
            return {"gate": entry["id"]}

        walk(tree)
        print(f"{register}: {len(cone)} new cells between {len(leaves)} released nets and D, "
              f"rebuilt from {cost} spare cells")
        for entry in flat:
            inputs = " ".join(f"{pin}={source['gate']}" if "gate" in source else
                              f"{pin}={source['nets'][0]}({len(source['nets'])} nets)"
                              for pin, source in entry["inputs"].items())
            print(f"  {entry['id']} {entry['kind']} {entry['master']} {inputs}")
        result["registers"].append({
            "register": register,
            "instance": old_instance,
            "data_pin": "D",
            "gates": flat,
        })

    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=2)
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Written by eco/spare_map.py\nset eco_map {tcl_word(result)}\n")
    return 0


def tcl_word(value):
    """A JSON value as a Tcl word: dicts and lists as braced lists, the rest braced as text."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    return "{" + str(value) + "}"


if __name__ == "__main__":
    sys.exit(main())
