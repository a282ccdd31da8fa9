Release 1.1
===========

Release 1.1 is the MAP_PEAK change: an ECO on release 1.0's repaired routed database (``5_4_eco.odb``) that adds the ``MAP_PEAK`` register at 0x088, sets revision 0x02 in ``ID`` and removes the resets of the status handshake's data (``stat_data``, ``stat_clear``; review row J10). Its database is the ECO's ``6_final.odb`` (SHA-1 ee638b4f4bdcec18ca993f218b2c1bbb985f0712), made and judged by one whole ``make signoff`` at commit 50c022a, the release commit, which ended with status 0.

The run was made in a fresh clone of main (``/var/cache/cobarin_rel/wrp``), with a copy of the locked limits beside the clone, so that the lock check applies, and at the flow's pinned thread counts (twelve threads in the ECO's layout stage, ``signoff run -j 8``). It started at 07:01:24 UTC on 2026-12-24 and ended at 09:13:04 UTC (2 hours 12 minutes). The clone stayed at 50c022a throughout, and no file of the checkout was changed.

The clone's build folder was not empty at the start. It held a copy of the base's flow results up to its repaired routed database (``5_4_eco.odb``) and the repair stage's extractions, made earlier the same day by ``make eco`` in the working build folder, from an empty folder, as the base of the ECO's trial 11 (runs/eco_map_peak_2.rst), with stage inputs equal to 50c022a's. The ECO's own results were not copied. ``make signoff`` compared each stage's recorded inputs by content and remade nothing up to ``5_4_eco.odb``; the hand-off record's comparison with the checkout's stage inputs (``provenance`` among the own checks) passes. Synthesis of that base ran in another folder, whose name synthesis writes into 390 net names of the netlist. So the base's GDS, SPEF and netlist differ from route 14's files in those names. Its clock report is byte for byte route 14's (the same SHA-1), ``scripts/model_figures.py`` gives route 14's model figures from its timing models, and its sign-off figures of timing, clocks, power, IR drop and layout equal route 14's in runs/release_1_0.rst. Of the 14 figures that ``runs/signoff.csv`` records for the base, 13 are equal and timed endpoints read 38,234 against 38,215 recorded, within the record group's tolerance; that difference was not traced.

Everything after ``5_4_eco.odb`` ran inside the run: the base's repair-stage check, fill, final, GDS, hand-off views, sign-off and own checks, then the whole ECO from the patched copy of the design to its sign-off and own checks. Every line of the ECO's layout log that starts with ``eco``, or reports slack or router violations, is equal to that of its run in the working build folder (runs/eco_map_peak_2.rst), and its final DEF is equal to that run's. The one difference in the database is intended: the stage now clears the base cells' dont_touch marks, which it sets for its repairs, before it writes the database. A read-out of the final database counts no instance and no net marked dont_touch.

Stages and times
----------------

