# Cobarin-WRP

Cobarin-WRP is the displacement-map warp engine for one channel of a broadcast DVE processor. A second video, the displacement map, moves each output pixel's sampling point in a stored source picture. The block filters and scales the map, picks one of three prefiltered source levels, fetches 2x2 quads through a 32-tile cache from frame memory and blends luma, chroma and key. It is one flat sky130hd block, `cobarin_wrp`, with ten SRAM macros, a 75 MHz core clock, a 74.25 MHz video clock and a 25 MHz register clock, in modes `func` and `shift`.

![Placed layout](doc/figures/placed.png)

The picture shows the design after global placement and repair: the line buffers in the north-west, the cache banks in the north-east with the frame-memory pins at the middle of the north edge, the pixel FIFO macros below the cache banks, and the standard cells of the map filter, address unit, lookup and interpolator south of the line buffers. The supply pins (purple) line the west and east edges.

**Status: not signed off.** The design is placed on its floorplan and meets setup at placement with ideal clocks. The clock trees, routing, GDS and the full sign-off run have not been made yet, so every layout, power, IR-drop, DRC, LVS and extracted-timing target below is open.

## Targets and results

Figures come from commit ca651e0 unless a row says otherwise. Timing at placement is read at ss_100C_1v60 with 5% derates, the SDC's uncertainty, placement parasitics and ideal clocks, by `flow/report_place.tcl`.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clk_core setup at placement | WNS at least -0.67 ns (5% of 13.333 ns) | +0.655 ns, TNS 0 | place 4 | met |
| clk_vid setup at placement | WNS at least -0.67 ns | +1.570 ns | place 4 | met |
| clk_cfg setup at placement | positive | +9.688 ns | place 4 | met |
| Hold at placement (ideal clocks) | positive | +0.390 ns (clk_core), +0.631 ns (clk_vid), +0.602 ns (clk_cfg) | place 4 | met, tree not built |
| Setup and hold after routing, both modes, ss and ff, 5% OCV | positive | not run | | open |
| Throughput (`bench_mpixel_per_s`) | at least 62.2 Mpixel/s | 63.5 | bench workload run, signoff function group | met |
| Utilization (cells, taps and macros over the core) | 45% | 44.2% | place 4 | met |
| Outline | 1.4:1 | 3,183.7 x 2,273.9 um core, 1.400:1 | floorplan | met |
| Gated clk_core flops | at least 85% | 97.1% (5,095 of 5,249) | place 4, `make gated-share` | met (structure) |
| Insertion delay | clk_core at most 3.5 ns, clk_vid 3.0 ns | not run | | open |
| Skew | clk_core at most 0.6 ns, clk_vid 0.5 ns | not run | | open |
| Gate enable setup and hold | met at every gate | not run | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Signal and power layers | signals met1 to met4, power met4 and met5 | flow settings and grid as planned | floorplan check | met at placement |
| Cell count | about 36,000 placed cells | 49,045 placed cells at `H_TAPS` = 3 | place 4 | over by 36% |
| Bench on RTL | every run passes | 11 of 11 | signoff function group | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 19 of 20 | signoff function group, commit 6e00f02 | met |
| Coverage | 90% of lines and branches | 100% of lines (1,367), 100% of branches (497) | signoff function group, commit d409fbc | met |
| Scan shift through every chain | pattern out after each chain's length | 8 chains, 2,901 bits, pass | `make scan-sim` on place 4 | met |
| No control output unknown after reset | four-state simulation | 9,159 checks, no X or Z | `make xcheck` | met |

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification, interface and review documents (`doc/`), the protocol model check of the cache slot protocol (`make model`), the RTL of every unit at full size, the self-checking testbench and reference model, constraints for both modes, and the flow through placement on the planned floorplan with scan flops, eight stitched chains and the four regional clock gates.

Open: the planned clock structure (trunk, regional gates at their regions' centres, SRAM clock pins joined after the tree, leaf balancing), routing, GDS, the hand-off views and the full sign-off run in both modes at every corner. A whole sign-off run without a routed database (commit a4c39a9, runs/signoff_1.rst) gives SIGNOFF OPEN: it passes lock, design, size, bench, coverage, mutants and goals, and every check that needs the final database stands in `signoff/pending`. The design exceeds the planned cell count. First back-end runs (runs/back_*.rst, `mk/back.mk`) legalize the placement once the channel blockages are soft, and build a clock tree with the SRAM clock pins joined to their regions' leaves: clk_core insertion 4.12 to 5.30 ns (1.19 ns spread) against 3.5 and 0.6 ns, clk_vid 2.98 to 3.22 ns (0.23 ns) against 3.0 and 0.5 ns, setup and hold met with propagated clocks at placement parasitics. The regions are larger than the plan's 1.0 mm around each gate, and the planned trunk is not built yet. Global routing overflows (41 gcells) in the row along the north edges of the lower macros, whose output pins reach below that row with a top edge 0.8 um above the 6.9 um gcell grid; a probe with the edges 2.0 um above the grid routed with no overflow, and the floorplan change is the next step.

## Building and testing

The test command, which continuous integration runs, is

    make -j3 ci

It runs `signoff run signoff/cobarin_wrp.toml --only lock,design,bench,coverage,mutants`, synthesis, floorplan, global placement and repair, `signoff run --early` on the placed database, the floorplan check (`scripts/check_floorplan.tcl`) and the gated-flop share (`scripts/gated_share.tcl`), each with its bad case from `tests/cases/`, on which it must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving a database under `build/flow/`; a stage is redone when the checksum of its inputs changes |
| `make model` | the two Murphi models (`model/`), outside CI; `make model-faults` shows each broken copy fail |
| `make scan-sim`, `make xcheck` | scan shift simulation of the placed netlist, four-state reset simulation of the RTL; the `-case` targets show each fail on its bad input |
| `make doc/figures/placed.png` | the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from a whole run is signed off, and the project writes no check of its own that duplicates it. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout, Tcl, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and for `make model` the Debian package rumur with a C compiler.
