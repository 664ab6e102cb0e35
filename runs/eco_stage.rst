.. ===========================================================================
.. eco_stage.rst : repair stage on the routed engine, cause and fix
.. ===========================================================================

=====================================
Repair stage on the routed engine
=====================================

1. Stage
========

The repair stage (``make engine-eco``, script ``flow/engine/eco.tcl``)
takes the routed engine, times it with extracted parasitics at both flow
corners and passes the routed file through unchanged when no setup or hold
check misses. Otherwise it repairs the misses on the routed database and
routes only the nets that the repair changed. The repair path runs these
steps:

* read the routed database and the SDC, with propagated clocks
* read one SPEF for each corner (``read_spef -corner``), either sign-off's
  files from ``ECO_SPEF_DIR`` or one extracted in a side session
* remove fill, ``global_route -start_incremental``
* ``repair_timing -setup`` (sizing and threshold swaps) and
  ``repair_timing -hold``
* ``detailed_placement`` with every unchanged cell LOCKED
* ``odb::dbWire_destroy`` on each net whose pins changed or whose cells
  moved or changed footprint, then ``global_route -end_incremental``
* pin access in a side session, then ``detailed_route`` in another side
  session with every unchanged routed net held as fixed metal, and copied
  as obstructions near the changed nets (section 8)
* fill, ``global_connect``
* check the rerouted nets with the router's checker and every net
  ordinary, and route the nets that each marker names again (section 5)
* write the database and the SDC
* extract the result in a side session and report its slack

No session that writes a database has run ``extract_parasitics``.

2. Cause of the damaged database
================================

Extraction rewrites the wires of the session's database. On the routed
database of run E7, read in a bare OpenROAD session, the DEF written before
``extract_parasitics`` holds 72,361 RECT patches in its NETS section and
the one written after it holds none. Vias are unchanged (462,277), but every
path is reordered, for example net ``_00000_`` loses its M3 patch::

    before   NEW M3 ( 32589 10956 ) RECT ( -9 17 9 20 )  ;
    after    + ROUTED M1 ( 27729 10917 ) VIA12 ( 27945 * ) VIA23 ( * 11025 ) ...

The old stage extracted in its own session and then wrote the database,
which is why the written file failed sign-off's routing rules (15,377 M2
minimum-area markers, 2,612 M3 corner-spacing markers and 11 missing wire
ends, as recorded for run E7 in the engine sign-off record, section 3).
``read_spef`` only annotates the timer. The repaired database below was
written after two ``read_spef`` calls, and its untouched nets are
unchanged (section 4).

3. Cause of the reroute from scratch
====================================

The router takes up every net that has guides, and the routed database
keeps the guides of all 47,166 signal nets (437,290 guides). Run on the
repaired engine with all guides in place, track assignment laid segments
over the whole design before the first pass::

    [INFO DRT-0184] Done with 200171 vertical wires in 5 frboxes and 143764 horizontal wires in 7 frboxes.
        Completing 20% with 0 violations.
        elapsed time = 00:02:50, memory = 14395.48 (MB).

That run was stopped there. The first attempt of the stage, which also
worked on the extracted and reordered wires, went on to 1,248,243
violations at the end of the first pass and crashed (``checkConnectivity
break``). Clearing the guides of the unchanged nets shrank track assignment
to 173 and 127 wires, but the first pass still covered the whole die with
every routed net open to it and passed 11.8 GB before it was a fifth done.

Three more traps were found on the way:

* With the unchanged nets held as special nets, the router's own pin
  access skipped their pins and then crashed writing the access points
  back (signal 11 in ``odb::dbITerm::setAccessPoint``).
* With ``-no_pin_access`` and the access points of the routed file, the
  new hold buffers had none, and the router stopped on an assertion in
  ``drt::frPinAccess``.
* A ``pin_access`` in the routing session keeps the router's copy of the
  design with every net ordinary, and ``detailed_route`` then worked on all
  of them again (11.9 GB in the first pass, stopped).

``repair_timing -hold`` itself removes the wires of the nets that it
buffers. In the demonstration, 37 of the 74 changed nets were routed at the
start and none of them still had a wire when the stage came to destroy
them, so the stage's own ``dbWire_destroy`` only matters for moved or
resized cells. The router settings of the flow (``dbProcessNode``, seed,
via-in-pin layers, ``DETAILED_ROUTE_END_ITERATION``) are unset for this
platform and played no part. DRT-1231 did not occur.

