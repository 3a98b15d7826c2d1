import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import pins  # noqa: E402


@pytest.fixture(scope="module")
def database():
    if not os.path.exists(pins.DATABASE):
        pytest.fail(f"{pins.DATABASE} not found")
    with open(pins.DATABASE) as handle:
        return json.load(handle)


def replanned(port, extra):
    return [(name, ball, bank, standard, extra if name == port else old)
            for name, ball, bank, standard, old in pins.PLAN]


def test_plan_passes(database):
    assert pins.check(database) == []


def test_mdio_is_open_drain_with_a_pull_up():
    row = [row for row in pins.PLAN if row[0] == "mdio"][0]
    assert row[1:4] == ("A19", 1, "LVCMOS18")
    assert set(row[4].split()) == {"OPENDRAIN=ON", "PULLMODE=UP"}


def test_bidirectional_pin_with_termination_fails(database, monkeypatch):
    monkeypatch.setattr(pins, "PLAN", replanned("mdio", "DIFFRESISTOR=100"))
    assert pins.check(database) == ["mdio: a bidirectional pin cannot be LVCMOS18 DIFFRESISTOR=100"]


def test_open_drain_on_lvds_fails(database, monkeypatch):
    monkeypatch.setattr(pins, "PLAN", replanned("ts_broadcast", "OPENDRAIN=ON"))
    assert pins.check(database) == ["ts_broadcast: open drain needs an LVCMOS standard, not LVDS"]
