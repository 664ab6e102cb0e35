.. ===========================================================================
.. reset_mend.rst : runs E17 and T16, the spine's reset mend
.. ===========================================================================

=================================
Runs E17 and T16: the reset mend
=================================

1. Change
=========

Two faults of the spine's reset logic were mended in the RTL (commit
2bf6e46). ``llr_ready``, ``dec_valid`` and ``dec_first`` now take the
decoder reset synchronizer's output beside the spine's own reset, so they
are low from the third rising edge of ``clk`` after ``rst_n`` falls, one
edge before the spine enters reset. The decoder's copy of the frame length
and its valid flag take the decoder reset alone, and a fabric reset
restarts only the handshake's toggle pair, so the intake keeps taking beats
while ``hresetn`` is low. The testbench tests of both faults and the reset
simulation's third-edge check are described in the verification record,
section 9. The engine's RTL is unchanged.

The spine's RTL changed, so the tile was laid out again in full on main's
flow, that of the area and power recovery (runs E16 and T15). No ECO
script is used.

2. Build
========

``make signoff`` was started on commit 0e46532 in a new clone with an empty
build folder. The engine, run E17, was built and signed off. The tile's
clock-tree stage then ended on a crash of the resizer::

    [INFO FLW-0957] scan chains reordered: 4 chains, leaf steps 3804 before, 442 after, 12 buffers removed
    repair_design -verbose -cap_margin 10 -slew_margin 10
    ...
    5# rsz::RepairDesign::repairDriver(sta::Vertex*, ...)
    Signal 11 received

The scan reordering after the clock tree removes repair buffers that
served only an old scan step. It destroyed them in odb alone, behind the
resizer, and the crash came in the resizer's repair of a driver, so a
stale entry of the resizer's list of drivers is the likely cause. The
engine's reordering removes no buffer. The reordering now removes them
with ``remove_buffers`` (commit 23d2b56).
That call stopped on the rewired scan nets (``EST-0104 inconsistent
parasitics state``) until their parasitics were estimated again before
each removal (commit 8d6526a). The tile's clock-tree stage then removed
the same 12 buffers and completed.

The tile was then built from its clock-tree stage on in the same build
folder (``make tile-final``; the synthesis, floorplan and placement stages
were kept, their inputs unchanged), and the tile's steps of ``make
signoff`` were run there in its order, after commit 2db13f3 (the bench
tests) had been pulled in: ``tile-current``, ``views-tile``,
``tile-signoff``, flat timing, the views check, the bus plan, the final
checks, both scan flushes, the reset simulation, the counter proof and the
tile's baseline tables. The engine's steps had run in the first pass.
The engine's clock-tree stage lists the reordering script among its
inputs, so a new ``make signoff`` builds the engine again from that stage;
its reordering removes no buffer, so the result is the same.

A second ``make signoff``, of commit 8d6526a in another clone with an
empty build folder, picked up commit 2db13f3 before the tile's sign-off
and built both levels from the start in one pass. Its engine and tile are
equal to runs E17 and T16 byte for byte: the final databases and netlists
have the same SHA-256 sums (engine netlist ``51bd4ae2ed682793...``, tile
netlist ``2d2c975e0402e9bf...``), and its tile's clock-tree stage removed
the same 12 buffers.
Its sign-off runs give the same verdicts and figures at both levels
(engine ``SIGNOFF OPEN`` on rebuilt, goals and record; tile ``SIGNOFF
OPEN`` on rebuilt, levels, goals and record; setup, hold, power and area
equal to the figures below), its final checks fail on the same two items,
its flat timing passes the same 116 of 117 items (``scan_in[1]`` at
-44.7 ps) and its bus plan the same 143 of 149, and its scan flushes,
reset simulation and counter proof pass. That ``make signoff`` exited
with 2 after 3 hours 40 minutes on a machine shared with the first build's
tile steps and two CI runs.

3. Engine, run E17
==================

Run E17 equals run E16 in every figure of its sign-off and of the
baseline tables: setup +21.8 ps at SS and hold +4.7 ps at FF in both
modes, 1,250 hold buffers (1,169 from the clock tree, 81 at global route),
18.97 mW without the macros (50.04 mW in all) and 6,522.4 um2 in 40,547
cells. Its sign-off passes 26 checks and is open on three listed rows::

    SIGNOFF OPEN engine (not signed off): 26 passed; open: rebuilt, goals, record; not applicable: lock, frozen, antenna, levels, faults

The baseline step fails on the hold-buffer bound (1,250 against 1,200), as
on run E16.

4. Tile, run T16
================

The tile's sign-off passes 26 checks, among them ``bench`` (16 of 16 items,
the new tests included), ``gatesim`` (24 of 24), ``mutants``, ``rtl``,
``equiv``, ``crossings``, ``slack``, ``electrical``, ``drc`` and ``lvs``. It
is open on four listed rows::

    SIGNOFF OPEN tile (not signed off): 26 passed; open: rebuilt, levels, goals, record; not applicable: lock, frozen, antenna, faults
        fail logic_power_mw: 19.489 (at most 18.4)
        fail setup_slack_func_SS_ns: 0.01822 (at least 0.025)