4. Fix
======

The stage keeps the routed wires out of the router's reach:

* Extraction runs only in side sessions (``flow/scripts/eco_extract.tcl``)
  whose database is never written.
* After the incremental global route, only the changed nets keep their
  guides.
* Pin access runs in a side session on the written database
  (``flow/scripts/eco_route.tcl``).
* In the routing session, every other routed net is made special, carries
  a copy of its wire as special wires (``flow/scripts/eco_hold_wires.tcl``)
  and has its ordinary wire detached. The router sees that metal as fixed
  and never takes the net up. Afterwards the copies are deleted and the
  original wires are attached again, patches included.
* The stage stops if the router leaves a marker or a net unrouted.

This keeps the untouched routing exact and the run small, but the router
does not judge corner spacing against the held metal, which the cleanup of
section 5 makes up for.

With this, the router run of run eco_p2 took 1 minute 24 seconds at
4 threads and peaked at 3.8 GB, after 5 minutes of pin access. In the DEF
of the result, 47,130 of the 47,168 nets are identical to the routed file,
37 driver nets and 37 new buffer nets are routed anew, and the planted
buffer's output net is gone. The result holds 72,376 patches.

5. Corner-spacing markers at held metal
=======================================

Run eco_p2 (the demonstration of section 6 before the cleanup existed)
routed with 0 router violations and failed sign-off's ``routing`` check on
four corner-spacing markers (one on M2, three on M3) and its ``drc`` check
on two M3.S.6 markers at two of the same places::

    FAIL  routing      5 of 7 items passed, 560 s
        fail rules/Corner_Spacing/M2: 1 ... feed_data[120] and feed_data[121] at 129.984 73.341 um
        fail rules/Corner_Spacing/M3: 3 ... _08036_ and net9429 at 128.691 96.317 um,
             net9445 and scan_enable_0_202_net at 45.459 135.053 um,
             v2c_in_data[22] and v2c_in_data[24] at 131.319 135.637 um
    FAIL  drc          3 of 4 items passed, 908 s
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router's own checker (``drt::check_drc``), run on the same result with
every net ordinary, marks exactly these four places and no other marker
that names a rerouted net. In each place the corner of the new wire is a
RECT patch that the router put at one of its vias, and it lies 18 to
18.2 nm from a corner of held metal, under the 20 nm rule. The router's
count over the special wires of the held nets did not include them. The
four places are listed in the following table (DEF of run eco_p2), with
the size of each marker box as the offset.

=============== ===== =========================== ======================== ===========
Rerouted net    Layer Held net and shape          Patch of new wire        Offset (nm)
=============== ===== =========================== ======================== ===========
feed_data[121]  M2    feed_data[120], VIA23       VIA12 at 130.005 73.323  3 x 18
net9429         M3    _08036_, VIA34              VIA23 at 128.709 96.345  18 x 0
net9445         M3    scan_enable_0_202_net, wire VIA23 at 45.441 135.081  18 x 0
v2c_in_data[22] M3    v2c_in_data[24], VIA23      VIA34 at 131.337 135.660 18 x 3
=============== ===== =========================== ======================== ===========

The stage now checks and repairs its route in side sessions after the
route (``flow/scripts/eco_cleanup.tcl``):

* Check. ``drt::check_drc`` runs over one box for each rerouted net, half
  a micron around its wire (one box for each shape on a net whose box
  exceeds 100 um2), with boxes merged up to 400 um2. A marker counts
  against the stage when it names a rerouted net. Markers between
  unchanged nets are counted apart. They are the routed database's own
  (14 on run eco_p2, none of them marked by sign-off).
* Repair. Every net that a marker names is released, except a clock net
  that the stage has not routed. A released net that was held gets guides
  over the gcells around its own wire, one gcell wider on each side, so
  that it keeps close to its old path. All other routed nets, including the
  rerouted nets away from the markers, are held as in the route, and
  ``detailed_route`` runs again.
* The next check covers only the nets of that repair, because the metal of
  every other net is unchanged since it was checked.
* After at most three rounds (``ECO_CLEANUP_ROUNDS``) the stage stops with
  FLW-1343 if any marker is left.

