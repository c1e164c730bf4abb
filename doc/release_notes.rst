=====================
crx release notes
=====================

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

Known limits
------------

- The SRAMs have typical views only; every SRAM timing and power figure is an estimate.
- The block holds no metal fill, and the chip's fill must cover the block's area.
- The CRC and whitening are checked against independently written models only.

Release 2.0
===========

Release 2.0 is a new layout of the block on release 1.2's outline, pins and pin order, so
that the chip's top takes its views without a change. ECO 1 is part of the RTL, and each
SRAM port's clock is gated by its select, which brings the block's power on the workload
from 102.2 to 60.2 mW in sign-off (the SRAMs' own share from 43.0 to 0.55 mW). The function,
throughput and latency at the ports are those of release 1.2: the bench of release 1.2
passes unchanged and decode_cycles stays 4,239. The layout signs off in func and shift at
ss, tt and ff (SIGNOFF PASS, 29 checks, setup +2.103 ns, hold +0.169 ns; run 14), and the
release run on the same layout passes too (SIGNOFF PASS, 30 checks, record compared). A
clean clone of 63c82f4 rebuilt the layout byte for byte with ``make signoff``, which ended
without an error.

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
of it passes too (SIGNOFF PASS, 31 checks, record compared).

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
clone's rebuild of it passes too (SIGNOFF PASS, 30 checks, record compared).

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
shift at ss, tt and ff, also with the release bars (run 09). The views are built by ``make views`` from committed files
and described in the integration notes (crx integration notes, Hand-off views).

Changes since the first routed layout
-------------------------------------

- The first-pass clock gates are open while reset is asserted, so that a reset held from
  power-up clears their registers.
- The first pass's phase vectors are zero-based; the function is unchanged.
- Placement spreads the logic over the band at a density of 0.35, and the wide resets get
  buffer trees split by location. Global route ends with no edge over its reserve.
- The SRAM address and mask pins are held to 0.15 ns of slew by the flow.
- The outline of RTL freeze, 3432.06 x 2146.08 um, is kept by the floorplan.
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
