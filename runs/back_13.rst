Route 10: the decisive run of the closure's third round
=======================================================

Route 10 is ``make signoff`` in a fresh clone of main at commit 5c97eb0 (``/var/cache/cobarin_run10``), started at 23:49:22 UTC on 2026-12-21 with an empty build folder, at the flow's pinned thread counts. Against route 8 (runs/back_12.rst) it carries three changes:

- the functional constraints take the scan inputs as false for setup (``set_false_path -setup -from [get_ports scan_in[*]]``): the interface gives the scan ports no functional budget and ``scan_en`` is 0 in ``func``, and the scan check (``scripts/scan_netlist.tcl``) fails when a scan input reaches anything but scan-data pins;
- the repair stage sources the functional constraints again after reading the extraction, with the tree built, so that ports are timed from the routed tree's mean arrival, as its check times them;
- the clk_cfg tree starts with one buffer at its pin and branches twice behind it (``flow/clock_trunk.tcl``), so that the pin's net no longer carries the 0.250 pF that the hand-off models lump at the pin.

Stages and times
----------------

The run stopped at the end of one session while detailed routing was under way, and ``make signoff`` was started again at 01:05 UTC in the same clone and build folder with no file changed; make resumed at detailed routing, from the global route's database. At 01:51 UTC the clone moved to a1dc28b, which changed only documents, ``signoff/pending`` and the view check's ``scripts/check_views_parent.tcl``, none of them an input of a stage.

Later moves, each by a fast-forward of the clone with ``make signoff`` running: to 0447343 at 02:35 UTC, after the repair stage stopped (``flow/eco.tcl``; the stage ran again from ``5_route.odb``); to b901337 at 04:00 during the hand-off (``signoff/pending``); to 7eac551 at 04:16, during ``signoff run`` and after the record of figures was renewed from this run (``runs/signoff.csv``, the routed picture); to a21023a at 04:20, during ``signoff run`` and before the own checks (``signoff/pending``). Apart from ``flow/eco.tcl``, which changed before its stage ran, none of these changed a stage's input.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stage
     - Time (UTC)
     - Result
   * - SRAM views, synthesis
     - 23:49 to 23:51
     - 45,143 cells, as route 8
   * - Floorplan, macros, taps, grid
     - 23:51 to 23:52
     - as route 8
   * - Global placement
     - 23:52 to 00:03 (11:29)
     - no clk_core register beyond the reach of 1,450 um (furthest 1,404 um)
   * - Repair after placement
     - 00:03 to 00:11 (7:02)
     - 297 port buffers back at their pins; 1,197 buffers inserted in 741 nets (route 8: 1,180 in 728)
   * - Detailed placement, clock tree
     - 00:11 to 00:14 (3:22)
     - setup +0.075 ns after the tree's repair (placement parasitics); 51 hold buffers (route 8: 107); clk_cfg trunk of one buffer at the pin and two branches
   * - Global routing
     - 00:14 to 00:35 (21:08)
     - no overflow after 17, 18 and 16 extra iterations in its three whole routes (route 8: 31 and 33), 15.42% usage; repair of timing ended at -0.061 ns on 3 endpoints in ``u_lookup``'s compare, 24 hold buffers; the last antenna repair left no violation for the detailed router
   * - Detailed routing
     - 00:35 to the session's end, again 01:05 to 02:08 (63:52)
     - 0 violations after 12 iterations (34,981 after the first); two antenna rounds of the router added 70 diodes and 1, each routed again to 0 violations

The tree stage's clock report (``scripts/clock_report.tcl`` run directly on ``4_cts.odb``, placement parasitics with the flow's wire RC, ss_100C_1v60, estimates)::

    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    all             -    5289   2.571   2.727   2.880      20   2.627   2.717   2.812   0.309
    clk_cfg 236 sinks, insertion 2.147 to 2.333
    PASS clk_core insertion: latest 2.880 ns, limit 3.5 ns
    PASS clk_core skew: 0.309 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.667 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.117, east 0.082, whole 0.155 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%

