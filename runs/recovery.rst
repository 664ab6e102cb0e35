.. ===========================================================================
.. recovery.rst : area and power recovery runs
.. ===========================================================================

=========================
Area and power recovery
=========================

1. Starting point
=================

The recovery starts from runs E14 and T11, the full build of the folded
sources (runs/baseline.rst). Its goals are written into the sign-off
configurations as ``[[goal]]`` entries, except the hold-buffer and SLVT
bounds, which the baseline step of ``make signoff`` checks. The goals and
the baseline figures are listed in the following table.

=============================== =============== =============== =========== ===========
Figure                          Engine E14      Engine goal     Tile T11    Tile goal
=============================== =============== =============== =========== ===========
hold buffers, final database    1,868           at most 1,200   4,528       at most 1,500
power without macros (mW)       20.16           at most 18.2    20.47       at most 18.4
power (mW)                      51.24           at most 51.24   225.42      at most 225.42
cell area (um2)                 6,676.6         at most 6,620   4,243.9     at most 4,100
setup at SS, both modes (ps)    +10.0           at least +15    +26.5       at least +25
hold, both modes (ps)           +1.8 (FF)       at least +3     +4.5        at least +4
SLVT share of cells             1.2%            at most 5%      3.3%        at most 5%
=============================== =============== =============== =========== ===========

The testbench, the counter proof and the vectors are locked for this
work. The bench is run unchanged on every candidate.

2. Hold buffers of the clock-tree stage
=======================================

The clock-tree stage of run T11 logged 1,975 hold buffers inserted while
its database held 4,035. All 4,035 come from the one ``repair_timing``
command in flow/tile/cts_post.tcl. The resizer names its hold buffers in
one running sequence, and the names in ``cts.odb`` run from hold6130 to
hold10167 with three single gaps::

    hold6130 .. hold7891    1,762 buffers
    hold7893 .. hold7910       18 buffers
    hold7912 .. hold8191      280 buffers
    hold8193 .. hold10167   1,975 buffers

The buffer column of the repair's progress table starts again from zero
at each gap (1,762 at iteration 1,130, then 10 at iteration 1,140, 2 at
1,150 and 8 at 1,440), and the closing RSZ-0032 line repeats the count of
the last pass only. The missing name at each restart is a buffer that the
resizer inserted and took back out before it started again. On run T9 the
repair ran in one pass, so its log and database agreed (4,067), and the
engine's clock-tree stage of run E14 also ran in one pass (hold3082 to
hold4839, 1,758, as logged).

The same table shows where the buffers went. From iteration 890 to 2,210
the total negative slack stayed at -414.4 ps while about 1,300 buffers were
inserted, mostly on scan links (SI pins) of distinct registers. Those
endpoints met hold already and were lifted from between 0 and 14 ps to the
stage's 14 ps margin, so the margin alone costs well over a thousand
buffers at the top.

