# Generates the floorplan picture (make floorplan-picture): the placed cells of a DEF of either variant by unit, with macros and pins

import argparse
import collections
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units in data-flow order, found by the longest matching instance prefix
UNITS = [
    ("rate recovery", "u_rate_recovery", 0xFF7F0E),
    ("code construction", "u_code_construction", 0xE377C2),
    ("list decoder lanes and crossbar", "u_list_decoder", 0x1F77B4),
    ("survivor selection", "u_list_decoder.u_survivor_select", 0xD62728),
    ("CRC", "u_list_decoder.u_crc", 0x6A3D9A),
    ("sequencer", "u_sequencer", 0x2CA02C),
    ("registers", "u_regs", 0x17BECF),
    ("through-bus", "u_through_bus", 0x8C564B),
]

# cells of no unit, by instance prefix
NEUTRAL = [
    ("filler, tap and row-end cells", ("FILLER_", "TAP_", "PHY_EDGE_"), 0xE6E6E6),
    ("clock tree, reset synchronizers", ("clkbuf_", "clkload", "clkbal_", "u_core_rst_sync.", "u_reg_rst_sync."), 0x666666),
    ("repair buffers", ("hold", "rebuffer", "load_slew", "input", "output", "split", "wire", "scan_en_port_buffer"),
     0xAAAAAA),
    ("spare cells", ("spare_",), 0x000000),
]
REPAIR = 2
SPARE = 3
SPARE_CLUSTER = re.compile(r"spare_(c\d+)_")

# Synthesis flattens the logic, so only registers and kept cells carry a unit prefix. Cells named
# like these take the unit of the cells they connect to, and so does a tie cell that the layout
# split off such a gate (_78372__4760).
TRACED = re.compile(r"^(_\d+_(_\d+)?|remap\d+|clockgate\$_\d+)$")

# Clock, scan and reset pins would tie every unit together, so they cast no vote. Nets wider than
# this are broadcasts (scan enable, resets, decoded selects) and cast none either.
IGNORED_PINS = {"CLK", "SE", "SI", "RESET", "SET"}
VOTE_FANOUT = 32

# interface groups, drawn in the colour of the unit they serve
PIN_GROUPS = [
    ("LLR input", ("llr_",), "u_rate_recovery"),
    ("bus entry", ("bus_in_",), "u_through_bus"),
    ("bus exit", ("bus_out_",), "u_through_bus"),
    ("reports", ("rpt_",), "u_sequencer"),
    ("AXI4-Lite", ("axi_",), "u_regs"),
    ("scan", ("scan_",), None),
    ("clocks and resets", ("core_clk", "reg_clk", "core_rst_n", "reg_rst_n"), None),
]
SINGLE_PINS = "clocks and resets"

MACRO_LABELS = [
    (re.compile(r"u_rate_recovery\.u_cb(\d)\.u_mem"), "CB{}"),
    (re.compile(r"u_list_decoder\.g_bank\[(\d+)\]\.u_bank\.u_mem"), "B{}"),
]
MACRO_MASTERS = ("fakeram", "fakeregfile")

# picture geometry in um, at about 3.3 px a um; the bitmap font is about 8 x 12 px
MARGIN = 33.0
TICK = 2.0
CHAR = 2.45
LABEL_ROW = 4.6
LEGEND_ROW = 9.5
LEGEND_COLUMN = 90.0
PIN_RUN_GAP = 25.0

# A full bus hides the cells under the corridor, so only one net in this many is drawn.
WIRE_SAMPLE = 8


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            yield line.split()
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wire_prefix, highlight=frozenset()):
    design = {"components": [], "pins": [], "nets": [], "wires": [], "rows": [], "eco_wires": []}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(w) for w in words if w.lstrip("-").isdigit()][:4]
            elif words[0] == "ROW":
                design["rows"].append(int(words[4]))
            elif words[0] == "COMPONENTS":
                read_components(lines, design["components"])
            elif words[0] == "PINS":
                read_pins(lines, design["pins"])
            elif words[0] == "NETS":
                read_nets(lines, design["nets"], design["wires"], wire_prefix, highlight, design["eco_wires"])
    for key in ("dbu", "die", "rows", "components", "pins", "nets"):
        if not design.get(key):
            sys.exit(f"floorplan picture: FAIL, no {key} in {path}")
    return design


