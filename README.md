# crx

`crx` is the LE Coded PHY two-pass sniffer receiver block of a Bluetooth Low Energy capture
ASIC. It finds packets in the phase samples of six channels, stores their samples in nine
512x32 SRAM banks and decodes each packet again from the store with coherent demapping and
a radix-4 Viterbi decoder. Its records go to the capture DMA, each followed by the stored
samples if its CRC fails. A 256x32 SRAM holds the packet contexts. The block is flat in
sky130hd, timed at 80 MHz at ss, 1.60 V, 100 C, and handed to chip integration as GDS, LEF,
Liberty, SDC and pin order.

`crx_compact` (release 3.0) is the same block on a smaller outline. It is release 2.1's RTL
laid out again to the limits of crx, with a die of at most 5,300,000 um2.

<img src="doc/images/crx_layout.png" width="45%" alt="Routed crx, signal layers">

The picture shows release 2.1's routed layout (run 15), about 3.4 x 2.1 mm, made by
`make eco2-picture`. The picture of crx_compact is `crx_compact_layout.png` in the same
folder.

## Targets

A sign-off figure names the commit whose layout was signed off, and an own check's figure
the commit whose clean clone ran it. `runs/signoff.csv` holds the sign-off figures.

| Target | Limit | crx, release 2.1 | crx_compact, release 3.0 |
|---|---|---|---|
| Cells | 76,000 (38,000 planned) | 33,684 synthesized, 46,658 placed (run 15, 63e0dbe) | 33,694 synthesized, 45,846 placed (run 16, 0beb14c) |
| Metal-only change | no cell changed, 27 nets rerouted at most | met (run 15, 63e0dbe) | not applicable, a new layout |
| Outline and pins | those of release 1.2 | equal (run 15, d450579) | new outline, each pin on its edge in the pin order of release 1.2 (run 16, 0beb14c) |
| Die area, 1.6:1 | 7,350,000 to 7,366,000 um2 (crx_compact 5,300,000) | 7,365,475 um2 (run 15, 63e0dbe) | 5,296,870 um2, 1.5997:1 (run 16, 0beb14c) |
| Utilization at the floorplan | 44% | 43.99% (run 14, 74eabca) | 61.35%, sized for 61% (run 16, 0beb14c) |
| Setup, both modes, ss, tt and ff | met | +2.103 ns (run 15, 63e0dbe) | +1.241 ns (run 16, 0beb14c) |
| Hold, both modes, ss, tt and ff | met | +0.109 ns (run 15, 63e0dbe) | +0.164 ns (run 16, 0beb14c) |
| Insertion delay | 3.5 ns | 3.313 ns (run 15, d450579) | 3.421 ns (run 16, 0beb14c) |
| Skew within a domain | 0.6 ns | 0.275 ns (run 15, d450579) | 0.411 ns (run 16, 0beb14c) |
| Crossing arrival difference | 0.5 ns | 0.169 ns (run 15, d450579) | 0.190 ns (run 16, 0beb14c) |
| Pulse width at clock pins | Liberty views | met (run 15, d450579) | met (run 16, 0beb14c) |
| Power, four-channel workload | 65 mW | 60.26 mW (run 15, 63e0dbe) | 60.05 mW (run 16, 0beb14c) |
| SRAMs' own power | 4.3 mW | 0.55 mW, estimate (run 15, 63e0dbe) | 0.55 mW, estimate (run 16, 0beb14c) |
| Static IR drop per rail | 3% | 0.015%, estimate (run 15, 63e0dbe) | 0.017%, estimate (run 16, 0beb14c) |
| Counter after `reset_n` falls | old value or one more | met (run 15, d450579) | met, 500 of 500 trials at ss and ff (run 16, 0beb14c) |
| Reset at any phase | no partial FIFO entry | pass at ss and ff (run 15, d450579) | pass at ss and ff (run 16, 0beb14c) |
| SRAM port selected, clock stopped | never | none (run 15, d450579) | none (run 16, 0beb14c) |
| Global-route overflow | 0 edges over the reserve | 0 edges (run 15, 63e0dbe) | 0 edges (run 16, 0beb14c) |
| Routing and antenna violations | 0 | 0 (run 15, 63e0dbe) | 0 (run 16, 0beb14c) |
| DRC and LVS | clean | clean (run 15, 63e0dbe) | clean (run 16, 0beb14c) |
| decode_cycles, longest S=8 packet | under 4,300 | 4,239 (run 15, 63e0dbe) | 4,239 (run 16, 0beb14c) |
| Bench runs, RTL and netlists | all pass | all pass (run 15, 63e0dbe) | all pass (run 16, 0beb14c) |
| Line and branch coverage | 90% | 96.98% and 95.74% (run 15, 63e0dbe) | 96.98% and 95.74% (run 16, 0beb14c) |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 (run 15, 63e0dbe) | 28 of 30, 17 of 20 (run 16, 0beb14c) |

