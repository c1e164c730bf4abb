===================
01: flow bring-up
===================

The flow was brought up on a stand-in top with crx's ports, the ten SRAMs and some
registers, while the units were being written.

The first floorplan stopped with ODB-0139, because the routing layers were set before the
floorplan had tracks. ``set_routing_layers`` now runs in the floorplan stage after the
tracks are made. The next run cut every row (ODB-0303, a total of 0 rows), because the
halo was given to ``odb::dbBox_create`` as coordinates where it takes distances. The halo
is now 10 um on every side.

The third run placed the stand-in at 44.0% utilization and met 12.5 ns with ideal clocks
(+0.796 ns). It showed that the turned macros (bank 8 and the context memory, orientation
E) have their met4 rings running east to west, parallel to the met5 straps, so that no
strap crossed them and both were cut off from the grid (PSM-9098). The met5 strap pairs
are now offset from those macros' bottom edge so that they lie on the rings, and
``check_power_grid`` passes on both supplies.
