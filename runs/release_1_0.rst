Release 1.0
===========

Release 1.0 is the database of route 14, one whole ``make signoff`` at commit 6ecc2a7, the release commit. The run was made in a fresh clone of main (``/var/cache/cobarin_rel/wrp``) with an empty build folder under ``/var/cache`` and a copy of the locked limits beside the clone, so that the lock check applies, at the flow's pinned thread counts (twelve threads in the back end and the repair stage, ``signoff run -j 8``). It started at 04:22:22 UTC on 2026-12-23 and ended at 09:34:28 UTC with status 0. The clone stayed at 6ecc2a7 throughout, and no file of it was changed. Its database is ``6_final.odb`` with SHA-1 34e71e838ed962ec1e30aaac4091d3c7c34fd0f5. Route 13 (runs/back_15.rst) was the first run to sign the block off; route 14 repeats it at one commit, with the lock beside it and with the own checks passing inside the run.

Up to the routed database and through the repair stage every figure read equals route 13's: the synthesized netlist and the final netlist are equal to route 13's once the clone's folder name, which synthesis writes into some net names, is replaced; every line of every stage log up to the routed database differs only in run time, memory and the database checksum, which follows those names; and every line that the repair stage prints is route 13's, from its first report (``eco before: setup -0.272 ns (62 endpoints), hold -0.003 ns (1 endpoints), slew 71, capacitance 0``) through its guides for the same five clock-step nets and its one ``DRT-1231`` retry to its three extraction rounds (-0.223, -0.009 and +0.033 ns of setup) and its check. The hand-off views equal route 13's but for the commit and date in their first lines, the clock report is byte for byte route 13's, and so is the routed picture. The run took less time than route 13: 57 minutes of detailed routing against 80, and 109 minutes of repair stage against 126, since the project's CI ran beside route 13's routing and nothing as heavy ran beside route 14's.

Stages and times
----------------

Times are UTC on 2026-12-23, from the dates of route 14's result and log files, read once a minute while the run went, and from its logs. Beside the run, up to the routed database, only light read-outs ran (OpenSTA sessions at two threads on route 13's views, for the integration notes, from about 04:30 to 05:05 UTC). ``signoff run --release`` ran beside the hand-off and ``make signoff``'s own ``signoff run`` (07:59 to 08:56 UTC), and the worst-path, picture and diode read-outs at three threads beside the latter (09:05 to 09:12 UTC). None of these wrote into the clone's files or its flow folders.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (UTC)
     - Result
   * - SRAM views, synthesis
     - 04:22 to 04:23
     - 45,133 cells (sign-off count); netlist equal to route 13's
   * - Floorplan, macros, taps, grid
     - 04:23 to 04:24
     - die 3,274.74 x 2,339.2 um, 1.400:1
   * - Global placement
     - 04:24 to 04:33 (8:18)
     - scan chains stitched, port buffers at the pins
   * - Repair after placement, detailed placement
     - 04:33 to 04:37
     - SRAM pin buffers, then repair buffers
   * - Clock tree
     - 04:37 to 04:40 (2:47)
     - scripted trunk and leaf balancing, hold repair
   * - Global routing
     - 04:40 to 05:00 (19:40)
     - no overflow after 17, 18 and 16 extra iterations in its three routes; 1,629 and 725 diodes in the two antenna repairs
   * - Detailed routing
     - 05:00 to 05:58 (57:30)
     - 0 violations (34,981 after the first iteration); the router's antenna rounds added 70 diodes and 1, each routed again to 0 violations
   * - Repair stage
     - 05:59 to 07:49 (109 min)
     - -0.272 ns and 71 slew pins before; three extract-repair-reroute rounds, +0.033 ns after the third
   * - Repair stage's check
     - 07:49 to 07:54
     - PASS in flow, func and shift
   * - Fill, final, GDS
     - 07:54 to 07:59
     - ``6_final.odb``, ``6_final.gds``
   * - Hand-off views
     - 07:59 to 08:20
     - record names 6ecc2a7
   * - ``signoff run --release -j 6`` (beside the rest)
     - 07:59 to 08:56
     - SIGNOFF PASS, 30 groups
   * - ``signoff run -j 8`` of ``make signoff``
     - 08:20 to 09:14
     - SIGNOFF PASS, 30 groups
   * - Own checks
     - 09:14 to 09:34
     - every check and bad case passes; ``make signoff`` ends with status 0 at 09:34:28

