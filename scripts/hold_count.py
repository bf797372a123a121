#!/usr/bin/env python3
"""Counts the hold-repair cells of a final layout by the stage that added them."""

import argparse
import re
import sys

# Hold repair names its cells hold<N>; no other step uses the name.
HOLD = re.compile(r"^hold\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    found = {}
    declared = None
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        found[match.group(1).replace("\\", "")] = match.group(2)
    except (OSError, ValueError) as error:
        sys.exit(f"hold count: cannot read {path}: {error}")
    if declared is None or declared != len(found):
        sys.exit(f"hold count: {path} has no complete COMPONENTS section "
                 f"({len(found)} read, {declared} declared)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="each stage that repairs hold, in flow order, with the DEF it wrote")
    parser.add_argument("--limit", type=int, required=True, help="most hold-repair cells allowed")
    args = parser.parse_args()

    final = {name: master for name, master in components(args.final).items() if HOLD.match(name)}

    # A cell belongs to the first stage whose database holds it.
    counts = {}
    left = dict(final)
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if not stage or not path:
            sys.exit(f"hold count: --stage {entry} is not NAME=DEF")
        present = components(path)
        taken = [name for name in left if name in present]
        for name in taken:
            del left[name]
        counts[stage] = len(taken)
    if left:
        sys.exit(f"hold count: {len(left)} hold cells of {args.final} are in no stage's database, "
                 f"such as {sorted(left)[:3]}")

    masters = {}
    for master in final.values():
        masters[master] = masters.get(master, 0) + 1
    by_stage = ", ".join(f"{stage} {count}" for stage, count in counts.items())
    by_master = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"Targets: hold-repair cells {len(final)} (limit {args.limit}); by stage {by_stage}")
    print(f"Hold-repair cells by type: {by_master or 'none'}")
    if len(final) > args.limit:
        sys.exit(f"targets: {len(final)} hold-repair cells, over the limit of {args.limit}")


if __name__ == "__main__":
    main()
