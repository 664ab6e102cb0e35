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