A wider release was tried first, on run eco_p2's router output. Releasing
every net with metal within 1 um of a marker took 189 nets, and their
reroute ran 9 minutes 51 seconds at 2 threads with a 7.1 GB peak. The
check after it found 27 markers on the rerouted nets, against held metal
as before, and its six merged boxes (8,032 um2) took 24 GB. This is why the
release is kept to the named nets by default (``ECO_CLEANUP_RADIUS`` of 0)
and the check boxes are capped.

6. Demonstration on run E7
==========================

``make eco-demo`` copied the routed engine of run E7 and its sign-off SPEF
files to ``build/eco_p2/demo`` and ran the stage with a planted edit
(``flow/scripts/eco_plant_hold.tcl``). The edit removed hold buffer
``hold4125`` (HB4xp67) from the scan link between
``u_cnu.out_lists[285]`` QN and ``u_cnu.merge4_wait[6][11]`` SI, which also
fed ``_54785_/A``. The copy then went through the flow's final stage and
GDS, and ``signoff run build/eco_p2/engine_eco.toml --only routing,drc``,
whose configuration is ``signoff/engine.toml`` with ``[files]`` pointing at
the copy. Run eco_p2 was made at 4 threads without the cleanup (sign-off
output ``build/signoff/eco_p2``). Run eco_p2b is the same target at
2 threads with the cleanup (sign-off output ``build/signoff/eco_p2b``).

The stage's slack for run eco_p2b is given below for each step. Before and
after repair the nets are timed with sign-off's SPEF (new nets without
wire load), and after routing and cleanup with the flow's own extraction
of the result. Run eco_p2 read the same figures.

=================== ========= ========= ========= ========= ==========
Step                SS setup  SS hold   FF setup  FF hold   FF hold TNS
=================== ========= ========= ========= ========= ==========
routed (run E7)     +28.2     +28.1     +160.8    +5.1      0
planted             +28.2     -27.4     +160.8    -31.9     -46.9
repaired            +28.2     +28.1     +160.8    +10.1     0
routed and cleaned  +28.2     +27.9     +160.8    +10.1     0
=================== ========= ========= ========= ========= ==========

Slack is in ps. The planted link read -31.9 ps at FF::

    u_cnu.out_lists[285]$_DFF_P_/QN -> u_cnu.merge4_wait[6][11]$_DFF_P_/SI
    -31.9   slack (VIOLATED)

Hold repair found 38 endpoints under its margin and inserted 37 hold
buffers, so 74 nets were routed. The steps of run eco_p2b after the
repair are listed in the following table.

======================== ============ ============ =====================
Step                     Elapsed      Peak memory  Result
======================== ============ ============ =====================
pin access               10 min 9 s   2.3 GB       access points
route, 74 nets           2 min 54 s   3.3 GB       5, then 0 violations
check, 74 nets           not logged   not logged   4 markers, 341 um2
repair, 8 nets           1 min 1 s    3.2 GB       8, then 0 violations
check, 8 nets            not logged   not logged   0 markers, 72 um2
======================== ============ ============ =====================

The repair round released the four rerouted nets and the four held nets
that the markers name (157 guides made for the held ones). In run
eco_p2's router output, checked the same way during development, the
first check took 47 s and the second 16 s at 1.1 GB.

The results of both runs are compared in the following table.

================================== ============== ==============
Item                               Run eco_p2     Run eco_p2b
================================== ============== ==============
router violations, own count       0              0
stage check, markers on new wires  not run        4, then 0
sign-off routing                   FAIL (4)       PASS
sign-off drc                       FAIL (2)       PASS
================================== ============== ==============

Sign-off's run on the copy of run eco_p2b (``build/signoff/eco_p2b``,
at 2 threads) passed both checks::

    PASS  routing      6 of 6 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1278 s
        note: the deck ran on 51 of the die's 252 windows; --seed draws others

The same pair of checks also passed on a development copy, made by running
the cleanup and the final stage on run eco_p2's router output
(``build/signoff/eco_p2b_dev``, routing in 524 s, drc in 1304 s).

The flow's final report on the copy of run eco_p2b reads the same slack as
the last row of the first table, with 46,933 cells, 0.9% SLVT and 51.7%
utilization, as in run eco_p2. The stage of run eco_p2b took about
19 minutes at 2 threads.

The stage's own stop was seen to fail on a bad input. ``make eco-demo-bad``
runs the cleanup on the demonstration's router output
(``5_eco_routed.odb``, before the cleanup) with no repair round allowed,
and requires the stop FLW-1343 and no written result::

    [ERROR FLW-1343] 4 markers left on routed nets after 0 cleanup rounds, see .../bad/markers_0.txt
    [INFO FLW-1337] marker Corner Spacing on M2 at 129.9830 73.3320 um: net:feed_data[121] net:feed_data[120]
    eco-demo-bad: the repair stage stopped on its router output, as it must

