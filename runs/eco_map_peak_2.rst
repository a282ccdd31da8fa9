MAP_PEAK ECO, layout in free space and the status handshake mend (eco map_peak 2)
================================================================================

This record follows runs/eco_map_peak_1.rst. It covers two changes to the MAP_PEAK ECO:

- the status handshake mend that the patch now carries;
- the placement change that let the ECO's incremental route end without violations.

The machine's build folder was empty at the start of this session, so the base was rebuilt by ``make eco`` from an empty build folder, at commit 3b82fae, whose flow scripts and RTL are release 1.0's. It ran at the flow's twelve threads from 00:53 to 03:01 UTC on 2026-12-24. Its repair stage printed the figures that runs/release_1_0.rst and runs/back_15.rst give for routes 13 and 14 (only these lines were compared): -0.272 ns and 71 slew pins before, one stop on ``DRT-1231`` at ``u_gate_ctrl.field_count[13]$_DFFE_PN0P_/RESET_B``, and extraction rounds at -0.223, -0.009 and +0.033 ns of setup, with +0.062 ns of hold. Its detailed route took 31 minutes against route 14's 57, on this machine.

Status handshake mend
---------------------

In release 1.0, data that crosses under the status handshake is cleared by its own domain's asynchronous reset while the other side may still sample it:

- ``stat_data`` is cleared by clk_core's reset between the capture and the register side's load of ``cfg_rdata``.
- ``stat_clear`` is cleared by clk_cfg's reset in the cycle before the core takes a request.

The patch removes both resets:

- ``stat_data`` loads only in the capture cycle.
- ``stat_clear`` loads only as the register side raises a request.

Two assertions in ``wrp_gate_ctrl`` check the holds. The bench cannot look inside the block, so the checks are in the RTL, and only simulation reads them. Synthesis of the patched RTL keeps 6,233 flops, as before: the check registers are removed. The copy of the captured data is kept inverted. Kept plain, synthesis merged it with ``stat_data`` and gave ``stat_data`` the check's name.

The resets run drives two sweeps:

- a clk_core reset at each of eight clk_cfg cycles into a ``FIELD_COUNT`` read;
- a clk_cfg reset at nine steps of half a clk_core cycle after a ``MAP_PEAK`` read's request rises.

With the mend, the read returns the count in three of the eight points whose reset fell before the acknowledge, and 0 in the two earlier ones. The run fails unless some point falls between a capture and its acknowledge.

Each assertion was shown to fail before the mend. The copies were made by hand from the patched RTL with the old reset restored, and run in the resets run with Verilator 5.046:

- ``stat_data`` holds: fails at 550,956 ns, the third point of the first sweep.
- ``stat_clear`` holds: fails at 572,464 ns, in the second sweep.

The planted faults ``status_data_reset`` and ``status_clear_reset`` restore each reset in the same way and fail the bench in the same run.

In the layout, the 69 base registers of ``stat_data[66:0]`` and ``stat_clear[1:0]`` keep their cells, and their reset pins are tied high by 16 tie cells, each beside a group of up to ten of them. The new ``stat_data[72:67]`` and ``stat_clear[2]`` are ``sdfxtp_1`` flops without a reset, named as synthesis names them. ``signoff run --only equiv -D stage=5_5_patched`` on the patched netlist passes against the synthesis of the patched RTL (6 of 6 items), with the tied resets.

The own checks of the ECO had named the patched RTL relative to the wrong folder, so their four-state reset simulation would have run the checkout's release 1.0 RTL. ``make map-peak-xcheck`` and ``map-peak-xcheck-case`` now compile the patched copy, and ``map-peak-own-checks`` runs them. On the patched RTL the check passes (9,159 output checks, no X or Z), and its bad case, a flop without reset, fails as it should.

Layout trials
-------------

