#!/usr/bin/env python3
"""Design description for the peak power configuration: the project's own, with the peak bench as its bench."""

import argparse
import json

PEAK_BENCH = {
    "top": "plp_peak_tb",
    "files": ["tb/plp_tb_pkg.sv", "verif/plp_peak_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=peak"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    design["bench"] = PEAK_BENCH
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
