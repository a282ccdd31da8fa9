=======================
Cobarin-WRP Integration
=======================

``cobarin_wrp`` is one hard macro of 3,274.74 x 2,339.2 um on sky130_fd_sc_hd with ten SRAM macros inside. It has four interfaces, each on its own edge and clock, three asynchronous clocks with a reset each, and two modes, ``func`` and ``shift``. This note gives the chip team what it needs to place, route, clock, supply and time the block. The behaviour at the ports is specified in Cobarin-WRP Interface and the design in Cobarin-WRP Specification.

The block is not signed off. Route 10's hand-off (``6_final.odb``, SHA-1 61231da6, runs/back_13.rst) passes the view check, but route 10 is not signed off either and is not released. The hand-off views are those of release 1.0, route 8's final database (``6_final.odb``, SHA-1 5d6b22a4, made at commit eb1fc9b), with their checksums in runs/release_1_0.rst. Tables that name route 8 come from that database and its sign-off runs; tables that name route 2 or "signoff 3" are from the previous floorplan and have not yet been measured again. Every figure below comes from the current routed database (run "route 2", ``6_final.odb``), which sign-off run "signoff 3" judged, and each table of measured figures names its run. The tables are laid out so that each figure can be replaced from the signed-off database without other changes. ``make release-text RELEASE_RUN=NAME`` (``scripts/release_text.py``) prints the hand-off record, the clock report and the view check of a run's hand-off in the layout of these tables, with ``RELEASE_FORMAT=rst`` for this note and ``md`` for the README.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff``. Each text view names in its first lines the commit and the database it was made from. ``PROVENANCE`` lists every view with its commit, its database and its SHA-1 checksum, and the checksum of every input of every flow stage up to the final database, the ECO included, as the stage stamps held them when the database was made.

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
     - netlist without fill, tap and decap cells
   * - ``cobarin_wrp_CORNER.spef``
     - parasitics, maximum RC at ss_100C_1v60, nominal at tt_025C_1v80, minimum at ff_n40C_1v95
   * - ``cobarin_wrp_MODE_CORNER.lib``
     - timing model of each mode (``func``, ``shift``) at each corner, six in all
   * - ``cobarin_wrp_MODE.sdc``
     - the block's constraints of each mode, with the port delays' reference registers named
   * - ``clock_report.txt``
     - insertion and skew by region at the slow corner

A finished run made in another checkout or build folder can be handed off without rebuilding it. ``make handoff VIEWS_RUN=DIR`` takes the final database, the SRAM views and the stage stamps from the run's build folder ``DIR`` and writes the views into ``build/handoff`` as usual, and ``make check-views VIEWS_RUN=DIR`` checks the run's own views in ``DIR/handoff`` against its netlist and extraction. Both first compare the run's record of stage inputs with the checkout's, and stop, naming each file, when one differs or the record names another database. ``make handoff`` also holds the run's stamps, from which it writes the new record, to the run's record. They then give every file of the run to make as old and fail when a dry run would still remake anything under ``DIR``. ``make views-run-case VIEWS_RUN=DIR`` shows both stop on the run's record with one stage input's checksum altered, and pass the comparison with the checkout's own. The views are remade whenever the database's path or content changes, not only its date.

``make own-checks`` reads that database and never remakes it. It first compares the recorded stage inputs with the checkout and fails, naming each file, when one has changed, been added or been dropped, or when the database is not the one handed off. Each check then runs with every flow result, stamp and view given to make as old, after a dry run that must show no target under the flow or hand-off folders to be remade. ``make own-checks-case`` shows the comparison fail on a record with one altered checksum and shows that a check run without the old files would remake the flow's stages. ``make signoff`` builds the database and the views first.

View check
----------

