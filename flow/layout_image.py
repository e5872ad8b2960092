"""Pictures of a placed or routed block for the README, drawn by KLayout from a DEF and the LEF views."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Units by instance-name prefix: key, legend text, colour, prefixes
UNITS = [
    ("lane0", "lane 0", 0x0b3d91, ("g_lane[0].",)),
    ("lane1", "lane 1", 0x2f6fd6, ("g_lane[1].",)),
    ("lane2", "lane 2", 0x5fa3ee, ("g_lane[2].",)),
    ("lane3", "lane 3", 0xa3cdf7, ("g_lane[3].",)),
    ("deskew", "deskew", 0x8c6bb1, ("deskew.",)),
    ("parser", "parser and CRC", 0xf28e2b, ("parser.",)),
    ("credit", "credit", 0xe377c2, ("credit.",)),
    ("lane_banks", "lane banks", 0x31a354, ("g_lane_bank[",)),
    ("flow_banks", "flow banks", 0xbcbd22, ("g_flow_bank[", "flow_in_", "flow_combined_")),
    ("error_bank", "error bank", 0xd62728, ("error_bank.", "error_front.")),
    ("passthru", "pass-through", 0x8c564b, ("passthru.",)),
    ("control", "control, AHB, crossings", 0x17becf,
     ("control.", "snapshot_ctl.", "core_reset_sync.", "core_reset_stretch.", "core_clock_mux.",
      "fab_clock_mux.", "ref_clock_mux.")),
    ("buffers", "clock and repair buffers", 0xc4c4c4, ()),
    ("untraced", "not traced", 0x000000, ()),
]

# Cells that CTS, the resizer, the skew schedule and scan stitching add, by name
BUFFER_NAME = re.compile(
    r"^((hold|place|rebuffer|load_slew|wire|input|output|split|max_length|clkload|clk_sched_result|clk_sched_sram|clk_sched_index|clk_sched_trim)\d+"
    r"|clkbuf_|delaybuf_|scan_in_buffer_|scan_out_buffer_|scan_in_repeater_|scan_out_repeater_|scan_lockup_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# ABC's gates and the gates that repair_timing clones carry no unit in their names
ANONYMOUS_NAME = re.compile(r"^(_\d+_|clone\d+)$")

# Pins and nets that do not say which unit a gate belongs to
UNTRACED_PINS = {"CLK", "SI", "SE"}
TRACE_FANOUT_LIMIT = 32


def read_lef_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    """Die box, components (name, master, x, y, orientation) and net connections, all names unescaped."""
    die = None
    scale = 1000.0
    components = []
    nets = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = db.DBox(float(words[2]) / scale, float(words[3]) / scale,
                                  float(words[6]) / scale, float(words[7]) / scale)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # A net's pin list can wrap, and its routing follows after the first "+"
            if words[0] == "-":
                statement = words
            elif statement:
                statement += words
            else:
                continue
            if section == "COMPONENTS":
                if statement[-1] != ";":
                    continue
                name = statement[1].replace("\\", "")
                place = statement.index("(")
                components.append((name, statement[2], float(statement[place + 1]) / scale,
                                   float(statement[place + 2]) / scale, statement[place + 4]))
                statement = []
            else:
                ends = [i for i, word in enumerate(statement) if word in ("+", ";")]
                if not ends:
                    continue
                body = statement[2:ends[0]]
                pins = [(body[i + 1].replace("\\", ""), body[i + 2]) for i in range(0, len(body) - 3, 4)
                        if body[i] == "("]
                nets.append(pins)
                statement = []
    if die is None or not components or not nets:
        sys.exit(f"{path}: no DIEAREA, COMPONENTS or NETS")
    return die, components, nets


def unit_of_name(name, master):
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if BUFFER_NAME.match(name):
        return "buffers"
    if ANONYMOUS_NAME.match(name):
        return None
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return "unknown"


def trace_units(names, labels, nets):
    """Give every unlabelled cell the unit of its nearest labelled cells.

    ABC leaves the gates it maps with bare numbers (_123456_), so only flops, macros and a few
    kept cells have a name with a unit in it. We grow each unit outward from those cells, one net
    at a time, and a cell reached by several units in the same step takes the one that reaches it
    through the most nets. Clock and scan pins are skipped, and so are nets of more than 32 cells
    until nothing else is left, because they join units that the logic does not join.
    """
    index = {name: i for i, name in enumerate(names)}
    cell_nets = [[] for _ in names]
    members = []
    for pins in nets:
        cells = sorted({index[cell] for cell, pin in pins if cell in index and pin not in UNTRACED_PINS})
        if len(cells) >= 2:
            for cell in cells:
                cell_nets[cell].append(len(members))
            members.append(cells)

    traced = list(labels)
    frontier = [i for i, label in enumerate(traced) if label is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in cell_nets[cell]:
                if len(members[net]) <= TRACE_FANOUT_LIMIT:
                    for other in members[net]:
                        if traced[other] is None:
                            votes[other][traced[cell]] += 1
        frontier = list(votes)
        for cell, counter in votes.items():
            traced[cell] = min(counter, key=lambda key: (-counter[key], key))

    # High-fanout nets only for the few cells that nothing else reaches
    left = [i for i, label in enumerate(traced) if label is None]
    while left:
        votes = {}
        for cell in left:
            counter = collections.Counter(traced[other] for net in cell_nets[cell] for other in members[net]
                                          if traced[other] is not None)
            if counter:
                votes[cell] = min(counter, key=lambda key: (-counter[key], key))
        if not votes:
            break
        for cell, label in votes.items():
            traced[cell] = label
        left = [cell for cell in left if cell not in votes]
    return traced


def macro_label(name):
    """deskew.lanes[0].write_side.fifo.sram -> deskew 0, g_lane_bank[1].code_bank... -> code 1"""
    match = re.match(r"deskew\.lanes\[(\d+)\]", name)
    if match:
        return f"deskew {match.group(1)}"
    match = re.match(r"g_lane_bank\[(\d+)\]\.(\w+)_bank", name)
    if match:
        return f"{match.group(2)} {match.group(1)}"
    match = re.match(r"g_flow_bank\[(\d+)\]", name)
    if match:
        return f"flow {match.group(1)}"
    return name.split(".")[0].replace("_", " ")


def draw_units(args):
    sizes, blocks = read_lef_masters(args.lef)
    die, components, nets = read_def(args.def_file)

    # Units from names, then from connections
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")
    names = [component[0] for component in components]
    named = [unit_of_name(name, master) for name, master, _, _, _ in components]
    unknown = [name for name, unit in zip(names, named) if unit == "unknown"]
    if unknown:
        sys.exit(f"{len(unknown)} instances match no unit, for example {unknown[:3]}")
    seeds = [None if unit in ("buffers", "physical") else unit for unit in named]
    traced = trace_units(names, seeds, nets)

    # Buffers are drawn grey, but they pass a unit on while tracing
    shown = []
    for unit, unit_traced in zip(named, traced):
        if unit in ("buffers", "physical"):
            shown.append(unit)
        else:
            shown.append(unit_traced or "untraced")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {key: layout.layer(100 + i, 0) for i, (key, _, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(200, 0)
    text_layer = layout.layer(201, 0)
    die_layer = layout.layer(202, 0)
    top.shapes(die_layer).insert(die)

    # Cells and macros
    area = collections.defaultdict(float)
    count = collections.Counter()
    inferred = collections.Counter()
    generator = db.TextGenerator.default_generator()
    for (name, master, x, y, orientation), unit, name_unit in zip(components, shown, named):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            label = generator.text(macro_label(name), layout.dbu)
            length = label.bbox().width() * layout.dbu
            magnification = min(3.2, (box.height() - 1.0) / length, box.width() * 0.45)
            label.transform(db.ICplxTrans(magnification, 90, False, 0, 0))
            centre = label.bbox().center()
            top.shapes(text_layer).insert(label.moved(int(box.center().x / layout.dbu) - centre.x,
                                                      int(box.center().y / layout.dbu) - centre.y))
            continue
        if unit == "physical":
            continue
        top.shapes(layers[unit]).insert(box)
        area[unit] += width * height
        count[unit] += 1
        if name_unit is None:
            inferred[unit] += 1

    # Legend below the die
    used = [entry for entry in UNITS if count[entry[0]] and not re.match(r"lane\d", entry[0])]
    entries = [("lanes", "lanes 0 to 3")] + [(key, text) for key, text, _, _ in used] + [("macro", "macros")]
    columns = 3
    pitch = 6.0
    column_width = die.width() / columns
    legend_top = die.bottom - 4.0
    for position, (key, text) in enumerate(entries):
        left = die.left + (position % columns) * column_width
        bottom = legend_top - (position // columns + 1) * pitch
        swatch = db.DBox(left, bottom, left + 8.0, bottom + 3.6)
        if key == "lanes":
            for lane in range(4):
                part = db.DBox(left + lane * 2.0, bottom, left + lane * 2.0 + 2.0, bottom + 3.6)
                top.shapes(layers[f"lane{lane}"]).insert(part)
        elif key == "macro":
            top.shapes(macro_layer).insert(swatch)
        else:
            top.shapes(layers[key]).insert(swatch)
        label = generator.text(text, layout.dbu, 4.2)
        top.shapes(text_layer).insert(label.moved(int((left + 10.0) / layout.dbu), int(bottom / layout.dbu)))
    legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * pitch - 1.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("no-stipple", "false")
    view.show_layout(layout, True)
    view.clear_layers()
    styles = [(layers[key], colour, colour, 0, 1) for key, _, colour, _ in UNITS]
    styles += [(die_layer, 0xffffff, 0x909090, 1, 1), (macro_layer, 0xffffff, 0x202020, 1, 2),
               (text_layer, 0x202020, 0x202020, 0, 1)]
    for layer, fill, frame, pattern, line_width in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = db.DBox(die.left - 2.0, legend_bottom - 2.0, die.right + 2.0, die.top + 2.0)
    height = int(args.width * target.height() / target.width())
    view.zoom_box(target)
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height})")

    # Share of standard-cell area, fill and tap left out
    total = sum(area.values())
    lines = ["unit\tcells\tinferred\tarea_um2\tshare"]
    for key, text, _, _ in UNITS:
        if count[key]:
            lines.append(f"{key}\t{count[key]}\t{inferred[key]}\t{area[key]:.1f}\t{100 * area[key] / total:.1f}%")
    lines.append(f"total\t{sum(count.values())}\t{sum(inferred.values())}\t{total:.1f}\t100.0%")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as table:
            table.write(f"# generated by flow/layout_image.py from {os.path.basename(args.def_file)}\n")
            table.write("\n".join(lines) + "\n")


def draw_threshold_voltage(args):
    # LEF and DEF together
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.produce_cell_outlines = True
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("no-stipple", "false")
    handle = view.load_layout(args.def_file, options, True)
    layout = view.cellview(handle).layout()

    # Layer styles: source, fill colour, frame colour
    styles = [
        ("31/0", 0xffffff, 0xd0d0d0),
        ("3/3", 0x9ec5e8, 0x9ec5e8),
        ("1/3", 0x6aa84f, 0x6aa84f),
        ("5/3", 0xe69138, 0xe69138),
    ]
    if args.routing:
        styles += [("16/0", 0xb4a7d6, 0xb4a7d6), ("20/0", 0x8e7cc3, 0x8e7cc3), ("24/0", 0x674ea7, 0x674ea7)]
    styles += [
        ("18/3", 0x444444, 0x222222),
        ("26/0", 0xcc0000, 0xcc0000),
        ("28/0", 0x990000, 0x990000),
        ("18/2", 0x000000, 0x000000),
        ("20/2", 0x000000, 0x000000),
    ]

    view.clear_layers()
    for source, fill, frame in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    view.max_hier()

    # Keep the picture small, in the die's proportions
    die = layout.top_cell().dbbox()
    height = max(1, int(args.width * die.height() / die.width()))
    view.zoom_box(die.enlarged(2.0, 2.0))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--colour", choices=("vt", "unit"), default="vt",
                        help="cells by threshold voltage, or by unit with macros labelled")
    parser.add_argument("--routing", action="store_true", help="draw M2 to M7 wires too (vt only)")
    parser.add_argument("--table", help="write the share of cell area per unit here (unit only)")
    args = parser.parse_args()

    if args.colour == "unit":
        draw_units(args)
    else:
        draw_threshold_voltage(args)