## State

Release 2.1 is signed off and passes every own check. Release 3.0, crx_compact, gives
SIGNOFF PASS with `--record` (29 checks, run 16) and with `--release` (30 checks), and
passes every own check. A clean clone's `make signoff` of 0beb14c ended without an error in
197 minutes, with all three layouts rebuilt byte for byte (release notes, 3.0). CI passed
its nine parts in 20.1 minutes from a clean clone on an idle machine.

These items of crx are open.

- The five event flops of ECO 2 are outside the scan chains (ECO2-1); in crx_compact they
  are in chain 0 (CMP-2).
- The counter-window runs sweep one increment and one hclk phase.
- The metastability of ECO 2's new flops was not characterized.
- ECO 2 lowers the hold slack and doubles one reset leaf's slew.
- The held wordline of PWR-1 was not simulated as a circuit.
- The gate-level runs keep one clock phase between hclk and clk_core.
- The SRAMs have typical views only, so SRAM figures are estimates.
- The block holds no metal fill.
- The placement does not hold the plan's unit order by fences (runs 08 and 16).
- 326 spare cells remain.
- Five mutants survive that no port shows (run 10).
- Sign-off's rtl check leaves 69 compare points to random cycles.
- The CRC and whitening are checked without the Core specification's vectors.
- The named-risk report loads both corners in one session.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 3.0 | 0beb14c | crx_compact, release 2.1's RTL on a smaller outline (run 16) | PASS on `crx_compact` |
| 2.1 | d450579 | run 14 with metal-only ECO 2 (run 15) | PASS on `crx_eco2` |
| 2.0 | 63c82f4 | run 14 | PASS |
| 1.2 | 84e0cae | run 11 with functional ECO 1 (run 13) | PASS on `crx_eco1` |
| 1.1 | 4665141 | run 11 | PASS |
| 1.0 | c67f2e0 | run 09 | PASS |

Each release is rebuilt from its own commit with `make signoff`. At the commits of release
2.1 and earlier the sign-off's lock check fails, because the locked files have changed since
then (the locked limits of crx_compact, `signoff/crx_compact.limits.toml`, were added).
Every other check stands.

## Build and test

`make ci` is the test command, which `.ci/run` calls part by part.

| Command | Action |
|---|---|
| `make gds` | release 2.0's layout from `rtl/` |
| `make eco2-gds` | ECO 2 on that layout, which is release 2.1 |
| `make signoff` | all three layouts, their sign-offs (ECO 2's and crx_compact's with the release bars) and own checks |
| `make own-checks`, `make eco2-own-checks` | own checks of releases 2.0 and 2.1 |
| `make compact-gds` | the layout of crx_compact in `build/compact` |
| `make compact-signoff`, `make compact-own-checks` | its sign-off and own checks |
| `make compact-<target>` | any other target for crx_compact |

The own checks cover equivalence, simulations, scan, clocks, timing reports, views, density,
power and gate-level runs with delays, and every one runs before a miss stops make.

The project needs the sign-off command `signoff`, and only its verdict SIGNOFF PASS signs
a layout off. It also needs OpenROAD, KLayout, Verilator, the sky130A kit with its SRAM
macros under `$PDK_ROOT`, and the tools of synthesis, layout, simulation and equivalence
that `tools/` names with their versions. Build products go to `build/`.

`rtl/` holds the RTL (top `crx.sv`), `tb/` the testbench, `model/` the reference model
(`python3 -m model.generate --out tests/cases` rebuilds the cases) and `tests/` the
simulations. `flow/` holds the layout stages and `signoff/` the sign-off configurations.
