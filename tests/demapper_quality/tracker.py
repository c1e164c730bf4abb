"""Timing tracker input |M_2| - |M_0| against the start of word 0, from the bench's +trace.

python3 tests/demapper_quality/tracker.py --bench BENCH --work FOLDER [quality.py options]
For each start bin it prints the mean input on the header words and on S=8 block bits at
offset 0, and the highest and lowest accumulator value the header words reach.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TRACE = re.compile(r"^  timing tag ([0-9a-f]+) boundary (\d) sum (-?\d+) accumulator (-?\d+) "
                   r"offset (-?\d+)$")
PACKET = re.compile(r"^packet (\d+) ")
HEADER_TAG = 0x40


def next_value(accumulator, value):
    """The tracker's sum: accumulator - accumulator / 4 (arithmetic shift) + value."""
    return accumulator - (accumulator >> 2) + value


def main():
    parser = argparse.ArgumentParser(description="tracker input against word start")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--first", type=float, default=-0.9, help="first bin start (samples)")
    parser.add_argument("--last", type=float, default=2.2, help="last bin start (samples)")
    parser.add_argument("--step", type=float, default=0.1, help="bin width (samples)")
    parser.add_argument("--per-bin", type=int, default=40, help="packets per bin")
    parser.add_argument("--seed", type=int, default=5)
    arguments, options = parser.parse_known_args()

    os.makedirs(arguments.work, exist_ok=True)
    count = int(round((arguments.last - arguments.first) / arguments.step)) + 1
    print(f"{'start':>11} {'header x':>9} {'block x':>8} {'header max':>10} {'header min':>10}")
    for index in range(count):
        low = arguments.first + index * arguments.step
        high = low + arguments.step
        folder = os.path.join(arguments.work, f"bin{index}")
        command = [sys.executable, os.path.join(HERE, "quality.py"), "--bench", arguments.bench,
                   "--work", folder, "--parts", "1", "--packets", str(arguments.per_bin),
                   "--start", "inject", "--word-min", f"{low:.4f}", "--word-max", f"{high:.4f}",
                   "--seed", str(arguments.seed + index)] + options
        subprocess.run(command, stdout=subprocess.DEVNULL, check=False)
        job = os.path.join(folder, "part0.hex")
        if not os.path.exists(job):
            raise SystemExit(f"FAIL: no job file for bin {low:.2f}")
        output = subprocess.run([arguments.bench, f"+job={job}", "+trace"], capture_output=True,
                                text=True, check=False).stdout.splitlines()
        header, block = [], []
        peaks, lows = [], []
        peak, least = None, None
        packets = 0
        for line in output:
            match = TRACE.match(line)
            if match:
                tag, boundary, value, accumulator, offset = match.groups()
                if boundary == "1":
                    continue
                value, accumulator, offset = int(value), int(accumulator), int(offset)
                if int(tag, 16) & HEADER_TAG:
                    after = next_value(accumulator, value)
                    peak = after if peak is None else max(peak, after)
                    least = after if least is None else min(least, after)
                    if offset == 0:
                        header.append(value)
                elif offset == 0:
                    block.append(value)
            elif PACKET.match(line):
                packets += 1
                if peak is not None:
                    peaks.append(peak)
                    lows.append(least)
                peak, least = None, None
        if packets != arguments.per_bin or not header:
            raise SystemExit(f"FAIL: bin {low:.2f} gave {packets} packets")
        block_mean = f"{sum(block) / len(block):8.1f}" if block else f"{'-':>8}"
        print(f"{low:5.2f}..{high:<5.2f} {sum(header) / len(header):9.1f} {block_mean} "
              f"{max(peaks):10d} {min(lows):10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
