#!/usr/bin/env python3
"""Corner ratios of the SRAM compiler's sibling views against their typical view."""

import argparse
import os
import re
import sys

MACRO = "sram_1rw1r_32_256_8_sky130"
REFERENCE = "TT_1p8V_25C"
VIEWS = ["SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]

# classes that every view must time, by kind of arc
REQUIRED = {
    "read": ["dout0", "dout1"],
    "setup": ["addr0", "din0", "csb0", "web0", "wmask0", "addr1", "csb1"],
    "hold": ["addr0", "din0", "csb0", "web0", "wmask0", "addr1", "csb1"],
}
KINDS = {
    "rising_edge": "read",
    "falling_edge": "read",
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "min_pulse_width": "pulse",
    "minimum_period": "period",
}
TABLES = {
    "read": ("cell_rise", "cell_fall"),
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "pulse": ("rise_constraint", "fall_constraint"),
    "period": ("rise_constraint", "fall_constraint"),
}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse(path):
    with open(path) as stream:
        words = list(tokens(stream.read(), path))
    stack = [Group("file", [])]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(words) or words[index] != word:
            found = words[index] if index < len(words) else "end of file"
            raise ViewError(f"{path}: expected {word!r}, found {found!r}")
        index += 1

    while index < len(words):
        word = words[index]
        index += 1
        if word == "}":
            if len(stack) < 2:
                raise ViewError(f"{path}: unbalanced '}}'")
            stack.pop()
            continue
        if index < len(words) and words[index] == ":":
            index += 1
            value = []
            while index < len(words) and words[index] != ";":
                value.append(words[index])
                index += 1
            expect(";")
            stack[-1].attributes[word] = " ".join(value).strip('"')
            continue
        expect("(")
        args = []
        while index < len(words) and words[index] != ")":
            if words[index] != ",":
                args.append(words[index].strip('"'))
            index += 1
        expect(")")
        if index < len(words) and words[index] == "{":
            index += 1
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            if index < len(words) and words[index] == ";":
                index += 1
            stack[-1].complex.setdefault(word, []).append(args)
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} group(s) left open")
    return stack[0]


def table(group, path, name):
    values = group.complex.get("values")
    if not values:
        raise ViewError(f"{path}: {name} has no values")
    try:
        rows = [[float(number) for number in row.split(",")] for row in values[0]]
    except ValueError:
        raise ViewError(f"{path}: {name} has a value that is not a number")
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise ViewError(f"{path}: {name} is not a rectangular table")
    return rows


def arcs(path):
    """Tables of each (kind, class) in the view's one cell, keyed also by rise or fall."""
    top = parse(path)
    libraries = top.children("library")
    cells = libraries[0].children("cell") if libraries else []
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell, found {len(cells)}")
    found = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group.args[0], group))
        elif group.kind == "bus":
            pins += [(group.args[0], pin) for pin in group.children("pin")]
    for pin_class, pin in pins:
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type")
            kind = KINDS.get(timing_type)
            if kind is None:
                raise ViewError(f"{path}: {pin_class} has an unknown timing_type {timing_type!r}")
            if "related_pin" not in timing.attributes:
                raise ViewError(f"{path}: {pin_class} {timing_type} has no related_pin")
            for name in TABLES[kind]:
                groups = timing.children(name)
                if len(groups) != 1:
                    raise ViewError(f"{path}: {pin_class} {timing_type} has {len(groups)} {name} tables")
                key = (kind, pin_class)
                entry = found.setdefault(key, {"edge": timing_type, "related": timing.attributes["related_pin"]})
                entry[name] = table(groups[0], path, f"{pin_class} {timing_type} {name}")
    return found


