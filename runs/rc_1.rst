Wire parasitics against extraction
==================================

Sign-off run "signoff 2" found 834 slew pins, 3 capacitance pins and a setup miss of -0.218 ns at ss_100C_1v60 that the flow had not seen. The flow estimates wires with the platform's layer RC, and sign-off extracts them with the kit's maximum rules for the slow corner and minimum rules for the fast one. The two were compared on the routed database of First routed pass (commit cefae4a, ``6_final.odb``, the same file that sign-off read) against the SPEF files of "signoff 2". All figures below come from that database and those files.

Method
------

For each net the routed length on every layer and the number of cuts on every via layer were read from the database, and the SPEF gave the ground and coupling capacitance, the total resistance and the Elmore delay from the driver to each load. Coupling was grounded, and each load carries its slow-corner Liberty pin capacitance. A least-squares fit over the 43,823 nets with a load (43,381 signal and 442 clock nets) gave the resistance and capacitance per micron of each layer and the resistance of each cut.

OpenROAD's own estimates were written out with ``estimate_parasitics -spef_file`` on the same database, once from placement (Steiner trees) and once from the global route stored in it, first with the platform's values and then with ``flow/rc.tcl``, and compared net by net and load by load. Timing was read in the func mode with ``constraints/func.sdc`` (clock tree built, 5% derates), one corner for each session, as sign-off reads it. With the extracted SPEF these sessions give exactly sign-off's figures (-0.218 ns, 24 endpoints, 834 slew and 3 capacitance pins at the slow corner, -0.013 ns hold at the fast one).

Layers
------

The routed signal wire is 36% met1, 36% met2, 21% met3 and 8% met4. The fitted resistance equals the rules' own value for each layer to 0.4%, and the cuts come out close to the values that sign-off sets (9.3, 4.5, 3.41, 3.41 and 0.38 ohm). With these values the per-net resistance is predicted to within 2% (p10 0.993, p90 1.016), and the capacitance of nets over 10 fF has a median of 0.978 (p10 0.855, p90 1.135).

.. list-table:: Resistance (ohm/um) and capacitance (fF/um) per layer, and cut resistance (ohm)
   :header-rows: 1

   * - Layer
     - Platform
     - Extracted, maximum
     - Extracted, minimum
     - ``flow/rc.tcl``, slow
     - ``flow/rc.tcl``, fast
   * - met1
     - 0.893, 0.172
     - 1.667, 0.171 (0.091 + 0.080)
     - 0.938, 0.149
     - 1.665, 0.169
     - 0.937, 0.142
   * - met2
     - 0.893, 0.136
     - 1.665, 0.154 (0.066 + 0.088)
     - 0.937, 0.129
     - 1.665, 0.156
     - 0.937, 0.129
   * - met3
     - 0.157, 0.215
     - 0.231, 0.203 (0.105 + 0.098)
     - 0.127, 0.172
     - 0.232, 0.206
     - 0.127, 0.173
   * - met4
     - 0.157, 0.148
     - 0.232, 0.175 (0.096 + 0.079)
     - 0.127, 0.153
     - 0.232, 0.172
     - 0.127, 0.149
   * - met5
     - 0.0178, 0.154
     - no signal wire
     - no signal wire
     - 0.0242, 0.154
     - 0.0144, 0.154
   * - mcon, via, via2, via3, via4
     - 9.25, 4.5, 3.37, 0.377, 0.0058
     - 9.48, 4.82, 3.62, 3.33, none
     - 9.40, 4.68, 3.52, 3.36, none
     - 9.3, 4.5, 3.41, 3.41, 0.38
     - the same

Capacitance in parentheses is ground plus coupling. The file's layer capacitance is fitted to the lengths of the stored global route instead of the routed wire, because the global route runs 28% longer than the routed wire on met1 and within 3% of it on the other layers. The met5 and li1 capacitance is the platform's, and their resistance is the rules' value.

