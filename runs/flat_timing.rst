.. ===========================================================================
.. flat_timing.rst : flat timing of both levels and final layout checks
.. ===========================================================================

=====================================
Flat timing and final layout checks
=====================================

1. Flat timing
==============

1.1 Method
----------

The sign-off times each level on its own, with the engine as a Liberty
view at the top, so no run of it sees a path that crosses an engine pin.
``make flat-timing`` times both levels as one netlist in OpenSTA. Each
session reads the tile's and the engine's final netlists as the sign-off
writes them, links ``ldpc_tile``, reads the tile's SPEF and then the
engine's SPEF once for each of ``u_engine0`` to ``u_engine3`` (``read_spef
-path``), and reads the tile's SDC of its mode with propagated clocks.
The SDC carries the 5% OCV. The SRAM delays get 10%, as in the engine's
own constraints, because their views exist only at the typical corner,
and every path that touches an SRAM is marked as an estimate.

The top's SPEF must be read first. Read after the engines', or not at
all, it leaves the engine's part of every net that crosses an engine pin
out of the delay calculation. With a one-net top SPEF, 200 kohm on the
engine's part of a link net changed nothing in that order, and moved the
hop's slack by 461 ps once the top's SPEF came first. Every driver with a
load must then be fully annotated, and drivers without a load (clock-tree
dummy loads, unread SRAM outputs, unused port bits) are counted apart.

The sessions are listed below. Each runs in its own sta process on two
threads.

======= ======== ========================= ============================
Mode    Corner   Liberty                   Checks
======= ======== ========================= ============================
func    SS       WC NLDM, LVT, RVT, SLVT   setup and hold
func    FF       BC NLDM, LVT, RVT, SLVT   hold
shift   SS       WC NLDM, LVT, RVT, SLVT   setup and hold
shift   FF       BC NLDM, LVT, RVT, SLVT   hold
======= ======== ========================= ============================

The Liberty lists are those of the engine's ORFS settings on the asap7
platform, with the typical-only ``fakeram_256x128`` and ``fakeram7_128x64``
views.

1.2 Items
---------

A link list crosses four register hops of one cycle each. The hops are
timed to the data inputs of the capturing flops, so scan inputs of the
same flops do not count, and each hop must reach all 50 bits (49 data bits
and valid). Link k joins engine k and engine k + 1 mod 4 through
``u_coupling.g_link[k]``. The hops are listed below for the v2c direction
and the c2v direction.

====== ======================================= ======================================
Hop    v2c (engine k to engine k + 1)          c2v (engine k + 1 to engine k)
====== ======================================= ======================================
1      ``u_mem.v2c_out_*`` to ``u_v2c_send``   ``u_mem.c2v_out_*`` to ``u_c2v_send``
2      ``u_v2c_send`` to ``u_v2c_couple``      ``u_c2v_send`` to ``u_c2v_couple``
3      ``u_v2c_couple`` to ``u_v2c_receive``   ``u_c2v_couple`` to ``u_c2v_receive``
4      ``u_v2c_receive`` to ``v2c_in_*_q``     ``u_c2v_receive`` to ``c2v_in_*_q``
====== ======================================= ======================================

The pass-through bus is timed in four segments of 512 bits: ``tx_in`` to
``stage1_q`` against the 400 ps input budget, ``stage1_q`` to ``stage2_q``,
``stage2_q`` to the third stage (named after ``tx_out`` by synthesis) and
the third stage to ``tx_out`` against the 400 ps output budget. Links and
bus are timed in mode func only, since in shift mode every flop takes its
scan input. Every session also reports the worst path of the whole design
and the worst path that starts and ends inside each engine. The engine's
figure is printed beside the engine's own sign-off hold of the same mode
and corner, which also counts its port paths.

One PASS or FAIL line is printed for each item, and the run fails on a
missing input, an unlinked cell, a driver with loads that is not fully
annotated, a session that does not finish, or a result line that is not
understood.

2. Development runs
===================

2.1 Placed tile
---------------