Verdicts
--------

``signoff run signoff/cobarin_wrp.toml --release -j 6 --out build/signoff/release`` in the clone, 07:59 to 08:56 UTC, exit status 0::

    PASS  lock         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run -j 8 --out build/signoff/full`` of ``make signoff``, 08:20 to 09:14 UTC::

    SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compares the project's limits with the locked copy beside the clone and passes; frozen, rebuilt, levels and faults have nothing to judge, since the configuration lists no frozen file, rebuilt view, hardened block or fault. ``signoff lock`` in the working checkout at commit 977fd0a passes (``LOCK PASS``, 0 of 1 locked files missing or changed). ``signoff/pending`` is empty. The two runs' reports (``report.json``) give the same 93 figures, but for the wall time of the RTL simulation, and each figure equals route 13's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Route 14 (both runs)
   * - Setup, func
     - +0.033 ns at ss_100C_1v60, +2.820 ns at tt_025C_1v80, +3.326 ns at ff_n40C_1v95
   * - Setup, shift
     - +19.379 ns at ss_100C_1v60, +21.601 ns at tt_025C_1v80, +22.511 ns at ff_n40C_1v95
   * - Hold, both modes
     - +0.240 ns at ss_100C_1v60, +0.108 ns at tt_025C_1v80, +0.054 ns at ff_n40C_1v95
   * - Clocks
     - sign-off's clock skew 0.411 ns, port skew 0.209 ns, clock-pin slew 121 ps at tt_025C_1v80
   * - IR drop, power
     - 0.56% (10.0 mV); 163.8 mW at tt_025C_1v80 on the bench workload, 98.6 mW of it in the SRAM macros (estimate)
   * - Layout
     - 59,340 placed cells, 45.8% utilization, 582,424 um2 of cells, 3,336 mm of wire (met1 1,001 mm, met2 1,153 mm, met3 761 mm, met4 421 mm); 0 DRC markers, 0 router violations, LVS clean
   * - Function
     - 45,133 synthesized cells, 63.5 Mpixel/s, 17 of 17 bench items, 24 of 24 gate-level items, 100% lines and branches, mutants 86.7% and 90.0% in control logic

Own checks
----------

The own checks of ``make signoff`` (``build/signoff/own.txt``), at 6ecc2a7, 09:14 to 09:34 UTC, on ``6_final.odb``::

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
    eco-check-case         pass

``make signoff`` ended at 09:34:28 UTC with status 0. The record of stage inputs in the hand-off's ``PROVENANCE`` equals the checkout's. Scan shift passes through all 8 chains of the final netlist (``SCAN SHIFT PASS: 8 chains, 1138 cycles, 2884 bits checked``; 6,220 of 6,220 scan flops, clk_core chains of 881 and 882 flops). The four-state reset simulation finds no X or Z (``XCHECK PASS: 9159 output checks``). The floorplan check passes (die 1.3999:1 against 1.400:1 within 0.001, 5,289 clk_core registers with the furthest 1,395 um from the pin). The view check passes on route 14's own views in both modes at every corner (worst difference 0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80, 0.009 ns at ff_n40C_1v95; the LEF as in the GDS), and its bad cases fail on the moved pin, the clock period and the slowed arc. The repair stage's check passes, and its bad case, which makes ``wire36190`` (driving 887 um) a buf_1 and removes a wire, makes it fail as it must::

    eco check flow: slew 3 pins, worst 3.3113 ns at u_cg_map.u_gate_31/SCE (limit 0.7500)
    eco check flow: capacitance 1 pins, worst 0.1815 pF at wire36190/X (limit 0.0815)
    eco check flow: FAIL, setup 0, hold 0, slew 3, capacitance 1
    eco check flow: 1 nets without a wire

Worst paths
-----------

