=======================
Cobarin-WRP Integration
=======================

``cobarin_wrp`` is one hard macro of 3,274.74 x 2,339.2 um on sky130_fd_sc_hd with ten SRAM macros inside. It has four interfaces, each on its own edge and clock, three asynchronous clocks with a reset each, and two modes, ``func`` and ``shift``. This note gives the chip team what it needs to place, route, clock, supply and time the block. The behaviour at the ports is specified in Cobarin-WRP Interface and the design in Cobarin-WRP Specification.

The block is signed off and released. The current release is release 1.1, the MAP_PEAK change, an ECO on release 1.0's database: one whole ``make signoff`` at commit 50c022a, whose sign-off of the ECO and ``signoff run --release`` both ended in SIGNOFF PASS, with ``signoff/pending`` empty and every own check passing inside the run (runs/release_1_1.rst). Section Release 1.1 gives what it changes for the chip. The sections after it describe release 1.0's views and hold for release 1.1 wherever Release 1.1 gives no other figure.

Release 1.0 is route 14, one whole ``make signoff`` at commit 6ecc2a7 from an empty build folder, whose ``signoff run`` and ``signoff run --release`` both ended in SIGNOFF PASS in both modes at every corner, with ``signoff/pending`` empty and every own check passing inside the run (runs/release_1_0.rst). The views described here are route 14's hand-off, made by ``make handoff`` from its final database (``6_final.odb``, SHA-1 34e71e83), which is the database that sign-off judged. Route 13 (runs/back_15.rst) was the first run to sign the block off, and route 14 repeated it figure for figure. Route 14's views equal route 13's line for line, apart from the commit and date in their first lines and the clone's folder in some net names, and its clock report and view check results are byte for byte route 13's.

Every table names its run and where its figures were read. Figures of the views were read from the hand-off files (``PROVENANCE``, LEF, Liberty, SDC and ``clock_report.txt``) and from the view check results. Timing, clock, power and IR-drop figures of sign-off come from the sign-off report (``report.json`` of ``signoff run``). The few figures that neither holds were measured in OpenSTA sessions on route 13's hand-off views, which equal route 14's as above, and are marked so where they appear. The tables of views, clock report and view check were printed by ``scripts/release_text.py --format rst``, which ``make release-text`` runs, from route 14's hand-off folder and view check results. The withdrawn route 8 hand-off (runs/prerelease_route8.rst) failed sign-off, and none of its figures is used here.

Release 1.1
===========

Release 1.1 adds the ``MAP_PEAK`` register at 0x088 (the highest map FIFO level since the clk_core reset or the last read), sets revision 0x02 in ``ID``, and keeps the status handshake's data free of reset, so that a reset of one domain no longer clears data that the other side may still sample. Its behaviour at the ports is given by the patched Cobarin-WRP Interface and Cobarin-WRP Specification, which ``make map-peak-source`` writes to ``build/eco/map_peak/src/doc``. The change is an ECO on release 1.0's repaired routed database: it adds 300 cells (112 of logic, 13 registers, 151 buffers, 16 tie cells, 8 antenna diodes), and every base cell keeps its master and place.

For the chip:

