.. ===========================================================================
.. floorplan.rst : floorplan, power grid, clocking and scan of both levels
.. ===========================================================================

======================
Floorplan and clocking
======================

Part A. Engine
==============

1. Outline
----------
The engine die is 129.6 um wide and 172.8 um tall (1.33:1), with the core
1.08 um (four rows) inside it on every side. The width is a multiple of
1.728 um and the height a multiple of 4.32 um, the smallest lengths that
hold a whole number of sites, rows and M4 to M7 track pitches, so every
mirrored copy in the tile stays on the same grids.

The height is set by the column of channel banks (two macros of 84 um and
a gap of 2.16 um) and cannot shrink. The width is sized from routed runs,
not from synthesis. Placed standard-cell area came out 11 to 12% above the
synthesized area (scan flops, port buffers and repair), and the clock
tree, the hold buffers and later repair add about 6% more on the routed
engine, so the core is sized as::

    core area = (1.06 x placed cell area + macro area) / 0.52

with 4,254 um2 of macros. The runs that set it are listed below::

    run  list  die (um)             cells            cell area    utilization
    1    8     115.776 x 151.2      44,023 placed    6,999 um2    66.5% placed
    2    8     136.512 x 177.12     44,272 placed    6,996 um2    47.9% placed
    3    6     133.056 x 172.8      42,327 placed    6,382 um2    47.6% placed
    E9   6     133.056 x 172.8      41,540 routed    6,655 um2    49.2% routed
    E10  6     127.872 x 172.8      41,784 routed    6,681 um2    51.4% routed
    E11  6     129.6 x 172.8        41,885 routed    @E11AREA@ um2    50.7% routed

Areas count standard cells only, and utilization counts cells, taps and
macros over the core. Synthesis gave 42,619 cells (6,222 um2) at list
length 8 and 40,168 cells (5,687 um2, 8,713 flops, 33 clock gates) at
length 6. Run 1 used the first estimate of the outline, which the
synthesized engine filled to 66.5%. The outline of runs 3 to E9 was sized
for the hold buffers of the first routed runs. Once the scan chains were
reordered by clock leaf, the routed engine held a quarter of those
buffers and filled only 49.2%. Run E10 took three width steps (5.184 um)
off the die and failed the sign-off in five checks, most of them from the
repair stage's work in the denser core (run record of the closure,
section 5). The die is now two steps (3.456 um) narrower than run E9's.

2. Macros
---------
A FinFET macro can only be mirrored or turned by 180 degrees, so the pin
edge of every SRAM (its west edge in the LEF, on M4) stays vertical. Both
columns stand at MY, which turns every pin edge east toward the logic and
the port edge. The two channel banks, 84 um each, stack on the west edge of
the core. The four message macros form a second column 10.8 um further
east, centred on the core height, so the channel in front of the banks
opens to the logic above and below that column. The channel holds the bank
hold buffers (276 inputs at about five buffers each).

The placed macros are listed below, lower-left corners in um::

    instance                          master           orient  x       y
    u_mem.g_bank[0].u_ram.u_macro     fakeram_256x128  MY      1.080   87.456
    u_mem.g_bank[1].u_ram.u_macro     fakeram_256x128  MY      1.080   1.296
    u_mem.g_message[0].u_ram.u_macro  fakeram7_128x64  MY      28.600  111.216
    u_mem.g_message[1].u_ram.u_macro  fakeram7_128x64  MY      28.600  87.456
    u_mem.g_message[2].u_ram.u_macro  fakeram7_128x64  MY      28.600  63.696
    u_mem.g_message[3].u_ram.u_macro  fakeram7_128x64  MY      28.600  39.936

Macros are found by master name and taken in name order, so bank A is
g_bank[0] and message macro c serves column group c. Origins are multiples
of 0.048 um, which puts every macro pin on an M4 track. Rows stop 1.08 um
from every macro, and stacked macros stand 2.16 um apart, so no row is
left between them.

3. Pins
-------
All signal pins (367 at list length 6, 431 at length 8) sit on M4 on the
east edge, one every 0.288 um (six tracks). The runs are listed below from
north to south, with four empty slots between runs. Bit 0 of every bus is
the northmost pin of that bus. clk sits at the middle of the edge
(y = 86.412 um) with two empty slots on either side, and rst_n two slots
south of clk, inside the feed run::

    run                     ports                                       y (um)
    from previous position  v2c_in_valid, v2c_in_data, c2v_out_valid,  113.772 to 142.284
                            c2v_out_data
    channel load            feed_valid, feed_bank, feed_addr,           71.148 to 112.332
                            feed_data
    window control          ctl_step, ctl_role, ctl_bank                68.844 to 69.708
    decisions               hd_valid, hd_index, hd_symbol               63.948 to 67.404
    test                    scan_en, test_mode, scan_in, scan_out       59.916 to 62.508
    to next position        v2c_out_valid, v2c_out_data, c2v_in_valid,  29.964 to 58.476
                            c2v_in_data

