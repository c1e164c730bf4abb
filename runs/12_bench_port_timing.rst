=====================================================
12: gate-level runs with the interface's port timing
=====================================================

Port timing in the bench
========================

Run 10's gate-level run at ss failed because the bench took the east port on the falling
edge of the pin clock, 6.25 ns after the rising edge, while record_data settles about
7.1 ns after that edge. The interface counts every budget from the mean clock arrival at
the port registers, and the chip clocks the channelizer, the capture DMA and the AHB
master that much after the block's pins. The bench now models those registers. For each
clock it takes the outputs at the pin edge plus the insertion and changes its inputs 1 ps
later, which leaves no hold margin beyond the interface's minimum delay of 0. The AHB
master is registered, and hready follows hreadyout while a transfer to the block is in its
data phase. hresetn is released just after an hclk edge, at power-up too. Where clk_acq's
insertion is shorter than clk_core's, the west inputs change just after the clk_core
neighbours' edge instead, since the bench chooses them in the clk_core step.

The insertions are plusargs of the bench (``core_insertion_ns``, ``acq_insertion_ns``,
``hclk_insertion_ns``). The RTL runs use 0, where the outputs are taken before the block's
edge and the inputs change with the falling edge. ``make gatesim-sdf`` takes them from the
clock arrivals that the sign-off run before it read on the layout, the same means that the
hand-off SDCs count their port delays from. On run 11:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - ff (ns)
   * - clk_core, east and south ports
     - 3.377
     - 1.260
   * - clk_acq, west ports
     - 3.357
     - 1.247
   * - hclk, north ports
     - 0.878
     - 0.332

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL bench, 12 runs and powerup
     - pass, 39.5 s, decode_cycles 4,239
     - pass, 37.2 s, decode_cycles 4,241
   * - Coverage, lines and branches
     - 96.96% and 95.72%
     - the same points
   * - Mutants, all and control
     - 28 of 30 and 17 of 20
     - the same survivors
   * - Netlist of run 09 at ss, powerup
     - fails at clk_core cycle 11,967
     - passes, 100 timing-check violations
   * - Netlist of run 09 at ff, powerup
     - passes
     - passes, no timing-check violation
   * - Netlist of run 11 at ss, powerup
     - -
     - passes, 78 timing-check violations
   * - Netlist of run 11 at ff, powerup
     - -
     - passes, no timing-check violation

The run 09 netlist was run with run 09's insertions from its clock reports (3.046 and
1.207 ns for clk_core, 3.223 and 1.257 ns for clk_acq, 0.55 and 0.23 ns for hclk from the
views' clock-tree arcs). decode_cycles moved because every register write before the
replay now takes one hclk cycle more, so the replay starts 75 clk_core cycles later and at
another phase of clk_bit. The previous bench gives 4,241 as well when its replay starts one
or two cycles later. Each of the bench's new checks was seen to fail once: unusable
insertions stop it at time 0, ``s2`` with a clk_core insertion of 1.0 ns on the RTL fails
with "record_valid fell before its word was taken", and ``host`` with an hclk insertion of
1.0 ns fails on hreadyout outside a data phase.

Timing checks at ss
===================

.. code-block:: text

   BENCH PASS
   [tchk] timing checks (report-only, unit 1ps): 78 violation(s) on 78 instance(s)

On run 11's netlist every one of the 78 is a setup check at the first clock edge of its
register, before 9.7 ns:

.. list-table::
   :header-rows: 1

   * - Registers
     - Checks
     - Edge (ns)
   * - request FIFO entries, ``u_host/u_request_fifo/memory``
     - 25
     - 4.98, first hclk edge
   * - output queue and slots, ``u_store/u_output``
     - 24
     - 9.54 to 9.65, first clk_core edge
   * - host pending data and address, ``u_host/u_registers``
     - 10
     - 9.59
   * - write path to the banks, ``u_store/u_write_path``
     - 10
     - 9.62 to 9.66
   * - first-pass sample windows
     - 6
     - 9.59 to 9.64
   * - SRAM pins of banks 1, 5 and 6
     - 3
     - 9.18 to 9.43

The resets are asserted at time 0 and the clocks start at 4.1 ns (hclk) and 6.25 ns
(clk_core). At ss the resets take 4 to 9 ns to clear the registers behind them, and the
enables that these registers feed settle from X to 0 within the setup window of the first
edge. The flops in the list are of the kinds without reset (sdfxtp, sedfxtp); no check
fires later in the run, and none at ff. The waveform that showed the X settling was read on
run 09's netlist only. On run 09's netlist the 100 checks fell into
the same class (82 on the output queue's data, 14 on the request FIFO, 2 on the output
queue's last and 2 on the first passes' phase history), traced with a 12 ns waveform and
the netlist's fan-in.

No check fired on the synchronizers' first stages. The bench's two clocks keep a fixed
phase, every hclk edge lying 0.35 ns plus a multiple of 2.5 ns from a clk_core edge, so
the crossings are tried at a few phases only. The powerup run holds record_ready high, so
it cannot show a whole-cycle shift of the east port. Neither was run otherwise. The
simulator reported 2,759 (ss) and 9,025 (ff) negative timing-check limits as infeasible on
run 09's netlist, and those checks may not act as the library gives them.
