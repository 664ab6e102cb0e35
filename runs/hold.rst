.. ===========================================================================
.. hold.rst : hold buffers by path class, wire RC calibration, hold margin
.. ===========================================================================

=======================================
Hold buffers and the hold repair margin
=======================================

1. Hold buffers by path class
=============================

1.1 Rule
--------

A hold buffer is an instance named ``hold<N>``. This is the prefix that
``repair_timing -hold`` gives every buffer or delay cell it inserts, in the
clock-tree, global-route and routed-database repairs alike. The nets these
cells drive are named ``net<N>``, a prefix that port buffering and setup
repair use as well, so net names cannot identify them. In run E7 the
6,392 hold buffers are 6,391 HB4xp67 delay cells and one BUFx2, and no HB
cell carries another name. In run T3 all 8,531 are BUFx2 (RVT).

``scripts/hold_report/hold_count.tcl`` reads a database in OpenROAD and
traces every hold buffer through the buffers around it (port, placement
and hold buffers) to the first driver that is not a buffer (its source) and
to every load that is not a buffer (its sinks). The class is the first of
the following that applies:

========== ==================================================================
Class      Source or sinks
========== ==================================================================
scan       a sink is a scan input (SI) or a scan port, or the source is one
sram       a sink is a fakeram pin
passthru   tile only, a ``u_passthru`` register or a ``tx_`` port at either end
link       engine: a top-level port at either end; tile: an engine pin or a
           ``u_coupling.g_link`` station register at either end
other      none of the above
========== ==================================================================

The script stops with exit code 1 when the database cannot be read, the
level is neither ``engine`` nor ``tile``, a hold buffer has other than one
input and one output, a traced net has no driver or no load, or an HB
delay cell is not named ``hold<N>``. It was seen to fail on a missing file
(exit 1), on a copy of run E7 with the output of ``hold2992`` disconnected
(exit 1), on an unknown level (exit 1) and on a truncated database, where
``read_db`` crashes (exit 139).

1.2 Counts
----------

The counts of the final databases of runs E7 (``build/engine_e7``) and T3
(``build/tile_t3``) are listed below. Each came from one session, for
example::

    HOLD_DB=build/engine_e7/final.odb HOLD_LEVEL=engine \
        openroad -no_splash -threads 1 -exit scripts/hold_report/hold_count.tcl


========== ============ ============
Class      E7 engine    T3 tile
========== ============ ============
scan       5,310        6,018
link       374          397
passthru   0            1,695
sram       186          0
other      522          421
total      6,392        8,531
========== ============ ============

A buffer that feeds a scan input together with a functional load counts
as scan (1,124 in the engine, 240 in the tile), since the short Q to SI
path is the one that needs it. The source and sink kinds behind each class
are listed below (``q``: register output, ``port``: top-level port,
``engine``: engine pin, ``logic``: combinational pin).

=================== ========= =========
Source, sinks       E7        T3
=================== ========= =========
q, si               4,182     5,773
q, logic+si         1,124     240
scan_port, si       4         5
port, d             367       1,695
engine, d           0         380
logic, sram         185       0
logic, logic+sram   1         0
q, logic            482       108
port, logic         7         212
logic, d            32        72
logic, logic        8         46
=================== ========= =========

On the tile, the 1,695 pass-through buffers sit between the ``tx_in``
ports and the first pass-through stage. The 212 port buffers of the other
class serve the ``llr_data`` (206), ``llr_first`` (4) and ``dec_ready`` (2)
inputs. Of the tile's scan buffers, 2,641 start at ``u_hd.buffer_word``
registers, 1,499 at pass-through registers and 784 at link stations. In
the engine, scan links take 83% of the hold buffers and the ports 6%.

2. Calibration of the estimates
===============================

2.1 Method
----------

Run E7 was compared with itself. Its global-route database
(``5_1_grt.odb``) holds exactly the cells of the final database, all
6,392 hold buffers included, since the routed-database repair left the
layout as routed. Every net and endpoint can therefore be compared one to
one. The estimates use the platform's layer RC as the flow's load step
sources it (``setRC.tcl``). The extraction is the sign-off's SPEF of the
final database, one set of rules for both corners (FF and SS files are
identical). Timing is that of the 5_1_grt SDC (identical to the final SDC)
with propagated clocks, at SS and FF with the engine's Liberty lists.

