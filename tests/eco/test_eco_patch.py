#!/usr/bin/env python3
"""Small cases of flow/eco_patch.py: corrections, cone copies, spare-cell patches and the changes it refuses."""

import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
LIBERTY = ["asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
SPARE_LIBERTY = LIBERTY + ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
                            "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
                            "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"]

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

# Functional patches as the script wrote them before its metal-only mode: a copy of a one-gate
# cone, and a one-gate correction by a net of the layout (w, in the spare-cell cases' layout).
COPY_PATCH = """cell eco1_cell_1 OR2x2_ASAP7_75t_L
net eco1_net_1
connect eco1_cell_1 Y net eco1_net_1
connect eco1_cell_1 A pin g1 Y
connect eco1_cell_1 B port c
rewire r D net eco1_net_1
"""
CORRECTION_PATCH = COPY_PATCH.replace("B port c", "B pin g5 Y")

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

# spare clusters: name, place in um, threshold voltage, gate kinds, clocks of its flops
# The logic of r sits near x = 56 um. Cluster c01 is the nearest with gates and a core flop, c03
# nearer still but its only flop is on clk2. The SLVT cluster c02 holds the kinds of the simple
# gates' library alone, which keeps the test's Liberty short.
KINDS = {"inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
         "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "xor2": "XOR2x1", "xnor2": "XNOR2x1"}
SIMPLE_KINDS = [kind for kind in KINDS if kind not in ("aoi21", "oai21", "aoi22")]
CLUSTERS = [
    ("c00", (20.0, 20.0), "L", list(KINDS), ["clk"]),
    ("c01", (60.0, 20.0), "L", list(KINDS), ["clk"]),
    ("c02", (40.0, 60.0), "SL", SIMPLE_KINDS, ["clk"]),
    ("c03", (85.0, 20.0), "L", [], ["clk2"]),
]
PINS = {"inv": "A", "buf": "A", "aoi21": "A1 A2 B", "oai21": "A1 A2 B", "aoi22": "A1 A2 B1 B2"}
PLACES = {"cg": (50.0, 30.0), "g1": (55.0, 20.0), "r": (58.0, 22.0), "g2": (58.0, 24.0), "g4": (56.0, 16.0),
          "g5": (57.0, 18.0)}
PORTS = {"clk": (100.0, 0.0), "clk2": (100.0, 2.0), "a": (0.0, 20.0), "b": (0.0, 22.0), "c": (100.0, 22.0),
         "enable": (0.0, 30.0), "scan_en": (0.0, 40.0), "scan_in": (0.0, 42.0), "q": (100.0, 24.0),
         "scan_out": (100.0, 40.0)}


def layout(used=()):
    """Routed netlist and DEF of the old design with spare clusters; kinds in used drive a load.
    The layout also has w = !a & c, a net that no endpoint reads."""
    cells = ["  INVx1_ASAP7_75t_L g4 (.A(c), .Y(cn));", "  NOR2x1_ASAP7_75t_L g5 (.A(a), .B(cn), .Y(w));"]
    components = [(name, master, PLACES[name]) for name, master in (
        ("cg", "ICGx1_ASAP7_75t_L"), ("g1", "AND2x2_ASAP7_75t_L"), ("r", "DFFHQNx1_ASAP7_75t_L"),
        ("g2", "INVx1_ASAP7_75t_L"), ("g4", "INVx1_ASAP7_75t_L"), ("g5", "NOR2x1_ASAP7_75t_L"))]
    chain = "scan_in"
    for cluster, (x, y), vt, kinds, clocks in CLUSTERS:
        low = f"spare_{cluster}_low"
        members = [(f"spare_{cluster}_tie", f"TIELOx1_ASAP7_75t_{vt}", f".L({low})")]
        for kind in kinds:
            inputs = ", ".join(f".{pin}({low})" for pin in PINS.get(kind, "A B").split())
            output = f"spare_{cluster}_{kind}_y" if kind in used else ""
            members.append((f"spare_{cluster}_{kind}", f"{KINDS[kind]}_ASAP7_75t_{vt}", f"{inputs}, .Y({output})"))
            if kind in used:
                cells.append(f"  INVx1_ASAP7_75t_L load_{cluster}_{kind} (.A({output}), .Y());")
        for index, clock in enumerate(clocks):
            out = f"spare_{cluster}_chain{index}"
            members.append((f"spare_{cluster}_ff{index}", f"SDFHx1_ASAP7_75t_{vt}",
                            f".CLK({clock}), .D({low}), .SE(scan_en), .SI({chain}), .QN({out})"))
            chain = out
        for offset, (name, master, pins) in enumerate(members):
            cells.append(f"  {master} {name} ({pins});")
            components.append((name, master, (x + 0.54 * offset, y)))
    cells.append(f"  BUFx2_ASAP7_75t_L scan_buffer (.A({chain}), .Y(scan_out));")
    components.append(("scan_buffer", "BUFx2_ASAP7_75t_L", (99.0, 40.0)))
    netlist = OLD.replace("module t(clk, ", "module t(clk, clk2, scan_en, scan_in, scan_out, ")
    netlist = netlist.replace("  input a;\n", "  input clk2;\n  input scan_en;\n  input scan_in;\n  output scan_out;\n  input a;\n")
    netlist = netlist.replace("endmodule\n", "\n".join(cells) + "\nendmodule\n")
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    for name, master, (x, y) in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for name, (x, y) in PORTS.items():
        lines.append(f"    - {name} + NET {name} + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -36 -36 ) ( 36 36 )\n"
                     f"        + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    return netlist, "\n".join(lines) + "\n"


# New netlists of the spare cases have the second clock port too, so that the inputs match.
def with_clock2(netlist):
    return netlist.replace("module t(clk, ", "module t(clk, clk2, ").replace("  input a;\n", "  input clk2;\n  input a;\n")


def new_register(clock, master="DFFHQNx1_ASAP7_75t_L", output="QN"):
    """New register n takes c, and r takes its own old D or n."""
    return with_clock2(NETLIST.format(enable="enable", data="e", extra=(
        f"  {master} n (.CLK({clock}), .D(c), .{output}(nq));\n"
        "  OR2x2_ASAP7_75t_L g3 (.A(d), .B(nq), .Y(e));\n")))


def gate(text):
    return with_clock2(NETLIST.format(enable="enable", data="e", extra=f"  {text}\n"))


METAL_CASES = [
    # name, new netlist, kinds already in use, extra arguments, expected exit, texts expected in the
    # patch, report or message
    ("new register on the nearest core flop", new_register("clk"), (), [], 0,
     ["connect spare_c01_ff0 D port c", "connect spare_c01_or2 B pin spare_c01_ff0 QN", "rewire r D net eco1_net_1",
      "spares used by kind: ff 1, or2 1"]),
    ("one-gate correction on a spare", gate(
        "INVx1_ASAP7_75t_L g4 (.A(c), .Y(cn));\n  NOR2x1_ASAP7_75t_L g5 (.A(a), .B(cn), .Y(w));\n"
        "  OR2x2_ASAP7_75t_L g3 (.A(d), .B(w), .Y(e));"), (), [], 0,
     ["connect spare_c01_or2 A pin g1 Y", "connect spare_c01_or2 B pin g5 Y", "or2 in correction of r D",
      "endpoints rewired: 1", "spares used by kind: or2 1"]),
    # r takes d | (c & enable), written so that a copy of its cone takes three gates. The side of
    # the correction is the AND of two ports.
    ("correction with a side of two nets", gate(
        "NAND2x1_ASAP7_75t_L g4 (.A(c), .B(enable), .Y(cn));\n  INVx1_ASAP7_75t_L g5 (.A(d), .Y(dn));\n"
        "  NAND2x1_ASAP7_75t_L g3 (.A(dn), .B(cn), .Y(e));"), (), [], 0,
     ["_and2 A port c\n", "_and2 B port enable\n", "_or2 A pin g1 Y\n", "_or2 B net eco1_net_1\n",
      "or2 in correction of r D", "spares used by kind: and2 1, or2 1"]),
    ("AO21 as AND2 and OR2", gate("AO21x1_ASAP7_75t_L g3 (.A1(b), .A2(c), .B(a), .Y(e));"), (), [], 0,
     ["_and2 Y net eco1_net_1\n", "_and2 A port b\n", "_and2 B port c\n", "_or2 Y net eco1_net_2\n",
      "_or2 A net eco1_net_1\n", "_or2 B port a\n", "rewire r D net eco1_net_2\n",
      "spares used by kind: and2 1, or2 1", "nets created: 2"]),
    ("NAND3 as AND2 and NAND2", gate("NAND3x1_ASAP7_75t_L g3 (.A(a), .B(c), .C(enable), .Y(e));"), (), [], 0,
     ["spares used by kind: and2 1, nand2 1"]),
    ("NAND3 on a net the layout has", gate("NAND3x1_ASAP7_75t_L g3 (.A(a), .B(b), .C(c), .Y(e));"), (), [], 0,
     ["connect spare_c01_nand2 A pin g1 Y", "connect spare_c01_nand2 B port c", "spares used by kind: nand2 1"]),
    ("AOI21 stands in for NAND2", gate("NAND3x1_ASAP7_75t_L g3 (.A(a), .B(b), .C(c), .Y(e));"), ("nand2",), [], 0,
     ["connect spare_c01_aoi21 A1 pin g1 Y", "connect spare_c01_aoi21 A2 port c", "spares used by kind: aoi21 1"]),
    ("selection cone on SLVT", gate("OR2x2_ASAP7_75t_L g3 (.A(d), .B(c), .Y(e));"), (), ["--slvt-unit", "r"], 0,
     ["connect spare_c02_or2 A pin g1 Y", "OR2x2_ASAP7_75t_SL"]),
    ("clock-gated new register", new_register("gclk"), (), [], 1, ["clocked through the clock gate cg"]),
    ("new register of the other polarity", new_register("clk", "DFFHQx4_ASAP7_75t_L", "Q"), (), [], 1,
     ["differ in polarity"]),
    ("no spare XOR2 left", gate("XOR2x1_ASAP7_75t_L g3 (.A(d), .B(c), .Y(e));"), ("xor2",), [], 1,
     ["no free spare xor2 is left"]),
]


def run(old, new, extra, liberty=LIBERTY, spares=None):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in (("old.v", old), ("new.v", new), ("spares.def", spares)):
            if text is not None:
                with open(os.path.join(folder, name), "w") as sink:
                    sink.write(text)
        command = [sys.executable, os.path.join(ROOT, "flow/eco_patch.py"), "--routed", os.path.join(folder, "old.v"),
                   "--synth", os.path.join(folder, "new.v"), "--hold", "scan_en=0",
                   "--patch", os.path.join(folder, "patch.txt"), "--report", os.path.join(folder, "report.txt")]
        for name in liberty:
            command += ["--liberty", os.path.join(LIB_DIR, name)]
        if spares is not None:
            command += ["--spares", os.path.join(folder, "spares.def")]
        result = subprocess.run(command + extra, capture_output=True, text=True)
        outputs = {}
        for name in ("patch.txt", "report.txt"):
            path = os.path.join(folder, name)
            outputs[name] = open(path).read() if os.path.exists(path) else ""
    return result.returncode, result.stdout + result.stderr, outputs


def last_line(output):
    return output.strip().splitlines()[-1] if output.strip() else "no output"


def body(patch):
    return "".join(line + "\n" for line in patch.splitlines() if not line.startswith("#"))


def functional(case):
    name, new, extra, status, text = case
    code, output, outputs = run(OLD, new, extra)
    ok = (code == 0) == (status == 0) and text in output
    if name == "correction":
        ok = ok and body(outputs["patch.txt"]) == COPY_PATCH
    return ok, f"{name}: exit {code}, {last_line(output)}"


def functional_on_layout(_):
    code, output, outputs = run(layout()[0], METAL_CASES[1][1], [], SPARE_LIBERTY)
    ok = code == 0 and body(outputs["patch.txt"]) == CORRECTION_PATCH and \
        "eco1_cell_1 OR2x2_ASAP7_75t_L (from correction of d by w)" in outputs["report.txt"]
    return ok, f"correction by a layout net: exit {code}, {last_line(output)}"


def metal(case):
    name, new, used, extra, status, texts = case
    old, spares = layout(used)
    code, output, outputs = run(old, new, extra, SPARE_LIBERTY, spares)
    text = output + outputs["patch.txt"] + outputs["report.txt"]
    missing = [wanted for wanted in texts if wanted not in text]

    # Only nets, connections and rewires, no cell added or removed, and each new net made before its use.
    other = []
    made = set()
    for line in outputs["patch.txt"].splitlines():
        words = line.split()
        if not re.match(r"(#|net |connect |rewire )", line) or \
                (words[0] in ("connect", "rewire") and words[-2] == "net" and words[-1] not in made):
            other.append(line)
        if words[0] == "net":
            made.add(words[1])
    ok = (code == 0) == (status == 0) and not missing and not other
    detail = f"missing {missing[0]!r}" if missing else f"stray line {other[0]!r}" if other else last_line(output)
    return ok, f"{name}: exit {code}, {detail}"


# Reading the Liberty files takes most of each run, so four cases run at a time.
with ThreadPoolExecutor(max_workers=4) as pool:
    runs = [pool.map(functional, CASES), pool.map(functional_on_layout, [None]), pool.map(metal, METAL_CASES)]
    results = [result for run in runs for result in run]
for ok, line in results:
    print(f"{'pass' if ok else 'FAIL'}  {line}")
failed = sum(not ok for ok, _ in results)
print("eco-patch-test: pass" if not failed else f"eco-patch-test: FAIL ({failed} cases)")
sys.exit(1 if failed else 0)
