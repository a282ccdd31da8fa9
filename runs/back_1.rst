Detailed placement
==================

The stock detailed placement step was run on an earlier placed and repaired database of the base variant (44,987 movable cells, 60,031 tap cells and ten SRAMs). It printed its displacement window and then ran for 16 minutes without another line, until it was stopped::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Command terminated by signal 15
    Elapsed time: 16:04.50[h:]min:sec. CPU time: user 962.16 sys 2.03 (99%).

A stack sample of the stalled run was always in the legalizer's diamond search, called from its rip-up and replace pass, so cells were failing to find a legal site within the window. The rows, the tap cells and the padding were not the cause. Every 40 um bin that holds rows was under 90% full, the rows are cut only 5 um around each macro, and the padding covers only the 95 tie cells. About 315 repair buffers and tie cells sat over the macros, and the legalizer moved them out within its window.

The cause was the partial placement blockages over the macro channels, which the floorplan sets at a density of 40% for global placement. The legalizer treats every blockage that is not soft as a full one, so the 2,679 cells that global placement had put in the channels all had to leave them. The two horizontal read channels, with 942 and 1,062 cells, are closed by macros above and below, and their middles lie more than 500 sites from a free row.

The placement hook now makes the partial blockages soft before each legalization (detailed placement, the clock tree and global routing). Global placement has already used them by then, and the router never reads placement blockages.

.. list-table::
   :header-rows: 1

   * - Database
     - Blockages
     - Legalization
     - Failures
     - Largest move
   * - earlier placement
     - partial, as written
     - stopped after 16 min
     - not reached
     - not reached
   * - earlier placement
     - soft
     - 2 s
     - 0 of 44,987
     - 209.4 um
   * - base variant, this run
     - soft
     - 2 s
     - 0 of 49,045
     - 203.9 um

On the base variant the whole step, with the improvement passes and the metrics report, took 166 s. Legalization added 3% to the wire length and the improvement passes took 2.7% off again. check_placement reported no violation. Slack after the step, at ss_100C_1v60 with ideal clocks and placement parasitics, was +0.619 ns on clk_core, +1.575 ns on clk_vid and +9.683 ns on clk_cfg, with a worst hold slack of +0.390 ns.

The cells that were in the channels stay there, at up to 40% density. Whether the channel mouths route is judged at global routing.