Wire settings
-------------

OpenROAD applies ``set_wire_rc -clock`` only to the upper 85 clock nets, which run 94% on met3 and met4. The 357 leaf nets that drive registers run 94% on met1 and met2 and are estimated with the signal values. Routed signal wire is 7.2% longer than the Steiner trees, so the signal values are the routed layer mix per micron of tree. Capacitance was fitted against the horizontal and vertical tree lengths of each net.

.. list-table:: set_wire_rc, resistance (ohm/um) and capacitance (fF/um), horizontal and vertical
   :header-rows: 1

   * - Nets
     - Platform
     - Slow corner
     - Fast corner
   * - Signal
     - 0.893, 0.172 (met1)
     - 1.216 and 1.507, 0.203 and 0.195
     - 0.683 and 0.847, 0.170 and 0.164
   * - Clock
     - 0.157, 0.215 (met3)
     - 0.300 and 0.385, 0.190 and 0.202
     - 0.165 and 0.213, 0.161 and 0.173

The fast values are set with ``-corner fast`` when CORNERS holds fast, and the slow values stand for every other corner. ORFS's scripts read no SET_RC_TCL: ``load.tcl`` takes the file from LAYER_PARASITICS_FILE, and ``detail_place.tcl`` sources the platform's file after loading, which touches only that step's report.

Per-net ratios
--------------

Estimated over extracted wire capacitance and Elmore delay, as median [p10, p90], for signal nets of 10 fF or more, all clock nets, and loads whose extracted delay is at least 5 ps. The sum is that of the estimated delays over that of the extracted ones.

.. list-table:: Slow corner, maximum RC
   :header-rows: 1

   * - Estimate
     - Signal capacitance
     - Signal Elmore (sum)
     - Clock capacitance
     - Clock Elmore (sum)
   * - Platform, placement
     - 0.877 [0.703, 1.101]
     - 0.450 [0.288, 1.141] (0.61)
     - 1.000 [0.896, 1.239]
     - 0.366 [0.218, 0.639] (0.40)
   * - ``flow/rc.tcl``, placement
     - 1.017 [0.820, 1.269]
     - 0.639 [0.377, 1.782] (0.98)
     - 1.125 [0.995, 1.304]
     - 0.398 [0.196, 0.725] (0.50)
   * - Platform, global route
     - 0.935 [0.798, 1.142]
     - 0.542 [0.411, 0.691] (0.52)
     - 1.039 [0.923, 1.249]
     - 0.616 [0.379, 0.852] (0.60)
   * - ``flow/rc.tcl``, global route
     - 0.955 [0.822, 1.173]
     - 0.890 [0.673, 1.114] (0.90)
     - 1.069 [0.953, 1.278]
     - 0.950 [0.562, 1.300] (0.94)

.. list-table:: Fast corner, minimum RC
   :header-rows: 1

   * - Estimate
     - Signal capacitance
     - Signal Elmore (sum)
     - Clock capacitance
     - Clock Elmore (sum)
   * - Platform, placement
     - 1.062 [0.850, 1.317]
     - 0.742 [0.464, 2.102] (1.09)
     - 1.225 [1.091, 1.444]
     - 0.537 [0.288, 1.076] (0.65)
   * - ``flow/rc.tcl``, placement
     - 1.034 [0.836, 1.272]
     - 0.575 [0.337, 1.658] (0.90)
     - 1.156 [1.015, 1.320]
     - 0.343 [0.175, 0.709] (0.46)
   * - Platform, global route
     - 1.133 [0.977, 1.358]
     - 0.902 [0.671, 1.114] (0.92)
     - 1.263 [1.123, 1.487]
     - 0.927 [0.501, 1.227] (0.95)
   * - ``flow/rc.tcl``, global route
     - 0.970 [0.845, 1.169]
     - 0.851 [0.637, 1.051] (0.86)
     - 1.094 [0.976, 1.276]
     - 0.894 [0.481, 1.161] (0.89)

