#!/usr/bin/env python3
"""Checks the hand-off views of lienz_scd against the RTL's ports, the GDS and the routed layout's port timing,
or writes the points at which a model's port timing is taken from the layout."""

import argparse
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")


def rtl_ports(path, top):
    """Bit names of the top module's ports, from its ANSI header."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise ValueError("%s holds no module %s" % (path, top))
    header = text[start.end():text.index(");", start.end())]
    ports = {}
    for line in header.split("\n"):
        match = PORT.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
        elif re.match(r"^\s*(input|output|inout)\b", line):
            raise ValueError("%s: port line not understood: %s" % (path, line.strip()))
    if not ports:
        raise ValueError("%s: no ports found in module %s" % (path, top))
    return ports


def lef_pins(path, top):
    pins = set()
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", top]:
            inside = True
        elif inside and words[:2] == ["END", top]:
            return pins
        elif inside and len(words) >= 2 and words[0] == "PIN":
            pins.add(words[1])
    return pins if inside else None


LIBERTY_WORD = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The file as nested groups. Simple attributes hold a string, complex ones a list of argument lists."""
    words = [word for word in LIBERTY_WORD.findall(open(path).read())
             if not word.startswith("/*") and word != "\\"]
    root = Group("file", [])
    stack = [root]
    at = 0
    try:
        while at < len(words):
            word = words[at]
            if word == "}":
                stack.pop()
                at += 1
            elif words[at + 1] == ":":
                end = words.index(";", at)
                stack[-1].attrs[word] = " ".join(value.strip('"') for value in words[at + 2:end])
                at = end + 1
            elif words[at + 1] == "(":
                end = words.index(")", at)
                args = [value.strip('"') for value in words[at + 2:end] if value != ","]
                if end + 1 < len(words) and words[end + 1] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    at = end + 2
                else:
                    stack[-1].attrs.setdefault(word, []).append(args)
                    at = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            else:
                raise ValueError("unexpected %r" % word)
    except (IndexError, ValueError) as error:
        raise ValueError("%s is not readable Liberty near word %d: %s" % (path, at, error))
    if len(stack) != 1:
        raise ValueError("%s ends inside a group" % path)
    return root


def liberty_cell(path, top):
    """The library group and its cell named top, or None for the cell."""
    libraries = read_liberty(path).find("library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    cells = [cell for cell in libraries[0].find("cell") if cell.args == [top]]
    return libraries[0], (cells[0] if cells else None)


def liberty_pins(cell):
    """Pin groups by name, bus members included."""
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.split(",")]


# Port timing of the layout against the models
# Each check may differ by a tenth of the clock uncertainty that the chip adds on its side: 3.5 ps
# for setup and late clock-to-output, 0.8 ps for hold and early clock-to-output. A share of the
# value would allow 9 ps on a 450 ps clock-to-output, more than the hold uncertainty, so the bounds
# are absolute. The setup bound has to cover the model writer's setup at inputs with a long wire
# inside the block (bus_in_data[117] has 9.3 fF), which comes out up to 2.2 ps short of the layout's
# once the input transition is above zero. The models round to 0.01 ps, and where a table lacks
# the middle point of another table of the same port it is read by linear interpolation, as a
# parent reads it.
TOLERANCE_PS = {"setup": 3.5, "hold": 0.8, "late": 3.5, "early": 0.8}
MODELS = {"func": "", "shift": "shift_"}
PREFIXES = ("llr_", "bus_in_", "bus_out_", "rpt_", "axi_", "scan_in", "scan_out", "scan_en")
EXPECTED = {"func": PREFIXES[:-1], "shift": PREFIXES}
ORDER_PORT = {"func": "rpt_valid", "shift": "scan_out[0]"}
CHECKS = ("setup", "hold", "late", "early")