``make check-views`` times a parent (``tests/views_top.v``) in both modes at each corner. The parent drives each clock pin through a sky130_fd_sc_hd__clkbuf_8 and every other input from a register through a sky130_fd_sc_hd__buf_4, as the block's constraints do, and captures every output in a register. The resets, ``scan_en`` and ``test_mode`` come straight from the parent's ports, and ``fm_req_addr[7:0]``, which are tied, are left open. The parent is timed twice, each mode and corner in its own session. Once it holds the abstract, the timing model and the hand-off constraints' clocks, uncertainty, derates, case analysis and exceptions between clocks. Once it is flat, with the block's netlist and its extracted parasitics under the block's own constraints (``constraints/``). In the flat timing the parent's cell on each pin sits at the pin's node of the block's net. For every pin, edge and clock, the setup and hold slack at the parent's cell on that pin must agree between the two within the tolerance. So must each clock's mean insertion from the pin, which the model carries as its clock tree path. The flat timing measures that mean itself, with propagated clocks, over the same registers as the constraints' mean, so the SRAM clock pins and the regional clock gates are left out.

The tolerance is 20 ps. A model that is right still differs from the flat timing in three ways. The output arcs are tables over load, and the parent's register (1.6 to 1.8 fF) lies between the points at 1 and 5 fF, over which the delay rises by 14 ps at ss_100C_1v60 and almost linearly, so interpolation costs well under 1 ps. The parent's register sees the slew of the transition table instead of that of the net, which moves its setup and hold by about 2 ps. The model gives a pin the whole capacitance of its net, where the flat timing gives the parent's driver the reduced network of that net. For the clock pins, whose nets reach their first buffer within a short wire, this lumping makes the clock edge at the clk_cfg pin 9 ps late at ss_100C_1v60. With the 4 ps by which that clock's insertion differs, it shows as 11 to 12 ps on ``cfg_ack``, ``cfg_rdata`` and ``cfg_req``. The sum is 15 ps. A lost derate, a lost clock-pin slew, a wrong period or an arc 10% off each give 0.1 ns or more.

``make check-views-case`` shows the check fail on a pin moved 10 um along its edge in the abstract, on a clk_core period of 15 ns in the functional constraints and on ``out_valid``'s clock-to-output tables made 10% slower in the functional model at ss_100C_1v60, which is 0.36 ns. The check also holds the abstract's outline and pins to the GDS, its obstructions to the outline and the checksums in ``PROVENANCE`` to the files.

.. list-table:: View check on the route 8 views (release 1.0), worst difference, model minus flat, check of commit 6d57a43
   :header-rows: 1
   :widths: 16 14 20 20 16 14

   * - Corner
     - Mode
     - Input setup / hold
     - Output setup / hold
     - Insertion
     - Figures over 20 ps, of 1,216
   * - ss_100C_1v60
     - func, shift
     - +0.034 / -0.038 ns
     - -0.038 / +0.034 ns
     - +0.003 ns
     - 324
   * - tt_025C_1v80
     - func, shift
     - +0.021 / -0.023 ns
     - -0.023 / +0.021 ns
     - -0.003 ns
     - 204
   * - ff_n40C_1v95
     - func, shift
     - +0.009 / -0.010 ns
     - -0.010 / +0.009 ns
     - -0.008 ns
     - 0

The route 8 models fail the check at ss_100C_1v60 and tt_025C_1v80, both modes alike, on the clk_cfg ports only; every other pin agrees within the tolerance at every corner, ff_n40C_1v95 passes, and the LEF agrees with the GDS. Every clk_cfg port (``cfg_*``, ``scan_in[7]``, ``scan_out[7]``) differs by 0.020 to 0.038 ns at ss_100C_1v60 and up to 0.023 ns at tt_025C_1v80, in the sign of a later clk_cfg arrival at the registers with the models, while the insertion from the pin agrees within 0.003 ns. The clk_cfg pin's net carries 0.250 pF before the first cell of its tree (clk_core's and clk_vid's about 0.03 pF), since the tree's first repeaters stand halfway to the register file, about 1 mm from the pin. The models lump that capacitance at the pin, so the parent's clkbuf_8 is slower with them than in flat timing, where the net's resistance shields it. Until the clk_cfg tree gets its first buffer at the pin, a parent timed with these models sees clk_cfg ports up to 0.04 ns from the block's own timing at ss_100C_1v60.

