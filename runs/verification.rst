.. ===========================================================================
.. verification.rst : testbench, coverage, mutant and reference-model runs
.. ===========================================================================

=================
Verification runs
=================

1. Reference model
==================

The reference model decodes each frame through the window schedule of the
specification and is bit-exact on lists, decisions and failed-check counts.
``python3 model/ldpc_model.py girth`` reports a girth of 8 on six coupled
positions, and the termination system of the last data position has full
rank (128 pivots). Decoding at L = 6 over the generated cases is summarized
below, as printed by ``make vectors``.

============ ======= ========= ============================ ======================
Case         Frames  Eb/N0     Symbol errors before, after  Failed checks per frame
============ ======= ========= ============================ ======================
workload     3 x 12  4.0 dB    302, 28 / 323, 12 / 272, 18  40 / 19 / 23
basic        3 x 3   4.0 dB    79, 2 / 81, 3 / 74, 7        2 / 4 / 12
noisy        2 x 3   3.0 dB    110, 14 / 128, 43            16 / 43
erasure      2 x 3   4.0, 3.5  102, 36 / 135, 58            34 / 44
============ ======= ========= ============================ ======================

The near-threshold cases (``dense``, ``threshold``, ``margin``, 3.0 to 3.5
dB) leave more errors on purpose, so that small list errors change
decisions that the bench compares. In the ``erasure`` case 2% of the
symbols have all four bit LLRs set to exactly 0 and another 4% have two of
them set to 0, so that the intake ranks values of equal cost by symbol
value.

The ``uneven`` case holds four frames of three positions whose decisions
turn on list entries of high reliability value. The first two carry no
codeword: every bit LLR has a random sign and a magnitude drawn up to a limit
set per column group, (4, 4, 4, 4) and (31, 4, 4, 8). The other two are
codewords at 3.5 and 3.0 dB with 5% and 15% of the symbols erased (and twice
as many with two bits erased). They fail 167, 166, 102 and 166 checks. Their
seeds were kept from a search with ``model/frame_search.py``, which decodes
each frame with the reference model and again with one node operation
changed as the RTL's mutants 1 and 7 of the tile draw and 16 of the engine
draw change it, and keeps frames whose decisions differ (section 5).

2. Testbench
============

The tile testbench has twelve runs, and the engine is tested where it
stands in the tile (``u_engine0`` to ``u_engine3``). A second bench of the
tile judges the window's step timing at the end of a frame (section 10). Both levels passed
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit ``74bea62`` (``--out build/signoff/p9_tile`` and
``p9_engine``). The tile's lines follow.

::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 1007 s
    figures: bench_coded_bits_per_kcycle=2667 bench_cycles=17666

The twelve runs take 15.7 s of simulation together (``rtl_simulation_s``
in the report, tile level), and the bench check takes 168 s with its
Verilator build. The runs last from 15,276 to 57,287 ``clk`` cycles.
The bench observes the tile's ports only, as the sign-off requires of a
bench (``bench/inside``: no place reaches inside the design). The lists on
the engine ports, the channel words from the intake and the engines'
decisions are therefore not compared with the model directly, only through
the decoded beats and the failed-check counters.

The throughput figure is measured between the first beats of data
positions eight steps apart in the middle of a 12-position frame, where the
window steps every 384 cycles.

The run ``test=truncate`` plays the ``erasure`` case after its other cases.
The run ``test=fabric_reset`` reads STATUS in the first four cycles after
its second fabric reset and requires the cleared copy in all four. The link
reset of the status handshake ends two ``hclk`` edges after ``hresetn``
rises, once the decoder-running flag has crossed, and the request then
crosses two stages, so the first snapshot can reach the copy no earlier
than the edge that ends the fourth read. The run ends with the ``uneven``
case, whose first position starts in engine 0 like the ``basic`` frames
before it.
Both ``test=decoder_reset`` runs end with a decoder reset asserted while
``test_mode`` is high and a decoded beat is held by ``dec_ready``. The
synchronizer is then bypassed, and ``dec_valid`` must be low by the second
rising edge instead of the fourth. ``test_mode`` falls again while
``rst_n`` is still low, because it also opens every clock gate, and the
decoder does not decode with the gates open. A trial that decoded the
``single`` case with ``test_mode`` high gave wrong decisions from the first
beat. The specification does not ask for decoding in that mode.