- Outline, pins and supply pins are unchanged: release 1.1's abstract equals that of release 1.0's database, rebuilt in the same release run, apart from its first two lines.
- The constraints keep every delay and exception. Only each port delay's reference register, the one nearest the mean clock arrival, is another register.
- The timing models change most on the register port's inputs, which now also reach the new status logic: at ss_100C_1v60 the setup of ``cfg_wdata[1:0]`` grows by up to 2.06 ns, and the setup and hold of ``cfg_addr``, ``cfg_req`` and ``cfg_we`` move by up to 0.86 ns. The group's largest setup is 9.268 ns (8.541 ns in release 1.0), within the 24 ns that the port's budget leaves, and its largest hold 0.076 ns (0.066 ns). Every arc of the other pins changes by at most 0.12 ns (runs/release_1_1.rst, Timing models against release 1.0).
- Scan chains: clk_core chains of 883, 884, 883, 884, 883 and 884 flops, 695 on clk_vid and 237 on clk_cfg (own checks' scan shift, 1,140 cycles, 2,887 bits checked).
- Clocks (hand-off clock report, ss_100C_1v60): clk_core 2.707 to 3.170 ns with 0.462 ns of skew, the latest on the 166 ungated flops, which now hold the 13 new registers; clk_vid unchanged at 1.507 to 1.800 ns; clk_cfg 2.743 to 2.983 ns over 237 sinks; 96.9% of the clk_core flops behind a regional gate. Sign-off's clock skew is 0.440 ns and its port skew 0.211 ns.
- Power and supply (sign-off report): 164.0 mW at tt_025C_1v80 on the bench workload (91.1 mA at 1.80 V), 98.6 mW of it in the SRAM macros (estimate); static drop 9.93 mV on VDD and 10.0 mV on VSS (0.557%).
- Margins (sign-off report): setup +0.025 ns in ``func`` at ss_100C_1v60 on the lookup's ``allocate_slots[20]`` (+0.033 ns in release 1.0), hold +0.051 ns at ff_n40C_1v95 on ``fm_rsp_data[21]`` (+0.054 ns). The worst slew of the block is 0.7446 ns against 0.75 ns on an input of an added cell (``eco_map_peak_cell65/B``, repair-stage check at ss_100C_1v60).

The view check passes on release 1.1's own views in both modes at every corner, with the same worst differences as release 1.0's: 0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80 and 0.009 ns at ff_n40C_1v95, each on ``cfg_wdata[23]``. Release 1.1's views come from the ECO's ``6_final.odb`` (SHA-1 ee638b4f4bdcec18ca993f218b2c1bbb985f0712) and were written at commit 50c022a; ``make map-peak-handoff`` writes them to ``build/eco/map_peak/handoff``. The table is printed by ``scripts/release_text.py`` (``make release-text``) from that folder in the release run's clone.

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

.. list-table:: Model figures, func (release 1.1, read from its hand-off Liberty views by ``scripts/model_figures.py``)
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - Pins
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``fm_rsp_valid``, ``fm_rsp_data``
     - setup / hold
     - -0.234 / 2.295 ns
     - -0.166 / 1.254 ns
     - -0.125 / 0.830 ns
   * - ``fm_req_ready``
     - setup / hold
     - -1.099 / 2.019 ns
     - -0.675 / 1.128 ns
     - -0.485 / 0.756 ns
   * - ``fm_req_valid``, ``fm_req_addr``
     - clock to output, longest / shortest
     - 4.755 / 4.311 ns
     - 2.541 / 2.306 ns
     - 1.637 / 1.497 ns
   * - ``map_*``
     - setup / hold
     - 2.609 / -0.411 ns
     - 1.409 / -0.197 ns
     - 0.904 / -0.078 ns
   * - ``out_*``
     - clock to output, longest / shortest
     - 5.072 / 3.564 ns
     - 2.740 / 1.940 ns
     - 1.787 / 1.280 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup / hold
     - 9.268 / 0.076 ns
     - 4.774 / 0.104 ns
     - 2.942 / 0.116 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, longest / shortest
     - 8.359 / 6.979 ns
     - 4.534 / 3.833 ns
     - 2.934 / 2.505 ns
   * - ``scan_in``
     - hold
     - 1.687 ns
     - 0.940 ns
     - 0.619 ns
   * - ``scan_out``
     - clock to output, longest / shortest
     - 8.239 / 5.223 ns
     - 4.448 / 2.809 ns
     - 2.908 / 1.834 ns

The ``shift`` models add the same setup arcs on the scan inputs as release 1.0's, at most 1.271 ns at ss_100C_1v60, 0.687 ns at tt_025C_1v80 and 0.440 ns at ff_n40C_1v95. The same script on release 1.0's views gives the figures of Port budgets below.

Open for release 1.1, besides the thin margins above: the ECO's layout stage removes the wires around one named pin (``u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B``) before its first detailed route, since every route without that stopped on a pin without an access point (``DRT-1231``); the cause is not known. SRAM timing and power remain estimates, as in release 1.0.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff``. The LEF, netlist, Liberty and SDC views name in their first lines the commit and the database they were made from. The SPEF and the clock report do not. ``PROVENANCE`` records the commit and the database of every view with its SHA-1 checksum, and the checksum of every input of every flow stage up to the final database, the post-route repair included, as the stage stamps held them when the database was made.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``cobarin_wrp.gds``
     - layout, with pin shapes and labels on the pin and label purposes of each metal
   * - ``cobarin_wrp.lef``
     - abstract: outline, pins as placed, supply pins, obstructions
   * - ``cobarin_wrp.v``
     - netlist without fill, tap and decap cells (the 2,439 antenna diodes stay)
   * - ``cobarin_wrp_CORNER.spef``
     - parasitics, maximum RC at ss_100C_1v60, nominal at tt_025C_1v80, minimum at ff_n40C_1v95
   * - ``cobarin_wrp_MODE_CORNER.lib``
     - timing model of each mode (``func``, ``shift``) at each corner, six in all
   * - ``cobarin_wrp_MODE.sdc``
     - the block's constraints of each mode, with the port delays' reference registers named
   * - ``clock_report.txt``
     - insertion and skew by region at the slow corner

Route 14's hand-off was written at commit 6ecc2a7 (``PROVENANCE``), and every view names that commit. The checksums below match the files (the view check). The SHA-256 checksums of ``6_final.odb`` and ``6_final.gds`` in route 14's sign-off report match the database and the GDS from which the views were made.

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

A finished run made in another checkout or build folder can be handed off and checked without rebuilding it. ``make handoff VIEWS_RUN=DIR`` takes the final database, the SRAM views and the stage stamps from the run's build folder ``DIR`` and writes the views into ``build/handoff``, and ``make check-views VIEWS_RUN=DIR`` checks the run's own views in ``DIR/handoff``. Both first compare the run's record of stage inputs with the checkout's, and stop, naming each file, when one differs or the record names another database. They then give every file of the run to make as old and fail when a dry run would still remake anything under ``DIR``. ``make views-run-case VIEWS_RUN=DIR`` shows both stop on the run's record with one stage input's checksum altered. The views are remade whenever the database's path or content changes, not only its date.

``make own-checks`` reads the final database and never remakes it. It fails, naming each file, when a recorded stage input has changed, been added or been dropped, or when the database is not the one handed off. ``make signoff`` builds the database and the views first.

View check
----------

``make check-views`` times a parent (``tests/views_top.v``) in both modes at each corner. The parent drives each clock pin through a sky130_fd_sc_hd__clkbuf_8 and every other input from a register through a sky130_fd_sc_hd__buf_4, as the block's constraints do, and captures every output in a register. The resets, ``scan_en`` and ``test_mode`` come straight from the parent's ports, and ``fm_req_addr[7:0]``, which are tied, are left open. The parent is timed twice, each mode and corner in its own session. Once it holds the abstract, the timing model and the hand-off constraints' clocks, uncertainty, derates, case analysis and exceptions between clocks. Once it is flat, with the block's netlist and its extracted parasitics under the block's own constraints (``constraints/``), and the parent's cell on each pin sits at the pin's node of the block's net. For every pin, edge and clock, the setup and hold slack at the parent's cell on that pin must agree between the two within the tolerance. So must each clock's mean insertion from the pin, which the model carries as its clock tree path. The flat timing measures that mean itself, with propagated clocks, over the same registers as the constraints' mean, so the SRAM clock pins and the regional clock gates are left out.

Each parent figure is the worst endpoint slack of the timing checks through the parent's pin (``find_timing_paths``), on both sides. The required time that the timer keeps at the pin is not used, because it was found wrong on the withdrawn route 8 hand-off (runs/prerelease_route8.rst).

The tolerance is 20 ps. A model that is right still differs from the flat timing in three ways. The output arcs are tables over load, and the parent's register (sky130_fd_sc_hd__dfxtp_1, 1.6 fF at ss_100C_1v60 and 1.8 fF at ff_n40C_1v95) lies between the points at 1 and 5 fF. Over that span route 14's output arcs rise by at most 23 ps at ss_100C_1v60 and almost linearly, so interpolation costs well under 1 ps. The parent's register sees the slew of the transition table instead of that of the net. The model gives an input pin the whole capacitance of its net, where the flat timing gives the parent's driver the reduced network of that net, so the difference grows with the net. On route 14 it is largest on ``cfg_wdata[23]``, whose net carries 0.051 pF, and comes to 18 ps there at ss_100C_1v60.

``make check-views-case`` shows the check fail on three edited copies of the views: ``fm_req_valid`` moved 10 um east along the north edge in the abstract, a clk_core period of 15 ns in the functional constraints, and ``out_valid``'s clock-to-output tables made 10% slower in the functional model at ss_100C_1v60. On route 14's views the moved pin fails the abstract's comparison with the GDS and its checksum in ``PROVENANCE``, the period moves the functional setup figures of the clk_core pins by 1.66 to 1.67 ns, and the slowed arc moves ``out_valid``'s figures by 0.39 to 0.45 ns. The check also holds the abstract's outline and pins to the GDS, its obstructions to the outline and the checksums in ``PROVENANCE`` to the files.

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

Route 14's own views pass the check in both modes at every corner, inside ``make signoff`` at 6ecc2a7, whose results the table shows. The worst difference is 0.018 ns at ss_100C_1v60, 0.014 ns at tt_025C_1v80 and 0.009 ns at ff_n40C_1v95, each on ``cfg_wdata[23]`` (fall, setup). Every output agrees within 5 ps and each clock's mean insertion within 2 ps. In ``func`` the check compares 1,200 figures against 1,216 in ``shift``, because the functional constraints take the scan inputs as false for setup and the functional models carry no setup arc on them. The GDS comparison finds all 320 signal pins on their edges and 322 labels, and the obstruction covers the outline on li1 to met4 and 99.9% of it on met5, where the supply pins leave gaps.

Pins
====

Signal pins are 1.0 um long and straddle the outline by 0.5 um, as the flow placed them. They are 0.28 um wide on met2 and 0.3 um wide on met3. Positions are pin centres from the block's lower left corner, read from route 14's abstract.

.. list-table:: Signal pins (route 14, ``cobarin_wrp.lef``)
   :header-rows: 1
   :widths: 14 10 26 20 30

   * - Edge
     - Layer
     - Pins
     - Clock
     - Position (um)
   * - north
     - met2
     - ``clk_vid``
     -
     - x 1,487.41
   * - north
     - met2
     - ``fm_req_valid``, ``fm_req_ready``, ``fm_req_addr[33:0]``
     - clk_core
     - x 1,561.01 to 1,625.41
   * - north
     - met2
     - ``clk_core``
     -
     - x 1,637.37
   * - north
     - met2
     - ``fm_rsp_valid``, ``fm_rsp_data[127:0]``
     - clk_core
     - x 1,647.49 to 1,883.01
   * - west
     - met3
     - ``map_data[15:0]``, ``map_valid``, ``map_line_start``, ``map_field_start``
     - clk_vid
     - y 1,144.78 to 1,194.42
   * - east
     - met3
     - ``out_data[29:0]``, ``out_valid``, ``out_line_start``, ``out_field_start``
     - clk_vid
     - y 1,126.42 to 1,213.46
   * - south
     - met2
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - clk_cfg
     - x 937.25 to 1,080.77
   * - south
     - met2
     - ``clk_cfg``, ``rst_cfg_n``
     -
     - x 1,092.73, 1,094.57
   * - south
     - met2
     - ``rst_core_n``, ``rst_vid_n``
     -
     - x 1,577.57, 1,579.41
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain clocks
     - x 1,937.29 to 1,968.57

The obstruction covers the whole outline on li1 and met1 to met5, because the block's cells, macros and routing fill met1 to met4 and its supply straps run on met5. Each pin keeps a gap of its layer's spacing in the obstruction (0.14 um on met2, 0.3 um on met3) so that the parent can reach it from outside. Nothing can be routed over the block. Input pins carry the gate area and output pins the diffusion area of the cells on their nets for the parent's antenna check.

An input pin's capacitance in the models is that of its whole net inside the block, wire included. Every port meets a buffer before any logic (sign-off's port buffer check passes on route 14). In route 14's models at ss_100C_1v60 an input pin carries 0.005 to 0.024 pF, except ``cfg_wdata[23]`` with 0.051 pF. The clock pins carry 0.035 pF (``clk_core``), 0.030 pF (``clk_vid``) and 0.012 pF (``clk_cfg``).

