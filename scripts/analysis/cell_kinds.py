#!/usr/bin/env python3
"""Cells added after synthesis and scan swap, by the stage that added them, kind and cell type."""

import argparse
import collections
import os
import re
import sys

STAGES = ("4_scan_swap", "5_3_global_place", "6_detail_place", "7_clock_tree", "8_route", "9_eco")
KINDS = (
    ("hold", "hold repair"),
    (("clkbuf", "clkload", "clkbal"), "clock tree"),
    (("input", "output"), "port buffers"),
    ("scan_en_port", "scan_en port buffer"),
    (("rebuffer", "split", "remap", "clone"), "setup repair"),
    (("wire", "max_", "load", "fanout"), "electrical repair"),
)


def components(path):
    if not os.path.isfile(path):
        sys.exit(f"cell kinds: no {path}")
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return found
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = match.group(2)
    sys.exit(f"cell kinds: {path} has no complete COMPONENTS section")


def kind(name):
    for prefixes, label in KINDS:
        if name.startswith(prefixes):
            return label
    # Repair names the copies of tie cells that held too many pins after their registers.
    return "tie-cell copies"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow folder with the stages' DEFs")
    args = parser.parse_args()

    stages = {stage: components(os.path.join(args.flow, f"{stage}.def")) for stage in STAGES}
    final = stages[STAGES[-1]]
    physical = {name for name, master in final.items() if master.startswith(("FILLER", "TAPCELL"))}

    by_stage = collections.Counter()
    previous = stages[STAGES[0]]
    for stage in STAGES[1:]:
        for name in stages[stage]:
            if name not in previous and name in final and name not in physical:
                by_stage[(stage, kind(name))] += 1
        previous = stages[stage]
    by_type = collections.Counter((kind(name), master) for name, master in final.items()
                                  if name not in stages[STAGES[0]] and name not in physical)

    print("stage\tkind\tcells")
    for (stage, label), count in sorted(by_stage.items()):
        print(f"{stage}\t{label}\t{count}")
    print(f"added\t\t{sum(by_stage.values())}")
    print(f"final\t\t{len(final) - len(physical)}")
    print("\nkind\tcell\tcells")
    for (label, master), count in by_type.most_common():
        print(f"{label}\t{master}\t{count}")


if __name__ == "__main__":
    main()
