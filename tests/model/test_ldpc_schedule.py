import collections
import glob
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import ldpc  # noqa: E402

TABLES = os.path.join(ROOT, "model", "gen")
PACKAGE = os.path.join(ROOT, "rtl", "gen", "ldpc_tables_pkg.sv")
RATES = range(5)
CELLS_PER_FRAME = [960, 640, 480, 384, 320]
ITERATIONS = 4
LONGEST_FRAME = 7200
READ = 0
WRITE = 1

Event = collections.namedtuple("Event", "cycle kind group layer step")
Table = collections.namedtuple("Table", "rate pipe read_after passes layers")


# text tables

def parse_table(path):
    settings = {}
    layers = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                for part in text[1:].split(","):
                    words = part.split()
                    if len(words) == 2:
                        settings[words[0]] = words[1]
                continue
            fields = text.split()
            if len(fields) < 5 or fields[0] != "layer" or fields[2] != "gap":
                raise ValueError(f"{path}:{number}: cannot parse: {text}")
            try:
                edges = [tuple(int(v) for v in pair.split(":")) for pair in fields[4:]]
                layers.append((int(fields[1]), int(fields[3]), edges))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse: {text}") from None
            if any(len(edge) != 2 for edge in edges):
                raise ValueError(f"{path}:{number}: cannot parse: {text}")
    for key in ("pipe_write_delay", "read_after_write"):
        if key not in settings:
            raise ValueError(f"{path}: the header does not state {key}")
    passes = int(settings["passes"]) if "passes" in settings else None
    return Table(settings.get("rate"), int(settings["pipe_write_delay"]), int(settings["read_after_write"]),
                 passes, layers)


def write_table(path, table):
    with open(path, "w") as f:
        f.write(f"# rate {table.rate}, pipe_write_delay {table.pipe}, read_after_write {table.read_after}")
        f.write(f", passes {table.passes}\n" if table.passes is not None else "\n")
        for row, gap, edges in table.layers:
            f.write(f"layer {row} gap {gap} " + " ".join(f"{c}:{s}" for c, s in edges) + "\n")


def table_path(rate):
    return os.path.join(TABLES, f"ldpc_rate{rate}.txt")


def committed(rate):
    return parse_table(table_path(rate))


def circulants(table):
    return sum(len(edges) for _, _, edges in table.layers)


def gaps(table):
    return sum(gap for _, gap, _ in table.layers)


# two-pass timeline and its checker

def layer_starts(layers, iterations=ITERATIONS):
    starts = []
    start = 0
    for _ in range(iterations):
        for _, gap, edges in layers:
            starts.append(start)
            start += 2 * len(edges) + gap
    return starts, start


def two_pass_events(layers, pipe, iterations=ITERATIONS):
    starts, _ = layer_starts(layers, iterations)
    events = []
    for instance, start in enumerate(starts):
        edges = layers[instance % len(layers)][2]
        degree = len(edges)
        for step in (0, 1):
            for j, (column, _) in enumerate(edges):
                events.append(Event(start + step * degree + j, READ, column, instance, step))
                events.append(Event(start + (step + 1) * degree + pipe + j, WRITE, column, instance, step))
    return events


