# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Routed layout of route 14, release 1.0](doc/figures/routed.png)

The picture is the final database of route 14 (`6_final.odb`), the release run (runs/release_1_0.rst), drawn by `flow/picture.tcl` and `flow/picture.py` run directly on it: the standard cells (blue) in one block under the north edge around the clk_core, clk_vid and frame-memory pins, with the clock tree's buffers and gates (orange) among them and along the macros' clock pins; the cache banks as a 2x2 group south of it with a 200 um middle channel and a 100 um row channel (shaded, where placement is held to 40% density); the pixel FIFO macros under the cache banks and the line buffers in columns at the west and east edges. Macro pins are red, signal pins green, and the supply pins (purple) line the west and east edges.

**Status: release 1.1, signed off (SIGNOFF PASS), at commit 50c022a.** Release 1.1 is the MAP_PEAK change, an ECO on release 1.0's database (section Release 1.1 below, runs/release_1_1.rst). Its release run is one whole `make signoff` in a fresh clone of commit 50c022a, with a copy of the locked limits beside the clone and no move of the clone, from 07:01 to 09:13 UTC on 2026-12-24 (2 hours 12 minutes), which ended with status 0. Its build folder started with a copy of the base's results up to the repaired routed database, made the same day with equal stage inputs; everything after that ran inside the run. The ECO's `signoff run -j 8` and `signoff run --release` both end in `SIGNOFF PASS cobarin_wrp_map_peak: 32 passed; not applicable: rebuilt, levels`, the base's `signoff run` in the same run in `SIGNOFF PASS cobarin_wrp: 30 passed`, `signoff/pending` is empty, and every own check of both passes inside the run. The table of targets below gives release 1.0's figures; Release 1.1 gives the change's.

**Release 1.0, signed off (SIGNOFF PASS), from route 14 at commit 6ecc2a7.** Route 14 is one whole `make signoff` in a fresh clone of commit 6ecc2a7, from an empty build folder, with a copy of the locked limits beside the clone and no move of the clone, at the flow's pinned thread counts, from 04:22 to 09:34 UTC on 2026-12-23 (5 hours 12 minutes). It ended with status 0. Its `signoff run -j 8` ends in `SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with `signoff/pending` empty, and every own check and every bad case passes inside it. `signoff run --release` on its final database ends in `SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Setup passes in both modes at every corner (+0.033 ns in `func` at ss_100C_1v60, in the lookup's slot allocation; +19.4 ns in `shift`), hold too (+0.054 ns at ff_n40C_1v95), with no slew or capacitance pin at any corner. Release 1.0's views are route 14's hand-off, checked by the view check inside the same run, with their checksums in runs/release_1_0.rst. Every figure of the run, up to the routed database, through the repair stage and at sign-off, equals route 13's, apart from run times.

Route 13 (runs/back_15.rst) was the first run to sign the block off. It ran `make signoff` in a fresh clone of 5c68385; its clone moved to 27020af before the repair stage ran, which gives route guides to every net that has two pins or more and neither wire nor guide before each of the stage's detailed routes, and later to three commits of documents, the pending list and the record. Its `signoff run` ended in SIGNOFF PASS, but `make signoff` ended with status 2 on the repair stage check's bad case, which commit efa2b7d mended; its own checks passed in full only when run again on the same database. The earlier hand-off recorded as release 1.0, route 8's, failed sign-off and is withdrawn (runs/prerelease_route8.rst). Routes 11 and 12 (runs/back_14.rst) did not finish, and route 10 (runs/back_13.rst) ended in SIGNOFF OPEN on one slew pin, with clk_core's skew over its limit.

The RTL was frozen at commit 74114d6 and changed twice since, each for a reason from a report or a review: the lookup's stall is registered behind a one-entry skid register (signoff 2's worst setup path), and the map reader realigns map lines on `map_line_start` (review of the first routed pass). Both are recorded in `runs/freeze.rst`. The outline goal in the limits is a die area of at most 7,690,000 um2, derived in the specification (Floorplan); the die is 3,274.74 x 2,339.2 um (1.400:1, 7,660,272 um2).

