import argparse
import bisect
import filecmp
import os
import re
import sys

import klayout.db as kdb

TOLERANCE_NS = 0.020
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (235, 4)
CLOSED_LAYERS = ["met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
COMPARED_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
LISTED_TYPES = {"min_pulse_width", "minimum_period"}

misses = []


class Unparsed(Exception):
    pass


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def need(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing file {path}")
    return path


# routed DEF: die and pins, in database units
def read_def(path):
    scale = die = None
    statements = []
    inside = False
    text = ""
    with open(need(path)) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text += " " + line.strip()
            if text.endswith(";"):
                statements.append(text.strip())
                text = ""
    if scale is None or die is None or len(die) != 4 or not statements:
        raise Unparsed(f"{path}: no units, die area or pins")
    pins = {}
    for statement in statements:
        head = re.match(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+) (\+ PORT .*);$", statement)
        if not head:
            raise Unparsed(f"{path}: pin statement '{statement[:70]}'")
        name, direction, use, ports = head.groups()
        shapes = []
        for port in ports.split("+ PORT")[1:]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.fullmatch(r".*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*", port)
            if not rects or not place or len(rects) != port.count("+ LAYER"):
                raise Unparsed(f"{path}: port of pin {name} ('{port[:60]}'), only placed N pins are read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corner in rects:
                box = tuple(int(value) for value in corner)
                shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        pins[name] = {"direction": direction, "use": use, "shapes": sorted(shapes)}
    return scale, die, pins


# LEF abstract, one statement a line as the router writes it
def read_lef(path):
    scale = None
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    number = 0
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.replace(";", " ;").split()
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "SYMMETRY", "SITE", "ORIGIN", "SHAPE") \
                    or key.startswith("ANTENNA"):
                continue
            if key == "DATABASE" and words[1] == "MICRONS":
                scale = int(words[2])
            elif key == "MACRO":
                macro["name"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = words[1:4]
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "PORT":
                section = "port"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs") and len(words) == 6 and words[5] == ";":
                box = tuple(round(float(value) * scale) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif key == "END":
                if section == "port":
                    section = "pin"
                elif section == "obs":
                    section = None
                elif section == "pin" and len(words) == 2:
                    section = None
            else:
                raise Unparsed(f"{path}:{number}: '{text}'")
    if scale is None or "name" not in macro or "size" not in macro:
        raise Unparsed(f"{path}: no units, macro or size")
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    macro["scale"] = scale
    return macro


def region(boxes):
    return kdb.Region([kdb.Box(*box) for box in boxes])


def check_lef(path, design, die, def_pins):
    macro = read_lef(path)
    if macro["scale"] != 1000:
        raise Unparsed(f"{path}: database units {macro['scale']}, the DEF is read at 1000")
    if macro["name"] != design or macro.get("class") != "BLOCK" or macro.get("foreign") != [design, "0", "0"]:
        miss(f"lef: macro {macro['name']} class {macro.get('class')} foreign {macro.get('foreign')}")
    size = tuple(round(value * 1000) for value in macro["size"])
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        miss(f"lef: size {macro['size']} against the die {die}")
    for name, pin in def_pins.items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            miss(f"lef: no pin {name}")
            continue
        if lef_pin.get("direction") != pin["direction"] or lef_pin.get("use") != pin["use"]:
            miss(f"lef: {name} is {lef_pin.get('direction')} {lef_pin.get('use')}, the DEF has {pin['direction']} {pin['use']}")
        if lef_pin["shapes"] != pin["shapes"]:
            moved = sorted(set(lef_pin["shapes"]) ^ set(pin["shapes"]))[:2]
            miss(f"lef: {name} shapes differ from the DEF, such as {moved}")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        miss(f"lef: pin {name} is not in the DEF")

    outline = region([die])
    for layer in CLOSED_LAYERS:
        if not (outline - region(macro["obs"].get(layer, []))).is_empty():
            miss(f"lef: {layer} is not obstructed over the whole die")
    # open on met5 are the pins and, in line with each, the way out to the die's edges
    pin_boxes = [box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == OPEN_LAYER]
    ways = []
    for box in pin_boxes:
        if box[2] - box[0] >= box[3] - box[1]:
            ways += [(die[0], box[1], box[0], box[3]), (box[2], box[1], die[2], box[3])]
        else:
            ways += [(box[0], die[1], box[2], box[1]), (box[0], box[3], box[2], die[3])]
    pins = region(pin_boxes)
    free = pins + region([way for way in ways if way[0] < way[2] and way[1] < way[3]])
    blocked = region(macro["obs"].get(OPEN_LAYER, []))
    if not (blocked & pins).is_empty():
        miss(f"lef: the {OPEN_LAYER} obstruction covers supply pins")
    if not (outline - blocked).xor(free).is_empty():
        miss(f"lef: {OPEN_LAYER} is open elsewhere than over its pins and their way to the edges")
    print(f"lef: {len(macro['pins'])} pins, size {macro['size'][0]} x {macro['size'][1]} um, "
          f"obstructions on {', '.join(sorted(macro['obs']))}, {OPEN_LAYER} open over {len(pin_boxes)} pin shapes")
    return set(macro["pins"]), outline - blocked - pins


def check_gds(path, design, die, def_pins, open_area):
    layout = kdb.Layout()
    layout.read(need(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        miss(f"gds: top cells {tops}")
        return set()
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.bbox_per_layer(boundary) != kdb.Box(*die):
        miss(f"gds: boundary {BOUNDARY} is not the die {die}")
    labelled = set()
    for layer, number in GDS_LAYERS.items():
        wanted = [(name, box) for name, pin in def_pins.items() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        shapes = {}
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if not shape.is_text():
                    box = shape.bbox()
                    shapes[(box.left, box.bottom, box.right, box.top)] = shapes.get((box.left, box.bottom, box.right, box.top), 0) + 1
        labels = []
        if label_index is not None:
            labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(label_index).each() if shape.is_text()]
        if sum(shapes.values()) != len(wanted):
            miss(f"gds: {sum(shapes.values())} pin shapes on {number}/{PIN_DATATYPE}, the DEF has {len(wanted)} on {layer}")
        for name, box in wanted:
            if not shapes.get(box):
                miss(f"gds: no pin shape of {name} at {box} on {number}/{PIN_DATATYPE}")
        for text, point in labels:
            boxes = [box for name, box in wanted if name == text]
            if not boxes:
                miss(f"gds: label {text} on {number}/{LABEL_DATATYPE} names no pin on {layer}")
            elif not any(box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3] for box in boxes):
                miss(f"gds: label {text} at {point} lies off its pin shapes")
            else:
                labelled.add(text)
    for name in def_pins:
        if name not in labelled:
            miss(f"gds: no label of pin {name}")

    # the abstract leaves met5 open off the pins only where the layout has no metal
    number = GDS_LAYERS[OPEN_LAYER]
    metal = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer == number and layout.get_info(index).datatype not in (LABEL_DATATYPE, 44)]
    drawn = kdb.Region(kdb.RecursiveShapeIterator(layout, top, metal))
    if not (drawn & open_area).is_empty():
        miss(f"gds: {OPEN_LAYER} metal lies where the abstract leaves {OPEN_LAYER} open, at {(drawn & open_area).bbox()}")
    print(f"gds: top cell {design}, {len(labelled)} pins labelled on their shapes, no {OPEN_LAYER} metal in the abstract's open area")
    return labelled


def verilog_ports(path, design):
    ports = {}
    with open(need(path)) as stream:
        head = ""
        for line in stream:
            head += line
            if ");" in line:
                break
        if not re.match(rf"\s*module {re.escape(design)} \(", head):
            raise Unparsed(f"{path}: no module {design} at the top")
        listed = re.findall(r"[\w\\\[\]]+", head.split("(", 1)[1])
        for line in stream:
            text = line.strip()
            if not text:
                continue
            declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text)
            if not declared:
                break
            kind, high, low, name = declared.groups()
            if high is None:
                ports[name] = kind
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = kind
    if sorted(listed) != sorted({name.split("[")[0] for name in ports}):
        raise Unparsed(f"{path}: port list and declarations of {design} differ")
    return ports


def count_instances(path):
    pattern = re.compile(r"^ (\w+) +(\\\S+|\w+) +\(")
    with open(path) as stream:
        return sum(1 for line in stream if pattern.match(line))


def check_netlists(handoff, design, netlist, def_pins):
    found = {}
    plain = os.path.join(handoff, f"{design}.v")
    power = os.path.join(handoff, f"{design}_pg.v")
    if not filecmp.cmp(need(plain), need(netlist), shallow=False):
        miss(f"netlist: {plain} is not the final netlist {netlist}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for path, supplies in ((plain, False), (power, True)):
        ports = verilog_ports(path, design)
        for name, pin in def_pins.items():
            if pin["use"] != "SIGNAL" and not supplies:
                continue
            if ports.get(name) != directions[pin["direction"]]:
                miss(f"netlist: {os.path.basename(path)} has {name} as {ports.get(name)}")
        extra = set(ports) - set(def_pins)
        if extra:
            miss(f"netlist: {os.path.basename(path)} has ports {sorted(extra)[:4]} that the DEF lacks")
        found[os.path.basename(path)] = set(ports)
    plain_count = count_instances(plain)
    power_count = count_instances(power)
    if plain_count != power_count or plain_count == 0:
        miss(f"netlist: {plain_count} instances in {design}.v, {power_count} in {design}_pg.v")
    print(f"netlist: {design}.v is the final netlist, {plain_count} instances in each")
    return found


# Liberty, read in full
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\r?\n)|([^\s{}();:,"\\]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unparsed(f"{path}:{line}: '{text[position:position + 40].strip()}'")
            return tokens
        position = match.end()
        if match.group(2):
            tokens.append(match.group(2)[1:-1])
        elif match.group(3) or match.group(5):
            tokens.append(match.group(3) or match.group(5))


def read_liberty(path):
    tokens = liberty_tokens(open(need(path)).read(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"{path}: '{token}' where '{expected}' belongs, near token {position}")
        position += 1
        return token

    def group():
        kind = take()
        take("(")
        values = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        node = {"kind": kind, "args": values, "attrs": {}, "groups": [], "complex": []}
        if tokens[position] == ";":
            take()
            return node, False
        take("{")
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = take()
                take(":")
                node["attrs"][key] = take()
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif tokens[position + 1] == "(":
                child, is_group = group()
                (node["groups"] if is_group else node["complex"]).append(child)
            else:
                raise Unparsed(f"{path}: '{tokens[position]}' near token {position}")
        take("}")
        return node, True

    root, _ = group()
    if position != len(tokens):
        raise Unparsed(f"{path}: text after the library group")
    return root


def numbers(text):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Unparsed(f"table entry '{text[:40]}'")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def lookup(templates, table, point):
    name = table["args"][0]
    rows = [numbers(row) for complex_ in table["complex"] if complex_["kind"] == "values" for row in complex_["args"]]
    if name == "scalar":
        return rows[0][0]
    if name not in templates:
        raise Unparsed(f"table template {name}")
    template = templates[name]
    axes = {}
    for source in (template["complex"], table["complex"]):
        for complex_ in source:
            if complex_["kind"].startswith("index_"):
                axes[complex_["kind"]] = numbers(complex_["args"][0])
    variables = [template["attrs"].get("variable_1"), template["attrs"].get("variable_2")]
    first = axes.get("index_1")
    second = axes.get("index_2")
    if first is None or (second is None) != (variables[1] is None):
        raise Unparsed(f"template {name} axes")
    if second is None:
        if len(rows) != 1 or len(rows[0]) != len(first):
            raise Unparsed(f"table of template {name} has the wrong size")
        return interpolate(first, rows[0], point[variables[0]])
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise Unparsed(f"table of template {name} has the wrong size")
    column = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, column, point[variables[0]])


def corner_conditions(corner):
    match = re.fullmatch(r"\w\w_(n?)(\d+)C_(\d)v(\d\d)", corner)
    if not match:
        raise Unparsed(f"corner name {corner}")
    temperature = -int(match.group(2)) if match.group(1) else int(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def liberty_arcs(path, design, library, corner, load, def_pins, clock_ports):
    root = read_liberty(path)
    if root["kind"] != "library" or root["args"] != [f"{library}_{corner}"]:
        miss(f"liberty: {os.path.basename(path)} is library {root['args']}")
    temperature, voltage = corner_conditions(corner)
    attrs = root["attrs"]
    if float(attrs.get("nom_temperature", "nan")) != temperature or float(attrs.get("nom_voltage", "nan")) != voltage:
        miss(f"liberty: {corner} view is at {attrs.get('nom_temperature')} C, {attrs.get('nom_voltage')} V")
    if attrs.get("time_unit") != "1ns" or not any(c["kind"] == "capacitive_load_unit" and c["args"] == ["1", "pF"] for c in root["complex"]):
        miss(f"liberty: {corner} view is not in ns and pF")
    templates = {group["args"][0]: group for group in root["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in root["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [design]:
        miss(f"liberty: {corner} view has cells {[cell['args'] for cell in cells]}")
        return set(), {}, 0
    pins = {}
    supplies = set()
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
        elif group["kind"] == "pg_pin":
            supplies.add(group["args"][0])
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name, pin in def_pins.items():
        if pin["use"] != "SIGNAL":
            if name not in supplies:
                miss(f"liberty: {corner} view has no supply pin {name}")
        elif name not in pins:
            miss(f"liberty: {corner} view has no pin {name}")
        elif pins[name]["attrs"].get("direction") != directions[pin["direction"]]:
            miss(f"liberty: {corner} view has {name} as {pins[name]['attrs'].get('direction')}")
    for name in set(pins) - set(def_pins):
        miss(f"liberty: {corner} view has pin {name} that the DEF lacks")

    arcs = {}
    listed = 0
    for name, pin in pins.items():
        output = pin["attrs"].get("direction") == "output"
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": float(pin["attrs"].get("capacitance", 0)) + load}
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            related = timing["attrs"].get("related_pin", name)
            if kind in LISTED_TYPES:
                listed += 1
                continue
            if kind not in COMPARED_TYPES:
                raise Unparsed(f"{path}: timing type {kind} on {name}")
            if kind != "min_clock_tree_path" and kind != "max_clock_tree_path" and related not in clock_ports:
                miss(f"liberty: {corner} arc of {name} is related to {related}, no clock port")
            for table in timing["groups"]:
                if table["kind"] in ("rise_transition", "fall_transition"):
                    continue
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(table["kind"])
                if edge is None:
                    raise Unparsed(f"{path}: table {table['kind']} on {name}")
                if kind == "rising_edge":
                    check = "delay_min" if "sdf_cond" in timing["attrs"] else "delay_max"
                elif kind.endswith("clock_tree_path"):
                    check = "insertion_" + kind.split("_")[0]
                else:
                    check = kind.split("_")[0]
                key = (check, name, edge)
                if key in arcs:
                    raise Unparsed(f"{path}: two {check} {edge} arcs on {name}")
                arcs[key] = (related, lookup(templates, table, point))
    return set(pins) | supplies, arcs, listed


def read_port_timing(path, mode, corner):
    timing = {}
    with open(need(path)) as stream:
        first = stream.readline()
        if not first.startswith("# port timing of ") or f", {mode} mode at {corner}:" not in first:
            raise Unparsed(f"{path}: header '{first.strip()}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("rise", "fall"):
                raise Unparsed(f"{path}:{number}: '{line.strip()}'")
            try:
                timing[(fields[0], fields[1], fields[2])] = (fields[3], float(fields[4]))
            except ValueError:
                raise Unparsed(f"{path}:{number}: '{line.strip()}'")
    if not timing:
        raise Unparsed(f"{path}: no timing")
    return timing


def sdc_clock_ports(paths, def_pins):
    ports = set()
    for path in paths:
        ports.update(re.findall(r"^create_clock .*\[get_ports (\w+)\]\s*$", open(need(path)).read(), re.M))
    if not ports or not ports <= set(def_pins):
        raise Unparsed(f"clock ports {sorted(ports)} of {paths}")
    return ports


def sdc_load(paths):
    loads = []
    for path in paths:
        loads += re.findall(r"^set_load ([0-9.]+) \[all_outputs\]\s*$", open(path).read(), re.M)
    if len(loads) != 1:
        raise Unparsed(f"{len(loads)} output loads in {paths}, one wanted")
    return float(loads[0])


def check_timing(handoff, work, design, modes, libraries, corners, load, def_pins, clock_ports):
    names = {}
    rows = []
    for mode, library in zip(modes, libraries):
        for corner in corners:
            path = os.path.join(handoff, f"{library}_{corner}.lib")
            ports, arcs, listed = liberty_arcs(path, design, library, corner, load, def_pins, clock_ports)
            names[os.path.basename(path)] = ports
            timed = read_port_timing(os.path.join(work, f"port_timing_{mode}_{corner}.tsv"), mode, corner)
            where = f"{mode} {corner}"
            for key in sorted(set(arcs) - set(timed)):
                miss(f"timing: {where} view has a {key[0]} {key[2]} arc on {key[1]} that the block does not time")
            for key in sorted(set(timed) - set(arcs)):
                miss(f"timing: {where} view lacks the {key[0]} {key[2]} arc on {key[1]} that the block times")
            worst = {}
            counts = {}
            for key in sorted(set(arcs) & set(timed)):
                related, value = arcs[key]
                clock, measured = timed[key]
                if clock != related:
                    miss(f"timing: {where} {key[0]} {key[2]} on {key[1]} is related to {related}, the block times it on {clock}")
                difference = value - measured
                if abs(difference) > TOLERANCE_NS:
                    miss(f"timing: {where} {key[0]} {key[2]} on {key[1]}: view {value:.4f} ns, block {measured:.4f} ns")
                kind = key[0]
                if kind not in worst or abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, key[1], key[2])
                counts[kind] = counts.get(kind, 0) + 1
            for kind in ("setup", "hold", "delay_max", "delay_min", "insertion_min", "insertion_max"):
                if kind in worst:
                    difference, port, edge = worst[kind]
                    rows.append((mode, corner, kind, counts[kind], difference * 1000, f"{port} {edge}"))
            rows.append((mode, corner, "not compared", listed, None, "min_pulse_width, minimum_period"))
    print(f"timing: view against the block timed again, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    print(f"  {'mode':<6} {'corner':<13} {'arc':<14} {'arcs':>5} {'worst ps':>9}  where")
    for mode, corner, kind, count, difference, where in rows:
        worst = f"{difference:9.1f}" if difference is not None else f"{'':9}"
        print(f"  {mode:<6} {corner:<13} {kind:<14} {count:5d} {worst}  {where}")
    return names


# each mode's hand-off constraints at each grade and corner
def cases(modes, grades, corners):
    return [(mode, grade, corner) for mode in modes for grade in grades for corner in corners]


def pattern_matches(pattern, ports):
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return [port for port in ports if re.fullmatch(expression, port)]


def sdc_port_names(path, ports):
    text = open(need(path)).read()
    calls = re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\s\]\[{}]+)\s*\]", text)
    if len(calls) != text.count("get_ports"):
        raise Unparsed(f"{path}: {text.count('get_ports')} get_ports, {len(calls)} read")
    named = set()
    for call in calls:
        for pattern in call.strip("{}").split():
            if "$" in pattern or "[" in pattern and "]" not in pattern:
                raise Unparsed(f"{path}: port pattern '{pattern}'")
            matched = pattern_matches(pattern, ports)
            if not matched:
                miss(f"sdc: {os.path.basename(path)} names '{pattern}', which matches no port")
            named.update(matched)
    return named


# what a self-contained SDC must not hold, read outside comments and braces
SDC_FORBIDDEN = [
    (re.compile(r"^\s*(source|include|read_sdc)\b"), "reads another file"),
    (re.compile(r"\$"), "uses a variable"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "asks for the clock arrival"),
    (re.compile(r"-reference_pin\b"), "counts from a register"),
    (re.compile(r"\bget_cells\b|-filter\b"), "finds cells by pattern"),
    (re.compile(r"/opt/|constraints/|::"), "names a path or a variable of the session"),
]


def sdc_code(line):
    code = line.split(";#")[0]
    if code.lstrip().startswith("#"):
        return ""
    return re.sub(r"\{[^{}]*\}", "{}", code)


def check_sdc(handoff, design, modes, grades, corners, def_pins):
    signals = sorted(name for name, pin in def_pins.items() if pin["use"] == "SIGNAL")
    named = {}
    for mode, grade, corner in cases(modes, grades, corners):
        path = os.path.join(handoff, f"{design}_{mode}_{grade}_{corner}.sdc")
        with open(need(path)) as stream:
            for number, line in enumerate(stream, 1):
                code = sdc_code(line)
                for pattern, why in SDC_FORBIDDEN:
                    if pattern.search(code):
                        miss(f"sdc: {os.path.basename(path)}:{number} {why}: '{line.strip()[:70]}'")
        ports = sdc_port_names(path, signals)
        unnamed = sorted(set(signals) - ports)
        if unnamed:
            miss(f"sdc: {os.path.basename(path)} names no constraint on {unnamed[:6]}")
        named[os.path.basename(path)] = ports
    print(f"sdc: {len(named)} files, each names every one of the {len(signals)} signal ports and reads no other file")
    return named


# constraints as the timer holds them (write_sdc), one command a line
def read_effective(path):
    commands = []
    text = ""
    with open(need(path)) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not text and (not line.strip() or line.startswith("#")):
                continue
            text += line.rstrip("\\") + " " if line.endswith("\\") else line
            if not line.endswith("\\"):
                commands.append(" ".join(text.replace("\\", "").split()))
                text = ""
    if text or not commands:
        raise Unparsed(f"{path}: no commands, or a command cut short")
    others = []
    delays = set()
    pattern = re.compile(r"(set_input_delay|set_output_delay) -?[0-9.]+ -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]")
    for command in commands:
        if not command.startswith(("set_input_delay", "set_output_delay")):
            others.append(command)
            continue
        match = pattern.fullmatch(command)
        if not match:
            raise Unparsed(f"{path}: '{command[:80]}'")
        kind, clock, flags, port = match.groups()
        flags = re.sub(r"-reference_pin \[get_pins \{\S+\}\]|-add_delay|-source_latency_included", "", flags).split()
        if len(flags) != 1 or flags[0] not in ("-min", "-max"):
            raise Unparsed(f"{path}: flags {flags} in '{command[:80]}'")
        delays.add((kind, clock, flags[0], port))
    return sorted(others), delays


def check_effective(work, modes, grades, corners):
    rows = []
    for mode, grade, corner in cases(modes, grades, corners):
        where = f"{mode} {grade} {corner}"
        signed, signed_delays = read_effective(os.path.join(work, f"constraints_{mode}_{grade}_{corner}.sdc"))
        handed, handed_delays = read_effective(os.path.join(work, f"sdc_check_{mode}_{grade}_{corner}.sdc"))
        if signed != handed:
            changed = sorted(set(signed) ^ set(handed))[:2]
            miss(f"sdc: {where} hand-off constraints differ from the repository's as read, such as {changed}")
        if signed_delays != handed_delays:
            changed = sorted(signed_delays ^ handed_delays)[:2]
            miss(f"sdc: {where} hand-off port delays differ in kind, clock, side or port, such as {changed}")
        rows.append((mode, grade, corner, len(signed), len(signed_delays)))
    print("sdc: as read by the timer, each hand-off SDC holds the repository's constraints, port delays aside")
    print(f"  {'mode':<6} {'grade':>5} {'corner':<13} {'commands':>8} {'delays':>6}")
    for mode, grade, corner, commands, delays in rows:
        print(f"  {mode:<6} {grade:>5} {corner:<13} {commands:8d} {delays:6d}")


def slack_value(text, path, number):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{path}:{number}: slack '{text}'")


def read_port_slack(path, design, mode, corner):
    slacks = {}
    with open(need(path)) as stream:
        first = stream.readline()
        if not first.startswith(f"# port slack of {design}, {mode} mode at {corner}:"):
            raise Unparsed(f"{path}: header '{first.strip()}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise Unparsed(f"{path}:{number}: '{line.strip()}'")
            slacks[fields[0]] = (fields[1], slack_value(fields[2], path, number), slack_value(fields[3], path, number))
    if not slacks:
        raise Unparsed(f"{path}: no ports")
    return slacks


# The sign-off's own report gives the worst path at each endpoint, so the slack of every
# output port and of the paths that the listed ends take from each input.
def read_signoff_slack(path, layout):
    if os.path.getmtime(need(path)) < os.path.getmtime(layout):
        raise Unparsed(f"{path} is older than {layout}")
    ends = {}
    starts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Unparsed(f"{path}:{number}: '{line.strip()[:80]}'")
            side = "setup" if fields[1] == "max" else "hold"
            value = slack_value(fields[4], path, number)
            if value is None:
                continue
            table = ends if fields[3] == "1" else starts
            key = (fields[5] if fields[3] == "1" else fields[6], side)
            table[key] = min(table.get(key, value), value)
    if not ends:
        raise Unparsed(f"{path}: no port slack")
    return ends, starts


def check_port_slack(work, signoff, layout, design, modes, grades, corners):
    rows = []
    for mode, grade, corner in cases(modes, grades, corners):
        where = f"{mode} {grade} {corner}"
        handed = read_port_slack(os.path.join(work, f"sdc_check_{mode}_{grade}_{corner}.tsv"), design, mode, corner)
        session = read_port_slack(os.path.join(work, f"port_slack_{mode}_{grade}_{corner}.tsv"), design, mode, corner)
        ends, starts = read_signoff_slack(os.path.join(signoff[grade], mode, corner, "sta.tsv"), layout)
        if set(handed) != set(session):
            miss(f"slack: {where} hand-off timing and the session differ in ports, such as {sorted(set(handed) ^ set(session))[:4]}")
        worst = {}
        untimed = 0
        agreed = listed = 0
        for port in sorted(set(handed) & set(session)):
            direction = handed[port][0]
            for index, side in ((1, "setup"), (2, "hold")):
                value = handed[port][index]
                if direction == "output":
                    reference = ends.get((port, side))
                else:
                    reference = session[port][index]
                    path = starts.get((port, side))
                    if path is not None:
                        listed += 1
                        if reference is None or reference > path + TOLERANCE_NS:
                            miss(f"slack: {where} session reads {side} at {port} as {reference}, sign-off lists a path from it at {path:.4f} ns")
                        elif abs(reference - path) <= 0.001:
                            agreed += 1
                if value is None and reference is None:
                    untimed += 1
                    continue
                if value is None or reference is None:
                    miss(f"slack: {where} {side} at {port} is {value} with the hand-off SDC, {reference} as signed off")
                    continue
                difference = value - reference
                if abs(difference) > TOLERANCE_NS:
                    miss(f"slack: {where} {side} at {port}: hand-off {value:.4f} ns, signed off {reference:.4f} ns")
                key = (direction, side)
                count, largest, at = worst.get(key, (0, 0.0, ""))
                if abs(difference) >= abs(largest):
                    largest, at = difference, port
                worst[key] = (count + 1, largest, at)
        for (direction, side), (count, largest, at) in sorted(worst.items()):
            rows.append((mode, grade, corner, f"{direction} {side}", count, largest * 1000, at))
        rows.append((mode, grade, corner, "untimed", untimed, None, "port and side with no path in either"))
        rows.append((mode, grade, corner, "session", listed, None,
                     f"input paths that sign-off lists, none under the session's slack, {agreed} equal to 1 ps"))
    print(f"slack: ports timed with each hand-off SDC against the sign-off, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    print("  outputs against the sign-off's report, inputs against a session that reads the repository's constraints")
    print(f"  {'mode':<6} {'grade':>5} {'corner':<13} {'slack':<14} {'ports':>5} {'worst ps':>9}  where")
    for mode, grade, corner, kind, count, difference, where in rows:
        worst = f"{difference:9.1f}" if difference is not None else f"{'':9}"
        print(f"  {mode:<6} {grade:>5} {corner:<13} {kind:<14} {count:5d} {worst}  {where}")


def check_pin_table(path, die, scale, def_pins):
    with open(need(path)) as stream:
        lines = stream.read().split("\n")
    if not lines[0].startswith("# generated by ") or lines[1] != "name,direction,side,layer,x_um,y_um,width_um,height_um":
        raise Unparsed(f"{path}: header")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        if not line:
            continue
        fields = line.split(",")
        if len(fields) != 8:
            raise Unparsed(f"{path}:{number}: '{line}'")
        try:
            rows.append((fields[0], fields[1], fields[2], fields[3]) + tuple(round(float(value) * scale * 2) for value in fields[4:]))
        except ValueError:
            raise Unparsed(f"{path}:{number}: '{line}'")
    wanted = []
    for name, pin in def_pins.items():
        for layer, box in pin["shapes"]:
            side = "W" if box[0] == die[0] else "E" if box[2] == die[2] else "S" if box[1] == die[1] else "N" if box[3] == die[3] else "area"
            wanted.append((name, pin["direction"].lower(), side, layer, box[0] + box[2], box[1] + box[3],
                           2 * (box[2] - box[0]), 2 * (box[3] - box[1])))
    if sorted(rows) != sorted(wanted):
        different = sorted(set(rows) ^ set(wanted))[:2]
        miss(f"pins: {os.path.basename(path)} differs from the DEF, such as {different}")
    print(f"pins: {len(rows)} rows, {len({row[0] for row in rows})} pins")
    return {row[0] for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off view back and hold it to the layout")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--constraints", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--signoff-timing", nargs="+", required=True, metavar="GRADE=FOLDER")
    arguments = parser.parse_args()
    if len(arguments.libraries) != len(arguments.modes):
        sys.exit("check_views: one library name a mode")
    signoff = dict(item.split("=", 1) for item in arguments.signoff_timing if "=" in item)
    if len(signoff) != len(arguments.signoff_timing) or sorted(signoff) != sorted(arguments.grades):
        sys.exit(f"check_views: one sign-off timing folder a grade, for grades {arguments.grades}")
    grades = arguments.grades
    design = arguments.design
    handoff = arguments.handoff
    corners = arguments.corners
    modes = arguments.modes

    try:
        scale, die, def_pins = read_def(arguments.def_file)
        if scale != 1000:
            raise Unparsed(f"{arguments.def_file}: {scale} units a micron")
        expected = {f"{design}{suffix}" for suffix in (".gds", ".lef", ".def", ".v", "_pg.v", "_pins.csv")}
        for corner in corners:
            expected.add(f"{design}_{corner}.spef")
            for mode, library in zip(modes, arguments.libraries):
                expected.add(f"{library}_{corner}.lib")
                expected.update(f"{design}_{mode}_{grade}_{corner}.sdc" for grade in grades)
        present = set(os.listdir(handoff)) if os.path.isdir(handoff) else set()
        for name in sorted(present - expected):
            miss(f"handoff: {name} is no hand-off view")
        handoff_def = os.path.join(handoff, f"{design}.def")
        if not filecmp.cmp(need(handoff_def), arguments.def_file, shallow=False):
            miss(f"def: {handoff_def} is not the routed DEF")
        gds = os.path.join(handoff, f"{design}.gds")
        if not filecmp.cmp(need(gds), need(arguments.gds), shallow=False):
            miss(f"gds: {gds} is not the merged stream {arguments.gds}")
        for corner in corners:
            with open(need(os.path.join(handoff, f"{design}_{corner}.spef"))) as stream:
                head = [stream.readline() for _ in range(3)]
            if not head[0].startswith("*SPEF") or head[1].strip() != f'*DESIGN "{design}"':
                miss(f"spef: {design}_{corner}.spef does not describe {design}")
        clock_ports = sdc_clock_ports(arguments.constraints, def_pins)

        seen = {}
        seen["lef"], open_area = check_lef(os.path.join(handoff, f"{design}.lef"), design, die, def_pins)
        seen["gds"] = check_gds(gds, design, die, def_pins, open_area)
        seen.update(check_netlists(handoff, design, arguments.netlist, def_pins))
        load = sdc_load(arguments.constraints)
        seen.update(check_timing(handoff, arguments.work, design, modes, arguments.libraries, corners, load, def_pins, clock_ports))
        seen.update(check_sdc(handoff, design, modes, grades, corners, def_pins))
        check_effective(arguments.work, modes, grades, corners)
        check_port_slack(arguments.work, signoff, arguments.def_file, design, modes, grades, corners)
        seen["pins.csv"] = check_pin_table(os.path.join(handoff, f"{design}_pins.csv"), die, scale, def_pins)
    except (Unparsed, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    print("ports: each DEF port in each view (supplies are not named by the constraints)")
    print(f"  {'view':<26} {'ports':>5} {'missing':>7}")
    for view, names in seen.items():
        wanted = [name for name, pin in def_pins.items() if pin["use"] == "SIGNAL" or not view.endswith(".sdc")]
        if view == f"{design}.v":
            wanted = [name for name in wanted if def_pins[name]["use"] == "SIGNAL"]
        missing = [name for name in wanted if name not in names]
        print(f"  {view:<26} {len(names):5d} {len(missing):7d}")
        if missing:
            miss(f"ports: {view} lacks {missing[:6]}")
    if misses:
        print(f"FAIL {len(misses)} misses")
        sys.exit(1)
    print("PASS every view agrees with the layout")


main()
