#!/usr/bin/env python3
# Deliberate test bug for make check-floorplan: one spare flop in the middle of a chain is cut out
# of it. The flop that followed it takes the spare's scan input net, and the spare keeps its clock
# and tie but drives nothing.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/lienz_scd_950/flow/6_detail_place.def")
args = parser.parse_args()

text = open(args.def_file).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
statements = re.split(r"(?<=;)", nets)


def find(pattern):
    return [i for i, statement in enumerate(statements) if re.search(pattern, statement)]


chosen = None
for flop in sorted(set(re.findall(r"\( (spare_c\d+_ff\d+) SI \)", nets))):
    inputs = find(r"\( %s SI \)" % flop)
    outputs = find(r"\( %s QN \)" % flop)
    if len(inputs) == 1 and len(outputs) == 1 and "PIN scan_out" not in statements[outputs[0]] \
            and "( PIN scan_in" not in statements[inputs[0]]:
        chosen = (flop, inputs[0], outputs[0])
        break
if chosen is None:
    sys.exit("spare_off_chain: no spare flop inside a chain in %s" % args.def_file)

# Only a net's connections, ahead of its first '+', change; in a routed DEF its wiring follows.
def connections(statement):
    head, plus, tail = statement.partition(" + ")
    return head, plus + tail


pin = r"\( (?!%s )\S+ \S+ \)"
flop, input_index, output_index = chosen
output_head, output_tail = connections(statements[output_index])
loads = re.findall(pin % flop, output_head)
input_head, input_tail = connections(statements[input_index])
statements[input_index] = input_head.replace("( %s SI )" % flop, " ".join(loads)) + input_tail
statements[output_index] = re.sub(pin % flop, "", output_head) + output_tail
text = text[:start] + "".join(statements) + text[end:]
open(args.def_file, "w").write(text)
print("spare_off_chain: %s taken out of its chain, %d loads moved" % (flop, len(loads)))
