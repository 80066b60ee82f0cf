from model.ascolite_model import (
    Config, Single, Marker, encode_item, decode_record, run,
    estimate, randoms, regs_store, pair_record, rate_record, frame_record,
)

NS = 64
ALL_PAIRS = 0x3FF


def single(crystal, ts, energy=500):
    return encode_item(Single(crystal, energy, ts))


def marker(ts):
    return encode_item(Marker(ts))


def lanes_of(*items):
    lanes = [[], [], [], []]
    for lane, word in items:
        lanes[lane].append(word)
    return lanes


def decoded_pairs(result):
    return [decode_record(word) for word in result.pairs]


def pair_summary(result):
    return [(r["type"], r["arrival_sector"], r["arrival_crystal"], r["entry_sector"], r["entry_crystal"], r["difference"])
            for r in decoded_pairs(result)]


# merge

def test_merge_ties_take_lowest_lane():
    lanes = [[single(1, 100)], [single(2, 100)], [single(3, 100)], [single(4, 100)]]
    result = run(Config(), lanes)
    assert [lane for lane, word in result.merged] == [0, 1, 2, 3]


def test_merge_earliest_head_first():
    lanes = [[single(1, 300)], [single(2, 200)], [single(3, 100)], [single(4, 250)]]
    result = run(Config(), lanes)
    assert [lane for lane, word in result.merged] == [2, 1, 3, 0]


def test_merge_compare_is_modular_24_bit():
    late = (1 << 24) + 5
    early = (1 << 24) - 16
    lanes = [[single(1, late)], [single(2, early)], [], []]
    result = run(Config(), lanes)
    assert [lane for lane, word in result.merged] == [1, 0]


def test_merge_compare_reverses_beyond_half_range():
    lanes = [[single(1, 0)], [single(2, (1 << 23) + 1)], [], []]
    result = run(Config(), lanes)
    assert [lane for lane, word in result.merged] == [1, 0]

    lanes = [[single(1, 5)], [single(2, (1 << 24) + 10)], [], []]
    result = run(Config(), lanes)
    assert [lane for lane, word in result.merged] == [0, 1]


def test_marker_advances_time_only():
    cfg = Config(pair_mask=ALL_PAIRS, coinc_width=4095)
    lanes = lanes_of((0, single(5, 1000)), (1, marker(1010)), (2, single(6, 1020)))
    result = run(cfg, lanes)
    assert [lane for lane, word in result.merged] == [0, 1, 2]
    assert pair_summary(result) == [(0, 2, 6, 0, 5, 20)]


def test_r1_late_lane_marker_does_not_let_a_single_overtake():
    cfg = Config(delay_offset=12800, coinc_width=320)
    lanes = [
        [single(10, 1000 * NS), single(11, 2000 * NS)],
        [marker(1500 * NS), single(20, 1800 * NS)],
        [single(30, 2100 * NS)],
        [single(40, 2200 * NS)],
    ]
    result = run(cfg, lanes)
    order = [(lane, word & ((1 << 40) - 1)) for lane, word in result.merged]
    assert order == [(0, 1000 * NS), (1, 1500 * NS), (1, 1800 * NS), (0, 2000 * NS), (2, 2100 * NS), (3, 2200 * NS)]
    assert (1, 0, 11, 1, 20, 0) in pair_summary(result)


# prompt and delayed tests

def test_prompt_edges():
    cfg = Config(coinc_width=320)
    lanes = lanes_of((0, single(1, 10000)), (1, single(2, 10000 + 319)), (2, single(3, 10000 + 320)))
    assert pair_summary(run(cfg, lanes)) == [(0, 1, 2, 0, 1, 319), (0, 2, 3, 1, 2, 1)]


def test_prompt_equal_timestamps_match():
    lanes = lanes_of((0, single(1, 500)), (1, single(2, 500)))
    assert pair_summary(run(Config(), lanes)) == [(0, 1, 2, 0, 1, 0)]


