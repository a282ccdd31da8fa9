Route 8 hand-off (withdrawn pre-release)
========================================

This record was first kept as release 1.0, before sign-off had passed, and is withdrawn. Route 8's hand-off failed sign-off: ``signoff run --release`` on its database ended in SIGNOFF FAIL on one setup endpoint in ``func`` at ss_100C_1v60 (-0.113 ns, from ``scan_in[4]`` to its chain's first scan-data pin, timed at the core period by the functional constraints of that commit) and on the record and pending rows that the new floorplan had left behind, and its views failed the view check on the clk_cfg ports. A release must be a database that has passed sign-off, so none of route 8's views are released. Release 1.0 is the database of the release run (runs/release_1_0.rst). The record below is kept as it was written, apart from this paragraph and its title.

Route 8 was the decisive ``make signoff`` run of the closure's third round (runs/back_12.rst), made from an empty build folder in a fresh clone of main (``/var/cache/cobarin_run8``), at the flow's pinned thread counts. Its database is ``6_final.odb`` with SHA-1 5d6b22a466905c6badbdca421de7b659ffe87269. The hand-off record names commit eb1fc9b; every stage's inputs in the record equal that commit's files. The own checks ran at 7d9d0ad, which differs from eb1fc9b only in the scan check and documents. ``make check-views VIEWS_RUN=/var/cache/cobarin_run8/build`` in a checkout of eb1fc9b itself, from 23:54 to 23:57 UTC, compared the run's record with that checkout, took the run's own views and gave the same verdict and figures as the own check (1,164 failing lines, worst -0.341 ns), so the hand-off and the view check stand at one commit, eb1fc9b.

Everything below is from route 8.

Commit and run
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Stage (``make signoff``)
     - Time (UTC, 2026-12-21)
     - Result
   * - Synthesis
     - 14:03 to 14:04, 1:26
     - 45,133 cells (sign-off count)
   * - Floorplan, macros, taps, grid
     - 14:04 to 14:06
     - die 3,274.74 x 2,339.2 um, 1.400:1
   * - Global placement
     - 14:06 to 14:19, 13:25
     - scan chains stitched, port buffers at the pins
   * - Repair after placement
     - 14:19 to 14:24, 4:39
     - 730 SRAM pin buffers first, then 1,180 repair buffers
   * - Detailed placement, clock tree
     - 14:25 to 14:28, 3:44
     - clk_core 3.206 ns, skew 0.311 ns; clk_vid 1.640 ns (estimates); no setup violation
   * - Global routing and antennas
     - 14:28 to 14:46, stopped (EST-0005); again 15:25 to 15:55, 30:28
     - no overflow after 31 and 33 extra iterations; 650 diodes and 191 jumpers; moved to 3aec129 before the second attempt
   * - Detailed routing
     - 15:55 to 17:19, 1:24:24
     - 0 violations; 79 diodes in its antenna rounds
   * - Repair stage
     - 17:20 to 18:10, stopped (STA-1670); 19:12 to 20:01, stopped (RSZ-0074); 20:33 to 21:38, 65 min
     - moved to e865a09 and to eb1fc9b between the attempts; -0.404 ns and 37 slew pins before, +0.020 ns and none after two extraction rounds on its own constraints; 7 diodes
   * - Repair stage's check
     - 21:38 to 21:43
     - FAIL: func setup -0.113 ns on 1 endpoint; flow and shift pass; no slew or capacitance pin
   * - Fill, final, GDS
     - 21:43 to 21:48
     - 6_final.odb, 6_final.gds
   * - Hand-off views
     - 21:48 to 22:10
     - record names eb1fc9b
   * - ``signoff run -j 8``
     - 22:10 to 23:07
     - SIGNOFF FAIL: slack, electrical
   * - Own checks
     - 23:07 to 23:25
     - provenance, scan shift, scan inputs, four-state reset, clock report and supply feed points pass; the floorplan check fails (a limit of the check, fixed since), the view check fails (pending), the repair stage's check fails (the setup endpoint)

The run spans two working sessions: the first ran every stage up to the repair stage's first attempt (14:03 to 18:19 UTC), and the second ran the repair stage again and everything after it (from 19:12 UTC), in the same clone and build folder.

