Repair on extracted parasitics as a stage
=========================================

The repair round of Repair on extracted parasitics is now a stage of its own, run by make on the routed database: ``flow/eco.tcl``, with the extraction in ``flow/eco_extract.tcl`` and the make rules in ``mk/eco.mk`` (target ``eco``). It was run twice with ``make -j2 eco`` at eight threads on a copy of the first routed pass's ``5_route.odb``. The second version is the one kept.

Cause of the router's stop
--------------------------

The detailed router stopped in the same place when it was run alone on the database saved just before it (``eco_before_route.odb``), so the repair session's state played no part. Under a debugger the net being processed at the assertion was net21200, a net that the repair had created. Its driver, clone21209, is a copy that gate cloning made of a buffer, and the cloner had chosen sky130_fd_sc_hd__probec_p_8, whose output pin X has shapes on met4 and met5. The repair session had not applied the platform's DONT_USE_CELLS, which lists the probe cells, and this was the only cell of that list in the database.

The router extends a net's guides from the nearest guide to every pin that no guide covers, up to the layer of the pin's access point. For X that layer is met5, above the top routing layer met4, while the guide processor keeps one table of intervals per layer only up to the top routing layer. It read past the end of that table::

    .../stl_vector.h:1130: ... std::map<int, boost::icl::interval_set<int> > ...: Assertion '__n < this->size()' failed.
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >)

With clone21209 swapped for sky130_fd_sc_hd__buf_8, of the same width, the same database passed the guide step and went on to track assignment::

    [INFO DRT-0179] Init gr pin query.
    [INFO DRT-0181] Start track assignment.

The stage now applies the platform's DONT_USE_CELLS before any repair.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Reads
     - ``5_route.odb`` and ``5_route.sdc``
   * - Parasitics
     - SPEF extracted from ``5_route.odb`` as sign-off extracts (the kit's maximum rules for the slow corner, minimum for the fast one, the nominal LEF's cut resistances), or the files named by ``ECO_SLOW_SPEF`` and ``ECO_FAST_SPEF``
   * - Writes
     - ``5_4_eco.odb``, the log ``5_4_eco.log`` and ``5_4_eco_drc.rpt``
   * - Threads
     - ``ECO_THREADS``, 8 by default
   * - Fails
     - when the router ends with violations, after writing ``5_4_eco-failed.odb``

The final stage would read the result once the ``6_1_fill.odb`` rule of ``mk/flow.mk`` copied ``5_4_eco.odb`` in place of ``5_route.odb``, with the SDC unchanged. That rule is not yet in the flow, because the stage stopped in the router on the second routed pass (below).

The stage removes the fillers, repairs setup by resizing and pin swaps with a 0.1 ns margin and hold with a 0.06 ns margin, and then slew and capacitance with 20% margins. Cells that the repair left as they were are locked while detailed placement legalizes the rest. The wires of every net whose pins changed or moved are removed, and incremental global routing and the detailed router reroute them. Antenna repair and a reroute follow for up to three rounds, and the fillers go back in.

Unchanged nets keep their extracted parasitics throughout. Placement estimates of a changed net read about a third less wire capacitance than extraction on this design (0.037 against 0.057 pF, 0.103 against 0.143 pF), and estimating the whole design so reads +0.579 ns of setup slack where extraction reads -0.218 ns. The first version repaired slew and capacitance first and then timing, both with placement estimates for the nets they changed. It reported +0.058 ns of setup slack and came out at -0.136 ns once extracted, on the same u_map_filter.s5_previous endpoints. The second version therefore repairs timing first, while every net still has its extracted wire: resizing keeps a net's parasitics, and the nets that gain a hold buffer lose theirs, which only makes hold read worse. Global-routing estimates were not usable, since routes read back from the database's guides do not reach every pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14002/X' and net 'net14001' at grid (527850, 879750): found route to 1 pins, expected 2

The stage's own lines for the second version, over both corners with the flow's SDC, in which the test pins are free::

    eco before: setup -0.218 ns (24 endpoints), hold -0.067 ns (3 endpoints), slew 834, capacitance 3
    [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO RSZ-0038] Inserted 255 buffers in 289 nets.
    eco repaired: setup 0.028 ns (0 endpoints), hold -0.004 ns (1 endpoints), slew 52, capacitance 0
    eco: wires of 1291 nets removed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 63 diodes.
    [INFO GRT-0015] Inserted 11 diodes.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

