.. ===========================================================================
.. tile_route.rst : clock tree, routing and GDS of the tile
.. ===========================================================================

=======================================
Clock tree, routing and GDS of the tile
=======================================

1. Run
======

Run T3 took the tile from its views through synthesis, floorplan,
placement, clock tree, routing, fill and GDS on the routed engine of run
E7 (``make -f flow/tile.mk tile-route``, then ``tile-final-run``), on 4
threads. The engine's views were written from E7's routed database, each
corner in its own session with OpenRCX parasitics and propagated clocks.
E7's final database, which adds the engine's repair stage, gives the same
views byte for byte (LEF and the slow and fast Liberty compared by diff),
and its GDS is the one merged into the tile. The fakeram cells inside the
engine stay empty (GDS_ALLOW_EMPTY = fake.*).

The final stage was started through its ``-run`` target, because the
views stage had been restarted and stopped before it, which removed the
stamps of the earlier stages. ``make tile-final`` therefore rebuilds every
stage on its next call.

Run T2, on the copy of the first routed engine (E5), served development.
It took a clock-tree database, with the engines moved onto the M4
tracks by hand (section 5), through global routing (no overflow) and
detailed routing (8,557 violations after the first pass, 0 after the
eighth, 60 minutes).

2. Clock tree
=============

The decoder clock enters at the north edge and runs to the centre of the
tile through buffers at most 60 um apart, then north and south to a node
on the spine axis at the engine pins' height, and east and west to one
leaf buffer 3 um in front of each engine's clock pin. The centre buffer
also feeds one chain of delay buffers (BUFx4f) for the spine. The
clock-gate pins and the ungated registers each hang on a tap buffer that
joins this chain, and the tree builder works only below the taps and the
gated nets (``clock_tree_synthesis -clk_nets``). After the tree, delay
buffers are added one at a time until the mean register arrival of each
tap at SS comes nearest the engines' register arrival, taken as the
engine clock pin's arrival plus the mean of the view's shortest and
longest clock tree path. hclk has the same two taps in the register
region, balanced to each other.

The trunk, tree and chain cells of run T3 are listed below.

==================================== ======================================
Part                                 Cells
==================================== ======================================
clk trunk (port to the engine pins)  10 BUFx16f
spine chain                          5 BUFx4f, gate tap at its end, register tap at its end
hclk chain                           2 BUFx4f on the register tap
taps                                 4 BUFx12f
tree below the taps and clock gates  442 buffers
==================================== ======================================

The mean clock arrival of each group is listed below from the final
report, with extracted parasitics. An engine's figure is its clock pin's
arrival plus the view's insertion (188.0 to 192.7 ps at the pins and
254.2 ps inside at SS, 123.6 to 126.8 ps and 155.3 ps at FF).

=============================== ============ ============ ==========
Group                           SS (ps)      FF (ps)      Registers
=============================== ============ ============ ==========
spine registers, ungated        444.8        269.6        3,935
spine registers, gated          436.0        262.8        2,346
u_engine0 to u_engine3          442.0-446.9  278.8-282.0
hclk registers, ungated         182.3        108.4        30
hclk registers, gated           181.3        104.6        154
=============================== ============ ============ ==========

The spine meets the engines within 11 ps at SS. At FF it is 9 to 19 ps
early, because the spine's tree shrinks from SS to FF a little more than
the engine's, and hold repair covers the difference.

3. Stages
=========

Timing repair ran at SS and FF with the engine's views in both corner
lists and a hold margin of 15 ps. The engine lost about 11 ps of FF hold
between global route and extraction in run E5, and flat timing reads a
block's boundary hold a few ps worse than its view. The stages are
summarized below. Setup is at SS, and hold is the worse of SS and FF
except in the last column.

