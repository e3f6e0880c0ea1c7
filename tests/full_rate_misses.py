#!/usr/bin/env python3
# Checks the full_rate logs against the listed misses. Usage: full_rate_misses.py MISSES LOG...
import re
import sys

HEADER = re.compile(r"full rate: (\d+) workloads at OPEN_DEPTH (\d+)$")
RESULT = re.compile(r"WORKLOAD (\w+) (PASS|FAIL) (\d+) errors$")
SUMMARY = re.compile(r"run full_rate seed \d+: .*, (\d+) errors$")
ENTRY = re.compile(r"(\d+)\s+(\w+)\s+(\S.*)$")
ERROR = re.compile(r"ERROR cycle \d+: (.*)$")
# The two errors a workload that holds rows may give; any other is a wrong record
RATE_ERRORS = (re.compile(r"(\w+): row_stall held the periphery in \d+ of \d+ cycles, row rate [\d.]+$"),
               re.compile(r"(\w+): record rate [\d.]+ against [\d.]+ offered$"))

problems = []


def read_misses(path):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as failure:
        problems.append(f"{path}: {failure.strerror}")
        return listed
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ENTRY.fullmatch(text)
        if not match:
            problems.append(f"{path} line {number}: cannot parse '{text}'")
            continue
        key = (int(match.group(1)), match.group(2))
        if key in listed:
            problems.append(f"{path} line {number}: {key[1]} at depth {key[0]} is listed twice")
        listed[key] = match.group(3)
    return listed


# One run's depth and its workloads' verdicts, or None when the log is incomplete
def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as failure:
        problems.append(f"{path}: {failure.strerror}")
        return None
    depth = None
    expected = None
    verdicts = {}
    workload_errors = 0
    messages = []
    run_errors = None
    ended = False
    for line in lines:
        if line.startswith("full rate"):
            match = HEADER.fullmatch(line)
            if not match or depth is not None:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            expected, depth = int(match.group(1)), int(match.group(2))
        elif line.startswith("ERROR"):
            match = ERROR.fullmatch(line)
            if not match:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            messages.append(match.group(1))
        elif line.startswith("WORKLOAD"):
            match = RESULT.fullmatch(line)
            if not match:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            name, verdict, errors = match.group(1), match.group(2), int(match.group(3))
            if name in verdicts:
                problems.append(f"{path}: {name} has two results")
            if (verdict == "PASS") != (errors == 0):
                problems.append(f"{path}: {name} reads {verdict} with {errors} errors")
            # A miss is a held row and nothing else: every error printed and
            # each one of the rate errors of this workload
            if verdict == "FAIL":
                rate_only = len(messages) == errors and all(
                    any(rule.fullmatch(message) and rule.fullmatch(message).group(1) == name for rule in RATE_ERRORS)
                    for message in messages)
                if not rate_only:
                    verdict = "WRONG"
            verdicts[name] = verdict
            workload_errors += errors
            messages = []
        elif line.startswith("run full_rate"):
            match = SUMMARY.fullmatch(line)
            if not match:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            run_errors = int(match.group(1))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            ended = True

    if depth is None:
        problems.append(f"{path}: no full_rate header, the run did not start")
        return None
    if run_errors is None or not ended:
        problems.append(f"{path}: ends before the run's result (crash or time-out)")
        return None
    if len(verdicts) != expected:
        problems.append(f"{path}: {len(verdicts)} of {expected} workloads have a result")
        return None

    # An error outside every workload would otherwise hide behind the misses
    if run_errors != workload_errors:
        problems.append(f"{path}: {run_errors} errors in the run, {workload_errors} in its workloads")
        return None
    return depth, verdicts


if len(sys.argv) < 3:
    sys.exit("usage: full_rate_misses.py MISSES LOG...")
listed = read_misses(sys.argv[1])
runs = {}
for path in sys.argv[2:]:
    run = read_log(path)
    if run is None:
        continue
    depth, verdicts = run
    if depth in runs:
        problems.append(f"{path}: a second run at depth {depth}")
    runs[depth] = verdicts

# Listed misses against the results
for (depth, name) in sorted(listed):
    verdicts = runs.get(depth, {})
    if name not in verdicts:
        problems.append(f"depth {depth}: {name} is listed but was not run")
    elif verdicts[name] == "PASS":
        problems.append(f"depth {depth}: {name} is listed but passes")
    elif verdicts[name] == "WRONG":
        problems.append(f"depth {depth}: {name} is listed, but fails on more than its row and record rate")
for depth, verdicts in sorted(runs.items()):
    failing = sorted(name for name, verdict in verdicts.items() if verdict != "PASS")
    for name in failing:
        if (depth, name) not in listed:
            problems.append(f"depth {depth}: {name} fails but is not listed")
    print(f"depth {depth}: {len(verdicts)} workloads, {len(failing)} fail: {' '.join(failing) or 'none'}")

for problem in problems:
    print(problem)
if problems:
    print("FULL RATE MISSES FAIL")
    sys.exit(1)
print("FULL RATE MISSES PASS")
