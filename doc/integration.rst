.. ===========================================================================
.. integration.rst : hand-off of the tile and the engine
.. ===========================================================================

==================
Integration notes
==================

1. Block
========

The tile is a hard block of 350.568 x 357.48 um that holds four engine
partitions of 129.6 x 172.8 um around a north-south spine. It is placed
with its north edge toward the client framer, because the channel LLRs and
the pass-through bus enter there, and its south edge toward the output, where
the decoded symbols and the pass-through bus leave. The AHB-Lite port sits on
the west edge. The figures in these notes come from the release build's
engine run E13 and tile run T9 built on it, and each table or sentence
names the run that it was read from. Run T9 is run T8 with slew repair
after the scan reordering, which added 11 buffers. It keeps run T8's
outline, engine placements, pins, rows and supply straps. The tile's core
inset and rows, the transitions at its clock pins and its clock latency
and transition at the engine pins were measured on run T8 only, because
no script of the project reports them, and are given as run T8's.

Release 1.1 (tile run T10) is an ECO on run T9 that adds one status
register. It keeps run T9's outline, pins, pin order, engine placements,
rows, supply straps and every placed cell, and its abstract (LEF) equals
run T9's. Its timing views differ slightly, because the top level was
routed again, so the 1.1 views (views/tile_eco at commit c68866d) replace
the 1.0 views at integration. The figures of these notes remain run T9's
unless a sentence names run T10. On run T10 the tile's ``hclk`` port wire
reads 91.2 ps at SS, and flat timing passes 117 of 117 items (release 1.1
record). The views in views/tile are those of tile run T11, a full build
of the sources that hold release 1.1's function, which is not a release.

The two levels of runs T9 and E13 are summarized below.

====================== ============================== ==============================
Item                   Tile (``ldpc_tile``)           Engine (``ldpc_engine``)
====================== ============================== ==============================
outline                350.568 x 357.48 um            129.6 x 172.8 um
core inset             2.16 um on every side (run T8) 1.08 um on every side
signal layers          M2 to M7                       M2 to M6
supply pins            M9 straps                      M7 straps
signal pins            1,242 on three edges           367 on the east edge, M4
static IR-drop share   2.0% (M9 pins to engine pins)  1.0% (M7 pins to cells)
====================== ============================== ==============================

2. Floorplan
============

2.1 Engines in the tile
-----------------------

One engine abstract serves all four placements. A FinFET block can only be
mirrored or turned by 180 degrees, and each engine is placed so that its
pin edge faces the spine. The placements of run T9 are listed below, lower
left corners of the placed outlines in um.

=========== =========== ============= ========= =========
Instance    Place       Orientation   x         y
=========== =========== ============= ========= =========
u_engine0   north-west  R0            2.160     182.496
u_engine1   south-west  MX            2.160     2.184
u_engine2   south-east  R180          218.808   2.184
u_engine3   north-east  MY            218.808   182.496
=========== =========== ============= ========= =========

``make views-engines`` reads the tile's database and passes only if every
engine instance uses the one ``ldpc_engine`` master, at the orientation of
this table, with the size and pins of the hand-off abstract. On run T9
with the abstract of run E13 it passed all 8 items. The spine between the
western and eastern engines is 87.048 um wide. The channel between the
northern and southern engines is 7.512 um and carries wires only.

2.2 Pins
--------

Every tile pin is a stub of 0.24 um reaching in from the outline. The
signal pins of run T9 are listed below. Positions are pin centres in um
from the lower left corner of the tile.

====== ============= =========================== ===========================================================
Edge   Layer         Position (um)               Pins
====== ============= =========================== ===========================================================
north  M5            x 139.500 to 149.148        ``llr_data[47:0]``, ``llr_first``, ``llr_ready``,
                                                 ``llr_valid``
north  M5            x 175.068                   ``rst_n``
north  M7            x 175.312                   ``clk``
north  M5 and M7     x 149.532 to 200.976        ``tx_in[511:0]``, even bits on M5 and odd bits on M7
south  M5 and M7     x 149.532 to 200.976        ``tx_out[511:0]``, each bit at the x and on the layer of
                                                 ``tx_in``
north  M5            x 201.420 to 204.348        ``scan_in``, ``scan_out`` of chains 0 to 3 and 12 to 15
south  M5            x 142.476 to 149.052        ``dec_data[31:0]``, ``dec_first``, ``dec_ready``,
                                                 ``dec_valid``
south  M5            x 201.516 to 206.364        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
                                                 of chains 4 to 11 and 16 to 19
west   M4 and M6     y 175.568 to 181.932        ``hclk``, ``hresetn``, ``ahb_*``
====== ============= =========================== ===========================================================

