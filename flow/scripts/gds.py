"""Stream the final DEF to GDS with the kit's cell layouts, in KLayout."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db


def read_settings(names):
    """Values of Tcl variables from the flow's settings, each as a list."""
    script = "source flow/settings.tcl\n"
    script += f"foreach name {{{' '.join(names)}}} {{ puts [join [concat $name [set $name]] \\t] }}\n"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(
        ["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment
    ).stdout
    values = {}
    for line in output.splitlines():
        name, *words = line.split("\t")
        values[name] = words
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="phrae_plp")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(
        ["klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "parity_master", "log_master"]
    )
    macros = set(settings["parity_master"] + settings["log_master"])

    # The technology's layer map, with every LEF named by its full path.
    # The .lyt gives the technology LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning. The
    # cells' LEFs give their sizes, without which flipped rows are placed
    # one row off.
    technology = db.Technology()
    technology.load(settings["klayout_tech"][0])
    options = technology.load_layout_options
    lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells stay instances: their DEF abstracts are emptied and filled
    # from the kit's layouts. The vias that the DEF reader made are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in settings["cell_gds"]:
        layout.read(gds)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    faults = 0
    empty = []
    for cell in streamed.each_cell():
        if cell.is_empty():
            empty.append(cell.name)
            if cell.name not in macros:
                print(f"no layout for cell {cell.name}")
                faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed")
            faults += 1
    print(f"cells without layout (the SRAM macros, kept as abstracts): {' '.join(sorted(empty))}")

    instances = sum(
        1 for instance in streamed.top_cell().each_inst() if not instance.cell.name.startswith("VIA_")
    )
    components = 0
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+)", line)
            if match:
                components = int(match.group(1))
                break
    print(f"cell instances in the top cell: {instances}, components in the DEF: {components}")
    if instances != components:
        faults += 1
    vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
    print(f"via cells: {vias}")
    if vias == 0:
        print("the DEF was read without its vias")
        faults += 1

    if faults:
        sys.exit(f"{faults} faults, no GDS written")
    streamed.write(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
