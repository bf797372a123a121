#!/usr/bin/env python3
# Deliberate test bug for make check-floorplan: path bank 3 is moved from the west of the PE
# region into the outer column of the east group, at the x of the easternmost path bank of the
# placed DEF, keeping its own row and its west-side orientation.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/6_detail_place.def")
args = parser.parse_args()

text = open(args.def_file).read()
bank = r"(- u_list_decoder\.g_bank\\\[(\d+)\\\]\.u_bank\.u_mem fakeregfile_128x64 \+ FIXED \( )(\d+) (\d+ \))"
banks = {int(match.group(2)): match for match in re.finditer(bank, text)}
if 3 not in banks or len(banks) < 5:
    sys.exit("bank_across_pe: path bank 3 or the east group not found in %s" % args.def_file)

x = max(int(match.group(3)) for match in banks.values())
moved = banks[3]
text = text[:moved.start()] + moved.group(1) + "%d " % x + moved.group(4) + text[moved.end():]
open(args.def_file, "w").write(text)
print("bank_across_pe: path bank 3 placed at x = %.3f um" % (x / 1000))
