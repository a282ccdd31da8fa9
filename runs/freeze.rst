RTL freeze
==========

The RTL is frozen at commit 74114d6, the last commit that changed ``rtl/``. The first routed pass (runs/back_6.rst) and its whole sign-off run called for no RTL change. Every miss they found lies in the layout (slack, slew and capacitance on extracted wires, clock insertion, skew and slew), and the function checks pass on the final netlist: the equivalence check (with scan_en and test_mode at 0), crossings, structure and the gate-level bench runs.

From this commit on, an RTL change needs a reason from a report line, a review row or a failing test, named in its commit. Coverage of lines and branches (100% of each at this freeze, against 90%) is measured by ``make ci`` on every run, through the signoff function group.

At freeze the outline joins the limits as a goal on the die area. The specification (Floorplan) derives it from the cell area of this pass: 3,263.7 x 2,355.52 um, 7,687,711 um2, the outline in use, which the cells of this pass fill to 44.7% of the core.

After freeze, the setup report of signoff 2 had 24 endpoints below zero, 23 in the map filter and one in the map reader, and every one of them on the lookup's stall::

    fail setup/func/ss_100C_1v60: -0.218 ns (at least 0), u_lookup.allocate_valid$_DFF_PN0_/Q to u_map_filter.s5_previous[1]$_DFFE_PN0P_/D; 24 of 15397 endpoints miss

The stall was formed from the compare and allocate registers and reached every enable of the map reader, map filter and address unit in the same cycle, across the lookup and map regions. The RTL was therefore changed so that the front stalls on a flop, the valid bit of a one-entry skid register at the lookup's input, which keeps the pixel handed over in the first stalled cycle (Cobarin-WRP Specification, Lookup). The compare stage takes every pixel no later than before, and the map filter's hold of line-buffer reads follows its own enable as before. In a Yosys synthesis of the whole design, the only lookup flop in the input cone of any flop of the map reader, map filter or address unit is that valid bit. The pipeline model of the lookup protocol now steps the skid register and the registered stall, and ``make model`` finds no error in it (507,955 states).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bench_mpixel_per_s``
     - 63.5
     - 63.5
   * - Lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

The new control survivor holds the compare stage's data-load condition at 1, which loads data that ``compare_valid`` masks, so no test can catch it. The second routed pass (runs/back_7.rst) was built with this change, and its sign-off run "signoff 3" meets setup at +0.414 ns, with the worst path now inside the lookup.

A review of the first routed pass found that ``map_line_start`` was read by nothing, so that one map line shorter or longer than ``MAP_SIZE`` shifted every later sample of its field (Cobarin-WRP Design Review, P7). The map reader now checks each line against the line-start bit that the map FIFO already carried: a short line is completed by repeating its last sample, and a long line's extra samples are dropped (Cobarin-WRP Interface, map input). The bench case map_lines sends short, long and overflowing lines and checks every pixel of that field and the next against the reference model. It fails on the old map reader at pixel (43, 1), and with the fill or the dropping taken out alone. The change adds no port and no FIFO bit, and the crossings check of signoff 3 passes on its netlist.

After release 1.0 one functional change was asked for: a register, ``MAP_PEAK``, that reads the highest map FIFO level since its last read, so that control software can see how close each field came to an overflow before ``STATUS.overflow`` reports a lost field, and back a warp off in time (the patched copy's Cobarin-WRP Interface, Map FIFO peak). It also moves the revision in ``ID`` to 0x02. The change is made as an ECO, not in the frozen RTL: ``rtl/``, the bench and the flow scripts stay as they are, so that make still rebuilds release 1.0's database, and the change is a patch in ``eco/map_peak.patch`` that make applies to a copy, with a netlist patch applied to the base's repaired routed database (runs/eco_map_peak_1.rst).