def test_delayed_edges():
    cfg = Config(coinc_width=320, delay_offset=6400)
    base = 100000
    cases = {6399: [], 6400: [(1, 1, 2, 0, 1, 0)], 6719: [(1, 1, 2, 0, 1, 319)], 6720: []}
    for difference, expected in cases.items():
        lanes = lanes_of((0, single(1, base)), (1, single(2, base + difference)))
        assert pair_summary(run(cfg, lanes)) == expected, difference


def test_difference_wraps_at_40_bits():
    lanes = lanes_of((0, single(1, (1 << 40) - 100)), (1, single(2, 50)))
    assert pair_summary(run(Config(coinc_width=320), lanes)) == [(0, 1, 2, 0, 1, 150)]


def test_offset_below_width_matches_both():
    cfg = Config(coinc_width=100, delay_offset=40)
    lanes = lanes_of((0, single(1, 1000)), (1, single(2, 1050)))
    assert pair_summary(run(cfg, lanes)) == [(0, 1, 2, 0, 1, 50), (1, 1, 2, 0, 1, 10)]


def test_record_order_prompt_first_newest_first():
    cfg = Config(coinc_width=320, delay_offset=6400)
    lanes = lanes_of(
        (0, single(1, 0)),
        (2, single(2, 100)),
        (0, single(3, 6500)),
        (2, single(4, 6550)),
        (1, single(9, 6600)),
    )
    summary = pair_summary(run(cfg, lanes))
    assert summary[-4:] == [
        (0, 1, 9, 2, 4, 50),
        (0, 1, 9, 0, 3, 100),
        (1, 1, 9, 2, 2, 100),
        (1, 1, 9, 0, 1, 200),
    ]


def test_window_holds_latest_entries_only():
    cfg = Config(coinc_width=4095, pair_mask=0x002, window_depth=24)
    lane0 = [single(crystal, crystal) for crystal in range(25)]
    lanes = [lane0, [single(100, 25)], [], []]
    summary = pair_summary(run(cfg, lanes))
    assert [entry for _, _, _, _, entry, _ in summary] == list(range(24, 0, -1))


def test_default_depth_tests_sixteen_entries():
    lanes = [[single(100, 400)], [single(117, 200), single(116, 210)],
             [single(200 + i, 210 + 12 * i) for i in range(1, 16, 2)],
             [single(200 + i, 210 + 12 * i) for i in range(2, 16, 2)]]
    cfg = Config(coinc_width=4095, pair_mask=0x002)
    assert Config().window_depth == 16
    assert pair_summary(run(cfg, lanes)) == [(0, 0, 100, 1, 116, 190)]
    assert pair_summary(run(Config(coinc_width=4095, pair_mask=0x002, window_depth=17), lanes)) == [
        (0, 0, 100, 1, 116, 190),
        (0, 0, 100, 1, 117, 200),
    ]


def test_sector_pair_mask():
    lanes = lanes_of((0, single(1, 100)), (0, single(2, 110)), (1, single(3, 120)))
    assert pair_summary(run(Config(pair_mask=0x16E), lanes)) == [(0, 1, 3, 0, 2, 10), (0, 1, 3, 0, 1, 20)]
    assert pair_summary(run(Config(pair_mask=0x001), lanes)) == [(0, 0, 2, 0, 1, 10)]
    assert pair_summary(run(Config(pair_mask=0x000), lanes)) == []


def test_energy_gate_limits_inclusive():
    cfg = Config(energy_low=100, energy_high=200, coinc_width=4095, frame_len_us=1)
    lanes = lanes_of(
        (0, single(1, 1000, energy=99)),
        (0, single(2, 1001, energy=100)),
        (0, single(3, 1002, energy=200)),
        (0, single(4, 1003, energy=201)),
        (1, single(5, 1004, energy=150)),
        (1, marker(200000)),
    )
    result = run(cfg, lanes)
    assert pair_summary(result) == [(0, 1, 5, 0, 3, 2), (0, 1, 5, 0, 2, 3)]
    assert result.counts[0] == {(0, 2): (1, 0), (0, 3): (1, 0), (1, 5): (1, 0)}
    assert result.frames[0].singles == [2, 1, 0, 0]