def read_components(lines, components):
    for words in statements(lines):
        if words[0] == "END":
            return
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED")), None)
        if place is None:
            sys.exit(f"floorplan picture: FAIL, component {words[1]} is not placed")
        x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
        components.append((words[1].replace("\\", ""), words[2], x, y, orient))


def read_pins(lines, pins):
    for words in statements(lines):
        if words[0] == "END":
            return
        if "SPECIAL" in words:
            continue
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED")), None)
        if place is None or "LAYER" not in words:
            sys.exit(f"floorplan picture: FAIL, pin {words[1]} is not placed")
        layer = words.index("LAYER")
        box = [int(w) for w in words[layer + 2:layer + 10] if w.lstrip("-").isdigit()]
        x, y = int(words[place + 2]), int(words[place + 3])
        pins.append((words[1], (x + box[0], y + box[1], x + box[2], y + box[3])))


def read_nets(lines, nets, wires, wire_prefix, highlight=frozenset(), eco_wires=None):
    connections, routing, bus_nets, name = None, False, 0, None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            connections, routing = [], False
            name = stripped.split()[1].replace("\\", "")
            nets.append(connections)
            stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
        if connections is None:
            continue
        if not routing:
            head = stripped.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN":
                    connections.append((inst.replace("\\", ""), pin))
            routing = "+" in stripped
            if routing and any(inst.startswith(wire_prefix) for inst, _ in connections):
                bus_nets += 1
        routed = stripped.split("ROUTED", 1)[-1] if "ROUTED" in stripped or stripped.startswith("NEW") else None
        if routed is not None and name in highlight:
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", routed.split("RECT")[0]):
                point = (int(x) if x != "*" else points[-1][0], int(y) if y != "*" else points[-1][1])
                if points:
                    eco_wires.append((points[-1], point))
                points.append(point)
        if routed is not None and bus_nets % WIRE_SAMPLE == 1 \
                and any(inst.startswith(wire_prefix) for inst, _ in connections):
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", routed.split("RECT")[0]):
                point = (int(x) if x != "*" else points[-1][0], int(y) if y != "*" else points[-1][1])
                if points:
                    wires.append((points[-1], point))
                points.append(point)
        if stripped.endswith(";"):
            connections = None


def unit_of(name):
    matches = [i for i, (_, prefix, _) in enumerate(UNITS) if name.startswith((prefix + ".", prefix + "/"))]
    return max(matches, key=lambda i: len(UNITS[i][1])) if matches else None


def neutral_of(name):
    return next((i for i, (_, prefixes, _) in enumerate(NEUTRAL) if name.startswith(prefixes)), None)


def pin_group(name):
    return next((i for i, (_, prefixes, _) in enumerate(PIN_GROUPS) if name.startswith(prefixes)), None)


def trace_units(named, traced, transparent, nets):
    """Spreads the units of the named cells outward over the nets, one net hop a wave, by majority."""
    eligible = set(named) | traced | transparent
    neighbours = collections.defaultdict(list)
    for connections in nets:
        cells = {inst for inst, pin in connections if pin not in IGNORED_PINS and inst in eligible}
        if len(cells) < 2 or len(cells) > VOTE_FANOUT:
            continue
        for cell in cells:
            if cell not in named:
                neighbours[cell].append(cells)
    label = dict(named)
    waiting = set(neighbours)
    while True:
        wave = {}
        for cell in waiting:
            votes = collections.Counter()
            for cells in neighbours[cell]:
                for other in cells:
                    if other in label and other != cell:
                        votes[label[other]] += 1.0 / len(cells)
            if votes:
                wave[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not wave:
            return label
        label.update(wave)
        waiting -= set(wave)


def box_of(x, y, orient, size, dbu):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pale(color, share=0.5):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(c + (255 - c) * share) for c in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.texts = self.layer(0x000000)

    def layer(self, fill, frame=None, hollow=False, width=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, hollow, width))
        return self.top.shapes(index)

    def text(self, text, x, y, anchor="left", backing=None):
        if backing is not None:
            width = len(text) * CHAR + 1.0
            left = {"left": x - 0.5, "center": x - width / 2, "right": x - width + 0.5}[anchor]
            backing.insert(db.DBox(left, y - 2.0, left + width, y + 2.0))
        shape = db.DText(text, db.DTrans(x, y))
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[anchor]
        shape.valign = db.VAlign.VAlignCenter
        self.texts.insert(shape)

    def save(self, path, width, area):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("grid-visible", "false"),
                           ("text-font", "0"), ("apply-text-trans", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line_width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, area, False)
        return height


