.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

=========================
Design review of the plan
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work started.
Each finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Findings R1 to R13 came
from the first review, R14 to R19 from a second reading of the plan, and R20
was found while the schedule was being written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls between edges while a beat is offered. A synchronous
       ``llr_ready`` stays high until the next edge, so logic in reset takes
       the beat. ``dec_valid`` is random before the first edge, and
       ``ahb_readyout`` can be low for a cycle after ``hresetn``.
     - serious
     - Superseded for ``clk`` by R18. ``ahb_readyout`` is forced high while
       ``hresetn`` is low.
     - bench runs ``test=decoder_reset``, ``test=fabric_reset`` and
       ``reset_entry``, and the four-state reset simulation (``make
       reset-sim``)
   * - R2
     - ``hresetn`` released just after an edge and a NONSEQ write in the next
       cycle. A synchronizer holds the slave in reset, and the write is lost
       with an OKAY response.
     - serious
     - ``hresetn`` has no synchronizer. The system releases it in step with
       ``hclk``.
     - bench run ``test=ahb``
   * - R3
     - ``rst_n`` alone at beat 70 of a position. The source continues with
       beat 71, which a counting intake takes as beat 0, so every later frame
       is shifted.
     - serious
     - ``llr_first`` and ``dec_first`` mark frames, and the intake hunts for
       ``llr_first`` after a reset.
     - bench run ``test=decoder_reset``
   * - R4
     - One frame followed by silence. The window steps only on a loaded
       position, so the last positions never leave.
     - moderate
     - A terminating position closes every frame, and the window drains with
       empty steps.
     - bench run ``test=drain``, reference model
   * - R5
     - A flop behind a clock gate that is closed during reset keeps its
       power-up value.
     - moderate
     - The clock-gate wrapper opens while its domain is in reset.
     - four-state reset simulation (``make reset-sim``)
   * - R6
     - The platform's 256x128 model ORs each write into the old word, so a
       bank reloaded with a new position reads back both.
     - serious
     - The project's own plain-write models of both macros. The platform's
       model is never compiled.
     - bench run ``test=workload`` (about ten positions through each engine's banks)
   * - R7
     - Row 63's check-to-variable lists reach the coupling register after the
       roles rotate, and a link that carried no-information lists passes
       stale lists to the new position.
     - serious
     - Every list carries a step parity, and the coupling register and the
       receiver act on the roles of that step.
     - bench against the model over many step boundaries, RTL assertion on
       the parity at every receiver
   * - R8
     - A new position's first reads find the words of the position that left.
     - serious
     - In its first step a position reads both check-to-variable lists as
       no-information lists.
     - bench frames after a mid-traffic reset, whose memories hold earlier
       frames
   * - R9
     - Mirrored engines reverse their pin order, so two engines would receive
       bit-reversed lists.
     - moderate
     - The netlist joins bit i to bit i. Stations follow the pin order of the
       engine beside them.
     - floorplan check of station order, and the gate-level bench on the
       tile's synthesized and final netlists (``gatesim`` in the sign-off of
       runs T3 and T9)
   * - R10
     - At 110 x 143 um, scan and hold buffers push utilization past 56%
       before repair.
     - serious
     - The outline is sized from the first placed and repaired run and judged
       on the routed design.
     - utilization in the floorplan check, recorded in runs/
   * - R11
     - The spine table summed to 14,100 cells and left out the macro hold
       buffers and the pass-through port buffers.
     - moderate
     - Both tables carry a buffer line. L is chosen from the placed count.
     - cell counts after the first placement, recorded in runs/
   * - R12
     - Bank B at R90 on the south edge points its pins outward and turns its
       supply bars parallel to the straps.
     - moderate
     - Superseded by R15. No macro is rotated.
     - floorplan check of macro orientation, sign-off ``macros`` and ``grid``
   * - R13
     - A link hop launches on the engine tree and captures on the spine tree.
       About 1,700 boundary bits can miss hold at FF.
     - serious
     - Each hop is budgeted for two trees with OCV. The spine tree is
       balanced to the routed engine's latency, and the coupling unit keeps
       room for hold buffers.
     - flat timing across both levels at SS and FF, first on runs E7 and T3
       (flat timing record, section 3.1). On the release runs E13 and T9
       all 117 items pass, and the worst link hop holds by +12.5 ps at FF
       (release record, section 3)
   * - R14
     - A variable-to-check list made in slot 63 with d_c = 1 crosses the
       step boundary with the parity of the old step. Under the old roles the
       receiver holds the oldest position, so the list is replaced by a
       certain list from the wrong position.
     - serious
     - A variable-to-check list carries the parity of the step whose row
       uses it. Check-to-variable lists keep the parity of the row that made
       them.
     - bench against the model from the first step of every frame
   * - R15
     - Both channel banks were rotated by 90 degrees, which a FinFET process
       cannot manufacture. Placement, DRC and LVS pass on the abstract views.
     - serious
     - Macros are placed only at R0, MX, MY or R180, with the pin edge
       vertical and facing the logic. The engine floorplan was derived again.
     - floorplan check of macro orientation
   * - R16
     - A step that starts a few cycles after the previous one ends puts the
       old rows' macro writes on top of the new reads.
     - serious
     - Steps start only on the boundary of a free-running slot counter,
       rows in flight drain during a wait, and transmit queues move only in
       active slots.
     - bench runs with random back-pressure, compared with the model
   * - R17
     - The source alone is reset after 70 beats of position 5 and restarts a
       frame. A counting intake takes the new beats as the rest of the old
       frame, and every later frame is cut in the wrong place.
     - serious
     - ``llr_first`` always starts a frame. A partly loaded position is
       dropped and the old frame is terminated.
     - bench run ``test=truncate``
   * - R18
     - ``rst_n`` asserted just before an edge drops ``llr_ready`` inside the
       source's setup window, and the source can lose its place.
     - serious
     - ``rst_n`` is synchronized on both edges, and ``llr_ready`` and
       ``dec_valid`` are low from the third rising edge after ``rst_n``
       falls, the edge before the spine enters reset.
     - bench assertion that both change only after rising edges, runs
       ``test=decoder_reset`` and ``reset_entry``
   * - R19
     - One beat of the next frame arrives after a frame ends and the source
       then waits for output. Neither step condition holds, so the window
       never steps.
     - serious
     - The window drains whenever its newest position is terminating or
       empty, in groups of four empty steps that leave a partly loaded bank
       alone.
     - bench run ``test=drain``, drain timing bench
   * - R20
     - After a frame's terminating position, empty positions hold stale
       words. Their check-to-variable lists reach the terminating position,
       whose own lists toward the last data position then stop being
       certain.
     - serious
     - The coupling register replaces every check-to-variable list into a
       terminating position with a no-information list.
     - bench against the model with frames followed by silence

