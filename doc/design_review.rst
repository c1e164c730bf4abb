===================
crx design review
===================

The plan was reviewed twice before design work, from the requirements and the plan alone,
for faults in ordinary operation, at limits, on errors and mode changes, and against its
budgets. The first routed layout was reviewed a third time, from the README, the runs, the
routed picture, the constraints, the flow and the sign-off configuration (RV-1 to RV-6),
release 1.0 was reviewed as a chip team would take it (RV-7 to RV-11), and the fix of
functional ECO 1 was worked through, reset by reset and phase by phase, from the
requirements, the specification's Resets and FIFO reset handshake sections and the patch
alone (ECO-1 to ECO-4). The SRAM port clock gating of release 2.0 was worked through case by
case from the requirements, the specification's clocking, SRAM and store sections, the
change, the kit's macro netlist and views (PWR-1 to PWR-3). The floorplan of crx_compact
(release 3.0) was worked through case by case from the requirements, the specification's
floorplan and clocking sections, the derivative's settings and flow, and its layout of run 16
(CMP-1 and CMP-2), and its own checks added CMP-3. The 100 MHz grade crx_fast was worked
through case by case from the requirements, the specification's clocking, carrier loop,
decode latency, resets, power and modes sections, the interface and integration documents,
the change, and the first layout of run 17 timed at both grades (SPD-1 to SPD-8). The
derivative crx_deep was worked through case by case from the requirements, the
specification, the interface and integration documents and the RTL change, with probe
simulations of its cases (DEEP-1 to DEEP-8), and release 4.0's hold repair was traced path
by path at ff (RV-22). Four faults of release 5.0 found in its use, each traced to its
cause in the RTL or the flow, are RV-23 to RV-26. RV-27 is a one-line fault of the first pass
that every bench run of release 5.1 passed. Each
finding below gives the
failing case, its severity, the change made, and the testbench run (``+test=NAME``) or flow
run that covers it. Runs and their results are listed
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - An S=2 packet's header needs the scheme before the decoder can give it, and CI plus
       TERM1 is five trellis stages, so a radix-4 pair straddles TERM1 and the PDU.
     - high
     - The second pass decides the CI from the ten soft bits of CI and TERM1 against the
       four candidate codewords; the Viterbi decoder starts in state 0 after TERM1.
     - ``s2``
   * - DR-2
     - A clock-gated first-pass unit holds a word or hit for 20 clk_acq cycles, and a
       level-sampling write path takes it 20 times.
     - medium
     - Words, hits and record words cross as a value and a toggle bit.
     - ``air_rate``
   * - DR-3
     - A failed packet's export and the next record have no order, and one order deadlocks.
     - medium
     - Records go to record pages, the export follows its own record at once, output reads
       have second priority.
     - ``crc_export``
   * - DR-4
     - One wrong length bit holds the store and the channel for 8 ms.
     - medium
     - Per-channel longest payload, a new hit ends the channel's previous packet, header
       checks.
     - ``headers``
   * - DR-5
     - The longest packet's pages are not reserved, so two short packets truncate it.
     - medium
     - The header run reserves the remaining pages; later hits are refused and counted.
     - ``pressure``
   * - DR-6
     - A divider_sync that moves the phase resets only the divided domains, which leaks a
       context and cuts a record.
     - high
     - divider_sync is honoured only inside reset; outside, a disagreeing one is ignored and
       flagged.
     - ``divider``, divider simulation in ``tests/clocking``
   * - DR-7
     - A CRC failure followed by a full run deadlocks the east path through the shared
       record register.
     - high
     - Record pages, a full run starts only with a free record page, the export follows its
       record.
     - ``crc_export``
   * - DR-8
     - A long east stall stops header runs and fills the store.
     - medium
     - Record pages keep header runs going; storing stops at the channel's longest packet.
     - ``crc_export`` (stall)
   * - DR-9
     - A false hit with an impossible header holds the store for 17 ms.
     - medium
     - A reserved CI or a length over the channel's limit closes the context at once.
     - ``headers``
   * - DR-10
     - The divided clocks cannot reach their flops in 3.5 ns at ss through a divider flop
       and a bypass mux.
     - high
     - Matched clock gates enabled by the counter in all three trees; acq and bit domains
       within about 1 mm of the root.
     - clock-tree insertion and skew report at ss and ff
   * - DR-11
     - Divided and clk_core arrivals drift apart at ff and in shift.
     - medium
     - The matched gates of DR-10.
     - crossing arrival report at ss and ff, both modes
   * - DR-12
     - The late hypothesis reads a word that is not stored yet; a stale link; a read and a
       write of one word in one cycle.
     - medium
     - No read outside the stored words, on-time hypothesis at both ends, no read of a word
       in the cycle it is written.
     - ``air_rate`` (shortest packet, longest packet)
   * - DR-13
     - Bank 8 and the context memory do not fit stacked in the band, and 40 um gaps are too
       narrow.
     - medium
     - Side by side; 60 um gaps with soft blockages.
     - global route of the first placement
   * - DR-14
     - Truncation depends on sample spacing, against the plan's claim.
     - medium
     - The specification says which outcomes depend on spacing; store-pressure runs keep
       the air rate.
     - ``pressure``
   * - SR-1
     - A packet whose storing ends before its header run's words are stored (a false hit
       followed soon by a real hit on the same channel, or no page at word 72) waits for
       ever, and keeps its context and pages.
     - high
     - Storing that ends before the header run's words, or before the packet's last word,
       closes the context, frees its pages and counts CLOSED. The header run starts at 30
       stored words, and again at 90 for S=8, so a short S=2 packet whose channel goes quiet
       is decided too. A channel disabled in mid-packet ends its packet by the same rules.
     - ``cut_short``, ``pressure``
   * - SR-2
     - Clearing both FIFO sides from one reset changes the running domain's pointers
       asynchronously, so a waiting register write lands in part.
     - high
     - Each side learns of the other's reset through a synchronizer, stops and clears its
       own pointers synchronously; the side in reset holds its pointer until then. One
       window stays open: an ``hresetn`` that asserts within the setup window of the very
       hclk edge that pushes a request can leave that entry partly written while its
       pointer advances. ECO 1 (release 1.2) closes it for both resets and both FIFOs.
     - ``host`` (``hresetn`` swept over a waiting write), ``resets``; ECO 1: ``make
       reset-window``
   * - RV-1
     - Placement at a density of 0.55 packed about 0.57 mm2 of cells into the west half of
       a band that offers about 3.4 mm2, and the re-route of the frozen RTL overflowed there
       (ten edges one track over the reserve).
     - high
     - A target density of 0.35 from the band's own figure, trees for the resets and other
       nets of over 100 loads, and the configuration registers' nets buffered at a fanout
       of 16 by the placement's repair. Unit regions sized at that density were tried and
       overflowed in the channels between banks, so the placement keeps none.
     - runs 08 and 09: no edge over the reserve, setup and hold better than run 05
   * - RV-2
     - A ``[[retimed]]`` entry claimed that synthesis had moved the first pass's
       ``phase_history`` and ``peak_phase``; it had not, and 72 registers went to random
       runs instead of proof.
     - high
     - The vectors are declared zero-based, with no change of function, and the entry is
       gone.
     - sign-off ``rtl`` and ``equiv`` of run 09
   * - RV-3
     - The SRAM address and mask pins were held to 1.0 ns, while the views' tables stop at
       0.04 ns, so their setup and hold were extrapolated 25-fold.
     - medium
     - The flow holds those pins to 0.15 ns, so that repair places a driver at each pin;
       the integration notes state the extrapolation that remains.
     - ``make macro-slew`` on run 09
   * - RV-4
     - No worst paths were on record for the routed layout.
     - medium
     - ``make path-reports`` and ``make named-risks`` list the worst paths of each mode and
       corner and the worst slack of every clock pair; their output for the final layout is
       in the run's record.
     - run 09
   * - RV-5
     - The first pass's clock gates were shut during reset, so a reset held from power-up
       left its registers at random; the Viterbi decoder, packet decoder and bank arbiter
       have gates of their own.
     - medium
     - No change beyond the first pass's (its gates open during reset). The run
       ``powerup`` checks every unit's first result after a reset held from time zero
       against the model exactly; it passes from all-zero, all-one and random starts at
       seeds 1 to 8, and fails at seeds 1 and 4 with the first pass's fix taken out.
     - ``powerup``, ``make powerup``
   * - RV-6
     - Global route let four edges over the reserve pass.
     - low
     - The stage passes none unless a trial sets an allowance, and says so in its log.
     - runs 08 and 09
   * - RV-7
     - The hand-off SDCs sourced the sign-off helper and the common file by this tree's
       paths and took the port delays from the propagated tree when read, so a chip team
       reading them beside the netlist and SPEF in its own folder got an error or other
       delays.
     - high
     - ``make views`` writes one self-contained SDC a mode and corner, with clocks on named
       pins and every port delay as a number counted from the block's mean insertion at
       that corner, which each file states.
     - ``make check-views`` on run 11: every port's slack with the hand-off SDC alone within
       20 ps of sign-off's, at each corner in both modes; a port delay moved by 50 ps fails it
   * - RV-8
     - The SRAM data inputs reached 0.624 ns of slew and the selects 0.462 ns at ss, while
       the views' tables stop at 0.04 ns and their library default is 0.5 ns.
     - medium
     - The flow holds every SRAM input pin of both ports to 0.15 ns, so that repair places
       a driver beside each.
     - ``make macro-slew`` on run 11: at most 0.115 ns on every pin class of every macro
   * - RV-9
     - The gate-level powerup run with ss delays failed: the bench sampled the east port on
       the falling pin-clock edge, which the interface does not promise, and drove inputs
       just after the pin edge, which breaks hold where the registers' clock comes 3.2 ns
       later.
     - medium
     - The bench clocks the neighbours' registers at the block's mean insertion after the
       pin edge, changes inputs just after that edge and takes outputs at it, per clock; the
       gate-level runs take the insertions from the sign-off's clock figures of the layout.
     - ``make gatesim-sdf`` on run 11: powerup passes at ss and ff (run 12); the bench's 16
       RTL runs, coverage and mutants unchanged
   * - RV-10
     - The wide resets were chains: the clk_acq reset reached its 4,902 pins through up to
       30 buffers, 11.4 ns after its root at ss, and the worst shift path ran from
       ``reset_n`` through 45 cells.
     - medium
     - Reset trees of leaf clusters of 16 and narrowing branches, buffers sized by span, the
       top buffer beside the root mux, and the trees' nets kept from later buffering.
     - ``make reset-trees`` on run 11: depth 6 and 5, 3.3 and 3.1 ns from the root at ss
   * - RV-11
     - The timing models were of func mode only, so the chip could not time the scan chains
       from the views.
     - low
     - Shift-mode Liberty at ss, tt and ff, written and held like the func models.
     - ``make check-views`` on run 11: every shift arc within 8 ps of the block timed again
   * - RV-12
     - The timing models' setup arc of ``record_ready`` read 21.9 ps over the block timed
       again at ss, over the view check's 20 ps.
     - low
     - The model writer counted two adder inputs that carry one edge as switching together,
       which sign-off's timer does not; every view session now times them one by one.
     - ``make check-views``: the arc agrees within 0.3 ps at ss
   * - RV-13
     - CI took 25.4 minutes beside a whole sign-off, over its 20-minute aim.
     - low
     - The mutant runs take 13.7 of CI's 24.7 minutes beside a sign-off on 6 threads; CI
       runs alone, so the sign-off command's function checks now get every core.
     - ``.ci/run`` on a clean clone of 8d4012f on an idle machine of 15 cores: seven parts
       pass in 15.5 minutes (mutants 6.8)
   * - RV-14
     - The gate-level powerup run at ss counted 80 timing-check violations and named none.
     - low
     - The run writes a table of every violation (instance, check, time) and a script
       classifies each; one that is not at a register's first clock edge after power-up
       fails the run. With the SDF's reset arcs filled in (RV-15) the count at ss is 196,
       all setup at the first clk_core edge, where flops without reset still settle from
       the reset values; none at ff.
     - ``make gatesim-sdf`` (run 15); a hand-added row at 212 ns fails it
   * - RV-15
     - The SDF writer reported 810 drivers without parasitics, and the SDF held 0 on the
       8,232 set and reset arcs, which timing leaves out by default, so the reset-window
       runs cleared every flop with no delay.
     - medium
     - The 810 are 333 spare cells, 102 unused tie outputs, 289 unused SRAM outputs, 82
       unloaded adder outputs and one tree dummy load, and 4 unread input ports; none has a
       sink. The SDF step counts them by kind and fails on a driver with a sink, and it
       times the set and reset arcs, so that every reset-to-output row carries its delay.
     - ``make gatesim-sdf`` and ``make reset-window`` on the new SDFs (run 15); a SPEF
       without one functional net fails it
   * - RV-16
     - Sign-off does not judge pulse width, while the clock passes an inverter at its root
       and a clock gate at every SRAM port and an SRAM read gets half a cycle.
     - low
     - The own clock checks time the minimum pulse width and period of every flop, clock
       gate and SRAM clock pin against its Liberty view at ss and ff, and tabulate the high
       and low widths at each SRAM clock pin. A pin whose view gives no limit fails.
     - ``make clock-checks`` (run 15): SRAM clock pins at ss 46.2 to 48.8% high, worst
       slack 4.51 ns
   * - RV-19
     - The SRAM arcs were read from typical views (tt, 1.8 V, 25 C) with a 10% derate, while
       ss is 1.60 V and 100 C, and the hand-off gave no budget by which the memory's
       supplier could confirm the block's SRAM paths.
     - medium
     - ``scripts/sram_corners.py`` reads the compiler's corner views of a sibling macro: the
       read delay is 1.10 of typical at SS and 1.06 at 1.7 V, which gives 1.23 at ss and
       0.83 at ff. The constraints derate SRAM delays by 1.25 and 0.80 and setup by 10%. The
       views keep setup and hold constant, and their 100 C view (13.2 times typical) is not
       believable, so temperature stays an assumption. ``make sram-budget`` gives the read
       delay and the setup and hold that the worst path tolerates per pin class, grade and
       corner (crx integration notes, SRAM timing budget).
     - ``make sram-budget`` at both grades (run 17); the script fails on a view without its
       read arc
   * - RV-20
     - The reset-arc report's held kind (CMP-3) had never been seen to fail.
     - low
     - Three cases in ``tests/cases/reset_arc_held`` must fail the report: a clear that
       arrives after the capture edge, one released in time but asserted late, and one
       slower than the bound of the held early kind. The held kind now times the asserting
       edge (it timed the release).
     - ``make reset-arcs-held-bad``, ``make reset-arcs-held-late``, ``make
       reset-arcs-held-early-bad``
   * - RV-21
     - The comments of the clock tree, clock tree repair, floorplan and placement stages
       described crx_compact, which the head no longer builds.
     - low
     - The comments describe crx and crx_deep.
     - reading of ``flow/``; crx's layout unchanged byte for byte (run 18)
   * - RV-22
     - Hold repair sat on setup-critical paths of release 4.0. The worst 100 MHz register
       path (``run_stored_words[1]`` to ``bank_write_data[8]``, +0.833 ns) ends in a
       1.126 ns delay cell (dlygate4sd3_1) that global-route repair added although no hold
       check needed it: its shortest path, from channel 5's ``word_data[8]`` on clk_acq,
       keeps +0.160 ns at ff without it, the clk_acq leaf arriving 0.159 ns before the
       clk_core leaf. The worst path of both grades, the recovery of ``reset_n`` into the
       clk_acq reset synchronizer (+0.721 ns at 100 MHz, +1.821 ns at 80 MHz), passes a
       1.161 ns delay cell at the port that only the removal checks of the clk_bit
       synchronizer need (-0.130 ns at ff without it), because those flops shared the
       port's net when hold was repaired.
     - medium
     - crx's layout keeps its figures (release 4.0). In crx_deep, hold repair keeps 3 ns of
       setup slack on the paths that it pads, so its cells go on the first passes'
       ``word_data`` branches and none of the worst 200 endpoints passes one
       (``bank_write_data`` 2.403 ns against 1.736 ns at a margin of 0.5 ns), and the
       reset synchronizers stand by the clock gates 1.45 mm from ``reset_n``, so no delay
       cell stands at the port.
     - path traces at ff on release 4.0 and crx_deep's trials I and J (run 18)
   * - ECO-1
     - ``reset_n`` held low for 5 ns, starting 3 ns after a clk_core edge: the core reset
       rises on the edge where the host's synchronizer output falls, and the OR of the two
       pulses the register file's reset for the difference of their arrivals (0.8 ns in a
       simulation with tree delay), which partly reset the register file.
     - medium
     - The specification states that ``reset_n`` must last two clk_core cycles for the
       host's reset; the minimum of 32 cycles already covers it. The sentence that a
       shorter reset only delays OKAY is withdrawn. No circuit change.
     - reasoning; the bench and ``make reset-window`` keep to the minimum length
   * - ECO-2
     - A counter read in the two or three clk_core edges between ``reset_n`` falling and the
       register file's reset: the event flops are cleared at once while the counter still
       counts, so its 32 flops see their enable change inside the setup window and can take
       a count that never stood in the counter, which the bus then reads with OKAY.
     - low
     - Closed by ECO 2 (release 2.1): each event is registered in the register file by a
       flop that its own reset clears, built from spare flops by a metal-only change, so a
       counter's enable changes only at a clk_core edge. The specification states the
       outcome (crx specification, Resets).
     - ``make eco2-window-release-2.0`` fails on release 2.0 (107 and 35 wrong trials of
       500 at ss and ff) and ``make eco2-window-eco`` passes on release 2.1 (run 15)
   * - ECO-3
     - The fix relies on the host's reset asserting just after a clock edge and settling
       before the next, through reset-to-output arcs that timing analysis leaves out by
       default.
     - low
     - Closed by report: with preset and clear arcs timed, the host reset launched by its
       synchronizer reaches every register that samples a flop it clears with 0.784 ns of
       setup to spare at ss (clk_acq ends; 1.668 ns at clk_core ends) and 1.047 ns of hold
       at ff on release 2.0, and 0.741, 1.667 and 1.072 ns on release 2.1.
     - ``make reset-arcs`` on both layouts (run 15), and ``make reset-window``
   * - ECO-4
     - The four new flops (both commit flops and the host's reset synchronizer) are plain
       flops outside the scan chains, so stuck-at test does not reach them.
     - low
     - Left out in release 1.2, since stitching them would have reordered two chains of
       the routed layout. In release 2.0 the layout is built again and all four are scan
       flops in the chains.
     - ``make scan-flush`` and ``make scan-flush-final``
   * - ECO2-1
     - The five flops of ECO 2 are spare flops without scan, so they stay outside the
       chains, while the Test section said that scan is full. In capture every counter
       takes its next state from one of them, which no scan load sets.
     - low
     - Stated as the one exception in the specification's Test section and in the README.
       Moving each event flop's chain successor onto the new flop's output would put it in
       the chain by metal alone; not done, so that the chains stay those of release 2.0.
     - ``make eco2-scan-flush``: all eight chains flush through the ECO's netlist (run 15)
   * - ECO2-2
     - The specification said that RECORDS and CRC_FAILS count a record in the cycle after
       its last word leaves; with the registered events that is the second edge.
     - low
     - The sentence gives the second clk_core edge for release 2.1.
     - reasoning from the patched RTL
   * - ECO2-3
     - The design review, release notes, README and integration notes still named ECO-2 as
       open and the spare flops as unused.
     - low
     - Each document records release 2.1.
     - document
   * - ECO2-4
     - The interface's Resets paragraph gave the counter outcome for release 2.1 and then
       said that the paragraph held from release 1.2 on, citing another section.
     - low
     - The counter outcome stands in a sentence of its own with its release and its
       section.
     - document
   * - ECO2-5
     - The interface's row for a clearing write and an event in one cycle could be read as
       one event counted after the clear. With the registered events, an event in the
       write's cycle and one in the cycle before are both counted after it, and the counter
       ends at 2 where release 2.0 ended at 1.
     - low
     - The row gives the outcome of each case from the clearing edge.
     - a simulation of the register file before and after the patch, run for the review
       and not kept
   * - PWR-1
     - A port is left idle after an access and the other port then writes into the same
       row of the array. The macro registers its select only at a rising edge and keeps
       the wordline on while the clock is low and the port is selected, so a clock gated
       by the select alone stopped with the wordline on. In the workload 963 of 12,899
       bank writes and 54 of 329 context writes landed in such a row.
     - high
     - Each port gate's enable also takes the port's select of the cycle before, from a
       flop without reset, so a rising edge deselects the port after every access before
       its clock stops. About twice the edges of the select alone, still about 99% fewer
       than in release 1.2.
     - ``make sram-idle``: passes on the RTL and fails on wrappers without the extra edge
   * - PWR-2
     - Neither the project's cycle model of the macros nor the kit's Verilog model changes
       while a clock is stopped, so no bench run could see PWR-1, and the specification
       described the model rather than the macro.
     - medium
     - The locked models stay as they are. The run ``make sram-idle`` binds a monitor of
       the held select into each model, and the specification's Clocks section states the
       macro's behaviour.
     - ``make sram-idle``
   * - PWR-3
     - The Modes section said that functional clock gates take their test enable from
       ``scan_en``; the SRAM port gates take ``scan_mode``.
     - low
     - The Modes section names the exception and its reason: the macros stay clocked and
       deselected in shift and in capture.
     - document
   * - CMP-1
     - crx_compact's clock plan bounds the insertion delay by distances from the root, but
       the SRAM ports take clk_core through a branch of their own, which the tree builder
       made nine levels deep over the whole die (16,977 um of wire for 20 gates), so bank 8's
       clk0 is reached through about 5.4 mm of tree against 2,037 um by distance. At ss,
       clk_core arrived last at ``u_bank8/u_macro/clk0`` after 3.789 ns, with a skew of
       0.662 ns, over the limits of 3.5 and 0.6 ns, and 13 of the 20 SRAM clock pins were past
       3.5 ns (crx 3.277 and 0.275 ns). The clock tree stage left the branch 0.355 ns after the
       registers (crx 0.030 ns) and delays only a branch that comes early. Sign-off does not
       measure insertion and passed.
     - high
     - On crx_compact the 20 port gates stay sinks of the register tree
       (``sram_gates_in_tree``), since no setting of the separate branch (larger cells,
       shorter spacing, sharper slews, wider wires) brought its latest pin under 3.5 ns in
       the trials of run 16. crx keeps its branch. Leaves whose registers see more than
       0.2 ns of slew at ss then take a larger cell, since sign-off's slew limit of 150 ps
       at tt failed on 46 register clock pins (159 ps). At ss clk_core's latest arrival is
       now 3.421 ns and its skew 0.411 ns, at ff 1.348 and 0.158 ns.
     - ``make clock-checks`` with the derivative's layout settings, as ``make
       compact-own-checks`` runs it (run 16): fails at ss on the first routed layout, passes
       on the final one at ss and ff.
   * - CMP-2
     - ECO2-1 (the five event flops outside the scan chains) does not apply to crx_compact.
       There the five event registers, ``u_host/u_registers/counted_event[0]`` to ``[4]``,
       are ordinary flops of the patched RTL, and scan replacement makes them sdfrtp_1 scan
       flops. All five stand in chain 0 (clk_core, 2,015 flops), at places 313 to 315, 317 and
       397 from ``scan_in[0]``, in the stitched and in the final netlist.
     - none
     - Open. The exception stays with crx release 2.1, and the derivative's documents should
       not repeat it.
     - ``make compact-scan-flush`` and ``make compact-scan-flush-final`` (every chain as
       stitched, these five flops included)
   * - CMP-3
     - On crx_compact the register file's reset, launched by its synchronizer at a clk_core
       edge, clears ``u_host/u_registers/counter[144]``, whose clear arc and the counter's
       increment logic reach ``counter[142]``'s D pin 0.382 ns after the next edge's setup
       time at ss (``make reset-arcs``, run 16; in crx release 2.1 such paths met setup by
       1.667 ns, ECO-3), and the report failed on it. The same assertion clears
       ``counter[142]`` about 8 ns before that edge, so the late data is never sampled.
       At 100 MHz (crx_fast) the assertion also reaches 113 ``group_count`` flops of the
       first pass (clk_acq) up to 0.706 ns late at ss. Their own clear comes from the clk_acq
       reset, which ``reset_n`` asserts directly, while the register file's reset waits for
       its two-flop synchronizer.
     - none
     - The reset-arc report puts an end that every reset pin of the same assertion clears
       before the data's required time, on its latest path from the same launch, in a kind
       of its own (held), which it lists and does not judge. On the final layout 600 of the
       844 clocked same-clock ends of that root are held (worst -0.227 ns); the other 244
       meet setup by 2.980 ns. An end that misses setup is held early when its launch is the
       last flop of a chain without reset whose first flop samples one reset port, and that
       port alone switches a reset pin of the end's register. The first flop cannot take the
       port's fall on an edge that reaches it more than its hold time before the fall, and each
       further flop adds a setup interval of the clock (period less uncertainty, with the skew
       between the two flops), so the launch follows the fall by at least their sum. The
       port's delay to the first flop is left out. A register cleared before then cannot
       take the launched data, and stays cleared while the port is low. The report judges such an end on the
       margin between that bound and the port's latest fall at the reset pin at ss. On the
       final layout at 100 MHz the bound is 9.924 ns and the 113 clears assert at most
       7.764 ns after ``reset_n`` falls (margin 2.160 ns). At 80 MHz every such end meets
       setup, so none is held early.
     - ``make reset-arcs`` on each layout, and ``make eco2-window`` on the derivative, whose
       counters keep their value or one more at every offset at ss and ff (run 16). The held
       kind is seen to refuse an end by ``make reset-arcs-held-bad``, part of ``make signoff``,
       on the case in ``tests/cases/reset_arc_held``. There one root, asserted at a clk edge,
       clears a toggle flop directly and the flop that samples its output through four delay
       gates, so the second clear arrives more than 1 ns after the capture edge at ss. The
       report holds the toggle flop's end, fails the capture flop's end as a same-clock end
       (``reset_gate/X clock same 1 -1.090 capture/D FAIL``, one miss) and exits 1. The
       target accepts no other outcome. The held kind times the falling, asserting edge of
       each reset pin at its latest arrival against the capture edge at the register's clock
       pin, and holds no end at ff. The report fails the second case in that folder
       (``reset_arc_held_late``, ``make reset-arcs-held-late``), whose capture flop is
       released in time for recovery and for the data's required time but asserted 0.080 ns
       after the capture edge (``reset_gate/X clock same 1 -0.905 capture/D FAIL``, one miss).
       ``make reset-arcs-held-early-bad`` runs the report on ``reset_arc_held_early``, whose
       capture flop is cleared from ``reset_n`` through five delay gates and takes its data
       from a reset that a two-flop synchronizer launches. The clear asserts 6.936 ns after
       the fall at ss, later than the 4.035 ns bound, and the report fails the end as held
       early (``host_gate/X clock held early 1 -2.901 capture/D FAIL``, one miss). With one
       delay gate the report passes at 1.684 ns, which the target refuses.
   * - SPD-1
     - On the first layout of run 17 clk_core reaches ``u_bank5/u_macro/clk1`` 4.031 ns
       after the pin at ss, with a skew of 0.827 ns, over the limits of 3.5 and 0.6 ns
       (release 2.1: 3.277 and 0.275 ns). The SRAM branch ends about 0.5 ns after the
       registers, and the clock tree stage delays only a branch that comes early. Sign-off
       does not measure insertion and passed.
     - high
     - An SRAM pin's clock passed two clock gates, the core gate and its port gate, and a
       register's one. The port gates now take clk_core from the pin side of the
       always-enabled core gate (RTL, ``port_clk`` of the SRAM wrappers), and the SRAM branch
       starts on the core gate's input. The gates as sinks of the register tree, as on
       crx_compact, gave 3.547 ns. On the final layout of run 17 clk_core's latest pin is
       3.307 ns at ss with a skew of 0.426 ns, clk_acq's 3.317 ns, and the crossings differ
       by 0.156 ns at most.
     - ``make clock-checks CLOCK_STAGE=final`` at ss and ff, ``make sram-budget`` at both
       grades (run 17)
   * - SPD-2
     - At 100 MHz the register file's reset, asserted at a clk_core edge, clears
       configuration flops whose change reaches first-pass ``group_count`` flops up to
       0.706 ns after their setup time at ss, and ``make reset-arcs`` fails (the same paths
       meet at 80 MHz). Those flops are cleared by the clk_acq reset, which ``reset_n``
       asserts two or three clk_core edges earlier, so the value is never sampled.
     - medium
     - The reset-arc report holds such an end early, against a bound that it proves from the
       synchronizer (row CMP-3), and a case whose clear is slower than the bound must fail.
     - ``make reset-arcs`` at both grades, ``make reset-arcs-held-early-bad``
   * - SPD-3
     - The timed gate-level runs (power-up on the routed netlist, the reset window, the
       counter window) ran clk_core at 12.5 ns only, so the races they sweep were never timed
       at 10 ns.
     - medium
     - The window benches take the clk_core period from make, and the gate-level runs of the
       own checks run at 10 ns (the bench with ``+period_ns=10``). The divider runs have no
       delays and do not depend on the period.
     - ``make gatesim-sdf reset-window counter-window`` (run 17)
   * - SPD-4
     - The hand-off SDCs were written for the grade in the environment under names without a
       grade, so a chip built for 80 MHz would get clk_core at 10 ns and the 100 MHz
       budgets. The integration notes gave a 10% SRAM derate.
     - medium
     - The views carry one self-contained SDC per mode, corner and grade, named by grade,
       and the notes give the derates of the constraints.
     - ``make views check-views`` (run 17)
   * - SPD-5
     - The interface document gave clk_core at 80 MHz and its port budgets, wait states and
       reset times at 12.5 ns only. Its wait states were also wrong: the ``host`` run answers
       every transfer after 7 wait states at 10 ns and after 7 or 8 at 12.5 ns, against 5 to
       6 stated (the commit flops of ECO 1 each add an edge).
     - medium
     - The interface document gives both grades: 7 wait states at 100 MHz and 7 or 8 at
       80 MHz, one more for each synchronizer that resolves late (9 at most), and the budgets
       and reset times of each. The locked testbench cannot check the range, so the figures
       rest on the review's probe of the ``host`` run (seed 1) and on the RTL.
     - review of the interface document
   * - SPD-6
     - crx_fast's west and east budgets are 0.8 of crx's, so a channelizer or DMA that keeps
       its 80 MHz output timing misses them, although the block meets the 80 MHz budgets at
       10 ns with 5.185 (west), 0.820 (``record_ready``) and 0.598 ns (record outputs) to
       spare at ss.
     - low
     - None in the block: the budgets are the specification's limits of crx_fast. The
       integration notes give both grades' budgets and the block's slack against each.
     - ``make interface-slack`` at both grades (run 17)
   * - SPD-7
     - crx_fast's power goal of 81 mW scales the SRAMs' fixed 30 mW allowance by 1.25 as
       well as the logic. Scaling only the rest gives 72.7 mW.
     - low
     - The goal stays the specification's 81 mW. Run 17's figure also meets 72.7 mW.
     - sign-off of crx_fast (run 17)
   * - SPD-8
     - The speed-grade text of the specification left its margins table empty, said that
       decode latency does not change with the grade although a late word 0 costs 50 cycles
       at the air rate at 100 MHz (4,284 at most), listed ``rotated`` under the rotate
       stage, counted three missed clock pairs where release 2.1 missed two, and gave reset
       times at 12.5 ns only.
     - low
     - The specification gives both grades and the corrected figures.
     - review of the specification
   * - DEEP-1
     - crx_deep, three S=8 packets of 255 octets on channels 1, 2 and 3 at the air rate,
       200 sample periods apart. Every hit finds U > 0, and the header results reserve 56
       pages each, so U goes 122, 65, 8, -48. When F reaches 0, channel 1's packet, reserved
       while U was 122, asks first for a page and is truncated and closed, and channel 3's,
       which over-committed the store, is decoded. crx has the same rule.
     - medium
     - A header result whose reservation is larger than U closes its packet at once and
       leaves U as it was, so U never falls below zero (specification, Pages and contexts).
       crx_deep has it from release 5.0 on, and crx takes it with DEEP-2.
     - review probe ``deep_third2`` on crx_deep (before, channel 1's record is missing;
       after, channels 1 and 2 give records and channel 3 is closed), ``+test=reservations``
   * - DEEP-2
     - crx, four S=8 packets of 255 octets on channels 0 to 3, 5 us apart: the header
       results take U to -170, which its 8 bits hold as +86, so STATUS bit 1 reads 0 from
       0.87 to 4.83 ms while every free page is promised, and hits of channels 4 and 5 would
       be taken.
     - medium
     - crx takes crx_deep's rule (DEEP-1), so U lies between 0 and F in both designs and is
       kept unsigned in as many bits as F, 7 in crx and 8 in crx_deep (specification, Pages
       and contexts). In crx's layout from run 19 on.
     - ``+test=reservations`` on both designs
   * - DEEP-3
     - The bench expected crx's ID and a store of 62 pages, so every run failed on crx_deep,
       no run used a page above 63, and the SRAM idle monitor expected 20 ports.
     - medium
     - The bench takes the depth from the package; new checks of two longest packets, the
       store filled from reset across the halves' boundary and the free list's wrap, and the
       ID; the SRAM idle run counts the configuration's ports.
     - ``bench`` of crx_deep and crx (run 18), ``make deep-sram-idle``
   * - DEEP-4
     - The first plan gave crx_deep 64 contexts in a 512x32 context memory, derived from
       612 us packet slots in 36.86 ms of one channel. Each packet holds a whole page,
       though, so 126 shortest packets fit the store, and neither 32 nor 64 contexts cover
       them while the east port stalls: shortest S=2 packets on four channels with
       ``record_ready`` low take all 64 contexts and 75 hits are refused while half the
       store is free.
     - low
     - The specification derives the count from the packets held while the east port
       takes records, about ten at both depths, so crx_deep keeps crx's 32 contexts and
       256x32 context memory (the locked power limits also list that macro), and it says
       that during a stall contexts run out before pages and REFUSED counts the hits while
       STATUS bit 1 may read 0.
     - review probe ``deep_ctx`` on crx_deep (64 contexts); the ``pressure`` run, whose
       store fill runs out of pages and contexts together
   * - DEEP-5
     - Scaled from release 4.0's tree, crx_deep's far SRAM clock pins and the capture and
       select-history flops beside the corner SRAMs were reached after about 4.0 ns, against
       3.5 ns.
     - medium
     - The floorplan and placement of crx_deep hold the register tree to the band, and a
       hand-built SRAM branch reaches the port gates (see Clocks of crx_deep). Moving the
       capture gates and select-history flops onto the SRAM branch, as proposed, was made
       and taken back, since the layout met the limits without it.
     - ``make deep-clock-checks`` at ss and ff (run 18)
   * - DEEP-6
     - crx_deep's synthesized netlist had 716 more flops on the free-running clk_core than
       crx, most of them the link table's 896, which put power at about 92.5 mW against the
       92 mW goal.
     - medium
     - The link table sits behind 16 clock gates of eight entries, the context list and the
       run waiting lists behind one gate each, 1,088 flops in all.
     - ``power_mw`` of crx_deep's sign-off (run 18)
   * - DEEP-7
     - The specification gave only crx's context word layout, although crx_deep's 7-bit
       page numbers move the first page into word 4.
     - low
     - The specification gives crx_deep's words 4 and 5.
     - review of the specification
   * - DEEP-8
     - crx_bank carried a port-0 read and its data, which nothing used.
     - low
     - The bank ties them inside and drops the two ports.
     - synthesis of both designs, crx's netlist unchanged
   * - RV-23
     - Long clean S=2 packets decoded wrong when word 0 started 0.12 to 0.3 sample after the
       CI: the header words stepped the timing offset late, S=2 bits kept it, and on a run of
       equal coded bits the S=2 frequency update pulled the loop off (8 of 640 packets of
       200 to 255 octets).
     - high
     - Header words step late only at the accumulator's full scale, and the S=2 frequency
       update is e/16 (specification, Carrier loop and Timing tracking).
     - ``+test=s2_long`` (extra bench), ``make -C tests/demapper_quality decoding``
   * - RV-24
     - A STATUS read answered in the two or three clk_core edges between the core reset and
       the register file's reset read bit 1 from the context manager after its reset, OKAY
       with 0x00000000 from a full store, and the response FIFO took the bit while it changed.
     - medium
     - The register file keeps STATUS bit 1 in a flop of its own reset, set and cleared by
       two flags that the core reset clears to neither (specification, Resets).
     - ``+test=status_reset`` (extra bench) on both designs
   * - RV-25
     - crx's unreserved count wrapped below -128 (DEEP-2).
     - medium
     - As DEEP-2.
     - ``+test=reservations`` (extra bench) on both designs
   * - RV-26
     - The own clock checks timed insertion, skew and crossings on the nominal extraction,
       and held no crossing into a clock gate's enable to 0.5 ns.
     - medium
     - The checks read the sign-off SPEF of each corner and hold gate enables to the limit
       in rows of their own. The enables still miss it (README, open items).
     - ``make clock-checks CLOCK_STAGE=final`` and crx_deep's layout checks (run 19)
   * - RV-27
     - With the preamble timer loaded whenever no preamble was seen, instead of when one
       was, the first pass opened a window on any access address, and every bench run
       passed, because each of their packets has a whole preamble.
     - medium
     - No RTL change. The bench case ``preamble`` sends access addresses with no preamble,
       with only the last 64 preamble samples, and 160 samples after a whole preamble, which
       must give no hit, beside ones after the last 128 preamble samples and 24 samples after a
       whole preamble, which must. The case generator holds each silent packet to no hit in
       the first-pass model and to a hit at its CI when the model ignores the timer. On
       the bench of commit 5f6329d the run fails on that fault with a record for the first
       packet without a preamble, and on PREAMBLE_RUN at 7 or a timer that never counts
       down. PREAMBLE_HOLD at 530 instead of 576 still passes, because noise after a
       preamble can prolong the alternation runs by some coded bits, so the case does not
       bound the hold time.
     - ``+test=preamble`` (extra bench) on both designs
