#!/usr/bin/env python3
"""Small cases of flow/eco_patch.py: a one-gate correction, a cone copy, and the changes it refuses."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
LIBERTY = ["asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]

# A gated register r takes a & b. The variants change what r takes or when.
NETLIST = """module t(clk, a, b, c, enable, q);
  input clk;
  input a;
  input b;
  input c;
  input enable;
  output q;
  wire gclk;
  wire d;
  wire e;
  wire qn;
  ICGx1_ASAP7_75t_L cg (.GCLK(gclk), .CLK(clk), .ENA({enable}), .SE(1'b0));
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(d));
{extra}  DFFHQNx1_ASAP7_75t_L r (.CLK(gclk), .D({data}), .QN(qn));
  INVx1_ASAP7_75t_L g2 (.A(qn), .Y(q));
endmodule
"""

OLD = NETLIST.format(enable="enable", extra="", data="d")
CASES = [
    # name, new netlist, extra arguments, expected exit, text expected in the report or message
    ("correction", NETLIST.format(enable="enable", extra="  OR2x2_ASAP7_75t_L g3 (.A(d), .B(c), .Y(e));\n", data="e"),
     [], 0, "cells added: 1"),
    ("cone copy", NETLIST.format(enable="enable", extra="  XNOR2x1_ASAP7_75t_L g3 (.A(d), .B(c), .Y(e));\n", data="e"),
     ["--no-correct"], 0, "cells added: 1"),
    ("enable only", NETLIST.format(enable="c", extra="", data="d"), [], 1, "clock enable of r changed"),
    ("no change", OLD, [], 1, "no endpoint changed"),
    ("assign", OLD.replace("  wire qn;\n", "  wire qn;\n  wire f;\n  assign f = a;\n"), [], 1, "assign statements"),
]


def run(folder, new, extra):
    with open(os.path.join(folder, "old.v"), "w") as sink:
        sink.write(OLD)
    with open(os.path.join(folder, "new.v"), "w") as sink:
        sink.write(new)
    command = [sys.executable, os.path.join(ROOT, "flow/eco_patch.py"), "--routed", os.path.join(folder, "old.v"),
               "--synth", os.path.join(folder, "new.v"), "--hold", "scan_en=0",
               "--patch", os.path.join(folder, "patch.txt"), "--report", os.path.join(folder, "report.txt")]
    for name in LIBERTY:
        command += ["--liberty", os.path.join(LIB_DIR, name)]
    result = subprocess.run(command + extra, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


failed = 0
for name, new, extra, status, text in CASES:
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, new, extra)
    ok = (code == 0) == (status == 0) and text in output
    failed += not ok
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {code}, {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
print("eco-patch-test: pass" if not failed else f"eco-patch-test: FAIL ({failed} cases)")
sys.exit(1 if failed else 0)
