============================================================
06: re-route after the first-pass reset-gate change (failed)
============================================================

After RTL freeze, the bench from a random start state failed (``workload`` with
``+verilator+seed+1 +verilator+rand+reset+2``: record word 2 was 00a00040 against
00d00040, and seeds 1 and 4 failed ten more runs). A reset already low at power-up has no
falling edge in simulation, and the first-pass units' clock gates were shut during reset,
so their reset registers kept their power-up values. Commit 340d25f opens those gates while
reset is asserted, one OR gate per channel; every run then passed from zeros, ones and
random starts at seeds 1 to 6.

The six extra gates moved the placement, and global routing of the new netlist stopped on
its own check:

.. code-block:: text

   global route: 10 gcell edge(s) over the reserve, 0 beyond one track or on a narrow edge
   Error: global_route.tcl, global route overflow

Every edge was one track over the reserve, inside the dense logic west of the band's
centre (around x 1035 to 1160 um and 1650 to 1725 um, y 835 to 1460 um), mostly on met2
with the host's configuration buses among the nets; the layer use was 13.4% in all. The
stage lets up to four such edges pass. A run with the met2 reserve lowered to that of met3
and met4, since no cell pin lies on met2, left five edges, and a routability-driven global
placement left ten; neither was kept.

The routed layout of run 05, on the RTL of commit de5c597, stays the best routed database.
It differs from the frozen RTL only by the six gates of 340d25f, which change nothing in
silicon, where the asynchronous clear acts on the level. Next: spread the dense cluster
(the configuration registers' fan-out to the six first-pass units is the likeliest cause)
and route the frozen RTL again.
