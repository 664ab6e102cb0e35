.. ===========================================================================
.. baseline.rst : runs E14 and T11, the folded sources built in full
.. ===========================================================================

================
Runs E14 and T11
================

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

``make signoff`` was run once on commit 4e2fb51 in a new clone, with
build/ linked to an empty folder under /var/cache and HOME set to an empty
folder. Later commits change only records. It ended with exit 2 after
141.5 minutes (8,491 s). The steps and their times, as the steps printed
them, are listed below.

=============================================== ======= ======== ==================================================
Step                                            Seconds Result   Group
=============================================== ======= ======== ==================================================
engine-build                                    2,998   pass     alone
tile-build, tile-current, tile-current-bad      2,529   pass     beside engine-views, engine-signoff,
                                                                 engine-baseline and baseline-bad (1,063 s)
tile-views, tile-signoff                        1,441   pass
final-checks to tile-baseline (eight steps)     898     pass     beside flat-timing to bus-plan (five steps,
                                                                 1,522 s)
flat-timing                                     502     fail     116 of 117 items (section 4)
bus-plan                                        708     fail     145 of 149 items (section 4)
=============================================== ======= ======== ==================================================

The two failing steps are the project's own checks, and they are listed in
signoff/pending. Every other step passed, each ``-bad`` step failed its
check on its broken input as it must, and the clone's tracked files were
unchanged after the run but for the generated tables of doc/bus_plan.rst,
which are committed as the run wrote them.

E14's final netlist is the same file as run E13's (SHA-256
857539782e76dc8678dc82f21a887a481d43ece79a11bcf5f386f42ac1890748, as in
the release 1.0 record), as expected with the engine's sources and scripts
unchanged. Run T11's final netlist equals that of the development build
of run T11 made before the clean build (SHA-256
3947d340fb57864391fa4371753ad1a528eec42acd7b8059796c1526cc1ae48b), from
which its text views and its sign-off record rows were committed.

2. Verdicts
===========

Both sign-off runs pass::

    SIGNOFF PASS engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS tile: 30 passed; not applicable: lock, frozen, antenna, faults

The tile's ``record`` check compared run T11 with runs/signoff.csv and
passed, and its ``levels`` check read run E14's report. ``lock`` reads
not applicable in the clone, and CI runs it on every landing.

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

Run E14 gives the tables below. Those of run E13 are the same but for
the power of the registers, 8.82 mW on run E13 against 8.81 mW, since the
workload activity now includes the bench's FAILED_FRAMES reads.