``fm_req_addr[7:0]`` are tied to 0.

Clocks
======

.. list-table:: Clocks (route 14, hand-off SDC)
   :header-rows: 1
   :widths: 14 30 20 18 18

   * - Clock
     - Source
     - Period, func / shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - chip PLL
     - 13.333 / 50 ns
     - 0.4 ns
     - 0.05 ns
   * - clk_vid
     - genlocked video PLL (74.25 or 74.25/1.001 MHz)
     - 13.468 / 50 ns
     - 0.4 ns
     - 0.05 ns
   * - clk_cfg
     - system controller
     - 40 / 50 ns
     - 1.2 ns
     - 0.05 ns

The three clocks are asynchronous to each other. The block's constraints drive each clock pin from a sky130_fd_sc_hd__clkbuf_8 and every other input from a sky130_fd_sc_hd__buf_4, and load every output with 20 fF. At ss_100C_1v60 the clkbuf_8 gives a rise slew of 0.117 ns at the clk_core pin, 0.108 ns at clk_vid and 0.066 ns at clk_cfg (OpenSTA session on route 13's views, equal to route 14's: hand-off netlist, slow-corner SPEF and functional constraints).

Every port budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin. The mean from the pin is the average over all registers of the clock of the midpoint between early and late arrival, with the constraints' 5% derates. It is the same in both modes. The constraints' own mean adds the clkbuf_8 that they put ahead of the pin.