def draw_pins(canvas, pins, die, dbu, shapes, lines):
    """Draws each pin as a tick outside its edge and labels every run of a group; returns the label depth."""
    runs = []
    edges = collections.defaultdict(list)
    for name, (x0, y0, x1, y1) in pins:
        group = pin_group(name)
        if group is None:
            sys.exit(f"floorplan picture: FAIL, pin {name} belongs to no interface group")
        center = db.DBox(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu).center()
        if center.x <= die.left + 0.5:
            edge, along = "west", center.y
            shapes[group].insert(db.DBox(die.left - TICK, along - 0.15, die.left, along + 0.15))
        elif center.x >= die.right - 0.5:
            edge, along = "east", center.y
            shapes[group].insert(db.DBox(die.right, along - 0.15, die.right + TICK, along + 0.15))
        elif center.y <= die.bottom + 0.5:
            edge, along = "south", center.x
            shapes[group].insert(db.DBox(along - 0.15, die.bottom - TICK, along + 0.15, die.bottom))
        else:
            sys.exit(f"floorplan picture: FAIL, pin {name} on the north edge, which has none")
        edges[(edge, group)].append((along, name))

    for (edge, group), spots in edges.items():
        spots.sort()
        run = [spots[0]]
        for spot in spots[1:]:
            if PIN_GROUPS[group][0] == SINGLE_PINS or spot[0] - run[-1][0] > PIN_RUN_GAP:
                runs.append((edge, group, run))
                run = []
            run.append(spot)
        runs.append((edge, group, run))

    # South labels take the first row below the edge that keeps them and their leaders clear.
    placed = []
    depth = 0
    for edge, group, run in sorted(runs, key=lambda r: -len(r[2])):
        low, high = run[0][0], run[-1][0]
        middle = (low + high) / 2
        text = run[0][1] if PIN_GROUPS[group][0] == SINGLE_PINS else PIN_GROUPS[group][0]
        if edge in ("west", "east"):
            side = -1 if edge == "west" else 1
            rail = (die.left if edge == "west" else die.right) + side * (TICK + 0.8)
            lines.insert(db.DBox(min(rail, rail + side * 0.4), low, max(rail, rail + side * 0.4), high))
            anchor = "right" if edge == "west" else "left"
            canvas.text(text, rail + side * 1.6, middle + 2.0, anchor)
            canvas.text(f"{len(run)} pins", rail + side * 1.6, middle - 2.2, anchor)
            continue
        half = len(text) * CHAR / 2 + 1.0
        center = min(max(middle, die.left - MARGIN + half), die.right + MARGIN - half)
        # A leader that must cross a label is allowed once six rows are taken.
        row = next((r for r in range(6) if not clashes(placed, r, center, half, middle)), None)
        if row is None:
            row = next(r for r in range(len(placed) + 1) if not clashes(placed, r, center, half, None))
        placed.append((center, half, row, middle))
        level = die.bottom - TICK - 3.0 - row * LABEL_ROW
        if high > low:
            lines.insert(db.DBox(low, die.bottom - TICK - 0.75, high, die.bottom - TICK - 0.35))
        lines.insert(db.DBox(middle - 0.12, level + 1.5, middle + 0.12, die.bottom - TICK - 0.35))
        canvas.text(text, center, level, "center")
        depth = max(depth, TICK + 3.0 + row * LABEL_ROW + 2.5)
    return depth