The check found the same four markers there as in run eco_p2, in 35 s.

7. Demonstration on run E13
===========================

``make eco-demo`` now starts from what ``make signoff`` leaves in a clean
checkout: the routed engine of run E13 (``build/engine/routed.odb``) and
sign-off's parasitics of the same run (``SS.spef`` and ``FF.spef`` in
``build/signoff/engine/parasitics``). The copy is built in
``build/eco_e13/demo``, and sign-off writes to ``build/signoff/eco_e13``.
Hold buffers are numbered afresh in every run, and ``hold4125`` of run E13
lies on a functional path (``u_vnu.edge1_list[7]`` QN to ``_33080_/A``),
so the target names the buffer of its source run in ``ECO_DEMO_PLANT``.
On run E13 this is ``hold3280`` (HB4xp67), the only cell between
``u_cnu.backward_node[5].u_ecn.candidate_value[3]`` QN and
``u_cnu.out_parity`` SI. Run eco_e13 was made with ``make eco-demo
ECO_DEMO_CORES=2``.

The stage planted and repaired the miss as intended::

    [INFO FLW-1312] planted: hold3280 removed between _05643_ and u_cnu.out_parity$_DFF_P_/SI
    u_cnu.backward_node[5].u_ecn.candidate_value[3]$_DFF_P_/QN -> u_cnu.out_parity$_DFF_P_/SI
    -33.9   slack (VIOLATED)
    [INFO RSZ-0046] Found 79 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    [INFO FLW-1302] 155 nets changed, 79 of them routed at the start, 0 old wires removed

The stage's slack for run eco_e13 is given below for each step, timed as
in section 6. The stage stopped before it could time the routed and
cleaned result.

=================== ========= ========= ========= ========= ==========
Step                SS setup  SS hold   FF setup  FF hold   FF hold TNS
=================== ========= ========= ========= ========= ==========
routed (run E13)    +12.8     +24.0     +131.8    +1.8      0
planted             +12.8     -30.6     +131.8    -33.9     -33.9
repaired            +12.8     +25.3     +131.8    +10.0     0
=================== ========= ========= ========= ========= ==========

Slack is in ps. Run E13 reads +1.8 ps of hold at FF, so 78 endpoints
besides the planted one were under the 10 ps margin, against 37 on run
E7. The steps after the repair are listed in the following table. A
round's time is that of its router, and each round's check took about
40 s more. The times of the checks are taken from the files they wrote.

======================== ========== =========== ========== =====================
Step                     Elapsed    Peak memory Router     Markers
======================== ========== =========== ========== =====================
pin access               7 min 21 s 2.2 GB
route, 155 nets          8 min 50 s 7.1 GB      40, then 0
check, 155 nets          2 min 44 s not logged             14, 2,053 um2 checked
round 1, 10 nets, 0 um   3 min 1 s  4.3 GB      4, then 0  8
round 2, 33 nets, 0.3 um 2 min 43 s 3.9 GB      28, then 0 9
round 3, 89 nets, 0.6 um 3 min 3 s  4.3 GB      56, then 0 12
======================== ========== =========== ========== =====================

Each round is listed with the nets it released and its release radius.
The router column gives the violations of the router's first and last
pass, and the markers column those that the stage's check found on the
routed nets. The stage then stopped::

    [INFO FLW-1345] cleanup round 3 leaves 12 markers
    [ERROR FLW-1343] 8 markers left on routed nets after 3 cleanup rounds, fewest after round 1, see .../5_eco_cleanup/markers_1.txt

``make eco-demo`` failed after 33 minutes 9 seconds at 2 threads. Its
largest process peaked at 7.2 GB, in the first route. The stage wrote no
result, so the final stage, GDS and sign-off's routing and drc checks did
not run on the copy.

7.1 Cause
---------

Every marker that a round left in place pairs a net that the stage routed
with a neighbour that the cleanup keeps held. The cleanup never releases a
clock net that the stage has not routed, and it releases a held signal net
longer than 15 um only when a marker names no shorter net. A net that the
stage routed counts as short whatever its length, so only it is routed
again. The router sees
the held metal as special wires and does not judge corner spacing against
it, so it puts the same corner back. The markers left after round 1 are
listed in the following table, with the wire span of the held neighbour in
the router output.

