Route 13: the closure's third round, the decisive run after route 12
====================================================================

Route 12 stopped at the repair stage's check on five clock-step nets that had neither wire nor route guide (runs/back_14.rst), and the machine that held its build folder was replaced before this session began, so nothing of route 12 was read again. Route 13 is ``make signoff`` in a fresh clone of main at 5c68385 (``/var/cache/cobarin_run13``), started at 17:35:52 UTC on 2026-12-22 with an empty build folder, at the flow's pinned thread counts. At 18:00:13 UTC, during global routing, the clone moved to 27020af, which changes only ``flow/eco.tcl``, the repair stage's script, and adds ``runs/guides_1/repro.tcl``, before the repair stage ran. Every stage before the repair stage has the same inputs as route 12's and route 10's. Later moves, each by a fast-forward of the clone with ``make signoff`` running: to c9e6643 at 21:55:03 UTC, after the repair stage's check and during fill and final (``signoff/pending``, documents); to 5e261a0 at 22:08:44, during the hand-off's Liberty views, after the record of figures was renewed from this run (``runs/signoff.csv``, the routed picture); to ecd5ccc at 22:20:59, during ``signoff run`` and before the own checks (``signoff/pending``). None of these changed a stage's input.

Guides for nets that have none
------------------------------

Commit 27020af makes the repair stage give route guides, before each detailed route, to every net that has two pins or more and neither wire nor guide: over the gcells around its pins, on li1, met1 and met2, with li1 marked as reaching the pins (``guide_local_nets`` in ``flow/eco.tcl``). The guides come from ``odb::dbGuide_create``, the database's own call. Why the incremental global route left route 12's five nets without guides is not traced; the change does not depend on it.

Route 12's databases were lost with the machine, so the change was tried on OpenROAD-flow-scripts' ``gcd`` example for sky130hd, routed by that flow at three threads on this machine (``runs/guides_1/repro.tcl``, run directly on its ``5_2_route.odb``). The script puts a buf_2 ahead of the load of six two-pin nets on six new nets (three of them clock nets) before ``global_route -start_incremental``, legalizes, ends the incremental route, removes the wires of the twelve nets concerned and then the new nets' guides, and routes in detail::

    GUIDES=0 (the router as it is)
    after: repro_net0 guides 0 wire 0     (and so for repro_net1 to repro_net5)
    drvs 0
    GUIDES=1 (guide_local_nets taken from flow/eco.tcl first)
    eco: 6 nets with two or more pins and neither wire nor guide given guides over their gcells: repro_net0, ..., repro_net5
    after: repro_net0 guides 3 wire 1     (and so for repro_net1 to repro_net5)
    drvs 0

Without the guides the router reports no violation and leaves the six nets open, which is how route 12's five nets were found only by the stage's check; with them every net is routed and the router ends with 0 violations. A second round in the same script, the buffers resized inside another incremental route, routes all twelve nets again with 0 violations either way. Two limits of this trial: the legalizer moved most of the six buffers away from their loads, so the new nets span more than one gcell rather than lying inside one, as route 12's did; and the guides were removed by the script, since the incremental route on this small design gave every new net guides of its own.

Stages and times
----------------

Times are UTC on 2026-12-22, from the files' dates and the logs of route 13's build folder. Up to the routed database every figure read equals route 12's and route 10's (runs/back_14.rst, runs/back_13.rst), at the same thread counts. Detailed routing took 20 minutes longer than on route 12; the project's CI ran on the same machine at low priority during global and detailed routing (17:59 to about 18:25 UTC).

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stage
     - Time (UTC)
     - Result
   * - SRAM views, synthesis
     - 17:35 to 17:37
     - as route 12
   * - Floorplan, macros, taps, grid
     - 17:37 to 17:38
     - as route 12
   * - Global placement
     - 17:38 to 17:49 (11:10)
     - as route 12
   * - Repair after placement, detailed placement
     - 17:49 to 17:55
     - as route 12
   * - Clock tree
     - 17:55 to 17:58 (3:22)
     - clk_core trunk's latest leaf at 2.859 ns, 164 and 16 delay buffers in two balancing rounds; 51 hold buffers; as route 12
   * - Global routing
     - 17:58 to 18:22 (23:43)
     - no overflow after extra iterations; as route 12
   * - Detailed routing
     - 18:22 to 19:42 (79:44)
     - 0 violations (34,981 after the first iteration); two antenna rounds of the router added 70 diodes and 1, each routed again to 0 violations; as route 12

