.. ===========================================================================
.. integration.rst : notes for placing the tile in the DSP
.. ===========================================================================

==================
Integration notes
==================

1. Placement in the DSP
=======================

The tile is a hard block of 357.48 um square (Part B of the floorplan
description). It is placed with its north edge toward the client framer,
because the channel LLRs and the pass-through bus enter there, and its
south edge toward the output, where the decoded symbols and the
pass-through bus leave. The AHB-Lite port sits on the west edge. Bit i of
``tx_in`` and bit i of ``tx_out`` are at the same x, so neighbouring tiles
can be stacked north to south with straight wires.

Signals route on M1 to M7 inside the tile. M8 and M9 carry power only, and
the M9 straps are the supply pins. The integrator feeds VDD and VSS on M9
over the whole tile. The static IR-drop budget of the tile is 2.0% from its
M9 pins to the engine pins and 1.0% inside each engine.

2. Clocks and resets
====================

The integrator provides the clocks and resets listed below.

=========== ================================================================
Signal      Requirement
=========== ================================================================
``clk``     888.8 ps, enters at the spine centre of the north edge
``hclk``    2,000 ps, asynchronous to ``clk``, on the west edge
``rst_n``   asynchronous, low for at least 8 ``clk`` cycles
``hresetn`` released in step with ``hclk``, low for at least 2 ``hclk`` cycles
=========== ================================================================

After ``rst_n`` rises, ``llr_ready`` stays low for up to 16 ``clk`` cycles
while the frame length crosses from the registers. The pass-through bus
needs no reset and runs through a decoder reset.

3. Port budgets
===============

The port budgets of the interface description bind at the tile's pins and
count from the mean clock arrival at the port registers. Each input is
assumed to be driven by a BUFx4 cell and each output to load 5 fF.

4. Test
=======

Mode ``shift`` holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks
at 200 MHz. The 20 chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 15 lie in the engines and chains 16 to 19 in the spine, chain 19 on
``hclk``.

5. Hand-off views
=================

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC of the tile and
the engine) come from routed databases, which do not exist yet. The engine's
LEF abstract and its Liberty views at the slow, fast and typical corners are
written today from its placed database by ``make tile-views``, and serve
the tile flow only.
