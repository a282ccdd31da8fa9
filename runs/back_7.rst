Second routed pass
==================

The second pass builds the design from synthesis with the registered lookup stall and the map line realignment in the RTL, the flow's wire RC fitted to sign-off's extraction (runs/rc_1.rst), a placement density of 65%, SRAM pins driven from beside them, and the clock trees built by script with regional gate copies and leaf balancing (runs/clock_2.rst). It was started as ``make gds`` at commit a250903 in the working checkout, whose build folder was reused only for the SRAM views, so that every stage from synthesis on ran again ("route 2"). While placement ran, ``flow/clock_trunk.tcl`` gained the cluster span limits, the clk_vid split by side and repeaters at 1.5 mm, after the review of the clock plan, and the clock tree step read it in that form, as committed in ce72c2b. Placement ran at four threads and every later stage at eight.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1:46
     - 45,143 cells
   * - Floorplan, taps, grid
     - about 2 min
     - macros as in the specification's table
   * - Global placement
     - 17:25
     - 199 input and 93 output port buffers, scan chains stitched
   * - Repair after placement
     - 5:56
     - 1,181 buffers and 149 resized cells for slew, capacitance and fanout on the fitted RC, 44% utilization
   * - Clock tree
     - 3:42
     - 546 SRAM pin buffers, 180 clk_core leaves (gate copies and ungated buffers), 21 clk_vid leaves, 212 delay cells; setup met on placement parasitics, 58 hold buffers
   * - Global route
     - 12:29
     - no overflow (11.7% of resources), one resized cell for setup (+0.029 ns), 11 hold buffers, antenna repair
   * - Detailed route
     - 1:29:41
     - 0 violations; first route 63 min, then three rounds of antenna repair (36, 3 and 0 violations)
   * - Final report and GDS
     - about 6 min
     - 51,702 logic cells, 996 clock cells, 2,978 antenna diodes, 0.518 mm2 of cells, 45% utilization

The clock tree step's balancing reads::

    clk_core_trunk latest leaf u_cg_out.u_gate_41 at 3.849 ns
    clk_core_trunk round 1: 161 delay buffers
    clk_core_trunk round 2: 51 delay buffers
    clk_core_trunk round 3: leaves 180, mean latency 3.594 to 3.820 ns
    clk_vid_trunk round 2: leaves 21, mean latency 2.310 to 2.488 ns

Global routing had no overflow at the higher density::

    met1            821997        114884           13.98%             0 /  0 /  0
    met2            833873        129488           15.53%             0 /  0 /  0
    met3            886561         83543            9.42%             0 /  0 /  0
    met4            567540         35925            6.33%             0 /  0 /  0
    Total          3109971        363840           11.70%             0 /  0 /  0

Detailed routing took 90 minutes against 97 in the first pass, and the final route has 2,573,767 um of wire and 393,973 vias.

Clock report
------------

``make clock-report`` on the final database with the hand-off's slow-corner SPEF (maximum RC, ss_100C_1v60, late derate)::

                       flops                            SRAM clock pins
    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    map         3.322     857   3.488   3.654   3.821       8   3.465   3.524   3.644   0.356
    lookup      3.223    1905   3.570   3.740   3.927       0       -       -       -   0.357
    cache       3.554     974   3.534   3.742   3.997      12   3.607   3.768   3.881   0.464
    out         3.174    1399   3.623   3.759   3.981       0       -       -       -   0.358
    ungated         -     154   3.601   3.718   3.816       0       -       -       -   0.216
    all             -    5289   3.488   3.731   3.997      20   3.465   3.670   3.881   0.532

    clk_vid    sinks     min    mean     max    skew
    whole        695   2.075   2.120   2.233   0.158

    FAIL clk_core insertion: latest 3.997 ns, limit 3.5 ns
    PASS clk_core skew: 0.532 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 2.233 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.158, east 0.041, whole 0.158 ns, limit 0.5 ns
    PASS gated share: 97.1%, limit 85%