# Points of the comparison, as levels (first, middle, last) of the clock transition and of the
# input transition or the output load. The two crossed points tell a table from its transpose.
POINTS = (("first", 0, 0), ("middle", 1, 1), ("last", 2, 2), ("first_clock", 0, 2), ("last_clock", 2, 0))
ROLES = {"related_pin_transition": "clock", "input_net_transition": "clock",
         "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}
SAME = 1e-3


def axis_weights(index, at):
    """Points of one table axis and their weights for a linear reading at a value inside it."""
    if at < index[0] - SAME or at > index[-1] + SAME:
        raise ValueError("%g lies outside the axis %g to %g" % (at, index[0], index[-1]))
    if len(index) == 1:
        return [(0, 1.0)]
    below = 0
    while below < len(index) - 2 and at > index[below + 1]:
        below += 1
    share = min(1.0, max(0.0, (at - index[below]) / (index[below + 1] - index[below])))
    return [(below, 1.0 - share), (below + 1, share)]


class Table:
    """One lookup table of the model, with its axes named by what they stand for at the port."""

    def __init__(self, templates, group, own):
        template = templates.get(group.args[0] if group.args else None)
        if template is None:
            raise ValueError("table %s has no template" % group.kind)
        self.axes = []
        for number in (1, 2):
            variable = template.attrs.get("variable_%d" % number)
            if variable is None:
                break
            if variable not in ROLES:
                raise ValueError("template %s has an axis %s that the check does not read" % (template.args[0], variable))
            self.axes.append((ROLES[variable], numbers(template.attrs["index_%d" % number][0][0])))
        if "values" not in group.attrs:
            raise ValueError("table %s of template %s has no values" % (group.kind, template.args[0]))
        self.rows = [numbers(row) for row in group.attrs["values"][0]]
        shape = [len(index) for _, index in self.axes]
        if shape[0] != (len(self.rows) if len(shape) == 2 else len(self.rows[0])) or \
                any(len(row) != shape[-1] for row in self.rows):
            raise ValueError("table %s of template %s does not match its axes" % (group.kind, template.args[0]))
        self.own = own

    def value(self, point):
        """The table read at a point given by role, with the pin's own capacitance added to the load."""
        weights = []
        for role, index in self.axes:
            if role not in point:
                raise ValueError("no %s value for a table that has that axis" % role)
            weights.append(axis_weights(index, point[role] + (self.own if role == "load" else 0)))
        if len(weights) == 1:
            return sum(weight * self.rows[0][at] for at, weight in weights[0])
        return sum(first_weight * second_weight * self.rows[first][second]
                   for first, first_weight in weights[0] for second, second_weight in weights[1])


def model_arcs(library, pins):
    """Tables of the model by (check, port, edge, clock), for every compared port."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    arcs = {}
    for port, pin in sorted(pins.items()):
        if not port.startswith(PREFIXES):
            continue
        for group in pin.find("timing"):
            kind = group.attrs.get("timing_type")
            clock = group.attrs.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = [(table, table.kind.split("_")[0], 0.0)
                          for table in group.find("rise_constraint") + group.find("fall_constraint")]
            elif kind == "rising_edge":
                # The model writer puts the early arcs in the groups with an sdf_cond.
                check = "early" if "sdf_cond" in group.attrs else "late"
                tables = []
                for table in group.find("cell_rise") + group.find("cell_fall"):
                    edge = table.kind.split("_")[1]
                    own = pin.attrs.get("%s_capacitance" % edge, pin.attrs.get("capacitance"))
                    if own is None:
                        raise ValueError("%s has no capacitance" % port)
                    tables.append((table, edge, float(own)))
            else:
                raise ValueError("%s has a %s arc, which the check does not compare" % (port, kind))
            if not tables:
                raise ValueError("%s has a %s arc to %s without tables" % (port, kind, clock))
            for table, edge, own in tables:
                key = (check, port, edge, clock)
                if key in arcs:
                    raise ValueError("%s has two %s %s tables to %s" % (port, check, edge, clock))
                arcs[key] = Table(templates, table, own)
    return arcs


def number_text(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def write_points(path, top, out):
    """The points file of one model for its port session: the transitions and loads of each point."""
    library, cell = liberty_cell(path, top)
    if cell is None:
        raise ValueError("%s has no cell %s" % (path, top))
    pins = liberty_pins(cell)
    arcs = model_arcs(library, pins)
    if not arcs:
        raise ValueError("%s has no arc at a compared port" % path)
    axes = {}
    for (check, port, edge, clock), table in arcs.items():
        for role, index in table.axes:
            axes.setdefault((role, clock if role == "clock" else port), []).append(index)

    # Every table of an axis starts at the same point. The last point is the lowest end among
    # them, so that no table is read beyond its range, and the middle is that of the longest axis.
    levels = {}
    for (role, name), indices in axes.items():
        if any(abs(index[0] - indices[0][0]) > SAME for index in indices):
            raise ValueError("%s: the %s axes of %s start at different points" % (path, role, name))
        longest = max(indices, key=len)
        levels[(role, name)] = (indices[0][0], longest[len(longest) // 2], min(index[-1] for index in indices))

    # A load is given outside the pin, so the pin's own capacitance comes off the axis value.
    lines = ["# Points of %s: transitions of clock and input ports in ps, loads outside the output pins in fF"
             % os.path.basename(path), "set points {"]
    for label, clock_level, port_level in POINTS:
        transitions = []
        loads = []
        for (role, name), values in sorted(levels.items()):
            value = values[clock_level if role == "clock" else port_level]
            if role == "load":
                value -= float(pins[name].attrs.get("capacitance", "0"))
                if value < -SAME:
                    raise ValueError("%s: the load axis of %s starts below the pin's own capacitance" % (path, name))
                loads += [name, number_text(max(value, 0.0))]
            else:
                transitions += [name, number_text(value)]
        lines.append("    {%s {%s} {%s}}" % (label, " ".join(transitions), " ".join(loads)))
    lines.append("}")
    with open(out, "w") as points:
        points.write("\n".join(lines) + "\n")
    print("views: %d points of %d arcs written to %s" % (len(POINTS), len(arcs), out))


def layout_timing(path):
    """Port timing of the layout in ps by (check, port, edge, clock), as a list of (point, value)."""
    timing = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] not in CHECKS or len(words) != 7:
                raise ValueError
            value, clock_transition, last = (float(word) for word in words[4:])
        except ValueError:
            raise ValueError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        point = {"clock": clock_transition, "load" if words[0] in ("late", "early") else "data": last}
        timing.setdefault(tuple(words[:4]), []).append((point, value))
    if not timing:
        raise ValueError("%s holds no port timing" % path)
    return timing


def span_misses(table, points):
    """What the compared points of an arc leave out of its table's range, as text, or None."""
    for role, index in table.axes:
        values = sorted({round(point[role] + (table.own if role == "load" else 0), 3) for point in points})
        span = index[-1] - index[0]
        if values[0] > index[0] + SAME or values[-1] < index[-1] - 0.01 * span:
            return "%s from %g to %g of %g to %g" % (role, values[0], values[-1], index[0], index[-1])
        if len(values) < (2 if role == "clock" else 3):
            return "only %d %s values" % (len(values), role)
    return None


def spef_design(path):
    with open(path) as spef:
        for _, line in zip(range(50), spef):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
    return None


def gds_has_structure(path, name):
    # A structure name is a STRNAME record (type 0x06, ASCII), padded to an even length.
    encoded = name.encode()
    padded = encoded + (b"\0" if len(encoded) % 2 else b"")
    record = (4 + len(padded)).to_bytes(2, "big") + b"\x06\x06" + padded
    with open(path, "rb") as gds:
        return record in gds.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views")
    parser.add_argument("--rtl")
    parser.add_argument("--top", default="lienz_scd")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--gds")
    parser.add_argument("--port-timing", help="folder of the layout's ports_MODEL.txt")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--plan", metavar="LIBERTY", help="write the points of this model to --out and stop")
    parser.add_argument("--out")
    args = parser.parse_args()
    top = args.top

    if args.plan:
        if not args.out:
            parser.error("--plan needs --out")
        try:
            write_points(args.plan, top, args.out)
        except (OSError, ValueError) as error:
            print("views: FAIL, no points for %s: %s" % (args.plan, error))
            return 1
        return 0
    if not (args.views and args.rtl and args.port_timing):
        parser.error("--views, --rtl and --port-timing are needed")

    ports = rtl_ports(args.rtl, top)
    failures = []

    def view(name):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
            return None
        if os.path.getsize(path) == 0:
            failures.append("%s is empty" % path)
            return None
        return path

    def missing(what, names):
        absent = sorted(set(ports) - names)
        if absent:
            failures.append("%s lacks %d of %d ports, first %s" % (what, len(absent), len(ports), absent[0]))

    # abstract
    path = view(top + ".lef")
    if path:
        pins = lef_pins(path, top)
        if pins is None:
            failures.append("%s has no MACRO %s" % (path, top))
        else:
            missing(path, pins)

    # netlist
    path = view(top + ".v")
    if path:
        text = open(path).read()
        if not re.search(r"^module\s+%s\b" % re.escape(top), text, re.M):
            failures.append("%s has no module %s" % (path, top))
        else:
            declared = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
            missing(path, {port for port in ports if port.split("[")[0] in declared})

    # constraints of the functional and shift modes
    for path in (view(top + ".sdc"), view(top + "_shift.sdc")):
        if path:
            text = open(path).read()
            if not re.search(r"^current_design\s+%s\s*$" % re.escape(top), text, re.M):
                failures.append("%s does not name %s as the current design" % (path, top))
            if not re.search(r"^create_clock\b.*\b%s\b" % re.escape(args.clock), text, re.M):
                failures.append("%s creates no clock %s" % (path, args.clock))

    # parasitics
    for corner in args.corners:
        path = view("%s_%s.spef" % (top, corner))
        if path:
            design = spef_design(path)
            if design != top:
                failures.append("%s names design %s, not %s" % (path, design, top))

    # timing models against the layout's port timing
    compared_ports = sorted(port for port in ports if port.startswith(PREFIXES))
    total_arcs = 0
    total_points = 0
    delays = {}
    for mode, prefix in MODELS.items():
        for corner in args.corners:
            tag = prefix + corner
            path = view("%s_%s.lib" % (top, tag))
            if not path:
                continue
            try:
                library, cell = liberty_cell(path, top)
                if cell is None:
                    raise ValueError("%s has no cell %s" % (path, top))
                pins = liberty_pins(cell)
                missing(path, set(pins))
                model = model_arcs(library, pins)
                layout = layout_timing(os.path.join(args.port_timing, "ports_%s.txt" % tag))
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue

            counts = {}
            worst = {}
            outside = []
            one_sided = []
            uncovered = []
            for key in sorted(set(model) | set(layout)):
                if key not in model or key not in layout:
                    one_sided.append("%s %s %s to %s only in the %s" % (
                        key[0], key[1], key[2], key[3], "model" if key in model else "layout"))
                    continue
                table = model[key]
                if len(layout[key]) != len(POINTS):
                    uncovered.append("%s %s %s to %s: %d of %d points timed" % (key + (len(layout[key]), len(POINTS))))
                miss = span_misses(table, [point for point, _ in layout[key]])
                if miss:
                    uncovered.append("%s %s %s to %s: %s" % (key + (miss,)))
                for point, value in layout[key]:
                    try:
                        expected = table.value(point)
                    except ValueError as error:
                        outside.append("%s %s %s to %s: %s" % (key + (error,)))
                        continue
                    difference = value - expected
                    where = "%s %s, clock %g ps, %s %g %s" % (
                        key[1], key[2], point["clock"], "load" if "load" in point else "input",
                        point.get("load", point.get("data")), "fF" if "load" in point else "ps")
                    if abs(difference) > TOLERANCE_PS[key[0]]:
                        outside.append("%s %s: model %.2f ps, layout %.2f ps" % (key[0], where, expected, value))
                    counts[key[0]] = counts.get(key[0], 0) + 1
                    if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
                        worst[key[0]] = difference, where
            arcs = len(set(model) & set(layout))
            points = sum(counts.values())
            total_arcs += arcs
            total_points += points
            name = "%s %s" % (mode, corner)
            if outside:
                failures.append("%s port timing differs by more than the tolerance at %d of %d points, first %s" % (
                    name, len(outside), points, "; ".join(outside[:5])))
            if one_sided:
                failures.append("%s port timing has %d arcs on one side only, first %s" % (
                    name, len(one_sided), "; ".join(one_sided[:5])))
            if uncovered:
                failures.append("%s port timing misses points of %d arcs, first %s" % (
                    name, len(uncovered), "; ".join(uncovered[:5])))
            print("views: %s, layout minus model at %d arcs and %d points, worst: %s" % (name, arcs, points, ", ".join(
                "%s %+.3f ps of %d (%s)" % (check, worst[check][0], counts[check], worst[check][1])
                for check in CHECKS if check in worst)))
            for check in CHECKS:
                if check not in worst:
                    failures.append("%s port timing has no %s arc to compare" % (name, check))
            timed = {key[1] for key in model} | {key[1] for key in layout}
            for port_prefix in EXPECTED[mode]:
                if not any(port.startswith(port_prefix) for port in timed):
                    failures.append("%s port timing has no arc at any %s* port" % (name, port_prefix))
            untimed = [port for port in compared_ports if port not in timed]
            if untimed:
                print("views: %s, no timing in model or layout at %d ports: %s" % (name, len(untimed), " ".join(untimed)))

            # hold requirement and clock-to-output at the first point, with ideal edges and no load
            first = {"clock": 0.0, "data": 0.0, "load": 0.0}
            holds = {}
            for (check, port, edge, clock), table in model.items():
                if check != "hold":
                    continue
                port_prefix = next(port_prefix for port_prefix in PREFIXES if port.startswith(port_prefix))
                value = table.value(first)
                if port_prefix not in holds or value > holds[port_prefix][0]:
                    holds[port_prefix] = (value, port, edge, clock)
            print("views: %s hold requirement of the model at ideal edges, worst pin: %s" % (name, ", ".join(
                "%s* %.1f ps (%s %s to %s)" % ((port_prefix,) + holds[port_prefix])
                for port_prefix in PREFIXES if port_prefix in holds)))
            late = [table.value(first) for (check, port, edge, clock), table in model.items()
                    if check == "late" and port == ORDER_PORT[mode] and clock == args.clock]
            if late:
                delays.setdefault(mode, {})[corner] = max(late)
            else:
                failures.append("%s has no arc from %s to %s" % (path, args.clock, ORDER_PORT[mode]))

    # Corners must come out in order, since a session with several corners loaded gives every
    # model the slow clock-to-output.
    for mode, by_corner in delays.items():
        known = [corner for corner in args.corners if corner in by_corner]
        print("views: %s %s clock-to-output from %s, late, first table point: %s" % (
            mode, ORDER_PORT[mode], args.clock, ", ".join("%s %.1f ps" % (corner, by_corner[corner]) for corner in known)))
        for slower, faster in zip(known, known[1:]):
            if by_corner[faster] >= by_corner[slower]:
                failures.append("%s %s clock-to-output is not shorter at %s (%.1f ps) than at %s (%.1f ps)" % (
                    mode, ORDER_PORT[mode], faster, by_corner[faster], slower, by_corner[slower]))

    # layout
    if args.gds:
        if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
            failures.append("%s is missing or empty" % args.gds)
        elif not gds_has_structure(args.gds, top):
            failures.append("%s has no structure %s" % (args.gds, top))

    for failure in failures:
        print("views: FAIL, " + failure)
    if failures:
        return 1
    print("views: pass, %d ports in LEF, netlist and %d Liberty models, %d SPEF, two SDC%s, and %d points "
          "of %d arcs within %s of the layout's port timing" % (
              len(ports), len(MODELS) * len(args.corners), len(args.corners), " and GDS" if args.gds else "",
              total_points, total_arcs, ", ".join("%s %.1f ps" % item for item in TOLERANCE_PS.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
