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
    "top": {"module": "lienz_scd", "prefix": "", "params": [], "clock": "core_clk"},
    "sequencer": {"module": "scd_sequencer", "prefix": "u_sequencer.", "params": [], "clock": "clk"},
    "list_decoder": {"module": "scd_list_decoder", "prefix": "u_list_decoder.", "params": ["LIST_SIZE"], "clock": "clk"},
    "code_construction": {"module": "scd_code_construction", "prefix": "u_code_construction.", "params": [], "clock": "clk"},
}
MODEL = "scd_proof_regfile"

# bank_wen: the monitor reads the list decoder's write, read and execute nets
BANK_WEN_CONNECT = {"chosen_row": None,
                    **{port: f"u_list_decoder.{port}" for port in
                       ["x_out_bank", "active", "bank_waddr", "bank_wmask", "bank_ren", "bank_raddr", "x_valid",
                        "x_kind", "x_stage", "x_top", "x_top_term", "x_top_half", "x_bypass", "row_select",
                        "ps_select"]},
                    "cand_valid": "u_list_decoder.u_survivor_select.cand_valid"}
BANK_ROWS = [f"u_list_decoder.g_bank[1].u_bank.u_mem.mem[{row}]" for row in range(128)]
BANK_WEN_RELATIONS = [
    # bank 1's rows and read data differ only in dirty parts
    {"kind": "masked", "registers": BANK_ROWS + ["u_list_decoder.g_bank[1].u_bank.u_mem.rdata_out"],
     "mask": {**{name: ["dirty", 4 * row] for row, name in enumerate(BANK_ROWS)},
              "u_list_decoder.g_bank[1].u_bank.u_mem.rdata_out": ["read_dirty", 0]}},
    # path 1's flops and candidates count only while path 1 is active
    {"kind": "when", "registers": ["u_list_decoder.llr2[1]", "u_list_decoder.llr1[1]", "u_list_decoder.metric[1]"],
     "condition": {name: ["u_list_decoder.active", 1] for name in
                   ["u_list_decoder.llr2[1]", "u_list_decoder.llr1[1]", "u_list_decoder.metric[1]"]}},
    {"kind": "when", "registers": [f"u_list_decoder.pe_hold[1][{i}]" for i in range(4)],
     "condition": {f"u_list_decoder.pe_hold[1][{i}]": {"monitor": "hold_clean"} for i in range(4)}},
    {"kind": "when", "registers": [f"u_list_decoder.u_survivor_select.cand_metric[{c}]" for c in (2, 3)],
     "condition": {f"u_list_decoder.u_survivor_select.cand_metric[{c}]": ["u_list_decoder.u_survivor_select.cand_valid", c]
                   for c in (2, 3)}},
]

