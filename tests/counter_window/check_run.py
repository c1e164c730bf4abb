#!/usr/bin/env python3
"""Judge a corner's counter-window run from its parts' logs and timing-check tables.

Each part leaves a log, with its calibration, one line per trial and the bench's verdict,
and a table of every timing-check violation (a header row, then a row a violation with its
time in ps and the instance's full name). Violations are placed in the trial whose time
span holds them and counted per class of instance. The run passes when every part's
simulator exited 0 with the PASS line and no FAIL line, every part measured the same
window and swept the same offsets, every offset of the sweep ran once, no trial left a
counter or a read outside the old count and one more, and no instance violated but a
synchronizer's first stage, a first-pass clock gate, one of crx_deep's context-manager
list gates or a flop whose D pin takes an event flop's Q.
"""
import argparse
import collections
import re
import sys

TRIAL = re.compile(r"^trial offset (-?\d+) ps: (kept|wrong), counted ([A-Z_ ]+|none), cleared after E([+-]\d+), "
                   r"(read [A-Z_]+ (?:okay [0-9a-fx]{8}|error|timeout [0-9a-fx]{8}))(?:; (.*))? \((\d+) to (\d+) ps\)$")
SWEEP = re.compile(r"^sweep: (\d+) offsets from (-?\d+) to (-?\d+) ps from E, every (\d+) ps$")
CALIBRATION = ("calibration: ", "window", "sweep: ", "hreadyout falls", "trials: ")

CLASSES = [
    ("counter flops", re.compile(r"u_host/u_registers/counter\[")),
    ("event flops", re.compile(r"u_store/\w+/ev_(?:hit|refused|closed|record|crc_fail)\$")),
    ("synchronizer first stages", re.compile(r"sync_stage1|reset_stage1")),
    ("FIFO commit flops", re.compile(r"_fifo/write_commit")),
    ("first-pass clock gates", re.compile(r"u_first_pass/u_clock_gate")),
    ("context list gates", re.compile(r"u_context_manager/(g_link\[\d+\]\.u_link_gate|u_wait_gate|u_context_gate)/")),
    ("response FIFO", re.compile(r"u_response_fifo/")),
    ("request FIFO", re.compile(r"u_request_fifo/")),
    ("other register file flops", re.compile(r"u_host/u_registers/")),
    ("other host registers", re.compile(r"u_host/")),
    ("other", re.compile(r"")),
]
CAPTURE = "flops that take an event"

# A first-pass clock gate is expected too, since reset_n falls in every trial and the clk_acq
# reset opens its enable at once while every register behind it is being reset; crx_deep's
# context-manager list gates are opened by the clk_core reset in the same way.
EXPECTED = {"synchronizer first stages", "first-pass clock gates", "context list gates", CAPTURE}

# the cell kind that synthesis appends to a flop's name
SUFFIX = re.compile(r"\$_\w+$")

# violations this close to the sweep's ends may belong to races beyond it
EDGE_MARGIN = 500


def classify(instance, captures):
    name = instance.split("dut.", 1)[-1]
    if name in captures:
        return CAPTURE
    for kind, pattern in CLASSES:
        if pattern.search(name):
            return kind
    return "other"


