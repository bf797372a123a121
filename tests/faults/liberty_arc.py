#!/usr/bin/env python3
# Deliberate test bug for make views: the fast model's setup of llr_valid, rising, gains 3 ps at
# its first table point, as a model written from another layout or session would.

import sys

LIBERTY = "build/flow/views/lienz_scd_fast.lib"

text = open(LIBERTY).read()
try:
    at = text.index('pin("llr_valid")')
    at = text.index("setup_rising", at)
    at = text.index("rise_constraint", at)
    at = text.index('values("', at) + len('values("')
    end = text.index(",", at)
except ValueError:
    sys.exit("liberty_arc: no setup table of llr_valid in %s" % LIBERTY)
value = float(text[at:end])
open(LIBERTY, "w").write(text[:at] + "%.2f" % (value + 3.0) + text[end:])
print("liberty_arc: llr_valid setup %.2f ps made %.2f ps" % (value, value + 3.0))