2. Review of the first full pass
================================

The run records, layouts, constraints and pending list of the first full
pass were read against the requirements, without running a flow. Each
finding below names the run or test that shows its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - P1
     - The tile held 8,531 hold buffers and the engine 6,392, most on scan
       links. Chains were stitched before the tree, so neighbouring flops of
       a chain hung on different leaves, and hold was repaired with a flat
       15 ps margin.
     - serious
     - Chains are reordered by clock leaf after the tree
       (``scan_restitch.tcl``). The wire RC of the estimates is fitted to
       extraction, and the margins follow from the measured loss: 10 ps in
       the engine, 14 ps in the tile.
     - hold buffers by class before and after (Hold buffers record),
       runs E7 and E9 (6,392 and 1,738), T3 and T5 (8,531 and 4,053), and
       the release runs E13 and T9 (1,868 and 4,668)
   * - P2
     - The post-route repair stage broke a routed engine. Its database,
       written after extraction in the same session, lost minimum-area
       patches and wire ends, and its reroute started from about 1.3
       million violations.
     - serious
     - Extraction runs in a side session, and only the changed nets are
       rerouted after an incremental global route.
     - ``make eco-demo``: a hold buffer removed from a scan link of run E7
       is repaired and routed clean, and ``routing`` and ``drc`` pass
       (Repair stage record). On run E10 the stage lost one net's wire
       and left four corner-spacing markers that failed the sign-off. The
       first is fixed, and the stage now stops on markers left after its
       rounds (closure record, section 5). The release's engine run E13
       needed no repair, so the stage has not met a routed miss since
   * - P3
     - The tile merged an engine GDS that was rewritten after the tile's
       build, so ``lvs`` and ``drc`` failed on a stale copy.
     - serious
     - Every tile stage is keyed on the content of the engine's database
       and GDS and of the views written from them.
     - ``make tile-current`` and ``make tile-current-bad`` (a changed
       engine GDS reruns the views and the merge), and the tile's ``lvs``
   * - P4
     - The engine's ``rtl`` check failed on 170 registers of the variable
       node's arrays, with the cause not found.
     - serious
     - Synthesis widened the register arrays into wide words and named the
       flops by them. Arrays are now mapped word by word before synthesis,
       so each flop keeps its RTL name.
     - ``rtl`` on the new netlist, and the engine's whole run (Engine
       sign-off record, section 5)
   * - P5
     - The flow's static analysis read 11.6% and 10.9% at the tile while
       the sign-off read 1.77%.
     - serious
     - The flow's figure came from its current model (one SPEF read before
       the per-corner reads, engines at 0 W); the grid and sources equal
       the sign-off's. The tile's report now runs the analysis after the
       per-corner reads with each engine's power.
     - Tile static drop record, both figures per rail
   * - P6
     - Every scan port sat on the south edge, and the scan inputs of the
       northern engines missed setup and hold at SS. ``scan_en`` and
       ``test_mode`` had no buffer tree (6,491 slew misses).
     - moderate
     - The scan ports of the northern engines' chains are on the north
       edge. ``scan_en`` has its own tree and ``test_mode`` a port buffer
       and leaf buffers, both repaired for slew during placement.
     - ``electrical`` and ``slack`` of the tile in both modes
   * - P7
     - The SDC sources the sign-off tool's helper for port latencies, which
       chip integration cannot read.
     - moderate
     - Hand-off SDC of each level, mode and corner written with numeric
       latencies.
     - the hand-off SDC read alone in sta gives the sign-off's slack at
       every endpoint (Hand-off views record)
   * - P8
     - No SDC limited clock-path transition.
     - moderate
     - 80 ps in every SDC for ``clk``, and 120 ps for ``hclk``, whose
       pin drives 134 um of wire across the cell-free west channel to a
       repeater that the clock-tree stage places on the spine's first
       row. The tree's drivers are sized and split until the estimate
       reads 64 ps.
     - ``make clock-slew`` at SS, FF and TT in both modes, in
       ``make final-checks``; ``make clock-slew-bad``. On the release runs
       E13 and T9 every pin passes, the worst being 68.2 ps in the engine
       and the tile's ``hclk`` port wire at 104.6 ps against its 120 ps,
       both at SS (release record, section 3). On runs E17 and T17 every
       pin passes, the worst being the ``hclk`` repeater's input at
       81.5 ps at SS (run T17 record, section 4)
   * - P9
     - Mutant survivors (tile 1, 7, 23, 91, 101, 103, 105, 110; engine 16,
       93, 101) were listed as hard to observe.
     - moderate
     - A bench case whose decisions turn on low-reliability list entries,
       and four STATUS reads after a fabric reset. The bench cannot compare
       engine-port lists, since a bench may not reach inside the design;
       the remaining survivors are argued equivalent.
     - mutant runs: tile 29 of 30 and 16 of 20, engine 30 of 30 and 18 of
       20; the arguments for tile 23, 91, 101, 103, 110 and engine 93, 101
       (Verification record, section 5.1). Tile 110 holds only for resets of
       at least the specified 8 cycles.

