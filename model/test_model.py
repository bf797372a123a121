#!/usr/bin/env python3
# Self-checks of the reference model, run as python3 model/test_model.py

import math
import random
import sys

import numpy as np

import latency
import scd_model as model
import tables


def check_permutation(values, size):
    assert len(values) == size, f"{len(values)} entries, expected {size}"
    assert sorted(values) == list(range(size)), f"not a permutation of 0..{size - 1}"


def check_nested_reliability(sequence):
    # Every shorter sequence is the long one restricted to indices below N,
    # so the subsequence for N must itself be a permutation of 0..N-1.
    for n in range(5, 11):
        size = 1 << n
        check_permutation([q for q in sequence if q < size], size)


def test_tables():
    check_permutation(tables.RELIABILITY, 1024)
    check_nested_reliability(tables.RELIABILITY)
    check_permutation(tables.INPUT_INTERLEAVER, 164)
    check_permutation(tables.SUBBLOCK_INTERLEAVER, 32)

    # Spot values from the standard
    assert tables.RELIABILITY[:8] == (0, 1, 2, 4, 8, 16, 32, 3)
    assert tables.RELIABILITY[-4:] == (1019, 1021, 1022, 1023)
    assert tables.INPUT_INTERLEAVER[:4] == (0, 2, 4, 7)
    assert tables.INPUT_INTERLEAVER[-1] == 163

    # The checks must reject a corrupted table
    corrupted = list(tables.RELIABILITY)
    corrupted[100] = corrupted[101]
    try:
        check_permutation(corrupted, 1024)
    except AssertionError:
        pass
    else:
        raise AssertionError("permutation check accepted a corrupted table")


# Test vectors of the py3gpp project's polar self-tests, as hex with the
# first bit in the MSB. Polar encoder input: K = 100 bits, E = N = 512, with
# the input-bit interleaver. Rate matching: N = 512 repeated to E = 863.
POLAR_ONES = (
    "46d2283ddbf1abff2e2cd6aada663c019d606a165516bc810a616b7eab7ed480"
    "92530343f08f7f7efaadfdd4f118e88049e141687e686800dee0400080000001"
)
POLAR_TEN_ZEROS = (
    "5c62cd729e1e11ef4b1c4c65e009f99187d08f5910f906916f51f1b191111110"
    "4d73dc638f0f00fe5a0d5d74f118e88096c19e4801e817807e40e0a080000001"
)
REPEAT_INPUT = (
    "c33a75cf5fb8d8c7031ece419bce0f79597c2bc3a623fc3091c39911f8869fce"
    "67f0465414f2db7695a2af6ebefd7774e9b92a7c89fc7bca9ee42d70cf39f9b6"
)
REPEAT_OUTPUT = (
    "c33a75cf5fb8031ed8c7ce419bce0f79597c67f02bc34654a62314f2fc30db76"
    "91c395a29911af6ef886befd9fce7774e9b92a7c89fc9ee47bca2d70cf39f9b6"
    "c33a75cf5fb8031ed8c7ce419bce0f79597c67f02bc34654a62314f2fc30db76"
    "91c395a29911af6ef886befc"
)


def hex_bits(text, count):
    return [int(bit) for digit in text for bit in f"{int(digit, 16):04b}"][:count]


def test_public_vectors():
    for c_bits, expected in (([1] * 100, POLAR_ONES), ([0] * 10 + [1] * 90, POLAR_TEN_ZEROS)):
        assert model.mother_code_log(100, 512, 9) == 9
        info = model.info_positions(9, 100, 512)
        order = model.input_interleaver(100)
        u = np.zeros(512, dtype=np.uint8)
        for k, position in enumerate(info):
            u[position] = c_bits[order[k]]
        assert list(model.polar_transform(u)) == hex_bits(expected, 512)

    d = hex_bits(REPEAT_INPUT, 512)
    setup = model.CodeSetup(model.STAGE_CODING[0], 0, 0, 863, 9, model.MODE_REPEAT, [], [])
    pattern = model.subblock_pattern(512)
    e_bits = [d[pattern[model.selected_index(setup, i)]] for i in range(863)]
    assert e_bits == hex_bits(REPEAT_OUTPUT, 863)


def test_crc():
    rng = random.Random(7)
    polynomial = (1 << 24) | model.CRC24C_POLY
    for length in (0, 1, 35, 64, 140):
        bits = [rng.randint(0, 1) for _ in range(length)]
        dividend = int("".join(map(str, [1] * 24 + bits)) or "0", 2) << 24
        for shift in range(dividend.bit_length() - 25, -1, -1):
            if dividend >> (shift + 24) & 1:
                dividend ^= polynomial << shift
        assert model.crc24c([1] * 24 + bits) == [(dividend >> (23 - i)) & 1 for i in range(24)]
        c_bits = model.attach_crc(bits)
        assert model.crc_passes(c_bits)
        c_bits[rng.randrange(len(c_bits))] ^= 1
        assert not model.crc_passes(c_bits)