Up to commit 6d57a43 the check took each parent figure from the required time that the timer keeps at the parent's pin, and at release 1.0 it reported ``cfg_addr[8]`` to ``cfg_addr[11]``, ``cfg_wdata[11]`` and ``cfg_wdata[14]`` (hold, up to 0.341 ns at ss_100C_1v60) and ``fm_req_ready`` (setup, 0.119 ns) out of tolerance as well. Traced on route 8's flat parent at ss_100C_1v60, those required times were wrong: they put ``cfg_addr[11]``'s hold at 2.608 ns where ``report_checks`` through the same pin finds 2.305 ns (to ``u_regs.cfg_rdata[30]``), and ``fm_req_ready``'s setup at 13.466 ns where it finds 13.353 ns; the models give 2.267 and 13.350 ns. The check now takes the worst endpoint slack of the timing checks through each parent pin (``find_timing_paths``), on both sides, and with it only the clk_cfg ports remain. The table above is ``make check-views VIEWS_RUN=...`` on route 8's own views in a checkout of eb1fc9b with ``scripts/check_views_parent.tcl`` of 6d57a43.

Route 10's models, whose clk_cfg tree starts with a buffer at the pin, pass the check in both modes at every corner, with the check of commit b277149 (``make check-views VIEWS_RUN=...`` on route 10's own views): worst difference 0.018 ns at ss_100C_1v60 (``cfg_wdata[23]`` fall setup), 0.014 ns at tt_025C_1v80, 0.009 ns at ff_n40C_1v95, every output within 4 ps and each clock's insertion within 1 ps. In ``func`` the check compares 1,200 figures, since the functional constraints take the scan inputs as false for setup: the models carry no setup arc on them, and the check's flat parent keeps that false path, through the instance's pins, since commit b277149. Before it, in route 10's ``make signoff`` (the check of a21023a), those 16 figures stood in flat timing only, and the check was open on them.

For comparison, route 2's models, on the previous floorplan and by the check's earlier flat figures, failed the check in both modes on long input nets lumped at the pin. There every output and every clock's insertion agreed within 12 ps, and 254 of the 304 pins within the tolerance. The 50 input pins out of tolerance at ss_100C_1v60 (22 of ``cfg_wdata``, 18 of ``fm_rsp_data``, four of ``cfg_addr``, three of ``scan_in``, ``cfg_we``, ``fm_req_ready`` and ``fm_rsp_valid``) are those whose nets run far inside the block before their first cell. On ``fm_rsp_data[2]`` the timer reduces the net of 0.157 pF to 0.021 pF at the pin and 0.136 pF behind 0.91 kOhm. The buf_4 adds about 3 ns per pF at ss_100C_1v60, and with the whole 0.157 pF lumped at the pin the model makes it 0.139 ns slower than the flat timing does. A parent timed with these models therefore sees setup on these pins up to 0.139 ns worse than it is and hold up to 0.125 ns better than it is. Until the models account for the nets' resistance, a parent must keep that much hold margin on these pins at ss_100C_1v60, 0.072 ns at tt_025C_1v80 and 0.050 ns at ff_n40C_1v95.

Pins
====