3. Review of release 1.0
========================

The findings below were read from the release 1.0 record, run table,
sign-off configurations, constraints, bus plan and layout pictures. Q4 and
Q6 ask for hold work on the released layout, which release 1.1 does not
take up.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - Q1
     - Release 1.0 came from five commands on one clone that was pulled
       forward after three fixes.
     - moderate
     - One ``make signoff`` from a clean checkout of release 1.0.
     - exit 0 with both levels SIGNOFF PASS and the record's netlist and
       SPEF sums; on release 1.1 (commit d050912), exit 0 after 3 h 11 min
       with all three configurations SIGNOFF PASS and every view sum of
       both records (release 1.1 record, section 1.1)
   * - Q2
     - The bus plan's inputs table printed the build machine's absolute
       paths.
     - minor
     - Paths are printed from the repository root.
     - the tables regenerated from runs T9 and E13, 149 of 149 items as
       before
   * - Q3
     - R9 and R13 said "not yet run", the tile configuration put every scan
       port on the south edge, and the integration notes mixed runs T8 and
       T9.
     - minor
     - The text names the runs that were made, and T9 figures replace T8's
       where T9 was measured.
     - this table, the tile configuration and the integration notes
   * - Q4
     - The tile carries 4,668 hold buffers, 16.5% of its cells.
     - moderate
     - not taken up: the hold work needs a new tile build, which release
       1.1 avoids
     - open
   * - Q5
     - ``make eco-demo`` started from a folder that a clean checkout does
       not have.
     - minor
     - It starts from the routed engine and the sign-off parasitics that
       ``make signoff`` leaves.
     - one run on engine run E13: the planted miss was repaired, and the
       cleanup stopped on 8 markers at held neighbours (repair stage
       record, section 7), which stays open
   * - Q6
     - The engine closes with setup +10.0 ps and hold +1.8 ps.
     - moderate
     - not taken up: release 1.1 does not change the engine
     - open
   * - Q7
     - The GDS sums of the release record changed with the write date.
     - minor
     - GDS views are summed with their date fields cleared.
     - ``make gds-sum-bad``; two writes of each release 1.0 layout give
       equal sums (release 1.0 record, section 4)