.. image:: ../doc/figures/congestion.png

The congestion picture, ``flow/congestion.tcl`` and ``flow/congestion.py`` run directly on route 13's ``5_1_grt.odb``, is byte for byte the committed one of route 12: 13 gcells over capacity by its own estimate, where the router ended with none, and 1,364 at capacity, all in the logic block north of the cache group.

The repair stage
----------------

The repair stage started at 19:42 UTC from ``5_route.odb`` and sign-off's extraction of it. Its first report and its clock step read as route 12's: ``eco before: setup -0.272 ns (62 endpoints), hold -0.003 ns (1 endpoints), slew 71, capacitance 0``; clk_core from 0.709 to 0.439 ns of skew on the extracted wires and placement estimates of the changed nets, in four steps and eleven delay cells (``clkbalance_1`` to ``clkbalance_11``); clk_vid 0.437 ns, unchanged; a clkbuf_16, ``clk_cfg_trunk_0_half37340``, halfway along ``clk_cfg_trunk_0_net``. The first repair read as route 12's (``eco repaired: setup 0.108 ns (0 endpoints), hold 0.067 ns (0 endpoints), slew 0, capacitance 0``; 240 cells new, moved or resized, 1,339 beside them, 3,472 nets to reroute). Ahead of its first detailed route the new step found the five nets that route 12 left open, and no other::

    eco: 5 nets with two or more pins and neither wire nor guide given guides over their gcells: clkbalance_6_net37325, clkbalance_10_net37329, clkbalance_9_net37328, clkbalance_4_net37323, clkbalance_1_net37320

With the guides the five nets were routed. The first detailed route stopped once on ``DRT-1231`` at the same pin as on routes 10 and 12 (``u_gate_ctrl.field_count[13]$_DFFE_PN0P_/RESET_B``), and went on after the stage removed the 22 wires there; it ended with 0 violations, and one antenna round (9 nets, 14 diodes) and a second route left none. From there on route 13 differs from route 12, whose five nets were open: its first extraction read slightly worse, and it needed the third round that d26e281 allows::

    eco extracted, round 1: setup -0.223 ns (8 endpoints), hold 0.044 ns (0 endpoints), slew 0, capacitance 0
    eco repaired, round 1: setup 0.107 ns (0 endpoints), hold 0.060 ns (0 endpoints), slew 0, capacitance 0
    eco extracted, round 2: setup -0.009 ns (1 endpoints), hold 0.057 ns (0 endpoints), slew 0, capacitance 0
    eco repaired, round 2: setup 0.104 ns (0 endpoints), hold 0.062 ns (0 endpoints), slew 0, capacitance 0
    eco extracted, round 3: setup 0.033 ns (0 endpoints), hold 0.062 ns (0 endpoints), slew 0, capacitance 0

Round 1 changed 40 cells and rerouted 732 nets, round 2 changed 9 and rerouted 177, each to 0 violations with no antenna violation; the detailed router of round 1 took about 40 iterations, most of them on one last violation. The stage wrote ``5_4_eco.odb`` at 21:49 UTC, 126 minutes after it started. The guide step found no net without wire and guide after its first call.

The stage's check on a fresh extraction (21:49 to 21:55 UTC), with the flow's, the functional and the shift constraints::

    eco check flow: setup +0.033 ns, 0 endpoints; hold +0.040 ns, 0 endpoints
    eco check flow: slew 0 pins, worst 0.6741 ns at clk_core_trunk_3_3_0/A (limit 0.7500)
    eco check flow: capacitance 0 pins, worst 0.0134 pF at u_cache.u_cache_bank3.u_macro/dout1[27] (limit 0.0276)
    eco check flow: PASS
    eco check func: setup +0.033 ns, 0 endpoints; hold +0.054 ns, 0 endpoints
    eco check func: slew 0 pins, worst 0.6741 ns at clk_core_trunk_3_3_0/A (limit 0.7500)
    eco check func: PASS
    eco check shift: setup +19.379 ns, 0 endpoints; hold +0.054 ns, 0 endpoints
    eco check shift: PASS

The check passes in every mode, the first time on this floorplan: no wire is missing, and the clk_cfg pin that broke the slew limit on route 10 (0.7635 ns) is gone; the worst clock pin is now 0.674 ns. The slew rows and the check's row left ``signoff/pending`` at 21:55 UTC (c9e6643), before the hand-off, and the clone moved to that commit.