The same script on route 8's ``4_cts.odb`` in the same session gives route 8's recorded 3.206 ns, so the difference is the tree's: route 10's trunk found its latest leaf at 2.859 ns (route 8: 3.194 ns) and added 180 delay buffers to balance it (route 8: 219). The placement differs from route 8's from global placement on, since the timing-driven placer reads the functional constraints, which now leave the scan inputs' setup out.

.. image:: ../doc/figures/congestion.png

The congestion picture is ``flow/congestion.tcl`` and ``flow/congestion.py`` run directly on route 10's ``5_1_grt.odb``, so that no stamp of the run's folder changed. By its own estimate 13 gcells are over capacity, where the router ended with none, and 1,364 at capacity, all in the logic block north of the cache group; the cache group's middle channel and the row channel read 0.5 to 0.9.

The repair stage
----------------

The repair stage started at 02:09 UTC from ``5_route.odb`` and sign-off's extraction of it (maximum rules for ss_100C_1v60, minimum for ff_n40C_1v95). Its first report, with the functional constraints sourced again after the extraction::

    eco before: setup -0.272 ns (62 endpoints), hold -0.003 ns (1 endpoints), slew 71, capacitance 0
    eco repaired: setup 0.082 ns (0 endpoints), hold 0.022 ns (0 endpoints), slew 0, capacitance 0

Route 8 read -0.404 ns and 37 slew pins at the same point. The repair changed 225 cells, and the reroute took 3,271 nets: 643 whose pins changed or moved and 2,628 of the 1,255 cells beside them. The detailed router stopped 20% into that reroute, at 02:17:53, with ``DRT-1231``: no access point for ``u_gate_ctrl.field_count[13]$_DFFE_PN0P_/RESET_B``. That cell was neither changed nor beside a changed cell; its reset net was rerouted because another of its 46 pins was, while the wires of the cell's other nets and of its neighbours stayed in place.

Commit 0447343 lets the stage go on after such a stop (``route_detailed`` in ``flow/eco.tcl``): the nets of the named pin's cell and of the cells beside it lose their wires and the route runs again; when that removes nothing, or after five attempts, the whole design is routed again on its guides, and any other error still stops the stage. It was tried with a stand-in for the router on route 10's ``5_route.odb`` (one stop, then a clean route; a second stop on the same pin; another error). The clone moved to 0447343 at 02:35 UTC and ``make signoff`` started the repair stage again. The same repair reached the same stop, removed the wires of the 22 nets at the cell and beside it, and the second attempt routed on (15,662 violations after its first iteration, route 8: 14,826).

The second attempt routed the 3,271 nets to 0 violations after 12 iterations; one antenna round (8 nets, 14 diodes) and a second route left none. The stage's two extraction rounds then read::

    eco extracted, round 1: setup -0.020 ns (1 endpoints), hold 0.052 ns (0 endpoints), slew 1, capacitance 0
    eco repaired, round 1: setup 0.117 ns (0 endpoints), hold 0.058 ns (0 endpoints), slew 1, capacitance 0
    eco extracted, round 2: setup 0.097 ns (0 endpoints), hold 0.051 ns (0 endpoints), slew 1, capacitance 0

The first round's repair changed 26 cells and rerouted 457 nets to 0 violations with no antenna violation. The stage wrote ``5_4_eco.odb`` at 03:51 UTC (76 minutes from its restart, of which the detailed router took about 60). Its check on a fresh extraction, with the flow's, the functional and the shift constraints::

    eco check func: setup +0.097 ns, 0 endpoints; hold +0.046 ns, 0 endpoints
    eco check func: slew 1 pins, worst 0.7635 ns at clk_cfg_trunk_0_r1/A (limit 0.7500)
    eco check func: capacitance 0 pins, worst 0.0134 pF at u_cache.u_cache_bank3.u_macro/dout1[27] (limit 0.0276)
    eco check func: FAIL, setup 0, hold 0, slew 1, capacitance 0
    eco check shift: setup +19.217 ns, 0 endpoints; hold +0.046 ns, 0 endpoints
    eco check flow: setup +0.097 ns, 0 endpoints; hold +0.081 ns, 0 endpoints

Setup and hold pass in every mode; the check fails on one clock pin, 13.5 ps over the limit. Fill, final and GDS followed (6_final.gds at 03:58 UTC).

The clk_cfg trunk's first wire
------------------------------