The worst setup path is ``scan_in[1]`` into ``u_engine0`` at +18.2 ps in
mode func at SS, the same kind of path as on run T15 (+8.0 ps), and hold
is +8.5 ps at FF. The tile's mutants are caught as before: 29 of 30 and 16
of 20 control, with the survivors of earlier runs (23, 91, 101 and 103,
and the check-node tag reset of engine 3, drawn as 109 this time).

The routed tile is drawn in tile_t16_routed.png (``make -f flow/tile.mk
tile-routed-image``, copied from ``runs/tile_routed.png``). The comparison
with run T15 is given below.

=============================== =============== ===============
Figure                          Tile T15        Tile T16
=============================== =============== ===============
setup at SS, ps                 +8.0            +18.2
hold, ps                        +9.4            +8.5
hold buffers                    1,058           1,172
power without macros, mW        19.44           19.49
power, mW                       219.61          219.66
cell area, um2                  4,062.6         4,087.4
cells                           25,493          25,732
SLVT share                      3.8%            4.1%
=============================== =============== ===============

The hold buffers of run T16 by class and stage, and its power by group,
are given below (``make baseline-tile``).

::

    Hold buffers of the tile by class and by the stage that inserted them
    Stage           Margin                 scan     link passthru     sram    other    total   logged
    clock tree      14 ps                   383       81      512        0      144    1,120    1,120
    global route    14 ps                     6       39        0        0        7       52       52
    final database                          389      120      512        0      151    1,172

    Power of the tile on the sign-off's workload activity (typical corner)
    Group                         mW    share
    clock network               4.55     2.1%
    registers                   7.88     3.6%
    combinational logic         6.87     3.1%
    hold buffers                0.19     0.1%
    macros                    200.17    91.1%
    total                     219.66

5. Flat timing, final checks and simulations
=============================================

Flat timing passes 116 of 117 items. The whole design misses setup in
mode func at SS by 44.7 ps from ``scan_in[1]`` to the scan input of
``u_engine0/u_mem.c2v_out_data[23]`` (45.1 ps from ``scan_in[5]`` on runs
E16 and T15), for the cause given in the recovery record, sections 8 and 9: the
engine's inputs pass two hold cells. Every link hop meets its cycle at
both corners, the worst at +157.5 ps of setup and +11.8 ps of hold. The
pass-through bus meets its budgets on both edges, with +40.6 ps of setup
at the input (112.1 ps on run T14) and +251.6 ps at the output at SS, and
+43.3 ps and +33.0 ps of hold at FF.

The final checks fail on two items:

* the engine's routed utilization, 50.0% against 52% +- 2 points, as on
  runs E15 and E16
* the tile's clock-pin slew at SS and TT. The ``hclk`` port now drives
  the two tap buffers of the ``hclk`` tree directly, ``hclk_gates_buf``
  and ``hclk_registers_delay_1_buf``, whose inputs read 154.8 ps at SS and
  125.3 ps at TT against the SDC's 120 ps (113.4 ps at FF). On run T15 a
  long-wire buffer of the repair (``wire7186``) stood on the port wire, and
  its input read 124.8 ps. Every other clock pin of both levels is within
  its limit.

The bus plan passes 143 of 149 items. Every link and the pass-through bus
meet their budgets, and its figures agree with the flat timing run (108
figures, largest difference 0.0 ps). Six scan inputs miss setup in mode
func at SS::

    FAIL  scan 1 in                                    worst -44.7 ps (func SS setup)
    FAIL  scan 3 in                                    worst -42.8 ps (func SS setup)
    FAIL  scan 5 in                                    worst -26.7 ps (func SS setup)
    FAIL  scan 7 in                                    worst -20.3 ps (func SS setup)
    FAIL  scan 13 in                                   worst -12.1 ps (func SS setup)
    FAIL  scan 18 in                                   worst -5.2 ps (func SS setup)

Five of them enter the engines. Scan input 18 enters the spine's chain
18 at ``u_coupling.g_link[1].u_v2c_couple.out_data[0]`` through two HB4
hold cells (104.6 ps and 131.2 ps at SS), which the tile's repair put in
for hold at FF. Runs E15 and T14 missed on seven engine scan inputs.

Both scan flushes pass (the engine's four chains, and the tile's 20 chains
through the flattened netlists of runs T16 and E17). The reset simulation
passes with its check from the third edge, and the counter proof passes.

6. Not run
==========

The release steps (``--record``, ``make release``) were not run, and the
committed views and ``runs/signoff.csv`` stay as they were: the engine's
are release 1.0's, within whose tolerances run E14 lies, and the tile's
are run T11's.
