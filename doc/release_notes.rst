=====================
crx release notes
=====================

Release 5.1
===========

Release 5.1 is one revision of the RTL for both designs and a new layout of each (run 19):
crx, signed off as ``crx`` at 80 MHz and ``crx_fast`` at 100 MHz on one layout, and
crx_deep. Outlines, pins, pin order, ports, registers and limits are release 5.0's.

Changes since release 5.0
-------------------------

- The demapper's timing tracker steps the offset late on the ten header words only at the
  accumulator's full scale (+127), and the S=2 frequency update is e/16. Long clean S=2
  packets whose word 0 starts early in the first pass's range are decoded right
  (specification, Timing tracking and Measured quality).
- STATUS bit 1 is kept in a flop of the register file, set and cleared by two flags that
  the core reset clears to neither, so a read racing ``reset_n`` returns ERROR or the value
  from before the reset.
- crx takes crx_deep's reservation rule: a header result whose reservation is larger than
  U closes its packet. U lies between 0 and F and is unsigned in both designs (DEEP-1,
  DEEP-2).
- The own clock checks time routed layouts on the sign-off SPEF of each corner and hold
  every crossing into a clock gate's enable to 0.5 ns.
- Layout: crx's register tree is built in clusters of 20 within 100 um, and both designs
  keep a tenth of met3 and met4 in global-route reserve. The router's routed-wire repair
  is sourced from ``tools/``.
- The bench gains the extra runs ``s2_long``, ``status_reset`` and ``reservations``, run
  beside ``powerup`` by the sign-off and, for crx_deep, by CI's ``deep-extra-runs`` part.
  ``make -C tests/demapper_quality`` runs the demapper's decoding statistics by hand.
- The documents state thirteen behaviours that they gave wrongly or not at all (interface,
  AHB-Lite slave, Resets, Clock phase, Where requests meet; specification, First pass,
  Word alignment, Measured accuracy, Packet rules, Records and export; integration notes,
  Resets).

Build and sign-off
------------------

``make gds`` and ``make deep-gds`` build run 19's layouts. ``signoff run --release`` gives
SIGNOFF PASS with 30 checks, record 16 of 16, as ``crx``, ``crx_fast`` and ``crx_deep``,
after ``--record --only`` on the checks that give the figures: setup +1.944, +0.769 and
+1.946 ns, hold +0.177, +0.177 and +0.178 ns, power 61.87, 69.60 and 89.35 mW, decode
4,239, 4,241 and 4,239 cycles. Every own check of both layouts passes but the crossings
into clock-gate enables. ``.ci/run`` from a clean clone of f4e0186 passed its eleven parts
in 2,558 s beside other runs. A clean clone's ``make signoff`` was not run.

Known limits
------------

- Crossings into clock-gate enables miss the 0.5 ns limit on both layouts (README, open
  items).
- S=2 packets whose word 0 starts 0.5 to 0.9 sample before the CI, outside the first
  pass's range, decode wrong more often than in release 5.0 (specification, Measured
  quality).
- The limits of release 5.0 stand, less DEEP-1 and DEEP-2.


Release 5.0
===========

Release 5.0 adds ``crx_deep``, a derivative of crx whose store is twice as deep: nine
word-interleaved banks of 1,024 words, each built from two 512x32 SRAMs, 9,216 words or
36.86 ms of one channel, so that two maximum-length S=8 packets are held and decoded at
once. Its function, ports, pin order and sides, clocks, modes, constraints and limits are
crx's at 80 MHz, on an outline of its own (4,617.48 x 2,885.92 um). ``signoff run
signoff/crx_deep.toml --record`` gives SIGNOFF PASS with 29 checks on the layout of commit
abfd6a2: setup +2.098 ns, hold +0.177 ns, power 89.70 mW (goal 92), macro power 57.72 mW
(goal 61.3), drop 0.015%, decode 4,239 cycles (run 18), and ``--release`` on the same files
gives SIGNOFF PASS with 30 checks, record 16 of 16. crx and crx_fast are release 4.0:
crx's synthesized netlist and layout are the same byte for byte with the derivative's RTL.

Changes since release 4.0
-------------------------

- One RTL serves both designs. The define ``CRX_DEEP`` sets ``BANK_ROWS`` to 1,024 in the
  package, and pages (128), page pointers (7 bits) and row addresses (10 bits) follow from
  it. Each bank of crx_deep is ``crx_bank``, two SRAM wrappers with their own port gates,
  row bit 9 picking the half behind a capture register for each SRAM.