A mirrored copy in the tile (MX) reverses the north-south order, so its
stations must follow the pin order of the copy beside them.

4. Power grid
-------------
The grid layers are listed below. The M7 straps are the block's supply
pins, and the tile joins them from M8::

    layer  use                 width     pitch     direction
    M1     followpin rails     0.018 um  0.54 um   horizontal
    M2     followpin rails     0.018 um  0.54 um   horizontal
    M5     core straps         0.12 um   5.4 um    vertical
    M6     core straps         0.288 um  5.4 um    horizontal
    M7     straps and pins     0.544 um  10.8 um   vertical
    M5     straps over SRAMs   0.12 um   2.7 um    vertical

The SRAM supply bars run east-west on M4, and the M5 SRAM straps cross
every bar. V6 cuts are spread to a 0.078 um pitch, since the default arrays
break the via spacing rule. The floorplan stage fails unless every supply
bar of every macro carries a via of its own net (110 and 109 bars on each
bank, 28 on each message macro). Static IR drop is judged only on the
routed block.

5. Scan
-------
After the floorplan every DFFHQNxN becomes SDFHxN of the same threshold
flavour, with SE on scan_en. After global placement the scan flops of each
clock are cut into bands from north to south, and chain k runs from
scan_in[k] through its band to scan_out[k]. Each chain snakes west through
the northern half of its band in 4.32 um columns and back east through the
southern half, so both ends lie near the test pins. The RTL ties scan_out
low, and the stitch removes that tie and buffers both ends.

SDFH drives only QN, so every stage inverts. scan_out repeats scan_in after
as many cycles as the chain has flops, inverted when that number is odd.
The chains of run E7 are listed below::

    chain  clock  flops  scan_out
    0      clk    2,178  true
    1      clk    2,179  inverted
    2      clk    2,178  true
    3      clk    2,179  inverted

The enable reaches the flops through a tree built along the chains: BUFx4f
leaves of 16 flops, then BUFx12f branches of 8 until at most four hang on
the port buffer (625 buffers in four levels). The resizer's own buffering
of the single enable net arrived 50 ps late against the functional port
budget.

6. Constraints
--------------
Every input, clk included, is driven by BUFx4_ASAP7_75t_R, and every output
drives 5 fF. Each port budget gives the outside 55% of the period (488.84 ps
in func, 2,750 ps in shift), counted from the mean clock arrival, with a
minimum delay of 0. Shift mode holds test_mode and scan_en at 1. The flow
times the func constraints with both test inputs free, so the scan paths
get hold repair. The only derate beyond the 5% OCV is 10% on the SRAM
delays, because their views exist only at the typical corner.

7. Threshold voltage
--------------------
Synthesis maps to LVT and RVT only, LVT first, so flops and clock buffers
are LVT. SLVT enters only where timing repair swaps a cell, which keeps it
below the specification's 25%. No cell was SLVT after placement in any run
above. On a trial netlist with all three flavours open to synthesis, 37% of
the cells came out SLVT.

8. Placed timing
----------------
Placed timing at SS, with scan flops, ideal clocks, 5% OCV and 25 ps of
setup uncertainty, is summarized below for list length 6::

    paths                          worst slack
    all (scan_en to SE pins)       -3.7 ps (TNS -51 ps)
    register and macro to register +117.8 ps
    inputs other than scan_en      +57.1 ps
    hold at FF                     -11.7 ps (message macro wd_in)

Every failing setup path starts at scan_en, which sign-off holds at 0 in
func. The hold misses are the 50 ps hold of the SRAM inputs, which is
repaired once the clock tree exists.


Part B. Tile
============

1. Outline
----------
The tile is sized from the engine abstract, so a new engine outline moves
the die without an edit. flow/tile/outline.tcl stacks two engines and a
channel of 7.56 um (28 rows) into the core height and puts a spine of
87.048 um between the engine columns. The spine's width is the one that
the first, square tile left it, and it holds the north and south pin runs
with room. With the engine at 129.6 x 172.8 um the die is 350.568 um wide
and 357.48 um tall, within 2% of square. Engines sit flush with the core,
2.16 um inside the die.

