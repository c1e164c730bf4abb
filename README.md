# crx

`crx` is the LE Coded PHY two-pass sniffer receiver block of a Bluetooth Low Energy capture
ASIC. It finds packets in the phase samples of six channels, stores their samples in nine
512x32 SRAM banks and decodes each packet again from the store with coherent demapping and
a radix-4 Viterbi decoder. Its records go to the capture DMA, each followed by the stored
samples if its CRC fails. A 256x32 SRAM holds the packet contexts. The block is flat in
sky130hd, timed at 80 and 100 MHz at ss, 1.60 V, 100 C, and handed to chip integration as GDS, LEF,
Liberty, SDC and pin order.

The block is sold in two speed grades on one layout: `crx` with clk_core at 80 MHz and
`crx_fast` with clk_core at 100 MHz. Release 4.0 is that layout, signed off at both.
Release 5.0 adds `crx_deep`, a derivative at 80 MHz whose store is twice as deep, each bank
built from two 512x32 SRAMs, laid out on an outline of its own. One RTL serves both
designs; the define `CRX_DEEP` selects the derivative, and crx's synthesized netlist and
layout are release 4.0's, byte for byte.

<img src="doc/images/crx_layout.png" width="40%" alt="Routed crx, signal layers">
<img src="doc/images/crx_deep_layout.png" width="53%" alt="Routed crx_deep, signal layers">

The pictures show release 4.0's routed layout of crx (run 17), about 3.4 x 2.1 mm, made by
`make doc-picture`, and crx_deep's (run 18), about 4.6 x 2.9 mm, made by
`make deep-doc-picture`.

## Targets

A sign-off figure names the commit whose layout was signed off, and an own check's figure
the run that made it. crx's layout is that of commit 8fa0998, signed off at 9224c5c, whose
constraint change left it byte for byte the same; crx_deep's is that of commit abfd6a2.
`runs/signoff.csv` holds the sign-off figures. Release 2.1's and 3.0's figures are in the
release notes. crx_deep's limits are crx's at 80 MHz but its outline's.

| Target | Limit | crx, 80 MHz | crx_fast, 100 MHz | crx_deep, 80 MHz |
|---|---|---|---|---|
| Cells | 76,000 (38,000 planned) | 34,651 synthesized, 48,947 placed (run 17, 9224c5c) | the same layout | 37,721 synthesized, 56,106 placed (run 18, abfd6a2) |
| Outline and pins | crx: those of release 1.2; crx_deep: 1.6:1 at 44%, crx's pin order | the same (run 17) | the same layout | 4617.48 x 2885.92 um, crx's pin order and sides (run 18) |
| Die area | crx: 7,350,000 to 7,366,000 um2; crx_deep: 13,800,000 um2 | 7,365,475 um2 (run 17, 9224c5c) | the same layout | 13,325,678 um2 (run 18, abfd6a2) |
| Setup, both modes, ss, tt and ff | met | +1.821 ns (run 17, 9224c5c) | +0.721 ns (run 17, 9224c5c) | +2.098 ns (run 18, abfd6a2) |
| Hold, both modes, ss, tt and ff | met | +0.166 ns (run 17, 9224c5c) | +0.166 ns (run 17, 9224c5c) | +0.177 ns (run 18, abfd6a2) |
| Insertion delay, ss | 3.5 ns | 3.317 ns (run 17, trial D) | the same tree | 3.455 ns (run 18) |
| Skew within a domain, ss | 0.6 ns | 0.426 ns (run 17, trial D) | the same tree | 0.346 ns (run 18) |
| Crossing arrival difference | 0.5 ns | 0.156 ns (run 17, trial D) | the same tree | 0.184 ns (run 18) |
| Clock slew at tt | 150 ps | 123 ps (run 17, 9224c5c) | 123 ps (run 17, 9224c5c) | 126 ps (run 18, abfd6a2) |
| Power, four-channel workload | 65 mW (crx_fast 81, crx_deep 92) | 60.58 mW (run 17, 9224c5c) | 67.99 mW (run 17, 9224c5c) | 89.70 mW (run 18, abfd6a2) |
| SRAMs' own power | 4.3 mW | 0.55 mW, estimate (run 17, 9224c5c) | 0.64 mW, estimate (run 17, 9224c5c) | 0.72 mW, estimate (run 18, abfd6a2) |
| Static IR drop per rail | 3% | 0.016%, estimate (run 17, 9224c5c) | 0.020%, estimate (run 17, 9224c5c) | 0.015%, estimate (run 18, abfd6a2) |
| Routing, antenna, DRC and LVS | clean | clean (run 17, 9224c5c) | clean (run 17, 9224c5c) | clean (run 18, abfd6a2) |
| decode_cycles, longest S=8 packet | under 4,300 | 4,239 (run 17, 9224c5c) | 4,241 (run 17, 9224c5c) | 4,239 (run 18, abfd6a2) |
| Bench runs, RTL and netlists | all pass | all pass (run 17, 9224c5c) | all pass at 10 ns (run 17, 9224c5c) | all pass (run 18, abfd6a2) |
| Line and branch coverage | 90% | 97.0% and 95.7% (run 17, 9224c5c) | the same | 97.6% and 96.3% (run 18, abfd6a2) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 85.0% (run 17, 9224c5c) | the same | 93.3% and 90.0% (run 18, abfd6a2) |

