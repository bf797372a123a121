#!/usr/bin/env python3
"""Routed nets of a metal-only ECO spliced into its patched DEF, and its final DEF against the start."""

import argparse
import re
import sys
from collections import Counter

METAL_LAYERS = [f"M{index}" for index in range(1, 10)]
CUT_LAYERS = [f"V{index}" for index in range(1, 9)]
HELD_LAYERS = ("M8", "M9")


# DEF sections
def read_def(path):
    """Lines of the file, and the start and end line of each section."""
    with open(path) as source:
        lines = source.read().split("\n")
    sections = {}
    opened = {}
    for number, line in enumerate(lines):
        match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;$", line)
        if match:
            opened[match.group(1)] = number
            continue
        match = re.match(r"END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)$", line)
        if match and match.group(1) in opened:
            sections[match.group(1)] = (opened.pop(match.group(1)), number)
    return lines, sections


def entries(lines, sections, name):
    """Entries of a section by name, each as its text. Every entry starts with '    - NAME'."""
    if name not in sections:
        return {}
    start, end = sections[name]
    found = {}
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in found:
                sys.exit(f"metal_eco_def: {name} holds {current} twice")
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
        else:
            sys.exit(f"metal_eco_def: {name} starts with a line outside an entry: {line}")
    return {key: "\n".join(value) for key, value in found.items()}


def net_header(entry):
    """Connections and properties of a net entry, without its wiring."""
    head = re.split(r"\n\s+\+ ROUTED ", entry, maxsplit=1)[0]
    return re.sub(r"\s*;$", "", head.rstrip())


def read_touched(path):
    with open(path) as source:
        return [name for name in source.read().split() if name]


# splice
def splice(arguments):
    patched_lines, patched_sections = read_def(arguments.patched)
    routed_lines, routed_sections = read_def(arguments.routed)
    touched = read_touched(arguments.touched)
    patched_nets = entries(patched_lines, patched_sections, "NETS")
    routed_nets = entries(routed_lines, routed_sections, "NETS")

    # A touched net that lost every pin is in neither DEF.
    replaced = {}
    for name in touched:
        if name not in patched_nets and name not in routed_nets:
            continue
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"metal_eco_def: touched net {name} is missing from the patched or the routed DEF")
        if net_header(patched_nets[name]) != net_header(routed_nets[name]):
            sys.exit(f"metal_eco_def: the routing session changed the connections of {name}")
        replaced[name] = routed_nets[name]

    # Vias that the router made for the new wires join the patched DEF's own.
    patched_vias = entries(patched_lines, patched_sections, "VIAS")
    routed_vias = entries(routed_lines, routed_sections, "VIAS")
    new_vias = []
    for name, text in routed_vias.items():
        if name in patched_vias:
            if patched_vias[name] != text:
                sys.exit(f"metal_eco_def: via {name} differs between the patched and the routed DEF")
        else:
            new_vias.append(text)

    output = []
    section = None
    skipping = False
    for number, line in enumerate(patched_lines):
        for name, (start, end) in patched_sections.items():
            if number == start:
                section = name
            elif number == end:
                section = None
        if section == "VIAS" and new_vias:
            if line.startswith("VIAS "):
                output.append(f"VIAS {len(patched_vias) + len(new_vias)} ;")
                continue
        if section == "NETS" and line.startswith("    - "):
            name = line.split()[1]
            skipping = name in replaced
            if skipping:
                output.append(replaced[name])
                continue
        if section == "NETS" and line.startswith("      ") and skipping:
            continue
        if line == "END VIAS":
            output.extend(new_vias)
        output.append(line)

    with open(arguments.out, "w") as sink:
        sink.write("\n".join(output))
    print(f"metal_eco_def: {len(replaced)} nets spliced, {len(new_vias)} new vias, into {arguments.out}")


# compare
def via_layers(lef_path, lines, sections):
    layers = {}
    with open(lef_path) as source:
        name = None
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for name, text in entries(lines, sections, "VIAS").items():
        found = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            found.update(match.groups())
        layers[name] = found
    return layers


def statements(entry):
    """The wiring of a net entry, one statement (ROUTED or NEW piece) a line."""
    parts = re.split(r"\n\s+\+ ROUTED ", entry, maxsplit=1)
    if len(parts) == 1:
        return []
    wiring = re.sub(r"\s*;\s*$", "", parts[1])
    pieces = re.split(r"\s+NEW\s+", wiring)
    return [" ".join(piece.split()) for piece in pieces]