On the north and south edges the pins of one layer stand at a pitch of
0.192 um. Every pin is snapped to the track grid of its layer, so a few M5
pins stand 0.048 um east of that pitch. Bit 0 of ``tx_in``, ``tx_out``,
``scan_in`` and ``scan_out`` is the westmost pin of its bus, and bit 0 of
``llr_data`` and ``dec_data`` the eastmost. The pass-through bus leaves a
gap from x 173.968 to 176.460 for ``clk`` and ``rst_n``, and the same gap on
the south edge.

``hclk`` is the southmost pin of the west edge. Its M6 pin is 0.096 um
wide, three times the M6 minimum width, and its wire is routed by a rule
of three times the width on M4 and M6 and five times the spacing.

The engine's signal pins all lie on M4 on its east edge (west edge in the
R180 and MY placements), one every 0.288 um. The pin runs of run E13 are
listed below, from north to south in the R0 placement, in um from the
engine's lower edge.

==================== ===========================================================================
y (um)               Pins
==================== ===========================================================================
128.172 to 142.284   ``v2c_in_valid``, ``v2c_in_data[48:0]``
113.772 to 127.884   ``c2v_out_valid``, ``c2v_out_data[48:0]``
71.148 to 112.332    ``feed_valid``, ``feed_bank``, ``feed_addr[7:0]``, ``feed_data[127:0]``
86.412               ``clk``
86.124               ``rst_n``
68.844 to 69.708     ``ctl_step``, ``ctl_role[1:0]``, ``ctl_bank``
63.948 to 67.404     ``hd_valid``, ``hd_index[7:0]``, ``hd_symbol[3:0]``
59.916 to 62.508     ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
44.364 to 58.476     ``v2c_out_valid``, ``v2c_out_data[48:0]``
29.964 to 44.076     ``c2v_in_valid``, ``c2v_in_data[48:0]``
==================== ===========================================================================

``clk`` and ``rst_n`` sit inside the channel-load run, at the middle of the
edge.

2.3 Blockages and halos
-----------------------

The tile's abstract of run T9 obstructs M1 to M9 over its whole outline.
No DSP wire may cross the tile, and the M9 straps are reached only where
they are pins. The tile of run T8 places no cell within 2.16 um of its
outline, so it needs no placement halo of its own.

The engine's abstract of run E13 obstructs M1 to M7 over its whole
outline, and its signal pins are reached only at its pin edge. Inside
the tile of run T8, rows fill the spine alone, from x 132.840 to
217.728 um, which keeps them 1.08 um from the engines' pin edges. The two
channels between the engines carry a hard placement blockage.

2.4 Stacking tiles
------------------

Tiles are stacked north to south, and bit i of the pass-through bus leaves
one tile and enters the next at the same x and on the same layer, so the bus
crosses between them as straight wires on M5 and M7. Every other south
pin stands half a pitch (0.096 um) off the north pins, so no pin of one
tile meets a foreign pin of the next. The tiles still cannot abut without
a gap, since the lower tile's ``clk``, ``rst_n``, ``llr_*`` and northern
scan pins face the upper tile, whose abstract blocks every layer.

A routing channel between the tiles is therefore required. The bus runs
straight across it, and the stream, clock and reset pins escape east or
west in it beside the bus. The channel's height is set by the DSP's own
routing and is not derived here.

The timing of a bus bit between stacked tiles follows from the two port
budgets. With both tiles clocked in phase at their ``clk`` pins, the flat
slacks of run T9 with engine run E13 (input +132.1 ps and output +216.4 ps
of setup at SS, input +17.3 ps and output +43.1 ps of hold at FF) leave
about 285 ps of setup and 70 ps of hold for the channel wire and the clock
skew between the two tiles. These two figures are derived from the budgets,
not timed across two tiles.

3. Power
========

The supply pins of the tile of run T9 are its M9 straps, 1.6 um wide, 32
for each net. VDD straps start at x = 8.76 + 10.8k um and VSS straps at
x = 3.36 + 10.8k um (k = 0 to 31), and both run from y = 2.151 um to
within 2.2 um of the north edge. The DSP must join every strap to its own
supply, over the whole tile, either from above or by continuing the straps
at the same x across the channels. Inside the tile, M8 straps of 1.6 um at
a 10.8 um pitch cross the M9 straps and join each engine's M7 straps
through a macro grid.

The static IR-drop budget of the specification is split between the levels
as listed below. Drop ahead of the tile's M9 pins belongs to the DSP and is
not set by the tile. Both measured figures rest on the workload power of
the sign-off, in which the SRAMs count with their stated figures, and are
therefore estimates.

