=====================
crx release notes
=====================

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
