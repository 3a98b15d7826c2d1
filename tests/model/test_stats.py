import json
import math
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.c2rx import bbframe, modes, stats, system  # noqa: E402

RATE = modes.RATE_3_4
FIELD = modes.info_bits(RATE) // 8 - bbframe.HEADER_BYTES


def frames(count, seed=5):
    # full data fields with packets back to back, as a constant stream gives
    adapter = bbframe.ModeAdapter()
    out = []
    number = 0
    for _ in range(count):
        while adapter.queued_bits() < modes.info_bits(RATE):
            adapter.add(bbframe.ts_packet(0, number, 0x100, seed), 7 * number)
            number += 1
        out.append(adapter.frame(RATE))
    return out


def parse(data, bad=(), marked=(), flush_before=(), header=()):
    parser = bbframe.Parser()
    for index, frame in enumerate(data):
        if index in flush_before:
            parser.flush()
        frame = bytearray(frame)
        if index in header:
            frame[9] ^= 0xFF
        words = bbframe.bits_to_words(bbframe.frame_to_bits(frame))
        parser.frame(RATE, index not in bad, words, index in marked)
    return parser


def started(count):
    # packets that begin inside the first count fields
    return math.ceil(count * FIELD / bbframe.UP_BYTES)


def accounted(parser):
    # every packet that began is released, dropped for its CRC, lost, or still in hand
    return parser.packets + parser.packet_crc + parser.lost + parser.in_hand()


@pytest.mark.parametrize("bad", [(3,), (4,), (3, 4), (2, 3, 4), (7,)])
def test_lost_packets_close_the_sum_over_failed_frames(bad):
    parser = parse(frames(10), bad=bad)
    assert accounted(parser) == started(10)
    assert parser.lost > 0 and parser.packet_crc == 0


def test_an_invalid_header_is_estimated_like_a_failed_frame():
    parser = parse(frames(9), header=(4,))
    assert parser.header_crc == 1
    assert accounted(parser) == started(9)


def test_a_marked_frame_counts_only_the_packets_in_hand():
    data = frames(9)
    data.pop(4)
    parser = parse(data, marked=(4,))
    assert 1 <= parser.lost <= 2
    # the packets of the frame lost before the parser, and those skipped up to SYNCD, are not counted
    assert accounted(parser) < started(9) - FIELD // bbframe.UP_BYTES


def test_a_failed_marked_frame_starts_no_estimate():
    data = frames(9)
    data.pop(4)
    parser = parse(data, bad=(4,), marked=(4,))
    clean = parse(data, marked=(4,))
    assert parser.lost == clean.lost


def test_flush_counts_the_packets_in_hand_and_stops_the_estimate():
    parser = parse(frames(8), flush_before=(4,))
    assert 1 <= parser.lost <= 2
    failed = parse(frames(8), flush_before=(4,), bad=(4,))
    # no packet was being followed after the flush, so the failed frame adds nothing
    assert failed.lost == parser.lost


def test_the_estimate_would_miss_without_the_partial_packet():
    # a rule that starts every estimate at a packet boundary loses the sum
    parser = parse(frames(10), bad=(4,))
    partial_rule = parser.lost
    wrong = bbframe.Parser()
    wrong.lose_untrusted = lambda rate: (bbframe.Parser.lose(wrong), setattr(wrong, "following", False))
    for index, frame in enumerate(frames(10)):
        wrong.frame(RATE, index != 4, bbframe.bits_to_words(bbframe.frame_to_bits(frame)))
    assert accounted(wrong) != started(10)
    assert partial_rule > wrong.lost


def test_deviation_follows_the_offset_rule():
    window = 100
    # group start, then an earlier record in ACQUIRE lowers the offset
    admissions = [(10.0, 0, 0), (20.0, 1, 15), (30.0, 0, 20)]
    # in TRACK: e against the lowered offset, then a slew after a window of positive e
    admissions += [(250.0, 0, 240), (260.0, 1, 240), (390.0, 0, 370), (410.0, 0, 385)]
    measured = dict(stats.deviations(admissions, window=window))
    assert 0 not in measured and 1 not in measured and 2 not in measured
    # offset 20 - 15 = 5 from the record that lowered it
    assert measured[3] == 250 - 240 - 5
    assert measured[4] == 260 - 240 - 5
    # the windows 200..299 and 300..399 had only positive e, so the offset rose at 300 and at 400
    assert measured[5] == 390 - 370 - 6
    assert measured[6] == 410 - 385 - 7


def test_snapshot_and_clear_intervals():
    interval = stats.Interval()
    for time in range(1, 11):
        interval.add(time, "packet")
    interval.add(2.5, "crc")
    interval.add(6.5, "crc", 2)
    interval.add(7.0, "deviation", 40)
    interval.add(8.0, "deviation", -30)
    ops = [(3.0, 0, 2), (5.0, 0, 1), (9.0, 0, 3), (12.0, 0, 1)]
    rows = {(index, offset, mask): (low, high)
            for index, _, offset, mask, _, low, high in stats.run_ops({0: interval}, ops, {0: 35}, 0)}
    # the clear at 3 discards the first three packets and the first CRC error
    assert rows[(1, stats.PACKETS, 0xFFFFFF)] == (2, 2)
    assert rows[(1, stats.CRC, 0xFFFF)] == (0, 0)
    assert rows[(1, stats.JITTER_COUNT, stats.MEASURED)] == (0, 0)
    # a snapshot alone leaves the live values running
    assert rows[(2, stats.PACKETS, 0xFFFFFF)] == (6, 6)
    assert rows[(2, stats.CRC, 0xFFFF)] == (2, 2)
    assert rows[(2, stats.JITTER_LATE, 0xFFFFFFFF)] == (640, 640)
    assert rows[(2, stats.JITTER_EARLY, 0xFFFFFFFF)] == (-480, -480)
    assert rows[(2, stats.JITTER_COUNT, 0xFFFF)] == (1, 1)
    # the snapshot and clear at 9 closes one interval and opens the next
    assert rows[(3, stats.PACKETS, 0xFFFFFF)] == (1, 1)
    assert rows[(3, stats.JITTER_LATE, 0xFFFFFFFF)] == (0, 0)
    assert rows[(3, stats.JITTER_COUNT, stats.MEASURED)] == (0, 0)