=========== ===== ========================================================== =========
Routed net  Layer Held neighbour                                             Span (um)
=========== ===== ========================================================== =========
``_01218_`` M3    ``_08831_``                                                33.0
``_01204_`` M3    ``clknet_leaf_77_clk_regs`` (three markers)                clock
``_06455_`` M2    ``clknet_2_3__leaf_u_cnu.backward_node[3].u_ecn.hold_clk`` clock
``net4975`` M3    ``_15421_``                                                16.2
``net2537`` M3    ``_04731_``                                                20.8
``net4956`` M2    ``net2463``                                                29.1
=========== ===== ========================================================== =========

The markers whose held neighbour was short (``net4885``, 7.3 um) and the
own-net markers of ``_08020_`` were cleared in round 1, as on run E7.
Rounds 2 and 3 released every short net near the markers and left new
markers among them, and the markers at ``net4956`` and ``_06455_`` stayed
through all three rounds.

The failure lies in the release rules of the cleanup
(``flow/scripts/eco_cleanup.tcl``) and in the held metal that the router
does not judge (``flow/scripts/eco_hold_wires.tcl``), not in the
demonstration's inputs. Both are release 1.0 scripts and were left as they
are. Only one of the 79 repaired endpoints is the planted one, so a real
miss on run E13 would bring much the same repair. A fix would release the
held neighbour of a marker that comes back unchanged, clock nets included,
or hold that metal in a form whose corners the router judges.

7.2 Bad input
-------------

``make eco-demo-bad`` passed on the router output of run eco_e13 in
2 minutes 34 seconds. Without a round, the check found the 14 markers of
the stage's first check and the stage stopped::

    [ERROR FLW-1343] 14 markers left on routed nets after 0 cleanup rounds, fewest after round 0, see .../bad/markers_0.txt
    [INFO FLW-1337] marker Corner Spacing on M2 at 115.0480 92.8080 um: net:net2463 net:net4956
    eco-demo-bad: the repair stage stopped on its router output, as it must

8. Fix on run E14
=================

Run E14's routed engine is byte-identical to the file that run eco_e13
started from (SHA-256 ``c0d01bd2...``). Its sign-off SPEF files differ
from run E13's, but the stage read the same slack from them up to the
repair. Run eco_e14a is the demonstration on run E14 with the stage's
scripts as they were for run eco_e13. Run eco_e14 is the same
demonstration with the fix of section 8.2.

8.1 Cause
---------

The router does not judge corner spacing between its new wires and
special wires. The router's checker was run on run eco_e13's router output
over a box 1 um wider than each corner-spacing marker of the stage's first
check, once with every net ordinary and once in a session with the
unchanged nets held as in the route. It found all nine markers the first
way and none of them the second way. In each of them a via pad or a patch
of a new wire lies on the track beside a via pad of held metal, 18 nm away
across the track and 0 to 3 nm along it, so the corners are 18.0 to
18.3 nm apart against the 20 nm rule of M2 and M3.

The eight markers left after round 1 of run eco_e13 are listed in the
following table, from the DEF of its router output. The offset is the
marker box.

=========== ===== ====================== ========================================================== ============ ===========
Routed net  Layer New shape              Held net                                                   Held shape   Offset (nm)
=========== ===== ====================== ========================================================== ============ ===========
``_01218_`` M3    patch at a VIA34       ``_08831_``                                                VIA23 pad    18 x 3
``_01204_`` M3    patch at a VIA34 (3)   ``clknet_leaf_77_clk_regs``                                VIA23 pad    18 x 3
``_06455_`` M2    patch at a VIA12       ``clknet_2_3__leaf_u_cnu.backward_node[3].u_ecn.hold_clk`` VIA23 pad    3 x 18
``net4975`` M3    patch at a VIA23       ``_15421_``                                                VIA34 pad    18 x 0
``net2537`` M3    VIA34 pad              ``_04731_``                                                VIA23 pad    18 x 2
``net4956`` M2    patch at a VIA12       ``net2463``                                                VIA23 pad    3 x 18
=========== ===== ====================== ========================================================== ============ ===========

The patch of ``_01204_`` carries three markers (corner spacing, minimum
width and end-of-line keep-out). No marker involves the pin of a cell.

