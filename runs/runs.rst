Runs
====

Each run was made from a clean build folder of the commit named, at four threads. Slack is at ss_100C_1v60 with 5% derates and the SDC's uncertainty, with placement parasitics and ideal clocks, from ``flow/report_place.tcl``. Hold is the worst hold slack at the same corner; the fast corner is read only after the clock tree. Overflow is from a global-routing probe where one was made. Area is the standard-cell area without taps and fill.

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
