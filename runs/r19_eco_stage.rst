r19: the repair after routing as a stage of its own, stopped by the detailed router
==================================================================================

How the run was made
--------------------

One command, ``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record``, in a clean clone of
commit be1dc24 with ``build/`` linked to an empty folder. It built synthesis to detailed routing and stopped in
the new eco stage; no final database, GDS or sign-off came of it. The figures of the README stay those of r18.

Stages to detailed routing
--------------------------

Placement gave r18's 129,649 cells. Global routing repaired with r18's margins (2,539 hold buffers, as in r18).
Detailed routing took 49 min 55 s with fourteen threads (r18: 67.2 min with ten), peak memory 20.1 GB, and ended
with no violation. The routed block read, on the flow's extraction, what r18's sign-off read: setup -3.2 ps,
and slew up to 359.66 ps at ``u_decision.stage[550]/D``.

The eco stage
-------------

The extraction session (``flow/route_extract.tcl``) wrote the SPEF. The repair session re-read the flow SDC on
the routed clock arrivals, and its hold then read -11.7 ps at ``u_chain.tap_tag[0]``, which is sign-off's
figure at FF in r18 (-10.8 ps) and no longer the -1.4 ps that the flow read with the reference register frozen
at the tree stage. The tool's lines (``5_4_route_eco.log``)::

    worst slack max -3.2
    worst slack min -11.7
    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 35 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
        final |       2 |       1 |        0 |      0 |     0 |    -0.0% |    6.508 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0046] Found 397 endpoints with hold violations.
        final |       0 |     243 |            0 |    +0.1% |   8.005 |   0.000 | u_decision.u_rate_table.active[2483]$_DFF_P_/D
    route_eco: 0 hold buffers at data pins
    worst slack max 6.5
    worst slack min 8.0
    route_eco: 1 cells swapped in place, 465 new, moved or resized, 928 nets to route again
    [ERROR DRT-1231] Pin u_decision.u_nbr.g_line_slot\[1\].g_segment\[5\].column_value\[1\]\[7\]$_DFF_P_/D does not have access point
    Error: route_eco.tcl, 157 DRT-1231

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, SS and FF)
     - Routed (before the repair)
     - After the repair, changed nets estimated from placement
   * - Setup
     - -3.2 ps
     - +6.5 ps
   * - Hold
     - -11.7 ps, 397 endpoints within the 8 ps margin
     - +8.0 ps
   * - Slew
     - 35 nets over the limit, worst 359.66 ps
     - 34 buffers inserted; not reported again before the router stopped

Legalization held every cell whose outline was unchanged (465 cells moved, at most 10.6 um). The global router
routed the 928 nets whose wires were destroyed. The detailed router ran pin access and its first iteration for
1 min 37 s, at up to 20.5 GB, and then stopped the session with DRT-1231 on a register's data pin.

Cause and next step
-------------------

Not found in this run: whether the pin's net was among the 928 rerouted nets was not checked, and the database
before the router was not saved. The same error on an ECO's detailed route has been reported for nets that the
ECO did not touch, cleared by destroying those nets' wires as well and routing again, or by destroying every
signal wire and routing again from the global router's guides. The next step is that retry in the eco stage,
and saving the database before the detailed router so that the stage can restart from it.

What went unchecked
-------------------

No routed database after the repair exists, so the repair's figures are the flow's, on estimates for the
changed nets; sign-off, the final report, the GDS, the views, the Liberty and stack checks and the own checks
were not run on r19.