Each stage now counts the hold buffers of its own database after its
repair (flow/scripts/hold_tally.tcl, FLW-1410, at the end of the
clock-tree stage, after global route and in the engine's routed repair),
and the baseline tables take the logged column from that count. They fail
when a stage's count and its database differ, which was seen once on a
copy of run E14's log with the count changed by one::

    baseline: FAIL: .../4_1_cts.log: the stage logged 1757 hold buffers, its database holds 1758

3. Engine input transitions
===========================

The engine's timing views are written without the driving cell of the
engine's SDC, so every input constraint is taken at an ideal edge, and the
views carried no transition limit. The tile could therefore drive an engine
input at any slew. On run T11, read at SS with the tile's extracted
parasitics, the engine's 996 data inputs had a median slew of 27 ps and a
90th percentile of 50 ps, but some groups were far slower. The following
table lists every group with a pin over 40 ps.

============== ===== ======== ========= ======== ======== ========
Input group    Pins  Mean     Worst     Over 40  Over 60  Over 80
============== ===== ======== ========= ======== ======== ========
scan_in        16    144.3    292.2     15       15       15
ctl_step       4     235.9    270.6     4        4        4
ctl_role       8     131.1    266.9     6        6        6
feed_bank      4     102.4    228.9     4        3        1
feed_data      512   25.2     226.2     84       41       24
scan_en        4     150.2    211.8     4        4        4
feed_valid     4     52.3     97.4      2        1        1
rst_n          4     66.7     84.6      3        3        1
test_mode      4     56.8     72.2      4        2        0
v2c_in_data    196   31.2     55.5      26       0        0
feed_addr      32    32.9     53.9      4        0        0
ctl_bank       4     41.8     54.2      2        0        0
c2v_in_data    196   27.4     46.8      1        0        0
============== ===== ======== ========= ======== ======== ========

Slew is in ps. Most engine inputs enter an HB4xp67 hold cell, whose delay
rises steeply with its input slew (273 ps at 135 ps against 167 ps on run
T10 for ``scan_in[12]``), which is the flat-timing miss of runs/baseline.rst,
section 4.

The engine's views now state a transition limit of 60 ps on every data
input (scripts/views/input_limit.tcl, used by both the hand-off views and
the tile's own views). Setup constraints are written with a 60 ps input
transition and hold constraints at an ideal edge, so each is the worse
case for its check within the limit. Each data input pin of the Liberty
view carries ``max_transition : 60``, which the tile's ``repair_design``
meets and its sign-off checks. Against run E14's committed slow view the
setup constraints rise by 17.7 to 20.3 ps (9.4 ps on ``test_mode``) and the
hold constraints are unchanged. Read with the new view, run T11 breaks the
limit on 79 engine pins, with ``u_engine3/scan_in[0]`` the worst at
292.2 ps against 60 ps.

4. Tile hold buffers
====================

4.1 Cause by class
------------------

Run T11's clock-tree stage was run again from its placement at six
threads, and the database was kept just before its hold repair. It gave
run T11's figures exactly (2,623 endpoints under the margin, 1,975 buffers
in the last pass, 493 at global route). The hold slack of each class before
repair is given in the following table, at FF against the stage's 14 ps
margin, with the clock arrivals as medians (launch early, capture late).

=================================== ========= ========================= ==========================================
Class                               Endpoints Slack before repair (ps)  Cause
=================================== ========= ========================= ==========================================
scan, both flops on one leaf        1,319     12.2 to 14.0, median 13.6 clock to QN of SDFHx1_L, less the SI hold
                                                                        time and 10 ps uncertainty, just under the
                                                                        margin; 1,524 of run T11's 1,965 scan
                                                                        buffers sit on such steps, one each
scan, across leaves                 321       median +5.4               early and late derating between branches
                                                                        (launch 283 ps, capture 328 ps)
pass-through                        512       median -11.6, worst -24.3 reference register early (266 ps) with a
                                                                        0 ps input delay against stage 1 captured
                                                                        late (325 ps), about 26 ps a bit
link                                221       median -7.5               engine output registers (clock pin 137 ps
                                                                        early) against stations captured late
                                                                        (331 ps)
other                               242       median +5.0, worst -33    mostly ``llr_data`` and ``dec_ready`` into
                                                                        the intake and ``u_hd``
=================================== ========= ========================= ==========================================

4.2 Trials at global route
--------------------------

Three trials ran from run T11's placement through the clock tree and
global route at six threads, with run T11's engine views: t0 is run T11's
flow, t1 allows the HB delay cells for hold from the clock tree on, as the
engine does, and t2 adds a setup margin of 20 ps in repair and a swap of
the launching flop of every one-leaf scan step that sits near the margin
to its RVT twin, where its setup slack allows. Their figures are listed in
the following table.

=================================== ==================== =================== ====================
Figure at global route              t0 (run T11's flow)  t1, delay cells     t2, kept
=================================== ==================== =================== ====================
hold cells after the clock tree     4,035                2,591               1,229
hold cells after global route       4,528                2,842               1,289
  scan / link / pass-through        1,965 / 633 / 1,588  1,866 / 244 / 512   347 / 241 / 512
  other                             342                  220                 189
hold cell type                      BUFx2_R              HB4xp67_R           HB4xp67_R
setup at SS (ps)                    +17.0                +8.5                +24.3
hold at FF (ps)                     +12.9                +11.9               +13.8
cell area (um2)                     4,243.9              4,202.2             4,043.8
SLVT cells                          941                  942                 942 (3.7%)
RVT swaps of scan flops             none                 none                3,925
=================================== ==================== =================== ====================

The delay cells cut the pass-through class to one cell a bit and the link
class by two thirds, but hold repair then spent setup down to the old 5 ps
margin (t1, +8.5 ps). With 20 ps kept in hand, and the one-leaf scan
steps lifted by the RVT launch flop (about 6 ps more hold at FF) instead
of a cell each, t2 holds 1,289 cells, 3,239 fewer than run T11. No hold
cell drives more than 19.7 um or one load. The figures rest on global-route
estimates. Detailed route, extraction and sign-off were not run in these
trials.

Two levers were dropped after reading the slack. An earlier tap for the
first pass-through stage would move the need to the first-to-second
segment, which holds only 18.1 ps at FF, and an earlier tap for the
sending stations would move it to the second link hop, which holds as
little as 20.4 ps. Lock-up latches on the 321 scan steps across leaves
would each need about 10 ps, which one delay cell gives in a third of the
area.

5. Run T12: the input limit at the tile
=======================================

Run T12 is the tile's flow of run T11 with the engine views' 60 ps input
limit and the stage counts of section 2, built from synthesis on run E14's
engine at four threads (``make -f flow/tile.mk tile-final TILE_CORES=4``,
commit 960740c). Its clock-tree stage logged one repair pass of 3,934 hold
buffers and global route 607 (4,541), each log line equal to its database.
Sign-off's ``parasitics``, ``slack`` and ``electrical`` checks were run on
it alone, and flat timing at SS and FF in mode func on its outputs and
those of run E14.

The limit reached almost every input. The slowest group of run T11,
``ctl_step`` at up to 270.6 ps, read 29.4 ps, and of the 996 data inputs
990 stayed within 60 ps (median 25.6 ps). Six long scan inputs did not::

    fail slew/func/SS: 6 pins over; worst u_engine2/scan_in[0] 0.1808 ns (at most 0.06), u_engine1/scan_in[0] 0.1392 ns (at most 0.06)

At placement each of them was driven through two repeaters, a BUFx3 and a
BUFx2 beside the engine. The clock-tree stage's setup repair removed six
buffers and global route's seven (RSZ-0059), among them the BUFx2 beside
the engine on each of these nets, and no later step checks slew. Flat
timing failed on the same input (102 of 103 items)::

    FAIL  func/SS whole design   setup -8.9 ps scan_in[8] -> u_engine2/v2c_in_data_q[34]$_DFF_P_/SI

against -46.1 ps on run T11, and the tile's own hold at FF read -0.23 ps
on ``scan_in[16]`` to ``u_passthru.stage2_q[499]``. The tile's repair now
skips buffer removal (``SKIP_BUFFER_REMOVAL``), so the repeaters that
repair_design places stay.

6. Engine clock tree
====================

6.1 Diagnosis
-------------

Run E14's tree was read on its clock-tree database with the SS and FF
views, the engine's SDC, propagated clocks and the fitted placement RC.
The tree builder had built two trees from the clock pin. The 4,106
ungated registers hung on one (a five-level H-tree), and the 33 clock
gates and six SRAM clock pins on another, and both were padded to one
latency with 47 BUFx12f delay buffers: 87 ps ahead of the register tree,
up to 136 ps ahead of the gates and 160 to 253 ps ahead of the SRAMs. The
latest sink of the design was an SRAM clock (371.6 ps at SS). A register's
mean arrival at SS of 327 ps was made of 32 ps of port and pin, 74.5 ps of
padding, 7.8 ps of gate balance, 19.4 ps of gate and 193 ps of tree
buffers, 9 to 12 cells from the pin.

Gated and ungated registers shared nothing below the clock pin, so every
path between them carried the on-chip variation of both trees. Of the
1,099 'other' hold buffers of the clock-tree stage, 533 sat on such paths,
509 between the branches of two gates and 57 inside one branch, with a
mean skew of 31.5 ps (capture late less launch early, at FF). A further
207 fed SRAM write inputs through logic, because the SRAM clocks arrived
about 60 ps late at FF against the macros' 50 ps hold time. The tree
builder had also added 486 dummy loads (71.6 um2, 175 of them SLVT),
which were the 337 'tree inverters' and 63 of the 802 'tree buffers' of
the baseline table.

6.2 Trials at global route
--------------------------

Four trials ran from run E14's placement through the clock tree and global
route at six threads. T1 builds the tree without dummy loads. T2 adds
flow/scripts/clock_taps.tcl after the tree is built: the padding ahead of
the register tree is bypassed, each clock gate and each SRAM's last clock
buffer gets a tap buffer on the register-tree net whose arrival brings its
branch nearest the mean register arrival (the SRAMs 40 ps ahead), and the
second tree is removed. T3 adds copies of the two gates whose registers
spread widest. T4 is T2 with the SRAMs tapped 80 ps ahead. The figures
are those of one-corner sessions at each stage, with global-route
parasitics and the stage's SDC, which reproduce run E14's logged setup of
+7.46 ps. They are listed in the following table.

=================================== ================= ================= ================= ================= =================
Figure                              E14               T1                T2                T3                T4, kept
=================================== ================= ================= ================= ================= =================
hold buffers, clock tree            1,758             1,590             1,219             1,321             1,114
  scan / link / sram / other        369/233/57/1,099  344/271/49/926    284/273/0/662     298/289/0/734     286/281/0/547
hold buffers, global route          1,868             1,657             1,264             not run           1,162
tree buffers / inverters / gates    802/337/33        736/0/33          716/0/33          751/0/43          719/0/33
insertion delay at SS (ps)          246.6 to 372.8    222.5 to 341.8    163.5 to 307.7    213.5 to 323.0    141.5 to 325.8
insertion delay at FF (ps)          152.2 to 216.7    136.8 to 195.7    106.2 to 178.7    128.2 to 182.8    89.6 to 184.0
setup at SS (ps)                    +7.46             +13.57            +8.48             -21.59            +8.03
hold at FF (ps)                     +10.09            +10.02            +10.01            +9.28             +10.02
cell area (um2)                     6,673.4           6,569.1           6,523.6           6,528.7           6,513.8
SLVT cells                          515               226               316               269               321
=================================== ================= ================= ================= ================= =================

T3's figures are at the clock-tree stage only. From T2 on the earliest
sinks are the SRAMs, clocked early on purpose. In T4 the registers alone
arrive over 277.9 to 323.5 ps at SS, at most 27.1 ps from their mean.
With the trees joined, 22 of T2's 662 'other' buffers have no common point
against 533 before, and tapping the SRAMs 80 ps ahead removes the buffers
on register-to-SRAM write paths (their input setup kept more than 150 ps
at SS). A clock-power estimate with the flow's default activity fell from
9.28 to 7.75 mW (typical corner), which is not the sign-off's figure.

T3 gave more hold buffers and lost setup, so it was dropped. The setup
loss of T2 (+8.5 against T1's +13.6 ps) came from the ``test_mode`` input
into the SE pin of the output lists' gate, whose clock the taps reach
early (105 ps). Functional mode now defines ``test_mode`` at 0 in the
engine's SDC, as the tile's does, and the engine's repair keeps 15 ps of
setup in hand instead of 5 ps.

7. Clock gating study
=====================

The workload run of the bench (``+test=workload``, 17,703 cycles) was
repeated in a Verilator build with counters bound into the RTL, which
counted at every clock edge after reset whether each register bank loaded
or held. The banks that hold most of the time and are not yet behind a
gate are listed in the following table, with flop counts from the
synthesized netlists of runs E14 and T11. The power each wastes is an
estimate: flops, times the hold share, times the clock-pin energy of
SDFHx1 while holding (1.25 fJ in the kit's TT view) at 1.125 GHz, plus
0.1 uW a flop for its hold multiplexer.

================================================ ===== ========= ======== ================
Bank (unit)                                      Flops Hold      Enable   Waste (uW, est.)
================================================ ===== ========= ======== ================
bubble value and symbol of each node (cnu)       648   76%       yes      761
build_list entries 1 to 5 of each node (cnu)     640   77%       yes      752
bubble pointers of each node (cnu)               378   66%       yes      389
build_list entry 0 of each node (cnu)            144   83%       yes      183
feed input registers (engine)                    137   82%       none     157
variable-node pipeline (vnu)                     1,370 8%        none     145
candidates at window start (cnu)                 198   42%       none     118
intake feed stations (top)                       356   85%       none     423
coupling stations (top)                          1,200 23%       none     393
decision output beat (top)                       66    94%       yes      93
intake beat buffer entries 0 and 1 (top)         114   55%, 74%  yes      115
window step tables (top)                         37    99.8%     yes      56
================================================ ===== ========= ======== ================

Gating every bank with an enable (one gate for each bubble pointer,
bubble pair and build_list entry of the 18 nodes, 250 gates an engine,
and 12 more gates for the slot records, the intake, the window and the
decision output) was estimated to save 1.82 mW an engine, against the
1.96 mW that the engine's goal needs, and 0.30 mW at the top against
2.07 mW. Most of the top's register power lies in banks with no enable.
On that RTL the locked bench passed at both levels, coverage stayed at
100% of lines and branches, and the mutants check passed with two new
survivors in the engine (a gated receive record's valid stuck at 1, and the
enable of the sixth build_list entry of one node stuck at 0, an entry that
the bench rarely fills). Compared edge by edge with the sources, every
tile and engine output was equal on the workload, stall, AHB, truncation
and drain tests. In the reset tests, registers without a reset behind a
new gate load their input at the edge on which reset starts, because a
gate opens during reset, so one engine's ``hd_index`` differed on that edge
while the spine's stations were already in reset. No tile output
differed.

The gated engine was placed (37,519 cells and 6,135.7 um2 against 38,601
and 6,217.9 um2 for run E14 placed, with 279 clock gates) and taken into
the clock-tree stage of run E14's flow at four threads. Its setup repair
started at -104.7 ps on 6,925 endpoints, all of them SE pins of scan flops
and clock gates, on ``scan_en`` and ``test_mode``, which the engine's
functional SDC timed as data. After 860 iterations it stood at -11.3 ps
on the same endpoints and was stopped. A second trial held ``scan_en`` at 0 in the engine's functional SDC, as the
tile's does, on the flow of section 6 (clock taps, 15 ps setup margin),
and ran through global route at four threads. It is compared with the
same flow on the ungated sources in the following table (the clock-tree
and global-route stages of run E15, section 8, whose SDC still times
``scan_en`` as data).

=================================== ============= =============
Figure at global route              Ungated       Gated
=================================== ============= =============
clock gates                         33            279
delay buffers ahead of gates        6             206
hold buffers, clock tree            1,235         1,821
hold buffers, global route          1,303         1,896
setup at SS (ps)                    +30.8         +37.9
hold at FF (ps)                     +10.0         +10.0
standard-cell area (um2)            6,610.5       6,830.5
=================================== ============= =============

The 246 added gates meet timing, but their branches cost 593 more hold
buffers and 200 more delay buffers, so the gated engine would trade the
area and hold-buffer goals for about 1.8 mW (estimate). The gating was not
taken into the sources. Fewer and coarser gates (one for the bubble
registers of a whole node, say) are the next step.

8. Runs E15 and T14
===================

Runs E15 and T14 are ``make signoff`` on the sources with the levers of
sections 3 to 6 (commit 71c328f, in a new clone whose build folder kept the
engine's stages up to the detailed route of an interrupted run of commit
69e5695; no input of those stages differs between the two commits). The
engine's sign-off failed on four checks::

    FAIL  electrical   slew/func/SS: 34 pins over; worst u_cnu.backward_node[1].u_ecn.u_hold_gate.u_icg/SE 0.5613 ns (at most 0.32)
    FAIL  rebuilt      views/engine/ldpc_engine_slow.lib: 1823 entries differ from build/views/engine/ldpc_engine_slow.lib
    FAIL  goals        logic_power_mw
    FAIL  record       (runs/signoff.csv holds release 1.0's engine rows)

The slew miss is the ``test_mode`` net. With ``test_mode`` held by case
analysis in both of the engine's modes, the resizer left its one net to
the 33 clock gates' SE pins unbuffered. The engine now builds a buffer tree
for it in scan stitching (``SCAN_STATIC_PORTS``), as the tile does.
``rebuilt`` compares the committed views with the build's, which differ
after any change of the layout, and ``record`` compares the figures with
the recorded release rows. The baseline step stopped on the routed repair,
which had inserted 61 hold buffers without printing its command, so the
stage now logs it. The engine's tables, made by the same script from the
build with the command line added to a copy of the stage's log, are given
below.

::

    Hold buffers of the engine by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      10 ps                   284      356        0        0      595    1,235    1,235
    global route    10 ps                     5       27        0        0       36       68       68
    routed repair   10 ps                    20        0        0        0       41       61       61
    final database                          309      383        0        0      672    1,364

    Power of the engine on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               5.06    10.1%
    registers                   8.82    17.6%
    combinational logic         5.01    10.0%
    hold buffers                0.04     0.1%
    macros                     31.08    62.1%
    total                      50.02

    Clock latency of the engine from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               216.0/259.7     128.8/151.2
    clk     over all sinks                   136.8/282.5      80.4/172.7
    Clock tree cells of this level: 700 buffers, 0 inverters, 33 clock gates

    Slack, size and wire length of the engine
    func   setup at SS +15.5 ps, hold +8.1 ps (worst of SS and FF)
    shift  setup at SS +1865.6 ps, hold +8.1 ps (worst of SS and FF)
    cells 40,656, cell area 6,527.4 um2, wire length 262,098 um
    threshold LVT 15,019, RVT 25,348, SLVT 217 of 40,584 standard cells (SLVT 0.5%)

Against run E14 the engine holds 504 fewer hold buffers (1,364 against
1,868), 1,053 fewer cells and 149.2 um2 less area, draws 1.22 mW less
(18.94 against 20.16 mW without the macros, 1.19 mW of it in the clock
network), and keeps +15.5 ps of setup and +8.1 ps of hold against +10.0
and +1.8 ps. The 'link' class, the hold buffers on the engine's port
inputs, grew from 243 to 383, and many inputs now pass two HB4 cells. Its
worst setup path is such an input (``feed_data[12]``, +15.5 ps), timed
from a gated reference register that arrives 259.7 ps late at SS. The
cause of the larger link class was not traced in this job.

The tile, run T14, was built on run E15's views at eight threads. Its
sign-off failed on six checks. ``rebuilt`` and ``record`` fail as at the
engine, and ``levels`` on the engine's FAIL. The other three are listed
below::

    FAIL  electrical   slew/func/SS: 4 pins over; worst u_engine2/test_mode 0.09687 ns (at most 0.06)
    FAIL  slack        setup/func/SS: -0.029963 ns (at least 0), scan_in[1] to u_engine0/scan_in[1]
    FAIL  goals        setup_slack_func_SS_ns -0.029963 (at least 0.025), logic_power_mw 19.545 (at most 18.4)

The view had put its 60 ps limit on ``test_mode`` too, which the tile
holds by case analysis and drives through a static tree. No arc of the
view depends on that pin once the engine's SDC holds it at 0, so an input
held by case analysis in the view's SDC no longer carries the limit. The
setup miss is a scan input timed in mode func: run E15's view asks for
scan data 105.8 ps before the engine's clock pin, where run E14's allowed
it 88 ps after, because the engine's scan inputs now pass two HB4 cells
(about 213 ps at SS) and their first flops are clocked earlier. Flat
timing shows the same path at -83.9 ps (116 of 117 items), and the bus
plan fails seven scan inputs the same way (142 of 149 items; its tables in
doc/bus_plan.rst stay those of run T11). The pass-through bus and every
link hop pass at both corners, and the scan
flushes of both levels, the reset simulation and the counter proof pass.
The final checks fail on one item, the engine's routed utilization
(50.0% against 52% +- 2 points), because the recovery took 149 um2 of
cells out of an outline that it keeps. The tile's tables are given below.
The tile's baseline step had stopped on 17 HB1 delay cells that
repair_design had placed as long-wire repeaters once the tile's late stages
allowed the delay cells; the hold count now reports those apart.

::

    Hold buffers of the tile by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      14 ps                   350       59      512        0      156    1,077    1,077
    global route    14 ps                     4       20        0        0        6       30       30
    final database                          354       79      512        0      162    1,107

    Power of the tile on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               4.63     2.1%
    registers                   7.89     3.6%
    combinational logic         6.86     3.1%
    hold buffers                0.17     0.1%
    macros                    200.06    91.1%
    total                     219.61

    Clock latency of the tile from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               347.1/407.1     218.5/252.8
    clk     over all sinks                   186.0/425.8     116.7/266.7
    hclk    reference register               175.2/207.3     107.4/125.1
    hclk    over all sinks                   171.7/219.7     104.6/134.7
    Clock tree cells of this level: 522 buffers, 229 inverters, 13 clock gates

    Slack, size and wire length of the tile
    func   setup at SS -30.0 ps, hold +8.6 ps (worst of SS and FF)
    shift  setup at SS +3183.2 ps, hold +8.6 ps (worst of SS and FF)
    cells 25,527, cell area 4,064.6 um2, wire length 415,195 um
    threshold LVT 7,782, RVT 16,583, SLVT 966 of 25,331 standard cells (SLVT 3.8%)

Against run T11 the top holds 3,421 fewer hold buffers (1,107 against
4,528), 3,114 fewer cells and 179.3 um2 less area, and draws 0.92 mW less
on its own logic (19.55 against 20.47 mW): 1.30 mW less in hold buffers
and 0.24 mW less in registers (the RVT launch flops), against 0.49 mW
more in combinational logic and 0.13 mW more in the clock network. The
spine's clock arrives about 100 ps earlier (reference register 407.1
against 507.3 ps, late, SS), following the engines' shorter insertion
delay. Its worst clock-pin slew is 41.4 ps at TT against 57.0 ps.

9. Runs E16 and T15
===================

``make signoff`` on commit 15890fe, with the engine's ``test_mode`` tree,
started in a new clone and picked up commits aafe032 (the routed repair's
logged commands) and 95c0e3b (no limit on inputs held by case analysis)
before the stages that read them. Its engine, run E16, passed every
sign-off check but ``rebuilt``, ``record`` and the power goal::

    SIGNOFF FAIL engine (not signed off): 26 passed; failed: rebuilt, goals, record

Run E16 gives setup +21.8 ps at SS and hold +4.7 ps at FF in both modes,
18.97 mW without the macros (50.04 mW in all), 6,522.4 um2 in 40,547
cells, a worst clock-pin slew of 31.8 ps, and 1,250 hold buffers (1,169
from the clock tree, 81 at global route, none from the routed repair,
which found no miss). Its routed utilization is 49.96%. The baseline step
failed on its hold-buffer bound alone, and ``baseline-bad`` failed both of
its planted cases as it must (a stage missing, and a bound of one
buffer). The engine's tables are given below.

::

    Hold buffers of the engine by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      10 ps                   278      353        0        0      538    1,169    1,169
    global route    10 ps                    16       11        0        0       54       81       81
    routed repair   not run, no miss          0        0        0        0        0        0        0
    final database                          294      364        0        0      592    1,250

    Power of the engine on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               5.10    10.2%
    registers                   8.82    17.6%
    combinational logic         5.01    10.0%
    hold buffers                0.04     0.1%
    macros                     31.07    62.1%
    total                      50.04

    Clock latency of the engine from its clock pin, rising edge, early/late (ps)
    Clock   Item                                      SS              FF
    clk     reference register               215.2/257.1     127.7/150.3
    clk     over all sinks                   133.8/282.4      78.5/170.0
    Clock tree cells of this level: 692 buffers, 0 inverters, 33 clock gates

    Slack, size and wire length of the engine
    func   setup at SS +21.8 ps, hold +4.7 ps (worst of SS and FF)
    shift  setup at SS +1871.9 ps, hold +4.7 ps (worst of SS and FF)
    cells 40,547, cell area 6,522.4 um2, wire length 261,592 um
    threshold LVT 14,922, RVT 25,234, SLVT 319 of 40,475 standard cells (SLVT 0.8%)

The tile of that build, run T15, holds 1,058 hold buffers (1,000 from the
clock tree, 58 at global route). Its sign-off failed only on ``rebuilt``,
``record``, ``levels`` (the engine's FAIL) and two goals::

    SIGNOFF FAIL tile (not signed off): 26 passed; failed: rebuilt, levels, goals, record
        fail logic_power_mw: 19.441 (at most 18.4)
        fail setup_slack_func_SS_ns: 0.007982 (at least 0.025)

With the limit off ``test_mode``, ``electrical`` passes, and the scan input
that missed on run T14 now meets setup: the worst path is ``scan_in[5]``
into ``u_engine1`` at +8.0 ps, against the goal of +25 ps. Hold is +9.4 ps,
the top's own logic draws 19.44 mW (219.61 mW in all), its cell area is
4,062.6 um2 in 25,493 cells, its worst clock-pin slew 45.5 ps at TT and
its IR drop 1.81%. The final checks of that build fail on two items, the
engine's routed utilization (49.96%) as on run E15, and the tile's
clock-pin slew at SS, where the ``hclk`` port wire reaches its first
buffer (``wire7186``, BUFx12f) at 124.8 ps against the SDC's 120 ps
(90.9 ps on run T11). Its cause was not traced. The scan flushes of both
levels pass. Flat timing passes 116 of 117 items: the whole design misses
setup in mode func at SS by 45.1 ps from ``scan_in[5]`` into ``u_engine1``,
the same kind of path as on runs E15 and T14, and every link hop and the
pass-through bus pass. The bus plan and the tile's baseline step of that
build had not finished when this record was written.

10. Open
========

The goals met and missed by the last runs are listed in the following
table, with the engine from run E16 and the tile from run T15 (hold
buffers and SLVT from run T14's tables where run T15 has none).

=============================== =============== =============== ============ ===============
Figure                          Engine E14      Engine E16      Tile T11     Tile T15
=============================== =============== =============== ============ ===============
hold buffers (goal)             1,868           1,250 (1,200)   4,528        1,058 (1,500)
power without macros, mW        20.16           18.97 (18.2)    20.47        19.44 (18.4)
power, mW                       51.24           50.04           225.42       219.61
cell area, um2                  6,676.6         6,522.4 (6,620) 4,243.9      4,062.6 (4,100)
setup at SS, ps                 +10.0           +21.8 (+15)     +26.5        +8.0 (+25)
hold, ps                        +1.8            +4.7 (+3)       +4.5         +9.4 (+4)
SLVT share                      1.2%            0.8% (5%)       3.3%         3.8% (5%, T14)
=============================== =============== =============== ============ ===============

The next steps are, in order:

* the engine's port inputs, which now pass two HB4 cells, so that the
  tile's scan inputs meet the +25 ps goal in mode func and flat timing
  passes: the engine's input registers against the reference register of
  its port budgets, or a minimum input delay that the tile's stations
  provide
* the engine's power, by fewer and coarser clock gates than the study of
  section 7
* the tile's combinational power, which grew by 0.49 mW with the input
  limit's repeaters and the larger setup margin
* the engine's utilization against the outline that the recovery keeps
* the routed repair stage at the tile (review finding S2), after which
  the pre-route hold margins can come down
