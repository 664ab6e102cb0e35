.. ===========================================================================
.. release.rst : release 1.0 build, sign-off and checks
.. ===========================================================================

===========
Release 1.0
===========

1. Build
========

Release 1.0 was built in a clean clone of the repository, with build/
linked to an empty folder under /var/cache, on the machine's 15 cores.
Every stage is keyed on the content of its inputs, so a later command in
the same clone reran only the stages whose inputs had changed. The
release's layouts are engine run E13 and tile run T9. Run E13's final
netlist and flow report equal those of run E12 (runs/closure.rst,
section 7).

The commands are listed below in the order they ran. Times are wall-clock
minutes.

=== ======== ============================================================ ======== ======================================
Step Commit  Command                                                      Minutes  Result
=== ======== ============================================================ ======== ======================================
1   c12dc71  ``make signoff SIGNOFF_FLAGS="--record --release"``           8        stopped for a constraint change
2   e845278  ``make signoff SIGNOFF_FLAGS="--record --release"``           99       both levels built; both sign-off runs
                                                                                    stopped at once (see below)
3   e845278  ``make engine-signoff SIGNOFF_FLAGS=--record``                13       engine fails ``rebuilt``
4   bc7cb74  ``make signoff SIGNOFF_FLAGS=--record``                       64       engine SIGNOFF PASS; tile run T8
                                                                                    fails ``electrical``
5   d018230  ``make tile-final``                                           36       tile run T9
6   237366a  tile checks, views and ``make tile-signoff``                 26       tile SIGNOFF PASS
7   237366a  ``make release``, flat timing, final checks, scan, bus plan   46       every step passes; both release runs
                                                                                    SIGNOFF PASS
=== ======== ============================================================ ======== ======================================

Step 1 was stopped when the first CI run of its commit failed the tile's
``sdc`` check on a clock-pin driver stronger than the specification's
BUFx4 (runs/closure.rst, section 7.3). Step 2 built both levels from an
empty folder, engine in 53 minutes and tile in 44 minutes, and both
sign-off runs stopped before running a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare the figures with the recorded ones, so the
recorded run and the release run are separate. ``make release`` now runs
the release bars after ``make signoff SIGNOFF_FLAGS=--record``.

Step 3 failed only ``rebuilt``, on one engine SDC view::

    fail views/engine/ldpc_engine_shift_typical.sdc: differs from build/views/engine/ldpc_engine_shift_typical.sdc

Runs E12 and E13 have equal netlists, but the timer wrote the derates of
the two SRAM cells in a different order. The hand-off SDC generator now
sorts those lines, and the engine views were rewritten (commit bc7cb74).

Step 4 reused every built stage of step 2. The engine passed its whole
sign-off. Tile run T8 passed 27 checks and failed ``electrical`` on one
pin::

    fail slew/func/SS: 1 pins over; worst u_passthru.stage2_q[483]$_DFF_P_/SI 0.366 ns (at most 0.32)

The scan reordering after the tree had removed the repair buffers of the
old scan links, and left the port buffer of the first spine chain
driving 179 um to the chain's new first flop. The tile's clock-tree stage
now repairs slew and capacitance after the reordering (commit d018230),
which added 11 buffers on 7 nets in run T9. The other steps of step 4 passed
on run T8: flat timing (117 of 117 items), the final checks, the scan
flushes of both levels, the reset simulation, the views check and the bus
plan.

Step 6 took the tile's text views of run T9 into views/tile (commit
237366a) before the tile's recorded run, so that ``rebuilt`` compares
them with the build. Step 7 ran the steps of ``make signoff`` after the
sign-off runs, and ``make release``, on the same clone. Each step of steps
6 and 7 is listed below.

================= ======= ======== ================================================
Step              Result  Time (s) Note
================= ======= ======== ================================================
tile-current      pass    12       every tile stage current on engine run E13
tile-current-bad  pass    11       a changed engine GDS reruns views and merge
tile-views        pass    73
tile-signoff      pass    1,477    SIGNOFF PASS, 29 checks, recorded
flat-timing       pass    598      117 of 117 items
flat-timing-bad   pass    325
views-check       pass    41       12 hand-off SDC sessions against the sign-off
views-engines     pass    2
bus-plan          pass    1,006    149 of 149 items, tables in doc/bus_plan.rst
final-checks      pass    206      clock-tree slew of both levels, floorplan
clock-slew-bad    pass    15
final-checks-bad  pass    8
scan-flush        pass    126      the engine's 4 chains
scan-flush-tile   pass    618      the tile's 20 chains
reset-sim         pass    14
release           pass    2,720    ``--release`` at both levels, SIGNOFF PASS
================= ======= ======== ================================================

2. Verdicts
===========

