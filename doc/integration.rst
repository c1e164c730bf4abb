=========================
crx integration notes
=========================

``crx`` is placed in the chip as one hard block with its own clock trees, power grid and
pins. It needs two clocks, two resets and the channelizer's ``divider_sync`` from the chip,
and it draws power through met5 straps only. Port functions and budgets are given in the
interface document (crx interface, Ports and Port timing) and the block's behaviour in the
specification (crx specification). These notes give what the chip has to provide around
the block.

crx is one layout sold in two speed grades, ``crx`` with clk_core at 80 MHz and
``crx_fast`` at 100 MHz (crx specification, Speed grades). The grades differ only in the
clk_core period and in what follows from it, such as the port budgets and the hand-off
constraints. The layout keeps the outline, pins and pin order of release 1.2. Its SRAM port
gates take clk_core from the pin side of the core gate (Clocks and phase at the boundary).
The derivative ``crx_deep`` has its own outline and views (crx_deep). Release 5.1 lays out
both designs again (run 19), and its views replace release 5.0's. The clock figures are run
19's, and the other figures are from release 4.0's layout (run 17) or crx_deep's of run 18
unless run 19 is named.

Clocks and phase at the boundary
================================

``clk_core`` (80 MHz in crx, 100 MHz in crx_fast) enters on the south edge, and the block
makes clk_acq and clk_bit from it with its own clock gates, so the chip delivers one clock
to the block's pin and builds no divided clock for it. The block's tree reaches every flop,
and every SRAM clock pin through a clock gate of its own that is placed beside the pin.
These 20 port gates take clk_core from the pin side of the always-enabled core gate, so
that an SRAM pin's clock passes one clock gate, as a register's does. Each passes the clock
only in the cycles that select its port and in the cycle after, and is held open in scan
mode (crx specification, Clocks). The chip balances the channelizer's and the capture DMA's
clocks against the insertion below, which the hand-off timing models also carry (their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs).

Insertion from the ``clk_core`` pin, late arrivals on the sign-off SPEF of each corner
(``make clock-checks CLOCK_STAGE=final`` on the layout of run 19).
The insertion does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - ss earliest / mean / latest (ns)
     - ss skew (ns)
     - ff earliest / mean / latest (ns)
     - ff skew (ns)
   * - clk_core, with 20 SRAM clock pins
     - 4,051
     - 2.894 / 3.091 / 3.174
     - 0.279
     - 1.096 / 1.169 / 1.195
     - 0.099
   * - clk_acq
     - 6,284
     - 3.196 / 3.283 / 3.417
     - 0.220
     - 1.148 / 1.203 / 1.237
     - 0.088
   * - clk_bit
     - 537
     - 3.193 / 3.212 / 3.236
     - 0.043
     - 1.153 / 1.173 / 1.178
     - 0.025

These arrivals carry the 5% late derate of the constraints. The limits are 3.5 ns of
insertion and 0.6 ns of skew in each domain (crx specification, Insertion delay and skew).
The SRAM branch starts on the core gate's input and ends before the registers, so at both
corners the earliest clk_core pin is bank 8's write clock and the latest a register of the
write path. In release 2.1 (run 15), whose port gates
hung behind the core gate on a branch of their own, clk_core's latest pin was bank 3's read
clock at 3.277 ns with a skew of 0.275 ns at ss. The timing models give the insertion of
the rising edge without derates and at a sharp clock edge (their clock-tree arcs).

The channelizer and the block must agree on the phase of clk_acq. The chip sets the block's
phase with ``divider_sync``, driven high for at least one clk_core cycle inside every
``reset_n`` (crx interface, Clock phase), and the channelizer launches west samples on the
clk_core edges on which clk_acq then rises. The east port and ``record_ready`` are plain
clk_core ports.

``hclk`` (50 MHz) enters on the north edge with the AHB ports and is asynchronous to
``clk_core`` in both grades. No timing relation between the two clocks is assumed, and none
is needed in the chip's constraints. The crossings also hold when the chip derives both
clocks from one source, as it may at 100 MHz, where hclk is half of clk_core.

Interface budgets
=================

The constraints time every port against the mean arrival of its clock at the block's
registers, so a port's budget is its share of the period outside the block, and the chip
must deliver its clock to the block about one insertion ahead of its neighbours (or give
the inputs that much hold). The west and east budgets of crx_fast are 0.8 of crx's, and
the AHB budgets are the same in both grades. The slacks below are the worst of the paths
that sign-off lists from or to the ports of each edge (sign-off of crx and crx_fast,
run 17, func mode). Hold at ff does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside the block, crx / crx_fast (ns)
     - Setup slack at ss, crx / crx_fast (ns)
     - Hold slack at ff (ns)
   * - west
     - ``sample_*`` (44)
     - clk_acq, 25 / 20 ns
     - 11.0 / 8.8 input delay
     - 10.134 / 7.484
     - 0.200
   * - east
     - ``record_ready``
     - clk_core
     - 5.0 / 4.0 input delay
     - 3.309 / 1.922
     - 0.304
   * - east
     - ``record_data``, ``record_last``, ``record_valid``
     - clk_core
     - 6.0 / 4.8 output delay
     - 3.137 / 1.912
     - 0.492
   * - south
     - ``reset_n``, ``divider_sync``
     - clk_core
     - 6.25 / 5.0 input delay
     - 1.821 / 0.721
     - 0.242
   * - north
     - AHB inputs, ``hresetn``
     - hclk, 20 ns
     - 9.0 (``hresetn`` 10.0) input delay
     - 6.757 / 6.757
     - 0.179
   * - north
     - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - 8.0 output delay
     - 8.943 / 8.943
     - 0.417

