import math
import random

import pytest

import gen_cases
import nowra_model as m


# DESCRIPTORS AND PAIRS

def test_descriptor_fields():
    descriptor = m.Descriptor(length=7, base=0x10, stride=2, mode=3, write=True, stop=True, repeat=1, next=5)
    assert descriptor.encode() == 0x0000_0501_1702_1007
    assert m.Descriptor.decode(0x0000_0501_1702_1007) == descriptor


def test_reserved_bits_are_kept_apart():
    descriptor = m.Descriptor(length=0, base=0, stride=0, mode=0, reserved=0xFFFF_0000_E000_0000)
    assert descriptor.encode() == 0xFFFF_0000_E000_0000
    assert m.Descriptor.decode(descriptor.encode()).length == 0


def test_pair_addresses_wrap_and_repeat():
    patterns = {address: [address, 0, 0, 0] for address in (0xFE, 0xFF, 0x00, 0x40)}
    table = {0: m.Descriptor(length=2, base=0xFE, stride=1, mode=0, repeat=1, next=4),
             4: m.Descriptor(length=0, base=0x40, stride=9, mode=1, stop=True)}
    pairs = m.pair_sequence(table, 0, patterns)
    assert [pair.address for pair in pairs] == [0xFE, 0xFF, 0x00, 0xFE, 0xFF, 0x00, 0x40]
    assert [pair.burst for pair in pairs] == [0, 0, 0, 1, 1, 1, 2]
    assert [pair.first for pair in pairs] == [True, False, False, True, False, False, True]
    assert [pair.last for pair in pairs] == [False, False, True, False, False, True, True]
    assert pairs[-1].b & m.MASK128 == ~0x40 & m.MASK128


def test_unwritten_pattern_is_refused():
    table = {0: m.Descriptor(length=1, base=0, stride=1, mode=0, stop=True)}
    with pytest.raises(ValueError):
        m.pair_sequence(table, 0, {0: [0, 0, 0, 0]})


def test_expansion_modes():
    word = 1 << 127 | 1
    assert m.expand(word, m.MODE_COPY, 3) == (word, word)
    assert m.expand(word, m.MODE_COMPLEMENT, 0) == (word, ~word & m.MASK128)
    assert m.expand(word, m.MODE_ALTERNATE, 0) == (word, ~word & m.MASK128)
    assert m.expand(word, m.MODE_ALTERNATE, 1) == (~word & m.MASK128, word)
    assert m.expand(word, m.MODE_ROTATE, 0) == (word, 0b11)


def test_lane_placement():
    a, b = m.expand_pair([1, 2, 3, 4], m.MODE_COPY, 0)
    assert (a >> 384) == 4 and (a & m.MASK128) == 1 and a == b


# WRITE DATA AND SIGNATURES

def test_seed_is_lane_three_b_over_a():
    pair = m.Pair(0, 0, 0, 0, 0, a=0xAA << 384 | 0x11, b=0xBB << 384 | 0x22, first=True, last=True,
                  descriptor=0, write=False, read=False)
    assert m.seed_of(pair) == 0xBB << 128 | 0xAA


def test_write_beats_invert_every_beat():
    words = lambda value: [(value >> (32 * word)) & m.MASK32 for word in range(8)]
    assert words(m.write_beat(0, 0x40)) == [0x40] * 8
    assert words(m.write_beat(0, 0x20)) == [0xFFFF_FFDF] * 8
    seed = 0x1234 << 200 | 0x55
    assert m.write_beat(seed, 0x1000) ^ m.write_beat(seed, 0x1020) == m.MASK256 ^ m.replicate_address(0x1000 ^ 0x1020)


def test_signature_step():
    assert m.signature_step(1 << 63, 0) == 0x1B
    assert m.signature_step(1, 0xF0) == 0xF2
    assert m.signature_step(0xFFFF_FFFF_FFFF_FFFF, 0) == 0xFFFF_FFFF_FFFF_FFFE ^ 0x1B


def test_burst_addresses_cycle_through_the_region():
    assert [m.burst_address(number, 0x10000, 3, 7) for number in range(5)] == \
        [0x10000, 0x10100, 0x10200, 0x10300, 0x10000]


def test_memory_traffic_counts_errors_by_address():
    traffic = m.Traffic(length=1, wbase=0x1000, rbase=0x2000, wregion=1, rregion=1)
    plain = m.memory_traffic(traffic, 0, 3, 2)
    assert sorted(plain.contents) == [0x1000, 0x1020, 0x1040, 0x1060]
    assert plain.read_errors == plain.write_errors == 0
    injected = m.memory_traffic(traffic, 0, 3, 2, inject=True)
    reads = [0x2000, 0x2020, 0x2040, 0x2060]
    assert injected.read_errors == sum(m.read_response(address) != 0 for address in reads)
    assert injected.signatures == plain.signatures


