# crx

`crx` is the LE Coded PHY two-pass sniffer receiver block of a Bluetooth Low Energy capture
ASIC. It finds packets in the phase samples of six channels, stores their samples in nine
512x32 SRAM banks and decodes each packet again from the store with coherent demapping and
a radix-4 Viterbi decoder. Its records go to the capture DMA, each followed by the stored
samples if its CRC fails. A 256x32 SRAM holds the packet contexts. The block is flat in
sky130hd, timed at 80 and 100 MHz at ss, 1.60 V, 100 C, and handed to chip integration as GDS, LEF,
Liberty, SDC and pin order.

The block is sold in two speed grades on one layout: `crx` with clk_core at 80 MHz and
`crx_fast` with clk_core at 100 MHz. `crx_deep` is a derivative at 80 MHz whose store is
twice as deep, each bank built from two 512x32 SRAMs, laid out on an outline of its own.
One RTL serves both designs, and the define `CRX_DEEP` selects the derivative. Release 5.1
is a revision of that RTL with a new layout of each design (run 19).

<img src="doc/images/crx_layout.png" width="40%" alt="Routed crx, signal layers">
<img src="doc/images/crx_deep_layout.png" width="53%" alt="Routed crx_deep, signal layers">

The pictures show run 19's routed layouts of crx, about 3.4 x 2.1 mm, made by
`make doc-picture`, and of crx_deep, about 4.6 x 2.9 mm, made by `make deep-doc-picture`.

## Targets

A sign-off figure names the commit whose layout was signed off, and an own check's figure
the run that made it. Both layouts are those of commit d174b35 (run 19), and no later
commit changes an input of their stages. `runs/signoff.csv` holds the sign-off figures.
Earlier releases' figures are in the release notes. crx_deep's limits are crx's at 80 MHz
but its outline's.

| Target | Limit | crx, 80 MHz | crx_fast, 100 MHz | crx_deep, 80 MHz |
|---|---|---|---|---|
| Cells | 76,000 (38,000 planned) | 34,641 synthesized, 49,026 placed | the same layout | 38,143 synthesized, 55,857 placed |
| Outline and pins | crx: those of release 1.2; crx_deep: 1.6:1 at 44%, crx's pin order | the same (`make lef-compare`) | the same layout | 4617.48 x 2885.92 um, crx's pin order and sides (`make deep-lef-compare`) |
| Die area | crx: 7,350,000 to 7,366,000 um2; crx_deep: 13,800,000 um2 | 7,365,475 um2 | the same layout | 13,325,678 um2 |
| Setup, both modes, ss, tt and ff | met | +1.944 ns | +0.769 ns | +1.946 ns |
| Hold, both modes, ss, tt and ff | met | +0.177 ns | +0.177 ns | +0.178 ns |
| Insertion delay, ss, sign-off SPEF | 3.5 ns | 3.417 ns (clk_acq) | the same tree | 3.459 ns (clk_core) |
| Skew within a domain, ss, sign-off SPEF | 0.6 ns | 0.279 ns | the same tree | 0.459 ns |
| Crossing arrival difference, ss, sign-off SPEF | 0.5 ns | registers 0.314 ns; clock-gate enables 1.657 ns, **missed** | the same tree | registers 0.320 ns; clock-gate enables 1.948 ns, **missed** |
| Clock slew at tt | 150 ps | 103 ps | 103 ps | 130 ps |
| Power, four-channel workload | 65 mW (crx_fast 81, crx_deep 92) | 61.87 mW | 69.60 mW | 89.35 mW |
| SRAMs' own power | 4.3 mW | 0.56 mW, estimate | 0.65 mW, estimate | 0.72 mW, estimate |
| Static IR drop per rail | 3% | 0.015%, estimate | 0.015%, estimate | 0.015%, estimate |
| Routing, antenna, DRC and LVS | clean | clean | clean | clean |
| decode_cycles, longest S=8 packet | under 4,300 | 4,239 | 4,241 | 4,239 |
| Bench runs, RTL and netlists | all pass | all pass | all pass at 10 ns | all pass |
| Line and branch coverage | 90% | 97.6% and 96.3% | the same | 97.6% and 96.3% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 85.0% | the same | 93.3% and 90.0% |

The sign-off figures are those of run 19's sign-off runs at commit 3d6e015, and the clock figures
those of the own clock checks on their sign-off SPEF.

## State

