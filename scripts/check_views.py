#!/usr/bin/env python3
"""Checks the hand-off views of lienz_scd against the RTL's ports, the GDS and the routed layout's port timing."""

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


def clock_to_output(pins, port, clock):
    """Late clock-to-output of port in ps, at the first point of its tables."""
    if port not in pins:
        return None
    values = []
    for timing in pins[port].find("timing"):
        if timing.attrs.get("related_pin") != clock or "sdf_cond" in timing.attrs:
            continue
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            values.append(numbers(table.attrs["values"][0][0])[0])
    return max(values) if values else None


# Port timing of the layout against the models
# 2 ps is a quarter of the 8 ps hold uncertainty and a small share of any port's budget. The
# models round to 0.01 ps and a parent reads their load axis by linear interpolation, which stays
# well inside it. A share of the value would allow 9 ps on a 450 ps clock-to-output, more than the
# hold uncertainty, so the bound is absolute.
TOLERANCE_PS = 2.0
INTERFACES = ("llr_", "bus_in_", "bus_out_", "rpt_", "axi_")
CHECKS = ("setup", "hold", "late", "early")


def axis_weights(index, at):
    """Points of one table axis and their weights for a linear reading at a value."""
    if len(index) == 1:
        return [(0, 1.0)]
    below = 0
    while below < len(index) - 2 and at > index[below + 1]:
        below += 1
    share = (at - index[below]) / (index[below + 1] - index[below])
    return [(below, 1.0 - share), (below + 1, share)]


def table_value(templates, table, load):
    """A table at zero transition on each transition axis and at load on a capacitance axis."""
    template = templates.get(table.args[0] if table.args else None)
    if template is None:
        raise ValueError("table %s has no template" % table.kind)
    axes = []
    for number in (1, 2):
        variable = template.attrs.get("variable_%d" % number)
        if variable is None:
            break
        index = numbers(template.attrs["index_%d" % number][0][0])
        if variable.endswith("_transition"):
            if index[0] != 0:
                raise ValueError("template %s starts %s at %g, not 0" % (template.args[0], variable, index[0]))
            axes.append([(0, 1.0)])
        elif variable == "total_output_net_capacitance" and load is not None:
            axes.append(axis_weights(index, load))
        else:
            raise ValueError("template %s has an axis %s that the check does not read" % (template.args[0], variable))
    rows = [numbers(row) for row in table.attrs["values"][0]]
    if len(axes) == 1:
        return sum(weight * rows[0][point] for point, weight in axes[0])
    return sum(first_weight * second_weight * rows[first][second]
               for first, first_weight in axes[0] for second, second_weight in axes[1])