## State

Release 5.0 adds crx_deep. `signoff run signoff/crx_deep.toml --record` gives SIGNOFF PASS
with 29 checks on the layout of commit abfd6a2 (46 minutes), and `--release` gives SIGNOFF PASS with 30 checks, record 16 of 16 (39 minutes). Its own checks pass
but two: equivalence of the stitched and routed netlists with the RTL, the scan flush
through eight chains of 11,909 flops in both netlists, the divider, four-state, power-up
(10 of 10) and SRAM idle runs (38 ports), the clock checks with pulse widths (clk_core
3.455 ns latest and 0.346 ns skew at ss, 1.406 and 0.150 ns at ff, crossings 0.184 ns),
the path, port, named-risk, reset-tree, reset-arc, SRAM slew and budget reports, the
floorplan check (44.01%), `check-views`, the abstract held to crx's pin order, density,
own power at tt (32.57 mW without the SRAM allowance, drop 0.47%) and the gate-level
power-up runs at ss and ff. The reset-window and counter-window runs pass at ss and fail at
ff on two setup violations of one register (see the open items). crx's synthesized
netlist and layout are release 4.0's byte for byte (netlist sha256 3ec05f79, DEF 3213f896),
and crx's function checks pass at the head in CI. CI passed its ten parts in 1,400 s (23.3 minutes) from a clean clone of c13dfa2 on
the idle machine, against 1,203 s for release 4.0's eight; crx_deep's bench and flow to its
early sign-off add the difference.

Release 4.0 gives SIGNOFF PASS as `crx` and as `crx_fast`, with `--record` (29 checks each,
run 17) and with `--release` (record 16 of 16 each), and passes every own check at both
grades. A clean clone of 9242907 ran `make signoff` (8 threads, 12 sign-off jobs) without an
error in 112 minutes: the layout was rebuilt byte for byte (DEF sha256 3213f896), both
sign-offs passed with the release bars, and every own check passed.

These items are open.

- The whole sign-off of crx and crx_fast was not run again at the head. Their layout and
  synthesized netlist are release 4.0's, byte for byte, and the RTL, bench and design
  description changed around them; CI runs their function checks. A clean clone's
  `make signoff` of release 5.0 was not run either: it takes the three sign-offs and the
  own checks of both layouts, over four hours.
- crx_deep's reset-window and counter-window runs fail at ff on
  `u_second_pass/u_demapper/token_w[14]`, whose D misses setup by 8 to 33 ps when reset_n
  falls 1.6 ns before a clk_core edge; the register is cleared by the same reset.
- crx keeps its reservation rule, under which a third long packet can truncate a reserved
  one, and its unreserved count can wrap (DEEP-1, DEEP-2); both need crx's netlist to
  change. crx_deep closes such a packet instead.
- crx_deep's register tree reaches its latest register 45 ps inside the 3.5 ns limit; the
  clock gates of its link table cost about 0.3 ns and save about 5 mW.
- While `record_ready` is held low, shortest packets take all 32 contexts before the
  store's pages (DEEP-4); REFUSED then counts hits with STATUS bit 1 low. No bench run
  shows it.
