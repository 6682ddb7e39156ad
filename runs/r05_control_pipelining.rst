r05: control units re-pipelined
===============================

r04 showed that the decision loop was nearly closed and that the misses sat in the control units. Commit 76b95ef
re-pipelined them: the scheduler looks up each slot's next record two cycles ahead, its slot counter is kept as
separate registers in place of one register behind a six-buffer chain, the intake writes new records a cycle after
the header from a registered one-hot pick, and the decision queue holds job ids. The same flow (``make place
LANES=2``) and ``make report-paths`` then gave::

    worst slack max -91.2
    tns max -3968.6
    stage d1: slack -54.1 ps from u_decision.g_lane[1].u_lane.cost_d4[12] to u_decision.u_nbr.above_flags_d1[1]
    stage d2: slack 2.9 ps from u_decision.g_lane[0].u_lane.chosen_hi_d5 to u_decision.g_lane[0].u_lane.flag_term_d2[24]
    stage d3: slack 38.0 ps from u_decision.g_lane[0].u_lane.flag_term_d2[16] to u_decision.g_lane[0].u_lane.rate_d3[35]
    stage d4: slack -38.8 ps from u_decision.slot_select_d3[3] to u_decision.u_subblock.zero_d4
    failing endpoints in u_emit: 10
    failing endpoints in u_sched: 43
    failing endpoints in u_decision: 51
    failing endpoints in u_intake: 11
    failing endpoints in job_n_tag: 6
    failing endpoints in md_job: 4
    cells: 123460 standard cells, 10524 SLVT (8.5%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (9034346)
     - r05 (76b95ef)
   * - WNS (ps)
     - -390.2
     - -91.2
   * - TNS (ns)
     - -489.5
     - -4.0
   * - Failing endpoints
     - 2,545
     - 139
   * - Cells after synthesis
     - 116,102
     - 118,694
   * - Standard cells after placement
     - 120,887
     - 123,460
   * - SLVT share
     - 10.3%
     - 8.5%

Synthesis took 5 minutes, the floorplan 4, global placement 8, repair 8 and detailed placement 7. The remaining
misses are spread: the first loop stage (the neighbor flags of a just-decided level), the zeroing decision, a few
scheduler and emission registers, and some chain and mode-decision outputs, whose inside budgets are 295 and
270 ps. These figures are before any ``repair_timing``.
