.. ===========================================================================
.. power_grid.rst : static drop of the tile, flow against sign-off
.. ===========================================================================

==============================
Static drop of the tile grid
==============================

1. Run
======

The routed tile of run T3 was analysed twice. The flow's final report ran
analyze_power_grid on it and read 11.56% on VDD and 10.87% on VSS, while
the sign-off run of the same database read 1.63% and 1.77%. Both use the
same solver (OpenROAD PSM), so the gap lies in what each gives it. The
analyses below were made on a copy of the T3 database, with the flow's
final-report steps repeated by ``scripts/power/ir_compare.tcl`` inside the
tile's ORFS settings, and with ``scripts/power/ir_plain.tcl`` in a bare
OpenROAD session that reads no Liberty. The sign-off's own output (its IR
logs, voltage and current files, and its power table) was read as written
by the T3 sign-off run and was not run again.

The tile's supply pins are its 33 M9 straps for each net, and the
integrator feeds them over their whole length (Integration notes,
section 3). The budget is 2.0% from those pins to the engine pins and
1.0% inside each engine (Fluela-LDPC decoder tile specification,
section 11).

2. Results
==========

Each row below changes one item of the model against the row above it.
Power is what the solver draws its current from, and the supply is the
voltage that the percentage is taken of. Every figure rests on the
engine's abstract, so all of them are estimates.

=== ================================================ ========= ====== ======= =======
Row Model                                            Power     Supply VDD     VSS
=== ================================================ ========= ====== ======= =======
1   flow's final report of run T3                    182.2 mW  0.63 V 11.56%  10.87%
2   the same steps again (extraction, one read_spef) 182.2 mW  0.63 V 11.56%  10.87%
3   SPEF read for each corner                        29.8 mW   0.63 V 2.72%   2.53%
4   M8 and M9 at sign-off's 0.401 ohm/sq             29.8 mW   0.63 V 2.72%   2.53%
5   engines at 51.46 mW each, 0.70 V                 235.6 mW  0.70 V 2.21%   2.05%
6   sign-off's currents, no Liberty read             226.4 mW  0.70 V 1.63%   1.77%
7   sign-off run of T3 (``ir`` check)                226.4 mW  0.70 V 1.63%   1.77%
=== ================================================ ========= ====== ======= =======

Rows 2 to 5 are ``ir_compare.tcl`` in folder ``build/p5/ir`` (runs
``flow_extract``, ``flow``, ``flow_top`` and ``engines``), and row 6 is
``ir_plain.tcl`` (run ``plain``). Row 6 equals the sign-off to the last
digit on both rails, so the database, the layer resistances and the
source points are the same in both tools. Row 5 is the flow's vectorless
29.8 mW in the tile's cells plus the engines' 205.8 mW. Its worst node is
in the spine (15.4 mV at ``_18179_``), and its engine nodes read 11.2 mV
(VDD) and 12.2 mV (VSS), as in the sign-off. The engine figure of
51.46 mW is that of run E7's own sign-off run, in which the SRAMs count
with their stated figures.

3. Cause
========

3.1 Current model of the flow
-----------------------------

The whole difference lies in the current. The grid model is the same in
both tools. The stock final report extracts the layout, reads the SPEF
once into a session that holds the slow and fast corners, and runs the
drop analysis straight after. The tile's final-report hook reads the SPEF
again for each corner, but only after that analysis. With the single read,
the slow corner's power of the same layout, libraries and SPEF rose from
29.8 to 182.2 mW, almost all of it in the internal power of sequential
cells::

    one read_spef       Sequential  1.60e-01  2.09e-03  1.60e-04  1.62e-01  89.2%
                        Total       1.69e-01  1.26e-02  2.80e-04  1.82e-01 100.0%
    read per corner     Sequential  1.42e-02  1.11e-03  1.60e-04  1.54e-02  51.9%
                        Total       2.10e-02  8.46e-03  2.80e-04  2.98e-02 100.0%

A flop such as ``u_intake.feed_data[421]`` drew 45.7 uW against 2.7 uW,
while the slews reported on a sample flop's pins were the same in both
sessions. The flow's total also counts the engines as nothing
(``Macro 0.00e+00``), because their timing views carry no power groups,
and it spreads the rest over the spine's cells with the timer's default
activity. Its worst node lies in the spine's west band, 72.8 mV at
``u_hd.buffer_word[285]`` (140.05, 55.35). The sign-off instead draws
20.6 mW in the spine, from the workload's simulated activity, and
51.46 mW at each engine's pins.

3.2 Where the sign-off's figure comes from
------------------------------------------

With the sign-off's currents the worst node of each rail is an engine's
power terminal::

    drop/VDD  1.631 % (at most 2), 11.4 mV at u_engine1 (65.312, 88.584)
    drop/VSS  1.7727 % (at most 2), 12.4 mV at u_engine3 (292.84, 268.896)

The solver places a macro's terminal at the centre of its pin shapes and
joins it to each of the 12 M7 pin straps at that row, so the engine's whole
73.5 mA enters its straps at 12 points. The sign-off's current file shows
the 24 M7 segments at y = 88.584 in ``u_engine1`` carrying 73.5 mA in all,
4.1 mA in the larger half of each::

    M7,59.9120,85.9400,M7,59.9120,88.5840,4.105e-03