Signal pins are 1.0 um long and straddle the outline by 0.5 um, as the flow placed them. Positions are pin centres from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 20 30

   * - Edge
     - Layer
     - Pins
     - Clock
     - Position (um)
   * - north
     - met2
     - ``fm_req_valid``, ``fm_req_ready``, ``fm_req_addr[33:0]``
     - clk_core
     - x 1,555.49 to 1,619.89
   * - north
     - met2
     - ``clk_core``
     -
     - x 1,631.85
   * - north
     - met2
     - ``fm_rsp_valid``, ``fm_rsp_data[127:0]``
     - clk_core
     - x 1,641.97 to 1,877.49
   * - west
     - met3
     - ``map_data[15:0]``, ``map_valid``, ``map_line_start``, ``map_field_start``
     - clk_vid
     - y 1,153.62 to 1,202.58
   * - east
     - met3
     - ``out_data[29:0]``, ``out_valid``, ``out_line_start``, ``out_field_start``
     - clk_vid
     - y 1,134.58 to 1,221.62
   * - south
     - met2
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - clk_cfg
     - x 931.73 to 1,075.25
   * - south
     - met2
     - ``clk_cfg``, ``rst_cfg_n``
     -
     - x 1,087.21, 1,089.05
   * - south
     - met2
     - ``rst_core_n``, ``rst_vid_n``, ``clk_vid``
     -
     - x 1,572.05, 1,573.89, 1,631.85
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain clocks
     - x 1,931.77 to 1,963.05

The obstruction covers the whole outline on li1 and met1 to met5, because the block's cells, macros and routing fill met1 to met4 and its supply straps run on met5. Each pin keeps a gap of its layer's spacing in the obstruction so that the parent can reach it from outside. Nothing can be routed over the block. Input pins carry the gate area and output pins the diffusion area of the cells on their nets for the parent's antenna check.

An input pin's capacitance in the models is that of its whole net inside the block, wire included. With a buffer at every data pin it is at most 0.041 pF on route 8 (``cfg_addr[6]``; 0.005 to 0.03 pF on the others), and 0.028 pF on ``clk_core`` and 0.029 pF on ``clk_vid``, but 0.250 pF on ``clk_cfg``, whose tree starts 1.1 mm from its pin (Hand-off views). On route 2 it reached 0.21 pF on ``cfg_wdata`` and ``cfg_addr``, whose nets ran far from their pins before the first cell.

``fm_req_addr[7:0]`` are tied to 0.

Clocks
======

.. list-table::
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

The three clocks are asynchronous to each other. The block's constraints drive each clock pin from a sky130_fd_sc_hd__clkbuf_8 (a rise slew of 0.09 ns at the clk_core pin at ss_100C_1v60) and every other input from a sky130_fd_sc_hd__buf_4, and load every output with 20 fF.

Every port budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin. The mean from the pin is the average over all registers of the clock of the midpoint between early and late arrival, with the constraints' 5% derates. It is the same in both modes. The constraints' own mean adds the clkbuf_8 that they put ahead of the pin.

.. list-table:: Mean insertion (route 8, release 1.0: the models' clock tree paths; with driver: route 8's sign-off)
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
     - 2.856 ns
     - 1.554 ns
     - 1.021 ns
     - 5,289 flops
   * - clk_core
     - with the clkbuf_8
     - 2.927 ns
     - 1.595 ns
     - 1.051 ns
     -
   * - clk_vid
     - from the pin
     - 1.513 ns
     - 0.851 ns
     - 0.569 ns
     - 695 flops
   * - clk_vid
     - with the clkbuf_8
     - 1.587 ns
     - 0.895 ns
     - 0.601 ns
     -
   * - clk_cfg
     - from the pin
     - 2.347 ns
     - 1.296 ns
     - 0.834 ns
     - 236 flops
   * - clk_cfg
     - with the clkbuf_8
     - 2.788 ns
     - 1.571 ns
     - 1.037 ns
     -

The clock report of route 8 gives the spread around these means at the slow corner, as the latest arrival with the late derate and the clkbuf_8: clk_core 2.838 to 3.247 ns over all regions (the frame-memory port registers 2.862 to 3.240 ns), clk_vid 1.505 to 1.822 ns and clk_cfg 2.842 to 3.038 ns. The clk_core skew of 0.409 ns and the clk_vid skew of 0.317 ns meet the specification's limits of 0.6 and 0.5 ns, and the latest arrivals meet the insertion limits of 3.5 and 3.0 ns. Of the clk_core flops, 97.1% are behind a regional clock gate. clk_cfg takes 0.44 ns at ss_100C_1v60 from the clkbuf_8 to the pin, against 0.07 ns for clk_core, because its pin's net carries 0.250 pF (Hand-off views); route 10 buffers it at the pin.