def test_dropped_and_errors_fields_hold_at_0xffff():
    assert m.dropped_value(3, 65_534) == 65_534 << 16 | 3
    assert m.dropped_value(65_535, 65_536) == 0xFFFF_FFFF
    assert m.errors_value(1_000_000, 0) == 0x0000_FFFF
    assert m.errors_value(0, 3 * 65_536 + 5) == 0xFFFF_0000
    assert m.errors_value(65_536, 1) == 0x0001_FFFF


def test_other_traffic_counters_wrap():
    assert m.counter_value(66_000) == 66_000
    assert m.counter_value((1 << 32) + 7) == 7


# DROOP, BINS AND BUCKETS

def test_droop_saturates_at_zero():
    codes = [255] * 16
    offsets = [0] * 16
    assert m.droop_of(codes, offsets) == 0
    codes[5], offsets[5] = 10, 20
    assert m.droop_of(codes, offsets) == 255
    codes[5], offsets[5] = 200, 20
    assert m.droop_of(codes, offsets) == 75


def test_mask_zero_keeps_the_old_results():
    generator = random.Random(11)
    for _ in range(500):
        codes = [generator.randrange(256) for _ in range(16)]
        offsets = [generator.choice([0, 0, 5, 40]) for _ in range(16)]
        lowest = min(max(code - offset, 0) for code, offset in zip(codes, offsets))
        monitor = [max(code - offset, 0) for code, offset in zip(codes, offsets)].index(lowest)
        assert m.droop_of(codes, offsets) == 255 - lowest
        assert m.sample_of(codes, offsets, 0) == (255 - lowest, monitor)


def test_masked_monitor_never_wins_at_any_code():
    offsets = [0] * 16
    for masked in range(16):
        for code in (0, 1, 127, 255):
            codes = [255] * 16
            codes[masked] = code
            droop, monitor = m.sample_of(codes, offsets, 1 << masked)
            assert droop == 0
            assert monitor == (1 if masked == 0 else 0)


def test_tie_keeps_the_lower_unmasked_monitor():
    codes = [255] * 16
    assert m.sample_of(codes, [0] * 16, 0x0001) == (0, 1)
    assert m.trip_of(codes, [0] * 16, 0x0001, 0) == 1
    codes[8] = codes[9] = 0x40
    assert m.sample_of(codes, [0] * 16, 0x0100) == (0xBF, 9)
    assert m.sample_of(codes, [0] * 16, 0x7FFF) == (0, 15)


def test_offset_applies_before_the_mask():
    codes = [200] * 16
    offsets = [0] * 16
    offsets[3] = 250
    assert m.sample_of(codes, offsets, 0) == (255, 3)
    assert m.sample_of(codes, offsets, 0x0008) == (55, 0)


@pytest.mark.parametrize("codes", [[255] * 16, [0] * 16, list(range(0, 256, 16))])
def test_every_monitor_masked_is_droop_zero_and_never_trips(codes):
    assert m.sample_of(codes, [0] * 16, 0xFFFF) == (0, None)
    assert all(m.trip_of(codes, [0] * 16, 0xFFFF, level) is None for level in range(256))
    histogram = m.Histogram(64, [20, 50, 80, 110, 140, 170, 200])
    histogram.add(7, m.droop_of(codes, [0] * 16, 0xFFFF))
    assert histogram.counts == {m.histogram_entry(7, 0, 8): 1}


def test_code_words_round_trip():
    codes = list(range(16))
    assert m.codes_of(m.word_of(codes)) == codes
    assert m.word_of([0xFF] + [0] * 15) == 0xFF


def test_bucket_counts_levels_reached():
    ladder = [16, 28, 40, 52, 64, 76, 88]
    assert m.bucket_of(15, ladder) == 0
    assert m.bucket_of(16, ladder) == 1
    assert m.bucket_of(255, ladder) == 7


@pytest.mark.parametrize("phase_bins", range(32, 129, 2))
def test_every_entry_fits_a_bank(phase_bins):
    buckets = m.buckets_for(phase_bins)
    words = {m.bank_location(bin_index, bucket, buckets)
             for bin_index in range(1, phase_bins) for bucket in range(buckets)}
    assert max(word for _, word in words) < 256
    assert len(words) == (phase_bins - 1) * buckets