- crx_deep keeps crx's 32 contexts and 256x32 context memory (DEEP-4), and moves the first
  page into context word 4 for its 7-bit page numbers.
- In crx_deep a header result that needs more pages than are unreserved closes its packet,
  so a reserved packet is never truncated (DEEP-1). crx keeps its rule (DEEP-2 stays open
  for crx).
- crx_deep's link table, free-context list and run waiting lists sit behind clock gates
  (DEEP-6).
- The ID register reads 0x43525802 on crx_deep.
- The bench takes the depth from the package and checks two longest S=8 packets (both
  decoded on crx_deep, the second refused on crx), a store filled from reset across the
  halves' boundary until pages and contexts run out together, and the ID.
- Synthesis and the simulations take the defines of ``RTL_DEFINES``, and ``make deep-STAGE``
  builds any stage of crx_deep in ``build/deep``.

Build and sign-off
------------------

``make deep-gds`` builds crx_deep's layout, ``make deep-signoff`` runs ``signoff run
signoff/crx_deep.toml --release``, and ``make deep-own-checks`` runs the project's own checks
on its layout. ``make signoff`` runs crx's part as in release 4.0 and then these. CI gains
crx_deep's bench and its flow through scan stitching to the early sign-off: ``.ci/run``
from a clean clone of c13dfa2 on the idle machine passed its ten parts in 1,400 s
(23.3 minutes). A clean clone's ``make signoff`` of this release was not run, and crx and
crx_fast were not signed off again at the head (README, State).

Known limits
------------

- crx keeps its reservation rule (DEEP-1) and its unreserved count can wrap (DEEP-2); the
  fixes change crx's netlist.
- crx_deep's reset-window and counter-window runs fail at ff on one register that the
  same reset clears (run 18).
- crx_deep's register tree reaches its latest register 45 ps inside the 3.5 ns limit.
- The limits of release 4.0 stand.

Release 4.0
===========

Release 4.0 is one new layout of crx that is sold in two speed grades: ``crx`` with clk_core
at 80 MHz, the specification's original limits, and ``crx_fast`` with clk_core at 100 MHz,
clk_acq and clk_bit divided from it as before. hclk, scan shift, the outline, the pins and
the pin order are those of release 1.2, so either grade drops into the same slot (crx
specification, Speed grades). The layout is made for 100 MHz. ``signoff run
signoff/crx_fast.toml --record`` gives SIGNOFF PASS with 29 checks: setup +0.721 ns, hold
+0.166 ns, power 67.99 mW, macro power 30.64 mW. ``signoff run signoff/crx.toml --record``
on the same files gives SIGNOFF PASS with 29 checks: setup +1.821 ns, hold +0.166 ns, power 60.58 mW,
macro power 30.55 mW (run 17). The layout is that of commit 8fa0998, signed off at 9224c5c,
whose constraint change left it byte for byte the same.

Changes since release 2.1
-------------------------

- ECO 2's counter fix is part of the RTL. Its five event flops are scan flops in the chains,
  so ECO2-1 no longer applies.
- The SRAM port gates take clk_core from the pin side of the always-enabled core gate, so
  that an SRAM clock passes one clock gate, as a register's does (SPD-1). Behind the core
  gate the last SRAM clock pin came 3.557 ns after the pin at ss on this layout, over the
  3.5 ns limit.
- One set of constraints serves both grades. ``CRX_GRADE`` (80 or 100) picks the clk_core
  period, the setup uncertainties and the west and east budgets from one table. The flow
  lays out at 100 MHz, and each sign-off configuration names its grade.
- The SRAM delays take 1.25 late and 0.80 early, from the compiler's corner views of a
  sibling macro, and their setup 10% more (RV-19, crx integration notes, SRAM timing
  budget). Release 2.1 took 10% on the delays.
- The hand-off views hold one self-contained SDC per mode, corner and grade. The Liberty
  views are one set.
- No RTL change was made for 100 MHz timing. Release 2.1's layout timed at 10 ns missed on
  two clock pairs by up to 0.240 ns. Synthesized and repaired for 10 ns, the new layout
  meets every path (crx specification, Speed grades).
- Each spare-cell group also holds a scan flop with reset, tied and outside the chains.
- The reset-arc report holds early an end whose register the reset port clears before a
  synchronized reset can launch (SPD-2), and times the asserting edge for its held kind
  (RV-20). Three cases in ``tests/cases/reset_arc_held`` are seen to fail it.

