# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Placed layout of route 8](doc/figures/placed.png)

The picture shows the placed database of route 8, the decisive run of commit 6b0fd94 and its move to 3aec129 (runs/back_12.rst), after placement and its repair: the standard cells in one block under the north edge around the clk_core, clk_vid and frame-memory pins, the cache banks as a 2x2 group south of it with a 200 um middle channel and a 100 um row channel (shaded, where placement is held to 40% density), the pixel FIFO macros under the cache banks and the line buffers in columns at the west and east edges. Macro pins are red and clock cells orange. The supply pins (purple) line the west and east edges, and the register port and test pins lie on the south edge.

![Routed layout of route 8 before its repair stage](doc/figures/routed.png)

The second picture is route 8's detailed-routed database (`5_route.odb`, 0 router violations) before its repair stage, drawn by the same scripts (`flow/picture.tcl`, `flow/picture.py`) run directly on that database; the clock tree's buffers and gates (orange) stand among the registers of the logic block and along the macros' clock pins. `make doc/figures/routed.png` draws the final database, which route 8 has not yet reached.

**Status: not signed off.** The last routed and signed database is still route 2 (sign-off run "signoff 3", commit 1607b3d, runs/back_7.rst), on the previous floorplan: setup and hold met in both modes at every corner, clk_core skew met, and clk_core insertion (4.00 ns against 3.5 ns), 650 slew pins, one capacitance pin and two scan input buffers open. The floorplan was redesigned around the clk_core pin (Cobarin-WRP Specification, Floorplan; runs/floorplan_1.rst). Route 4, the first run of it routed in detail, met both clk_core targets on extracted parasitics (latest sink 3.011 ns, skew 0.533 ns), but its clk_vid trunk, from a pin at the south edge to registers under the north edge, detoured round the cache banks and missed (3.785 ns), and its routed database read 84 slew pins and -0.984 ns of setup before repair (runs/back_10.rst). The clk_vid pin has since moved to the north edge and the cache group's middle channel widened, and the die is now 1.400:1. Route 6, the decisive `make signoff` of this flow in a fresh clone, passed global routing and was lost with its machine in detailed routing (runs/back_11.rst). Its restart, route 7, showed at placement why the SRAMs' half-cycle read paths missed setup: the repair after placement buffered each read-data net by the macro's 27.6 fF output limit over its whole length, 18 buffers on 1.4 mm, 4.2 ns of a 6.67 ns half cycle. With a buffer beside each SRAM pin ahead of that repair (commit 6b0fd94), route 8 met setup after its tree stage, and its global routing ended at -0.051 ns on one scan-data endpoint against route 6's -1.465 ns on 20, with no overflow; clk_core reached 3.206 ns with 0.311 ns of skew and clk_vid 1.640 ns at the tree stage (estimates, runs/back_12.rst). Route 8 routed in detail with no violation (1:24 at twelve threads), and on sign-off's extraction its routed database read -0.404 ns of setup (the lookup's tag compare; the SRAM read paths -0.272 ns), hold met and 37 slew pins before its repair stage, against route 4's -0.984 ns and 84 pins. Its repair stage rerouted 3,064 nets with no violation, then stopped on its first extraction round, whose SPEF the reader refused for one repeater's net named with escapes; the naming is fixed (e865a09), and the stage starts again from the routed database in route 8's own clone and build folder (runs/back_12.rst). Nothing of the current flow has been signed off, and `signoff/pending` lists route 2's misses with the state of each.

The RTL was frozen at commit 74114d6 and changed twice since, each for a reason from a report or a review: the lookup's stall is registered behind a one-entry skid register (signoff 2's worst setup path), and the map reader realigns map lines on `map_line_start` (review of the first routed pass). Both are recorded in `runs/freeze.rst`. The outline goal in the limits is a die area of at most 7,690,000 um2, derived in the specification (Floorplan); the die is 3,274.74 x 2,339.2 um (1.400:1, 7,660,272 um2), and routes 2 to 4 had 3,263.7 x 2,355.52 um (1.386:1).

## Targets and results

