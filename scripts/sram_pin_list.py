#!/usr/bin/env python3
"""Write the [[timing.macro_pin]] names of crx_deep's SRAMs, one TOML array."""
import sys



def pins(instance, address_bits):
    names = [f"{instance}/addr0[{bit}]" for bit in range(address_bits)]
    names += [f"{instance}/wmask0[{bit}]" for bit in range(4)]
    names += [f"{instance}/addr1[{bit}]" for bit in range(address_bits)]
    return names


banks = [f"u_bank{bank}/u_{half}/u_macro" for bank in range(9) for half in ("lower", "upper")]
names = [name for instance in banks for name in pins(instance, 9)]
names += pins("u_store/u_context_manager/u_context/u_macro", 8)
sys.stdout.write("name = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
