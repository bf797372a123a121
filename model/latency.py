#!/usr/bin/env python3
"""Decode latency of a codeword in core cycles, term by term, as the RTL schedules it."""

from dataclasses import dataclass

import scd_model as model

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