Build and sign-off
------------------

``make gds`` builds the layout from ``rtl/`` for 100 MHz, and ``make signoff`` rebuilds it
from a clean checkout, runs ``signoff run signoff/crx.toml --release`` and ``signoff run
signoff/crx_fast.toml --release`` one after the other, and then the project's own checks.
Those that no grade changes run once: equivalence of the stitched and routed netlists with
the RTL, the scan flush through both, the divider, four-state, power-up and SRAM idle
simulations, the clock checks, the abstract compared with release 1.2's, density, and the
reset-arc cases that must fail. The path, port, named-risk, reset-tree, reset-arc and SRAM
slew and budget reports, the pulse widths and the own power at tt run at each grade against
that grade's sign-off. The gate-level power-up, reset-window and counter-window runs take
the delays of ss and ff at 10 ns. The views hold a self-contained SDC of each mode, corner
and grade. ECO 2's stage and crx_compact's configuration are retired: release 2.1 and
release 3.0 are rebuilt from commit 0beb14c.

A clean clone of commit 9242907 ran ``make signoff`` with 8 threads and 12 sign-off jobs in
112 minutes and ended without an error. It rebuilt the layout byte for byte as the working
build (DEF sha256 3213f896) and gave SIGNOFF PASS on ``crx`` and on ``crx_fast`` with
``--release`` (29 checks each, record 16 of 16), and every own check passed at both grades.
Before it, ``.ci/run`` from a clean clone of the same commit, on the otherwise idle machine,
passed its eight parts in 1,203 s (20.1 minutes).

Known limits
------------

- The port budgets of crx_fast are 0.8 of crx's (SPD-6). The block meets crx's budgets at
  10 ns too.
- The SRAM figures rest on typical views with derates from a sibling macro's corner views.
  Temperature is not covered: the sibling's 100 C view is not believable (RV-19).
- The wait states of the AHB slave and the reset times at both grades rest on the RTL and on
  one probe of the testbench's host run, which the locked bench cannot check (SPD-5).
- The limits of release 2.1 stand: no metal fill, the unit order not held by fences, the
  CRC and whitening checked against the project's own models only, five surviving mutants.

Release 3.0
===========

Release 3.0 is ``crx_compact``, the block on a smaller outline for a cost-reduced chip. It
is release 2.1's RTL (``rtl/`` with ``eco/eco2_rtl.patch``) synthesized afresh and laid out
by the stages of crx with the numbers of ``flow/settings/crx_compact.tcl`` (``make
compact-gds``). Its function, ports, clocks, modes, constraints and pin order are those of
release 2.1. The die is 2,910.88 x 1,819.68 um, 5,296,870 um2 at 1.5997:1, 28% smaller than
crx's (crx specification, Floorplan of crx_compact). ``signoff run signoff/crx_compact.toml
--record`` gives SIGNOFF PASS with 29 checks: setup +1.241 ns, hold +0.164 ns, power
60.05 mW, macro power 30.55 mW, DRC and LVS clean (run 16). The layout is that of commit
0beb14c.

Changes since release 2.1
-------------------------

- The outline, the macro places and the pin positions are new. Each pin keeps its edge and
  its place in the pin order, and the pin generator places the pins for the new edges
  (``doc/crx_compact_pins.tsv``). ``make lef-compare`` holds the abstract to release 1.2's
  by pin names, directions, edges, layers and order along each edge.
- Bank 8 stands upright at the band's west end and the context memory, mirrored, at its
  east end. Banks 0 to 3 and 4 to 7 keep their rows and orientations.
- The SRAM port gates are sinks of the register tree, where crx gives them a branch of their
  own, and leaves over 0.2 ns of clock slew at ss take a larger cell (CMP-1).
- ECO 2's five event flops are ordinary flops of the RTL, so they are scan flops in chain
  0 and scan is full again. ECO2-1 does not apply (CMP-2).
- Each spare-cell group also holds a scan flop with reset (sdfrtp_1), tied and outside the
  chains, so that a later metal-only change can put a new flop into a chain. The layout
  holds 22 groups.
- The reset-arc report lists a register that the same assertion clears before its capture
  edge as held and does not judge it (CMP-3).

Build and sign-off
------------------