Verdicts
--------

``signoff run --release -j 6 --out build/signoff/release``, 21:48 to 22:44::

    SIGNOFF FAIL cobarin_wrp (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run -j 8 --out build/signoff/full`` of ``make signoff``, 22:10 to 23:07::

    SIGNOFF FAIL cobarin_wrp (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Both fail on the setup endpoint below and on the electrical check's pending rows for slew, capacitance and port buffers, under which nothing fails any more. The release run's record check failed against route 2's record; the record was renewed from route 8's database by ``signoff run --only placement,routing,power,slack,exceptions --record`` from 22:45 to 22:57, and the full run, which read the record at its end, passed that check against the renewed file. The lock check has nothing to compare beside the run's clone; ``signoff lock`` in the working checkout passes.

Own checks
----------

The own checks of ``make signoff`` (``build/signoff/own.txt``), at commit 7d9d0ad, 23:07 to 23:25 UTC::

    provenance             pass
    scan-sim               pass
    scan-sim-case          pass
    scan-input-case        pass
    xcheck                 pass
    xcheck-case            pass
    clock-report           pass
    clock-report-case      pass
    check-floorplan        FAIL
    check-floorplan-case   pass
    check-floorplan-outline-case pass
    check-power-sources    pass
    check-views            open
    check-views-case       pass
    eco-check              FAIL
    eco-check-case         pass

``check-floorplan`` failed on ``register_reach``: it found 0 clk_core registers on the final database, because it read only the clock pin's net and the regional gates' outputs, which on a database with its tree built hold buffers. Commit f7cf518 walks the tree's buffers, delay cells and gate copies; ``scripts/check_floorplan.tcl`` from that commit, run directly on route 8's final database, passes, with 5,289 registers, the furthest 1,415 um from the pin (plan 1,450 + 50 um), and on its placed database finds the same 5,289. It has not been run as an own check of a whole ``make signoff``.

``check-views`` fails and stands in ``signoff/pending``: see Views. ``eco-check`` fails on the setup endpoint below, and now stands in ``signoff/pending``; the own checks read the pending list of 7d9d0ad, which did not yet hold it, so they reported FAIL rather than open.

Views
-----

The tables below are printed by ``make release-text RELEASE_RUN="route 8" RELEASE_FORMAT=rst`` (``scripts/release_text.py``) in route 8's clone after its own checks, from the hand-off record and the view check's results; the database path is the run's own.

The hand-off views of ``cobarin_wrp`` come from run "route 8", database ``/var/cache/cobarin_run8/wrp/build/flow/results/sky130hd/cobarin_wrp/base/6_final.odb`` (SHA-1 5d6b22a466905c6badbdca421de7b659ffe87269), and were written at commit eb1fc9b. The view check fails: 0 of 6 mode and corner timings agree with the flat timing within 20 ps, the GDS comparison passes and the checksums in ``PROVENANCE`` match the files. The clock report passes. The text and tables here were generated by ``scripts/release_text.py`` from ``build/handoff`` and ``build/views_check/views``.

.. list-table:: Hand-off views ("route 8")
   :header-rows: 1
   :widths: 36 22 42

   * - File
     - Commit
     - SHA-1
   * - ``cobarin_wrp.gds``
     - eb1fc9b
     - ``7f9a4043d515e7d289058d00fde2ea3854630ae7``
   * - ``cobarin_wrp.lef``
     - eb1fc9b
     - ``616c30b0943e3c7ea6b0a878328d07b9954a1041``
   * - ``cobarin_wrp.v``
     - eb1fc9b
     - ``3c0d66266302bf6018c9076d8738e524a70d1083``
   * - ``cobarin_wrp_ss_100C_1v60.spef``
     - eb1fc9b
     - ``886322e6f8b65f5fa30ba8513449414768ae501f``
   * - ``cobarin_wrp_tt_025C_1v80.spef``
     - eb1fc9b
     - ``699c63ed5fa41e7facaeecb4fcfe352bc6deac2b``
   * - ``cobarin_wrp_ff_n40C_1v95.spef``
     - eb1fc9b
     - ``8a6442e1bcbfaa4d23bd4301bafabccd01dfe761``
   * - ``cobarin_wrp_func_ss_100C_1v60.lib``
     - eb1fc9b
     - ``a9a22258dda6bef4ec491cd9b4bcbfa5fcf2a6a9``
   * - ``cobarin_wrp_func_tt_025C_1v80.lib``
     - eb1fc9b
     - ``064e7883e6f4691bffa49f26157197e791539ce0``
   * - ``cobarin_wrp_func_ff_n40C_1v95.lib``
     - eb1fc9b
     - ``abdb6be936a6dc533ac807f1f49ecc0aa2b709ff``
   * - ``cobarin_wrp_shift_ss_100C_1v60.lib``
     - eb1fc9b
     - ``c71d62feabce2972afb15958ce5ce2c4ff22add6``
   * - ``cobarin_wrp_shift_tt_025C_1v80.lib``
     - eb1fc9b
     - ``8679b432916a8803e3b54a6422ed6dba95e3dec5``
   * - ``cobarin_wrp_shift_ff_n40C_1v95.lib``
     - eb1fc9b
     - ``e50983af8ab1797a7cbb21dddd285ea5101d5169``
   * - ``cobarin_wrp_func.sdc``
     - eb1fc9b
     - ``6c211d5c3f40c6ea5a9bb3a32c34b67ccef321fc``
   * - ``cobarin_wrp_shift.sdc``
     - eb1fc9b
     - ``fbfd19f6bcbfb2ba5deb080c448003191d6b3dcb``
   * - ``clock_report.txt``
     - eb1fc9b
     - ``37065be5a9bd330a4c44ccc5a1921c55dfbf85f7``

.. list-table:: Clock report by region ("route 8", ss_100C_1v60)
   :header-rows: 1
   :widths: 14 16 10 26 20 14

   * - clk_core region
     - Latest gate copy (ns)
     - Flops
     - Flops min / mean / max (ns)
     - SRAM clock pins min / max (ns)
     - Skew (ns)
   * - map
     - 2.847
     - 857
     - 2.861 / 2.999 / 3.240
     - 2.865 / 3.166
     - 0.379
   * - lookup
     - 2.556
     - 1,905
     - 2.838 / 3.069 / 3.241
     - -
     - 0.403
   * - cache
     - 2.854
     - 974
     - 2.862 / 3.088 / 3.247
     - 2.975 / 3.182
     - 0.385
   * - out
     - 2.542
     - 1,399
     - 2.986 / 3.116 / 3.235
     - -
     - 0.248
   * - ungated
     - -
     - 154
     - 2.975 / 3.054 / 3.106
     - -
     - 0.131
   * - all
     - -
     - 5,289
     - 2.838 / 3.073 / 3.247
     - 2.865 / 3.182
     - 0.409

clk_vid reaches its 695 registers at 1.505 to 1.822 ns (west 0.317 ns of skew, east 0.089 ns) and clk_cfg its 236 at 2.842 to 3.038 ns. The frame-memory port registers lie -0.212 to +0.167 ns from the mean of all clk_core sinks, 3.073 ns. Of the clk_core flops, 97.1% (5,135 of 5,289) are behind a regional gate.

.. list-table:: Clock targets ("route 8")
   :header-rows: 1
   :widths: 24 60 16

   * - Target
     - Measured
     - Status
   * - clk_core insertion
     - latest 3.247 ns, limit 3.5 ns
     - met
   * - clk_core skew
     - 0.409 ns over all regions and port registers, limit 0.6 ns
     - met
   * - clk_vid insertion
     - latest 1.822 ns, limit 3.0 ns
     - met
   * - clk_vid skew
     - west 0.317, east 0.089, whole 0.317 ns, limit 0.5 ns
     - met
   * - gated share
     - 97.1%, limit 85%
     - met

.. list-table:: View check ("route 8"), worst difference, model minus flat
   :header-rows: 1
   :widths: 14 12 18 18 12 14 12

   * - Corner
     - Mode
     - Input setup / hold
     - Output setup / hold
     - Insertion
     - Figures over 20 ps
     - Verdict
   * - ss_100C_1v60
     - func, shift
     - -0.119 / -0.341 ns
     - -0.038 / +0.034 ns
     - +0.003 ns
     - 326 of 1,216
     - fail
   * - tt_025C_1v80
     - func, shift
     - -0.066 / -0.194 ns
     - -0.023 / +0.021 ns
     - -0.003 ns
     - 242 of 1,216
     - fail
   * - ff_n40C_1v95
     - func, shift
     - -0.041 / -0.122 ns
     - -0.010 / +0.009 ns
     - -0.008 ns
     - 14 of 1,216
     - fail

After the release, the check's flat figures were traced (commit 6d57a43). They had been read from the required times that the timer keeps at each parent pin, and on route 8's flat parent at ss_100C_1v60 those put ``cfg_addr[11]``'s hold at 2.608 ns where ``report_checks`` through the same pin finds 2.305 ns, and ``fm_req_ready``'s setup at 13.466 ns where it finds 13.353 ns. With the worst endpoint slack through each pin instead, ``make check-views VIEWS_RUN=/var/cache/cobarin_run8/build`` in a checkout of eb1fc9b with the new ``scripts/check_views_parent.tcl`` gives 324 of 1,216 slacks over 20 ps at ss_100C_1v60 and 204 at tt_025C_1v80, every one on a clk_cfg port (0.020 to 0.038 ns), and none at ff_n40C_1v95 (worst 0.010 ns), in both modes. The tables above are the release's check as it ran.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Cause
   * - Setup, func, ss_100C_1v60 (``signoff/pending``)
     - -0.113 ns on 1 of 15,797 endpoints, ``scan_in[4]`` to ``u_out.storage[15][4]/SCD``
     - the functional constraints timed the scan inputs at the core period with a 10 ns input delay, 3.3 ns for 2 mm from the south edge, though the interface budgets no scan port in ``func``; the repair stage timed ports from reference pins written before routing, 0.133 ns off the routed mean on this path. Route 10 (5c97eb0) takes the scan inputs as false for setup in ``func`` and times ports again in the repair stage
   * - The repair stage's check (``eco-check``)
     - the same endpoint
     - as above
   * - Hand-off views (``check-views``, ``signoff/pending``)
     - 326 of 1,216 slacks over 20 ps at ss_100C_1v60, 242 at tt_025C_1v80, 14 at ff_n40C_1v95; worst ``cfg_addr[11]`` hold, -0.341 ns at ss
     - every clk_cfg port differs by 0.034 to 0.038 ns at ss in the sign of a later clk_cfg arrival at the registers in the models, while the check's insertion from the pin agrees within 0.003 ns. The clk_cfg pin's net reaches 0.250 pF before the first cell of its tree (clk_core's 0.028 pF, clk_vid's 0.029 pF, from the models' pin capacitances), and the models lump it at the pin, so the parent's clkbuf_8 is slower with the models than in flat timing, where the net's resistance shields it; the tree needs its first buffer at the pin. ``cfg_addr[8]`` to ``[11]``, ``cfg_wdata[11]``, ``[14]`` and ``fm_req_ready`` differ by more and have not been traced
   * - Margins
     - +0.038 ns setup on the lookup's allocation paths, +0.057 ns on the SRAM read data, +0.094 ns hold at ff
     - thin, though met

Rebuilding
----------

``git checkout eb1fc9b && make signoff`` rebuilds the database and the views from a clean checkout at the flow's pinned thread counts. Route 8 ran for about 7 hours 10 minutes: 14:03 to 14:46, 15:25 to 18:10, 19:12 to 20:01 and 20:33 to 23:25 UTC. About 2 hours of that went to attempts that stopped and were repeated (global routing's first 18 minutes, and the repair stage's first two attempts, 50 and 49 minutes), so a run without a stop takes about 5 hours 10 minutes: about 2 hours 20 minutes to the routed database, 65 minutes for the repair stage, 10 for its check, final and GDS, 22 for the hand-off, 57 for ``signoff run`` and 18 for the own checks. ``make handoff VIEWS_RUN=DIR`` and ``make check-views VIEWS_RUN=DIR`` remake the views and their check from a finished run's build folder without remaking a stage, and stop when the run's record differs from the checkout.
