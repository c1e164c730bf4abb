import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def fail(message):
    sys.exit(f"abstract: {message}")


def subtract(outline, holes):
    """Rectangles that cover outline less the holes, cut in whichever direction gives fewer."""
    across = cut(outline, holes)
    flip = lambda box: (box[1], box[0], box[3], box[2])
    upright = [flip(box) for box in cut(flip(outline), [flip(hole) for hole in holes])]
    return min(across, upright, key=len)


def cut(outline, holes):
    left, bottom, right, top = outline
    edges = {bottom, top}
    for hole in holes:
        edges.update(min(max(y, bottom), top) for y in (hole[1], hole[3]))
    edges = sorted(edges)
    pieces = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        x = left
        for start, end in spans:
            if start > x:
                pieces.append((x, low, min(start, right), high))
            x = max(x, end)
        if x < right:
            pieces.append((x, low, right, high))
    pieces.sort(key=lambda piece: (piece[0], piece[2], piece[1]))
    merged = []
    for piece in pieces:
        last = merged[-1] if merged else None
        if last and last[0] == piece[0] and last[2] == piece[2] and last[3] == piece[1]:
            merged[-1] = (last[0], last[1], last[2], piece[3])
        else:
            merged.append(piece)
    return merged


def corridors(outline, box):
    """Strips from a pin to the die's edges along its length, which the top reaches it by."""
    left, bottom, right, top = outline
    if box[2] - box[0] >= box[3] - box[1]:
        strips = [(left, box[1], box[0], box[3]), (box[2], box[1], right, box[3])]
    else:
        strips = [(box[0], bottom, box[2], box[1]), (box[0], box[3], box[2], top)]
    return [strip for strip in strips if strip[0] < strip[2] and strip[1] < strip[3]]


def microns(value, scale):
    return round(float(value) * scale)


def decimal(value, scale):
    digits = len(str(scale)) - 1
    return f"{value / scale:.{digits}f}".rstrip("0").rstrip(".")


def write_lef(arguments):
    lines = open(arguments.raw).read().split("\n")
    scale = None
    size = None
    pin = None
    port = False
    layer = None
    pin_shapes = {}
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            scale = int(words[2])
        elif words[0] == "SIZE":
            size = (microns(words[1], scale), microns(words[3], scale))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "PORT":
            port = True
        elif words[0] == "OBS":
            obs_start = number
        elif words[0] == "LAYER" and (port or obs_start is not None):
            layer = words[1]
        elif words[0] == "RECT" and port:
            box = tuple(microns(value, scale) for value in words[1:5])
            pin_shapes.setdefault(layer, []).append(box)
        elif words[0] == "END":
            if port:
                port = False
            elif obs_start is not None and obs_end is None and len(words) == 1:
                obs_end = number
            elif pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if scale is None or size is None or obs_start is None or obs_end is None:
        fail(f"{arguments.raw} has no units, size or obstruction section")

    # keep the obstruction of each layer as written, except the layers to open
    kept = []
    current = None
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ; ").split()
        if words and words[0] == "LAYER":
            current = words[1]
        if current not in arguments.open:
            kept.append(line)
    outline = (0, 0, size[0], size[1])
    opened = []
    for name in arguments.open:
        holes = pin_shapes.get(name)
        if not holes:
            fail(f"no pin on {name} to open the obstruction for")
        holes = holes + [strip for box in holes for strip in corridors(outline, box)]
        opened.append(f"    LAYER {name} ;")
        for box in subtract(outline, holes):
            opened.append("     RECT  " + " ".join(decimal(value, scale) for value in box) + " ;")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines[:obs_start + 1] + kept + opened + lines[obs_end:]))
    print(f"abstract: {arguments.out}, {', '.join(arguments.open)} obstructed except {sum(len(pin_shapes[name]) for name in arguments.open)} pin shapes "
          "and their way to the die's edges")


def read_def_pins(path):
    scale = None
    die = None
    pins = []
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                pins.append(statement.strip())
                statement = ""
    if scale is None or die is None or len(die) != 4 or not inside:
        fail(f"{path} has no units, die area or pins")
    return scale, die, [parse_pin(text, path) for text in pins]


def parse_pin(text, path):
    head = re.match(r"- (\S+) \+ NET \S+(.*)$", text)
    if not head:
        fail(f"{path}: cannot read pin statement '{text[:60]}'")
    name, rest = head.groups()
    direction = re.search(r"\+ DIRECTION (\w+)", rest)
    use = re.search(r"\+ USE (\w+)", rest)
    shapes = []
    for port in rest.split("+ PORT")[1:]:
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layers or not place:
            fail(f"{path}: pin {name} has a port without shapes or place")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            fail(f"{path}: pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in layers:
            x0, y0 = turn(int(corners[0]), int(corners[1]))
            x1, y1 = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    if not direction or not shapes:
        fail(f"{path}: pin {name} has no direction or no port")
    return {"name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def side_of(box, die):
    if box[0] == die[0]:
        return "W"
    if box[2] == die[2]:
        return "E"
    if box[1] == die[1]:
        return "S"
    if box[3] == die[3]:
        return "N"
    return "area"


def write_pins(arguments):
    scale, die, pins = read_def_pins(arguments.def_file)
    rows = []
    for pin in pins:
        for layer, box in pin["shapes"]:
            side = side_of(box, die)
            x = (box[0] + box[2]) / 2 / scale
            y = (box[1] + box[3]) / 2 / scale
            along = {"N": x, "S": x, "E": y, "W": y}.get(side, y)
            rows.append((["N", "E", "S", "W", "area"].index(side), along, pin["name"], pin["direction"].lower(),
                         side, layer, x, y, (box[2] - box[0]) / scale, (box[3] - box[1]) / scale))
    rows.sort(key=lambda row: row[:3])
    with open(arguments.out, "w") as stream:
        stream.write(f"# generated by scripts/abstract.py from {arguments.def_file}; do not edit\n")
        stream.write("name,direction,side,layer,x_um,y_um,width_um,height_um\n")
        for row in rows:
            stream.write("{},{},{},{},{:.4f},{:.4f},{:.3f},{:.3f}\n".format(*row[2:]))
    print(f"abstract: {arguments.out}, {len(pins)} pins in {len(rows)} shapes")


parser = argparse.ArgumentParser(description="Abstract and pin table of the routed block")
commands = parser.add_subparsers(dest="command", required=True)
lef = commands.add_parser("lef", help="open the obstruction of the given layers over their pins and on to the edges")
lef.add_argument("--raw", required=True)
lef.add_argument("--open", nargs="+", default=["met5"])
lef.add_argument("--out", required=True)
lef.set_defaults(run=write_lef)
pin_table = commands.add_parser("pins", help="pin table from the routed DEF")
pin_table.add_argument("--def", dest="def_file", required=True)
pin_table.add_argument("--out", required=True)
pin_table.set_defaults(run=write_pins)
arguments = parser.parse_args()
arguments.run(arguments)