``make flat-timing-dev`` ran the check on the first routed engine (the
sign-off output of run E5) and on the placed tile, whose netlist was
written from its placed database. The tile has no clock tree and no
extracted parasitics, so no top SPEF was read and the run ends in FAIL
(1 passed, 116 failed). The worst slacks of each group are listed below
in ps::

    item                       func SS setup  func SS hold  func FF hold  shift SS hold  shift FF hold
    whole design               -1,792.1       -2,127.9      -795.7        -1,516.1       -516.4
    inside each engine         -1,046.6       -1,118.5      -414.0        -1,076.8       -412.2
    link hop 1                 -993.3         -1,352.9      -371.9
    link hop 2                 -1,225.2       -1,449.3      -516.0
    link hop 3                 -1,220.0       -953.3        -423.5
    link hop 4                 -379.3         -1,224.6      -515.2
    pass-through tx_in         -1,172.5       -852.1        -336.3
    pass-through stage 1-2     -699.3         -938.1        -417.1
    pass-through stage 2-3     -699.3         -937.7        -417.4
    pass-through tx_out        +484.2         -61.1         -75.1

These figures show that the check runs, not how the tile times. The top's
clock net is still one unbuffered net of 3,955 sinks, whose slew at the
engine clock pins is 4.9 to 6.6 ns at SS, so the skew between the branches
of each engine's tree dominates every path, those inside the engines
included. In the engine's own sign-off, hold at FF is -2.8 ps. In shift
mode the engines' worst paths end at SRAM inputs and are estimates. Every
hop and segment reached all of its endpoints (50 bits, 512 bits).

2.2 Tile after its clock tree
-----------------------------

The check was run on two successive clock-tree databases of the tile, with
top parasitics estimated from placement (``make flat-netlist-dev
flat-estimate-dev FLAT_DEV_DB=...``, then ``make flat-timing`` on those
files) and the same engine. Every driver with a load was annotated in both
runs. The figures are estimates, since the top is neither routed nor
extracted, but unlike those of section 2.1 they rest on a built tree. The
worst slacks in ps are listed below::

    item                       first tree               second tree
                               SS setup  SS hold  FF hold  SS setup  SS hold  FF hold
    whole design               -77.0     -9.9     -54.1    -77.2     +1.8     -21.7
    inside each engine         +61.6     +13.4    -1.7     +61.6     +13.4    -1.7
    link hop 1                 +498.8    -9.9     -44.3    +457.7    +1.8     -8.9
    link hop 2                 +210.4    +48.8    -12.5    +201.0    +53.6    +16.9
    link hop 3                 +476.5    +37.9    -6.6     +514.0    +36.1    -9.9
    link hop 4                 +449.2    +82.8    +39.6    +467.0    +70.8    +10.3
    pass-through tx_in         +189.6    -7.6     -54.1    +163.6    +43.6    -1.5
    pass-through stage 1-2     +538.7    +62.2    +19.2    +545.6    +67.8    +24.6
    pass-through stage 2-3     +505.7    +94.2    +47.8    +517.7    +95.3    +53.0
    pass-through tx_out        +129.8    +161.7   +95.9    +144.6    +144.4   +65.2
    items passed               75 of 117                   97 of 117

On the first tree, hold of hop 1 failed on every link. At FF the engine's
output flops were clocked at about 336 ps and the sender stations at about
439 ps, while the data path between them (output flop, inverter, output
buffer, one hold buffer) took 57 ps. On the second tree three hop 1 paths
and one hop 3 path still miss by 1.2 to 9.9 ps at FF. The setup miss in
both runs runs from a scan input on the south edge to the first scan flop
of a northern engine, with 180 to 240 ps of wire into the engine pin. The
in-engine hold at FF is within 1.2 ps of the engine's own
sign-off figure (-2.8 ps, an SRAM input).

3. Final layouts
================

3.1 Flat timing
---------------

``make flat-timing`` ran on the routed tile and the routed engine, with
the netlists and SPEFs written by the sign-off's timing run of the tile
and by the sign-off run of the engine, both read from copies. Every driver
with a load was annotated (3,267 drivers without a load), every hop
reached its 50 bits and every segment its 512 bits, and the run ended
with 115 items passed and 2 failed. The worst slacks of each group are
listed below in ps::

    item                       func SS setup  func SS hold  func FF hold  shift SS hold  shift FF hold
    whole design               -74.8          -6.4          +6.5 (est.)   -0.8           +6.5 (est.)
    inside each engine         +33.5          +28.1         +6.5 (est.)   +33.9          +6.5 (est.)
    link hop 1                 +514.1         +28.8         +16.9
    link hop 2                 +239.2         +54.7         +18.5
    link hop 3                 +491.8         +44.4         +13.1
    link hop 4                 +420.8         +114.5        +34.2
    pass-through tx_in         +136.2         +41.5         +14.1
    pass-through stage 1-2     +593.1         +50.3         +16.0
    pass-through stage 2-3     +556.6         +66.0         +29.6
    pass-through tx_out        +152.1         +132.1        +57.3

