import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import decoder_backlog as backlog  # noqa: E402

QAM4096_5_6 = (4, 3)
QAM64_5_6 = (1, 3)
QAM16_9_10 = (0, 4)


def test_margins_of_the_specification():
    longest, rows = backlog.margins("a", 2408)
    assert longest == 7184
    row = next(r for r in rows if r["mode"] == QAM4096_5_6)
    assert (row["limit"], row["cycles"]) == (13, 4584)
    assert row["alone"] == 3 * 4584 + 1600
    assert row["mixed"] == 2 * 7184 + 4584 + 1600
    assert row["alone_margin"] / 90 == pytest.approx(154.4, abs=0.05)
    assert row["mixed_margin"] / 90 == pytest.approx(96.6, abs=0.05)


def test_timeline_reaches_the_bound_and_needs_sixteen_slots():
    latency, _, wait = backlog.simulate((QAM4096_5_6, QAM16_9_10, QAM16_9_10), (0, 0, 0), 2408, 16)
    assert latency[0] <= 2 * 7184 + 4584 + 1600
    assert wait == 0
    mix = (QAM64_5_6, QAM4096_5_6, QAM4096_5_6)
    waits = [backlog.worst(mix, 2408, slots, steps=6)[3] for slots in (8, 16)]
    assert waits[0] > backlog.DEMAP_WAIT and waits[1] == 0
