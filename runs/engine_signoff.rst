.. ===========================================================================
.. engine_signoff.rst : whole sign-off runs of the engine
.. ===========================================================================

===========================
Sign-off runs of the engine
===========================

1. First whole run, on run E5
=============================

The first whole ``signoff run`` of the engine was made on the routed
database of run E5. The command stopped at once in every check that reads
the final netlist, because the scan stitch had given 621 scan-enable
buffers the same name as the nets they drive::

    ERROR rtl    yosys exited with 1: final.v:167754: ERROR: Cannot add cell
                 `\scan_enable_0_0' because a signal with the same name was
                 already created

A copy of the database with those nets renamed (the GDS was unchanged) was
then signed off under a trial configuration that differed only in its file
paths. Of 28 checks, 23 passed, among them DRC, LVS, IR drop (0.92% of a
1.0% share), power (51.6 mW, of which 31.1 mW are the SRAMs' stated
figures), electrical, clocks, constraints and coverage (100% of lines and
branches). The failures are listed below.

=========== ==================================================================
Check       Failure and cause
=========== ==================================================================
slack       setup -5.4 ps at SS, from ``rst_n`` straight into the enable of
            ``u_cnu.u_wait_gate``, whose clock arrives 150 ps before the
            registers' because the gate drives its own subtree
slack       hold -2.8 ps at FF on nine bank SRAM write-data pins, lost to
            extraction after the flow had met them with 8 ps in hand
gatesim     every run from the all-ones start stops on the intake's
            assertion before reset has reached the spine, since the spine's
            reset register itself starts at 1
rtl         170 registers of the vector sorter differ, and 54 registers of
            the netlist have no partner; the RTL read by the run had changed
            after run E5 was built, so the cause is judged again on the next
            engine
mutants     the unmutated RTL failed, because the RTL read by the run was
            caught between two edits of the reset path
record      no row in runs/signoff.csv yet
=========== ==================================================================

2. Fixes
========

The scan stitch now names each enable buffer's net apart from the buffer.
The engine's ``rst_n`` feeds one input register, as every other engine
input does, and the tile feeds the engines from a register beside the
spine's own, so the engines still leave reset one cycle after the spine and
their slot counters keep their phase with the window controller. Hold
repair keeps 15 ps in hand instead of 8 ps.

Run E6 also took the SRAM clock pins off the tree before it was built and
hung each on the nearest ungated leaf net of the register tree afterwards.
That made hold worse, not better: repair stopped at the buffer limit with
the message SRAMs' write data still short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8711 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -17.7 ps left on ``u_mem.g_message[2]`` ``wd_in[32]``. On the engine's
own macro tree the SRAMs are clocked at about the registers' mean arrival
(289 to 342 ps against 261 to 339 ps at SS in run E5), so there was no
early SRAM clock to correct. The leaf arrivals of run E6 were not analysed
further. Run E7 keeps the stock macro tree. A scripted repair stage on the routed database with its
extracted parasitics (``make engine-eco``) takes any last misses before
the GDS is written.

3. Run E7
=========

Run E7 kept run E6's placement and let hold repair use the HB delay cells,
which the platform's ``*xp*`` pattern had barred. The tree then took 2,696
hold buffers instead of hitting the limit, global routing added 140, and
the router converged to zero violations in seven iterations (44 minutes at
6 threads). The flow's final report read +16.8 ps of setup at SS and
+5.4 ps of hold at FF, 46,897 cells, 51.7% utilization and 0.9% SLVT.

The first attempt at the repair stage on this database extracted the
parasitics, repaired hold on the few endpoints under the 15 ps margin and
routed the touched nets again. The router's first pass then reported
1,309,861 violations and the session crashed. The database that the same
stage wrote after extraction alone, with nothing repaired, failed the
sign-off's routing rules everywhere (15,377 M2 minimum-area and 2,612 M3
corner-spacing markers among them) and 11 wire ends were missing from its
GDS, while the routed file itself passed the routing check. The stage now
copies the routed file unchanged when nothing misses, and the repair path
stays in the script, unused, until a run needs it and its cause is found.

4. Whole run on run E7
======================

With the final stage redone from the routed file, the whole run of the
engine passed 26 checks and failed one (``signoff run signoff/engine.toml
-j 8 --record``, figures in ``runs/signoff.csv``). DRC, LVS, routing, IR
drop (under the 1.0% share), power (51.5 mW, an estimate since the SRAMs
count with their stated figures), coverage, mutants and gate-level
simulation from four starts all passed. The sign-off's slack is +14.9 ps
of setup at SS and +5.4 ps of hold at FF in both modes.

The one failure is ``rtl``::

    fail registers: 170 of 9019 registers' next states differ from the RTL:
         u_vnu.g_sorter[0].rank_q[1][0], ... and 165 more

Every differing register lies in an unpacked array of the vector node
(``table_cost``, ``table_edge0``, ``table_edge1``, ``sort_total_q``,
``rank_q``, ``round1_index_q``, ``round1_total_q`` and others). In each
array, element 1 is reported as differing and element 0 as present only in
the final netlist, while the synthesized netlist names the 112 bits of the
16-element ``table_cost`` as ``table_cost[0][0]`` to ``table_cost[0][55]``
and ``table_cost[1][0]`` to ``table_cost[1][55]``, which suggests that the names of the two netlists do not pair element for
element. The cause was not settled. The final netlist is proved equal to
the synthesized one (``equiv``), and the bench passes on both netlists from
three random starts and from all ones (``gatesim``).

5. Cause of the rtl failure
===========================

The check's own list (``points.txt`` in its folder) pairs the registers by
name. In the synthesized netlist of run E7 the 16 four-bit words of
``rank_q`` appear as two 32-bit words, ``rank_q[0][0]`` to ``rank_q[0][31]``
and ``rank_q[1][0]`` to ``rank_q[1][31]``::

    only in the final netlist: u_vnu.g_sorter[0].rank_q[0][4]
    differs registers u_vnu.g_sorter[0].rank_q[1][0]

Yosys infers each unpacked array as a memory, merges its constant-address
ports into wide ports and widens the memory to match, so the flop named
``rank_q[1][0]`` holds bit 0 of word 8, and ``rank_q[0][4]`` holds bit 0
of word 1. The netlist is correct (``equiv`` and ``gatesim`` pass), but
its names no longer say which RTL bit a flop holds, and the check compares
the wrong pairs. The fault is in the netlist's names, not in the check.

Synthesis now maps every register array word by word before the synthesis
script runs (``flow/scripts/synth_memories.tcl``, the ORFS canonicalize
hook), the same mapping as the check's reading of the RTL. The new
netlist names the words ``rank_q[0]`` to ``rank_q[15]``. The check on its
own, on the new synthesized netlist (``signoff run --only rtl`` with a
copy of the configuration pointing at it), passed; 45 of 27,168 compare
points rest on its 20,000 random cycles, as its note says.
