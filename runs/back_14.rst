Route 12: the closure's third round, the decisive run after route 11
====================================================================

Route 11 was ``make signoff`` in a fresh clone of main at commit 412c439, started at 07:06:22 UTC on 2026-12-22 with an empty build folder; at 07:26 UTC, during global placement, its clone moved to 3f97e98, which changes only ``flow/eco.tcl``, the repair stage's script, before that stage ran. Its routed database was written at 09:28 UTC, and at 10:05 UTC it was in the repair stage. The machine was then replaced, and route 11's clone, build folder and logs, with the pilot described below, were lost; nothing of route 11 after the routed database was read.

Route 12 is ``make signoff`` in a fresh clone of main at 3f97e98 (``/var/cache/cobarin_run12``), started at 11:26:30 UTC on 2026-12-22 on the new machine with an empty build folder, at the flow's pinned thread counts. At 11:43:33 UTC, during detailed placement, the clone moved to d26e281, which changes ``flow/eco.tcl`` (three extract-repair-reroute rounds in place of two, below) and a document, before the repair stage ran. Every stage before the repair stage has the same inputs as route 10's (runs/back_13.rst).

Against route 10 the repair stage carries three changes, the first two made on route 10's databases before route 11 started:

- the clock trees are evened out on the extracted routed database, before any other repair (below);
- a clock net over the slew limit with one load gets a clkbuf_16 halfway along its wire, and antenna diodes no longer count as loads of a clock net;
- the extract-repair-reroute rounds after the antenna rounds may run three times in place of two, each only while a setup, hold, slew or capacitance violation remains.

The third change comes from a pilot of the first two: the repair stage run with ``make eco ECO_THREADS=6`` on a copy of route 10's build folder, on the old machine. Its first repair read setup +0.108 ns and hold +0.067 ns on its estimates, and its first extraction after the reroute read setup -0.210 ns on 7 endpoints, all ``u_lookup.allocate_slots`` bits (``allocate_slots[20]``, ``[16]``, ``[28]`` among them), hold +0.045 ns and no slew pin; the round's repair read +0.103 ns and +0.061 ns, and the pilot was lost with the machine while that round was being routed again. Route 10 at the same point read -0.020 ns and, after one more round, +0.097 ns. The clock step makes the lookup's latest capture branch earlier, and its new and changed clock nets are estimated from placement until the first extraction, which is where the first repair and the first extraction part. Whether two rounds would have closed setup is therefore not known; the third is there so that a second extraction that still fails gets one more repair.

Why route 10's clock trees came apart
-------------------------------------

Route 10 left clk_core's skew at 0.678 ns on its final extraction and one clock pin, ``clk_cfg_trunk_0_r1/A``, over the slew limit, both on wires that were estimated at met3 and met4 and routed partly on met1 and met2. Three things were measured on route 10's databases on the old machine before route 11 started, each by a script run directly on them; the scripts and their outputs were lost with that machine.

The global router's guides. For the 77 tree nets above the leaves, the guide segments longer than one gcell were summed by layer. The first whole global route of the stage (``route.guide``) put 17,567 um on met3, 19,817 um on met4, 718 um on met1 and 697 um on met2. The guides that the detailed router followed, left by the stage's last whole route after the antenna repairs (``5_1_grt.odb``), put 15,732 um on met3, 16,946 um on met4, 2,125 um on met1 and 3,767 um on met2. ``clk_core_trunk_0_1_net``, whose loads are three clock buffers and no register pin, ran on met3 and met4 in the first route and on 794 um of met1 in the last; ``clk_cfg_trunk_0_net`` has 421 um of met1 and 1,104 um of met2 in the last. The same global route run again on ``5_1_grt.odb`` gave 2,332 um of met1 and 1,187 um of met2; on ``4_cts.odb``, 883 um and 842 um. ``set_routing_layers -clock met3-met4`` is therefore read, and the net counts as a clock net above the leaves, but it does not hold where met3 and met4 are full: OpenROAD's FastRoute source, in its layer assignment (``assignEdge``), lowers a net's lowest layer when no layer in its range has a free track on an edge of its path, and the rest of that net may then go below it as well. The more the design holds, the more tree wire goes low: the last routes come after the antenna diodes and the repair buffers. The router's other engine (``global_route -use_cugr``) kept every tree net on met3 and met4 on ``4_cts.odb`` but ended with 46,156 tracks of overflow, so it cannot stand in.

