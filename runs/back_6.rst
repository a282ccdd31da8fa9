First routed pass
=================

The floorplan was changed as proposed in Global routing at the macro edges: ``flow/macros.tcl`` now puts each macro's top edge 2.0 um above a multiple of the 6.9 um gcell instead of 0.8 um, and the floorplan check holds the macros to that grid. The design was then built from a clean build folder (commit cefae4a) through the flow's own stages, ``make place``, ``dplace``, ``cts``, ``grt``, ``route`` and ``gds``. Placement ran at four threads and every later stage at eight.

Placement
---------

Synthesis and placement took about 25 minutes. Timing at placement is read by ``flow/report_place.tcl`` (ss_100C_1v60, placement parasitics, ideal clocks)::

    max clk_core   wns    0.492 ns  tns      0.000 ns  failing 0
    max clk_vid    wns    1.365 ns  tns      0.000 ns  failing 0
    max clk_cfg    wns   10.006 ns  tns      0.000 ns  failing 0
    min clk_core   wns    0.386 ns  tns      0.000 ns  failing 0

The floorplan check passes every item, with the macros on the new grid and 44.2% utilization. Detailed placement took 57 s.

Clock tree
----------

The clock tree step (155 s) is the one of Clock tree with regional leaves, now part of the base flow (``flow/clock.tcl``, ``flow/cts.tcl``, clusters of 30 sinks in 100 um). The branch measurement took one delay buffer out of the ungated branch::

    branch ungated      mean 5.116 ns at the slow corner
    branch u_cg_map     mean 4.932 ns at the slow corner
    branch u_cg_lookup  mean 4.876 ns at the slow corner
    branch u_cg_out     mean 4.814 ns at the slow corner
    branch u_cg_cache   mean 4.714 ns at the slow corner

The clock report of this database is in Clock tree experiments. clk_core spans 4.03 to 5.26 ns against the 3.5 ns insertion and 0.6 ns skew limits.

Global routing
--------------

With the new macro edges the stock step ran through without the allowance for congestion. The first route took 184 s and ended with no overflow::

    met2            833873        136228           16.34%             0 /  0 /  0
    met3            886561         81938            9.24%             0 /  0 /  0
    met4            567540         33018            5.82%             0 /  0 /  0
    Total          3111664        381942           12.27%             0 /  0 /  0

Repair on global-routing parasitics found 279 slew and 53 capacitance violations and inserted 302 buffers. Timing repair found 1,443 setup endpoints failing and ended with a worst slack of +0.009 ns over both corners, and 32 hold buffers mended 34 hold endpoints. Antenna repair inserted diodes in five rounds by the stock step and five by the routing hook, and left 6 violations for the detailed router. The whole step took 1,044 s.

Detailed routing
----------------

Detailed routing took 97 minutes at eight threads. The first route (2,611 s) fell from 26,656 violations in its first iteration, most of them met1 shorts, to 0 by the sixth, and the guide-tile iterations that follow ended at 0. Antenna repair after routing then took five rounds of repair and reroute (43, 3, 2, 1 and 1 violations) before check_antennas found none. The final route has 2,690,777 um of wire (met1 962,778, met2 979,622, met3 539,656, met4 208,719) and 375,612 vias, and the router's report lists no violation. Filler insertion, the final report and the GDS took another 8 minutes.

In the final database the standard cells cover 0.502 mm2 (49,509 logic cells, 736 clock buffers and gates, 4,483 antenna diodes), and with taps and macros 44.7% of the core.
