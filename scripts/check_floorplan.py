#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
ROUTING_LAYERS = "met1-met4"
ROW_HEIGHT = 2.72
PIN_LAYERS = {"met1", "met2", "met3", "met4"}
UPRIGHT = {"N", "S", "FN", "FS"}
MAX_ROW_GAP = 120.0


def read_settings(path):
    """The floorplan settings: plain 'set name value' lines, a value a word or a {list}."""
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (?:\{([^{}]*)\}|(\S+))", line)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain setting: {line}")
        name, listed, word = match.groups()
        settings[name] = listed.split() if listed is not None else word
    for name in ("utilization_pct", "def_orients"):
        if name not in settings:
            raise ValueError(f"{path}: no setting {name}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_flops(liberty):
    flops = set()
    scan_inputs = set()
    cell = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            flops.add(cell)
        elif cell and re.match(r'\s*pin\s*\(\s*"?SCE"?\s*\)', line):
            scan_inputs.add(cell)
    return flops, flops & scan_inputs


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "die": None}
    text = Path(path).read_text()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        component = {"master": words[2], "place": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            component["place"] = (int(placed.group(1)), int(placed.group(2)))
            component["orient"] = placed.group(3)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "place": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                design["blockages"].append((tuple(int(v) for v in rect.groups()), "+ SOFT" in entry))
    return design


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def read_pin_order(path):
    sections = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line == "#" or line.startswith("# "):
            continue
        header = re.match(r"^#([NSEW])\s", line)
        if header:
            sections.append((header.group(1), []))
        elif sections:
            sections[-1][1].append(line)
        else:
            raise ValueError(f"{path}: pattern {line!r} before any side")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl stages")
    parser.add_argument("--settings", required=True, help="the design's floorplan settings (flow/settings)")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    utilization_pct = float(settings["utilization_pct"])
    pairs = settings["def_orients"]
    if len(pairs) % 2:
        raise ValueError(f"{options.settings}: def_orients is not a list of instance and orientation pairs")
    orientations = dict(zip(pairs[0::2], pairs[1::2]))
    die_area_max = float(settings["die_area_max_um2"]) if "die_area_max_um2" in settings else None

    failures = []
    sizes = read_lef_sizes(options.lef)
    flops, scan_flops = read_flops(options.liberty)
    if not flops or not scan_flops:
        failures.append("no flops found in the Liberty file")

    # utilization and outline at the floorplan
    floorplan = read_def(options.floorplan)
    dbu = floorplan["dbu"]
    if not floorplan["rows"]:
        failures.append("floorplan: no rows")
    else:
        left = min(row[0] for row in floorplan["rows"])
        bottom = min(row[1] for row in floorplan["rows"])
        right = max(row[0] + row[2] * row[4] for row in floorplan["rows"])
        top = max(row[1] for row in floorplan["rows"]) + ROW_HEIGHT * dbu
        core_area = (right - left) * (top - bottom) / dbu**2
        used = 0.0
        for name, component in floorplan["components"].items():
            if component["master"] not in sizes:
                failures.append(f"floorplan: no LEF size for {component['master']}")
                break
            width, height = sizes[component["master"]]
            used += width * height
        utilization = 100.0 * used / core_area
        print(f"floorplan utilization {utilization:.2f}% (target {utilization_pct} +- {UTILIZATION_TOLERANCE})")
        if abs(utilization - utilization_pct) > UTILIZATION_TOLERANCE:
            failures.append(f"floorplan utilization {utilization:.2f}% is off {utilization_pct}%")

    placed = read_def(options.placed)
    dbu = placed["dbu"]
    die_left, die_bottom, die_right, die_top = placed["die"]
    aspect = (die_right - die_left) / (die_top - die_bottom)
    print(f"outline {(die_right - die_left) / dbu:.2f} x {(die_top - die_bottom) / dbu:.2f} um, {aspect:.4f}:1")
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"outline {aspect:.4f}:1 is not {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}")
    die_area = (die_right - die_left) * (die_top - die_bottom) / dbu**2
    print(f"die area {die_area:.0f} um2" + (f" (at most {die_area_max:.0f})" if die_area_max else ""))
    if die_area_max and die_area > die_area_max:
        failures.append(f"die area {die_area:.0f} um2 is over {die_area_max:.0f}")

    # macros: orientation, halo, and no rows under them or their halos
    for name, orient in orientations.items():
        component = placed["components"].get(name)
        if component is None:
            failures.append(f"macro {name} missing")
            continue
        if component["orient"] != orient:
            failures.append(f"macro {name} is {component['orient']}, not {orient}")
        if not component["halo"] or min(component["halo"]) <= 0:
            failures.append(f"macro {name} has no halo")
            continue
        width, height = macro_box(component, sizes)
        x, y = component["place"]
        halo = component["halo"]
        box = (x - halo[0], y - halo[1], x + width * dbu + halo[2], y + height * dbu + halo[3])
        for row in placed["rows"]:
            row_box = (row[0], row[1], row[0] + row[2] * row[4], row[1] + ROW_HEIGHT * dbu)
            if row_box[0] < box[2] and row_box[2] > box[0] and row_box[1] < box[3] and row_box[3] > box[1]:
                failures.append(f"macro {name}: a row lies inside its keep-out")
                break

    # soft blockages over each gap between neighbouring upright macros of a row
    rows = {}
    for name, component in placed["components"].items():
        if component["master"] in sizes and component["place"] and component["orient"] in UPRIGHT \
                and name.endswith("u_macro"):
            rows.setdefault(component["place"][1], []).append((component["place"][0], name, component))
    for row in rows.values():
        row.sort()
        for (_, west, first), (_, east, second) in zip(row, row[1:]):
            gap_left = first["place"][0] + macro_box(first, sizes)[0] * dbu
            gap_right = second["place"][0]
            if gap_right - gap_left > MAX_ROW_GAP * dbu:
                continue
            covered = any(
                soft and box[0] <= gap_left + 1 and box[2] >= gap_right - 1 and box[1] <= first["place"][1] < box[3]
                for box, soft in placed["blockages"]
            )
            if not covered:
                failures.append(f"no soft blockage over the gap between {west} and {east}")

    # pins on the sides of the pin-order file, on signal layers
    sides = {}
    for side, patterns in read_pin_order(options.pin_order):
        for pattern in patterns:
            matched = [name for name in placed["pins"] if re.fullmatch(pattern, name)]
            if not matched:
                failures.append(f"pin order: {pattern!r} matches no port")
            for name in matched:
                sides[name] = side
    for name, pin in placed["pins"].items():
        if name not in sides:
            failures.append(f"port {name} is not in the pin-order file")
            continue
        if pin["place"] is None:
            failures.append(f"port {name} is not placed")
            continue
        x, y = pin["place"]
        distances = {"W": x - die_left, "E": die_right - x, "S": y - die_bottom, "N": die_top - y}
        side = min(distances, key=distances.get)
        if side != sides[name]:
            failures.append(f"port {name} is on the {side} edge, not {sides[name]}")
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"port {name} is on {pin['layer']}, outside {ROUTING_LAYERS}")

    # routing layers in the flow
    settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", "".join(
        path.read_text() for path in sorted(Path(options.flow).glob("*.tcl"))))
    if not settings:
        failures.append("flow: no set_routing_layers")
    for setting in settings:
        if setting != ROUTING_LAYERS:
            failures.append(f"flow: signal routing layers {setting}, not {ROUTING_LAYERS}")

    # every flop a scan flop, but the spare flops that placement adds for metal-only
    # changes, whose inputs are tied and which stay outside the chains
    plain = [name for name, component in placed["components"].items()
             if component["master"] in flops and component["master"] not in scan_flops
             and not re.fullmatch(r"spare_\d+_\d+", name)]
    spares = [name for name, component in placed["components"].items()
              if component["master"] in flops and re.fullmatch(r"spare_\d+_\d+", name)]
    scanned = sum(1 for component in placed["components"].values() if component["master"] in scan_flops)
    print(f"scan flops {scanned}, plain flops {len(plain)}, spare flops {len(spares)}")
    if not scanned:
        failures.append("no scan flops in the placed design")
    for name in plain[:10]:
        failures.append(f"flop {name} ({placed['components'][name]['master']}) is not a scan flop")
    unplaced = [name for name, component in placed["components"].items() if component["place"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