def middle(rows):
    return rows[len(rows) // 2][len(rows[0]) // 2]


def ratios(entry, reference, kind, label):
    """Ratio at the middle point (the worse of rise and fall) and its spread over the table."""
    at_middle = []
    spread = []
    for name in TABLES[kind]:
        rows = entry[name]
        base = reference[name]
        if len(rows) != len(base) or len(rows[0]) != len(base[0]):
            raise ViewError(f"{label}: {name} table is not the size of the reference's")
        for row, base_row in zip(rows, base):
            for value, base_value in zip(row, base_row):
                if base_value == 0:
                    raise ViewError(f"{label}: {name} has a zero entry in the reference")
                spread.append(value / base_value)
        at_middle.append((abs(middle(base)), middle(rows) / middle(base)))
    return max(at_middle)[1], min(spread), max(spread)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/lib")
    parser.add_argument("--views", default=default, help="folder of the sibling views")
    parser.add_argument("--macro", default=MACRO)
    options = parser.parse_args()

    def view_path(name):
        return os.path.join(options.views, f"{options.macro}_{name}.lib")

    try:
        reference = arcs(view_path(REFERENCE))
        for kind, classes in REQUIRED.items():
            for pin_class in classes:
                if (kind, pin_class) not in reference:
                    raise ViewError(f"{view_path(REFERENCE)}: no {kind} arc at {pin_class}")
        views = {name: arcs(view_path(name)) for name in VIEWS}
        rows = []
        for key in sorted(reference, key=lambda key: (list(TABLES).index(key[0]), key[1])):
            kind, pin_class = key
            cells = []
            for name in VIEWS:
                if key not in views[name]:
                    raise ViewError(f"{view_path(name)}: no {kind} arc at {pin_class}")
                if views[name][key]["edge"] != reference[key]["edge"]:
                    raise ViewError(f"{view_path(name)}: {pin_class} {kind} is {views[name][key]['edge']}, "
                                    f"not {reference[key]['edge']}")
                cells.append(ratios(views[name][key], reference[key], kind, f"{view_path(name)} {pin_class} {kind}"))
            extra = [key for name in VIEWS for key in views[name] if key not in reference]
            if extra:
                raise ViewError(f"arc {extra[0]} is in a corner view but not in {REFERENCE}")
            rows.append((key, cells))
    except (OSError, ViewError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"ratio to {REFERENCE} of {options.macro}, at the middle of each table")
    print("read: clock slew 0.005 ns, load 0.00689 pF; constraints: both slews 0.005 ns;")
    print("the worse of rise and fall, and in brackets the spread over the whole table")
    print()
    print(f"{'arc':<14} {'edge':<15} {'tt value':>8}  " + " ".join(f"{name:>16}" for name in VIEWS))
    for (kind, pin_class), cells in rows:
        entry = reference[(kind, pin_class)]
        base = max((middle(entry[name]) for name in TABLES[kind]), key=abs)
        text = []
        for at_middle, low, high in cells:
            bracket = f"[{low:.2f}]" if round(low, 2) == round(high, 2) else f"[{low:.2f}-{high:.2f}]"
            text.append(f"{at_middle:6.3f} {bracket:>9}")
        print(f"{kind + ' ' + pin_class:<14} {entry['edge']:<15} {base:8.3f}  " + " ".join(f"{cell:>16}" for cell in text))

    # corners by supply: linear through 1.8 V and the nearest view, to 1.60 and 1.95 V
    print()
    print("sign-off corners from process and supply; temperature is left out")
    print("slow: SS x (1 + 2 (TT_1p7V - 1)), fast: FF x (1 + 1.5 (TT_1p9V - 1))")
    print(f"{'arc':<14} {'1.60 V':>7} {'slow':>7} {'1.95 V':>7} {'fast':>7}")
    index = {name: number for number, name in enumerate(VIEWS)}
    for (kind, pin_class), cells in rows:
        low_supply = 1 + 2 * (cells[index["TT_1p7V_25C"]][0] - 1)
        high_supply = 1 + 1.5 * (cells[index["TT_1p9V_25C"]][0] - 1)
        slow = cells[index["SS_1p8V_25C"]][0] * low_supply
        fast = cells[index["FF_1p8V_25C"]][0] * high_supply
        print(f"{kind + ' ' + pin_class:<14} {low_supply:7.3f} {slow:7.3f} {high_supply:7.3f} {fast:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
