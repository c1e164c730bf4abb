=========================
crx integration notes
=========================

``crx`` is placed in the chip as one hard block with its own clock trees, power grid and
pins. It needs two clocks, two resets and the channelizer's ``divider_sync`` from the chip,
and it draws power through met5 straps only. Port functions and budgets are given in the
interface document (crx interface, Ports and Port timing) and the block's behaviour in the
specification (crx specification). These notes give what the chip has to provide around
the block. Figures are from the routed layout of release 2.0 (run 14) unless another run is
named. Release 2.0 keeps the outline, pins and pin order of release 1.2, so a chip laid out
around release 1.2 takes the new views without a change. Its clock trees are built again
with a clock gate in the branch of every SRAM port, and spare cells are added. Release 2.1
(ECO 2, run 15) changes only the signal layers li1 to met4 and their vias of release 2.0:
its cells, fill, pins, met5 and via4 are the same, and its clock insertion, skew and port
timing differ from release 2.0's by a few picoseconds. Its views replace release 2.0's.

Clocks and phase at the boundary
================================

``clk_core`` (80 MHz) enters on the south edge, and the block makes clk_acq and clk_bit from
it with its own clock gates, so the chip delivers one clock to the block's pin and builds no
divided clock for it. The block's tree reaches every flop, and every SRAM clock pin through
a clock gate of its own that is placed beside the pin. Each of these 20 port gates passes
the clock only in the cycles that select its port and in the cycle after, and is held open
in scan mode (crx specification, Clocks). The chip balances the channelizer's and the
capture DMA's clocks against the insertion below, which the hand-off timing models also
carry (their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs).

Insertion from the ``clk_core`` pin, late arrivals on extracted parasitics
(``make clock-checks CLOCK_STAGE=final``, run 14):

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - ss earliest / mean / latest (ns)
     - ss skew (ns)
     - ff earliest / mean / latest (ns)
     - ff skew (ns)
   * - clk_core, with 20 SRAM clock pins
     - 4,045
     - 3.002 / 3.187 / 3.277
     - 0.275
     - 1.170 / 1.250 / 1.287
     - 0.117
   * - clk_acq
     - 6,284
     - 3.084 / 3.177 / 3.313
     - 0.229
     - 1.169 / 1.239 / 1.305
     - 0.136
   * - clk_bit
     - 537
     - 3.130 / 3.207 / 3.227
     - 0.097
     - 1.180 / 1.212 / 1.224
     - 0.044

These arrivals carry the 5% late derate of the constraints. The limits are 3.5 ns of
insertion and 0.6 ns of skew in each domain (crx specification, Insertion delay and skew).
At ss both ends of clk_core's spread are SRAM clock pins, the context memory's earliest and
bank 3's latest. In release 1.2 (run 11's clock trees), whose SRAM clock pins hung on one
branch without gates, clk_core's skew was 0.499 ns at ss and 0.241 ns at ff. The timing
models give the insertion of the rising edge without derates and at a sharp clock edge:
from the ``clk_core`` pin 2.74 to 3.02 ns at ss, 1.51 to 1.66 ns at tt and 1.00 to 1.12 ns
at ff, and from the ``hclk`` pin to its flops 0.48 to 0.49, 0.28 to 0.29 and 0.20 to
0.21 ns (their clock-tree arcs, ``make views``, run 14).

The channelizer and the block must agree on the phase of clk_acq. The chip sets the block's
phase with ``divider_sync``, driven high for at least one clk_core cycle inside every
``reset_n`` (crx interface, Clock phase), and the channelizer launches west samples on the
clk_core edges on which clk_acq then rises. The east port and ``record_ready`` are plain
clk_core ports.

``hclk`` (50 MHz) is asynchronous to ``clk_core`` and enters on the north edge with the AHB
ports. No timing relation between the two clocks is assumed, and none is needed in the
chip's constraints.

Interface budgets
=================

