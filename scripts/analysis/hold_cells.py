#!/usr/bin/env python3
"""Hold-repair cells of a routed layout: the stage that added each, and what each chain protects."""

import argparse
import collections
import csv
import glob
import os
import re
import sys

STAGES = ("tree", "route", "eco")
TRACE_LIMIT = 2000


def fail(message):
    sys.exit(f"hold_cells: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        fail("no cell outputs found in the LEF files " + " ".join(paths))
    return outputs


def read_def(path, with_nets):
    """Components, and with_nets also input ports and net connections, of one DEF."""
    if not os.path.isfile(path):
        fail(f"{path}: no such DEF")
    components, input_ports, nets = {}, set(), {}
    section, statement, net, port, connecting = None, "", None, None, False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("END "):
                if text == "END COMPONENTS" and not with_nets:
                    break
                section = None
                continue
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS") and text.endswith(";"):
                section = head
                continue
            if section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        fail(f"{path}: unreadable component '{statement.strip()[:80]}'")
                    components[unescape(words[1])] = words[2]
                    statement = ""
            elif section == "PINS":
                if text.startswith("- "):
                    port = unescape(text.split()[1])
                if "DIRECTION INPUT" in text:
                    input_ports.add(port)
            elif section == "NETS":
                if text.startswith("- "):
                    net = unescape(text.split()[1])
                    nets[net] = []
                    connecting = True
                if connecting and net:
                    if "+" in text:
                        connecting = False
                    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
                    nets[net].extend((unescape(inst), unescape(pin)) for inst, pin in pairs)
                if text.endswith(";"):
                    net, connecting = None, False
    if not components:
        fail(f"{path}: no COMPONENTS section")
    if with_nets and not nets:
        fail(f"{path}: no NETS section")
    return components, input_ports, nets


def unit_of(inst):
    return inst.split(".", 1)[0] if "." in inst else "top"


def port_group(port):
    words = re.sub(r"\[.*", "", port).split("_")
    return "port " + "_".join(words[:2] if words[0] in ("bus", "scan") else words[:1])


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


class Netlist:
    def __init__(self, components, input_ports, nets, outputs):
        self.master = components
        self.driver, self.loads, self.out_nets, self.in_nets = {}, {}, collections.defaultdict(list), collections.defaultdict(list)
        for net, pins in nets.items():
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    if pin in input_ports:
                        self.driver[net] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                elif pin in outputs.get(components.get(inst, ""), ()):
                    self.driver[net] = (inst, pin)
                    self.out_nets[inst].append(net)
                else:
                    loads.append((inst, pin))
                    self.in_nets[inst].append(net)
            self.loads[net] = loads

    def kind(self, inst):
        master = self.master.get(inst, "")
        if inst == "PIN" or is_register(master) or master.startswith(("ICG", "fake")):
            return "end"
        return "logic"

    def end_class(self, inst, pin):
        master = self.master.get(inst, "")
        if inst == "PIN":
            return "output port"
        if master.startswith("fake"):
            return "SRAM pin"
        if master.startswith("ICG"):
            return "clock gate pin"
        return {"D": "flop D", "SI": "scan SI", "SE": "scan enable SE"}.get(pin, "flop " + pin)

    def forward(self, inst):
        """Endpoints that a logic cell's outputs reach, nearest first."""
        found, queue, seen = [], collections.deque([inst]), {inst}
        while queue and len(seen) < TRACE_LIMIT:
            for net in self.out_nets[queue.popleft()]:
                for load, pin in self.loads[net]:
                    if self.kind(load) == "end":
                        found.append((load, pin))
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
            if found:
                break
        return found

    def backward(self, net):
        """Units of the registers and input ports that launch into a net."""
        units, queue, seen = collections.Counter(), collections.deque([net]), set()
        while queue and len(seen) < TRACE_LIMIT:
            inst, pin = self.driver.get(queue.popleft(), (None, None))
            if inst is None or inst in seen:
                continue
            seen.add(inst)
            if inst == "PIN":
                units[port_group(pin)] += 1
            elif self.kind(inst) == "end":
                units[unit_of(inst)] += 1
            else:
                queue.extend(self.in_nets[inst])
        return units.most_common(1)[0][0] if units else "none"


def endpoint_name(inst, pin):
    return pin if inst == "PIN" else f"{inst}/{pin}"


def read_scenes(paths):
    scenes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: no such scene list")
        with open(path) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                scenes[(row["stage"], row["endpoint"])] = row
    return scenes


def table(title, counter, total=None, limit=None):
    lines = [title]
    for key, value in counter.most_common(limit):
        share = f"  {100.0 * value / total:5.1f} %" if total else ""
        lines.append(f"  {str(key):58s} {value:7d}{share}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place", required=True, help="DEF before the clock tree (6_detail_place)")
    parser.add_argument("--tree", required=True, help="DEF after the clock tree stage")
    parser.add_argument("--route", required=True, help="DEF after the route stage")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--scenes", nargs="*", default=[], help="endpoint lists from hold_scenes.tcl")
    parser.add_argument("--lef", nargs="*", help="cell LEFs (default: the platform's)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    outputs = read_lef_outputs(lefs)
    before = {stage: set(read_def(path, False)[0]) for stage, path in
              (("place", args.place), ("tree", args.tree), ("route", args.route))}
    netlist = Netlist(*read_def(args.final, True), outputs)
    scenes = read_scenes(args.scenes)

    def stage_of(inst):
        for stage in ("place", "tree", "route"):
            if inst in before[stage]:
                return stage
        return "eco"

    hold = {inst for inst in netlist.master if re.fullmatch(r"hold\d+", inst)}
    heads = [(inst, net) for inst in hold for net in netlist.in_nets[inst]
             if netlist.driver.get(net, ("", ""))[0] not in hold]

    rows = []
    for head, input_net in sorted(heads):
        cells, stack, sinks = [], [head], []
        while stack:
            cell = stack.pop()
            cells.append(cell)
            for net in netlist.out_nets[cell]:
                for load, pin in netlist.loads[net]:
                    (stack if load in hold else sinks).append(load if load in hold else (load, pin))
        ends, via_logic = [], False
        for load, pin in sinks:
            if netlist.kind(load) == "end":
                ends.append((load, pin))
            else:
                via_logic = True
                ends.extend(netlist.forward(load))
        classes = collections.Counter(netlist.end_class(*end) for end in ends)
        end_class = classes.most_common(1)[0][0] if classes else "none"
        end_units = collections.Counter(port_group(pin) if inst == "PIN" else unit_of(inst) for inst, pin in ends)
        start_unit = netlist.backward(input_net)
        names = {endpoint_name(*end) for end in ends}
        for cell in cells:
            stage = stage_of(cell)
            listed = [scenes[(stage, name)] for name in names if (stage, name) in scenes]
            worst = min(listed, key=lambda row: float(row["slack"])) if listed else None
            rows.append({
                "cell": cell, "master": netlist.master[cell], "stage": stage, "head": head,
                "chain_cells": len(cells), "sinks": len(sinks),
                "end_class": end_class + (" via logic" if via_logic else ""),
                "start_unit": start_unit, "end_unit": end_units.most_common(1)[0][0] if end_units else "none",
                "scene": worst["scene"] if worst else "not listed",
                "slack_ps": worst["slack"] if worst else "",
                "clocks": f"{worst['start_clock']} > {worst['end_clock']}" if worst else "",
            })

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_cells.tsv"), "w", newline="") as sink:
        writer = csv.DictWriter(sink, fieldnames=list(rows[0]) if rows else ["cell"], delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)

    total = len(rows)
    count = lambda key: collections.Counter(key(row) for row in rows)
    chains = collections.Counter(row["head"] for row in rows)
    report = [f"hold cells in the final layout: {total} in {len(chains)} chains\n"]
    report.append(table("cells by stage", count(lambda row: row["stage"]), total))
    report.append(table("cells by endpoint class", count(lambda row: row["end_class"]), total))
    report.append(table("cells by stage and endpoint class", count(lambda row: f"{row['stage']:6s} {row['end_class']}"), total))
    report.append(table("cells by start unit > end unit", count(lambda row: f"{row['start_unit']} > {row['end_unit']}"), total, 15))
    report.append(table("cells by stage and scene", count(lambda row: f"{row['stage']:6s} {row['scene']}"), total))
    report.append(table("cells by stage and clocks", count(lambda row: f"{row['stage']:6s} {row['clocks'] or '-'}"), total))
    report.append(table("cells by type", count(lambda row: row["master"]), total))
    report.append(table("chains by length", collections.Counter(f"{n} cells" for n in chains.values()), len(chains), 10))
    text = "\n".join(report)
    with open(os.path.join(args.out, "hold_cells.txt"), "w") as sink:
        sink.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
