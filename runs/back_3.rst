Global routing at the macro edges
=================================

The stock global-routing step was run on the database of the stock clock tree, with the layer adjustments of the routing hook (0.45, 0.35, 0.1 and 0.1 on met1 to met4). Pin access took 500 s. The router needed all 30 extra iterations and stopped with congestion, so the step wrote only its failed database::

    met2            830986        141394           17.02%             0 /  1 / 33
    met3            886639         91574           10.33%             1 /  0 /  7
    met4            566260         38206            6.75%             1 /  1 /  9
    Total          3107177        401073           12.91%             2 /  2 / 49
    [ERROR GRT-0116] Global routing finished with congestion.

Overall use was 12.9%, and every overflowing gcell lay in one row along the north edge of a lower macro (``u_pixel_fifo0`` 28, ``u_line_buf1`` 5, ``u_line_buf0`` 3, ``u_pixel_fifo1`` 2). These are the edges whose read ports face a channel. Most entries had a vertical capacity of 0 and a usage of 1, on the macros' own output nets (``u_pixel_fifo.low_read_data``, ``u_map_filter.buffer_data0`` and ``buffer_data1``). The partial blockages at the channel mouths were not involved.

The floorplan puts each top edge 0.8 um above a multiple of the 6.9 um gcell, so the gcell row at the edge holds the top 0.8 um of the macro. The global router blocks the vertical edges out of every row that a macro touches, and opens one track for each pin in the pin's own row. The output pins are 1.06 um tall (met4, 415.48 to 416.54 um in the macro), so they reach 0.26 um below that row. Pin access put their access points on the lowest track inside the pin, which lies in the row below, fully inside the macro. Each such pin then needs two blocked edges, and only one of them is opened.

Global routing alone was repeated on the stored databases, at four threads. On the stock tree's database without access points it ended with no overflow. On the failed database, which holds the access points, it ended with 90, and a grid origin of (0, 1.3 um) changed nothing. The six lower macros were then moved up in that session, first alone and then with a placement blockage over the 5 um above each new top edge and the cells legalized out of it (21.8 um at most), as a new floorplan would cut the rows:

.. list-table::
   :header-rows: 1

   * - Top edge above a multiple of 6.9 um
     - Overflow
     - Where
   * - 0.8 um (floorplan)
     - 90
     - north edges of ``u_pixel_fifo0``, ``u_line_buf0``, ``u_line_buf1``, ``u_pixel_fifo1``
   * - 1.5 um, cells not moved
     - 61
     - north edges of the pixel FIFO, where cells above the halo reach into the edge row
   * - 2.0 um, rows cut 5 um above
     - 0
     -

At 2.0 um the 1.06 um pins lie inside the edge row, and the first cell row above the 5 um cut begins in the next gcell row, so neither needs a blocked edge. The floorplan script (``flow/macros.tcl``) should therefore snap each top edge to 2.0 um above a multiple of 6.9 um instead of 0.8 um, and the design must then be placed again. That was not done here, since the placement belongs to the base variant. Until then the routing step is run with congestion allowed, and the overflow is reported.
