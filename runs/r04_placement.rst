r04: first complete placement
=============================

Commit 9034346 (restructured decision datapath, scan-enable tree) was taken from synthesis through detailed
placement with ``make place LANES=2 NUM_CORES=8``. Synthesis took 8 minutes, the floorplan 5, global placement 7
and repair and detailed placement about 12. ``make report-paths`` then timed the placed database at SS with
placement parasitics, before any ``repair_timing``::

    worst slack max -390.2
    tns max -489532.6
    stage d1: slack -89.7 ps from u_decision.g_lane[1].u_lane.cost_d4[12] to u_decision.u_nbr.above_flags_d1[1]
    stage d2: slack -1.9 ps from u_decision.g_lane[0].u_lane.chosen_hi_d5 to u_decision.g_lane[1].u_lane.tail8_term_d2[27]
    stage d3: slack 6.4 ps from u_decision.g_lane[1].u_lane.flag_term_d2[2] to u_decision.g_lane[1].u_lane.rate_d3[17]
    stage d4: slack 24.8 ps from u_decision.slot_select_d3[3] to u_decision.u_subblock.zero_d4
    failing endpoints in u_sched: 713
    failing endpoints in u_intake: 1768
    failing endpoints in u_emit: 36
    failing endpoints in u_decision: 9
    cells: 120887 standard cells, 12479 SLVT (10.3%)

The decision loop, which the plan review called the hazard of this block, is now within 90 ps in every stage. The
misses are in the control units. The worst path starts at the scheduler's slot phase register, which fans out
through a chain of six buffers (about 330 ps) into the 64-entry record lookup for the next job's base word, and
arrives at 1,178 ps against 788 ps. The intake's misses come from the free-record pick and the record writes that
depend on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (RTL of 37bce60)
     - r04 (9034346)
   * - WNS (ps)
     - -565.6
     - -390.2
   * - TNS (ns)
     - -1,000.8
     - -489.5
   * - Worst path
     - lane cost into the neighbor state
     - scheduler phase into the record lookup
   * - Standard cells after placement
     - 124,611
     - 120,887

Next: pipeline the scheduler's lookups and the intake's record allocation, then run ``make place_repair``. A
``repair_timing`` on this database was started and had not finished its first pass after 20 minutes, so it says
nothing yet.
