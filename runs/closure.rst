.. ===========================================================================
.. closure.rst : runs E8, E9 and T5 towards sign-off
.. ===========================================================================

=====================
Closure runs E8 to T5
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

5. Checks of the build itself
=============================

``make tile-current-bad`` passes: a copy of run E9's GDS with one byte
added makes the views and the merge of the tile run again, while the
database stages stay current. ``make tile-current`` on run T5 passed until
the chain reordering was changed for the scan-output miss. It now reports
stale stages at both levels, which is correct: runs E9 and T5 were built
from the flow files of commit b4482db, and the next ``make signoff``
rebuilds both levels.
