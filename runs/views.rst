.. ===========================================================================
.. views.rst : hand-off views of engine run E7 and tile run T3
.. ===========================================================================

====================
Hand-off views (T3)
====================

1. Run
======

The hand-off views were built from the final database of engine run E7
(build/engine_e7) and of tile run T3 (build/tile_t3) into build/views_t3,
with three sessions side by side and one thread each::

    make -j3 views views-check VIEWS_BUILD=build/views_t3 \
        VIEWS_ENGINE_DB=build/engine_e7/final.odb VIEWS_ENGINE_RUN="run E7" \
        VIEWS_TILE_DB=build/tile_t3/final.odb VIEWS_TILE_RUN="run T3" \
        VIEWS_ENGINE_SIGNOFF=build/signoff/engine VIEWS_TILE_SIGNOFF=build/signoff/tile_t3

A corner's abstract, parasitics and Liberty took under a minute for the
engine and about a minute for the tile, and the twelve hand-off SDC files and
their checks about five minutes in all. The text views were copied into
views/ and committed. ``make views-checksums`` prints the sums of section 6.

The engine's Liberty views and abstract are equal, byte for byte below the
new header, to those that the tile flow wrote for run T3
(build/tile_t3/views). The SPEF of every corner equals the sign-off's own
extraction of the same database (build/signoff/engine/parasitics and
build/signoff/tile_t3/parasitics) apart from the date line, because ASAP7
has one rule set and the cut resistances of the platform's setRC.tcl are
those that the sign-off sets.

2. Hand-off SDC against the sign-off
====================================

Each hand-off SDC was read alone in sta with the hand-off netlist and the
SPEF of its corner (``make views-check``), and every endpoint's worst setup
and hold slack was compared with the sign-off's timing of the same
database: build/signoff/engine/timing for run E7 and
build/signoff/tile_t3/timing for run T3. The results are listed below, in
ps.

================== ========== ========== ======== ======== ========== ======================
Session            Setup      Sign-off   Hold     Sign-off Endpoints  Largest difference
================== ========== ========== ======== ======== ========== ======================
engine func SS     +14.87     +14.87     +28.06   +28.06   53,642     0.001
engine func FF     +152.16    +152.16    +5.41    +5.41    53,642     0.001
engine func TT     +109.01    +109.01    +16.98   +16.98   53,642     0.001
engine shift SS    +1,896.40  +1,896.40  +28.06   +28.06   36,148     0.001
engine shift FF    +2,072.54  +2,072.54  +5.41    +5.41    36,148     0.001
engine shift TT    +2,011.20  +2,011.20  +16.98   +16.98   36,148     0.001
tile func SS       -2.37      -2.37      -6.85    -6.86    28,672     0.001
tile func FF       +159.57    +159.57    +4.95    +4.95    28,672     0.001
tile func TT       +101.92    +101.92    +1.76    +1.76    28,672     0.001
tile shift SS      +3,276.71  +3,276.71  -6.85    -6.86    28,670     0.001
tile shift FF      +3,437.88  +3,437.88  +4.95    +4.95    28,670     0.001
tile shift TT      +3,413.20  +3,413.20  +1.76    +1.76    28,670     0.001
================== ========== ========== ======== ======== ========== ======================

Every endpoint of every session has the sign-off's setup and hold slack
within 0.001 ps (the tile's hold differs in the last printed digit by
rounding), and the check passes all 12 sessions.

The generator reached this form after three corrections. Each form is
listed below with the check's result.

============================================ ========== ==================================
Form of the hand-off SDC                     Sessions   Largest difference
============================================ ========== ==================================
output delays less the early arrival for     1 tried    49.2 ps on every output (engine
setup, kit's sequential views                           func SS)
output delays less the late arrival for      6 of 12    246.7 ps, and up to 20,224
setup, kit's sequential views                           endpoints missing in mode shift
sequential views as in section 3             9 of 12    196.8 ps on 16 tile ``scan_out``
                                                        endpoints in mode shift
output delays under a path delay hold the    12 of 12   0.001 ps
budget alone
============================================ ========== ==================================

OpenSTA counts a reference pin's late arrival into an output's setup check
and its early arrival into the hold check, the same sides as for an input.
The 16 ``scan_out`` endpoints are the ports of chains 0 to 15, driven from
``clk`` registers and timed in mode shift against ``hclk`` as well, which
only the crossing bound ``set_max_delay -ignore_clock_latency -from clk -to
hclk`` constrains. Under that bound the sign-off's timer leaves the
reference pin's arrival out, while the numeric delay kept it, so these
paths read 4,103 ps of slack against the sign-off's 3,906 ps at SS. The
generator now asks the timer, port by port, whether every setup path
against an output delay's clock lies under a path delay, and then writes
the budget alone. That holds for 20 output delays of the tile's shift SDC
and for none elsewhere, and no port had both kinds of path.

3. Clock gates in mode shift
============================

With the kit's sequential Liberty views, the engine's check of mode shift
reached 15,924 endpoints against the sign-off's 36,148. OpenSTA passes no
clock edge through an ICG whose SE is held at 1, because the CLK to GCLK arc
carries the condition ``(ENA) + (!ENA * SE)``, so every register behind a
clock gate was untimed and the mean clock arrival, and with it the
reference register, moved. The hand-off SDC and its check now read copies
of the kit's SEQ views without that condition (build/views_t3/work/liberty,
written by ``make views``), which reach every endpoint of the sign-off.
An integrator who times mode shift with the kit's own views leaves those
registers untimed.