The worst south path is the recovery of ``reset_n`` into the clk_acq reset synchronizer,
behind a hold buffer of 1.16 ns on the port. A neighbour that keeps its 80 MHz output
timing misses crx_fast's west and east budgets, although the block itself would also meet
the 80 MHz budgets at 10 ns. By subtraction from the crx_fast column, with 11.0, 5.0 and
6.0 ns outside the block at 10 ns the west inputs keep 5.284 ns, ``record_ready`` 0.922 ns
and the record outputs 0.712 ns. These three figures are derived, not timed.

In shift mode every port has half of the 50 ns period outside the block in both grades. The
worst setup slack at the ports is then 12.408 ns (``reset_n``) and the worst hold slack
0.166 ns (``sample_timebase[0]``), and 0.325 ns at the scan ports, from the shift-mode
timing of both sign-off runs, which agree. The hand-off SDCs give these budgets as plain
numbers counted from the mean insertion at their corner (Hand-off views, Constraints).

Timed paths between the clocks
==============================

The three clk_core domains are timed as one clock tree with its divided clocks, never
grouped. The two named risks, the 2:1 write path from the first passes into the store and
the 4:1 soft-bit bus into the Viterbi decoder, meet with the margins below. The worst path
of each of these clock pairs is on the risk itself (``make path-reports``, run 17, router's
extraction, registers at both ends). The last column is how far the clk_core insertion on
the side that moves can shift before a check fails, which is the smaller of the two slacks
at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Risk
     - Ends
     - Setup at ss, crx / crx_fast (ns)
     - Hold at ff (ns)
     - Insertion margin (ns)
   * - clk_acq to clk_core, write path 2:1
     - 816
     - 3.315 / 0.890
     - 0.356
     - 0.356, capture side later
   * - clk_core to clk_bit, soft bits 4:1
     - 37
     - 7.375 / 5.175
     - 0.249
     - 0.249, launch side earlier

What breaks first if the clk_core insertion moved is hold on these buses, at 0.25 to
0.36 ns, in both grades. On the sign-off SPEF, between registers of clk_core and clk_acq
or clk_bit the launch and capture clocks arrive at most 0.314 ns apart at ss and 0.102 ns
at ff, against the limit of 0.5 ns (``make clock-checks CLOCK_STAGE=final`` on the layout
of run 19). The paths from clk_core registers into the enables of the six first-pass
clock gates (clk_acq) and of the Viterbi decoder's gate (clk_bit) are captured at the
gates' clock pins, ahead of their branches, and miss that limit: 1.657 and 1.010 ns at
ss, and 0.614 ns for the first-pass gates at ff, where the Viterbi gate's 0.401 ns
passes.

``hclk`` and clk_core meet only in the host's two FIFOs, whose Gray pointers and reset
handshake pass through two-flop synchronizers. Those paths keep a 10 ns
``set_max_delay -ignore_clock_latency`` and no hold check in both grades. They use up to
2.4 ns (hclk to clk_core) and 3.2 ns (clk_core to hclk) of it, with setup slack of 6.580 and
6.142 ns at ss (``make path-reports``, run 17). The bound does not depend on the clk_core
period. A Gray pointer moves at most once in two source edges, which is 20 ns on the
clk_core side at 100 MHz. The sign-off's crossing check lists these paths.

Resets
======

At power-up both clocks must run and both resets must be asserted, because the FIFOs between
the two clock domains reach a known state only through the handshake that the resets start.
The sequence is as follows.

1. Start ``clk_core`` and ``hclk``, with ``reset_n`` and ``hresetn`` low.
2. Hold ``hresetn`` low for at least 8 hclk cycles and release it synchronously to hclk.
3. Within ``reset_n``, drive ``divider_sync`` high for at least one clk_core cycle, then low
   for at least 8 cycles before ``reset_n`` rises. Keep ``reset_n`` low for at least 32
   clk_core cycles (400 ns in crx, 320 ns in crx_fast).
4. After the later release, wait until the AHB slave answers OKAY (crx interface, Resets),
   then write the configuration registers, CONTROL last.

Either reset may later be asserted alone. ``hresetn`` alone leaves the receiver running, and
``reset_n`` alone clears every packet in flight. The chip must send ``divider_sync`` again
inside every ``reset_n``, because the divider takes its phase only while ``reset_n`` is low
and up to the third clk_core edge after it rises. A later ``divider_sync`` is ignored and
sets STATUS bit 0 if it disagrees with the running phase.