The constraints time every port against the mean arrival of its clock at the block's
registers, so a port's budget is its share of the period outside the block, and the chip
must deliver its clock to the block about one insertion ahead of its neighbours (or give
the inputs that much hold). Worst slack at the ports (``make interface-slack``, run 14, func
mode):

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside the block (ns)
     - Setup slack at ss (ns)
     - Hold slack at ff (ns)
   * - west
     - ``sample_*`` (44)
     - clk_acq, 25 ns
     - 11.0 input delay
     - 8.860
     - 0.238
   * - east
     - ``record_ready``
     - clk_core
     - 5.0 input delay
     - 2.432
     - 0.379
   * - east
     - ``record_data``, ``record_last``, ``record_valid``
     - clk_core
     - 6.0 output delay
     - 2.472
     - 0.364
   * - south
     - ``reset_n``, ``divider_sync``
     - clk_core
     - 6.25 input delay
     - 2.170
     - 0.276
   * - north
     - AHB inputs, ``hresetn``
     - hclk, 20 ns
     - 9.0 (``hresetn`` 10.0) input delay
     - 6.597
     - 0.238
   * - north
     - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - 8.0 output delay
     - 8.962
     - 0.343

In shift mode every port has half of the 50 ns period outside the block. The worst setup
slack at the ports is then 14.593 ns (``reset_n``) and the worst hold slack 0.238 ns (scan
ports 0.273 ns). The hand-off SDCs give these budgets as plain numbers counted from the
mean insertion at their corner (Hand-off views, Constraints).

Timed paths between the clocks
==============================

The three clk_core domains are timed as one clock tree with its divided clocks, never
grouped. The two named risks, the 2:1 write path from the first passes into the store and
the 4:1 soft-bit bus into the Viterbi decoder, meet with the margins below
(``make named-risks``, run 14). The last column is how far the clk_core insertion on the
side that moves can shift before a check fails, which is the smaller of the two slacks.

.. list-table::
   :header-rows: 1

   * - Risk
     - Ends
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Clock arrival difference, setup / hold (ns)
     - Insertion margin (ns)
   * - clk_acq to clk_core, write path 2:1
     - 816
     - 2.330
     - 0.329
     - -0.282 / +0.142
     - 0.329, capture side later
   * - clk_core to clk_bit, soft bits 4:1
     - 37
     - 7.464
     - 0.246
     - -1.315 / +0.090
     - 0.246, launch side earlier

Both read setup and hold in one session with the two corners loaded; their slacks equal
those of the one-corner reports of ``make path-reports`` for the same clock pairs. What
breaks first if the clk_core insertion moved is hold on these buses, at 0.25 to 0.33 ns.
On every path between clk_core and clk_acq or clk_bit the launch and capture clocks arrive
at most 0.169 ns apart at ss and 0.093 ns at ff, against the limit of 0.5 ns (``make
clock-checks CLOCK_STAGE=final``, run 14).

``hclk`` and clk_core meet only in the host's two FIFOs, whose Gray pointers and reset
handshake pass through two-flop synchronizers. Those paths keep a 10 ns
``set_max_delay -ignore_clock_latency`` and no hold check. They use 1.7 to 2.6 ns of it, with
setup slack of 7.405 ns (hclk to clk_core) and 6.727 ns (clk_core to hclk) at ss (``make
path-reports``, run 14). The sign-off's crossing check lists them.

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
running phase. Each clock gate of the block is open while its domain's reset is asserted,
so a reset held from power-up clears every register.

From release 1.2 on, either reset may assert at any phase of its clock. The AHB master must
then hold ``hwdata`` until its first hclk edge after ``hresetn`` falls, as a master with
registered outputs does, and ``hresetn`` must reach the block within 7.5 ns of reaching the
master's bus registers; a register write in flight is then applied whole or not at all
(crx interface, Resets). ``reset_n`` must last at least two clk_core cycles for the host's
part, well inside its minimum of 32.

Inside the block each domain's reset leaves its synchronizer through a scan-mode mux and
reaches its registers through a buffer tree. The latest release is counted at ss from the
clk_core edge that launches it (``make reset-trees``, run 14):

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
corner with a derate on the macros' delays, so every figure that involves an SRAM path is an
estimate. The views time a read from the falling edge of the port clock to ``dout``, so a
read has half a clk_core period, and time setup and hold at the inputs against the rising
edge. Each bank writes on port 0 and reads on port 1, with ``dout0`` unconnected and
``web0`` tied low. The context memory reads on both ports and writes on port 0. ``wmask0``
is tied high in every SRAM, so these classes have no timed path.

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

Temperature is in neither figure. The 100 C view is not used, because its factor of 13.2
cannot be a temperature effect. The 0 C view is 0.77, so the views would have the read slow
down by 31% from 0 to 25 C and by a factor of 13 from 25 to 100 C. The 100 C view also
divides the internal energy of an access by 13, while switching energy does not fall with
temperature. The kit's standard cells change by 0.92 to 1.09 (5th to 95th percentile of
their delays) from 25 to 100 C at tt and 1.8 V, so even the 0 C view is about ten times as
sensitive as the logic, and the compiler's temperature model is used at neither corner.

