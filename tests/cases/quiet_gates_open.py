#!/usr/bin/env python3
"""Copy of a final netlist whose egress data buffer gates are held open (ENA tied high)."""

import re
import sys

GATE = re.compile(r"(ICGx\w+\s+\\u_egress/u_data_buffer/g_slot_gate\[\d\]\.u_gate/u_icg\S*\s+\(\.ENA\()([^)]*)\)")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text, count = GATE.subn(r"\g<1>1'b1)", text)
    if count < 8:
        sys.exit(f"quiet_gates_open: {count} data buffer gates found in {source}, expected at least 8")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"quiet_gates_open: {count} data buffer gates held open in {target}")


if __name__ == "__main__":
    main()