def model_timing(library, pins, ports, loads):
    """Boundary timing of the model in ps by (check, port, edge, clock), for the given ports."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    timing = {}
    for port in ports:
        pin = pins.get(port)
        if pin is None:
            continue
        for group in pin.find("timing"):
            kind = group.attrs.get("timing_type")
            clock = group.attrs.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = [(table, table.kind.split("_")[0], None)
                          for table in group.find("rise_constraint") + group.find("fall_constraint")]
            elif kind == "rising_edge":
                # The model writer puts the early arcs in the groups with an sdf_cond.
                check = "early" if "sdf_cond" in group.attrs else "late"
                if port not in loads:
                    raise ValueError("the layout gives no load for %s" % port)
                tables = []
                for table in group.find("cell_rise") + group.find("cell_fall"):
                    edge = table.kind.split("_")[1]
                    own = float(pin.attrs.get("%s_capacitance" % edge, pin.attrs.get("capacitance", "0")))
                    tables.append((table, edge, loads[port] + own))
            else:
                raise ValueError("%s has a %s arc, which the check does not compare" % (port, kind))
            for table, edge, load in tables:
                timing[(check, port, edge, clock)] = table_value(templates, table, load)
    return timing


def layout_timing(path):
    """Port timing of the layout in ps by (check, port, edge, clock), and the load of each output."""
    timing = {}
    loads = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in CHECKS or len(words) != (6 if words[0] in ("late", "early") else 5):
            raise ValueError("%s:%d: line not understood: %s" % (path, number, line.strip()))
        timing[tuple(words[:4])] = float(words[4])
        if len(words) == 6:
            loads[words[1]] = float(words[5])
    if not timing:
        raise ValueError("%s holds no port timing" % path)
    return timing, loads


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
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", default="lienz_scd")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--gds")
    parser.add_argument("--port-timing", required=True, help="folder of the layout's ports_CORNER.txt")
    parser.add_argument("--port", default="rpt_valid")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    top = args.top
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

    # timing models and parasitics
    delays = {}
    models = {}
    for corner in args.corners:
        path = view("%s_%s.lib" % (top, corner))
        if path:
            try:
                library, cell = liberty_cell(path, top)
            except ValueError as error:
                failures.append(str(error))
                cell = None
            if cell is None:
                failures.append("%s has no cell %s" % (path, top))
            else:
                pins = liberty_pins(cell)
                missing(path, set(pins))
                models[corner] = library, pins
                delays[corner] = clock_to_output(pins, args.port, args.clock)
                if delays[corner] is None:
                    failures.append("%s has no arc from %s to %s" % (path, args.clock, args.port))
        path = view("%s_%s.spef" % (top, corner))
        if path:
            design = spef_design(path)
            if design != top:
                failures.append("%s names design %s, not %s" % (path, design, top))

    # port timing of the layout
    compared = sorted(port for port in ports if port.startswith(INTERFACES))
    for corner in args.corners:
        path = os.path.join(args.port_timing, "ports_%s.txt" % corner)
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
            continue
        if corner not in models:
            continue
        try:
            layout, loads = layout_timing(path)
            model = model_timing(*models[corner], compared, loads)
        except ValueError as error:
            failures.append(str(error))
            continue
        counts = {}
        worst = {}
        outside = []
        one_sided = []
        for key in sorted(set(model) | set(layout)):
            if key not in model or key not in layout:
                one_sided.append("%s %s %s to %s only in the %s" % (
                    key[0], key[1], key[2], key[3], "model" if key in model else "layout"))
                continue
            difference = layout[key] - model[key]
            if abs(difference) > TOLERANCE_PS:
                outside.append("%s %s %s to %s: model %.2f ps, layout %.2f ps" % (key + (model[key], layout[key])))
            counts[key[0]] = counts.get(key[0], 0) + 1
            if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
                worst[key[0]] = difference, key
        if outside:
            failures.append("%s port timing differs by more than %.1f ps at %d arcs, first %s" % (
                corner, TOLERANCE_PS, len(outside), "; ".join(outside[:5])))
        if one_sided:
            failures.append("%s port timing has %d arcs on one side only, first %s" % (
                corner, len(one_sided), "; ".join(one_sided[:5])))
        print("views: %s port timing, layout minus model, worst: %s" % (corner, ", ".join(
            "%s %+.3f ps of %d (%s %s)" % (check, worst[check][0], counts[check], worst[check][1][1], worst[check][1][2])
            for check in CHECKS if check in worst)))
        for check in CHECKS:
            if check not in worst:
                failures.append("%s port timing has no %s arc to compare" % (corner, check))
        timed = {key[1] for key in model} | {key[1] for key in layout}
        for prefix in INTERFACES:
            if not any(port.startswith(prefix) for port in timed):
                failures.append("%s port timing has no arc at any %s* port" % (corner, prefix))
        untimed = [port for port in compared if port not in timed]
        if untimed:
            print("views: %s, no timing in model or layout at %d ports: %s" % (corner, len(untimed), " ".join(untimed)))
        holds = {}
        for (check, port, edge, clock), value in model.items():
            prefix = next(prefix for prefix in INTERFACES if port.startswith(prefix))
            if check == "hold" and (prefix not in holds or value > holds[prefix][0]):
                holds[prefix] = (value, port, edge, clock)
        print("views: %s hold requirement of the model, worst pin: %s" % (corner, ", ".join(
            "%s* %.1f ps (%s %s to %s)" % ((prefix,) + holds[prefix]) for prefix in INTERFACES if prefix in holds)))

    # Corners must come out in order, since a session with several corners loaded gives every
    # model the slow clock-to-output.
    known = [corner for corner in args.corners if delays.get(corner) is not None]
    if known:
        print("views: %s clock-to-output from %s, late, first table point: %s" % (
            args.port, args.clock, ", ".join("%s %.1f ps" % (corner, delays[corner]) for corner in known)))
    for slower, faster in zip(known, known[1:]):
        if delays[faster] >= delays[slower]:
            failures.append("%s clock-to-output is not shorter at %s (%.1f ps) than at %s (%.1f ps)" % (
                args.port, faster, delays[faster], slower, delays[slower]))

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
    print("views: pass, %d ports in LEF, netlist and %d Liberty models, %d SPEF, two SDC%s, "
          "and the models' port timing within %.1f ps of the layout's" % (
              len(ports), len(args.corners), len(args.corners), " and GDS" if args.gds else "", TOLERANCE_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