=========================== ========== ================ ====================== ======
Level                       Share      Measured         Power on the workload  Run
=========================== ========== ================ ====================== ======
tile, M9 pins to engine     2.0%       1.85% (13.0 mV)  225.3 mW               T9
engine, M7 pins to cells    1.0%       0.97% (6.8 mV)   51.2 mW                E13
=========================== ========== ================ ====================== ======

4. Clocks
=========

4.1 Tile
--------

The integrator provides the clocks listed below.

=========== =============== =============== ====================================
Clock       Period, func    Period, shift   Pin
=========== =============== =============== ====================================
``clk``     888.8 ps        5,000 ps        north edge, spine centre
``hclk``    2,000 ps        5,000 ps        west edge, asynchronous to ``clk``
=========== =============== =============== ====================================

Each clock pin is assumed to be driven by a BUFx4_ASAP7_75t_R. The
constraints limit the transition on every clock path to 80 ps for ``clk``
and 120 ps for ``hclk``. The ``hclk`` pin feeds a wire of about 134 um
across the west channel, which holds no cells, to its first buffer in the
spine (section 2.2 gives its routing rule). On run T9 the transition at
that buffer's input is 104.6 ps at SS. From run T17 on, that buffer is a
BUFx4f placed level with the pin, the wire's only load, and its input
reads 81.5 ps at SS. The clock arrival at the pins and at
the reference register of each clock, the register nearest the mean
arrival from which the port budgets count, is listed below. The latencies
to the reference registers are those of run T9, as the headers of its
hand-off SDC files at commit 237366a give them (section 8.2), and the
other rows are those of run T8. Latency counts from the tile's clock pin,
and early and late are the two sides of the on-chip variation.

======================================================== ============ ============ ============ ======
Item                                                     SS           TT           FF           Run
======================================================== ============ ============ ============ ======
``clk`` transition at the pin                            42.6 ps      29.4 ps      21.6 ps      T8
``hclk`` transition at the pin                           58.9 ps      36.6 ps      23.0 ps      T8
``clk`` latency to the reference register, early/late    421.6/490.2  313.5/367.8  254.7/297.1  T9
``hclk`` latency to the reference register, early/late   168.0/199.1  125.6/147.4  103.3/120.6  T9
``clk`` latency to the engine pins, early/late           180.2/223.8  138.2/173.1  115.1/144.5  T8
``clk`` transition at the engine pins                    17.8 to 17.9 13.2 to 13.4 11.1 to 11.3 T8
======================================================== ============ ============ ============ ======

4.2 Engine
----------

The engine is clocked on ``clk`` alone, 888.8 ps in mode func and 5,000 ps
in mode shift. Its tree is built from the ``clk`` pin, and the tile balances
its own tree to the engine's insertion delay. The engine's figures of run
E13, with its pin driven by a BUFx4_ASAP7_75t_R, are listed below. The
latency range covers every register and SRAM clock pin.

======================================================== ============ ============ ============
Item                                                     SS           TT           FF
======================================================== ============ ============ ============
transition at ``clk``                                    46.9 ps      32.1 ps      24.3 ps
latency to the reference register, early/late            259.0/310.9  193.6/224.9  155.2/179.5
latency range over all sinks, rising edge                228.2/358.1  172.0/262.3  141.4/209.6
======================================================== ============ ============ ============

5. Resets
=========

Both tile resets are active low. Their minimum lengths and the effect of
each reset alone are listed below.

=========== ========================== ==========================================================
Reset       Minimum length             Effect of this reset alone
=========== ========================== ==========================================================
``rst_n``   8 ``clk`` cycles           empties the window, the intake, the decision buffers and
                                       the counters, sets the intake to discard beats until
                                       ``llr_first`` and resets the engines. The channel and
                                       message memories, the pass-through bus and the AHB-Lite
                                       slave keep running.
``hresetn`` 2 ``hclk`` cycles          returns CONTROL to its reset value, which the decoder
                                       adopts at its next frame start, clears the status copies
                                       until the next snapshot and forces ``ahb_readyout`` high
                                       while low. Decoding goes on.
=========== ========================== ==========================================================

``rst_n`` is asynchronous and passes a two-flop synchronizer on both edges,
which mode ``shift`` bypasses. ``llr_ready`` and ``dec_valid`` are low from
the third rising edge of ``clk`` after it falls. After it rises,
``llr_ready`` stays low while the frame length crosses from the registers,
for at most 16 ``clk`` cycles after ``rst_n`` rises, or after ``hresetn``
rises if a fabric reset ends later.
``hresetn`` has no synchronizer and must be released in step with ``hclk``,
400 ps after its edge at most.