Worst paths of the repaired database (G4)
-----------------------------------------

``scripts/worst_paths.tcl`` run directly on ``5_4_eco.odb`` with the repair stage check's extraction (maximum rules at ss_100C_1v60, minimum at ff_n40C_1v95), one mode and corner a session, at three threads, beside the hand-off (the worst-paths target's commands, with the run's paths). ``6_final.odb`` adds only fill cells to this database.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mode, corner, check
     - Worst
     - The ten worst, by class
   * - func, ss, setup
     - +0.033 ns
     - 10 logic, all in the lookup: ``u_lookup.allocate_valid`` to ``allocate_slots[20]`` (+0.033), ``[28]`` (+0.106), ``[30]``, ``[31]``, ``[25]``; ``compare_tile_y[0]`` to ``compare_side[2]`` (+0.132) and three more ``compare_side`` bits; ``compare_tile_x[0]`` to ``skid_line_start``'s enable (+0.180)
   * - func and shift, ss, hold
     - +0.240 ns
     - 10 frame-memory port (``fm_rsp_data`` into ``u_fill.response_data``)
   * - func, ff, setup
     - +3.326 ns
     - 10 frame-memory port (``fm_rsp_data`` into ``u_fill.response_data``)
   * - func and shift, ff, hold
     - +0.054 ns
     - 9 frame-memory port (``fm_rsp_data[21]`` and ``[38]`` the worst), 1 scan (``u_fill.response_data[85]`` to a scan-data pin, +0.077)
   * - shift, ss, setup
     - +19.379 ns
     - 10 SRAM read data (cache bank 0, line buffer 3)
   * - shift, ff, setup
     - +22.511 ns
     - 10 SRAM read data
   * - scan inputs, ff, hold
     - +0.271 ns
     - ``scan_in[2]`` the worst, ``scan_in[0]`` the best at +0.798 ns; at ss +0.878 ns or more

No gate-enable, fill-bus or SRAM path is among the ten worst in ``func``. The scan inputs' hold at ff is above the +0.05 ns that review finding G4 asks for. Against route 10, setup is thinner (+0.033 ns against +0.097 ns, the same lookup paths, now behind the clock step's changed branches) and hold at ff wider (+0.054 ns against +0.046 ns).

Clock report of the final database
----------------------------------

The hand-off's clock report (``build/handoff/clock_report.txt``: ``scripts/clock_report.tcl`` on ``6_final.odb`` with the hand-off's slow-corner SPEF, ss_100C_1v60, maximum RC, late derate)::

                       flops                            SRAM clock pins
    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    map         2.719     857   2.771   2.887   3.042       8   2.769   2.859   3.039   0.273
    lookup      2.346    1905   2.718   2.934   3.080       0       -       -       -   0.363
    cache       2.737     974   2.707   2.935   3.042      12   2.783   2.922   3.055   0.349
    out         2.268    1399   2.750   2.927   3.113       0       -       -       -   0.363
    ungated         -     154   2.804   2.981   3.138       0       -       -       -   0.335
    all             -    5289   2.707   2.926   3.138      20   2.769   2.897   3.055   0.432

    fm port        registers     min    mean     max  min-mean  max-mean
    launch                27   2.933   2.968   2.995    +0.007    +0.069
    capture              132   2.707   2.921   3.038    -0.219    +0.112

    clk_vid: west 1.541 to 1.707 (skew 0.165), east 1.507 to 1.800 (0.293), whole 0.293 ns
    clk_cfg 236 sinks, insertion 2.722 to 2.915
    PASS clk_core insertion: latest 3.138 ns, limit 3.5 ns
    PASS clk_core skew: 0.432 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.800 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.165, east 0.293, whole 0.293 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%
    CLOCK REPORT PASS

clk_core's skew is 0.432 ns on the extracted final database, against route 10's 0.678 ns and the 0.6 ns of the specification: the clock step's estimate on the stage's first extraction (0.439 ns) held through the three reroutes. The earliest clock pin moved from 2.440 ns to 2.707 ns and the latest from 3.118 ns to 3.138 ns. The clock-report row left ``signoff/pending`` at 22:20 UTC (ecd5ccc), with ``signoff run`` under way and before the own checks, and the clone moved to that commit.

Record of figures, hand-off and sign-off
----------------------------------------