def test_deepest_bucket_of_the_last_bin_at_64_bins():
    assert m.buckets_for(64) == 8
    assert m.histogram_entry(63, 7, 8) == 511
    assert m.bank_location(63, 7, 8) == ("odd", 255)
    assert m.bank_location(62, 0, 8) == ("even", 248)
    assert m.histogram_address(63, 7, 8) == 0x8FF8


def test_bins_restart_at_each_edge():
    bins = m.bins_of([0, 21], 90, 64)
    assert bins[20] == 20 and bins[21] == 0 and bins[84] == 63 and bins[85] is None


def test_halving_keeps_the_order():
    accumulators = m.BinAccumulators(64)
    accumulators.values[0] = 32767
    accumulators.values[5] = 3
    accumulators.step(0, 1)
    assert accumulators.values[0] == 32768 and accumulators.halve_next
    accumulators.step(None, 0)
    assert accumulators.values[0] == 16384 and accumulators.values[5] == 1 and not accumulators.halve_next


def test_sample_at_a_halving_counts_in_full():
    accumulators = m.BinAccumulators(64)
    accumulators.values[0] = 32767
    accumulators.values[9] = 101
    accumulators.step(0, 1)
    accumulators.step(9, 40)
    assert accumulators.values[0] == 16384 and accumulators.values[9] == 50 + 40


def test_deepest_prefers_the_lower_bin():
    accumulators = m.BinAccumulators(64)
    accumulators.values[40] = accumulators.values[10] = 900
    assert accumulators.deepest() == (10, 900)


# ISSUE GATE AND STEERING

def test_power_of_two_step_carries_exactly():
    assert m.carry_cycles(0, 1 << 19, 3) == [32, 64, 96]
    assert m.edge_offsets(m.step_for_spacing(21), 100) == [21 * number for number in range(100)]


def test_symmetric_votes_cancel():
    steering = m.Steering(target=5, span=5, gain=4)
    droop = [round(10 + 10 * math.cos(2 * math.pi * (bin_index - 5) / 20)) for bin_index in range(20)]
    assert droop[:11] == [10, 13, 16, 18, 20, 20, 20, 18, 16, 13, 10]
    assert steering.window(838861, droop, 20) == 838861


def test_votes_are_clamped():
    steering = m.Steering(target=5, span=2, gain=15, step_min=100, step_max=m.MASK24)
    assert steering.vote(10_000_000, 3, 255) == m.MASK24
    assert steering.vote(1000, 7, 255) == 100
    assert steering.vote(1000, 8, 255) == 1000
    assert steering.vote(1000, 5, 255) == 1000


def test_step_max_wins_when_the_limits_cross():
    steering = m.Steering(target=5, span=2, gain=0, step_min=2000, step_max=1000)
    assert steering.vote(1500, 4, 1) == 1000
    assert steering.vote(1500, 6, 1) == 1000


# CASE FILES

def test_ladder_spreads_over_the_buckets():
    assert gen_cases.load("sweep", 64)["ladder"] == [20, 50, 80, 110, 140, 170, 200]
    assert gen_cases.load("sweep", 128)["ladder"] == [20, 110, 200]
    assert len(gen_cases.load("sweep", 32)["ladder"]) == 15


@pytest.mark.parametrize("phase_bins", [32, 128])
def test_sweep_builds_at_other_sizes(phase_bins):
    text = gen_cases.build("sweep", phase_bins)
    words = [int(line, 16) for line in text.split("\n") if line and not line.startswith("//")]
    assert words[1] == phase_bins
    assert m.histogram_address(phase_bins - 1, m.buckets_for(phase_bins) - 1, m.buckets_for(phase_bins)) == 0x8FF8


def test_ring_is_unrolled_in_order():
    patterns = {address: [address, 0, 0, 0] for address in (0x10, 0x20)}
    table = {4: m.Descriptor(length=0, base=0x10, stride=0, mode=0, next=5),
             5: m.Descriptor(length=1, base=0x20, stride=0, mode=1, next=4)}
    pairs = gen_cases.ring_sequence(table, 4, patterns, 5)
    assert [pair.address for pair in pairs] == [0x10, 0x20, 0x20, 0x10, 0x20, 0x20, 0x10]
    assert [pair.first for pair in pairs] == [True, True, False, True, True, False, True]
    assert table[5].next == 4 and not table[5].stop


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_files_are_current(name):
    assert (gen_cases.CASES / f"{name}.hex").read_text() == gen_cases.build(name)
