#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
RESET_PINS = ("RESET_B", "SET_B")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal|clkdlybuf)")
REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df|sky130_fd_sc_hd__dl")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        self.ports = set()
        text = open(path).read()
        for direction in re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
            for name in direction.split(","):
                self.ports.add(name.strip())
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if REGISTER.match(master):
                self.registers[base(name)] = name

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))


def base(name):
    return name.split("$")[0]


def plain(name):
    # the database holds names without the netlist's escape
    name = name[1:] if name.startswith("\\") else name
    return name.replace(r"\[", "[").replace(r"\]", "]")


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


class Patch:
    def __init__(self, routed, reference, places, prefix):
        self.routed = routed
        self.reference = reference
        self.places = places
        self.prefix = prefix
        self.lines = []
        self.copied_nets = {}
        self.created_cells = set()
        self.new_registers = {}
        self.changed_pins = set()
        self.moved_nets = set()
        self.anchor = None

    def emit(self, *words):
        self.lines.append(" ".join("{%s}" % word for word in words))

    def place_of(self, name):
        return self.places.get(plain(name))

    # A reference net is found in the routed design as a register's output, as a port, or on
    # an input pin of a register or macro that the patch leaves alone, the nearest one.
    def find_routed(self, net):
        driver = self.reference.driver.get(net)
        if driver and self.reference.is_register(driver[0]):
            key = base(driver[0])
            if key in self.new_registers:
                return self.new_registers[key]
            routed_name = self.routed.registers.get(key)
            if routed_name is None:
                sys.exit(f"eco_cones: register {key} is neither in the routed design nor new")
            return plain(self.routed.cells[routed_name][1][driver[1]])
        candidates = []
        for cell, pin in self.reference.sinks.get(net, []):
            if not self.reference.is_register(cell) and not self.reference.cells[cell][0].startswith("sky130_sram"):
                continue
            routed_name = self.routed.registers.get(base(cell)) if self.reference.is_register(cell) else (
                cell if cell in self.routed.cells else None)
            if routed_name is None or (routed_name, pin) in self.changed_pins:
                continue
            routed_net = self.routed.cells[routed_name][1].get(pin)
            if routed_net is None or routed_net in self.moved_nets:
                continue
            place = self.place_of(routed_name)
            distance = math.dist(place, self.anchor) if place and self.anchor else 0
            candidates.append((distance, routed_net))
        if candidates:
            return plain(min(candidates)[1])
        if net in self.reference.ports:
            return plain(self.nearest_buffered(net))
        return None

    # a port's net, or the net of its buffer tree that passes nearest
    def nearest_buffered(self, net):
        best = (math.inf, net)
        stack = [net]
        while stack:
            current = stack.pop()
            for cell, pin in self.routed.sinks.get(current, []):
                place = self.place_of(cell)
                if place and self.anchor:
                    best = min(best, (math.dist(place, self.anchor), current))
                if BUFFER.match(self.routed.cells[cell][0]) and pin == "A":
                    stack.append(self.routed.cells[cell][1]["X"])
        return best[1]

    def copy_cone(self, net, output=None):
        if net in self.copied_nets:
            return self.copied_nets[net]
        found = None if output else self.find_routed(net)
        if found is not None:
            return found
        driver = self.reference.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: reference net {net} has no driver and no routed match")
        cell, out_pin = driver
        master, pins = self.reference.cells[cell]
        if self.reference.is_register(cell):
            sys.exit(f"eco_cones: register {cell} reached inside a cone")
        name = self.prefix + plain(cell).strip("_")
        target = output if output else self.prefix + plain(net).strip("_") + "_net"
        if not output:
            self.emit("eco_net", target)
        self.copied_nets[net] = target
        self.emit("eco_cell", master, name)
        self.created_cells.add(name)
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            self.emit("eco_connect", name, pin, self.copy_cone(source))
        self.emit("eco_connect", name, out_pin, target)
        return target

    def drive_pin(self, routed_cell, pin, reference_net):
        old = self.routed.cells[routed_cell][1].get(pin)
        source = self.copy_cone(reference_net)
        self.emit("eco_disconnect", plain(routed_cell), pin)
        self.emit("eco_connect", plain(routed_cell), pin, source)
        if old:
            self.emit("eco_sweep", plain(old))

    def buffered_root(self, net):
        return buffered_root(self.routed, net)

    def drive_root(self, routed_cell, pin, reference_net):
        root = self.buffered_root(self.routed.cells[routed_cell][1][pin])
        driver = self.routed.driver.get(root)
        if driver is None:
            sys.exit(f"eco_cones: {root} has no driver to replace")
        old_inputs = [net for p, net in self.routed.cells[driver[0]][1].items() if p not in OUTPUT_PINS]
        self.emit("eco_disconnect", plain(driver[0]), driver[1])
        if reference_net in self.copied_nets or self.find_routed(reference_net) is not None:
            sys.exit(f"eco_cones: the new function of {root} is an existing net; rewire its loads instead")
        self.copy_cone(reference_net, output=plain(root))
        self.emit("eco_remove", plain(driver[0]))
        for net in old_inputs:
            self.emit("eco_sweep", plain(net))
        return root

    def new_register(self, reference_cell):
        master, pins = self.reference.cells[reference_cell]
        name = plain(reference_cell)
        q_net = self.prefix + plain(pins["Q"]).replace("/", "_")
        self.new_registers[base(reference_cell)] = q_net
        self.emit("eco_net", q_net)
        self.emit("eco_cell", master, name)
        self.created_cells.add(name)
        self.emit("eco_connect", name, "Q", q_net)
        return name


