Route 13: the closure's third round, the decisive run after route 12
====================================================================

Route 12 stopped at the repair stage's check on five clock-step nets that had neither wire nor route guide (runs/back_14.rst), and the machine that held its build folder was replaced before this session began, so nothing of route 12 was read again. Route 13 is ``make signoff`` in a fresh clone of main at 5c68385 (``/var/cache/cobarin_run13``), started at 17:35:52 UTC on 2026-12-22 with an empty build folder, at the flow's pinned thread counts. At 18:00:13 UTC, during global routing, the clone moved to 27020af, which changes only ``flow/eco.tcl``, the repair stage's script, and adds ``runs/guides_1/repro.tcl``, before the repair stage ran. Every stage before the repair stage has the same inputs as route 12's and route 10's.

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
