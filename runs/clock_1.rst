Clock tree experiments
======================

The clock tree of the first routed pass (commit cefae4a, ``make cts``) is the tree builder's own, with the SRAM clock pins taken off before it and joined to the nearest leaf after it, clusters of 30 sinks in 100 um, and the delay buffers ahead of single branches taken out where they padded a branch past the latest one (``flow/clock.tcl``, ``flow/cts.tcl``). Its clock report (``make clock-report`` on ``4_cts.odb``, placement parasitics, ss_100C_1v60 with the late derate) reads::

                       flops                            SRAM clock pins
    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    map         2.799     857   4.483   4.931   5.204       8   4.921   5.026   5.258   0.776
    lookup      2.394    1865   4.750   4.876   4.988       0       -       -       -   0.237
    cache       1.787     974   4.031   4.716   4.985      12   4.313   4.492   4.816   0.953
    out         2.653    1399   4.172   4.814   4.988       0       -       -       -   0.817
    ungated         -     154   5.071   5.116   5.179       0       -       -       -   0.108
    FAIL clk_core insertion: latest 5.258 ns, limit 3.5 ns
    FAIL clk_core skew: 1.227 ns over all regions and port registers, limit 0.6 ns
    FAIL clk_vid insertion: latest 3.179 ns, limit 3.0 ns

Before the tree was rebuilt for the second pass, the alternatives below were tried on the same legalized placement (``3_place.odb``) in sessions of their own, with the scripts in ``runs/clock_1/`` (``cts_try.tcl`` runs the tree builder with ``TRY_CTS`` after the optional ``TRY_PRE`` and ``TRY_POST`` scripts, ``measure.tcl`` gives the latencies, ``slew.tcl`` the clock-pin slew at tt_025C_1v80). Latencies are at ss_100C_1v60 on placement parasitics, before timing repair and before any branch padding is taken out.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core sinks (ns)
     - Spread (ns)
     - Clock pins over 150 ps at typical
   * - Tree builder, clusters of 30 in 100 um, SRAM pins on the nearest leaf (first pass)
     - 4.21 to 5.40
     - 1.19
     - 891
   * - Trunk placed by script: root buffer under the pin, hub at the gates' centre, gates moved to their sinks' centre, tree builder below each gate and the ungated branch (``trunk.tcl``)
     - 3.46 to 5.38
     - 1.92
     - not read
   * - The same with a branch buffer ahead of each gate more than 600 um from the hub (``trunk2.tcl``)
     - 3.42 to 5.34
     - 1.92
     - not read
   * - Trunk with leaf trees built by script, 32 sinks a leaf and a fanout of 8 above (``tree.tcl``)
     - 3.30 to 5.46
     - 2.16
     - not read
   * - The same with 24 sinks and a fanout of 6
     - 3.41 to 6.66
     - 3.24
     - not read
   * - The same with 40 sinks and a fanout of 10
     - 3.27 to 5.74
     - 2.47
     - not read
   * - Tree builder, clusters of 16 in 60 um, each SRAM clock pin on a leaf buffer of its own fed from the net above its nearest leaf (``rejoin2.tcl``)
     - 4.30 to 5.40
     - 1.11
     - 29

The worst cache-region path of the trunk shows where the time goes::

     1    0.312    0.478    0.501   13.884 ^ clk_trunk_root/X (sky130_fd_sc_hd__clkbuf_16)
     5    0.656    0.979    1.033   14.917 ^ clk_trunk_hub/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.031    0.183    0.675   15.592 ^ u_cg_cache.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     2    0.168    0.272    0.418   16.009 ^ clkbuf_0_clk_cache/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.152    0.250    0.442   16.451 ^ clkbuf_1_0_0_clk_cache/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.120    0.204    0.402   16.853 ^ clkbuf_2_0_0_clk_cache/X (sky130_fd_sc_hd__clkbuf_16)
    18    0.498    0.746    0.746   17.599 ^ clkbuf_3_1_0_clk_cache/X (sky130_fd_sc_hd__clkbuf_16)
    30    0.126    0.218    0.599   18.199 ^ clkbuf_leaf_0_clk_cache/X (sky130_fd_sc_hd__clkbuf_16)

At the slow corner a clkbuf_16 takes about 0.4 ns unloaded and about 1 ns more for each pF it drives, and the regional gate takes 0.6 to 0.7 ns. The regions are far larger than planned. Between the 5th and 95th percentiles of their sinks, the cache region spans 1.75 by 1.63 mm (the fill unit's frame-memory registers at the north edge and the pixel FIFO's write side 1.6 mm south of them), the map region 0.68 by 1.04 mm and the lookup region 0.99 by 0.42 mm. A shallow tree then carries long loaded wires (0.54 to 0.64 pF a level in the scripted leaf trees, 0.74 to 1.14 ns a level), and a deep one five or more levels below the gate. In every variant the cache region's leaf tree took 2.6 to 2.9 ns below its gate. The trunk by itself cost 1.5 ns to the gates (the hub drives 0.66 pF of branches), so no tree that keeps these regions reaches the 3.5 ns insertion limit at ss_100C_1v60. The planned budget of 1.0 ns for a leaf tree assumes regions of 1.0 mm around their gate.

The trunk was therefore not kept. The second pass keeps the tree builder and takes the last row of the table, which brings the clock pins over the sign-off's 150 ps slew limit at the typical corner from 891 to 29 and gives each SRAM clock pin a short leaf of its own, at no cost in insertion. Meeting the insertion and skew limits needs a floorplan whose regions lie within about 1.0 mm of their gates. The fill unit's frame-memory registers would have to move next to the cache banks, or their clock would have to come from a clock gate of their own near the north edge. That is left for the next floorplan.