# name: the mutated cell, the change, the macros simulated inside the proof, the expected verdict
MUTANTS = {
    "crc_column": {
        "where": "rtl/scd_crc.sv:77, u_list_decoder.u_crc.column[19] inverted at the register output",
        "cell": ("driver", "u_list_decoder.u_crc.column"),
        "mode": "inv", "port": "Q", "bit": 19, "scope": "list_decoder",
        "invariant": {"scope": "list_decoder", "monitor": "crc_column_monitor",
                      "connect": {"leaf_load": "u_list_decoder.u_crc.leaf_load", "update": "u_list_decoder.u_crc.update"}},
        "relations": [{"kind": "xor", "registers": ["u_list_decoder.u_crc.column"], "bit": 19, "phase": "phase"}],
    },
    "divider_overflow": {
        "where": "rtl/scd_divider.sv:50, u_sequencer.u_divider.overflow inverted at the register output",
        "cell": ("driver", "u_sequencer.u_divider.overflow"),
        "mode": "inv", "port": "Q", "bit": 0, "scope": "sequencer",
        "invariant": {"scope": "sequencer", "monitor": "divider_overflow_monitor",
                      "connect": {"start": "u_sequencer.u_divider.start", "state": "u_sequencer.state_q",
                                  "divide": "u_sequencer.divide_q"}},
        "relations": [
            {"kind": "xor", "registers": ["u_sequencer.u_divider.overflow"], "bit": 0, "phase": "phase"},
            # a limit step without a division leaves e2_q and the table entry it reaches unread
            {"kind": "when", "registers": ["u_sequencer.e2_q"] + [f"u_sequencer.param_e2[{c}]" for c in range(27)],
             "condition": {"u_sequencer.e2_q": "u_sequencer.params_valid_q",
                           **{f"u_sequencer.param_e2[{c}]": f"u_sequencer.param_valid[{c}]" for c in range(27)}}},
        ],
    },
    "prefrozen_index": {
        "where": "rtl/scd_code_construction.sv:180, lane 7 index bit 3 stuck at 0 in the compare with scan_size",
        "cell": ("compare", "rtl/scd_code_construction.sv:180.", "u_code_construction.g_allowed[7].u_prefrozen.index"),
        "mode": "const0", "port": "A", "bit": 3, "scope": "code_construction",
        "invariant": {"scope": "top", "signal": "u_code_construction.scan_size", "bits": (3, 0), "value": 0},
    },
    "bank_wen": {
        "where": "rtl/scd_sram_tp.sv:13, bank 1 write enable stuck at 1 at the macro pin",
        "cell": ("name", "u_list_decoder.g_bank[1].u_bank.u_mem"),
        "mode": "const1", "port": "wen_in", "bit": 0,
        "models": ["u_list_decoder.g_bank[1].u_bank.u_mem"],
        "scope": "list_decoder",
        # the pin's net has no other reader, so step 2 sets the driver's output instead
        "step_cell": ("output", "u_list_decoder.g_bank[1].u_bank.wen"), "step_port": "Y",
        "invariant": {"scope": "top", "monitor": "bank_wen_monitor", "step_parameters": {"ALL_ROWS": 1},
                      "connect": BANK_WEN_CONNECT,
                      "free": ["u_list_decoder.leaf_frozen", "u_list_decoder.cc_ready", "u_sequencer.divide_done",
                               "u_sequencer.divide_q", "u_sequencer.param_valid", "u_sequencer.param_format",
                               "u_sequencer.param_e2"]},
        "relations": BANK_WEN_RELATIONS,
    },
    "leaf_low_limit": {
        "where": "rtl/scd_code_construction.sv:583, leaf_start inverted as the load condition of leaf_low_limit",
        "cell": ("compare", "rtl/scd_code_construction.sv:583.", "u_code_construction.leaf_low_limit", "$mux"),
        "mode": "inv", "port": "S", "bit": 0, "scope": "code_construction",
        "invariant": {"scope": "top", "monitor": "leaf_low_limit_monitor",
                      "connect": {"leaf_start": "u_code_construction.leaf_start",
                                  "leaf_next": "u_code_construction.leaf_next",
                                  "streamed_low_limit": "u_code_construction.g_head[0].u_prefrozen.low_limit",
                                  "leaf_low_limit": "u_code_construction.leaf_low_limit",
                                  "decoder_state": "u_list_decoder.state", "decoder_buf": "u_list_decoder.buf_q",
                                  "decoder_next_buf": "u_list_decoder.next_buf",
                                  "decoder_n_log": "u_list_decoder.n_log",
                                  "streamed_n_log": "u_list_decoder.cc_n_log", "release_buf": "u_list_decoder.release_q",
                                  "execute_valid": "u_list_decoder.x_valid", "execute_top": "u_list_decoder.x_top",
                                  "execute_g": "u_list_decoder.x_g", "execute_kind": "u_list_decoder.x_kind",
                                  "execute_top_last": "u_list_decoder.x_top_last",
                                  "schedule_running": "u_list_decoder.u_schedule.running",
                                  "schedule_done": "u_list_decoder.u_schedule.done",
                                  "schedule_size_log": "u_list_decoder.u_schedule.size_log",
                                  "schedule_stage": "u_list_decoder.u_schedule.stage",
                                  "schedule_chunk": "u_list_decoder.u_schedule.chunk",
                                  "schedule_top": "u_list_decoder.u_schedule.top", "schedule_g": "u_list_decoder.u_schedule.g_step",
                                  "schedule_select": "u_list_decoder.u_schedule.select_pending",
                                  "schedule_final": "u_list_decoder.u_schedule.final_select",
                                  "schedule_leaf": "u_list_decoder.u_schedule.leaf",
                                  "record_push": "u_sequencer.record_push",
                                  "write_ptr": "u_sequencer.write_ptr_q", "read_ptr": "u_sequencer.read_ptr_q",
                                  "buffer_full": "u_rate_recovery.cb_full", "fill_buf": "u_rate_recovery.order",
                                  "fill_state": "u_rate_recovery.state", "request": "u_rate_recovery.cw_req",
                                  "accept": "u_code_construction.accept",
                                  "limit_go": "u_code_construction.limit_go", "limit_buf": "u_code_construction.limit_buf",
                                  "record_count": "u_sequencer.record_count_q", "post_state": "u_sequencer.state_q",
                                  "result_valid": "u_list_decoder.res_valid", "result_ready": "u_sequencer.res_ready",
                                  "request_sampled": "u_sequencer.u_descriptor.sample_q",
                                  "request_lengths": "u_sequencer.u_descriptor.lengths_q",
                                  "request_compared": "u_sequencer.u_descriptor.compare_q",
                                  "request_acked": "u_sequencer.u_descriptor.cw_ack",
                                  "descriptor": "u_code_construction.cw_desc",
                                  "buffer_n_log_0": "u_code_construction.buf_n_log[0]",
                                  "buffer_n_log_1": "u_code_construction.buf_n_log[1]"},
                      "mapped": True,
                      "free": ["u_list_decoder.leaf_frozen", "u_list_decoder.cc_ready", "u_sequencer.divide_done",
                               "u_sequencer.divide_q", "u_sequencer.param_valid", "u_sequencer.param_format",
                               "u_sequencer.param_e2"]},
        "relations": [{"kind": "copy", "registers": ["u_code_construction.leaf_low_limit"], "value": "shadow"}],
    },
    "select_load": {
        "where": "rtl/scd_survivor_select.sv:83, select_load stuck at 1 as the load condition of select_q",
        "cell": ("compare", "rtl/scd_survivor_select.sv:83.", "u_list_decoder.u_survivor_select.select_q", "$mux"),
        "mode": "const1", "port": "S", "bit": 0, "scope": "list_decoder",
        "invariant": {"scope": "list_decoder", "monitor": "select_load_monitor",
                      "connect": {"select_load": "u_list_decoder.x_select", "after_select": "u_list_decoder.x_after_select"}},
        # outside the cycle after a select the mutant's select_q is unread
        "relations": [{"kind": "when", "registers": ["u_list_decoder.u_survivor_select.select_q[*]"],
                       "condition": {"u_list_decoder.u_survivor_select.select_q[*]": {"monitor": "fresh"}}}],
    },
    # observable mutants, kept to show that a difference is found
    "crc_column_stuck": {
        "where": "rtl/scd_crc.sv:77, u_list_decoder.u_crc.column[19] stuck at 0 at the register output",
        "cell": ("driver", "u_list_decoder.u_crc.column"),
        "mode": "const0", "port": "Q", "bit": 19, "scope": "list_decoder",
        "invariant": {"scope": "list_decoder", "monitor": "crc_column_monitor",
                      "connect": {"leaf_load": "u_list_decoder.u_crc.leaf_load", "update": "u_list_decoder.u_crc.update"}},
        "relations": [{"kind": "xor", "registers": ["u_list_decoder.u_crc.column"], "bit": 19, "phase": "phase"}],
        "expect": "disproved",
    },
    "crc_column_first_cycle": {
        "where": "rtl/scd_crc.sv:77, u_list_decoder.u_crc.column[19] inverted, claimed read on the first cycle after its load",
        "cell": ("driver", "u_list_decoder.u_crc.column"),
        "mode": "inv", "port": "Q", "bit": 19, "scope": "list_decoder",
        "invariant": {"scope": "list_decoder", "monitor": "crc_column_first_cycle_monitor",
                      "connect": {"leaf_load": "u_list_decoder.u_crc.leaf_load", "update": "u_list_decoder.u_crc.update"}},
        "relations": [{"kind": "xor", "registers": ["u_list_decoder.u_crc.column"], "bit": 19, "phase": "phase"}],
        "expect": "disproved",
    },
    "divider_overflow_any_limit": {
        "where": "rtl/scd_divider.sv:50, overflow inverted, claimed read an odd number of cycles after its load in every POST_LIMIT",
        "cell": ("driver", "u_sequencer.u_divider.overflow"),
        "mode": "inv", "port": "Q", "bit": 0, "scope": "sequencer",
        "invariant": {"scope": "sequencer", "monitor": "divider_overflow_any_limit_monitor",
                      "connect": {"start": "u_sequencer.u_divider.start", "state": "u_sequencer.state_q",
                                  "divide": "u_sequencer.divide_q"}},
        "relations": [{"kind": "xor", "registers": ["u_sequencer.u_divider.overflow"], "bit": 0, "phase": "phase"}],
        "expect": "disproved",
    },
    "divider_overflow_equal": {
        "where": "rtl/scd_divider.sv:50, overflow inverted, with e2_q and param_e2 claimed equal in both copies",
        "cell": ("driver", "u_sequencer.u_divider.overflow"),
        "mode": "inv", "port": "Q", "bit": 0, "scope": "sequencer",
        "invariant": {"scope": "sequencer", "monitor": "divider_overflow_monitor",
                      "connect": {"start": "u_sequencer.u_divider.start", "state": "u_sequencer.state_q",
                                  "divide": "u_sequencer.divide_q"}},
        "relations": [{"kind": "xor", "registers": ["u_sequencer.u_divider.overflow"], "bit": 0, "phase": "phase"}],
        "expect": "disproved",
    },
    "leaf_low_limit_always": {
        "where": "rtl/scd_code_construction.sv:583, leaf_start inverted as the load condition of leaf_low_limit, claimed equal to the streamed limit in every cycle",
        "cell": ("compare", "rtl/scd_code_construction.sv:583.", "u_code_construction.leaf_low_limit", "$mux"),
        "mode": "inv", "port": "S", "bit": 0, "scope": "code_construction",
        "invariant": {"scope": "code_construction", "monitor": "leaf_low_limit_always_monitor",
                      "connect": {"leaf_start": "u_code_construction.leaf_start",
                                  "leaf_next": "u_code_construction.leaf_next",
                                  "streamed_low_limit": "u_code_construction.g_head[0].u_prefrozen.low_limit",
                                  "leaf_low_limit": "u_code_construction.leaf_low_limit"}},
        "relations": [{"kind": "copy", "registers": ["u_code_construction.leaf_low_limit"], "value": "shadow"}],
        "expect": "disproved",
    },
    "leaf_low_limit_unread": {
        "where": "rtl/scd_code_construction.sv:583, leaf_start inverted as the load condition of leaf_low_limit, with no invariant",
        "cell": ("compare", "rtl/scd_code_construction.sv:583.", "u_code_construction.leaf_low_limit", "$mux"),
        "mode": "inv", "port": "S", "bit": 0, "scope": "code_construction",
        "invariant": {"scope": "code_construction", "monitor": "leaf_low_limit_unread_monitor",
                      "connect": {"leaf_start": "u_code_construction.leaf_start",
                                  "leaf_next": "u_code_construction.leaf_next",
                                  "streamed_low_limit": "u_code_construction.g_head[0].u_prefrozen.low_limit",
                                  "leaf_low_limit": "u_code_construction.leaf_low_limit"}},
        "relations": [{"kind": "copy", "registers": ["u_code_construction.leaf_low_limit"], "value": "shadow"}],
        "expect": "disproved",
    },
    "prefrozen_index_bit6": {
        "where": "rtl/scd_code_construction.sv:180, lane 7 index bit 6 stuck at 0 in the compare with scan_size",
        "cell": ("compare", "rtl/scd_code_construction.sv:180.", "u_code_construction.g_allowed[7].u_prefrozen.index"),
        "mode": "const0", "port": "A", "bit": 6, "scope": "code_construction",
        "invariant": {"scope": "top", "signal": "u_code_construction.scan_size", "bits": (6, 0), "value": 0},
        "expect": "disproved",
    },
    "prefrozen_index_bit6_step": {
        "where": "rtl/scd_code_construction.sv:180, lane 7 index bit 6 stuck at 0 in the compare with scan_size",
        "cell": ("compare", "rtl/scd_code_construction.sv:180.", "u_code_construction.g_allowed[7].u_prefrozen.index"),
        "mode": "const0", "port": "A", "bit": 6, "scope": "code_construction",
        "invariant": {"scope": "top", "signal": "u_code_construction.scan_size", "bits": (5, 0), "value": 0},
        "expect": "disproved",
    },
    "report_fifo_count": {
        "where": "rtl/scd_report_fifo.sv:81, 'count_q != 0' inverted as the load condition of rpt_data",
        "cell": ("compare", "rtl/scd_report_fifo.sv:81.", None, "$reduce_bool"),
        "mode": "inv", "port": "Y", "bit": 0, "scope": "sequencer",
        "expect": "disproved",
    },
}


