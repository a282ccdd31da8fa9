Route 13: the closure's third round, the decisive run after route 12
====================================================================

Route 12 stopped at the repair stage's check on five clock-step nets that had neither wire nor route guide (runs/back_14.rst), and the machine that held its build folder was replaced before this session began, so nothing of route 12 was read again. Route 13 is ``make signoff`` in a fresh clone of main at 5c68385 (``/var/cache/cobarin_run13``), started at 17:35:52 UTC on 2026-12-22 with an empty build folder, at the flow's pinned thread counts. At 18:00:13 UTC, during global routing, the clone moved to 27020af, which changes only ``flow/eco.tcl``, the repair stage's script, and adds ``runs/guides_1/repro.tcl``, before the repair stage ran. Every stage before the repair stage has the same inputs as route 12's and route 10's.

Guides for nets that have none
------------------------------

Commit 27020af makes the repair stage give route guides, before each detailed route, to every net that has two pins or more and neither wire nor guide: over the gcells around its pins, on li1, met1 and met2, with li1 marked as reaching the pins (``guide_local_nets`` in ``flow/eco.tcl``). The guides come from ``odb::dbGuide_create``, the database's own call. Why the incremental global route left route 12's five nets without guides is not traced; the change does not depend on it.

Route 12's databases were lost with the machine, so the change was tried on OpenROAD-flow-scripts' ``gcd`` example for sky130hd, routed by that flow at three threads on this machine (``runs/guides_1/repro.tcl``, run directly on its ``5_2_route.odb``). The script puts a buf_2 ahead of the load of six two-pin nets on six new nets (three of them clock nets) before ``global_route -start_incremental``, legalizes, ends the incremental route, removes the wires of the twelve nets concerned and then the new nets' guides, and routes in detail::

    GUIDES=0 (the router as it is)
    after: repro_net0 guides 0 wire 0     (and so for repro_net1 to repro_net5)
    drvs 0
    GUIDES=1 (guide_local_nets taken from flow/eco.tcl first)
    eco: 6 nets with two or more pins and neither wire nor guide given guides over their gcells: repro_net0, ..., repro_net5
    after: repro_net0 guides 3 wire 1     (and so for repro_net1 to repro_net5)
    drvs 0

Without the guides the router reports no violation and leaves the six nets open, which is how route 12's five nets were found only by the stage's check; with them every net is routed and the router ends with 0 violations. A second round in the same script, the buffers resized inside another incremental route, routes all twelve nets again with 0 violations either way. Two limits of this trial: the legalizer moved most of the six buffers away from their loads, so the new nets span more than one gcell rather than lying inside one, as route 12's did; and the guides were removed by the script, since the incremental route on this small design gave every new net guides of its own.
