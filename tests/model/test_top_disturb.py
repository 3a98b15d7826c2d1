import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.c2rx import bbframe, disturb, modes, system  # noqa: E402
from model.c2rx.merger import Merger  # noqa: E402


def lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if not line.startswith("#")]


def small_case(tmp_path, **changes):
    description = {
        "name": "small", "variant": "B", "seed": 3, "groups": [[0], [1, 2]],
        "constellation": 0, "rate": 4, "es_n0_db": 16.0, "ts_scale": 40, "delay_ms": 105.0,
        "skew_ms": [0.0, 10.0, 4.0], "link_ppm": [100, -100, 0], "headend_ppm": 50, "load": 0.8,
        "split": "load", "iscr_start": 1000, "traffic_ms": 10.0, "min_datagrams": 1,
    }
    description.update(changes)
    path = tmp_path / "small.json"
    path.write_text(json.dumps(description))
    return path


def test_a_member_that_never_delivers_does_not_hold_its_group():
    record = [0] * 47 + [(2 << 22) | 100]
    released, late = Merger([0, 1], delay=1000).run([(10.0, 0, record)])
    assert late == 0 and len(released) == 1
    assert released[0][0] == pytest.approx(1010.0)


def test_silent_member_gets_no_packets_and_no_link_traffic(tmp_path):
    path = small_case(tmp_path, silent=[2], late_limit_us=500.0)
    system.write_top_case(str(path), str(tmp_path / "out"))
    slices = {int(line.split()[1]) for line in lines(tmp_path / "out" / "packets_group1.txt")}
    assert slices == {1}
    link = [line for line in lines(tmp_path / "out" / "link2.msg") if not line.startswith("I")]
    assert link == []
    assert "late_limit 500.000" in lines(tmp_path / "out" / "case.txt")


def test_resets_write_windows_and_widen_only_their_counters(tmp_path):
    path = small_case(tmp_path, resets=[{"domain": "cap1", "at_ms": 3.0, "length_us": 4},
                                        {"domain": "eth", "at_ms": 8.0, "length_us": 2}],
                      arp_ms=[7.0])
    system.write_top_case(str(path), str(tmp_path / "out"))
    case = lines(tmp_path / "out" / "case.txt")
    assert "check packets" in case and "reset cap1 3000.000 4.000" in case and "arp 7000.000" in case
    losses = [line.split() for line in case if line.startswith("loss ")]
    assert [loss[1] for loss in losses] == ["1", "-1"] and [loss[6] for loss in losses] == ["1", "0"]
    counters = {line.split()[0]: line.split()[1:] for line in lines(tmp_path / "out" / "counters.txt")}
    assert counters[f"{system.slice_counter(1, 15):03X}"] == ["1", "1"]
    assert counters[f"{system.slice_counter(0, 15):03X}"] == ["0", "0"]
    assert counters[f"{system.global_counter(5):03X}"] == ["1", "1"]
    assert counters[f"{system.global_counter(7):03X}"] == ["0", "1"]


def test_packet_table_matches_the_expected_datagrams(tmp_path):
    path = small_case(tmp_path, broadcasts=[{"command": "reset", "at_ms": 5.0}])
    system.write_top_case(str(path), str(tmp_path / "out"))
    table = lines(tmp_path / "out" / "packets_group1.txt")
    datagrams = [line for line in lines(tmp_path / "out" / "expected_group1.txt") if line != "GAP"]
    assert len(table) == 7 * len(datagrams)
    for index, row in enumerate(table):
        payload = datagrams[index // 7][-2 * 7 * 188:]
        packet = payload[2 * 188 * (index % 7):2 * 188 * (index % 7 + 1)]
        assert int(packet[8:16], 16) == int(row.split()[0])
    assert "broadcast 8 5000.000" in lines(tmp_path / "out" / "case.txt")


def test_dec_reset_flags_the_first_record_after_an_empty_window():
    case = dict(system.DEFAULTS, resets=[{"domain": "dec", "at_ms": 5.0, "length_us": 3},
                                         {"domain": "hram", "at_ms": 12.0, "length_us": 3}])
    assert disturb.reset_gaps(case, [3.5e-3, 6.1e-3, 6.2e-3, 13.5e-3]) == {1}
    assert disturb.reset_gaps(case, [6.4e-3, 6.5e-3]) == {0}
    assert disturb.reset_gaps(case, [3.5e-3, 5.5e-3, 6.5e-3]) == set()
    assert disturb.reset_gaps(case, [3.5e-3, 3.9e-3]) == set()


def test_restart_keeps_only_the_counts_that_it_fixes():
    case = dict(system.DEFAULTS, resets=[{"domain": "core", "at_ms": 2.0, "length_us": 1}])
    counters = [(0x400, 0, 0), (0x580, 10, None)]
    out = disturb.adjust_counters(case, counters, [[0, 1]], [0, 1],
                                  (system.slice_counter, system.group_counter, system.global_counter))
    assert (system.group_counter(0, 3), 1, 1) in out and (0x580, 10, None) not in out


def test_a_parser_hold_carries_its_slot_time_and_stop(tmp_path):
    stall = {"point": "parser", "slice": 1, "at_ms": 5.0, "length_us": 300, "store_us": 200.0, "margin_us": 15.2,
             "slots_us": 480, "stop_us": 230.0}
    system.write_top_case(str(small_case(tmp_path, stalls=[stall])), str(tmp_path / "out"))
    assert "stall parser 1 5000.000 300.000 200.000 15.200 480.000 230.000 0.000" in lines(tmp_path / "out" / "case.txt")


HOLD = {"point": "parser", "slice": 1, "at_ms": 5.0, "length_us": 300, "store_us": 200.0, "margin_us": 15.2}


@pytest.mark.parametrize("change", [
    {"stalls": [HOLD]},
    {"stalls": [dict(HOLD, slots_us=160)]},
    {"stalls": [dict(HOLD, slots_us=480, stop_us=150.0)]},
    {"resets": [{"domain": "cap9", "at_ms": 1.0, "length_us": 1}]},
    {"resets": [{"domain": "cap5", "at_ms": 1.0, "length_us": 1}]},
    {"resets": [{"domain": "dec", "at_ms": 0.0, "length_us": 1}]},
    {"broadcasts": [{"command": "jump", "at_ms": 1.0}]},
    {"silent": [1, 2]},
    {"silent": [4]},
])
def test_bad_disturbances_are_refused(tmp_path, change):
    with pytest.raises(ValueError):
        system.load_case(str(small_case(tmp_path, **change)))
