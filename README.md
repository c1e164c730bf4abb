# crx

`crx` is the LE Coded PHY two-pass sniffer receiver of a Bluetooth Low Energy capture ASIC.
It takes phase samples of six channels from the channelizer, finds packets on the live
stream, stores their samples in nine 512x32 SRAM banks, decodes each packet again from the
store with coherent demapping and a radix-4 Viterbi decoder, and sends packet records, and
the stored samples of any packet that fails its CRC, to the capture DMA. It is one flat
block in sky130hd, timed at 80 MHz at ss, 1.60 V, 100 C.

![Routed crx, signal layers, about 3.4 x 2.1 mm](doc/images/crx_layout.png)

The design is **not signed off**: the whole sign-off has not been run yet, and the layout
has not been routed from a frozen RTL.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 38,000 planned, 76,000 ceiling | 33,652 with six channels | runs/04, synthesis |
| Utilization at the floorplan | 44% | 43.97% | runs/04 |
| Outline | 1.6:1, long side east-west | 3432.06 x 2146.08 um, 1.5992:1 | runs/04 |
| Setup at ss, func, placed, ideal clocks | within about 5% of 12.5 ns | +0.859 ns | runs/04 |
| decode_cycles, longest S=8 packet | under 4,300 | 4,239 | bench run `workload` |
| Bench runs | all pass | 11 of 11 | `make bench` |
| Stitched netlist equal to the RTL | proved | proved | `make ci-equiv`, runs/04 |
| Insertion delay, skew, crossing arrivals | 3.5 ns, 0.6 ns, 0.5 ns | not yet measured on the six-channel layout | |
| Setup and hold at ss and ff, both modes | met | not yet run | |
| Static IR drop per rail | 3% | not yet run | |

Figures come from the runs named; `runs/` has the table of runs and a record of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `crx.sv` is the top |
| `model/` | Python reference model; `python3 -m model.generate --out tests/cases` rebuilds the cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, and the divider, reset and scan flush simulations |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing and stream stages |
| `scripts/` | floorplan and scan check, clock insertion and crossing arrival reports |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | the runs table and run records |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |

## Use

The test command, which CI runs:

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench, mutants), the flow
through placement and scan stitching, the floorplan and scan check, the equivalence of the
stitched netlist with the RTL, the early sign-off of the constraints and taps on the
stitched layout, and the divider and reset simulations. `make gds` builds the layout
through routing and the stream; `make signoff` runs the whole sign-off.

The project needs the `signoff` command, which is the sign-off of this design, the tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator and the sky130A kit with its
SRAM macros under `$PDK_ROOT`. Build products go to `build/`.
