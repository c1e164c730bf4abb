==========================================================================
19: release 5.1, the mended RTL laid out again for crx and crx_deep
==========================================================================

Four faults of release 5.0 changed the RTL or the flow (design review RV-23 to RV-26), so
both designs were laid out again from the same flow, with crx's outline, pins and pin
order and crx_deep's. Each fault has a bench run that fails on release 5.0's RTL and passes
on this one (``make extra-runs`` and ``make deep-extra-runs``):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 5.0's RTL
     - Release 5.1's RTL
   * - ``s2_long``, 27 clean S=2 packets of 200 to 255 octets
     - record word 46 is 7811d613, expected 0011d613 (crx, crx_deep, crx at 10 ns)
     - pass
   * - ``status_reset``, STATUS read with ``reset_n`` 40 to 100 ns after its address phase
     - 3 of 13 reads OKAY 0x00000000 (crx, crx_deep)
     - pass
   * - ``reservations``, five longest S=8 and short S=2 packets behind a full output queue
     - crx: STATUS reads 0 while the rule gives U = 0; crx_deep passes
     - pass on both

The demapper's decoding statistics (``make -C tests/demapper_quality decoding``, noiseless,
640 packets each) went from 5, 1, 1 and 11 packets decoded wrong to none in the four S=2
runs whose word starts lie in the first pass's range.

Layout trials
=============

Stages were judged at global route and with ``signoff run --only
parasitics,slack,electrical,clocks`` and the own clock checks on the sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - Design, trial
     - Change
     - Gcell edges over the reserve
     - Latest clock pin at ss on sign-off SPEF (ns)
   * - crx, release 5.0's settings
     - mended RTL
     - 2 (tightest area 108%, beside the clocking gates)
     -
   * - crx
     - register tree clusters of 20 within 100 um
     - 1 (110%)
     -
   * - crx
     - partial blockage of 20% over 200 um around the clocking gates
     - 2, moved 550 um west onto a gated branch
     -
   * - crx
     - reserve 0.12 on met3 and met4
     - 2
     -
   * - crx, kept
     - reserve 0.10
     - 0
     - 3.417 (clk_acq)
   * - crx_deep, release 5.0's settings
     - mended RTL, reserve 0.10
     - 0
     -
   * - crx_deep
     - inverter pairs skipped ahead of the clocking gates (none found), reserve 0.11
     - 1
     -
   * - crx_deep
     - reserve 0.12
     - 0
     - 3.479 (clk_core)
   * - crx_deep, kept
     - reserve 0.10
     - 0
     - 3.459 (clk_core)

On release 5.0's layouts the same checks on the sign-off SPEF had given 3.573 ns (crx) and
3.636 ns (crx_deep) at ss, over the limit; the nominal extraction had shown 3.317 and
3.455 ns.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - crx (80 MHz)
     - crx_fast (100 MHz)
     - crx_deep
   * - Setup, hold (ns)
     - +1.944, +0.177
     - +0.769, +0.177
     - +1.946, +0.178
   * - Power (mW)
     - 61.87
     - 69.60
     - 89.35
   * - Cells, synthesized and placed
     - 34,641 and 49,026
     - the same
     - 38,143 and 55,857
   * - decode_cycles
     - 4,239
     - 4,241
     - 4,239
   * - Latest clock pin, skew at ss (ns)
     - 3.417, 0.279
     - the same tree
     - 3.459, 0.459
   * - Crossings, registers / gate enables at ss (ns)
     - 0.314 / 1.657
     - the same tree
     - 0.320 / 1.948

Sign-off, own checks and what was not run are in the README (State).

Sign-off
========

``make signoff-80``, ``make signoff-100`` and ``make deep-signoff`` (``--release``), one
after the other on run 19's layouts, with their figures recorded first by ``signoff run
--record --only bench,size,placement,routing,parasitics,slack,exceptions,constrained,power``.
The last lines of each::

    PASS  drc          3 of 3 items passed, 2218 s
    PASS  mutants      2 of 2 items passed, 2857 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1879 s
    PASS  mutants      2 of 2 items passed, 2468 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crx_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2833 s
    PASS  mutants      2 of 2 items passed, 3259 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crx_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run took 50 to 57 minutes beside the own checks. The own checks of the grade of
100 MHz and crx_deep's layout checks read the parasitics and timing of the ``--record
--only`` runs, which time the same layouts with the same extraction, and their gate-level
runs those of crx_fast's sign-off and of ``signoff run signoff/crx_deep.toml --only
parasitics,slack,clocks``, since the record runs give no clock arrivals. Every own check
passed but the crossing checks, which miss on the clock-gate enables alone.
