Runs
====

Each run was made from a clean build folder of the commit named, at four threads up to placement and eight after it. Up to placement, slack is at ss_100C_1v60 with 5% derates and the SDC's uncertainty, with placement parasitics and ideal clocks, from ``flow/report_place.tcl``, and hold is the worst hold slack at the same corner. After the clock tree, slack is the flow's own over both corners with propagated clocks, and for a routed design the sign-off run's on extracted parasitics. Overflow is from a global-routing probe where one was made. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS
     - clk_core TNS
     - clk_vid WNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - place 1
     - 2aac05c
     - global placement
     - -3.541 ns
     - -1779.8 ns
     - -0.599 ns
     - +0.390 ns
     - 371 edges (probe)
     - not run
     - 0.464 mm2, 43,985 cells
     - First placement
   * - place 2a
     - 2aac05c, ABC adders
     - global placement
     - -0.128 ns
     - -0.903 ns
     - +0.228 ns
     - +0.391 ns
     - not run
     - not run
     - 0.470 mm2, 51,386 cells
     - Adder mapping
   * - place 2b
     - 2aac05c, ABC adders and Booth
     - global placement
     - -1.078 ns
     - -1.078 ns
     - +0.132 ns
     - +0.393 ns
     - not run
     - not run
     - 0.463 mm2, 49,827 cells
     - Adder mapping
   * - place 3
     - 74114d6
     - global placement
     - +0.655 ns
     - 0
     - -1.083 ns
     - +0.390 ns
     - not run
     - not run
     - 0.449 mm2, 47,865 cells
     - Filter taps and cell count
   * - place 4
     - ca651e0
     - global placement and repair_design
     - +0.655 ns
     - 0
     - +1.570 ns
     - +0.390 ns
     - not run
     - not run
     - 0.466 mm2, 49,045 cells
     - Filter taps and cell count
   * - sign-off 1
     - a4c39a9
     - whole sign-off run, placement only
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 43,794 synthesized cells
     - Whole sign-off run before routing
   * - back 1
     - ca651e0 and the padding hook
     - detailed placement
     - +0.619 ns
     - 0
     - not read
     - +0.390 ns
     - not run
     - not run
     - 0.466 mm2, 49,045 cells
     - Detailed placement
   * - back 2
     - ca651e0, stock clock tree
     - clock tree
     - -0.026 ns (propagated)
     - -0.026 ns
     - not read
     - ss +0.295 ns, ff +0.037 ns
     - not run
     - not run
     - 0.498 mm2, 50,904 cells
     - Stock clock tree
   * - back 3
     - ca651e0, stock clock tree
     - global route, failed (GRT-0116)
     - not reached
     - not reached
     - not reached
     - not reached
     - 49
     - not run
     - 0.498 mm2, 50,904 cells
     - Global routing at the macro edges
   * - back 4
     - ca651e0, regional leaves
     - clock tree
     - +0.066 ns (propagated)
     - 0
     - not read
     - ss +0.478 ns, ff +0.100 ns
     - not run
     - not run
     - 0.483 mm2, 49,930 cells
     - Clock tree with regional leaves
   * - back 5
     - ca651e0, regional leaves
     - global route, failed at incremental route (GRT-0232)
     - not reached
     - not reached
     - not reached
     - not reached
     - 41
     - not run
     - 0.483 mm2, 49,930 cells
     - Global routing with congestion allowed
   * - place 5
     - cefae4a
     - global placement and repair_design, macro tops 2.0 um above the gcell grid
     - +0.492 ns
     - 0
     - +1.365 ns
     - +0.386 ns
     - not run
     - not run
     - 0.465 mm2, 48,957 cells
     - First routed pass
   * - route 1, clock tree
     - cefae4a
     - clock tree, regional leaves of 30 sinks in 100 um
     - +0.188 ns (propagated, both corners)
     - 0
     - not read
     - met with a 0.1 ns margin
     - not run
     - not run
     - 0.483 mm2, 49,880 cells
     - First routed pass; Clock tree experiments
   * - route 1, global route
     - cefae4a
     - global route and repair
     - +0.009 ns (both corners)
     - 0
     - not read
     - met after 32 buffers
     - 0
     - not run
     - 0.501 mm2, 54,493 cells
     - First routed pass
   * - route 1, final
     - cefae4a
     - detailed route, fillers, GDS
     - sign-off 2
     - sign-off 2
     - sign-off 2
     - sign-off 2
     - 0
     - 0 router violations
     - 0.502 mm2, 54,728 cells
     - First routed pass
   * - route 2
     - cefae4a, clusters of 16 in 60 um, SRAM leaf buffers
     - GDS (variant pass2, not kept)
     - -0.282 ns (sign-off)
     - -3.684 ns
     - not read
     - ff -0.030 ns (sign-off)
     - 0
     - 0 router violations
     - not read
     - Clock tree experiments
   * - eco 1
     - 05ccabc
     - repair on extracted parasitics, stopped in the detailed router
     - +0.046 ns before rerouting
     - not read
     - not read
     - not read
     - not run
     - not reached
     - not read
     - Repair on extracted parasitics
   * - signoff 2
     - 05ccabc
     - whole sign-off run of route 1, ``make signoff``
     - -0.218 ns (func, ss_100C_1v60, extracted)
     - -2.412 ns
     - not read
     - -0.013 ns (ff_n40C_1v95)
     - 0
     - no marker (KLayout deck), LVS clean
     - 0.502 mm2
     - First routed pass
   * - record 1
     - 2862e83
     - ``signoff run --record`` of the checks that give the main figures, on the database of signoff 2
     - -0.218 ns
     - -2.412 ns
     - not read
     - -0.013 ns
     - 0
     - not run
     - 0.502 mm2
     - First routed pass
   * - clock trials 2
     - a250903
     - clock trees by script on placed databases, ``runs/clock_2/cts_try.tcl``
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Clock tree by script
   * - route 2, clock tree
     - a250903, ce72c2b
     - clock tree with gate copies, trunk by script and leaf balancing
     - met (flow's repair found no setup violation, placement parasitics)
     - 0
     - met
     - met with a 0.1 ns margin (58 buffers)
     - not run
     - not run
     - not read
     - Second routed pass
   * - route 2, global route
     - a250903, ce72c2b
     - global route
     - +0.029 ns (flow, fitted RC, both corners)
     - 0
     - not read
     - met with a 0.1 ns margin (11 buffers)
     - 0 (11.7% of resources)
     - not run
     - not read
     - Second routed pass
   * - route 2, final
     - a250903, ce72c2b
     - GDS, 0 router violations, 0 antenna faults
     - +0.414 ns (signoff 3)
     - 0
     - +0.996 ns
     - +0.004 ns (ff_n40C_1v95)
     - 0
     - no marker (KLayout deck), LVS clean
     - 0.518 mm2, 51,702 logic cells
     - Second routed pass
   * - signoff 3
     - 1607b3d
     - whole sign-off run of route 2, ``signoff run --record`` and ``make own-checks``
     - +0.414 ns
     - 0
     - +0.996 ns
     - +0.004 ns
     - 0
     - no marker (KLayout deck), LVS clean
     - 0.518 mm2
     - Second routed pass
   * - eco 2
     - 1607b3d
     - post-route repair on route 2, stopped in the detailed router (DRT-1231)
     - +0.597 ns (stage's estimate after repair)
     - 0
     - not read
     - -0.004 ns (stage's estimate)
     - not run
     - not run
     - not read
     - Repair on extracted parasitics as a stage
   * - floorplan P1
     - 9fd5675 (its scripts before the commit)
     - global placement, stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Floorplan for the clock
   * - floorplan P2
     - 9fd5675 (its scripts before the commit)
     - global placement, stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Floorplan for the clock
   * - floorplan P3
     - 9fd5675 (its scripts before the commit)
     - global routing, stopped
     - -0.017 ns (clock tree step, placement parasitics)
     - -0.04 ns
     - not read
     - not read
     - 12,904 gcells after ten extra iterations
     - not run
     - not read
     - Floorplan for the clock
   * - floorplan P4
     - 9fd5675 (its scripts before the commit)
     - clock tree
     - -0.406 ns (placement parasitics)
     - -1.81 ns
     - +0.869 ns
     - not read
     - not run
     - not run
     - not read
     - Floorplan for the clock
   * - floorplan P5
     - 9fd5675 (its scripts before the commit)
     - clock tree
     - -1.133 ns (placement parasitics)
     - -1.29 ns
     - +0.82 ns
     - not read
     - not run
     - not run
     - not read
     - Floorplan for the clock
   * - route 3
     - 70efeca
     - global routing, stopped with overflow (clean-checkout ``make signoff``)
     - +0.008 ns (clock tree step, placement parasitics)
     - 0
     - not read
     - not read
     - 51,991 after 30 extra iterations (GRT-0116)
     - not run
     - 3.298 mm2 with macros and taps after repair, 46% utilization
     - Third routed pass, stopped in global routing
   * - route 4
     - 1e54624 (with the later ``flow/eco.tcl``)
     - detailed routing, first route with 0 violations; antenna rounds running when recorded
     - +0.003 ns (clock tree step, placement parasitics)
     - 0
     - not read
     - not read
     - 0 after 25 extra iterations (15.1%)
     - 0 after the first route (router)
     - 3.264 mm2 with macros and taps after repair, 45% utilization
     - Fourth pass, the register file in the logic block
   * - route 4, extracted
     - 1e54624 (with the later ``flow/eco.tcl``)
     - detailed routing with its antenna rounds, extracted with the repair stage's extraction
     - -0.984 ns (extracted, flow constraints, before the repair stage)
     - 26 endpoints
     - on clk_vid: -0.68 ns after the pilot repair stage
     - +0.070 ns
     - 0 after 25 extra iterations
     - 0 (router and antennas)
     - not read
     - Route 4 extracted, route 5 stopped in global routing
   * - route 4, pilot repair
     - db3944c's ``flow/eco.tcl`` on route 4
     - repair stage, checked on a fresh extraction
     - -0.07 ns on clk_core; -0.685 ns overall (clk_vid)
     - 3 endpoints
     - -0.68 ns
     - -0.597 ns (28 clk_vid scan-data pins)
     - not read
     - 0 (router)
     - not read
     - Route 6, the decisive run
   * - route 5
     - ceb4ebd
     - global routing, stopped with overflow (clean clone, ``make signoff``)
     - -0.223 ns (clock tree step, placement parasitics)
     - 1 endpoint
     - not read
     - not read
     - 41 after 30 extra iterations (GRT-0116)
     - not run
     - not read
     - Route 4 extracted, route 5 stopped in global routing
   * - route 6
     - db3944c, moved to 9d59fe8 before its global routing (clean clone, ``make signoff``)
     - global routing passed; lost with its machine in detailed routing
     - -0.136 ns (clock tree step, placement parasitics); -1.465 ns at global routing
     - 1 endpoint at the tree; 20 at global routing
     - not read
     - not read
     - 0 after 37 extra iterations (15.9%)
     - not run
     - 45% utilization after placement repair
     - Route 6, the decisive run
   * - route 7
     - fa3424e, moved to 3ab2379 (clean clone, ``make signoff``)
     - global routing, stopped
     - -0.136 ns (clock tree step, placement parasitics)
     - 1 endpoint at the tree
     - not read
     - not read
     - 0 after 37 extra iterations (first route)
     - not run
     - 3,321 buffers from the placement repair
     - Routes 7 and 8: the SRAM read nets' buffer chains
   * - route 8
     - 6b0fd94, moved to 3aec129 in global routing, e865a09 and eb1fc9b in its repair stage, 7d9d0ad for the own checks (clean clone, ``make signoff``)
     - signed: GDS, hand-off views, ``signoff run`` in both modes at every corner, own checks
     - -0.113 ns in func at ss (sign-off, ``scan_in[4]`` to its chain's first scan-data pin); +0.038 ns on every other path; -0.404 ns extracted before the repair stage
     - 1 endpoint (sign-off); 59 before the repair stage
     - +0.41 ns in func at ss (the repair stage's check)
     - +0.094 ns at ff (sign-off, both modes)
     - 0 after 31 extra iterations (15.34%)
     - 0 (router); DRC and LVS pass
     - 1,180 buffers from the placement repair, 730 beside SRAM pins
     - Routes 7 and 8: the SRAM read nets' buffer chains
   * - route 9
     - 07a41ec (clean clone, ``make signoff``)
     - global routing passed; stopped in detailed routing for route 10
     - +0.075 ns at the tree stage (placement parasitics)
     - 0 at the tree stage
     - not read
     - not read
     - not read
     - not run
     - 82 hold buffers at the tree stage
     - Routes 7 and 8: the SRAM read nets' buffer chains
   * - route 10
     - 5c97eb0, moved to a1dc28b in detailed routing, 0447343 before its repair stage ran again, and to later commits of documents, the pending list and the record up to a21023a (clean clone, ``make signoff``)
     - signed: GDS, hand-off views, ``signoff run`` in both modes at every corner, own checks
     - +0.097 ns in func at ss (sign-off, the lookup's tag compare); -0.272 ns extracted before the repair stage
     - 0 (sign-off); 62 before the repair stage
     - +0.097 ns in func at ss (the repair stage's check)
     - +0.046 ns at ff (sign-off, both modes)
     - 0 after 17, 18 and 16 extra iterations (15.42%)
     - 0 (router); DRC and LVS pass
     - 582,257 um2 cell area; 1,197 buffers from the placement repair; 2,439 diodes
     - Route 10: the decisive run of the closure's third round
   * - route 11
     - 412c439, moved to 3f97e98 in global placement (clean clone, ``make signoff``)
     - lost with its machine in the repair stage; the routed database was written, nothing after it read
     - as route 10 up to the routed database
     - as route 10 up to the routed database
     - not reached
     - not reached
     - as route 10
     - as route 10
     - not reached
     - Route 12: the closure's third round, the decisive run after route 11
   * - route 12
     - 3f97e98, moved to d26e281 in detailed placement (clean clone on a new machine, ``make signoff``)
     - stopped at the repair stage's check: five clock nets made by the stage's clock step unrouted; no fill, final, hand-off or sign-off
     - +0.025 ns on the repair stage's last extraction (not its check; five clock nets open); -0.272 ns extracted before the repair stage
     - 0 on the stage's last extraction; 62 before the repair stage
     - no verdict
     - +0.061 ns on the stage's last extraction
     - 0, as route 10 (13 gcells over capacity by the picture's estimate)
     - 0 (router, main flow and repair stage); DRC and LVS not run
     - as route 10 up to the routed database
     - Route 12: the closure's third round, the decisive run after route 11
   * - route 13
     - 5c68385, moved to 27020af in global routing, before its repair stage ran, and to later commits of documents, the pending list and the record up to ecd5ccc (clean clone, ``make signoff``)
     - signed: GDS, hand-off views, ``signoff run`` in both modes at every corner, own checks
     - +0.033 ns in func at ss (sign-off and the repair stage's check, the lookup's ``allocate_slots``); -0.272 ns extracted before the repair stage
     - 0 (sign-off); 62 before the repair stage
     - +0.033 ns in func at ss (the repair stage's check)
     - +0.054 ns at ff (sign-off, both modes)
     - 0, as route 10 (13 gcells over capacity by the picture's estimate)
     - 0 (router, main flow and repair stage); DRC and LVS: see the record
     - 582,424 um2 cell area
     - Route 13: the closure's third round, the decisive run after route 12
   * - route 14
     - 6ecc2a7, no move (clean clone, empty build folder, the locked limits beside it, ``make signoff``)
     - signed and released: GDS, hand-off views, ``signoff run`` in both modes at every corner, own checks, ``signoff run --release``
     - +0.033 ns in func at ss (sign-off, release run and the repair stage's check, the lookup's ``allocate_slots``); -0.272 ns extracted before the repair stage
     - 0 (sign-off); 62 before the repair stage
     - +0.033 ns in func at ss (the repair stage's check)
     - +0.054 ns at ff (sign-off, both modes)
     - 0, as route 13
     - 0 (router, main flow and repair stage); DRC and LVS pass
     - 582,424 um2 cell area; 2,439 diodes; every figure as route 13
     - Release 1.0
   * - MAP_PEAK ECO, trial 11
     - 105963d and 5042afc, in the working build folder, on a base rebuilt from an empty folder
     - ECO final database and hand-off views, ``signoff run`` (SIGNOFF PASS with ``--record``), own checks; no release run
     - +0.025 ns in func at ss (sign-off, the lookup's ``allocate_slots``)
     - 0 (sign-off)
     - +0.025 ns in func at ss (the repair stage's check)
     - +0.051 ns at ff (sign-off, both modes)
     - no global route of its own; incremental
     - 0 (router); DRC and LVS pass
     - 585,992 um2 cell area; 292 cells added, 0 moved
     - runs/eco_map_peak_2.rst
   * - release 1.1 (MAP_PEAK ECO)
     - 50c022a, one whole ``make signoff`` in a fresh clone, the base's results up to its repaired routed database copied in with equal stage inputs
     - base and ECO sign-off (SIGNOFF PASS, 30 and 32 groups), ``--release`` on the ECO (SIGNOFF PASS), own checks of both, status 0
     - +0.025 ns in func at ss (sign-off, the lookup's ``allocate_slots``)
     - 0 (sign-off)
     - +0.025 ns in func at ss (the repair stage's check)
     - +0.051 ns at ff (sign-off, both modes)
     - no global route of its own; incremental
     - 0 (router); DRC and LVS pass
     - 585,992 um2 cell area; 292 cells added, 0 moved; layout equal to trial 11's
     - Release 1.1, runs/release_1_1.rst
