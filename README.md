# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Routed layout of route 8](doc/figures/routed.png)

The picture is the final database of route 8 (`6_final.odb`), the decisive `make signoff` run of commit eb1fc9b (runs/back_12.rst), drawn by `flow/picture.tcl` and `flow/picture.py`: the standard cells (blue) in one block under the north edge around the clk_core, clk_vid and frame-memory pins, with the clock tree's buffers and gates (orange) among them and along the macros' clock pins; the cache banks as a 2x2 group south of it with a 200 um middle channel and a 100 um row channel (shaded, where placement is held to 40% density); the pixel FIFO macros under the cache banks and the line buffers in columns at the west and east edges. Macro pins are red, signal pins green, and the supply pins (purple) line the west and east edges.

**Status: not signed off.** Release 1.0 is route 8's hand-off, with one setup endpoint and the view check open. Route 8 ran `make signoff` from an empty build folder in a fresh clone, to GDS, hand-off views, `signoff run` in both modes at every corner and the own checks (runs/back_12.rst, runs/release_1_0.rst). Sign-off fails on one design item: setup in `func` at ss_100C_1v60 misses by 0.113 ns on one of 15,797 endpoints, from `scan_in[4]` to the first scan-data pin of chain 4, 2 mm from the scan pins on the south edge; every other path has +0.038 ns or more. Its other failures were bookkeeping that the new floorplan left stale: pending rows for slew, capacitance and port buffers, which now pass and are removed, and the record of route 2's figures, renewed from route 8 in `runs/signoff.csv`. Hold, slew, capacitance, port buffers, clock insertion and skew, port skew, IR drop, DRC, LVS, antennas and the logic checks pass. Of the own checks, the view check fails on the clk_cfg ports, whose pin net the models lump at the pin, and the floorplan check failed for want of a walk through the built tree (fixed since). Route 10 (commit 5c97eb0), `make signoff` from an empty build folder in its own clone, carries the fixes: the interface budgets no scan port in `func`, so the functional constraints take the scan inputs as false for setup, which the scan check backs by failing on a scan input that reaches anything but scan-data pins; the repair stage times ports from the routed tree's mean clock arrival, as its check does; and the clk_cfg tree starts with a buffer at its pin. Route 9, started with the first two, was stopped in detailed routing for it.

The RTL was frozen at commit 74114d6 and changed twice since, each for a reason from a report or a review: the lookup's stall is registered behind a one-entry skid register (signoff 2's worst setup path), and the map reader realigns map lines on `map_line_start` (review of the first routed pass). Both are recorded in `runs/freeze.rst`. The outline goal in the limits is a die area of at most 7,690,000 um2, derived in the specification (Floorplan); the die is 3,274.74 x 2,339.2 um (1.400:1, 7,660,272 um2).

## Targets and results