def reset_cover(routed, targets):
    # the largest buffer subtrees of a reset tree whose sinks are all targets, allowing one
    # other sink each, which then moves to another leaf of its tree
    children = collections.defaultdict(list)
    totals = {}

    def walk(net, node):
        hits, others = 0, []
        for cell, pin in routed.sinks.get(net, []):
            if BUFFER.match(routed.cells[cell][0]) and pin == "A":
                children[node].append(cell)
                totals[cell] = walk(routed.cells[cell][1]["X"], cell)
                hits += totals[cell][0]
                others += totals[cell][1]
            elif (cell, pin) in targets:
                hits += 1
            else:
                others.append((cell, pin))
        return hits, others

    def direct_targets(net):
        return [(cell, pin) for cell, pin in routed.sinks.get(net, []) if (cell, pin) in targets]

    cover, loose = [], []

    def pick(node):
        for child in children.get(node, []):
            hits, others = totals[child]
            if hits == 0:
                continue
            if len(others) <= 1 and hits >= 8:
                cover.append((child, others))
            else:
                pick(child)
                loose.extend(direct_targets(routed.cells[child][1]["X"]))

    roots = set()
    for cell, pin in targets:
        roots.add(buffered_root(routed, routed.cells[cell][1][pin]))
    for root in sorted(roots):
        walk(root, root)
        pick(root)
        loose.extend(direct_targets(root))
    return cover, loose