# record layout

def test_pair_record_layout():
    word = pair_record(0, 1, 0x2AB, 2, 0x155, 0xFF, 0x123456789A)
    assert word == 0x1AAE55403FC48D15
    assert decode_record(word) == {
        "type": 0, "arrival_sector": 1, "arrival_crystal": 0x2AB, "entry_sector": 2,
        "entry_crystal": 0x155, "difference": 0xFF, "ts_high": 0x48D15,
    }


def test_rate_and_frame_record_layout():
    assert frame_record(5, 4, 0xABCDE12345) == 0xC00144ABCDE12345
    assert rate_record(3, 0x3FF, 0xFFFF, 0x1234, 0x3FFFF) == 0xBFFFFFFC48D3FFFF
    assert decode_record(0xC00144ABCDE12345) == {"type": 3, "index": 5, "flags": 4, "start_ts": 0xABCDE12345}


def test_item_encoding():
    assert encode_item(Single(0x3FF, 0x3FF, (1 << 40) - 1)) == 0x0FFF_FFFF_FFFF_FFFF
    assert encode_item(Marker(0x12)) == 0x8000_0000_0000_0012


# counters and frames

def test_counts_delayed_to_both_crystals_and_rate_order():
    cfg = Config(coinc_width=320, delay_offset=6400, frame_len_us=1)
    lanes = lanes_of(
        (1, single(7, 1000)),
        (0, single(9, 1000 + 6500)),
        (0, single(7, 30000)),
        (2, marker(1000 + 64000)),
    )
    result = run(cfg, lanes)
    assert len(result.frames) == 1
    frame = result.frames[0]
    assert result.counts[0] == {(1, 7): (1, 1), (0, 9): (1, 1), (0, 7): (1, 0)}
    assert frame.singles == [2, 1, 0, 0]
    assert frame.delayed_pairs == [0, 1, 0, 0, 0, 0, 0, 0, 0, 0]
    assert (frame.W, frame.DT, frame.T) == (2, 1, [1, 2, 3, 3])
    assert frame.F == [32768, 65536, 98304, 98304]
    rates = [decode_record(word) for word in frame.records[1:]]
    assert [(r["sector"], r["crystal"], r["singles"], r["delayed"], r["randoms"]) for r in rates] == [
        (0, 7, 1, 0, 2),
        (1, 7, 1, 1, 4),
        (0, 9, 1, 1, 2),
    ]
    assert decode_record(frame.records[0]) == {"type": 3, "index": 0, "flags": 0, "start_ts": 1000}


def test_frame_boundary_at_exactly_b():
    cfg = Config(frame_len_us=1)
    start = 1000
    boundary = start + 64000
    lanes = lanes_of(
        (0, marker(start)),
        (0, single(1, boundary - 1)),
        (0, single(2, boundary)),
        (0, single(3, boundary + 63999)),
        (0, marker(boundary + 64000 + 5)),
    )
    result = run(cfg, lanes)
    assert [(f.index, f.start_ts) for f in result.frames] == [(0, start), (1, boundary)]
    assert result.counts == [{(0, 1): (1, 0)}, {(0, 2): (1, 0), (0, 3): (1, 0)}]


def test_next_frame_starts_at_boundary_not_at_item():
    cfg = Config(frame_len_us=1)
    lanes = lanes_of((0, single(1, 500)), (0, single(2, 500 + 70000)), (0, marker(500 + 128000)))
    result = run(cfg, lanes)
    assert [f.start_ts for f in result.frames] == [500, 64500]


