.. ===========================================================================
.. hclk_repeater.rst : run T17, a repeater on the hclk port wire
.. ===========================================================================

======================================
Run T17: a repeater on the hclk wire
======================================

1. Fault
========

The final checks of runs E17 and T16 failed on the transition of the
``hclk`` tree::

    clock_slew: FAIL SS/func: 7905 clock-tree pins, worst 154.8 ps at hclk_gates_buf/A, limit 120/80 ps, 2 over
    clock_slew: PASS FF/func: 7905 clock-tree pins, worst 113.4 ps at hclk_gates_buf/A, limit 120/80 ps, 0 over
    clock_slew: FAIL TT/func: 7905 clock-tree pins, worst 125.3 ps at hclk_gates_buf/A, limit 120/80 ps, 2 over

The ``hclk`` pin lies on the west edge, and its wire crosses the west
channel, which has no rows, on M6 at three times the width to x = 133 um,
where the spine's rows begin. The clock-tree stage placed no buffer of its
own there. It put one tap buffer at the centroid of the ``hclk`` registers
and one at that of the clock gate's registers, so the pin drove the
channel wire and about 30 um more of spine wiring to both taps. In run
T16's SS parasitics the channel wire has 1,579 ohm and 18.2 fF, and the
wiring beyond it 0.9 kohm and 5.1 fF, 26 fF in all with the two inputs.
Whether a buffer stood at the channel's end was left to the resizer. A
long-wire buffer of the repair (``wire7186``) stood there on run T15, at
124.8 ps, and none on run T16.

2. Change
=========

The tile's clock-tree stage (flow/tile/cts_pre.tcl, commit 27978da) now
places a BUFx4f repeater, ``hclk_spine_buf``, on the spine's first row
level with the ``hclk`` pin. It is the port net's only load and drives the
two taps, and the port net is marked dont-touch so that the resizer adds
nothing to it. The stage stops with FLW-1156 if the port drives anything
else. The cell was chosen on run T16's parasitics, with the taps moved
onto a new net and the port net split at the channel's end in the SPEF.
These figures are estimates:

=================== =============== =============== ===============
Repeater            input, SS (ps)  input, TT (ps)  taps, SS (ps)
=================== =============== =============== ===============
none (run T16)      154.8           125.3           154.8
BUFx2               100.1           75.6            60.6
BUFx4f              102.9           78.0            37.7
BUFx12f             110.5           84.9            24.9
=================== =============== =============== ===============

BUFx4f keeps the input near the smallest, since its input capacitance is
small, and drives the taps well inside the limit.

3. Build
========

The tile was built again from its clock-tree stage (``make tile-final``)
in a copy of the build folder of runs E17 and T16. The synthesis,
floorplan and placement stages were kept, their inputs being unchanged,
and the engine is run E17. The steps of ``make signoff`` were then run in
its order: the engine's views, sign-off and baseline (while the tile was
routed), then ``tile-current``, ``views-tile``, ``tile-signoff``, flat
timing, the views check, the bus plan, the final checks, both scan
flushes, the reset simulation, the counter proof and the tile's baseline
tables. The clock-tree stage placed the repeater at (132.99, 175.64) um::

    [INFO FLW-1155] clk trunk of 10 buffers to 4 engines, 3935 registers and 12 gates on taps; hclk 31 registers, 1 gates
    [INFO FLW-1171] hclk_registers: 3 delay buffers, fast 142.0 for 137.1, slow 245.4 for 241.1 ps

4. Results
==========

Every pin of both levels' clock trees is within its limit at every corner
and mode::

    clock_slew: PASS SS/func: 7907 clock-tree pins, worst 81.5 ps at hclk_spine_buf/A, limit 120/80 ps, 0 over
    clock_slew: PASS FF/func: 7907 clock-tree pins, worst 64.1 ps at clk_trunk_south_buf/A, limit 120/80 ps, 0 over
    clock_slew: PASS TT/func: 7907 clock-tree pins, worst 65.2 ps at clk_trunk_south_buf/A, limit 120/80 ps, 0 over
    clock_slew: PASS tile, 6 sessions (SS, FF, TT in func and shift) within the limit

