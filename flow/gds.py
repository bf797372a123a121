#!/usr/bin/env python3
"""Streams a routed lienz_scd DEF to GDS with the kit's cell layouts: gds.py DEF GDS."""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main(def_file, gds_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology names its LEF relative to the flow's root, which would break outside it,
    # so every LEF is given by absolute path here.
    lef = os.path.join(PLATFORM, "lef")
    lefdef.lef_files = [os.path.join(lef, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef",
        "fakeregfile_128x64.lef",
    )]
    lefdef.read_lef_with_def = False

    # Cells take their drawn layout. The kit draws no SRAM, so those stay empty cells.
    gds = os.path.join(PLATFORM, "gds")
    lefdef.macro_layout_files = [os.path.join(gds, name) for name in (
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != "lienz_scd":
        sys.exit(f"gds.py: {def_file} gave no lienz_scd top cell")

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith(("fakeram", "fakeregfile"))]
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: {layout.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