.. list-table:: Mean insertion (route 14, from the pin as the models' clock tree paths, with the clkbuf_8 as the sign-off report gives it)
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Clock
     - Measured
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Registers
   * - clk_core
     - from the pin
     - 2.702 ns
     - 1.477 ns
     - 0.968 ns
     - 5,289 flops
   * - clk_core
     - with the clkbuf_8
     - 2.787 ns
     - 1.527 ns
     - 1.003 ns
     -
   * - clk_vid
     - from the pin
     - 1.491 ns
     - 0.839 ns
     - 0.563 ns
     - 695 flops
   * - clk_vid
     - with the clkbuf_8
     - 1.567 ns
     - 0.884 ns
     - 0.595 ns
     -
   * - clk_cfg
     - from the pin
     - 2.673 ns
     - 1.515 ns
     - 1.004 ns
     - 236 flops
   * - clk_cfg
     - with the clkbuf_8
     - 2.709 ns
     - 1.536 ns
     - 1.019 ns
     -

The clock report gives the spread around these means at the slow corner, as the latest arrival with the late derate and the clkbuf_8. Its mean of all clk_core sinks (2.926 ns) is therefore later than the mean in the table above.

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

clk_vid reaches its 695 registers at 1.507 to 1.800 ns (west 0.165 ns of skew, east 0.293 ns) and clk_cfg its 236 at 2.722 to 2.915 ns. The frame-memory port registers lie 0.219 ns before to 0.112 ns after the mean of all clk_core sinks.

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

The parent's clock tree must deliver each clock to the registers on the far side of each interface at the block's pin arrival plus the mean insertion from the pin: the frame-memory arbiter's request and response registers on clk_core, the video source's and the output receiver's registers on clk_vid, and the register master's on clk_cfg. A difference between the two arrivals comes straight out of the port budget, in setup one way and in hold the other. The timing models carry the mean from the pin as both the minimum and the maximum clock tree path of each clock pin, because a tree builder that balances a macro's clock pin by its clock tree path (OpenROAD's does) then aligns the parent's registers to the block's mean.

