#!/usr/bin/env python3
"""Bit-exact reference model of the Lienz-SCD decoder and its transmitter chain."""

import sys
from dataclasses import dataclass, field, replace

import numpy as np

import tables

# Coding parameters per stage
# TS 38.212 clauses 8.3.3 and 8.4.3 both point to clause 7.3.3, so the second
# stage uses the DCI polar code (n_max = 9, I_IL = 1) as the first does. Only
# rate matching differs (I_BIL = 1 in clause 8.4.4). POOL_CODING.sci2_nmax10
# lifts the second stage to n_max = 10 so that N = 1,024 can be used.


@dataclass(frozen=True)
class StageCoding:
    n_max: int
    input_interleaver: bool
    channel_interleaver: bool


STAGE_CODING = {
    0: StageCoding(n_max=9, input_interleaver=True, channel_interleaver=False),
    1: StageCoding(n_max=9, input_interleaver=True, channel_interleaver=True),
}
WIDE_N_MAX = 10

FIRST_STAGE = 0
SECOND_STAGE = 1

CRC_LENGTH = 24
CRC24C_POLY = 0xB2B117
LLR_MAX = 63
CHANNEL_MAX = 127
METRIC_MAX = 4095
N_MIN_LOG = 5

MODE_REPEAT = 0
MODE_PUNCTURE = 1
MODE_SHORTEN = 2

SCI2_FORMAT_A = 0
SCI2_FORMAT_B = 1
SCI2_PAYLOAD = {SCI2_FORMAT_A: 35, SCI2_FORMAT_B: 48}
A1_MAX = 64
E2_MAX = 8191
CANDIDATES = 27

# Cycle budget terms that are not counted from the schedule
RATE_RECOVERY_TAIL = {FIRST_STAGE: 20, SECOND_STAGE: 60}
OTHER_OVERHEAD = 30
LATENCY_LIMIT = {512: 1900, 1024: 3900}


# CRC attachment, TS 38.212 clauses 5.1 and 7.3.2

def crc24c(bits):
    register = 0
    for bit in list(bits) + [0] * CRC_LENGTH:
        top = (register >> (CRC_LENGTH - 1)) & 1
        register = ((register << 1) & 0xFFFFFF) | bit
        if top:
            register ^= CRC24C_POLY
    return [(register >> (CRC_LENGTH - 1 - i)) & 1 for i in range(CRC_LENGTH)]


def attach_crc(payload):
    return list(payload) + crc24c([1] * CRC_LENGTH + list(payload))


def crc_passes(c_bits):
    return crc24c([1] * CRC_LENGTH + list(c_bits)) == [0] * CRC_LENGTH


# Code construction, TS 38.212 clauses 5.3.1 and 5.4.1

def ceil_log2(value):
    return (value - 1).bit_length()


def mother_code_log(k, e, n_max):
    e_log = ceil_log2(e)
    if e_log > 0 and 8 * e <= 9 * (1 << (e_log - 1)) and 16 * k < 9 * e:
        n1 = e_log - 1
    else:
        n1 = e_log
    n2 = ceil_log2(8 * k)
    return max(min(n1, n2, n_max), N_MIN_LOG)


def selection_mode(k, e, size):
    if e >= size:
        return MODE_REPEAT
    if 16 * k <= 7 * e:
        return MODE_PUNCTURE
    return MODE_SHORTEN


