#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

# each operator: name, pattern, replacement (applied once, to the first match)
OPERATORS = {
    "equal_to_unequal": (r"==", "!="),
    "unequal_to_equal": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "drop_not": (r"!(?=[A-Za-z_(])", ""),
    "increment_constant": (r"(?<![\w'.])(\d+)(?![\w.'])", None),
    "site_to_neighbour": (r'SITE "([A-Z]+)(\d+)"', None),
    "frequency_halved": (r"FREQUENCY PORT (\"[^\"]+\") ([\d.]+) MHz", None),
}

RTL_OPERATORS = ["equal_to_unequal", "unequal_to_equal", "and_to_or", "or_to_and", "drop_not",
                 "increment_constant"]
CONSTRAINT_OPERATORS = ["site_to_neighbour", "frequency_halved"]

# a fault is caught only by a check that ran to a failing verdict; a check
# that crashed or never judged anything says nothing about the fault
VERDICTS = [re.compile(r"^tests: \d+ passed, [1-9]\d* failed$", re.M),
            re.compile(r"^pins: (?!\d+ ports checked).+", re.M)]
CRASHES = [re.compile(r"^Traceback \(most recent call last\)", re.M), re.compile(r"verilator not found")]


def verdict(result):
    output = result.stdout + result.stderr
    if result.returncode == 0:
        return "MISSED"
    if result.returncode is None:
        return "NO VERDICT"
    if any(crash.search(output) for crash in CRASHES) or not any(found.search(output) for found in VERDICTS):
        return "NO VERDICT"
    return "caught"


def mutate(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "increment_constant":
        new = str(int(match.group(1)) + 1)
    elif operator == "site_to_neighbour":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "frequency_halved":
        new = f"FREQUENCY PORT {match.group(1)} {float(match.group(2)) / 2} MHz"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def candidate(line, operator):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    if operator in RTL_OPERATORS and re.match(r"(module|input|output|inout|parameter|localparam|import|logic|typedef)\b", stripped):
        return False
    if operator == "drop_not" and "!=" in stripped and not re.search(r"!(?=[A-Za-z_(])", stripped):
        return False
    return mutate(line, operator) not in (None, line)


def read_table(path):
    rows = []
    for number, text in enumerate(open(path), 1):
        if text.startswith("#") or not text.strip():
            continue
        fields = text.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"faults: {path}:{number} has {len(fields)} fields, expected 6")
        rows.append(dict(zip(["id", "file", "operator", "line", "check", "status"], fields)))
    return rows


def draw(arguments):
    rows = read_table(arguments.table) if os.path.exists(arguments.table) else []
    randomizer = random.Random(arguments.seed)
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    added = []
    for spec in arguments.draw:
        path, check, kind = spec.split(":")
        operators = CONSTRAINT_OPERATORS if kind == "constraints" else RTL_OPERATORS
        lines = open(path).read().split("\n")
        choices = [(text, operator) for text in lines for operator in operators
                   if candidate(text, operator) and (path, text.strip(), operator) not in taken
                   and lines.count(text) == 1]
        if not choices:
            sys.exit(f"faults: nothing to draw in {path}")
        text, operator = randomizer.choice(choices)
        identifier = f"F{len(rows) + len(added) + 1}"
        added.append({"id": identifier, "file": path, "operator": operator, "line": text.strip(),
                      "check": check, "status": "active"})
        taken.add((path, text.strip(), operator))
    with open(arguments.table, "a") as handle:
        if not rows:
            handle.write("# id\tfile\toperator\tline\tcheck\tstatus\n")
        for row in added:
            handle.write("\t".join(row[key] for key in ["id", "file", "operator", "line", "check", "status"]) + "\n")
            print(f"faults: drew {row['id']} {row['operator']} in {row['file']}: {row['line']}")


# Python's byte-code caches are written and renamed by the flow tests that
# make ci runs beside the faults, so a copy that took them could meet a file
# that vanished while it was copied; they are never an input of a check.
COPY_IGNORED = (".git", "build", "__pycache__", ".pytest_cache")


def make_copy(work, name):
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(".", copy, ignore=shutil.ignore_patterns(*COPY_IGNORED))
    os.makedirs(os.path.join(copy, "build"), exist_ok=True)
    return copy