Port budgets
============

.. list-table:: Port budgets (route 14, hand-off SDC)
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Mode
   * - ``fm_*``
     - clk_core
     - 8.7 / 0 ns
     - 8.7 / 0 ns
     - func
   * - ``map_*``
     - clk_vid
     - 6.1 / 0 ns
     -
     - func
   * - ``out_*``
     - clk_vid
     -
     - 6.7 / 0 ns
     - func
   * - ``cfg_*``
     - clk_cfg
     - 16 / 0 ns
     - 16 / 0 ns
     - func
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k's clock
     - 10 / 0 ns
     - 10 / 0 ns
     - func and shift
   * - ``fm_*``, ``map_*``, ``out_*``, ``cfg_*``
     - as in func
     - 10 / 0 ns
     - 10 / 0 ns
     - shift

The delays are the time outside the block, from the mean arrival of the port's clock at the block's registers. What is left inside is derived in Cobarin-WRP Specification, Timing budgets. In ``func`` the scan inputs and outputs are false for setup, so their 10 ns counts only in ``shift``, and their hold is checked in both modes. The reset pins have no port budget. The constraints bound each reset's paths inside the block by one clk_core period (13.333 ns in ``func``, 50 ns in ``shift``) from the pin, without clock latency, and take them as false for hold.