A cleanup round routes the named nets again beside the same held metal, so
it puts the same shapes back. The eight markers of round 1 lie at exactly
the coordinates of round 0. Rounds 2 and 3 released the short nets within
0.3 and 0.6 um as well, and their new wires met other held metal in the
same way (3 and 10 new corner-spacing markers). Each marker of the three
rounds pairs a net routed in that round with a net held in it. The release
rules of section 7.1 only decided which net moved, and the router's blind
spot made every marker.

A second gap was found on the way. The wire path iterator that builds the
special copies skips the router's RECT patches, so the 68,524 patches of
the held nets were missing from the router's view. None of the markers
above involves one.

8.2 Fix
-------

``flow/scripts/eco_hold_wires.tcl`` now builds the held metal as follows:

* Patches are read from the wire's opcodes and copied into the special
  wire with the segments and vias.
* The gcells under the guides of the nets to be routed, one gcell wider on
  each side, are collected. In the route these are the changed nets, and
  in a cleanup round the released nets.
* Each held net's metal on a layer that reaches those gcells is merged
  along its tracks and laid down again as obstructions. The router judges
  corner spacing against obstructions. The merge is needed because each
  obstruction's own corners count, and a wire end inside a via pad would
  read as a corner.
* The obstructions are removed with the special copies before fill.

With the copies, the same checker session as in section 8.1 finds all nine
markers, at the same boxes, and no other. The cleanup, its release rules
and the check are unchanged.

8.3 Demonstration
-----------------

Run eco_e14 was made with ``make eco-demo ECO_DEMO_BUILD=build/eco_e14/demo
ECO_DEMO_OUT=build/signoff/eco_e14 ECO_DEMO_CORES=2`` and the default
plant ``hold3280``. Run eco_e14a ran the targets ``eco-demo-prepare`` and
``eco-demo-run`` alike, from a copy of the sources before the fix, into
``build/eco_e14/base_demo``. Both stages planted and repaired the miss
as on run eco_e13, with the same slack up to the repair (section 7)::

    [INFO FLW-1312] planted: hold3280 removed between _05643_ and u_cnu.out_parity$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 64 hold buffers.
    [INFO FLW-1302] 155 nets changed, 79 of them routed at the start, 0 old wires removed

Run eco_e14's route and cleanup read::

    [INFO FLW-1320] 41673 routed nets held as fixed metal (775338 shapes, 68524 patches), 43506 obstruction copies within a gcell of 4334 guided gcells
    [INFO FLW-1322] detailed route left 0 violations
    [INFO FLW-1339] 4 markers on routed nets, 60 between unchanged nets, 29 boxes checked
    [INFO FLW-1341] 1 nets released near 4 markers, 0 of them held until now (0 guides made)
    [INFO FLW-1345] cleanup round 1 leaves 0 markers
    [INFO FLW-1346] routed nets clean after 1 cleanup rounds

Run eco_e14a wrote the same four marker files as run eco_e13, byte for
byte, and stopped as it did::

    [INFO FLW-1339] 14 markers on routed nets, 60 between unchanged nets, 29 boxes checked
    [INFO FLW-1345] cleanup round 3 leaves 12 markers
    [ERROR FLW-1343] 8 markers left on routed nets after 3 cleanup rounds, fewest after round 1, see .../5_eco_cleanup/markers_1.txt

The four markers of run eco_e14's first check all lie on one new net
(``_08020_``, M3 at 99.720 66.623 um). They are a metal-spacing marker and
three end-of-line keep-out markers between two of its own VIA23 pads,
8 nm apart. Run eco_e13's first
check had them too.

The two runs are compared in the following table.

