.. ===========================================================================
.. tile_eco.rst : release 1.1 ECO on the routed tile, run T10
.. ===========================================================================

=====================================
FAILED_FRAMES ECO on the routed tile
=====================================

1. Change
=========

Release 1.1 adds the status register FAILED_FRAMES at 0x020 (interface
description, sections 2 and 3). The change is made as an ECO on the routed
tile of release 1.0 (run T9, built on engine run E13), whose RTL, bench,
constraints and flow stay as they are. The RTL, bench and model changes
are patches in eco/tile_eco, applied by ``make tile-eco-source`` to a copy
of the sources. The engines are not touched, and the ECO reuses run E13's
GDS and views. Run T10 is the result.

The RTL patch adds 97 registers: the counter (32 bits, on the frame
counters' clock gate), its word in the status snapshot (32 bits), its copy
on ``hclk`` (32 bits) and bit 3 of the read index. Bit 3 is kept in a
register of its own, so the first eight words decode as in release 1.0.

2. ECO stage
============

``make tile-eco-route`` runs flow/tile_eco/eco.tcl on a copy of run T9's
routed database. The steps are listed below.

* The patched RTL is synthesized with the tile's own settings, and
  flow/tile_eco/cones.py lists the registers that the release lacks (97)
  with the gates of their input cones (220), every boundary signal named
  by the released register or port that drives it.
* The new registers are placed at the registers whose names share the
  longest start with theirs, and each cone gate at the mean of the new
  cells it joins. A boundary signal is taken from the buffered copy of its
  net nearest the new cell.
* Each new register hangs on an existing leaf of its own clock (the frame
  counters' gate, the snapshot gate, the copy gate or ``hclk``), at most
  eight on a leaf, and takes the scan enable of its nearest neighbour.
* The read mux, the ERROR decode and the write flag of release 1.0 stay.
  FAILED_FRAMES enters through an AO22 ahead of each ``ahb_rdata`` output
  buffer, and 0x020 leaves the ERROR decode at the D pins of
  ``error_first_q`` and ``write_pending_q`` (15 gates).
* New cells go to free sites with every released cell locked, one site
  clear on either side.
* Each clock's new registers join the scan chain ahead of the nearest
  released flop below the same clock net, grouped by leaf.
* ``repair_design``, ``repair_timing -setup`` with released cells fixed,
  and ``repair_timing -hold`` with a 14 ps margin, on the nets that the
  patch changed. Hold repair added 98 buffers, 65 of them on the new scan
  links.
* ``global_route -end_incremental``, then a detailed route of the whole
  top level from its guides (section 3), and fill.
* The final stage swaps the port buffer of each of the 16 scan inputs into
  an engine for its SLVT cell of the same size (section 5), then writes
  the GDS.

3. Routing
==========

The plan was to route only the changed nets after an incremental global
route, with every other wire held. Five attempts are listed below. Each
started from the same patched placement.

===== ===================================================== ===========================================
Try   Routing                                               Result
===== ===================================================== ===========================================
T10a  592 changed nets, every other net held as fixed        37 router violations left after ten passes
      metal                                                  (17 shorts on M2, end-of-line rules), 2.5
                                                             minutes a pass, stopped
T10b  as T10a, with the 827 released nets that have wire     router clean; 69 markers on changed nets
      on M1 to M3 over a new cell                            (53 corner spacing); sign-off ``routing``
                                                             fails 43 corner-spacing and 4 end-of-line
                                                             rules
T10c  every net keeps its guides and wire, incremental       stopped twice on DRT-1231 at pins of
      ``detailed_route``                                     released flops far from any new cell
T10d  T10b with repair rounds: both nets of each marker      96, 81 and 71 markers after rounds 0 to 2,
      routed again, 0.3 um more around it each round         stopped
T10e  T10b with twice the minimum spacing on changed nets    5,870 violations in the first pass, stopped
T10f  T10c with the nets of every released cell within      first try stopped on DRT-1231 in the third
      2.5 um of a new cell unrouted too (3,187 nets to      pass; second try routed to 0 violations,
      route), and each DRT-1231 stop taking that cell's     then the router crashed (signal 11) writing
      nets and its neighbours' into the next try            its result to the database
===== ===================================================== ===========================================

The router holds unchanged nets as special wires and does not judge corner
spacing between its new wires and that metal, so every reroute around held
metal leaves new corner-spacing markers next to it::

    fail rules/Corner_Spacing/M3: 27 in .../routing/violations.txt: _00032_ and _00756_ at 145.143 164.490 um, ...

An incremental route over the existing wires repairs across the whole die
and rips up unchanged nets near its markers. Some of their pins have no
access point left once their old wire is gone, although no new cell lies
beside them::

    [ERROR DRT-1231] Pin u_regs.u_cdc_status.snapshot_q\[58\]$_DFF_P_/D does not have access point

Run T10f was made after T10 was released, to try the advice that such a
stop clears once the stopping pin's net loses its wire too. The ECO stage
was run as for T10 at 6 threads in a scratch folder, with the route
section changed as listed in the table. The stage's log reads::

    [INFO FLW-1422] 0 changed nets and 2595 nets of 2281 released cells near new cells lose their wires; 3187 nets to route
    [INFO FLW-1427] route try 1 stopped on DRT-1231 at u_hd.buffer_word\[1356\]$_DFF_P_/D: 238 more nets lose their wires

The 592 changed nets had already lost their wires in the patch's edits.
The router's pin access covered the same 33,339 cells in both tries as
in run T10's route, so unrouting a net did not add its pins there. The
first try passed two passes (1,659 and 202 violations, 8.6 minutes each)
and stopped in the third at ``u_hd.buffer_word[1356]``, 95 um from the
nearest new cell. The second try routed to 0 violations in 23.5 minutes
(peak 14.9 GB), and then stopped in the router's write to the database::

    [INFO DRT-0180] Post processing.
    Signal 11 received
     2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool) in /usr/local/bin/openroad.bin

The route held all 262,703 vias of the tile, so it took longer than
run T10's route of every net. The crash is in the router, which the
project does not change, and no result was written. The scratch change
was not kept, and run T10 stands.

Run T10 therefore routes the whole top level again from the guides of the
incremental global route, as the flow's own route stage does, with every
cell where release 1.0 put it. The placement, ports, pins and clock tree
are frozen and the sign-off's ``frozen`` check holds them; the routing
layers are not. Every signal net is rerouted, which the ``nets_rerouted``
figure records.

4. Sign-off
===========

Run T10's whole sign-off (``make tile-eco-signoff SIGNOFF_FLAGS=--record``)
gives SIGNOFF PASS in 31 checks, with antenna and faults not applicable::

    PASS  frozen       7 of 7 items passed, 102 s
            note: clock_tree: frozen.except allows 97 changes
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tile_eco: 31 passed; not applicable: antenna, faults, record

``equiv`` compares the layout with the patched RTL's synthesis and ``rtl``
with the patched RTL, and both pass. The first whole run failed
``gatesim`` from every start: the bench's table of the model's counters
had no initial value, and the first counter reads came before the bench
cleared it. The table now starts at zero.

The ``frozen`` figures and the ECO's own targets are listed below.

=================== ======= =================== ==================================
Figure              T10     Target              Note
=================== ======= =================== ==================================
cells_added         492     at most 600         394 from the patch and its splices,
                                                98 hold buffers
cells_removed       0
cells_resized       16                          the SLVT scan-input port buffers
                                                (section 5)
cells_moved         0       0
nets_rerouted       15,390                      of 28,876 routed nets; the rest
                                                came back on the same tracks
=================== ======= =================== ==================================

The figures of run T9 (release 1.0) and run T10 are compared below, each
from its own whole sign-off run. Power is that of the workload run, with
each engine at its own run's 51.24 mW, and the drops count the SRAMs at
their stated power, so both are estimates.

=============================== ============ ============
Figure                          T9           T10
=============================== ============ ============
setup, func, SS                 +34.6 ps     +34.7 ps
hold, func, FF                  +8.9 ps      +8.3 ps
setup, shift, SS                +3,318.9 ps  +3,261.4 ps
hold, shift, FF                 +8.9 ps      +8.3 ps
clock skew                      62.3 ps      61.3 ps
port-register spread            18.0 ps      18.2 ps
static drop VDD / VSS           1.62/1.85%   1.62/1.85%
power                           225.28 mW    225.36 mW
placed cells of the top         28,262       28,754
registers                       6,465        6,562
cell area                       4,184.1 um2  4,250.3 um2
wire length                     421,066 um   425,941 um
timed endpoints                 28,673       29,061
=============================== ============ ============

The static drop is unchanged to the stated digits, because its worst
points lie in the engines' pins, far from the register block.

The picture below shows the register block of the spine, with the ECO's
cells in magenta among the released cells, and an engine's edge on the
left (``flow/tile_eco/image.tcl``).

.. image:: tile_eco.png

5. Flat timing and the scan-input buffers
=========================================

Flat timing of the first signed-off T10 layout passed 116 of 117 items.
The miss was a scan input in mode func::

    FAIL  func/SS whole design   setup -2.5 ps scan_in[0] -> u_engine0/v2c_in_data_q[34]$_DFF_P_/SI

The path runs from the port's BUFx2 across the rerouted wire into the
engine, where a hold buffer of 201.7 ps (the engine's minimum input budget
on scan inputs is 0 ps) precedes the input register. The port buffer drove
15.8 fF with an 83.7 ps slew, which also slows the hold buffer. Run T9
passed the same item before the reroute. The final stage
(flow/tile_eco/swap.tcl) now gives each scan input into an engine an SLVT
port buffer of the same size and layout, so no wire changes and no cell
moves. The spine's four scan inputs start with hold buffers and keep them.
The 16 swaps count as resized cells in ``frozen``. The whole sign-off of
the swapped layout again gives SIGNOFF PASS with the figures of section 4,
and flat timing then reads +9.3 ps on the same item.
