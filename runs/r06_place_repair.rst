r06: setup repair after placement
=================================

``make place_repair`` ran ``repair_timing -setup -repair_tns 100 -max_utilization 70`` on the r05 database
(commit 76b95ef, 8 threads), then detailed placement. The repair itself needed few moves but took about 35
minutes, most of it before its first report line::

    [INFO RSZ-0094] Found 139 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -91.160 |    -1413.1 |    -3968.6 |    139
      final |       2 |     120 |        1 |      0 |     1 |    +0.0% |    0.994 |        0.0 |        0.0 |      0
    [INFO RSZ-0051] Resized 120 instances: 23 up, 0 up match, 0 down, 97 VT

After legalization ``make report-paths`` timed the repaired database at SS with placement parasitics::

    worst slack max -8.7
    tns max -32.7
    stage d1: slack -1.6 ps from u_decision.g_lane[0].u_lane.cost_d4[12] to u_decision.u_nbr.left_flags_d1[3]
    stage d2: slack 1.1 ps from u_decision.g_lane[0].u_lane.chosen_hi_d5 to u_decision.g_lane[0].u_lane.flag_term_d2[24]
    stage d3: slack 35.0 ps from u_decision.g_lane[0].u_lane.flag_term_d2[16] to u_decision.g_lane[0].u_lane.rate_d3[35]
    stage d4: slack 2.4 ps from u_decision.slot_select_d3[3] to u_decision.u_subblock.zero_d4
    failing endpoints in u_sched: 8
    failing endpoints in u_decision: 1
    failing endpoints in md_job: 1
    cells: 123459 standard cells, 10601 SLVT (8.6%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r05, detailed placement
     - r06, after repair and legalization
   * - WNS (ps)
     - -91.2
     - -8.7
   * - TNS (ps)
     - -3,968.6
     - -32.7
   * - Failing endpoints
     - 139
     - 10
   * - SLVT share
     - 8.5%
     - 8.6%

The placed block is within the -42 ps allowed before the clock tree. The legalization after repair lost 9.7 ps.
Not checked here: hold, which needs the clock tree, and the fast corner.