================================ ================ ================ ====================
Figure                           Clock tree       Global route     Final (extracted)
================================ ================ ================ ====================
setup WNS / TNS (ps)             -41.2 / -120.6   -16.1 / -66.4    +2.7 / 0 (FF +161.0)
hold WNS (ps)                    +13.5            +15.0            SS -11.1, FF +3.5
hold buffers                     7,995            8,531            8,531
overflow                                          0                
routing violations                                                 0
cells (no taps, fill, engines)                                     31,624 (4,396 um2)
SLVT share                                                         2.8%
================================ ================ ================ ====================

Global routing used 10.8% of M2, 32.8% of M3, 5.3% of M4, 13.5% of M5
and under 1% of M6 and M7. Detailed routing needed nine passes (7,987,
886, 496, 39, 5, 4, 4, 6 and 0 violations) and 52 minutes. The antenna
check found no violation. The layout picture of run T3
(``tile_routed.png``, drawn by ``make -f flow/tile.mk tile-routed-image``)
shows signal wires pale blue and clock wires magenta over the spine. The
flow's own drop analysis, fed at every M9
strap, read 11.6% on VDD and 10.9% on VSS, and was not taken further.

4. Sign-off timing
==================

``signoff run signoff/tile.toml --only timing`` on the final database of
run T3 ended in FAIL, with 6 of 8 checks passing (clocks, constrained,
corners, exceptions, parasitics, sdc). The failing items are listed below::

    setup/func/SS   -2.4 ps  scan_in[3] to u_engine0/scan_in[3]
    hold/func/SS    -6.9 ps  scan_in[17] to u_coupling.g_link[2].u_c2v_couple.out_data[31]/SI
    hold/shift/SS   -6.9 ps  the same path
    slew, 6 items   6,491 pins over 320 ps, 6,479 of them SE pins of the spine's scan flops

Hold at FF is +4.9 ps and at TT +1.8 ps in both modes.

5. Misses and causes
====================

The tile's scan enable is one net of 6,470 pins. The resizer leaves it
alone, because mode func holds it at 0 by case analysis, and the tile's
settings gave the scan stitch no tree cells, so every SE pin sees a slew
of 360 to 400 ns. SCAN_TREE_BUFFERS is now set for the tile. Run T4 repeats run T3
through placement with it: the scan stitch built 464 buffers in four
levels, placed setup WNS stays +43.0 ps (T3 +43.2 ps, ideal clocks) with
22,755 cells, and the placed slew misses fell from 6,491 to 19. Those 19
hang on ``test_mode``, which case analysis also holds, and on its clock
gate SE pins (up to 1.6 ns), so that net needs buffers of its own
(insert_buffer). Run T4 has not been taken past placement.

The setup miss runs from a scan input on the south edge to the first scan
flop of a northern engine, across about 200 um of wire, with its 445 ps
input delay counted from the mean spine arrival. Repair took it from
-41.2 ps after the tree to -16.1 ps at global route.

The hold miss is the first flop of chain 17. Its input has a minimum
delay of 0 at the register nearest the mean arrival, while the flop sits
on a branch of the spine tree 70 ps later at SS once early and late
derates are applied. It met its margin at global route and lost it to
extraction.

The two taps of the spine parted at the end of the delay chain in run T3,
so the gated and ungated registers stand 7 to 9 ps apart. On the T2
placement the register tap joined one buffer earlier and took its own
delay buffer, and hold repair after the tree needed 4,150 buffers instead
of 7,941. Most hold buffers serve scan links.

The first routing attempt stopped in pin access (DRT-0073) on
``c2v_in_data[0]`` of all four engines. Every engine copy stood half an M4
pitch off the tile's tracks: a copy mirrored about x moves the track
offset, and the 7.56 um channel is not a multiple of 0.048 um. The
engines now move toward the channel by 24 nm onto the tracks, which makes
each channel 7.512 um high.

6. Not run
==========

DRC, LVS, antenna and IR drop by the sign-off command have not been run on
the tile, nor its other layout checks. Flat timing of tile and engines
together belongs to its own record. Run T4 has not been routed.