The engines are placed as below, lower-left corners in um, so that every
engine's pin edge faces the spine::

    instance    place        orientation  x         y
    u_engine0   north-west   R0           2.16      182.52
    u_engine1   south-west   MX           2.16      2.16
    u_engine2   south-east   R180         218.808   2.16
    u_engine3   north-east   MY           218.808   182.52

The channels between the engines hold no rows (a vertical row halo of
4.32 um) and carry a hard placement blockage, so they take only the AHB-Lite
wires and the power grid.

2. Pins
-------
``tx_in[i]`` and ``tx_out[i]`` share one x and one layer, bit 0 westmost.
Even bits use M5 and odd bits M7, each layer at 0.192 um, so the bus spans
152.96 to 204.52 um of the spine. ``clk`` (M7) sits at the spine centre
(178.77 um) with ``rst_n`` beside it. The ``llr_*`` run lies west of the bus
on the north edge, ``dec_*`` west and the test ports east of it on the south
edge, all on M5 at 0.192 um. The scan ports of chains 0 to 3 and 12 to 15,
which run inside the northern engines, lie east of the bus on the north
edge. The south runs sit half a pitch (0.096 um) off the north runs, so
that no north pin of one tile meets a south pin of the tile above. The AHB-Lite ports and ``hresetn``
are centred on the west channel, alternating M4 and M6. ``hclk`` lies on
M6 at the south end of that run, two empty slots beyond the last output.
The channel has no rows, so its wire reaches the first buffer only at the
spine's first row, where the clock-tree stage places a BUFx4f repeater
level with the pin as the wire's only load. The wire is routed at three
times the width on M4 and M6 and five times the spacing, because its
coupling to the AHB-Lite wires beside it broke the clock-path transition
limit on run T5.

3. Placed flops
---------------
The three pass-through stages and the link stations are placed by
flow/tile/preplace.tcl before global placement, and flow/tile/release.tcl
makes them movable again before the resizer, so detailed placement only
shifts them by a few sites. Stages are traced from ``tx_in``, because
synthesis names the last stage after ``tx_out``. Each stage flop lies within
2 um of its bit's x, in bands at 265.8 to 270.9 um, 176.4 to 181.3 um and
87.1 to 91.9 um, about three quarters, one half and one quarter of the die
height. Each station flop lies in the row of the engine pin it serves,
within 6.48 um of the engine edge, so the stations follow the engine pin
order and the reversal of the mirrored engines is taken by the wires between
the stations and the coupling registers. Placement fences were tried first,
but the global placer left the fenced cells piled at the fence centres and
then diverged (GPL-0307).

4. Power grid
-------------
The M9 straps are the tile's supply pins. M8 and M9 straps of 1.6 um at a
10.8 um pitch cover the whole tile, and M8 joins the engines' M7 straps
through a macro grid. The spine has its own M5 and M6 mesh and sparse M7
straps (0.544 um at 21.6 um), which leave most M7 tracks to the bus.

5. Constraints
--------------
Every input is driven by BUFx4_ASAP7_75t_R and every output carries 5 fF,
as at the engine. ``scan_en`` is held at 0 by case analysis in mode ``func``
and at 1 in mode ``shift``, so the tile's scan-enable tree (the port to the
spine's scan flops and to the engine pins) is timed in neither mode. Each
engine's own tree is timed in the engine's mode ``func``, where ``scan_en``
is free and takes the engine's input budget.
The scan ports take the 445 ps budget of the decoded output, and ``hresetn``
arrives 400 ps after ``hclk``, which leaves its combinational path to
``ahb_readyout`` 575 ps. The clock crossings and ``rst_n`` are bounded to one
``clk`` period by set_max_delay, with hold checks removed between the
clocks.

6. Scan
-------
The spine holds scan chains 16 to 19, stitched by location after global
placement. Chains 16 to 18 run on ``clk`` (2,094 flops each) and chain 19 on
``hclk`` (184 flops).

7. Placed results
-----------------
The placed tile is summarized below, with the engine's slow timing view and
ideal clocks at SS::

    top cells after synthesis      19,301 (6,466 flops)
    top cells after placement      22,622
    setup WNS / TNS                +56.7 ps / 0 ps
    hold WNS at SS                 +37.6 ps
    unconstrained endpoints        0 (func)

OpenSTA's check_setup lists the first flop of the decoder reset
synchronizer as unconstrained, although its only path, from ``rst_n``, is
bounded by set_max_delay. flow/tile/report.tcl reports such endpoints apart.
The flow times mode ``func`` only. Hold repair of the shift paths after the
clock tree needs an SDC that leaves ``test_mode`` and ``scan_en`` free.
