Route 6, the decisive run
=========================

Route 6 is ``make signoff`` in a fresh clone of main with an empty build folder under /var/cache, at the flow's pinned thread counts (eight up to placement, twelve after it, eight for sign-off), started at 08:34 UTC on commit db3944c. It carries the 1.400:1 die (review finding G1), the clk_vid pin on the north edge and the 200 um middle channel (finding G3, runs/back_10.rst), and the repair stage's rounds on its own extraction (finding G2). The machine also ran a continuous-integration test of db3944c for its first 24 minutes and two more of later commits (11:20 to 11:46 and from 12:06 UTC), and the repair stage on route 4 as a pilot at four threads until 11:35 UTC.

Moves of the clone
------------------

The clone was moved five times, each time to a commit that changed only inputs of stages that the run had not yet passed, so that every stage's inputs equal those of the last commit.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Time (UTC)
     - Commit
     - Why
   * - 09:15
     - 96ec01c
     - Global routing stopped with ``GRT-0116`` after 30 extra iterations, 68 units of overflow in the gcell rows that the upper banks' north edges cross. Global routing now runs 50 iterations and leaves any last overflow to the detailed router. ``flow/config_back.mk`` is an input of the tree stage too, which was therefore run again, and gave the same database.
   * - 09:52
     - e2d631d
     - The flow's own repair after global routing ended in an incremental route that stopped on overflow (``GRT-0116``) after 15 minutes of repair. That repair is skipped (``SKIP_INCREMENTAL_REPAIR``), and ``flow/antenna.tcl``, which already repaired slew, capacitance and timing, allows the overflow in its incremental routes. The tree stage ran again and gave the same database.
   * - 10:37
     - 24dd901
     - During the global-routing stage: the repair stage's rounds on its own extraction repair setup and hold as well as slew, after the pilot on route 4 read -0.685 ns of setup and -0.596 ns of hold on its rerouted nets. Only ``flow/eco.tcl`` and documents changed.
   * - 10:54
     - 9d59fe8
     - The detailed router refused the global-routed database (``Global routing failed``): the last incremental route of ``flow/antenna.tcl``, after the repair of timing with the diodes in place, ended one track over in one gcell (x 1,711 um, y 1,980 um), and an incremental route that ends with overflow marks the database as congested even when overflow is allowed. The whole design is now routed globally again after that repair. Only ``flow/antenna.tcl`` changed, so the stage restarted from the tree's database.
   * - 12:11
     - ff2cc18
     - During detailed routing: the repair stage's check reads its bad-case edit before the parasitics, and its bad cases changed (the driver of the longest buffered net becomes a buf_1, and a routed net loses its wire), since route 2's case swapped a port buffer that now stands at its pin and no longer fails the check. Also the worst-paths report, the congestion picture's guides and documents. Of the stage inputs only ``flow/eco_check.tcl`` changed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time
     - Result
   * - SRAM views, synthesis
     - 1:40
     - 45,143 cells, as route 4
   * - Floorplan, taps, grid
     - 1:12
     - die 3,274.74 x 2,339.2 um (1.39994:1); clk_vid on the north edge
   * - Global placement
     - 13:10
     - no clk_core register beyond the reach (the furthest at 1,416 um)
   * - Repair after placement
     - 4:21
     - 297 port buffers put back at their pins; 45% utilization
   * - Detailed placement, clock tree
     - 6:20
     - see below
   * - Global route (third attempt)
     - 59:02, of which 9:28 for the first route and 44:05 in ``flow/antenna.tcl``
     - the first route with no overflow after 37 extra iterations (15.9% of the resources); the whole route after the repairs with no overflow after 30 (15.65%); 7 diodes after it, 3 antenna violations left for the detailed router
   * - Detailed route
     - started at 11:54 UTC
     - running when the session ended

The first global-routing stage, on the flow's own repair, spent 15 minutes in repair_design before its incremental route stopped. The second spent 38 minutes in ``flow/antenna.tcl``: 7 minutes in the first repair of slew and capacitance (820 buffers, 426 cells resized), 2.5 in antenna repair, 2 in the second repair, and 24 in the repair of timing, which ended at -1.465 ns on 20 endpoints (from -1.469 ns on 145) with ``u_cache.quad_pixels[1]`` the worst. The third ran the same repairs and then routed the whole design again.

Clock tree stage
----------------

The clock report of ``4_cts.odb`` on placement parasitics with the flow's wire RC, at ss_100C_1v60 (estimates)::

    clk_core     gate   count     min    mean     max   count     min    mean     max    skew
    all             -    5289   2.761   2.976   3.135      20   2.881   2.968   3.031   0.374
    clk_vid    sinks     min    mean     max    skew
    west         639   1.474   1.527   1.617   0.143
    east          56   1.596   1.622   1.644   0.049
    PASS clk_core insertion: latest 3.135 ns, limit 3.5 ns
    PASS clk_core skew: 0.374 ns over all regions and port registers, limit 0.6 ns
    PASS clk_vid insertion: latest 1.644 ns, limit 3.0 ns
    PASS clk_vid skew: west 0.143, east 0.049, whole 0.170 ns, limit 0.5 ns

With its pin on the north edge, clk_vid reaches its registers at 1.47 to 1.64 ns, against 2.31 to 2.56 ns for route 4's east side and 3.66 to 3.79 ns for its detoured west side. clk_core is 0.28 ns later than route 4 at the same stage (2.852 ns). The trunk's latest leaf before balancing was the cache gate copy ``u_cg_cache.u_gate_19`` at 3.089 ns, which drives seven leaf buffers over 300 um, one of them for a single register 280 um from the rest. Balancing then raised the other 186 leaves to within 0.27 ns of it with 228 delay buffers. In route 5 the latest leaf was 2.706 ns. The setup slack after the tree's repair was -0.136 ns on one endpoint, ``u_pixel_fifo.head_data[1]``.

