.. ===========================================================================
.. tile_signoff.rst : whole sign-off run of the tile
.. ===========================================================================

=========================
Sign-off run of the tile
=========================

1. Run
======

The first whole ``signoff run`` of the tile judged the routed layout of run
T3. Its database, GDS, synthesized netlist and engine views were copied
aside before run T4 started to rewrite ``build/tile``, and the run read
them under a configuration that differed from ``signoff/tile.toml`` only in
those file paths. The engine's GDS and its whole run were those of run E7.

The checks and their results are listed below.

================ ========= ==================================================
Check            Result    Note
================ ========= ==================================================
lock, design     pass
bench            pass      12 of 12 runs, also on both netlists (gatesim)
coverage         pass      100% of lines and branches
equiv, size      pass
structure        fail      25 unread AHB-Lite inputs; listed since, and the
                           check passes
crossings        fail      no [[crossing]] entries; listed since, and the
                           check passes
placement, grid  pass
macros, routing  pass
power, ir        pass      each engine counted with its own run's 51.46 mW
lvs              fail      the ``ldpc_engine`` cell in the tile's GDS is not
                           drawn as in build/engine/final.gds
parasitics       pass
corners, clocks  pass
sdc, exceptions  pass
constrained      pass
slack            fail      setup -2.4 ps at SS (``scan_in[3]`` to
                           ``u_engine0``), hold -6.9 ps at SS in both modes
                           (``scan_in[17]`` to the first flop of chain 17)
electrical       fail      6,491 pins over the 320 ps slew limit, all but 12
                           of them SE pins on the unbuffered scan enable
================ ========= ==================================================

The structure and crossings checks were run again with the new entries
(``--only crossings,structure``) and pass, 7 of 7 items each. The DRC,
mutant and levels results are given in section 3.

2. Causes
=========

Run T3 merged the engine GDS of the first final stage of run E7, which was
written from a database that had passed through extraction. That stage
was redone from the routed file (``runs/engine_signoff.rst``), so the
engine GDS changed after the tile was built, and lvs compares the tile's
copy with the new one. Run T4 rebuilds the tile on the final engine.

The scan enable of run T3 is one net of 6,470 pins, since the tile's scan
stitch had no tree cells. Run T4 builds a tree of 464 buffers through
placement, and 19 slew misses remain there on ``test_mode``
(``runs/tile_route.rst``). The two slack misses are scan-input paths: a
south-edge input reaching a northern engine's first scan flop, and the
first flop of chain 17, which met hold at global route and lost it to
extraction.

3. DRC, mutants and levels
==========================

Mutants passed (27 of 30, and 15 of 20 in control logic). The DRC deck
found the same cell difference as lvs, and rule markers of the classes
that the engine's extracted and rewritten database had shown (15,714 of
V1.M2.EN.2, 1,085 of M3.S.6, 215 of M2.S.6 and 5 of V1.S.3), all inside
the engines' outlines, so they are taken to come from the stale engine
copy and are judged again on run T4. The levels check failed because the
engine's whole run is FAIL, and record failed because the copied
configuration has no row in ``runs/signoff.csv``. The run passed 22 checks
in all. Static IR drop was 1.77% (12.4 mV) against the tile's 2.0% share,
and power 226.4 mW on the workload, of which 205.8 mW are the engines'
own runs (an estimate, since the SRAMs count with their stated figures).