def test_channel_interleaver():
    assert model.channel_interleaver(5) == [0, 3, 1, 4, 2]
    for e in (1, 2, 3, 59, 60, 100, 361, 1000, 4096, 8191):
        check_permutation(model.channel_interleaver(e), e)


def test_code_construction():
    # Mother code length and bit selection mode
    assert model.code_setup(0, 40, 360).n == 9
    assert model.code_setup(0, 40, 360).mode == model.MODE_PUNCTURE
    assert model.code_setup(1, 35, 120).mode == model.MODE_SHORTEN
    assert model.code_setup(1, 48, 1000).mode == model.MODE_REPEAT
    assert model.code_setup(0, 13, 37).n == 6
    for stage in (0, 1):
        for a in (13, 35, 48, 64):
            for e in range(a + 24, 2000, 37):
                setup = model.code_setup(stage, a, e)
                assert setup.k < setup.size <= 1 << model.STAGE_CODING[stage].n_max
                assert len(setup.info) == setup.k


def random_setup(rng, n):
    size = 1 << n
    k = rng.randint(1, min(size - 1, 164))
    e = rng.randint(k, 2 * size)
    coding = model.StageCoding(n_max=10, input_interleaver=rng.random() < 0.5, channel_interleaver=False)
    c_order = model.input_interleaver(k) if coding.input_interleaver else list(range(k))
    return model.CodeSetup(coding, max(0, k - 24), k, e, n, model.selection_mode(k, e, size),
                           model.info_positions(n, k, e), c_order)


def random_channel(rng, setup):
    kind = rng.randrange(3)
    if kind == 0:
        return [rng.randint(-127, 127) for _ in range(setup.size)]
    if kind == 1:
        # Small values make many equal metrics, so the tie rules are exercised
        return [rng.randint(-3, 3) for _ in range(setup.size)]
    u = np.zeros(setup.size, dtype=np.uint8)
    for position in setup.info:
        u[position] = rng.randint(0, 1)
    d = model.polar_transform(u)
    return [model.sat(int((12 if bit == 0 else -12) + rng.gauss(0, 14)), 127) for bit in d]


def test_lazy_matches_plain():
    rng = random.Random(2026)
    decodes = 0
    for n in range(5, 11):
        for list_size in range(4, 9):
            for _ in range(2 if n < 9 else 1):
                setup = random_setup(rng, n)
                channel = random_channel(rng, setup)
                lazy = model.scl_decode(channel, setup, list_size)
                plain = model.scl_decode_plain(channel, setup, list_size)
                assert lazy.leaf_llrs == plain.leaf_llrs, (n, list_size)
                assert lazy.metrics == plain.metrics, (n, list_size)
                assert lazy.c_bits == plain.c_bits, (n, list_size)
                assert (lazy.crc_ok, lazy.metric, lazy.payload, lazy.slot) == \
                       (plain.crc_ok, plain.metric, plain.payload, plain.slot), (n, list_size)
                decodes += 1
    print(f"  {decodes} decodes agree")


def quantize(value):
    return max(-32, min(31, value))


def channel_llrs(rng, bits, sigma, amplitude=8):
    return [quantize(round(amplitude * ((1 - 2 * bit) + sigma * rng.gauss(0, 1)))) for bit in bits]