def buffered_root(routed, net):
    while True:
        driver = routed.driver.get(net)
        if driver is None or not BUFFER.match(routed.cells[driver[0]][0]):
            return net
        net = routed.cells[driver[0]][1]["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--new", action="append", default=[], help="reference registers to add")
    parser.add_argument("--pin", action="append", default=[], help="REGEX:PIN, registers whose pin changes")
    parser.add_argument("--root", action="append", default=[], help="REGEX:PIN, buffered nets whose root changes")
    parser.add_argument("--reset", action="append", default=[], help="REGEX, registers whose reset net changes")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    reference = Netlist(args.reference)
    places = read_places(args.routed_def)
    patch = Patch(routed, reference, places, args.prefix)

    def routed_matches(pattern):
        names = [name for name in routed.registers.values() if re.search(pattern, plain(name))]
        if not names:
            sys.exit(f"eco_cones: no routed register matches {pattern}")
        return sorted(names)

    def counterpart(routed_cell):
        cell = reference.registers.get(base(routed_cell))
        if cell is None:
            sys.exit(f"eco_cones: {routed_cell} has no counterpart in the reference")
        return cell

    def centre(cells):
        points = [patch.place_of(cell) for cell in cells if patch.place_of(cell)]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # every pin that the patch drives anew, so that no leaf is found on one of them
    pin_targets = []
    for spec in args.pin:
        pattern, pin = spec.rsplit(":", 1)
        for cell in routed_matches(pattern):
            pin_targets.append((cell, pin))
            patch.changed_pins.add((cell, pin))
    root_targets = []
    for spec in args.root:
        pattern, pin = spec.rsplit(":", 1)
        seen = set()
        for cell in routed_matches(pattern):
            root = patch.buffered_root(routed.cells[cell][1][pin])
            if root not in seen:
                seen.add(root)
                root_targets.append((cell, pin))
            patch.changed_pins.add((cell, pin))
    reset_targets = set()
    for pattern in args.reset:
        for cell in routed_matches(pattern):
            for pin in RESET_PINS:
                if pin in routed.cells[cell][1]:
                    reset_targets.add((cell, pin))
                    patch.changed_pins.add((cell, pin))

    # The subtrees of the old reset tree that move to the new reset are known before any
    # cone is copied, so that no leaf is found on a net that changes with them.
    tied = {(cell, pin) for cell, pin in reset_targets if pin not in reference.cells[counterpart(cell)][1]}
    cover, loose = reset_cover(routed, reset_targets - tied)
    for buffer, _ in cover:
        stack = [routed.cells[buffer][1]["X"]]
        while stack:
            net = stack.pop()
            patch.moved_nets.add(net)
            for cell, pin in routed.sinks.get(net, []):
                if BUFFER.match(routed.cells[cell][0]) and pin == "A":
                    stack.append(routed.cells[cell][1]["X"])

    # new registers, clocked from the nearest leaf of their clock
    new_cells = []
    for pattern in args.new:
        cells = [name for name in reference.registers.values() if re.search(pattern, plain(name))]
        if not cells:
            sys.exit(f"eco_cones: no reference register matches {pattern}")
        for cell in sorted(cells):
            if base(cell) in routed.registers:
                sys.exit(f"eco_cones: {cell} is in the routed design already")
            new_cells.append((cell, patch.new_register(cell)))
    for cell, name in new_cells:
        pins = reference.cells[cell][1]
        # anchored at the registers of its own module, or of the nearest module above
        module = base(cell).rsplit("/", 1)[0]
        sibling = []
        while module and not sibling:
            sibling = [routed.registers[base(other)] for other in reference.registers.values()
                       if base(other).startswith(module + "/") and base(other) in routed.registers]
            module = module.rsplit("/", 1)[0] if "/" in module else ""
        if not sibling:
            sys.exit(f"eco_cones: no placed register near {cell}")
        patch.anchor = centre(sibling)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                patch.emit("eco_connect", name, pin, patch.copy_cone(net))

    for cell, pin in pin_targets:
        patch.anchor = patch.place_of(cell)
        patch.drive_pin(cell, pin, reference.cells[counterpart(cell)][1][pin])
    for cell, pin in root_targets:
        patch.anchor = patch.place_of(cell)
        patch.drive_root(cell, pin, reference.cells[counterpart(cell)][1][pin])

    # registers that keep a reset pin the reference dropped: the pin is tied inactive
    ties = [(cell, pin) for cell, pin in sorted(reset_targets)
            if pin not in reference.cells[counterpart(cell)][1]]
    if ties:
        patch.emit("eco_net", args.prefix + "tie_high")
        patch.emit("eco_cell", "sky130_fd_sc_hd__conb_1", args.prefix + "tie")
        patch.emit("eco_connect", args.prefix + "tie", "HI", args.prefix + "tie_high")
        for cell, pin in ties:
            patch.emit("eco_disconnect", plain(cell), pin)
            patch.emit("eco_connect", plain(cell), pin, args.prefix + "tie_high")
            patch.emit("eco_sweep", plain(routed.cells[cell][1][pin]))
            reset_targets.discard((cell, pin))

    # registers whose reset comes from another net: whole subtrees of the old tree move
    if reset_targets:
        nets = {reference.cells[counterpart(cell)][1][pin] for cell, pin in reset_targets}
        if len(nets) != 1:
            sys.exit(f"eco_cones: the moved reset pins take {len(nets)} reference nets")
        patch.anchor = centre([cell for cell, _ in reset_targets])
        source = patch.copy_cone(nets.pop())
        moved = 0
        leaves = collections.defaultdict(list)
        for net, loads in routed.sinks.items():
            driver = routed.driver.get(net)
            if driver is None or not BUFFER.match(routed.cells[driver[0]][0]):
                continue
            if any(p in RESET_PINS for _, p in loads) and not any(load in reset_targets for load in loads):
                leaves[buffered_root(routed, net)].append(net)
        for buffer, others in cover:
            for cell, pin in others:
                net = routed.cells[cell][1][pin]
                anchor = patch.place_of(cell)
                candidates = [(math.dist(patch.place_of(routed.driver[leaf][0]), anchor), leaf)
                              for leaf in leaves[buffered_root(routed, net)]
                              if leaf != net and patch.place_of(routed.driver[leaf][0])]
                if not candidates or anchor is None:
                    sys.exit(f"eco_cones: no other leaf of its tree for {cell}")
                patch.emit("eco_disconnect", plain(cell), pin)
                patch.emit("eco_connect", plain(cell), pin, plain(min(candidates)[1]))
            parent = routed.cells[buffer][1]["A"]
            patch.emit("eco_disconnect", plain(buffer), "A")
            patch.emit("eco_connect", plain(buffer), "A", source)
            patch.emit("eco_sweep", plain(parent))
            moved += 1
        for cell, pin in loose:
            patch.emit("eco_disconnect", plain(cell), pin)
            patch.emit("eco_connect", plain(cell), pin, source)
            patch.emit("eco_sweep", plain(routed.cells[cell][1][pin]))
        print(f"eco_cones: {len(reset_targets)} reset pins, {moved} subtrees and {len(loose)} single pins moved")

    with open(args.out, "w") as stream:
        stream.write("# generated by flow/eco_cones.py from the routed and the reference netlist\n")
        stream.write("\n".join(patch.lines) + "\n")
    print(f"eco_cones: {len(patch.created_cells)} cells to add, {len(patch.lines)} edits in {args.out}")


if __name__ == "__main__":
    main()
