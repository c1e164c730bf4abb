===========================================================
14: release 2.0, SRAM port clocks gated on release 1.2's pins
===========================================================

The cause
=========

Sign-off's power run on release 1.2's layout, rebuilt from its commit, gave 102.24 mW on
the workload, 30 mW of it the allowance that the limits add to the ten SRAMs. Of the
remaining 72.24 mW the SRAMs drew 43.01, the clock tree cells 11.21 and everything else
18.02 (sign-off's ``power/instances.tsv``). The SRAM views charge a fixed energy on every
edge of each port's clock, and both ports of every macro were clocked on every clk_core
edge, while the select pins' activity in the same run showed a bank's write port selected
on 0.26 to 0.28% of the edges and its read port on 1.0 to 1.07%. The budget and the goals
(``power_mw`` at most 65 mW, ``macro_power_mw`` at most 34.3 mW) were written into the
specification and the sign-off configuration before the layout ran.

The change
==========

ECO 1's patch is now part of the RTL. Each SRAM port takes clk_core through its own
``crx_clock_gate``, enabled by the port's select, and held open by ``scan_mode``. The
review of the change (crx design review, PWR-1 to PWR-3) found from the kit's macro
netlist that the macro registers its select only at a rising edge and keeps the wordline
on while the clock is low, so a clock stopped right after an access left the wordline on
until the port's next access, and a write through the other port into that row met it
(963 of 12,899 bank writes in the workload). Each gate's enable therefore also takes the
select of the cycle before, from a flop without reset. ``make sram-idle`` runs eleven of
the bench's runs with a monitor bound into each SRAM model, passes on the RTL and fails on
wrappers without the extra edge; the bench alone cannot see the fault.

The layout
==========

Placement puts each port's gate beside the macro's clock pin and the tree builds the SRAM
branch to the gates' clock pins. Spare cells come in 37 groups of nine (333 cells) with a
tie cell each, every 300 um over the band, after global placement.

The first placement put the host into the pocket between bank 8's top and bank 0, west of
the gap beside bank 8, which opens to the band only through 340 um, and global route left
ten gcell edges over the reserve there::

    global route: 10 gcell edge(s) over the reserve, 1 beyond one track or on a narrow edge
    capacity:12 usage:16 congestion:4  bbox = (669.3000, 1297.2000) - (676.2000, 1304.1000)

Strips of soft blockage along bank 8's north edge and the gap past its top moved the hot
spot rather than removing it (3, then 7 edges). A soft blockage over the whole pocket
routed with no edge over. The antenna stage then routed every net again and put one edge
one track over at the context memory's corner, so it now routes only the nets whose pins
it changed. With the extra edge of PWR-1 the three clock gates at the centre, which the new
placement code let abut, put one edge below them one track over; the four sites between
fixed cells of release 1.2 were restored.

The pin placer chose positions inside ``pin_order.cfg``'s ranges from the netlist, so the
35 east pins came out 94 um lower than in release 1.2. The pins stage now draws every
signal pin from ``flow/pin_positions.tsv``, written from release 1.2's routed DEF, and
``make lef-compare`` builds release 1.2's abstract from its commit and compares it::

    reference build/release-1.2/crx.lef: SIZE 3432.06 BY 2146.08, 190 pins, 344 shapes
    candidate build/handoff/crx.lef: SIZE 3432.06 BY 2146.08, 190 pins, 344 shapes
    PASS lef comparison: same SIZE, pins in the same order, same direction, use and shapes

On that placement the tree builder chose a clkbuf_16 at the pin and a buf_8 at the centre
for the 1 mm to the gates, and the clock check failed at ss::

    clk_core    4045     20   3.315   3.506   3.596   0.281   0.597  FAIL
              latest   u_bank3/u_macro/clk1

Release 1.2's tree had an inverter pair there. With ``-root_buf sky130_fd_sc_hd__inv_16``
the builder put an inv_16 at the pin and a clkinv_8 at the centre, and every domain came
in under 3.5 ns (a clkinv_16 root gave 3.96 ns, and an inv_12 root left the tree as it
was).

Results
=======

``signoff run signoff/crx.toml --record`` on the layout of commit 74eabca: **SIGNOFF
PASS**, 29 checks, both power goals met. ``--release`` on the same layout: **SIGNOFF
PASS**, 30 checks, record 16 of 16. A clean clone of 63c82f4 ran ``make signoff`` in 66
minutes on 8 threads, rebuilt the DEF and netlist byte for byte and ended without an
error.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 13)
     - Release 2.0
   * - Sign-off power_mw
     - 102.24 mW
     - 60.23 mW (goal 65)
   * - SRAMs' own power (macro_power_mw less 30 mW)
     - 43.01 mW
     - 0.55 mW (goal 4.3)
   * - Own power at tt, 1 ms window (``make power``)
     - 72.41 mW, SRAMs 43.01 (run 11)
     - 30.25 mW, SRAMs 0.39
   * - Setup, func ss / shift ss (ns)
     - +1.996 / +6.388
     - +2.103 / +6.755
   * - Hold, ff (ns)
     - +0.165
     - +0.169
   * - Cells, synthesis / placed
     - 33,706 / 46,055
     - 33,718 / 46,658 (333 spare cells and 37 ties among them)
   * - clk_core with SRAMs at ss, earliest / mean / latest, skew (ns)
     - 2.859 / 3.277 / 3.358, 0.499
     - 3.002 / 3.187 / 3.277, 0.275
   * - clk_acq / clk_bit latest at ss (ns)
     - 3.430 / 3.437
     - 3.313 / 3.227
   * - clk_core latest at ff, skew (ns)
     - 1.359
     - 1.287, 0.117
   * - Crossing arrival difference, ss / ff (ns)
     - 0.181 / 0.083
     - 0.169 / 0.093
   * - Global route
     - 0 edges
     - 0 edges
   * - IR drop (sign-off)
     - 0.037%
     - 0.015%
   * - decode_cycles
     - 4,239
     - 4,239
   * - Coverage, lines / branches
     - 96.96% / 95.73%
     - 96.97% / 95.73%
   * - Mutants, all / control
     - 93% / 85%
     - 93% / 85%, the same five survivors

``make own-checks`` on the same layout passed every part: the stitched and the routed
netlist proved equal to the RTL, the divider, four-state, power-up (ten starts) and SRAM
idle runs, the scan flush through all eight chains of the stitched and the routed netlist
(11,011 flops), the clock checks, path, port, reset-tree and SRAM slew reports, the views
with their check and the abstract comparison, density, power, the bench's powerup run with
SDF delays at ss and ff (80 timing-check violations at ss against 78 in run 11, which
were all at registers' first clock edge in reset release; this run's log counts them
without naming them, so they were not classified; none at ff), and the reset-window runs at ss and
ff (642 offsets each: every write whole or absent, every read whole or ERROR, violations
only at the synchronizer first stages, the FIFO commit flops and the first-pass gates).
The clock figures come from ``make clock-checks CLOCK_STAGE=final``. The SRAM branch's
gates add about 0.35 ns at ss, which the branch's balancing absorbs (no delay cell was
needed). The latest clk_core pin is now bank 3's read clock, and the earliest the context
memory's.

Not checked
===========

- The held wordline of PWR-1 was found in the kit's netlist and shown with a monitor in
  the cycle models; no circuit simulation of the disturb was run.
- The SRAM figures rest on typical views; the power and timing through them are estimates.
- The spare cells were placed and legalized but no metal-only change was tried on them.
- The plan's unit order was not tried again: in the per-instance report the switching
  power of all signal nets is 1.14 of the 60.2 mW (the clock tree's 8.2 mW aside).