def run_check(check, copy, timeout):
    # the check runs in its own session, so that a time-out ends the
    # simulators below the shell as well
    start = time.time()
    process = subprocess.Popen(check, shell=True, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        stderr += f"\nfaults: '{check}' timed out after {timeout} s\n"
        code = None
    return subprocess.CompletedProcess(check, code, stdout, stderr), time.time() - start


def control(check, work, name, timeout):
    copy = make_copy(work, name)
    result, elapsed = run_check(check, copy, timeout)
    shutil.rmtree(copy, ignore_errors=True)
    return result, elapsed


def planted(row, index, work, timeout):
    copy = make_copy(work, row["id"])
    target = os.path.join(copy, row["file"])
    lines = open(target).read().split("\n")
    lines[index] = mutate(lines[index], row["operator"])
    open(target, "w").write("\n".join(lines))
    result, elapsed = run_check(row["check"], copy, timeout)
    shutil.rmtree(copy, ignore_errors=True)
    return result, elapsed


def check_of(entry):
    kind, item = entry
    return item if kind == "control" else item["check"]


def run(arguments):
    rows = read_table(arguments.table)
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        sys.exit(f"faults: {len(active)} active faults, at least 3 are needed")
    if not any(row["file"].startswith("constraints/") or row["file"].startswith("flow/") for row in active):
        sys.exit("faults: no fault in constraints or flow settings")

    # every row must still find its line before any check starts
    places = {}
    for row in active:
        lines = open(row["file"]).read().split("\n")
        matches = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
        if len(matches) != 1:
            sys.exit(f"faults: {row['id']}: line '{row['line']}' found {len(matches)} times in {row['file']}; "
                     "update the table row to follow the line")
        mutated = mutate(lines[matches[0]], row["operator"])
        if mutated is None or mutated == lines[matches[0]]:
            sys.exit(f"faults: {row['id']}: operator {row['operator']} does not apply to its line")
        places[row["id"]] = matches[0]
    os.makedirs(arguments.work, exist_ok=True)
    subprocess.run(["git", "worktree", "prune"], check=False)

    # every check must pass on an unchanged copy, or a broken copy would
    # look like a caught fault. The controls and the faults run side by side,
    # each in its own copy, and a fault counts only once its control passed.
    checks = sorted({row["check"] for row in active})
    work = [("control", check) for check in checks] + [("fault", row) for row in active]
    work.sort(key=lambda entry: not any(text in check_of(entry) for text in arguments.first))
    passes = {}
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {}
        for kind, item in work:
            if kind == "control":
                name = f"control{checks.index(item) + 1}"
                future = pool.submit(control, item, arguments.work, name, arguments.timeout)
            else:
                future = pool.submit(planted, item, places[item["id"]], arguments.work, arguments.timeout)
            futures[future] = (kind, item)

        for future in concurrent.futures.as_completed(futures):
            kind, item = futures[future]
            if future.cancelled():
                continue
            try:
                result, elapsed = future.result()
            except Exception as error:
                result, elapsed = subprocess.CompletedProcess(item, None, "", f"faults: {error}\n"), 0

            if kind == "control":
                passes[item] = result.returncode == 0
                if passes[item]:
                    print(f"faults: control '{item}' passes on the unchanged tree in {elapsed:.0f} s", flush=True)
                    continue
                print((result.stdout + result.stderr)[-2000:])
                print(f"faults: control '{item}' fails on the unchanged tree, so it cannot judge a fault",
                      flush=True)
                for pending, (other_kind, other) in futures.items():
                    if other_kind == "fault" and other["check"] == item:
                        pending.cancel()
                continue

            outcomes[item["id"]] = verdict(result)
            print(f"faults: {item['id']} {item['operator']:20s} {item['file']}: {outcomes[item['id']]} "
                  f"by '{item['check']}' in {elapsed:.0f} s", flush=True)
            if outcomes[item["id"]] != "caught":
                print((result.stdout + result.stderr)[-2000:], flush=True)

    caught = 0
    for row in active:
        if not passes.get(row["check"]):
            print(f"faults: {row['id']} is not counted, because its control '{row['check']}' failed")
        elif outcomes.get(row["id"]) == "caught":
            caught += 1
    print(f"faults: {caught} passed, {len(active) - caught} failed")
    if caught != len(active) or not all(passes.get(check) for check in checks):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", default="build/faults")
    parser.add_argument("--draw", nargs="*", help="file:check:kind, one fault each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--jobs", type=int, default=1, help="controls and faults run at once")
    parser.add_argument("--first", action="append", default=[], metavar="TEXT",
                        help="checks that contain TEXT start ahead of the others, repeatable")
    arguments = parser.parse_args()
    if arguments.draw:
        draw(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