def subblock_pattern(size):
    group = size // 32
    return [tables.SUBBLOCK_INTERLEAVER[(32 * i) // size] * group + i % group for i in range(size)]


def input_interleaver(k):
    offset = len(tables.INPUT_INTERLEAVER) - k
    return [p - offset for p in tables.INPUT_INTERLEAVER if p >= offset]


def info_positions(n, k, e):
    size = 1 << n
    pattern = subblock_pattern(size)
    prefrozen = set()
    if e < size:
        if selection_mode(k, e, size) == MODE_PUNCTURE:
            prefrozen.update(pattern[: size - e])
            if 4 * e >= 3 * size:
                count = -(-(3 * size - 2 * e) // 4)
            else:
                count = -(-(9 * size - 4 * e) // 16)
            prefrozen.update(range(count))
        else:
            prefrozen.update(pattern[e:])
    usable = [q for q in tables.RELIABILITY if q < size and q not in prefrozen]
    return sorted(usable[len(usable) - k:])


@dataclass
class CodeSetup:
    coding: StageCoding
    a: int
    k: int
    e: int
    n: int
    mode: int
    info: list
    c_order: list

    @property
    def size(self):
        return 1 << self.n


def code_setup(stage, a, e, coding=None):
    coding = coding or STAGE_CODING[stage]
    k = a + CRC_LENGTH
    n = mother_code_log(k, e, coding.n_max)
    if coding.input_interleaver:
        c_order = input_interleaver(k)
    else:
        c_order = list(range(k))
    return CodeSetup(coding, a, k, e, n, selection_mode(k, e, 1 << n), info_positions(n, k, e), c_order)


def channel_interleaver(e):
    side = 0
    while side * (side + 1) // 2 < e:
        side += 1
    grid = {}
    index = 0
    for row in range(side):
        for column in range(side - row):
            if index < e:
                grid[(row, column)] = index
            index += 1
    order = []
    for column in range(side):
        for row in range(side - column):
            if (row, column) in grid:
                order.append(grid[(row, column)])
    return order


# Transmitter chain

def polar_transform(u):
    x = np.array(u, dtype=np.uint8)
    half = 1
    while half < len(x):
        for start in range(0, len(x), 2 * half):
            x[start:start + half] ^= x[start + half:start + 2 * half]
        half *= 2
    return x


def selected_index(setup, position):
    size = setup.size
    if setup.mode == MODE_REPEAT:
        return position % size
    if setup.mode == MODE_PUNCTURE:
        return position + size - setup.e
    return position


def encode(payload, stage, e, coding=None):
    setup = code_setup(stage, len(payload), e, coding)
    c_bits = attach_crc(payload)
    u = np.zeros(setup.size, dtype=np.uint8)
    for k, position in enumerate(setup.info):
        u[position] = c_bits[setup.c_order[k]]
    d = polar_transform(u)
    pattern = subblock_pattern(setup.size)
    e_bits = [int(d[pattern[selected_index(setup, i)]]) for i in range(e)]
    if setup.coding.channel_interleaver:
        return [e_bits[i] for i in channel_interleaver(e)]
    return e_bits


# Rate recovery

def sat(value, limit):
    return max(-limit, min(limit, value))


def rate_recover(llrs, setup):
    """Channel values for the decoder from the LLRs received, in stream order.

    LLRs past the end of a codeword cut short are simply absent from llrs.
    Repetitions are summed in arrival order with saturation after each add,
    as the buffer's read-modify-write does.
    """
    size = setup.size
    pattern = subblock_pattern(size)
    channel = [0] * size
    if setup.mode == MODE_SHORTEN:
        for index in range(setup.e, size):
            channel[pattern[index]] = CHANNEL_MAX
    if setup.coding.channel_interleaver:
        stream_to_e = channel_interleaver(setup.e)
    else:
        stream_to_e = range(setup.e)
    for position, llr in zip(stream_to_e, llrs):
        target = pattern[selected_index(setup, position)]
        channel[target] = sat(channel[target] + llr, CHANNEL_MAX)
    return channel


# Decoder arithmetic

def f_node(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    negative = (a < 0) ^ (b < 0)
    return np.clip(np.where(negative, -magnitude, magnitude), -LLR_MAX, LLR_MAX)


def g_node(a, b, u):
    return np.clip(np.where(u.astype(bool), b - a, b + a), -LLR_MAX, LLR_MAX)


def select_survivors(candidates, list_size):
    """Rank-order selection of candidates given as (valid, metric) pairs.

    Returns the candidate index that each slot receives, in slot order, for the
    valid candidates only. Ties go to the lower candidate index.
    """
    ranks = []
    for i, (valid_i, metric_i) in enumerate(candidates):
        rank = 0
        for j, (valid_j, metric_j) in enumerate(candidates):
            if j == i or not valid_j:
                continue
            if not valid_i or metric_j < metric_i or (metric_j == metric_i and j < i):
                rank += 1
        ranks.append(rank)
    valid_count = sum(1 for valid, _ in candidates if valid)
    slots = [None] * min(valid_count, list_size)
    for i, rank in enumerate(ranks):
        if rank < len(slots):
            slots[rank] = i
    return slots


@dataclass
class DecodeResult:
    crc_ok: bool
    metric: int
    payload: list
    slot: int
    c_bits: list = field(repr=False)
    metrics: list = field(repr=False)
    leaf_llrs: list = field(repr=False)


def leaf_step(leaf, node_log):
    """Stages to compute for a leaf, top first, each with True for a g step."""
    if leaf == 0:
        top = node_log - 1
    else:
        top = (leaf & -leaf).bit_length() - 1
    return [(stage, bool((leaf >> stage) & 1)) for stage in range(top, -1, -1)]


def final_choice(active, metrics, c_bits, setup):
    best = None
    for slot in range(len(active)):
        if not active[slot]:
            continue
        c_ordered = [0] * setup.k
        for k, bit in enumerate(c_bits[slot]):
            c_ordered[setup.c_order[k]] = bit
        passes = crc_passes(c_ordered)
        key = (not passes, metrics[slot], slot)
        if best is None or key < best[0]:
            best = (key, passes, slot, c_ordered)
    _, passes, slot, c_ordered = best
    payload = c_ordered[: setup.a] if passes else [0] * setup.a
    return passes, slot, payload


class PlainListDecoder:
    """SCL decoder that copies whole paths at every survivor selection."""

    def __init__(self, setup, list_size):
        self.setup = setup
        self.list_size = list_size

    def decode(self, channel):
        setup = self.setup
        n = setup.n
        info = set(setup.info)
        channel = np.array(channel, dtype=np.int32)
        paths = [None] * self.list_size
        paths[0] = {"llr": {}, "u": [], "metric": 0, "c": []}
        leaf_llrs = []

        for leaf in range(setup.size):
            leaf_values = []
            for path in paths:
                if path is None:
                    leaf_values.append(None)
                    continue
                for stage, right in leaf_step(leaf, n):
                    parent = channel if stage == n - 1 else path["llr"][stage + 1]
                    half = 1 << stage
                    a = parent[:half]
                    b = parent[half:2 * half]
                    if right:
                        base = (leaf >> (stage + 1)) << (stage + 1)
                        partial = polar_transform(path["u"][base:base + half])
                        path["llr"][stage] = g_node(a, b, partial)
                    else:
                        path["llr"][stage] = f_node(a, b)
                leaf_values.append(int(path["llr"][0][0]))
            leaf_llrs.append(leaf_values)

            if leaf not in info:
                for path, llr in zip(paths, leaf_values):
                    if path is None:
                        continue
                    if llr < 0:
                        path["metric"] = min(path["metric"] + abs(llr), METRIC_MAX)
                    path["u"].append(0)
                continue

            candidates = []
            for path, llr in zip(paths, leaf_values):
                for bit in (0, 1):
                    if path is None:
                        candidates.append((False, 0))
                        continue
                    hard = 1 if llr < 0 else 0
                    penalty = abs(llr) if bit != hard else 0
                    candidates.append((True, min(path["metric"] + penalty, METRIC_MAX)))
            chosen = select_survivors(candidates, self.list_size)
            survivors = []
            for candidate in chosen:
                source = paths[candidate // 2]
                bit = candidate % 2
                survivors.append({
                    "llr": {s: v.copy() for s, v in source["llr"].items()},
                    "u": source["u"] + [bit],
                    "metric": candidates[candidate][1],
                    "c": source["c"] + [bit],
                })
            paths = survivors + [None] * (self.list_size - len(survivors))

        active = [p is not None for p in paths]
        metrics = [p["metric"] if p else 0 for p in paths]
        c_bits = [p["c"] if p else [] for p in paths]
        passes, slot, payload = final_choice(active, metrics, c_bits, setup)
        return DecodeResult(passes, metrics[slot], payload, slot, c_bits[slot], metrics, leaf_llrs)


class LazyListDecoder:
    """SCL decoder with lazy copy through per-stage pointers, as in the block.

    Every slot owns one bank for stages 3 to n-1 and one partial-sum slot per
    stage 0 to n-2. A slot writes only its own bank and partial-sum slots and
    then points to itself. A clone copies the parent's pointer rows, its stage
    0 to 2 LLR flops, metric, last decided bit and decided c bits, but never
    the partial-sum slots, which are reached only through ps_ptr.
    """

    FLOP_STAGES = 3

    def __init__(self, setup, list_size):
        self.setup = setup
        self.list_size = list_size

    def decode(self, channel):
        setup = self.setup
        n = setup.n
        slots = self.list_size
        info = set(setup.info)
        channel = np.array(channel, dtype=np.int32)

        bank = [dict() for _ in range(slots)]
        partial_store = [dict() for _ in range(slots)]
        llr_ptr = [[slot] * n for slot in range(slots)]
        ps_ptr = [[slot] * n for slot in range(slots)]
        flops = [dict() for _ in range(slots)]
        last_bit = [0] * slots
        metric = [0] * slots
        c_bits = [[] for _ in range(slots)]
        active = [False] * slots
        active[0] = True
        leaf_llrs = []

        def read_llr(slot, stage):
            if stage == n:
                return channel
            if stage < self.FLOP_STAGES:
                return flops[slot][stage]
            return bank[llr_ptr[slot][stage]][stage]

        def write_llr(slot, stage, values):
            if stage < self.FLOP_STAGES:
                flops[slot][stage] = values
            else:
                bank[slot][stage] = values
                llr_ptr[slot][stage] = slot

        def spine_partial_sum(slot, stage):
            # Left sibling of a g step at this stage, built from the stored
            # left siblings along the right spine and the last decided bit.
            current = np.array([last_bit[slot]], dtype=np.uint8)
            for lower in range(stage):
                stored = partial_store[ps_ptr[slot][lower]][lower]
                current = np.concatenate([stored ^ current, current])
            partial_store[slot][stage] = current
            ps_ptr[slot][stage] = slot
            return current

        for leaf in range(setup.size):
            leaf_values = [None] * slots
            for stage, right in leaf_step(leaf, n):
                for slot in range(slots):
                    if not active[slot]:
                        continue
                    parent = read_llr(slot, stage + 1)
                    half = 1 << stage
                    a = parent[:half]
                    b = parent[half:2 * half]
                    if right:
                        values = g_node(a, b, spine_partial_sum(slot, stage))
                    else:
                        values = f_node(a, b)
                    write_llr(slot, stage, values)
            for slot in range(slots):
                if active[slot]:
                    leaf_values[slot] = int(flops[slot][0][0])
            leaf_llrs.append(leaf_values)

            if leaf not in info:
                for slot in range(slots):
                    if not active[slot]:
                        continue
                    if leaf_values[slot] < 0:
                        metric[slot] = min(metric[slot] + abs(leaf_values[slot]), METRIC_MAX)
                    last_bit[slot] = 0
                continue

            candidates = []
            for slot in range(slots):
                for bit in (0, 1):
                    if not active[slot]:
                        candidates.append((False, 0))
                        continue
                    llr = leaf_values[slot]
                    hard = 1 if llr < 0 else 0
                    penalty = abs(llr) if bit != hard else 0
                    candidates.append((True, min(metric[slot] + penalty, METRIC_MAX)))
            chosen = select_survivors(candidates, slots)

            # All slots load on the same edge, so read the old state first
            old_llr_ptr = [row[:] for row in llr_ptr]
            old_ps_ptr = [row[:] for row in ps_ptr]
            old_flops = [dict(f) for f in flops]
            old_c = [bits[:] for bits in c_bits]
            for slot in range(slots):
                if slot < len(chosen):
                    source = chosen[slot] // 2
                    bit = chosen[slot] % 2
                    llr_ptr[slot] = old_llr_ptr[source][:]
                    ps_ptr[slot] = old_ps_ptr[source][:]
                    flops[slot] = dict(old_flops[source])
                    metric[slot] = candidates[chosen[slot]][1]
                    last_bit[slot] = bit
                    c_bits[slot] = old_c[source] + [bit]
                    active[slot] = True
                else:
                    active[slot] = False

        passes, slot, payload = final_choice(active, metric, c_bits, setup)
        metrics = [metric[s] if active[s] else 0 for s in range(slots)]
        return DecodeResult(passes, metric[slot], payload, slot, c_bits[slot], metrics, leaf_llrs)


def scl_decode(channel, setup, list_size=8):
    return LazyListDecoder(setup, list_size).decode(channel)


def scl_decode_plain(channel, setup, list_size=8):
    return PlainListDecoder(setup, list_size).decode(channel)


# Decode schedule

@dataclass
class CycleCount:
    schedule: int
    info_leaves: int
    rate_recovery_tail: int
    overhead: int

    @property
    def total(self):
        return self.schedule + self.info_leaves + self.rate_recovery_tail + self.overhead


def schedule_cycles(n, processing_elements=4):
    """Cycles of the tree walk, counted step by step.

    A step at stage s writes 2^s LLRs with four PEs a path, so it takes
    ceil(2^s / 4) cycles. The stage 0 step is the leaf cycle.
    """
    cycles = 0
    for leaf in range(1 << n):
        for stage, _ in leaf_step(leaf, n):
            cycles += max(1, (1 << stage) // processing_elements)
    return cycles


def decode_cycles(n, k, stage):
    return CycleCount(schedule_cycles(n), k, RATE_RECOVERY_TAIL[stage], OTHER_OVERHEAD)


def budget_table(k=A1_MAX + CRC_LENGTH):
    lines = [
        f"{'N':>6} {'stage':>6} {'schedule':>9} {'info':>5} {'tail':>5} {'overhead':>9} {'total':>6} {'limit':>6}",
    ]
    for n, stage in ((9, FIRST_STAGE), (9, SECOND_STAGE), (10, SECOND_STAGE)):
        size = 1 << n
        count = decode_cycles(n, k, stage)
        formula = 2 * size + (size // 4) * (n - 4)
        assert count.schedule == formula, (count.schedule, formula)
        lines.append(
            f"{size:>6} {stage + 1:>6} {count.schedule:>9} {count.info_leaves:>5} {count.rate_recovery_tail:>5}"
            f" {count.overhead:>9} {count.total:>6} {LATENCY_LIMIT[size]:>6}"
        )
    return "\n".join(lines)


# SCI formats and the sequencer

WIDTH_FIELDS = ("freq", "time", "period", "dmrs", "addmcs", "psfch", "reserved", "conflict")
WIDTH_LAYOUT = {
    "freq": (0, 4), "time": (4, 4), "period": (8, 3), "dmrs": (12, 2),
    "addmcs": (16, 2), "psfch": (20, 1), "reserved": (24, 3), "conflict": (28, 1),
}


def sci1a_length(widths):
    return 3 + sum(widths[name] for name in WIDTH_FIELDS) + 2 + 2 + 1 + 5


def sci1a_format_offset(widths):
    return 3 + widths["freq"] + widths["time"] + widths["period"] + widths["dmrs"]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def value_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def sci1a_payload(widths, fields):
    """Payload bits a_0.. of SCI format 1-A, TS 38.212 clause 8.3.1.1.

    Fields left out of the dictionary are sent as zeros.
    """
    layout = [("priority", 3)] + [(name, widths[name]) for name in ("freq", "time", "period", "dmrs")]
    layout += [("sci2_format", 2), ("beta_idx", 2), ("dmrs_ports", 1), ("mcs", 5)]
    layout += [(name, widths[name]) for name in ("addmcs", "psfch", "reserved", "conflict")]
    bits = []
    for name, width in layout:
        bits += value_bits(fields.get(name, 0), width)
    return bits


def sci1a_fields(payload, widths):
    offset = sci1a_format_offset(widths)
    return {
        "sci2_format": bits_value(payload[offset:offset + 2]),
        "beta_idx": bits_value(payload[offset + 2:offset + 4]),
        "dmrs_ports": payload[offset + 4],
        "mcs": bits_value(payload[offset + 5:offset + 10]),
    }


def second_stage_length(sci2_format, beta8, rate1024, sci2_max_re):
    """E2 from TS 38.212 clause 8.4.4 without the gamma term, or None."""
    if sci2_format not in SCI2_PAYLOAD or rate1024 == 0:
        return None
    k2 = SCI2_PAYLOAD[sci2_format] + CRC_LENGTH
    symbols = min(-(-(k2 * beta8 * 64) // rate1024), sci2_max_re)
    e2 = 2 * symbols
    if e2 > E2_MAX or e2 < k2:
        return None
    return e2


# Register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_REVISION = 0x00C
REG_CNT_DECODED = 0x010
REG_CNT_CRC_FAIL = 0x014
REG_CNT_DROPPED = 0x018
REG_CNT_LEN_ERR = 0x01C
REG_POOL_E1 = 0x020
REG_POOL_WIDTHS = 0x024
REG_POOL_BETA = 0x028
REG_POOL_SCI2_RE = 0x02C
REG_POOL_CODING = 0x030
REG_RATE = 0x080
REG_CAND = 0x100
ID_VALUE = 0x5CD00100
STATUS_RPT_HELD = 0x2

SHADOW_MASKS = {REG_POOL_E1: 0x1FFF, REG_POOL_WIDTHS: 0x1713_37FF, REG_POOL_BETA: 0xFFFF_FFFF,
                REG_POOL_SCI2_RE: 0xFFFF, REG_POOL_CODING: 0x1}
SHADOW_MASKS.update({REG_RATE + 4 * m: 0x3FF for m in range(32)})
SHADOW_MASKS.update({REG_CAND + 4 * c: 0x1F01 for c in range(CANDIDATES)})


COUNTER_MAX = 0xFFFF_FFFF
COUNTER_NAMES = {REG_CNT_DECODED: "decoded", REG_CNT_CRC_FAIL: "crc_fail",
                 REG_CNT_DROPPED: "dropped", REG_CNT_LEN_ERR: "len_err"}


def id_value(list_size, revision=0):
    """ID register of a block. Revisions 1 and 2 read the list size in bits 3:0."""
    assert revision in (0, 1, 2), revision
    if revision == 0:
        return ID_VALUE
    return (ID_VALUE & ~0xF) | list_size


def metal_revision(revision):
    """REVISION register: 1 in register map revision 2 (ECO 2), 0 before."""
    assert revision in (0, 1, 2), revision
    return 1 if revision == 2 else 0


def second_stage_coding(pool_coding):
    coding = STAGE_CODING[SECOND_STAGE]
    if pool_coding & 1:
        return replace(coding, n_max=WIDE_N_MAX)
    return coding


def widths_register(widths):
    value = 0
    for name, (shift, width) in WIDTH_LAYOUT.items():
        assert 0 <= widths[name] < (1 << width), name
        value |= widths[name] << shift
    return value


def widths_from_register(value):
    return {name: (value >> shift) & ((1 << width) - 1) for name, (shift, width) in WIDTH_LAYOUT.items()}


@dataclass
class Beat:
    stage: int
    cand: int
    llrs: list
    last: bool

    def word(self):
        data = 0
        for index, llr in enumerate(self.llrs):
            data |= (llr & 0x3F) << (6 * index)
        return (int(self.last) << 55) | (self.stage << 54) | (self.cand << 48) | data


def beats_for(stage, cand, llrs, beat_count=None):
    """Split LLRs into beats of eight, padding the last beat with zeros.

    beat_count cuts the codeword short or stretches it with zero beats.
    """
    padded = list(llrs) + [0] * (-len(llrs) % 8)
    count = len(padded) // 8 if beat_count is None else beat_count
    padded += [0] * max(0, 8 * count - len(padded))
    return [Beat(stage, cand, padded[8 * i:8 * i + 8], i == count - 1) for i in range(count)]


@dataclass
class Report:
    stage: int
    cand: int
    subchannel: int
    crc_ok: bool
    len_err: bool
    metric: int
    a: int
    n: int
    fields: dict
    params_valid: bool
    e2: int
    payload: list

    def words(self):
        header = (self.stage << 62) | (self.cand << 57) | (self.subchannel << 52)
        header |= (int(self.crc_ok) << 51) | (int(self.len_err) << 50) | (self.metric << 38)
        header |= (self.a << 31) | (self.n << 27)
        if self.stage == FIRST_STAGE and self.crc_ok:
            header |= (self.fields["sci2_format"] << 25) | (self.fields["beta_idx"] << 23)
            header |= (self.fields["dmrs_ports"] << 22) | (self.fields["mcs"] << 17)
            header |= (int(self.params_valid) << 16) | (self.e2 if self.params_valid else 0)
        body = 0
        for index, bit in enumerate(self.payload):
            body |= bit << (63 - index)
        return [header, body]


class ScdModel:
    """The block at codeword level, driven by register writes and LLR beats."""

    def __init__(self, list_size=8, revision=0):
        self.list_size = list_size
        self.revision = revision
        self.shadow = {address: 0 for address in SHADOW_MASKS}
        self.active = dict(self.shadow)
        self.enable = False
        self.counters = {"decoded": 0, "crc_fail": 0, "dropped": 0, "len_err": 0}
        self.params = [None] * CANDIDATES
        self.decodes = []
        self.rpt_held = False

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = bool(data & 1)
            if data & 2:
                self.active = dict(self.shadow)
            if data & 4:
                self.counters = dict.fromkeys(self.counters, 0)
        elif address == REG_STATUS:
            if self.revision == 2 and data & STATUS_RPT_HELD:
                self.rpt_held = False
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = data & COUNTER_MAX
        elif address in SHADOW_MASKS:
            self.shadow[address] = data & SHADOW_MASKS[address]

    def read(self, address):
        if address == REG_ID:
            return id_value(self.list_size, self.revision)
        if address == REG_CTRL:
            return int(self.enable)
        if address == REG_STATUS:
            return STATUS_RPT_HELD if self.rpt_held else 0
        if address == REG_REVISION:
            return metal_revision(self.revision)
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        return self.shadow.get(address, 0)

    # The model works at codeword level and has no report queue or cycles, so it cannot see when
    # a finished report waits for a full queue. A caller that knows of such a wait reports it here.
    def report_held(self):
        if self.revision == 2:
            self.rpt_held = True

    def count(self, name, event=True):
        if event:
            self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def _cand_entry(self, cand):
        value = self.active[REG_CAND + 4 * cand]
        return bool(value & 1), (value >> 8) & 0x1F

    def codeword_setup(self, stage, cand):
        """The code of a codeword from its first beat, or None if it is dropped."""
        if not self.enable or cand >= CANDIDATES:
            return None
        enabled, _ = self._cand_entry(cand)
        if not enabled:
            return None
        if stage == FIRST_STAGE:
            a = sci1a_length(widths_from_register(self.active[REG_POOL_WIDTHS]))
            e = self.active[REG_POOL_E1]
            if a > A1_MAX or e == 0 or e < a + CRC_LENGTH:
                return None
            return code_setup(stage, a, e)
        entry = self.params[cand]
        if entry is None:
            return None
        sci2_format, e2 = entry
        return code_setup(stage, SCI2_PAYLOAD[sci2_format], e2, second_stage_coding(self.active[REG_POOL_CODING]))

    def run(self, beats):
        """Report words for a stream of beats, in order."""
        words = []
        index = 0
        while index < len(beats):
            first = beats[index]
            end = index
            while not beats[end].last:
                end += 1
            report = self.codeword(first.stage, first.cand, beats[index:end + 1])
            if report is not None:
                words += report.words()
            index = end + 1
        return words

    def codeword(self, stage, cand, beats):
        setup = self.codeword_setup(stage, cand)
        if setup is None:
            self.count("dropped")
            return None

        expected = -(-setup.e // 8)
        len_err = len(beats) != expected
        llrs = [llr for beat in beats[:expected] for llr in beat.llrs][: setup.e]
        channel = rate_recover(llrs, setup)
        result = scl_decode(channel, setup, self.list_size)
        self.decodes.append((setup, result))

        fields = {}
        params_valid = False
        e2 = 0
        if stage == FIRST_STAGE:
            self.params[cand] = None
            if result.crc_ok:
                widths = widths_from_register(self.active[REG_POOL_WIDTHS])
                fields = sci1a_fields(result.payload, widths)
                beta8 = (self.active[REG_POOL_BETA] >> (8 * fields["beta_idx"])) & 0xFF
                rate1024 = self.active[REG_RATE + 4 * fields["mcs"]]
                derived = second_stage_length(fields["sci2_format"], beta8, rate1024,
                                              self.active[REG_POOL_SCI2_RE])
                if derived is not None:
                    params_valid = True
                    e2 = derived
                    self.params[cand] = (fields["sci2_format"], e2)

        self.count("decoded")
        self.count("crc_fail", not result.crc_ok)
        self.count("len_err", len_err)
        _, subchannel = self._cand_entry(cand)
        return Report(stage, cand, subchannel, result.crc_ok, len_err, result.metric, setup.a, setup.n,
                      fields, params_valid, e2, result.payload)


def main(argv):
    if len(argv) > 1 and argv[1] == "budget":
        print(budget_table())
        return
    print("usage: scd_model.py budget")


if __name__ == "__main__":
    main(sys.argv)
