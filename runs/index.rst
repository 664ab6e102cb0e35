.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

===================
Implementation runs
===================

1. Runs
=======

Every run that reached a stage is listed below. Slack is at the SS corner
with 5% OCV, 25 ps setup and 10 ps hold uncertainty. Placed runs are timed
with ideal clocks after detailed placement, and routed runs with propagated
clocks and extracted parasitics in the flow's final report. Hold is at FF.
Area counts standard cells only, and the tile's cells are its top level
alone (its utilization counts the engines as macros).

====== ======= ===== ================== ========= ========= ========= ======== ======== ===== ===== ======== ================
Run    Level   L     Die (um)           Stage     WNS (ps)  TNS (ps)  Hold WNS Overflow DRC   Util  Cells    Cell area (um2)
====== ======= ===== ================== ========= ========= ========= ======== ======== ===== ===== ======== ================
E1     engine  8     115.776 x 151.2    placed    -25.6     -5,666    -12.2                   66.5% 44,023   6,999
E2     engine  8     136.512 x 177.12   placed    -30.8     -833      -16.6                   47.9% 44,272   6,996
E3     engine  6     133.056 x 172.8    placed    -48.6     -19,219   -11.6                   47.4% 42,023   6,338
E4     engine  6     133.056 x 172.8    placed    -3.7      -51       -11.7                   47.6% 42,327   6,382
T1     tile    6     357.48 x 357.48    placed    +56.7     0         +13.1                   76.8% 22,622   3,787
E5     engine  6     133.056 x 172.8    routed    -2.8      -2.8      -2.8     0        0     50.9% 47,021
E6     engine  6     133.056 x 172.8    cts fail                      -17.7                         
E7     engine  6     133.056 x 172.8    routed    +16.8     0         +5.4     0        0     51.7% 46,897   7,204
T3     tile    6     357.48 x 357.48    routed    +2.7      0         -11.1    0        0     77.4% 31,624   4,396
T4     tile    6     357.48 x 357.48    placed    +43.0                                             22,755
E8     engine  6     133.056 x 172.8    routed    +3.1      0         +5.0     0        0           41,520
E9     engine  6     133.056 x 172.8    routed    +23.2     0         +5.8     0        0     49.2% 41,540   6,655
T5     tile    6     357.48 x 357.48    routed    -25.0     -25.0     +5.2     0        0           27,632   4,140
E10    engine  6     127.872 x 172.8    routed    +24.3     0         -0.8     0        4     51.4% 41,784   6,681
T6     tile    6     347.112 x 357.48   routed    +22.4     0         +1.7     0        3           27,786   4,150
E11    engine  6     129.6 x 172.8      routed    +12.6     0         +1.5     0        0     50.7% 41,885   6,693
E12    engine  6     129.6 x 172.8      routed    +19.1     0         +1.8     0        0     50.7% 41,709   6,677
T7     tile    6     350.568 x 357.48   routed                                  0        0
E13    engine  6     129.6 x 172.8      routed    +19.1     0         +1.8     0        0     50.7% 41,709   6,677
T8     tile    6     350.568 x 357.48   routed    +15.5     0         +8.5     0        0           28,236   4,182
T9     tile    6     350.568 x 357.48   routed    +23.9     0         +9.4     0        0           28,262   4,184
T10a   tile    6     350.568 x 357.48   stopped                                         37
T10b   tile    6     350.568 x 357.48   routed                                 0        47
T10c   tile    6     350.568 x 357.48   stopped
T10d   tile    6     350.568 x 357.48   routed                                 0        71
T10e   tile    6     350.568 x 357.48   stopped                                         5,870
T10f   tile    6     350.568 x 357.48   stopped                                0        0
T10    tile    6     350.568 x 357.48   routed    +44.7     0         +3.2     0        0           28,754   4,250
E14    engine  6     129.6 x 172.8      routed    +19.1     0         +1.8     0        0     50.7% 41,709   6,677
T11    tile    6     350.568 x 357.48   routed    +34.2     0         +4.5     0        0           28,641   4,244
T12    tile    6     350.568 x 357.48   routed    +31.5     0         -2.6     0        0           28,944   4,270
T13    tile    6     350.568 x 357.48   routed    +37.0     0         +5.4     0        0           25,729   4,075
E15    engine  6     129.6 x 172.8      routed    +3.4      0         +8.1     0        0     50.0% 40,656   6,527
T14    tile    6     350.568 x 357.48   routed    -36.9     -40.5     +8.6     0        0           25,527   4,065
E16    engine  6     129.6 x 172.8      routed    +35.4     0         +4.7     0        0     50.0% 40,547   6,522
T15    tile    6     350.568 x 357.48   routed    -3.4      -3.4      +10.6    0        0           25,493   4,063
E17    engine  6     129.6 x 172.8      routed    +35.4     0         +4.7     0        0     50.0% 40,547   6,522
T16    tile    6     350.568 x 357.48   routed    +19.5     0         +6.6     0        0           25,732   4,087
T17    tile    6     350.568 x 357.48   routed    +19.5     0         +6.6     0        0           25,734   4,088
====== ======= ===== ================== ========= ========= ========= ======== ======== ===== ===== ======== ================

