====================================================================
15: release 2.1, metal-only ECO 2 on release 2.0's routed layout
====================================================================

The defect
==========

When ``reset_n`` falls, the core reset clears the five event flops in the store and the
output queue at once, while the register file takes its reset two or three clk_core edges
later through ``u_core_reset_sync`` (crx design review, ECO-2). The cleared event reaches
the 32 flops of its counter through their increment and enable logic, whose D pins change
over 2.6 ns at ss, so when the clear lands in the setup window of a clk_core edge some bits
count and others do not. The counter then holds a value that it never held, and a read in
those edges returns it with OKAY.

The test that fails first
=========================

``make eco2-window`` (tests/eco2_window) runs the routed netlist with SDF delays, max at
ss and min at ff. It forces the event flops' D pins so that every counter counts on each
edge up to 0x7F, so that the increment at the racing edge E flips eight bits. A first
trial with the clock held measures when the cleared events reach each counter's D pins,
and the sweep then lets ``reset_n`` fall at 25 ps steps over one whole clk_core period
centred on that window, 500 trials a corner. On every edge until the register file's reset
each counter must hold its old value or one more, and one counter a trial is read over the
bus with its sample at E+1. A timing-check violation is expected only on a flop that takes
an event net on its D pin (none in release 2.0), on synchronizer first stages and on
first-pass clock gates. The SDFs now carry the set and reset arcs' delays (RV-15).

On release 2.0's routed netlist (``make eco2-window-release-2.0``) the run fails at both
corners, for the defect alone::

    ss: 500 trials: kept 393, wrong 107; reads okay 500
      CRC_FAILS wrong at 51 offsets from -8575 to -7325 ps, e.g. CRC_FAILS 0000007f -> 000000ff after E+0
      CLOSED wrong at 16 offsets from -6800 to -6425 ps, e.g. CLOSED 0000007f -> 0000007b after E+0
      read wrong at 31 offsets from -8550 to -5875 ps, e.g. read CRC_FAILS okay 000000ff where 0000007f stood before E
      violations by class: counter flops 170 on 40 instances, synchronizer first stages 9 on 1 instances (expected)
    ff: 35 trials wrong, 38 unexpected timing-check violations on 29 counter flops
      violations by class: first-pass clock gates 15 on 6 instances (expected), synchronizer first stages 1 (expected)

Most wrong values come without a timing-check violation, since different bits of one
counter see the cleared enable on different sides of the edge. Values such as 0x7B, 0x81,
0x9F and 0xFF were read back with OKAY.

The fix
=======

``eco/eco2_rtl.patch`` registers the five events in ``crx_registers`` with flops that the
register file's own reset clears, and the counters take the registered events. A
counter's enable then changes only at a clk_core edge, and a cleared event decides one
flop, whose next edge moves the counter by 0 or 1. Every count is seen on the bus one
clk_core cycle later than before.

``flow/eco2.tcl`` builds it from the spare cells of run 14. For each event it follows the
chain of buffers and inverters from the event flop to the counter's gates, and takes as
candidates the nets of the chain before its first branch, since a flop cut in there
registers every load. A net in the inverted sense needs a spare inverter on each side of
the flop. The pairing of events, nets and spare groups with the least added wire wins,
counting the wire to the tapped net, to the farthest moved load, to the nearest clock leaf
and twice that to the nearest leaf of the counters' reset, which sixteen counter flops
share. The flop's clock goes on the nearest leaf of the ungated clk_core tree, its reset on
the nearest leaf of the register file's reset, and the loads of the tapped net, apart from
scan data inputs, move to its output.

.. list-table::
   :header-rows: 1

   * - Counter
     - Tapped net
     - Spare cells (at um)
     - Clock leaf, reset leaf (um away)
     - Loads moved (um from the driver)
   * - HITS
     - ``ev_hit``
     - ``spare_18_8`` (1082, 1247)
     - ``clknet_leaf_56`` 138, ``tree_net11358`` 268
     - 2 (357, 370)
   * - REFUSED
     - ``ev_refused``
     - ``spare_20_8`` (1685, 1250)
     - ``clknet_leaf_46`` 65, ``tree_net11402`` 311
     - 1 (166)
   * - CLOSED
     - ``ev_closed``
     - ``spare_19_8`` (1384, 1247)
     - ``clknet_leaf_30`` 13, ``tree_net11370`` 61
     - 1 (148)
   * - RECORDS
     - ``net2035``, inverted, after ``rebuffer2035``
     - ``spare_30_0``, ``spare_30_8``, ``spare_30_1`` (1381, 1549)
     - ``clknet_leaf_36`` 7, ``tree_net11381`` 7
     - 2 (174, 156)
   * - CRC_FAILS
     - ``net2031``, after four inverters
     - ``spare_31_8`` (1682, 1549)
     - ``clknet_leaf_44`` 78, ``tree_net11405`` 204
     - 3 (338 to 343)