# the leaf_low_limit claim with size lemmas that are false, kept to show that step 1 fails
MUTANTS["leaf_low_limit_narrow"] = {
    **MUTANTS["leaf_low_limit"],
    "where": "rtl/scd_code_construction.sv:583, leaf_start inverted as the load condition of leaf_low_limit, "
             "with the false lemma that every code size is 6 to 10",
    "invariant": {**MUTANTS["leaf_low_limit"]["invariant"], "parameters": {"MIN_N_LOG": 6}},
    "expect": "disproved",
}

# the select_load claim with a false invariant, and an observable mutant under the true one
MUTANTS["select_load_same_cycle"] = {
    **MUTANTS["select_load"],
    "where": "rtl/scd_survivor_select.sv:83, select_load stuck at 1, with select_q claimed read in the cycle of the select",
    "invariant": {**MUTANTS["select_load"]["invariant"], "monitor": "select_load_same_cycle_monitor"},
    "expect": "disproved",
}
MUTANTS["select_load_stuck_low"] = {
    **MUTANTS["select_load"],
    "where": "rtl/scd_survivor_select.sv:83, select_load stuck at 0 as the load condition of select_q",
    "mode": "const0",
    "expect": "disproved",
}

# the bank_wen claim with bank 1's rows and read data claimed equal, kept to show that step 2 fails
MUTANTS["bank_wen_rows_equal"] = {
    **MUTANTS["bank_wen"],
    "where": "rtl/scd_sram_tp.sv:13, bank 1 write enable stuck at 1 at the macro pin, with bank 1 claimed equal",
    "relations": BANK_WEN_RELATIONS[1:],
    "expect": "disproved",
}