The timing models give the block's side of each budget at the pins. Setup and hold are counted from the clock edge at the block's clock pin, and a negative setup means that data may arrive after that edge, because the registers see the clock later by the insertion. The table gives the worst pin of each group in ``func``: the largest setup and hold constraint of either edge, and the longest and shortest clock to output of either edge at 20 fF.

.. list-table:: Model figures, func (route 14, read from the hand-off Liberty views)
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - Pins
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``fm_rsp_valid``, ``fm_rsp_data``
     - setup / hold
     - -0.235 / 2.295 ns
     - -0.166 / 1.255 ns
     - -0.125 / 0.825 ns
   * - ``fm_req_ready``
     - setup / hold
     - -1.079 / 2.014 ns
     - -0.664 / 1.126 ns
     - -0.479 / 0.755 ns
   * - ``fm_req_valid``, ``fm_req_addr``
     - clock to output, longest / shortest
     - 4.696 / 4.301 ns
     - 2.509 / 2.299 ns
     - 1.620 / 1.494 ns
   * - ``map_*``
     - setup / hold
     - 2.614 / -0.416 ns
     - 1.412 / -0.200 ns
     - 0.906 / -0.080 ns
   * - ``out_*``
     - clock to output, longest / shortest
     - 5.072 / 3.564 ns
     - 2.740 / 1.940 ns
     - 1.787 / 1.280 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup / hold
     - 8.541 / 0.066 ns
     - 4.323 / 0.096 ns
     - 2.700 / 0.110 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, longest / shortest
     - 8.302 / 6.953 ns
     - 4.499 / 3.818 ns
     - 2.915 / 2.497 ns
   * - ``scan_in``
     - hold
     - 1.687 ns
     - 0.940 ns
     - 0.619 ns
   * - ``scan_out``
     - clock to output, longest / shortest
     - 8.230 / 5.220 ns
     - 4.444 / 2.808 ns
     - 2.905 / 1.834 ns

The ``shift`` models carry the same figures and add a setup arc on each scan input, at most 1.271 ns at ss_100C_1v60, 0.687 ns at tt_025C_1v80 and 0.440 ns at ff_n40C_1v95 (``scan_in[6]``). The models hold the setup and hold values with the block's derates (5% on cells and wires, 10% on the SRAM macros) and the clock-to-output arcs without them, as tables over the load. The parent must derate the block instance's delay arcs like those of any cell, which with the same 5% gives the block's own figures. Check arcs are not derated by ``set_timing_derate -cell_delay`` and must not be derated again. The models hold for the slews that the drivers of the constraints give at the pins, and every data input pin carries the constraints' 0.75 ns transition limit.