Both results were extracted again with the stage's own extraction and timed one corner a session as sign-off times them (func mode, ``constraints/func.sdc``, the SRAM pins held to the SDC's 0.75 ns). On the first routed pass the same measurement gives sign-off's figures at ss and ff exactly. At tt it finds 27 slew pins, as sign-off does, but not sign-off's one capacitance pin (28.5 fF on a cache bank's dout1[19]).

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed pass
     - First version
     - Second version
   * - Setup, ss_100C_1v60, max RC
     - -0.218 ns, 24 endpoints
     - -0.136 ns, 13 endpoints
     - +0.029 ns
   * - Hold, ff_n40C_1v95, min RC
     - -0.013 ns, 1 endpoint
     - +0.049 ns
     - +0.054 ns
   * - Hold, ss_100C_1v60
     - +0.119 ns
     - +0.325 ns
     - +0.328 ns
   * - Slew over limit, ss / tt / ff
     - 834 / 27 / 0 pins
     - 80 / not run / 0 pins
     - 88 / 55 / 8 pins
   * - Capacitance over limit, ss
     - 3 pins
     - 0
     - 0
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Stage time at 8 threads
     - none
     - 124 min
     - 56 min

In the second version the detailed router took 25 minutes for the first route (7,323 violations in its first iteration, 0 at the end) and 9 and 12 minutes for the two antenna rounds, each of the three with 5 to 7 minutes of pin access. Repair, legalization and the rest took about 9 minutes, and the peak memory was 6.1 GB. The first version's first route took 107 minutes, with its later iterations running at one thread's worth of CPU over a few hundred violations, so the stage's time varies with the change.

What is left
------------

Of the 88 pins over the slew limit at ss, 51 were over before. 49 of them are on clock nets, which repair_design leaves alone: the two upper clk_vid nets (clknet_1_0_0_clk_vid and clknet_1_1_0_clk_vid) reach the clk_vid leaf buffers at about 1.23 ns, as before, and the others are on the clk_core input net and one clk_out leaf net. Two are the output ports fm_req_addr[9] and fm_req_addr[21] (0.89 ns), which the repair did not take up. The other 37 pins are new, on five nets that the stage rerouted, four of them around cache bank 1. net18401, which now runs round the macro, went from 0.121 pF and 442 ohm to 0.368 pF and 3,656 ohm, and reaches 1.86 ns at ss and 0.86 ns at ff. The stage does not check its own rerouted nets, so such a net is seen only in the next extraction.

The router-violation stop was not seen to fail. A whole sign-off run was not made on the result.

On the second routed pass
-------------------------

The stage was run on route 2 (runs/back_7.rst) with ``make -j2 FLOW_VARIANT=eco gds`` on a copy of its ``5_route.odb``, beside the sign-off run "signoff 3" of the same database. Sign-off's extraction of the routed database gave the same figures as signoff 3 for setup (+0.414 ns) and slew (650 pins), and the repair on those parasitics ended with::

    eco before: setup 0.414 ns (0 endpoints), hold -0.004 ns (1 endpoints), slew 650, capacitance 0
    [INFO RSZ-0034] Found 414 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    eco repaired: setup 0.597 ns (0 endpoints), hold -0.004 ns (1 endpoints), slew 33, capacitance 0

The detailed router then stopped four minutes into its first iteration::

    [ERROR DRT-1231] Pin u_map_filter.product_x\[43\]$_DFFE_PN0P_/RESET_B does not have access point
    Error: eco.tcl, 90 DRT-1231

The stage destroys the wires only of the nets whose pins it changed or moved. Legalization of the new and resized cells can leave an unchanged neighbour's pin, here on the reset net, with no access point that its old wire can still reach, and the router gives up on it. The known remedy is to destroy the wires of every net with a pin on a cell next to a moved or new cell as well, or to route the repaired database again in full (about 100 minutes here). Neither was run in this session, so the stage is a make target of its own (``make eco``) and is not yet between route and final, and the slew and capacitance misses of route 2 stay open. The hold endpoint that the repair left (scan_in[3], -0.004 ns on the stage's own extraction, +0.004 ns in signoff 3) is the unbuffered scan input that ``flow/scan_chains.tcl`` now buffers.
