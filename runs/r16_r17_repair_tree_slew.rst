r16 and r17: the repair after routing at size, and the tree's slew limits
=========================================================================

Both trials started from run r13's stages (same netlist and placement, byte for byte) and changed one stage
each, so r13 is their reference. r16 took r13's global route through detailed routing and the repair of commit
9fef08d (``make route NUM_CORES=8``); r17 took r13's placement through the tree stage with the slew limits of
commit d2dafd6 (``make cts NUM_CORES=4``).

r16: the repair after routing, with the placement estimate first
-----------------------------------------------------------------

Detailed routing took 76.9 min with eight threads and ended with no violation. The repair hook then annotated
the extraction over the placement estimate, as changed after r13, and repaired on it. The tool's lines, in order::

    worst slack max -34.7
    worst slack min -3.0
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0038] Inserted 36 buffers in 36 nets.
    [INFO RSZ-0094] Found 109 endpoints with setup violations.
        final |       2 |      36 |        1 |      0 |     0 |    +0.0% |   11.420 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0046] Found 53 endpoints with hold violations.
        final |       0 |      20 |            0 |    +0.0% |   0.815 |   0.000 | u_chain.tap_tag[19]$_DFF_P_/D
    route_repair: 118 cells new, resized or moved, 207 nets to route again
    Signal 11 received
    Command terminated by signal 11

.. list-table::
   :header-rows: 1

   * - On the extraction, SS and FF
     - r13's repair (no estimate source)
     - r16's repair (placement estimate first)
   * - Setup WNS after repair_timing, as the resizer reads it
     - -64.7 ps after rerouting
     - +11.4 ps (margin 5 ps), before rerouting
   * - Hold WNS
     - +0.8 ps
     - +0.8 ps (20 buffers)
   * - Slew repair
     - 36 buffers, then 47 slew and 5 capacitance misses
     - 36 buffers; the resizer's estimate of the new nets now exists
   * - Cells changed, nets to reroute
     - 115, 236
     - 118, 207
   * - Session
     - ended, rerouted in 10 min 44 s
     - stopped by signal 11 at ``global_route -end_incremental``

Cause, as far as it was read: the stop came right after the last line of the script before
``global_route -end_incremental``, with no line of the router's. r13's session, which had no estimate source,
passed the same command. OpenROAD issue 11178 describes the same family: the incremental router's update re-enters
the timer while edited nets still carry parasitic networks built for their old pins. Here the extraction's
networks stood on every net that the repair and legalization had changed.

Fix (commit a8aede8): ``estimate_parasitics -placement`` once more before ``global_route -end_incremental``, so
that every net carries an estimate of its present pins; and the route stage carries on with the routed database
saved before the repair, writing ``route_repair_failed.txt``, should the session still stop.

What was not checked: the fix could not be tried outside a routing session. Replayed in fresh sessions, from
r16's routed database (with extraction) and from r13's global route (with r16's SPEF, with and without the
doubled gcells of the routing session), both the old and the new script stopped earlier, at the first move of
repair_timing, with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``,
which the routing session never gave. The fix is therefore first tried by the release run.

r17: slew limits for the tree's tuning
--------------------------------------

In r13's sign-off, 21 clock pins read 60.1 to 66.7 ps of slew at TT, against 60 ps. All of them sat on
drivers that the tree builder had slowed (a weaker or higher-threshold cell of the same function) while the
placement estimate of their slew stayed under the single limit of 60 ps. The estimate of r13's tree stage
(``estimate_parasitics -placement`` with the fitted wire values) against r13's routed slew at SS:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Driver
     - Estimate, SS
     - Routed, SS
     - Ratio
   * - ``flag_term_d2[25]`` (41 registers)
     - BUFx10 leaf
     - 49.6 ps
     - 74.7 ps
     - 1.51
   * - ``column_coded`` (23)
     - ICGx8DC_L gate
     - 55.9 ps
     - 73.3 ps
     - 1.31
   * - ``u_store3.u_data_gate.u_icg_copy9``
     - BUFx24_L branch
     - 56.3 ps
     - 68.8 ps
     - 1.22
   * - ``g_prefetch_slot[1].g_word[1]`` gate copy
     - BUFx24_L branch
     - 46.1 ps
     - 68.3 ps
     - 1.48
   * - ``g_gate[8]`` gate copy
     - BUFx24_L branch
     - 57.2 ps
     - 67.5 ps
     - 1.18
   * - ``active[134]`` (29)
     - ICGx6p67DC_L gate
     - 58.4 ps
     - 65.3 ps
     - 1.12

TT read 0.89 times SS at the worst pin (66.7 against 74.7 ps). Commit d2dafd6 gives the leaf level (leaf buffers,
gate copies, port leaves, memory buffers) a tuning limit of 42 ps and the branch level 53 ps, and adds the steps
BUFx16f and BUFx12f between BUFx24 and BUFx10, so that a driver stops at the strongest cell that still brings
its arrival up.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - r13
     - r17
   * - Branch steps, leaf steps
     - 161, 2,223
     - 196, 1,643
   * - Builder's latest leaf, mean at the ungated registers
     - 305.6, 284.2 ps
     - 301.1, 279.9 ps
   * - Port leaves, worst off the mean
     - 27.0 ps
     - 23.1 ps
   * - Hold buffers of the tree stage's repair
     - 5,869
     - 5,848
   * - ``make check-clock`` on the tree stage's database (platform estimate), SS
     - 466.5, 130.0, -45.1 ps
     - 466.9, 132.7, +45.3 ps
   * - The same at FF
     - 379.3, 126.3, -40.3 ps
     - 379.8, 129.7, -42.0 ps

The check's estimate on the tree stage's database uses the platform's wire values and is read only against
the other column. The release run r18 built the same tree (its tree-stage log repeats r17's figures) and its
global route gives the comparison with r13 at global routing:

.. list-table::
   :header-rows: 1

   * - ``make check-clock`` at global routing (global-route SPEF)
     - r13
     - r18
   * - SS insertion, skew, worst port register
     - 362.2, 71.2, +17.8 ps
     - 379.1, 70.0, +21.4 ps
   * - FF
     - 263.1, 56.9, +17.8 ps
     - 284.1, 57.6, +21.2 ps

The later insertion is not the leaves'. Along the path to the latest register (``flag_term_d2[25]`` in both),
the pin net and the root buffer took 96.8 ps against 72.8, and the level-2 net 61.2 against 51.6, while the
level-1, branch and leaf stages were 7.5, 3.5 and 8.8 ps faster; the memories' arrival moved by the same 17 ps
(309.0 against 291.9 ps at ``u_store0``). The pin net's load differs by 1.7 fF only (37.0 against 35.3 fF), so
the difference lies in the upper nets' global routes; why global routing took them differently was not read.
r13 lost 16.3 ps of insertion from global routing to extraction.