The first pass's clock gates take the clk_acq reset into their enable and are open while it
is asserted, as are the context manager's list gates in crx_deep. The gates of the Viterbi
decoder, the packet decoder and the bank arbiter are not, and their registers are cleared by
their asynchronous resets alone. A simulator that clears a register only on an edge of its
reset or of its clock leaves those registers at their start values when ``reset_n`` is low
from time zero. A two-state simulation must therefore run both clocks with ``reset_n`` high
for at least eight clk_core cycles before it asserts ``reset_n``, so that every reset
synchronizer has released its domain and the reset reaches every register as an edge.

From release 1.2 on, either reset may assert at any phase of its clock. The AHB master must
then hold ``hwdata`` until its first hclk edge after ``hresetn`` falls, as a master with
registered outputs does, and ``hresetn`` must reach the block within 7.5 ns of reaching the
master's bus registers; a register write in flight is then applied whole or not at all
(crx interface, Resets). ``reset_n`` must last at least two clk_core cycles for the host's
part, well inside its minimum of 32.

Inside the block each domain's reset leaves its synchronizer through a scan-mode mux and
reaches its registers through a buffer tree. The latest release on release 2.0's layout,
counted at ss from the clk_core edge that launches it, is given below (``make
reset-trees``, run 14). Release 4.0's trees were built again with its layout, and sign-off
times every release as a recovery check at both grades.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pins
     - Levels
     - Latest release (ns)
   * - clk_acq
     - 4,902
     - 5
     - 7.43
   * - clk_core
     - 2,541
     - 5
     - 7.13
   * - host, clk_core side
     - 600
     - 4
     - 9.15
   * - clk_bit
     - 105
     - 2
     - 5.90

The host's own reset holds the register file and the FIFOs' clk_core sides. Its
synchronizer asserts it two edges late, and in release 1.2 (run 13) its tree reached the
last pin 10.31 ns after the launching edge. In shift mode ``reset_n`` passes the muxes and
reaches every register at most 37.0 ns after the launching edge, of which 25 ns are the
input delay outside the block, within the 50 ns period.

Scan
====

In shift mode ``scan_mode`` and ``scan_en`` are high, and ``clk_core`` and ``hclk`` run at
50 ns. Chain 7 is clocked by hclk and the other seven by clk_core, so both clocks must pulse
during shift. ``scan_mode`` is static during a test. While ``scan_mode`` is 0 every
``scan_out`` is low. Chain lengths are given in the specification (crx specification,
Modes). The hand-off views hold shift-mode timing models and constraints beside the func
ones (Hand-off views).

SRAM timing budget
==================

The SRAMs come with a typical view only (tt, 1.8 V, 25 C), which the timer reads at every
corner with derates on the macros' delays and setup checks, so every figure that involves
an SRAM path is an estimate. The views time a read from the falling edge of the port clock
to ``dout``, so a read has half a clk_core period, and time setup and hold at the inputs
against the rising edge. Each bank writes on port 0 and reads on port 1, with ``dout0``
unconnected and ``web0`` tied low. The context memory reads on both ports and writes on
port 0. ``wmask0`` is tied high in every SRAM, so these classes have no timed path.

Corner views
------------

The kit holds corner views of one sibling macro from the same memory compiler
(``sram_1rw1r_32_256_8_sky130``). Their ratios to its typical view, at the middle point of
each table (clock slew 0.005 ns, load 0.00689 pF), are given below
(``scripts/sram_corners.py``). Each view is the typical one with every entry times a single
factor, the same for the read delay, the output slew, the minimum pulse width and the
minimum period, so the views come from the compiler's scaling model and not from a
simulation at each corner.

.. list-table::
   :header-rows: 1

   * - View
     - Read delay
     - Setup and hold, every input
   * - ss, 1.8 V, 25 C
     - 1.100
     - 1.000
   * - ff, 1.8 V, 25 C
     - 0.900
     - 1.000
   * - tt, 1.7 V, 25 C
     - 1.059
     - 1.000
   * - tt, 1.9 V, 25 C
     - 0.948
     - 1.000
   * - tt, 1.8 V, 0 C
     - 0.766
     - 1.000
   * - tt, 1.8 V, 100 C
     - 13.18
     - 1.000

The slow corner (ss, 1.60 V, 100 C) takes the ss factor times the supply factor at 1.60 V,
which is extrapolated linearly through 1.8 and 1.7 V (1 + 2 x 0.059 = 1.117): 1.100 x 1.117
= 1.23. The fast corner (ff, 1.95 V, -40 C) takes the ff factor times the supply factor at
1.95 V, extrapolated through 1.8 and 1.9 V (1 - 1.5 x 0.052 = 0.922): 0.900 x 0.922 = 0.83.
A quadratic through the three supplies gives 1.124 and 0.924 instead, which changes neither
product by more than 0.01. The views therefore support a late derate of 1.25 and an early
derate of 0.80 on the SRAM cells' delays, rounded outwards to 0.05, against the 10% that
sign-off requires at least. A derate given with ``-cell_delay`` acts on the read arc only.
The timer takes setup and hold at the view's values unless a ``-cell_check`` derate is given
as well.