4. Review of release 1.1
========================

The findings below were read from the ECO's run record, its sign-off
configuration and stage script, the release 1.1 record, the verification
record and the layout pictures. S1, the reroute of every signal net of the
top level by the ECO, stays with the release 1.1 record and the ECO's run
record (section 3). S2 and S5 belong to the area and power recovery, whose
starting point is runs E14 and T11 of the sources that hold release 1.1's
function.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - S2
     - The routed-database repair stage still leaves 8 markers at held
       neighbours after its cleanup (``make eco-demo`` on run E13), and the
       tile has no such stage.
     - moderate
     - engine: held metal near the routed nets is copied as obstructions,
       whose corners the router judges (Repair stage on the routed engine,
       section 8); tile: not taken up
     - engine: ``make eco-demo`` on run E14, one cleanup round, sign-off
       routing and drc pass; tile: open
   * - S3
     - FAILED_FRAMES reaches 33 in the bench, so bits 6 to 31 never toggle.
     - minor
     - A formal proof of the counter in SBY (smtbmc, z3): it adds exactly
       one at a counted failed frame, holds otherwise, clears on the
       decoder reset and wraps from all ones to zero.
     - ``make counter-proof`` in CI and in ``make signoff``; ``make
       counter-proof-bad`` fails on bit 20 stuck at zero (verification
       record, section 8)
   * - S4
     - The ECO's bench patch read its vectors from the ECO's copy, so the
       patched bench could not run on main's sources.
     - minor
     - The sources hold the change, and the bench reads tests/cases.
     - ``signoff run --only lock,design,bench,coverage,mutants`` on both
       levels in CI
   * - S5
     - Release 1.1 keeps release 1.0's clock and hold picture (4,766 hold
       buffers at the tile top, 1,868 in each engine; engine setup +10.0 ps
       and hold +1.8 ps).
     - moderate
     - the area and power recovery: joined engine trees, delay cells and
       RVT launch flops at the tile (see T4 in section 5)
     - in progress: hold buffers 1,250 in the engine (run E16) and 1,107
       at the tile top (run T14), engine setup +21.8 ps and hold +4.7 ps;
       tables before and after in the recovery record, sections 8 to 10