The recorded runs end as follows::

    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS tile: 29 passed; not applicable: lock, frozen, antenna, faults, record

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. The working checkout's runs compare the limits and pass.
The release runs (``make release``, ``--release``), whose ``record``
check compares the figures with the recorded ones, end as follows::

    SIGNOFF PASS engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS tile: 30 passed; not applicable: lock, frozen, antenna, faults

The release runs took 45 minutes beside flat timing and the bus plan on
the same cores, about twice the time of a run alone.

3. Figures
==========

The main figures of the release are listed below. Slack is at SS for setup
and FF for hold, from the whole sign-off runs with extracted parasitics
and 5% OCV. Power and IR drop rest on the SRAMs' stated figures, and paths
through the SRAMs on their typical-only views, so those are estimates.

=============================== ================ ================
Figure                          Engine run E13   Tile run T9
=============================== ================ ================
setup slack                     +10.0 ps         +34.6 ps
hold slack                      +1.8 ps          +8.9 ps
port-register clock spread      27.3 ps          18.0 ps
worst clock-tree transition     68.2 ps          104.6 ps (hclk)
IR drop, VDD / VSS              0.94% / 0.97%    1.62% / 1.85%
power on the workload           51.2 mW          225.3 mW
cells (flow's final report)     41,709           28,262
hold buffers                    1,868            4,668
standard-cell area              6,676.6 um2      4,184.1 um2
outline                         129.6 x 172.8    350.568 x 357.48
=============================== ================ ================

Flat timing of both levels passes every item: the worst link hop has
+216.5 ps of setup and +12.5 ps of hold, the pass-through bus +132.1 ps
(input) and +216.4 ps (output) of setup at SS and +17.3 ps and +43.1 ps
of hold at FF, and the worst path of the whole design +6.7 ps of setup at
SS, from ``scan_in[5]`` into ``u_engine1``.

4. Views
========

The text views of both levels are committed in views/ and equal the
build's (``rebuilt`` in both recorded runs). The other views are built by
``make views`` and not committed. Their sums (``make views-checksums``) are
listed below. A GDS sum is the SHA-256 of the stream with the twelve date
fields of its BGNLIB record and of every BGNSTR record set to zero, and a
SPEF sum leaves out the file's date line.

================================================================ =============================
SHA-256                                                          File
================================================================ =============================
f147c0cdaeb1358cb50ddb9fea5de907e559ecaec83eedd4680173c985cafc63 engine/ldpc_engine.gds
857539782e76dc8678dc82f21a887a481d43ece79a11bcf5f386f42ac1890748 engine/ldpc_engine.v
d11f642fd232fc2ff65f63f84daf58c494a61c8e9b5e09b9634ea19566349986 engine/ldpc_engine_CORNER.spef
d7024f18e63578e361af0fc024bc474a4114c69b9267df6d6386b2755f0f8b08 tile/ldpc_tile.gds
425d106f7f9fc58032fd0be8e2ee40cdfaa0cc9532c0486676887dafc5792bb7 tile/ldpc_tile.v
a9875f4b62f5eaa591e7af3bbb93ac98900e1bd561d085698a0f478ab25a1b63 tile/ldpc_tile_CORNER.spef
================================================================ =============================

The three corners' SPEF files of a level are equal, because ASAP7 has one
RC rule set.

The GDS sums were compared on a second write of the same layouts. The
flow's GDS merge was run again on the final DEF of runs E13 and T9, with
its output in build/gdssum. The second writes differ from
build/engine/final.gds and build/tile/final.gds in 1,110 and 1,410 bytes,
all of them in date fields, so their plain SHA-256 sums differ. Their
date-cleared sums equal those above, as do the sums of
build/engine/final.gds, build/tile/final.gds and their copies
build/views/engine/ldpc_engine.gds and build/views/tile/ldpc_tile.gds.
``make gds-sum-bad`` requires the sum to refuse a text file, an empty file
and two cut streams, to keep its value when every date of a kit cell GDS
is changed, and to change when one byte of a cell name is changed.

5. Open items
=============

No item is open: ``signoff/pending`` is empty, and every project check
passes on the released layouts. The following were not run or rest on
estimates:

* the SRAMs' timing views exist at the typical corner only, and their
  power is the stated figure, so every path through an SRAM, the power and
  the IR drop are estimates
* the repair stage of the engine had nothing to repair on run E13, so its
  cleanup has not been seen on a routed miss since run E10
* ``hclk`` has a clock-path limit of 120 ps instead of 80 ps for its port
  wire across the west channel (104.6 ps at SS); a buffer in the channel
  would take it under 80 ps, and the channel holds no cells
* the release was built in five commands on one clone rather than in one
  ``make signoff`` (section 1); a single run from an empty folder on
  commit 237366a or later has not been made
