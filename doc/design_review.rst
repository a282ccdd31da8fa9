=========================
Cobarin-WRP Design Review
=========================

The plan of Cobarin-WRP was checked for faults before design work, against the requirements alone. Each fault below was shown with a concrete failing case, and the plan was changed as stated. Rows R1 to R11 were found in the plan as first written. Rows R12 to R16 were found later in the same way and also held for the plan. The fixes are part of Cobarin-WRP Specification and Cobarin-WRP Interface.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a field start every region is stopped, and the map FIFO wakes only the map region. The lookup, cache and output regions get no clock edge during the settings copy, so their copies (level thresholds, base addresses) never load, and the field's first 21 samples are filtered with the old coefficients.
     - serious
     - All four gates open for the transfer until the copy strobe. Every region loads its copies at that strobe, and the map reader holds the field's first sample in the map FIFO until the cycle after it.
     - Bench run settings.
   * - R2
     - A transfer handshake whose ends are reset only by their own domains. A clk_cfg reset during a transfer lets the core copy half-cleared settings. A clk_cfg or clk_core reset while idle after an odd number of transfers makes a false request, which freezes the register side and withholds ``cfg_ack`` until the next field.
     - serious
     - Both ends of every handshake and FIFO are cleared when either domain is in reset. The core issues no copy strobe while it sees a clk_cfg reset, and a clk_core reset drops any freeze. R14 sets how the foreign reset is applied.
     - Bench run resets.
   * - R3
     - The map filter in the map region was the map FIFO's only reader, and that region stops in bypass. The FIFO fills in 431 ns and overflows, and no field start reaches the core again.
     - serious
     - A map reader in the lookup region pops the FIFO, carries the line and field starts and gives zero offsets in bypass, with the same one-line output latency.
     - Bench run bypass.
   * - R4
     - At the right edge, 1919.0 clamps to x0 = 1918 with a fraction of 16/16, which four bits cannot hold. Clamping before the level shift gives x0+1 = 960 at level 1, one column past that level's picture, so foreign data is blended at the right and bottom borders.
     - serious
     - Shift by the level first, clamp against (W>>L)-2 and (H>>L)-2, and carry five-bit fractions and nine-bit weights.
     - Bench run corners.
   * - R5
     - A clk_vid reset alone in mid-line empties the FIFOs while the core keeps draining. The rest of the line leaves after the release without a line start, and its length depends on the reset length against the fill latency.
     - serious
     - The core discards pixels after a clk_vid reset, and the map reader and raster restart at the next field start while the lookup and fill drain normally. R13 and R16 refine the discard.
     - Bench run vid_reset.
   * - R6
     - Once a backlog has built behind a miss, the head pops at 75 Mpixel/s while the output drains at 74.25 or 74.18 Mpixel/s. Nothing stops the head, so a 16-entry output FIFO overflows about 21 us into the line.
     - serious
     - The head pops only against a credit of free output FIFO entries, returned through the synchronized read pointer, and the output FIFO has 32 entries.
     - Bench run slow_out.
   * - R7
     - With four requests outstanding, an identity warp on a row that straddles two tile rows (1,920 beats in 2,222 cycles) keeps up only for a first-beat latency of about 60 cycles. At 80 cycles the backlog reaches 627 entries and the map FIFO overflows on every odd row.
     - serious
     - Eight requests outstanding, which carries one beat per cycle up to a first-beat latency of 110 cycles. The interface states the latency tolerated and the demand.
     - Bench run workload (100-cycle latency, ``mpixel_per_s``, no overflow).
   * - R8
     - The lookup region stops after the field's last pixel while the pixel FIFO still holds pixels waiting on fills. Their reference releases arrive with the lookup clock stopped, so slots leak in every field until the lookup stalls for good.
     - serious
     - A region stays enabled while another region can send it an event. The lookup region stays on while the pixel FIFO holds a pixel or a release is in flight.
     - Bench runs workload and random, with the RTL assertion that every reference count is zero once a field has drained, and the model run.
   * - R9
     - The lookup stalled only on a full miss queue or a full pixel FIFO. A pixel with four misses against a queue with two free entries loses two keys, their slots never become ready and the head waits forever.
     - minor
     - Stall when free slots or free queue entries are fewer than the pixel's misses, and when the pixel FIFO's free entries are no more than the pixels in flight to it.
     - Model run (pipeline model), bench run misses.
   * - R10
     - Trunk branches balanced at the four gates, with leaf trees of 0.45 to 1.2 mm, give 0.65 to 0.75 ns of skew against 0.6 ns. Padding every branch to the longest (2.28 mm) puts insertion at 3.52 ns against 3.5 ns, and a short ungated branch clocks the gate enables 2 ns early.
     - serious
     - Balance at the leaves by measured leaf latency, pad the ungated branch to leaf latency, join the SRAM clock pins to their region's tree after the tree is built, run the trunk on met3 and met4 with a wide rule, keep every region within about 1.0 mm of its gate, and budget 1.5 ns trunk, 0.5 ns gate and 1.0 ns leaf.
     - Clock tree run (report by region) and sign-off timing, not yet run.
   * - R11
     - Each bank's read port was planned on one face. In the macro's LEF, ``addr1[6:2]`` lie on the right edge near the bottom and ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` on the left edge, the last three on met3.
     - minor
     - Orientations R0, MY, MX and R180 so that ``dout1`` faces the read channel and most of ``addr1`` the vertical channel, and a routing channel along every macro edge.
     - Floorplan check in CI and the placed layout picture.
   * - R12
     - Tags survive from one field to the next. A source picture that is rewritten in frame memory for each field is then blended from tiles fetched in the previous field.
     - serious
     - Every settings transfer invalidates all 32 tags, also when it completes without loading during a clk_cfg reset.
     - Bench runs settings (source changed in every field) and resets (clk_cfg reset over a field start).
   * - R13
     - After a clk_vid reset the core still pops pixels of the abandoned field. If each pop takes a credit and the discarded pixel never enters the output FIFO, no read ever returns that credit, and the core stops for good once 32 are lost.
     - serious
     - Pixels are discarded at the pop and take no credit. The credit count is held at 32 while the core sees the clk_vid reset and stays there until the first kept pixel.
     - Bench run vid_reset (credit at 32 at the first kept pixel, output in the following fields).
   * - R14
     - A foreign reset applied asynchronously to running core logic clears some flops of a crossing in a cycle in which others still load. The foreign Gray pointer also jumps to zero in a step that is not a Gray step and can be seen before the clear.
     - serious
     - The foreign reset is synchronized on both edges and used as a synchronous clear. Gray pointers get a third synchronizer stage so that the clear arrives first, and settings copies are qualified by the synchronized clk_cfg reset, with the settings cleared three clk_cfg edges after the reset asserts.
     - Bench run resets. Crossing check at sign-off, not yet run.
   * - R15
     - The frame-memory request budget of 4.63 ns, counted from the clock pin, left out the clock insertion. With the port registers at the regions' 3.0 ns, the request output misses by 0.07 ns.
     - serious
     - The constraints count the port delays from the mean clock arrival at the port registers, so the 8.7 ns outside budget is taken from the register clock and the chip's clock tree balances that arrival against the arbiter's registers. The block's insertion delay at the port registers goes into the integration notes. The port registers stay within the 0.6 ns skew limit of the other sinks, with only an output buffer after each.
     - Clock tree report (insertion at the port registers) and sign-off timing once the tree is built, not yet run.
   * - R16
     - A clk_vid reset early in a field, while the field's first pixel is still in the lookup or the pixel FIFO. The discard ended at the first pixel that starts a field, so it ends at that pixel, and the rest of the abandoned field is output after the release.
     - serious
     - Everything popped is discarded until the lookup, pixel FIFO and read and blend stages have drained. Only then does the map reader look for a field start.
     - Bench run vid_reset (reset ending just before a field start).

The bench runs named above pass on the RTL. The clock tree, routing and sign-off runs have not been made yet.

Review of the first routed pass
===============================

The first routed pass (route 1, sign-off run "signoff 2") was read for faults in its README, run records, routed picture, macro script, constraints and RTL. Nothing was run for this review. The rows below give each finding with its fix and the run or test that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock regions are too large for the insertion and skew limits. The cache region ran from the frame-memory port registers at the north edge to the pixel FIFO 1.6 mm south, each 2x2 group's four ``clk0`` pins lay at its outer corners about 1.1 mm from its middle, the logic spread over about 2.0 x 0.75 mm, and the trunk's hub drove 0.66 pF. clk_core insertion was 3.70 to 5.06 ns and skew 1.36 ns.
     - serious
     - Each regional gate is split into copies beside clusters of its registers and beside every SRAM clock pin, with a scripted trunk of equal depth, leaf buffers and balancing by measured latency; the logic is placed at 65% density.
     - runs/clock_2.rst and the clock report of the second routed pass (runs/back_7.rst).
   * - P2
     - ``lookup_stall`` from the lookup's allocate stage reached every ``advance`` enable of the map filter, the address unit and the lookup in one cycle. It was the worst setup path of signoff 2 (-0.218 ns, 24 endpoints).
     - serious
     - The front stalls on the valid flop of a one-entry skid register at the lookup's input, which takes the pixel already in flight.
     - Bench (63.5 Mpixel/s), mutants, the pipeline model, and setup in the second routed pass.
   * - P3
     - The flow repaired on wire estimates faster than sign-off's extraction, so 834 slew pins, 3 capacitance pins and the setup miss appeared only on extracted maximum RC.
     - serious
     - The flow's layer and wire RC follow a fit to sign-off's extraction at each corner (``flow/rc.tcl``).
     - runs/rc_1.rst, and the slew, capacitance and setup results of the second routed pass.
   * - P4
     - Long nets at macro pins: a cache bank's ``addr1`` saw 1.25 ns of slew and a ``dout1`` pin drove 29.8 fF against 27.56.
     - moderate
     - Every SRAM input is driven from within 50 um, and every output drives one short net (``flow/macro_pins.tcl``).
     - Electrical check of the second routed pass.
   * - P5
     - 812 of 6,147 clock pins exceed 150 ps at the typical corner, and an unbuffered stretch of the clk_vid trunk gave 1.23 ns at the slow corner.
     - moderate
     - Leaf buffers drive about 16 registers within 200 um, and trunk wires over 1.5 mm get repeaters.
     - runs/clock_2.rst (0 pins over at placement), clocks check of the second routed pass.
   * - P6
     - No post-route ECO stage works: the detailed router stopped with an assertion in ``GuideProcessor::genGuides`` after an incremental global route.
     - serious
     - A scripted ECO stage run by make on the routed database (runs/eco_2.rst).
     - runs/eco_2.rst.
   * - P7
     - ``map_line_start`` is read by nothing, and the interface does not say what a map line shorter or longer than ``MAP_SIZE`` does.
     - moderate
     - The map reader realigns on the line start: a short line is completed by repeating its last sample and a long line's extra samples are dropped. Cobarin-WRP Interface states the rule and its 20-sample limit.
     - Bench run map_lines, which fails on the old map reader.
   * - P8
     - Hold at the scan inputs: ``scan_in[3]`` to a scan-data pin misses by 0.013 ns at ff_n40C_1v95 with minimum RC.
     - minor
     - The flow's fast-corner estimates use minimum RC, and hold is repaired with a 0.1 ns margin.
     - Hold at the fast corner in the second routed pass.
   * - P9
     - The whole ``make signoff`` had not run from an empty build folder.
     - moderate
     - A clean-checkout run is part of the closure.
     - The README names the run.

Review of the revised clock plan
================================

The revised floorplan and clock plan (Cobarin-WRP Specification, Clock tree and Floorplan) was checked for faults before the second routed pass, against the requirements alone and by nobody who had a part in it. The budgets were worked through the Liberty tables, and trial trees built by the flow's scripts on placed databases were measured. The faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The specification held the revised clock section and, after a broken fragment, the old one, which disagreed on the budget (2.8 to 3.2 ns against 3.0 ns), the distance rules and how leaves are balanced.
     - serious
     - The old section and the fragment are removed.
     - The specification as committed.
   * - C2
     - The floorplan text said that the line-buffer group stands lower than the cache group. Built that way, ``u_line_buf0`` ``clk0`` lies 3.44 mm from the clk_core pin and the pixel FIFO cannot stand under the cache group.
     - serious
     - The text was wrong: the groups stand side by side, the line-buffer group 48 um higher. The macros' positions are given as a table from the placed database, and the distances are taken from it (farthest SRAM clock pin 2.76 mm).
     - Floorplan table, runs/back_7.rst.
   * - C3
     - Trial trees had clk_vid trunk pins at 0.76 to 1.20 ns against the 0.75 ns slew limit, because a first-level clk_vid net drove buffers on both sides of the die and wires ran to 2.5 mm unrepeated.
     - moderate
     - clk_vid splits first by side of the die, and wires over 1.5 mm get repeaters.
     - runs/clock_2.rst, electrical check of the second routed pass.
   * - C4
     - Copy and leaf clusters were limited by count only. Leaf nets spanned up to 574 x 122 um, with 49 register clock pins over 150 ps at the typical corner, and a copy with about 48 registers drove 0.238 pF with a 1.07 ns edge.
     - moderate
     - Copy clusters span at most 400 um and leaf clusters 200 um (half perimeter).
     - runs/clock_2.rst (0 pins over 150 ps at placement), clocks check of the second routed pass.
   * - C5
     - The budget table left out the 5% late derate, the repeater stage and the copy's real delay, so its 0.3 ns of spare was 0.14 ns on the trial.
     - moderate
     - The table is restated with the derate and every stage, and the plan says that it does not meet the limit with margin.
     - Clock report of the second routed pass.
   * - C6
     - The gate-enable budget and the frame-memory port figure still came from the old plan.
     - minor
     - Both are restated for the gate copies and the mean arrival.
     - Timing budgets.
   * - C7
     - The plan held the port registers only to the 0.6 ns skew limit, while sign-off holds them within 2% of the period (0.27 ns) of the mean arrival.
     - minor
     - The plan states sign-off's limit and the port registers' measured offsets.
     - Clocks check of the second routed pass.
   * - C8
     - The plan and the scripts disagreed on the trunk fanouts, the cluster size, the delay cells and the placement density.
     - minor
     - The scripts' settings are those of the plan (fanouts 4, 4 and 3, clusters of 40 and 16, density 65%), and the plan names the clkbuf_2 cells.
     - ``flow/clock_trunk.tcl``, ``flow/config.mk``.
   * - C9
     - The floorplan text gave the wrong metal for some SRAM pins, put the bank data registers in the wrong channel and gave an area for the placed logic larger than all the logic.
     - minor
     - Corrected from the SRAM LEFs and the placed database.
     - Floorplan.


Review of the second routed pass
================================

The second routed pass (route 2, sign-off run "signoff 3") was read for faults in its run records, clock report, sign-off reports and the post-route repair's log. The rows below give each finding with the work that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - clk_core insertion 4.00 ns against 3.5 ns. The registers lie 2.3 to 2.8 mm from the pin, south of the macro band along the north edge, and every path to them takes six or seven stages.
     - serious
     - The floorplan is redesigned around the pin: a logic block under the north edge, the macros to its west, east and south, every clk_core register within 1.45 mm of the pin (Floorplan).
     - Clock report at the clock tree stage (runs/floorplan_1.rst) and at sign-off.
   * - F2
     - 650 slew pins and one capacitance pin at ss on extracted wires, from a repair that met its limits on estimated wires.
     - serious
     - Each class fixed at its cause before routing (runs/slew_1.rst), and a repair stage on extracted parasitics between route and final.
     - Sign-off's slew and capacitance checks.
   * - F3
     - The post-route repair stage stops in the detailed router with DRT-1231 (an unchanged neighbour's pin left with no access point), and an earlier pass left a rerouted net at 1.86 ns that it did not see.
     - serious
     - The stage removes and reroutes the wires of the neighbours too, extracts again and fails on any setup, hold, slew or capacitance violation left.
     - The stage's own check and its bad case (runs/eco_3.rst).
   * - F4
     - ``make own-checks`` began to redo placement when a stage input had changed after the database was built, so it could rebuild stages and mix databases.
     - moderate
     - The own checks read a finished database, never start a flow stage, and fail when the database's provenance does not match the checkout's stage inputs.
     - The own checks' bad case with one edited stage input.
   * - F5
     - The view check compares the models with block timing that uses the same pin-slew convention, so its timing agreement follows partly by construction.
     - moderate
     - The check times a small parent flat, with the block's netlist and SPEF, and again with the LEF and Liberty, and compares the paths.
     - The view check's bad case with a Liberty whose timing is off by more than the tolerance.

Review of the floorplan for the clock
=====================================

The floorplan and clock plan for the third routed pass (Cobarin-WRP Specification, Clock tree, Floorplan and Timing budgets) were checked for faults against the requirements alone, by nobody who had a part in them, before the variants were placed. The geometry, the stage budget, the data paths and the routing were worked through with the figures given there.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - From the clk_vid pin at the middle of the south edge to the map input stage at the west pins is 1.59 + 1.18 = 2.77 mm. With repeated 1.3 mm stages from the stage table, a split by side, a cluster buffer and a leaf buffer, clk_vid insertion comes to about 3.2 to 3.4 ns against 3.0 ns, and the plan gave no clk_vid budget.
     - serious
     - The pins, distances and clk_vid tree are those of the second routed pass, which measured 2.08 to 2.23 ns on extracted parasitics; the plan now takes the clk_vid budget from that run and says so.
     - Clock report, clk_vid rows.
   * - K2
     - Balancing aims every leaf at the latest leaf within 0.25 ns, not at the mean. A port leaf at the bottom of the window with a register 0.05 ns early lies 0.28 ns before the mean of all registers, past the 0.27 ns port window.
     - moderate
     - Not changed. The port registers sit near the pin and are padded up into the window like every other leaf, so their mean lies within about 0.15 ns of the mean of all registers; the second routed pass measured -0.20 to +0.27 ns. The window cannot be narrowed below the smallest delay cell (about 0.18 ns).
     - Sign-off's port skew check.
   * - K3
     - With the 5% derate between late launch and early capture, about 2.7 ns of unshared insertion gives about 0.27 ns of skew, which with the 0.25 to 0.3 ns balancing spread leaves little of the 0.6 ns limit for extraction.
     - moderate
     - Not changed. Sign-off measures skew as the spread of arrivals at one corner and derate, which read 0.53 ns on the second routed pass with 4.0 ns of insertion; shorter insertion shrinks the derate's share.
     - Clock report and sign-off's clocks check.
   * - K4
     - Moving a far register straight towards the pin onto the 1.45 mm line puts it inside a cache bank for 82% of the group's width, and legalizing it can take it back beyond the reach.
     - moderate
     - A far register is moved to the nearest point of the logic block, north of the cache banks and between the line-buffer columns, and the area beyond the reach gets placement blockages before global placement, so that few registers need moving.
     - The floorplan check's register reach on the placed database.
   * - K5
     - If the 40 um macro channels were placement keep-outs, pin buffers could not stand within 50 um of the pins in the 80 um channels.
     - minor
     - The channels are routing space, not placement halos; the plan now says so.
     - Floorplan.
   * - K6
     - ``u_line_buf2`` and ``u_line_buf3`` stood 49.68 um from the east core edge, against 50 um.
     - minor
     - Their x is rounded down to the site grid, 2,490.44 um, which leaves 50.14 um.
     - The floorplan check's keep-outs.
   * - K7
     - The orientation rule said that the clock-pin diagonal runs from the corner nearest the pin, which no orientation gives; a check written from the sentence would choose R0 and put the far pins 0.3 to 0.4 mm further out.
     - minor
     - The rule is stated as MX west of the pin and R180 east of it, with the diagonal across the direction to the pin.
     - The floorplan check's macro orientation.
   * - K8
     - The macro table measured from the north core edge, the reach from the pin 40 um higher, so the far clock pins were 0.04 mm further than listed.
     - minor
     - Every distance is measured from the clk_core pin.
     - The floorplan check's clock pin budget.
   * - K9
     - The gate-enable budget said the gate copy's clock is 0.3 to 1.1 ns earlier than its registers; by the stage table it is 0.95 to 1.25 ns, and up to 0.5 ns more where a leaf is padded.
     - minor
     - The budget is 13.333 - 1.75 = 11.6 ns.
     - Sign-off's slack check of the gate enables.
   * - K10
     - The port budgets' reference was given once as the mean arrival at the registers on the port's paths and once as the mean of all clk_core registers.
     - minor
     - One definition, the mean arrival at all registers of the port's clock, as the constraints use it.
     - Timing budgets.
   * - K11
     - The die, which is the outline goal, is 3,263.7 / 2,355.52 = 1.386:1; only the core is 1.400:1.
     - minor
     - Not changed at first (the outline goal holds the die area); changed after the review of routes 3 and 4, finding G1.
     - The floorplan check's aspect.

Review of routes 3 and 4
========================

Route 3 (clean checkout of 70efeca) and route 4 (the flow of 1e54624) were read for faults in their run records (runs/back_8.rst, runs/back_9.rst), the post-route repair on route 2 (runs/eco_3.rst) and the floorplan variants (runs/floorplan_1.rst). The rows below give each finding with the work that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The die, which is the block's outline in the LEF that chip integration places, was 3,263.7 x 2,355.52 um = 1.386:1, against the 1.4:1 outline of the Specification (Floorplan); only the core was 1.400:1 (K11).
     - major
     - The core keeps its size, 3,183.66 x 2,273.92 um, and the margins change: 45.54 um (99 sites) west and east and 32.64 um (12 rows) south and north, since the flow puts the core's edges on whole rows from the die's origin. The die is 3,274.74 x 2,339.2 um = 1.39994:1, 7,660,272 um2. The macros keep their places relative to the core to within 1.26 um (one snap of their top edges to the 6.9 um routing grid), and the power feed points were written again from the new floorplan.
     - The floorplan check's outline item (1.400:1 within 0.001) and die area item; ``make check-floorplan-outline-case`` fails on the earlier 1.386:1 die around the same core.
   * - G2
     - On route 2 the post-route repair left 24 slew pins, each on a net that its own antenna rounds gave a diode after its slew repair (runs/eco_3.rst).
     - major
     - The 24 pins were on one clock net, ``clk_core_trunk_0_3_net``, which repair_design does not touch, and whose antenna diodes came from a lone small clock pin at the end of 1.4 mm of met3. A clock net over the slew limit now gets a copy of its driver for its far loads, driving a second copy beside them, so that the wire ends on a large input. After its antenna rounds, the stage now also extracts the routed database as its check does, repairs slew and capacitance again with the diodes and the extracted wires in place wherever a signal net is still over a limit, and routes the nets concerned again, for at most three rounds (two until route 12).
     - The repair stage's check on a fresh extraction, and its bad case. On route 8 the stage repaired slew again on its own extraction after its antenna rounds (round 1: 6 slew pins, repaired and rerouted; round 2: none), its check found no slew or capacitance pin in either mode, and sign-off's electrical check passes at every corner (runs/back_12.rst). On route 10 the same rounds left no signal net over a limit, and the check failed on one clock pin, ``clk_cfg_trunk_0_r1/A`` at 0.7635 ns against 0.75 ns: the clock step split that net, but its second load was an antenna diode, which it moved to the copy, and the repeater stayed alone at the end of 1.1 mm of met1 and met2 (runs/back_13.rst). The clock step's load count and a midpoint repeater for a clock net with one load are the next changes. On route 13 the stage's clock step counts no diode as a load and gives that net a clkbuf_16 halfway, the stage gives guides to nets that have neither wire nor guide before each detailed route, and its check passes in every mode with no slew or capacitance pin (worst clock pin 0.674 ns; setup +0.033 ns, hold +0.040 ns in the flow's constraints; runs/back_15.rst).
   * - G3
     - Global routing of route 4 needed 25 extra iterations; its last overflow lay at the top of the cache group's middle channel and along the upper banks' north edges.
     - major
     - Route 4's extraction showed what the detours cost: its clk_vid trunk, from a pin at the middle of the south edge to registers under the north edge, went round the west side of the cache banks for 3.0 mm and missed the clk_vid insertion limit (3.79 ns), and nets from the channel read up to 2.03 ns of slew. The clk_vid pin moved to the north edge above its registers, and the middle channel widened from 160 to 200 um. Route 5 and route 6 still needed more than 30 iterations, with their last overflow in the gcell rows that the upper banks' north edges cross, where the global router counts no vertical track. Global routing now runs 50 iterations and leaves any last overflow to the detailed router, and the flow's repair after it, whose incremental route stopped on overflow, was replaced by the project's own (runs/back_10.rst, runs/back_11.rst).
     - The congestion picture of route 10's global route (``flow/congestion.tcl`` and ``flow/congestion.py`` run directly, the recipe of ``make doc/figures/congestion.png``; ``make congestion-case``; no overflow after 17, 18 and 16 extra iterations, runs/back_13.rst), and the clock reports of routes 6, 8 and 10 at their tree stage.
   * - G4
     - Setup slack at the tree stage was +0.003 ns on placement parasitics, so the repair after routing carries the whole margin.
     - minor
     - The margin was lost to the repair after placement, which buffered each SRAM read-data net at the macro's 27.6 fF output limit over its whole length (18 buffers on 1.4 mm, about 4.2 ns of a 6.67 ns half cycle, runs/back_12.rst). A buffer now stands beside each SRAM pin ahead of that repair. Route 8 then met setup after its tree stage, ended global routing at -0.051 ns on one scan-data endpoint (route 6: -1.465 ns on 20), and read -0.404 ns extracted before its repair stage, in the lookup's tag compare, with the SRAM read paths at -0.272 ns; its scan inputs' hold at ff on the routed database is +0.296 ns or more.
     - The ten worst setup and hold paths by class of route 8's repaired database, at ss and ff in both modes, with each scan input's hold (+0.298 ns or more at ff), in runs/back_12.rst. Route 8 missed setup by 0.113 ns on one path, from ``scan_in[4]`` to its chain's first scan-data pin, which the functional constraints timed at the core period and which the repair stage read from stale port references; route 10 takes the scan inputs as false for setup in ``func`` and times ports again in the repair stage. Release 1.0, route 14's repaired database, by the same script run directly at three threads (one mode and corner a session, the repair stage check's extraction): in ``func`` at ss_100C_1v60, setup +0.033 ns, all ten worst logic paths in the lookup (``allocate_valid`` to ``allocate_slots[20]`` the worst, then ``allocate_slots[28]`` at +0.106 ns and ``compare_tile_y[0]`` to ``compare_side[2]`` at +0.132 ns), and hold +0.240 ns on ten frame-memory inputs (``fm_rsp_data`` into ``u_fill.response_data``); at ff_n40C_1v95, setup +3.326 ns on ten frame-memory inputs, and hold +0.054 ns in both modes on nine frame-memory inputs (``fm_rsp_data[21]`` and ``[38]`` the worst) and one scan path (+0.077 ns); in ``shift``, setup +19.379 ns at ss and +22.511 ns at ff, all ten on SRAM read data; the scan inputs' hold +0.271 ns or more at ff and +0.878 ns or more at ss. No gate-enable, fill-bus or SRAM path is among the ten worst in ``func``. Every line equals route 13's (runs/release_1_0.rst, runs/back_15.rst).
   * - G5
     - The view check's flat side took each clock's mean insertion from a procedure inside the Tcl file that the sign-off command supplies for constraints (``::clock_arrival::latencies``). The command does not document it, so a change inside the command could move or break the check's insertion figures with nothing changed in the project.
     - minor
     - The flat side measures the mean in its own session, on the parent timed with propagated clocks: over the block's register clock pins, the midpoint of early and late arrival at the active edge less that edge's time at the source, with the SRAM macros and clock gates left out as in the constraints' mean, and less the same midpoint at the parent's clock driver. The check now depends on the command only through the block's constraints, which use its documented ``at_mean_arrival``.
     - ``make check-views`` on route 2's views gives every insertion and slack figure unchanged (to 0.01 ps, the resolution of the figures) at both modes and three corners, and ``make check-views-case`` still fails on the moved pin, the clock period and the slowed arc.

Review of route 13
==================

Route 13, the first run whose database passed sign-off (runs/back_15.rst), was read for faults in its run record, the README, the release record of route 8 and this review's earlier rows. The rows below give each finding with the work that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The README and the release record made route 8's hand-off release 1.0, although ``signoff run --release`` on its database ended in SIGNOFF FAIL.
     - major
     - Route 8's record is kept as a withdrawn pre-release record (runs/prerelease_route8.rst), whose first paragraph says that it was recorded as release 1.0 before sign-off passed, why it failed and that it is withdrawn. Release 1.0 is the database of route 14, the release run, and ``signoff run --release`` on that database must end in SIGNOFF PASS.
     - Route 14 (runs/release_1_0.rst): ``signoff run --release -j 6`` on its final database ends in ``SIGNOFF PASS cobarin_wrp: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the lock included. The README and the integration notes name route 14 at commit 6ecc2a7 as release 1.0, and route 8 only as the withdrawn pre-release.
   * - H2
     - Route 13's clone moved to four later commits while ``make signoff`` ran, and ``make signoff`` ended with status 2 on the repair stage check's bad case (``eco-check-case``). The own checks passed in full only in a second ``make own-checks`` on the same database, after commit efa2b7d.
     - major
     - The release run is one whole ``make signoff`` at one commit, from an empty build folder, with no move of its clone and with a copy of the locked limits beside it, ending with status 0 and with the own checks, bad cases included, passing inside it.
     - Route 14 (runs/release_1_0.rst): ``make signoff`` at 6ecc2a7 from 04:22 to 09:34 UTC on 2026-12-23, with no move of its clone, ended with status 0; its ``signoff run -j 8`` passes 30 groups, the lock included, and every own check and bad case passes inside it, ``eco-check-case`` included.
   * - H3
     - Row G4 still gave route 10's worst paths, although route 13's had been measured (runs/back_15.rst).
     - minor
     - Row G4 takes the release run's worst paths by class, in both modes at ss_100C_1v60 and ff_n40C_1v95.
     - Row G4, which gives route 14's ten worst setup and hold paths by class in both modes at ss_100C_1v60 and ff_n40C_1v95, and its scan inputs' hold (runs/release_1_0.rst).

Review of the MAP_PEAK change request
=====================================

The change request for ``MAP_PEAK``, made after netlist freeze as an ECO on release 1.0's routed database, was checked for faults against the requirements alone before the change was made. Rows J1 to J5 are its findings. Rows J6 to J9 were found while the change was made, and row J10 in release 1.0's status handshake, which the same patch mends. The fixes are part of the patched copy's Cobarin-WRP Specification (Map FIFO peak, ECO size) and Cobarin-WRP Interface (Map FIFO peak), and of the ECO flow (``mk/map_peak.mk``, ``flow/eco_map_peak.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A peak whose clear sits on a regional leaf misses it in blanking, since the status capture then reaches no edge of the stopped region.
     - major
     - The peak, its capture into ``stat_data[72:67]`` and the restart are in ``wrp_gate_ctrl`` on the ungated clk_core, where ``STATUS`` is captured. The new registers take the clock and scan enable, and ``map_peak`` the reset, of the status register nearest the new cells.
     - The bench's registers and overflow runs read ``MAP_PEAK`` twice in blanking, with every region stopped, and see it restarted (a held field of 20 samples reads 19, then 0); the ECO's clock report counts the new flops as ungated.
   * - J2
     - An ECO configuration with only ``files.synth`` moved judges the frozen RTL and bench.
     - major
     - ``signoff/cobarin_wrp_map_peak.toml`` names ``build/eco/map_peak/design.json``, which make writes with the patched copy's RTL, bench, model and specification.
     - ``make map-peak-function`` in CI runs the patched bench (17 items, coverage 100% of lines and branches); the ECO's ``rtl`` check compares its netlist with the patched RTL.
   * - J3
     - Twelve new clk_core flops in one chain break the rule that each clock's chains stay within one flop, and the new clk_cfg flop needs a chain.
     - major
     - Each of the six clk_core chains takes two of the new flops, ahead of its flop nearest the gate control's status registers, and the clk_cfg chain takes ``u_regs.stat_clear[2]`` ahead of ``u_regs.stat_clear[1]``.
     - The floorplan check and the scan shift on the ECO's final database (``make map-peak-own-checks``).
   * - J4
     - An ECO built outside ``make signoff`` is not rebuilt from a clean checkout.
     - major
     - ``make signoff`` builds and signs off the base, then builds the ECO from the base's repaired database and runs its own ``signoff run`` and own checks (``make map-peak-signoff``).
     - The release run of release 1.1 (runs/release_1_1.rst): one ``make signoff`` at 50c022a built the ECO from the base's repaired database and ended with status 0, the ECO's sign-off and own checks passing inside it.
   * - J5
     - With placement kept, a changed cell that moves, or a reroute of the whole design, is not an ECO.
     - major
     - Every base cell stays where it is, locked through each legalization and kept from resizing, and only the new cells are legalized into free sites. The router reroutes the nets whose connections changed, and the nets around a pin that it cannot reach (one such pin, at which every route on this database stopped, is cleared ahead of the first route), and the stage stops rather than reroute the whole design. The ECO's goals hold cells_moved at 0 and cells_added and nets_rerouted under the ceilings of Cobarin-WRP Specification, ECO size.
     - The ECO's ``frozen`` and ``goals`` checks.
   * - J6
     - The patch's cells read base nets whose other loads lie anywhere, and a repair that buffers such a net meets a locked load and stops (``ODB-1211``, ``RSZ-3006``), which left 47 slew and 25 capacitance pins in a trial run.
     - major
     - Every base net that the patch reads, and every scan link that it cuts, reaches the new cells through a buffer of its own placed beside the net's driver, so that repairs only touch new nets.
     - The ECO stage's repaired figures and its check on extraction (runs/eco_map_peak_1.rst).
   * - J7
     - A clk_vid reset moves the write pointer to 0 in one step, so its synchronized copy can show a mixed value, and the level taken from it can read anything.
     - major
     - The level counts as 0 while ``core_vid_running`` is low. The write pointer's copy has three stages and ``core_vid_running`` two, so it falls before a mixed value can reach the level.
     - The planted fault ``peak_ungated``, which the resets run catches (it reads 44 after a clk_vid reset in blanking).
   * - J8
     - A restart of the peak at 0 instead of the capture cycle's level differs only when the level falls in the cycle after the capture, which no port sequence can arrange.
     - minor
     - None in the design. The difference is listed as a weakness of the bench.
     - Not covered: such a fault passed every bench run, and the bench may not probe inside the design.
   * - J9
     - The specification's 18 to 20 entries for the map FIFO's peak in ordinary fields is not what ``MAP_PEAK`` reads, which is clk_core's view and 9 to 19 in the bench.
     - minor
     - The patched specification gives the bench's ``MAP_PEAK`` range, and the interface states how the view lags the write side.
     - The bench's workload and random runs print the range that they read.
   * - J10
     - The status handshake's data was cleared by its own domain's reset while the other side could still sample it: a clk_core reset between a capture and the acknowledge changed ``stat_data`` on the path into ``cfg_rdata``, which the register side then loaded, and a clk_cfg reset just before the core took a ``MAP_PEAK`` read changed ``stat_clear[2]`` while the six peak registers read it. Simulation without delays shows a clean 0 or a clean restart, so no port sequence shows it.
     - serious
     - ``stat_data`` and ``stat_clear`` have no reset. ``stat_data`` loads only in the capture cycle and ``stat_clear`` only as a request rises. On the base's registers the reset pins are tied high by tie cells.
     - Two assertions in ``wrp_gate_ctrl`` (``stat_data`` holds from its capture until the request drops, ``stat_clear`` holds over the cycle before the take) under the resets run's clk_core resets at eight points of a ``FIELD_COUNT`` read and clk_cfg resets at nine points after a ``MAP_PEAK`` request; the planted faults ``status_data_reset`` and ``status_clear_reset`` restore each reset and fail the bench.
