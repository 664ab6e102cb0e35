.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

=========================
Design review of the plan
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work started.
Each finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Findings R1 to R13 came
from the first review, R14 to R19 from a second reading of the plan, and R20
was found while the schedule was being written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls between edges while a beat is offered. A synchronous
       ``llr_ready`` stays high until the next edge, so logic in reset takes
       the beat. ``dec_valid`` is random before the first edge, and
       ``ahb_readyout`` can be low for a cycle after ``hresetn``.
     - serious
     - Superseded for ``clk`` by R18. ``ahb_readyout`` is forced high while
       ``hresetn`` is low.
     - bench runs ``test=decoder_reset`` and ``test=fabric_reset``, and the
       four-state reset simulation (``make reset-sim``)
   * - R2
     - ``hresetn`` released just after an edge and a NONSEQ write in the next
       cycle. A synchronizer holds the slave in reset, and the write is lost
       with an OKAY response.
     - serious
     - ``hresetn`` has no synchronizer. The system releases it in step with
       ``hclk``.
     - bench run ``test=ahb``
   * - R3
     - ``rst_n`` alone at beat 70 of a position. The source continues with
       beat 71, which a counting intake takes as beat 0, so every later frame
       is shifted.
     - serious
     - ``llr_first`` and ``dec_first`` mark frames, and the intake hunts for
       ``llr_first`` after a reset.
     - bench run ``test=decoder_reset``
   * - R4
     - One frame followed by silence. The window steps only on a loaded
       position, so the last positions never leave.
     - moderate
     - A terminating position closes every frame, and the window drains with
       empty steps.
     - bench run ``test=drain``, reference model
   * - R5
     - A flop behind a clock gate that is closed during reset keeps its
       power-up value.
     - moderate
     - The clock-gate wrapper opens while its domain is in reset.
     - four-state reset simulation (``make reset-sim``)
   * - R6
     - The platform's 256x128 model ORs each write into the old word, so a
       bank reloaded with a new position reads back both.
     - serious
     - The project's own plain-write models of both macros. The platform's
       model is never compiled.
     - bench run ``test=workload`` (about ten positions through each engine's banks)
   * - R7
     - Row 63's check-to-variable lists reach the coupling register after the
       roles rotate, and a link that carried no-information lists passes
       stale lists to the new position.
     - serious
     - Every list carries a step parity, and the coupling register and the
       receiver act on the roles of that step.
     - bench against the model over many step boundaries, RTL assertion on
       the parity at every receiver
   * - R8
     - A new position's first reads find the words of the position that left.
     - serious
     - In its first step a position reads both check-to-variable lists as
       no-information lists.
     - bench frames after a mid-traffic reset, whose memories hold earlier
       frames
   * - R9
     - Mirrored engines reverse their pin order, so two engines would receive
       bit-reversed lists.
     - moderate
     - The netlist joins bit i to bit i. Stations follow the pin order of the
       engine beside them.
     - floorplan check of station order, gate-level bench (not yet run)
   * - R10
     - At 110 x 143 um, scan and hold buffers push utilization past 56%
       before repair.
     - serious
     - The outline is sized from the first placed and repaired run and judged
       on the routed design.
     - utilization in the floorplan check, recorded in runs/
   * - R11
     - The spine table summed to 14,100 cells and left out the macro hold
       buffers and the pass-through port buffers.
     - moderate
     - Both tables carry a buffer line. L is chosen from the placed count.
     - cell counts after the first placement, recorded in runs/
   * - R12
     - Bank B at R90 on the south edge points its pins outward and turns its
       supply bars parallel to the straps.
     - moderate
     - Superseded by R15. No macro is rotated.
     - floorplan check of macro orientation, sign-off ``macros`` and ``grid``
   * - R13
     - A link hop launches on the engine tree and captures on the spine tree.
       About 1,700 boundary bits can miss hold at FF.
     - serious
     - Each hop is budgeted for two trees with OCV. The spine tree is
       balanced to the routed engine's latency, and the coupling unit keeps
       room for hold buffers.
     - flat timing across both levels at SS and FF (not yet run)
   * - R14
     - A variable-to-check list made in slot 63 with d_c = 1 crosses the
       step boundary with the parity of the old step. Under the old roles the
       receiver holds the oldest position, so the list is replaced by a
       certain list from the wrong position.
     - serious
     - A variable-to-check list carries the parity of the step whose row
       uses it. Check-to-variable lists keep the parity of the row that made
       them.
     - bench against the model from the first step of every frame
   * - R15
     - Both channel banks were rotated by 90 degrees, which a FinFET process
       cannot manufacture. Placement, DRC and LVS pass on the abstract views.
     - serious
     - Macros are placed only at R0, MX, MY or R180, with the pin edge
       vertical and facing the logic. The engine floorplan was derived again.
     - floorplan check of macro orientation
   * - R16
     - A step that starts a few cycles after the previous one ends puts the
       old rows' macro writes on top of the new reads.
     - serious
     - Steps start only on the boundary of a free-running slot counter,
       rows in flight drain during a wait, and transmit queues move only in
       active slots.
     - bench runs with random back-pressure, compared with the model
   * - R17
     - The source alone is reset after 70 beats of position 5 and restarts a
       frame. A counting intake takes the new beats as the rest of the old
       frame, and every later frame is cut in the wrong place.
     - serious
     - ``llr_first`` always starts a frame. A partly loaded position is
       dropped and the old frame is terminated.
     - bench run ``test=truncate``
   * - R18
     - ``rst_n`` asserted just before an edge drops ``llr_ready`` inside the
       source's setup window, and the source can lose its place.
     - serious
     - ``rst_n`` is synchronized on both edges, and ``llr_ready`` and
       ``dec_valid`` fall on the edge at which the logic enters reset.
     - bench assertion that both change only after rising edges, run
       ``test=decoder_reset``
   * - R19
     - One beat of the next frame arrives after a frame ends and the source
       then waits for output. Neither step condition holds, so the window
       never steps.
     - serious
     - The window drains whenever its newest position is terminating or
       empty, in groups of four empty steps that leave a partly loaded bank
       alone.
     - bench run ``test=drain``
   * - R20
     - After a frame's terminating position, empty positions hold stale
       words. Their check-to-variable lists reach the terminating position,
       whose own lists toward the last data position then stop being
       certain.
     - serious
     - The coupling register replaces every check-to-variable list into a
       terminating position with a no-information list.
     - bench against the model with frames followed by silence