The parent's clock tree must deliver each clock to the registers on the far side of each interface at the block's pin arrival plus the mean insertion from the pin: the frame-memory arbiter's request and response registers on clk_core, the video source's and the output receiver's registers on clk_vid, and the register master's on clk_cfg. A difference between the two arrivals comes straight out of the port budget, in setup one way and in hold the other. The timing models carry the mean from the pin as both the minimum and the maximum clock tree path of each clock pin, because a tree builder that balances a macro's clock pin by its clock tree path (OpenROAD's does) then aligns the parent's registers to the block's mean.

Port budgets
============

.. list-table::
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

The delays are the time outside the block, from the mean arrival of the port's clock at the block's registers. What is left inside is derived in Cobarin-WRP Specification, Timing budgets.

The timing models give the block's side of each budget at the pins. Setup and hold are counted from the clock edge at the block's clock pin, and a negative setup means that data may arrive after that edge, because the registers see the clock later by the insertion. The table gives the worst pin of each group in ``func``. In ``shift`` the figures are the same, with the 50 ns period.

.. list-table:: Model figures, func (route 2, from the models)
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - Pins
     - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``fm_rsp_valid``, ``fm_rsp_data``
     - setup / hold
     - -0.646 / 2.853 ns
     - -0.449 / 1.595 ns
     - -0.298 / 1.071 ns
   * - ``fm_req_ready``
     - setup / hold
     - -1.010 / 2.465 ns
     - -0.629 / 1.352 ns
     - -0.444 / 0.897 ns
   * - ``fm_req_valid``, ``fm_req_addr``
     - clock to output, latest / earliest
     - 5.791 / 4.593 ns
     - 3.145 / 2.453 ns
     - 2.062 / 1.609 ns
   * - ``map_*``
     - setup / hold
     - 0.495 / 1.306 ns
     - 0.091 / 0.779 ns
     - 0.017 / 0.541 ns
   * - ``out_*``
     - clock to output, latest / earliest
     - 4.052 / 2.952 ns
     - 2.200 / 1.612 ns
     - 1.439 / 1.067 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup / hold
     - 7.590 / 0.440 ns
     - 3.834 / 0.297 ns
     - 2.301 / 0.263 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output, latest / earliest
     - 3.643 / 2.113 ns
     - 1.965 / 1.128 ns
     - 1.283 / 0.738 ns
   * - ``scan_in``
     - setup / hold
     - 0.056 / 3.383 ns
     - -0.013 / 1.859 ns
     - -0.043 / 1.248 ns
   * - ``scan_out``
     - clock to output, latest / earliest
     - 8.198 / 2.596 ns
     - 4.395 / 1.459 ns
     - 2.837 / 0.969 ns

Clock to output is given here with the 5% derates and 20 fF. The models hold the setup and hold values with the block's derates (5% on cells and wires, 10% on the SRAM macros) and the clock-to-output arcs without them, as tables over the load. The parent must derate the block instance's delay arcs like those of any cell, which with the same 5% gives the block's own figures. Check arcs are not derated by ``set_timing_derate -cell_delay`` and must not be derated again. The models hold for the slews that the drivers of the constraints give at the pins, and every data input pin carries the constraints' 0.75 ns transition limit.

The reset pins, ``scan_en`` and ``test_mode`` have no arcs in the models. The resets are asynchronous and synchronized inside, and ``scan_en`` and ``test_mode`` are static in each mode.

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