def read_part(log, report, status):
    problems = []
    trials = []
    notes = []
    try:
        with open(log) as stream:
            for line in stream:
                line = line.rstrip("\n")
                if line.startswith("trial "):
                    match = TRIAL.match(line)
                    if not match:
                        problems.append(f"unparsed trial line: {line}")
                        continue
                    trials.append({"offset": int(match.group(1)), "outcome": match.group(2),
                                   "counted": match.group(3), "cleared": int(match.group(4)),
                                   "read": match.group(5), "detail": match.group(6) or "",
                                   "start": int(match.group(7)), "end": int(match.group(8)),
                                   "violations": collections.Counter(), "instances": set()})
                elif line.startswith(CALIBRATION) or line.startswith("BENCH "):
                    notes.append(line)
    except OSError as error:
        problems.append(f"no log: {error}")
    if status != 0:
        problems.append(f"the simulator exited {status}")
    if "BENCH PASS" not in notes:
        problems.append("no BENCH PASS line")
    problems += [line for line in notes if line.startswith("BENCH FAIL")]

    violations = []
    try:
        with open(report) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if "t" not in header or "instance" not in header or "check" not in header:
                problems.append(f"{report} has no time, instance and check columns")
            else:
                at, name, check = header.index("t"), header.index("instance"), header.index("check")
                for number, line in enumerate(stream, 2):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        violations.append((int(fields[at]), fields[name], fields[check]))
                    except (IndexError, ValueError):
                        problems.append(f"{report}:{number}: unreadable row")
    except OSError as error:
        problems.append(f"no timing-check report: {error}")
    return trials, notes, violations, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", nargs=3, action="append", required=True, metavar=("LOG", "REPORT", "STATUS"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--captures", required=True)
    args = parser.parse_args()

    problems = []
    try:
        with open(args.captures) as stream:
            captures = {line.split("\t")[0] for line in stream if line.strip()}
    except OSError as error:
        captures = set()
        problems.append(f"no list of flops that take an event: {error}")

    trials = []
    classes = collections.Counter()
    instances = collections.defaultdict(set)
    outside = collections.Counter()
    outside_rows = []
    calibration = None
    for number, (log, report, status) in enumerate(args.part):
        part_trials, notes, violations, part_problems = read_part(log, report, int(status))
        problems += [f"{log}: {problem}" for problem in part_problems]
        measured = [line for line in notes if line.startswith(CALIBRATION[:4])]
        if calibration is None:
            calibration = measured
        elif measured != calibration and not part_problems:
            problems.append(f"{log}: its calibration differs from part 0's")
        for time, instance, check in violations:
            kind = classify(instance, captures)
            name = instance.split("dut.", 1)[-1]
            classes[kind] += 1
            instances[kind].add(name)
            owner = next((trial for trial in part_trials if trial["start"] <= time <= trial["end"]), None)
            if owner:
                owner["violations"][kind] += 1
                if kind not in EXPECTED:
                    owner["instances"].add(f"{SUFFIX.sub('', name)} {check}")
            else:
                outside[kind] += 1
                outside_rows.append(f"{time} ps {name} {check}")
        trials += part_trials

    for line in calibration or []:
        print(line)

    # every offset of the sweep exactly once
    sweep = next((SWEEP.match(line) for line in calibration or [] if SWEEP.match(line)), None)
    if not sweep:
        problems.append("no sweep line")
    else:
        count, first, last, step = (int(sweep.group(k)) for k in range(1, 5))
        wanted = collections.Counter(range(first, last + 1, step))
        seen = collections.Counter(trial["offset"] for trial in trials)
        if len(wanted) != count or seen != wanted:
            problems.append(f"the trials ran {len(seen)} distinct offsets of the {count} in the sweep"
                            f" ({sum(seen.values())} trials)")

    trials.sort(key=lambda trial: trial["offset"])
    for trial in trials:
        bad = {kind: count for kind, count in trial["violations"].items() if kind not in EXPECTED}
        good = sum(count for kind, count in trial["violations"].items() if kind in EXPECTED)
        notes = [f"counted {trial['counted']}", f"cleared after E{trial['cleared']:+d}", trial["read"]]
        if bad:
            shown = sorted(trial["instances"])
            notes.append(f"{sum(bad.values())} violations " + ", ".join(f"{kind} {count}" for kind, count in sorted(bad.items()))
                         + f" ({', '.join(shown[:4])}{' and more' if len(shown) > 4 else ''})")
        if good:
            notes.append(f"{good} expected violations")
        if trial["detail"]:
            notes.append(trial["detail"])
        print(f"{args.corner} {trial['offset']:7d} ps  {trial['outcome']:<5}  {'; '.join(notes)}")

    print(f"summary at {args.corner}")
    outcomes = collections.Counter(trial["outcome"] for trial in trials)
    reads = collections.Counter(trial["read"].split()[2] for trial in trials)
    print(f"  {len(trials)} trials: " + ", ".join(f"{outcome} {count}" for outcome, count in sorted(outcomes.items()))
          + "; reads " + ", ".join(f"{kind} {count}" for kind, count in sorted(reads.items())))
    turns = [f"{before['counted'] != 'none' and 'counted' or 'held'} to "
             f"{after['counted'] != 'none' and 'counted' or 'held'} at {after['offset']}"
             for before, after in zip(trials, trials[1:])
             if (before["counted"] == "none") != (after["counted"] == "none")]
    if turns:
        print(f"  counting turns {', '.join(turns)} ps")
    wrong = [trial for trial in trials if trial["outcome"] == "wrong"]
    if wrong:
        per_counter = collections.defaultdict(list)
        for trial in wrong:
            for item in trial["detail"].split("; "):
                per_counter[item.split(" ", 1)[0]].append((trial["offset"], item))
        for name, items in sorted(per_counter.items()):
            offsets = [offset for offset, _ in items]
            print(f"  {name} wrong at {len(items)} offsets from {min(offsets)} to {max(offsets)} ps, "
                  f"e.g. {items[0][1]} at {items[0][0]} ps")
    hit = [trial["offset"] for trial in trials if any(kind not in EXPECTED for kind in trial["violations"])]
    if hit:
        print(f"  unexpected violations at {len(hit)} offsets from {min(hit)} to {max(hit)} ps")
    anywhere = [trial["offset"] for trial in trials if trial["violations"]]
    if sweep and anywhere and (min(anywhere) - first < EDGE_MARGIN or last - max(anywhere) < EDGE_MARGIN):
        problems.append(f"violations within {EDGE_MARGIN} ps of the sweep's ends: the sweep may miss races")
    if outside:
        print("  outside the trials: " + ", ".join(f"{kind} {count}" for kind, count in sorted(outside.items())))
        for row in outside_rows[:10]:
            print(f"    {row}")
    print("  violations by class: " + (", ".join(
        f"{kind} {classes[kind]} on {len(instances[kind])} instances"
        + (" (expected)" if kind in EXPECTED else "") for kind in sorted(classes)) or "none"))
    for kind in sorted(classes):
        if kind not in EXPECTED:
            print(f"    {kind}: {', '.join(sorted(instances[kind])[:6])}"
                  + (f" and {len(instances[kind]) - 6} more" if len(instances[kind]) > 6 else ""))

    if not trials:
        problems.append("no trial ran")
    if wrong:
        problems.append(f"{len(wrong)} trials left a counter or a read outside the old count and one more")
    failing = sum(count for trial in trials for kind, count in trial["violations"].items() if kind not in EXPECTED)
    failing += sum(count for kind, count in outside.items() if kind not in EXPECTED)
    if failing:
        problems.append(f"{failing} unexpected timing-check violations")
    for problem in problems:
        print(f"FAIL {args.corner}: {problem}")
    print(f"counter window at {args.corner}: {'PASS' if not problems else 'FAIL'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