## Targets and results

Figures come from route 14's sign-off (`signoff run -j 8` of `make signoff` and `signoff run --release` on the same database, whose figures are equal, with `signoff/pending` empty; runs/release_1_0.rst) and from the own checks of the same `make signoff`, unless a row names another run. Every figure below is also route 13's (runs/back_15.rst). Timing is on extracted parasitics with 5% derates, both modes, at ss_100C_1v60 with maximum RC, tt_025C_1v80 and ff_n40C_1v95 with minimum RC. SRAM timing and power rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner | positive | +0.033 ns in func at ss_100C_1v60 (the lookup's `allocate_slots`); +2.820 ns at tt, +3.326 ns at ff; shift +19.379 ns (SRAM read data) | route 14 | met |
| Hold, both modes, fast corner | positive | +0.054 ns at ff_n40C_1v95 in both modes (`fm_rsp_data` into the fill unit); +0.108 ns at tt, +0.240 ns at ss; every scan input +0.271 ns or more at ff | route 14 | met |
| Slew and capacitance | SDC and Liberty limits | no pin over either limit at any corner (electrical check, 19 of 19 items); worst clock pin 0.674 ns against 0.75 ns at ss_100C_1v60 (the repair stage's check) | route 14 | met |
| Port buffers | every port through a buffer | every port | route 14 | met |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 121 ps | route 14 | met |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | route 14 | met |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | clk_core 2.707 to 3.138 ns, clk_vid 1.507 to 1.800 ns (extracted, maximum RC, late derate) | clock report, route 14 | met |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | clk_core 0.432 ns over flops, SRAM clock pins and port registers; clk_vid 0.293 ns | clock report, route 14 | met |
| Port registers against the mean | within the sign-off limit | frame-memory port registers 0.219 ns before to 0.112 ns after the mean of 2.926 ns; sign-off's port skew 0.209 ns and clock skew 0.411 ns (clocks check passes) | route 14 | met |
| Gated clk_core flops | at least 85% | 97.1% (5,135 of 5,289) | clock report, route 14 | met |
| Gate enable setup and hold | met at every gate | included in setup and hold; no gate enable path among the worst | route 14 | met |
| Static IR drop | at most 3% per rail | 0.56% (10.0 mV), fed at the west and east supply pins | route 14 | met |
| Power | figure | 163.8 mW at tt_025C_1v80 on the bench workload, 98.6 mW of it in the SRAM macros (estimate: the macros' power is what their views state) | route 14 | recorded |
| Utilization (cells, taps and macros over the core) | 45% | 45.8% on the final database, with the repair buffers and the clock tree; the outline is sized at 45% | route 14 | met at the outline |
| Outline | 1.4:1, die area at most 7,690,000 um2 | core 3,183.66 x 2,273.92 um; die 3,274.74 x 2,339.2 um, 1.39994:1, 7,660,272 um2 | route 14, floorplan check | met |
| Signal and power layers | signals met1 to met4, power met4 and met5 | routing check passes; 3,336 mm of signal wire, none on met5 | route 14 | met |
| DRC and LVS | no marker, no mismatch | KLayout deck: no marker (SRAMs as the kit's black boxes, density not checked); Magic and Netgen: no mismatch; 0 router violations | route 14 | met |
| Antennas | no violation | antenna check passes | route 14 | met |
| Equivalence, crossings, structure, RTL | pass | pass | route 14 | met |
| Cell count | about 44,000 synthesized and 49,000 placed (corrected from trial synthesis, runs/place_3.rst); at most 72,000 synthesized | 45,133 synthesized (sign-off count); 59,340 placed cells in the final database (sign-off count) | route 14 | synthesized count within 3% of the corrected size |
| Bench on RTL and netlists | every run passes | 17 of 17 bench items, 24 of 24 gate-level items | route 14 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 86.7% and 90.0% | route 14 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | route 14, and in CI | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 6,220 flops through the final netlist, pass (1,138 cycles, 2,884 bits checked); fails on a broken chain, and on a scan input that reaches a functional pin | own checks, route 14 | met |
| No control output unknown after reset | four-state simulation | no X or Z (9,159 output checks); fails on a flop without reset | own checks, route 14 | met |
| Floorplan and outline | the floorplan targets | pass: core 1.400:1, die 1.3999:1, macro sides and grid, 5,289 clk_core registers with the furthest 1,395 um from the pin | own checks, route 14 | met |
| Hand-off views | views agree with flat timing of a parent within 20 ps, LEF with GDS | route 14's views agree with flat timing within 18 ps at ss_100C_1v60, 14 ps at tt_025C_1v80 and 9 ps at ff_n40C_1v95, in both modes (1,200 figures in func, 1,216 in shift); LEF pins and outline as in the GDS; the check fails on a moved pin, a wrong clock period and a slowed output arc | own checks, route 14 | met |
| Repair-stage check | no setup, hold, slew or capacitance violation on a fresh extraction | setup +0.033 ns and hold +0.040 ns in the flow's constraints (+0.054 ns in func and shift); no slew or capacitance pin in any mode; no net without a wire | own checks, route 14 | met |

### Clock report by region

From the hand-off's clock report of route 14's final database (`build/handoff/clock_report.txt`, `scripts/clock_report.tcl` with the slow-corner SPEF, ss_100C_1v60, maximum RC, late derate).

| clk_core region | Latest gate copy (ns) | Flops | Flops min / mean / max (ns) | SRAM clock pins min / max (ns) | Skew (ns) |
|---|---|---|---|---|---|
| map | 2.719 | 857 | 2.771 / 2.887 / 3.042 | 2.769 / 3.039 | 0.273 |
| lookup | 2.346 | 1,905 | 2.718 / 2.934 / 3.080 | - | 0.363 |
| cache | 2.737 | 974 | 2.707 / 2.935 / 3.042 | 2.783 / 3.055 | 0.349 |
| out | 2.268 | 1,399 | 2.750 / 2.927 / 3.113 | - | 0.363 |
| ungated | - | 154 | 2.804 / 2.981 / 3.138 | - | 0.335 |
| all | - | 5,289 | 2.707 / 2.926 / 3.138 | 2.769 / 3.055 | 0.432 |

clk_vid reaches its 695 registers at 1.507 to 1.800 ns (west 0.165 ns of skew, east 0.293 ns) and clk_cfg its 236 at 2.722 to 2.915 ns. The frame-memory port registers lie 0.219 ns before to 0.112 ns after the mean clk_core arrival of 2.926 ns. At the tree stage the same script on placement estimates gives clk_core 2.571 to 2.880 ns (skew 0.309 ns); routing spread the branches to 0.709 ns, and the repair stage's clock step brought them back to 0.439 ns on its estimate and 0.432 ns on the final extraction (runs/back_15.rst, runs/release_1_0.rst).

Three trees missed the clk_core insertion limit on the previous floorplan, each recorded with its figure: the tree builder's regional trees of the first pass (5.06 ns, runs/clock_1.rst), the tree builder with gate copies and a root buffer under the pin (5.6 to 6.6 ns on placement, runs/clock_2.rst), and the scripted trunk with gate copies and leaf balancing of route 2 (4.00 ns extracted). There the far registers lay 2.3 to 2.8 mm from the clk_core pin behind the macro band. The fourth attempt changed the floorplan instead of the tree: with every clk_core register within 1.45 mm of the pin, the same scripted tree reaches its latest sink at 3.138 ns extracted on routes 13 and 14.

## What is closed and what is open

Closed, on release 1.1's final database: the ECO's `signoff run` and `signoff run --release` end in SIGNOFF PASS (32 check groups pass, the lock, frozen, goals, faults and record included), and its own checks pass with their bad cases, all inside the release run at 50c022a (runs/release_1_1.rst).

Closed, on route 14's final database (release 1.0): `signoff run` in both modes at every corner ends in SIGNOFF PASS, and so does `signoff run --release` (30 check groups pass, the lock included; frozen, rebuilt, levels and faults are not applicable, since the configuration lists no frozen file, rebuilt view, hardened block or fault). Within it: the lock, setup and hold in both modes at every corner, slew and capacitance at every corner, port buffers, clocks, IR drop, DRC, LVS, antennas, equivalence, crossings, structure, bench, coverage, mutants and the record of figures. Of the own checks, inside the same `make signoff`: scan shift through every chain, scan inputs, four-state reset, the clock report (clk_core insertion and skew, clk_vid insertion and skew, gated share), the floorplan and outline, the supply feed points, the hand-off views and the repair stage's check, each beside its bad case. `signoff/pending` is empty.

Open:
- Release 1.1's margins are thinner still: +0.025 ns of setup on the same lookup path, +0.051 ns of hold on `fm_rsp_data[21]`, and 0.7446 ns of slew against 0.75 ns on an input of an added cell (the repair-stage check); its layout stage removes the wires around one named pin before its first route, a workaround whose cause is not known.
- Release 1.0's margins are thin: +0.033 ns of setup on the lookup's slot allocation at ss_100C_1v60 (route 10: +0.097 ns; the repair stage's clock step made the lookup's latest capture branch earlier) and +0.054 ns of hold at ff_n40C_1v95 on a frame-memory input, below the repair stage's 0.06 ns hold margin on its estimates.
- The repair stage needed all three of its extract-repair-reroute rounds (-0.223, then -0.009, then +0.033 ns of setup on its own extractions), so it has no round in hand; and its detailed router still stops once on a pin without an access point (`DRT-1231`), which the stage clears by removing the wires there and routing again.
- Why the incremental global route gives five of the clock step's new nets no guide is not traced; the stage gives such nets guides of its own (tried on OpenROAD's small example design, and on routes 13 and 14, where it found exactly those five nets).
- SRAM timing and power rest on the macros' typical-only views and are estimates.
- A whole `make signoff` takes 5 hours 12 minutes on this machine (route 14, with the release run beside its hand-off and sign-off from 07:59 to 08:56 UTC), of which the repair stage took 109 minutes and detailed routing 57.

## Release 1.0

Release 1.0 is route 14's database and hand-off, at commit 6ecc2a7 (runs/release_1_0.rst, with each view's checksum). It rebuilds from a clean checkout with

    git checkout 6ecc2a7 && make signoff
    signoff run signoff/cobarin_wrp.toml --release -j 6 --out build/signoff/release

at the flow's pinned thread counts. The lock check applies where the locked limits stand beside the checkout, as they did for route 14, and is not applicable elsewhere. On this machine (15 cores) `make signoff` took 5 hours 12 minutes and the release run 57 minutes, started beside the hand-off. The hand-off once recorded as release 1.0, route 8's, failed sign-off and is withdrawn (runs/prerelease_route8.rst).

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Release 1.1, the MAP_PEAK ECO

Release 1.1 is an ECO on release 1.0's repaired routed database (`5_4_eco.odb`), with its placement kept. It makes two changes:
- It adds ``MAP_PEAK`` at 0x088, the highest map FIFO level since the clk_core reset or the last read, and revision 0x02 in ``ID``.
- It mends release 1.0's status handshake, whose data was cleared by its own domain's reset while the other side could still sample it (review row J10). ``stat_data`` and ``stat_clear`` now have no reset.

The frozen RTL, bench and flow scripts are unchanged, so `make` still rebuilds release 1.0. The change consists of:
- `eco/map_peak.patch`, which make applies to a copy (`build/eco/map_peak/src`);
- `eco/map_peak/delta.v`, the next-state logic over the base's nets, mapped to cells by `scripts/eco_netlist.py`;
- the layout stage `flow/eco_map_peak.tcl`;
- its own sign-off configuration, `signoff/cobarin_wrp_map_peak.toml`: the same locked limits, a `[frozen]` table, goals on the frozen figures, and nine planted faults.

`make signoff` signs off the base, and then builds and signs off the ECO (`make map-peak-signoff`).

![MAP_PEAK ECO cells among the base's](doc/figures/eco_map_peak.png)

The picture is the ECO's final database, drawn by `flow/eco_picture.tcl` and `flow/eco_picture.py` (`make doc/figures/eco_map_peak.png`). It covers the window x 850 to 1,450 um, y 1,900 um to the core's top edge, around the status registers:
- base cells in light blue;
- the ECO's new cells in red: the patch logic, gathered in the free window under the north edge, and the input buffers and repair buffers;
- the 13 new registers in orange;
- the 16 tie cells in green, which hold the reset pins of the base's status handshake registers high.

Release 1.1 is the ECO's final database at commit 50c022a (runs/release_1_1.rst, with each view's checksum, the cells by kind, the worst paths through the new cells and the timing models against release 1.0's). It rebuilds from a clean checkout with

    git checkout 50c022a && make signoff
    signoff run signoff/cobarin_wrp_map_peak.toml --release -j 6 --out build/signoff/map_peak_release

The picture was drawn from trial 11's database in the working build folder (runs/eco_map_peak_2.rst); the release run's final DEF is equal to that one's.

| Figure | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 groups | SIGNOFF PASS, 32 groups (`--release` too) | release run, 50c022a |
| Setup, func, ss_100C_1v60 | +0.033 ns | +0.025 ns (the same lookup path) | sign-off |
| Hold, ff_n40C_1v95 | +0.054 ns | +0.051 ns (`fm_rsp_data[21]`) | sign-off |
| Slew and capacitance | no pin over | no pin over; worst slew 0.7446 ns against 0.75 ns on an added cell | sign-off, repair-stage check |
| clk_core insertion, skew | 3.138 ns, 0.432 ns | 3.170 ns, 0.462 ns | clock report |
| Gated clk_core flops | 97.1% | 96.9% | clock report |
| Power, IR drop | 163.8 mW, 0.556% | 164.0 mW, 0.557% | sign-off |
| Cells | 59,340 placed | 300 added (292 in sign-off's count, without diodes), 0 moved, 0 resized, 0 removed; 636 nets rerouted | layout stage, sign-off goals |
| Signal wire | 3,336 mm | 3,389 mm | sign-off |
| Bench, mutants | 17 of 17, 63.5 Mpixel/s; 86.7%, 90.0% | 17 of 17, 63.5 Mpixel/s; 90.0%, 95.0% | sign-off |
| Planted faults | - | 9 of 9 fail the bench | sign-off |
| Scan chains | 881/882, 695, 236 | 883/884, 695, 237 | own checks |
| Views against flat timing | within 18 ps | within 18 ps; abstract equal to that of release 1.0's database rebuilt in the same run | own checks |
| Worst path through the added cells | - | setup +1.499 ns (`map_peak[3]`), hold +0.189 ns (a scan path) | `scripts/worst_paths.tcl` with `WORST_THROUGH` |

Open:
- Every route of the change on the repaired database stopped on a pin without an access point, `u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B`, and a retry in the same session left hundreds of violations. The stage removes the wires around that named pin before its first route. The cause is not known, and the workaround holds for this database only.
- The release run reused the base's results up to `5_4_eco.odb` from the working build folder, with equal stage inputs; a run from an empty folder would add about 3 hours.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail, the repair-stage check's verdict rule on a stand-in (`make eco-check-verdict-case`), the MAP_PEAK ECO's patched bench and coverage (`make map-peak-function`) and its netlist patch on a bad case (`make map-peak-netlist-case`). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make signoff` | the layout to GDS, `signoff run` in both modes at every corner, and the project's own checks on the final database, each beside its bad case (scan shift, scan inputs reaching scan-data pins only, four-state reset simulation, clock report, floorplan and outline, supply feed points, hand-off views, the repair stage's check); a miss of an own check is open only when `signoff/pending` lists it; the own checks (`make own-checks`) never build, and fail when the database's recorded stage inputs differ from the checkout (`make own-checks-case` shows it) |
| `make map-peak-source`, `make map-peak-synth`, `make map-peak-netlist`, `make map-peak-layout`, `make map-peak-final`, `make map-peak-handoff`, `make map-peak-signoff` | the MAP_PEAK ECO's patched copy, its synthesis for equivalence, its netlist patch, its layout on the base's `5_4_eco.odb` (`build/flow/results/sky130hd/cobarin_wrp/map_peak/5_5_eco.odb`), fill, final and GDS, its hand-off views in `build/eco/map_peak/handoff`, and its `signoff run` with its own checks (`make map-peak-own-checks`, with the four-state reset check of the patched RTL as `make map-peak-xcheck` and its bad case `make map-peak-xcheck-case`); `make doc/figures/eco_map_peak.png` draws the ECO's cells around the status registers; `make map-peak-function` (in CI) runs the patched bench, and `make map-peak-netlist-case` (in CI) shows the netlist patch fail on logic that maps to a constant |
| `make eco`, `make eco-check`, `make eco-check-case` | the post-route repair on extracted parasitics (sign-off's extraction of `5_route.odb`), with the wires of changed cells and their neighbours rerouted, as `5_4_eco.odb`; its check extracts the result again and fails on any setup, hold, slew or capacitance violation; fill and final wait for its verdict, pass or fail, so that a repair that leaves violations is still finished and signed, and `make eco-check`, one of the own checks of `make signoff`, then fails; a check that ends without a verdict stops the flow; `make eco-check-case` shows the check fail, and `make eco-check-verdict-case` (in CI) shows the verdict rule on a stand-in check |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlist, SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, Liberty for each mode at each corner, SDC for both modes, the clock report, and `PROVENANCE` with each view's commit, database and checksum; with `VIEWS_RUN=DIR`, from the final database, SRAM views and stamps of a finished run's build folder, which is never remade, after its record of stage inputs is compared with the checkout |
| `make check-views`, `make check-views-case` | the view check: a small parent (`tests/views_top.v`) timed in both modes at every corner once flat, with the block's netlist and SPEF, and once with the LEF and Liberty, each corner in a session of its own, compared within 20 ps, and the LEF against the GDS; the case target shows it fail on a moved pin, a wrong clock period and a slowed output arc; with `VIEWS_RUN=DIR`, the run's own views in `DIR/handoff`, after the same comparison |
| `make views-run-case VIEWS_RUN=DIR` | shows `make handoff` and `make check-views` stop on the run's record with one stage input's checksum altered, before either makes or checks anything |
| `make release-text RELEASE_RUN=NAME` | the release text of a hand-off and its view check (`scripts/release_text.py`): commit, database, each view with its checksum, the clock report by region and the view check's verdict, in Markdown or, with `RELEASE_FORMAT=rst`, for the integration notes |
| `make worst-paths` | the ten worst setup and hold paths of the repaired database (`WORST_STEM`, by default `5_4_eco`) by class (SRAM read data, fill bus, frame-memory port, gate enable, scan, logic), in both modes at ss_100C_1v60 and ff_n40C_1v95, one corner a session, and each scan input's hold slack (`scripts/worst_paths.tcl`); with `WORST_THROUGH`, a file of instance names, only the paths through those instances |
| `make map-peak-cells`, `make map-peak-worst-paths` | the cells that the MAP_PEAK ECO adds to its base, by master, and any base cell whose master or place changed (`scripts/eco_cells.tcl`); the worst paths through the added cells |
| `scripts/compare_liberty.py`, `scripts/model_figures.py` | read-outs of the hand-off timing models: the arcs that differ between two models, and the integration notes' model figures by pin group |
| `make clock-report` | insertion delay and skew by region, the frame-memory port registers against the mean, clk_vid by side and the gated-flop share (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of a netlist through every chain (`SCAN_SOURCE`, by default the placed one), after a check that each scan input reaches scan-data pins only, and four-state reset simulation of the RTL; the `-case` targets and `make scan-input-case` show each fail on its bad input |
| `make power-sources` | the drop analysis' feed points at the west and east supply pins (`signoff/cobarin_wrp.sources.toml`, generated) |
| `make doc/figures/placed.png`, `make doc/figures/routed.png`, `make doc/figures/congestion.png` | the layout pictures, and the routing demand over capacity of each gcell of the global-routed database (`flow/congestion.tcl`, `flow/congestion.py`); `make congestion-case` shows the picture step fail without guides |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Icarus Verilog, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