::

    Hold buffers of the engine by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      10 ps                   369      233        0       57    1,099    1,758    1,758
    global route    10 ps                     9       10        0        0       91      110      110
    routed repair   not run, no miss          0        0        0        0        0        0        0
    final database                          378      243        0       57    1,190    1,868
    (logged: what the stage's log says its repair inserted; buffers that a later stage removed are not in the final database)

    Power of the engine on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               6.25    12.2%
    registers                   8.81    17.2%
    combinational logic         5.03     9.8%
    hold buffers                0.08     0.1%
    macros                     31.07    60.6%
    total                      51.24

    Clock latency of the engine from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               259.0/310.9     155.2/179.5
    clk     over all sinks                   228.2/358.1     141.4/209.6
    Clock tree cells of this level: 802 buffers, 337 inverters, 33 clock gates

    Slack, size and wire length of the engine
    func   setup at SS +10.0 ps, hold +1.8 ps (worst of SS and FF)
    shift  setup at SS +1910.8 ps, hold +1.8 ps (worst of SS and FF)
    cells 41,709, cell area 6,676.6 um2, wire length 261,664 um
    threshold LVT 15,144, RVT 25,978, SLVT 515 of 41,637 standard cells (SLVT 1.2%)

3.2 Tile
--------

Run T11 gives the tables below, and run T9 of release 1.0 those that follow
them.

::

    Hold buffers of the tile by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      14 ps                 1,748      530    1,420        0      337    4,035    1,975
    global route    14 ps                   217      103      168        0        5      493      493
    final database                        1,965      633    1,588        0      342    4,528
    (logged: what the stage's log says its repair inserted; buffers that a later stage removed are not in the final database)

    Power of the tile on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               4.50     2.0%
    registers                   8.13     3.6%
    combinational logic         6.37     2.8%
    hold buffers                1.47     0.7%
    macros                    204.95    90.9%
    total                     225.42

    Clock latency of the tile from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               437.2/507.3     266.2/307.2
    clk     over all sinks                   204.1/551.3     133.7/335.6
    hclk    reference register               168.3/199.5      99.9/116.6
    hclk    over all sinks                   166.9/209.4      98.1/128.4
    Clock tree cells of this level: 502 buffers, 242 inverters, 13 clock gates

    Slack, size and wire length of the tile
    func   setup at SS +26.5 ps, hold +4.5 ps (worst of SS and FF)
    shift  setup at SS +3230.6 ps, hold +4.5 ps (worst of SS and FF)
    cells 28,641, cell area 4,243.9 um2, wire length 419,940 um
    threshold LVT 11,465, RVT 16,039, SLVT 941 of 28,445 standard cells (SLVT 3.3%)

Run T9:

::

    Hold buffers of the tile by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      14 ps                 1,679      536    1,507        0      345    4,067    4,067
    global route    14 ps                   205       86      306        0        4      601      601
    final database                        1,884      622    1,813        0      349    4,668
    (logged: what the stage's log says its repair inserted; buffers that a later stage removed are not in the final database)

    Power of the tile on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               4.36     1.9%
    registers                   8.13     3.6%
    combinational logic         6.22     2.8%
    hold buffers                1.58     0.7%
    macros                    204.97    91.0%
    total                     225.28

    Clock latency of the tile from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               421.6/490.2     254.7/297.1
    clk     over all sinks                   180.8/516.4     115.7/312.6
    hclk    reference register               168.0/199.1     103.3/120.6
    hclk    over all sinks                   166.6/201.4     101.3/125.0
    Clock tree cells of this level: 525 buffers, 235 inverters, 13 clock gates

    Slack, size and wire length of the tile
    func   setup at SS +34.6 ps, hold +8.9 ps (worst of SS and FF)
    shift  setup at SS +3318.9 ps, hold +8.9 ps (worst of SS and FF)
    cells 28,262, cell area 4,184.1 um2, wire length 421,066 um
    threshold LVT 11,266, RVT 15,925, SLVT 875 of 28,066 standard cells (SLVT 3.1%)

Against run T9, run T11 carries 140 fewer hold buffers (4,528 against
4,668): 225 fewer on the pass-through bus and 81 more on scan links, 11
more on links and 7 fewer elsewhere. Its clock tree arrives later at the
spine's registers (reference register 507.3 against 490.2 ps, late, SS),
setup falls from +34.6 to +26.5 ps and hold from +8.9 to +4.5 ps. The top
holds 379 more cells, among them the 97 registers of FAILED_FRAMES. The
clock-tree stage's log reports 1,975 hold buffers inserted on run T11
while its database holds 4,035, where on run T9 both read 4,067. The
tables count the databases.

The power of the engines within the tile is that of their views, so the
macros of run T11 read 204.95 mW in the clean build against 204.97 mW in
the development build, whose engine report predated the folded bench.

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

On run T10 the same path met setup by 68.2 ps. The two runs compare as
follows (ps, from the flat run of T11 and the bus plan's run of T10):

=================================== ========= ========= =======
Part of the path                    T10       T11       change
=================================== ========= ========= =======
reference register, late arrival    494.7     521.7     +27.0
port and port buffer                37.1      35.8      -1.3
engine hold cell HB4xp67            167.4     273.0     +105.6
rest of the data path               58.3      60.2      +1.9
capture clock at the flop           429.6     448.4     +18.8
slack                               +68.2     -46.1     -114.3
=================================== ========= ========= =======

The loss is mostly in the engine's HB4xp67 hold cell, which the engine's
repair put on each scan input against its minimum input delay of 0 ps.
Its delay rises steeply with its input slew, and on run T11 the tile's
port buffer, placed at the port, drives the whole wire to the engine's
pin (26.4 fF, 135 ps of slew). The tile times the engine's scan pins only
through the engine's Liberty view, so its repair and its sign-off
(``slack`` passes, +26.5 ps) do not see the loss. The budget also counts
from a later register: the flat run's reference register is
``u_engine0/u_mem.g_queue[3]``'s at 521.7 ps, and the tile's own reference
register moved from 490.2 to 507.3 ps (late, SS) from run T9 to run T11.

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
