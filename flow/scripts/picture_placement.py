"""Placement picture of a DEF, with the standard cells coloured by unit."""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

from gds import read_settings

# Units in legend order, west to east along the data path
UNITS = [
    ("u_ingress", "ingress", 0xE8413C),
    ("u_stream", "stream", 0xF08AD0),
    ("u_parity", "parity", 0x1FB5C8),
    ("u_egress", "egress", 0xFF9A1F),
    ("u_delta_log", "delta log", 0x9D6FD6),
    ("u_scheduler", "scheduler", 0x3FAE49),
    ("u_cdc", "clock crossings", 0xB8875A),
    ("u_apb_regs", "APB registers", 0xD9D23A),
]
OTHER_COLOR = 0x8C8C8C
SPARE_COLOR = 0x000000
MACRO_COLOR = 0xD0D4DC
INK_COLOR = 0x202020
BACKGROUND = "#ffffff"


def read_pattern(name):
    """A regular expression from the flow's settings, with its backslashes."""
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = f"source flow/settings.tcl\nputs -nonewline ${name}\n"
    return subprocess.run(
        ["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment
    ).stdout


def lettering(text, origin, height, dbu, centered=False):
    """Text as polygons, so that it scales with the picture."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / generator.dheight())
    box = region.bbox()
    left = box.center().x if centered else box.left
    return region.moved(db.Vector(origin.x - left, origin.y - box.center().y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="phrae_plp")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(
        ["klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "tap_master", "filler_cells",
         "parity_master", "log_master"]
    )

    # Placement and pins without wiring. Every cell is built from its LEF,
    # which gives it the outline and pins that the picture needs.
    technology = db.Technology()
    technology.load(settings["klayout_tech"][0])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.dbu = 0.001
    lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.produce_lef_pins = True
    for shapes in ["routing", "special_routing", "via_geometry", "obstructions", "blockages",
                   "fills", "labels", "lef_labels", "regions", "placement_blockages"]:
        setattr(config, f"produce_{shapes}", False)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    dbu = layout.dbu
    outline = layout.find_layer(db.LayerInfo("DIEAREA"))
    pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]

    # Cells by unit, from their names or their clock net's
    physical = set(settings["tap_master"] + settings["filler_cells"])
    macro_masters = set(settings["parity_master"] + settings["log_master"])
    unit_cells = {unit: db.Region() for unit, _, _ in UNITS}
    other_cells = db.Region()
    spare_cells = db.Region()
    other_units = collections.Counter()
    macros = []
    for instance in top.each_inst():
        name = instance.property("name")
        master = instance.cell.name
        if name is None or master in physical:
            continue
        box = instance.cell.bbox(outline).transformed(instance.cplx_trans)
        if master in macro_masters:
            macros.append((name, box, instance))
            continue
        if name.startswith("spare_"):
            spare_cells.insert(box)
            continue
        match = re.match(r"(u_[a-z_]+)/", name) or re.match(r"clkbuf_.*?_(u_[a-z_]+?)__", name)
        unit = match.group(1) if match else "top level"
        if unit in unit_cells:
            unit_cells[unit].insert(box)
        else:
            other_cells.insert(box)
            other_units[unit] += 1
    print("cells by unit:", ", ".join(f"{unit} {cells.count()}" for unit, cells in unit_cells.items()))
    print("other cells:", ", ".join(f"{unit} {count}" for unit, count in other_units.most_common()))
    print(f"spare cells: {spare_cells.count()}")
    print(f"macros: {len(macros)}")

    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(args.top)
    styles = []

    def draw(region, fill, frame=None):
        number = len(styles) + 1
        cell.shapes(picture.layer(number, 0)).insert(region)
        styles.append((number, fill, fill if frame is None else frame))

    # Each unit is drawn as solid areas. Closing the gaps between its cells
    # keeps the picture readable at a quarter micron a pixel and the PNG
    # small, so gaps narrower than a micron do not show.
    closing = int(0.5 / dbu)
    draw(other_cells.merged(), OTHER_COLOR)
    for unit, _, color in UNITS:
        draw(unit_cells[unit].sized(closing).sized(-closing), color)
    draw(spare_cells.sized(closing).sized(-closing), SPARE_COLOR)

    # Macros with their pin edge, labelled by bank. Power pins run across
    # the whole macro, so only the narrow signal pins mark the edge.
    parity_pattern = read_pattern("parity_bank_pattern")
    log_pattern = read_pattern("log_bank_pattern")
    narrow = int(1.0 / dbu)
    macro_boxes = db.Region()
    macro_pins = db.Region()
    labels = db.Region()
    for name, box, instance in macros:
        macro_boxes.insert(box)
        for index in pin_layers:
            pins = db.Region(instance.cell.shapes(index)).with_bbox_width(0, narrow, False)
            macro_pins.insert(pins.transformed(instance.cplx_trans))
        parity = re.search(parity_pattern, name)
        if parity:
            kind = "parity"
            bank = int(parity.group(1)) + (4 if parity.group(2) == "high" else 0)
        else:
            kind = "log"
            bank = int(re.search(log_pattern, name).group(1))
        center = box.center()
        labels.insert(lettering(kind, center + db.Vector(0, int(4.0 / dbu)), 2.4, dbu, centered=True))
        labels.insert(lettering(str(bank), center - db.Vector(0, int(2.0 / dbu)), 6.0, dbu, centered=True))
    draw(macro_boxes, MACRO_COLOR, INK_COLOR)
    draw(macro_pins.sized(narrow, 0) & macro_boxes, INK_COLOR)
    draw(labels, INK_COLOR)

    # Die outline, with a tick outside it for every pin
    die = db.Region(top.shapes(outline)).bbox()
    tick = int(2.5 / dbu)
    ticks = db.Region()
    for index in pin_layers:
        for shape in top.shapes(index).each():
            pin = shape.bbox()
            if pin.left <= die.left:
                ticks.insert(db.Box(die.left - tick, pin.bottom, die.left, pin.top))
            elif pin.right >= die.right:
                ticks.insert(db.Box(die.right, pin.bottom, die.right + tick, pin.top))
            elif pin.top >= die.top:
                ticks.insert(db.Box(pin.left, die.top, pin.right, die.top + tick))
            else:
                ticks.insert(db.Box(pin.left, die.bottom - tick, pin.right, die.bottom))
    draw(ticks, INK_COLOR)
    draw(db.Region(die), None, INK_COLOR)

    # Legend
    swatch = int(3.2 / dbu)
    legend_y = die.bottom - int(9.0 / dbu)
    legend_x = die.left
    legend_text = db.Region()
    for text, color in [(text, color) for _, text, color in UNITS] + [("other", OTHER_COLOR), ("spares", SPARE_COLOR)]:
        draw(db.Region(db.Box(legend_x, legend_y - swatch // 2, legend_x + swatch, legend_y + swatch // 2)), color)
        words = lettering(text, db.Point(legend_x + swatch + swatch // 2, legend_y), 3.2, dbu)
        legend_text.insert(words)
        legend_x = words.bbox().right + int(6.0 / dbu)
    draw(legend_text, INK_COLOR)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.width = 1
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = int(4.0 / dbu)
    target = db.Box(die.left - margin, legend_y - 2 * swatch, die.right + margin, die.top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, target.to_dtype(dbu), False)
    print(f"wrote {args.output}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
