#!/usr/bin/env python3
# Sequential equivalence of one RTL mutant against the committed RTL.
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MACROS = ["fakeram7_128x64", "fakeregfile_128x64"]

# Proof scopes. A unit with every input free is a stronger claim than the same unit inside the top.
SCOPES = {
    "top": {"module": "lienz_scd", "prefix": "", "params": []},
    "sequencer": {"module": "scd_sequencer", "prefix": "u_sequencer.", "params": []},
    "list_decoder": {"module": "scd_list_decoder", "prefix": "u_list_decoder.", "params": ["LIST_SIZE=7"]},
}
MODEL = "scd_proof_regfile"

# name: the mutated cell, the change, the macros simulated inside the proof, the expected verdict
MUTANTS = {
    "crc_column": {
        "where": "rtl/scd_crc.sv:77, u_list_decoder.u_crc.column[19] inverted at the register output",
        "cell": ("driver", "u_list_decoder.u_crc.column"),
        "mode": "inv", "port": "Q", "bit": 19, "scope": "list_decoder",
    },
    "divider_overflow": {
        "where": "rtl/scd_divider.sv:50, u_sequencer.u_divider.overflow inverted at the register output",
        "cell": ("driver", "u_sequencer.u_divider.overflow"),
        "mode": "inv", "port": "Q", "bit": 0, "scope": "sequencer",
    },
    "prefrozen_index": {
        "where": "rtl/scd_code_construction.sv:180, lane 7 index bit 3 stuck at 0 in the compare with scan_size",
        "cell": ("compare", "rtl/scd_code_construction.sv:180.", "u_code_construction.g_allowed[7].u_prefrozen.index"),
        "mode": "const0", "port": "A", "bit": 3,
    },
    "bank_wen": {
        "where": "rtl/scd_sram_tp.sv:13, bank 1 write enable stuck at 1 at the macro pin",
        "cell": ("name", "u_list_decoder.g_bank[1].u_bank.u_mem"),
        "mode": "const1", "port": "wen_in", "bit": 0,
        "models": ["u_list_decoder.g_bank[1].u_bank.u_mem"],
    },
    # observable mutants, kept to show that a difference is found
    "crc_column_stuck": {
        "where": "rtl/scd_crc.sv:77, u_list_decoder.u_crc.column[19] stuck at 0 at the register output",
        "cell": ("driver", "u_list_decoder.u_crc.column"),
        "mode": "const0", "port": "Q", "bit": 19, "scope": "list_decoder",
        "expect": "disproved",
    },
    "report_fifo_count": {
        "where": "rtl/scd_report_fifo.sv:81, 'count_q != 0' inverted as the load condition of rpt_data",
        "cell": ("compare", "rtl/scd_report_fifo.sv:81.", None, "$reduce_bool"),
        "mode": "inv", "port": "Y", "bit": 0, "scope": "sequencer",
        "expect": "disproved",
    },
}


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def yosys(script, log, cwd):
    status = run(["yosys", "-q", "-l", str(log), str(script)], str(log) + ".out", cwd)
    if status != 0:
        sys.exit(f"proof error: yosys failed on {script}, see {log}")


def read_script(work, scope):
    design = json.loads((ROOT / "design.json").read_text())
    lines = [
        f"read_verilog -sv -lib {ROOT}/sim/fakeram7_128x64.sv {ROOT}/sim/fakeregfile_128x64.sv",
        f"read_slang --top {scope['module']} " + "".join(f"-G {p} " for p in scope["params"]) + "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing"
        f" --ignore-assertions --unroll-limit 100000 -I{ROOT}/rtl " + " ".join(str(ROOT / f) for f in design["files"]),
        "proc",
        "flatten",
        "delete t:$print t:$scopeinfo",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "opt_reduce -fine",
        "wreduce",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "wreduce",
        "opt_clean",
        f"write_rtlil {work}/read.il",
    ]
    return "\n".join(lines) + "\n"


def cells(rtlil):
    # cell blocks of the flat top: name, type, src and connections
    found = []
    src = None
    current = None
    for line in rtlil.splitlines():
        text = line.strip()
        if text.startswith("attribute \\src "):
            src = text.split(" ", 2)[2].strip('"')
        elif text.startswith("cell "):
            _, kind, name = text.split(" ", 2)
            current = {"type": kind, "name": name, "src": src, "connect": {}}
            found.append(current)
            src = None
        elif current is not None and text.startswith("connect "):
            _, port, signal = text.split(" ", 2)
            current["connect"][port.lstrip("\\")] = signal
        elif text == "end":
            current = None
        elif not text.startswith("attribute"):
            src = None
    return found