``scripts/hold_report/calibrate.sh`` runs the sessions of
``rc_compare.tcl`` and the fit of ``rc_fit.py``:

* a global-route estimate and a placement estimate of every net, written
  as SPEF, with endpoint slacks at both corners for both checks
* global-route estimates with unit RC on one layer at a time (and one on
  the vias), which give each net's length per layer and its via count
* the sign-off SPEF read into the final database, with the same slacks

The sessions ran on one thread each in ``build/p1/cal`` (engine) and
``build/p1/tcal`` (tile). The calibration file was then checked by
``calibrate.sh`` with the file as its last argument (``build/p1/check``),
which gave exactly the calibrated rows of section 2.3, and the fit was run
again from scratch (``build/p1/refit``). The endpoint figures come from
``slack_compare.py``.

The fit is a least-squares fit over all 46,934 nets of the extracted wire
capacitance against the per-layer lengths, and of the extracted resistance
against the per-layer lengths and the estimated via resistance. The
placement estimate's signal RC is scaled by the least-squares ratio of
extracted to estimated C and R.

2.2 Net figures
---------------

The fitted factors on the platform's values are listed below. M1 and M7
carry no global route in run E7 and keep their values.

====== ============ ========= =========
Layer  Length (um)  C factor  R factor
====== ============ ========= =========
M2     107,461      0.791     0.977
M3     123,316      1.049     1.002
M4     29,620       0.774     0.958
M5     17,765       0.944     1.016
M6     8,759        0.851     1.014
vias   443,801                0.623
====== ============ ========= =========

Global routing over-estimates wire capacitance by 15% on signal nets
(extracted to estimated 0.869) and by 31% on clock nets (0.761), and
resistance by about 25% (0.794 and 0.816), most of it in the via count.
After the fit the ratios are 0.964 (signal) and 0.864 (clock). Clock and
signal nets cannot take separate layer RC in the global-route estimate, so
the clock nets remain about 16% high. The placement estimate reads signal
capacitance 5% high and signal resistance 30% low (the fit scales them by
0.947 and 1.194).

2.3 Endpoint figures
--------------------

The loss of an endpoint is its estimated slack minus its extracted slack,
positive where extraction is worse. The loss of hold at FF is listed
below, for every endpoint and for the endpoints within 30 ps of a miss,
where repair works. The columns beyond 10 and 12 ps count the endpoints
whose loss is larger.

=========================== ====== ====== ====== ====== ====== ====== ==== ====
Estimate, endpoints         Ends   Mean   p95    p99    p99.9  Max    >10  >12
=========================== ====== ====== ====== ====== ====== ====== ==== ====
global route, all           26,821 +5.6   +16.7  +19.9  +23.2  +26.1
global route, < 30 ps       6,820  +0.6   +3.3   +6.1   +11.0  +14.3  13   4
calibrated, all             26,821 +3.5   +11.2  +14.2  +19.7  +22.4
calibrated, < 30 ps         6,986  +0.3   +2.6   +4.7   +9.4   +12.4  3    1
placement, < 30 ps          6,981  +0.0   +2.6   +5.6   +11.9  +22.0  13   7
placement cal., < 30 ps     7,042  +0.0   +2.3   +4.9   +10.3  +22.4  9    4
=========================== ====== ====== ====== ====== ====== ====== ==== ====

The placement rows use the clock-tree stage's clock wire model
(``set_wire_rc -clock -layer M5``). With the fitted clock RC instead, the
placement estimate's tail grew (p99.9 +16.4 ps), so the calibration file
keeps the M5 clock model. The largest placement losses are SRAM inputs
(+22 ps), which the global-route repair sees again before routing.

