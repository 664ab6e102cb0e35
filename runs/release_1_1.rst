.. ===========================================================================
.. release_1_1.rst : release 1.1 build, sign-off and checks
.. ===========================================================================

===========
Release 1.1
===========

1. Build
========

Release 1.1 is release 1.0 with the FAILED_FRAMES ECO on its routed tile
(ECO run record). Its engine is run E13 of release 1.0, and its tile is run
T10, made by ``make tile-eco-final`` from run T9's routed database. The
sources that the sign-off judged are those of commit c68866d. Run T10's
route is that of the ECO stage of commit c647633. Later edits of
flow/tile_eco.mk changed only its final stage, and the route's stamp was
carried over by hand to its new key instead of routing again. The clean
rebuild of section 1.1 routed it afresh and gave the same netlist, GDS
and SPEF.

The build started from a copy of the release 1.0 build folder, in which
every stage of release 1.0 reads as current, and ran the ECO's stages and
checks one target at a time on the machine's 15 cores. Their times are
listed below in wall-clock minutes. Other runs shared the machine.

============================================ ======== ================================================
Command                                      Minutes  Result
============================================ ======== ================================================
``make tile-eco-final``                      about 28 source copy and synthesis 1, ECO stage 23
                                                      (route 20), swap, finish and GDS 4
``make -j 3 tile-eco-views``                 4        views of run T10 and engine run E13
``make tile-eco-signoff``                    24       SIGNOFF PASS (31 checks), recorded
``signoff run ... --release``                28       SIGNOFF PASS (32 checks), release bars
``make tile-eco-flat-timing``                9        117 of 117 items pass
``make tile-eco-final-checks``               5        45 passed, 0 failed
``make tile-eco-scan-flush``                 4        SCAN-FLUSH PASS, 20 chains, 41,418 flops
``make tile-eco-reset-sim``                  1        RESET-SIM PASS on the patched RTL
``make tile-eco-views-check``                9        12 passed, 0 failed; views-engines passes
``make tile-eco-bus-plan``                   14       149 of 149 items pass, tables of doc/bus_plan.rst
                                                      rewritten on runs T10 and E13
============================================ ======== ================================================

The sources of main have since held the ECO's function, and main's build
no longer makes the ECO. Release 1.1 is rebuilt by ``make signoff`` on
commit 63e6717, which holds the ECO's patches, configuration and scripts.

1.1 Clean rebuild
-----------------

``make signoff`` was run once on commit d050912 (release 1.1 with its
records) in a new clone, with build/ linked to an empty folder under
/var/cache and HOME set to an empty folder. It rebuilt release 1.0 and the
ECO on it, and ended with exit 0 after 190 minutes 41 seconds
(``time make signoff``). Commits after d050912 change only records. For
about its first 80 minutes, the routing trials of run T10f (ECO run
record, section 3) shared the machine at 6 threads.

The make target runs its steps in four groups, and the steps of a group
one after another; groups that run side by side are named below. Every
step passed. Times are those that the steps printed.

=============================================== ======= ==================================================
Step                                            Seconds Group
=============================================== ======= ==================================================
engine-build                                    3,038   alone
tile-build, tile-current, tile-current-bad      2,790   beside engine-views and engine-signoff (1,009 s)
                                                        and beside tile-eco-build (1,897 s)
tile-views, tile-signoff                        1,604
final-checks to reset-sim (six steps)           779     beside flat-timing to bus-plan (five steps,
                                                        1,405 s)
tile-eco-views, tile-eco-signoff                1,421
tile-eco-final-checks, -scan-flush, -reset-sim  662     beside tile-eco-flat-timing, -views-check and
                                                        -bus-plan (1,183 s)
=============================================== ======= ==================================================

The three sign-off runs gave::

    SIGNOFF PASS engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS tile: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS tile_eco: 31 passed; not applicable: lock, antenna, faults

The rebuild equals the records:

* Release 1.0's views have the sums of the release 1.0 record, the
  GDS sums (dates cleared) included.
* The 1.1 views have the sums of section 4.
* The ECO's ``frozen`` figures are those of run T10 (492 added, 0 removed,
  16 resized, 0 moved, 15,390 nets rerouted), as are its setup
  (+34.7 ps), hold (+8.3 ps) and power (225.36 mW).
* The clone's tracked files were unchanged after the run: both bus plan
  steps wrote doc/bus_plan.rst, and the second wrote it as committed.

2. Verdicts
===========

Run T10's recorded sign-off gives SIGNOFF PASS::

    SIGNOFF PASS tile_eco: 31 passed; not applicable: antenna, faults, record

Its release run (``signoff run signoff/tile_eco.toml --release``, the
ECO's part of ``make release``) passes too, its figures within the
record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile_eco: 32 passed; not applicable: antenna, faults

The engine's sign-off is release 1.0's (run E13, SIGNOFF PASS), which the
ECO's ``levels`` check reads.

3. Figures
==========

The main figures of run T10's sign-off are listed below, beside run T9's.
Power and IR drop rest on the SRAMs' stated figures, so they are
estimates.

=============================== ================ ================
Figure                          T9 (1.0)         T10 (1.1)
=============================== ================ ================
setup slack, SS, both modes     +34.6 ps         +34.7 ps
hold slack, FF, both modes      +8.9 ps          +8.3 ps
power on the workload           225.28 mW        225.36 mW
static drop VDD / VSS           1.62% / 1.85%    1.62% / 1.85%
placed cells of the top         28,262           28,754
flat timing items               117 of 117       117 of 117
clock-path transition, worst    104.6 ps (hclk)  91.2 ps (hclk)
bus plan items                  149 of 149       149 of 149
=============================== ================ ================

4. Views
========

The text views of the 1.1 tile are committed in views/tile_eco and equal
the build's (``rebuilt`` in run T10's recorded sign-off). The engine views
of release 1.0 serve unchanged. The tile's LEF equals release 1.0's line
for line but for its header line, which names the run that wrote it, so
the tile's abstract, pins and obstructions are unchanged. The other views
are built by ``make tile-eco-views`` into build/views_eco and not
committed. Their sums, made as in the release 1.0 record, are listed
below.

================================================================ =============================
SHA-256                                                          File
================================================================ =============================
f147c0cdaeb1358cb50ddb9fea5de907e559ecaec83eedd4680173c985cafc63 engine/ldpc_engine.gds
37d74b5b98109866430a4d7c2c456bd8a5da6c4cf6437881ef3d3c8afda880e9 tile/ldpc_tile.gds
bc4672128981540e46da5cdf0cca9244e9019ebfa8b0296f319eee48f5ff810a tile/ldpc_tile.v
be6c373c5e9e220c7ce8943fd3633ba7dfaf99bcfa99775d1aee006f3cc9c367 tile/ldpc_tile_CORNER.spef
================================================================ =============================

The engine's GDS equals release 1.0's.

5. Open items
=============

* The ECO routes the whole top level again rather than the changed nets
  alone (ECO run record, section 3). The placement, pins and clock tree are
  release 1.0's, and 15,390 of 28,876 nets took other wires. Six attempts
  at a narrower route failed, the last (T10f) in a crash of the router.
* The engine's repair stage demonstration (``make eco-demo``) failed in
  its cleanup on run E13 (repair stage record, section 7). Release 1.1 does
  not use that stage.
