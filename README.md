# Fluela-LDPC decoder tile

Fluela-LDPC is the soft-decision FEC decoder tile of a 100G coherent DSP. It
decodes a non-binary spatially coupled LDPC code over GF(16) (column weight
2, row weight 8, coupling memory 1, 256 symbols per position) with a window
of four positions. Four hardened engine partitions, each holding one window
position with six SRAM macros, stand around a north-south spine that holds
the intake, the coupling links, the window controller, the decision and
syndrome logic, the AHB-Lite registers and a 512-bit pass-through bus. The
design is in ASAP7 at 1.125 GHz and is built with OpenROAD-flow-scripts and
the project's own Tcl hooks.

![Routed tile, run T10 (release 1.1): engines grey, signal wires blue, clock wires magenta](runs/tile_t10_routed.png)

**Latest release: 1.1 (signed off).** Release 1.1 added the status
register FAILED_FRAMES at 0x020 as an ECO on the routed tile of release
1.0 (tile run T10 on release 1.0's tile run T9 and engine run E13). Main
holds that function in its RTL, and its full build from an empty build
folder, engine run E14 and tile run T11, is the starting point of the area
and power recovery (`runs/baseline.rst`). Main now also holds the
recovery's first changes to the flow: joined clock trees in the engine,
delay cells for hold at the tile, a transition limit on the engine's
inputs, and a routed repair stage that finishes clean. Its RTL also holds
a mend of the spine's reset logic: `llr_ready` and `dec_valid` are low from
the third `clk` edge after `rst_n` falls, and a fabric reset no longer
stops the channel input, and the tile's clock-tree stage places a repeater
on the `hclk` pin's wire. Main's last build, engine run E17 and tile run
T17, is not signed off: the power goals of both levels and the tile's
setup goal are missed (`runs/hclk_repeater.rst`, `runs/reset_mend.rst`,
`runs/recovery.rst`).

## Releases

Each release is rebuilt from its own commit by one command, as listed
below. Main is built the same way.

| Build | Commit | Layouts | Built by | Sign-off |
|---|---|---|---|---|
| Release 1.0 | 237366a | engine E13, tile T9 | `make signoff` on commit 237366a | engine and tile SIGNOFF PASS (`runs/release.rst`) |
| Release 1.1 | c68866d | engine E13, tile T10 (ECO on T9) | `make signoff` on commit 63e6717, which builds release 1.0 and then the ECO on its routed tile | tile ECO SIGNOFF PASS (`tile_eco`), engine as in 1.0 (`runs/release_1_1.rst`) |
| Recovery baseline | 4e2fb51 | engine E14, tile T11 | `make signoff` on commit 4e2fb51 | engine and tile SIGNOFF PASS; flat timing and bus plan miss on four scan inputs (`runs/baseline.rst`) |
| Main, not a release | main (run E17 made on 2db13f3, where a clean rebuild gave the same database; tile run T17 made on 27978da from its clock-tree stage) | engine E17 (equal to E16), tile T17 | `make signoff` | not signed off: both levels miss their power goals and the tile its setup goal; listed in `signoff/pending` (`runs/hclk_repeater.rst`) |

The release 1.1 ECO's RTL, bench and model patches, its sign-off
configuration, make fragments and stage scripts are kept in
`eco/release_1_1/` under the paths that they have at commit 63e6717, where
they run (`make signoff` there). Neither the build nor CI reads them on
main. The ECO's run record is `runs/tile_eco.rst`. Main holds the patched
RTL, bench, model and vectors in its sources, and builds the tile from them
in full.

## Targets and results

The table compares the specification's targets with the figures of both
releases and of main's build. Release 1.0 is engine run E13 and tile run
T9, release 1.1 the same engine with tile run T10, and main engine run E17
with tile run T17, each from its whole sign-off run
(`runs/release.rst`, `runs/release_1_1.rst`, `runs/hclk_repeater.rst`). The
recovery baseline, runs E14 and T11, is given in `runs/baseline.rst`. Paths through the SRAM macros rest on their
typical-only timing views, and power and IR drop on the SRAMs' stated
figures, so those are estimates.

| Target | Specification | Release 1.0 (E13, T9) | Release 1.1 (E13, T10) | Main, not a release (E17, T17) |
|---|---|---|---|---|
| Decoder clock, engine | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +10.0 ps, hold +1.8 ps, both modes, extracted; port-register clock spread 27.3 ps against 44.4 ps | the same engine | setup +21.8 ps, hold +4.7 ps, both modes (E17, equal to E16) |
| Decoder clock, tile | as above | setup +34.6 ps and hold +8.9 ps in both modes, timing the engines by their views | setup +34.7 ps and hold +8.3 ps in both modes | setup +17.2 ps and hold +8.1 ps in both modes (T17; the project's goal is +25 ps, T16 +18.2 ps) |
| Links, flat | each link in four cycles at SS and FF | every hop meets its cycle in both modes; worst hop setup +216.5 ps, hold +12.5 ps (117 of 117 flat items pass) | every hop meets its cycle in both modes; worst hop setup +216.2 ps, hold +12.3 ps (117 of 117 flat items pass) | every hop meets its cycle in both modes; worst hop setup +157.8 ps, hold +12.6 ps; **116 of 117 flat items pass**: scan input 1 misses setup by 44.7 ps in mode func at SS (pending) |
| Pass-through bus, flat | 400 ps budgets on both edges | met: input +132.1 ps and output +216.4 ps of setup at SS, hold +17.3 ps and +43.1 ps at FF | met: input +127.0 ps and output +220.3 ps of setup at SS, hold +17.4 ps and +42.8 ps at FF | met: input +43.3 ps and output +243.8 ps of setup at SS, hold +43.1 ps and +32.9 ps at FF |
| Throughput | at least 2,000 coded bits per kcycle | 2,667 (tile bench, `test=workload`) | 2,667 | 2,667 |
| Size | about 120,000 cells, L from 6 to 8; planned size corrected to the measured one | L = 6; 195,098 routed (4 x 41,709 engine + 28,262 top) against the estimate of 120,000 and the corrected plan of about 200,000 | 195,590 (28,754 top, 492 added by the ECO) | 187,922 (4 x 40,547 engine E17 + 25,734 top T17) |
| Engine outline | about 1.3:1 at 52% | 129.6 x 172.8 um (1.33:1), 50.7% routed | the same engine | the same outline, **50.0% routed** (pending; 149 um2 less cell area) |
| Tile outline | near square, channels at most 10 um | 350.568 x 357.48 um with an 87.048 um spine, channels 7.512 um | unchanged (`frozen` holds outline, pins and pin order) | unchanged |
| SLVT share | at most 25% | engine 1.2%, tile top 3.1% | tile top 3.2% | engine 0.8%, tile top 4.1% |
| Clock-path transition | the project's SDC: 80 ps, 120 ps on `hclk` | engine 68.2 ps at SS; tile `hclk` port wire 104.6 ps at SS, every other pin within 80 ps; every corner and mode measured | tile `hclk` port wire 91.2 ps at SS, every other pin within 80 ps | engine 65.6 ps at SS; tile `hclk` port wire 81.5 ps at SS at its repeater (154.8 ps at the taps on T16), every `clk` pin within 80 ps; every corner and mode measured (E17, T17) |
| Static IR drop | 3% per rail (1% engine, 2% tile) | engine 0.94% VDD, 0.97% VSS; tile 1.62% VDD, 1.85% VSS | tile 1.62% VDD, 1.85% VSS | engine 0.56% VDD, 0.55% VSS; tile 1.59% VDD, 1.81% VSS |
| DRC, LVS, routing | clean | pass at both levels | pass | pass at both levels |
| Hold buffers | | engine 1,868 (6,392 on E7), tile 4,668 (8,531 on T3) | 98 added by the ECO, 65 of them on its scan links | engine 1,250, tile 1,173, by class and stage in `runs/hclk_repeater.rst`, `runs/reset_mend.rst` and `runs/recovery.rst` |
| Power on the workload | | engine 51.2 mW, tile 225.3 mW (estimates) | tile 225.4 mW (estimate) | engine 50.0 mW, tile 219.7 mW (estimates; top's own logic 19.5 mW) |
| Testbench | all runs pass on RTL and netlists | all pass at both levels, gate level from four starts | all pass, with the FAILED_FRAMES checks | all pass at both levels, with the reset entry and fabric reset tests; the drain timing bench passes its 3 runs (commit 4ed15ec, `runs/verification.rst`, section 10) |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | 100% of lines and branches | 100% of lines and branches at both levels |
| Mutants | 85% all, 70% control | tile 29 of 30 and 16 of 20; engine 30 of 30 and 18 of 20 | tile 29 of 30 and 16 of 20 | tile 29 of 30 and 16 of 20; engine 30 of 30 and 18 of 20 |
| Reset and scan | no unknown control output after reset; chains flush | pass; the engine's 4 and the tile's 20 chains flush on the routed runs, and no control output is unknown after reset | pass; 20 chains with 97 more flops flush, reset simulation of the patched RTL passes | pass at both levels; reset simulation checked from the third `clk` edge |
| FAILED_FRAMES counter | | (absent) | bits 0 to 5 seen by the bench | proved for all 32 bits (SBY, smtbmc with z3) |
| ECO targets | no released cell moved; cells added at most twice the estimate of about 300 | | 0 moved or removed; 492 added (at most 600); 16 port buffers swapped to SLVT in place | |

## Open items

The area and power recovery is not finished (`runs/recovery.rst`). Its
goals stand in `signoff/engine.toml` and `signoff/tile.toml`, and the
hold-buffer and SLVT bounds in the baseline step of `make signoff`.

* Scan inputs into the engines in mode func: the tile's own sign-off reads
  +17.2 ps on run T17 against its +25 ps goal (+18.2 ps on run T16), and
  flat timing misses by 44.7 ps (runs E17 and T17). The engine's input
  ports now pass two hold delay cells, which raised the view's setup
  constraint on a scan input from -88 to +106 ps. The engine's input hold
  budget is the next step.
* Power without the macros: engine 18.97 mW (runs E16 and E17) against
  18.2 mW, tile top 19.49 mW (run T17) against 18.4 mW. Clock gating of the
  elementary nodes was studied and not taken (recovery record, section 7).
* Hold buffers: engine 1,250 (runs E16 and E17) against 1,200; the tile
  top's 1,173 (run T17) meets its 1,500.
* The engine's routed utilization is 50.0% against the specification's
  52% (the project's check allows 2 points), because the recovery keeps
  the outline while it removes cell area.
* The committed engine views and the engine's rows of `runs/signoff.csv`
  are still release 1.0's (runs E12 and E13), and run E14 lies within
  their tolerances. The tile's views and rows are run T11's. Both stay so
  until a build passes sign-off at both levels.
* The bus plan passes 142 of 149 items on runs E17 and T17: six engine
  scan inputs and the spine's scan input 18 (-3.7 ps, through two hold
  cells) miss setup in mode func at SS. Scan input 9 (-1.0 ps) passed on
  run T16 by 2.2 ps and misses since the top level was routed again. The committed bus plan tables are
  those of runs E14 and T11.
* The routed-database repair stage clears the planted miss of
  `make eco-demo` on run E14 in one cleanup round, and sign-off's routing
  and drc pass on the copy (S2, Repair stage on the routed engine,
  section 8). The tile has no such stage yet.
* The release 1.1 ECO rerouted every signal net of the top level (review
  item S1, `runs/tile_eco.rst`, section 3).
* Blind spots of the FAILED_FRAMES bench that no test reaches are listed
  in `runs/verification.rst`, section 8.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the plain-write SRAM models in `rtl/models/` |
| `tb/` | the self-checking tile testbench, the drain timing bench of the tile, and the formal proof of the FAILED_FRAMES counter in `tb/formal/` |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations, Tcl hooks and make fragments |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, integration notes and review table |
| `runs/` | the table of runs, run records and layout pictures |
| `eco/release_1_1/` | release 1.1's ECO patches, configuration and stage scripts, which run at commit 63e6717 and are read by neither the build nor CI |

## Tools

The project needs the tools installed on the `chip` machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 and the sign-off command `signoff`,
which judges every level. Only SIGNOFF PASS counts as signed off. The
project writes no checks of its own where `signoff` measures.

## Commands

The test command of the project, which `.ci/run` calls on every landing, is

    make ci

It runs three lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants` on the engine and on the tile, and a
lane with the model self-test, a check that the committed vectors equal a
fresh run of their generator, the formal proof of the FAILED_FRAMES
counter, the engine through global placement with its checks, the engine's
scan flush, the four-state reset simulation of the tile, the tile's drain
timing bench, the tile's synthesis and `signoff run --early` on both
configurations. Each of the
project's own checks is also run once on a broken input, where it must
fail. Each lane closes with `N passed, N failed`.

Other targets:

| Command | Effect |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make bench` | build and run the tile testbench with Verilator |
| `make drain-bench` | the tile's drain timing bench alone (`drain-bench-bad` runs it on a window that drains without waiting) |
| `make counter-proof` | the SBY proof of the FAILED_FRAMES counter (`counter-proof-bad` plants a stuck bit) |
| `make engine-place` | engine synthesis, floorplan and placement with checks |
| `make engine-final` | engine clock tree, routing, repair stage, fill and GDS |
| `make tile-place` | tile views, synthesis, floorplan and placement with checks |
| `make tile-final` | tile clock tree, routing, fill and GDS on the engine's views |
| `make flat-timing`, `make final-checks` | flat timing of both levels and the final layout checks, clock-tree slew included |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make bus-plan` | the bus plan's tables from the routed databases and flat timing |
| `make baseline` | hold buffers by class and stage, power by group, clock latency, slack and size of both levels |
| `make signoff` | every level to GDS, the sign-off and the project's own checks |
| `make release` | the release bars of `signoff` on both levels, after `make signoff SIGNOFF_FLAGS=--record` |
| `make reset-sim`, `make scan-flush` | the project's own reset and scan simulations |

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of the engine beside the tile's flow and then that of the
tile, builds and checks the hand-off views, and runs flat timing across
both levels, the final layout checks, the scan flushes of both levels, the
reset simulation, the counter proof and the baseline tables of both
levels. It runs outside CI. One run on commit 4e2fb51, in a new clone with
an empty build folder, took 2 hours 22 minutes: both sign-off runs gave
SIGNOFF PASS and every step passed but flat timing and the bus plan, whose
misses are listed in `signoff/pending`, so the command exited with 2
(`runs/baseline.rst`, section 1). On main it now also fails above the
recovery's hold-buffer and SLVT bounds, and the runs of the recovery so
far fail the steps listed in `signoff/pending` (`runs/recovery.rst`,
sections 8 and 9).

Long results live under `build/`, which is best made a link to a folder
outside the checkout. Every stage is redone only when the content of its
inputs changes.