The constraints of both grades take 1.25 late and 0.80 early on the SRAM cells' delays.
Since the views do not vary setup and hold, setup checks take 10% more, and the views'
setup time of 0.103 ns is timed as 0.113 ns. Hold checks take no derate and are timed at the
view's -0.056 ns. An early factor of 0.90 would make that negative value about 6 ps
stricter, but sign-off reads any early factor under 1 on a check as relief and refuses it.
The tightest SRAM hold meets 0.485 ns (Budget of the routed layout), so the 6 ps do not
matter.

Temperature is in neither figure. The 100 C view is not used, because its factor of 13.2
cannot be a temperature effect. The 0 C view is 0.77, so the views would have the read slow
down by 31% from 0 to 25 C and by a factor of 13 from 25 to 100 C. The 100 C view also
divides the internal energy of an access by 13, while switching energy does not fall with
temperature. The kit's standard cells change by 0.92 to 1.09 (5th to 95th percentile of
their delays) from 25 to 100 C at tt and 1.8 V, so even the 0 C view is about ten times as
sensitive as the logic, and the compiler's temperature model is used at neither corner.

Budget of the routed layout
---------------------------

``make sram-budget`` times each SRAM pin class at ss and ff in the grade of ``CRX_GRADE``, on
the sign-off parasitics of the final layout, and the own checks run it at both grades. For every class it gives the arc as timed, the worst slack
of the paths through it, and their sum, the arc that the worst path still meets. The sum
does not depend on the derate. The report fails when a class that is neither tied nor
unconnected has no timed path, or when an arc cannot be read. In the tables below, read is
the largest delay from the falling clock edge to ``dout`` that the worst read path meets,
and setup and hold are the largest setup and hold times that the worst input path meets.
The typical view's read delay is given at the load of each worst path, and the sibling
views' figure is that delay times 1.23 at ss and 0.83 at ff. Setup and hold are 0.103 and
-0.056 ns in every view, flat over the table. Figures are from the routed layout of release
4.0 (run 17), timed with the derates of the constraints, and all four reports pass. Hold
does not depend on the grade.