def special_statements(entry):
    pieces = re.split(r"\s+(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW)\s+", entry)
    return [" ".join(piece.split()) for piece in pieces[1:]]


def statement_layers(statement, vias):
    words = statement.replace(";", " ").split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers.update(vias[word])
    return layers


def compare(arguments):
    start_lines, start_sections = read_def(arguments.start)
    final_lines, final_sections = read_def(arguments.final)
    touched = set(read_touched(arguments.touched))
    failures = []
    report = []

    # cells, fillers included
    def components(lines, sections):
        placed = {}
        for name, text in entries(lines, sections, "COMPONENTS").items():
            words = " ".join(text.split()).split()
            placement = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?",
                                  " ".join(words))
            placed[name] = (words[2], placement.groups() if placement else None)
        return placed

    start_cells = components(start_lines, start_sections)
    final_cells = components(final_lines, final_sections)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    both = set(start_cells) & set(final_cells)
    resized = sorted(name for name in both if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in both if start_cells[name][1] != final_cells[name][1])
    report.append(f"cells: {len(start_cells)} in the start, {len(added)} added, {len(removed)} removed, "
                  f"{len(moved)} moved, {len(resized)} resized")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            failures.append(f"{len(names)} cells {label}, such as {' '.join(names[:5])}")

    # ports
    start_pins = entries(start_lines, start_sections, "PINS")
    final_pins = entries(final_lines, final_sections, "PINS")
    changed_pins = sorted(name for name in set(start_pins) | set(final_pins)
                          if start_pins.get(name) != final_pins.get(name))
    report.append(f"pins: {len(changed_pins)} changed")
    if changed_pins:
        failures.append(f"{len(changed_pins)} pins changed, such as {' '.join(changed_pins[:5])}")

    # wires and vias of every net
    vias = via_layers(arguments.lef, start_lines, start_sections)
    vias.update(via_layers(arguments.lef, final_lines, final_sections))
    changed_layers = Counter()
    start_special = entries(start_lines, start_sections, "SPECIALNETS")
    final_special = entries(final_lines, final_sections, "SPECIALNETS")
    for name in sorted(set(start_special) | set(final_special)):
        if start_special.get(name) == final_special.get(name):
            continue
        failures.append(f"special net {name} changed")
        difference = Counter(special_statements(start_special.get(name, "")))
        difference.subtract(Counter(special_statements(final_special.get(name, ""))))
        for statement, count in difference.items():
            if count:
                changed_layers.update(statement_layers(statement, vias))

    start_nets = entries(start_lines, start_sections, "NETS")
    final_nets = entries(final_lines, final_sections, "NETS")
    rerouted = []
    held_changed = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, "")
        after = final_nets.get(name, "")
        if before == after:
            continue
        if name not in touched:
            held_changed.append(name)
        difference = Counter(statements(before))
        difference.subtract(Counter(statements(after)))
        if any(difference.values()):
            if name in touched:
                rerouted.append(name)
            for statement, count in difference.items():
                if count:
                    changed_layers.update(statement_layers(statement, vias))
    if held_changed:
        failures.append(f"{len(held_changed)} nets that the patch did not touch changed, such as "
                        f"{' '.join(held_changed[:5])}")
    report.append(f"nets rerouted: {len(rerouted)} of {len(touched)} touched: {' '.join(rerouted)}")
    report.append(f"nets changed that the patch did not touch: {len(held_changed)}")

    # layers
    layers = METAL_LAYERS + CUT_LAYERS
    changed = [layer for layer in layers if changed_layers[layer]]
    report.append("layer  changed")
    for layer in layers:
        report.append(f"{layer:5}  {'yes' if changed_layers[layer] else 'no'}")
    report.append(f"masks changed: {len(changed)} ({' '.join(changed) if changed else 'none'})")
    for layer in HELD_LAYERS:
        if changed_layers[layer]:
            failures.append(f"{layer} changed")

    for line in failures:
        report.append(f"FAIL: {line}")
    with open(arguments.report, "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not re.match(r"([MV]\d |layer )", line)))
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice", help="the touched nets' wiring into the patched DEF")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True, help="file of touched net names")
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="the final DEF against the start")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--touched", required=True)
    compare_parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    compare_parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