``make compact-gds`` builds the layout in ``build/compact`` on the patched copy of the RTL
that ECO 2 uses, ``make compact-signoff`` signs it off with the release bars, and ``make
compact-own-checks`` runs the own checks on it. ``make signoff`` now rebuilds and signs off
releases 2.0, 2.1 and 3.0 and runs the own checks of each. Releases 2.0 and 2.1 are rebuilt
byte for byte by the shared stages. CI adds the derivative's flow to the stitched placement
with its floorplan check, equivalence proof and early sign-off (``compact-ci-flow``).

A clean clone of commit 0beb14c ran ``make signoff`` with 8 threads and 12 sign-off jobs
in 197 minutes and ended without an error. It rebuilt
release 2.0's layout (DEF sha256 35f2eb9e), ECO 2's (6db1dfb9) and crx_compact's (85431dcd)
byte for byte as the working build, and gave SIGNOFF PASS on crx (30 checks), on
``crx_eco2`` with ``--release`` (31 checks, record 16 of 16) and on ``crx_compact`` with
``--release`` (30 checks, record 16 of 16). The own checks of all three layouts ran in it
and passed. After it, ``.ci/run`` from a clean clone of commit 761440a, on the
otherwise idle machine (load 0.05 at its start), passed its nine parts in 1,207 s
(20.1 minutes); the derivative's part took 240 s from an empty build in an earlier trial.

Known limits
------------

- The unit order of the plan is not held by fences. Placed by density, the units come out
  in the order of the data (run 16).
- The limits of release 2.1 stand: typical-only SRAM views, no metal fill, the CRC and
  whitening checked against the project's own models only.

Release 2.1
===========

Release 2.1 is release 2.0's routed layout with one metal-only change, ECO 2: each counter
of the register file takes its event through a flop of its own, cleared by the register
file's reset, so that a reset never leaves a counter with a count that it did not hold.
Five spare flops and two spare inverters are wired in on li1 to met4 and their vias; no
cell is added, removed, moved or resized, and met5 and via4 are unchanged, so only the
masks of the signal layers change. The outline, pins, pin order and abstract are those of
releases 1.2 and 2.0. ``signoff run signoff/crx_eco2.toml`` signs off the ECO's layout
(SIGNOFF PASS, 30 checks, setup +2.103 ns, hold +0.109 ns, power 60.26 mW; run 15).
The release's commit is d450579, and the ECO's layout is that of commit 63e0dbe, unchanged
since.

Changes since release 2.0
-------------------------

- In every clk_core cycle between ``reset_n`` falling and the register file's reset, a
  counter holds its value of the cycle before or that value plus one, and a read returns
  one of those (ECO-2). Gate-level runs with delays at ss and ff sweep the reset over a
  whole clock period at 25 ps steps: they fail on release 2.0 and pass on 2.1.
- Each counter counts an event one clk_core cycle later than before. RECORDS and
  CRC_FAILS count a record on the second clk_core edge after its last word leaves, and an
  event in the cycle before a clearing write is counted after the clear (crx interface,
  Where requests meet).
- The five new flops are not scan flops and stay outside the chains (ECO2-1).
- The gate-level SDFs carry the delays of the set and reset arcs, which they held at 0.

Build and sign-off
------------------

Release 2.0 (commit 63c82f4) is the base. ``rtl/`` and ``tb/`` hold its RTL and bench,
which the sign-off's lock check holds unchanged, and make rebuilds its layout. At the
commits of releases 1.0 to 1.2 that check alone fails. The change is
``eco/eco2_rtl.patch``, which make applies to a copy under ``build/eco2``, and the scripted
stages ``flow/eco2.tcl`` and ``flow/eco2_route.tcl`` on release 2.0's routed database.
``make gds`` builds release 2.0's layout from the RTL through routing and the stream in
about three minutes on 8 threads, and ``make eco2-gds`` applies ECO 2 to it in about a
minute more.

``signoff run signoff/crx_eco2.toml --record`` on the ECO's layout of commit 63e0dbe gave
SIGNOFF PASS with 30 checks. The check ``frozen`` found no cell added, removed, moved or
resized and 27 nets rerouted, the design's count. Setup was +2.103 ns, hold +0.109 ns, and
release 2.0's power goals were met (60.26 mW). ``runs/signoff.csv`` holds these figures
beside release 2.0's. Release 2.0's own sign-off, ``signoff run signoff/crx.toml``, still
passes on the layout that make rebuilds from ``rtl/``.