80 MHz (crx), ss:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ss (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.349
     - 0.43
     - unconnected
     - 3.718
   * - read, ``dout1``
     - 0.447 (banks), 0.363
     - 0.55 (banks), 0.45
     - 3.490
     - 3.391
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 5.855 / 1.667
     - 4.853 / 2.192
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 4.596 / 1.535
     - 4.367 / 1.904
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.541 / 1.938
     - 5.394 / 3.543
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 6.084 / 3.651
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 4.204 / 2.213
     - 6.511 / 2.311
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 4.282 / 2.415
     - 7.291 / 2.993

80 MHz (crx), ff:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ff (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.377
     - 0.31
     - unconnected
     - 5.184
   * - read, ``dout1``
     - 0.436 (banks), 0.398
     - 0.36 (banks), 0.33
     - 5.109
     - 5.141
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 10.067 / 0.525
     - 9.863 / 0.665
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.620 / 0.485
     - 9.605 / 0.610
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 10.600 / 0.559
     - 9.981 / 1.128
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 10.195 / 1.164
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.637 / 0.649
     - 10.250 / 0.730
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.640 / 0.788
     - 10.514 / 0.959

100 MHz (crx_fast), ss:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ss (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.349
     - 0.43
     - unconnected
     - 2.543
   * - read, ``dout1``
     - 0.447 (banks), 0.363
     - 0.55 (banks), 0.45
     - 2.315
     - 2.216
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 3.430 / 1.667
     - 2.428 / 2.192
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 2.171 / 1.535
     - 1.942 / 1.904
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 5.116 / 1.938
     - 2.969 / 3.543
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 3.659 / 3.651
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 1.779 / 2.213
     - 4.086 / 2.311
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 1.857 / 2.415
     - 4.866 / 2.993

100 MHz (crx_fast), ff:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ff (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.377
     - 0.31
     - unconnected
     - 4.009
   * - read, ``dout1``
     - 0.436 (banks), 0.398
     - 0.36 (banks), 0.33
     - 3.934
     - 3.966
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.642 / 0.525
     - 7.438 / 0.665
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.195 / 0.485
     - 7.180 / 0.610
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 8.175 / 0.559
     - 7.556 / 1.128
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 7.770 / 1.164
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.212 / 0.649
     - 7.825 / 0.730
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.215 / 0.788
     - 8.089 / 0.959

No read is too short for its path. Every read path has more than 4.9 ns of hold slack at
both corners and grades, because ``dout`` is launched on the falling edge.

What holds and what is assumed
------------------------------

The following holds on release 4.0's layout for any SRAM corner whose arcs stay within the
figures above.

* Relative to its view, the tightest read is a bank's at 100 MHz and ss, from bank 8's
  ``dout1`` into the arbiter's capture register. It meets 2.315 ns, 5.2 times the typical
  view's delay on that path and 4.2 times the sibling views' figure at ss. At 80 MHz it
  meets 3.490 ns. The context memory's reads meet 2.216 ns (``dout1``) and 2.543 ns
  (``dout0``) at 100 MHz, 6.1 and 7.3 times its view.
* The tightest setup is at the banks' ``addr1`` at 100 MHz and ss, from the second pass. It
  meets 1.779 ns, 17 times the view's setup. At 80 MHz it meets 4.204 ns.
* The tightest hold is at the banks' ``din0`` at ff. It meets 0.485 ns against the view's
  -0.056 ns in both grades.

The SRAM branch of the clock tree ends before the registers, which gives the half-cycle
read more time and the input setup checks less than in release 2.1. There the tightest read
met 1.489 ns and the banks' ``addr1`` 0.682 ns at 100 MHz and ss (run 15's layout).

The following rests on assumptions.

* The compiler's scaling model holds for the banks and the context memory, which are larger
  than the sibling, and process and supply combine as a product. The supply factors at
  1.60 and 1.95 V lie outside the views and are extrapolated.
* Temperature is not covered. The 100 C view is not believable (Corner views), and no other
  view gives the SRAMs' temperature behaviour. Were it as small as the standard cells'
  (up to 1.09 from 25 to 100 C), the slow corner would be 1.34.
* Setup and hold are not varied by the compiler in any view, which says nothing of how they
  change at the corners. Only the margins above bound them.
* The compiler's corners are mild next to the kit's standard cells, whose delays are 2.14
  times typical at ss, 1.60 V, 100 C (median) and 0.67 times at ff, 1.95 V, -40 C. A bank
  read as slow as that (about 0.96 ns on the tightest path) is still met at both grades.
  At the 100 C view's factor of 13.2 (about 5.9 ns on that path) it would fail at both
  grades.

Pin slew and antennas
---------------------

The views characterise the address and mask inputs to 0.04 ns of slew, which no cell
reaches, and leave data, select and write enable at a library default of 0.5 ns. The flow
holds every input pin of both ports to 0.15 ns with a driver beside it. On release 2.0's
layout ``make macro-slew`` reported at most 0.115 ns (run 14: data 0.114, address 0.115,
select 0.109, write enable 0.099 ns), and the port clock gates beside the macros drove the
clock pins with 0.112 to 0.122 ns. Setup and hold at the address pins are read past the
table, which is flat in the views (0.103 ns setup, -0.056 ns hold for every slew). The SRAM
LEFs give no antenna values, so the flow reads copies with an ``ANTENNAGATEAREA`` of
0.06 um2 on every input pin, and the antenna check holds the routed nets to it.

Power
=====

The block's supplies are vccd1 and vssd1 and there are no other power pins. The pins are
the met5 straps, 1.6 um wide, running east to west in vssd1 and vccd1 pairs 1.8 um apart at
a pitch of 27.2 um. The block's own grid has met1 rails and met4 straps (1.6 um wide at a
pitch of 27.14 um), and reaches every SRAM through its ring.

Sign-off gives the power over the whole bench workload at tt, with the activity of the
workload run on the routed netlist without cell delays and 3 mW added to each SRAM for the
drop (sign-off of crx and crx_fast, run 17). The goals are the specification's (crx
specification, Speed grades).

.. list-table::
   :header-rows: 1

   * - Figure
     - crx (80 MHz)
     - crx_fast (100 MHz)
   * - Power on the workload
     - 60.58 mW
     - 67.99 mW
   * - SRAMs, with 3 mW each for the drop
     - 30.55 mW
     - 30.64 mW
   * - clock network
     - 11.80 mW
     - 14.70 mW
   * - registers
     - 16.79 mW
     - 20.87 mW
   * - logic
     - 1.44 mW
     - 1.78 mW
   * - Goal (``power_mw``, ``macro_power_mw``)
     - 65, 34.3 mW
     - 81, 34.3 mW
   * - Workload length
     - 6.60 ms
     - 5.28 ms
   * - Static drop below met5, vccd1 and vssd1
     - 0.266 and 0.292 mV (0.016%)
     - 0.267 and 0.365 mV (0.020%)

The drop is static, with ideal supplies on the 78 met5 pin shapes of each net, against a
limit of 3%. Without the 30 mW allowance the SRAMs draw 0.55 mW at 80 MHz and 0.64 mW
at 100 MHz. The SRAMs' typical views charge a fixed energy on every edge of a port's clock,
so the SRAMs' figures and the drop are estimates like the views.

The split by unit below was measured on release 2.0 (run 14) at 80 MHz and has not been
repeated for release 4.0. It gives the power at tt (25 C, 1.8 V) over a 1 ms window of the
sustained four-channel workload, simulated on the routed netlist of release 2.0 and
annotated for 99.5% of the pins (``make power``, run 14). Every watt flows through both
rails, 16.8 mA at 1.8 V. Release 1.2 drew 72.41 mW in the same window (run 11's layout,
same RTL function), 43.01 mW of it in the SRAMs. In release 2.0 each SRAM port is clocked
only in the cycles that select it and the cycle after (crx specification, Clocks and
Power).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - first passes (six channels)
     - 15,225
     - 2.70
     - 2.72
   * - store logic and bank wrappers
     - 12,703
     - 8.47
     - 8.53
   * - ten SRAMs
     - 10
     - 43.01
     - 0.39
   * - bank arbiter
     - 3,221
     - 0.50
     - 0.52
   * - second pass
     - 4,798
     - 2.60
     - 2.60
   * - Viterbi decoder and packet decoder
     - 3,808
     - 0.03
     - 0.03
   * - host
     - 4,735
     - 3.20
     - 3.29
   * - ingress and clocking
     - 321
     - 0.41
     - 0.37
   * - clock trees
     - 1,073
     - 11.48
     - 11.78
   * - cells not attributed to a unit
     - 774
     - 0.00
     - 0.01
   * - total
     - 46,668
     - 72.41
     - 30.25

The cell counts are release 2.0's. They include the 20 SRAM port gates with the store and
the spare cells with the unattributed cells. The SRAMs' figure follows the edges that the
port gates pass. The decoders were idle in this window, since packets are decoded only
after they are stored. Gates from synthesis keep no module name, and each is counted with
the unit of its nearest register.

On release 2.0's layout (run 14) the own grid analysis, with each SRAM at 3 mW, the logic
at the power above and ideal supplies on every met5 pin shape, gave a static drop of
8.36 mV (0.46%) on vccd1 and 8.45 mV (0.47%) on vssd1. Fed only at the two ends of each
strap it gave 11.12 and 11.34 mV (0.62% and 0.63%). The limit is 3%. The worst point is
in bank 8, which is turned, so that only one side of its ring meets the met5 straps.
Standard cells see at most 0.24 mV (3.9 mV fed at the ends).

Metal fill and density
======================

The block contains no metal fill. Its density on release 2.0's GDS (``make density``, run
14, windows of 700 x 700 um stepped by 70 um) is given below. Release 4.0 has the same
outline, macros and power grid and no fill either. Its density was not measured for these
notes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die (%)
     - Lowest window (%)
     - Highest window (%)
     - Kit's range (%)
   * - li1
     - 14.2
     - 7.4
     - 21.6
     - 35 to 60
   * - met1
     - 21.4
     - 17.7
     - 29.9
     - 35 to 60
   * - met2
     - 10.8
     - 1.1
     - 21.2
     - 35 to 60
   * - met3
     - 5.6
     - 1.6
     - 14.8
     - 35 to 60
   * - met4
     - 9.8
     - 4.3
     - 21.7
     - 35 to 60
   * - met5
     - 11.6
     - 11.3
     - 11.9
     - 45 to 76

