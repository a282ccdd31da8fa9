# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Routed layout of route 10](doc/figures/routed.png)

The picture is the final database of route 10 (`6_final.odb`), the decisive `make signoff` run of the closure's third round (runs/back_13.rst), drawn by `flow/picture.tcl` and `flow/picture.py` run directly on it: the standard cells (blue) in one block under the north edge around the clk_core, clk_vid and frame-memory pins, with the clock tree's buffers and gates (orange) among them and along the macros' clock pins; the cache banks as a 2x2 group south of it with a 200 um middle channel and a 100 um row channel (shaded, where placement is held to 40% density); the pixel FIFO macros under the cache banks and the line buffers in columns at the west and east edges. Macro pins are red, signal pins green, and the supply pins (purple) line the west and east edges.

**Status: not signed off.** Route 10 ran `make signoff` from an empty build folder in a fresh clone of commit 5c97eb0, to GDS, hand-off views, `signoff run` in both modes at every corner and the own checks (runs/back_13.rst). During the run its clone moved to later commits that changed only the repair stage's router (0447343, after that stage stopped on a pin without an access point), documents, the pending list and the record of figures; each move and the stage it preceded are in the record. `signoff run` ends in SIGNOFF OPEN: 28 check groups pass and the one that fails, electrical, fails only on rows of `signoff/pending`. Setup passes in both modes at every corner (+0.097 ns in `func` at ss_100C_1v60, in the lookup's tag compare; +19.2 ns in `shift`), and so does hold (+0.046 ns at ff_n40C_1v95); the scan-input path that missed on route 8 is now out of the functional timing, as the interface budgets no scan port in `func`. The one design item that fails is slew at ss_100C_1v60 on one clock pin, `clk_cfg_trunk_0_r1/A` at 0.7635 ns against 0.75 ns: the new buffer at the clk_cfg pin drives the trunk's repeater 1.1 mm away over a wire that the router laid on met1 and met2. Of the own checks, the clock report fails on clk_core skew, 0.678 ns against 0.6 ns on extracted parasitics (0.309 ns estimated at the tree stage), and the repair stage's check on the same slew pin; the view check, open in that run, passes on route 10's own views since commit b277149, which keeps the block's false paths from input ports in the check's flat parent. The clock report and the repair stage's check stand in `signoff/pending` with their figures and what is known of their causes. Release 1.0 (route 8) is still the last release of the hand-off views.

Route 12 (runs/back_14.rst), `make signoff` from an empty build folder in a fresh clone of 3f97e98 moved to d26e281 before its repair stage, on a new machine, repeated route 10 up to the routed database and then stopped at the repair stage's check. The stage's new clock step evened clk_core out on the extracted routed database (0.709 to 0.439 ns of skew on its estimate) and put a clkbuf_16 halfway along the clk_cfg wire that broke the slew limit on route 10; its last extraction read setup +0.025 ns, hold +0.061 ns and no slew pin. But five of the eleven nets that the clock step made, each with both pins inside one gcell, got no route guide and no wire, and the check stopped on them without a verdict, so route 12 has no final database, hand-off or sign-off. Route 11, the run before it, was lost with its machine. The repair stage now gives every net with two pins or more and neither wire nor guide guides over its pins' gcells before each detailed route (commit 27020af, tried on OpenROAD's small example design, runs/back_15.rst), and route 13, `make signoff` from an empty build folder in a fresh clone of 5c68385 moved to 27020af before its repair stage, is under way. The figures below are route 10's.

The RTL was frozen at commit 74114d6 and changed twice since, each for a reason from a report or a review: the lookup's stall is registered behind a one-entry skid register (signoff 2's worst setup path), and the map reader realigns map lines on `map_line_start` (review of the first routed pass). Both are recorded in `runs/freeze.rst`. The outline goal in the limits is a die area of at most 7,690,000 um2, derived in the specification (Floorplan); the die is 3,274.74 x 2,339.2 um (1.400:1, 7,660,272 um2).

## Targets and results