The branches' delays. The clock report's script, with a list of each clk_core pin's tree cells added, was run on ``4_cts.odb`` with placement estimates, on ``5_1_grt.odb`` with estimates from the global routes, and on ``6_final.odb`` with the hand-off's slow-corner extraction. clk_core reads 2.571 to 2.880 ns (0.309 ns), 2.578 to 3.144 ns (0.566 ns) and 2.440 to 3.118 ns (0.678 ns). The latest pins hang behind ``clk_core_trunk_2`` and its delay cell ``clkdelay_636008``: 2.814 ns estimated at the tree stage, 3.118 ns extracted, each of the seven stages of the path slower than estimated (the delay cell 0.491 ns estimated, 0.531 ns extracted). The earliest hang behind ``clk_core_trunk_3_1``: 2.612 ns estimated, 2.440 ns extracted, its long wire (0.263 pF) faster than estimated (0.677 ns against 0.614 ns). Routed wires thus move the branches both ways from the tree stage's estimate, and the global routes' estimate finds the late side but not the early one. The tree cannot be balanced in advance to within the 0.6 ns limit by any single wire estimate, so the balance is corrected where the wires are known.

The repair stage's clock step on route 10's ``5_route.odb`` and its extraction (the repair stage's own first step, run directly on route 10's build folder copied aside): clk_core's skew from 0.709 ns to 0.439 ns on the extracted wires and placement estimates of the changed nets, in four timed steps: ``clkdelay_636008`` changed from clkdlybuf4s15 to clkbuf_2, then delay cells ahead of eleven early subtrees (ten clkbuf_2 and one clkdlybuf4s15 ahead of ``clk_core_trunk_3_1``); the latest pin moved from 3.152 ns to 3.186 ns. clk_vid read 0.437 ns and was left as it was. ``clk_cfg_trunk_0_net`` got its clkbuf_16 at x 1,079.1 um, y 587.7 um, halfway between the pin's buffer and the repeater, and no clock pin was over the slew limit on the estimate that followed.

Stages and times
----------------

Times are UTC on 2026-12-22, from the files' dates and the logs of route 12's build folder. Up to the routed database every figure read equals route 10's (runs/back_13.rst), on the new machine and at the same thread counts.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stage
     - Time (UTC)
     - Result
   * - SRAM views, synthesis
     - 11:26 to 11:28
     - as route 10
   * - Floorplan, macros, taps, grid
     - 11:28 to 11:29
     - as route 10
   * - Global placement
     - 11:29 to 11:39 (9:51)
     - as route 10
   * - Repair after placement, detailed placement
     - 11:39 to 11:44
     - as route 10
   * - Clock tree
     - 11:44 to 11:48 (3:28)
     - clk_core trunk's latest leaf at 2.859 ns, 164 and 16 delay buffers in two balancing rounds; 51 hold buffers; as route 10
   * - Global routing
     - 11:48 to 12:09 (21:24)
     - no overflow after extra iterations in each of its three whole routes; 24 hold buffers in its repair; 1,409, 195, 23 and 2 diodes in the first antenna rounds; as route 10
   * - Detailed routing
     - 12:09 to 13:08 (59:18)
     - 0 violations after 12 iterations (34,981 after the first); two antenna rounds of the router added 70 diodes and 1, each routed again to 0 violations; as route 10

.. image:: ../doc/figures/congestion.png

The congestion picture is ``flow/congestion.tcl`` and ``flow/congestion.py`` run directly on route 12's ``5_1_grt.odb``, so that no stamp of the run's folder changed. By its own estimate 13 gcells are over capacity, where the router ended with none, and 1,364 at capacity, all in the logic block north of the cache group; the cache group's middle channel and the row channel read 0.5 to 0.9. Both counts equal route 10's.

The repair stage
----------------

