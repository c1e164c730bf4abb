"""Print the [[extra_bench]] runs of a sign-off configuration and of the files it includes:
the defines on the first line, the first clock's period from its design description on the
second, then the plusargs of each run."""

import argparse
import json
import os
import sys
import tomllib


def read(root, path):
    with open(os.path.join(root, path), "rb") as handle:
        config = tomllib.load(handle)
    tables = list(config.get("extra_bench", []))
    design = config.get("design")
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        more, more_design = read(root, include)
        tables += more
        design = design or more_design
    return tables, design


def main():
    parser = argparse.ArgumentParser(description="list the extra bench runs of a configuration")
    parser.add_argument("config", help="sign-off configuration, relative to the project's root")
    parser.add_argument("--root", default=".", help="project root")
    arguments = parser.parse_args()

    tables, design = read(arguments.root, arguments.config)
    if not tables:
        sys.exit(f"{arguments.config}: no [[extra_bench]] runs")
    if design is None:
        sys.exit(f"{arguments.config}: no design description")
    benches = {(table.get("top"), tuple(table.get("files", [])), tuple(table.get("defines", [])))
               for table in tables}
    if len(benches) != 1 or next(iter(benches))[:2] != ("crx_tb", ("tb/crx_tb.sv",)):
        sys.exit(f"{arguments.config}: the extra runs must all be crx_tb from tb/crx_tb.sv with one set of defines")
    with open(os.path.join(arguments.root, design)) as handle:
        period = json.load(handle)["clocks"][0]["period_ns"]

    print(" ".join(next(iter(benches))[2]))
    print(period)
    for table in tables:
        for plusargs in table.get("plusargs", []):
            print(plusargs)


if __name__ == "__main__":
    main()
