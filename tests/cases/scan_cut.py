#!/usr/bin/env python3
"""Cut one scan chain of a stitched netlist in place, as scan-shift-case does to its copy."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import cut_link, read_netlist, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chain", type=int)
    args = parser.parse_args()

    text, _ports, cells = read_netlist(args.netlist)
    chains, problems = trace_chains(cells)
    if problems:
        sys.exit("scan_cut: the chains of the netlist cannot be traced: " + "; ".join(problems))
    text, name = cut_link(text, cells, chains, args.chain)
    args.netlist.write_text(text)
    print(f"scan_cut: chain {args.chain} cut at the SI pin of {name}")


if __name__ == "__main__":
    main()
