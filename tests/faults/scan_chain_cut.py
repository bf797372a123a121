#!/usr/bin/env python3
# Deliberate test bug for make scan-sim: the first flop of scan chain 5 in the routed netlist
# takes its scan input from a constant, so the chain is cut at its start.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", default="build/flow")
args = parser.parse_args()
NETLIST = args.flow + "/final.v"
CHAINS = args.flow + "/scan_chains.txt"

first = next(line.split()[3] for line in open(CHAINS) if line.split()[0] == "5").replace("\\", "")
text = open(NETLIST).read()
start = text.find("\\" + first + " ")
if start < 0:
    sys.exit("scan_chain_cut: %s not found in %s" % (first, NETLIST))
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit("scan_chain_cut: %s has %d scan inputs" % (first, count))
open(NETLIST, "w").write(text[:start] + cell + text[end:])
print("scan_chain_cut: %s now shifts in 0" % first)