5. Review of runs E14 and T11
=============================

The findings below were read from the run record of runs E14 and T11, its
baseline tables, the pending list, the counter proof, the engine's Liberty
view and the routed picture of run T11. They are worked in the area and
power recovery, whose runs are recorded in runs/recovery.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - T1
     - The engine's Liberty view takes every input at an ideal edge and
       states no transition limit, so the tile drove engine inputs at up to
       292 ps unseen; flat timing read -46.1 ps on ``scan_in[12]`` where the
       tile's sign-off read +26.5 ps.
     - serious
     - The view states a 60 ps transition limit on every data input, with
       setup written at that edge and hold at an ideal edge; the tile's
       repair meets the limit and keeps its repeaters.
     - run T12 (990 of 996 inputs within the limit, the six misses traced
       to buffer removal) and the full build of the recovery (recovery
       record, sections 3, 5 and 8)
   * - T2
     - The clock-tree stage of run T11 logged 1,975 hold buffers while its
       database held 4,035.
     - moderate
     - One ``repair_timing`` made all of them in four passes, and RSZ-0032
       counts the last pass only. Every stage now logs its own count, and
       the baseline tables fail where the log and the database disagree.
     - recovery record, section 2; the stage counts of runs T12 to T15
   * - T3
     - The SRAM models charge clock-pin energy on every edge and each macro
       carries the specification's estimate, so a saving at the macros
       would be overstated.
     - minor
     - No change was made at the macros. The goals are set on power
       without the macros, and the gating study gives its savings as
       estimates of register power only.
     - recovery record, sections 1 and 7
   * - T4
     - Unshared clock arrival drives the link, pass-through and scan hold
       buffers at the tile and the engine's 'other' class.
     - moderate
     - Engine: no dummy loads, gates and SRAM clocks tapped on the register
       tree. Tile: delay cells, RVT launch flops on one-leaf scan steps;
       earlier taps were judged and dropped.
     - recovery record, sections 4, 6 and 8

6. Review of the changed engine clock plan
==========================================

The engine's clock structure changed in the recovery (the register tree
joined with the gates and SRAM clocks through tap buffers), so the changed
plan was read once more against the requirements alone, with no run
record, by a reviewer who had no part in it. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - U1
     - The plan opened the clock gates only in test, so during a
       functional reset with the window empty a gate's enable stays low
       and the flops behind it keep their state.
     - serious
     - The plan now states what the design does: the gate wrapper opens
       while its domain's reset is asserted (finding R5).
     - the four-state reset simulation and the bench's reset tests (R5),
       both passing on run T14's build
   * - U2
     - The 80 ps SRAM lead, set at SS, shrinks at FF with the tree, and the
       macros' 50 ps hold time rests on a typical-only model.
     - moderate
     - The plan marks SRAM input timing as an estimate. Hold at every SRAM
       data pin is timed at FF by sign-off with the 10% SRAM derates.
     - sign-off hold at FF of run E16, +4.7 ps over all endpoints
   * - U3
     - Gated branches are bounded only on the early side, so a late branch
       can cost hold on a scan step in shift and setup in func.
     - moderate
     - The plan states that a late branch is judged by sign-off's setup
       and hold at SS and FF in both modes; a two-sided window in the tap
       script is not taken up.
     - sign-off slack of run E16 in both modes (+21.8 ps setup, +4.7 ps
       hold)
   * - U4
     - The spine's tree cannot match the engine's insertion delay at every
       corner, because the two trees scale differently from SS to FF.
     - moderate
     - The plan now says that the spine is balanced at SS and that the FF
       remainder is covered by the link hops' hold repair and checked by
       flat timing at FF.
     - flat timing at FF of runs E15 and T14: every link hop holds, worst
       +12.9 ps
   * - U5
     - The mean that the taps aim at was defined over registers that the
       taps themselves move.
     - minor
     - The plan defines it as the mean arrival of the ungated registers
       at SS.
     - the plan
