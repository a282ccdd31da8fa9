Clock tree with regional leaves
===============================

The clock tree step was run again from the same legalized placement with three changes taken from the stock tree (see Stock clock tree). The SRAM clock pins are taken off their nets before the tree is built (``flow/clock.tcl``) and joined afterwards to the nearest leaf net of their region's tree that reaches a register. After the constraints are read again, the mean register latency of each clk_core branch is measured at the slow corner, and the delay buffers that the tree builder put ahead of one branch only are taken out until no branch ends later than the latest branch would without its padding. repair_design then runs ahead of timing repair, for the enable nets of the moved gates. The sink clusters were also set to 30 sinks and 100 um, in place of the builder's own choice of 10 to 30 sinks in 50 um, which had given the regions four to five levels below their gates.

The first of the two runs joined two SRAM pins to nets that reached only the builder's dummy loads, one level early. The second, with dummy loads left out of the search, is the one reported here. Without macro trees the builder needed 15 delay buffers instead of 33, and the branch measurement took one more out::

    sram clock pins taken off: 20
    [INFO CTS-0036]  inserted 15 delay buffers
    branch ungated      mean 5.278 ns, 10 delay buffers, 1 taken out
    branch ungated      mean 5.059 ns at the slow corner
    branch u_cg_map     mean 5.021 ns at the slow corner
    branch u_cg_lookup  mean 4.919 ns at the slow corner
    branch u_cg_out     mean 4.780 ns at the slow corner
    branch u_cg_cache   mean 4.752 ns at the slow corner
    [INFO RSZ-0038] Inserted 23 buffers in 16 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 112 hold buffers.

.. list-table:: Insertion at the slow corner (ns), late arrivals, placement parasitics
   :header-rows: 1

   * - Branch
     - Stock tree
     - Regional leaves
   * - ``u_cg_map``
     - 4.909 to 5.359
     - 4.647 to 5.303
   * - ``u_cg_lookup``
     - 5.578 to 5.869
     - 4.773 to 5.011
   * - ``u_cg_cache``
     - 4.668 to 5.300
     - 4.116 to 4.939
   * - ``u_cg_out``
     - 5.172 to 5.553
     - 4.550 to 4.853
   * - ungated
     - 5.952 to 6.088
     - 5.001 to 5.137
   * - clk_core, all sinks
     - 4.668 to 6.088 (1.42)
     - 4.116 to 5.303 (1.19)
   * - clk_vid
     - 2.477 to 3.165 (0.69)
     - 2.984 to 3.215 (0.23)

.. list-table:: Slack after the step
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ss_100C_1v60
     - +0.066 ns
     - 0
     - +0.478 ns
   * - ff_n40C_1v95
     - +2.004 ns
     - 0
     - +0.100 ns

The largest clk_core insertion fell from 6.09 to 5.30 ns and the spread from 1.42 to 1.19 ns, and clk_vid's spread now meets its 0.5 ns limit. Neither clock meets its insertion limit (3.5 and 3.0 ns), and clk_core's spread is still twice the 0.6 ns allowed. The spread comes from the regions themselves. ``u_cg_cache`` spans 2.2 by 1.7 mm of the die and ``u_cg_map`` 1.4 by 1.5 mm, against the plan's 1.0 mm from each gate, and in the stock tree the leaf trees below the gates took 2.2 to 2.7 ns. The latest sink is the clk0 pin of ``u_line_buf3``, whose nearest leaf driver is 799 um away, since no map-region register sits near that edge. The four line-buffer clk0 pins are 674 to 799 um from their drivers.

The enable slews of up to 3.9 ns are gone. The larger clusters left clk_vid with two first-level buffers that each drive leaves from x = 375 to 3210 um, and the leaf inputs see 1.39 ns at the slow corner against the 0.75 ns limit (0.99 ns with the stock tree). The builder split clk_vid's sinks by rows, while they lie in a west group (21 leaves), a middle group (3) and an east group (4). Regrouping the leaves of the two first-level buffers by side was tried in a separate session and not kept. Split at the median, it cleared only the west half. Split at the widest gap (west and middle against east), it brought the leaf slew to 1.01 ns but left the east half 2.6 ns early, which would need padding. The clk_core port itself sees 0.87 ns.

The standard-cell area is 0.483 mm2 (49,930 cells), against 0.498 mm2 for the stock tree, from fewer clock and hold buffers.
