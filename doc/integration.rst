=========================
crx integration notes
=========================

``crx`` is placed in the chip as one hard block with its own clock trees, power grid and
pins. It needs two clocks, two resets and the channelizer's ``divider_sync`` from the chip,
and it draws power through met5 straps only. Port functions and budgets are given in the
interface document (crx interface, Ports and Port timing) and the block's behaviour in the specification
(crx specification). These notes give what the chip has to provide around the block.

Clocks and phase at the boundary
================================

``clk_core`` (80 MHz) enters on the south edge, and the block makes clk_acq and clk_bit from
it with its own clock gates, so the chip delivers one clock to the block's pin and builds no
divided clock for it. The block's tree reaches every flop and SRAM within its own insertion
delay limit (crx specification, Insertion delay and skew). The hand-off timing model states
that delay at the ``clk_core`` pin, and the chip balances the channelizer's and the capture
DMA's clocks against it.

The channelizer and the block must agree on the phase of clk_acq. The chip sets the block's
phase with ``divider_sync``, driven high for at least one clk_core cycle inside every
``reset_n`` (crx interface, Clock phase), and the channelizer launches west samples on the
clk_core edges on which clk_acq then rises. The
east port and ``record_ready`` are plain clk_core ports.

``hclk`` (50 MHz) is asynchronous to ``clk_core`` and enters on the north edge with the AHB
ports. No timing relation between the two clocks is assumed, and none is needed in the
chip's constraints.

Resets
======

At power-up both clocks must run and both resets must be asserted, because the FIFOs between
the two clock domains reach a known state only through the handshake that the resets start.
The sequence is as follows.

1. Start ``clk_core`` and ``hclk``, with ``reset_n`` and ``hresetn`` low.
2. Hold ``hresetn`` low for at least 8 hclk cycles and release it synchronously to hclk.
3. Within ``reset_n``, drive ``divider_sync`` high for at least one clk_core cycle, then low
   for at least 8 cycles before ``reset_n`` rises. Keep ``reset_n`` low for at least 32
   clk_core cycles.
4. After the later release, wait until the AHB slave answers OKAY (crx interface, Resets),
   then write the configuration registers, CONTROL last.

Either reset may later be asserted alone. ``hresetn`` alone leaves the receiver running, and
``reset_n`` alone clears every packet in flight. The chip must send ``divider_sync`` again
inside every ``reset_n``, because the divider takes its phase only there. A
``divider_sync`` outside reset is ignored and sets STATUS bit 0 if it disagrees with the
running phase.

Scan
====

In shift mode ``scan_mode`` and ``scan_en`` are high, and ``clk_core`` and ``hclk`` run at
50 ns. Chain 7 is clocked by hclk and the other seven by clk_core, so both clocks must pulse
during shift. ``scan_mode`` is static during a test. While ``scan_mode`` is 0 every
``scan_out`` is low.
Chain lengths are given in the specification (crx specification, Modes).

Power
=====

The block's supplies are vccd1 and vssd1 and there are no other power pins. The pins are
the met5 straps, 1.6 um wide, running east to west in vssd1 and vccd1 pairs 1.8 um apart at a
pitch of 27.2 um. The block's own grid has met1 rails and met4 straps (1.6 um wide at a pitch of 27.14 um), and
reaches every SRAM through its ring. The static drop inside the block is held to 3% of each
rail, with each SRAM modeled at 3 mW.

Floorplan edges
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - south
     - ``clk_core``, ``reset_n``, ``divider_sync``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - in the gap between banks 5 and 6, ``clk_core`` at its centre
   * - west
     - ``sample_*``
     - between bank 8 and the north row of banks
   * - east
     - ``record_*``
     - within 100 um of mid-height
   * - north
     - ``hclk``, ``hresetn`` and the AHB ports
     - from the west corner of the core to the west side of bank 0

Pins on the north and south edges are on met2 and pins on the east and west edges on met3.
Signals inside the block route on met1 to met4, and met5 holds only the power straps. The
SRAM rows lie about 70 um
inside the north and south edges.

Hand-off views
==============

The block will be handed over after its final sign-off as the routed layout (GDS) and its
LEF abstract, the gate-level netlist with the scan chains stitched, a Liberty timing model,
the constraints of both modes, and the list of scan chains. The die's size is given in the
specification (crx specification, Floorplan).
