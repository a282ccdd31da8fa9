Whole sign-off run before routing
=================================

The whole sign-off run (``signoff run signoff/cobarin_wrp.toml``) was made at commit a4c39a9, with the flow ending at placement and repair, so that every check that does not need the routed database is judged and every one that does is known to be open::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  gatesim      11 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF OPEN cobarin_wrp (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, ...

All eleven bench runs pass on the synthesized netlist from three random starts and from all ones. The twelfth gatesim item, the final netlist, and every layout, deck, timing and logic check that reads ``6_final.odb`` fail because the file does not exist, and each stands in ``signoff/pending`` with that reason. The size check passes with 43,794 synthesized cells against 1.5 times the planned size. The record check waits for the first whole run on a routed database, which writes ``runs/signoff.csv``.

Nothing here was judged on layout: timing, crossings, equivalence, power, IR drop, DRC and LVS have not been run on this design.