The extracted port wire reads 14.6 fF, less than the 18.2 fF taken in
section 2, so the repeater's input reads 81.5 ps at SS rather than about
103 ps. Read in a session set up as the check's, it is 60.5 ps at TT and
50.8 ps at FF. The final checks now fail only on the engine's routed
utilization (50.0%), as on runs E15 to E17. The ``hclk`` latency is unchanged, because the
repeater's delay takes the place of the slow wire's: 186.3/220.0 ps to
the reference register at SS (187.3/216.2 ps on run T16).

The engine's sign-off of run E17 is open on the same three listed rows
as before (power goal, rebuilt, record) and now passes ``lock`` as well.
The tile's sign-off passes 27 checks and is open on the same four listed
rows::

    SIGNOFF OPEN tile (not signed off): 27 passed; open: rebuilt, levels, goals, record; not applicable: frozen, antenna, faults
        fail logic_power_mw: 19.488 (at most 18.4)
        fail setup_slack_func_SS_ns: 0.017151 (at least 0.025)

The top level was routed again, so figures that the change does not touch
moved a little. The worst setup path is still ``scan_in[1]`` into
``u_engine0``, 1.0 ps worse than on run T16, the pass-through output lost
7.8 ps of its margin, and scan input 9 now misses in the bus plan. The
comparison is given below.

=============================== =============== ===============
Figure                          Tile T16        Tile T17
=============================== =============== ===============
hclk tree, worst pin at SS, ps  154.8           81.5
hclk tree, worst pin at TT, ps  125.3           60.5
setup at SS, ps                 +18.2           +17.2
hold, ps                        +8.5            +8.1
hold buffers                    1,172           1,173
trunk and tap buffers           24              25
power without macros, mW        19.49           19.49
power, mW                       219.66          219.66
cell area, um2                  4,087.4         4,087.8
cells                           25,732          25,734
SLVT share                      4.1%            4.1%
IR drop, VDD / VSS              1.59% / 1.81%   1.59% / 1.81%
flat timing, items passed       116 of 117      116 of 117
bus plan, items passed          143 of 149      142 of 149
worst link hop, setup / hold    +157.5 / +11.8  +157.8 / +12.6
pass-through in, setup / hold   +40.6 / +43.3   +43.3 / +43.1
pass-through out, setup / hold  +251.6 / +33.0  +243.8 / +32.9
=============================== =============== ===============

Flat timing misses on the same item as on run T16, ``scan_in[1]`` to the
scan input of ``u_engine0/u_mem.c2v_out_data[23]`` at -44.7 ps in mode
func at SS, for the engine-input cause given in the recovery record. The
bus plan misses on the same scan inputs and on one more, scan input 9 into
``u_engine2``, whose margin of +2.2 ps on run T16 became -1.0 ps when the
top level was routed again. Every link and the pass-through bus meet
their budgets, and the bus plan's figures agree with the flat timing run
(108 figures, largest difference 0.0 ps)::

    FAIL  scan 1 in                                    worst -44.7 ps (func SS setup)
    FAIL  scan 3 in                                    worst -40.6 ps (func SS setup)
    FAIL  scan 5 in                                    worst -25.0 ps (func SS setup)
    FAIL  scan 7 in                                    worst -17.4 ps (func SS setup)
    FAIL  scan 9 in                                    worst -1.0 ps (func SS setup)
    FAIL  scan 13 in                                   worst -10.3 ps (func SS setup)
    FAIL  scan 18 in                                   worst -3.7 ps (func SS setup)

The tile's mutants are caught as before (29 of 30, and 16 of 20 control, with
survivors 23, 91, 101, 103 and 109). Both scan flushes, the reset
simulation and the counter proof pass.

The routed tile is drawn in tile_t17_routed.png (``make -f flow/tile.mk
tile-routed-image``, copied from ``runs/tile_routed.png``).

5. Not run
==========

No ``make signoff`` from an empty build folder was run on this commit.
The engine's stages were kept from the build of run E17, whose inputs
this change leaves alone. The committed bus plan tables stay those of
runs E14 and T11. The committed hand-off views stay those of release 1.0
for the engine, within whose tolerances run E14 lies, and of run T11 for
the tile.
