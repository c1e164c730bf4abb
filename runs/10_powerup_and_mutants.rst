==================================================
10: resets held from power-up, and better tests
==================================================

Power-up
========

Run 06 found that a first-pass unit whose clock gate was shut during reset kept its start
values when reset was held low from time zero. The Viterbi decoder, the packet decoder and
the bank arbiter's capture registers have gates of their own. The bench gained the run
``powerup``: built with ``CRX_TB_POWER_UP``, the resets and test inputs take their levels in
their declarations, so nothing has an edge at time zero, and a six-channel case starts at the
first sample periods after reset. Every record word is compared exactly, the first-pass
fields against a bit-exact model of the first pass written from the specification
(``model/first_pass.py``), together with the export of a packet that fails its CRC, the
counters, STATUS and every register's reset value.

``make powerup`` runs it from ten start states of every register and memory (Verilator's
random start, as the sign-off bench uses):

.. code-block:: text

   powerup zeros: pass
   powerup ones: pass
   powerup random1: pass
   ...
   powerup random8: pass
   10 passed, 0 failed

A wider draw of seeds 1 to 64 passed as well. With the first pass's gate fix taken out in a
scratch copy of the RTL, seeds 1 and 4 fail, the seeds of run 06; seed 4 fails on record
words 1 and 2 (00a002bc fe190040 against 00a002bc ff150040), a difference inside the old
tolerances that only the exact check catches. Of 64 random starts, none left the Viterbi
decoder without a reset edge or a clock edge during reset, one left the packet decoder so
(seed 35, which passed) and ten the capture registers, which are written before they are
read. No RTL change was needed.

Mutants
=======

The run ``margins`` holds two cases. ``low_snr`` has five packets at white phase noise of 18 to
24 units (the default is 2.5), picked from about 2,000 noisy packets so that the RTL and the
model's receiver decode all five; with the demapper's training gain inverted the first three
decode wrongly, and without the pad stage the other two. ``last_reads`` holds record_ready low
while a record longer than the output queue ends together with a short packet, so that the
record's last reads are refused a bank; a record end counted twice then shows in CRC_FAILS.
With it the mutant check caught 28 of 30 and 17 of 20 in control logic, against 27 and 15.

These survivors remain, each with the reason that no port shows it:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run fails
   * - ``crx_viterbi`` bit 0 of one branch metric stuck at 0
     - It changes an output bit only where the final survivor wins by a tie or one unit. Of
       3,436 noisy packets run on both decoders, none was decoded right by the RTL and wrong
       by the mutant, so no case can be written whose outcome the model predicts.
   * - ``crx_reset_sync`` stage 1 of the clk_bit reset never reset
     - The clk_bit domain leaves reset at most four clk_core cycles early, while its decoders
       wait for a header run of 30 stored words.
   * - ``crx_packet_decoder`` bit 1 of ``crc_count + 1`` stuck at 1
     - The count runs 0, 3, 2 and the compare with 2 still fires on the third CRC octet; the
       count is cleared before any later compare, so the mutant is equivalent.
   * - ``crx_context_manager`` ``header_job`` inverted
     - A header job may start one cycle later, which shifts only outcomes that the interface
       leaves open (refusals under pressure, order of packets that end together).
   * - ``crx_context_manager`` ``header_seen`` never reset
     - It loads ``hdr_toggle`` on every clock edge while the core is in reset, so it holds its
       reset value from the first edge of every reset on.

Gate-level run with delays
==========================

``make gatesim-sdf`` runs ``powerup`` on the routed netlist of run 09, annotated from the
sign-off parasitics with max delays at ss and min delays at ff; every one of the 44,740 cells
and 10 SRAMs took its delays. At ff the run passes with no timing-check violation. At ss it
fails:

.. code-block:: text

   BENCH FAIL powerup: record_data or record_last unknown in a valid word (at 149588000, clk_core cycle 11967)
   [tchk] timing checks (report-only, unit 1ps): 100 violation(s) on 100 instance(s)

The bench samples the east port on the falling clock edge, 6.25 ns after the rising edge at
the block's clock pin, and at ss record_data arrives about 7.1 ns after that edge (3.05 ns of
clock insertion and the register's and port's delays), inside the port's budget, which
counts from the mean arrival of the clock at the port registers (interface slack 2.066 ns).
The same run on run 05's netlist failed the same way. The miss stays listed until the bench
samples the east port later in the cycle; the timing checks that the ss run reports were not
read one by one.
