#!/usr/bin/env python3
"""Judge a corner's reset-window run from its parts' logs and timing-check tables.

Each part leaves a log, with one line per trial and the bench's verdict, and a table of
every timing-check violation (a header row, then a row a violation with its time in ps and
the instance's full name). Violations are placed in the trial whose time span holds them
and counted per class of instance. The run passes when every part's simulator exited 0
with the PASS line and no FAIL line in its log, no trial left a partial outcome, and no
instance violated but those where an asynchronous change is expected: a synchronizer's
first stage, a FIFO's commit flop, which takes the one decision of a push that a reset can
race, and, in a trial where reset_n falls, a first-pass clock gate, whose enable the
clk_acq reset opens at once while every register behind it is being reset, or one of
crx_deep's context-manager list gates, whose enable the clk_core reset opens in the same
way.
"""
import argparse
import collections
import re
import sys

TRIAL = re.compile(r"^trial (\S+) offset (-?\d+) ps: ([a-z ]+?)(?:, (.*))? \((\d+) to (\d+) ps\)$")

# first match names the class
CLASSES = [
    ("synchronizer first stages", re.compile(r"sync_stage1|reset_stage1")),
    ("FIFO commit flops", re.compile(r"_fifo/write_commit")),
    ("first-pass clock gates", re.compile(r"u_first_pass/u_clock_gate")),
    ("context list gates", re.compile(r"u_context_manager/(g_link\[\d+\]\.u_link_gate|u_wait_gate|u_context_gate)/")),
    ("request FIFO storage", re.compile(r"u_request_fifo/memory")),
    ("request FIFO pointers and flags", re.compile(r"u_request_fifo/")),
    ("response FIFO storage", re.compile(r"u_response_fifo/memory")),
    ("response FIFO pointers and flags", re.compile(r"u_response_fifo/")),
    ("register file", re.compile(r"u_host/u_registers/")),
    ("other host registers", re.compile(r"u_host/")),
    ("clock gates", re.compile(r"clock_gate")),
    ("other", re.compile(r"")),
]
ALWAYS_EXPECTED = {"synchronizer first stages", "FIFO commit flops"}


def expected(kind, case):
    if kind in ALWAYS_EXPECTED:
        return True
    return kind in ("first-pass clock gates", "context list gates") and case is not None and not case.startswith("hresetn")

# a sweep whose violations come this close to its ends may miss some; the cases of both
# resets take a few offsets only
SWEEPS = ("hresetn", "reset_n")
EDGE_MARGIN = 500


def classify(instance):
    for name, pattern in CLASSES:
        if pattern.search(instance):
            return name
    return "other"