The hand-off ran from about 21:56 to 22:20 UTC. ``signoff run --only placement,routing,power,slack,exceptions --record -j 4`` ran on route 13's final database beside it, with its own ``--out``, from 21:56 to 22:08 UTC, and wrote the figures to ``runs/signoff.csv`` (cell area 582,424 um2, wire 3,336 mm, power 163.8 mW, setup +0.033 ns, hold +0.054 ns, 12 exceptions on 7,878 endpoints); the file was committed (5e261a0) and the clone's copy restored to its commit before the clone moved to it, so that the full run's record check read the committed file.

``make signoff``'s ``signoff run -j 8`` (about 22:18 to 23:17 UTC, with ``signoff/pending`` empty from ecd5ccc on) ends in::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobarin_wrp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures (``build/signoff/full/report.json``): setup +0.033 ns (func, ss), +2.820 ns (tt), +3.326 ns (ff), shift +19.379 ns at ss; hold +0.240 ns at ss, +0.108 ns at tt, +0.054 ns at ff in both modes; IR drop 0.56% (10.0 mV); power 163.8 mW, of which 98.6 mW in the SRAM macros (estimate); 0 DRC markers and 0 router violations; sign-off's clock skew 0.411 ns and port skew 0.209 ns; clock-pin slew 121 ps at tt; 59,340 placed cells, 45.8% utilization; 3,336 mm of wire (met1 1,001 mm, met2 1,153 mm, met3 761 mm, met4 421 mm); mutants 86.7% and 90.0% in control logic. The lock check is not applicable beside the clone. A script run directly on ``6_final.odb`` counts 2,439 antenna diodes.

Own checks
----------

``make signoff``'s own checks (23:13 to 23:30 UTC, the clone at ecd5ccc) on ``6_final.odb``::

    provenance             pass
    scan-sim               pass
    scan-sim-case          pass
    scan-input-case        pass
    xcheck                 pass
    xcheck-case            pass
    clock-report           pass
    clock-report-case      pass
    check-floorplan        pass
    check-floorplan-case   pass
    check-floorplan-outline-case pass
    check-power-sources    pass
    check-views            pass
    check-views-case       pass
    eco-check              pass
    eco-check-case         FAIL

``make signoff`` ended at 23:30:31 UTC with status 2, on the last row only. Scan shift passes through all 8 chains of the final netlist (6,220 flops, 1,138 cycles, 2,884 bits checked); the four-state reset simulation finds no X or Z in 9,159 output checks; the floorplan check passes (core 1.400:1, die 1.3999:1, 5,289 clk_core registers with the furthest 1,395 um from the pin); the view check passes on route 13's own views in both modes at every corner (worst difference 0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80, 0.009 ns at ff_n40C_1v95; the LEF as in the GDS), and its bad cases fail on the moved pin, the clock period and the slowed arc.

The miss: ``eco-check-case`` runs the repair stage's check on the database with ``tests/cases/eco_check_bad.tcl`` applied, which makes the buffer of the longest buffered signal net a buf_1, and expects the check to fail on slew. On route 13 it picked ``sram_in_29434369`` ("driving 1067 um"), and the check passed (``eco check flow: setup +0.033 ns ... slew 0 pins ... PASS``), so the case failed before its second part (a net without a wire). The case measures a net's span from the corners of its cells, and this net's span is the SRAM macro's size, not its wire: the buffer stands beside the macro's input. On route 10 the same case picked a net with a long wire and the check failed as it must. The check itself is unchanged and passes; the case is what missed.

Commit efa2b7d makes the case measure a net between its pins (``getAvgXY`` of each pin's shapes) and stop on a pin without a shape; nothing else changed. The clone moved to it at 23:34:40 UTC, and ``make own-checks`` ran on route 13's final database (23:34 to 23:51 UTC; provenance compared as before) and passed every row, ``eco-check-case`` included. The case now picks ``wire36190`` ("driving 887 um") and the check fails as it must::

    eco check flow: slew 3 pins, worst 3.3113 ns at u_cg_map.u_gate_31/SCE (limit 0.7500)
    eco check flow: capacitance 1 pins, worst 0.1815 pF at wire36190/X (limit 0.0815)
    eco check flow: FAIL, setup 0, hold 0, slew 3, capacitance 1
    eco check flow: 1 nets without a wire

The own checks of a whole ``make signoff`` have therefore passed in full only in this second run of ``make own-checks`` on the same database, not inside ``make signoff`` itself.
