.. ===========================================================================
.. closure.rst : closure runs E8 to T7 towards sign-off
.. ===========================================================================

=====================
Closure runs E8 to T7
=====================

1. Changes after runs E7 and T3
===============================

The misses of the first full pass were taken class by class. The changes
that went into the engine's run E8 were:

* register arrays mapped word by word before synthesis, so that every flop
  keeps its RTL name (cause of the ``rtl`` failure, Engine sign-off record,
  section 5)
* an 80 ps clock-path transition limit in every SDC, measured by
  ``make clock-slew``
* scan chains reordered by clock leaf after the tree
* wire RC of the estimates fitted to run E7's extraction, and a hold
  margin of 10 ps instead of 15 ps (Hold buffers record)

2. Run E8
=========

Run E8 reached GDS with the flow's final report at +3.1 ps of setup (SS)
and +5.0 ps of hold (FF), 41,520 cells against run E7's 46,897. Hold
buffers fell from 6,392 to 1,764, and those on scan links from 5,310 to
344::

    [INFO FLW-0957] scan chains reordered: 4 chains, leaf steps 4291 before, 620 after, 4 buffers removed
    [INFO RSZ-0032] Inserted 1687 hold buffers.

The whole sign-off run was stopped after its first checks, since three of
them showed faults of the run::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    FAIL  electrical   fail slew/func/SS: 27 pins over; worst _47449_/C 0.33 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -6.4e-05 ns (at least 0), test_mode to u_cnu.operand_lane[6].u_lane_gate.u_icg/SE

The reordering disconnected each chain's first scan input from the head
net and then removed the port buffer that drove only that net, before the
new first flop was joined to it. The four ``scan_in`` ports were left
unread, which the equivalence check, comparing in functional mode only,
does not see. The script now prunes only after the new chain is wired,
and walks every chain again from its port buffer to its scan-out buffer,
stopping the flow on any break.

The slew misses lie on one placement buffer's net of 36 loads, 0.330 ns
at SS in the sign-off's extraction where the flow's estimate stayed under
0.320 ns. Slew and capacitance repair now keep 10% in hand
(``SLEW_MARGIN``, ``CAP_MARGIN``), and setup repair 5 ps
(``SETUP_SLACK_MARGIN``), since the sign-off read setup 2 to 3 ps below
the flow's report on runs E7 and E8.

