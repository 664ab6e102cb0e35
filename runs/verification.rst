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

2. Testbench
============

The tile testbench has twelve runs, and the engine is tested where it
stands in the tile (``u_engine0`` to ``u_engine3``). Both levels passed
``signoff run signoff/tile.toml --only design,bench,coverage`` and the same
on ``signoff/engine.toml`` at commit ``02b46aa``, each with ``-j 2``. The
tile's lines follow.

::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 173 s
    figures: bench_coded_bits_per_kcycle=2667 bench_cycles=17666

The twelve runs take 18.5 s of simulation together (``rtl_simulation_s``
in the report, tile level), and the bench check takes 163 s with its
Verilator build. The runs last from 7,423 to 57,287 ``clk`` cycles.

The throughput figure is measured between the first beats of data
positions eight steps apart in the middle of a 12-position frame, where the
window steps every 384 cycles.

The run ``test=truncate`` plays the ``erasure`` case after its other cases.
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
tile         935 of 935      327 of 327        ``02b46aa``, ``--out cov_tile``
engine       440 of 440      134 of 134        ``02b46aa``, ``--out cov_engine``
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

The latest runs, ``signoff run signoff/NAME.toml --only mutants -j 2`` at
commit ``02b46aa``, gave the figures below.

============ ================ ================ ============ ==================
Level        All (bar 26)     Control (bar 14) Time         Survivors
============ ================ ================ ============ ==================
tile         27 of 30         15 of 20         1,699 s      1, 7, 23; 91, 101,
                                                            103, 105, 110
engine       29 of 30         18 of 20         299 s        16; 93, 101
============ ================ ================ ============ ==================

The tile's result equals that of the same run before the bench change. In
the engine's draw, mutant 12 (the first-step test of the variable node) is
now caught by ``test=reset_sweep,seed=2,hclk_ps=1987``. The engine's
survivors are a sort comparison bit of the variable node (16), the bank
select stuck in bank 0's read enable (93) and the own-list shift enabled
outside the arrival slots (101).

The tile's remaining survivors and the reason each is hard to observe are
listed below.

======== ========================================= ==================================================
Mutant   Change                                    Reason
======== ========================================= ==================================================
1        elementary node takes reliability 11 as   affects low-reliability entries only, which rarely
         absent (engine 0)                         change a decision; not caught by three sets of
                                                   near-threshold frames
7        variable node loses one candidate symbol  as above
         bit (engine 1)
23       one pair order of the intake ranking      not caught by the ``erasure`` case either, so
                                                   equal costs are not the missing condition; not
                                                   analysed further
91       bank chip enable stuck on                 adds reads whose data is never sampled (power only)
101      extra message-macro write in a read cycle likely rewrites a word before it is read again;
                                                   not proved
103      output beat ring bit inverted             the synchronous reset reloads the ring
105      status synchronizer stage without reset   the copy would refresh one hclk edge early; the
                                                   specification states no cycle-exact latency
110      check-node tag reset stuck off            eight reset edges flush the tag pipeline anyway
======== ========================================= ==================================================

The tile's mutant run is the longest of the CI's sign-off checks. With the
bench and coverage checks of both levels (about 160 s each) and the
engine's mutant run, they take about 45 minutes at ``-j 2`` on this
machine, more than twice the CI's aim of 20 minutes.

6. Reset and scan simulations
=============================

The four-state reset simulation (``make reset-sim``) runs the tile RTL in
Icarus with every flop unknown, holds ``rst_n`` for 8 ``clk`` cycles and
``hresetn`` for 2 ``hclk`` cycles, and then drives random traffic::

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

8. Not yet run
==============

The engine's final netlist has not been simulated with the changed bench,
and no tile-level gate simulation has been run. Toggle coverage is not measured,
since both levels are judged on lines and branches.
