# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Routed layout](doc/figures/routed.png)

The picture shows the final database: the line buffers in the north-west, the cache banks in the north-east with the frame-memory pins at the middle of the north edge, the pixel FIFO macros below the cache banks, and the standard cells of the map filter, address unit, lookup and interpolator south of the line buffers. Clock buffers and clock gates are orange, and the supply pins (purple) line the west and east edges.

**Status: not signed off.** The design is routed to GDS with no router violation, and the whole sign-off run (`make signoff`, run "signoff 2", commit 05ccabc) ends with SIGNOFF FAIL: 26 checks pass, slack, clocks and electrical are open, and the record check fails because `runs/signoff.csv` did not exist yet (see below). The open misses are the slack, slew and capacitance items that the flow's repair on estimated wires left, the clock-pin slew at the typical corner, and the clock insertion and skew targets, each listed with its figure and cause in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 74114d6, the last commit that changed `rtl/`. This pass called for no RTL change. Any later change needs a reason from a report, a review row or a failing test. The outline goal that joins the limits at freeze is a die of 3,263.7 x 2,355.52 um (7,687,711 um2), derived in the specification (Floorplan).

## Targets and results

Figures come from the whole sign-off run "signoff 2" (`make signoff` at commit 05ccabc, logs in `build/signoff/full`) unless a row names another run. Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with minimum RC.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | -0.218 ns in func at ss_100C_1v60, 24 of 15,397 endpoints (u_lookup.allocate_valid to u_map_filter.s5_previous); shift met | signoff 2 | missed |
| Hold, both modes, fast corner | positive | -0.013 ns at ff_n40C_1v95 in both modes, one endpoint (scan_in[3] to u_lookup.g_slot[19].key[0] SCD) | signoff 2 | missed |
| Slew and capacitance | SDC and Liberty limits | 834 pins over 0.75 ns at ss (worst 1.25 ns, cache-bank addr1), 3 pins over capacitance (29.8 fF against 27.56) | signoff 2 | missed |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 812 of 6,147 pins over, worst 354 ps | signoff 2 | missed |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | signoff 2 | met |
| Utilization (cells, taps and macros over the core) | 45% | 44.7% | final database, `make check-floorplan` | met |
| Outline | 1.4:1 | 3,183.7 x 2,273.9 um core, 1.400:1 | final database | met |
| Gated clk_core flops | at least 85% | 97.1% (5,095 of 5,249) | clock report | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | clk_core 3.70 to 5.06 ns, clk_vid 2.61 to 2.93 ns (extracted, maximum RC) | `make clock-report` on the final database, slow corner | clk_core missed, clk_vid met |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | clk_core 1.36 ns, clk_vid 0.32 ns | clock report, slow corner | clk_core missed, clk_vid met |
| Port registers against the mean | sign-off limit | within the limit | signoff 2, clocks | met |
| Gate enable setup and hold | met at every gate | included in the setup and hold checks above; no gating check fails | signoff 2 | met |
| Static IR drop | at most 3% per rail | 0.42% on VDD, 0.43% on VSS (7.5 and 7.8 mV), fed at the west and east supply pins | signoff 2 | met |
| Power | figure | 150.8 mW at tt_025C_1v80 on the bench workload | signoff 2 | recorded |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes | signoff 2 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker; Magic and Netgen: no mismatch (SRAMs as black boxes) | signoff 2 | met |
| Equivalence, crossings, structure | pass | pass | signoff 2 | met |
| Cell count | about 36,000 placed cells | 43,794 synthesized (sign-off count), 48,957 placed and 54,728 final (with 736 clock cells and 4,483 antenna diodes) at `H_TAPS` = 3 | route 1 | over by 36% at placement |
| Bench on RTL and netlists | every run passes | 16 of 16 bench items, 22 of 22 gate-level items | signoff 2 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | mutants check passes (2 of 2 items) | signoff 2 | met |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff 2, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 2,901 bits through the final netlist, pass; fails on a broken chain | `make signoff` | met |
| No control output unknown after reset | four-state simulation | 9,159 output checks, no X or Z; fails on a flop without reset | `make signoff` | met |

The project's own checks, run by `make signoff` on the final database, pass beside their bad cases (`build/signoff/own.txt`): scan shift, four-state reset simulation, floorplan and outline, and the supply feed points. The clock report misses its clk_core targets and stands in `signoff/pending`. In signoff 2 the clock report's bad case stopped with an error instead of a measured miss, because the script estimated global-routing parasitics for the cells that the case adds; the script now estimates from placement without a SPEF, and the rerun of the own checks after commit 2862e83 passed that case.

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification, interface and review documents (`doc/`), the protocol model check of the cache slot protocol (`make model`), the RTL of every unit at full size, the self-checking testbench and reference model, constraints for both modes, scan with eight stitched chains, and the flow from synthesis to GDS on the planned floorplan (`make gds`). Global routing has no overflow since the macros' top edges moved 2.0 um above the gcell grid, and detailed routing ends with no violation and no antenna fault (runs/back_6.rst). Equivalence, crossings, structure, antennas, placement, the power grid, routing and LVS pass in the whole sign-off run.

Open:
- Slack, slew and capacitance on extracted parasitics. The flow repairs on the platform's estimated wires, and sign-off extracts with the kit's maximum RC. A repair round on extracted parasitics (runs/eco_1.rst) found the misses and mended them before rerouting, but the detailed router stopped with an assertion while building route guides, in every variant tried, so the round is not part of the flow.
- The clock targets. The tree builder's regional trees give clk_core 3.8 to 5.0 ns of insertion and 1.17 ns of spread at the slow corner, and the clock pins see up to 354 ps at the typical corner. A trunk placed by script and scripted leaf trees were tried and gave no shorter insertion, because the regions span up to 1.75 x 1.63 mm against the plan's 1.0 mm around each gate (runs/clock_1.rst). Smaller leaf clusters cleared most of the typical slew misses but put clk_vid's skew at 0.84 ns. The next floorplan must bring each region within about 1.0 mm of its gate.
- The design exceeds the planned cell count by 36%.
- The record check failed in signoff 2 because `runs/signoff.csv` did not exist. A `--record` run of the size, bench, placement, routing, power, IR, timing and constraint checks (run "record 1", same figures) wrote it afterwards, and the next whole run will judge against it.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make signoff` | the layout to GDS, `signoff run` in both modes at every corner, and the project's own checks on the final database, each beside its bad case (scan shift, four-state reset simulation, clock report, floorplan and outline, supply feed points); a miss of an own check is open only when `signoff/pending` lists it |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF and Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, SDC for both modes, and the clock report |
| `make clock-report` | insertion delay and skew by region, the frame-memory port registers against the mean, clk_vid by side and the gated-flop share (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of a netlist through every chain (`SCAN_SOURCE`, by default the placed one), four-state reset simulation of the RTL; the `-case` targets show each fail on its bad input |
| `make power-sources` | the drop analysis' feed points at the west and east supply pins (`signoff/cobarin_wrp.sources.toml`, generated) |
| `make doc/figures/placed.png`, `make doc/figures/routed.png` | the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Icarus Verilog, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