The engine's ``rst_n`` is synchronous. It feeds one input register, whose
output resets the engine's control logic and opens every clock gate, so
the engine needs the pin low for at least two rising edges of ``clk``. The
tile drives it from a register beside the spine's own reset register, so
the engines leave reset one cycle after the spine.

6. Port budgets
===============

6.1 Tile
--------

The port budgets of the interface description bind at the tile's pins and
count from the mean clock arrival at the port registers (section 4.1).
Each input is assumed to be driven by a BUFx4_ASAP7_75t_R and each output to
load 5 fF.

6.2 Engine
----------

Every engine port gives the outside 55% of the period, counted from the
engine's mean clock arrival, with a minimum delay of 0. That is 488.84 ps
in mode func and 2,750 ps in mode shift. Each input is driven by a
BUFx4_ASAP7_75t_R and each output loads 5 fF. The flat slack of each port
group inside the tile is listed below, in mode func with the parasitics of
both levels, from ``make views-port-slack`` on tile run T9 with engine run
E13. Its link groups equal the hop items of ``make flat-timing`` on the
same runs (hop 1 for an engine output, hop 4 for an input, the worst of
the four links) to 0.1 ps.

=================== ====== ===== ========= ========= ========= ========= ===========================
Group               Dir.   Pins  SS setup  SS hold   FF setup  FF hold   Worst setup path at SS
=================== ====== ===== ========= ========= ========= ========= ===========================
``feed_*``          in     138   +391.4    +94.3     +606.2    +20.1     ``u_intake`` to ``feed_valid_q``
``ctl_*``           in     4     +360.7    +183.0    +595.3    +67.5     ``u_window`` to ``ctl_role_q``
``rst_n``           in     1     +228.9    +256.1    +452.4    +129.2    tile reset register
``v2c_in_*``        in     50    +428.1    +96.2     +654.2    +25.5     v2c receiver station
``c2v_in_*``        in     50    +487.5    +81.4     +675.5    +22.9     c2v receiver station
``v2c_out_*``       out    50    +551.5    +42.7     +688.1    +19.4     v2c sender station
``c2v_out_*``       out    50    +504.2    +44.3     +665.2    +21.9     c2v sender station
``hd_*``            out    13    +447.8    +53.3     +628.0    +19.4     ``u_hd`` station register
``scan_in[3:0]``    in     4     +6.7      +125.9    +175.3    +59.5     tile port ``scan_in[5]``
``scan_out[3:0]``   out    4     +58.3     +115.3    +210.0    +62.5     tile port ``scan_out[0]``
=================== ====== ===== ========= ========= ========= ========= ===========================

Slacks are in ps and belong to the whole path from register to register
through the engine pin, except for the scan groups, whose paths start or end
at a tile port and take the tile's 445 ps budget of the south edge. The
worst scan-input path at SS runs from ``scan_in[5]`` through the engine's
port hold buffer to the scan input of
``u_engine1/u_cnu.u_merge6.out_list[40]``. At the tile ``scan_en`` and
``test_mode`` are held at 0 in mode func and at 1 in mode shift, so the
tile's scan-enable tree is timed in neither mode. The engine's own tree,
from its ``scan_en`` pin to its scan flops, is timed in the engine's mode
func, where the pin is free and takes the engine's input budget.

7. Test
=======

Mode ``shift`` holds ``test_mode`` and ``scan_en`` at 1 and runs both
clocks at 200 MHz. Each of the 20 chains runs from ``scan_in[k]`` to
``scan_out[k]`` on one clock, so no chain needs a lockup latch. Hold along
each chain is a timing check of mode ``shift``. Run T9 meets it in the
flat timing of both levels, with +31.9 ps at SS between two scan flops of
``u_engine0`` and at least +2.8 ps at FF, the worst hold of the whole
design there. ASAP7's scan flop drives only QN, so ``scan_out[k]`` repeats
``scan_in[k]`` after as many cycles as the chain has flops, inverted when
that number is odd. The chains of run T9 with engine run E13, as traced
from the final netlists, are listed below.

================== ======= ============ ============ ==========================================
Chains             Clock   Flops        ``scan_out`` Path
================== ======= ============ ============ ==========================================
4k (k = 0 to 3)    clk     2,178        true         through ``u_engine<k>``, its chain 0
4k + 1             clk     2,179        inverted     through ``u_engine<k>``, its chain 1
4k + 2             clk     2,178        true         through ``u_engine<k>``, its chain 2
4k + 3             clk     2,179        inverted     through ``u_engine<k>``, its chain 3
16                 clk     2,093        inverted     spine
17, 18             clk     2,094        true         spine
19                 hclk    184          true         spine, AHB-Lite registers
================== ======= ============ ============ ==========================================

