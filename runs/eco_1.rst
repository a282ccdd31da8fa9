Repair on extracted parasitics
==============================

The whole sign-off runs of the first routed pass (see First routed pass) found slew, capacitance and slack misses that the flow's own repair did not see, since it estimates wires with the platform's layer RC and sign-off extracts them with the kit's maximum and minimum rules. On the slow corner in the func mode::

    fail slew/func/ss_100C_1v60: 834 pins over; worst u_cache.u_cache_bank2.u_macro/addr1[5] 1.252 ns (at most 0.75), clkbuf_leaf_0_clk_vid/A 1.231 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_cache.u_cache_bank3.u_macro/dout1[19] 29.78 fF (at most 27.56)
    fail setup/func/ss_100C_1v60: -0.218 ns (at least 0), u_lookup.allocate_valid$_DFF_PN0_/Q to u_map_filter.s5_previous[1]$_DFFE_PN0P_/D; 24 of 15397 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.01322 ns (at least 0), scan_in[3] to u_lookup.g_slot[19].key[0]$_DFFE_PP_/SCD; 1 of 15359 endpoints miss
    fail slew/func/tt_025C_1v80: 353.84 ps (at most 150), u_map_filter.write_enable[3]$_DFF_PN0_/CLK; 812 of 6147 pins over

A repair round on the routed database was therefore written as a hook of the fill step (``runs/eco_1/eco.tcl``). It reads SPEF extracted from ``5_route.odb`` in a session of its own with the kit's rules and via resistances (maximum RC for the slow corner, minimum for the fast one), removes the fillers, starts incremental global routing, and runs repair_design with a 5% margin, setup repair with 0.05 ns and hold repair with 0.05 ns. After detailed placement it removes the wires of every net whose pins changed or moved, ends the incremental global route and routes again. The first version (``runs/eco_1/eco_with_split.tcl``) also split each clock net whose sinks saw more than 0.24 ns at the slow corner, about 150 ps at the typical one, into two halves by position, each on a clkbuf_16 fed from the same net.

.. list-table:: Repair before rerouting (base variant)
   :header-rows: 1

   * - Version
     - Clock nets split
     - Slew and capacitance
     - Setup
     - Hold
     - Nets rerouted
   * - With clock splits
     - 58
     - 138 slew and 8 capacitance violations, 69 cells resized and 46 buffers in 120 nets
     - 1 endpoint, ended at +0.052 ns
     - 125 endpoints, 124 buffers
     - 1,049
   * - Without
     - 0
     - the same
     - 36 endpoints, ended at +0.046 ns with 21 cells resized and 2 cloned
     - 19 endpoints, 19 buffers
     - 473

Both versions stopped in the detailed router, about four minutes in, while it built the route guides, before any routing iteration::

    [INFO DRT-0028]   Complete met5.
    .../stl_vector.h:1130: ... std::map<int, boost::icl::interval_set<int> > ...: Assertion '__n < this->size()' failed.
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >)
    Command terminated by signal 6

The database written just before the router (``eco_before_route.odb``) was read back. Every net with more than one pin has guides, no guide lies outside the die, and every net's guides reach at least one of met1 to met4, as in ``5_route.odb``. The layers used by the guides are the same in both (li1 to met4). Extraction in the same session was ruled out too: the first run extracted in session and the later ones read SPEF, and all stopped at the same place. The cause was not found in the time left, so the round is not part of the flow, and the misses above stand in the pending list. The next steps are a full (not incremental) global route of the repaired database, which needs a detailed route from scratch (about 45 minutes at eight threads), or the same repair before detailed routing with the sign-off rules' RC set on the layers.