The trials ran in the working build folder at the scripts of this session's commits. Trials 5 and 6 ran on the fresh base's routed database ``5_route.odb``, which was ready an hour before the repaired one. They used that database's extraction, and the timing repair was left out or stopped on the base's own violations, so they judge routing only. The later trials ran on the base's repaired ``5_4_eco.odb``, like the make target. Thread counts are given for each trial.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Trial
     - Change
     - Result
   * - 5 (6 threads, ``5_route``, no repair)
     - the new cells gathered in the emptiest 60 um window near each domain's status registers (9% used, at 1,170, 2,260 um and 1,120, 2,250 um, in the top rows above the logic block), 16 tie cells for the handshake registers' resets, the new registers on the clock of the status register nearest the window
     - the first route went 1,209, 358, 291, 45 to 0 violations in five passes (about 3 minutes); antenna rounds left 13, 2, 1 and 1 nets, the last on a 2.4 mm new net from the ``cfg_req`` buffer at the south edge
   * - 6 (6 threads, ``5_route``)
     - repairs with wires of at most 200 um, base nets kept from repair
     - 184 repair buffers in 72 nets, 383 new cells in all, too many for the ceiling of 400 with diodes; stopped
   * - 7 (12 threads, make)
     - input buffers beside the load nearest the window, not the driver; 200 um wires
     - 172 repair buffers; the router stopped on ``DRT-1231`` at ``u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B`` after its first pass (1,527 violations). After the retry (18 wires removed there) it went from 2,577 to 904 in six passes, and its later passes took no time and left 904 (545 between two base nets, at the register side). The antenna repair then stopped on a base net kept from repair (``ODB-0373``)
   * - 8a, 8b (7 threads each)
     - buffers beside the drivers again; no wire limit (8a) or 400 um (8b); base nets kept from repair only while it runs
     - 35 and 71 repair buffers; both stopped on the same pin after the first pass (1,350 and 1,509), and after the retry went from 2,295 and 2,533 to 1,245 and 1,312; stopped
   * - 9a, 9b (7 threads each)
     - as 8a and 8b, with the wires around ``u_lookup.allocate_hits[21]`` removed ahead of the first route
     - no stop: 9a went 1,478, 428, 343, 62, 2, 2 to 0, and 9b went 1,638, 417, 356, 70 to 0. Antenna repair: 9a 14 nets and 23 diodes, 9b 6 nets and 6 diodes, with none left after one round. 9b's first extraction read setup +0.025 ns, hold +0.051 ns and 7 slew pins. Its second round's legalization failed the padding check (``DPL-0033``), since the legalizer had placed new buffers against the earlier round's new cells, which were locked
   * - 10 (12 threads, make)
     - 9b's settings; only base cells locked in each legalization
     - repaired and routed clean in two rounds (setup +0.025 ns, hold +0.051 ns, no slew or capacitance pin on its second extraction); the fill's placement check failed on the padding of an input buffer that fill had abutted
   * - 11 (12 threads, make)
     - the new cells' padding cleared before fill, the tie cells keeping theirs
     - the layout below

The route stops on ``u_lookup.allocate_hits[21]`` on every trial on the repaired database, in this session and in the earlier one (runs/eco_map_peak_1.rst). It did not stop there on the routed database before the repair stage. The cause is not known. The router names a pin whose access points lie outside the worker that routes it. The script now removes the wires around that pin ahead of the first route, and names the pin. This is a workaround that holds for this database only, and it is listed as a weakness. Why a retry in the same session leaves violations that the later passes never touch is not known either.

The layout
----------

Trial 11 is ``make map-peak-layout`` at the scripts of commit 105963d. It ran from 04:24 to 04:46 UTC at twelve threads, on the rebuilt base's ``5_4_eco.odb`` and its extraction. The stage printed::

    eco: 112 patch cells, 51 input buffers, 13 registers, 16 tie cells, 24 register inputs driven
    eco patched: setup 0.033 ns (0 endpoints), hold 0.054 ns (0 endpoints), slew 136, capacitance 16
    eco repaired: setup 0.033 ns (0 endpoints), hold 0.054 ns (0 endpoints), slew 0, capacitance 0
    eco extracted, round 1: setup 0.025 ns (0 endpoints), hold 0.051 ns (0 endpoints), slew 7, capacitance 0
    eco extracted, round 2: setup 0.025 ns (0 endpoints), hold 0.051 ns (0 endpoints), slew 0, capacitance 0
    eco figures: cells added 300, removed 0, moved 0, resized 0, nets rerouted 381