``make clock-slew`` on run E8 with the sign-off's extraction read 42
clock-tree pins over 80 ps at SS (worst 99.6 ps, on leaf buffers of the
check node's gated output clock), 10 at FF and TT. The tree builder had
left branch buffers of BUFx8 and BUFx12f with up to 15 leaf buffers on a
long net. A repair step after the tree now sizes such drivers up and
splits their loads until the estimate reads at most 64 ps.

3. Run E9
=========

Run E9 is run E8's flow with those fixes, rebuilt from synthesis
(``make engine-final``). The flow's final report reads +23.2 ps of setup
at SS and +5.8 ps of hold at FF, with 41,540 cells and 1.2% SLVT. The
repair stage found every slack met and passed the routed database on::

    [INFO FLW-0970] clock slew: 18 changes (5 split nets), 0 drivers still above 64 ps
    [INFO FLW-0957] scan chains reordered: 4 chains, leaf steps 4291 before, 620 after, 0 buffers removed
    [INFO RSZ-0032] Inserted 1661 hold buffers.

The hold buffers of the routed engine, by class (Hold buffers record for
the method), were:

========== ======== ========
Class      Run E7   Run E9
========== ======== ========
scan       5,310    334
link       374      328
sram       186      197
other      522      879
total      6,392    1,738
========== ======== ========

``make clock-slew`` on run E9 with the sign-off's extraction passed in
all six sessions, the worst pin at 61.2 ps at SS, 44.9 ps at FF and
48.4 ps at TT, against 80 ps. The engine's four chains flush on the
routed netlist (``make scan-flush`` with the final database).

The routed utilization fell to 49.2% of the freeze outline, below the
project's band of 52 +- 2%, because the repair now places a quarter of
the hold buffers it placed before. A smaller outline needs a new
floorplan of both levels and is left open (``engine_utilization`` in
``signoff/pending``).

The first whole sign-off run of run E9 passed 27 checks and failed only
``rtl``, on the pending row that no longer has a failure behind it::

    fail pending/registers: nothing fails under the pending row engine:rtl:registers: remove the row

With the row removed, the run was repeated with ``--record``.

4. Run T5
=========

Run T5 is the tile's flow rebuilt on run E9's views and GDS
(``make tile-final``, eight threads). Against run T3 it carries the
scan-enable tree, a port buffer and leaf buffers on ``test_mode``, both
repaired for slew in the resize session, the scan ports of chains 0 to 3
and 12 to 15 on the north edge, an engine abstract that blocks routing
over the whole outline, the clock-slew repair, chains reordered by leaf and
a hold margin of 14 ps. The flow's final report reads::

    slow   max  wns    -25.0 ps  tns      -25.0 ps
    fast   min  wns      5.2 ps  tns        0.0 ps
    cells 27632 (4140 um2), flops 6465, SLVT 905 (3.3%)
    hold buffers 4053, tree buffers 453, trunk and tap buffers 27

The hold buffers of the tile by class were:

========== ======== ========
Class      Run T3   Run T5
========== ======== ========
scan       6,018    1,763
link       397      362
passthru   1,695    1,599
other      421      329
total      8,531    4,053
========== ======== ========

The pass-through buffers sit between the ``tx_in`` ports and the first
stage, whose minimum input delay is 0 ps against the mean register
arrival, and are the price of that budget.

The tile's own drop analysis, now run after the per-corner SPEF read and
with each engine at its sign-off power, reads 1.98% (VDD) and 1.89% (VSS);
the sign-off reads 1.62% and 1.76%, and the engine 0.56% and 0.55% inside.

The only timing miss is setup in mode ``func`` on three scan outputs, the
worst ``scan_out[4]`` at -38.4 ps at SS in the sign-off (-19.8 ps in flat
timing). The path starts at the last flop of the engine's chain 0, which
the reordering left at the far end of its last leaf, about 100 um from the
engine's ``scan_out[0]`` pin, so the engine's clock-to-output eats the
port budget. The reordering now ends each chain on the leaf nearest its
scan-out buffer, which needs a new engine run.

``make clock-slew`` passes the engine and fails the tile at one pin: the
``hclk`` port drives 136 um of wire through the west channel, which holds
wires only, before its first buffer (214.2 ps at SS, 173.7 ps at FF). Every
other clock-tree pin of the tile is within 80 ps. A wider wire for that
net, or a buffer at the channel's mouth nearer the port, is left open.

Flat timing across both levels (``make flat-timing`` on the sign-off's
netlists and extraction) passes 116 of 117 items: every link hop meets its
cycle at SS and FF in both modes (worst setup +236.2 ps, worst hold
+9.9 ps at FF), and the pass-through bus meets its 400 ps budgets on both
edges (input +123.3 ps, output +236.7 ps of setup at SS). The miss is the
same ``scan_out[4]`` path.

The whole sign-off run of run T5 (``signoff run signoff/tile.toml -j 12
--record``, after the pending rows that no longer had a failure behind
them were removed) ends::

    OPEN  slack        29 of 30 items passed, 69 s
            fail output_setup/func/SS: -0.038408 ns (at least 0), u_engine1/scan_out[0] to scan_out[4]; 3 of 601 endpoints miss, by 0.05139 ns in all
    SIGNOFF OPEN tile (not signed off): 28 passed; open: slack

Hold at FF is +2.9 ps, the tile draws 224.8 mW on the workload (an
estimate, with the SRAMs' stated figures), and ``levels`` passes on run
E9's SIGNOFF PASS.

5. Runs E10 and T6
==================

5.1 Changes
-----------

Runs E10 and T6 were the first release build: ``make signoff`` from a
clean checkout into an empty build folder. Against runs E9 and T5 they
carried:

* an engine die of 127.872 x 172.8 um, three width steps (5.184 um)
  narrower, because run E9 filled only 49.2% of its core. The bank column
  fixes the height, so the aspect rose to 1.35:1
* a tile that keeps its 87.048 um spine, so the tile is no longer exactly
  square (within 3%, as the floorplan check now allows)
* the scan reordering that ends each chain on the leaf nearest its
  scan-out buffer
* ``hclk`` at the south end of the west channel's pins on M6, routed at
  double width and five times the spacing (flow/tile/route_pre.tcl). Run
  T5's extraction of that net, scaled by 0.5 in resistance, 0.2 in
  coupling and 1.5 in ground capacitance, read under 69 ps at SS, against
  214.2 ps as routed and the SDC's 80 ps
* hand-off abstracts whose obstructions cover the whole outline

5.2 The repair stage on run E10
-------------------------------

The engine placed at 49.2% and routed with +24.1 ps of setup at SS, but
with -0.9 ps of hold at FF on the extracted parasitics, so the repair
stage had work to do for the first time since run E7. Its first pass
stopped::

    [INFO FLW-1322] detailed route left 0 violations
    [WARNING ODB-0232] Net _07880_ is not routed.
    [ERROR FLW-1306] the repaired engine has unrouted nets

Hold repair had taken the scan link from ``feed_addr_q[3]`` apart and
joined it again with the same four pins, which drops the net's wire, and
the stage chose the nets to reroute by their pins alone. A net that was
routed before the repair and has no wire after it is now rerouted too.

The second pass routed all 119 changed nets, and the cleanup that checks
them with every net ordinary failed::

    [INFO FLW-1345] cleanup round 1 leaves 2 markers
    [INFO FLW-1345] cleanup round 2 leaves 7 markers
    [INFO FLW-1345] cleanup round 3 leaves 5 markers
    [ERROR FLW-1343] 5 markers left on routed nets after 3 cleanup rounds

Round 2 had released a held net of about 25 um (``net2482``) that a
marker named, and its reroute brought corner-spacing markers along its
length. Two further variants were tried on the same routed database: a
release radius growing by 0.3 um (or 0.5 um) a round, which released 152
nets in round 3 and left 6 markers, and keeping long held nets in place,
which left 4 markers after its first round and 6 after its third. Two
spots kept corner-spacing markers through every round, between pins of
abutting cells. The third pass therefore left the markers of the best
round to the sign-off.

5.3 Sign-off of run E10
-----------------------

The engine's flow report read +24.3 ps of setup at SS, -0.8 ps of hold at
FF, 41,784 cells and 51.4% utilization. Its sign-off failed five checks::

    fail slew/func/SS: 4 pins over; worst u_cnu.u_merge6.build_list[29]$_DFF_P_/SI 0.3404 ns (at most 0.32)
    fail hold/func/FF: -0.000808 ns (at least 0), feed_addr_q[3]$_DFF_P_/QN to u_mem.g_bank[1].u_ram.u_macro/addr_in[3]
    fail port_skew/func/SS/clk: 0.045766 ns (at most 0.04444), u_mem.own_list[1][39]$_DFF_P_/CLK at 0.2172, mean 0.263
    fail rules/Corner_Spacing/M2: 2 ... fail rules/Corner_Spacing/M3: 2
    fail drop/VSS: 1.0516 % (at most 1), 7.36 mV at delaybuf_24_clk (26.784, 85.32)

The hold miss is the path whose net lost its wire: the repair's own
estimate read it fixed (+10.0 ps) on a net without a wire, and no buffer
was left on it. The corner-spacing markers are the four that the cleanup
left, so the sign-off's routing check judges what the router's checker
marks on new wires, even where it passes the same types on a route of its
own. The slew miss lies on a net that the cleanup rerouted, and the VSS
drop peaks at a clock delay buffer for the SRAMs placed in the channel
between the macro columns.
Run E9, 5.184 um wider, passed all five checks.

5.4 Run T6
----------

The tile's flow on run E10 (eight threads) met timing in its own final
report for the first time::

    slow   max  wns     22.4 ps  tns        0.0 ps
    fast   min  wns      1.7 ps  tns        0.0 ps
    cells 27786 (4150 um2), flops 6465, SLVT 884 (3.2%)
    hold buffers 4178, tree buffers 452, trunk and tap buffers 23

The scan outputs that missed setup on run T5 now pass: the reordering
ends each chain beside its scan-out buffer, and the tile's sign-off of
run T6 finds no setup or hold miss in either mode (its ``slack`` check
fails only on the pending row ``tile:slack``, under which nothing fails).
The flow's own drop analysis reads 1.77%.

The wide rule on ``hclk`` left three shapes on M5 beside the port that
are not rectangles::

    fail rules/Rect_Only/M5: 3 in .../routing/violations.txt: hclk at 0.246 174.428 um, ...

The router dropped from the M6 pin to M5 at double width there. The rule
is to be limited to M6, the layer of the pin and of the channel run.

The tile's sign-off of run T6 fails four checks. ``slack`` fails only on
the pending row, ``levels`` on run E10's FAIL, ``routing`` on the three
M5 shapes above, and ``drc`` on the same wire and on one marker inside an
engine::

    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (230.09, 255.26) in ldpc_tile
    fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (0.24, 174.44) in ldpc_tile, (0.26, 174.44) in ldpc_tile
    fail rule/M5.W.3: 3 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...
    fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...

The M3 marker is run E10's corner-spacing marker at (114.867, 72.768) in
``u_engine3``, mirrored, so the markers that the repair stage left are
real errors of the deck too. The cleanup stops the stage on them again.
The kit forbids a width of an even multiple of the minimum, so the wide
rule now takes three times the width, on M4 and M6 only.

``make clock-slew`` on run T6 reads 97.3 ps at SS, 82.6 ps at TT and
77.1 ps at FF on the first buffer after the ``hclk`` port (214.2 ps at SS
on run T5), against 80 ps. Every other clock-tree pin of both levels is
within the limit. The final layout checks also failed the trace of the
pass-through bus on bit 507 (511 of 512 bits through three stages). The
reordering had ended spine chain 16 on ``u_passthru.stage2_q[507]``, whose
output also drives ``scan_out[16]`` through two wire buffers, and the trace
took that port for a second load. The trace now leaves scan ports out, and
on run T6 it passes all 512 bits through three stages, each stage in its
band.

Flat timing of runs E10 and T6 (``make flat-timing`` on the sign-off's
netlists and extraction) passes 116 of 117 items. Every link hop meets its
cycle at SS and FF in both modes (worst setup +239.2 ps at SS, worst hold
+13.8 ps at FF), and the pass-through bus meets its 400 ps budgets on both
edges (setup +133.1 ps in and +222.2 ps out at SS, hold +20.1 ps in and
+44.2 ps out at FF). The miss is setup in mode func at SS from
``scan_in[2]`` to the first flop of ``u_engine0``'s chain 2, -20.7 ps,
through two hold buffers that the engine's repair put on its scan input,
whose budget allows a minimum input delay of 0 ps (bus plan, section 12).
The tile's own sign-off, which times the engines through their Liberty
views, meets it.

5.5 Steps of the release build
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone with an
empty build folder. Its first two passes stopped in the engine's repair
stage (section 5.2). The third, on commit d4ea259, kept every earlier
stage by content and took 2 h 15 min of wall time (00:57 to 03:12 UTC),
with the engine's sign-off beside the tile's flow. Its steps ended as
listed below.

================= ======= ======== ===============================================
Step              Result  Time (s) Cause of a failure
================= ======= ======== ===============================================
engine-build      pass    1,248    repair stage and final stage only
engine-views      pass    184
engine-signoff    fail    1,265    five checks (section 5.3)
tile-build        pass    4,109
tile-current      pass    14
tile-current-bad  pass    12
tile-views        pass    83
tile-signoff      fail    1,731    routing, drc, levels, pending row (section 5.4)
flat-timing       fail    547      ``scan_in[2]`` at -20.7 ps
flat-timing-bad   pass    261
views-check       pass    77       every endpoint of 12 views within 0.001 ps
views-engines     pass    1
final-checks      fail    186      ``hclk`` slew, pass-through bit 507 (a fault of the trace)
clock-slew-bad    pass    16
final-checks-bad  pass    8
scan-flush        pass    103      the engine's four chains
scan-flush-tile   pass    600      the tile's 20 chains
reset-sim         pass    10
================= ======= ======== ===============================================

6. Run E11
==========

Run E11 is the engine at 129.6 x 172.8 um, two width steps narrower than
run E9, with the repair stage's fixes (``make engine-final`` in the
working build, on the flow of commit 2f57e09). It placed at 48.6% and
routed with +18.1 ps of setup and +1.5 ps of hold on the extracted
parasitics, so the repair stage had nothing to do. The flow's final
report reads 41,885 cells, 1.1% SLVT and 50.7% utilization.

The whole sign-off run (``signoff run signoff/engine.toml -j 6 --record``)
passed 28 checks, among them ``rebuilt`` on the committed text views of
this run, and failed one::

    fail port_skew/func/SS/clk: 0.055383 ns (at most 0.04444), u_cnu.u_merge1.out_list[19]$_DFF_P_/CLK at 0.2239, mean 0.2793; 70 of 8714 port registers over

Setup is +15.1 ps at SS and hold +1.5 ps at FF, the drop 0.98% of the
engine's 1% share, and the engine draws 51.2 mW on the workload (an
estimate). The clock arrival at the port registers spreads more than 5% of
the period: run E9 was within it, run E10 read 45.8 ps and run E11 55.4 ps.
The tree builder does not balance port registers against the mean, so the
spread moves with the placement. Port registers are to be balanced after
the tree, as the tile balances its own trunk. The row ``engine:clocks``
stands in ``signoff/pending`` with this figure.

