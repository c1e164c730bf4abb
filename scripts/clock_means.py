import argparse
import json
import sys

# the bench's plusarg for each clock whose neighbours it models
PLUSARGS = {"clk_core": "core_insertion_ns", "clk_acq": "acq_insertion_ns", "hclk": "hclk_insertion_ns"}

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--mode", default="func")
args = parser.parse_args()

try:
    with open(args.report) as stream:
        figures = json.load(stream)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL no sign-off figures in {args.report}: {error}")

words = []
for clock, plusarg in PLUSARGS.items():
    key = f"clock_arrival_{clock}_{args.mode}_{args.corner}_ns"
    value = figures.get(key)
    if not isinstance(value, (int, float)) or not 0 < value < 10:
        sys.exit(f"FAIL {key} is {value!r} in {args.report}")
    words.append(f"+{plusarg}={value:.3f}")
print(" ".join(words))
