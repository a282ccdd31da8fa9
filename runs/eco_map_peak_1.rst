MAP_PEAK ECO, first layout trials (eco map_peak 1)
==================================================

The MAP_PEAK change (the patched copy's Cobarin-WRP Interface, Map FIFO peak) is made as an ECO on release 1.0's repaired routed database, ``5_4_eco.odb`` of route 14, which the unchanged flow rebuilds. The trials below ran in a working build folder that holds a copy of route 14's flow folder, whose recorded stage inputs equal the checkout's, so that ``make`` took the base as current and built only the ECO. They ran at the flow's twelve threads from commit 4bd7d58's scripts and their earlier drafts, with the project's CI beside the third and a three-thread placement probe beside the fourth.

How the netlist patch is made and checked
-----------------------------------------

``eco/map_peak.patch`` changes ``wrp_regs``, ``wrp_gate_ctrl`` and the top in a copy of the RTL, with the bench, model and documents, and make writes that copy to ``build/eco/map_peak/src`` with a design description that names it. The next-state logic that the change adds to the frozen netlist is written once more, over the nets that it reads there, in ``eco/map_peak/delta.v``: the register side's handshake start and return, the ``ID`` revision bits, the restart bit ``stat_clear[2]``, the peak and its capture. ``scripts/eco_netlist.py`` maps that module with Yosys and ABC onto the typical library and writes it as a list of cells (111 cells: 17 nand2, 9 nand3, 8 o21ai, 8 inv, 8 a21o and others). ``flow/eco_map_peak.tcl`` binds the list's inputs to the base's nets by register and port name, adds the 13 registers under the names that synthesis gives them in the patched RTL (``u_gate_ctrl.map_peak[0]$_DFFE_PN0P_`` and so on), moves the data inputs of the 11 base registers whose next state changes (``cfg_ack``, ``stat_req``, ``stat_wait``, ``stat_clear[1:0]``, ``cfg_rdata[5:0]``) onto the patch's outputs, and stitches the new registers into the chains.

Before placement the stage writes the patched netlist as ``5_5_patched.odb``. The ECO's equivalence check on it, against the flow's synthesis of the patched RTL, passes::

    signoff run signoff/cobarin_wrp_map_peak.toml --only equiv -D stage=5_5_patched -j 4
    SIGNOFF PARTIAL cobarin_wrp_map_peak (not signed off): 1 passed; ...

The synthesis of the patched RTL has 6,233 flops, 13 more than the base, with the same names as the patch's registers. ``make map-peak-function`` runs the patched bench: 17 of 17 items pass, lines and branches are covered 100%, and ``bench_mpixel_per_s`` is 63.5 as before.

Scan
----

The chains of the base, traced from each ``scan_in``, hold 881 or 882 clk_core flops (six chains), 695 clk_vid flops and 236 clk_cfg flops. Each clk_core chain takes one ``map_peak`` bit and one ``stat_data`` bit ahead of its flop nearest ``u_gate_ctrl.stat_data[66]``, so that the chains come to 883 or 884, and ``u_regs.stat_clear[2]`` goes ahead of ``u_regs.stat_clear[1]`` in the clk_cfg chain.

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Trial
     - Change
     - Result
   * - 1
     - every base cell kept from resizing, patch cells at the mean of all pins of their nets
     - repair_design stopped on the patch's output into ``cfg_ack``, whose only load is a base register that it may not buffer ahead of (``ODB-1211``, ``RSZ-3006``), leaving 47 slew and 25 capacitance pins on estimates; 1,290 nets rerouted; stopped in the router
   * - 2
     - the 17 base registers that new cells drive left free; a buffer of its own beside the driver of each base net that the patch reads and of each scan link that it cuts
     - repaired on estimates to setup +0.033 ns, hold +0.054 ns, no slew or capacitance pin, with 285 new cells (111 patch cells, 56 input buffers, 13 registers, 105 repair buffers) and no base cell moved or resized; 2,183 nets rerouted; the router ended its 64 passes with 4,309 violations (3,020 shorts and 912 spacing violations, mostly on met1 and met2), and the stage was stopped
   * - 3
     - cfg inputs taken behind their buffer chains where the driver lies nearest the register side; each new cell drawn to its domain's status registers; a site of padding on each side of the patch's cells
     - repaired on estimates as trial 2, with 232 new cells (52 repair buffers) and no base cell moved or resized; 1,674 nets rerouted; after its ``DRT-1231`` retry the router went from 8,711 violations to 2,834 in nine passes and then held there (2,845, 2,837, 2,834), and the stage was stopped
   * - 4
     - only the 294 nets whose connections changed rerouted, the neighbours' wires left in place
     - the router's first pass ended with 1,996 violations (trial 3: 5,793); after its ``DRT-1231`` retry it went from 3,458 to 2,078 in three passes, and the stage was stopped at the end of the session

Trial 2's violations lay over a 500 x 400 um area between the register side (about x = 1,080 um, y = 2,060 um) and the map reader and clk_vid running flag (about x = 1,550 um, y = 1,700 um), with 776 in the 100 um square at x = 1,400, y = 1,800 alone, in the lookup region's routing. Its new cells sat there too, pulled between the drivers that they read, and 62 of its repair buffers made 2 mm nets up from the cfg ports at the south edge, since each cfg input was tapped at the port's own buffer. In trial 3 the new cells sit within about 100 um of the status registers (87 in the 100 um square at x = 1,100, y = 2,000, 49 in the one west of it), and the repair adds 52 buffers instead of 105.

Both trials, like the base's repair stage on routes 13 and 14, stop once on a pin without an access point (``u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B``, ``DRT-1231``), which the stage clears by removing the wires of that cell's and its neighbours' nets and routing again.

Of trial 2's 4,309 violations, 2,948 lie between two nets of the base and 675 on one base net alone, against 318 between a base net and a new one and 92 on new nets alone; 110 touch a supply net. The failing routes are therefore mostly the base's own nets that the stage rerouted because they belong to cells beside a new cell (1,735 of the 2,183 nets), squeezed among the wires that stay in place in a crowded region. The repair stage of the base reroutes neighbours in the same way and converges, but its cells lie where its repairs put them, and here the new cells add their own pins and nets to the region. Trial 3 halves the neighbours' nets and still stalls.

What was not run
----------------

No trial reached a routed database without violations, so the ECO has had no extraction, no check of the repair stage's kind, no fill, final or GDS, no hand-off views, no ``signoff run`` beyond the equivalence of the netlist patch and the patched bench, and none of its own checks. The planted faults were each shown to fail the bench on a copy of the patched RTL, run by hand; the sign-off command's ``faults`` group has not run them. ``flow/eco_map_peak.tcl`` repeats the repair stage's routing procedures (guides for local nets, the ``DRT-1231`` retry, the reroute of changed cells), since ``flow/eco.tcl`` belongs to the frozen flow and is not changed.

Trial 4 routes only the nets whose connections changed and leaves the neighbours' wires in place. Its first pass has a third of trial 3's violations, but it still held near 2,000 after the retry. The wires that stay in place include those of nets that merely cross a new cell's sites, which no trial reroutes: a met1 or li1 wire over a former filler site now meets the new cell's pins and cannot move. That is the cause to test next, by rerouting also every net whose wire crosses a new cell, which the trials' violation reports can confirm before the next run; it is not confirmed yet, since trial 4 was stopped before the router wrote its report.

A one-pass route of trial 4's placement, made to get the router's violation report sooner, stopped on the same ``DRT-1231`` after its first pass (2,110 violations) before it wrote the report, so the report has to come from a route that gets past the retry. The violation report of trial 2 is the only one so far.
