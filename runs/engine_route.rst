.. ===========================================================================
.. engine_route.rst : first clock tree, routing and GDS of the engine
.. ===========================================================================

==========================================
First clock tree and routing of the engine
==========================================

1. Run
======

Run E5 took the placed engine of run E4 through the clock tree, timing and
hold repair, global and detailed routing, fill and GDS (``make
engine-final``). The clock tree was built with BUFx12f, BUFx8 and BUFx4f on
M5 wire parasitics, the SDC was read again after the tree so that port
budgets follow the real clock arrival, and hold was repaired at SS and FF
with an 8 ps margin. The stages are summarized below.

================================ ============== ============== ==============
Figure                           CTS            Global route   Final
================================ ============== ============== ==============
setup WNS / TNS at SS            -19.2 / -44.7  -25.3 / -123.7 -2.8 / -2.8
hold WNS at FF                   +5.4           +8.0           -2.8
hold buffers                     6,280          6,509          6,509
cells (no taps, fill, macros)    46,786         47,021         47,021
utilization                      50.8%          50.9%          50.9%
SLVT share                       0.8%           0.9%           0.9%
================================ ============== ============== ==============

Global routing had no overflow (M2 31%, M3 33%, M4 11% used). Detailed
routing converged to zero violations in seven iterations (13,376 to 0) and
took 37 minutes at 6 threads. The antenna check found nothing. Register
insertion delay at SS is 261 to 339 ps (median 306 ps), the 33 clock gates
sit at 123 to 252 ps and the SRAMs at 289 to 342 ps.

2. Misses and their causes
==========================

The remaining misses are listed below from the final report, with
parasitics extracted at each corner::

    u_cnu.u_wait_gate.u_icg/ENA                 -2.84 (VIOLATED)   slow, setup
    u_mem.g_bank[1].u_ram.u_macro/wd_in[125]    -2.83 (VIOLATED)   fast, hold
    u_mem.g_bank[0].u_ram.u_macro/wd_in[0]      -2.63 (VIOLATED)   fast, hold

Every setup miss after the tree was a clock-gate enable. A gate's own
subtree puts its clock about 200 ps ahead of the registers that launch its
enable (``u_wait_gate`` drives 664 flops). Repair took it from -193 ps to
-2.8 ps. The bank SRAM inputs met hold by 8 ps at global route and lost
about 11 ps to extraction, since the SRAM clock pins stayed on the macro
tree. The next run should delay the worst gates' clock pins before repair,
move the SRAM clock pins onto the register tree and raise the hold margin to
about 15 ps. Of the 6,280 hold buffers, 4,000 serve scan-chain links.

3. Not run
==========

The sign-off command has not been run on this layout, so DRC, LVS, IR drop,
clock slew at the typical corner and port skew are not judged. The SRAM
cells are empty in the GDS, as the platform's fakeram views have no layout.
