Global routing with congestion allowed
======================================

The database of the clock tree with regional leaves was routed globally with the stock step, with congestion allowed (see Global routing at the macro edges) and the same layer adjustments. Pin access took 467 s and the first global route 440 s, of which the 30 extra iterations took about three minutes. The overflow fell from 387 gcells after five iterations to 33 at the end, all in the edge rows of the lower macros::

    met2            830986        141270           17.00%             0 /  1 / 32
    met3            886639         88648           10.00%             1 /  0 /  5
    met4            566260         36487            6.44%             0 /  1 /  4
    Total          3107070        396477           12.76%             1 /  2 / 41

.. list-table:: Overflowing gcells by place
   :header-rows: 1

   * - Edge row
     - Stock tree (failed step)
     - Regional leaves
   * - ``u_pixel_fifo0``, north
     - 28
     - 21
   * - ``u_line_buf1``, north
     - 5
     - 6
   * - ``u_line_buf0``, north
     - 3
     - 4
   * - ``u_pixel_fifo1``, north
     - 2
     - 2

Repair on global-routing parasitics then found 312 slew and 129 capacitance violations and inserted 640 buffers in 437 nets in 758 s. The legalization after it moved no cell further than 10.9 um. The incremental route that follows does not take the allowance for congestion, and after about 12 minutes it stopped the step, 42 minutes in, without writing a database::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232

The stock step therefore cannot finish on this floorplan, with or without the allowance, until the top edges are moved (see Global routing at the macro edges). Timing repair after global routing, antenna repair and the incremental routes were not reached.

To judge the routing itself, the same database was routed globally in a session of its own, with the routing hook's settings and without the pin-access step, so that the router placed each pin at its shape. It ended with no overflow after 23 extra iterations (145 s) and used 12.3% of the resources. Timing was then read on global-routing parasitics with both corners loaded, before any repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ss_100C_1v60
     - -1.485 ns
     - -847.3 ns
     - +0.35 ns (clk_core)
   * - ff_n40C_1v95
     - +2.10 ns (clk_core)
     - 0
     - +0.060 ns

The worst path ends at ``u_map_filter.write_enable[3]``, as after the clock tree, and 718 pins broke the slew limit and 66 the capacitance limit before repair. This database was kept outside the flow's results, since it skipped pin access and every repair, and it is no substitute for the stock step.
