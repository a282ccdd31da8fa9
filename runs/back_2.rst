Stock clock tree
================

The legalized placement of the first detailed-placement run was given the flow's stock clock tree step, with the hooks as they stood then: padding before the tree, and after it the constraints read again with the tree built, setup and hold repair at both corners, and legalization. The tree builder took 18 s and the whole step 203 s. Insertion and skew were read per region afterwards, at each corner in a session of its own, from the rising arrival at every register clock pin and SRAM clock pin (late values, 5% derates, placement parasitics).

The builder made ten trees: a register tree and a macro tree below each gate with SRAMs (``u_cg_map``, ``u_cg_cache``), one tree for each other gate, the ungated registers, clk_vid and clk_cfg. It moved each clock gate from the middle of the die towards its sinks, for example ``u_cg_out`` from (1315, 906) to (2717, 1232) and ``u_cg_map`` from (1125, 865) to (809, 1474). It then balanced the gated branches against each other with 33 delay buffers, in chains of 13 on the ungated branch, 5 on each macro tree, 5 before ``u_cg_out`` and 4 before ``u_cg_lookup``::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 33 delay buffers

.. list-table:: Insertion at the register and SRAM clock pins (ns)
   :header-rows: 1

   * - Clock, branch
     - Sinks
     - ss_100C_1v60
     - ff_n40C_1v95
   * - clk_core, ``u_cg_map``
     - 865
     - 4.909 to 5.359
     - 1.942 to 2.134
   * - clk_core, ``u_cg_lookup``
     - 1,865
     - 5.578 to 5.869
     - 2.187 to 2.312
   * - clk_core, ``u_cg_cache``
     - 986
     - 4.668 to 5.300
     - 1.851 to 2.101
   * - clk_core, ``u_cg_out``
     - 1,399
     - 5.172 to 5.553
     - 2.027 to 2.185
   * - clk_core, ungated
     - 154
     - 5.952 to 6.088
     - 2.328 to 2.395
   * - clk_vid
     - 662
     - 2.477 to 3.165
     - 0.996 to 1.300

At the slow corner clk_core reaches its sinks between 4.67 and 6.09 ns, against the specification's 3.5 ns, and the spread of 1.42 ns is over twice the 0.6 ns allowed. The SRAMs sit inside their regions' ranges (4.75 to 5.35 ns). clk_vid reaches 3.17 ns with a spread of 0.69 ns, against 3.0 and 0.5 ns. Most of the clk_core insertion lies below the gates. The gate inputs are reached at 1.6 to 3.4 ns, and each leaf tree adds four to six levels of clkbuf_16 at about 0.4 ns each. The ungated branch has no such depth and was padded by 13 delay buffers (3.7 ns) to the latest gated branch and then past it.

The moved gates left their enable nets long and unbuffered, since nothing between the tree and timing repair fixes slew. At the slow corner ``u_cg_out.u_gate/GATE`` saw a slew of 3.93 ns and ``u_cg_cache.u_gate/GATE`` one of 2.44 ns, against a limit of 0.75 ns.

Repair after the tree took setup from -0.562 ns (179 endpoints) to zero and hold from -0.392 ns (490 endpoints) to within 5 ps of the 0.1 ns margin. Read again after the step:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ss_100C_1v60
     - -0.026 ns
     - -0.026 ns
     - +0.295 ns
   * - ff_n40C_1v95
     - +1.997 ns
     - 0
     - +0.037 ns

The one setup miss is ``u_map_filter.write_enable[3]``. The standard-cell area rose from 0.466 to 0.498 mm2 (50,904 cells).