Figures come from route 10's sign-off (`signoff run -j 8` of `make signoff`, with the pending list's slew rows in the clone from commit b901337 on; runs/back_13.rst) and from its own checks on the final database, unless a row names another run. Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC, tt_025C_1v80 and ff_n40C_1v95 with minimum RC. SRAM timing and power rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | +0.097 ns in func at ss_100C_1v60 (the lookup's tag compare); shift +19.217 ns (SRAM read data) | route 10 | met |
| Hold, both modes, fast corner | positive | +0.046 ns at ff_n40C_1v95 in both modes (`fm_rsp_data[105]` into the fill unit); every scan input +0.307 ns or more | route 10 | met |
| Slew and capacitance | SDC and Liberty limits | one pin over the slew limit at ss_100C_1v60, `clk_cfg_trunk_0_r1/A` at 0.7635 ns against 0.75 ns, in both modes; no capacitance pin | route 10 | missed |
| Port buffers | every port through a buffer | every port | route 10 | met |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 121 ps | route 10 | met |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | route 10 | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | clk_core 2.440 to 3.118 ns, clk_vid 1.506 to 1.814 ns (extracted, maximum RC, late derate) | clock report, route 10 | met |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | clk_core 0.678 ns over flops, SRAM clock pins and port registers; clk_vid 0.308 ns | clock report, route 10 | clk_core missed, clk_vid met |
| Port registers against the mean | within the sign-off limit | frame-memory port registers 0.346 ns before to 0.237 ns after the mean of 2.802 ns; sign-off's port skew 0.343 ns and clock skew 0.645 ns, within its limits (clocks check passes) | route 10 | met |
| Gated clk_core flops | at least 85% | 97.1% (5,135 of 5,289) | clock report, route 10 | met |
| Gate enable setup and hold | met at every gate | included in setup and hold; no gate enable path misses | route 10 | met |
| Static IR drop | at most 3% per rail | 0.56% (10.0 mV), fed at the west and east supply pins | route 10 | met |
| Power | figure | 163.8 mW at tt_025C_1v80 on the bench workload (estimate: the SRAM macros' power is what their views state) | route 10 | recorded |
| Utilization (cells, taps and macros over the core) | 45% | 45.8% on the final database, with the repair buffers and the clock tree; the outline is sized at 45% | route 10 | met at the outline |
| Outline | 1.4:1, die area at most 7,690,000 um2 | core 3,183.66 x 2,273.92 um; die 3,274.74 x 2,339.2 um, 1.39994:1, 7,660,272 um2 | route 10, floorplan check | met |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes; 3,336 mm of signal wire, none on met5 | route 10 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker (SRAMs as the kit's black boxes, density not checked); Magic and Netgen: no mismatch; 0 router violations | route 10 | met |
| Antennas | no violation | antenna check passes; 2,439 diodes in the final database | route 10 | met |
| Equivalence, crossings, structure, RTL | pass | pass | route 10 | met |
| Cell count | about 44,000 synthesized and 49,000 placed (corrected from trial synthesis, runs/place_3.rst); at most 72,000 synthesized | 45,133 synthesized (sign-off count); 59,330 placed cells in the final database (sign-off count), 2,439 of them diodes | route 10 | synthesized count within 3% of the corrected size |
| Bench on RTL and netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | route 10 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 86.7% and 90.0% | route 10 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | route 10, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 6,220 flops through the final netlist, pass (1,138 cycles, 2,884 bits checked); fails on a broken chain, and on a scan input that reaches a functional pin | own checks, route 10 | met |
| No control output unknown after reset | four-state simulation | no X or Z (9,159 output checks); fails on a flop without reset | own checks, route 10 | met |
| Floorplan and outline | the floorplan targets | pass: core 1.400:1, die 1.3999:1, macro sides and grid, 5,289 clk_core registers with the furthest 1,395 um from the pin (the check's walk through the built tree, first run in a whole `make signoff` here) | own checks, route 10 | met |
| Hand-off views | views agree with flat timing of a parent within 20 ps, LEF with GDS | route 10's views agree with flat timing within 18 ps at ss_100C_1v60, 14 ps at tt_025C_1v80 and 9 ps at ff_n40C_1v95, in both modes (1,200 figures in func, 1,216 in shift), insertion within 1 ps; LEF pins and outline as in the GDS; the check fails on a moved pin, a wrong clock period and a slowed output arc. In `make signoff` (check of a21023a) it was open on the 16 func setup figures of the scan inputs, which the flat parent timed though the block's constraints take them as false | own checks, route 10 | met |
| Repair-stage check | no setup, hold, slew or capacitance violation on a fresh extraction | setup +0.097 ns and hold +0.046 ns in func, shift and the flow's constraints; one slew pin, `clk_cfg_trunk_0_r1/A` at 0.7635 ns | own checks, route 10 | missed |

### Clock report by region

From the hand-off's clock report of route 10's final database (`build/handoff/clock_report.txt`, `scripts/clock_report.tcl` with the slow-corner SPEF, ss_100C_1v60, maximum RC, late derate).

| clk_core region | Latest gate copy (ns) | Flops | Flops min / mean / max (ns) | SRAM clock pins min / max (ns) | Skew (ns) |
|---|---|---|---|---|---|
| map | 2.471 | 857 | 2.595 / 2.732 / 3.028 | 2.576 / 2.790 | 0.452 |
| lookup | 2.305 | 1,905 | 2.440 / 2.846 / 3.118 | - | 0.678 |
| cache | 2.595 | 974 | 2.453 / 2.788 / 3.039 | 2.593 / 2.915 | 0.587 |
| out | 2.267 | 1,399 | 2.554 / 2.816 / 3.097 | - | 0.542 |
| ungated | - | 154 | 2.442 / 2.613 / 2.777 | - | 0.335 |
| all | - | 5,289 | 2.440 / 2.802 / 3.118 | 2.576 / 2.915 | 0.678 |

clk_vid reaches its 695 registers at 1.506 to 1.814 ns (west 0.167 ns of skew, east 0.308 ns) and clk_cfg its 236 at 2.792 to 2.984 ns. The frame-memory port registers lie 0.346 ns before to 0.237 ns after the mean clk_core arrival of 2.802 ns. At the tree stage the same script on placement estimates gave clk_core 2.571 to 2.880 ns (skew 0.309 ns); routing spread the branches to 0.709 ns before the repair stage (runs/back_13.rst).

Three trees missed the clk_core insertion limit on the previous floorplan, each recorded with its figure: the tree builder's regional trees of the first pass (5.06 ns, runs/clock_1.rst), the tree builder with gate copies and a root buffer under the pin (5.6 to 6.6 ns on placement, runs/clock_2.rst), and the scripted trunk with gate copies and leaf balancing of route 2 (4.00 ns extracted). There the far registers lay 2.3 to 2.8 mm from the clk_core pin behind the macro band. The fourth attempt changed the floorplan instead of the tree: with every clk_core register within 1.45 mm of the pin, the same scripted tree reaches its latest sink at 3.118 ns extracted on route 10 (route 8: 3.247 ns).

## What is closed and what is open

Closed, on route 10's final database: setup and hold in both modes at every corner, including the scan-input path that route 8 missed (the functional constraints now take the scan inputs as false for setup, backed by the scan check, which fails on a scan input that reaches anything but scan-data pins); capacitance and port buffers; clk_core insertion (3.118 ns against 3.5 ns) and clk_vid insertion and skew; sign-off's clocks check; IR drop, DRC, LVS, antennas, equivalence, crossings, structure, bench, coverage and mutants; and the own checks but two: scan shift through every chain, four-state reset, the floorplan and outline (its walk through the built tree ran in a whole `make signoff` for the first time), the supply feed points and the hand-off views. The views no longer differ on the clk_cfg ports: the buffer at the clk_cfg pin leaves the pin's net short, and the check's figures are endpoint slacks (commit 6d57a43). The floorplan check holds the macro sides, clock pin budgets, register reach and the 1.400:1 outline in CI. Global routing of route 10 needed 16 to 18 extra iterations (route 8: 31 and 33), and its congestion picture (doc/figures/congestion.png) shows no hot spot at the cache group's channels.

Open:
- Slew at ss_100C_1v60, one clock pin (`signoff/pending`, both modes): `clk_cfg_trunk_0_r1/A` at 0.7635 ns against 0.75 ns. The clk_cfg tree now starts with a buffer at its pin (for the view check), and the trunk gives a wire a repeater every 1,500 um, so the first wire runs 1.1 mm to one repeater; the router laid it on met1 and met2 (0.251 pF), though global routing keeps clock nets on met3 and met4. The repair stage's clock step split the net but moved only its antenna diode. Next: no diode counts as a load in that step, a clock net with one load gets a repeater at its midpoint, and clk_cfg's trunk gets a shorter repeat length.
- clk_core skew 0.678 ns against 0.6 ns on the extracted final database (`clock-report` in `signoff/pending`): the trunk's balancing placed delay cells on placement estimates, and routing moved the branches apart by 0.4 ns more than the estimate (route 8: 0.1 ns). Next: find which trunk wires left the clock layers, and balance the trunk again on the extracted routed database in the repair stage.
- The repair stage's check fails on the slew pin (`eco-check` in `signoff/pending`).
- The repair stage's clock step (route 12) left five of the nets it made, each inside one gcell, without a route guide, so they were not routed and the stage's check stopped on them without a verdict. The stage now gives such nets guides before each detailed route (commit 27020af); on OpenROAD's small example design, new nets stripped of their guides were left open by the router without it and routed with no violation with it (runs/back_15.rst). Route 12's databases were lost with its machine, so the change was not tried on them; route 13 is its first run in the design.
- Margins are thin: +0.097 ns on the lookup's compare at ss_100C_1v60 and +0.046 ns of hold at ff_n40C_1v95 on a frame-memory input, below the repair stage's 0.06 ns hold margin on its estimates.
- The repair stage's detailed router stopped once on a pin without an access point (`DRT-1231`); the stage now removes the wires of the nets at and beside that pin and routes again, which cleared it on the second attempt.
- Route 10 is not a release: its hand-off views pass the view check, but the block is not signed off. Release 1.0 below is route 8's.

## Release 1.0

Release 1.0 is route 8's hand-off: the views of `6_final.odb` (SHA-1 5d6b22a4) made by `make handoff` at commit eb1fc9b and checked by `make check-views VIEWS_RUN=...` at the same commit, with `signoff run --release` and the own checks on the same database (runs/release_1_0.rst, which lists each view's checksum). It is not signed off: the release run ends in SIGNOFF FAIL on the setup endpoint and the stale pending rows and record described above, and the view check fails on the clk_cfg ports. `git checkout eb1fc9b && make signoff` rebuilds it from a clean checkout; route 8 ran for about 7 hours 10 minutes at the flow's pinned thread counts, of which about 2 hours went to stage attempts that stopped and were repeated, so a run without a stop takes about 5 hours 10 minutes (runs/release_1_0.rst).

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail, and the repair-stage check's verdict rule on a stand-in (`make eco-check-verdict-case`). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make signoff` | the layout to GDS, `signoff run` in both modes at every corner, and the project's own checks on the final database, each beside its bad case (scan shift, scan inputs reaching scan-data pins only, four-state reset simulation, clock report, floorplan and outline, supply feed points, hand-off views, the repair stage's check); a miss of an own check is open only when `signoff/pending` lists it; the own checks (`make own-checks`) never build, and fail when the database's recorded stage inputs differ from the checkout (`make own-checks-case` shows it) |
| `make eco`, `make eco-check`, `make eco-check-case` | the post-route repair on extracted parasitics (sign-off's extraction of `5_route.odb`), with the wires of changed cells and their neighbours rerouted, as `5_4_eco.odb`; its check extracts the result again and fails on any setup, hold, slew or capacitance violation; fill and final wait for its verdict, pass or fail, so that a repair that leaves violations is still finished and signed, and `make eco-check`, one of the own checks of `make signoff`, then fails; a check that ends without a verdict stops the flow; `make eco-check-case` shows the check fail, and `make eco-check-verdict-case` (in CI) shows the verdict rule on a stand-in check |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, Liberty for each mode at each corner, SDC for both modes, the clock report, and `PROVENANCE` with each view's commit, database and checksum; with `VIEWS_RUN=DIR`, from the final database, SRAM views and stamps of a finished run's build folder, which is never remade, after its record of stage inputs is compared with the checkout |
| `make check-views`, `make check-views-case` | the view check: a small parent (`tests/views_top.v`) timed in both modes at every corner once flat, with the block's netlist and SPEF, and once with the LEF and Liberty, each corner in a session of its own, compared within 20 ps, and the LEF against the GDS; the case target shows it fail on a moved pin, a wrong clock period and a slowed output arc; with `VIEWS_RUN=DIR`, the run's own views in `DIR/handoff`, after the same comparison |
| `make views-run-case VIEWS_RUN=DIR` | shows `make handoff` and `make check-views` stop on the run's record with one stage input's checksum altered, before either makes or checks anything |
| `make release-text RELEASE_RUN=NAME` | the release text of a hand-off and its view check (`scripts/release_text.py`): commit, database, each view with its checksum, the clock report by region and the view check's verdict, in Markdown or, with `RELEASE_FORMAT=rst`, for the integration notes |
| `make worst-paths` | the ten worst setup and hold paths of the repaired database (`WORST_STEM`, by default `5_4_eco`) by class (SRAM read data, fill bus, frame-memory port, gate enable, scan, logic), in both modes at ss_100C_1v60 and ff_n40C_1v95, one corner a session, and each scan input's hold slack (`scripts/worst_paths.tcl`) |
| `make clock-report` | insertion delay and skew by region, the frame-memory port registers against the mean, clk_vid by side and the gated-flop share (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of a netlist through every chain (`SCAN_SOURCE`, by default the placed one), after a check that each scan input reaches scan-data pins only, and four-state reset simulation of the RTL; the `-case` targets and `make scan-input-case` show each fail on its bad input |
| `make power-sources` | the drop analysis' feed points at the west and east supply pins (`signoff/cobarin_wrp.sources.toml`, generated) |
| `make doc/figures/placed.png`, `make doc/figures/routed.png`, `make doc/figures/congestion.png` | the layout pictures, and the routing demand over capacity of each gcell of the global-routed database (`flow/congestion.tcl`, `flow/congestion.py`); `make congestion-case` shows the picture step fail without guides |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Icarus Verilog, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