4. Checks of the checks
=======================

The checks were run on bad inputs, and each failed for its own reason.
The results are listed below.

======================= ===================================================================
Target                  Bad input and result
======================= ===================================================================
views-check-bad         the project's ``engine_func.sdc`` read as a hand-off SDC: FAIL,
                        ``source``, ``/opt/`` and ``at_mean_arrival`` in the file
views-check-bad         the hand-off SDC of engine func SS without the reference arrival:
                        FAIL, setup -107.46 ps and hold -208.65 ps, 303.837 ps apart on
                        port paths
views-engines-bad       the tile's database with ``u_engine2`` turned to R0: FAIL,
                        ``u_engine2 orientation R0, plan R180``
======================= ===================================================================

On the database of run T3, ``make views-engines`` passed all 10 items: four
instances of the one ``ldpc_engine`` master, at R0, MX, R180 and MY, with
the outline (133.056 x 172.8 um) and the 369 pins of the hand-off abstract.

5. Engine port groups
=====================

The flat slack of each engine port group in the integration notes was read
from ``make flat-timing`` on run T3 (build/flat_t3/timing) for the link
groups, and from a run of its own for the other groups::

    make -j2 views-port-slack VIEWS_BUILD=build/views_t3 \
        VIEWS_ENGINE_SIGNOFF=build/signoff/engine VIEWS_TILE_SIGNOFF=build/signoff/tile_t3

It reads the same netlists, parasitics and tile SDC as the flat timing, in
mode func at SS and FF, and reports the worst setup and hold path through
the pins of each group. Its figures for the four link groups equal the hop
1 and hop 4 items of build/flat_t3 to 0.1 ps (for example ``v2c_in_*``
+420.8 ps setup and +114.5 ps hold at SS, +34.2 ps hold at FF), and it adds
setup at FF, which the flat timing leaves out.

6. Checksums
============

The GDS, netlists and SPEF are built by ``make views`` and not committed.
Their SHA-256 sums in build/views_t3 are listed below. The SPEF header
carries the date of extraction, so its sum is taken without the ``*DATE``
line, and the three corners of a level are the same file. The GDS files are
copies of build/engine_e7/final.gds and build/tile_t3/final.gds.

============================== ==================================================================
File                           SHA-256
============================== ==================================================================
engine/ldpc_engine.gds         0fbb41aff3dc8505ee7e31cc2aba7f6838745a589962dda3310c601a514c61b6
engine/ldpc_engine.v           9f30fe720e8fb1d593b537bbcdb1cbfc58be59a9033a39ac7d1cb0e8e995ef1f
engine/ldpc_engine_CORNER.spef fdcf02e533e022f36d624c2042734d753c4ffef960f1fbdd280d23565f683cbc
tile/ldpc_tile.gds             2308b5f1a557472bdaeaa0f67c6868609afd5a6a8db6f0076655c0e6c518dd0c
tile/ldpc_tile.v               ee7030ec65754216df76086b813d4859819247f6c4a1f0a1edcc0862437834d8
tile/ldpc_tile_CORNER.spef     e672e7ff4839cf93f3733376ff4f58bacd691477de1808f5f9ae2608f3d11dc2
============================== ==================================================================

The tile's GDS is that of run T3, which merged an engine layout written
before run E7's final stage was redone. Its engine cells therefore differ
from build/engine_e7/final.gds, as the tile's sign-off record states, and
this GDS is not fit for tape-out.

7. Not run
==========

The Liberty views model mode func only, and were not compared with flat
timing of the level below. The stacking margins in the integration notes
are derived from the port budgets and the flat slacks, and no two tiles were
timed together. Both levels are being rebuilt, so every view here belongs to
runs E7 and T3 and must be made again from the new runs.