def aliases(rtlil, wire):
    # the signals that a module-level connect makes equal to wire
    result = {"\\" + wire}
    for match in re.finditer(r"^  connect (\S+(?: \[[0-9:]+\])?) (\S+(?: \[[0-9:]+\])?)$", rtlil, re.M):
        left, right = match.group(1), match.group(2)
        if left == "\\" + wire:
            result.add(right)
        if right == "\\" + wire:
            result.add(left)
    return result


def locate(rtlil, spec, prefix):
    kind = spec[0]
    spec = tuple(item[len(prefix):] if item and item.startswith(prefix) else item for item in spec)
    all_cells = cells(rtlil)
    if kind == "driver":
        chosen = [c for c in all_cells if c["name"] == "$driver$" + spec[1] and c["type"] == "$dff"]
    elif kind == "name":
        chosen = [c for c in all_cells if c["name"] == "\\" + spec[1]]
    else:
        chosen = [c for c in all_cells if c["src"] and c["src"].startswith(spec[1])]
        if spec[2]:
            names = aliases(rtlil, spec[2])
            chosen = [c for c in chosen if c["connect"].get("A") in names]
        if len(spec) > 3:
            chosen = [c for c in chosen if c["type"] == spec[3]]
    if len(chosen) != 1:
        sys.exit(f"proof error: {spec} matches {len(chosen)} cells, not one")
    return chosen[0]["name"]


def retime_register_clock(rtlil):
    # Every register on reg_clk moves to core_clk with an enable from a new free input, so reg_clk
    # may rise on any core_clk edge. The design's own relation, every second edge, is one such case.
    out = []
    port_ids = [int(m) for m in re.findall(r"^  wire (?:width \d+ )?(?:input|output) (\d+) ", rtlil, re.M)]
    block = None
    moved = 0
    for line in rtlil.splitlines():
        if block is not None:
            block.append(line)
            if line.strip() == "end":
                text = "\n".join(block)
                if "connect \\CLK \\reg_clk" in text:
                    if not block[0].strip().startswith("cell $dff "):
                        sys.exit(f"proof error: a {block[0].strip()} runs on reg_clk")
                    text = text.replace("cell $dff ", "cell $dffe ", 1)
                    text = text.replace("connect \\CLK \\reg_clk", "connect \\CLK \\core_clk\n    connect \\EN \\reg_clk_edge")
                    text = text.replace("parameter \\CLK_POLARITY 1", "parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1")
                    moved += 1
                out.append(text)
                block = None
            continue
        if line.strip().startswith("cell "):
            block = [line]
            continue
        if line.startswith("module "):
            out.append(line)
            out.append(f"  wire input {max(port_ids) + 1} \\reg_clk_edge")
            continue
        out.append(line)
    if re.search(r"connect \\(CLK|EN|ARST|SRST|CLR|SET) \\reg_clk\b", "\n".join(out)):
        sys.exit("proof error: reg_clk still reaches a cell")
    return "\n".join(out) + "\n", moved


ABC_VERDICTS = [
    (re.compile(r"Property proved"), "proved"),
    (re.compile(r"Networks are equivalent"), "proved"),
    (re.compile(r"was asserted in frame (\d+)"), "disproved"),
    (re.compile(r"Networks are NOT EQUIVALENT"), "disproved"),
]