Figures come from sign-off run "signoff 3" (`signoff run --record`, 70 minutes at eight threads, and `make own-checks` on the route 2 database, the checkout at commit 1607b3d; runs/back_7.rst) unless a row names another run. Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with minimum RC. Route 2 was made in the working checkout on the previous floorplan. Rows that name route 4 (the flow of commit 1e54624) come from its routed database on the repair stage's extraction (runs/back_10.rst), and rows that name route 8 (commit 6b0fd94, moved to 3aec129 in global routing) from the decisive run's tree stage on placement parasitics with the flow's wire RC (runs/back_12.rst), which are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | +0.414 ns in func at ss_100C_1v60 (inside the lookup); shift +19.66 ns | signoff 3 | met |
| Hold, both modes, fast corner | positive | +0.004 ns at ff_n40C_1v95 in both modes (scan_in[3] to its chain's first flop) | signoff 3 | met |
| Slew and capacitance | SDC and Liberty limits | 650 pins over 0.75 ns at ss (worst 0.98 ns, nets with antenna diodes and the fm_rsp_data inputs), 1 pin over capacitance (28.0 fF against 27.56); none at tt or ff | signoff 3 | missed |
| Port buffers | every port through a buffer | scan_in[3] and scan_in[4] unbuffered | signoff 3 | missed |
| Clock-pin slew at typical | at most 150 ps (sign-off) | route 2: no pin over | signoff 3 | met on route 2; not measured on the current floorplan |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | signoff 3 | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | route 2: clk_core 3.49 to 4.00 ns, clk_vid 2.08 to 2.23 ns (extracted, maximum RC, late derate); route 4 (redesigned floorplan): clk_core 2.48 to 3.01 ns, clk_vid 2.31 to 3.79 ns (extracted, its trunk detoured from a pin at the south edge); route 8: clk_core 2.90 to 3.21 ns, clk_vid 1.42 to 1.64 ns (tree stage, placement estimate) | `make clock-report`, signoff 3; `scripts/clock_report.tcl` on route 4's and route 8's databases | route 2 clk_core missed; route 4 clk_core met, clk_vid missed; route 8 met at the tree stage, not yet extracted |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | route 2: clk_core 0.53 ns, clk_vid 0.16 ns; route 4: clk_core 0.53 ns, clk_vid 1.48 ns (extracted); route 8: clk_core 0.31 ns, clk_vid 0.22 ns (tree stage, estimate) | clock report, signoff 3; route 4; route 8 | route 2 met; route 4 clk_vid missed; route 8 met at the tree stage |
| Port registers against the mean | within the sign-off limit | frame-memory port registers 0.20 ns before to 0.27 ns after the mean of 3.73 ns; clocks check passes | signoff 3 | met |
| Gated clk_core flops | at least 85% | 97.1% (5,135 of 5,289) | clock report | met |
| Gate enable setup and hold | met at every gate | included in setup and hold; no gating check fails | signoff 3 | met |
| Static IR drop | at most 3% per rail | 0.42% on VDD, 0.43% on VSS (7.50 and 7.79 mV), fed at the west and east supply pins | signoff 3 | met |
| Power | figure | 152 mW at tt_025C_1v80 on the bench workload | signoff 3 | recorded |
| Utilization (cells, taps and macros over the core) | 45% | 45% | route 2, final report | met |
| Outline | 1.4:1, die area at most 7,690,000 um2 | core 3,183.7 x 2,273.9 um, 1.400:1; die 3,274.74 x 2,339.2 um, 1.39994:1, 7,660,272 um2 | `make check-floorplan` on the floorplan database of the current flow (routes 2 to 4 had a 1.386:1 die) | met at the floorplan; not yet signed off |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes | signoff 3 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker (SRAMs as the kit's black boxes, density not checked); Magic and Netgen: no mismatch | signoff 3 | met |
| Equivalence, crossings, structure, RTL | pass | pass | signoff 3 | met |
| Cell count | about 44,000 synthesized and 49,000 placed (corrected from trial synthesis, runs/place_3.rst); at most 72,000 synthesized | 45,133 synthesized (sign-off count); 51,702 logic cells, 996 clock cells and 2,978 antenna diodes in the final database | route 2 | synthesized count within 3% of the corrected size |
| Bench on RTL and netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | signoff 3 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | mutants check passes | signoff 3 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | signoff 3, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 2,884 bits through the final netlist in 1,138 cycles, pass; fails on a broken chain | `make own-checks`, signoff 3 | met |
| No control output unknown after reset | four-state simulation | 9,159 output checks, no X or Z; fails on a flop without reset | `make own-checks`, signoff 3 | met |
| Hand-off views | views agree with flat timing of a parent within 20 ps, LEF with GDS | route 2's views fail the reworked check: input paths up to 0.139 ns apart at ss (the models lump a long input net at the pin; 171 of 1,216 figures over 20 ps at ss); outputs within 0.012 ns, clock insertion within 0.004 ns; LEF pins and outline as in the GDS; the check fails on a moved pin, a wrong clock period and a slowed output arc | `make check-views` on route 2's views | missed |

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

Route 4, the first routed database of the redesigned floorplan, on the repair stage's extraction (maximum RC, ss_100C_1v60) before its repair stage (runs/back_10.rst):

| clk_core region | Latest gate copy (ns) | Flops | Flops min / mean / max (ns) | SRAM clock pins min / max (ns) | Skew (ns) |
|---|---|---|---|---|---|
| map | 2.506 | 857 | 2.579 / 2.773 / 2.899 | 2.593 / 2.831 | 0.320 |
| lookup | 2.405 | 1,905 | 2.584 / 2.762 / 2.986 | - | 0.402 |
| cache | 2.669 | 974 | 2.478 / 2.755 / 3.011 | 2.664 / 2.988 | 0.533 |
| out | 2.100 | 1,399 | 2.615 / 2.757 / 2.920 | - | 0.305 |
| ungated | - | 154 | 2.602 / 2.706 / 2.831 | - | 0.229 |
| all | - | 5,289 | 2.478 / 2.760 / 3.011 | 2.593 / 2.988 | 0.533 |

Route 4's clk_vid reached its east registers at 2.31 to 2.56 ns and its west ones at 3.66 to 3.79 ns, through a trunk net that global routing sent 3.0 mm round the cache banks. Routes 6 and 8, with the clk_vid pin on the north edge, reach them at 1.42 to 1.64 ns at their tree stage, and clk_core at 2.76 to 3.14 ns with 0.37 ns of skew (route 6) and 2.90 to 3.21 ns with 0.31 ns (route 8) (placement estimates, runs/back_11.rst, runs/back_12.rst).

Three trees missed the clk_core insertion limit on the previous floorplan, each recorded with its figure: the tree builder's regional trees of the first pass (5.06 ns, runs/clock_1.rst), the tree builder with gate copies and a root buffer under the pin (5.6 to 6.6 ns on placement, runs/clock_2.rst), and the scripted trunk with gate copies and leaf balancing of route 2 (4.00 ns extracted, 3.85 ns at its tree stage). There the far registers lay 2.3 to 2.8 mm from the clk_core pin behind the macro band. The fourth attempt changed the floorplan instead of the tree: with every clk_core register within 1.45 mm of the pin, the same scripted tree reaches its latest sink at 2.788 ns at the tree stage, 1.06 ns earlier than route 2 at the same stage.

## What is closed and what is open

Closed: the specification, interface, integration and review documents (`doc/`), the protocol model check (`make model`), the RTL at full size, the self-checking testbench and reference model, constraints for both modes, scan with eight stitched chains, and the flow from synthesis to GDS with the clock trees built by script (`flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), wire estimates fitted to sign-off's extraction (`flow/rc.tcl`) and SRAM pins driven from beside them (`flow/macro_pins.tcl`). On route 2, timing, clock skew, port skew, typical clock-pin slew, IR drop, DRC, LVS and the logic checks pass (signoff 3). The floorplan for the clock (`flow/macros.tcl`, `flow/reach.tcl`, `flow/core_registers.tcl`) met both clk_core targets on route 4's extracted parasitics, and with the clk_vid pin on the north edge routes 6 and 8 meet every clock target at their tree stage; the floorplan check holds its macro sides, clock pin budgets, register reach and the 1.400:1 outline in CI. The post-route repair is a stage of the chain with its own check on a fresh extraction (`flow/eco.tcl`, `flow/eco_check.tcl`, runs/eco_3.rst), and after its antenna rounds it repairs again on its own extraction. The view check's flat side measures clock insertion in its own session, and the hand-off and the view check can run on a finished run's build folder without remaking it (`VIEWS_RUN`). The congestion picture of a run's global route is `make doc/figures/congestion.png`. The own checks read a finished database and fail when its recorded stage inputs differ from the checkout (`make own-checks-case`).

Open:
- The decisive run. Route 8, `make signoff` in a fresh clone with an empty build folder, has routed in detail with no violation; its repair stage stopped on a naming fault, now fixed, and starts again from the routed database; the repair stage's check, final, GDS, hand-off views, `signoff run` and own checks have not run (runs/back_12.rst). It continues in its own clone and build folder.
- Setup on the half-cycle SRAM read paths. The cache banks and pixel FIFO read on the falling edge, and their read data crosses up to 1.4 mm to registers within the clk_core reach. The repair after placement had buffered those nets at the SRAM output's capacitance limit over their whole length; with a buffer beside each SRAM pin first, route 8's global routing ended at -0.051 ns (a scan-data endpoint) where route 6's ended at -1.465 ns, and its routed database read -0.272 ns on them extracted, before the repair stage, behind the lookup's tag compare (-0.404 ns).
- Routing in the logic block. With the 200 um channel the cache group's channel no longer limits global routing, and the logic block reads 0.8 to 1.0 of its capacity (doc/figures/congestion.png); global routing needed 30 to 37 extra iterations (route 8: 31 and 33, doc/figures/congestion.png from its global route).
- Slew and capacitance at the slow corner: route 2's 650 pins and 1 pin, route 4's 84 pins and route 8's 37 pins (no capacitance pin) before repair, with the flow's constraints; the repair stage's rounds on its own extraction have not yet finished on the current floorplan.
- The clk_core tree is 0.28 to 0.35 ns later on routes 6 and 8 than on route 4 at the tree stage (3.135 and 3.206 ns against 3.5 ns), because one cache gate copy's leaves spread over 300 um and balancing raised every leaf to it.
- The hand-off views of route 2 fail the view check on long input nets (0.139 ns at ss against 20 ps); no views of the current flow exist.
- Release 1.0 has not been made, since the design is not signed off.

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail, and the repair-stage check's verdict rule on a stand-in (`make eco-check-verdict-case`). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make signoff` | the layout to GDS, `signoff run` in both modes at every corner, and the project's own checks on the final database, each beside its bad case (scan shift, four-state reset simulation, clock report, floorplan and outline, supply feed points, hand-off views, the repair stage's check); a miss of an own check is open only when `signoff/pending` lists it; the own checks (`make own-checks`) never build, and fail when the database's recorded stage inputs differ from the checkout (`make own-checks-case` shows it) |
| `make eco`, `make eco-check`, `make eco-check-case` | the post-route repair on extracted parasitics (sign-off's extraction of `5_route.odb`), with the wires of changed cells and their neighbours rerouted, as `5_4_eco.odb`; its check extracts the result again and fails on any setup, hold, slew or capacitance violation; fill and final wait for its verdict, pass or fail, so that a repair that leaves violations is still finished and signed, and `make eco-check`, one of the own checks of `make signoff`, then fails; a check that ends without a verdict stops the flow; `make eco-check-case` shows the check fail, and `make eco-check-verdict-case` (in CI) shows the verdict rule on a stand-in check |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, Liberty for each mode at each corner, SDC for both modes, the clock report, and `PROVENANCE` with each view's commit, database and checksum; with `VIEWS_RUN=DIR`, from the final database, SRAM views and stamps of a finished run's build folder, which is never remade, after its record of stage inputs is compared with the checkout |
| `make check-views`, `make check-views-case` | the view check: a small parent (`tests/views_top.v`) timed in both modes at every corner once flat, with the block's netlist and SPEF, and once with the LEF and Liberty, each corner in a session of its own, compared within 20 ps, and the LEF against the GDS; the case target shows it fail on a moved pin, a wrong clock period and a slowed output arc; with `VIEWS_RUN=DIR`, the run's own views in `DIR/handoff`, after the same comparison |
| `make views-run-case VIEWS_RUN=DIR` | shows `make handoff` and `make check-views` stop on the run's record with one stage input's checksum altered, before either makes or checks anything |
| `make release-text RELEASE_RUN=NAME` | the release text of a hand-off and its view check (`scripts/release_text.py`): commit, database, each view with its checksum, the clock report by region and the view check's verdict, in Markdown or, with `RELEASE_FORMAT=rst`, for the integration notes |
| `make worst-paths` | the ten worst setup and hold paths of the repaired database (`WORST_STEM`, by default `5_4_eco`) by class (SRAM read data, fill bus, frame-memory port, gate enable, scan, logic), in both modes at ss_100C_1v60 and ff_n40C_1v95, one corner a session, and each scan input's hold slack (`scripts/worst_paths.tcl`) |
| `make clock-report` | insertion delay and skew by region, the frame-memory port registers against the mean, clk_vid by side and the gated-flop share (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of a netlist through every chain (`SCAN_SOURCE`, by default the placed one), four-state reset simulation of the RTL; the `-case` targets show each fail on its bad input |
| `make power-sources` | the drop analysis' feed points at the west and east supply pins (`signoff/cobarin_wrp.sources.toml`, generated) |
| `make doc/figures/placed.png`, `make doc/figures/routed.png`, `make doc/figures/congestion.png` | the layout pictures, and the routing demand over capacity of each gcell of the global-routed database (`flow/congestion.tcl`, `flow/congestion.py`); `make congestion-case` shows the picture step fail without guides |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Icarus Verilog, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
