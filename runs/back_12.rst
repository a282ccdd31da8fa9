Routes 7 and 8: the SRAM read nets' buffer chains
=================================================

Route 6, the decisive run started in the previous session, was lost with its machine (runs/back_11.rst). This session started the decisive run again from an empty build folder, as route 7, and stopped it in global routing when its placement showed why the half-cycle SRAM read paths missed setup; route 8 carries the fix.

Route 7
-------

Route 7 is ``make signoff`` in a fresh clone of main at commit fa3424e (``/var/cache/cobarin_run7``), started at 13:02 UTC with an empty build folder, at the flow's pinned thread counts. At 13:14 its clone moved to 3ab2379, which changed only makefiles and documents (the repair stage's check now lets fill and final wait for its verdict, pass or fail), and ``make`` was restarted at 13:31, when the global-routing stage had just begun, so that it read the new rules.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Stage
     - Time
     - Result
   * - SRAM views, synthesis
     - 1:28
     - 45,143 cells, as route 6
   * - Floorplan, macros, taps, grid
     - 1:13
     - as route 6
   * - Global placement
     - 15:39
     - no clk_core register beyond the reach (furthest 1,416 um)
   * - Repair after placement
     - 4:32
     - 297 port buffers back at their pins; 3,321 buffers inserted in 1,046 nets
   * - Detailed placement, clock tree
     - 5:18
     - the same clock report as route 6 (below); setup -0.136 ns on one endpoint
   * - Global routing
     - stopped at 14:03 UTC
     - in ``flow/antenna.tcl``'s repair of timing, 32 minutes in

Its tree stage gave route 6's clock report to the last digit (``scripts/clock_report.tcl`` on ``4_cts.odb``, placement parasitics with the flow's wire RC, ss_100C_1v60)::

    PASS clk_core insertion: latest 3.135 ns, limit 3.5 ns
    PASS clk_core skew: 0.374 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.644 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.143, east 0.049, whole 0.170 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%

The read-data nets
------------------

The worst paths of routes 4 and 6 were half-cycle paths from the SRAMs' falling-edge read ports into ``u_cache.quad_pixels`` and ``u_pixel_fifo.head_data`` (-1.465 ns on route 6 at global routing). A timing report of route 7's ``4_cts.odb`` on placement parasitics shows the shape of one, from ``u_cache.u_cache_bank2.u_macro/dout1[0]`` to ``u_cache.quad_pixels[30]``: the read pin drives a chain of 18 buffers (``wire35560`` to ``wire35546``, buf_2 and buf_6, 0.21 to 0.32 ns each) over about 1.4 mm, east along the row channel and north past the bank, 50 to 80 um apart, which adds up to 4.2 ns of the 6.67 ns half cycle. A wire of that length needs four or five repeaters.

The chain comes from the repair after placement. That repair inserted 3,321 buffers, in steps of 550 to 730 buffers over about 100 nets each, where the SRAM read nets were repaired. The repair buffers a net by its driver's limits over the whole length of the net, and an SRAM output may drive only 27.6 fF (22 fF with the flow's 20% margin), so every segment of the read net was cut to the length that the macro could drive. The tree stage's own step, ``flow/macro_pins.tcl``, puts a buffer at an SRAM pin only where a load is more than 50 um away, and by then the first buffer of each chain stood within 50 um.

The repair was run again on route 7's ``3_3_place_gp.odb`` at three threads, as the flow runs it (the port buffers moved to their pins, then repair_design with the flow's margins), once as it stands and once with ``flow/macro_pins.tcl`` run ahead of repair_design. Timing is on placement parasitics with ideal clocks at ss_100C_1v60, so it is not comparable with the tree stage's figures, only between the two:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - as the flow stood
     - with buffers beside the SRAM pins first
   * - buffers at SRAM pins
     - 0
     - 730
   * - buffers inserted by the repair
     - 3,321 in 1,046 nets
     - 1,180 in 728 nets
   * - instances after the repair
     - 115,329
     - 113,918
   * - worst clk_core setup
     - -1.36 ns (``u_pixel_fifo.head_data[1]``)
     - +0.57 ns (``u_map_filter.s5_previous[14]``, scan data)
   * - ``u_cache.quad_pixels[30]`` from bank 2
     - not read (the script stopped on an error of its own before that report)
     - +2.64 ns

Commit 6b0fd94 therefore runs ``flow/macro_pins.tcl`` from the placement repair's hook (``flow/port_buffers.tcl``), ahead of its repair_design, with its own prefix for the cells that it adds (``sram_in_``, ``sram_out_``); the tree stage runs it again as before. The file is an input of the placement-repair stage too. Since that stage comes before anything that route 7 had not yet passed, route 7 was stopped at 14:03 UTC, and the decisive run started again from an empty build folder as route 8.