The reset pins, ``scan_en``, ``test_mode`` and the tied ``fm_req_addr[7:0]`` have no arcs in the models. The resets are asynchronous and synchronized inside, and ``scan_en`` and ``test_mode`` are static in each mode.

Resets
======

``rst_core_n``, ``rst_vid_n`` and ``rst_cfg_n`` are active low and asynchronous. Each may be asserted alone, at any time and in any order, and each pulse must last at least 120 ns. The block synchronizes the release in each domain, and no port accepts a transfer while the logic behind it is in reset. Cobarin-WRP Specification, Resets and crossings (Reset of one domain) gives what a reset of each domain alone does, and Cobarin-WRP Interface, Resets gives the outcome at every port.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - The core restarts and both FIFOs empty. Outstanding frame-memory requests are forgotten, so the arbiter's channel must drop their pending responses. The register side releases a held write.
   * - ``rst_vid_n``
     - The map input and output stream stop, the field in progress is abandoned and flushed, and output resumes with the next whole field.
   * - ``rst_cfg_n``
     - The registers return to their reset values. The video path runs on, and the next field start copies the new settings.

In ``shift`` the reset pins reach the flops directly and must be held high while the tester shifts.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Operation
   * - ``func``
     - 0
     - 0
     - normal operation at the clock rates above
   * - ``shift``
     - 1
     - 1
     - scan shift, every clock at 20 MHz, every clock gate open, every reset synchronizer passing its pin through

The parent holds both pins at 0 in functional operation. The tester enters ``shift`` by raising both with the resets held high and then clocks the chains at 20 MHz.

Scan chains
===========

Each chain holds the flops of one clock only and never ends on a synchronizer's first stage. The lengths are those of a netlist written from route 14's final database. The scan shift simulation of that netlist among the own checks shows each ``scan_out`` repeat its ``scan_in`` exactly that many ``shift`` cycles later (8 chains, 1,138 cycles, 2,884 bits checked).

.. list-table:: Scan chains (route 14, own checks)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Length
     - Flops of
   * - 0 to 5
     - clk_core
     - 881, 882, 881, 882, 881, 882
     - the core, stitched by location
   * - 6
     - clk_vid
     - 695
     - the map input and output stages
   * - 7
     - clk_cfg
     - 236
     - the register port

Supply
======

The supply pins are the ends of the block's met5 straps at the west and east edges, 1.6 x 1.6 um each. VDD ends lie at y = 59.04 + 27.2k um (k = 0 to 82) and VSS ends at y = 45.44 + 27.2k um (k = 0 to 83), given as the lower edge of each strap, which makes 166 VDD and 168 VSS shapes (route 14's abstract). The parent's met5 straps meet them at both edges. met4 carries no supply pin, because the block's vertical met4 straps end inside the core.

.. list-table:: Supply figures (route 14, sign-off report)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - VDD
     - VSS
   * - Static drop from the west and east pins
     - 9.91 mV (0.55%)
     - 10.0 mV (0.56%)
   * - Block share of the drop (3% of 1.80 V)
     - 54 mV
     - 54 mV
   * - Current at the bench workload (163.8 mW at 1.80 V)
     - 91.0 mA
     - 91.0 mA

The block uses 10.0 mV of its 54 mV. The worst drop of either rail lies at a clk_core trunk buffer near x 1,800 um, y 1,760 to 1,815 um, in the logic block under the north edge. The drop of the parent's grid up to the pins adds to the block's, so it comes out of the parent's own share of the chip's limit. Sign-off's drop analysis takes each SRAM macro's power from its typical view on the bench workload, 10.1 mW for each 2 kbyte macro and 8.9 mW for each 1 kbyte macro, which is more than the 6 mW per macro that Cobarin-WRP Specification, Power assumes. Like the macros' power, that part of the drop is an estimate.

SRAM macros
===========

.. list-table:: SRAM macros (route 14, hand-off netlist)
   :header-rows: 1
   :widths: 50 36 14

   * - Instances
     - Macro
     - Count
   * - ``u_cache.u_cache_bank0.u_macro`` to ``u_cache.u_cache_bank3.u_macro``, ``u_map_filter.u_line_buf0.u_macro`` to ``u_map_filter.u_line_buf3.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
   * - ``u_pixel_fifo.u_pixel_fifo0.u_macro``, ``u_pixel_fifo.u_pixel_fifo1.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2