`signoff run signoff/crx.toml --release` gives SIGNOFF PASS with 30 checks (record 16 of
16), as do `signoff/crx_fast.toml` (30 checks, record 16 of 16) and `signoff/crx_deep.toml` (30 checks, record 16 of 16), each on run 19's
layout. Their figures were recorded first by `signoff run --record --only` on the checks
that give them. The own checks of both layouts pass but the crossing checks (below):
equivalence of the stitched and routed netlists with the RTL, the scan flush (crx: 8 chains
of 11,017 flops; crx_deep: 8 chains of 11,910 flops), the divider, four-state, power-up (10 of 10) and SRAM idle runs,
the reset-arc cases, the clock insertion, skew and pulse-width checks on the sign-off SPEF,
the path, port, named-risk, reset-tree, reset-arc, SRAM slew and budget reports at each
grade, the floorplan check, the views and `check-views`, the abstracts held to release
1.2's (crx) and to crx's pin order (crx_deep), density, own power at tt (31.85 mW on crx and 32.24 mW on crx_deep without the SRAM
allowance), and the gate-level
power-up, reset-window and counter-window runs at ss and ff. The grade of 100 MHz and crx_deep's layout checks read the `--record --only` runs' parasitics and timing, and their gate-level runs crx_fast's sign-off and a `--only parasitics,slack,clocks` run of crx_deep (run 19).

CI passed its eleven parts in 1,923 s (32.0 minutes, with SIGNOFF_JOBS at the 15 cores and an empty HOME) from a clean clone of 6021ef7, the machine otherwise idle. Its function checks of crx count the extra bench runs, `preamble` among them, in coverage and mutants, and `deep-extra-runs` runs crx_deep's.

These items are open.

- Every crossing into a clock gate's enable misses the 0.5 ns limit: clk_core into the
  six first-pass gates (clk_acq) 1.657 ns at ss and 0.614 ns at ff on crx, 1.948 and
  0.665 ns on crx_deep; clk_core into the Viterbi gate (clk_bit) 1.010 ns at ss on crx and
  1.260 ns on crx_deep; clk_acq and clk_bit into crx_deep's context gate (clk_core) 0.648
  and 0.593 ns at ss. Each gate sits ahead of its branch, so its clock pin sees the clock
  1.0 to 1.9 ns before the registers that launch its enable. No change to the tree meets it:
  the enables would have to be registered again in the capture domain, which moves CONTROL's
  channel bits one clk_acq cycle later and decoding one clk_bit cycle later. The misses are
  rows of signoff/pending.
- S=2 packets whose word 0 starts 0.5 to 0.9 sample before the CI, outside the first
  pass's range, are decoded wrong more often than before the tracker's change (7 of 300 in
  the stress row of Measured quality, against none), and two of 240 S=8 stress packets get
  a wrong header (specification, Measured quality). `make -C tests/demapper_quality table`
  fails on those rows.
- While `record_ready` is held low, shortest packets take all 32 contexts before the
  store's pages (DEEP-4); REFUSED then counts hits with STATUS bit 1 low. No bench run
  shows it.
- The interface's row for hits close together states what a simulation of the store
  showed: the earlier word 0 is served first when the store is free, and hits waiting
  together go lowest channel first.
- STATUS bit 1 is kept hazard-free by the structure of one flop's input (a multiplexer on
  its own output); no constraint holds that structure through a later synthesis or ECO.
  The gate-level reset-window runs send no STATUS read with bit 1 set.
- The port budgets of crx_fast are 0.8 of crx's (SPD-6), which the specification sets.
- The SRAM figures rest on typical views with derates from a sibling macro's corner views;
  temperature is not covered (crx integration notes, SRAM timing budget).
- The AHB wait states and reset times at both grades rest on the RTL and one probe of the
  testbench's host run (SPD-5).
- The integration notes' port, path and view figures are run 17's (release 4.0's layout)
  where run 19 is not named.
- The held wordline of PWR-1 was not simulated as a circuit.
- The gate-level runs keep one clock phase between hclk and clk_core, and the counter-window
  runs sweep one increment.
- The block holds no metal fill, and the placement does not hold the plan's unit order by
  fences.
- Five mutants survive that no port shows (run 10).
- The bench case `preamble` holds the first pass to its preamble rule but does not bound
  the preamble timer's hold: the first pass with a hold of 530 samples instead of 576
  passes it, because noise after a preamble can prolong the alternation runs by a few coded
  bits (crx design review, RV-27).
- Sign-off's rtl check leaves 68 compare points (crx_deep 69) to random cycles.
- The CRC and whitening are checked without the Core specification's vectors.
- A clean clone's `make signoff` of release 5.1 was not run; it takes the three sign-offs
  and the own checks of both layouts, about four hours.

## Releases

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 5.1 | 3d6e015 | run 19, crx for 80 and 100 MHz, and crx_deep | PASS on `crx`, `crx_fast` and `crx_deep` |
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
| `make -C tests/demapper_quality decoding` (and `table`, `tracker`) | the demapper's decoding statistics, run by hand, not in CI |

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
