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

![Routed tile, run T6](runs/tile_routed.png)

**Status: neither level is signed off.** Both levels are routed at full
size to GDS at the specification's clock, and the RTL is frozen
(`runs/freeze.rst`). Engine run E9 (133.056 um wide) passed its whole
sign-off run. The engine is now 129.6 um wide to reach the specification's
utilization, and its run E11 passes 28 checks and fails `clocks` on the
port-register clock spread (55.4 ps against 44.4 ps). A first release
build from a clean checkout (engine run E10 at 127.872 um, tile run T6)
cleared the tile's scan-output setup misses but failed the engine's
sign-off in five checks and the tile's `routing` and `drc` on the new
`hclk` wire. No tile is built on run E11 yet, and release 1.0 is not made.
Open items, with their figures and causes, are listed in
`signoff/pending`; the run records are in `runs/closure.rst`.

## Targets and results

The table compares the specification's targets with the latest measured
figures: engine run E11 and tile run T6 (built on engine run E10) from
their whole sign-off runs, flat timing of runs E10 and T6
(`runs/index.rst`, `runs/closure.rst`). Paths through the SRAM macros rest
on their typical-only timing views, and power and IR drop on the SRAMs'
stated figures, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, engine | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +15.1 ps, hold +1.5 ps, both modes, extracted; port-register clock spread 55.4 ps against 44.4 ps (open) | E11 |
| Decoder clock, tile | as above | sign-off meets setup (+29.2 ps) and hold (+5.2 ps) in both modes, timing the engines by their views | T6 |
| Links, flat | each link in four cycles at SS and FF | every hop meets its cycle in both modes; worst hop setup +239.2 ps at SS, hold +13.8 ps at FF (116 of 117 flat items pass; the miss is `scan_in[2]` at -20.7 ps) | E10, T6 |
| Pass-through bus, flat | 400 ps budgets on both edges | met: input +133.1 ps and output +222.2 ps of setup at SS, hold +20.1 ps and +44.2 ps at FF | E10, T6 |
| Throughput | at least 2,000 coded bits per kcycle | 2,667 (tile bench, `test=workload`) | `runs/verification.rst` |
| Size | about 120,000 cells, L from 6 to 8; planned size corrected to the measured one | L = 6; 194,922 routed (4 x 41,784 engine + 27,786 top) against the estimate of 120,000 and the corrected plan of about 200,000 | E10, T6 |
| Engine outline | about 1.3:1 at 52% | 129.6 x 172.8 um (1.33:1), 50.7% routed | E11 |
| Tile outline | near square, channels at most 10 um | 350.568 x 357.48 um with an 87.048 um spine, channels 7.512 um (run T6: 347.112 x 357.48 um) | T6 |
| SLVT share | at most 25% | engine 1.1%, tile top 3.2% | E11, T6 |
| Clock-path transition | 80 ps (the project's SDC) | engine 63.1 ps at SS, within the limit at every corner; tile 97.3 ps at SS on the `hclk` port wire through the west channel (open), every other pin within | E10, T6 |
| Static IR drop | 3% per rail (1% engine, 2% tile) | engine 0.98% (sign-off, E11); tile 1.79% (sign-off) and 1.77% (flow's analysis), T6 | E11, T6 |
| DRC, LVS, routing | clean | engine passes; the tile passes LVS and fails `routing` and `drc` on the `hclk` wire and on one marker inside run E10's engine (open) | E11, T6 |
| Hold buffers | | engine 1,946 placed at the tree (6,392 on E7), tile 4,178 (8,531 on T3) | E11, T6 |
| Engine power | | 51.2 mW on the workload (estimate) | E11 |
| Testbench | all runs pass on RTL and netlists | all pass at both levels, gate level from four starts | E11, T6 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | E11, T6 |
| Mutants | 85% all, 70% control | tile 29 of 30 and 16 of 20; engine 30 of 30 and 18 of 20 | `runs/verification.rst` |
| Reset and scan | no unknown control output after reset; chains flush | pass; the engine's 4 and the tile's 20 chains flush on the routed runs E10 and T6 | `runs/verification.rst`, `runs/closure.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the plain-write SRAM models in `rtl/models/` |
| `tb/` | the self-checking tile testbench and a clock-gate cell model for the project's own simulations |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations, Tcl hooks and make fragments |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, integration notes and review table |
| `runs/` | the table of runs, run records and layout pictures |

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
fresh run of their generator, the engine through global placement with its
checks, the engine's scan flush, the four-state reset simulation of the
tile, `signoff run --early` on both levels and the tile's synthesis. Each
of the project's own checks is also run once on a broken input, where it
must fail. Each lane closes with `N passed, N failed`.

Other targets:

| Command | Effect |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make bench` | build and run the tile testbench with Verilator |
| `make engine-place` | engine synthesis, floorplan and placement with checks |
| `make engine-final` | engine clock tree, routing, repair stage, fill and GDS |
| `make tile-final` | tile clock tree, routing, fill and GDS on the engine's views |
| `make flat-timing`, `make final-checks` | flat timing of both levels and the final layout checks, clock-tree slew included |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make bus-plan` | the bus plan's tables from the routed databases and flat timing |
| `make signoff` | every level to GDS, the sign-off and the project's own checks |
| `make release` | the release bars of `signoff` on both levels, after `make signoff SIGNOFF_FLAGS=--record` |
| `make tile-place` | tile views, synthesis, floorplan and placement with checks |
| `make reset-sim`, `make scan-flush` | the project's own reset and scan simulations |

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of the engine beside the tile's flow and then that of the
tile, builds and checks the hand-off views, and runs flat timing across
both levels, the final layout checks, the scan flushes of both levels and
the reset simulation. From an empty build folder it takes about three and
a half hours, and it runs outside CI.

Long results live under `build/`, which is best made a link to a folder
outside the checkout. Every stage is redone only when the content of its
inputs changes.