``clk_cfg_trunk_0_r1/A`` is the end of ``clk_cfg_trunk_0_net``, the wire from the new buffer at the clk_cfg pin (``clk_cfg_trunk_0``, a clkbuf_16 at x 1,085 um on the south edge) to the trunk's one repeater halfway to the register file (x 1,067 um, y 1,140 um): the tree stage's trunk gives a wire a repeater for every 1,500 um (``CLOCK_REPEAT_LENGTH``), and this one is 1.1 mm. Its extracted capacitance is 0.251 pF. The routed database shows why its slew is high: the detailed router of the main flow laid it on met1 and met2 (264 um of met1 along the south edge, 1,071 um of met2 north, then met1 and met3 to the repeater), although global routing keeps clock nets on met3 and met4 (``flow/route.tcl``). Route 8's clk_cfg trunk began at the same repeater, driven through 0.238 pF of wire by the tree builder's buffer, at 0.476 ns.

The repair stage's clock-net step (``flow/eco.tcl``) found the net over the limit on ``5_route.odb`` and split it, but its two loads were the repeater and an antenna diode, and the split moved the diode to the driver's copy: the repeater stayed alone at the end of the same wire. Two changes follow for the next run, neither yet made or tried: the clock step counts no diode as a load, and a clock net over the limit with one load gets a clkbuf_16 at the midpoint of its wire, as signal nets do; and the trunk's repeat length is shortened so that no trunk wire of clk_cfg reaches 1 mm.

Worst paths of the repaired database (G4)
-----------------------------------------