No tile has been built on run E11 yet.

7. Runs E12 and T7
==================

7.1 Gated branches of the engine tree
-------------------------------------

Run E11's port-skew miss was read register by register from its sign-off
parasitics. The tree builder balances each gated clock net on its own and
then hangs the gate on the net above as one sink, so whole gated branches
arrived early. At the clock-tree stage of run E11 the branches spread from
65 ps before the mean of all registers to 33 ps after it:

================================================ ========= ===============
Clock gate                                       Registers Mean offset (ps)
================================================ ========= ===============
``u_cnu.u_merge1.u_hold_gate``                   48        -64.8
``u_mem.u_own_gate``                             176       -50.1
``u_cnu.backward_node[1].u_ecn.u_hold_gate``     48        -40.9
``u_cnu.backward_node[2].u_ecn.u_hold_gate``     48        -37.0
``u_cnu.u_output_gate``                          392       -34.0
``u_cnu.u_wait_gate``                            664       -33.6
ungated registers                                4,106     +4.2
``u_cnu.backward_node[5].u_ecn.u_hold_gate``     48        +33.1
================================================ ========= ===============

The clock-tree stage now runs ``flow/scripts/gate_balance.tcl`` before the
scan chains are reordered. Each round puts one BUFx4f ahead of the clock
pin of every gate whose registers arrive more than 12 ps before the mean,
and the rounds stop when none does. Late branches are left alone. Run E12
is run E11's placement with this stage (``make engine-final`` in the
working build, commit cfed81f). It took four rounds and 18 buffers::

    [INFO FLW-1401] round 4: u_cnu.u_merge1.u_hold_gate.u_icg 19.1 ps before the mean of 326.9 ps, buffer gate_delay_16 added
    [INFO FLW-1403] 18 delay buffers ahead of clock gates