That 2.64 um stretch of 0.544 um strap is about 1.95 ohm, so about 8 mV of
the 11.4 mV lies on the engine's own strap between the injection row and
the nearest M8 crossing. The tile's part at the M7 to M8 vias is therefore
near 3.4 mV (0.5%), an estimate that rests on this lumped model. The
spine's cells drop at most 6.2 mV (0.89%) under the workload.

3.3 Solver behaviour
--------------------

With Liberty read, ``psm::set_inst_power`` does not replace the timer's
power of a Liberty cell, although the printed total sums the given
figures alone. In a session with the slow Liberty files, 1 mW on
``_18179_`` and 0 W on every other instance gave::

    Total power      : 1.00e-03 W
    Worstcase IR drop: 3.22e-01 V

with the worst node at ``hold8636``, a cell given 0 W (run
``single_lib``). In the flow's session, adding the sign-off's power table
to row 5 raised the drop to 2.59% and 2.44% (run ``so_model``) instead of
lowering it. Without Liberty the same database and currents give the
sign-off's figures (row 6). A macro's given power is used in every case,
so the sign-off's current can only be matched in a session without
Liberty.

4. Grid
=======

Each part of the grid that could explain the gap was checked against the
T3 database, and none does. The results are listed below.

====================== ==================================================
Item                   Finding
====================== ==================================================
engine M7 to tile M8   192 V7 via arrays per engine and net (180 on VDD of
                       ``u_engine0`` and ``u_engine3``), one at every
                       crossing of a 10.8 um M8 strap with an engine pin
strap pitch            M8 and M9 at 10.8 um, 1.6 um wide, over the whole
                       tile; spine M7 at 157.76, 179.36 and 200.96 um
source points          the 33 M9 pin shapes of each net in both tools
                       (row 6 equals row 7)
M8 and M9 resistance   final_pre.tcl's 8.4e-3 and 8.9e-3 kohm/um give
                       0.336 and 0.356 ohm/sq at the 0.04 um layer width;
                       the sign-off's 0.401 left the flow's figure
                       unchanged (rows 3 and 4)
engine grid            both tools see the abstract only; the engine's own
                       drop (0.86% on run E7) is judged at its level
current model          the whole gap (section 3.1)
====================== ==================================================

The grid is not at fault, so flow/tile/pdn.tcl and flow/engine/pdn.tcl
are unchanged. One weakness was found. The core grid's M7 straps at
136.16 and 222.56 um fall inside the engine halos, so the spine's outer
bands (136.3 to 157.8 um and 201.0 to 221.2 um) have no M7 and draw their
current sideways on M6 over up to 20 um. Under the flow's vectorless
current (row 3) the worst node lies there, 17.2 mV at ``_18179_``
(144.15, 292.41), 9 um from the edge of ``u_engine0``. Under the workload
the same bands drop at most 4.4 mV. An M7 strap at each outer edge of the
spine, outside the pass-through bus (152.96 to 204.52 um), would shorten
that path, but it was not tried.

5. Flow correction
==================

The flow's drop figure can be made comparable with the sign-off's in the
final report's hooks, and none of this was changed here. The analysis
needs to run after the SPEF has been read for each corner, with each
engine given its power by ``psm::set_inst_power`` (51.46 mW from run E7).
Since a Liberty session keeps the timer's power for the standard cells,
the tile's own cells then draw vectorless current at the chosen corner.
Row 5 shows that model at 2.21% and 2.05%, just above the 2.0% share,
whereas the workload gives 1.63% and 1.77%. The commands used are listed
below::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=build/p5/orfs \
        TILE_VIEWS=build/tile_t3/views NUM_CORES=1 run \
        RUN_SCRIPT=scripts/power/ir_compare.tcl IR_OUT=build/p5/ir/flow_extract \
        IR_EXTRACT=1 IR_REPORT_POWER=1
    IR_DB=build/p5/t3_final.odb IR_TOP_OHMS=0.401 IR_VDD=0.7 IR_NETS="VDD VSS" \
        IR_POWER_TSV=build/signoff/tile_t3/power/instances.tsv \
        IR_ENGINE_MW=51.459301641643175 IR_OUT=build/p5/ir/plain \
        openroad -no_init -threads 1 -exit scripts/power/ir_plain.tcl

``ir_compare.tcl`` expects the T3 database and SDC as 6_final.odb and
6_final.sdc in that work folder's results. Row 3 passes
``IR_SPEF=build/signoff/tile_t3/parasitics/SS.spef``, which equals the
SPEF of row 2 but for its date line. Row 5 adds
``IR_ENGINE_MW=51.459301641643175``, ``IR_TOP_OHMS=0.401`` and
``PWR_NETS_VOLTAGES="VDD 0.7"``.

6. Not checked
==============

* No flat analysis of the tile with the engines' own grids was made, so
  the sum of the tile's 1.77% and the engine's 0.86% assumes that each
  engine's analysis, fed at its M7 pins, holds under the tile.
* The engine current was lumped at its pin centre in both tools. A spread
  current was not modelled, and the tile's 0.5% at the engine pins is a
  hand estimate.
* Only the workload's activity and the timer's default activity were
  used. No peak-activity vector, SS-corner workload or dynamic drop was
  analysed, and current density was not judged.
* The reason why one read_spef raises the slow corner's internal power
  was not traced inside the timer.
* The engine views in ``build/tile_t3/views`` were copied after run T3's
  final report. Both sets of views lack power groups, but they were not
  compared.
* The M7 straps at the spine's edges were not built or analysed, and run
  T4 was not analysed.