Route 8
-------

Route 8 is ``make signoff`` in a fresh clone of main at commit 6b0fd94 (``/var/cache/cobarin_run8``), started at 14:03 UTC with an empty build folder, at the flow's pinned thread counts. The machine also ran a continuous-integration test of 6b0fd94 from 14:04 UTC.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Stage
     - Time
     - Result
   * - SRAM views, synthesis
     - 1:26
     - 45,143 cells
   * - Floorplan, macros, taps, grid
     - 1:17
     - as routes 6 and 7
   * - Global placement
     - 13:34
     - as route 7 (the stage's inputs are the same)
   * - Repair after placement
     - 4:39
     - 297 port buffers back at their pins; 730 buffers beside SRAM pins; 1,180 buffers inserted in 728 nets (route 7: 3,321 in 1,046)
   * - Detailed placement, clock tree
     - 3:44
     - no setup violation after the tree's repair (route 7: -0.136 ns); 161 buffers for slew and capacitance, 107 for hold
   * - Global routing, first attempt
     - 18:31, stopped at 14:46:52 UTC
     - the first route with no overflow after 31 extra iterations (15.51%); the antenna repair after the first repair of slew ended with no violation left, and the estimate after it stopped on ``EST-0005`` (no global routes)
   * - Global routing, second attempt (commit 3aec129, from 15:24:55 UTC)
     - 30:28
     - the same first route; after the antenna repair the whole design was routed again (289 s, the stage's new fallback); repair of timing ended at -0.051 ns on one endpoint (``u_map_filter.s5_previous[14]``, scan data), in 46 s, against route 6's -1.465 ns on 20 endpoints after 24 minutes; the last whole route with no overflow; 650 diodes and 191 jumpers from the last antenna repair, 2 violations left for the detailed router
   * - Detailed route
     - 1:24:24, to 17:20 UTC
     - 0 violations after the first 15 iterations (34,399 after the first); two antenna rounds of the detailed router added 67 and 12 diodes, each routed again to 0 violations

The run stopped for 38 minutes between the failed first attempt and the second, since the failure was not seen until then. The global-routing stage's fix (``flow/antenna.tcl``) routes the whole design again when the router holds no routes after an antenna repair; the clone moved to commit 3aec129, which changed only that file and this record, and ``make signoff`` restarted the stage from the tree's database.

The clock report of route 8's ``4_cts.odb`` (placement parasitics with the flow's wire RC, ss_100C_1v60, estimates)::

    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    all             -    5289   2.896   3.056   3.206      20   2.971   3.073   3.179   0.311
    PASS clk_core insertion: latest 3.206 ns, limit 3.5 ns
    PASS clk_core skew: 0.311 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.640 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.209, east 0.043, whole 0.222 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%

.. image:: ../doc/figures/congestion.png

The congestion picture here was, until route 10 replaced it (runs/back_13.rst), ``flow/congestion.tcl`` and ``flow/congestion.py`` on route 8's ``5_1_grt.odb``, run directly so that no stamp of the run's folder changed. It counts 19 gcells over capacity by its own estimate, where the router ended with none, and 1,315 at capacity, all in the logic block; the cache group's middle channel reads 0.5 to 0.8.

.. image:: ../doc/figures/routed.png

The routed picture is ``flow/picture.tcl`` and ``flow/picture.py`` run directly on route 8's ``5_route.odb``, before its repair stage; the final database's picture replaces it once the run reaches it.

Route 8's routed database, extracted
------------------------------------

The repair stage starts from sign-off's extraction of ``5_route.odb`` (maximum rules for ss_100C_1v60, minimum for ff_n40C_1v95). Its first report, with the flow's constraints::

    eco before: setup -0.404 ns (59 endpoints), hold 0.075 ns (0 endpoints), slew 37, capacitance 0

Route 4 read -0.984 ns and 84 slew pins at the same point (runs/back_10.rst). The ten worst setup paths of ``5_route.odb`` in func mode at ss_100C_1v60 on the same extraction (``scripts/worst_paths.tcl`` run directly, at three threads):

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Slack (ns)
     - Class
     - Path
   * - -0.404
     - logic
     - ``u_lookup.compare_tile_x[3]`` to ``u_lookup.allocate_slots[25]``
   * - -0.316 to -0.311
     - logic
     - ``u_lookup.compare_tile_x[3]`` to the enables of ``u_lookup.skid_x0[0..3]`` and ``skid_fy[1..3]`` (7 paths)
   * - -0.303
     - logic
     - ``u_lookup.compare_tile_x[3]`` to ``u_lookup.allocate_slots[21]``
   * - -0.272
     - SRAM read data
     - ``u_cache.u_cache_bank0.u_macro/dout1[18]`` to ``u_cache.quad_pixels[78]``

At ff_n40C_1v95 on the minimum-rules extraction (the same script, one corner a session), in both modes, before the repair stage:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Mode, corner, check
     - Worst
     - Classes of the ten worst
   * - func, ff, setup
     - +1.902 ns
     - 7 scan (from ``scan_in[0..6]``), 3 frame-memory port
   * - func and shift, ff, hold
     - +0.095 ns
     - 10 scan (scan-data pins, the worst ``u_fill.response_data[33]``)
   * - shift, ff, setup
     - +21.789 ns
     - 10 SRAM read data
   * - scan inputs, ff, hold
     - +0.296 ns
     - ``scan_in[3]`` the worst, ``scan_in[7]`` the best at +0.855 ns; each input drives its own buffer

The scan inputs' hold at ff is above the +0.05 ns that review finding G4 asks for, on the routed database; the repair stage's result has not been read.

The worst paths are now in the lookup's tag compare, from one compare register across the 32 slots into the allocation and skid registers, and the SRAM read paths follow 0.13 ns behind. Hold in func mode at ss is +0.436 ns or more, and every scan input's hold at ss is +0.937 ns or more; the fast corner's figures are above.

The repair stage's first repair, on that extraction, resized 14 cells for setup (to +0.009 ns, short of its 0.1 ns margin), found no hold violation, resized 159 cells and inserted 28 buffers for slew, buffered two signal nets at their midpoints, and split one clk_vid trunk net over the slew limit. It reported ``setup 0.009 ns, hold 0.075 ns, slew 0, capacitance 0`` on its estimates, legalized 204 cells and routed 3,064 nets again (568 changed, 2,496 beside them); the detailed router started that with 14,826 violations and was at 3,295 after its third iteration at 17:41 UTC.

The repair stage's first pass, and where the run stands
--------------------------------------------------------

The detailed router ended the repair stage's reroute with 0 violations, after one antenna round (6 diodes) and a second route, at 18:09 UTC. The stage then wrote its database for its first extraction round and extracted it. Reading the slow corner's SPEF stopped the stage at 18:10:41 with ``STA-1670`` (syntax error, line 52,172). The slew repair had named a midpoint repeater and its net after the net it split, ``u_map_filter.buffer_data1\[20\]``, and its name rule removed the brackets but kept the backslashes: ``eco_u_map_filter.buffer_data1\_20\__repeated36659``. The extraction wrote that name as it stood, and the SPEF reader refused it.

Commit e865a09 names added repeaters and port buffers from letters, digits and underscores only. Renaming the one net and cell so in a copy of the stopped stage's round-1 database, then extracting it with ``flow/eco_extract.tcl`` at the maximum rules, gave a SPEF that the reader took. The original SPEF still fails at the same line.

At the end of this session, route 8 stands with every stage up to detailed routing done and the repair stage stopped. Its clone was moved to e865a09, which changed only ``flow/eco.tcl`` and documents, so the next ``make signoff`` in ``/var/cache/cobarin_run8`` starts the repair stage again from ``5_route.odb`` and its extraction. The stage's first pass took 50 minutes at twelve threads. The stage's check, final, GDS, hand-off, ``signoff run`` and the own checks have not run.

The repair stage in the third session
-------------------------------------

The machine and ``/var/cache/cobarin_run8`` were kept. At 19:12 UTC the clone was moved to f1038cd, which changed only documents after e865a09, and ``make signoff`` went on from the repair stage, as planned; no other stage was remade. One file stood untracked in the clone's top folder, under a name of unprintable bytes, written at 15:46 during global routing: a congestion report of four gcells. The global router keeps the name given to ``-congestion_report_file`` by reference, and the antenna step's fallback route (``flow/antenna.tcl``), which names no report file, wrote to the freed name. The file was moved out of the clone; the behaviour is the tool's and is listed as a weakness of the flow.

The stage's first pass gave the figures of the previous session to the digit, and its first extraction round read::

    eco extracted, round 1: setup -0.065 ns (1 endpoints), hold 0.075 ns (0 endpoints), slew 6, capacitance 0
    eco: round 1, 3 signal nets over the slew or capacitance limit

The round's setup repair resized 7 cells (to +0.048 ns on its estimates), and its slew repair stopped the stage at 20:01:13 with ``RSZ-0074``: repair_design built the tree of ``net24744`` (driver ``place24745/X``) from its global route, which reached 1 of its 3 pins. The stage sets the parasitics source to placement once, before its repairs, and its comments say that nets which a repair changes are estimated from placement; a tree from a global route means that the source had been set to global routing since.

The round was repeated outside the run on the database of the same round from the previous session (kept beside the run when its SPEF was checked; the runs are the same to the digit, and its SPEF has the size of this round's to the byte), at the slow corner, four threads:

=========================================================================================  ==============================================
Sequence after loading the round's database and its SPEF                                    Result
=========================================================================================  ==============================================
source set to placement, incremental route started, setup and hold repair, repair_design   RSZ-0074 on ``net24744``, as in the run
the same, with the router's routes loaded from the guides first                            RSZ-0074 on ``net24989``
the same as the first, with the source set to placement again just before repair_design    27 slew violations found and repaired, no error
=========================================================================================  ==============================================

The same sequences on ``5_route.odb`` passed whether or not the source was set again, since that database's guides reach every pin; they do not show which source the first pass used. Commit eb1fc9b sets the source to placement before each repair command of the stage, in the first pass and in each round. The clone was moved to eb1fc9b, which changed only ``flow/eco.tcl`` after f1038cd, and ``make signoff`` restarted the stage from ``5_route.odb`` at 20:33 UTC. Its first pass repeated the previous figures to the digit (setup +0.009 ns, 159 cells resized and 28 buffers inserted for slew, 3,064 nets to reroute).

The repair stage's result
-------------------------

The stage ended at 21:38 UTC, 65 minutes after its restart, at twelve threads (``5_4_eco.log``)::

    eco before: setup -0.404 ns (59 endpoints), hold 0.075 ns (0 endpoints), slew 37, capacitance 0
    eco repaired: setup 0.009 ns (0 endpoints), hold 0.075 ns (0 endpoints), slew 0, capacitance 0
    eco: 3064 nets to reroute, 568 changed and 2496 beside, 2496 wires removed after the global route
    eco extracted, round 1: setup -0.065 ns (1 endpoints), hold 0.075 ns (0 endpoints), slew 6, capacitance 0
    eco repaired, round 1: setup 0.048 ns (0 endpoints), hold 0.075 ns (0 endpoints), slew 0, capacitance 0
    eco: 335 nets to reroute, 57 changed and 278 beside, 238 wires removed after the global route
    eco extracted, round 2: setup 0.020 ns (0 endpoints), hold 0.075 ns (0 endpoints), slew 0, capacitance 0
    eco: round 2, 0 signal nets over the slew or capacitance limit

The first reroute started the detailed router at 14,826 violations and ended at 0 after 12 iterations; one antenna round gave 6 diodes, and its route ended at 0. The round-1 reroute ended at 0 from 2,235, with 1 diode in its antenna round. Slew and capacitance were clean on the stage's own extraction after round 1; review finding G2 (slew repaired with the diodes in place) is met on this run, and the stage's check below confirms it on a fresh extraction.

The stage's check (``flow/eco_check.tcl``, a fresh extraction of ``5_4_eco.odb`` at both corners, with the stage's own constraints, ``5_route.sdc``, as "flow", and with each mode's sign-off constraints) read, from 21:38 to 21:43::

    eco check flow: setup +0.020 ns, 0 endpoints; hold +0.075 ns, 0 endpoints
    eco check func: setup -0.113 ns, 1 endpoints; hold +0.094 ns, 0 endpoints
    eco check func: slew 0 pins, worst 0.7450 ns at clk_vid_trunk_1_0/A (limit 0.7500)
    eco check func: capacitance 0 pins, worst 0.0158 pF at u_pixel_fifo.u_pixel_fifo0.u_macro/dout1[1] (limit 0.0276)
    eco check func: FAIL, setup 1, hold 0, slew 0, capacitance 0
    eco check shift: setup +18.391 ns, 0 endpoints; hold +0.094 ns, 0 endpoints
    eco check shift: PASS

Fill and final followed the verdict, as the flow now does for a pass or a fail, and the GDS was written at 21:48.

The one endpoint
----------------

The failing path, reported with ``report_checks -format full_clock_expanded`` on ``5_4_eco.odb`` and the check's slow-corner SPEF with ``constraints/func.sdc`` (and again with the test pins left free, as the flow's constraints leave them: the same -0.113 ns), is the scan input of chain 4::

    10.000   13.073 v input external delay        (reference: u_cache.release_vector[2]/CLK at 3.073 ns)
     0.238   13.358 v scan_in_4_buffer/X (buf_12)  at the pin on the south edge
     ...      4 repeaters (buf_16), 1.754 ns over about 2 mm to the logic block under the north edge
     0.213   15.112 v u_out.storage[15][4]/SCD (sedfxbp_1)
            16.162   capture clock at the flop (through u_cg_out.u_gate_17)
            -0.400   uncertainty, -0.763 library setup
            -0.113   slack (VIOLATED)

The scan inputs' input delay is 10.0 ns of the 13.333 ns core period from the mean clock arrival, which leaves 3.3 ns for a wire from the south edge to the first flop of the chain. The repair stage did not see this path: it times with ``5_route.sdc``, the copy of the flow's constraints that the flow wrote before routing, where each port's budget is fixed on the reference pin that was nearest the mean clock arrival then (``u_map_filter.filt_dyx[5]/CLK``). The stage's check and sign-off compute the mean again on the routed tree and take ``u_cache.release_vector[2]/CLK``, 0.133 ns later on this path. The stage's 0.1 ns setup margin did not cover the difference.

The fix, for a later run, is for the repair stage to time ports from the mean clock arrival of the database that it repairs, as its check does; the flop's setup time (0.763 ns for sedfxbp_1) also leaves room for a larger cell. It changes a stage that route 8 has passed, so it needs a new run from an empty folder and is not in this run.

Worst paths of the repaired database (review finding G4)
--------------------------------------------------------

``scripts/worst_paths.tcl`` on ``5_4_eco.odb`` with the stage check's extraction (maximum rules for ss_100C_1v60, minimum for ff_n40C_1v95), each mode's sign-off constraints, one corner a session, run directly in route 8's clone at two or three threads. The class is taken from the path's ends; the pin names drop the cell-type suffix of the register names.

func at ss_100C_1v60, maximum RC::

    setup  -0.113  scan               scan_in[4] -> u_out.storage[15][4]/SCD
    setup   0.038  logic              u_lookup.allocate_valid/Q -> u_lookup.allocate_slots[25]/D
    setup   0.057  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[37]/D
    setup   0.085  scan               scan_in[0] -> u_map_filter.s5_previous[14]/SCD
    setup   0.153  logic              u_lookup.allocate_valid/Q -> u_lookup.skid_x0[0]/DE
    setup   0.154  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[7]/D
    setup   0.154  logic              u_lookup.allocate_valid/Q -> u_lookup.skid_x0[2]/DE
    setup   0.154  logic              u_lookup.allocate_valid/Q -> u_lookup.skid_x0[1]/DE
    setup   0.155  logic              u_lookup.allocate_valid/Q -> u_lookup.skid_x0[3]/DE
    setup   0.157  logic              u_lookup.allocate_valid/Q -> u_lookup.skid_fy[3]/DE
    hold    0.435  frame-memory port  fm_rsp_data[87] -> u_fill.response_data[87]/D
    hold    0.470  frame-memory port  fm_rsp_data[76] -> u_fill.response_data[76]/D
    hold    0.479  logic              u_gate_ctrl.u_reset_sync_core.second/Q -> u_addr.s0_dyy[6]/RESET_B
    hold    0.479  logic              u_gate_ctrl.u_reset_sync_core.second/Q -> u_addr.s0_dyy[5]/RESET_B
    hold    0.480  logic              u_gate_ctrl.u_reset_sync_core.second/Q -> u_addr.s0_dyy[9]/RESET_B
    hold    0.480  logic              u_gate_ctrl.u_reset_sync_core.second/Q -> u_addr.s0_sy[6]/RESET_B
    hold    0.499  frame-memory port  fm_req_ready -> u_fill.fm_req_valid/D
    hold    0.502  frame-memory port  fm_rsp_data[64] -> u_fill.response_data[64]/D
    hold    0.504  scan               u_fill.response_data[42]/Q -> u_fill.response_data[33]/SCD
    hold    0.507  scan               u_addr.s0_sx[2]/Q -> u_fill.response_data[68]/SCD
    scan inputs, hold: scan_in[0] 1.751, scan_in[1] 1.479, scan_in[2] 1.342, scan_in[3] 0.943, scan_in[4] 1.806, scan_in[5] 1.448, scan_in[6] 1.681, scan_in[7] 2.404

func at ff_n40C_1v95, minimum RC::

    setup   1.771  scan               scan_in[4] -> u_out.storage[15][4]/SCD
    setup   1.902  scan               scan_in[0] -> u_map_filter.s5_previous[14]/SCD
    setup   1.959  scan               scan_in[1] -> u_fill.response_data[74]/SCD
    setup   1.981  scan               scan_in[5] -> u_out.storage[27][29]/SCD
    setup   1.995  scan               scan_in[2] -> u_pixel_fifo.skid_data[24]/SCD
    setup   2.105  scan               scan_in[6] -> u_map_in.storage[14][7]/SCD
    setup   2.189  scan               scan_in[3] -> u_pixel_fifo.skid_data[22]/SCD
    setup   3.276  frame-memory port  fm_rsp_data[0] -> u_fill.response_data[0]/D
    setup   3.297  frame-memory port  fm_rsp_data[2] -> u_fill.response_data[2]/D
    setup   3.346  frame-memory port  fm_rsp_data[70] -> u_fill.response_data[70]/D
    hold    0.094  scan               u_fill.response_data[42]/Q -> u_fill.response_data[33]/SCD
    hold    0.094  scan               u_addr.s0_sx[2]/Q -> u_fill.response_data[68]/SCD
    hold    0.097  scan               u_lookup.g_slot[4].count[5]/Q -> u_fill.response_data[100]/SCD
    hold    0.102  scan               u_cache.release_vector[22]/Q -> u_lookup.g_slot[26].key[4]/SCD
    hold    0.103  scan               u_cache.release_vector[8]/Q -> u_lookup.g_slot[30].key[11]/SCD
    hold    0.106  scan               u_map_in.storage[31][10]/Q -> u_map_in.storage[29][10]/SCD
    hold    0.107  scan               u_addr.s3_valid/Q -> u_addr.s3_level[1]/SCD
    hold    0.107  scan               u_fill.g_queue[6].key[9]/Q -> u_fill.g_queue[2].key[12]/SCD
    hold    0.107  scan               u_fill.g_queue[6].key[12]/Q -> u_fill.g_queue[7].slot[2]/SCD
    hold    0.107  logic              u_gate_ctrl.u_sync_stat_req.stage[0]/Q -> u_gate_ctrl.u_sync_stat_req.stage[1]/D
    scan inputs, hold: scan_in[0] 0.588, scan_in[1] 0.525, scan_in[2] 0.445, scan_in[3] 0.298, scan_in[4] 0.636, scan_in[5] 0.479, scan_in[6] 0.579, scan_in[7] 0.857

shift at ss_100C_1v60, maximum RC::

    setup  18.391  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[37]/D
    setup  18.487  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[7]/D
    setup  18.511  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[38]/D
    setup  18.536  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[8]/D
    setup  18.555  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[68]/D
    setup  18.563  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[98]/D
    setup  18.575  SRAM read data     u_cache.u_cache_bank1.u_macro/dout1[19] -> u_cache.quad_pixels[19]/D
    setup  18.606  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[67]/D
    setup  18.610  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[97]/D
    setup  18.680  SRAM read data     u_cache.u_cache_bank1.u_macro/dout1[20] -> u_cache.quad_pixels[20]/D
    hold    0.435  frame-memory port  fm_rsp_data[87] -> u_fill.response_data[87]/D
    hold    0.470  frame-memory port  fm_rsp_data[76] -> u_fill.response_data[76]/D
    hold    0.499  frame-memory port  fm_req_ready -> u_fill.fm_req_valid/D
    hold    0.502  frame-memory port  fm_rsp_data[64] -> u_fill.response_data[64]/D
    hold    0.504  scan               u_fill.response_data[42]/Q -> u_fill.response_data[33]/SCD
    hold    0.507  scan               u_addr.s0_sx[2]/Q -> u_fill.response_data[68]/SCD
    hold    0.512  scan               u_lookup.g_slot[4].count[5]/Q -> u_fill.response_data[100]/SCD
    hold    0.516  frame-memory port  fm_rsp_data[38] -> u_fill.response_data[38]/D
    hold    0.528  frame-memory port  fm_rsp_data[32] -> u_fill.response_data[32]/D
    hold    0.544  scan               u_out.storage[2][17]/Q -> u_out.storage[4][17]/SCD
    scan inputs, hold: scan_in[0] 1.751, scan_in[1] 1.479, scan_in[2] 1.342, scan_in[3] 0.943, scan_in[4] 1.806, scan_in[5] 1.448, scan_in[6] 1.681, scan_in[7] 2.404

shift at ff_n40C_1v95, minimum RC::

    setup  22.054  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[38]/D
    setup  22.057  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[7]/D
    setup  22.061  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[8]/D
    setup  22.063  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[68]/D
    setup  22.069  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[8] -> u_cache.quad_pixels[98]/D
    setup  22.093  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[67]/D
    setup  22.094  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[97]/D
    setup  22.130  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[7] -> u_cache.quad_pixels[37]/D
    setup  22.152  SRAM read data     u_cache.u_cache_bank0.u_macro/dout1[2] -> u_cache.quad_pixels[2]/D
    setup  22.158  SRAM read data     u_cache.u_cache_bank1.u_macro/dout1[19] -> u_cache.quad_pixels[19]/D
    hold    0.094  scan               u_fill.response_data[42]/Q -> u_fill.response_data[33]/SCD
    hold    0.094  scan               u_addr.s0_sx[2]/Q -> u_fill.response_data[68]/SCD
    hold    0.097  scan               u_lookup.g_slot[4].count[5]/Q -> u_fill.response_data[100]/SCD
    hold    0.102  scan               u_cache.release_vector[22]/Q -> u_lookup.g_slot[26].key[4]/SCD
    hold    0.103  scan               u_cache.release_vector[8]/Q -> u_lookup.g_slot[30].key[11]/SCD
    hold    0.106  scan               u_map_in.storage[31][10]/Q -> u_map_in.storage[29][10]/SCD
    hold    0.107  scan               u_addr.s3_valid/Q -> u_addr.s3_level[1]/SCD
    hold    0.107  scan               u_fill.g_queue[6].key[9]/Q -> u_fill.g_queue[2].key[12]/SCD
    hold    0.107  scan               u_fill.g_queue[6].key[12]/Q -> u_fill.g_queue[7].slot[2]/SCD
    hold    0.107  logic              u_gate_ctrl.u_sync_stat_req.stage[0]/Q -> u_gate_ctrl.u_sync_stat_req.stage[1]/D
    scan inputs, hold: scan_in[0] 0.588, scan_in[1] 0.525, scan_in[2] 0.445, scan_in[3] 0.298, scan_in[4] 0.636, scan_in[5] 0.479, scan_in[6] 0.579, scan_in[7] 0.857

Every scan input's hold at ff_n40C_1v95 is +0.298 ns or more (``scan_in[3]``), above the +0.05 ns that finding G4 asks for, each through its own buffer at the pin. The one setup miss is the scan input of chain 4 (above); next come the lookup's allocation paths (+0.038 ns) and the SRAM read data (+0.057 ns). Hold at ff is +0.094 ns, on scan stitches inside the fill unit, in both modes.

Sign-off of route 8
-------------------

``make handoff`` wrote the views from 21:48 to 22:10 UTC, its record naming commit eb1fc9b and the final database's checksum (5d6b22a4). ``signoff run --release -j 6 --out build/signoff/release`` started on the same database at 21:48, beside the hand-off, and ``make signoff``'s own ``signoff run -j 8`` at 22:10. The release run ended at 22:44 with::

    SIGNOFF FAIL cobarin_wrp (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -0.11317 ns (at least 0), scan_in[4] to u_out.storage[15][4]$_DFFE_PP_/SCD; 1 of 15797 endpoints miss, by 0.1132 ns in all
    fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row cobarin_wrp:electrical:slew/func/ss_100C_1v60: remove the row
    fail cell_area_um2: 5.7754e+05, recorded as 5.1799e+05 (within 1.04e+04)
    fail setup_slack_ns: -0.11317, recorded as 0.4138 (within 0.267)

The electrical check failed only on its pending rows (slew and capacitance in both modes, and the port buffers), under which nothing fails any more; the rows are removed. The record check compared the figures with route 2's record, which the new floorplan moved (cell area +11%, wire length +29%, power +8%, excepted endpoints, setup slack); ``signoff run --only placement,routing,power,slack,exceptions --record -j 6`` on route 8's database renewed ``runs/signoff.csv`` with this run's figures (the file is written by that command). The lock check found no locked folder beside the run's clone; ``signoff lock`` in the working checkout passes.

Passing: design, size, structure, bench (17 of 17), coverage (100% of lines and branches), crossings, antenna, placement, parasitics, corners, power (164.6 mW at tt_025C_1v80, 98.6 mW of it in the SRAM macros, an estimate), grid, gate-level simulation (24 of 24), clocks, constrained, exceptions, SDC, routing (0 router violations, 3,309 mm of wire on met1 to met4), macros, IR drop (0.55%, 9.91 mV), equivalence, mutants (86.7%, control 90.0%), RTL, LVS, DRC (3 of 3, 55 minutes) and goals. Setup and hold at each corner (ns)::

    mode   corner          setup     hold
    func   ss_100C_1v60   -0.113   +0.435
    func   tt_025C_1v80   +1.170   +0.199
    func   ff_n40C_1v95   +1.771   +0.094
    shift  ss_100C_1v60  +18.391   +0.435
    shift  tt_025C_1v80  +20.923   +0.199
    shift  ff_n40C_1v95  +22.054   +0.094

Sign-off's clock figures: clk_core mean arrival 2.927 ns at ss_100C_1v60, skew 0.390 ns, port skew 0.202 ns, clock-pin slew 119 ps. The hand-off's clock report, on the slow-corner SPEF of the final database (``build/handoff/clock_report.txt``)::

                       flops                            SRAM clock pins
    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    map         2.847     857   2.861   2.999   3.240       8   2.865   3.013   3.166   0.379
    lookup      2.556    1905   2.838   3.069   3.241       0       -       -       -   0.403
    cache       2.854     974   2.862   3.088   3.247      12   2.975   3.078   3.182   0.385
    out         2.542    1399   2.986   3.116   3.235       0       -       -       -   0.248
    ungated         -     154   2.975   3.054   3.106       0       -       -       -   0.131
    all             -    5289   2.838   3.073   3.247      20   2.865   3.052   3.182   0.409

    fm port        registers     min    mean     max  min-mean  max-mean
    launch                27   2.997   3.056   3.082    -0.076    +0.009
    capture              132   2.862   3.036   3.240    -0.212    +0.167

    clk_vid    sinks     min    mean     max    skew
    west         639   1.505   1.658   1.822   0.317
    east          56   1.732   1.768   1.821   0.089
    whole        695   1.505   1.667   1.822   0.317

    clk_cfg 236 sinks, insertion 2.842 to 3.038
    clk_core flops 5289, behind a regional gate 5135, share 97.1%
    CLOCK REPORT PASS

On extraction the clk_core tree is 0.041 ns later than its tree-stage estimate (3.247 against 3.206 ns) and its skew 0.098 ns larger (0.409 against 0.311 ns); clk_vid is 0.18 ns later (1.822 against 1.640 ns).

The antenna diodes of the final database: 650 from global routing (with 191 jumpers), 79 from the detailed router's rounds and 7 from the repair stage's rounds.

Own checks
----------

The own checks of ``make signoff`` read the final database after the sign-off run. At 22:10, once the hand-off record was written and the sign-off run had started, the clone was moved to 7d9d0ad, which changes only the scan check (its walk follows up to 64 buffers per stitch, and it checks that each scan input reaches scan-data pins only) and adds that check's bad case; no stage input changed. Run directly on the final database before the move, the old walk failed chain 0 after 881 of its flops: 17 repair buffers stand on the 2 mm from the chain's last flop to ``scan_out[0]``, one more than the walk followed. With the deeper walk the eight chains pass (6,220 flops), and scan_in[2] joined to a flop's D pin fails the new check.

The own checks ended at 23:25 UTC (``make signoff`` exit 2): provenance, scan shift (8 chains, 6,220 flops), the scan-input check and its bad case, the four-state reset simulation, the clock report (every clock target met, above), the supply feed points and every bad case pass. Three fail:

- ``check-floorplan``, on ``register_reach``: 0 clk_core registers found, because the check read only the clock pin's net and the gates' outputs. Commit f7cf518 walks the tree; run directly on the final database it passes with 5,289 registers, the furthest 1,415 um from the pin.
- ``check-views``, in ``signoff/pending``: 326 of 1,216 slacks differ from flat timing by more than 20 ps at ss_100C_1v60, every one on a clk_cfg port (0.034 to 0.038 ns) or on ``fm_req_ready`` (0.119 ns), worst ``cfg_addr[11]`` hold at 0.341 ns; the LEF matches the GDS (runs/release_1_0.rst).
- ``eco-check``, on the setup endpoint; now in ``signoff/pending``.

Routes 9 and 10
---------------

Route 9 is ``make signoff`` in a fresh clone of main at commit 07a41ec (``/var/cache/cobarin_run9``), started at 22:02 UTC with an empty build folder, at the flow's pinned thread counts. It carries the two changes for the setup miss (the scan inputs false for setup in ``func``, backed by the scan-input check; ports timed again in the repair stage) and the named report of the antenna step's fallback route. Its tree stage ended at 22:26 (setup repaired to +0.075 ns on placement parasitics, 82 hold buffers) and its global routing at 22:56.

The view check's clk_cfg offset then pointed at the clk_cfg tree. ``flow/clock_trunk.tcl`` built it with two branches from the pin, each with one repeater halfway to the register file in the logic block (``clk_cfg_trunk_0_r1`` and ``clk_cfg_trunk_1_r1`` at about y = 1,140 um, the pin at the south edge), so the pin's net ran about 1.1 mm to each: 0.243 pF on route 9's tree-stage database with the flow's wire RC, against 0.250 pF in route 8's models. On route 8's final database, under the block's own constraints at ss_100C_1v60, the clk_cfg pin sees a 0.654 ns slew. The tree stage was run again on a copy of route 9's placed database with ``CLOCK_CFG_FANOUTS="1 2"`` (one branch from a buffer at the pin, then two), on placement parasitics at ss_100C_1v60:

==========================================  ==============  ==============
Figure                                      Two branches    One, then two
==========================================  ==============  ==============
clk_cfg pin net                             0.243 pF        0.016 pF
delay at the pin (clkbuf_8 driver)          0.524 ns        0.047 ns
clk_cfg at the last trunk buffer            2.104 ns        1.662 ns
setup after the stage's repair              +0.075 ns       +0.075 ns
hold buffers inserted                       82              51
==========================================  ==============  ==============

Commit 5c97eb0 makes that the default. It changes the tree stage, which route 9 had passed, so route 9 was stopped in detailed routing at 23:49 UTC and route 10 started from an empty build folder at 5c97eb0 (``/var/cache/cobarin_run10``) at 23:49, with all three changes. Its own checks will run with the floorplan check of f7cf518, which is in its commit. Its tree stage ended at 00:14 on 2026-12-22 with the test's figures (51 hold buffers, the clk_cfg trunk from a buffer at the pin), and its global routing was under way when this record was written.
