#!/usr/bin/env python3
"""Copy a netlist for the check: some outputs of the top become plain wires,
and physical cells without pins (taps, fillers, decaps) go."""

import re
import sys

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: prepare_netlist.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r"(\bmodule\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, found = declaration.subn(r"\1wire\2", body)
        if found != 1:
            sys.exit(f"{source}: cannot find the declaration of output {port}")
    body, removed = PHYSICAL.subn("", body)

    with open(copy, "w") as output:
        output.write(text[:header.start(2)] + kept + text[header.end(2):body_start] + body + text[body_end:])
    print(f"{copy}: {', '.join(sorted(ports))} made wires, {removed} physical cells removed")


if __name__ == "__main__":
    main()
