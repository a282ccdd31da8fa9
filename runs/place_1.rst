First placement
===============

The first full-size netlist (RTL at commit ed4d607, ``H_TAPS`` = 5, the flow at commit 2aac05c) was synthesized with the flow's stock adder map, floorplanned and placed globally with timing. Slack was read at ss_100C_1v60 with 5% derates, ideal clocks and placement parasitics, using ``flow/report_place.tcl``.

Synthesis gave 38,863 standard cells and the ten macros, and 43,985 cells stood after global placement, port buffers included. Utilization was 44.2% on a core of 3,183.7 x 2,273.9 um.

::

    max clk_core   wns   -3.541 ns  tns  -1779.756 ns  failing 1559
    max clk_vid    wns   -0.599 ns  tns     -0.767 ns  failing 2
    unit u_map_filter       920 failing, worst  -3.541 ns
    unit u_addr             475 failing, worst  -1.453 ns
    u_map_filter.product_y[30]$_DFFE_PN0P_/D   12.26   15.80   -3.54 (VIOLATED)

The failing paths were arithmetic. Each 8 x 8 product of the horizontal filter ended in a ripple chain of 13 full and half adder cells, which the kit's full-adder map had put in place of the carry logic. At the slow corner each of those cells takes about 1.2 ns. The clk_vid misses were two output ports whose registers had not yet been buffered, and they passed after repair_design.

A probe of global routing on this placement used 13.4% of the resources, with 371 overflowing edges (166 on met1, 182 on met2) at the macro pin edges of line buffer 1 and cache bank 1.

The next run changed the synthesis mapping rather than the RTL, since the logic depth per stage was within the plan and only the adder cells were slow.
