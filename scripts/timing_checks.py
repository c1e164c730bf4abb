#!/usr/bin/env python3
"""Classify the timing-check violations of a gate-level powerup run.

The resets are asserted from time 0 and clk_core first rises at half a period. Until the
resets have cleared the registers behind them, the inputs of registers without reset and
of the SRAMs settle from X, so checks at a register's first clock edge are expected. A
violation counts as such when both of its events come before the second rising edge of
clk_core at the block's pins (one and a half periods), which no register reaches before
its second edge. Every other violation is a finding and fails the run.
"""
import argparse
import collections
import re
import sys

COLUMNS = ("t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by")
PERIOD = re.compile(r"clk_core period ([0-9.]+) ns")


def read_log(path, summary):
    period = None
    count = None
    with open(path) as stream:
        for line in stream:
            match = PERIOD.search(line)
            if match:
                period = float(match.group(1))
            match = summary.search(line)
            if match:
                count = int(match.group(1))
    return period, count


def read_table(path, scope):
    rows = []
    problems = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            return rows, [f"{path}: no column {', '.join(missing)}"]
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                row = {column: fields[index[column]] for column in COLUMNS}
                for column in ("t", "t_ref", "t_event", "limit", "short_by"):
                    row[column] = int(row[column])
            except (IndexError, ValueError):
                problems.append(f"{path}:{number}: unreadable row: {line.rstrip()}")
                continue
            if row["instance"].startswith(scope):
                row["instance"] = row["instance"][len(scope):]
            rows.append(row)
    return rows, problems


def group(instance, cell):
    """Module path of a cell, or the path of a macro, with generate and bank indices folded."""
    path = instance.rsplit("/", 1)[0] if cell.startswith("sky130_fd_sc_hd__") else instance
    path = re.sub(r"\[\d+\]", "[*]", path)
    return re.sub(r"u_bank\d+", "u_bank*", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the simulator's timing-check table")
    parser.add_argument("--log", required=True, help="the run's log")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--summary", required=True,
                        help="pattern of the simulator's summary line, with the violation count as its group")
    parser.add_argument("--scope", default="crx_tb.dut.", help="prefix of the block's instances")
    args = parser.parse_args()

    problems = []
    try:
        period, count = read_log(args.log, re.compile(args.summary))
    except OSError as error:
        print(f"FAIL {args.corner}: no log: {error}")
        return 1
    if period is None:
        problems.append(f"{args.log}: no clk_core period")
    if count is None:
        problems.append(f"{args.log}: no timing-check summary")
    try:
        rows, table_problems = read_table(args.table, args.scope)
    except OSError as error:
        print(f"FAIL {args.corner}: no timing-check table: {error}")
        return 1
    problems += table_problems
    if count is not None and count != len(rows) + len(table_problems):
        problems.append(f"the log counts {count} violations, the table holds {len(rows) + len(table_problems)}")
    if problems:
        for problem in problems:
            print(f"FAIL {args.corner}: {problem}")
        return 1

    # second clk_core edge at the pins, in ps
    bound = round(1.5 * period * 1000)
    expected = collections.defaultdict(list)
    findings = []
    for row in rows:
        if max(row["t_ref"], row["t_event"]) < bound:
            expected[(group(row["instance"], row["cell"]), row["cell"].replace("sky130_fd_sc_hd__", ""), row["check"])].append(row)
        else:
            findings.append(row)

    print(f"timing-check violations at {args.corner}: {len(rows)}, first clock edge before {bound / 1000:.3f} ns")
    print(f"{'registers':<40} {'cell':<34} {'check':<10} {'count':>5} {'edge (ns)':>15} {'short (ps)':>11}")
    for (path, cell, check), members in sorted(expected.items()):
        edges = [row["t_ref"] / 1000 for row in members]
        shorts = [row["short_by"] for row in members]
        print(f"{path:<40} {cell:<34} {check:<10} {len(members):>5} {min(edges):>7.3f}-{max(edges):<7.3f}"
              f" {min(shorts):>5}-{max(shorts):<5}")
    print(f"at the first clock edge: {sum(len(members) for members in expected.values())}, findings: {len(findings)}")

    for row in sorted(findings, key=lambda row: row["t"]):
        print(f"FAIL {args.corner}: {row['check']} at {row['instance']} ({row['cell']}), reference {row['t_ref']} ps,"
              f" event {row['t_event']} ps, limit {row['limit']} ps, short by {row['short_by']} ps")
    if findings:
        print(f"FAIL {args.corner}: {len(findings)} timing-check violation(s) after the first clock edge")
        return 1
    print(f"PASS {args.corner}: every timing-check violation is at a register's first clock edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