Signal capacitance now matches to within 2 to 5% on the median at both corners, with p10 to p90 of about 0.82 to 1.27. Counting short nets too, where pin shapes dominate, the median is 1.085 at placement and 1.21 from the global route. Clock capacitance reads 7 to 16% high, most of it on the leaf nets, which take the signal values. Signal delays at placement match in sum (0.98 and 0.90) but not load by load, and clock delays at placement stay at about half of the extracted ones. The estimate's Steiner trees do not follow the routed trees, and clock leaves are routed as chains, so a load near its driver on the tree can sit at the end of the routed chain. The extraction also puts almost all the coupling of a long resistor on its far node. Over resistors of more than 100 ohm between two plain nodes, 22.3 pF of coupling lies at the end away from the driver and 2.5 pF at the near end, while the ground capacitance is split evenly. A 301 um met2 net to an SRAM address pin (net17815) is one 502 ohm resistor with its 45.8 fF of coupling on the far node, and its wire delay is 26 ps against 15 ps for a distributed line. This accounts for much of the shortfall that remains from the global route, where the resistance of nets over 10 fF reads 16% high and their capacitance 4% low, yet their delay 11% low. No per-micron value removes these differences without making the total resistance wrong, so the resistance was left at the extracted values.

Timing
------

.. list-table:: func mode; setup, slew and capacitance at ss_100C_1v60, hold at ff_n40C_1v95
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - Failing
     - Slew pins (of sign-off's)
     - Capacitance pins
     - Worst 500 endpoints, estimate minus extracted
     - Hold WNS
   * - Extracted (sign-off)
     - -0.218 ns
     - 24
     - 834
     - 3
     - 0
     - -0.013 ns
   * - Platform, placement
     - +0.579 ns
     - 0
     - 248 (248)
     - 0
     - +860 ps
     - +0.023 ns
   * - ``flow/rc.tcl``, placement
     - -0.059 ns
     - 1
     - 973 (503)
     - 2
     - +322 ps
     - +0.064 ns
   * - Platform, global route
     - -0.076 ns
     - 10
     - 782 (596)
     - 14
     - +37 ps
     - +0.025 ns
   * - ``flow/rc.tcl``, global route
     - -0.247 ns
     - 47
     - 932 (672)
     - 11
     - -77 ps
     - +0.023 ns

From the global route, which is where the flow's last repair runs, the new values give sign-off's setup figure to within 30 ps and find 672 of its 834 slew pins. From placement, sign-off's worst endpoint (u_map_filter.s5_previous[1]) reads +0.182 ns, 0.40 ns optimistic. Its capture clock arrives 373 ps late and its data path is 130 ps quick, against a launch clock 122 ps late. Upper clock nets extract at between 0.13 and 0.22 fF/um, depending on their neighbours (clknet_3_1_0_clk_map: 130 fF extracted, 198 fF estimated), and a tree estimate cannot know this. Over all endpoints, the median setup slack moves from +57 ps to -11 ps against the extracted value at placement. At the fast corner the median hold slack is +6 ps off at placement and +17 ps off from the global route. The single failing hold path (scan_in[3]) reads +0.064 ns at placement, because the port net along the die edge extracts at only 0.11 fF/um at that corner.

The flow's own final report extracts ``6_final.spef`` with the platform's ``rcx_patterns.rules``. On this database its Elmore delays are 0.74 to 0.78 of sign-off's and its capacitance 0.92 to 0.95, so that report also reads optimistic.

Not checked
-----------

The flow was not rerun with ``flow/rc.tcl``, so its effect on placement, the clock tree and repair is not known. The clock tree builder also reads the clock wire values. The typical corner, met5 and li1 capacitance, and nets with non-default rules apart from the rest were not fitted. The Elmore delays use slow-corner pin capacitance at both corners. ``flow/report_place.tcl`` still sources the platform's file, so its figures stay on the old values.
