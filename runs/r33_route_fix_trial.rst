r33: a repair of r31's routed block in place (trial)
=====================================================

What was tried
--------------

``flow/route_fix.tcl``, not yet a stage of the flow, on a copy of run r31's build folder (``5_4_route_eco.odb``,
the eco stage's routed block), at 12 threads once r31's sign-off had ended. A first session extracted the block
with ``flow/route_extract.tcl``. The repair session then:

- read the flow's constraints on the routed clock arrivals and the extraction at SS and FF, as the eco stage does;
- swapped to SLVT every LVT logic cell on the worst path of each endpoint under 10 ps of setup at SS, timed with
  ``scan_en`` held at 0 as in sign-off's functional mode, where the cell's output keeps 15 ps of hold slack. The
  swaps are made before any global route is open, so that no wire is lost (r31's eco stage lost them at the end of
  its incremental route);
- buffered (BUFx2 of LVT) the data pin of each endpoint under 10 ps of hold at SS or FF, where setup keeps 44 ps,
  at most three rounds;
- placed the buffers in the fill space with every other cell locked, gave the changed nets global routes within an
  incremental global route, and routed in detail.

Figures
-------

The flow's reading of the extraction matched sign-off's worst slacks before the repair (functional setup -9.9 ps
at SS, hold -5.4 ps at FF). With ``scan_en`` free, the flow's constraints read setup -16.7 ps on paths that
sign-off does not time.

.. list-table::
   :header-rows: 1

   * - Step
     - Functional setup (SS)
     - Hold (SS and FF)
   * - Before the repair (extraction)
     - -9.9 ps
     - -5.4 ps
   * - 69 cells swapped to SLVT in one round (a second found none)
     - +7.5 ps
     - -5.4 ps
   * - 105 hold buffers in two rounds (97 and 10 endpoints under 10 ps; one endpoint left for its setup)
     - +7.5 ps
     - +9.2 ps (new nets on their placement estimate)

The detailed placer placed the 105 buffers with no failure and a largest move of 3.0 um, and 196 nets were left
without wires for the detailed router.

A first attempt, without the setup pass, stopped at its first hold round: it looked the registers up in the
database by their timer names, whose brackets the database escapes, and so buffered only 2 endpoints. The script
takes the register from the timer's cell now.

The detailed route
------------------

The router's pin access took 17 min 33 s at 12 threads, its track assignment 1 min, and its first pass then read
0 violations at 10% and 20% of the block before it stopped, at 14:03::

    [ERROR DRT-1231] Pin u_decision.u_rate_table.active\[1065\]$_DFF_P_/SE does not have access point
    Error: route_fix.tcl, 194 DRT-1231

That register and its scan-enable net were not touched by the repair. This is the stop that ended the
incremental routes of runs r19 and r20 (``runs/r19_eco_stage.rst``, ``runs/r20_eco_retry.rst``): the router
starts from a kept wire's end on a pin and takes that pin's access points, computed again in the session, and
finds none there. No database was written, so the repaired block was never extracted or timed.

What it leaves
--------------

- On r31's routed block, 69 threshold-voltage swaps in place take functional setup at SS from -9.9 to +7.5 ps on
  the flow's extraction, which read the same -9.9 ps as sign-off; the route stage's wires stay.
- Hold needs new cells, and their route stops on an untouched pin. Two ways remain untried: remove the wires of
  every net on the cells beside each new buffer before the route, or retry the route after removing the wires of
  the net that each DRT-1231 names.
- ``flow/route_fix.tcl`` is the script as this trial ran it, with a note added at its head. It is not a stage of the flow, and ``make`` and CI
  do not run it.
