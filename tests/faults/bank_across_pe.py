#!/usr/bin/env python3
# Deliberate test bug for make check-floorplan: path bank 3 is moved from the west of the PE
# region to the free slot east of it in the placed DEF, keeping its west-side orientation.

import re
import sys

DEF = "build/flow/6_detail_place.def"

text = open(DEF).read()
pattern = r"(- u_list_decoder\.g_bank\\\[3\\\]\.u_bank\.u_mem fakeregfile_128x64 \+ FIXED \( )\d+ (\d+ \))"
text, count = re.subn(pattern, r"\g<1>184624 \g<2>", text)
if count != 1:
    sys.exit("bank_across_pe: path bank 3 found %d times in %s" % (count, DEF))
open(DEF, "w").write(text)
print("bank_across_pe: path bank 3 placed at x = 184.624 um")