Every layer is under the kit's minimum in every window, so the chip's fill must be drawn
inside the block's outline on the merged GDS, on li1 and met1 to met5, clear of the block's
shapes by the kit's spacing rules. The LEF abstract obstructs every layer over the block,
so a fill step that reads only the abstract leaves the block empty.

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
SRAM rows lie about 70 um inside the north and south edges. Release 4.0 is laid out on
release 1.2's outline and pins. The abstract of release 2.0 has the size, pin order, pin
directions and pin shapes of release 1.2's (``make lef-compare``, run 14).

Release 4.0 places 37 groups of spare cells over the band for a later metal-only change,
370 cells in all, each group with its inputs on a tie-low cell of its own (crx
specification, Spare cells). Each group holds a scan flop with reset (sdfrtp_1) beside its
dfrtp_1, so that a later change can put a new flop into a chain. Every spare cell is tied.
Every spare flop keeps its clock tied low and stays outside the scan chains. ECO 2's event
flops, which release 2.1 built from spare cells, are scan flops of the RTL in release 4.0.

Hand-off views
==============

``make views`` writes the views into ``build/handoff/`` from the signed-off layout, and
``make check-views`` reads each back and holds it to the layout. One set of timing models
serves both grades, because no arc of a model depends on the clk_core period. Their setup,
hold and clock-to-output arcs count from the clock pins, and the port budgets do not enter
them. They are written with the constraints of crx_fast, the grade the layout is built for.
The constraints differ between the grades and are handed off once for each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``crx.gds``
     - the routed layout with the cells' and SRAMs' layouts merged
   * - ``crx.lef``
     - outline, signal pins on met2 and met3 as placed, vccd1 and vssd1 pins on met5,
       li1 and met1 to met4 obstructed, met5 obstructed except at the pins
   * - ``crx.v``, ``crx_pg.v``
     - the gate-level netlist with the scan chains stitched, and a copy with supplies for
       the chip's LVS
   * - ``crx_ss_100C_1v60.lib``, ``crx_tt_025C_1v80.lib``, ``crx_ff_n40C_1v95.lib``
     - timing models of func mode, timed from the ``clk_core`` and ``hclk`` pins with the
       corner's sign-off parasitics, one corner a session
   * - ``crx_shift_ss_100C_1v60.lib``, ``crx_shift_tt_025C_1v80.lib``,
       ``crx_shift_ff_n40C_1v95.lib``
     - timing models of shift mode, written in the same way (libraries
       ``crx_shift_<corner>``, cell ``crx``)
   * - ``crx_*.spef``
     - the sign-off parasitics at each corner
   * - ``crx_<mode>_<grade>_<corner>.sdc``, for example ``crx_func_80_ss_100C_1v60.sdc``
       and ``crx_func_100_ss_100C_1v60.sdc``
     - the signed-off constraints of each mode (func, shift) and grade (80, 100), one file
       a corner, 12 files in all, with every port delay as a plain number
   * - ``crx.def``, ``crx_pins.csv``
     - the routed DEF and the pin order (name, edge, layer, position, direction)

