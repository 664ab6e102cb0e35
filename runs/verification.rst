.. ===========================================================================
.. verification.rst : testbench, mutant and reference-model runs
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
============ ======= ========= ============================ ======================

The near-threshold cases (``dense``, ``threshold``, ``margin``, 3.0 to 3.5
dB) leave more errors on purpose, so that small list errors change
decisions that the bench compares.

2. Testbench
============

The tile testbench has twelve runs. ``signoff run signoff/tile.toml --only
lock,design,bench`` passed all of them, with the engine tested where it
stands in the tile (``u_engine0`` to ``u_engine3``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 56 s
    figures: bench_coded_bits_per_kcycle=2667 bench_cycles=17666

The throughput figure is measured between the first beats of data
positions eight steps apart in the middle of a 12-position frame, where the
window steps every 384 cycles.

3. Mutants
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

The engine's draw (tested through the tile bench) caught enough in both
groups on its first run, with survivors 12 and 16 (variable node) and 93 and
101 (memory control).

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
23       one pair order of the intake ranking      needs at least two bit LLRs of exactly 0 in a
                                                   symbol; needs an erasure case
91       bank chip enable stuck on                 adds reads whose data is never sampled (power only)
101      extra message-macro write in a read cycle likely rewrites a word before it is read again;
                                                   not proved
103      output beat ring bit inverted             the synchronous reset reloads the ring
105      status synchronizer stage without reset   the copy would refresh one hclk edge early; the
                                                   specification states no cycle-exact latency
110      check-node tag reset stuck off            eight reset edges flush the tag pipeline anyway
======== ========================================= ==================================================

4. Reset and scan simulations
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

5. Not yet run
==============

Coverage, gate-level simulation and the flush of the spine's chains 16 to
19 have not been run.

6. Scan flush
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