def check_events(events, read_after):
    """Walk the cycles in order and return every broken ordering rule, as text."""
    by_cycle = collections.defaultdict(list)
    for event in events:
        by_cycle[event.cycle].append(event)
    pending = collections.defaultdict(set)
    last_write = {}
    problems = []

    for cycle in range(min(by_cycle), max(by_cycle) + 1):
        # writes of a cycle are applied first, so a read in the same cycle counts as after them
        for event in by_cycle.get(cycle, []):
            if event.kind != WRITE:
                continue
            tag = (event.layer, event.step)
            if tag not in pending[event.group]:
                problems.append(f"cycle {cycle}: write of group {event.group} by layer {event.layer} pass "
                                f"{event.step} without its read")
            pending[event.group].discard(tag)
            previous = last_write.get(event.group)
            if previous is not None and (previous[0] >= cycle or previous[1:] >= tag):
                problems.append(f"cycle {cycle}: write of group {event.group} by layer {event.layer} pass "
                                f"{event.step} does not follow its write at cycle {previous[0]} by layer "
                                f"{previous[1]} pass {previous[2]}")
            last_write[event.group] = (cycle,) + tag

        for event in by_cycle.get(cycle, []):
            if event.kind != READ:
                continue
            group = event.group
            for layer, step in sorted(pending[group]):
                if layer < event.layer:
                    problems.append(f"cycle {cycle}: layer {event.layer} pass {event.step} reads group {group} "
                                    f"before layer {layer} pass {step} has written it")
            if event.step == 1 and (event.layer, 0) not in pending[group]:
                problems.append(f"cycle {cycle}: pass 1 of layer {event.layer} reads group {group} after pass 0 "
                                f"of the same layer wrote it")
            previous = last_write.get(group)
            if previous is not None and previous[1] < event.layer and cycle < previous[0] + read_after:
                problems.append(f"cycle {cycle}: layer {event.layer} pass {event.step} reads group {group} "
                                f"{cycle - previous[0]} cycles after the write of layer {previous[1]}, "
                                f"fewer than {read_after}")
            pending[group].add((event.layer, event.step))

    for group, tags in pending.items():
        for layer, step in sorted(tags):
            problems.append(f"read of group {group} by layer {layer} pass {step} is never written back")
    return problems


def check_table(table, iterations=ITERATIONS):
    return check_events(two_pass_events(table.layers, table.pipe, iterations), table.read_after)


def report(problems, limit=8):
    return "\n".join(problems[:limit]) + (f"\n... {len(problems) - limit} more" if len(problems) > limit else "")


# package

def package_text():
    with open(PACKAGE) as f:
        return f.read()


