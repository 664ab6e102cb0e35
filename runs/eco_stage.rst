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
  session with every unchanged routed net held as fixed metal
* fill, ``global_connect``, write the database and the SDC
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
does not judge corner spacing against the held metal, so the result is not
yet clean (section 5).

With this, the demonstration's router run took 1 minute 24 seconds at
4 threads and peaked at 3.8 GB, after 5 minutes of pin access. In the DEF
of the result, 47,130 of the 47,168 nets are identical to the routed file,
37 driver nets and 37 new buffer nets are routed anew, and the planted
buffer's output net is gone. The result holds 72,376 patches.

5. Demonstration
================

``make eco-demo`` copies the routed engine of run E7 and its sign-off SPEF
files to ``build/eco_p2/demo`` and runs the stage with a planted edit
(``flow/scripts/eco_plant_hold.tcl``). The edit removes hold buffer
``hold4125`` (HB4xp67) from the scan link between
``u_cnu.out_lists[285]`` QN and ``u_cnu.merge4_wait[6][11]`` SI, which also
fed ``_54785_/A``. The copy then goes through the flow's final stage and
GDS, and ``signoff run build/eco_p2/engine_eco.toml --only routing,drc
--out build/signoff/eco_p2 -j 4``, whose configuration is
``signoff/engine.toml`` with ``[files]`` pointing at the copy. The stage's
slack is given below for each step. Before and after repair the nets
are timed with sign-off's SPEF (new nets without wire load), and after
routing with the flow's own extraction of the result.

=================== ========= ========= ========= ========= ==========
Step                SS setup  SS hold   FF setup  FF hold   FF hold TNS
=================== ========= ========= ========= ========= ==========
routed (run E7)     +28.2     +28.1     +160.8    +5.1      0
planted             +28.2     -27.4     +160.8    -31.9     -46.9
repaired            +28.2     +28.1     +160.8    +10.1     0
routed and filled   +28.2     +27.9     +160.8    +10.1     0
=================== ========= ========= ========= ========= ==========

Slack is in ps. The planted link read -31.9 ps at FF::

    u_cnu.out_lists[285]$_DFF_P_/QN -> u_cnu.merge4_wait[6][11]$_DFF_P_/SI
    -31.9   slack (VIOLATED)

Hold repair found 38 endpoints under its margin and inserted 37 hold
buffers. The router's passes are listed below.

=============== ========== ===========================
Router pass     Violations Peak memory
=============== ========== ===========================
first           5          3.5 GB
second          0          3.8 GB
=============== ========== ===========================

The flow's final report on the copy reads the same slack as the last row of
the first table, with 46,933 cells, 0.9% SLVT and 51.7% utilization. The
stage and the final stage took 13 minutes together.

The sign-off run on the copy failed both checks (``build/signoff/eco_p2``,
routing in 560 s, drc in 908 s)::

    FAIL  routing      5 of 7 items passed, 560 s
        fail rules/Corner_Spacing/M2: 1 ... feed_data[120] and feed_data[121] at 129.984 73.341 um
        fail rules/Corner_Spacing/M3: 3 ... _08036_ and net9429 at 128.691 96.317 um,
             net9445 and scan_enable_0_202_net at 45.459 135.053 um,
             v2c_in_data[22] and v2c_in_data[24] at 131.319 135.637 um
    FAIL  drc          3 of 4 items passed, 908 s
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
             at (131.32, 135.64), (128.69, 96.32)

Opens, shorts and the other routing items passed. In each of the four
pairs one net was routed by the stage (``feed_data[121]``,
``v2c_in_data[22]``, ``net9429`` and ``net9445``, the first two now driving
new hold buffers) and the other is held metal. The router counted none of
them, so it does not check corner spacing between its own wires and the
special wires of the held nets. The two M3.S.6 markers of the deck are two
of the same four places.

6. Open and not checked
=======================

* Open: the four corner-spacing markers of section 5. A cure must let the
  router judge the new wires against held metal, for example a last
  search-and-repair pass with every net ordinary in the places that
  ``drt::check_drc`` marks. Until then the stage's repair path does not
  give a database that passes sign-off's routing and drc checks.
* The stage's own stops (FLW-1305 for router markers, FLW-1306 for
  unrouted nets, FLW-1308 for changed nets without guides) have not been
  seen to fail on a bad input, and FLW-1305 trusts the router's count,
  which missed the markers above.

* Slack of the copy was not judged by sign-off. The figures above are the
  flow's, with its own extraction after routing.
* The hold margin was 10 ps as set in the engine's late settings at the
  time of the run. An earlier attempt of the stage at 15 ps found 362
  endpoints under the margin and added about 350 buffers; it was stopped
  before routing, so that size of change has not been routed.
* Resized cells with another footprint and moved cells take the
  ``dbWire_destroy`` path, which the demonstration did not exercise, and
  ``repair_timing -setup`` had nothing to repair.
* The pass-through branch (all slack met) was not run again.