``scripts/worst_paths.tcl`` run directly on route 14's ``5_4_eco.odb`` with the repair stage check's extraction (maximum RC at ss_100C_1v60, minimum at ff_n40C_1v95), one mode and corner a session, at three threads, after ``signoff run --release`` ended (the worst-paths target's commands, with the run's paths). ``6_final.odb`` adds only fill cells to this database. Every line printed equals route 13's (runs/back_15.rst).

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

No gate-enable, fill-bus or SRAM path is among the ten worst in ``func``. The scan inputs' hold at ff is above the +0.05 ns that review finding G4 asks for.

Clock report
------------

The hand-off's clock report (``build/handoff/clock_report.txt``: ``scripts/clock_report.tcl`` on route 14's ``6_final.odb`` with the hand-off's slow-corner SPEF, ss_100C_1v60, maximum RC, late derate)::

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

The report is byte for byte route 13's. clk_core's skew is 0.432 ns against the 0.6 ns of the specification, and its latest sink 3.138 ns against 3.5 ns.

Slew, capacitance and antennas
------------------------------

Sign-off's electrical check (``report.json`` of both runs) counts no pin over its limit at any corner, in either mode:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Corner
     - Pins over
     - Worst slew (limit 0.75 ns)
     - Worst capacitance (limit 27.56 fF)
   * - ss_100C_1v60
     - 0 slew, 0 capacitance
     - 0.1663 ns, ``u_pixel_fifo.u_pixel_fifo0.u_macro/addr1[2]``
     - 13.37 fF, ``u_cache.u_cache_bank3.u_macro/dout1[27]``
   * - tt_025C_1v80
     - 0 slew, 0 capacitance
     - 0.09778 ns, the same pin
     - 13.41 fF, the same pin
   * - ff_n40C_1v95
     - 0 slew, 0 capacitance
     - 0.07053 ns, the same pin
     - 13.07 fF, the same pin

Sign-off names SRAM pins as the worst. The repair stage's check, over every pin of its own extraction, reads the worst slew at 0.6741 ns on a clock buffer's input (``clk_core_trunk_3_3_0/A``) and the worst capacitance at 0.0134 pF on the same SRAM output, at ss_100C_1v60. No port meets logic without a buffer. The final database holds 2,439 antenna diodes (a count of the diode cells in ``6_final.odb``, by a script run directly): 1,629 and 725 from the two global routes' antenna repairs, 71 from the detailed router's rounds and 14 from the repair stage, and sign-off's antenna check finds no net that breaks a rule.

Views
-----

The text and tables below are printed by ``make release-text RELEASE_RUN="route 14" RELEASE_FORMAT=rst`` (``scripts/release_text.py``) in route 14's clone after its view check, from the hand-off record and the view check's results; the database path is the run's own. The abstract has the die of 3,274.74 x 2,339.2 um (1.400:1). The SPEF views are at ss_100C_1v60 (maximum RC), tt_025C_1v80 (nominal) and ff_n40C_1v95 (minimum RC), and each view's timing comes from a session with one corner loaded.

The hand-off views of ``cobarin_wrp`` come from run "route 14", database ``/var/cache/cobarin_rel/wrp/build/flow/results/sky130hd/cobarin_wrp/base/6_final.odb`` (SHA-1 34e71e838ed962ec1e30aaac4091d3c7c34fd0f5), and were written at commit 6ecc2a7. The view check passes: 6 of 6 mode and corner timings agree with the flat timing within 20 ps, the GDS comparison passes and the checksums in ``PROVENANCE`` match the files. The clock report passes. The text and tables here were generated by ``scripts/release_text.py`` from ``build/handoff`` and ``build/views_check/views``.