``make signoff`` rebuilds both layouts from a clean checkout and runs release 2.0's whole
sign-off and ECO 2's with the release bars (``--release``). It then runs the project's own
checks on each layout, and each of them runs before a miss of another stops make:

- equivalence of the stitched and the routed netlist with the RTL (the patched copy for
  the ECO)
- the divider, four-state, power-up and SRAM idle simulations
- the scan flush through the stitched and the routed netlist
- the clock checks with pulse widths
- the path, port, reset-tree, reset-arc and SRAM slew reports
- the views and their check, and the abstract comparison with release 1.2, built from its
  commit
- density, and power of release 2.0
- the bench's powerup run on the routed netlist with its delays at ss and ff
- the reset-window runs at ss and ff
- the counter-window runs, which must pass on the ECO's layout and fail on release 2.0's

A clean clone of d450579 ran ``make signoff`` on 8 threads (the sign-off on 12) in 131
minutes and ended without an error. It rebuilt run 14's DEF and netlist byte for byte
(sha256 35f2eb9e... and 21712480...) and ECO 2's DEF and netlist byte for byte
(6db1dfb9... and 43ff34a6...). Release 2.0's sign-off gave SIGNOFF PASS (30 checks) and
ECO 2's release run SIGNOFF PASS (31 checks, record 16 of 16). Every own check on both
layouts passed. The counter-window runs passed on the ECO's layout and failed on release
2.0's at ss and ff, for the defect alone.

``make ci``, the test command, has eight parts in this release: ci-function, ci-flow,
divider-sim, xprop, scan-flush, powerup, sram-idle and eco2-bench. ``.ci/run`` installs what
the checks use and runs the parts one by one, counting them. They are the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow through
placement and scan stitching, the floorplan and scan check, the equivalence of the
stitched netlist with the RTL, the early sign-off of the constraints and taps on the
stitched layout, the divider and reset simulations, the scan flush, the power-up starts,
the SRAM idle runs, and the sign-off command's function checks (lock, design, bench) on
ECO 2's patched copy of the RTL. CI with its eighth part was not timed on an idle machine
in this release. The added part runs the bench of 16 runs once.

``make eco2-views`` writes release 2.1's views from the ECO's signed-off layout into
``build/eco2/handoff/``, reads each back against the layout (``check-views``) and holds
the abstract to release 1.2's (``lef-compare``). The files are those of release 2.0 (crx
integration notes, Hand-off views).

Figures
-------

The figures come from run 15 unless stated otherwise. A metal-only change keeps run 14's
cells, outline and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells
     - 33,684 from synthesis of the patched RTL (release 2.0: 33,718), 46,658 placed,
       among them 333 spare cells, seven of them wired in, and 37 tie cells
   * - Metal-only change
     - no cell added, removed, moved or resized, met5 and via4 unchanged, 27 nets
       rerouted (sign-off ``frozen``)
   * - Outline and pins
     - SIZE, pin order and pin shapes equal to release 1.2's (``make lef-compare``)
   * - Outline
     - 3432.06 x 2146.08 um, 7,365,475 um2, 1.6:1 with the long side east-west
   * - Utilization at the floorplan
     - 43.99% (run 14, floorplan stage)
   * - Setup
     - +2.103 ns worst (func, ss), shift +6.755 ns
   * - Hold
     - +0.109 ns worst (ff, both modes), release 2.0 +0.169 ns
   * - Insertion delay, clk_core pin to every flop and SRAM clock pin
     - 3.313 ns at ss (clk_acq), 1.305 ns at ff (``make clock-checks``)
   * - Skew within each domain
     - 0.275 ns at ss (clk_core with its SRAMs)
   * - Crossing arrival difference, clk_acq and clk_bit to and from clk_core
     - 0.169 ns at ss, 0.096 ns at ff
   * - Pulse width and period at every flop, clock gate and SRAM clock pin
     - met against their Liberty views, worst slack 4.51 ns at ss (SRAM clock high phase,
       46.2% duty)
   * - Power, four-channel workload
     - 60.26 mW in sign-off, with 30 mW for the SRAMs' drop, and 30.25 mW at tt in the
       project's own estimate (run 14)
   * - SRAMs' own power
     - 0.55 mW in sign-off's per-instance report, an estimate from typical views
   * - Static IR drop per rail, SRAMs at 3 mW
     - 0.015% in sign-off, 0.47% in the project's own estimate at tt (run 14), both
       estimates from typical SRAM views
   * - Counter between ``reset_n`` falling and the register file's reset
     - old value or one more in 500 of 500 trials at ss and at ff, every read too
       (``make eco2-window-eco``), where release 2.0 fails 107 and 35
       (``make eco2-window-release-2.0``)
   * - Reset at any phase of its clock
     - reset-window runs pass at ss and ff on the ECO's layout, 642 offsets each, with
       no partial or phantom FIFO entry (``make reset-window``)
   * - SRAM port left selected with its clock stopped
     - none in eleven bench runs, and the run fails without the extra edge
       (``make eco2-sram-idle``)
   * - Global route
     - 0 edges over the reserve
   * - Routing, met1 to met4 with met5 for power only
     - 0 violations, 0 antenna violations
   * - DRC and LVS
     - pass, SRAMs as black boxes
   * - decode_cycles, longest S=8 packet
     - 4,239 (bench run ``workload``)
   * - Bench runs, RTL and netlists
     - all pass, the gate-level runs from random starts too
   * - Line and branch coverage
     - 96.98% of lines, 95.74% of branches
   * - Mutants caught
     - 93% (28 of 30), 85% (17 of 20 in control)