def test_round_trip():
    rng = random.Random(11)
    wide = model.second_stage_coding(1)
    cases = []
    for stage in (0, 1):
        for n in range(5, model.STAGE_CODING[stage].n_max + 1):
            size = 1 << n
            a = min(64, size // 2 - 24) if size > 64 else 4
            e = size
            cases.append((stage, None, a, e, n))
    cases.append((1, wide, 48, 1024, 10))
    for stage, coding, a, e, n in cases:
        setup = model.code_setup(stage, a, e, coding)
        assert setup.n == n, (stage, a, e, setup.n)
        for list_size in (4, 8):
            payload = [rng.randint(0, 1) for _ in range(a)]
            f_bits = model.encode(payload, stage, e, coding)
            llrs = channel_llrs(rng, f_bits, 0.3)
            result = model.scl_decode(model.rate_recover(llrs, setup), setup, list_size)
            assert result.crc_ok and result.payload == payload, (stage, n, list_size)


def test_schedule():
    for n in range(5, 11):
        size = 1 << n
        assert model.schedule_cycles(n) == 2 * size + (size // 4) * (n - 4)
    assert model.schedule_cycles(9) == 1664
    assert model.schedule_cycles(10) == 3584
    assert model.decode_cycles(9, 88, 0).total <= model.LATENCY_LIMIT[512]
    assert model.decode_cycles(10, 88, 1).total <= model.LATENCY_LIMIT[1024]


def test_latency():
    # figures measured by the testbench on the committed cases
    wide = model.second_stage_coding(1)
    first = model.code_setup(0, 40, 400)
    assert latency.beat_row_passes(first, 49) == 2
    assert latency.decode_latency(first, divider=True).total == 1762
    assert latency.decode_latency(first, divider=True, backlog=True).total == 1765
    assert latency.decode_latency(model.code_setup(1, 35, 140), divider=False).total == 436
    assert latency.decode_latency(model.code_setup(1, 48, 512), divider=False, backlog=True).total == 1778
    assert latency.decode_latency(model.code_setup(1, 48, 1600, wide), divider=False, backlog=True).total == 3696
    assert latency.uses_divider(0, True, 1, 120) and not latency.uses_divider(1, True, 1, 120)
    assert not latency.uses_divider(0, True, 2, 120) and not latency.uses_divider(0, True, 0, 0)


def test_queue_rule():
    first = model.code_setup(0, 40, 400)
    timing = latency.codeword_timing(first, 0, True)
    beats = len(timing.passes)

    # beats far apart give the formula's figure
    accepts = [100 * b for b in range(beats)]
    header = latency.QueueRule().codeword(accepts, timing, [], [], lambda cycle: True)
    assert header - accepts[-1] == latency.decode_latency(first, divider=True).total

    # the beat before the last still waiting
    accepts[-1] = accepts[-2] + 1
    header = latency.QueueRule().codeword(accepts, timing, [], [], lambda cycle: True)
    assert header - accepts[-1] == latency.decode_latency(first, divider=True, backlog=True).total

    # rpt_ready low moves the header to the first edge with it high
    late = header + 50
    assert latency.QueueRule().codeword(accepts, timing, [], [], lambda cycle: cycle >= late) == late

    # a dropped codeword ahead delays the next capture by its beats
    rule = latency.QueueRule()
    assert rule.codeword([0, 1, 2], None, [], [], lambda cycle: True) is None
    assert rule.last_pop == 0 + latency.REQUEST_DELAY + latency.DESCRIPTOR_DELAY + 3


def configure(block, widths, e1, beta8, rates, sci2_max_re, enabled):
    block.write(model.REG_POOL_E1, e1)
    block.write(model.REG_POOL_WIDTHS, model.widths_register(widths))
    block.write(model.REG_POOL_BETA, sum(b << (8 * i) for i, b in enumerate(beta8)))
    block.write(model.REG_POOL_SCI2_RE, sci2_max_re)
    for mcs, rate in enumerate(rates):
        block.write(model.REG_RATE + 4 * mcs, rate)
    for cand in range(model.CANDIDATES):
        block.write(model.REG_CAND + 4 * cand, int(cand in enabled) | ((cand % 32) << 8))
    block.write(model.REG_CTRL, 0x3)


def test_sequencer():
    rng = random.Random(5)
    widths = dict(freq=8, time=5, period=2, dmrs=1, addmcs=1, psfch=1, reserved=2, conflict=0)
    block = model.ScdModel(list_size=8)
    configure(block, widths, 360, [8, 16, 24, 40], [100 + 20 * m for m in range(32)], 600, {0, 1, 2})
    a1 = model.sci1a_length(widths)
    assert a1 == 13 + 20

    fields = dict(priority=5, freq=77, sci2_format=1, beta_idx=2, dmrs_ports=1, mcs=7)
    payload = model.sci1a_payload(widths, fields)
    assert model.sci1a_fields(payload, widths) == dict(sci2_format=1, beta_idx=2, dmrs_ports=1, mcs=7)
    e2 = model.second_stage_length(1, 24, 240, 600)
    assert e2 == 2 * math.ceil(72 * 24 * 64 / 240)

    stream = model.beats_for(0, 1, channel_llrs(rng, model.encode(payload, 0, 360), 0.2))
    payload2 = [rng.randint(0, 1) for _ in range(48)]
    stream += model.beats_for(1, 1, channel_llrs(rng, model.encode(payload2, 1, e2), 0.2))
    stream += model.beats_for(1, 2, [0] * 100)
    stream += model.beats_for(0, 3, [0] * 360)
    words = block.run(stream)
    assert len(words) == 4
    first, second = block.decodes[0][1], block.decodes[1][1]
    assert first.crc_ok and first.payload == payload
    assert second.crc_ok and second.payload == payload2
    header = words[0]
    assert header >> 62 == 0 and (header >> 57) & 31 == 1 and (header >> 52) & 31 == 1
    assert (header >> 51) & 1 == 1 and (header >> 31) & 127 == a1
    assert (header >> 25) & 3 == 1 and (header >> 23) & 3 == 2 and (header >> 17) & 31 == 7
    assert (header >> 16) & 1 == 1 and header & 0x1FFF == e2
    assert words[1] >> (64 - a1) == model.bits_value(payload)
    assert words[2] >> 62 == 1 and words[3] >> 16 == model.bits_value(payload2)
    assert block.counters == dict(decoded=2, crc_fail=0, dropped=2, len_err=0)

    # a preset, then counting into saturation
    block.write(model.REG_CNT_DROPPED, 0xFFFF_FFFE)
    block.run(model.beats_for(1, 9, [0] * 64) * 2)
    assert block.read(model.REG_CNT_DROPPED) == 0xFFFF_FFFF
    assert block.read(model.REG_CNT_DECODED) == 2


def test_pool_coding():
    rng = random.Random(6)
    widths = dict(freq=8, time=5, period=2, dmrs=1, addmcs=1, psfch=1, reserved=2, conflict=0)
    block = model.ScdModel(list_size=8)
    configure(block, widths, 360, [8, 16, 24, 40], [100 + 20 * m for m in range(32)], 600, {1})
    fields = dict(priority=1, sci2_format=1, beta_idx=2, dmrs_ports=0, mcs=7)
    e2 = model.second_stage_length(1, 24, 240, 600)

    # A shadow write alone leaves the active n_max at 9
    block.write(model.REG_POOL_CODING, 0xFFFF_FFFF)
    assert block.read(model.REG_POOL_CODING) == 1
    sizes = []
    for commit in (False, True):
        if commit:
            block.write(model.REG_CTRL, 0x3)
        payload2 = [rng.randint(0, 1) for _ in range(48)]
        payload1 = model.sci1a_payload(widths, fields)
        stream = model.beats_for(0, 1, channel_llrs(rng, model.encode(payload1, 0, 360), 0.2))
        coding = model.second_stage_coding(int(commit))
        stream += model.beats_for(1, 1, channel_llrs(rng, model.encode(payload2, 1, e2, coding), 0.2))
        words = block.run(stream)
        assert block.decodes[-1][1].crc_ok and block.decodes[-1][1].payload == payload2
        assert words[0] >> 27 & 15 == 9
        sizes.append(words[2] >> 27 & 15)
    assert sizes == [9, 10]


def test_id():
    for list_size in (7, 8):
        assert model.ScdModel(list_size=list_size).read(model.REG_ID) == 0x5CD0_0100
        assert model.ScdModel(list_size=list_size, revision=0).read(model.REG_ID) == 0x5CD0_0100
    assert model.ScdModel(list_size=7, revision=1).read(model.REG_ID) == 0x5CD0_0107
    assert model.ScdModel(list_size=8, revision=1).read(model.REG_ID) == 0x5CD0_0108

    # only bits 3:0 move between revisions, and ECO 2 keeps the ID
    for list_size in range(4, 9):
        changed = model.id_value(list_size, 0) ^ model.id_value(list_size, 1)
        assert changed == list_size and changed & ~0xF == 0
        assert model.id_value(list_size, 2) == model.id_value(list_size, 1)


def test_revision():
    for revision in (0, 1):
        block = model.ScdModel(list_size=7, revision=revision)
        assert block.read(model.REG_REVISION) == 0
        block.report_held()
        assert block.read(model.REG_STATUS) == 0

    block = model.ScdModel(list_size=7, revision=2)
    assert block.read(model.REG_ID) == 0x5CD0_0107
    assert block.read(model.REG_REVISION) == 1
    block.write(model.REG_REVISION, 0xFFFF_FFFF)
    assert block.read(model.REG_REVISION) == 1
    assert block.read(model.REG_STATUS) == 0

    # sticky until written with 1, and CTRL.clear leaves it
    block.report_held()
    block.report_held()
    assert block.read(model.REG_STATUS) == 0x2
    block.write(model.REG_STATUS, 0x1)
    block.write(model.REG_STATUS, 0xFFFF_FFFD)
    block.write(model.REG_CTRL, 0x4)
    assert block.read(model.REG_STATUS) == 0x2
    block.write(model.REG_STATUS, 0x2)
    assert block.read(model.REG_STATUS) == 0


TESTS = [
    test_tables,
    test_public_vectors,
    test_crc,
    test_channel_interleaver,
    test_code_construction,
    test_schedule,
    test_latency,
    test_queue_rule,
    test_sequencer,
    test_pool_coding,
    test_id,
    test_revision,
    test_round_trip,
    test_lazy_matches_plain,
]


def main(argv):
    selected = [t for t in TESTS if len(argv) < 2 or t.__name__ in argv[1:]]
    for test in selected:
        test()
        print(f"PASS {test.__name__}")
    print(f"{len(selected)} tests passed")


if __name__ == "__main__":
    main(sys.argv)
