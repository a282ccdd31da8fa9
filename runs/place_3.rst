Filter taps and cell count
==========================

The plan sizes the block at about 36,000 placed cells and lets ``H_TAPS`` range from 3 to 7 to bring the count there. With the adders mapped by ABC (see Adder mapping), the count at ``H_TAPS`` = 5 was well above the plan, so the top's default was set to 3, the accepted value nearest the plan, and the design was placed again (RTL and flow at commit 74114d6).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Synthesized cells
     - Placed cells
     - Standard-cell area
   * - ``H_TAPS`` = 5, stock adder map
     - 38,863
     - 43,985
     - 0.464 mm2
   * - ``H_TAPS`` = 5, ABC adders
     - 47,052
     - 51,386
     - 0.470 mm2
   * - ``H_TAPS`` = 3, ABC adders
     - 43,794
     - 47,865
     - 0.449 mm2

Placed cells leave out taps and fill and include the port buffers. Each tap costs about 1,760 placed cells here, against the plan's 750, because the products and their sums are mapped for speed. At ``H_TAPS`` = 3 the design is still 33% above the planned 36,000 cells. It was neither padded nor cut. The largest units are the map filter, the lookup (32 tag compares, reference counts and the free-slot selection) and the interpolator.

Timing at global placement, before repair_design, with the same report as before::

    max clk_core   wns    0.655 ns  tns      0.000 ns  failing 0
    max clk_vid    wns   -1.083 ns  tns     -1.418 ns  failing 2
    max clk_cfg    wns    9.688 ns  tns      0.000 ns  failing 0
    min clk_core   wns    0.390 ns
    out_data[11] (output)                   6.37    7.45   -1.08 (VIOLATED)

Every register path met. The two misses were outputs of the output stream, whose registers drive a long unbuffered wire to the east pins until repair_design buffers it. The placed stage of the flow therefore now ends after repair_design, and slack is read there.

The floorplan check on this database found 25,472 supply pins of placement buffers on no net, because the flow's placement step adds buffers after the grid was connected. The flow now connects supplies after global placement and after repair, and the floorplan check holds every cell's supply pins and every macro's position.