Every link list meets its four cycles and the pass-through bus meets both
400 ps budgets at SS and FF. The in-engine hold at FF (+6.5 ps, an SRAM
input, estimate) is 1.1 ps above the engine's own sign-off figure
(+5.4 ps, ports included). The two failing items are the whole design at
SS, on scan paths timed in both modes:

* setup -74.8 ps in func, from ``scan_in[13]`` to the scan input of
  ``u_engine3/v2c_in_data_q[38]``, through 317 ps of the engine's hold
  delay cell and the wire that feeds it
* hold -6.4 ps in func and -0.8 ps in shift, from ``scan_in[17]`` to a
  coupling flop of link 2-3 in the spine

The tile's own timing run gives -2.4 ps setup and -6.9 ps hold at SS. Its
setup figure does not see the engine's internal part of the first path,
which it times through the engine's Liberty view. The port budgets of the
flat run count from ``u_engine1/u_seq.hd_index[6]``, whose clock arrives
within 2 ps of the tile run's reference register.

3.2 Layout checks
-----------------

``make final-checks`` runs the engine's floorplan check and the tile's
floorplan check on the routed databases (``CHECK_STAGE=final`` and the
argument ``final``). At that stage the engine's utilization must lie
within 2 points of the specification's 52%, every signal net of either
level must carry wires, the engine's aspect must lie between 1.25 and
1.35, and the share of SLVT cells must stay at 25% or below at each level.
Clock-pin slew is judged only where an SDC sets a clock-path max
transition. None does, so both checks report it as N/A, and a limit that
appears fails until the check measures it. The results on the routed
databases are listed below, and every item passed (engine all targets,
tile 44 of 44).

======================== ==================================== ==========================================
Item                     Engine                               Tile
======================== ==================================== ==========================================
outline                  133.056 x 172.8 um, 1.299:1          357.48 um square
utilization              51.7%, within 52% +- 2
channels                                                      7.512 um on both sides
SLVT share               428 of 46,825 cells (0.9%)           882 of 31,428 top cells (2.8%)
pass-through                                                  3 stages, bits aligned, bit 0 westmost
station order                                                 every pin pair in order
signal nets routed       all 46,934                           all 32,342
clock-pin slew           N/A, no SDC limit                    N/A, no SDC limit
======================== ==================================== ==========================================

4. Checks of the check
======================

``make flat-timing-bad`` runs mode func at SS twice on broken inputs and
passes only if each run fails for its own reason. The results on the
final inputs of section 3.1 are listed below.

=============================================== =================================================
Broken input                                    Failure seen
=============================================== =================================================
no engine SPEF                                  session FAIL, engine_spef missing
v2c_out_data[3] of the engine SPEF at 2 Mohm    v2c 0-1 hop 1 setup -806.5 ps at bit 3
=============================================== =================================================

The link net's part inside the engine is short and sees about 1 fF
beyond it. At 100 kohm it made bit 3 the worst path of its hop, still at
+567.2 ps, so the test raises it to 2 Mohm. On the development inputs with a placement-estimated top
SPEF (``make flat-estimate-dev``), 100 kohm gave -1,678.5 ps.

``make final-checks-bad`` sees each new layout item fail: the placed
engine taken as final (47.6%, 39,810 nets unrouted), a tile copy with half
its cells made SLVT (51.7%), and an SDC with ``set_max_transition 60
-clock_path``.

5. Not run yet
==============

The typical corner and setup at FF are not timed flat. Clock-pin slew is
not measured by the project's checks, since no SDC limits it. The port
budgets count from the mean clock arrival over every register, the
engines' registers and the SRAM clock pins included, while the tile's own
sign-off counts the top's registers only. On the final layouts both
references arrive within 2 ps of each other, so no budget moved by it.