- The port budgets of crx_fast are 0.8 of crx's (SPD-6), which the specification sets.
- The SRAM figures rest on typical views with derates from a sibling macro's corner views;
  temperature is not covered (crx integration notes, SRAM timing budget).
- The AHB wait states and reset times at both grades rest on the RTL and one probe of the
  testbench's host run (SPD-5).
- The held wordline of PWR-1 was not simulated as a circuit.
- The gate-level runs keep one clock phase between hclk and clk_core, and the counter-window
  runs sweep one increment.
- The block holds no metal fill, and the placement does not hold the plan's unit order by
  fences.
- Five mutants survive that no port shows (run 10).
- Sign-off's rtl check leaves 68 compare points to random cycles.
- The CRC and whitening are checked without the Core specification's vectors.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 5.0 | c13dfa2 | crx: release 4.0's; crx_deep: run 18 | PASS on `crx_deep` |
| 4.0 | 9242907 | run 17, for 80 and 100 MHz | PASS on `crx` and `crx_fast` |
| 3.0 | 0beb14c | crx_compact, release 2.1's RTL on a smaller outline (run 16) | PASS on `crx_compact` |
| 2.1 | d450579 | run 14 with metal-only ECO 2 (run 15) | PASS on `crx_eco2` |
| 2.0 | 63c82f4 | run 14 | PASS |
| 1.2 | 84e0cae | run 11 with functional ECO 1 (run 13) | PASS on `crx_eco1` |
| 1.1 | 4665141 | run 11 | PASS |
| 1.0 | c67f2e0 | run 09 | PASS |

Each release is rebuilt from its own commit with `make signoff`: release 2.1 and 3.0 by
checking out 0beb14c, whose `make signoff` rebuilds releases 2.0, 2.1 (`make eco2-gds`) and
3.0 (`make compact-gds`). At every commit before release 4.0 the sign-off's lock check fails,
because the locked limits of crx_fast and crx_deep have been added since, and at release
4.0's commit 9242907 it fails because crx_deep's have. Every other check stands.

## Build and test

`make ci` is the test command, which `.ci/run` calls part by part.

| Command | Action |
|---|---|
| `make gds` | crx's layout from `rtl/`, made for 100 MHz |
| `make deep-gds` | crx_deep's layout, with the define `CRX_DEEP`, in `build/deep` (`make deep-STAGE` runs any stage) |
| `make signoff` | both layouts, the three sign-offs with the release bars, and the own checks of both layouts |
| `make signoff-80`, `make signoff-100` | one grade's sign-off of crx (`SIGNOFF_OPTIONS=--record` to renew its figures) |
| `make deep-signoff` | crx_deep's sign-off (`DEEP_SIGNOFF_OPTIONS=--record` to renew its figures) |
| `make own-checks` | the own checks of crx's layout at both grades |
| `make deep-own-checks` | the own checks of crx_deep's layout at 80 MHz, against its sign-off run |
| `make extra-runs`, `make deep-extra-runs` | the bench runs that the sign-off configuration adds beside design.json's twelve, alone |

CI runs crx's function checks with coverage and mutants, which count its extra runs, and
crx_deep's bench and extra runs only, since the draw of mutants takes most of CI's time and
the sign-off of each layout holds both designs to the same bars. crx_fast's part runs its
bench at 10 ns. The flow parts take crx's and crx_deep's layouts through scan stitching to
their early sign-off.

The own checks cover equivalence, simulations, scan, clocks, timing reports, views, density,
power and gate-level runs with delays, and every one runs before a miss stops make.

The project needs the sign-off command `signoff`, and only its verdict SIGNOFF PASS signs
a layout off. It also needs OpenROAD, KLayout, Verilator, the sky130A kit with its SRAM
macros under `$PDK_ROOT`, and the tools of synthesis, layout, simulation and equivalence
that `tools/` names with their versions. Build products go to `build/`.

`rtl/` holds the RTL (top `crx.sv`), `tb/` the testbench, `model/` the reference model
(`python3 -m model.generate --out tests/cases` rebuilds the cases) and `tests/` the
simulations. `flow/` holds the layout stages and `signoff/` the sign-off configurations.
