.. ===========================================================================
.. freeze.rst : RTL freeze and the frozen outlines
.. ===========================================================================

==========
RTL freeze
==========

1. Frozen RTL
=============

The RTL of both levels is frozen at commit ``9b3d335``, the last commit that
changed ``rtl/``. The runs that decided the freeze are listed below.

============================ ================================================
Run                          Result on the frozen RTL
============================ ================================================
bench, both levels           12 of 12 runs pass, also from all-ones and
                             random starts
coverage, both levels        100% of lines and branches
mutants, tile                27 of 30, and 15 of 20 in control logic
mutants, engine              29 of 30, and 18 of 20 in control logic
gate-level, engine           12 of 12 runs pass on the synthesized netlist
                             from three random starts and from all ones
engine layout                run E7 routed, timing met in the flow's report
============================ ================================================

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and the CI runs coverage with the bench and the mutants.

2. Outlines at the freeze
=========================

The routed outlines of both levels are recorded below. They are the
outlines that the sign-off limits take up at the freeze.

======= ===================== ========== ========================= ==========
Level   Die (um)              Die (um2)  Core (um)                 Core (um2)
======= ===================== ========== ========================= ==========
engine  133.056 x 172.8       22,992     130.896 x 170.64 at 1.08  22,336
tile    357.48 x 357.48       127,792    353.16 x 353.16 at 2.16   124,722
======= ===================== ========== ========================= ==========

The engine figures are the sign-off's own from run E7. The tile figures
come from its floorplan script, which derives them from the engine outline.