def clashes(placed, row, center, half, leader):
    for other, other_half, other_row, other_leader in placed:
        if other_row == row and abs(center - other) < half + other_half:
            return True
        if leader is None:
            continue
        if other_row < row and abs(leader - other) < other_half:
            return True
        if other_row > row and abs(other_leader - center) < half:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--record", required=True, help="the floorplan stage's record, for the corridor height")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--name", default="lienz_scd", help="the variant, for the title")
    parser.add_argument("--eco-nets", help="nets of a metal-only ECO, one a line, drawn with their wires")
    parser.add_argument("--eco-cells", help="spare cells that the ECO uses, one a line, framed")
    args = parser.parse_args()

    def names(path):
        if not path:
            return set()
        with open(path) as handle:
            return {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    eco_nets, eco_cells = names(args.eco_nets), names(args.eco_cells)
    if (args.eco_nets or args.eco_cells) and not (eco_nets and eco_cells):
        sys.exit("floorplan picture: FAIL, an ECO picture needs its nets and its cells")

    sizes = read_lef(args.lef)
    bus_prefix = UNITS[[title for title, _, _ in UNITS].index("through-bus")][1] + "."
    design = read_def(args.def_file, bus_prefix, eco_nets)
    with open(args.record) as record:
        corridor = float(json.load(record)["corridor_height_um"])
    dbu = design["dbu"]
    die = db.DBox(*[v / dbu for v in design["die"]])
    rows = sorted(design["rows"])
    core_top = (rows[-1] + rows[-1] - rows[-2]) / dbu

    # classify
    named, traced, transparent, neutral, macros = {}, set(), set(), {}, []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            sys.exit(f"floorplan picture: FAIL, no LEF size for {master} ({name})")
        if master.startswith(MACRO_MASTERS):
            macros.append((name, box_of(x, y, orient, sizes[master], dbu)))
            named[name] = unit_of(name)
        elif unit_of(name) is not None:
            named[name] = unit_of(name)
        elif TRACED.match(name):
            traced.add(name)
        elif neutral_of(name) is not None:
            neutral[name] = neutral_of(name)
            if neutral[name] == REPAIR:
                transparent.add(name)
        else:
            sys.exit(f"floorplan picture: FAIL, instance {name} belongs to no unit and no neutral class")
    label = trace_units(named, traced, transparent, design["nets"])

    # layers, from the bottom up
    canvas = Canvas()
    neutral_shapes = [canvas.layer(color) for _, _, color in NEUTRAL]
    traced_shapes = [canvas.layer(pale(color)) for _, _, color in UNITS]
    named_shapes = [canvas.layer(color) for _, _, color in UNITS]
    wire_shapes = canvas.layer(0x5A3A2E)
    corridor_shapes = canvas.layer(0, 0x5A3A2E, hollow=True, width=2)
    macro_shapes = canvas.layer(0xFFFFFF, 0x202020, width=2)
    die_shapes = canvas.layer(0, 0x202020, hollow=True, width=1)
    cluster_shapes = canvas.layer(0, 0x000000, hollow=True, width=2)
    eco_wire_shapes = canvas.layer(0xFF0000)
    eco_cell_shapes = canvas.layer(0, 0xFF0000, hollow=True, width=3)
    line_shapes = canvas.layer(0x404040)
    pin_shapes = [canvas.layer(UNITS[unit_of(owner + ".")][2] if owner else 0x202020) for _, _, owner in PIN_GROUPS]
    backing_shapes = canvas.layer(0xFFFFFF, 0x5A3A2E, width=1)
    canvas.layers.append(canvas.layers.pop(0))

    # cells
    counts = collections.Counter()
    for name, master, x, y, orient in design["components"]:
        if master.startswith(MACRO_MASTERS):
            continue
        box = box_of(x, y, orient, sizes[master], dbu)
        if name in named:
            named_shapes[named[name]].insert(box)
            counts["named", named[name]] += 1
        elif name in neutral:
            neutral_shapes[neutral[name]].insert(box)
            counts["neutral", neutral[name]] += 1
        elif name in label:
            traced_shapes[label[name]].insert(box)
            counts["traced", label[name]] += 1
        else:
            neutral_shapes[REPAIR].insert(box)
            counts["untraced"] += 1
    die_shapes.insert(die)

    # spare clusters, framed
    clusters = {}
    for name, master, x, y, orient in design["components"]:
        match = SPARE_CLUSTER.match(name)
        if match:
            box = box_of(x, y, orient, sizes[master], dbu)
            clusters[match.group(1)] = clusters[match.group(1)] + box if match.group(1) in clusters else box
    for box in clusters.values():
        cluster_shapes.insert(box.enlarged(1.5, 1.5))

    # a metal-only ECO: the spares it uses and the wires of the nets it touches
    used = 0
    for name, master, x, y, orient in design["components"]:
        if name in eco_cells:
            eco_cell_shapes.insert(box_of(x, y, orient, sizes[master], dbu).enlarged(0.8, 0.8))
            used += 1
    if used != len(eco_cells):
        sys.exit(f"floorplan picture: FAIL, {len(eco_cells) - used} ECO cells are not in {args.def_file}")
    for (x0, y0), (x1, y1) in design["eco_wires"]:
        wire = db.DBox(min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu, max(y0, y1) / dbu)
        eco_wire_shapes.insert(wire.enlarged(0.15, 0.15))

    # through-bus wires and corridor
    for (x0, y0), (x1, y1) in design["wires"]:
        wire = db.DBox(min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu, max(y0, y1) / dbu)
        wire_shapes.insert(wire.enlarged(0.05, 0.05))
    corridor_box = db.DBox(die.left + 0.3, core_top - corridor, die.right - 0.3, core_top)
    corridor_shapes.insert(corridor_box)
    canvas.text("through-bus corridor, M4 and M6", corridor_box.center().x, corridor_box.top - 3.0, "center",
                backing_shapes)

    # macros
    for name, box in macros:
        macro_shapes.insert(box)
        for pattern, text in MACRO_LABELS:
            match = pattern.fullmatch(name)
            if match:
                canvas.text(text.format(match.group(1)), box.center().x, box.center().y, "center")

    depth = draw_pins(canvas, design["pins"], die, dbu, pin_shapes, line_shapes)

    # legend
    entries = []
    for index, (title, prefix, color) in enumerate(UNITS):
        detail = prefix + (", the rest" if prefix == "u_list_decoder" else "")
        entries.append(([named_shapes[index], traced_shapes[index]], title, detail))
    details = ["FILLER, TAP, PHY_EDGE", "clkbuf, clkbal, u_*_rst_sync",
               f"hold, rebuffer, port ({counts['untraced']} untraced)",
               f"{len(clusters)} clusters, framed"]
    for index, (title, _, _) in enumerate(NEUTRAL):
        entries.append(([neutral_shapes[index]], title, details[index]))
    left = die.left - MARGIN + 4.0
    legend_top = die.bottom - depth - 4.0
    for position, (swatches, title, detail) in enumerate(entries):
        x = left + (position % 3) * LEGEND_COLUMN
        y = legend_top - (position // 3) * LEGEND_ROW
        for shade, shapes in enumerate(swatches):
            shapes.insert(db.DBox(x + shade * 3.4, y - 3.2, x + shade * 3.4 + 3.2, y))
        canvas.text(title, x + 7.4, y - 0.6)
        canvas.text(detail, x + 7.4, y - 4.8)
    note = legend_top - -(-len(entries) // 3) * LEGEND_ROW - 1.0
    for line, text in enumerate([
            "Dark cells carry their unit's prefix (registers and survivor selection). Pale cells lost it in",
            "synthesis and take the unit of the cells they connect to. Pins take the colour of the unit they",
            f"serve. CB0 and CB1 are the channel buffers, B0 to B{len(macros) - 3} the path banks. One through-bus net in",
            f"{WIRE_SAMPLE} is drawn with its routed wires."]):
        canvas.text(text, left, note - line * 4.0)
    bottom = note - 15.0

    title = f"{args.name}, {args.def_file.split('/')[-1]}: placed cells by unit, SRAM macros and pins"
    if eco_cells:
        title = (f"{args.name}, {args.def_file.split('/')[-1]}: the ECO's {len(eco_cells)} spare cells (red frames)"
                 f" and its {len(eco_nets)} nets (red wires)")
    canvas.text(title, die.left, die.top + 4.0)
    area = db.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + 8.0)
    height = canvas.save(args.out, args.width, area)

    # cell counts
    for index, (title, prefix, _) in enumerate(UNITS):
        print(f"floorplan picture: {title:32s} named {counts['named', index]:6d}  traced {counts['traced', index]:6d}")
    for index, (title, _, _) in enumerate(NEUTRAL):
        print(f"floorplan picture: {title:32s} {counts['neutral', index]:6d}")
    print(f"floorplan picture: {counts['untraced']} of {len(traced)} unnamed cells untraced, {len(macros)} macros,"
          f" {len(design['pins'])} pins, {len(design['wires'])} through-bus wire segments")
    print(f"floorplan picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