def test_first_frame_starts_at_rejected_single():
    cfg = Config(energy_low=10, frame_len_us=1)
    lanes = lanes_of((2, single(1, 777, energy=5)), (0, single(2, 800)), (0, marker(777 + 64000)))
    result = run(cfg, lanes)
    assert result.frames[0].start_ts == 777
    assert result.counts[0] == {(0, 2): (1, 0)}


def test_frame_boundary_wraps_at_40_bits():
    cfg = Config(frame_len_us=1)
    start = (1 << 40) - 1000
    lanes = lanes_of((0, single(1, start)), (0, single(2, 62999)), (0, single(3, 63000)))
    result = run(cfg, lanes)
    assert [(f.index, f.start_ts) for f in result.frames] == [(0, start)]
    assert result.counts[0] == {(0, 1): (1, 0), (0, 2): (1, 0)}


def saturation_run(singles_count):
    cfg = Config(frame_len_us=20000)
    lane0 = [single(5, 10000 * n) for n in range(singles_count)]
    lane0.append(marker(20000 * 64000 + 1))
    return run(cfg, [lane0, [], [], []])


def test_singles_saturate_at_65535_and_flag():
    result = saturation_run(65536)
    assert result.counts[0] == {(0, 5): (65535, 0)}
    assert result.frames[0].flags == 0x4
    assert result.frames[0].singles[0] == 65536


def test_no_flag_at_exactly_65535():
    result = saturation_run(65535)
    assert result.counts[0] == {(0, 5): (65535, 0)}
    assert result.frames[0].flags == 0


# estimator

def test_estimator_hand_example():
    weight, total, totals, factors = estimate([100, 200, 0, 50], [0, 7, 0, 2, 0, 0, 3, 0, 0, 0], 0x16E)
    assert weight == 35000
    assert total == 12
    assert totals == [250, 150, 350, 300]
    assert factors == [5617, 3370, 7864, 6740]
    assert randoms(3, 5617) == 1
    assert randoms(100, 5617) == 34


def test_estimator_self_pair_halves_square():
    weight, total, totals, factors = estimate([3, 4, 0, 0], [2, 1, 0, 0, 0, 0, 0, 0, 0, 0], 0x003)
    assert weight == 4 + 12
    assert totals == [7, 3, 0, 0]
    assert factors == [86016, 36864, 0, 0]


def test_estimator_zero_weight():
    weight, total, totals, factors = estimate([500, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 0, 0, 0], 0x16E)
    assert weight == 0
    assert factors == [0, 0, 0, 0]
    assert randoms(500, factors[0]) == 0


def test_estimator_saturation():
    weight, total, totals, factors = estimate([1, 1, 0, 0], [0, 1000, 0, 0, 0, 0, 0, 0, 0, 0], 0x002)
    assert weight == 1
    assert factors == [(1 << 24) - 1, (1 << 24) - 1, 0, 0]
    assert randoms(65535, factors[0]) == (1 << 18) - 1
    assert randoms(255, factors[0]) == 261119


def test_delayed_total_saturates_at_32_bits():
    weight, total, totals, factors = estimate([1, 1, 0, 0], [0, 0xFFFFFFFF, 5, 0, 0, 0, 0, 0, 0, 0], 0x16E)
    assert total == 0xFFFFFFFF


# registers

def test_register_clipping():
    assert regs_store(0x08, 0) == 1
    assert regs_store(0x08, 2000000) == 2000000
    assert regs_store(0x08, 2000001) == 2000000
    assert regs_store(0x05, 12800) == 12800
    assert regs_store(0x05, 12801) == 12800
    assert regs_store(0x04, 0x1FFF) == 0xFFF
    assert regs_store(0x06, 0xFFFFFFFF) == 0x03FF03FF
    assert regs_store(0x00, 5) is None


def test_clipped_frame_length_used():
    cfg = Config(frame_len_us=0)
    lanes = lanes_of((0, single(1, 100)), (0, single(2, 100 + 64000)))
    assert [f.start_ts for f in run(cfg, lanes).frames] == [100]
