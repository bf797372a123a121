#!/usr/bin/env python3
"""Traces every scan chain of a netlist and writes what the scan shift testbench expects of it."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    loads = defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in PIN.findall(pins):
            if net:
                loads[net.strip()].append((master, name, pin))
    return loads


class Netlist:
    def __init__(self, path):
        self.loads = read_netlist(path)
        # net of each instance's output pin
        self.outputs = {}
        for net, pins in self.loads.items():
            for master, name, pin in pins:
                if pin in ("Y", "QN"):
                    self.outputs[(name, pin)] = net

    # Follows a net through buffers and inverters to the scan inputs and scan outputs it reaches.
    # Repair may use the kit's clock buffers and inverters on a data net, so those are followed too.
    def ends(self, net, inversions=0):
        found = []
        for port in re.findall(r"^scan_out\[\d+\]$", net):
            found.append(("port", port, inversions))
        for master, name, pin in self.loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif re.match(r"(BUF|HB|INV|CKBUF|CKINV)", master) and pin == "A" and (name, "Y") in self.outputs:
                step = 1 if re.match(r"(CK)?INV", master) else 0
                found += self.ends(self.outputs[(name, "Y")], inversions + step)
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            ends = self.ends(net)
            if len(ends) != 1:
                names = ", ".join(name for _, name, _ in ends) or "nothing"
                return flops, inversions, f"after {len(flops)} flops the chain reaches {names}"
            kind, name, extra = ends[0]
            inversions += extra
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, inversions, f"the chain ends at {name}"
                return flops, inversions, None
            if name in flops:
                return flops, inversions, f"the chain loops at {name}"
            flops.append(name)
            net = self.outputs.get((name, "QN"))
            if net is None:
                return flops, inversions, f"{name} drives nothing"


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record written by the scan stitch")
    parser.add_argument("--out", required=True, help="expectations for the testbench")
    args = parser.parse_args()

    record = {}
    with open(args.chains) as text:
        next(text)
        for line in text:
            index, clock, length, first, last = line.split()
            record[int(index)] = (clock, int(length), unescape(first), unescape(last))
    if not record:
        sys.exit("scan chains: the chain record is empty")

    netlist = Netlist(args.netlist)
    faults = 0
    with open(args.out, "w") as out:
        for index in sorted(record):
            clock, length, first, last = record[index]
            flops, inversions, fault = netlist.trace(index)
            names = [unescape(name) for name in flops]
            if not fault and len(flops) != length:
                fault = f"{len(flops)} flops in the netlist, {length} in the record"
            if not fault and (names[0] != first or names[-1] != last):
                fault = f"runs from {names[0]} to {names[-1]}, not as recorded"

            # Each SDFH stage inverts, and so does every inverter on the way. The expectation takes
            # the recorded length, so a netlist that lost a stage fails in simulation as well.
            invert = (length + inversions) % 2
            out.write(f"{index} {length} {invert}\n")
            state = "FAIL " + fault if fault else "ok"
            print(f"scan chain {index:2d} {clock}: {length} flops, {inversions} inverters, "
                  f"{'inverted' if invert else 'true'} at scan_out, {state}")
            faults += bool(fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
