import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units of the top level, by instance name prefix, with their colours
UNITS = [
    ("mapper", ("u_map",), "#d62728"),
    ("transmit buffer", ("u_tx_buffer",), "#ff9896"),
    ("transmit line", ("u_tx_framer", "u_tx_lane"), "#ff7f0e"),
    ("receive line", ("u_rx_lane", "u_rx_deskew", "u_rx_framer"), "#2ca02c"),
    ("receive buffer", ("u_rx_buffer",), "#98df8a"),
    ("demapper", ("u_dmp.",), "#1f77b4"),
    ("output pacing", ("u_dmp_nco", "u_dmp_update"), "#17becf"),
    ("client ports", ("u_cli_in", "u_cli_out"), "#9467bd"),
    ("register ring", ("u_ring",), "#e377c2"),
]
OTHER = ("clock tree, other", "#c8c8c8")
MACRO = ("SRAM macros", "#505050")
PIN_COLOUR = "#000000"

# pins that say nothing of a cell's unit: the scan chain is stitched by place, clocks span the block
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA", "SEN"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    scale = 1000.0
    cells = {}
    pins = []
    nets = []
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / scale for value in numbers]
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
            elif section == "PINS":
                pending += line
                if line.rstrip().endswith(";"):
                    name = pending.split()[1]
                    special = "+ SPECIAL" in pending
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pending)
                    if place and not special:
                        pins.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale))
                    pending = ""
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    nets.append([])
                    collecting = True
                elif stripped.startswith(("+", "NEW")):
                    collecting = False
                if collecting:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if instance != "PIN" and pin not in SKIPPED_PINS:
                            nets[-1].append(instance.replace("\\", ""))
    if die is None or not cells:
        sys.exit(f"{path}: no die area or no components")
    return die, cells, pins, nets


# a cell without a unit in its name takes the unit that most of its neighbours on small nets have
def label_cells(cells, nets, rounds=8):
    labels = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= 12:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    open_cells = [name for name, label in labels.items() if label is None and name in neighbours]
    for _ in range(rounds):
        found = {}
        for name in open_cells:
            votes = collections.Counter(labels[other] for other in neighbours[name] if labels.get(other) is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=460)
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, pins, nets = read_def(args.def_file)
    labels = label_cells(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fgm")
    layer_of = {}
    for index, (title, _, _) in enumerate(UNITS):
        layer_of[index] = layout.layer(index + 1, 0, title)
    layer_of[None] = layout.layer(20, 0, OTHER[0])
    macro_layer = layout.layer(21, 0, MACRO[0])
    pin_layer = layout.layer(22, 0, "pins")
    frame_layer = layout.layer(23, 0, "die")
    text_layer = layout.layer(24, 0, "legend")

    shapes = {key: db.Region() for key in layer_of}
    counts = collections.Counter()
    macros = db.Region()
    for name, (master, x, y) in cells.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
        if master.startswith("fake"):
            macros.insert(box)
        else:
            shapes[labels[name]].insert(box)
            counts[labels[name]] += 1
    for key, region in shapes.items():
        top.shapes(layer_of[key]).insert(region.merged())
    top.shapes(macro_layer).insert(macros)

    # pins as ticks out of their edge, long enough to see at this scale
    x0, y0, x1, y1 = die
    tick = 4.0
    for name, x, y in pins:
        if x <= x0 + 1.0:
            box = db.DBox(x0 - tick, y - 0.3, x0, y + 0.3)
        elif x >= x1 - 1.0:
            box = db.DBox(x1, y - 0.3, x1 + tick, y + 0.3)
        else:
            continue
        top.shapes(pin_layer).insert(box.to_itype(layout.dbu))
    top.shapes(frame_layer).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))

    # legend right of the die
    entries = [(title, colour, layer_of[index]) for index, (title, _, colour) in enumerate(UNITS)]
    entries += [(OTHER[0], OTHER[1], layer_of[None]), (MACRO[0], MACRO[1], macro_layer), ("pins", PIN_COLOUR, pin_layer)]
    legend_x = x1 + 12.0
    for row, (title, _, layer) in enumerate(entries):
        y = y1 - 12.0 - row * 14.0
        top.shapes(layer).insert(db.DBox(legend_x, y, legend_x + 8.0, y + 8.0).to_itype(layout.dbu))
        top.shapes(text_layer).insert(db.DText(title, db.DTrans(legend_x + 11.0, y + 1.0)).to_itype(layout.dbu))
    for row, text in enumerate(("west: lanes, clients", "east: clocks, resets,", "ring, scan")):
        y = y1 - 12.0 - (len(entries) + row) * 14.0
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(legend_x + 11.0, y + 1.0)).to_itype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "10")
    view.show_layout(layout, False)
    colours = {layer: colour for _, colour, layer in entries}
    for layer, colour in colours.items():
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layer
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for layer in (frame_layer, text_layer):
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layer
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 8.0, y0 - 6.0, legend_x + 120.0, y1 + 6.0))
    height = int(args.width * (y1 - y0 + 12.0) / (legend_x + 128.0 - x0))
    view.save_image(args.png, args.width, height)

    named = sum(1 for name in cells if unit_of(name) is not None)
    placed = sum(counts.values())
    print(f"{placed} cells drawn, {named} named after their unit, {counts[None]} left without a unit, {len(pins)} pins")


if __name__ == "__main__":
    main()