3. Coverage
===========

Line and branch coverage is measured by ``signoff run signoff/NAME.toml
--only coverage`` over all twelve runs, with no exclusion. The figures are
given below.

============ =============== ================= ==================================
Level        Lines           Branches          Run
============ =============== ================= ==================================
tile         935 of 935      327 of 327        ``74bea62``, ``--out p9_tile``
engine       440 of 440      134 of 134        ``74bea62``, ``--out p9_engine``
============ =============== ================= ==================================

Before the test-mode reset was added, the tile missed one branch, the
``test_mode`` arm of the reset synchronizer's bypass (326 of 327). The
engine was at 440 of 440 and 134 of 134 on the same RTL. Constant functions
and code that the parameters switch off are not counted (9 points in the
tile, 5 in the engine).

4. Random power-up state
========================

The gate-level runs of the engine from all ones failed in every run at time
zero, on the intake's assertion in the spine RTL::

    [0] %Error: ldpc_intake.sv:131: Assertion failed in ldpc_tile_tb.dut.u_intake

The runs from three random starts passed. The RTL's assertions are guarded
by the internal resets, which hold random values until the decoder reset
has passed the synchronizer and distribution registers. The RTL bench built
as the sign-off builds it and started with ``+verilator+rand+reset+2`` fails
at time zero in the same way, on ``step_in_phase``, ``v2c_in_timing`` or
``c2v_in_parity`` of an engine, depending on the seed.

The bench now switches every assertion off at time zero and on again at the
eighth rising edge of ``clk`` in the first decoder reset, the
specification's minimum reset length. Its own checks of ``llr_ready``,
``dec_valid`` and the decoded beats were already held until the reset had
reached the spine's flops. All twelve runs then passed on the RTL from all
ones (``+verilator+rand+reset+1``) and from random values
(``+verilator+rand+reset+2 +verilator+seed+7``), with the bench compiled
as the sign-off compiles it.

``signoff run signoff/engine.toml --only gatesim -j 2`` on commit
``53560ca`` then passed all twelve runs on the engine's synthesized netlist
from three random starts and from all ones (12 of 13 items, 159 s). The
final netlist was not simulated, because it could not be read::

    ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The engine database of that run predates the renaming of the scan enable
buffers.

5. Mutants
==========

The first mutant run after the bench passed caught 18 of 30 mutants over all
modules. Frames at 5.0 dB decode without error, so most list errors never
reached a decision. The fixes, in order, were lower SNR in every case, three
cases near the decoding threshold, a frame offered in the first cycle after
a decoder reset with CONTROL at 5 (mutant 18, the frame-length valid flag),
and a STATUS read in the first cycles after a fabric reset (mutant 17).

==================== ============ ============ ==============
Tile draw            First run    Lower SNR    Directed tests
==================== ============ ============ ==============
all (bar 26 of 30)   18           24           27
control (bar 14)     14           14           15
==================== ============ ============ ==============

The runs at commit ``02b46aa`` (``signoff run signoff/NAME.toml --only
mutants -j 2``) left eight survivors in the tile's draw and three in the
engine's. The bench compares the engines' work only through the decoded
beats, where a changed list entry of high reliability value rarely shows.
Two changes to the bench and its vectors followed:

* the ``uneven`` case (section 1), played at the end of
  ``test=fabric_reset``, whose decisions change under tile mutants 1 and 7
  and engine mutant 16
* four STATUS reads after a fabric reset, which must all show the cleared
  copy (tile mutant 105)

The remaining survivors are left as they are, because no input that the
specification allows can expose them (section 5.1).

Each mutated node operation was first written into
``model/frame_search.py`` as the RTL builds it, and frames were kept whose
decisions differ from the reference model's. The uneven frames with limits
(4, 4, 4, 4) and (31, 4, 4, 8) expose mutants 7 and 16, and the two erased
frames expose mutant 1, as 6 of 343 erased frames did in the search
(``python3 model/frame_search.py 2000 195`` repeats 195 of them and finds 3
of 98). Played in place of the ``single`` case in ``test=drain`` on the
bench built from the mutated netlists of those runs, the frames failed on
the decoded beats for each of the three mutants and passed without one.