Times are UTC on 2026-12-24, from the dates of the run's result, stamp and log files, and from its logs. ``signoff run signoff/cobarin_wrp_map_peak.toml --release -j 6`` ran in the clone, beside ``make signoff``'s own ECO sign-off, from 08:29:43 to 09:01:37 UTC, into ``build/signoff/map_peak_release``. From 07:25 to 07:39 UTC the project's CI ran at three jobs in another clone, at commit de76f4d. The read-outs below (cells, worst paths, model comparisons) ran in OpenROAD and Python sessions outside the clone, at two to four threads, beside the ECO's hand-off, sign-off and own checks from 08:40 UTC, each reading only files that the run had finished; the release text ran in the clone after the run ended. None of these wrote into the clone's checkout or its flow folders.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Stage
     - Time (UTC)
     - Result
   * - Base: repair stage's check
     - 07:01 to 07:03
     - PASS in flow, func and shift (setup +0.033 ns, hold +0.040 ns in the flow's constraints)
   * - Base: fill, final, GDS
     - 07:03 to 07:07
     - ``6_final.odb``, ``6_final.gds``
   * - Base: hand-off views
     - 07:07 to 07:18
     - record names 50c022a; clock report byte for byte route 14's
   * - Base: ``signoff run -j 8``
     - 07:18 to 07:46
     - ``SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - Base: own checks
     - 07:46 to 07:56
     - every check and bad case passes (16 of 16)
   * - ECO: patched copy, netlist patch
     - 07:56
     - ``build/eco/map_peak/src``, ``netlist.tcl``
   * - ECO: layout stage
     - 07:56 to 08:12 (16 min)
     - 300 cells added, 0 removed, 0 moved, 0 resized, 381 nets rerouted; 0 router violations, no antenna net
   * - ECO: extraction, repair-stage check
     - 08:12 to 08:15
     - PASS in flow, func and shift
   * - ECO: fill, final, GDS; synthesis of the patched RTL
     - 08:15 to 08:19
     - ``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``
   * - ECO: hand-off views
     - 08:19 to 08:30
     - record names 50c022a
   * - ECO: ``signoff run -j 8``
     - 08:30 to 09:02
     - ``SIGNOFF PASS cobarin_wrp_map_peak: 32 passed; not applicable: rebuilt, levels``
   * - ECO: own checks
     - 09:02 to 09:13
     - every check and bad case passes (14 of 14); ``make signoff`` ends with status 0 at 09:13:04

Verdicts
--------

``signoff run signoff/cobarin_wrp_map_peak.toml --release -j 6 --out build/signoff/map_peak_release`` in the clone, 08:29:43 to 09:01:37 UTC, exit status 0. Every group that judged::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cobarin_wrp_map_peak: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/cobarin_wrp_map_peak.toml -j 8 --out build/signoff/map_peak`` of ``make signoff``, 08:29:36 to 09:01:39 UTC, ends in the same line. Rebuilt and levels have nothing to judge, since the configuration lists no rebuilt view and no hardened block. The record group compares the figures with the ECO's rows of ``runs/signoff.csv`` and passes. The two runs' reports give the same 98 figures but for the wall time of the RTL simulation (4.58 and 4.32 s). ``signoff/pending`` is empty.

The base's ``signoff run -j 8`` in the same run ends in ``SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the lock check passing, so release 1.0's database, rebuilt at the release commit, still signs off.

Figures beside release 1.0
--------------------------

Release 1.0's figures are those of the base's sign-off in this run, which equal route 14's (runs/release_1_0.rst). Release 1.1's are those of the ECO's sign-off reports. Timing is on extracted parasitics with 5% derates, at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with minimum RC.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.0 (base)
     - Release 1.1 (MAP_PEAK ECO)
   * - Setup, func
     - +0.033 ns ss, +2.820 ns tt, +3.326 ns ff
     - +0.025 ns ss, +2.819 ns tt, +3.325 ns ff
   * - Setup, shift
     - +19.379 ns ss, +21.601 ns tt, +22.511 ns ff
     - +19.380 ns ss, +21.600 ns tt, +22.511 ns ff
   * - Hold, both modes
     - +0.240 ns ss, +0.108 ns tt, +0.054 ns ff
     - +0.242 ns ss, +0.110 ns tt, +0.051 ns ff
   * - Sign-off's clock skew, port skew, clock-pin slew (tt)
     - 0.411 ns, 0.209 ns, 121 ps
     - 0.440 ns, 0.211 ns, 124 ps
   * - clk_core insertion and skew (clock report, ss)
     - latest 3.138 ns, skew 0.432 ns
     - latest 3.170 ns, skew 0.462 ns
   * - Gated clk_core flops
     - 97.1% (5,135 of 5,289)
     - 96.9% (5,135 of 5,301)
   * - Power at tt_025C_1v80, bench workload
     - 163.8 mW (SRAM macros 98.6 mW, clock 18.8 mW)
     - 164.0 mW (SRAM macros 98.6 mW, clock 18.8 mW)
   * - Static IR drop
     - 0.556% (10.0 mV)
     - 0.557% (10.0 mV)
   * - Registers, synthesized cells
     - 6,220; 45,133
     - 6,233; 44,391 (synthesis of the patched RTL, for equivalence only)
   * - Placed cells, cell area, utilization
     - 59,340; 582,424 um2; 45.79%
     - 59,640; 585,992 um2; 45.84%
   * - Signal wire, vias
     - 3,336 mm (met1 1,001, met2 1,153, met3 761, met4 421); 434,594
     - 3,389 mm (met1 1,014, met2 1,174, met3 768, met4 432); 437,712
   * - DRC, LVS, router, antennas
     - 0 markers, clean, 0, pass
     - 0 markers, clean, 0, pass
   * - Bench, coverage, mutants
     - 17 of 17, 63.5 Mpixel/s; 100% lines and branches; 86.7%, 90.0% in control logic
     - 17 of 17, 63.5 Mpixel/s; 100% lines and branches; 90.0%, 95.0% in control logic
   * - Crossings, timed endpoints
     - 2,022; 38,234
     - 2,034; 38,160
   * - Frozen figures and ECO goals
     - -
     - cells_added 292 (at most 400), cells_moved 0 (at most 0), cells_removed 0, cells_resized 0, nets_rerouted 636 (at most 5,000); frozen passes (5 of 5: placement, pins, pin order, outline, ports)
   * - Planted faults
     - -
     - 9 of 9 fail the bench

Causes of the differences:

- Setup: the worst setup path in ``func`` at ss_100C_1v60 is the base's own, ``u_lookup.allocate_valid`` to ``u_lookup.allocate_slots[20]``, 8 ps worse than in release 1.0. The ECO added no cell on it, and the lookup region's clock arrivals moved by 2 ps at most (clock report below); the rest of the difference was not traced.
- Hold: the minimum is the base's ``fm_rsp_data[21]`` into ``u_fill.response_data[21]``, 3 ps worse, on the same kind of small clock shift; the port's delays are counted from the mean clk_core arrival, which rose by 2 ps with the new sinks.
- Clocks: of the clock nets, only leaf nets changed (a read-out of each clock tree's nets, their sinks and wire in both databases). The ungated clk_core leaf ``clk_core_ungated_1_leaf1`` took the 12 new clk_core registers, from 11 to 23 sinks with 2.4 times its wire, which moved the ungated region's latest sink from 3.138 to 3.170 ns and its mean from 2.981 to 3.004 ns, and with them clk_core's skew from 0.432 to 0.462 ns and sign-off's clock skew from 0.411 to 0.440 ns. The other regions moved by 4 ps at most. The clk_cfg leaf ``clk_cfg_3_leaf1`` took ``stat_clear[2]`` (22 to 23 sinks, 31% more wire), and clk_cfg's arrivals moved from 2.722 to 2.915 ns to 2.743 to 2.983 ns; why its earliest sink also moved by 21 ps was not traced. Three leaf nets of clk_core and two of clk_cfg were rerouted with a few percent more or less wire.
- Gated share: the 12 new clk_core registers are on the ungated clock, where ``STATUS`` is captured (review row J1), so the share fell from 97.1% to 96.9% (5,135 of 5,301).
- Power: +0.18 mW, from switching (+0.11 mW) and internal power (+0.07 mW) of the new cells and the 53 mm of added wire; leakage and the macros' power are unchanged within 4 uW.
- IR drop: the worst VSS drop rose with the current, from 10.005 to 10.023 mV, at the same clk_core trunk buffer (``clk_core_trunk_2_2_1``); VDD's rose from 9.91 to 9.93 mV.
- Cell counts: 300 added (section below); synthesis of the patched RTL gives 44,391 cells against 45,133 for the base, but that netlist serves equivalence only and places nothing.
- Wire: the signal wire grew by 53 mm (1.6%) over 636 rerouted nets, the 381 nets that the stage routed again and the nets whose wires the router moved around them.

.. list-table:: clk_core by region, ss_100C_1v60 (hand-off clock reports of the base and the ECO in this run), flops min / mean / max
   :header-rows: 1
   :widths: 16 12 30 12 30

   * - Region
     - Flops 1.0
     - Release 1.0 (ns)
     - Flops 1.1
     - Release 1.1 (ns)
   * - map
     - 857
     - 2.771 / 2.887 / 3.042
     - 857
     - 2.774 / 2.889 / 3.042
   * - lookup
     - 1,905
     - 2.718 / 2.934 / 3.080
     - 1,905
     - 2.718 / 2.936 / 3.081
   * - cache
     - 974
     - 2.707 / 2.935 / 3.042
     - 974
     - 2.707 / 2.939 / 3.042
   * - out
     - 1,399
     - 2.750 / 2.927 / 3.113
     - 1,399
     - 2.751 / 2.927 / 3.113
   * - ungated
     - 154
     - 2.804 / 2.981 / 3.138
     - 166
     - 2.808 / 3.004 / 3.170
   * - all (skew)
     - 5,289
     - 2.707 / 2.926 / 3.138 (0.432)
     - 5,301
     - 2.707 / 2.929 / 3.170 (0.462)

Cells that the change adds
--------------------------

``scripts/eco_cells.tcl`` (``make map-peak-cells``), run directly on the clone's base ``5_4_eco.odb`` and ECO ``6_final.odb``: 300 cells added, 0 removed, and every one of the 59,350 base cells (fill, tap and decap cells aside) has its master, place and orientation. Sign-off's cells_added of 292 leaves out the 8 antenna diodes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Kind
     - Cells
     - Masters
   * - Next-state logic of the patch
     - 112
     - nand2_1 13, nand3_1 13, inv_1 12, a21o_1 9, xor2_1 6, mux2i_1 5, nand2b_1 5, o21ai_0 5, xnor2_1 5, maj3_1 4, xnor3_1 4, o21ai_1 3, and 22 others of one or two each
   * - Registers
     - 13
     - sdfrbp_1 6 (``map_peak[5:0]``), sdfxtp_1 2, sdfxtp_2 2, sdfxtp_4 3 (``stat_data[72:67]``, ``stat_clear[2]``, without reset)
   * - Input buffers beside the base's drivers
     - 58
     - buf and clkbuf cells (``eco_map_peak_tap*``)
   * - Repair buffers
     - 93
     - buf and clkbuf cells (``wire*``, one ``max_length*``)
   * - Tie cells
     - 16
     - conb_1, holding the reset pins of the 69 base ``stat_data`` and ``stat_clear`` registers high
   * - Antenna diodes
     - 8
     - diode_2

The buffers are buf_16 42, buf_2 39, buf_8 23, buf_6 20, buf_4 15, buf_12 7, clkbuf_4 3 and clkbuf_2 2 (151).

Worst paths
-----------

``scripts/worst_paths.tcl`` run directly on the clone's ``5_5_eco.odb`` with the layout stage's extraction (maximum RC at ss_100C_1v60, minimum at ff_n40C_1v95), one mode and corner a session, at four threads, after the ECO's sign-off ended (the worst-paths target's commands, with the run's paths). ``6_final.odb`` is this database with the hand-off's final reports.

Over the whole block, every worst figure is the sign-off report's: in ``func`` +0.025 ns of setup at ss_100C_1v60 (``u_lookup.allocate_valid`` to ``allocate_slots[20]``), +0.051 ns of hold at ff_n40C_1v95 (``fm_rsp_data[21]``); in ``shift`` +19.380 ns of setup at ss_100C_1v60 (cache bank 0's read data). Every scan input's hold at ff_n40C_1v95 is +0.272 ns or more (``scan_in[2]``).

Through the added cells (``WORST_THROUGH``, the 300 names that ``scripts/eco_cells.tcl`` writes; paths through an output of one of them, or ending at one of the new registers' inputs):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mode, corner, check
     - Worst
     - Paths
   * - func, ss, setup
     - +1.499 ns
     - ``u_map_read.read_gray[5]`` to ``u_gate_ctrl.map_peak[3]`` (+1.499), ``[4]`` (+1.619), ``[1]``, ``[2]`` (+1.653); ``map_peak[5]`` +3.983 ns; the status read path ``stat_data[33]`` to ``u_regs.cfg_rdata[1]`` +8.681 ns
   * - func, ff, setup
     - +9.707 ns
     - the same ``map_peak`` paths
   * - func and shift, ss, hold
     - +0.903 ns
     - scan: ``u_fill.request_tile[14]`` to ``map_peak[1]``'s scan-data pin; new ``stat_data`` registers to the next flops of their chains (+0.944)
   * - func and shift, ff, hold
     - +0.189 ns
     - scan: the same ``map_peak[1]`` scan-data pin, then ``map_peak[2]`` (+0.224) and ``map_peak[0]`` to ``stat_data[67]`` (+0.258)
   * - shift, ss and ff, setup
     - +26.664 ns, +34.781 ns
     - ``cfg_addr[0]`` through the new read decode to ``u_regs.cfg_rdata[0]``

No path through the added cells is within 1.4 ns of setup, or within 0.18 ns of hold, of failing. The repair-stage check reads the worst slew of the whole block on an added cell: 0.7446 ns at ``eco_map_peak_cell65/B``, against the 0.75 ns limit, at ss_100C_1v60 on the stage's extraction. Sign-off's electrical check counts no pin over either limit at any corner (19 of 19 items).

Own checks
----------

The ECO's own checks of ``make signoff`` (``build/eco/map_peak/own.txt``), at 50c022a, 09:02 to 09:13 UTC, on the ECO's ``6_final.odb``::

    scan-sim                       pass
    scan-sim-case                  pass
    scan-input-case                pass
    map-peak-xcheck                pass
    map-peak-xcheck-case           pass
    clock-report                   pass
    clock-report-case              pass
    check-floorplan                pass
    check-floorplan-case           pass
    check-floorplan-outline-case   pass
    check-views                    pass
    check-views-case               pass
    map-peak-eco-check             pass
    map-peak-eco-check-case        pass

Scan shift passes through all 8 chains of the final netlist (``SCAN SHIFT PASS: 8 chains, 1140 cycles, 2887 bits checked``): clk_core chains of 883 and 884 flops, 695 on clk_vid and 237 on clk_cfg. The four-state reset simulation of the patched RTL finds no X or Z (``XCHECK PASS: 9159 output checks, no X or Z``). The floorplan check passes as for the base (die 1.3999:1, 45.8% of the core). The view check passes on the ECO's own views in both modes at every corner, with the same worst differences as release 1.0 (0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80, 0.009 ns at ff_n40C_1v95, each on ``cfg_wdata[23]``). The repair stage's check passes, and its bad case fails as it must (``eco check flow: FAIL, setup 0, hold 0, slew 3, capacitance 1``). The base's own checks in the same run, on release 1.0's rebuilt database, pass 16 of 16, the provenance comparison among them.

Views
-----

The text and tables below are printed by ``make release-text RELEASE_RUN="release 1.1" RELEASE_FORMAT=rst CHECK_VIEWS_DIR=build/eco/map_peak/handoff CHECK_VIEWS_WORK=build/eco/map_peak/views_check`` (``scripts/release_text.py``) in the clone after its view check, from the ECO's hand-off record and the view check's results. The abstract equals the base's in this run, release 1.0's database rebuilt, apart from its first two lines (the database and the commit): the change moves no pin and keeps the outline. The constraints keep every delay; each port delay's reference register is the one nearest the mean clock arrival, which moved with the new registers (``u_map_filter.s6_vertical_y[6]`` for clk_core, ``u_map_in.storage[11][15]`` for clk_vid, ``u_regs.set_map_height[0]`` for clk_cfg).

The hand-off views of ``cobarin_wrp`` come from run "release 1.1", database ``/var/cache/cobarin_rel/wrp/build/flow/results/sky130hd/cobarin_wrp/map_peak/6_final.odb`` (SHA-1 ee638b4f4bdcec18ca993f218b2c1bbb985f0712), and were written at commit 50c022a. The view check passes: 6 of 6 mode and corner timings agree with the flat timing within 20 ps, the GDS comparison passes and the checksums in ``PROVENANCE`` match the files. The clock report passes. The text and tables here were generated by ``scripts/release_text.py`` from ``build/eco/map_peak/handoff`` and ``build/eco/map_peak/views_check/views``.

.. list-table:: Hand-off views ("release 1.1")
   :header-rows: 1
   :widths: 36 22 42

   * - File
     - Commit
     - SHA-1
   * - ``cobarin_wrp.gds``
     - 50c022a
     - ``9edd1819866aae2124d7d2806d910a03d15c8471``
   * - ``cobarin_wrp.lef``
     - 50c022a
     - ``345d9407d4ddc8ec308c171c755da9d613f5324a``
   * - ``cobarin_wrp.v``
     - 50c022a
     - ``2fba436150f74dc6bc8ea33baecf4614b1672ccb``
   * - ``cobarin_wrp_ss_100C_1v60.spef``
     - 50c022a
     - ``1d4cd6e261a72de390e3595500eb6eac3ce957f4``
   * - ``cobarin_wrp_tt_025C_1v80.spef``
     - 50c022a
     - ``33cb678c715b2da1503d03a8ee12b0c4005060be``
   * - ``cobarin_wrp_ff_n40C_1v95.spef``
     - 50c022a
     - ``3cafcfc7d847156874c0ff612368f30a69709af0``
   * - ``cobarin_wrp_func_ss_100C_1v60.lib``
     - 50c022a
     - ``fa9c4c8e6dd5c3753e3a702af187ddc36fdd7da8``
   * - ``cobarin_wrp_func_tt_025C_1v80.lib``
     - 50c022a
     - ``9e0423fc3ebf0c69187944c693260bb169236121``
   * - ``cobarin_wrp_func_ff_n40C_1v95.lib``
     - 50c022a
     - ``c9f81732b7da61bc0a0981da0e6fcbde2d659e16``
   * - ``cobarin_wrp_shift_ss_100C_1v60.lib``
     - 50c022a
     - ``6f1aa1f46dff01b439640e9722e46ea18f384f4c``
   * - ``cobarin_wrp_shift_tt_025C_1v80.lib``
     - 50c022a
     - ``901d5ed1d23a43bd168a5301df7b310299881a82``
   * - ``cobarin_wrp_shift_ff_n40C_1v95.lib``
     - 50c022a
     - ``b4ac49cb82b1d1d3b605f3ff5d61da8f646c9db2``
   * - ``cobarin_wrp_func.sdc``
     - 50c022a
     - ``56592a4bcb01228cef06a2fa716333b30b6c608b``
   * - ``cobarin_wrp_shift.sdc``
     - 50c022a
     - ``244ec5a3078b101eb88493000f01ce2fa61ae080``
   * - ``clock_report.txt``
     - 50c022a
     - ``b247571f18f1a3701bedb6ab9622a187f0891d72``

.. list-table:: Clock report by region ("release 1.1", ss_100C_1v60)
   :header-rows: 1
   :widths: 14 16 10 26 20 14

   * - clk_core region
     - Latest gate copy (ns)
     - Flops
     - Flops min / mean / max (ns)
     - SRAM clock pins min / max (ns)
     - Skew (ns)
   * - map
     - 2.720
     - 857
     - 2.774 / 2.889 / 3.042
     - 2.770 / 3.040
     - 0.272
   * - lookup
     - 2.347
     - 1,905
     - 2.718 / 2.936 / 3.081
     - -
     - 0.363
   * - cache
     - 2.737
     - 974
     - 2.707 / 2.939 / 3.042
     - 2.784 / 3.056
     - 0.348
   * - out
     - 2.268
     - 1,399
     - 2.751 / 2.927 / 3.113
     - -
     - 0.362
   * - ungated
     - -
     - 166
     - 2.808 / 3.004 / 3.170
     - -
     - 0.362
   * - all
     - -
     - 5,301
     - 2.707 / 2.929 / 3.170
     - 2.770 / 3.056
     - 0.462

clk_vid reaches its 695 registers at 1.507 to 1.800 ns (west 0.168 ns of skew, east 0.293 ns) and clk_cfg its 237 at 2.743 to 2.983 ns. The frame-memory port registers lie -0.221 to +0.110 ns from the mean of all clk_core sinks, 2.928 ns. Of the clk_core flops, 96.9% (5,135 of 5,301) are behind a regional gate.

.. list-table:: Clock targets ("release 1.1")
   :header-rows: 1
   :widths: 24 60 16

   * - Target
     - Measured
     - Status
   * - clk_core insertion
     - latest 3.170 ns, limit 3.5 ns
     - met
   * - clk_core skew
     - 0.462 ns over all regions and port registers, limit 0.6 ns
     - met
   * - clk_vid insertion
     - latest 1.800 ns, limit 3.0 ns
     - met
   * - clk_vid skew
     - west 0.168, east 0.293, whole 0.293 ns, limit 0.5 ns
     - met
   * - gated share
     - 96.9%, limit 85%
     - met

.. list-table:: View check ("release 1.1"), worst difference, model minus flat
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

Timing models against release 1.0
---------------------------------

``scripts/compare_liberty.py --summary`` on each of the six models of the base's hand-off in this run, which equal route 14's, and the ECO's. Changes of 10 ps or more, as the largest fall and rise of any arc of each group, in ``func`` (``shift`` gives the same at each corner, and its setup arc on the clk_cfg chain's scan input falls by up to 19 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins and arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``cfg_wdata`` setup
     - -0.019 to +2.058 ns
     - -0.012 to +0.951 ns
     - -0.007 to +0.570 ns
   * - ``cfg_addr`` setup / hold
     - up to +0.816 / -0.270 to +0.861 ns
     - up to +0.452 / -0.134 to +0.376 ns
     - up to +0.242 / -0.089 to +0.245 ns
   * - ``cfg_req``, ``cfg_we`` setup / hold
     - up to +0.535 / down to -0.642 ns
     - up to +0.221 / down to -0.340 ns
     - up to +0.100 / down to -0.225 ns
   * - ``cfg_ack``, ``cfg_rdata`` clock to output
     - up to +0.112 ns
     - up to +0.060 ns
     - up to +0.035 ns
   * - ``scan_in`` hold (the clk_cfg chain)
     - +0.021 ns
     - +0.014 ns
     - under 0.010 ns
   * - ``scan_out`` clock to output
     - up to +0.094 ns (chain 1)
     - up to +0.047 ns
     - up to +0.024 ns
   * - ``fm_*``, ``map_*``
     - -0.024 to +0.059 ns
     - -0.013 to +0.032 ns
     - up to +0.017 ns
   * - clock insertion (clk_cfg)
     - +0.025 ns
     - +0.015 ns
     - under 0.010 ns

The register port's inputs now also reach the new status decode and ``stat_clear[2]``, so their setup grew most: ``cfg_wdata[1:0]``, which clear status bits, by up to 2.06 ns at ss_100C_1v60. The largest setup of the group is now 9.268 ns at ss_100C_1v60 (8.541 ns in release 1.0), within the 24 ns that the 40 ns clk_cfg period leaves after the port's 16 ns input delay. The group figures of the integration notes for release 1.1 are printed by ``scripts/model_figures.py``.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Figure
     - Cause
   * - Setup margin
     - +0.025 ns in ``func`` at ss_100C_1v60, ``u_lookup.allocate_valid`` to ``allocate_slots[20]`` (+0.033 ns in release 1.0)
     - met, but thin; a base path that the change does not touch, 8 ps worse through the clock and wiring around it
   * - Hold margin
     - +0.051 ns at ff_n40C_1v95 in both modes, ``fm_rsp_data[21]`` into ``u_fill.response_data[21]``
     - met, but thin, as in release 1.0 (+0.054 ns)
   * - Slew on an added cell
     - 0.7446 ns at ``eco_map_peak_cell65/B`` against 0.75 ns, at ss_100C_1v60 on the layout stage's extraction (repair-stage check)
     - met by 5 ps; sign-off's electrical check counts no pin over its limit
   * - ``DRT-1231`` before the first route
     - the stage removes 18 wires around ``u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B`` ahead of its first detailed route
     - every route without it stopped there on the repaired database, and a retry in the same session stayed at hundreds of violations; the cause is not known, and the workaround names a pin of this database only
   * - SRAM timing and power
     - 98.6 mW of the 164.0 mW; SRAM read paths in ``shift`` setup
     - estimates, since the macros have typical views only
   * - Reused base results
     - the base up to ``5_4_eco.odb`` was made the same day in the working build folder and copied into the clone
     - its recorded stage inputs equal 50c022a's; a release run from an empty folder would add the base flow, about 3 hours on this machine

Rebuilding
----------

``git checkout 50c022a && make signoff`` in a clean checkout, with an empty build folder, rebuilds release 1.0's database and then release 1.1's, with their views and checks, at the flow's pinned thread counts. ``signoff run signoff/cobarin_wrp_map_peak.toml --release -j 6 --out build/signoff/map_peak_release`` then judges release 1.1. The lock check applies where the locked limits stand beside the checkout, as they did for this run.