The repair stage started at 13:08 UTC from ``5_route.odb`` and sign-off's extraction of it. Its first report read as route 10's (``eco before: setup -0.272 ns (62 endpoints), hold -0.003 ns (1 endpoints), slew 71, capacitance 0``). The clock step then read, on the extracted wires and placement estimates of the changed nets::

    clock balance clk_core, step 0: 2.443 to 3.152 ns, skew 0.709 ns
    clock balance clk_core: clkdelay_636008 from sky130_fd_sc_hd__clkdlybuf4s15_1 to sky130_fd_sc_hd__clkbuf_2, about 0.19 ns earlier under it
    clock balance clk_core, step 1: 2.443 to 3.134 ns, skew 0.691 ns
    ... eleven delay cells, clkbalance_1 to clkbalance_11, ahead of the earliest subtrees ...
    clock balance clk_core, step 4: 2.747 to 3.186 ns, skew 0.439 ns
    clock balance clk_vid, step 0: 1.563 to 2.000 ns, skew 0.437 ns
    eco: clk_cfg_trunk_0_net has one load, clk_cfg_trunk_0_half37340 (clkbuf_16) halfway at 1079.1 587.7

The repair, its reroute (3,472 nets; the router stopped once on ``DRT-1231`` at the same pin as route 10's and went on after the stage removed 22 wires there, 0 violations after 27 iterations) and the extraction rounds read::

    eco repaired: setup 0.108 ns (0 endpoints), hold 0.067 ns (0 endpoints), slew 0, capacitance 0
    eco extracted, round 1: setup -0.210 ns (7 endpoints), hold 0.045 ns (0 endpoints), slew 0, capacitance 0
    eco repaired, round 1: setup 0.103 ns (0 endpoints), hold 0.061 ns (0 endpoints), slew 0, capacitance 0
    eco extracted, round 2: setup 0.025 ns (0 endpoints), hold 0.061 ns (0 endpoints), slew 0, capacitance 0

The first extraction's failing endpoints were ``u_lookup.allocate_slots[20]``, ``[16]`` and ``[28]`` (-0.21, -0.16, -0.14 ns), as in the pilot. The second round found nothing failing, so the third round allowed by d26e281 was not needed, and the stage wrote ``5_4_eco.odb`` at 14:47 UTC. On the stage's own extraction the clk_cfg slew pin of route 10 is gone and setup, hold, slew and capacitance pass; these are the stage's figures, not its check's.

Where route 12 stopped
----------------------

The stage's check (``flow/eco_check.tcl``, flow constraints first) stopped without a verdict, and ``make signoff`` with it, at 14:48 UTC::

    eco check flow: no wire on clkbalance_6_net37325
    eco check flow: no wire on clkbalance_10_net37329
    eco check flow: no wire on clkbalance_9_net37328
    eco check flow: no wire on clkbalance_4_net37323
    eco check flow: no wire on clkbalance_1_net37320
    Error: eco_check.tcl, 52 eco check flow: 5 nets without a wire

Five of the eleven nets that the clock step made, each from a new delay cell to the tree cell it feeds, were never routed: the clock was left open at five subtrees, so none of the stage's own timing figures above hold there, and fill, final, the hand-off and ``signoff run`` did not run. A script run directly on ``5_4_eco.odb`` shows that these five nets have neither a wire nor a route guide; the check found every other net with a wire, and of the six routed clock-step nets the two read (``clkbalance_2``, ``clkbalance_3``) have 9 and 7 guides. Each of the five has both pins inside one 6.9 um gcell (the delay cell sits beside its load), while ``clkbalance_2``'s pins lie on either side of a gcell edge. The clock step runs before ``global_route -start_incremental``, and the detailed router routes only nets with guides. The likely cause, not yet confirmed in OpenROAD's source: the incremental global route gives no guide to a net inside one gcell that it did not see change. A second script, run directly on the same database, reconnected one pin of each of the five nets between ``global_route -start_incremental`` and ``-end_incremental``; the router then reported ``rerouting 0 nets``, and the nets still had no guides.

A third script, run directly on ``5_4_eco.odb``, gave the five nets guides over their pins' gcells on li1, met1 and met2 with ``odb::dbGuide_create`` (the only nets in the design with two pins or more and neither wire nor guide); the detailed router was not run on them. The fix is for the next session and is not yet made in the stage or tried with the router: the repair stage gives every net it reroutes that has two pins or more, no wire and no guide a guide over its pins' gcells, from li1 to met2, before the detailed router runs, and the stage's reroute is tried on ``5_4_eco.odb`` before the stage runs again. Since the stage's script changes after the stage ran, the next decisive run starts from an empty build folder.

What was not run on route 12: the stage's check to a verdict, fill, final and GDS, the hand-off, ``signoff run``, the own checks, the clock report and the worst paths of a repaired database. Route 10's figures (runs/back_13.rst) remain the latest signed-off figures of the design.
