#!/usr/bin/env python3
"""Sign-off power of one layout, split by the part of the design that spends it."""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

TERMS = ("internal_w", "switching_w", "leakage_w", "total_w")
VT_SUFFIX = {"_SL": "SLVT", "_R": "RVT", "_L": "LVT"}


def fail(message):
    sys.exit(f"power_groups: {message}")


def group_of(instance, master):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if master.startswith("fake"):
        return "SRAM (Liberty)"
    if instance.startswith("clkbuf_leaf_"):
        return "clock: leaf buffers"
    if instance.startswith("clkbuf_"):
        return "clock: upper tree"
    if instance.startswith("clkload"):
        return "clock: dummy loads"
    if master.startswith("ICG"):
        return "clock: clock gates"
    if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "registers"
    if re.fullmatch(r"hold\d+", instance):
        return "logic: hold repair"
    if re.fullmatch(r"(input|output)\d+", instance) or instance == "scan_en_port_buffer":
        return "logic: port buffers"
    if re.fullmatch(r"[a-z_]+\d+", instance):
        return "logic: setup and load repair"
    return "logic: synthesized"


def vt_of(master):
    for suffix, name in VT_SUFFIX.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "SRAM" if master.startswith("fake") else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power from sign-off (TSV, in W)")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--limits", required=True, help="limits file with macro_mw per SRAM master")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    for path in (args.instances, args.report, args.limits):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    with open(args.report) as source:
        figures = json.load(source)["figures"]
    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    stated = {}
    for table in (limits, limits.get("limits", {}), limits.get("power", {})):
        stated.update(table.get("macro_mw", {}))

    groups = collections.defaultdict(lambda: collections.Counter())
    leakage = collections.Counter()
    macros = collections.Counter()
    with open(args.instances) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if not reader.fieldnames or not set(TERMS + ("instance", "cell")) <= set(reader.fieldnames):
            fail(f"{args.instances}: expected columns instance, cell, {', '.join(TERMS)}")
        for row in reader:
            group = group_of(row["instance"], row["cell"])
            groups[group]["count"] += 1
            for term in TERMS:
                groups[group][term] += 1e3 * float(row[term])
            leakage[vt_of(row["cell"])] += 1e3 * float(row["leakage_w"])
            if row["cell"].startswith("fake"):
                macros[row["cell"]] += 1

    missing = [master for master in macros if master not in stated]
    if missing:
        fail(f"{args.limits}: no macro_mw for {', '.join(missing)}")
    stated_mw = sum(count * stated[master] for master, count in macros.items())
    groups["SRAM (stated)"]["count"] = sum(macros.values())
    groups["SRAM (stated)"]["total_w"] = stated_mw

    order = sorted(groups, key=lambda name: (name.split(":")[0] != "clock", name))
    clock_total = sum(groups[name]["total_w"] for name in groups if name.startswith("clock"))
    total = sum(groups[name]["total_w"] for name in groups)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_groups.tsv"), "w") as sink:
        sink.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
        for name in order:
            values = groups[name]
            sink.write(f"{name}\t{values['count']}\t" + "\t".join(f"{values[term]:.3f}" for term in TERMS)
                       + f"\t{100 * values['total_w'] / total:.1f}\n")

    lines = [f"{'group':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}"]
    for name in order:
        values = groups[name]
        lines.append(f"{name:30s} {values['count']:7d} {values['internal_w']:9.1f} {values['switching_w']:9.1f} "
                     f"{values['leakage_w']:8.1f} {values['total_w']:8.1f} {100 * values['total_w'] / total:5.1f}%")
    lines.append(f"{'total':30s} {'':7s} {'':9s} {'':9s} {'':8s} {total:8.1f}")
    lines.append(f"{'report.json power_mw':30s} {'':7s} {'':9s} {'':9s} {'':8s} {figures['power_mw']:8.1f}")
    lines.append("")
    cells_mw = total - stated_mw - groups["SRAM (Liberty)"]["total_w"]
    lines.append(f"clock network {clock_total:.1f} mW, {100 * clock_total / cells_mw:.1f}% of the standard cells' "
                 f"{cells_mw:.1f} mW and {100 * clock_total / total:.1f}% of the total")
    lines.append(f"SRAMs {sum(macros.values())}: {groups['SRAM (Liberty)']['total_w']:.1f} mW from Liberty and "
                 f"{stated_mw:.1f} mW stated (" + ", ".join(f"{count} x {master} at {stated[master]:.1f} mW"
                                                          for master, count in sorted(macros.items())) + ")")
    lines.append(f"report.json macro_power_mw {figures.get('macro_power_mw', float('nan')):.1f}, "
                 f"clock_power_mw {figures.get('clock_power_mw', float('nan')):.1f}, "
                 f"difference of the total {total - figures['power_mw']:+.3f} mW")
    lines.append("")
    lines.append("leakage by threshold voltage (uW)")
    for name, value in sorted(leakage.items(), key=lambda item: -item[1]):
        lines.append(f"  {name:8s} {1e3 * value:8.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "power_groups.txt"), "w") as sink:
        sink.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