Known limits
------------

- The five event flops of ECO 2 are spare flops without scan and stay outside the scan
  chains, the one exception to full scan (crx design review, ECO2-1). The scan flush
  through all eight chains passes on the ECO's netlist.
- The counter-window runs sweep one increment (0x7F to 0x80) and one hclk phase. Every read
  in the window was answered OKAY, so the ERROR answer went unexercised. The new flops'
  metastability was not characterized.
- ECO 2 lowers the worst hold slack from +0.169 to +0.109 ns, on the path from
  ``ev_refused`` to its new flop, and doubles the slew of one reset leaf to 0.72 ns at ss.
- The held wordline of PWR-1 was found in the kit's macro netlist and shown with a monitor
  in the cycle models (``make sram-idle``). No circuit simulation of the disturb was run.
- The gate-level runs keep one clock phase between hclk and clk_core, so the hclk
  synchronizers' windows are only partly exercised there.
- The SRAMs have typical views only, so every SRAM timing, power and drop figure is an
  estimate.
- The block holds no metal fill and every layer is under the kit's density minimum. The
  chip's fill must cover the block's area (crx integration notes, Metal fill and density).
- The placement does not hold the plan's unit order, because unit regions overflowed in
  the channels between banks (run 08). It was not tried again for release 2.0. In
  sign-off's per-instance report the switching power of all signal nets is 1.14 of the
  60.2 mW, the clock tree's 8.2 mW aside, so shorter nets between units would save little.
- 326 spare cells remain after ECO 2 used seven.
- Five mutants survive that no port shows (run 10).
- The rtl check of sign-off leaves 69 compare points of the first pass's correlation
  registers to random cycles. The project's equivalence check proves the whole netlist.
- The CRC and whitening are checked against independently written models only, with no
  vectors from the Core specification.
- The named-risk report reads setup and hold in one session with both corners loaded. Its
  slacks equal those of the one-corner path reports.

Release 2.0
===========

