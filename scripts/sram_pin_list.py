#!/usr/bin/env python3
"""Write the [[timing.macro_pin]] names of crx_deep's SRAMs, one TOML array."""
import sys

ADDRESS_BITS = 9


def pins(instance):
    names = [f"{instance}/addr0[{bit}]" for bit in range(ADDRESS_BITS)]
    names += [f"{instance}/wmask0[{bit}]" for bit in range(4)]
    names += [f"{instance}/addr1[{bit}]" for bit in range(ADDRESS_BITS)]
    return names


instances = [f"u_bank{bank}/u_{half}/u_macro" for bank in range(9) for half in ("lower", "upper")]
instances.append("u_store/u_context_manager/u_context/u_macro")
names = [name for instance in instances for name in pins(instance)]
sys.stdout.write("name = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