def test_an_event_near_a_write_gives_a_range():
    interval = stats.Interval()
    interval.add(5.0, "crc", 1, spread=0.5)
    interval.add(5.2, "deviation", 100, spread=0.5)
    rows = {(offset, mask): (low, high)
            for _, _, offset, mask, _, low, high in stats.run_ops({0: interval}, [(5.1, 0, 1)], {0: 50}, 8)}
    assert rows[(stats.CRC, 0xFFFF)] == (0, 1)
    assert rows[(stats.JITTER_COUNT, 0xFFFF)] == (0, 1)
    assert rows[(stats.JITTER_LATE, 0xFFFFFFFF)] == (0, 16 * 108)
    assert rows[(stats.JITTER_COUNT, stats.MEASURED)] == (0, 1)


def small_stats_case(tmp_path, **changes):
    description = {
        "name": "small", "variant": "B", "seed": 3, "groups": [[0, 1], [2]],
        "constellation": 0, "rate": 4, "es_n0_db": 16.0, "ts_scale": 10, "delay_ms": 105.0,
        "skew_ms": [0.0, 10.0, 4.0], "link_ppm": [100, -100, 0], "headend_ppm": 50, "load": 0.9,
        "split": "round_robin", "iscr_start": 1000, "traffic_ms": 18.0, "min_datagrams": 1,
        "events": [{"type": "packet_crc", "slice": 0, "block": 2},
                   {"type": "bad_frames", "slice": 2, "block": 3, "frames": [2]},
                   {"type": "shift", "slice": 1, "block": 3, "blocks": 1, "units": 3000}],
        "disabled_groups": [1],
        "stats": {"limit_ms": 100.0, "ops": []},
    }
    description.update(changes)
    path = tmp_path / "small.json"
    path.write_text(json.dumps(description))
    return path


def expected_rows(out):
    rows = {}
    with open(out / "stats.txt") as handle:
        for line in handle:
            if line.startswith("stats_expect"):
                _, index, group, address, mask, _, low, high = line.split()
                rows[(int(index), int(group), int(address, 16), int(mask, 16))] = (int(low), int(high))
    return rows


def test_small_case_counts_every_packet_once(tmp_path):
    path = small_stats_case(tmp_path)
    system.write_top_case(str(path), str(tmp_path / "out"))
    rows = expected_rows(tmp_path / "out")
    counters = {}
    with open(tmp_path / "out" / "counters.txt") as handle:
        for line in handle:
            if not line.startswith("#"):
                address, low, high = line.split()
                counters[int(address, 16)] = (int(low), high)

    # one snapshot per group once every record is out, with nothing cleared before it
    final = {group: index for (index, group, _, _) in rows}
    def value(group, offset, mask):
        low, high = rows[(final[group], group, stats.block_address(group, offset), mask)]
        assert low == high
        return low

    assert value(0, stats.CRC, 0xFFFF) == 1
    assert value(0, stats.MERGER_DROP, 0xFFFF) == counters[system.slice_counter(1, 12)][0] > 0
    assert value(1, stats.FRAME_LOSS, 0xFFFF) > 0
    assert value(1, stats.MAC_DROP, 0xFFFF) == value(1, stats.PACKETS, 0xFFFFFF) > 0
    assert value(0, stats.MAC_DROP, 0xFFFF) == 0
    for group in (0, 1):
        errors = sum(value(group, offset, 0xFFFF) for offset in
                     (stats.CRC, stats.FRAME_LOSS, stats.MERGER_DROP, stats.MAC_DROP))
        assert counters[system.group_counter(group, 4)] == (errors, str(errors))
    # the disabled group reaches no port, and the shifted timestamps raise the late peak
    case = open(tmp_path / "out" / "case.txt").read()
    assert "group0_port 5000" in case and "group1_port" not in case and "stats 1" in case
    late = rows[(final[0], 0, stats.block_address(0, stats.JITTER_LATE), 0xFFFFFFFF)]
    assert late[0] >= 16 * 3000


def test_a_write_on_top_of_an_error_is_refused(tmp_path):
    path = small_stats_case(tmp_path)
    system.write_top_case(str(path), str(tmp_path / "first"))
    with open(tmp_path / "first" / "counters.txt") as handle:
        assert any(line.startswith(f"{system.group_counter(0, 4):03X} ") for line in handle)
    # a clear placed among the late drops of slice 1 cannot be given exactly
    drops_ms = None
    from model.c2rx import merger as merger_module
    original = merger_module.Merger.run

    def spy(self, deliveries):
        nonlocal drops_ms
        out = original(self, deliveries)
        if self.drops and drops_ms is None:
            drops_ms = self.drops[0][0] / (system.REFERENCE * 10 / 16) * 1e3
        return out

    merger_module.Merger.run = spy
    try:
        system.write_top_case(str(path), str(tmp_path / "second"))
    finally:
        merger_module.Merger.run = original
    assert drops_ms is not None
    bad = small_stats_case(tmp_path, stats={"limit_ms": 100.0, "ops": [{"at_ms": drops_ms, "control": 3}]})
    with pytest.raises(RuntimeError, match="not exact"):
        system.write_top_case(str(bad), str(tmp_path / "third"))