def read_part(log, report, status):
    problems = []
    trials = []
    verdicts = []
    try:
        with open(log) as stream:
            for line in stream:
                line = line.rstrip("\n")
                match = TRIAL.match(line)
                if match:
                    trials.append({"case": match.group(1), "offset": int(match.group(2)),
                                   "outcome": match.group(3), "detail": match.group(4) or "",
                                   "start": int(match.group(5)), "end": int(match.group(6)),
                                   "violations": collections.Counter()})
                elif line.startswith(("BENCH ", "sweep ", "hresetn: ", "reset_n: ", "hreadyout falls")):
                    verdicts.append(line)
    except OSError as error:
        problems.append(f"no log: {error}")
    if status != 0:
        problems.append(f"the simulator exited {status}")
    if "BENCH PASS" not in verdicts:
        problems.append("no BENCH PASS line")
    problems += [line for line in verdicts if line.startswith("BENCH FAIL")]

    violations = []
    try:
        with open(report) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if "t" not in header or "instance" not in header:
                problems.append(f"{report} has no time and instance columns")
            else:
                at, name = header.index("t"), header.index("instance")
                for number, line in enumerate(stream, 2):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        violations.append((int(fields[at]), fields[name]))
                    except (IndexError, ValueError):
                        problems.append(f"{report}:{number}: unreadable row")
    except OSError as error:
        problems.append(f"no timing-check report: {error}")
    return trials, verdicts, violations, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", nargs=3, action="append", required=True, metavar=("LOG", "REPORT", "STATUS"))
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    trials = []
    problems = []
    classes = collections.Counter()
    outside = collections.Counter()
    instances = collections.defaultdict(set)
    for number, (log, report, status) in enumerate(args.part):
        part_trials, verdicts, violations, part_problems = read_part(log, report, int(status))
        problems += [f"{log}: {problem}" for problem in part_problems]
        if number == 0:
            for line in verdicts:
                if not line.startswith("BENCH "):
                    print(line)
        for time, instance in violations:
            owner = next((trial for trial in part_trials if trial["start"] <= time <= trial["end"]), None)
            kind = classify(instance)
            classes[kind] += 1
            instances[kind].add(instance)
            if owner:
                owner["violations"][kind] += 1
            else:
                outside[kind] += 1
        trials += part_trials

    # per trial, in offset order
    cases = collections.OrderedDict()
    for trial in sorted(trials, key=lambda trial: (trial["case"], trial["offset"])):
        cases.setdefault(trial["case"], []).append(trial)
    for case, case_trials in cases.items():
        for trial in case_trials:
            bad = sum(count for kind, count in trial["violations"].items() if not expected(kind, case))
            first = sum(count for kind, count in trial["violations"].items() if expected(kind, case))
            notes = []
            if bad:
                notes.append(f"{bad} violations " + ", ".join(
                    f"{kind} {count}" for kind, count in sorted(trial["violations"].items())
                    if not expected(kind, case)))
            if first:
                notes.append(f"{first} expected")
            if trial["detail"]:
                notes.append(trial["detail"])
            print((f"{args.corner} {case} {trial['offset']:7d} ps  {trial['outcome']:<11}"
                   + (f"  {'; '.join(notes)}" if notes else "")).rstrip())

    print(f"summary at {args.corner}")
    for case, case_trials in cases.items():
        outcomes = collections.Counter(trial["outcome"] for trial in case_trials)
        offsets = [trial["offset"] for trial in case_trials]
        kinds = collections.Counter()
        for trial in case_trials:
            kinds.update(trial["violations"])
        turns = [f"{before['outcome']} to {after['outcome']} at {after['offset']}"
                 for before, after in zip(case_trials, case_trials[1:]) if before["outcome"] != after["outcome"]]
        print(f"  {case}: {len(case_trials)} offsets from {min(offsets)} to {max(offsets)} ps; "
              + ", ".join(f"{outcome} {count}" for outcome, count in sorted(outcomes.items()))
              + "; violations " + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
        if turns:
            print(f"    outcome turns {', '.join(turns)} ps")
        hit = [trial["offset"] for trial in case_trials
               if any(not expected(kind, case) for kind in trial["violations"])]
        if hit:
            print(f"    unexpected violations from {min(hit)} to {max(hit)} ps")
            if case in SWEEPS and (min(hit) - min(offsets) < EDGE_MARGIN or max(offsets) - max(hit) < EDGE_MARGIN):
                print(f"    violations within {EDGE_MARGIN} ps of the window's edge: the window may be too narrow")
    if outside:
        print("  outside the trials: " + ", ".join(f"{kind} {count}" for kind, count in sorted(outside.items())))
    print("  violations by class: " + (", ".join(
        f"{kind} {classes[kind]} on {len(instances[kind])} instances" for kind, _ in CLASSES if classes[kind])
        or "none"))

    if not trials:
        problems.append("no trial ran")
    failing = sum(count for trial in trials for kind, count in trial["violations"].items()
                  if not expected(kind, trial["case"]))
    failing += sum(count for kind, count in outside.items() if not expected(kind, None))
    if failing:
        problems.append(f"{failing} unexpected timing-check violations")
    partial = sum(1 for trial in trials if trial["outcome"] == "partial")
    if partial:
        problems.append(f"{partial} trials left a partial outcome")
    for problem in problems:
        print(f"FAIL {args.corner}: {problem}")
    print(f"reset window at {args.corner}: {'PASS' if not problems else 'FAIL'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