Each chain holds the flops of one clock only and never ends on a synchronizer's first stage. The lengths are from the scan stitching of route 2, and the scan shift simulation of its netlist in "signoff 3" confirms that each ``scan_out`` repeats its ``scan_in`` exactly that many ``shift`` cycles later.

.. list-table::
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

The supply pins are the ends of the block's met5 straps at the west and east edges, 1.6 x 1.6 um each. VDD ends lie at y = 67.2 + 27.2k um (k = 0 to 82) and VSS ends at y = 53.6 + 27.2k um (k = 0 to 83), given as the lower edge of each strap. The parent's met5 straps meet them at both edges. met4 carries no supply pin, because the block's vertical met4 straps end inside the core.

.. list-table:: Supply figures ("signoff 3" on route 2)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - VDD
     - VSS
   * - Static drop from the west and east pins
     - 7.50 mV (0.42%)
     - 7.79 mV (0.43%)
   * - Block share of the drop (3% of 1.80 V)
     - 54 mV
     - 54 mV
   * - Current at the bench workload (152.1 mW at 1.80 V)
     - 84.5 mA
     - 84.5 mA

The block uses 7.8 mV of its 54 mV. The drop of the parent's grid up to the pins adds to the block's, so it comes out of the parent's own share of the chip's limit. The drop analysis assumes 6 mW for each SRAM macro.

SRAM macros
===========

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Instances
     - Macro
     - Count
   * - ``u_cache_bank0`` to ``u_cache_bank3``, ``u_line_buf0`` to ``u_line_buf3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
   * - ``u_pixel_fifo0``, ``u_pixel_fifo1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2

The kit gives these macros a typical Liberty view only (TT, 1.8 V, 25 C). The constraints derate their cell delays by 10% early and late (0.90 and 1.10) at every corner, and every figure that rests on their timing is an estimate. No port path passes through a macro, so the model figures above do not rest on them, but the block's internal timing at ss_100C_1v60 and ff_n40C_1v95 does.

Power
=====

.. list-table:: Power ("signoff 3" on route 2)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Total at tt_025C_1v80 on the bench workload
     - 152.1 mW
   * - of which the SRAM macros (typical Liberty, estimate)
     - 98.6 mW
   * - of which the clock network
     - 18.7 mW
   * - Leakage
     - 0.16 mW

The workload is the testbench's workload run: two fields of 1920 x 40 samples at 1080i line timing with a memory first-beat latency of 100 cycles, 2.46 ms of activity.

Open items
==========

The block is not signed off. In route 8's sign-off (release 1.0), hold passes in both modes at every corner (worst +0.094 ns at ff_n40C_1v95), setup passes everywhere but one endpoint, and slew, capacitance, port buffers, clock insertion and skew, port skew, IR drop, DRC and LVS pass. The items below stand open in ``signoff/pending``, each with route 8's figure (runs/release_1_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Item in ``signoff/pending``
     - Figure
     - Cause
   * - ``slack:setup``, func, ss_100C_1v60
     - -0.113 ns, ``scan_in[4]`` to the first scan-data pin of chain 4
     - the functional constraints timed the scan inputs at the core period, 3.3 ns for 2 mm from the south edge; the interface gives the scan ports no functional budget, and the next run takes them as false for setup in ``func``
   * - ``eco-check``, the repair stage's check
     - the same endpoint
     - the same
   * - ``check-views``, the view check (release 1.0's views; route 10's pass)
     - 0.020 to 0.038 ns on every clk_cfg port at ss_100C_1v60, up to 0.023 ns at tt_025C_1v80; ff_n40C_1v95 passes
     - the clk_cfg pin's net, 0.250 pF before the first cell of its tree, is lumped at the pin in the models (above); the larger figures that release 1.0's check gave on ``cfg_addr[11]`` and ``fm_req_ready`` came from the check's own flat figures (above)

In the models of release 1.0, the scan inputs carry setup arcs timed at the core period in ``func``; a parent should time the scan ports in ``shift`` only, as the next views will have them.