.. list-table:: Hand-off views ("route 14")
   :header-rows: 1
   :widths: 36 22 42

   * - File
     - Commit
     - SHA-1
   * - ``cobarin_wrp.gds``
     - 6ecc2a7
     - ``bc571ca8928a55d2e80dcdfa8115bceb09298eb1``
   * - ``cobarin_wrp.lef``
     - 6ecc2a7
     - ``72d27f2c6080c41fdb34eefa41a0ba35da4072a5``
   * - ``cobarin_wrp.v``
     - 6ecc2a7
     - ``2ce031f050083479b98b18cc9dd1f9aabd80d319``
   * - ``cobarin_wrp_ss_100C_1v60.spef``
     - 6ecc2a7
     - ``5ac3eac2609c7b10ec4bafeed756e2cb8014893d``
   * - ``cobarin_wrp_tt_025C_1v80.spef``
     - 6ecc2a7
     - ``57598531332ed784008f8cccaaffd8fb76055624``
   * - ``cobarin_wrp_ff_n40C_1v95.spef``
     - 6ecc2a7
     - ``54ff2c11dddfa18fafe9fec60e45f551f4fd0e12``
   * - ``cobarin_wrp_func_ss_100C_1v60.lib``
     - 6ecc2a7
     - ``72e84700f1c0679aa50947614b0da57f168bddaa``
   * - ``cobarin_wrp_func_tt_025C_1v80.lib``
     - 6ecc2a7
     - ``8bf8358e0b542b1fe1c20e52079054404c73e213``
   * - ``cobarin_wrp_func_ff_n40C_1v95.lib``
     - 6ecc2a7
     - ``dd3e5b7aa3a45112fee3f0cfd2deeb8908a8ee2a``
   * - ``cobarin_wrp_shift_ss_100C_1v60.lib``
     - 6ecc2a7
     - ``f732a17cb5ab530579df515c196d16d6308a986b``
   * - ``cobarin_wrp_shift_tt_025C_1v80.lib``
     - 6ecc2a7
     - ``49a9098eb5f4800618d91780673cef95be4070d4``
   * - ``cobarin_wrp_shift_ff_n40C_1v95.lib``
     - 6ecc2a7
     - ``d44c9fef307f71975690af25a283005aeca1f141``
   * - ``cobarin_wrp_func.sdc``
     - 6ecc2a7
     - ``cb7bc9a7ce4d6170f3267467546030fc3ffe181b``
   * - ``cobarin_wrp_shift.sdc``
     - 6ecc2a7
     - ``c84511951282fa4828fc0eec715e397619486c6f``
   * - ``clock_report.txt``
     - 6ecc2a7
     - ``8b63e3e576699f27e5f78d2a12d8070bb12c74a0``

.. list-table:: Clock report by region ("route 14", ss_100C_1v60)
   :header-rows: 1
   :widths: 14 16 10 26 20 14

   * - clk_core region
     - Latest gate copy (ns)
     - Flops
     - Flops min / mean / max (ns)
     - SRAM clock pins min / max (ns)
     - Skew (ns)
   * - map
     - 2.719
     - 857
     - 2.771 / 2.887 / 3.042
     - 2.769 / 3.039
     - 0.273
   * - lookup
     - 2.346
     - 1,905
     - 2.718 / 2.934 / 3.080
     - -
     - 0.363
   * - cache
     - 2.737
     - 974
     - 2.707 / 2.935 / 3.042
     - 2.783 / 3.055
     - 0.349
   * - out
     - 2.268
     - 1,399
     - 2.750 / 2.927 / 3.113
     - -
     - 0.363
   * - ungated
     - -
     - 154
     - 2.804 / 2.981 / 3.138
     - -
     - 0.335
   * - all
     - -
     - 5,289
     - 2.707 / 2.926 / 3.138
     - 2.769 / 3.055
     - 0.432

clk_vid reaches its 695 registers at 1.507 to 1.800 ns (west 0.165 ns of skew, east 0.293 ns) and clk_cfg its 236 at 2.722 to 2.915 ns. The frame-memory port registers lie -0.219 to +0.112 ns from the mean of all clk_core sinks, 2.926 ns. Of the clk_core flops, 97.1% (5,135 of 5,289) are behind a regional gate.

.. list-table:: Clock targets ("route 14")
   :header-rows: 1
   :widths: 24 60 16

   * - Target
     - Measured
     - Status
   * - clk_core insertion
     - latest 3.138 ns, limit 3.5 ns
     - met
   * - clk_core skew
     - 0.432 ns over all regions and port registers, limit 0.6 ns
     - met
   * - clk_vid insertion
     - latest 1.800 ns, limit 3.0 ns
     - met
   * - clk_vid skew
     - west 0.165, east 0.293, whole 0.293 ns, limit 0.5 ns
     - met
   * - gated share
     - 97.1%, limit 85%
     - met