Against the first pass (3.70 to 5.06 ns, 1.36 ns of skew) the clk_core skew now meets its limit and the latest sink is 1.06 ns earlier, but insertion still misses by 0.50 ns. The extracted figure is 0.15 ns later than the clock tree step's estimate (3.849 ns), where the first pass's was 0.2 ns earlier than its estimate. The frame-memory port registers lie 0.20 ns before to 0.27 ns after the mean of all clk_core sinks (3.730 ns). The clock pins at the typical corner now pass sign-off's 150 ps limit, against 812 pins over in the first pass.

The insertion limit is the one target that three different trees have missed, each recorded: the tree builder's regional trees (runs/clock_1.rst, 5.06 ns), the tree builder with gate copies and a root buffer under the pin (runs/clock_2.rst, 5.6 to 6.6 ns on placement), and the scripted trunk of this pass (4.00 ns extracted). What limits it is the floorplan: the far leaves lie 2.3 to 2.8 mm (Manhattan) from the clk_core pin, at the east end of the cache group, under the pixel FIFO and south-west of the line-buffer group, and every path to them takes six or seven stages of 0.45 to 0.8 ns at the slow corner. Trees with fewer, larger leaf clusters reached 3.37 ns on placement but broke the typical-corner slew limit. Meeting the limit needs the clk_core logic within about 1.5 mm of the pin, which the macro groups along the north edge do not leave room for.

Sign-off
--------

``signoff run signoff/cobarin_wrp.toml -j 8 --record`` on this database at commit 1607b3d, with ``make own-checks`` beside it (run "signoff 3"). The timing items pass in both modes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - First pass
   * - func, ss_100C_1v60
     - +0.414 ns
     - +0.140 ns
     - -0.218 ns setup
   * - func, tt_025C_1v80
     - +1.779 ns
     - +0.061 ns
     -
   * - func, ff_n40C_1v95
     - +2.213 ns
     - +0.004 ns
     - -0.013 ns hold
   * - shift, ss_100C_1v60
     - +19.656 ns
     - +0.140 ns
     -
   * - shift, ff_n40C_1v95
     - +22.765 ns
     - +0.004 ns
     - -0.013 ns hold

The worst setup path now lies inside the lookup (``u_lookup.compare_tile_y[6]`` to ``u_lookup.compare_tile_x[3]``), and no path from the allocate stage reaches another unit's enables. The worst hold path is ``scan_in[3]`` to its chain's first flop, with 4 ps to spare.

The run took 70 minutes at eight threads and ended::

    SIGNOFF FAIL cobarin_wrp (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC (KLayout deck, no marker), LVS, equivalence, crossings, structure, RTL, gate-level simulation, mutants, coverage, the power grid, IR drop (0.42% and 0.43%), routing, antennas and the die-area goal pass. Slack and clocks failed only on rows of ``signoff/pending`` from the first pass under which nothing fails any more, and those rows were removed after the run. ``--record`` wrote this run's figures to ``runs/signoff.csv``. The project's own checks pass beside their bad cases, with the clock report open; in the first pass of ``make own-checks`` the clock report read FAIL, because its pending row had been removed with the others, and a second pass after the row was restored read it as open.

What still fails, and is listed in ``signoff/pending``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4]
    fail slew/func/ss_100C_1v60: 650 pins over; worst ANTENNA_740/DIODE 0.9802 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_cache.u_cache_bank1.u_macro/dout1[1] 28 fF (at most 27.56)

The slew misses fell from 834 to 650 pins and the capacitance misses from 3 to 1. The worst are nets that carry antenna diodes after routing and the ``fm_rsp_data`` input nets, whose wires the placement estimate underrates. The scan inputs had no load when the ports were buffered, so the chain stitching now gives each its buffer (``flow/scan_chains.tcl``, after this run). The post-route repair of runs/eco_2.rst is the stage for the slew and capacitance misses.

Not done in this pass
---------------------

This run reused the checkout's build folder for its SRAM views and was not a clean-checkout run. The post-route repair stage was wired into the flow after it, and its result on this database is in runs/eco_2.rst.
