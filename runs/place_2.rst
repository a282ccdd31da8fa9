Adder mapping
=============

Two variants of the first placement's netlist were placed side by side from the same commit, with make's ``FLOW_VARIANT`` and the settings on the command line. Both left adders and multipliers to ABC by emptying ``ADDER_MAP_FILE`` and passing ``-noabc`` to the coarse synthesis, so that ABC maps the carry logic for delay. The second also asked Yosys for Booth multipliers.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells placed
     - clk_core WNS
     - clk_core TNS
     - Failing endpoints
   * - stock adder map (first placement)
     - 43,985
     - -3.541 ns
     - -1779.8 ns
     - 1,559
   * - ABC adders (``exp_a``)
     - 51,386
     - -0.128 ns
     - -0.903 ns
     - 15
   * - ABC adders and Booth (``exp_b``)
     - 49,827
     - -1.078 ns
     - -1.078 ns
     - 1

::

    exp_a  u_map_filter.s5_previous[6]$_DFFE_PN0P_/D   12.59   12.72   -0.13 (VIOLATED)
    exp_b  fm_req_addr[19] (output)                     4.23    5.31   -1.08 (VIOLATED)

With ABC mapping the adders, every register path met within 0.13 ns. The Booth variant's only miss was an output of the frame-memory port whose register had been placed away from its pin, a placement effect and not a logic one. The ABC mapping without Booth was kept, since its misses were all inside the filter and address unit and within 5% of the period, the target for placed timing. The cost is about 17% more cells.

The frame-memory port registers are not tied to the pins by anything but timing-driven placement, which the Booth variant showed can fail. This stays open for the clock-tree stage, where those registers also get their own leaf.