def main():
    parser = argparse.ArgumentParser(description="prove one RTL mutant equal to the RTL")
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--budget", type=int, default=1800, help="wall-time budget of the engine, seconds")
    parser.add_argument("--engine", default="pdr", choices=["pdr", "dprove"])
    args = parser.parse_args()

    mutant = MUTANTS[args.name]
    work = Path(args.out).resolve() / args.name
    work.mkdir(parents=True, exist_ok=True)
    scope = SCOPES[mutant.get("scope", "top")]
    models = [name[len(scope["prefix"]):] for name in mutant.get("models", [])]
    started = time.time()

    # the RTL as the mutant draw reads it
    (work / "read.ys").write_text(read_script(work, scope))
    yosys(work / "read.ys", work / "read.log", ROOT)
    base = (work / "read.il").read_text()
    cell = locate(base, mutant["cell"], scope["prefix"])

    # original and mutant, macros cut at their pins unless simulated
    # the register file model under a name of its own, for the banks that the proof simulates
    model_lines = []
    if models:
        model = (ROOT / "sim" / "fakeregfile_128x64.sv").read_text().replace("module fakeregfile_128x64", f"module {MODEL}")
        (work / f"{MODEL}.sv").write_text(model)
        model_lines += [f"read_verilog -sv {work}/{MODEL}.sv", f"proc {MODEL}"]
        for name in models:
            pattern = name.replace("[", "?").replace("]", "?")
            model_lines.append(f"select -assert-count 1 {scope['module']}/{pattern}")
            model_lines.append(f"chtype -set {MODEL} {scope['module']}/{pattern}")
    prepare = [
        "flatten",
        f"expose -evert t:{MACROS[0]} t:{MACROS[1]}",
        "memory_map",
        "opt_clean",
        "setundef -undriven -zero",
        "setundef -zero",
        f"hierarchy -top {scope['module']}",
    ]
    script = [f"read_rtlil {work}/read.il"] + model_lines + ["design -save base"]
    script += [f"mutate -mode {mutant['mode']} -module {scope['module']} -cell {cell} -port \\{mutant['port']} -portbit {mutant['bit']}"]
    script += prepare + [f"rename {scope['module']} gate", f"write_rtlil {work}/gate_cut.il"]
    script += ["design -load base"] + prepare + [f"rename {scope['module']} gold", f"write_rtlil {work}/gold_cut.il"]
    (work / "mutate.ys").write_text("\n".join(script) + "\n")
    yosys(work / "mutate.ys", work / "mutate.log", ROOT)

    for side in ["gold", "gate"]:
        text, moved = retime_register_clock((work / f"{side}_cut.il").read_text())
        (work / f"{side}.il").write_text(text)

    # miter, single clock, all registers starting at zero
    miter = [
        f"read_rtlil {work}/gold.il",
        f"read_rtlil {work}/gate.il",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "select -assert-none miter/t:$dlatch miter/t:$adff miter/t:$aldff miter/t:$dffsr miter/t:$sr",
        "techmap",
        "opt_clean",
        "setundef -zero",
        "dffunmap",
        "aigmap",
        "setundef -init -zero",
        "select -assert-count 1 miter/o:*",
        "stat",
        f"write_aiger -zinit -map {work}/miter.map {work}/miter.aig",
    ]
    (work / "miter.ys").write_text("\n".join(miter) + "\n")
    yosys(work / "miter.ys", work / "miter.log", ROOT)
    built = time.time() - started

    # engine
    if args.engine == "pdr":
        engine = f"pdr -T {args.budget}"
    else:
        engine = f"dprove -r -m -j -T {args.budget}"
    abc = f"read_aiger {work}/miter.aig; strash; print_stats; &get -n; &scl; &lcorr; &scorr; &put; print_stats; {engine}; write_cex -n {work}/cex.txt"
    (work / "abc.cmd").write_text(abc + "\n")
    try:
        status = run(["yosys-abc", "-c", abc], work / "abc.log", ROOT, timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        status = "timeout"
    elapsed = time.time() - started
    log = (work / "abc.log").read_text()

    verdict = "undecided"
    frame = None
    for pattern, word in ABC_VERDICTS:
        match = pattern.search(log)
        if match:
            verdict = word
            frame = match.group(1) if match.groups() else None
            break
    if status not in (0,):
        verdict = "undecided"

    result = {"name": args.name, "scope": scope["module"], "mutant": mutant["where"], "cell": cell, "verdict": verdict, "frame": frame,
              "engine": engine, "build_s": round(built, 1), "wall_s": round(elapsed, 1), "exit": status}
    (work / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    print(f"{args.name}: {verdict} in {elapsed:.0f} s ({mutant['where']})")
    expected = mutant.get("expect", "proved")
    if verdict == "proved":
        return 0 if expected == "proved" else 1
    if verdict == "disproved":
        return 1
    return 2


if __name__ == "__main__":
    sys.exit(main())