def fail(message):
    # an error is never a verdict, so it exits 2 like an undecided proof
    print(f"proof error: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def yosys(script, log, cwd):
    status = run(["yosys", "-q", "-l", str(log), str(script)], str(log) + ".out", cwd)
    if status != 0:
        fail(f"yosys failed on {script}, see {log}")


def load_design(path):
    # The variant's files and defines. A define reaches the RTL read as -D NAME=VALUE, as in the
    # mutant draw, and SCD_LIST_SIZE also sets the list size of a unit scope and of the monitors.
    design = json.loads(path.read_text())
    defines = design.get("defines") or {}
    words = [f"{name}={value}" for name, value in defines.items()] if isinstance(defines, dict) else list(defines)
    list_size = 7
    for word in words:
        name, _, value = word.partition("=")
        if name == "SCD_LIST_SIZE":
            if not value.isdigit():
                fail(f"SCD_LIST_SIZE in {path} is not a number")
            list_size = int(value)
    return {"files": design["files"], "defines": words, "list_size": list_size}


def read_script(work, scope):
    values = {"LIST_SIZE": DESIGN["list_size"]}
    params = [f"{name}={values[name]}" for name in scope["params"]]
    defines = "".join(f"-D{word} " for word in DESIGN["defines"])
    lines = [
        f"read_verilog -sv -lib {ROOT}/sim/fakeram7_128x64.sv {ROOT}/sim/fakeregfile_128x64.sv",
        f"read_slang --top {scope['module']} " + "".join(f"-G {p} " for p in params) + "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing"
        f" --ignore-assertions --unroll-limit 100000 -I{ROOT}/rtl {defines}" + " ".join(str(ROOT / f) for f in DESIGN["files"]),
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
    elif kind == "output":
        chosen = [c for c in all_cells if c["connect"].get("Y") == "\\" + spec[1]]
    else:
        # An ECO's patched copy of the RTL sits below the build folder, so a path may lead up to rtl/.
        chosen = [c for c in all_cells if c["src"] and any(
            part.startswith(spec[1]) or "/" + spec[1] in part for part in c["src"].split("|"))]
        if spec[2]:
            names = aliases(rtlil, spec[2])
            chosen = [c for c in chosen if c["connect"].get("A") in names]
        if len(spec) > 3:
            chosen = [c for c in chosen if c["type"] == spec[3]]
    if len(chosen) != 1:
        fail(f"{spec} matches {len(chosen)} cells, not one")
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
                        fail(f"a {block[0].strip()} runs on reg_clk")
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
        fail("reg_clk still reaches a cell")
    return "\n".join(out) + "\n", moved


ABC_VERDICTS = [
    (re.compile(r"Property proved"), "proved"),
    (re.compile(r"Networks are equivalent"), "proved"),
    (re.compile(r"was asserted in frame (\d+)"), "disproved"),
    (re.compile(r"Networks are NOT EQUIVALENT"), "disproved"),
    (re.compile(r"^UNSATISFIABLE", re.M), "proved"),
    (re.compile(r"^SATISFIABLE", re.M), "disproved"),
]


def abc_verdict(log, status):
    for pattern, word in ABC_VERDICTS:
        match = pattern.search(log)
        if match:
            return (word if status == 0 else "undecided"), (match.group(1) if match.groups() else None)
    return "undecided", None


def add_output(rtlil, module, name, cell_text):
    # add one output driven by cell_text inside module, after its last port
    port_ids = [int(m) for m in re.findall(r"^  wire (?:width \d+ )?(?:input|output) (\d+) ", rtlil, re.M)]
    head = f"module \\{module}\n"
    if head not in rtlil:
        fail(f"no module {module}")
    start = rtlil.index(head)
    end = rtlil.index("\nend\n", start)
    added = f"\n  wire output {max(port_ids) + 1} \\{name}\n{cell_text}"
    return rtlil[:end] + added + rtlil[end:]


def compare_cell(name, signal, bits, value, output):
    msb, lsb = bits
    width = msb - lsb + 1
    return (f"  cell $ne ${name}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A \\{signal} [{msb}:{lsb}]\n    connect \\B {width}'{value:0{width}b}\n"
            f"    connect \\Y \\{output}\n  end\n")


MONITORS = ROOT / "tests" / "proofs" / "monitors.sv"

# the variant under proof, set from --design
DESIGN = {}


def monitor_header(name):
    # the parameter list and the port list of one monitor module
    text = MONITORS.read_text()
    match = re.search(rf"^module {name} (?:#\((.*?)\) )?\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no monitor {name} in {MONITORS}")
    return match.group(1) or "", match.group(2)


def monitor_parameters(invariant):
    # The claim's own parameters, and the list size for a monitor that declares LIST_SIZE.
    declared, _ = monitor_header(invariant["monitor"])
    parameters = dict(invariant.get("parameters", {}))
    if re.search(r"\bparameter\s+int\s+LIST_SIZE\b", declared):
        parameters["LIST_SIZE"] = DESIGN["list_size"]
    return parameters


def monitor_ports(name, direction, parameters):
    # ports of one monitor module in one direction and their widths, from its header
    _, ports_text = monitor_header(name)
    ports = {}
    for port in re.finditer(rf"{direction}\s+logic\s*(?:\[([^:\]]+):0\])?\s*(\w+)", ports_text):
        msb = port.group(1) or "0"
        if not re.fullmatch(r"[\w\s+*()-]+", msb):
            fail(f"monitor {name}: cannot size port {port.group(2)} from [{msb}:0]")
        try:
            ports[port.group(2)] = eval(msb, {"__builtins__": {}}, dict(parameters)) + 1
        except NameError as error:
            fail(f"monitor {name}: port {port.group(2)} needs a parameter that the claim does not set ({error})")
    return ports


def insert_monitor(rtlil, module, invariant, scope, outside_free=False):
    # The monitor becomes a cell of the scope's module, reading design wires by name. Its outputs
    # are module outputs named proof.PORT, so they survive clean-up and reach the miter. With
    # outside_free, a port whose net lies outside the scope reads a new free input instead. The
    # step then holds for every value there, the real one included.
    head = f"module \\{module}\n"
    if head not in rtlil:
        fail(f"no module {module}")
    start = rtlil.index(head)
    end = rtlil.index("\nend\n", start)
    body = rtlil[start:end]
    next_id = max(int(m) for m in re.findall(r"^  wire (?:width \d+ )?(?:input|output) (\d+) ", body, re.M)) + 1
    lines = []
    connects = [f"    connect \\clk \\{scope['clock']}"]
    parameters = monitor_parameters(invariant)
    widths = monitor_ports(invariant["monitor"], "input", parameters)
    for port, signal in invariant["connect"].items():
        if signal is None:
            lines.append(f"  wire width {widths[port]} input {next_id} \\proof_in.{port}")
            connects.append(f"    connect \\{port} \\proof_in.{port}")
            next_id += 1
            continue
        inside = signal.startswith(scope["prefix"])
        signal = signal[len(scope["prefix"]):] if inside else signal
        if not re.search(rf"^  wire (?:width \d+ )?(?:(?:input|output) \d+ )?\\{re.escape(signal)}$", body, re.M):
            if not (outside_free and scope["prefix"] and not inside):
                fail(f"no wire {signal} for monitor port {port}")
            signal = f"proof_in.{port}"
            lines.append(f"  wire width {widths[port]} input {next_id} \\{signal}")
            next_id += 1
        connects.append(f"    connect \\{port} \\{signal}")
    for port, width in monitor_ports(invariant["monitor"], "output", parameters).items():
        lines.append(f"  wire width {width} output {next_id} \\proof.{port}")
        connects.append(f"    connect \\{port} \\proof.{port}")
        next_id += 1
    lines.append(f"  cell \\{invariant['monitor']} \\proof_monitor")
    lines += [f"    parameter \\{name} {value}" for name, value in parameters.items()]
    lines += connects
    lines.append("  end")
    return rtlil[:end] + "\n" + "\n".join(lines) + rtlil[end:]


def read_with_monitor(work, invariant, scope, outside_free=False):
    # the scope as read.ys leaves it, with the monitor inside, as one flat module
    source = work / "read.il"
    if invariant.get("mapped"):
        # Map the memories first, so that the monitor can name their words (buf_n_log[0]).
        (work / "map.ys").write_text(f"read_rtlil {source}\nmemory_map\nwrite_rtlil {work}/mapped.il\n")
        yosys(work / "map.ys", work / "map.log", ROOT)
        source = work / "mapped.il"
    text = insert_monitor(source.read_text(), scope["module"], invariant, scope, outside_free)
    (work / "monitored.il").write_text(text)
    return [
        f"read_verilog -sv {MONITORS}",
        "proc",
        f"read_rtlil {work}/monitored.il",
        f"hierarchy -top {scope['module']}",
        # a monitor with parameters is derived here, after the first proc
        "proc",
        "flatten",
    ]


def prove_invariant(work, invariant, budget):
    # One copy of the design in the invariant's scope, every input free, every register starting
    # at zero. The only output is asserted when the invariant fails, and PDR proves it never is.
    scope = SCOPES[invariant["scope"]]
    work.mkdir(parents=True, exist_ok=True)
    (work / "read.ys").write_text(read_script(work, scope))
    yosys(work / "read.ys", work / "read.log", ROOT)
    if "monitor" in invariant:
        head = read_with_monitor(work, invariant, scope)
    else:
        head = [f"read_rtlil {work}/read.il"]
        signal = invariant["signal"][len(scope["prefix"]):]
        if f"\\{signal}\n" not in (work / "read.il").read_text():
            fail(f"no wire {signal}")
    # A cut net is driven by a free input in every cycle, which only widens the behaviour proved.
    free = [name[len(scope["prefix"]):] if name.startswith(scope["prefix"]) else name for name in invariant.get("free", [])]
    cuts = []
    for name in free:
        pattern = name.replace("[", "?").replace("]", "?")
        cuts += [f"select -assert-count 1 w:{pattern}", f"cutpoint w:{pattern}"]
    prepare = head + ["flatten"] + cuts + [
        f"expose -evert t:{MACROS[0]} t:{MACROS[1]}",
        "memory_map",
        "opt_clean",
        "setundef -undriven -zero",
        "setundef -zero",
        f"hierarchy -top {scope['module']}",
        f"write_rtlil {work}/cut.il",
    ]
    (work / "prepare.ys").write_text("\n".join(prepare) + "\n")
    yosys(work / "prepare.ys", work / "prepare.log", ROOT)

    text, _ = retime_register_clock((work / "cut.il").read_text())
    if "monitor" in invariant:
        cell = ("  cell $logic_not $invariant_check\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
                "    parameter \\Y_WIDTH 1\n    connect \\A \\proof.holds\n    connect \\Y \\invariant_bad\n  end\n")
    else:
        cell = compare_cell("invariant_check", signal, invariant["bits"], invariant["value"], "invariant_bad")
    (work / "design.il").write_text(add_output(text, scope["module"], "invariant_bad", cell))
    model = [
        f"read_rtlil {work}/design.il",
        f"hierarchy -top {scope['module']}",
        "delete -output o:* w:invariant_bad %d",
        "select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr t:$sr",
        "techmap",
        "opt_clean",
        "setundef -zero",
        "dffunmap",
        "aigmap",
        "setundef -init -zero",
        "select -assert-count 1 o:*",
        "stat",
        f"write_aiger -zinit -map {work}/design.map {work}/design.aig",
    ]
    (work / "model.ys").write_text("\n".join(model) + "\n")
    yosys(work / "model.ys", work / "model.log", ROOT)

    engine = invariant.get("engine", "pdr -T {budget}").format(budget=budget)
    abc = f"read_aiger {work}/design.aig; strash; print_stats; &get -n; &scl; &put; print_stats; {engine}; write_cex -n {work}/cex.txt"
    (work / "abc.cmd").write_text(abc + "\n")
    try:
        status = run(["yosys-abc", "-c", abc], work / "abc.log", ROOT, timeout=budget + 120)
    except subprocess.TimeoutExpired:
        status = "timeout"
    return abc_verdict((work / "abc.log").read_text(), status)


def const(width, value=0):
    return f"{width}'{value:0{width}b}"


def binary_cell(kind, name, a, b, y, width, y_width=None):
    return [f"  cell ${kind} $relation${name}", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
            f"    parameter \\Y_WIDTH {y_width or width}", f"    connect \\A {a}", f"    connect \\B {b}",
            f"    connect \\Y {y}", "  end"]


def mux_cell(name, a, b, select, y, width):
    return [f"  cell $mux $relation${name}", f"    parameter \\WIDTH {width}", f"    connect \\A {a}",
            f"    connect \\B {b}", f"    connect \\S {select}", f"    connect \\Y {y}", "  end"]


def cut_registers(rtlil, module, side, relations=(), signal=None):
    # Every $dff becomes a free present-state input and a next-state output, named after the
    # cell, so both copies get the same ports. A relation changes how the gate copy's register
    # meets the shared state, and both copies get the same extra ports for it.
    #   xor:  gate register = shared state XOR the monitor's phase at one bit
    #   when: gate register = shared state where a condition register is set, free elsewhere,
    #         and the next state is compared only where the condition's next state is set
    #   copy: gate register = a monitor output, and its next state must equal that output's next
    # Returns the text and the input that holds signal.
    port_ids = [int(m) for m in re.findall(r"^  wire (?:width \d+ )?(?:input|output) (\d+) ", rtlil, re.M)]
    next_id = max(port_ids) + 1
    registers = {}
    for match in re.finditer(r"^  cell \$dff (\S+)\n(.*?)^  end$", rtlil, re.M | re.S):
        text = match.group(2)
        registers[match.group(1)] = {
            "width": int(re.search(r"parameter \\WIDTH (\d+)", text).group(1)),
            "data": re.search(r"connect \\D (.+)", text).group(1),
            "state": re.search(r"connect \\Q (.+)", text).group(1),
        }
    # a relation names a register by its driver, or else by the wire or slice that it drives
    by_state = {register["state"]: cell for cell, register in registers.items()}

    def find(register, kind):
        cell = "$driver$" + register
        if cell not in registers:
            cell = by_state.get("\\" + register)
        if cell is None:
            fail(f"no register {register} for a {kind} relation")
        return cell

    # NAME[*] stands for every element register NAME[i] of an array, whose count follows the list size
    def expand(register, kind):
        if not register.endswith("[*]"):
            return [find(register, kind)]
        pattern = re.compile(r"\$driver\$" + re.escape(register[:-3]) + r"\[\d+\]$")
        found = [cell for cell in registers if pattern.match(cell)]
        if not found:
            fail(f"no register {register} for a {kind} relation")
        return found

    by_register = {}
    named = {}
    for relation in relations:
        for register in relation["registers"]:
            for cell in expand(register, relation["kind"]):
                by_register[cell] = relation
                named[cell] = register
    out = []
    wires = []
    connects = []
    holder = None
    inside = False
    block = None
    for line in rtlil.splitlines():
        if line.startswith("module "):
            inside = line == f"module \\{module}"
        if inside and block is None and line.strip().startswith("cell $dff "):
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if line.strip() != "end":
                continue
            cell = block[0].split()[2]
            block = None
            name = cell.lstrip("\\$")
            register = registers[cell]
            width, data, state = register["width"], register["data"], register["state"]
            present, following = f"\\present.{name}", f"\\next.{name}"
            wires.append(f"  wire width {width} input {next_id} {present}")
            wires.append(f"  wire width {width} output {next_id + 1} {following}")
            next_id += 2
            if state == f"\\{signal}":
                holder = f"present.{name}"
            relation = by_register.get(cell)
            kind = relation["kind"] if relation else None
            if kind == "xor" and side == "gate":
                bit = relation["bit"]
                def mask(phase):
                    parts = ([const(width - 1 - bit)] if bit < width - 1 else []) + [phase] + ([const(bit)] if bit else [])
                    return "{ " + " ".join(parts) + " }" if len(parts) > 1 else parts[0]
                connects += binary_cell("xor", f"present.{name}", present, mask(f"\\proof.{relation['phase']}"), state, width)
                connects += binary_cell("xor", f"next.{name}", data, mask(f"\\proof.{relation['phase']}_next"), following, width)
            elif kind == "when":
                free = f"\\free.{name}"
                wires.append(f"  wire width {width} input {next_id} {free}")
                next_id += 1
                # the condition is a one-bit register, one bit of a register, or a monitor output
                spec = relation["condition"][named[cell]]
                if isinstance(spec, dict):
                    condition_present = f"\\proof.{spec['monitor']}"
                    condition_next = f"\\proof.{spec['monitor']}_next"
                else:
                    spec_name, spec_bit = (spec, None) if isinstance(spec, str) else spec
                    condition_cell = find(spec_name, kind)
                    condition = registers[condition_cell]
                    condition_present = "\\present." + condition_cell.lstrip("\\$")
                    condition_next = condition["data"]
                    if spec_bit is None and condition["width"] != 1:
                        fail(f"the condition of {cell} is not one bit")
                    if spec_bit is not None:
                        condition_wire = f"\\condition.{name}"
                        wires.append(f"  wire width {condition['width']} {condition_wire}")
                        connects.append(f"  connect {condition_wire} {condition_next}")
                        condition_present = f"{condition_present} [{spec_bit}]"
                        condition_next = f"{condition_wire} [{spec_bit}]"
                if side == "gate":
                    connects += mux_cell(f"present.{name}", free, present, condition_present, state, width)
                else:
                    connects.append(f"  connect {state} {present}")
                connects += mux_cell(f"next.{name}", const(width), data, condition_next, following, width)
            elif kind == "masked":
                # A 64-bit row is free where the monitor marks its part dirty (bits 27:0, 55:28,
                # 59:56 and 63:60), and its next state is compared only where the part is clean.
                if width != 64:
                    fail(f"{cell} is not a 64-bit row")
                output, first = relation["mask"][named[cell]]
                def expand(port):
                    bits = [f"\\proof.{port} [{first + part}]" for part in range(4)]
                    return "{ " + " ".join([bits[3]] * 4 + [bits[2]] * 4 + [bits[1]] * 28 + [bits[0]] * 28) + " }"
                free = f"\\free.{name}"
                wires.append(f"  wire width {width} input {next_id} {free}")
                next_id += 1
                for suffix in ["mask", "clean", "clean_next", "kept", "taken"]:
                    wires.append(f"  wire width {width} \\{suffix}.{name}")
                connects.append(f"  connect \\mask.{name} {expand(output)}")
                connects += [f"  cell $not $relation$clean.{name}", "    parameter \\A_SIGNED 0",
                             f"    parameter \\A_WIDTH {width}", f"    parameter \\Y_WIDTH {width}",
                             f"    connect \\A \\mask.{name}", f"    connect \\Y \\clean.{name}", "  end"]
                connects += [f"  cell $not $relation$clean_next.{name}", "    parameter \\A_SIGNED 0",
                             f"    parameter \\A_WIDTH {width}", f"    parameter \\Y_WIDTH {width}",
                             f"    connect \\A {expand(output + '_next')}", f"    connect \\Y \\clean_next.{name}", "  end"]
                if side == "gate":
                    connects += binary_cell("and", f"kept.{name}", present, f"\\clean.{name}", f"\\kept.{name}", width)
                    connects += binary_cell("and", f"taken.{name}", free, f"\\mask.{name}", f"\\taken.{name}", width)
                    connects += binary_cell("or", f"present.{name}", f"\\kept.{name}", f"\\taken.{name}", state, width)
                else:
                    connects.append(f"  connect {state} {present}")
                    connects.append(f"  connect \\kept.{name} {const(width)}")
                    connects.append(f"  connect \\taken.{name} {const(width)}")
                connects += binary_cell("and", f"next.{name}", data, f"\\clean_next.{name}", following, width)
            elif kind == "copy":
                related = f"\\related.{name}"
                wires.append(f"  wire output {next_id} {related}")
                next_id += 1
                connects.append(f"  connect {following} {const(width)}")
                if side == "gate":
                    connects.append(f"  connect {state} \\proof.{relation['value']}")
                    connects += binary_cell("eq", f"related.{name}", data, f"\\proof.{relation['value']}_next", related, width, 1)
                else:
                    connects.append(f"  connect {state} {present}")
                    connects.append(f"  connect {related} 1'1")
            else:
                connects.append(f"  connect {state} {present}")
                connects.append(f"  connect {following} {data}")
            continue
        if inside and line == "end":
            out += connects
            inside = False
        out.append(line)
        if inside and line.startswith("module "):
            out.append("PORTS")
    out[out.index("PORTS"):out.index("PORTS") + 1] = wires
    if re.search(r"^\s*cell \$(dff|dffe|sdff|adff|ff)\b", "\n".join(out), re.M):
        fail("registers left uncut")
    if signal is not None and holder is None:
        fail(f"no register drives {signal}")
    return "\n".join(out) + "\n", holder


def model_script(work, scope, models):
    # the register file model under a name of its own, for the banks that the proof simulates
    if not models:
        return []
    model = (ROOT / "sim" / "fakeregfile_128x64.sv").read_text().replace("module fakeregfile_128x64", f"module {MODEL}")
    (work / f"{MODEL}.sv").write_text(model)
    lines = [f"read_verilog -sv {work}/{MODEL}.sv", f"proc {MODEL}"]
    for name in models:
        pattern = name[len(scope["prefix"]):].replace("[", "?").replace("]", "?")
        lines.append(f"select -assert-count 1 {scope['module']}/{pattern}")
        lines.append(f"chtype -set {MODEL} {scope['module']}/{pattern}")
    return lines


def prove_step(work, mutant, invariant, budget):
    # Original and mutant unit with every register cut into a free present state and a compared
    # next state, so this is one combinational check. The miter output counts only where the
    # present state meets the invariant.
    scope = SCOPES[mutant["scope"]]
    work.mkdir(parents=True, exist_ok=True)
    (work / "read.ys").write_text(read_script(work, scope))
    yosys(work / "read.ys", work / "read.log", ROOT)
    # A mutated macro pin that the step simulates is mutated at the net's only driver instead,
    # so that both copies are mapped alike before the mutation.
    cell = locate((work / "read.il").read_text(), mutant.get("step_cell", mutant["cell"]), scope["prefix"])
    monitored = "monitor" in invariant
    if monitored:
        invariant = {**invariant, "parameters": {**invariant.get("parameters", {}), **invariant.get("step_parameters", {})}}
        head = read_with_monitor(work, invariant, scope, outside_free=True)
        signal = None
    else:
        head = [f"read_rtlil {work}/read.il"]
        signal = invariant["signal"][len(scope["prefix"]):]
    relations = []
    for relation in mutant.get("relations", []):
        relation = dict(relation)
        strip = lambda name: name[len(scope["prefix"]):] if name.startswith(scope["prefix"]) else name
        relation["registers"] = [strip(name) for name in relation["registers"]]
        if "condition" in relation:
            relation["condition"] = {strip(key): value if isinstance(value, dict) else
                                     strip(value) if isinstance(value, str) else [strip(value[0]), value[1]]
                                     for key, value in relation["condition"].items()}
        if "mask" in relation:
            relation["mask"] = {strip(key): value for key, value in relation["mask"].items()}
        relations.append(relation)
    head += model_script(work, scope, mutant.get("models", []))
    prepare = [
        "flatten",
        f"expose -evert t:{MACROS[0]} t:{MACROS[1]}",
        "memory_map",
        "dffunmap",
        "opt_clean",
        "setundef -undriven -zero",
        "setundef -zero",
        f"hierarchy -top {scope['module']}",
        "select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr t:$sr t:$dffe t:$sdff t:$mem t:$mem_v2",
    ]
    # the cut registers are named after their cells, so both copies are mapped before the mutation
    script = head + prepare + ["design -save base"]
    step_port = mutant.get("step_port", mutant["port"])
    script += [f"mutate -mode {mutant['mode']} -module {scope['module']} -cell {cell} -port \\{step_port} -portbit {mutant['bit']}"]
    script += ["opt_clean", "setundef -undriven -zero", f"rename {scope['module']} gate", f"write_rtlil {work}/gate_cut.il"]
    script += ["design -load base", f"rename {scope['module']} gold", f"write_rtlil {work}/gold_cut.il"]
    (work / "mutate.ys").write_text("\n".join(script) + "\n")
    yosys(work / "mutate.ys", work / "mutate.log", ROOT)

    holders = set()
    for side in ["gold", "gate"]:
        text, holder = cut_registers((work / f"{side}_cut.il").read_text(), side, side, relations, signal)
        (work / f"{side}.il").write_text(text)
        holders.add(holder)
    if len(holders) != 1:
        fail(f"{signal} is held by different registers in the two copies")
    holder = holders.pop()
    miter = [
        f"read_rtlil {work}/gold.il",
        f"read_rtlil {work}/gate.il",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        f"write_rtlil {work}/miter.il",
    ]
    (work / "miter.ys").write_text("\n".join(miter) + "\n")
    yosys(work / "miter.ys", work / "miter.log", ROOT)

    # miter inputs take the prefix in_, the original's outputs gold_
    text = (work / "miter.il").read_text()
    if monitored:
        met = "gold_proof.holds"
        if not re.search(rf"^  wire output \d+ \\{re.escape(met)}$", text, re.M):
            fail(f"the miter has no {met}")
        cells = "  wire \\invariant_met\n  connect \\invariant_met \\gold_proof.holds\n"
        checked = f"miter/o:{met}"
    else:
        signal = "in_" + holder
        cells = "  wire \\invariant_broken\n  wire \\invariant_met\n"
        cells += compare_cell("invariant_broken", signal, invariant["bits"], invariant["value"], "invariant_broken")
        cells += ("  cell $logic_not $invariant_met\n    parameter \\A_SIGNED 0\n"
                  "    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n    connect \\A \\invariant_broken\n"
                  "    connect \\Y \\invariant_met\n  end\n")
        checked = f"miter/i:{signal.replace('[', '?').replace(']', '?')}"
    # The monitor's outputs are left out of the compare, since in the mutant they read the
    # mutant's registers. Its registers are cut like the unit's, so their next states still count.
    compared = [(int(width or 1), name) for width, name in
                re.findall(r"^  wire (?:width (\d+) )?output \d+ \\gold_(\S+)$", text, re.M)
                if not name.startswith("proof.")]
    cells += "  wire width %d \\compared_differ\n  wire \\differs\n" % len(compared)
    for index, (width, name) in enumerate(compared):
        cells += "\n".join(binary_cell("ne", f"compare.{name}", f"\\gold_{name}", f"\\gate_{name}",
                                        f"\\compared_differ [{index}]", width, 1)) + "\n"
    cells += (f"  cell $reduce_or $differs\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {len(compared)}\n"
              "    parameter \\Y_WIDTH 1\n    connect \\A \\compared_differ\n    connect \\Y \\differs\n  end\n")
    cells += ("  cell $logic_and $counted\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
              "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
              "    connect \\A \\differs\n    connect \\B \\invariant_met\n    connect \\Y \\difference\n  end\n")
    (work / "assumed.il").write_text(add_output(text, "miter", "difference", cells))
    model = [
        f"read_rtlil {work}/assumed.il",
        "hierarchy -top miter",
        f"select -assert-count 1 {checked}",
        "delete -output o:* w:difference %d",
        "techmap",
        "opt_clean",
        "setundef -zero",
        "aigmap",
        "select -assert-count 1 o:*",
        "select -assert-none t:$ff t:$dff t:$_DFF_P_",
        "stat",
        f"write_aiger -map {work}/miter.map {work}/miter.aig",
    ]
    (work / "assumed.ys").write_text("\n".join(model) + "\n")
    yosys(work / "assumed.ys", work / "assumed.log", ROOT)

    abc = f"read_aiger {work}/miter.aig; strash; print_stats; iprove; write_cex -n {work}/cex.txt"
    (work / "abc.cmd").write_text(abc + "\n")
    try:
        status = run(["yosys-abc", "-c", abc], work / "abc.log", ROOT, timeout=budget + 120)
    except subprocess.TimeoutExpired:
        status = "timeout"
    return abc_verdict((work / "abc.log").read_text(), status)


def main_split(args, mutant, work):
    started = time.time()
    invariant = mutant["invariant"]
    steps = {}
    if args.only in (None, "invariant"):
        verdict, frame = prove_invariant(work / "invariant", invariant, args.budget)
        steps["invariant"] = {"verdict": verdict, "frame": frame, "wall_s": round(time.time() - started, 1)}
        print(f"{args.name}: invariant {verdict} in {time.time() - started:.0f} s")
    middle = time.time()
    if args.only in (None, "step"):
        verdict, _ = prove_step(work / "step", mutant, invariant, args.budget)
        steps["step"] = {"verdict": verdict, "wall_s": round(time.time() - middle, 1)}
        print(f"{args.name}: step under the invariant {verdict} in {time.time() - middle:.0f} s")
    elapsed = time.time() - started

    verdicts = [step["verdict"] for step in steps.values()]
    if len(verdicts) == 2 and all(word == "proved" for word in verdicts):
        verdict = "proved"
    elif "disproved" in verdicts:
        verdict = "refuted"
    else:
        verdict = "undecided"
    result = {"name": args.name, "design": args.design, "list_size": DESIGN["list_size"],
              "scope": SCOPES[mutant["scope"]]["module"], "mutant": mutant["where"],
              "invariant": invariant, "steps": steps, "verdict": verdict, "wall_s": round(elapsed, 1)}
    (work / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    print(f"{args.name}: {verdict} in {elapsed:.0f} s ({mutant['where']})")
    expected = mutant.get("expect", "proved")
    if verdict == "proved":
        return 0 if expected == "proved" else 1
    if verdict == "refuted":
        return 1
    return 2


def main():
    parser = argparse.ArgumentParser(description="prove one RTL mutant equal to the RTL")
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--design", default="design.json", help="the variant's design description")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--budget", type=int, default=1800, help="wall-time budget of the engine, seconds")
    parser.add_argument("--engine", default="pdr", choices=["pdr", "dprove", "bmc"],
                        help="bmc only bounds the claim, so it never passes")
    parser.add_argument("--whole", action="store_true", help="compare whole copies, also where a split proof is set")
    parser.add_argument("--only", choices=["invariant", "step"], help="run one step of a split proof, which never passes")
    parser.add_argument("--scope", choices=sorted(SCOPES), help="scope of a whole-copy miter, in place of the claim's")
    args = parser.parse_args()

    path = Path(args.design)
    path = path if path.is_absolute() else ROOT / path
    if not path.is_file():
        fail(f"no design description {args.design}")
    DESIGN.update(load_design(path))
    mutant = MUTANTS[args.name]
    work = Path(args.out).resolve() / args.name
    work.mkdir(parents=True, exist_ok=True)
    if "invariant" in mutant and not args.whole:
        return main_split(args, mutant, work)
    scope = SCOPES[args.scope or mutant.get("scope", "top")]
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
    # The bounded check runs on the miter as built, so its depth counts cycles from the zero start.
    if args.engine == "pdr":
        engine = f"pdr -T {args.budget}"
    elif args.engine == "dprove":
        engine = f"dprove -r -m -j -T {args.budget}"
    else:
        engine = f"bmc3 -T {args.budget}"
    reduce = "" if args.engine == "bmc" else "&get -n; &scl; &lcorr; &scorr; &put; print_stats; "
    abc = f"read_aiger {work}/miter.aig; strash; print_stats; {reduce}{engine}; write_cex -n {work}/cex.txt"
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
    depth = None
    if args.engine == "bmc" and verdict != "disproved":
        verdict = "bounded"
        frames = re.findall(r"No output asserted in (\d+) frames", log)
        depth = int(frames[-1]) if frames else None

    result = {"name": args.name, "design": args.design, "list_size": DESIGN["list_size"],
              "scope": scope["module"], "mutant": mutant["where"], "cell": cell, "verdict": verdict, "frame": frame,
              "engine": engine, "bounded_frames": depth, "build_s": round(built, 1), "wall_s": round(elapsed, 1), "exit": status}
    (work / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    bound = f", no difference in {depth} frames from the zero start" if verdict == "bounded" else ""
    print(f"{args.name}: {verdict}{bound} in {elapsed:.0f} s ({mutant['where']})")
    expected = mutant.get("expect", "proved")
    if verdict == "proved":
        return 0 if expected == "proved" else 1
    if verdict == "disproved":
        return 1
    return 2


if __name__ == "__main__":
    sys.exit(main())
