#!/usr/bin/env python3
"""Shell around a release's unit for test enables that the candidate adds:
golden_shell.py GOLDEN.json CANDIDATE.json UNIT SHELL.sv ENABLE...

Writes SHELL.sv, a module UNIT with the candidate's ports that leaves the
added inputs unread and instantiates the release's unit as UNIT_release.
Exits 0 with no file when nothing was added, and 1 when an added port is an
output or is not among the enables named."""

import json
import sys


def ports(path, unit):
    with open(path) as source:
        return json.load(source)["modules"][unit]["ports"]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    golden_json, candidate_json, unit, shell = sys.argv[1:5]
    held = set(sys.argv[5:])
    golden = ports(golden_json, unit)
    candidate = ports(candidate_json, unit)
    added = [name for name in candidate if name not in golden]
    if not added:
        return
    for name in added:
        if candidate[name]["direction"] != "input" or name not in held:
            sys.exit(f"{unit}: port {name} is new and is not a test enable input")

    lines = [f"module {unit} ("]
    declarations = []
    for name, port in candidate.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {port['direction']} logic {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append(f"  {unit}_release u_release (")
    lines.append(",\n".join(f"    .{name} ({name})" for name in golden))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(shell, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{unit}: the golden is held in a shell for the added inputs {' '.join(added)}")


if __name__ == "__main__":
    main()