The edits change the pins of 27 nets, whose wires are destroyed on an incremental global
route (no edge over the reserve). ``flow/eco2_route.tcl`` routes them in detail with
antennas cured by metal bridges alone. The router's own cure had put a diode on one of
two antenna faults in a first trial, which would have added a cell. No other net was
rerouted. The route takes seconds on 8 threads.

The window test on the ECO's netlist
====================================

``make eco2-window-eco`` passes at both corners. No counter D pin changes while the clock
is held after ``reset_n`` falls, and the races move to the five new flops' D pins::

    ss: 500 trials: kept 500; reads okay 500
      violations by class: flops that take an event 38 on 5 instances (expected),
      synchronizer first stages 9 on 1 instances (expected)
    ff: 500 trials: kept 500; reads okay 500
      violations by class: first-pass clock gates 15 on 6 instances (expected), flops that
      take an event 8 on 5 instances (expected), synchronizer first stages 1 on 1 instances
      (expected)

Each corner took about 10 minutes on four threads beside another run.

Sign-off
========

``signoff run signoff/crx_eco2.toml --record`` on the ECO's layout gave SIGNOFF PASS with
30 checks. The first whole run failed only ``frozen`` and ``record``. The check holds the
layers named under ``[frozen] layers`` unchanged, and that run had named the signal layers
that the change touches, so each of them reported its changes. The configuration now
names met5 and via4, which carry only the supplies, and ``frozen`` passes::

    pass placement: 0 changes
    pass base_layers: 0 changes
    pass layer/via4: 0 changes
    pass layer/met5: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 14)
     - Release 2.1 (run 15)
   * - Setup, func ss
     - +2.103 ns
     - +2.103 ns
   * - Hold, ff, both modes
     - +0.169 ns
     - +0.109 ns (``ev_refused`` to ``spare_20_8/D``)
   * - Power on the workload
     - 60.23 mW
     - 60.26 mW
   * - SRAMs (macro_power_mw)
     - 30.55 mW
     - 30.55 mW
   * - clk_core sinks, latest at ss and ff
     - 4,045, 3.277 and 1.287 ns
     - 4,050, 3.277 and 1.291 ns
   * - clk_core skew at ss and ff
     - 0.275 and 0.117 ns
     - 0.275 and 0.121 ns
   * - Crossing arrival difference, ss and ff
     - 0.169 and 0.093 ns
     - 0.169 and 0.096 ns
   * - Drivers without parasitics in the SDF
     - 810
     - 803

The new paths meet setup by 8.4 ns or more at their D pins and 6.9 ns at the counters,
and hold by 0.109 ns or more. The reset leaf ``tree_net11358`` slews 0.72 ns at ss, from
0.36 ns, with 6.0 ns of recovery to spare. The patched RTL, synthesized as the reference,
is proved equal to the ECO's routed netlist (``make eco2-equiv``), with the five spare
flops matched to the new registers.

ECO-3
=====

``make reset-arcs`` times the paths through the set and reset arcs, from each reset root
through the flops it clears to every register that samples them. The host reset launched
by ``u_core_reset_sync`` on a clk_core edge meets setup at ss and hold at ff on both
layouts:

.. list-table::
   :header-rows: 1

   * - Sampled by
     - Release 2.0, ss setup / ff hold
     - Release 2.1, ss setup / ff hold
   * - clk_core registers (844 ends)
     - +1.668 / +1.047 ns
     - +1.667 / +1.072 ns
   * - clk_acq registers (1,062 ends)
     - +0.784 / +1.325 ns
     - +0.741 / +1.325 ns
   * - hclk synchronizers (10 ns bound)
     - +5.853 ns
     - +5.853 ns

Paths launched by the reset ports are listed but not judged, since a reset may assert at
any phase and the design takes that on its commit flops.

Not checked
===========

Only the 0x7F to 0x80 increment is swept; the carry into the upper half would take 65,536
cycles a trial. Every read in the window was answered OKAY, so the ERROR path of a read
went unexercised, and one hclk phase was run. The five new flops are outside the scan
chains (ECO2-1). The window test holds a flop that samples the cleared event to either
value, as the simulator does without turning a violation into an unknown; the flops'
metastability was not characterized, and at least 6.9 ns remain for it to resolve at ss.

Clean clone
===========

A clean clone of d450579 ran ``make signoff`` in 131 minutes and ended without an error.
It rebuilt both layouts byte for byte, release 2.0's sign-off passed (30 checks), ECO 2's
release run passed (31 checks, record 16 of 16), and every own check passed on both
layouts, among them ``eco2-equiv``, ``eco2-scan-flush``, the clock checks with pulse
widths, the reset-arc reports, the views with ``check-views`` and ``lef-compare``, the
gate-level powerup and reset-window runs at ss and ff, and the counter-window runs.
