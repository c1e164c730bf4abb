=====================
crx release notes
=====================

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
