.. ===========================================================================
.. baseline.rst : runs E14 and T11, the folded sources built in full
.. ===========================================================================

=====================
Runs E14 and T11
=====================

1. Build
========

Runs E14 and T11 are the first full build of the sources that hold
release 1.1's function. FAILED_FRAMES, which release 1.1 added as an ECO on
the routed tile of release 1.0, is now part of the RTL, the bench, the
model and the vectors, and the tile is synthesized, placed and routed with
it like any other logic. The engine's sources and scripts are those of
release 1.0. These runs are not a release. They are the starting point of
the area and power recovery.

The sources were folded by applying the ECO's four patches
(``eco/tile_eco/*.patch`` at commit 63e6717) to main with ``patch -p1``.
The result was compared with ``diff -r`` against a copy made as the ECO's
make target makes it (the sources of 63e6717 with the same patches
applied): rtl/, tb/, model/ and tests/ were equal file for file. The bench
was then changed to read its vectors from tests/cases again, and CI's
vector check shows that tests/cases equals a fresh run of the model.

``make signoff`` was run once on commit @@COMMIT@@ in a new clone, with
build/ linked to an empty folder under /var/cache and HOME set to an empty
folder. It ended with @@EXIT@@ after @@MINUTES@@ minutes. The steps and
their times, as the steps printed them, are listed below.

@@STEPS@@

2. Verdicts
===========

@@VERDICTS@@

3. Baseline tables
==================

The tables below are those that ``make signoff`` prints from the final
databases (``make baseline``, scripts/baseline). They are given beside the
same tables of runs E13 and T9 of release 1.0, made by the same target on
the release 1.0 build.

A hold buffer is an instance named ``hold<N>`` and its class follows the
rule of the hold record (runs/hold.rst, section 1.1). A buffer belongs to
the first stage database that holds it: the clock tree (``cts.odb``),
global route (``routed.odb``, which also holds the detailed route), or the
engine's repair on the routed database (``eco.odb``). The margin is the
``-hold_margin`` of the stage's ``repair_timing`` command as its log
prints it. Power is that of the sign-off's ``power`` check, on the
activity of the bench's workload run at the typical corner, split by the
timer's groups. Hold buffers are taken out of their timer group (all of
them are in the combinational group) by summing their rows of the
check's instance table. At the tile, the macros are the four engines
(their own power through their views) and no SRAM of the top. Clock
latency is read at SS and FF in mode func with the sign-off's SDC and the
views' parasitics: to the register that the SDC chooses as the reference
of the port budgets, and over every register and macro clock pin of the
level (at the tile, the engine clock pins). Tree cells are the buffers,
inverters and clock gates of the level whose output carries a clock.

3.1 Engine
----------

@@ENGINE@@

3.2 Tile
--------

@@TILE@@

4. Scan inputs in flat timing
=============================

Flat timing passes 116 of 117 items. The whole design misses setup in mode
func at SS, and the bus plan (doc/bus_plan.rst, section 12) shows four
scan inputs below zero::

    FAIL  func/SS whole design    setup -46.1 ps scan_in[12] -> u_engine3/v2c_in_data_q[34]$_DFF_P_/SI
    FAIL  scan 4 in               worst -18.6 ps (func SS setup)
    FAIL  scan 5 in               worst -2.9 ps (func SS setup)
    FAIL  scan 8 in               worst -7.9 ps (func SS setup)
    FAIL  scan 12 in              worst -46.1 ps (func SS setup)

The path of ``scan_in[12]`` is listed below (ps)::

    445.0  966.7 v input external delay
      1.8  968.5 v scan_in[12] (in)
     34.0 1002.6 v input284/Y (BUFx2_ASAP7_75t_L)          26.4 fF, slew 135.2
    273.0 1275.5 v u_engine3/hold3796/Y (HB4xp67_ASAP7_75t_R)
     44.3 1319.8 v u_engine3/scan_in_buffer_0/Y (BUFx2_ASAP7_75t_L)
     15.9 1335.7 v u_engine3/v2c_in_data_q[34]$_DFF_P_/SI
         1289.5   data required time
          -46.1   slack

The budget of 445 ps counts from ``u_engine0/u_mem.g_queue[3]``'s register
at 521.7 ps, the flat run's reference register. On run T9 the flat
reference arrived at 494.1 ps, so the path starts 27.6 ps later. The
tile's own reference register moved from 490.2 to 507.3 ps (late, SS).
The rest is the engine's HB4xp67 hold cell, which the engine's repair put
on each scan input against its minimum input delay of 0 ps. Its delay
rises with its input slew, and the tile's BUFx2 port buffer drives the
whole wire to it. The tile times the engine's scan pins only through the
engine's Liberty view, so its repair and its sign-off (``slack`` passes,
+26.5 ps) do not see the loss. On run T10 the same input met setup by
68.2 ps.

A trial on run T11's netlist and parasitics (flat timing at func SS only,
not a build) gives the effect of a stronger port buffer on the 16 scan
inputs whose port buffer is a BUFx2:

==================================== ===================== ==================
Port buffers of the scan inputs      ``scan_in[12]`` slew  whole design setup
==================================== ===================== ==================
BUFx2_ASAP7_75t_L (run T11)          135.2 ps              -46.1 ps
BUFx6f_ASAP7_75t_L                   19.6 ps               -8.6 ps
BUFx6f_ASAP7_75t_SL                  11.6 ps               -2.8 ps
==================================== ===================== ==================

A stronger buffer alone does not close the input. The misses stay listed
in signoff/pending (``flat_timing`` and ``bus_plan``) for the recovery
job, whose clock and hold work moves both the reference register and the
engine's scan-input hold cells.

5. Function checks
==================

The function lanes of CI ran on the folded sources before the build, each
in its own folder. Both levels pass the lock, design, bench, coverage and
mutant checks:

====== ============================================ ============================================
Level  Result                                       Survivors
====== ============================================ ============================================
tile   bench 16 of 16, 100% of lines and branches,  23, 91, 101, 103 and 110, as in releases
       mutants 29 of 30 and 16 of 20 control        1.0 and 1.1
engine bench 15 of 15, 100% of lines and branches,  93 and 101, as in release 1.0
       mutants 30 of 30 and 18 of 20 control
====== ============================================ ============================================

The counter proof (verification record, section 8) passes, and fails on
its planted stuck bit.

6. Not run
==========

No release run (``make release``) was made, since these runs are not a
release. The engine's record rows of runs/signoff.csv are still those of
release 1.0, and the tile's are run T11's, written by one sign-off run of
the tile with ``--record`` on the development build of run T11 before the
clean build. The GDS of run T11 was not compared with a second write.