Release 2.0 is a new layout of the block on release 1.2's outline, pins and pin order, so
that the chip's top takes its views without a change. ECO 1 is part of the RTL, and each
SRAM port's clock is gated by its select, which brings the block's power on the workload
from 102.2 to 60.2 mW in sign-off (the SRAMs' own share from 43.0 to 0.55 mW). The function,
throughput and latency at the ports are those of release 1.2: the bench of release 1.2
passes unchanged and decode_cycles stays 4,239. The layout signs off in func and shift at
ss, tt and ff (SIGNOFF PASS, 29 checks, setup +2.103 ns, hold +0.169 ns; run 14), and the
release run on the same layout passes too (SIGNOFF PASS, 30 checks, record compared). The
release's commit is 63c82f4, and its layout is that of commit 74eabca, unchanged since.

The RTL was frozen at run 05, and the floorplan keeps the die of RTL freeze. ECO 1 and the
power change of this release are among the changes since, each with its reason in the
specification (crx specification, RTL freeze).

Changes since release 1.2
-------------------------

- Each SRAM port takes its clock through a clock gate of its own, enabled by the port's
  select or by that select one cycle earlier, so that a rising edge deselects the port
  after every access before its clock stops (crx design review, PWR-1). In scan mode the
  gates are open and the ports deselected, as before.
- The four flops of ECO 1 are scan flops in the chains (ECO-4).
- The clock trees are built again with a gate in every SRAM branch: clk_core with its
  SRAMs reaches every pin in 3.277 ns at most at ss, with 0.275 ns of skew (release 1.2:
  3.358 and 0.499 ns).
- 333 spare cells in 37 groups (inverters, nand2, nor2, mux2, a21oi and a flop with reset)
  stand over the band for a later metal-only change, inputs tied low.
- The abstract keeps release 1.2's SIZE, pin order and every pin shape; the timing models,
  SPEF and netlists are new.

Build and sign-off
------------------

A clean clone of 63c82f4 ran ``make signoff`` on 8 threads in 66 minutes and ended without
an error. It rebuilt run 14's DEF and netlist byte for byte (sha256 35f2eb9e... and
21712480...), and the whole sign-off gave SIGNOFF PASS (30 checks, record 16 of 16). Every
own check passed: both equivalence proofs, the simulations, the scan flush through both
netlists, the clock checks at ss and ff, the reports, the views and their check, the
abstract comparison with release 1.2 built from its commit, density, power, the gate-level
powerup runs at ss and ff, and the reset-window runs at ss and ff. ``make views`` writes
the views of this layout into ``build/handoff/`` (crx integration notes, Hand-off views).

A clean clone of 8d4012f passed ``.ci/run``, all seven parts, in 15.5 minutes on an idle
machine of 15 cores, the mutant runs taking 6.8 minutes of it.

Known limits
------------

- A counter read within three clk_core edges of ``reset_n`` falling can return a count
  that never stood in the counter (ECO-2).
- The SRAMs have typical views only; every SRAM timing and power figure is an estimate.
- The block holds no metal fill, and the chip's fill must cover the block's area.
- The CRC and whitening are checked against independently written models only.

Release 1.2
===========

Release 1.2 is release 1.1's routed layout with functional ECO 1, which lets either reset
assert at any phase of its clock. Release 1.1's RTL, bench and layout are unchanged and
still rebuilt by ``make``; the RTL change is a patch applied to a copy, and the ECO edits
the routed database: 58 cells added, 33 removed, none moved, 140 nets rerouted, with
ports, pins, pin order, outline and placement held to release 1.1's. The ECO's layout
signs off in func and shift at ss, tt and ff (SIGNOFF PASS on ``crx_eco1``, 30 checks,
setup +1.996 ns, hold +0.165 ns; run 13), and the release run on a clean clone's rebuild
of it passes too (SIGNOFF PASS, 31 checks, record compared). The release's commit is
84e0cae.

Changes since release 1.1
-------------------------

- Each FIFO's write side takes a push on one commit flop, and the pointer moves on the
  next edge, so a reset that asserts inside the setup window of a push leaves the push
  whole or absent. A gate-level run with SDF delays that sweeps each reset across the push
  edges in 25 ps steps fails on release 1.1 (a write landed in CONTROL at ss, five partly
  written read responses at ff) and passes on release 1.2 (crx design review, SR-2).
- The slave's transfer address and direction are not reset.
- The register file and the clk_core side of both FIFOs enter reset two or three clk_core
  edges after the core reset asserts; they are released with it. In those edges a read is
  answered OKAY with the value from before the reset, and a write applied then is cleared.
- A master must hold ``hwdata`` until its first hclk edge after ``hresetn`` falls, and
  ``hresetn`` must reach the block within 7.5 ns of reaching the master's registers
  (crx interface, Resets).
- ``reset_n`` must last at least two clk_core cycles for the host's reset, within the
  stated minimum of 32 (ECO-1).
- The timing models' setup arc of ``record_ready`` now agrees with the block within 0.3 ps
  at ss, where it read 21.9 ps over it (RV-12); the view sessions time two inputs of a gate
  that carry one signal one by one, as sign-off does. Hold arcs of the AHB inputs read up
  to 27 ps lower at ss than in release 1.1's models, which is what sign-off times.

Known limits
------------

- A counter read within three clk_core edges of ``reset_n`` falling can return a count
  that never stood in the counter (ECO-2).
- The four flops that ECO 1 adds are outside the scan chains (ECO-4).
- The SRAMs have typical views only; every SRAM timing and power figure is an estimate.
- The block holds no metal fill, and the chip's fill must cover the block's area.
- The CRC and whitening are checked against independently written models only.

