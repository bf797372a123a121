#!/usr/bin/env python3
"""Holds a placed DEF of either variant and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

# targets of the specification
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
DIE_ASPECT = 2.0
CORE_MARGIN = 1.08
EDGE_CLEARANCE = 14.0
FLUSH = 0.5
SCAN_CHAINS = 16
REG_CHAINS = (14, 15)
TOP_SIGNAL_LAYER = 7
WEST = ("llr_", "bus_in_")
EAST = ("bus_out_",)
SOUTH = ("rpt_", "axi_", "scan_", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n")

# spare cells: cluster count, size and reach, and the reg_clk flops near the register file
SPARE_CLUSTERS = (32, 48)
SPARE_KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "aoi22", "xor2", "xnor2")
SPARE_SPREAD = 12.0
SPARE_GRID_STEP = 2.0
SPARE_REACH = 40.0
SPARE_REGISTER_REACH = 25.0
SPARE_REG_FLOPS = 4

# Outlines fixed for each variant, and the path banks west and east of the PE region. These are
# never read from the settings that the check holds to them.
VARIANTS = {
    "lienz_scd": {"die": (210.06, 105.03), "channel_buffers": 2, "bank_groups": (4, 3)},
    "lienz_scd_l8": {"die": (221.40, 110.70), "channel_buffers": 2, "bank_groups": (4, 4)},
    "lienz_scd_950": {"die": (210.06, 105.03), "channel_buffers": 2, "bank_groups": (4, 3)},
}

# pin edge of a macro whose pins lie on its west side in R0
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "routed_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            entry = {"master": words[2], "placed": None, "orient": None, "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["placed"] = (float(words[i + 2]), float(words[i + 3]))
                    entry["orient"] = words[i + 5]
                elif word == "HALO":
                    entry["halo"] = [float(value) for value in words[i + 1:i + 5]]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layer": None, "placed": None}
            for i, word in enumerate(words):
                if word == "LAYER":
                    entry["layer"] = words[i + 1]
                    entry["shape"] = ((float(words[i + 3]), float(words[i + 4])),
                                      (float(words[i + 7]), float(words[i + 8])))
                elif word in ("PLACED", "FIXED"):
                    entry["placed"] = (float(words[i + 2]), float(words[i + 3]))
            design["pins"][name] = entry
        elif section == "NETS":
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            design["nets"][name] = connections
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                    design["routed_layers"].add(words[j + 1])


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        self.failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def check_outline(report, design, record, flow, variant):
    DIE = VARIANTS[variant]["die"]
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    report.item("die aspect", abs(aspect - DIE_ASPECT) < 0.005 * DIE_ASPECT,
                f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.3f} against {DIE_ASPECT}")
    report.item("die outline", abs(x0) < 1e-3 and abs(y0) < 1e-3 and abs(x1 - DIE[0]) < 1e-3
                and abs(y1 - DIE[1]) < 1e-3,
                f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um against 0 to {DIE[0]} x {DIE[1]} um")

    core = core_box(design)
    expected = (CORE_MARGIN, CORE_MARGIN, DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN)
    report.item("core outline", all(abs(a - b) < 1e-3 for a, b in zip(core, expected)),
                "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*core)
                + " against ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*expected))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (record["cell_area_um2"] + record["macro_area_um2"]) / core_area
    report.item("start utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * start:.1f}% of {core_area:.0f} um2 against {100 * UTILIZATION:.0f}%"
                f" (synthesized cells {record['cell_area_um2']:.0f} um2, macros {record['macro_area_um2']:.0f} um2)")
    report.item("utilization setting", abs(float(flow.get("core_utilization", 0)) - UTILIZATION) < 1e-6
                and abs(float(flow.get("die_aspect", 0)) - DIE_ASPECT) < 1e-6,
                f"core_utilization {flow.get('core_utilization')}, die_aspect {flow.get('die_aspect')}")
    return core


def core_box(design):
    dbu = design["dbu"]
    row_height = 0.27
    xs = [x for x, _ in design["rows"]]
    ys = [y for _, y in design["rows"]]
    return (min(xs) / dbu, min(ys) / dbu, max(design["row_ends"]) / dbu, max(ys) / dbu + row_height)


def macro_box(design, name):
    entry = design["components"][name]
    width, height = design["lef"][entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / design["dbu"] for value in entry["placed"])
    return (x, y, x + width, y + height)


def check_macros(report, design, core, flow, variant):
    dbu = design["dbu"]
    lefs = design["lef"]
    halo_setting = float(flow.get("macro_halo", 0))
    corridor = float(flow.get("corridor_height", 0))
    macros = [name for name, entry in design["components"].items()
              if lefs.get(entry["master"], {}).get("block")]
    buffers = VARIANTS[variant]["channel_buffers"]
    west_wanted, east_wanted = VARIANTS[variant]["bank_groups"]
    report.item("macro count", len(macros) == buffers + west_wanted + east_wanted,
                f"{len(macros)} macros against {buffers} channel buffers and {west_wanted + east_wanted} path banks")
    if not macros:
        return
    middle = (core[0] + core[2]) / 2

    for name in sorted(macros):
        entry = design["components"][name]
        box = macro_box(design, name)
        short = re.sub(r"\\", "", name).replace(".u_mem", "")
        halo = entry["halo"]
        report.item(f"halo {short}", halo is not None and halo_setting > 0
                    and min(halo) / dbu >= halo_setting - 1e-6,
                    f"{[value / dbu for value in halo] if halo else 'none'} against {halo_setting} um")

        side = PIN_SIDE.get(entry["orient"])
        centre = (box[0] + box[2]) / 2
        if entry["master"].startswith("fakeram"):
            wanted = "east"
        else:
            wanted = "east" if centre < middle else "west"
        report.item(f"orientation {short}", side == wanted,
                    f"{entry['orient']}, pins on the {side} edge, facing the PE region needs {wanted}")

        gaps = (box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3])
        ok = all(gap <= FLUSH or gap >= EDGE_CLEARANCE for gap in gaps) and min(gaps) >= -1e-6
        report.item(f"edge clearance {short}", ok,
                    "west {:.2f}, east {:.2f}, south {:.2f}, north {:.2f} um".format(*gaps))

        report.item(f"bus corridor {short}", box[3] <= core[3] - corridor + 1e-6,
                    f"top at {box[3]:.2f} um, corridor from {core[3] - corridor:.2f} um")

    # overlaps and placement grid
    boxes = [(name, macro_box(design, name)) for name in sorted(macros)]
    clashes = [f"{a} and {b}" for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
               if box_a[0] < box_b[2] - 1e-6 and box_b[0] < box_a[2] - 1e-6
               and box_a[1] < box_b[3] - 1e-6 and box_b[1] < box_a[3] - 1e-6]
    off_grid = [name for name in macros if any(value % 1 for value in design["components"][name]["placed"])]
    report.item("macro legality", not clashes and not off_grid,
                f"{len(clashes)} overlapping pairs, {len(off_grid)} off the manufacturing grid")

    # keep-outs
    intruders = 0
    halos = []
    for name in macros:
        box = macro_box(design, name)
        margin = [value / dbu for value in (design["components"][name]["halo"] or [0, 0, 0, 0])]
        halos.append((box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3]))
    for name, entry in design["components"].items():
        master = lefs.get(entry["master"])
        if master is None or master["block"] or entry["placed"] is None:
            continue
        x, y = (value / dbu for value in entry["placed"])
        x1, y1 = x + master["size"][0], y + master["size"][1]
        for box in halos:
            if x < box[2] - 1e-6 and x1 > box[0] + 1e-6 and y < box[3] - 1e-6 and y1 > box[1] + 1e-6:
                intruders += 1
                break
    report.item("macro keep-outs", intruders == 0, f"{intruders} cells inside a macro or its halo")

    west = sum(1 for name in macros if design["components"][name]["master"].startswith("fakeregfile")
               and (macro_box(design, name)[0] + macro_box(design, name)[2]) / 2 < middle)
    east = sum(1 for name in macros if design["components"][name]["master"].startswith("fakeregfile")) - west
    report.item("bank groups", (west, east) == (west_wanted, east_wanted),
                f"{west} path banks west of the PE region, {east} east, against {west_wanted} and {east_wanted}")


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["placed"]
        (lx, ly), (ux, uy) = pin["shape"]
        edge = ("west" if x + lx <= x0 else "east" if x + ux >= x1 else "south" if y + ly <= y0
                else "north" if y + uy >= y1 else "inside")
        wanted = ("west" if name.startswith(WEST) else "east" if name.startswith(EAST)
                  else "south" if name.startswith(SOUTH) else None)
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
        layers.add(pin["layer"])
    report.item("pin sides", not wrong, f"{len(design['pins'])} pins" + (f", {wrong[:5]}" if wrong else ""))
    numbers = [layer_number(layer) for layer in layers]
    report.item("pin layers", all(n is not None and 1 <= n <= TOP_SIGNAL_LAYER for n in numbers),
                ", ".join(sorted(layer or "?" for layer in layers)))


def check_layers(report, design, flow):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        match = re.fullmatch(r"M(\d+)-M(\d+)", flow.get(key, ""))
        if not match or int(match.group(1)) < 1 or int(match.group(2)) > TOP_SIGNAL_LAYER:
            problems.append(f"{key} {flow.get(key)}")
    above = [layer for layer in design["routed_layers"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
    if above:
        problems.append(f"signal wires on {sorted(above)}")
    report.item("routing layers", not problems,
                f"signals {flow.get('signal_layers')}, clocks {flow.get('clock_layers')}"
                + (f"; {problems}" if problems else ""))


def check_scan(report, design):
    lefs = design["lef"]
    components = design["components"]
    pin_nets = {}
    loads = {}
    drivers = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[pin] = net
                continue
            pin_nets[(inst, pin)] = net
            master = lefs.get(components.get(inst, {}).get("master"), {})
            if pin in master.get("outputs", ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    # Repair puts buffers and inverter pairs into chain and clock nets, so both are followed.
    def is_buffer(inst):
        return re.match(r"(BUF|HB|CKBUF|INV|CKINV)", components[inst]["master"]) is not None

    def clock_of(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port, port_net in port_nets.items():
                if port_net == net and port in ("core_clk", "reg_clk"):
                    return port
            driver = drivers.get(net)
            if driver is None:
                return None
            source = driver[0]
            if components[source]["master"].startswith("ICG"):
                net = pin_nets.get((source, "CLK"))
            elif is_buffer(source):
                net = pin_nets.get((source, "A"))
            else:
                return None
        return None

    def next_flops(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                found.append(inst)
            elif is_buffer(inst) and pin == "A" and inst not in seen:
                seen.add(inst)
                found += next_flops(pin_nets.get((inst, "Y")), seen)
        return found

    def reaches_port(net, port, seen):
        if port_nets.get(port) == net:
            return True
        for inst, pin in loads.get(net, []):
            if is_buffer(inst) and pin == "A" and inst not in seen:
                seen.add(inst)
                if reaches_port(pin_nets.get((inst, "Y")), port, seen):
                    return True
        return False

    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    plain = [name for name, entry in components.items()
             if re.match(r"(DFF|DHL|DLL)", entry["master"])]
    report.item("scan flops", not plain and scan_flops, f"{len(scan_flops)} scan flops, {len(plain)} without scan")

    on_chain = set()
    problems = []
    lengths = []
    for index in range(SCAN_CHAINS):
        start = port_nets.get(f"scan_in[{index}]") or port_nets.get(f"scan_in\\[{index}\\]")
        port_out = f"scan_out[{index}]" if f"scan_out[{index}]" in port_nets else f"scan_out\\[{index}\\]"
        if start is None or port_out not in port_nets:
            problems.append(f"chain {index}: scan ports missing")
            continue
        chain = []
        net = start
        while True:
            following = next_flops(net, set())
            if len(following) != 1:
                if reaches_port(net, port_out, set()) and not following:
                    break
                problems.append(f"chain {index}: {len(following)} scan inputs after {chain[-1] if chain else 'scan_in'}")
                break
            flop = following[0]
            if flop in on_chain:
                problems.append(f"chain {index}: {flop} met twice")
                break
            on_chain.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
        clocks = {clock_of(flop) for flop in chain}
        if len(clocks) > 1 or None in clocks:
            problems.append(f"chain {index}: clocks {sorted(str(c) for c in clocks)}")
        wanted = "reg_clk" if index in REG_CHAINS else "core_clk"
        if chain and clocks != {wanted}:
            problems.append(f"chain {index}: {sorted(str(c) for c in clocks)}, wanted {wanted}")
        if chain and re.search(r"rst_sync\.stage1_q", chain[-1]):
            problems.append(f"chain {index} ends on {chain[-1]}")
        lengths.append(len(chain))
    missed = len(scan_flops - on_chain)
    report.item("scan chains", not problems and missed == 0,
                f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops,"
                f" {missed} scan flops off the chains" + (f"; {problems[:4]}" if problems else ""))

    enable = port_nets.get("scan_en")
    enabled = set()
    stack = [enable] if enable else []
    seen = set()
    while stack:
        net = stack.pop()
        for inst, pin in loads.get(net, []):
            if pin == "SE":
                enabled.add(inst)
            elif is_buffer(inst) and pin == "A" and inst not in seen:
                seen.add(inst)
                stack.append(pin_nets.get((inst, "Y")))
    gates = {name for name, entry in components.items() if entry["master"].startswith("ICG")}
    loose = (scan_flops | gates) - enabled
    report.item("scan enable", not loose, f"{len(enabled)} SE pins on scan_en, {len(loose)} elsewhere")
    return on_chain, clock_of


def check_spares(report, design, core, flow, on_chain, clock_of):
    dbu = design["dbu"]
    lefs = design["lef"]
    components = design["components"]
    clusters = {}
    for name, entry in components.items():
        match = re.match(r"spare_(c\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    if flow.get("spare_cells", "0") != "1":
        report.item("spare cells", not clusters, f"none wanted, {len(clusters)} clusters found")
        return
    report.item("spare clusters", SPARE_CLUSTERS[0] <= len(clusters) <= SPARE_CLUSTERS[1],
                f"{len(clusters)} clusters against {SPARE_CLUSTERS[0]} to {SPARE_CLUSTERS[1]}")
    if not clusters:
        return

    # Every cluster holds one gate of each kind, a tie cell and a scan flop or more.
    kinds = set(SPARE_KINDS)
    incomplete = [cluster for cluster, members in sorted(clusters.items())
                  if not kinds <= set(members) or "tie" not in members
                  or not any(re.fullmatch(r"ff\d+", member) for member in members)]
    report.item("spare kinds", kinds and not incomplete,
                f"{len(kinds)} gate kinds, a tie cell and flops in every cluster"
                + (f"; incomplete: {incomplete[:6]}" if incomplete else ""))

    # cluster centres and spread
    centres = {}
    spread = 0.0
    for cluster, members in clusters.items():
        places = [tuple(value / dbu for value in components[name]["placed"]) for name in members.values()]
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        centres[cluster] = centre
        spread = max(spread, max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in places))
    report.item("spare cluster size", spread <= SPARE_SPREAD,
                f"cells at most {spread:.1f} um from their cluster's centre, limit {SPARE_SPREAD} um")

    # keep-outs: macro halos and the bus corridor
    halos = []
    for name, entry in components.items():
        if lefs.get(entry["master"], {}).get("block"):
            box = macro_box(design, name)
            margin = [value / dbu for value in (entry["halo"] or [0, 0, 0, 0])]
            halos.append((box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3]))
    corridor_y = core[3] - float(flow.get("corridor_height", 0))
    inside = []
    for members in clusters.values():
        for name in members.values():
            entry = components[name]
            width, height = lefs[entry["master"]]["size"]
            x, y = (value / dbu for value in entry["placed"])
            if y + height > corridor_y + 1e-6 or any(
                    x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6
                    for box in halos):
                inside.append(name)
    report.item("spare keep-outs", not inside,
                f"{len(inside)} spare cells in a macro halo or the bus corridor" + (f": {inside[:4]}" if inside else ""))

    # grid: every free point of the core below the corridor has a cluster within reach
    farthest = (0.0, None)
    y = core[1]
    while y < corridor_y:
        x = core[0]
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in halos):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
            x += SPARE_GRID_STEP
        y += SPARE_GRID_STEP
    where = f" at ({farthest[1][0]:.0f}, {farthest[1][1]:.0f})" if farthest[1] else ""
    report.item("spare grid", farthest[0] <= SPARE_REACH,
                f"the farthest free point of the core is {farthest[0]:.1f} um from a cluster{where}, limit {SPARE_REACH} um")

    # spare flops in the chains, by clock
    flops = [name for members in clusters.values() for member, name in members.items() if member.startswith("ff")]
    off = [name for name in flops if name not in on_chain]
    by_clock = {}
    for name in flops:
        by_clock[clock_of(name)] = by_clock.get(clock_of(name), 0) + 1
    report.item("spare flops in chains", not off and set(by_clock) <= {"core_clk", "reg_clk"},
                f"{len(flops) - len(off)} of {len(flops)} spare flops in a chain, by clock "
                + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items(), key=str))
                + (f"; off the chains: {off[:4]}" if off else ""))

    # reg_clk spares near the register file
    registers = [tuple(value / dbu for value in entry["placed"]) for name, entry in components.items()
                 if name.startswith("u_regs.") and entry["master"].startswith("SDFH") and entry["placed"]]
    near = 0
    if registers:
        rx = sum(x for x, _ in registers) / len(registers)
        ry = sum(y for _, y in registers) / len(registers)
        for name in flops:
            x, y = (value / dbu for value in components[name]["placed"])
            if clock_of(name) == "reg_clk" and abs(x - rx) + abs(y - ry) <= SPARE_REGISTER_REACH:
                near += 1
    report.item("spare flops on reg_clk", near >= SPARE_REG_FLOPS,
                f"{near} within {SPARE_REGISTER_REACH} um of the register file's centre, at least {SPARE_REG_FLOPS} wanted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="floorplan.json written by the floorplan stage")
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--settings", action="append", required=True,
                        help="flow/settings.tcl and the variant's settings file")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's cells and SRAMs")
    args = parser.parse_args()

    report = Report()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = args.lef or (glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                             + [os.path.join(platform, name) for name in
                                ("fakeram7_128x64.lef", "fakeregfile_128x64.lef")])
    for path in [args.def_file, args.record] + args.settings + lef_files:
        if not os.path.isfile(path):
            report.item("inputs", False, f"{path} is missing")
            return 1

    design = read_def(args.def_file)
    design["lef"] = read_lef(lef_files)
    with open(args.record) as handle:
        record = json.load(handle)
    flow = {}
    for path in args.settings:
        flow.update(settings(path))
    if design["die"] is None or not design["rows"] or "dbu" not in design:
        report.item("inputs", False, f"{args.def_file} has no die, rows or units")
        return 1
    design["row_ends"] = row_ends(args.def_file, design)

    core = check_outline(report, design, record, flow, args.variant)
    check_macros(report, design, core, flow, args.variant)
    check_pins(report, design)
    check_layers(report, design, flow)
    on_chain, clock_of = check_scan(report, design)
    check_spares(report, design, core, flow, on_chain, clock_of)
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


def row_ends(path, design):
    ends = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "ROW" and "DO" in words:
                count = int(words[words.index("DO") + 1])
                step = float(words[words.index("STEP") + 1])
                ends.append(float(words[3]) + count * step)
    return ends


if __name__ == "__main__":
    sys.exit(main())