Budget of the routed layout
---------------------------

``make sram-budget`` times each SRAM pin class at ss and ff in both grades, on the sign-off
parasitics of the final layout. For every class it gives the arc as timed, the worst slack
of the paths through it, and their sum, the arc that the worst path still meets. The sum
does not depend on the derate. The report fails when a class that is neither tied nor
unconnected has no timed path, or when an arc cannot be read. In the tables below, read is
the largest delay from the falling clock edge to ``dout`` that the worst read path meets,
and setup and hold are the largest setup and hold times that the worst input path meets.
The typical view's read delay is given at the load of each worst path, and the sibling
views' figure is that delay times 1.23 at ss and 0.83 at ff. Setup and hold are 0.103 and
-0.056 ns in every view, flat over the table. Figures are from the routed layout of release
2.1 (run 15), timed with the 10% derate.

80 MHz (crx), ss:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ss (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.388
     - 0.48
     - unconnected
     - 3.183
   * - read, ``dout1``
     - 0.431 (banks), 0.361
     - 0.53 (banks), 0.44
     - 2.664
     - 3.597
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 5.674 / 1.502
     - 5.090 / 1.493
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 5.129 / 1.454
     - 3.516 / 1.780
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 8.454 / 2.007
     - 5.534 / 2.424
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 5.885 / 3.502
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 3.107 / 1.928
     - 5.521 / 2.359
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 3.240 / 2.571
     - 6.414 / 3.106

80 MHz (crx), ff:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ff (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.386
     - 0.32
     - unconnected
     - 5.014
   * - read, ``dout1``
     - 0.429 (banks), 0.384
     - 0.36 (banks), 0.32
     - 4.786
     - 5.224
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.913 / 0.481
     - 9.996 / 0.462
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.756 / 0.444
     - 9.372 / 0.545
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 10.909 / 0.615
     - 10.120 / 0.746
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 10.232 / 1.119
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.241 / 0.564
     - 10.020 / 0.715
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 9.267 / 0.820
     - 10.307 / 0.941

100 MHz (crx_fast), ss:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ss (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.388
     - 0.48
     - unconnected
     - 2.008
   * - read, ``dout1``
     - 0.431 (banks), 0.361
     - 0.53 (banks), 0.44
     - 1.489
     - 2.422
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 3.249 / 1.502
     - 2.665 / 1.493
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 2.704 / 1.454
     - 1.091 / 1.780
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 6.029 / 2.007
     - 3.109 / 2.424
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 3.460 / 3.502
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 0.682 / 1.928
     - 3.096 / 2.359
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 0.815 / 2.571
     - 3.989 / 3.106

100 MHz (crx_fast), ff:

.. list-table::
   :header-rows: 1

   * - Pin class
     - Typical view (ns)
     - Sibling views at ff (ns)
     - Banks meet (ns)
     - Context memory meets (ns)
   * - read, ``dout0``
     - 0.386
     - 0.32
     - unconnected
     - 3.839
   * - read, ``dout1``
     - 0.429 (banks), 0.384
     - 0.36 (banks), 0.32
     - 3.611
     - 4.049
   * - ``addr0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.488 / 0.481
     - 7.571 / 0.462
   * - ``din0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 7.331 / 0.444
     - 6.947 / 0.545
   * - ``csb0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 8.484 / 0.615
     - 7.695 / 0.746
   * - ``web0``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - tied low
     - 7.807 / 1.119
   * - ``addr1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 6.816 / 0.564
     - 7.595 / 0.715
   * - ``csb1``, setup / hold
     - 0.103 / -0.056
     - 0.103 / -0.056
     - 6.842 / 0.820
     - 7.882 / 0.941

No read is too short for its path. Every read path has more than 4.8 ns of hold slack at
both corners, because ``dout`` is launched on the falling edge.

What holds and what is assumed
------------------------------

The following holds on release 2.1's layout, whatever the SRAMs' corners are.

* The tightest read is a bank's at 100 MHz and ss. It meets 1.489 ns, 3.5 times the typical
  view's delay on that path and 2.8 times the sibling views' figure at ss. At 80 MHz it
  meets 2.664 ns.
* The tightest setup is at the banks' ``addr1`` at 100 MHz and ss, from the second pass. It
  meets 0.682 ns, 6.6 times the view's setup. At 80 MHz it meets 3.107 ns.
* The tightest hold is at the banks' ``din0`` at ff. It meets 0.444 ns against the view's
  -0.056 ns.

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
  times typical at ss, 1.60 V, 100 C (median) and 0.67 times at ff, 1.95 V, -40 C. A read
  as slow as that (about 0.92 ns on the tightest path) is still met at both grades.
  At the 100 C view's factor of 13.2 (about 5.7 ns) it would fail at both grades.

Pin slew and antennas
---------------------

The views characterise the address and mask inputs to 0.04 ns of slew, which no cell
reaches, and leave data, select and write enable at a library default of 0.5 ns. The flow
holds every input pin of both ports to 0.15 ns with a driver beside it, and ``make
macro-slew`` reports the worst slew reached per pin class and macro: at most 0.115 ns on
run 14 (data 0.114, address 0.115, select 0.109, write enable 0.099 ns). The port clock
gates beside the macros drive the clock pins with 0.112 to 0.122 ns. Setup and hold at the
address pins are read past the table, which is flat in the views (0.103 ns setup, -0.056 ns
hold for every slew). The SRAM LEFs give no antenna values, so the flow reads copies with an
``ANTENNAGATEAREA`` of 0.06 um2 on every input pin, and the antenna check holds the routed
nets to it.

Power
=====

The block's supplies are vccd1 and vssd1 and there are no other power pins. The pins are
the met5 straps, 1.6 um wide, running east to west in vssd1 and vccd1 pairs 1.8 um apart at
a pitch of 27.2 um. The block's own grid has met1 rails and met4 straps (1.6 um wide at a
pitch of 27.14 um), and reaches every SRAM through its ring.

Power at tt (25 C, 1.8 V) over a 1 ms window of the sustained four-channel workload,
simulated on the routed netlist of release 2.0 and annotated for 99.5% of the pins (``make
power``, run 14). Every watt flows through both rails, 16.8 mA at 1.8 V. Release 1.2 drew
72.41 mW in the same window (run 11's layout, same RTL function), 43.01 mW of it in the
SRAMs; in release 2.0 each SRAM port is clocked only in the cycles that select it and the
cycle after (crx specification, Clocks and Power).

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

The cell counts are release 2.0's; they include the 20 SRAM port gates with the store and
the spare cells with the unattributed cells. The SRAMs' typical views charge a fixed energy
on every edge of a port's clock, so their figure follows the edges that the gates pass and
is an estimate like the views. The decoders were idle in this window, since packets are
decoded only after they are stored. Gates from synthesis keep no module name, and each is
counted with the unit of its nearest register. Sign-off's figure over the whole workload,
with 3 mW added to each SRAM for the drop, is in the README.

The static drop with each SRAM at 3 mW and the logic at the power above, with ideal
supplies on every met5 pin shape, is 8.36 mV (0.46%) on vccd1 and 8.45 mV (0.47%) on vssd1;
fed only at the two ends of each strap it is 11.12 and 11.34 mV (0.62% and 0.63%). The limit
is 3%. The worst point is in bank 8, which is turned, so that only one side of its ring
meets the met5 straps; standard cells see at most 0.24 mV (3.9 mV fed at the ends).

Metal fill and density
======================

The block contains no metal fill. Its density on the GDS (``make density``, run 14, windows of
700 x 700 um stepped by 70 um):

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
SRAM rows lie about 70 um inside the north and south edges. The abstract of release 2.0 has
the size, pin order, pin directions and pin shapes of release 1.2's (``make lef-compare``,
run 14).

Release 2.0 places 37 groups of spare cells over the band for a later metal-only change,
333 cells in all, each group with its inputs on a tie-low cell of its own (crx
specification, Spare cells). Release 2.1 uses five spare flops and two spare inverters for
the register file's event flops; the other 326 spare cells stay tied, and the other 32
spare flops keep their clocks tied low. Every spare flop is outside the scan chains.

Hand-off views
==============

``make views`` writes the views into ``build/handoff/`` from the signed-off layout, and
``make check-views`` reads each back and holds it to the layout.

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
   * - ``crx_func_ss_100C_1v60.sdc``, ``crx_func_tt_025C_1v80.sdc``,
       ``crx_func_ff_n40C_1v95.sdc``, ``crx_shift_ss_100C_1v60.sdc``,
       ``crx_shift_tt_025C_1v80.sdc``, ``crx_shift_ff_n40C_1v95.sdc``
     - the signed-off constraints of each mode, one file a corner, with every port delay
       as a plain number
   * - ``crx.def``, ``crx_pins.csv``
     - the routed DEF and the pin order (name, edge, layer, position, direction)

Constraints
-----------

Each SDC holds what sign-off read for its mode: the clocks, and the generated clocks on
the named pins of the divider gates, the uncertainty, the derates, the case analysis, the
hclk crossing bounds and false paths with their reasons, the board's driving cell and
load, and the transition limit. It reads no other file, so it is read beside the netlist
and the SPEF of the same corner alone, with the kit's Liberty. It is written from the
routed layout and that corner's sign-off parasitics in a session of its own.

The repository's constraints count each port budget from the mean clock arrival at the
block's registers (Interface budgets). In the hand-off SDC that reference is the block's
mean clock insertion at the file's corner, which the chip balances the neighbours' clocks
to. As in sign-off, the insertion is read at the register nearest the mean, late with the
5% derate for ``-max`` and early for ``-min``. An input delay is the budget plus that
insertion, and an output delay the budget less it, so every ``-min`` output delay is
negative. The comment above the port delays of each file lists these insertions and the
register, and each delay names its budget and the insertion it holds. The references of
run 14's layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ss mean / late / early (ns)
     - tt mean / late / early (ns)
     - ff mean / late / early (ns)
   * - func
     - clk_core
     - 3.2090 / 3.3694 / 3.0485
     - 1.7773 / 1.8662 / 1.6884
     - 1.1863 / 1.2456 / 1.1270
   * - func
     - clk_acq
     - 3.1746 / 3.3333 / 3.0158
     - 1.7548 / 1.8426 / 1.6671
     - 1.1775 / 1.2364 / 1.1186
   * - func
     - hclk
     - 0.7822 / 0.8213 / 0.7431
     - 0.4439 / 0.4662 / 0.4218
     - 0.3037 / 0.3190 / 0.2886
   * - shift
     - clk_core
     - 3.1853 / 3.3446 / 3.0260
     - 1.7608 / 1.8489 / 1.6728
     - 1.1790 / 1.2379 / 1.1200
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
the block there, and holds every port's worst setup and hold slack to the sign-off's
within 20 ps, at each corner in both modes. Outputs are held to the sign-off's own report
and inputs to a session that reads the repository's constraints as sign-off does. It also
holds that the timer reads the same constraints from the hand-off SDC as from the
repository's, port delays aside. On run 14's layout every port agreed within 3.4 ps. On
run 09's layout a copy with one port delay moved by 50 ps failed the check.

Timing models
-------------

The timing models are written from each mode's constraints without ``set_driving_cell``.
Their setup and hold arcs carry the block's 5% derates (10% on SRAM cells), while the
clock-to-output and insertion arcs carry none, so a chip that derates cell delays counts
each derate once. The shift models time the scan chains at 50 ns on both clocks, with the
``scan_out`` ports, which are held low in func mode, as clocked outputs. The models leave
out exceptions given with ``-through`` or ``-to``. Every setup, hold, clock-to-output and
insertion arc of both modes matched the block timed again with those exceptions at its
corner within 6.4 ps, and setup and hold arcs within 1.5 ps (``make check-views``, run 14).
The view sessions time two inputs of a gate that carry one signal one by one, as sign-off
does. Before that change the setup arc of ``record_ready`` read 21.9 ps above the block at
ss (run 11). The die's size is given in the specification (crx specification, Floorplan).

crx_compact
===========

``crx_compact`` (release 3.0) has the ports, clocks, modes, constraints and pin order of
release 2.1 on a smaller outline, so a chip takes it with a new floorplan slot and new pin
positions but no change to its wiring or constraints. Figures are from run 16.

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
``doc/crx_compact_pins.tsv`` gives every pin's layer and shape, written by ``make
compact-pin-table`` from the routed DEF.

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
which the derivative's hand-off timing models and SDCs carry (``build/compact/handoff``,
written by ``make compact-own-checks``). Late arrivals from the clock pins, with the constraints' derates:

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

Unlike crx, the SRAM port gates of crx_compact are sinks of the register tree. At ss
clk_core's arrivals at its registers and SRAM clock pins spread from 3.010 to 3.421 ns, and
at ff from 1.190 to 1.348 ns (crx design review, CMP-1).
