==========================================================
13: functional ECO 1, resets at any phase of their clock
==========================================================

The defect
==========

Release 1.1 leaves the window of review finding SR-2 open, and wider than the review
stated. Each FIFO side's run flag and the slave's state are cleared asynchronously by
their reset, and they enable the write pointer and the storage of the side that pushes.
A reset that asserts inside the setup window of a push edge can therefore move part of the
pointer or write part of an entry. The same holds for ``reset_n``: the core reset asserts
at once, clears the register file that a read response is being taken from, and drops the
response FIFO's run flag, so a response can reach the bus in part.

The test that fails first
=========================

``tests/reset_window`` runs the routed netlist with the sign-off parasitics' SDF delays at
ss (max) and ff (min). It sweeps ``hresetn`` in 25 ps steps over 7 ns around the hclk edge
that pushes a waiting register write, and ``reset_n`` over 9 ns around the clk_core edge
that pushes a read response, with both resets together at a few offsets. The windows come
from a coarse pre-sweep of where the pointer and storage flops' setup checks are hit, which
at ss lies 1.2 to 6 ns before the pin edge. After each trial the bench peeks at all 26
configuration registers and reads the bus: a register must hold its old value or the whole
new one, and a response must be whole or ERROR. The simulator's timing checks only report,
so a flop takes the old or the new value as a resolved metastable flop would. A violation
fails the run unless it is at a synchronizer's first stage, at a FIFO's commit flop (added
by the ECO), or at a first-pass clock gate in a trial where ``reset_n`` falls, whose enable
the clk_acq reset opens at once while every register behind it is being reset.

On release 1.1's routed netlist (run 11) it fails at both corners::

    ss hresetn   -1200 ps  partial      1 violations request FIFO storage 1; CONTROL 00003f01 -> 00002a00
    FAIL ss: 1092 unexpected timing-check violations
    FAIL ss: 1 trials left a partial outcome
    ff reset_n   -1275 ps  partial      4 violations response FIFO storage 4; OKAY with 7176532b
    FAIL ff: 538 unexpected timing-check violations
    FAIL ff: 5 trials left a partial outcome

At ss a write meant for CRC_INIT[0] landed in CONTROL, since the entry took the slave's
cleared address bit 6 but kept bit 0. At ff five reads were answered OKAY with 0x7176532b
where the register held 0x71764129: bits 1, 9 and 12 of the entry had taken the value that
the core reset had just cleared.

The change
==========

The RTL patch ``eco/eco1_rtl.patch`` (crx specification, Resets during a push):

- Each FIFO write side takes a push on one commit flop that is never reset, and its pointer
  moves on the edge after. The entry at the write pointer takes the data on every edge
  while the FIFO is not full and no push is being committed, so an asynchronous change
  decides one flop and the push is whole or absent.
- The slave's address and write flag lose their reset, so that the entry written on the
  edge where ``hresetn`` asserts holds the transfer's own address.
- The register file and the FIFOs' clk_core sides take the core reset two clk_core edges
  later through a synchronizer, so that no register that a response reads is cleared
  inside the setup window of its push. The release is not delayed.

The review of the fix found two faults (ECO-1: a ``reset_n`` under two cycles can pulse the
register file's reset; ECO-2: a counter read within three edges of ``reset_n`` can return a
count that never stood in it) and two notes (ECO-3, ECO-4); none changed the circuit.

The ECO stages
==============

``flow/eco_cones.py`` reads release 1.1's routed netlist and the patched RTL synthesized
as the reference, and writes the edits: the write pointers' next-state cones and the
storage enables' cones copied from the reference (the enables drive the old buffer trees
from their roots), the two commit flops and the host's reset synchronizer with their
input cones, ties for the slave's reset pins, and the move of the register file's reset.
For the last it finds the seven subtrees of the clk_core reset tree whose 599 sinks are all
register-file and FIFO flops, with one stray sink each in two of them, which move to the
nearest other leaf of the old tree; the one remaining pin joins the new net directly. A
leaf of a copied cone is taken at the nearest pin of the routed design that carries the
same signal and that the ECO leaves alone.

``flow/eco1.tcl`` applies the edits to release 1.1's database with every start cell
locked, places each new cell at the middle of its small nets' pins (a new register beside
its clock leaf's buffer), legalizes, repairs the slew of the new nets with every other net
and start cell held, and routes the 93 touched nets by incremental global routing.
``flow/eco1_route.tcl`` routes them in detail (12 s; the router added one antenna repair)
and places the fillers again; ``flow/final.tcl`` extracts and writes the DEF, netlist and
SPEF. The whole ECO takes about a minute on 8 threads.

The first whole sign-off of the ECO failed one item: the clock slew at tt, 220 ps against
150 ps, on the leaf that clocks the host's synchronizer, whose flops had been placed 300 um
from the leaf buffer. Placing new registers beside their leaf's buffer cleared it (133 ps
on the router's extraction, 128 ps worst clock slew at sign-off).

Results
=======

``signoff run signoff/crx_eco1.toml --record`` on the ECO's layout (commit e6186fd):
**SIGNOFF PASS**, 30 checks, with the ``[frozen]`` table (ports, pins, pin order, outline,
placement against release 1.1's DEF) and the goals met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 11)
     - ECO 1
   * - Setup, func ss / shift ss (ns)
     - +1.997 / +6.392
     - +1.996 / +6.388
   * - Hold, ff (ns)
     - +0.176
     - +0.165, the new synchronizer's two abutting flops
   * - Cells, synthesis / placed
     - 33,654 / 46,030
     - 33,706 / 46,055
   * - Cells added / removed / moved / resized
     - -
     - 58 / 33 / 0 / 0 (goals: at most 61 added, 0 moved)
   * - Nets rerouted
     - -
     - 140 (goal: at most 150); 93 whose pins changed, the rest neighbours of the new wires
   * - clk_core insertion at ss, earliest / mean / latest, skew (ns)
     - 2.859 / 3.277 / 3.358, 0.499
     - 2.859 / 3.277 / 3.358, 0.499
   * - Crossing arrival difference, ss / ff (ns)
     - 0.181 / 0.082
     - 0.181 / 0.083
   * - Power (sign-off), IR drop
     - 102.2 mW, 0.037%
     - 102.2 mW, 0.037%
   * - Reset-window test, ss / ff
     - FAIL / FAIL
     - PASS / PASS

On the ECO the reset-window test dropped the waiting write at every offset of the
``hresetn`` sweep (the request flag reaches clk_core at least one edge before the pointer
that the commit moves) and answered every read of the ``reset_n`` sweep with OKAY and the
whole value. Its only violations were at the commit flop (8 at ss, 2 at ff), the host
synchronizer's first stage (9 and 1) and the first-pass clock gates (1 and 15).

The routed ECO netlist is proved equal to the patched RTL by the equivalence check
(``make eco1-equiv``), and sign-off's equiv and rtl checks pass against the reference. The
bench passes 16 of 16 on the patched RTL, the four-state run and the ten powerup starts
pass on it, and the scan flush passes on the routed ECO netlist. The clock figures come
from ``make clock-checks CLOCK_STAGE=eco1/final``.

Not checked
===========

- The gate-level runs keep one phase between hclk and clk_core; the RTL runs of the review
  covered nine phases.
- The four new flops are outside the scan chains (ECO-4).
- The paths through reset-to-output arcs are not reported by timing analysis (ECO-3); the
  gate-level runs exercise them at ss and ff.
- A counter read within three clk_core edges of ``reset_n`` falling (ECO-2) is not tested.