==================================== ======================== ========================
Item                                 Run eco_e14a             Run eco_e14
==================================== ======================== ========================
router passes, violations            40, 1, 1, 0              80, 0
router, elapsed and peak             7 min 41 s, 7.0 GB       8 min 55 s, 7.7 GB
first check, markers on new wires    14 (9 corner spacing)    4 (none corner spacing)
cleanup                              8, 9, 12, FLW-1343       0 after round 1
FF hold after cleanup (flow's RC)    not reached              +6.6 ps
sign-off ``routing``                 not run                  PASS
sign-off ``drc``                     not run                  PASS
``make eco-demo``                    31 min 1 s, stopped      42 min 33 s
==================================== ======================== ========================

The stage of run eco_e14 took about 22 minutes at 2 threads: 7 minutes of
pin access, 9 minutes 32 seconds of route with the held metal built, a
2 minute 43 second check, and 57 seconds for the round and its check.
Sign-off's run on the copy (``build/signoff/eco_e14``, at 2 threads) passed
both checks::

    PASS  routing      6 of 6 items passed, 406 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1007 s
        note: the deck ran on 47 of the die's 234 windows; --seed draws others

The slack of run eco_e14 after the cleanup, from the flow's own extraction
of the result, is listed below with the steps before it.

=================== ========= ========= ========= ========= ==========
Step                SS setup  SS hold   FF setup  FF hold   FF hold TNS
=================== ========= ========= ========= ========= ==========
routed (run E14)    +12.8     +24.0     +131.8    +1.8      0
planted             +12.8     -30.6     +131.8    -33.9     -33.9
repaired            +12.8     +25.3     +131.8    +10.0     0
routed and cleaned  +12.8     +25.3     +131.8    +6.6      0
=================== ========= ========= ========= ========= ==========

Slack is in ps. Hold repair timed its 64 new nets without wire load
(section 6), so the extracted result reads 3.4 ps under the repair's
figure at FF. It still meets hold.

Run eco_e14 was made with the fix before it was committed, and the commit
differs from it in comments only. Run eco_e14b repeats the demonstration
on the commit, into ``build/eco_e14b/demo`` with sign-off output
``build/signoff/eco_e14b``. Its router output and its repaired database
are byte-identical to run eco_e14's (SHA-256 ``54135eb0...`` for
``eco.odb``). Sign-off passed routing (6 of 6 items, 401 s) and drc
(3 of 3 items, 985 s) on its copy, and the whole target took 40 minutes
49 seconds.

``make eco-demo-bad`` on run eco_e14's router output stopped the stage as
it must, on the four markers of ``_08020_``, in 2 minutes 34 seconds::

    [ERROR FLW-1343] 4 markers left on routed nets after 0 cleanup rounds, fewest after round 0, see .../bad/markers_0.txt
    eco-demo-bad: the repair stage stopped on its router output, as it must

9. Open and not checked
=======================

* The stops FLW-1305 (router markers), FLW-1306 and FLW-1342 (unrouted
  nets) and FLW-1308 (changed nets without guides) have not been seen to
  fail on a bad input. FLW-1305 trusts the router's count, which missed the
  markers of section 5, and the cleanup's check is the stage's real test.
* The cleanup counts only markers whose sources name a rerouted net. A
  marker between held metal and the pins or obstructions of a new or moved
  cell names no net of the stage and would be counted as the database's
  own. None occurred here.
* Obstruction copies are made only within a gcell of the routed nets'
  guides. A new wire outside that ring meets held metal as before, and
  only the cleanup's check would find a corner there.
* Held shapes of one net on one layer are merged only where they share a
  track. Where a held net jogs, its pieces stay separate obstructions, and
  the router keeps clear of their inner corners although no rule asks for
  it.
* The release rules of the cleanup are those of run eco_e13. A marker
  between a rerouted net and a held clock net or a held net longer than
  15 um still releases only the rerouted net. Run eco_e14 met no such
  marker.
* The markers of ``_08020_`` were found by the stage's check over its 29
  merged boxes but not by the checker over a 1 um box around them on run
  eco_e13's router output, so they depend on the box. They were not
  judged further, and one round clears them. ``make eco-demo-bad`` now
  rests on them alone. A router output without any marker would make that
  target fail, although the stage would be right to pass it.
* Released held nets are routed again over their whole length, so their
  slack is not the same as before. The stage's slack after the cleanup is
  the flow's own extraction, not sign-off's.
* Sign-off ran only its routing and drc checks on the copy, so the run
  reads PARTIAL and the copy is not signed off. Its slack was not judged by
  sign-off.
* The drc deck ran on 47 of the die's 234 windows (its default draw). The
  routing check, which found the corner-spacing markers of run eco_p2,
  covers the whole die.
* The hold margin was 10 ps as set in the engine's late settings at the
  time of the run. An earlier attempt of the stage at 15 ps found 362
  endpoints under the margin and added about 350 buffers. It was stopped
  before routing, so that size of change has not been routed.
* Resized cells with another footprint and moved cells take the
  ``dbWire_destroy`` path, which the demonstration did not exercise, and
  ``repair_timing -setup`` had nothing to repair.
* The pass-through branch (all slack met) was not run again.
