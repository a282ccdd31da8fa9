# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Routed layout](doc/figures/routed.png)

The picture shows the final database of the second routed pass ("route 2"): the line buffers in the north-west, the cache banks in the north-east with the frame-memory pins at the middle of the north edge, the pixel FIFO macros below the cache banks, and the standard cells of the map filter, address unit, lookup and interpolator south of the line buffers. Clock cells are orange: the regional gate copies, their leaf buffers, the trunk and the balancing delay cells spread through the logic. The supply pins (purple) line the west and east edges.

**Status: not signed off.** Route 2 is routed to GDS with no router violation and no antenna fault. Its sign-off run ("signoff 3") passes timing in both modes at every corner (setup WNS +0.414 ns, hold WNS +0.004 ns), the clock skew, port skew and typical-corner clock slew checks, IR drop, DRC and LVS, equivalence and the other logic checks. What is left open: 650 slew pins and 1 capacitance pin at the slow corner on extracted wires, two unbuffered scan input ports, and the clk_core insertion delay (4.00 ns against 3.5 ns), each listed with its figure and cause in `signoff/pending`. The run's verdict is SIGNOFF FAIL, with 26 checks passed and slack, clocks and electrical failed. Slack and clocks failed only because `signoff/pending` still held rows of the first pass under which nothing fails any more. Those rows have since been removed, and the list now holds exactly the misses above.

The RTL was frozen at commit 74114d6 and changed twice since, each for a reason from a report or a review: the lookup's stall is registered behind a one-entry skid register (signoff 2's worst setup path), and the map reader realigns map lines on `map_line_start` (review of the first routed pass). Both are recorded in `runs/freeze.rst`. The outline goal in the limits is a die of 3,263.7 x 2,355.52 um (7,687,711 um2), derived in the specification (Floorplan).

## Targets and results

