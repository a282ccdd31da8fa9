Clock tree by script
====================

The first routed pass missed the clk_core targets on extracted parasitics: 3.70 to 5.06 ns of insertion against 3.5, and 1.36 ns of skew against 0.6 (runs/clock_1.rst). This record covers the trees tried on placed databases before the second routed pass, each in a session of its own with ``runs/clock_2/cts_try.tcl``. It reads ``3_place.odb``, runs an optional script ahead of the tree builder (``TRY_PRE``) and after it (``TRY_POST``), and measures with ``runs/clock_1/measure.tcl``. Latencies are at ss_100C_1v60 on placement parasitics, with the late derate. ``runs/clock_2/slew.tcl`` gives the register clock-pin slew at tt_025C_1v80, with the slow corner's maximum wire RC, which is pessimistic against sign-off's typical extraction.

Two placements were used. "Base" is the first pass's placement at 50% density. "Dense" is the same netlist and floorplan placed again at 70% (``PLACE_DENSITY=0.70``, ORFS steps 3_1 to 3_5 in a variant of the build). The first rows use the kit's wire RC, and the rows from "trunk, corrected RC" on use ``flow/rc.tcl`` (runs/rc_1.rst).

Where the time went
-------------------

The tree builder's own tree, with each regional gate split into copies by location (the first idea), came out later, not earlier. The path to a copy shows the two causes::

     2    0.357    0.915    0.729    0.729 ^ clk_core (in)
     2    0.200    0.319    0.776    1.505 ^ clkbuf_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.198    0.313    0.561    2.067 ^ clkbuf_1_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.014    0.061    0.341    2.407 ^ delaybuf_10_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
    ...
     1    0.009    0.089    0.357    4.787 ^ u_cg_out.u_gate_4/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The port's own wire runs 0.36 pF to the tree's first buffer at the middle of the sinks, which costs 0.73 ns with a 0.92 ns edge, and the tree builder pads the gated branches with chains of delay buffers. A trunk built by script then put the root buffer under the pin and every branch buffer at the middle of its group. Each buffer there drives the wires to all of its children (0.6 to 0.7 pF), so every stage took 0.9 to 1.5 ns::

     2    0.704    1.056    0.893    0.935 ^ clkbuf_core_root/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.699    1.042    1.490    2.425 ^ clk_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
    30    0.590    0.879    1.246    3.671 ^ clk_trunk_0_6/X (sky130_fd_sc_hd__clkbuf_16)

At the slow corner a clkbuf_16 takes 0.17 ns into a light load, so the time is in the load. The kept structure puts each branch buffer where its parent's wire ends, beside its siblings, so that it drives one wire to its own group, and puts the last level at the middle of the copies that it drives. A sdlclkp_4 copy that drove 25 registers gave a 0.86 ns edge. Each copy therefore drives clkbuf_16 leaf buffers, and every SRAM clock pin gets a copy of its own beside the pin.

Trees tried
-----------

Fanouts are given from the pin down. "Cluster" is the number of registers a copy serves, and "leaf" the number a leaf buffer drives. Latencies are the leaves' spread before balancing, and "balanced" the spread of all clk_core sinks after it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 16 14 14

   * - Tree
     - Place
     - Cluster, leaf
     - clk_core before balancing (ns)
     - Balanced (ns)
     - Clock pins over 150 ps
   * - Tree builder, copies of 160 registers
     - base
     - 160
     - 4.46 to 7.34
     - not run
     - not read
   * - Tree builder, copies of 160, root buffer under the pin
     - base
     - 160
     - 3.69 to 6.56
     - not run
     - not read
   * - Trunk, buffers at the middle of their groups, 2 8
     - base
     - 24
     - 3.44 to 5.15
     - not run
     - not read
   * - Trunk, branch buffers where the parent's wire ends, 3 4 3
     - base
     - 32
     - 2.27 to 4.21
     - not run
     - not read
   * - The same, large clusters halved
     - base
     - 32
     - 2.16 to 3.84
     - not run
     - not read
   * - The same, a clkbuf_8 after each copy
     - base
     - 32, 32
     - 2.16 to 3.78
     - 3.61 to 3.86
     - not read
   * - Every level where the parent's wire ends, repeaters each 900 um
     - base
     - 32, 32
     - 2.33 to 4.45
     - 4.32 to 4.57
     - not read
   * - Trunk, corrected RC, 3 4 3
     - base
     - 32, 32
     - 2.15 to 3.82
     - 3.56 to 3.78
     - not read
   * - The same
     - dense
     - 32, 32
     - 2.10 to 3.75
     - 3.50 to 3.73
     - not read
   * - 4 4 3
     - dense
     - 32, 32
     - 2.12 to 3.46
     - not run
     - not read
   * - 5 3 3
     - dense
     - 32, 32
     - 2.02 to 3.52
     - not run
     - not read
   * - 3 3 3
     - dense
     - 48, 48
     - 2.27 to 4.14
     - not run
     - not read
   * - 4 3 3
     - dense
     - 48, 48
     - 2.06 to 3.28
     - 3.02 to 3.28
     - 4,964 of 5,993
   * - 4 3 3
     - dense
     - 40, 40
     - 2.02 to 3.24
     - 2.98 to 3.21
     - 3,929 of 5,993
   * - 4 3 3, leaf buffers below each copy
     - dense
     - 40, 20
     - 2.02 to 3.35
     - 3.06 to 3.36
     - 99 of 5,993
   * - 4 3 3
     - dense
     - 40, 16
     - 2.02 to 3.45
     - 3.15 to 3.44
     - 38 of 5,993
   * - 4 4 3 (kept)
     - dense
     - 40, 16
     - 1.80 to 3.43
     - 3.15 to 3.37
     - 38 of 5,993
   * - 4 3 3
     - dense
     - 48, 16
     - 2.06 to 3.81
     - 3.54 to 3.80
     - 68 of 5,993

The kept tree gives clk_vid 2.35 to 2.56 ns (0.21 ns of skew) with fanouts 2 3. The register clock-pin slew at the typical corner falls from 812 pins over 150 ps in the first pass (sign-off, extracted) to 38 here (placement estimate), with the worst at 0.21 ns on ``u_reset_sync_vid.second``.

Balancing first padded every leaf alone with clkbuf_2 cells and took 900 of them. Padding a whole subtree once where all its leaves are early, with clkdlybuf4s cells, brought it to 130 to 200 cells. With the target recomputed in every round the delay cells' overshoot raised the target each time (clk_vid from 2.5 to 9.5 ns in four rounds), so the target is now the latest leaf of the first round and the delay estimates lean high.

The tree builder's ``-repair_clock_nets`` put ``wire`` buffers into the scripted trunk, and the balancing took one of them for a leaf. It is no longer given, since the tree builder builds only clk_cfg.

The gate copies were checked for equivalence once: ``signoff run --only equiv`` on the synthesized netlist against a database with 219 copies passed (clock, edge and reset of every register).

What was not checked
--------------------

These are placement estimates. The kept tree is judged again on the routed database with extracted parasitics (runs/back_7.rst). The hold effect of the delay cells at the fast corner, and the tree's power, were not read here.
