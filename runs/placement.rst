.. ===========================================================================
.. placement.rst : first placements, outline sizing and the list length
.. ===========================================================================

================================
First placements and list length
================================

1. Engine outline
=================

Run E1 placed the full engine at L = 8 in the first estimate of the
outline, 115.776 x 151.2 um. Synthesis gave 42,619 cells, far above the
plan's 26,000, and the placed design filled the core to 66.5%:

::

    outline       115.776 x 151.200 um, aspect 1.306
    utilization   66.5% (cells 6999 um2, macros 4254 um2, core 16933 um2)
    FAIL: utilization 66.5% is above 50.0%

The main causes are flip-flops. ASAP7 has no enable flop, so every register
that loads once per slot was mapped as a flop and a multiplexer. Clock
gating the check node's slot registers (28 gates) took the check node from
29,679 to 19,936 cells in a Yosys count. The variable node needs one node a
cycle to meet the decision timing, which costs a 4-stage pipeline of about
1,400 flops.

The outline is now sized from the placed cell area, with 13% held for the
clock tree, the hold buffers on the 568 macro inputs and later repair:

::

    core area = (1.13 x placed cell area + 4,254 um2 of macros) / 0.52

Run E2 at L = 8 and run E3 at L = 6 came to 47.9% and 47.4%, which leaves
the routed engine near the specification's 52%.

2. List length
==============

The specification sets L once, after the first synthesis and placement, to
bring the placed tile nearest 120,000 cells. The counts are listed below.

====== ================== ================== ==========================
L      Engine synthesis   Engine placed      Tile estimate (4 + top)
====== ================== ================== ==========================
8      42,619             44,272 (E2)        about 199,700 (estimate)
6      40,168             42,327 (E4)        191,930 (T1)
====== ================== ================== ==========================

The tile count adds the placed top of run T1 (22,622 cells) to four placed
engines. At L = 8 it is an estimate from the same top. Both lengths are far above the plan, and L = 6 is the nearer, so L
is 6. A step then takes 384 cycles and the bench measures 2,667 coded bits
per kcycle. The size gap is listed as an open item: it comes from the
flip-flop count of the check node and the variable node, and cutting
function to close it is not allowed.

3. Placed timing
================

Run E3 missed setup by 48.6 ps. Every failing path started at ``scan_en``,
whose single net the resizer had buffered late. Run E4 adds a scan-enable
tree built along the chains (BUFx4f leaves of 16 flops, BUFx12f branches of
8, 625 buffers) and meets the target of -44 ps:

============================== ============ ============
Path group                     E3           E4
============================== ============ ============
all paths                      -48.6 ps     -3.7 ps
register and macro to register              +117.8 ps
inputs other than ``scan_en``                +57.1 ps
hold at FF, ideal clocks       -11.6 ps     -11.7 ps
============================== ============ ============

The remaining setup misses start at ``scan_en``, which sign-off holds at 0
in mode ``func``. The hold misses are the SRAM data inputs, which are
repaired after the clock tree. SLVT is 0% of the cells, since synthesis maps
to LVT and RVT only and timing repair has not needed SLVT yet.

4. Tile
=======

Run T1 placed the tile on the engine views of run E4. The die follows the
engine outline: two engines and a 7.56 um channel give the core height, and
a square core leaves an 87.05 um spine, so the die is 357.48 um square
against the plan's 316 um. The report of the placed tile reads::

    standard cells               22622
    flops                        6466
    engines                      4
    setup WNS (ps)               56.7
    setup TNS (ps)               0.0
    hold WNS (ps)                37.6
    unconstrained endpoints      0

Placement fences for the pass-through stages and the link stations made the
global placer diverge (GPL-0307) in an earlier attempt, so these flops are
now placed by script before global placement and released before the
resizer. The floorplan check passes its 42 items on the placed tile and
fails on a copy with ``u_engine2`` turned to R0 and ``tx_out[5]`` moved.
Holding ``test_mode`` and ``scan_en`` free in mode ``func`` had failed the
scan output budget by 273 ps, so mode ``func`` holds them at 0 and the scan
paths are timed in mode ``shift``.

5. Not yet run
==============

Clock tree, routing, extraction, sign-off timing, IR drop, DRC and LVS have
not been run at either level.