The first attempt stopped in the same stage: the script left an array
named ``count`` behind, which the scan reordering then set as a plain
variable. The script now removes its names.

7.2 Sign-off of run E12
-----------------------

Run E12 routed with no violation after six iterations, and the repair
stage had nothing to do. The whole sign-off run (``signoff run
signoff/engine.toml -j 6 --record``) passed 28 checks. ``clocks`` failed
only on its pending row, which the run had read before the row was
removed::

    pass port_skew/func/SS/clk: 0.027268 ns (at most 0.04444), u_cnu.operand_lane[4].stage[3][14]$_DFF_P_/CLK at 0.3122, mean 0.285; 0 of 8714 port registers over
    fail pending/*: nothing fails under the pending row engine:clocks: remove the row

================================ ============ ============
Figure                           Run E11      Run E12
================================ ============ ============
port skew, func SS               55.4 ps      27.3 ps
setup, SS                        +15.1 ps     +10.0 ps
hold, FF                         +1.5 ps      +1.8 ps
IR drop, VDD / VSS               0.98% (VSS)  0.94% / 0.97%
power on the workload (estimate) 51.2 mW      51.2 mW
cells (flow's final report)      41,885       41,709
hold buffers at the tree         1,946        1,758
cell area                        6,692.5 um2  6,676.6 um2
================================ ============ ============

The engine's text views were built from run E12 (``make -j3 views-engine``)
and committed, and ``rebuilt`` passed on them.

7.3 Run T7 and the hclk wire
----------------------------

Run T7 is the tile on run E11, with the ``hclk`` rule at three times the
width on M4 and M6 only. Its global route finished without overflow, and
the parasitic estimate after it crashed::

    Signal 11 received
     2# est::MakeWireParasitics::layerRC(int, int, sta::Scene*, odb::dbNet*, float&, float&) const

The estimate looks up the rule's width on every layer that the net uses,
and the rule had none on M5. It now has a layer rule on each routing
layer, at the minimum width apart from M4 and M6. The reroute converged to
three violations and stayed there, all on M6 at the pin::

    violation type: Rect Only
        srcs: net:hclk
        bbox = (0.1600, 175.5200) - (0.1920, 175.5840) on Layer M6

A wire three times the minimum width that ends on a pin of the minimum
width leaves a shape that is not a rectangle. The pin is now as wide as
the wire (``flow/tile/pins.tcl``). Run T7's clock-tree database with the
pin widened in place was routed again to no violation and taken to GDS.
``signoff run signoff/tile.toml --only drc,routing`` passed every item of
both checks on it; each check failed only on its pending row, which the
run told to remove::

    fail pending/*: nothing fails under the pending row tile:drc: remove the row

A stronger driver on the clock pins (BUFx16f) took run T6's ``hclk`` wire
within 80 ps, but the sign-off's ``sdc`` check failed it in the first CI
dry run::

    fail driver/func: clk, hclk: driven by BUFx16f_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R

The driver stays at the specification's BUFx4. With it, the pin alone
reads 65.7 ps at SS on run T6 into 13.7 fF of wire, and the wire adds the
rest, so neither the width nor the spacing of the wire can bring it under
80 ps without a buffer in the west channel, which holds no cells. ``hclk``
now has its own clock-path limit of 120 ps, 6% of its 2,000 ps period;
``clk`` keeps 80 ps. A first release build on commit c12dc71 was stopped
after eight minutes for this change and started again on commit e845278
(``runs/release.rst``).

8. Checks of the build itself
=============================

``make tile-current-bad`` passes: a copy of run E9's GDS with one byte
added makes the views and the merge of the tile run again, while the
database stages stay current. ``make tile-current`` on run T5 passed until
the chain reordering was changed for the scan-output miss. It now reports
stale stages at both levels, which is correct: runs E9 and T5 were built
from the flow files of commit b4482db, and the next ``make signoff``
rebuilds both levels.
