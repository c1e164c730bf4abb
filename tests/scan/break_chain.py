#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one chain skips a flop.

The scan input of the last flop of the chosen chain is moved from the flop before it
to the flop two places back, so that the chain is one flop shorter than its report.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    last = None
    with open(args.chains) as report:
        next(report)
        for line in report:
            fields = line.split()
            if int(fields[0]) == args.chain:
                last = fields[-1]
    if last is None:
        sys.exit(f"chain {args.chain} is not in {args.chains}")

    text = open(args.netlist).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        instances[match.group(2)] = (match, pins)
        if "SCD" in pins and pins.get("Q"):
            drivers[pins["Q"]] = match.group(2)

    name = verilog_name(last)
    if name not in instances:
        sys.exit(f"{last} is not in {args.netlist}")
    match, pins = instances[name]
    previous = drivers.get(pins["SCD"])
    if previous is None:
        sys.exit(f"{last} has no flop before it")
    skipped_to = instances[previous][1]["SCD"]

    # an escaped name ends at white space
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({skipped_to} )", match.group(0))
    with open(args.output, "w") as output:
        output.write(text[:match.start()] + body + text[match.end():])
    print(f"chain {args.chain}: {last} now takes {skipped_to.lstrip(chr(92))} and skips {previous.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