Figures come from route 8's sign-off (`signoff run -j 8` of `make signoff` at commit eb1fc9b, and `signoff run --release` on the same database; runs/back_12.rst) and from its own checks on the final database, unless a row names another run. Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC, tt_025C_1v80 and ff_n40C_1v95 with minimum RC. SRAM timing and power rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | -0.113 ns in func at ss_100C_1v60 on 1 of 15,797 endpoints (`scan_in[4]` to its chain's first scan-data pin); +0.038 ns on every other path (the lookup's allocation); shift +18.39 ns | route 8 | missed |
| Hold, both modes, fast corner | positive | +0.094 ns at ff_n40C_1v95 in both modes (scan stitches in the fill unit); every scan input +0.298 ns or more | route 8 | met |
| Slew and capacitance | SDC and Liberty limits | no pin over either limit at any corner; worst slew 0.745 ns against 0.75 ns (a clk_vid trunk buffer) | route 8 | met |
| Port buffers | every port through a buffer | every port | route 8 | met |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 119 ps | route 8 | met |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | route 8 | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | clk_core 2.838 to 3.247 ns, clk_vid 1.505 to 1.822 ns (extracted, maximum RC, late derate) | clock report, route 8 | met |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | clk_core 0.409 ns over flops, SRAM clock pins and port registers; clk_vid 0.317 ns | clock report, route 8 | met |
| Port registers against the mean | within the sign-off limit | frame-memory port registers 0.212 ns before to 0.167 ns after the mean of 3.073 ns; sign-off's port skew 0.202 ns; clocks check passes | route 8 | met |
| Gated clk_core flops | at least 85% | 97.1% (5,135 of 5,289) | clock report, route 8 | met |
| Gate enable setup and hold | met at every gate | included in setup and hold; no gate enable path misses | route 8 | met |
| Static IR drop | at most 3% per rail | 0.55% (9.91 mV), fed at the west and east supply pins | route 8 | met |
| Power | figure | 164.6 mW at tt_025C_1v80 on the bench workload, of which 98.6 mW in the SRAM macros (estimate) | route 8 | recorded |
| Utilization (cells, taps and macros over the core) | 45% | 45.7% on the final database, with the repair buffers and the clock tree; the outline is sized at 45% | route 8 | met at the outline |
| Outline | 1.4:1, die area at most 7,690,000 um2 | core 3,183.66 x 2,273.92 um; die 3,274.74 x 2,339.2 um, 1.39994:1, 7,660,272 um2 | route 8, floorplan check | met |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes; 3,309 mm of signal wire, none on met5 | route 8 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker (SRAMs as the kit's black boxes, density not checked); Magic and Netgen: no mismatch; 0 router violations | route 8 | met |
| Antennas | no violation | antenna check passes; the repair stage added 7 diodes to the routed database's 650 diodes and 191 jumpers from global routing and 79 from detailed routing | route 8 | met |
| Equivalence, crossings, structure, RTL | pass | pass | route 8 | met |
| Cell count | about 44,000 synthesized and 49,000 placed (corrected from trial synthesis, runs/place_3.rst); at most 72,000 synthesized | 45,133 synthesized (sign-off count); 58,325 placed cells in the final database | route 8 | synthesized count within 3% of the corrected size |
| Bench on RTL and netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | route 8 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 86.7% and 90.0% | route 8 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | route 8, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 6,220 flops through the final netlist, pass; fails on a broken chain, and on a scan input that reaches a functional pin | own checks, route 8 | met |
| No control output unknown after reset | four-state simulation | no X or Z; fails on a flop without reset | own checks, route 8 | met |
| Floorplan and outline | the floorplan targets | the own check at 7d9d0ad failed on the final database: it found no clk_core register, reading only the pin's net and the gates' outputs; with the walk through the tree (f7cf518), run directly on that database: pass, 5,289 registers, the furthest 1,415 um from the pin | own checks, route 8 | met; the own check's miss recorded |
| Hand-off views | views agree with flat timing of a parent within 20 ps, LEF with GDS | route 8: 324 of 1,216 slacks at ss_100C_1v60 and 204 at tt_025C_1v80 over 20 ps, all on the clk_cfg ports (0.020 to 0.038 ns each, in the sign of a later clk_cfg arrival in the models, while the check's insertion figures agree within 0.003 ns); ff_n40C_1v95 within 10 ps; LEF pins and outline as in the GDS; the check fails on a moved pin, a wrong clock period and a slowed output arc | `make check-views` of 6d57a43 on route 8's views | missed |
| Repair-stage check | no setup, hold, slew or capacitance violation on a fresh extraction | func setup -0.113 ns on the scan input of chain 4; flow and shift pass | own checks, route 8 | missed |

### Clock report by region

From the hand-off's clock report of route 8's final database (`build/handoff/clock_report.txt`, `scripts/clock_report.tcl` with the slow-corner SPEF, ss_100C_1v60, maximum RC, late derate); `make clock-report` in the own checks passes on the same database.

| clk_core region | Latest gate copy (ns) | Flops | Flops min / mean / max (ns) | SRAM clock pins min / max (ns) | Skew (ns) |
|---|---|---|---|---|---|
| map | 2.847 | 857 | 2.861 / 2.999 / 3.240 | 2.865 / 3.166 | 0.379 |
| lookup | 2.556 | 1,905 | 2.838 / 3.069 / 3.241 | - | 0.403 |
| cache | 2.854 | 974 | 2.862 / 3.088 / 3.247 | 2.975 / 3.182 | 0.385 |
| out | 2.542 | 1,399 | 2.986 / 3.116 / 3.235 | - | 0.248 |
| ungated | - | 154 | 2.975 / 3.054 / 3.106 | - | 0.131 |
| all | - | 5,289 | 2.838 / 3.073 / 3.247 | 2.865 / 3.182 | 0.409 |

clk_vid reaches its 695 registers at 1.505 to 1.822 ns (west 0.317 ns of skew, east 0.089 ns) and clk_cfg its 236 at 2.842 to 3.038 ns. The frame-memory port registers lie 0.212 ns before to 0.167 ns after the mean clk_core arrival of 3.073 ns.

Three trees missed the clk_core insertion limit on the previous floorplan, each recorded with its figure: the tree builder's regional trees of the first pass (5.06 ns, runs/clock_1.rst), the tree builder with gate copies and a root buffer under the pin (5.6 to 6.6 ns on placement, runs/clock_2.rst), and the scripted trunk with gate copies and leaf balancing of route 2 (4.00 ns extracted). There the far registers lay 2.3 to 2.8 mm from the clk_core pin behind the macro band. The fourth attempt changed the floorplan instead of the tree: with every clk_core register within 1.45 mm of the pin, the same scripted tree reaches its latest sink at 3.247 ns extracted on route 8.

## What is closed and what is open

Closed, on route 8's final database: hold in both modes at every corner; slew, capacitance and port buffers, which route 2 missed (its 650 slew pins came from diodes added after the slew repair and from input nets far from their buffers; the repair stage now repairs slew again on its own extraction after its antenna rounds, and every input has a buffer at its pin); clk_core insertion (3.247 ns against 3.5 ns), which three trees missed on the previous floorplan before the floorplan was redesigned around the clk_core pin (runs/floorplan_1.rst); clk_vid insertion (1.822 ns against 3.0 ns) with its pin on the north edge; both skews; the port registers against the mean; IR drop, DRC, LVS, antennas, equivalence, crossings, structure, bench, coverage and mutants. The floorplan check holds the macro sides, clock pin budgets, register reach and the 1.400:1 outline in CI. The half-cycle SRAM read paths, which missed by up to 1.465 ns on route 6, have +0.057 ns: the repair after placement had buffered each read net at the SRAM output's limit over its whole length, and a buffer beside each SRAM pin now comes first (runs/back_12.rst).

Open:
- Setup in `func` at ss_100C_1v60: -0.113 ns from `scan_in[4]` to the first scan-data pin of chain 4 (`signoff/pending`). The functional constraints timed the scan inputs at the core period with a 10 ns input delay, which leaves 3.3 ns for 2 mm from the south edge; the interface gives the scan ports no functional budget. The repair stage did not see the path, because it timed ports from reference pins written before routing, 0.133 ns off the routed tree's mean on this path. Both are changed for route 10 (commit 5c97eb0): the scan inputs are false for setup in `func` (hold stays checked, and the scan check fails if a scan input reaches anything but scan-data pins), and the repair stage times ports again from the routed tree. Route 10 started from an empty build folder and continues in its own clone.
- The repair stage's check fails on the same path (`eco-check` in `signoff/pending`).
- The sign-off run's record check fails against route 2's figures, which the new floorplan moved (cell area +11%, wire length +29%, power +8%, setup slack); `runs/signoff.csv` now holds route 8's figures, renewed with `signoff run --record` on its database.
- Routing in the logic block: global routing needs 31 to 37 extra iterations to remove overflow there (route 8: 31 and 33), while the cache group's channels read 0.5 to 0.8 of their capacity (doc/figures/congestion.png).
- Margins are thin: +0.038 ns on the lookup's allocation paths and +0.057 ns on the SRAM read data at ss_100C_1v60, +0.094 ns of hold at ff_n40C_1v95.
- The global router writes a congestion report under a freed file name when a route names none; the antenna step's fallback route names its report from commit 07a41ec on.
- The hand-off views fail the view check on the clk_cfg ports (above; `signoff/pending`). The clk_cfg pin's net carries 0.250 pF before the first cell of its tree (clk_core's 0.028 pF), which the models lump at the pin, so the parent's clock driver is slower with the models than in flat timing; route 10's clk_cfg tree starts with a buffer at the pin, which at the tree stage of route 9's placed database cut the pin's net to 0.016 pF. The larger differences that release 1.0's check reported on `cfg_addr[11]` (0.341 ns) and `fm_req_ready` (0.119 ns) came from the check's flat figures, which read the timer's required times at the parent's pins; the check now reads endpoint slacks (commit 6d57a43; integration notes, View check).
- The own floorplan check failed on the final database for want of a walk through the tree; fixed, and passing when run directly, but not yet in a whole `make signoff`.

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