These runs are the evidence for finding P9 of the design review (Design
review of the plan, section 1). The runs before and after are compared
below. Both after-runs are
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit ``74bea62``, with ``--out build/signoff/p9_tile`` and
``p9_engine``. The times are the mutant check's alone.

============ ==================== ============ ============ ============= ==================
Level        Run                  All (bar 26) Control      Time          Survivors
                                               (bar 14)
============ ==================== ============ ============ ============= ==================
tile         ``02b46aa``, -j 2    27 of 30     15 of 20     1,699 s       1, 7, 23; 91, 101,
                                                                          103, 105, 110
tile         ``74bea62``, -j 4    29 of 30     16 of 20     1,007 s       23; 91, 101, 103,
                                                                          110
engine       ``02b46aa``, -j 2    29 of 30     18 of 20     299 s         16; 93, 101
engine       ``74bea62``, -j 4    30 of 30     18 of 20     318 s         93, 101
============ ==================== ============ ============ ============= ==================

Tile mutants 1, 7 and 105 and engine mutant 16 are now caught by
``test=fabric_reset,seed=1``. The bench and
coverage checks of the after-runs took 168 s and 178 s at the tile and
172 s and 177 s at the engine, so the four function checks of both levels
add up to about 34 minutes when run one after the other at ``-j 4``, and
the tile's lane alone to about 23 minutes. Both are above the CI's aim of
20 minutes, which the tile's mutant check decides.

5.1 Survivors that no allowed input exposes
-------------------------------------------

The seven survivors left are listed below with the reason that none changes
a tile output. Each holds in every state that a decoder reset reaches, and
mutant 110 also needs the specification's minimum reset length. The
sign-off's own proofs of them ran out of time. Mutants 91, 93 and 101
(engine) change an engine output in cycles whose valid bit is low, so an
engine-level bench that compared those cycles would see them.

======== ============================================= =========================================================
Mutant   Change                                        Why no tile output changes
======== ============================================= =========================================================
tile 23  ``ahead[11][14]`` of the intake stuck at 0    Value 11 loses one rank whenever 14 is ahead of it, and
                                                       only ranks 0 to 5 are read. ``model/rank_check.py``
                                                       counts every magnitude vector (0 to 31 per bit) and hard
                                                       value: 65 of 16,777,216 change a channel word, and each
                                                       of them has a hard bit of 1 on a bit of magnitude 0.
                                                       Stage A sets a hard bit only for a negative LLR, whose
                                                       magnitude is at least 1.
tile 91  engine 1, channel bank 1 enabled in every     Both add reads of a channel bank, while every feed write
engine   cycle; bank 0 of the engine read in every     keeps its address and enable. The variable node loads
93       bank-read cycle, whichever bank decodes       ``chan_word`` every cycle, but only the word of the cycle
                                                       after a read of the decoding bank, which
                                                       ``data_bank_q`` selects, reaches a list or a used
                                                       decision, and that read is the same in both designs.
                                                       ``hd_symbol`` differs only while ``hd_valid`` is low.
tile 101 engine 2, message macro of column 1 writes    The write goes to the edge-0 word of node (1, j + 21)
         in its edge-0 read cycle                      while slot j reads it, and the read returns the old
                                                       word. Row j writes that word again in slot j + 9, and it
                                                       is next read in slot j of the following step, at least
                                                       64 slots later. A decoder reset can drop the row's
                                                       write, but the engine's next position reads the word
                                                       first in its own first step, which ignores both lists.
tile 103 bit 24 of the output beat ring reads          The hold path feeds the read value back, so bit 24
         inverted                                      toggles while no beat loads. The spine reset clears it
                                                       on the edge that sets the slot counter to cycle 5, so
                                                       its read value equals the true ring bit in the even
                                                       cycles of every slot, and the inverse in odd ones. A
                                                       beat loads only at the end of cycle 4, which keeps this,
                                                       and a slot has six cycles. The ring is read only in
                                                       cycle 2 (beat select) and cycle 4 (rotation).