The kit gives these macros a typical Liberty view only (TT, 1.8 V, 25 C). The constraints derate their cell delays by 10% early and late (0.90 and 1.10) at every corner, and every figure that rests on their timing or power is an estimate. No port path passes through a macro in either mode, unconstrained paths included (OpenSTA session on route 13's views, equal to route 14's: hand-off netlist and slow-corner SPEF under each mode's constraints), so the model figures above do not rest on them. The block's internal timing at ss_100C_1v60 and ff_n40C_1v95 does, and in ``shift`` route 14's worst setup path ends at SRAM read data (+19.379 ns at ss_100C_1v60).

Power
=====

.. list-table:: Power (route 14, sign-off report)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total at tt_025C_1v80 on the bench workload
     - 163.8 mW
   * - of which the SRAM macros (typical Liberty, estimate)
     - 98.6 mW
   * - of which the clock network
     - 18.8 mW
   * - Leakage
     - 0.16 mW

The workload is the testbench's workload run: two fields of 1920 x 40 samples on 2,200-sample lines (1080i line timing) with a memory first-beat latency of 100 cycles, 2.46 ms of activity. The activity comes from a simulation without cell delays, so glitch power is left out.

Open items
==========

Route 14 passes every check of sign-off and ``signoff/pending`` is empty. The items below are thin margins and estimates that the chip team should know, each with route 14's figure and where it was read.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure (route 14)
     - Consequence
   * - Setup margin
     - +0.033 ns in ``func`` at ss_100C_1v60, ``u_lookup.allocate_valid`` to ``u_lookup.allocate_slots[20]`` (sign-off report)
     - An internal path of the lookup with no port on it. Any change to the block's database starts from 33 ps on this path.
   * - Hold margin at the frame-memory port
     - +0.054 ns at ff_n40C_1v95 in both modes, ``fm_rsp_data[21]`` into ``u_fill.response_data[21]``, and +0.108 ns at tt_025C_1v80 (sign-off report)
     - The path starts at the port with the minimum input delay of 0 from the mean clk_core arrival. If the arbiter's response registers are clocked earlier than the block's mean, the difference beyond the 0.05 ns hold uncertainty comes out of this margin. The models are up to 6 ps optimistic in hold on ``fm_rsp_data`` at ff_n40C_1v95 (view check).
   * - Repair stage rounds
     - setup on the extraction that opens each round: -0.223 ns (8 endpoints), -0.009 ns (1 endpoint), +0.033 ns, so only the third and last round found nothing to repair (``5_4_eco.log`` of route 14's flow)
     - A rebuild has no round in hand, and a violation left after the third round fails the repair stage's check. The final hold margin (0.040 ns in the flow's constraints, 0.054 ns in ``func`` and ``shift``, from the stage's check) is also below the 0.06 ns that the stage repairs to (``flow/eco.tcl``).
   * - SRAM views typical only
     - 98.6 of 163.8 mW in the macros and 8.9 to 10.1 mW per macro in the drop analysis (sign-off report and its drop analysis), the macros' cell delays derated by 10% (hand-off SDC)
     - Internal timing through the macros at ss_100C_1v60 and ff_n40C_1v95, the macros' power and their part of the IR drop are estimates. The port figures of the models do not rest on them.
   * - View check margin
     - 0.018 ns of the 0.020 ns tolerance at ss_100C_1v60 on ``cfg_wdata[23]``, whose 0.051 pF net is lumped at the pin in the models (view check)
     - On ``cfg_wdata[23]`` the models are up to 18 ps pessimistic in setup and 17 ps optimistic in hold against the block's flat timing.
   * - Physical checks
     - DRC with the KLayout deck finds no marker and LVS no mismatch, with both SRAM macros as the kit's black boxes and density not checked (sign-off report)
     - The chip's own DRC must cover the macros' insides and metal density over the block.