Global routing
--------------

.. image:: ../doc/figures/congestion.png

The picture is ``make doc/figures/congestion.png``'s drawing of route 6's ``5_1_grt.odb``, from the guides that the database holds after the last global route: routing demand over capacity in each 6.9 um gcell, the worse of the horizontal and vertical layers. Its capacities are the script's own estimate from the tracks, obstructions and the flow's layer adjustments, which counts 27 gcells one track over where the router itself ended with none. The last global route took 30 extra iterations and ended with no overflow at 15.65% of the resources, with 7 diodes added after it and 3 antenna violations left for the detailed router's rounds. The cache group's middle channel now reads 0.6 to 0.8 of its capacity over most of its length, where route 4's read at or near capacity, and the hottest cells have moved north of it into the logic block::

    hottest 1: gcell x 1780.2 y 1738.8 um, horizontal 14/12, vertical 7/11
    hottest 2: gcell x 1959.6 y 1738.8 um, horizontal 17/15, vertical 13/15
    hottest 3: gcell x 1490.4 y 1662.9 um, horizontal 13/12, vertical 11/14

The logic block itself is the routing limit now: most of it reads 0.8 to 1.0, since the reach of 1.45 mm from the clk_core pin keeps every clk_core register and the logic around them in about 1 mm2.

The repair stage on route 4 (pilot)
-----------------------------------

The repair stage of commit db3944c ran on route 4's routed database at four threads from 08:31 to 11:35 UTC while route 6 ran. It repaired on route 4's extraction, split the two clk_vid trunk nets over the slew limit, routed 3,334 nets again with no router violation, and ended its antenna round with three nets repaired. Its first extraction round then read::

    eco extracted, round 1: setup -0.685 ns (4 endpoints), hold -0.596 ns (28 endpoints), slew 18, capacitance 0
    eco: round 1, 2 signal nets over the slew or capacitance limit
    eco extracted, round 2: setup -0.685 ns (3 endpoints), hold -0.597 ns (28 endpoints), slew 2, capacitance 0

The round repaired the two signal nets, and the two pins left are on the detoured clk_vid trunk net. The stage's check on a fresh extraction of the result fails in all three sets, as it should::

    eco check flow: setup -0.685 ns, 3 endpoints; hold -0.597 ns, 28 endpoints
    eco check flow: slew 2 pins, worst 2.2510 ns at clk_vid_trunk_0_2/A (limit 0.7500)

Every miss that remains traces to route 4's clk_vid trunk. The 28 hold misses are scan-data pins of ``u_map_in.storage`` (worst -0.60 ns), whose clk_vid branch the split made later than the branch that launches them. The worst setup path is ``u_out.output_data[23]`` (-0.68 ns) on clk_vid. clk_core setup came from -0.984 to -0.07 ns (``u_map_filter.s6_difference_y[5]``) and -0.05 ns (``u_cache.quad_pixels[9]``).

Before the stage, route 4's worst clk_core path ran from the falling-edge read port of ``u_cache_bank0`` through nine repeaters up the middle channel to a buf_16 that drove 0.527 pF over the detoured ``net32016``, and the nand2 at its end took 1.62 ns on the 2.03 ns edge. The pixel FIFO's read data had the same shape, with a mux2 taking 1.43 ns. Both are half-cycle paths, since the SRAMs read on the falling edge. The pilot ran the earlier version of the extraction rounds, which repaired slew alone. The version in route 6 repairs setup and hold in the same rounds.

The ten worst paths of the pilot's result by class (``make worst-paths``, ``scripts/worst_paths.tcl``, one corner a session on the pilot's own extraction) stand in for the decisive run's until it is extracted:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Mode, corner, check
     - Worst
     - Classes of the ten worst
   * - func, ss, setup
     - -0.603 ns
     - 4 SRAM read data, 4 scan, 2 logic; the worst is scan data from ``scan_in[6]`` into ``u_out.output_data[23]`` on clk_vid
   * - func, ss, hold
     - -0.597 ns
     - 10 scan, all ``u_map_in.storage`` scan-data pins behind the split clk_vid branch
   * - func, ff, setup
     - +1.785 ns
     - 7 scan, 3 frame-memory port
   * - func, ff, hold
     - -0.253 ns
     - 10 scan, the same pins
   * - shift, ss, setup
     - +18.283 ns
     - 10 SRAM read data
   * - shift, ss and ff, hold
     - -0.597 and -0.253 ns
     - 10 scan, the same pins

Every scan input drives its own buffer, and their hold slacks at ff in shift mode are +0.187 ns (``scan_in[2]``) to +0.816 ns, above the +0.05 ns asked for.

Where the run stands
--------------------

Route 6 ended in its detailed router. The session ended with the router at 14,666 violations after its third iteration, and the machine was not kept: the next session found neither the clone nor its build folder under /var/cache, so ``5_1_grt.odb`` and every database of route 6 were lost. Its figures above stay as its record of the stages up to global routing. The decisive run was started again from an empty build folder as route 7 (runs/back_12.rst), on commit fa3424e, whose stage inputs equal those route 6 had when it was lost. The repair stage, final, GDS, hand-off, ``signoff run`` and the own checks never ran on route 6.