tile 110 engine 3, check-node row tags without reset   While the engine is in reset its tag gate is open and
                                                       the sequencer holds ``row_valid`` at 0 from the first
                                                       edge, so the seven tag stages are 0 after eight edges,
                                                       as the reset would leave them. ``rst_n`` low for 8
                                                       ``clk`` cycles (specification, section 7.2) keeps the
                                                       engine's ``rst_n_q`` low for 8 edges, also with the
                                                       synchronizer bypassed in test mode. A shorter reset
                                                       would expose the mutant, and the bench applies none.
engine   own-list shift enabled in every slot, not     The check node takes the row lists at the edge that ends
101      only in arrival slots                         cycle 2, the same edge at which the extra shift starts,
                                                       so it takes the old lists. The four shifts of the next
                                                       arrival slot replace everything shifted in between. The
                                                       rows that the check node runs without a valid tag during
                                                       a wait differ, but they are not written and their
                                                       ``c2v_out_data`` leaves with ``c2v_out_valid`` low.
======== ============================================= =========================================================

Mutant 110 is therefore not equivalent for every input: a decoder reset of
fewer than 8 cycles while a row is in engine 3's check node would leave a
tag set. The specification does not define the outcome of such a reset, so
no test checks it.

6. Reset and scan simulations
=============================

The four-state reset simulation (``make reset-sim``) runs the tile RTL in
Icarus with every flop unknown, holds ``rst_n`` for 8 ``clk`` cycles and
``hresetn`` for 2 ``hclk`` cycles, and then drives random traffic. Its
decoder outputs are checked from the third ``clk`` edge (section 9)::

    decoder checks 604, fabric checks 269, readyout checks in reset 4
    beats taken 258, AHB-Lite transfers 82, ERROR responses 20
    RESET-SIM PASS

``make reset-sim-bad`` removes the reset of ``dec_valid`` in a scratch copy
and fails with ``dec_valid is x``.

The scan flush (``make scan-flush``) traces the four engine chains in the
placed netlist and shifts a random pattern through them with ``test_mode``
and ``scan_en`` at 1. Chains 0 to 2 hold 2,178 flops and come out true,
chain 3 holds 2,179 and comes out inverted, and all 8,713 scan flops are on
a chain. ``make scan-flush-bad`` ties one scan enable low, which fails the
simulation, and skips one flop in the stitch, which fails the trace.

7. Scan flush
=============

The tile flush (``make scan-flush-tile``) writes the Verilog netlists of the
placed tile and the placed engine, links the engine netlist under
``u_engine0`` to ``u_engine3`` and traces the 20 chains through the
flattened design. The trace requires every scan flop to be on exactly one
chain, chains 0 to 18 to run on ``clk`` and chain 19 on ``hclk``, and the
last flop of a chain not to be a synchronizer's first stage (a flop that
samples another clock's register or ``rst_n``, ``hresetn`` or the AHB-Lite
inputs from the other domain, judged with ``scan_en`` and ``test_mode`` at
0 and without a clock gate or hold path that qualifies the data). Icarus
then runs mode ``shift`` from an unknown state, with ``test_mode`` and
``scan_en`` at 1, ``clk`` and ``hclk`` in phase at the 5,000 ps shift
period, ``rst_n`` and ``hresetn`` high and the other inputs low. Every
``scan_out`` must stay unknown for exactly the traced number of cycles and
then repeat a random ``scan_in`` pattern with the traced polarity, for 20
cycles past the longest chain.

Two runs were made, both on the tile's placed database of run T1. The first
links the engine's placed database of run E4, and the second that of the
engine run after E5 (content hash ``301823cd``), which is not yet in the
table of runs. Both passed. The chains are listed below.

=========================== ======= ============== ============== ==========================
Chains                      Clock   Flops, E4      Flops, new     scan_out
=========================== ======= ============== ============== ==========================
4k (k = 0 to 3)             clk     2,178          2,178          true
4k + 1                      clk     2,178          2,179          true in E4, inverted in new
4k + 2                      clk     2,178          2,178          true
4k + 3                      clk     2,179          2,179          inverted
16, 17, 18                  clk     2,094          2,094          true
19                          hclk    184            184            true
total scan flops                    41,318         41,322
=========================== ======= ============== ============== ==========================