Its routes were:
- the first route, after the wires around ``u_lookup.allocate_hits[21]`` were removed, with 0 violations at its end;
- one antenna round (6 nets) and the second round's route, each with 0 violations and no antenna net left.

The repair stage's check on the ECO's own extraction (``make map-peak-final``, commit 5042afc's make files) printed:
- ``eco check flow``: setup +0.025 ns, hold +0.036 ns, slew worst 0.7446 ns against 0.75 ns, PASS.
- ``func``: setup +0.025 ns, hold +0.053 ns, PASS.
- ``shift``: setup +19.380 ns, hold +0.053 ns, PASS.

Fill, final and GDS followed.

Sign-off
--------

``signoff run signoff/cobarin_wrp_map_peak.toml -j 8 --out build/signoff/map_peak`` ran on the final database from 04:59 to 05:34 UTC. Every check group passed except ``record``, whose file had no row for this configuration yet::

    SIGNOFF FAIL cobarin_wrp_map_peak (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Its figures:
- frozen: 5 of 5 items;
- goals: cells_added 292, cells_moved 0, nets_rerouted 636 (the sign-off's own counts);
- faults: 9 of 9 planted faults caught, the two status handshake faults among them;
- equiv and rtl against the patched RTL pass;
- crossings: 13 of 13 items pass, with ``stat_data`` and ``stat_clear`` as qualified crossings;
- setup +0.025 ns at ss_100C_1v60 and hold +0.051 ns at ff_n40C_1v95, in both modes;
- clock skew 0.440 ns and clock slew 124 ps;
- IR drop 0.557%, power 164.0 mW, 0 router violations, and DRC and LVS passed.

The same command with ``--record``, from 05:35 to 06:11 UTC, wrote the ECO's rows of ``runs/signoff.csv``, whose absence had failed the first run. Its verdict::

    SIGNOFF PASS cobarin_wrp_map_peak: 31 passed; not applicable: rebuilt, levels, record

Record is not applicable in the run that writes the rows. The run's figures equal the first run's. ``signoff run --release`` was not run on the ECO, since it belongs to the release run.

``make worst-paths`` on the ECO's repaired database (``WORST_STEM=5_5_eco`` with the ECO's folders) gives the same classes as release 1.0:
- the ten worst setup paths are the lookup's slot allocation and compare stages, the worst at +0.025 ns into ``u_lookup.allocate_slots[20]``, which read +0.033 ns in release 1.0;
- the worst hold paths are frame-memory inputs.

No path through the new logic is among the ten worst, and paths through it were not listed on their own.

The own checks (``make map-peak-own-checks``) first ran with four bad cases stopping on ``ODB-0370`` and ``ODB-0368``. The ECO stage leaves the base's cells marked dont_touch in the database, and those cases edit a cell, so they could not plant their fault. Each case now clears the mark on the one cell that it edits. Run again, all 14 pass with their bad cases:
- scan shift through 8 chains of 883 or 884, 695 and 237 flops (1,140 cycles, 2,887 bits);
- the four-state reset check of the patched RTL;
- the clock report: clk_core latest 3.170 ns and skew 0.462 ns, clk_vid 1.800 ns and 0.293 ns, gated share 96.9% of 5,301 flops;
- the floorplan;
- the view check: worst difference 18 ps against the 20 ps tolerance;
- the repair stage's check.

What was not run
----------------

- The release run of release 1.1, one whole ``make signoff`` at its release commit, was not made in this session. There is therefore no ``runs/release_1_1.rst``, no release text for the integration notes, and no ``signoff run --release`` on the ECO.
- The ECO's database keeps its cells marked dont_touch, which is a working mark of the stage. It does not reach the hand-off views. Clearing it would change the layout stage's output, so the layout would have to run again; that is left for the release run's commit.
- Paths through the new logic were not listed on their own; none is among the ten worst of any class.
