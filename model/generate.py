"""Write every bench case: python3 -m model.generate --out tests/cases"""

import argparse
import os

from model import cases
from model import expect


def main():
    parser = argparse.ArgumentParser(description="write the crx bench cases")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--only", nargs="*", help="case names to write (default: all)")
    parser.add_argument("--config", default=expect.CONFIG, choices=sorted(expect.BANK_ROWS),
                        help="configuration whose store the pages must fit (default: %(default)s)")
    arguments = parser.parse_args()

    names = []
    for make in cases.ALL:
        case = make()
        names.append(case.name)
        if arguments.only and case.name not in arguments.only:
            continue
        case.build()
        outcomes, samples, words, cycles = expect.write_case(case, os.path.join(arguments.out,
                                                                                case.name))
        peak = expect.check_pages(case, outcomes, expect.packet_pages(arguments.config))
        records = sum(1 for outcome in outcomes if outcome.kind == expect.KIND_RECORD)
        print(f"{case.name}: {len(outcomes)} packets, {records} records, {samples} stimulus "
              f"entries, {cycles} clk_acq cycles, {words} expected words, at most {peak} pages")

    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.write(expect.GENERATED + "\n")
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
