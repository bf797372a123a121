#!/usr/bin/env python3
"""Decode latency of a codeword in core cycles, term by term, as the RTL schedules it."""

from dataclasses import dataclass

import scd_model as model
import tables

# cycles per step of the path from the last beat to the report
ROW_PASS_CYCLES = 2
TAKE_CYCLES = 1
DECODER_START_CYCLES = 2
DECODER_FINISH_CYCLES = 5
REPORT_CYCLES = 9
DIVIDER_CYCLES = 13

# A second-stage beat's positions come from the channel interleaver walk at one LLR a cycle, so
# a beat cannot start less than this many cycles after the one before it.
INDEX_WALK_CYCLES = 9

LANES = 8


def beat_positions(setup, beat):
    """Channel buffer (row, lane) of each LLR of a beat that counts, in lane order of the beat."""
    size = setup.size
    pattern = model.subblock_pattern(size)
    if setup.coding.channel_interleaver:
        stream_to_e = model.channel_interleaver(setup.e)
    else:
        stream_to_e = range(setup.e)
    positions = []
    for index in range(LANES * beat, min(LANES * beat + LANES, setup.e)):
        target = pattern[model.selected_index(setup, stream_to_e[index])]
        positions.append(((target % (size // 2)) >> 2, (target & 3) + 4 * (target >= size // 2)))
    return positions


def beat_row_passes(setup, beat):
    """Read-modify-write passes that rate recovery spends on one beat.

    Each pass takes the row of the first LLR still open and every open LLR of that row whose lane
    no earlier LLR of the row claims, so two LLRs that sum into one value need two passes.
    """
    positions = beat_positions(setup, beat)
    open_llrs = list(range(len(positions)))
    passes = 0
    while open_llrs:
        row = positions[open_llrs[0]][0]
        in_row = [i for i in open_llrs if positions[i][0] == row]
        taken = [i for i in in_row
                 if not any(j < i and positions[j][1] == positions[i][1] for j in in_row)]
        open_llrs = [i for i in open_llrs if i not in taken]
        passes += 1
    return passes


def beat_cycles(setup, beat):
    cycles = ROW_PASS_CYCLES * beat_row_passes(setup, beat)
    if setup.coding.channel_interleaver:
        cycles = max(cycles, INDEX_WALK_CYCLES)
    return cycles


def uses_divider(stage, crc_ok, sci2_format, rate1024):
    """The sequencer derives E2 only for a first stage that passes CRC with format 2-A or 2-B."""
    return stage == model.FIRST_STAGE and crc_ok and sci2_format in model.SCI2_PAYLOAD and rate1024 != 0


@dataclass
class Latency:
    tail: int
    take: int
    decoder_start: int
    schedule: int
    info_leaves: int
    decoder_finish: int
    report: int
    divider: int

    @property
    def total(self):
        return (self.tail + self.take + self.decoder_start + self.schedule + self.info_leaves
                + self.decoder_finish + self.report + self.divider)


def decode_latency(setup, divider, backlog=False):
    """Cycles from the edge that accepts the last beat to the edge that transfers the first word.

    By default rate recovery holds no earlier beat of the codeword when the last one is accepted.
    With backlog the beat before the last waits in the input buffer and starts on that edge, as in
    a back-to-back stream that rate recovery cannot keep up with. Both assume that the frozen-bit
    mask is complete and that rpt_ready stays high.
    """
    beats = -(-setup.e // LANES)
    tail = ROW_PASS_CYCLES * beat_row_passes(setup, beats - 1)
    if backlog and beats >= 2:
        tail += beat_cycles(setup, beats - 2) - 1
    return Latency(
        tail=tail,
        take=TAKE_CYCLES,
        decoder_start=DECODER_START_CYCLES,
        schedule=model.schedule_cycles(setup.n),
        info_leaves=setup.k,
        decoder_finish=DECODER_FINISH_CYCLES,
        report=REPORT_CYCLES,
        divider=DIVIDER_CYCLES if divider else 0,
    )


# Queued codewords
#
# Cycles are numbered by the core_clk edge that ends them, as the testbench counts them. A port
# event "in cycle c" transfers on edge c. The rule takes the cycle in which every beat was
# accepted, rpt_ready on every edge and the transfer cycles of the earlier reports, and gives the
# cycle in which a report's first word transfers.

REQUEST_DELAY = 2       # last pop, first beat or buffer release to the descriptor request
DESCRIPTOR_DELAY = 4    # capture to the acknowledge
INDEX_DELAY = {model.FIRST_STAGE: 2, model.SECOND_STAGE: 10}
INDEX_PERIOD = {model.FIRST_STAGE: 2, model.SECOND_STAGE: 9}
SCAN_DELAY = 2          # acknowledge to the threshold scan start
SCAN_PIPELINE = 5       # scan start to the count of its first row
MASK_DELAY = 2          # scan end to cc_ready
RELEASE_DELAY = 3       # beyond the left half and the top f and g steps
RESULT_DELAY = 6        # beyond the schedule and the information leaves
PUSH_DELAY = 7          # result accepted to the push into the report queue
HEADER_DELAY = 2        # push to the first cycle in which the header can transfer

RELIABILITY_START_ROW = {5: 0x14, 6: 0x28, 7: 0x48, 8: 0x67, 9: 0x7B, 10: 0x7F}


def triangle_size(e):
    side = 0
    while side * (side + 1) // 2 < e:
        side += 1
    return side


def prefrozen_positions(setup):
    size = setup.size
    pattern = model.subblock_pattern(size)
    if setup.e >= size:
        return set()
    if setup.mode != model.MODE_PUNCTURE:
        return set(pattern[setup.e:])
    if 4 * setup.e >= 3 * size:
        count = -(-(3 * size - 2 * setup.e) // 4)
    else:
        count = -(-(9 * size - 4 * setup.e) // 16)
    return set(pattern[: size - setup.e]) | set(range(count))


def scan_rows(setup):
    """Rows of the reliability sequence that the threshold scan passes before the row of the K-th."""
    usable = set(range(setup.size)) - prefrozen_positions(setup)
    row = RELIABILITY_START_ROW[setup.n]
    found = 0
    rows = 0
    while True:
        found += sum(q in usable for q in tables.RELIABILITY[8 * row:8 * row + 8])
        if found >= setup.k or row == 0:
            return rows
        row -= 1
        rows += 1


@dataclass
class CodewordTiming:
    """What the rule needs of one decoded codeword, all fixed by its code."""
    stage: int
    size: int
    divider: bool
    index_delay: int
    scan_rows: int
    release: int
    result: int
    passes: list

    def beat_passes(self, beat):
        return self.passes[beat] if beat < len(self.passes) else 0


def codeword_timing(setup, stage, divider):
    size = setup.size
    index_delay = INDEX_DELAY[stage] + (triangle_size(setup.e) if setup.coding.channel_interleaver else 0)
    left_info = sum(1 for position in setup.info if position < size // 2)
    release = model.schedule_cycles(setup.n - 1) + size // 4 + left_info + RELEASE_DELAY
    result = model.schedule_cycles(setup.n) + setup.k + RESULT_DELAY
    passes = [beat_row_passes(setup, beat) for beat in range(-(-setup.e // LANES))]
    return CodewordTiming(stage, size, divider, index_delay, scan_rows(setup), release, result, passes)


class QueueRule:
    """Report transfer cycles of a stream, from the port events, one codeword at a time.

    Call codeword() for every codeword in stream order, with timing None for one that is dropped.
    For a decoded one it returns the predicted header transfer cycle. The caller passes the
    observed transfer cycles of the earlier reports and rpt_ready as a function of the cycle.
    """

    def __init__(self):
        self.last_pop = None
        self.release = [None, None]
        self.order = 0
        self.pushes = []
        self.scan_end = None
        self.accepted = None

    def codeword(self, accepts, timing, headers, payloads, ready):
        start = max(x for x in (self.last_pop, accepts[0], self.release[self.order]) if x is not None)
        capture = start + REQUEST_DELAY
        if len(self.pushes) >= 2:
            capture = max(capture, self.pushes[-2] + 1)
        ack = capture + DESCRIPTOR_DELAY

        if timing is None:
            pop = ack
            for accept in accepts:
                pop = max(pop + 1, accept + 1)
            self.last_pop = pop
            return None

        # rate recovery: preset, then each beat once it is held, its positions are known and the
        # beat before it has left
        fill = ack + timing.size // 4 + 1
        index = ack + timing.index_delay
        done = None
        for beat, accept in enumerate(accepts):
            begin = max(x for x in (accept + 1, index + 1, fill, None if done is None else done + 1)
                        if x is not None)
            passes = timing.beat_passes(beat)
            done = begin + 2 * passes - 1 if passes else begin
            index = max(index + INDEX_PERIOD[timing.stage], done)
        self.last_pop = done

        # frozen-bit mask, one threshold scan at a time
        scan = ack + SCAN_DELAY
        if self.scan_end is not None:
            scan = max(scan, self.scan_end + 1)
        self.scan_end = scan + SCAN_PIPELINE + timing.scan_rows
        mask = self.scan_end + MASK_DELAY

        take = max(done + 2, mask + 1)
        if self.accepted is not None:
            take = max(take, self.accepted + 2)
        self.release[self.order] = take + timing.release
        self.order ^= 1

        # the sequencer takes the result once it is idle and the queue has room
        reports = len(self.pushes)
        accepted = take + timing.result
        if self.pushes:
            accepted = max(accepted, self.pushes[-1] + 1)
        if reports >= 2:
            accepted = max(accepted, headers[reports - 2] + 1)
        self.accepted = accepted
        push = accepted + PUSH_DELAY + (DIVIDER_CYCLES if timing.divider else 0)
        self.pushes.append(push)

        header = push + HEADER_DELAY
        if reports >= 1:
            header = max(header, payloads[reports - 1] + 1)
        while not ready(header):
            header += 1
        return header