Run E6 stopped in the clock-tree stage when hold repair reached the buffer
limit (8,711 buffers, -17.7 ps left, SRAM clocks on leaf nets). A second
attempt on the stock macro tree stopped the same way (8,717 buffers,
-14.0 ps left). Run E7 is run E6's placement with the HB delay cells free
for hold repair, and its figures are the flow's final report with
extracted parasitics at SS (setup) and FF (hold); its DRC column is the
router's count. Run E5's DRC column is the sign-off deck's. Run T3's hold
is the worse of SS (-11.1 ps) and FF (+3.5 ps), and its utilization counts
the engines as macros. Run T4 is run T3's flow with a scan-enable tree,
taken through placement only. Run E8's scan ports were left unread by the
chain reordering, and its whole sign-off run was stopped; run E9 is signed
off (SIGNOFF PASS). Run T5's setup miss is one scan output in mode func;
its sign-off reads three scan outputs, worst -38.4 ps. Runs E10 and T6 are
the first release build, whose DRC columns are the sign-off's routing
markers (E10: four left by the repair stage; T6: three on the ``hclk``
wire). Neither is signed off. Run E11's sign-off fails only the port
skew of its clock (55.4 ps against 44.4 ps). Run E12 is run E11's
placement with the gated branches of its tree balanced; its sign-off
passes every check but for a stale pending row (port skew 27.3 ps). Run T7
is the tile on run E11: its route crashed after global route and stopped at
three violations at the ``hclk`` pin, and the row gives the reroute with the
pin widened, which reached GDS but was not signed off. Runs E13, T8 and T9 are the
release build (release.rst): run E13 equals run E12 and is signed off, run
T8 failed the tile's ``electrical`` check on one scan link, and run T9 is
signed off (SIGNOFF PASS). Runs T10a to T10e are the routing attempts of
the release 1.1 ECO on run T9 (tile_eco.rst, section 3): T10a stopped with
37 router violations, T10b's DRC column is the sign-off's routing markers,
T10c stopped on DRT-1231, T10d's is the router checker's markers on
changed nets after three repair rounds, T10e stopped 30% into its first
pass with 5,870 violations, and T10f routed to 0 violations and then
crashed in the router's write to the database. Run T10 is the ECO as released, routed again
from the incremental global route's guides. Runs E14 and T11 are the full
build of the sources that hold release 1.1's function, made by one ``make
signoff`` from an empty build folder. They are not a release. Runs T12 and
T13 are tile trials of the area and power recovery on run E14's engine:
run T12 with the engine views' input transition limit, run T13 with the
tile's hold levers as well. Runs E15 and T14 are the recovery's first full
build, and runs E16 and T15 its second; none of them is signed off
(recovery.rst, sections 5, 8 and 9). Runs E17 and T16 are the build of the
spine's reset mend on the recovery's flow (reset_mend.rst). Run E17 equals
run E16, and neither E17 nor T16 is signed off. Run T17 is run T16 built
again from its clock-tree stage with a repeater on the ``hclk`` pin's wire
(hclk_repeater.rst). It is not signed off either.

Run records:

* placement.rst covers runs E1 to E4, T1 and the choice of L
* engine_route.rst covers run E5
* engine_signoff.rst covers the sign-off runs of the engine and runs E6 and E7
* tile_route.rst covers runs T2 to T4, and tile_signoff.rst the tile's sign-off run
* flat_timing.rst covers flat timing of both levels and the final layout checks
* recovery.rst covers the area and power recovery, runs T12 to T15, E15 and E16
* freeze.rst records the RTL freeze and the outlines
* verification.rst covers the testbench and mutant runs
* closure.rst covers runs E8 to E12 and T5 to T7, release.rst the release
  build, and hold.rst, power_grid.rst,
  eco_stage.rst and views.rst the hold buffers, the tile's static drop,
  the repair stage and the hand-off views
* tile_eco.rst covers the release 1.1 ECO, runs T10a to T10f and T10, and
  release_1_1.rst its release
* baseline.rst covers runs E14 and T11 and their baseline tables
* reset_mend.rst covers runs E17 and T16, the build of the reset mend
* hclk_repeater.rst covers run T17, the repeater on the ``hclk`` wire