The near-miss tail at FF comes from the SRAM data inputs (calibrated p99
+9.8 ps, 179 endpoints) and a few scan links. Both estimates place the
clock about 18 ps later at FF than extraction does (9 ps after the fit).
This cancels between launch and capture, leaving a spread of about 2 ps
(one standard deviation).
At SS no engine endpoint comes within 29 ps of a hold miss, and the loss
of the lowest quarter falls from p99 +10.9 ps to +7.1 ps with the fit.

Setup is pessimistic in both estimates. For the 7,263 endpoints within
60 ps of a setup miss at SS, the calibrated estimate reads setup 16.1 ps
worse than extraction on average (28.0 ps before). Only 13 of them read
better than extraction (one before the fit), by at most 5.3 ps.

2.4 Tile check
--------------

The engine's calibration was tried on run T3 (the tile's global-route
database, identical in cells to its final database, against the
extraction of the flow's final report). It narrows the tile's errors on
the whole but widens the near-miss hold tail at FF, at the pass-through
inputs and some scan links, as listed below.

=========================== ====== ====== ====== ====== ====== ====== ==== ====
Estimate, endpoints         Ends   Mean   p95    p99    p99.9  Max    >10  >14
=========================== ====== ====== ====== ====== ====== ====== ==== ====
global route, < 30 ps       9,101  -0.1   +3.3   +6.1   +10.6  +13.2  14   0
calibrated, < 30 ps         9,137  +0.2   +3.5   +7.2   +13.1  +15.4  44   3
=========================== ====== ====== ====== ====== ====== ====== ==== ====

A fit on the tile's own nets gave other factors (M2 capacitance 0.56, vias
0.42) and read setup near a miss up to 23 ps better than extraction, so it
was not kept. The tile's SPEF comes from the flow's final report, which sets
no cut-layer resistance as the sign-off does, so its via figures are weaker.

3. Hold margin
==============

The margin must cover the loss of the endpoints that repair leaves near
the margin. The engine has a repair on extracted parasitics after routing,
so its margin covers the 99.9th percentile of the calibrated near-miss
loss (+9.4 ps), rounded up to 10 ps. Three of 6,986 endpoints lose more
(at most 2.4 ps below zero after routing), which the routed-database
repair takes. The tile has no such stage, so its margin covers the largest
near-miss loss of its uncalibrated estimate (+13.2 ps), rounded up to
14 ps. Flat timing reads the in-engine hold within about 1 ps of the
engine's own figure (Flat timing and final layout checks, section 3.1),
which the rounding covers.

============ ========== ============= =========================================
Level        Margin     Wire RC       Basis
============ ========== ============= =========================================
engine       10 ps      calibrated    p99.9 of near-miss loss +9.4 ps
tile         14 ps      platform      largest near-miss loss +13.2 ps
============ ========== ============= =========================================

The routed-database repair of the engine repairs hold with the same
margin on extracted parasitics, where no estimate error remains. With
10 ps it would also buffer every endpoint that extraction puts between
0 and 10 ps, so it should take its own margin of a few ps.

4. Counts of the release build
==============================

The chains are now reordered by clock leaf after the tree, the wire RC is
calibrated and the margins are those of section 3. The counts of the
release build's final databases (engine run E13, whose netlist equals run
E12's, and tile run T9) are listed below beside those of runs E7 and T3,
from the same script.

========== ============ ============ ============ ============
Class      E7 engine    E13 engine   T3 tile      T9 tile
========== ============ ============ ============ ============
scan       5,310        378          6,018        1,884
link       374          243          397          622
passthru   0            0            1,695        1,813
sram       186          57           0            0
other      522          1,190        421          349
total      6,392        1,868        8,531        4,668
========== ============ ============ ============ ============

Scan links, which took 83% of the engine's hold buffers on run E7, take
20% on run E13. Most of the engine's remaining buffers (1,173) sit between
a register output and logic, on paths between clock branches of different
delay. The tile's pass-through buffers sit between the ``tx_in`` ports and
the first stage, against the 0 ps minimum input delay of the bus, and its
link buffers between the coupling stations and the engine pins.

The fit rests on one engine layout and its sign-off extraction. The SRAM
figures rest on the platform's fakeram views and are estimates.
