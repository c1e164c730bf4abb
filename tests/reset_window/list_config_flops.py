#!/usr/bin/env python3
"""Write the bench's view of the configuration registers in a netlist.

Every configuration bit of the register file is one flop. The output is a SystemVerilog
include that assembles each register from the Q pins of its flops, through hierarchical
names under the bench's instance of the block, and lists the registers' addresses. It
also gives the write pointer of the response FIFO, whose edge the bench takes as the one
that pushes a response. It stops when a bit is missing or found twice, so that a renamed
register cannot go unseen.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__\w*df\w*)\s+\\(u_host/u_registers/(\w+)(?:\[(\d+)\])?\$\S*)\s*\(",
                  re.M)

POINTER = re.compile(r"^\s*sky130_fd_sc_hd__\w*df\w*\s+\\(u_host/u_response_fifo/write_gray\[(\d+)\]\$\S*)\s*\(",
                     re.M)

# register file vectors: packed per channel, with the field width and the word's offset
CHANNEL_FIELDS = {
    "access_address_config": (32, 0x0),
    "crc_init_config": (24, 0x4),
    "channel_index_config": (6, 0x8),
    "max_payload_config": (8, 0xC),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--channels", type=int, default=6)
    parser.add_argument("--scope", default="dut")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # bits[address][bit] = instance
    bits = {}
    expected = {0x004: [0] + [8 + c for c in range(args.channels)], 0x00C: list(range(7))}
    for c in range(args.channels):
        for width, offset in CHANNEL_FIELDS.values():
            expected[0x100 + 0x10 * c + offset] = list(range(width))

    def place(address, bit, instance):
        word = bits.setdefault(address, {})
        if bit in word:
            sys.exit(f"FAIL bit {bit} of 0x{address:03X} is held by {word[bit]} and {instance}")
        word[bit] = instance

    for match in FLOP.finditer(text):
        instance, field, index = match.group(2), match.group(3), match.group(4)
        if field in CHANNEL_FIELDS:
            width, offset = CHANNEL_FIELDS[field]
            channel, bit = divmod(int(index), width)
            place(0x100 + 0x10 * channel + offset, bit, instance)
        elif field == "receive_enable" and index is None:
            place(0x004, 0, instance)
        elif field == "channel_enable":
            place(0x004, 8 + int(index), instance)
        elif field == "hit_threshold":
            place(0x00C, int(index), instance)

    pointer = {}
    for match in POINTER.finditer(text):
        pointer.setdefault(int(match.group(2)), []).append(match.group(1))
    if not pointer or sorted(pointer) != list(range(len(pointer))) or any(len(v) > 1 for v in pointer.values()):
        sys.exit(f"FAIL the response FIFO's write pointer has flops {sorted(pointer)}")

    for address, wanted in expected.items():
        found = sorted(bits.get(address, {}))
        if found != wanted:
            sys.exit(f"FAIL register 0x{address:03X} has flops for bits {found}, not {wanted}")
    extra = sorted(set(bits) - set(expected))
    if extra:
        sys.exit(f"FAIL flops beyond the register map: {', '.join(f'0x{a:03X}' for a in extra)}")

    addresses = sorted(expected)
    lines = [f"localparam int CONFIG_WORDS = {len(addresses)};",
             f"localparam int CONFIG_FLOPS = {sum(len(w) for w in expected.values())};",
             "localparam logic [11:0] CONFIG_ADDRESS [CONFIG_WORDS] = '{"
             + ", ".join(f"12'h{a:03X}" for a in addresses) + "};",
             "wire [31:0] config_peek [CONFIG_WORDS];",
             f"wire [{len(pointer) - 1}:0] response_pointer_peek = {{"
             + ", ".join(f"{args.scope}.\\{pointer[bit][0]} .Q" for bit in sorted(pointer, reverse=True)) + "};"]
    for position, address in enumerate(addresses):
        word = bits[address]
        terms = []
        for bit in range(31, -1, -1):
            terms.append(f"{args.scope}.\\{word[bit]} .Q" if bit in word else "1'b0")
        lines.append(f"assign config_peek[{position}] = {{\n    " + ",\n    ".join(terms) + "};")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{sum(len(w) for w in bits.values())} configuration flops in {len(addresses)} registers")


if __name__ == "__main__":
    main()