Figures come from sign-off run "signoff 3" (`signoff run --record`, 70 minutes at eight threads, and `make own-checks` on the route 2 database, the checkout at commit 1607b3d; runs/back_7.rst) unless a row names another run. Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with minimum RC. Route 2 was made in the working checkout, not from a clean checkout with an empty build folder.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | +0.414 ns in func at ss_100C_1v60 (inside the lookup); shift +19.66 ns | signoff 3 | met |
| Hold, both modes, fast corner | positive | +0.004 ns at ff_n40C_1v95 in both modes (scan_in[3] to its chain's first flop) | signoff 3 | met |
| Slew and capacitance | SDC and Liberty limits | 650 pins over 0.75 ns at ss (worst 0.98 ns, nets with antenna diodes and the fm_rsp_data inputs), 1 pin over capacitance (28.0 fF against 27.56); none at tt or ff | signoff 3 | missed |
| Port buffers | every port through a buffer | scan_in[3] and scan_in[4] unbuffered | signoff 3 | missed |
| Clock-pin slew at typical | at most 150 ps (sign-off) | no pin over | signoff 3 | met |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | signoff 3 | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | clk_core 3.49 to 4.00 ns, clk_vid 2.08 to 2.23 ns (extracted, maximum RC, late derate) | `make clock-report`, signoff 3 | clk_core missed, clk_vid met |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | clk_core 0.53 ns, clk_vid 0.16 ns | clock report, signoff 3 | met |
| Port registers against the mean | within the sign-off limit | frame-memory port registers 0.20 ns before to 0.27 ns after the mean of 3.73 ns; clocks check passes | signoff 3 | met |
| Gated clk_core flops | at least 85% | 97.1% (5,135 of 5,289) | clock report | met |
| Gate enable setup and hold | met at every gate | included in setup and hold; no gating check fails | signoff 3 | met |
| Static IR drop | at most 3% per rail | 0.42% on VDD, 0.43% on VSS (7.50 and 7.79 mV), fed at the west and east supply pins | signoff 3 | met |
| Power | figure | 152 mW at tt_025C_1v80 on the bench workload | signoff 3 | recorded |
| Utilization (cells, taps and macros over the core) | 45% | 45% | route 2, final report | met |
| Outline | 1.4:1, die area at most 7,690,000 um2 | 3,183.7 x 2,273.9 um core, 1.400:1; die 7,687,711 um2 | signoff 3 (goals), `make check-floorplan` | met |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes | signoff 3 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker (SRAMs as the kit's black boxes, density not checked); Magic and Netgen: no mismatch | signoff 3 | met |
| Equivalence, crossings, structure, RTL | pass | pass | signoff 3 | met |
| Cell count | about 44,000 synthesized and 49,000 placed (corrected from trial synthesis, runs/place_3.rst); at most 72,000 synthesized | 45,133 synthesized (sign-off count); 51,702 logic cells, 996 clock cells and 2,978 antenna diodes in the final database | route 2 | synthesized count within 3% of the corrected size |
| Bench on RTL and netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | signoff 3 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | mutants check passes | signoff 3 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | signoff 3, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 2,884 bits through the final netlist in 1,138 cycles, pass; fails on a broken chain | `make own-checks`, signoff 3 | met |
| No control output unknown after reset | four-state simulation | 9,159 output checks, no X or Z; fails on a flop without reset | `make own-checks`, signoff 3 | met |
| Hand-off views | views agree with the block within 20 ps, LEF with GDS | 108 figures at each mode and corner within 0.000 ns of the block's own timing (tolerance 0.020 ns; the block side uses the models' pin-slew convention), LEF pins and outline as in the GDS; fails on a moved pin and a wrong clock period | `make own-checks`, signoff 3 | met |

### Clock report by region

From `make clock-report` on the route 2 database with the slow-corner SPEF (ss_100C_1v60, maximum RC, late derate); the hand-off copy is `build/handoff/clock_report.txt`.

| clk_core region | Latest gate copy (ns) | Flops | Flops min / mean / max (ns) | SRAM clock pins min / max (ns) | Skew (ns) |
|---|---|---|---|---|---|
| map | 3.322 | 857 | 3.488 / 3.654 / 3.821 | 3.465 / 3.644 | 0.356 |
| lookup | 3.223 | 1,905 | 3.570 / 3.740 / 3.927 | - | 0.357 |
| cache | 3.554 | 974 | 3.534 / 3.742 / 3.997 | 3.607 / 3.881 | 0.464 |
| out | 3.174 | 1,399 | 3.623 / 3.759 / 3.981 | - | 0.358 |
| ungated | - | 154 | 3.601 / 3.718 / 3.816 | - | 0.216 |
| all | - | 5,289 | 3.488 / 3.731 / 3.997 | 3.465 / 3.881 | 0.532 |

clk_vid reaches its 695 registers at 2.075 to 2.233 ns (west 0.158 ns of skew, east 0.041 ns) and clk_cfg its 236 at 1.436 to 1.570 ns.

The clk_core insertion limit was missed by three different trees, each recorded with its figure: the tree builder's regional trees of the first pass (5.06 ns, runs/clock_1.rst), the tree builder with gate copies and a root buffer under the pin (5.6 to 6.6 ns on placement, runs/clock_2.rst), and the scripted trunk with gate copies and leaf balancing of route 2 (4.00 ns). The far leaves lie 2.3 to 2.8 mm from the clk_core pin on this floorplan, and every path to them takes six or seven buffer stages of 0.45 to 0.8 ns at the slow corner (runs/back_7.rst).

## What is closed and what is open

Closed: the specification, interface, integration and review documents (`doc/`), the protocol model check (`make model`), the RTL at full size with the registered lookup stall and the map line realignment, the self-checking testbench and reference model, constraints for both modes, scan with eight stitched chains, and the flow from synthesis to GDS (`make gds`) with the clock trees built by script (`flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), wire estimates fitted to sign-off's extraction (`flow/rc.tcl`, runs/rc_1.rst) and SRAM pins driven from beside them (`flow/macro_pins.tcl`). Timing, clock skew, port skew, typical clock-pin slew, IR drop, DRC, LVS and the logic checks pass in signoff 3. The hand-off views (`make handoff`) carry their commit and database, and `make check-views` holds them to the block.

Open:
- Slew and capacitance at the slow corner on extracted wires (650 pins and 1 pin). The post-route repair on extracted parasitics is a scripted stage run by make on the routed database (`make eco`, `flow/eco.tcl`, runs/eco_2.rst). The router assertion that stopped it in the first pass is found (a probe cell chosen by gate cloning) and avoided, and on the first pass the stage closed setup, hold and capacitance in 56 minutes at eight threads. On route 2 it repaired 650 slew pins down to 33 on its own extraction, but its detailed router stopped on a pin left without an access point (DRT-1231), so it is not yet part of the chain from route to final.
- Two unbuffered scan input ports. The chain stitching now gives every scan input a buffer beside its pin (`flow/scan_chains.tcl`); in the placed database of the continuous-integration run of commit c86620e every scan input drives its own buffer, and it has not yet been through a routed run.
- The clk_core insertion delay, listed above with its three attempts.
- The whole `make signoff` from a clean checkout with an empty build folder has not been run; route 2 reused the working checkout, and the scan input buffers were added to the flow after it.
- Release 1.0 has not been made, since the design is not signed off.

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make signoff` | the layout to GDS, `signoff run` in both modes at every corner, and the project's own checks on the final database, each beside its bad case (scan shift, four-state reset simulation, clock report, floorplan and outline, supply feed points, hand-off views); a miss of an own check is open only when `signoff/pending` lists it |
| `make eco` | the post-route repair on extracted parasitics (sign-off's extraction of `5_route.odb`), rerouted, as `5_4_eco.odb`, which the final stage reads |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, Liberty for each mode at each corner, SDC for both modes, the clock report, and `PROVENANCE` with each view's commit, database and checksum |
| `make check-views`, `make check-views-case` | the view check (`scripts/check_views.tcl`): the abstract and models in a small parent (`tests/views_top.v`) timed in both modes at every corner against the block's own timing, within 20 ps, and the LEF against the GDS; the case target shows it fail on a moved pin and a wrong clock period |
| `make clock-report` | insertion delay and skew by region, the frame-memory port registers against the mean, clk_vid by side and the gated-flop share (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of a netlist through every chain (`SCAN_SOURCE`, by default the placed one), four-state reset simulation of the RTL; the `-case` targets show each fail on its bad input |
| `make power-sources` | the drop analysis' feed points at the west and east supply pins (`signoff/cobarin_wrp.sources.toml`, generated) |
| `make doc/figures/placed.png`, `make doc/figures/routed.png` | the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Icarus Verilog, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
