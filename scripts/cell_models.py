#!/usr/bin/env python3
"""Gate-level simulation models of the LVT, RVT and SLVT cells, made from the kit's RVT models."""

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(`timescale[^\n]*\n)?(`celldefine\n)?\s*(primitive|module)\s+(\w+).*?\bend\3\b[^\n]*\n"
                   r"(`endcelldefine\n)?", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()

    # empty.v holds the physical-only cells (taps, fillers, decaps)
    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [folder / "empty.v"]
    if not all(source.exists() for source in sources) or len(sources) < 6:
        sys.exit(f"cell models: the RVT models are not all in {args.models}")

    # Every model file repeats the same primitives, so each is kept once.
    primitives = {}
    modules = []
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(3), match.group(4)
            text = match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_R"):
                modules.append((name, text))

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.writelines(primitives.values())
        for suffix in ("_L", "_R", "_SL"):
            for name, text in modules:
                out.write(re.sub(rf"\b{name}\b", name[:-2] + suffix, text))
    print(f"cell models: {len(modules)} cells in LVT, RVT and SLVT, {len(primitives)} primitives, in {args.out}")


if __name__ == "__main__":
    main()