Each chain ends on an ordinary data flop, and chain 19 ends on a bit of the
status copy, which its clock gate qualifies. No chain passes an inverter
other than the scan flops. The times of the runs are given in the next
table (one Icarus thread each, on a shared machine).

=================== ============ ============ ================ ================
Run                 Cells        Shift cycles Compilation      Simulation
=================== ============ ============ ================ ================
T1 with E4          179,694      2,199        296 s            716 s
T1 with new engine  179,766      2,199        74 s             682 s
=================== ============ ============ ================ ================

``make scan-flush-tile-bad`` breaks the spine netlist three ways and each
break fails: a scan enable tied low in chain 17 fails the simulation
(``scan_out[17] is 0 before the pattern can arrive`` at cycle 1,327), a
stitch that skips a flop of chain 18 fails the trace (``1 scan flops are on
no chain``), and chain 19 reordered to end on the first stage of the status
request synchronizer fails the trace (``chain 19 ends on ...
u_request_sync.first_q..., a synchronizer's first stage``).

The simulation has zero delay, so it shows connectivity and polarity but
not shift timing, which is left to the sign-off timing in mode ``shift``.
Capture mode, the routed databases and the engine's final database have not
been flushed.

8. FAILED_FRAMES
================

FAILED_FRAMES came in with release 1.1 as an ECO, whose bench and model
changes were patches on a copy of the sources. The sources now hold them,
and the bench reads its vectors from tests/cases again. The model writes,
for each case, the frames' failed-check counts and the FAILED_FRAMES total
after the other fields, and the bench judges the register against them.
The bench keeps its twelve runs and adds these checks to them:

* every counter check reads 0x020, and every read of SYNDROME_LAST,
  SYNDROME_TOTAL or FAILED_FRAMES that lies between two FRAME_COUNT reads
  must equal the model after some number of frames between the two, so the
  four counters are seen to come from one snapshot
* the workload, stalls, truncate and decoder-reset runs read FAILED_FRAMES
  and FRAME_COUNT back to back while frames complete, moving ``hclk`` by up
  to one ``clk`` period before each burst, so frames complete at many
  phases of the snapshot handshake
* the AHB-Lite run reads and writes 0x020 (OKAY, writes ignored), and
  gets the ERROR response at 0x021 to 0x023, at 0x020 with a wrong size,
  and at 0x024 and 11 higher addresses that set each of bits 2 to 11
* FAILED_FRAMES is read in the first cycle after ``hresetn`` alone and
  after ``rst_n`` alone, and the reset sweep includes it in its status check

The results of the release 1.1 run T10, on the ECO's patched copy, are
listed below. The same checks on the sources that now hold the change are
in the run record of runs E14 and T11.

=================== =======================================================
Check               Result on run T10
=================== =======================================================
bench               16 of 16 items, 13.3 s of simulation
coverage            941 of 941 lines, 329 of 329 branches
mutants             29 of 30 and 16 of 20 control; survivors 23, 91, 101,
                    103 and 110, as in release 1.0
gatesim             24 of 24 on the patched synthesis and on run T10, from
                    three random starts and all ones
=================== =======================================================

The first whole sign-off of run T10 failed ``gatesim`` from every start,
because the bench's table of the model's counters had no initial value and
the first reads came before the bench cleared it. The table now starts at
zero.

The bench reaches a count of 33 at most, so bits 6 to 31 of the counter
never toggle in it. A formal proof (tb/formal, ``make counter-proof``)
covers them. It runs ``ldpc_regs`` in SBY with smtbmc and z3, with every
decoder-side input driven from a flop on ``clk`` and ``test_mode`` held
low, and proves by k-induction that at every ``clk`` edge the counter

* clears when ``rst_n`` is low,
* adds exactly one at a completed frame with a failed-check count above
  zero, wrapping from all ones to zero, and
* holds otherwise, also between edges.

Its cover task reaches a counted frame at counts 0x3F, 0x7FFFFFFF and
0xFFFFFFFF, and an uncounted frame at all ones. ``make counter-proof-bad``
plants bit 20 stuck at zero (scripts/counter_proof/stuck_bit.patch), and
the proof fails on it in its base case. The proof takes about a second.

No drawn mutant fell in the new logic. Known weaknesses of these checks:

* A lost reset of ``high_index_q`` changes ``ahb_rdata`` only outside a
  read's data phase, where the interface leaves it undefined, so no test
  can see it.
* Only the ``single`` case has frames that pass, so a counter that also
  counted passing frames is seen only in the runs that play it. The proof
  covers it.
* Which ``hclk`` edge refreshes the copy cannot be seen from the ports. The
  bench shows that each read is one whole snapshot, with OKAY and no wait
  state. The proof does not reach the copy.

9. Reset entry and fabric reset in traffic
==========================================

Two faults of the spine's reset logic were found after the recovery's
second build. At the decoder reset's entry, ``llr_ready`` and
``dec_valid`` cleared at the fourth rising edge of ``clk`` after ``rst_n``
fell, one edge after the spine's reset was asserted, so a beat could be
taken at that edge by an intake already in reset. A fabric reset alone
cleared the decoder's copy of the frame length and its valid flag, which
the intake reads on every beat, so ``llr_ready`` stayed low for the whole
reset and about 12 ``clk`` cycles after it. The bench accepted both,
since its reset check started at the fourth edge and no test ran a fabric
reset in steady traffic.

The RTL now clears the two port flops (and ``dec_first``) from the
synchronizer's output as well, and the length and its flag take the
decoder reset alone (commit ``2bf6e46``). The bench has two new tests.
The sign-off's design check allows at most twelve bench runs, so each new
test runs after an existing one in the same run (``+then=``), after both
resets and the start-up again.

=================================================== ================== =============================================
Run                                                 New test           Checks
=================================================== ================== =============================================
``+test=reset_sweep +seed=2 +hclk_ps=1987``         ``reset_entry``    ``rst_n`` falls at 0.05 to 0.95 of the
``+then=reset_entry``                                                  period from steady traffic (CONTROL 2 with
                                                                       a beat offered every cycle, CONTROL 1 with a
                                                                       decoded beat held by ``dec_ready``), placed
                                                                       where either output would rise at edge 3;
                                                                       no transfer from edge 4 on, both outputs
                                                                       low from edge 3, and the next frame
                                                                       decoded as the model's
``+test=fabric_reset +seed=1``                      ``fabric_traffic`` ``hresetn`` low for 2 and for 500 ``hclk``
``+then=fabric_traffic``                                               cycles while a 40-position frame loads at
                                                                       full rate; beats taken during each pulse,
                                                                       no wait of 384 cycles, all 39 gaps between
                                                                       positions exactly 384 cycles, and the next
                                                                       frame takes length 8 without a CONTROL
                                                                       write
=================================================== ================== =============================================

The bench's own reset check now starts at the third edge after ``rst_n``
falls, and at the first in mode ``shift``, where the synchronizer is
bypassed. The reset simulation checks from the third edge as well. On the
RTL before the mend, the bench failed the new tests with::

    BENCH FAIL at 11592.116 ns: channel beat taken at edge 4 after rst_n fell
    BENCH FAIL at 14309.789 ns: decoded beat taken at edge 4 after rst_n fell
    BENCH FAIL at 7901.279 ns: 2 channel beats taken while hresetn was low while position 20 loads, the longest wait 1121 cycles
    BENCH FAIL at 16139.351 ns: position 17 decoded 1392 cycles after position 16, not 384

and passed 11 of 16 bench items (both decoder-reset runs and the first
reset sweep failed the tightened check as well). The reset simulation
failed with ``dec_valid is x`` and ``dec_first is x`` after edge 3. With
the mend, ``signoff run signoff/tile.toml --only design,bench -j 4``
passes 16 of 16 bench items, with unchanged figures
(``bench_coded_bits_per_kcycle=2667``, ``bench_cycles=17703``). With the
patched RTL the long pulse takes 370 beats, with a longest wait of 129
cycles.

Weaknesses of the new tests:

* No case holds 40 positions. The long frame is built from the first
  workload frame's 12 positions, then its positions 1 to 11 again, and
  only positions 0 to 8 of the long frame and 0 to 4 of the length-8 frame
  are compared bit-exactly with the model. The rest are checked for their
  count, no frame start and known data. This rests on a position's
  decisions depending only on positions up to three after it.
* The 2-cycle pulse alone does not show the stall. The 500-cycle pulse
  does.
* The two chained runs are longer than before, and gatesim and mutants
  repeat every run, so the tile's function lane takes longer in CI and in
  sign-off.

10. Drain timing bench
======================

The window's stepping at the end of a frame moves only the time at which
decoded beats leave, never their values, since decoded data depend only on
the frame's channel beats. The tile bench judges values and allows each
wait a generous limit. A window that starts its drains after about one
slot instead of eight therefore passes all twelve runs (``signoff run
signoff/tile.toml --only bench`` on a patched copy of commit ``4ed15ec``,
16 of 16 items, 17,630 cycles in the workload run against 17,703). That
window is kept as scripts/drain_bench/drain_wait.patch, whose wait counter
counts every cycle that is not a counted slot end.

A second bench of the tile, tb/ldpc_drain_tb.sv, judges the stepping rule
of the specification (sections 5.5, 6.1 and 6.2) at the ports. It plays
the ``threshold`` case (frames of six positions) at full rate with
``dec_ready`` high, checks every decoded beat and ``dec_first`` against the
model's vectors, and measures the cycles between the first beats of
consecutive positions. A position's decisions leave once the step in which
it is oldest ends, so these gaps are the gaps between step ends. Its runs
are listed below, with position p of frame f named f.p.

========================== ========================================== ==========================
Run                        Stimulus                                   Gaps checked (cycles)
========================== ========================================== ==========================
``test=silence``           one frame, then no input                   384 between positions,
                                                                      432 before 0.4 (the
                                                                      8-slot wait after the
                                                                      step that takes the
                                                                      terminating position)
``test=late_frame``        two frames; the last beat of 1.0 is held   386 to 426 on a slot
                           until 2 cycles after the first decoded     boundary before 0.4, and
                           beat of 0.3, so that 1.0 loads inside      768 from 0.5 to 1.0 (no
                           the wait                                   empty steps)
``test=late_after_wait``   as above, with the beat held 96 cycles     432 before 0.4, and 2,304
                           after that decoded beat                    from 0.5 to 1.0 (one group
                                                                      of four empty steps)
========================== ========================================== ==========================

The sign-off's ``bench`` check runs only the bench of designs/tile.json,
which already has the twelve runs that the design check allows. The drain
bench is therefore an ``[[extra_bench]]`` of signoff/tile.toml, where it
counts in ``coverage`` and ``mutants``, and ``make drain-bench`` runs it
alone with Verilator. It was not run on a netlist. ``make drain-bench``
on commit ``4ed15ec`` passed, and ``make drain-bench-bad``, which applies
the patch to a copy of the RTL, failed every run::

    BENCH FAIL at cycle 5133: first beat of position 0.4 after 0.3 came 384 cycles later, expected 432
    BENCH FAIL at cycle 9357: first beat of position 0.4 after 0.3 came 384 cycles later, expected 386 to 426 on a slot boundary
    BENCH FAIL at cycle 9357: first beat of position 1.0 after 0.5 came 2304 cycles later, expected 768

The three runs take about 0.6 s of simulation together and the Verilator
build about 20 s. Both steps run in CI. In CI's tile lane on a clean clone
of commit ``4ed15ec``, ``coverage`` passed with 945 of 945 lines and 333 of
333 branches, and ``mutants`` caught 29 of 30 and 16 of 20 with the
survivors 23, 91, 101, 103 and 109 of section 5. The tile bench's runs
caught every mutant that was caught, so the drain bench added no catch in
that draw.

The specification gives neither the intake's latency from a position's
last channel beat to its loaded flag nor the delay from a step's end to its
first decoded beat. Only their sum shows at the ports. Copies of the bench
that release the held beat 0, 12, 13 and 20 cycles after the first beat of
0.3 read 414, 426, 432 and 432 cycles before 0.4, with empty steps only at
20 cycles (commit ``4ed15ec``). ``test=late_frame`` therefore has ten
cycles of margin against a longer pipeline. The bench measures only the first beat of each position, and it
does not vary ``dec_ready``.

11. Not yet run
===============

Toggle coverage is not measured, since both levels are judged on lines
and branches.