``scripts/worst_paths.tcl`` run directly on ``5_4_eco.odb`` with the repair stage check's extraction (maximum rules at ss_100C_1v60, minimum at ff_n40C_1v95), one mode and corner a session, at three threads; the logs are kept beside the run (``aside/worst``). ``6_final.odb`` adds only fill cells to this database.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mode, corner, check
     - Worst
     - The ten worst, by class
   * - func, ss, setup
     - +0.097 ns
     - 10 logic, all in the lookup's tag compare: ``u_lookup.compare_tile_y[3]`` to ``compare_side[2]`` (+0.097), ``allocate_valid`` to ``allocate_slots[20]`` (+0.110), and ``compare_tile_x_next[2]`` to ``compare_side`` and the skid enables (+0.122 to +0.195)
   * - func, ss, hold
     - +0.175 ns
     - 9 frame-memory port (``fm_rsp_data`` into ``u_fill.response_data``), 1 logic (a reset synchroniser's output to a reset pin, +0.302)
   * - func, ff, setup
     - +3.337 ns
     - 10 frame-memory port (``fm_rsp_data`` into ``u_fill.response_data``)
   * - func and shift, ff, hold
     - +0.046 ns
     - 7 frame-memory port (``fm_rsp_data[105]`` the worst), 3 scan (scan-data pins)
   * - shift, ss, setup
     - +19.217 ns
     - 10 SRAM read data (cache banks 0 and 1, line buffer 3)
   * - shift, ff, setup
     - +22.453 ns
     - 10 SRAM read data
   * - scan inputs, ff, hold
     - +0.307 ns
     - ``scan_in[2]`` the worst, ``scan_in[0]`` the best at +0.824 ns; at ss +0.985 ns or more

No gate-enable, fill-bus or SRAM path is among the ten worst in ``func``; the SRAM read data, which bound route 6, lie behind the lookup's compare. The scan inputs' hold at ff is above the +0.05 ns that review finding G4 asks for. The worst hold at ff, +0.046 ns on ``fm_rsp_data[105]``, is a frame-memory input whose budget the interface sets; the repair stage repairs hold with a 0.06 ns margin on its estimates, and the rerouted, extracted database reads less (+0.051 ns in the stage's last round).

Clock report of the final database
----------------------------------

The hand-off's clock report (``build/handoff/clock_report.txt``: ``scripts/clock_report.tcl`` on ``6_final.odb`` with the hand-off's slow-corner SPEF, ss_100C_1v60, maximum RC, late derate)::

                       flops                            SRAM clock pins
    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    map         2.471     857   2.595   2.732   3.028       8   2.576   2.646   2.790   0.452
    lookup      2.305    1905   2.440   2.846   3.118       0       -       -       -   0.678
    cache       2.595     974   2.453   2.788   3.039      12   2.593   2.793   2.915   0.587
    out         2.267    1399   2.554   2.816   3.097       0       -       -       -   0.542
    ungated         -     154   2.442   2.613   2.777       0       -       -       -   0.335
    all             -    5289   2.440   2.802   3.118      20   2.576   2.734   2.915   0.678

    fm port        registers     min    mean     max  min-mean  max-mean
    launch                27   2.764   2.799   2.825    -0.038    +0.023
    capture              132   2.456   2.811   3.039    -0.346    +0.237

    clk_vid: west 1.540 to 1.707 (skew 0.167), east 1.506 to 1.814 (0.308), whole 0.308 ns
    clk_cfg 236 sinks, insertion 2.792 to 2.984
    PASS clk_core insertion: latest 3.118 ns, limit 3.5 ns
    FAIL clk_core skew: 0.678 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.814 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.167, east 0.308, whole 0.308 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%

clk_core's skew misses the specification's 0.6 ns by 0.078 ns. The same script on ``5_route.odb`` with the repair stage's first extraction reads 0.709 ns (latest 3.152 ns), so the spread comes from routing, not from the repair stage; the tree stage's estimate was 0.309 ns, and route 8 went from 0.311 ns estimated to 0.409 ns extracted. Timing reports of the two ends on the final database: ``u_lookup.allocate_slots[6]``, among the latest, hangs behind ``clk_core_trunk_2``, a clkdlybuf4s15 of 0.52 ns, ``clk_core_trunk_2_1`` and ``_1_0``, a clkbuf_2 of 0.22 ns and the gate copy ``u_cg_lookup.u_gate_32``; ``u_lookup.g_slot[1].count[7]``, among the earliest, behind ``clk_core_trunk_3``, ``_3_1`` (0.263 pF, 0.60 ns) and ``_3_1_0`` and the gate copy ``u_gate_45``, with no delay cell, 0.61 ns earlier. The trunk's balancing placed the delay cells to even out placement estimates (mean latency 2.605 to 2.833 ns after its third round), and the routed wires have moved the branches apart by more than route 8's did. Which trunk wires the router laid on met1 and met2, as it laid clk_cfg's first wire, has not been checked; that comparison, and balancing the trunk again on the extracted routed database in the repair stage, are the next steps. The item stands in ``signoff/pending`` under ``clock-report``. The layers of all clock nets were then counted in the DEF of each run's ``5_route.odb`` (``write_def``, route segments summed by layer). Route 10's 965 clock nets hold 35.5 mm of met1, 38.5 mm of met2, 24.7 mm of met3 and 21.7 mm of met4; route 8's 1,021 hold 33.7, 38.0, 25.8 and 22.9 mm. Global routing's ``set_routing_layers -clock met3-met4`` (``flow/route.tcl``) therefore holds in neither run: the leaf nets lie wholly on met1 and met2, and the trunk wires partly. On route 10 more trunk wire lies low than on route 8: ``clk_core_trunk_0_1_net`` has 865 of its 1,512 um on met1 and met2, ``clk_core_trunk_0_2_1_net`` 837 of 1,817 um, ``clk_core_trunk_2_0_net`` 695 of 1,550 um and ``clk_cfg_trunk_0_net`` 1,517 of 1,610 um, where route 8's most was 449 of 840 um on a clk_core trunk wire. The tree stage estimates clock wires with about the resistance of met3 and met4 (``flow/rc.tcl``: ``set_wire_rc -clock`` at 0.300e-03 and 0.385e-03 per um, against 1.665e-03 for met1 and met2 in ``set_layer_rc``), so trunk wires that the router lays on met1 and met2 come out slower than estimated, and the trunk's balance moves with them. Why the clock layers are not kept is the first thing to find.

Record of figures, hand-off and sign-off
----------------------------------------

The hand-off ran from 03:59 UTC to about 04:14 UTC. Its record (``build/handoff/PROVENANCE``) names the database ``6_final.odb``, SHA-1 61231da6982729a67d2b7ab81fbf0cc2d7dd61b9. The views written before 04:00 name commit 0447343; those written after the clone moved to b901337 (the pending list) name ``b901337...-modified``, since ``runs/signoff.csv`` in the clone was then being rewritten by the record run below. No view script or stage input differs between those commits.

Since the new constraints and the new tree moved the recorded figures (one exception more, setup and hold slack), ``signoff run --only placement,routing,power,slack,exceptions --record -j 4`` ran on route 10's final database beside the hand-off, from 03:59 to 04:10 UTC, with its own ``--out``. It wrote the figures to ``runs/signoff.csv`` (cell area 582,257 um2, wire 3,336 mm, power 163.8 mW, setup +0.097 ns, hold +0.046 ns, 12 exceptions on 7,878 endpoints), which was committed (7eac551) and brought into the clone before the full run's record check read it. The record run itself failed its slack group only on the setup row of ``signoff/pending`` that it still read, which the clone had dropped by the time the full run started.

``make signoff``'s ``signoff run -j 8`` (about 04:14 to 05:06 UTC; with the slew rows of ``signoff/pending`` in place from b901337 on, and ``runs/signoff.csv`` of 7eac551 read at its end) ends in::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst clk_cfg_trunk_0_r1/A 0.7635 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst clk_cfg_trunk_0_r1/A 0.7635 ns (at most 0.75)
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN cobarin_wrp (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup +0.097 ns (func, ss), +2.801 ns (tt), +3.337 ns (ff), shift +19.217 ns at ss; hold +0.175 ns at ss, +0.082 ns at tt, +0.046 ns at ff in both modes; IR drop 0.56% (10.0 mV); power 163.8 mW, of which 98.6 mW in the SRAM macros (estimate); 0 DRC markers; sign-off's clock skew 0.645 ns and port skew 0.343 ns, within its own limits; clock-pin slew 121 ps at tt; 59,330 placed cells, 45.8% utilization; mutants 86.7% and 90.0% in control logic. The lock check is not applicable beside the clone, as on route 8.

Own checks
----------

``make signoff``'s own checks (05:06 to 05:25 UTC, the clone at a21023a) on ``6_final.odb``::

    provenance             pass
    scan-sim               pass
    scan-sim-case          pass
    scan-input-case        pass
    xcheck                 pass
    xcheck-case            pass
    clock-report           open
    clock-report-case      pass
    check-floorplan        pass
    check-floorplan-case   pass
    check-floorplan-outline-case pass
    check-power-sources    pass
    check-views            open
    check-views-case       pass
    eco-check              open
    eco-check-case         pass

Scan shift passes through all 8 chains of the final netlist (6,220 flops, 1,138 cycles, 2,884 bits checked), and the four-state reset simulation finds no X or Z in 9,159 output checks. The floorplan check passes with the walk through the built tree (commit f7cf518), its first run inside a whole ``make signoff``: core 1.400:1, die 1.3999:1, 5,289 clk_core registers with the furthest 1,395 um from the pin. The clock report is open on clk_core's skew (above), and the repair stage's check on the slew pin.

The view check was open on 16 figures only, all in ``func``: the setup of the eight scan inputs, which the flat parent timed (``flat 12.436 ns, model none`` for ``scan_in[0]`` at ff) though the functional constraints take them as false for setup, so the models have no arc for them. Every figure that both sides hold agreed within 18 ps: the clk_cfg ports, 0.020 to 0.038 ns off on route 8's views, now agree, with the pin's net of clk_cfg ending at the new buffer. Commit b277149 keeps a false path from input ports in the check's parent, as a false path through the instance's pins. ``make check-views VIEWS_RUN=/var/cache/cobarin_run10/build`` in a checkout of main with that script (05:30 to 05:37 UTC) compared the run's record with the checkout, took the run's own views and passed in both modes at every corner: worst difference 0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80, 0.009 ns at ff_n40C_1v95, insertion within 1 ps, the LEF as in the GDS. ``make check-views-case`` on the same views with the same script (05:37 to 05:41 UTC) fails, as it must, on the moved pin, on the clock period and on the slowed arc (``out_valid`` setup 0.43 to 0.45 ns off). The ``check-views`` row leaves ``signoff/pending``.

