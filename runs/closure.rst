.. ===========================================================================
.. closure.rst : runs E8, E9 and T5 towards sign-off
.. ===========================================================================

=====================
Closure runs E8 to T5
=====================

1. Changes after runs E7 and T3
===============================

The misses of the first full pass were taken class by class. The changes
that went into the engine's run E8 were:

* register arrays mapped word by word before synthesis, so that every flop
  keeps its RTL name (cause of the ``rtl`` failure, Engine sign-off record,
  section 5)
* an 80 ps clock-path transition limit in every SDC, measured by
  ``make clock-slew``
* scan chains reordered by clock leaf after the tree
* wire RC of the estimates fitted to run E7's extraction, and a hold
  margin of 10 ps instead of 15 ps (Hold buffers record)

2. Run E8
=========

Run E8 reached GDS with the flow's final report at +3.1 ps of setup (SS)
and +5.0 ps of hold (FF), 41,520 cells against run E7's 46,897. Hold
buffers fell from 6,392 to 1,764, and those on scan links from 5,310 to
344::

    [INFO FLW-0957] scan chains reordered: 4 chains, leaf steps 4291 before, 620 after, 4 buffers removed
    [INFO RSZ-0032] Inserted 1687 hold buffers.

The whole sign-off run was stopped after its first checks, since three of
them showed faults of the run::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    FAIL  electrical   fail slew/func/SS: 27 pins over; worst _47449_/C 0.33 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -6.4e-05 ns (at least 0), test_mode to u_cnu.operand_lane[6].u_lane_gate.u_icg/SE

The reordering disconnected each chain's first scan input from the head
net and then removed the port buffer that drove only that net, before the
new first flop was joined to it. The four ``scan_in`` ports were left
unread, which the equivalence check, comparing in functional mode only,
does not see. The script now prunes only after the new chain is wired,
and walks every chain again from its port buffer to its scan-out buffer,
stopping the flow on any break.

The slew misses lie on one placement buffer's net of 36 loads, 0.330 ns
at SS in the sign-off's extraction where the flow's estimate stayed under
0.320 ns. Slew and capacitance repair now keep 10% in hand
(``SLEW_MARGIN``, ``CAP_MARGIN``), and setup repair 5 ps
(``SETUP_SLACK_MARGIN``), since the sign-off read setup 2 to 3 ps below
the flow's report on runs E7 and E8.

``make clock-slew`` on run E8 with the sign-off's extraction read 42
clock-tree pins over 80 ps at SS (worst 99.6 ps, on leaf buffers of the
check node's gated output clock), 10 at FF and TT. The tree builder had
left branch buffers of BUFx8 and BUFx12f with up to 15 leaf buffers on a
long net. A repair step after the tree now sizes such drivers up and
splits their loads until the estimate reads at most 64 ps.