Release 1.1
===========

Release 1.1 is the frozen RTL of release 1.0 laid out again (run 11) with corrected
hand-off views and a bench that drives and samples the ports as the chip's neighbours do.
The RTL and the die are unchanged. The layout signs off in the modes func and shift at ss,
tt and ff (SIGNOFF PASS, setup +1.997 ns, hold +0.176 ns), and the release run on a clean
clone's rebuild of it passes too (SIGNOFF PASS, 30 checks, record compared). The release's
commit is 4665141.

Changes since release 1.0
-------------------------

- The hand-off SDCs are self-contained, one file a mode and corner, with every port delay
  as a number counted from the block's mean insertion at that corner, which each file
  states. The view check times the block with each of them in a folder of hand-off views
  alone and holds every port's slack to the sign-off's within 20 ps (crx design review,
  RV-7).
- Timing models of shift mode are handed off at ss, tt and ff (RV-11).
- Every SRAM input pin of both ports is held to 0.15 ns of slew; the worst reached is
  0.115 ns, where data inputs had 0.624 ns (RV-8).
- The wide resets are buffer trees: the clk_acq reset reaches its 4,902 pins through 6
  levels in 3.3 ns at ss, where it had 30 levels and 11.4 ns (RV-10).
- The SRAM clock branch's delay is set in steps of about 0.2 ns; clk_core skew at ss is
  0.499 ns. The routed repair aims at 0.16 ns of hold, which adds 642 hold buffers.
- The bench's port drivers and monitors follow the interface, and the gate-level powerup
  run with SDF delays passes at ss and ff and is part of ``make signoff`` (RV-9).
- Setup margin at ss rose from 1.753 to 1.997 ns and hold margin at ff from 0.145 to
  0.176 ns (sign-off); cells after placement rose from 44,830 to 46,030.

Known limits
------------

- The timing models' setup arc of ``record_ready`` reads 21.9 ps above the block at ss,
  over the view check's 20 ps, on the pessimistic side.
- The SRAMs have typical views only; every SRAM timing and power figure is an estimate.
- The block holds no metal fill, and every layer is under the kit's minimum density, so
  the chip's fill must cover the block's area.
- An ``hresetn`` that asserts within the setup window of the hclk edge that pushes a
  request can leave that FIFO entry partly written (crx design review, SR-2).
- The CRC and whitening are checked against independently written models only, with no
  vectors from the Core specification.

Release 1.0
===========

Release 1.0 is the first hand-off of ``crx`` to chip integration: the six-channel receiver
at full size (33,654 cells from synthesis, 44,830 after placement, clock trees and repair,
and ten SRAMs), routed on the floorplan of RTL freeze and signed off in the modes func and
shift at ss, tt and ff, also with the release bars (run 09). The views are built by
``make views`` from committed files and described in the integration notes (crx
integration notes, Hand-off views). The release's commit is c67f2e0.

Changes since the first routed layout
-------------------------------------

- The first-pass clock gates are open while reset is asserted, so that a reset held from
  power-up clears their registers.
- The first pass's phase vectors are zero-based; the function is unchanged.
- Placement spreads the logic over the band at a density of 0.35, and the wide resets get
  buffer trees split by location. Global route ends with no edge over its reserve.
- The SRAM address and mask pins are held to 0.15 ns of slew by the flow.
- The outline of RTL freeze, 3432.06 x 2146.08 um (7,365,475 um2), is kept by the
  floorplan.
- Setup margin at ss rose from 1.279 to 1.753 ns and hold margin at ff from 0.118 to
  0.145 ns (sign-off); the latest clock arrival at ss is 3.31 ns, against 3.28 ns before.
- The bench gained the runs ``margins`` and ``powerup``; mutants caught rose to 28 of 30 and
  17 of 20.
- Reports of the worst paths, the clock pairs, the ports, the SRAM pin slew, the named
  risks, power by unit and metal density are built by make targets.

Known limits
------------

- The SRAMs have typical views only; every SRAM timing and power figure is an estimate.
- The block holds no metal fill, and every layer is under the kit's minimum density, so
  the chip's fill must cover the block's area.
- The timing models are of func mode only.
- An ``hresetn`` that asserts within the setup window of the hclk edge that pushes a
  request can leave that FIFO entry partly written (crx design review, SR-2).
- The CRC and whitening are checked against independently written models only, with no
  vectors from the Core specification.
