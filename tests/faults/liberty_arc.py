#!/usr/bin/env python3
# Deliberate test bug for make views, as a model written from another layout or session would carry.
# By default the fast model's setup of llr_valid, rising, gains 5 ps at its first table point. With
# --last-load the fast shift model's late clock-to-output of scan_out[0], rising, gains 5 ps at zero
# clock transition and the last load only, so the first point stays as it was.

import argparse
import re
import sys


def group_end(text, at):
    """Index just past the group whose opening brace is the first one at or after at."""
    depth = 0
    for index in range(text.index("{", at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("group at %d does not end" % at)


def first_point(text, views):
    liberty = views + "/lienz_scd_fast.lib"
    at = text.index('pin("llr_valid")')
    at = text.index("setup_rising", at)
    at = text.index("rise_constraint", at)
    at = text.index('values("', at) + len('values("')
    end = text.index(",", at)
    value = float(text[at:end])
    print("liberty_arc: %s llr_valid setup %.2f ps made %.2f ps" % (liberty, value, value + 5.0))
    return liberty, text[:at] + "%.2f" % (value + 5.0) + text[end:]


def last_load(text, views):
    liberty = views + "/lienz_scd_shift_fast.lib"
    start = text.index('pin("scan_out[0]")')
    end = group_end(text, start)
    for timing in re.finditer(r"timing\s*\(\s*\)", text[start:end]):
        group = start + timing.start()
        body = text[group:group_end(text, group)]
        if 'related_pin : "core_clk"' in body and "sdf_cond" not in body and "rising_edge" in body:
            break
    else:
        raise ValueError("no late arc from core_clk")
    at = text.index("cell_rise", group)
    at = text.index('values("', at) + len('values("')
    row_end = text.index('"', at)
    row = text[at:row_end].split(",")
    old = float(row[-1])
    row[-1] = "%.2f" % (old + 5.0)
    print("liberty_arc: %s scan_out[0] late rise at the last load %.2f ps made %s ps, first point %s ps kept" % (
        liberty, old, row[-1], row[0]))
    return liberty, text[:at] + ",".join(row) + text[row_end:]


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/flow/views")
parser.add_argument("--last-load", action="store_true")
args = parser.parse_args()

edit = last_load if args.last_load else first_point
liberty = args.views + ("/lienz_scd_shift_fast.lib" if args.last_load else "/lienz_scd_fast.lib")
try:
    liberty, text = edit(open(liberty).read(), args.views)
except (OSError, ValueError) as error:
    sys.exit("liberty_arc: no table to edit in %s: %s" % (liberty, error))
open(liberty, "w").write(text)