Constraints
-----------

Each SDC holds what sign-off read for its mode and grade: the clocks, and the generated
clocks on the named pins of the divider gates, the uncertainty, the derates, the case
analysis, the hclk crossing bounds and false paths with their reasons, the board's driving
cell and load, and the transition limit. It reads no other file, so it is read beside the
netlist and the SPEF of the same corner alone, with the kit's Liberty. It is written from
the routed layout and that corner's sign-off parasitics in a session of its own.

A chip built around crx reads the files of grade 80 and one built around crx_fast those of
grade 100. The shift-mode files of the two grades time the same 50 ns clocks. The
repository's constraints count each port budget from the mean clock arrival at the
block's registers (Interface budgets). In the hand-off SDC that reference is the block's
mean clock insertion at the file's corner, which the chip balances the neighbours' clocks
to. As in sign-off, the insertion is read at the register nearest the mean, late with the
5% derate for ``-max`` and early for ``-min``. An input delay is the budget plus that
insertion, and an output delay the budget less it, so every ``-min`` output delay is
negative. The comment above the port delays of each file lists these insertions and the
register, and each delay names its budget and the insertion it holds. The insertion does
not depend on the grade. The references of release 4.0's layout, as both sign-off runs read
them (run 17), with late and early as the mean times 1.05 and 0.95:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ss mean / late / early (ns)
     - tt mean / late / early (ns)
     - ff mean / late / early (ns)
   * - func
     - clk_core
     - 3.2918 / 3.4564 / 3.1273
     - 1.8364 / 1.9282 / 1.7446
     - 1.2349 / 1.2966 / 1.1731
   * - func
     - clk_acq
     - 3.2682 / 3.4316 / 3.1048
     - 1.8097 / 1.9002 / 1.7192
     - 1.2191 / 1.2801 / 1.1582
   * - func
     - hclk
     - 0.8082 / 0.8486 / 0.7678
     - 0.4600 / 0.4831 / 0.4370
     - 0.3157 / 0.3315 / 0.3000
   * - shift
     - clk_core
     - 3.2741 / 3.4378 / 3.1104
     - 1.8171 / 1.9080 / 1.7263
     - 1.2230 / 1.2841 / 1.1618
   * - shift
     - hclk
     - as in func
     - as in func
     - as in func

In shift mode clk_core reaches the registers of all three func domains, so its mean
differs from func mode's. The west inputs count from clk_acq, a generated clock, and
carry ``-source_latency_included``, because their numbers already hold the way through the
clock gate. Note that a timer which still credits clock reconvergence on these inputs,
although they start from no clock path, reads them optimistic by the spread of the gate's
insertion (about 0.1 ns at ss).

``make check-views`` copies the netlist, the SPEF and one SDC into an empty folder, times
the block there, and holds every port's worst setup and hold slack to the sign-off's within
20 ps, at each corner in both modes, each grade's SDCs against that grade's sign-off run.
Outputs are held to the sign-off's own report and inputs to a session that reads the
repository's constraints as sign-off does. It also holds that the timer reads the same
constraints from the hand-off SDC as from the repository's at the same grade, port delays
aside. On run 14's layout every port agreed within 3.4 ps. On run 09's layout a copy with
one port delay moved by 50 ps failed the check.

Timing models
-------------

The timing models are written from each mode's constraints without ``set_driving_cell``.
Their setup and hold arcs carry the block's 5% derates and the SRAM derates of the
constraints (SRAM timing budget, Corner views), while the clock-to-output and insertion
arcs carry none, so a chip that derates cell delays counts each derate once. The shift
models time the scan chains at 50 ns on both clocks, with the ``scan_out`` ports, which are
held low in func mode, as clocked outputs. The models leave out exceptions given with
``-through`` or ``-to``. Every setup, hold, clock-to-output and insertion arc of both modes
matched the block timed again with those exceptions at its corner within 6.4 ps, and setup
and hold arcs within 1.5 ps (``make check-views``, run 14). The view sessions time two
inputs of a gate that carry one signal one by one, as sign-off does. Before that change the
setup arc of ``record_ready`` read 21.9 ps above the block at ss (run 11). The die's size
is given in the specification (crx specification, Floorplan).

crx_compact
===========