.. list-table:: View check ("route 14"), worst difference, model minus flat
   :header-rows: 1
   :widths: 14 12 18 18 12 14 12

   * - Corner
     - Mode
     - Input setup / hold
     - Output setup / hold
     - Insertion
     - Figures over 20 ps
     - Verdict
   * - ss_100C_1v60
     - func
     - -0.018 / +0.017 ns
     - -0.005 / +0.005 ns
     - +0.002 ns
     - 0 of 1,200
     - pass
   * - ss_100C_1v60
     - shift
     - -0.018 / +0.017 ns
     - -0.005 / +0.005 ns
     - +0.002 ns
     - 0 of 1,216
     - pass
   * - tt_025C_1v80
     - func
     - -0.014 / +0.013 ns
     - -0.003 / +0.003 ns
     - +0.001 ns
     - 0 of 1,200
     - pass
   * - tt_025C_1v80
     - shift
     - -0.014 / +0.013 ns
     - -0.003 / +0.003 ns
     - +0.001 ns
     - 0 of 1,216
     - pass
   * - ff_n40C_1v95
     - func
     - -0.009 / +0.008 ns
     - -0.002 / +0.002 ns
     - +0.000 ns
     - 0 of 1,200
     - pass
   * - ff_n40C_1v95
     - shift
     - -0.009 / +0.008 ns
     - -0.002 / +0.002 ns
     - +0.000 ns
     - 0 of 1,216
     - pass

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Figure
     - Cause
   * - Setup margin
     - +0.033 ns in ``func`` at ss_100C_1v60, ``u_lookup.allocate_valid`` to ``allocate_slots[20]``
     - met, but thin: the repair stage's clock step evens clk_core out and made the lookup's latest capture branch earlier (route 10, before the step: +0.097 ns on the lookup's compare)
   * - Hold margin
     - +0.054 ns at ff_n40C_1v95 in both modes, ``fm_rsp_data[21]`` and ``[38]`` into ``u_fill.response_data``
     - met, but below the repair stage's 0.06 ns hold margin on its own estimates; the check's flow constraints read +0.040 ns
   * - Repair stage rounds
     - all three extract-repair-reroute rounds used (-0.223, then -0.009, then +0.033 ns)
     - the second round's reroute left one endpoint at -0.009 ns; the stage has no round in hand
   * - ``DRT-1231`` in the repair stage
     - one stop in the first detailed route, at ``u_gate_ctrl.field_count[13]$_DFFE_PN0P_/RESET_B``
     - a pin without an access point after the incremental route; the stage removes the 22 wires there and routes again
   * - Nets without guides
     - five clock-step nets (``clkbalance_1``, ``4``, ``6``, ``9``, ``10``) get no guide from the incremental global route
     - not traced; the stage gives them guides of its own before each detailed route
   * - SRAM timing and power
     - 98.6 mW of the 163.8 mW; SRAM read paths in setup
     - estimates, since the macros have typical views only
   * - Run time
     - 5 hours 12 minutes for ``make signoff`` on a 15-core machine, with the release run beside its hand-off and sign-off
     - detailed routing and the repair stage's three reroutes are most of it

Rebuilding
----------

``git checkout 6ecc2a7 && make signoff`` in a clean checkout, with an empty build folder, rebuilds the database, the views and their checks at the flow's pinned thread counts, and ``signoff run signoff/cobarin_wrp.toml --release -j 6 --out build/signoff/release`` then judges the release. The flow is deterministic at these thread counts: route 14 repeated route 13 figure for figure. The lock check applies where the locked limits stand beside the checkout, as they did here, and is not applicable elsewhere. ``make handoff VIEWS_RUN=DIR`` and ``make check-views VIEWS_RUN=DIR`` remake the views and their check from a finished run's build folder without remaking a stage, and stop when the run's record differs from the checkout.