def package_int(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    assert match, f"the package does not define {name}"
    return int(match.group(1))


def package_array(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*\[5\]\s*=\s*'\{{([^}}]*)\}}\s*;", text)
    assert match, f"the package does not define {name} [5]"
    values = [int(v) for v in match.group(1).split(",")]
    assert len(values) == 5, f"{name} has {len(values)} values"
    return values


def package_entries(text):
    struct = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*ldpc_entry_t\s*;", text, re.S)
    assert struct, "the package has no ldpc_entry_t"
    fields = re.findall(r"logic\s*(?:\[[^]]*\])?\s*(\w+)\s*;", struct.group(1))
    assert {"layer_last", "column", "shift", "gap"} <= set(fields), f"ldpc_entry_t fields {fields}"
    entries = {}
    for index, body in re.findall(r"\d+'d(\d+)\s*:\s*entry\s*=\s*'\{([^}]*)\}\s*;", text):
        values = [int(v.split("'")[-1][1:], {"b": 2, "d": 10, "h": 16}[v.split("'")[-1][0]])
                  for v in (part.strip() for part in body.split(","))]
        assert len(values) == len(fields), f"entry {index}: {body}"
        assert int(index) not in entries, f"entry {index} is given twice"
        entries[int(index)] = dict(zip(fields, values))
    assert entries, "no ldpc_entry case items in the package"
    return entries


def package_iterations(text):
    # only the body of max_iterations(), since iteration_ceiling() uses the same case items
    body = re.search(r"function\s+automatic\s+logic\s*\[4:0\]\s*max_iterations\b(.*?)endfunction", text, re.S)
    assert body, "no max_iterations function in the package"
    text = body.group(1)
    found = {}
    for constellation, rate, value in re.findall(r"\{4'd(\d+),\s*4'd(\d+)\}\s*:\s*iterations\s*=\s*5'd(\d+)\s*;", text):
        found[(int(constellation), int(rate))] = int(value)
    assert found, "no max_iterations case items in the package"
    return found


# the committed tables under the timeline

def test_every_rate_has_a_table():
    paths = sorted(glob.glob(os.path.join(TABLES, "ldpc_rate*.txt")))
    assert [os.path.basename(p) for p in paths] == [f"ldpc_rate{r}.txt" for r in RATES]


@pytest.mark.parametrize("rate", RATES)
def test_table_follows_the_two_pass_timeline(rate):
    table = committed(rate)
    assert sorted(row for row, _, _ in table.layers) == list(range(len(table.layers)))
    assert all(gap >= 0 for _, gap, _ in table.layers)
    for _, _, edges in table.layers:
        columns = [c for c, _ in edges]
        assert len(columns) == len(set(columns)), "a layer names a column group twice"
    events = two_pass_events(table.layers, table.pipe)
    assert len(events) == 4 * ITERATIONS * circulants(table)
    problems = check_table(table)
    assert not problems, f"rate {rate}:\n{report(problems)}"


@pytest.mark.parametrize("rate", RATES)
def test_timeline_period(rate):
    table = committed(rate)
    starts, end = layer_starts(table.layers)
    count = len(table.layers)
    periods = {starts[(k + 1) * count] - starts[k * count] for k in range(ITERATIONS - 1)}
    assert periods == {2 * circulants(table) + gaps(table)}
    assert end == ITERATIONS * (2 * circulants(table) + gaps(table))


@pytest.mark.parametrize("rate", RATES)
def test_package_entries_match_the_table(rate):
    text = package_text()
    table = committed(rate)
    entries = package_entries(text)
    base = package_array(text, "RATE_BASE")[rate]
    assert package_array(text, "RATE_CIRCULANTS")[rate] == circulants(table)
    assert package_array(text, "RATE_LAYERS")[rate] == len(table.layers)
    assert package_int(text, "PIPE_WRITE_DELAY") == table.pipe
    assert package_int(text, "READ_AFTER_WRITE") == table.read_after

    index = base
    for row, gap, edges in table.layers:
        for k, (column, shift) in enumerate(edges):
            last = k == len(edges) - 1
            entry = entries.get(index)
            assert entry is not None, f"rate {rate}: no package entry {index}"
            assert (entry["layer_last"], entry["column"], entry["shift"], entry["gap"]) == \
                (int(last), column, shift, gap if last else 0), f"rate {rate}, layer {row}, entry {index}"
            index += 1
    if rate == RATES[-1]:
        assert index == package_int(text, "TABLE_SIZE")
        assert max(entries) == index - 1


def test_package_iterations_match_the_model():
    found = package_iterations(package_text())
    for constellation in range(5):
        for rate in RATES:
            expected = ldpc.max_iterations(constellation, rate)
            assert found.pop((constellation, rate), 0) == expected, (constellation, rate)
    assert not found, f"package limits for modes outside the model: {sorted(found)}"


# the checker on broken tables

def moved_to_break(table):
    """Swap entries so that a group written last by one layer is read first by the layer after it."""
    layers = [(row, gap, list(edges)) for row, gap, edges in table.layers]
    count = len(layers)
    members = [{c for c, _ in edges} for _, _, edges in layers]
    pairs = [(l, (l + k) % count) for k in range(1, count) for l in range(count)
             if members[l] & members[(l + k) % count]]
    assert pairs, "no two layers share a column group"
    first, second = pairs[0]
    following = (first + 1) % count
    # with no shared group between neighbours, the layer order is swapped as well
    layers[following], layers[second] = layers[second], layers[following]
    column = min(members[first] & members[second])

    edges = layers[first][2]
    k = [c for c, _ in edges].index(column)
    edges[k], edges[-1] = edges[-1], edges[k]
    edges = layers[following][2]
    k = [c for c, _ in edges].index(column)
    edges[k], edges[0] = edges[0], edges[k]
    return table._replace(layers=layers), column


@pytest.mark.parametrize("rate", RATES)
def test_checker_rejects_a_swapped_entry(rate, tmp_path):
    broken, column = moved_to_break(committed(rate))
    path = tmp_path / "ldpc_rate_swapped.txt"
    write_table(path, broken)
    problems = check_table(parse_table(path))
    assert problems
    assert any(f"reads group {column} " in p for p in problems), report(problems)


def test_checker_rejects_a_lowered_gap(tmp_path):
    rejected = []
    for rate in RATES:
        table = committed(rate)
        for l, (row, gap, edges) in enumerate(table.layers):
            if gap == 0:
                continue
            layers = list(table.layers)
            layers[l] = (row, gap - 1, edges)
            path = tmp_path / f"ldpc_rate{rate}_gap{l}.txt"
            write_table(path, table._replace(layers=layers))
            if check_table(parse_table(path)):
                rejected.append((rate, row))
    assert rejected, "no committed gap is needed by the two-pass timeline"


def test_checker_rejects_a_short_pipeline(tmp_path):
    # with no write delay, pass 1 reads each group in the cycle in which pass 0 writes it
    table = committed(4)._replace(pipe=0)
    path = tmp_path / "ldpc_rate_no_delay.txt"
    write_table(path, table)
    problems = check_table(parse_table(path))
    assert any("after pass 0 of the same layer wrote it" in p for p in problems), report(problems)


def test_checker_rejects_a_late_second_pass():
    table = committed(3)
    events = [e._replace(cycle=e.cycle + table.pipe) if e.layer == 1 and e.step == 1 else e
              for e in two_pass_events(table.layers, table.pipe)]
    problems = check_events(events, table.read_after)
    assert any("pass 1 of layer 1 reads" in p for p in problems), report(problems)


def test_checker_rejects_writes_out_of_order():
    table = committed(1)
    events = two_pass_events(table.layers, table.pipe)
    write = next(e for e in events if e.kind == WRITE and e.layer == 0 and e.step == 0)
    events = [e._replace(cycle=e.cycle + len(table.layers[0][2]) + 1) if e == write else e for e in events]
    problems = check_events(events, table.read_after)
    assert any("does not follow its write" in p for p in problems), report(problems)


def test_checker_rejects_a_longer_read_after_write():
    table = committed(0)
    problems = check_events(two_pass_events(table.layers, table.pipe), table.read_after + 40)
    assert any("fewer than" in p for p in problems), report(problems)


def test_parser_refuses_a_bad_line(tmp_path):
    path = tmp_path / "ldpc_rate_bad.txt"
    path.write_text("# rate 9/10, pipe_write_delay 11, read_after_write 1\nlayer 0 gap x 1:2\n")
    with pytest.raises(ValueError):
        parse_table(path)


# these need the tables of the two-pass decoder and fail on single-pass tables

@pytest.mark.parametrize("rate", RATES)
def test_two_pass_package_cycles_per_iteration(rate):
    table = committed(rate)
    if table.passes is not None:
        assert table.passes == 2, f"ldpc_rate{rate}.txt states {table.passes} pass(es)"
    stated = package_array(package_text(), "CYCLES_PER_ITERATION")[rate]
    one_pass = circulants(table) + gaps(table)
    two_pass = 2 * circulants(table) + gaps(table)
    assert stated == two_pass, (
        f"rate {rate}: CYCLES_PER_ITERATION is {stated}, the two-pass timeline takes 2 x {circulants(table)} "
        f"circulants + {gaps(table)} gap cycles = {two_pass}"
        + (" (the package states the single-pass count, circulants + gaps)" if stated == one_pass else ""))


def test_two_pass_iteration_limits():
    text = package_text()
    overhead = package_int(text, "SCHEDULE_OVERHEAD")
    over = []
    for constellation in range(5):
        for rate in RATES:
            if not ldpc.mode_allowed(constellation, rate):
                continue
            table = committed(rate)
            cycles = 2 * circulants(table) + gaps(table) + overhead
            bound = min(20, LONGEST_FRAME // cycles, (15 * CELLS_PER_FRAME[constellation]) // (2 * cycles))
            limit = ldpc.max_iterations(constellation, rate)
            if not 1 <= limit <= bound:
                over.append(f"constellation {constellation} rate {rate}: max_iterations {limit}, "
                            f"two-pass bound {bound} at {cycles} cycles per iteration")
    assert not over, "\n".join(over)