Each engine chain snakes through its own band of the engine, and each
spine chain is stitched by location after global placement. In
all, 41,321 scan flops are on a chain.

8. Hand-off views
=================

8.1 Files
---------

``make views`` writes the views of both levels from their final databases
into build/views/engine and build/views/tile. The inputs are make
variables (``VIEWS_ENGINE_DB`` and ``VIEWS_TILE_DB``, by default the final
database of each level's build). The engine's text views committed in
views/ were written at release 1.0 (runs E12 and E13), and run E14's
equal them within the tolerances of the sign-off's ``rebuilt`` check. The
tile's are run T11's. The views of the releases are at their
commits (237366a for release 1.0, c68866d for release 1.1). The files are listed below, where
CORNER is slow (SS), fast (FF) or typical (TT).

=============================== ============ ===============================================
File                            Committed    Content
=============================== ============ ===============================================
``ldpc_X.gds``                  no           layout, as streamed by the flow
``ldpc_X.lef``                  yes          abstract: outline, pins, obstructions
``ldpc_X_CORNER.lib``           yes          timing model at the corner, mode func
``ldpc_X.v``                    no           final netlist
``ldpc_X_CORNER.spef``          no           parasitics extracted by OpenRCX
``ldpc_X_MODE_CORNER.sdc``      yes          constraints of mode func or shift at the corner
=============================== ============ ===============================================

The Liberty views are written by write_timing_model in one session for each
corner, from the functional SDC without its driving cell, with clocks
propagated and no source latency. The tile's views are timed through the
engine's view of the same corner.

Every data input of the engine's view carries a transition limit of 60 ps
(``max_transition``). Its setup constraints are written with a 60 ps edge at
the pin and its hold constraints with an ideal edge, so each holds for any
slew within the limit. The level above must keep every engine input within
the limit, and the tile's repair and sign-off check it. Most engine inputs
enter an HB4xp67 hold cell, whose delay grows quickly with slew, so an input
driven beyond the limit can be much slower than the view says.

8.2 Constraints
---------------

The project's own SDC files count each port budget from a register's clock
pin that the sign-off's script chooses. The hand-off SDC stands alone. Every
port delay is a number that holds the budget and that register's clock
arrival at the corner, added to an input delay and taken from an output
delay, so an SDC belongs to one corner. The header of each file names the
register and its early and late arrival. An output delay that bounds only
paths under ``set_max_delay -ignore_clock_latency`` holds the budget alone,
as the sign-off's timer leaves the arrival out there (the ``scan_out`` ports
against the other clock in mode shift). The SDC also sets on-chip
variation, the 5% derates and, at the engine, the 10% derates on the SRAM
views.

8.3 Reading the views
---------------------

A level is timed from its views in OpenSTA as below, with the kit's
Liberty files of the corner and, for the tile, the engine's view of the
same corner::

    read_liberty ...                      ;# kit cells and SRAMs of the corner
    read_liberty ldpc_engine_slow.lib     ;# tile only
    read_verilog ldpc_tile.v
    link_design ldpc_tile
    read_spef ldpc_tile_slow.spef
    read_sdc ldpc_tile_func_slow.sdc
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

With the kit's Liberty files, OpenSTA passes no clock edge through an ICG
whose SE is held at 1, so in mode ``shift`` the registers behind every
clock gate are left untimed. The views were checked with copies of the
kit's sequential views without the condition on the gate's CLK to GCLK
arc, which ``make views`` writes into build/views/work/liberty. The
integrator needs the same in mode shift. Read so, every endpoint of run
E13 and run T9 has the sign-off's setup and hold slack to within 0.002 ps
in both modes at all three corners, and ``make views-check`` passed all 12
sessions. The comparison is recorded with the run of the views.

9. Estimates
============

The figures below rest on estimated models:

* the SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have Liberty
  views at the typical corner only, which every corner uses with 10% derates
  on their delays, so every path that starts or ends at an SRAM is an
  estimate at SS and FF
* the SRAMs' power is their stated figure, 31.1 mW of the engine's
  51.2 mW on the workload in run E13, and the tile's 225.3 mW in run T9
  counts each engine with that figure, so both IR-drop figures of section 3
  are estimates
* the engine's Liberty view is a model of its boundary, so a tile timed
  with it sees no path inside an engine. Flat timing of both levels is the
  reference for paths that cross an engine pin
* the stacking margins of section 2.4 are derived from the budgets