This section describes release 3.0, ``crx_compact``, which is rebuilt from its own commit
(0beb14c) and not from release 4.0's sources. It has the ports, clocks, modes, constraints
and pin order of release 2.1 on a smaller outline, with clk_core at 80 MHz only, so a chip
takes it with a new floorplan slot and new pin positions but no change to its wiring or
constraints. Figures are from run 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - crx (release 2.1)
     - crx_compact (release 3.0)
   * - Die
     - 3432.06 x 2146.08 um
     - 2910.88 x 1819.68 um
   * - Core
     - 3411.82 x 2124.32 um
     - 2890.64 x 1797.92 um
   * - Supply pins
     - met5 straps, vccd1 and vssd1
     - met5 straps, vccd1 and vssd1, 66 shapes each

Each pin keeps its edge and its place in the pin order, and the pin generator places them
for the new edges one met2 (north and south) or met3 (east and west) track apart.
``doc/crx_compact_pins.tsv`` gives every pin's layer and shape, written from release 3.0's
routed DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Centres of the first and last pin (um)
   * - North
     - AHB-Lite, ``hclk`` first
     - 88
     - x = 20.93 to 60.95
   * - South
     - ``reset_n`` to ``clk_core``
     - 21
     - x = 1460.73 to 1477.29, ``clk_core`` at 1477.29
   * - West
     - ``sample_*``
     - 44
     - y = 1021.70 to 1050.94
   * - East
     - ``record_*``, ``record_ready`` first
     - 35
     - y = 976.14 to 999.26

The chip balances its neighbours against the mean clock arrival at the block's registers,
which the derivative's hand-off timing models and SDCs carry (written by ``make
compact-own-checks`` of commit 0beb14c). Late arrivals from the clock pins, with the
constraints' derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ss mean
     - tt mean
     - ff mean
   * - func
     - clk_core
     - 3.350
     - 1.869
     - 1.246
   * - func
     - clk_acq
     - 3.298
     - 1.833
     - 1.231
   * - func
     - clk_bit
     - 3.301
     - 1.808
     - 1.202
   * - func
     - hclk
     - 0.875
     - 0.502
     - 0.343
   * - shift
     - clk_core
     - 3.317
     - 1.845
     - 1.235

The SRAM port gates of crx_compact are sinks of the register tree, where release 2.1 hangs
them on a branch of their own behind the core gate and release 4.0 on a branch from the
core gate's input. At ss
clk_core's arrivals at its registers and SRAM clock pins spread from 3.010 to 3.421 ns, and
at ff from 1.190 to 1.348 ns (crx design review, CMP-1).

crx_deep
========

``crx_deep`` (release 5.0) is crx with a store twice as deep, on an outline of its own. Its
ports, pin order and sides, clocks, modes, constraints, budgets and limits are crx's at
80 MHz, so a chip takes it with a larger floorplan slot and new pin positions, but no change
to its wiring or constraints. It is not timed at 100 MHz. Software tells it from crx by the
ID register (0x43525802, against 0x43525801). Figures are from run 18 unless run 19 is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - crx (release 4.0)
     - crx_deep (release 5.0)
   * - Die
     - 3432.06 x 2146.08 um
     - 4617.48 x 2885.92 um
   * - Core
     - 3411.82 x 2124.32 um
     - 4597.24 x 2864.16 um
   * - SRAMs
     - ten
     - nineteen (18 of 512x32, one of 256x32)
   * - Supply pins
     - met5 straps, vccd1 and vssd1
     - met5 straps, vccd1 and vssd1

Each pin keeps its edge and its place in crx's pin order, and the pin generator places them
for the new edges one met2 (north and south) or met3 (east and west) track apart.
``doc/crx_deep_pins.tsv`` gives every pin's layer and shape, written from the routed DEF
(``make deep-pin-table``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Centres of the first and last pin (um)
   * - North
     - AHB-Lite, ``hclk`` first
     - 88
     - x = 64.17 to 104.19
   * - South
     - ``reset_n`` to ``clk_core``
     - 21
     - x = 2291.95 to 2308.97, ``clk_core`` at 2308.97
   * - West
     - ``sample_*``
     - 44
     - y = 1497.70 to 1526.94
   * - East
     - ``record_*``, ``record_ready`` first
     - 35
     - y = 1519.46 to 1542.58

The clock enters on the south edge, as in crx, and the clock gates stand 1.45 mm north of
the pin at the band's centre. The chip's budgets for the ports are crx's at 80 MHz (crx
interface, Port timing), and the block's clock arrivals are these (the clock checks of
``make deep-layout-checks`` on the sign-off SPEF of each corner, layout of run 19):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - clk_core, latest register or SRAM clock pin
     - 3.459 ns
     - 1.309 ns
   * - clk_core skew
     - 0.459 ns
     - 0.159 ns
   * - clk_acq, clk_bit latest
     - 3.297, 3.238 ns
     - 1.220, 1.191 ns
   * - Crossing arrival difference, worst pair of registers
     - 0.320 ns
     - 0.099 ns
   * - Crossing arrival difference, worst clock-gate enable
     - 1.948 ns
     - 0.665 ns

The enables of the first-pass, Viterbi and context gates miss the 0.5 ns crossing limit
(crx specification, Clocks of crx_deep).
