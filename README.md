# crx

`crx` is the LE Coded PHY two-pass sniffer receiver of a Bluetooth Low Energy capture ASIC.
It takes phase samples of six channels from the channelizer, finds packets on the live
stream, stores their samples in nine 512x32 SRAM banks, decodes each packet again from the
store with coherent demapping and a radix-4 Viterbi decoder, and sends packet records, and
the stored samples of any packet that fails its CRC, to the capture DMA. It is one flat
block in sky130hd, timed at 80 MHz at ss, 1.60 V, 100 C.

![Routed crx, signal layers, about 3.4 x 2.1 mm](doc/images/crx_layout.png)

The design is **not signed off**. The whole sign-off (run 05) passed 25 of its checks on
the routed layout; the mutant scores are below their bars and stand in `signoff/pending`,
and the checks whose configuration was mended after that run (crossings, structure, rtl,
record) have not yet passed in a whole run.

The RTL is frozen at commit de5c597 (the last change to `rtl/`), with a die of
3432.06 x 2146.08 um, 7,365,480 um2. A later change to `rtl/` cites the report, review
finding or failing test that calls for it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 38,000 planned, 76,000 ceiling | 33,642 with six channels | 05, synthesis |
| Utilization at the floorplan | 44% | 43.97% | 04 |
| Outline | 1.6:1, long side east-west | 3432.06 x 2146.08 um, 1.5992:1 | 04, 05 |
| Setup, func and shift, ss and ff | met | +1.279 ns worst (func, ss) | 05, sign-off |
| Hold, func and shift, ss and ff | met | +0.118 ns worst (ff) | 05, sign-off |
| Insertion delay, clk_core pin to every flop and SRAM clock pin | 3.5 ns | 3.28 ns at ss | 05, `make clock-checks` |
| Skew within each domain | 0.6 ns | 0.43 ns (clk_core with SRAMs) | 05, `make clock-checks` |
| Crossing arrival difference, clk_acq and clk_bit to and from clk_core | 0.5 ns | 0.157 ns at ss, 0.053 ns at ff | 05, `make clock-checks` |
| Static IR drop per rail, SRAMs at 3 mW | 3% | 0.037% (estimate: typical SRAM views) | 05, sign-off |
| Routing | met1 to met4, met5 power only | 0 violations, 0 antenna violations | 05, sign-off |
| DRC and LVS | clean | pass | 05, sign-off |
| decode_cycles, longest S=8 packet | under 4,300 | 4,239 | 05, bench run `workload` |
| Bench runs, RTL and netlists | all pass | 11 of 11; gate-level pass | 05, sign-off |
| Line and branch coverage | 90% each | 96.96% of lines, 95.73% of branches | 05, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 55% | 05, sign-off; open |
| Placed setup, ss, func, ideal clocks | within about 5% of 12.5 ns | +0.859 ns | 04 |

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
