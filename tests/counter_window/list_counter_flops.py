#!/usr/bin/env python3
"""Write the bench's view of the event counters in a netlist.

The output is a SystemVerilog include with hierarchical names under the bench's instance of
the block: the Q, D, CLK and RESET_B pins of the 160 counter flops, the five event flops
whose D pins the bench forces, the flops that take an event flop's Q on their D pin, and
the response FIFO's write pointer. The flops that take an event are also written to a list
for the checker, since a timing check on them is expected when the core reset clears the
event. The script stops when a flop is missing or found twice.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__\w*df\w*")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(?:buf|clkbuf|bufbuf|dlygate|dlymetal)\w*")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(?:inv|clkinv)_\d+")

COUNTER = re.compile(r"u_host/u_registers/counter\[(\d+)\]\$\S*$")
POINTER = re.compile(r"u_host/u_response_fifo/write_gray\[(\d+)\]\$\S*$")

# register order of the counters (HITS at 0x010 to CRC_FAILS at 0x020)
EVENTS = ["ev_hit", "ev_refused", "ev_closed", "ev_record", "ev_crc_fail"]
COUNTER_NAMES = ["HITS", "REFUSED", "CLOSED", "RECORDS", "CRC_FAILS"]


def net_name(text):
    return text.strip()


def reference(scope, instance, pin):
    return f"{scope}.\\{instance} .{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("capture_list")
    parser.add_argument("--scope", default="dut")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name[1:].rstrip() if name.startswith("\\") else name
        cells[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"FAIL no cells found in {args.netlist}")

    counters = {}
    pointer = {}
    events = {}
    for name, (cell, pins) in cells.items():
        if not FLOP_CELL.fullmatch(cell):
            continue
        match = COUNTER.match(name)
        if match:
            bit = int(match.group(1))
            if bit in counters:
                sys.exit(f"FAIL counter bit {bit} is held by {counters[bit]} and {name}")
            counters[bit] = name
            continue
        match = POINTER.match(name)
        if match:
            pointer.setdefault(int(match.group(1)), []).append(name)
            continue
        for event in EVENTS:
            if re.fullmatch(rf"u_store/\w+/{event}\$\S*", name):
                events.setdefault(event, []).append(name)

    if sorted(counters) != list(range(32 * len(EVENTS))):
        missing = sorted(set(range(32 * len(EVENTS))) - set(counters))
        sys.exit(f"FAIL counter flops missing for bits {missing[:8]}")
    for event in EVENTS:
        if len(events.get(event, [])) != 1:
            sys.exit(f"FAIL event flop {event}: found {events.get(event, [])}")
    if not pointer or sorted(pointer) != list(range(len(pointer))) or any(len(v) > 1 for v in pointer.values()):
        sys.exit(f"FAIL the response FIFO's write pointer has flops {sorted(pointer)}")
    for bit, name in counters.items():
        missing = {"D", "Q", "CLK", "RESET_B"} - set(cells[name][1])
        if missing:
            sys.exit(f"FAIL counter flop {name} has no pin {', '.join(sorted(missing))}")

    # nets that carry an event in either sense: the event flop's Q and the outputs of the
    # buffers and inverters behind it
    event_nets = {}
    for index, event in enumerate(EVENTS):
        pins = cells[events[event][0]][1]
        if "Q" not in pins:
            sys.exit(f"FAIL event flop {events[event][0]} has no Q pin")
        event_nets[pins["Q"]] = index
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    pending = list(event_nets)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            output = "X" if BUFFER_CELL.fullmatch(cell) else "Y" if INVERTER_CELL.fullmatch(cell) else None
            if output and pin == "A" and output in pins and pins[output] not in event_nets:
                event_nets[pins[output]] = event_nets[net]
                pending.append(pins[output])

    captures = []
    for net, index in event_nets.items():
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if FLOP_CELL.fullmatch(cell) and pin == "D" and name not in counters.values():
                captures.append((name, index))
    captures.sort()

    scope = args.scope
    lines = [f"localparam int COUNTERS = {len(EVENTS)};",
             "localparam string COUNTER_NAME [COUNTERS] = '{"
             + ", ".join(f'"{name}"' for name in COUNTER_NAMES) + "};",
             "wire [31:0] counter_peek [COUNTERS];"]
    for pin, vector in (("Q", "counter_state_peek"), ("D", "counter_data_peek"), ("CLK", "counter_clock_peek"),
                        ("RESET_B", "counter_reset_peek")):
        lines.append(f"wire [{32 * len(EVENTS) - 1}:0] {vector} = {{\n    "
                     + ",\n    ".join(reference(scope, counters[bit], pin)
                                      for bit in range(32 * len(EVENTS) - 1, -1, -1)) + "};")
    for index in range(len(EVENTS)):
        lines.append(f"assign counter_peek[{index}] = counter_state_peek[{32 * index + 31}:{32 * index}];")
    lines.append(f"wire [{len(EVENTS) - 1}:0] event_peek = {{"
                 + ", ".join(reference(scope, events[event][0], "Q") for event in reversed(EVENTS)) + "};")

    # a spare bit keeps the vectors legal where no flop takes an event
    count = len(captures)
    lines.append(f"localparam int CAPTURE_FLOPS = {count};")
    lines.append("localparam string CAPTURE_NAME [CAPTURE_FLOPS + 1] = '{"
                 + ", ".join([f'"{name}"' for name, _ in captures] + ['""']) + "};")
    lines.append("localparam int CAPTURE_EVENT [CAPTURE_FLOPS + 1] = '{"
                 + ", ".join([str(index) for _, index in captures] + ["-1"]) + "};")
    for pin, vector in (("D", "capture_data_peek"), ("CLK", "capture_clock_peek")):
        lines.append(f"wire [{count}:0] {vector} = {{1'b0"
                     + "".join(f",\n    {reference(scope, name, pin)}" for name, _ in reversed(captures)) + "};")

    lines.append(f"wire [{len(pointer) - 1}:0] response_pointer_peek = {{"
                 + ", ".join(reference(scope, pointer[bit][0], "Q") for bit in sorted(pointer, reverse=True)) + "};")

    lines.append("task automatic force_event(int index);")
    lines.append("  case (index)")
    for index, event in enumerate(EVENTS):
        lines.append(f"    {index}: force {reference(scope, events[event][0], 'D')} = 1'b1;")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("task automatic release_events();")
    for event in EVENTS:
        lines.append(f"  release {reference(scope, events[event][0], 'D')};")
    lines.append("endtask")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.capture_list, "w") as stream:
        for name, index in captures:
            stream.write(f"{name}\t{EVENTS[index]}\n")
    print(f"{len(counters)} counter flops, {len(EVENTS)} event flops, {count} flops that take an event"
          + (": " + ", ".join(name for name, _ in captures) if captures else ""))


if __name__ == "__main__":
    main()
