RTL freeze
==========

The RTL is frozen at commit 74114d6, the last commit that changed ``rtl/``. The first routed pass (runs/back_6.rst) and its whole sign-off run called for no RTL change. Every miss they found lies in the layout (slack, slew and capacitance on extracted wires, clock insertion, skew and slew), and the function checks pass on the final netlist: the equivalence check (with scan_en and test_mode at 0), crossings, structure and the gate-level bench runs.

From this commit on, an RTL change needs a reason from a report line, a review row or a failing test, named in its commit. Coverage of lines and branches (100% of each at this freeze, against 90%) is measured by ``make ci`` on every run, through the signoff function group.

At freeze the outline joins the limits as a goal on the die area. The specification (Floorplan) derives it from the cell area of this pass: 3,263.7 x 2,355.52 um, 7,687,711 um2, the outline in use, which the cells of this pass fill to 44.7% of the core.
