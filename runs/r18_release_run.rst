r18: the release run from an empty build folder
================================================

How the run was made
--------------------

r18 was built in a clean clone with ``build/`` linked to an empty folder, and never from another run's
results. It was driven by four make commands, because the flow was still changing while its first stages ran;
each command was given after the clone was fast-forwarded to a newer commit of main, and each found the stages
before it with unchanged inputs (the stage lines ``inputs unchanged, keeping ...`` are in its logs), so the
database is the one that ``make signoff`` at the last commit gives from an empty folder, stage by stage. One
step was done by hand: the ECO stage of 2c5507d had written its database over the route stage's
``5_route.odb``, so before the last command that file was copied again from ``5_3_fillcell.odb``, as the route
stage's own copy step does (the two files then compared equal).

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Stages built
   * - ``make place_repair NUM_CORES=10``
     - 9fef08d
     - synthesis to placement repair
   * - ``make grt NUM_CORES=10``
     - d2dafd6 (tree tuning slew limits)
     - tree stage, global routing
   * - ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record``
     - a8aede8 (repair: estimate again before the incremental global route; carry on unrepaired)
     - detailed routing, final, sign-off; a first start at d2dafd6 was stopped 12 minutes into detailed
       routing, once r16 had shown that its repair stops the session
   * - the same command
     - 2c5507d (the threshold-voltage ECO stage, pending rows from the first sign-off)
     - ECO, final, sign-off; stopped after the sign-off command had failed lvs, before the own checks ended
   * - the same command
     - d4963ad (the ECO taken out of the flow)
     - final, sign-off and the own checks; these are the figures of the README

Synthesis (120,687 cells) and placement repair gave the same results as r13's, figure for figure
(``3_6_place_repair.log``: setup +1.0 ps, TNS 0 after repair), and the tree stage gave r17's figures (1,643 leaf
steps, mean 279.9 ps, 5,848 hold buffers).

Global routing
--------------

47.6 min, of which its repair took 24.7 min (2,539 hold buffers); it left setup at +9.7 ps and hold at +9.5 ps.
``make check-clock`` on the global-route SPEF: SS 379.1 ps insertion,
70.0 ps skew, port register +21.4 ps; FF 284.1, 57.6, +21.2 ps. r13 had 362.2 and 263.1 ps of insertion at this
point; the difference is in the upper nets' global routes (``r16_r17_repair_tree_slew.rst``).

Detailed routing and the repair after it
----------------------------------------

Detailed routing took 67.2 min with ten threads and ended with no violation. The repair hook then read the
extraction (setup -3.2 ps, hold -2.3 ps) and repaired on it. The tool's lines::

    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 35 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |       2 |       2 |        0 |      0 |     0 |    -0.0% |    6.508 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0046] Found 77 endpoints with hold violations.
        final |       0 |      79 |            0 |    +0.0% |  -1.356 |  -2.768 | u_chain.tap_tag[0]$_DFF_P_/D
    route_repair: 115 cells new, resized or moved, 229 nets to route again
    Signal 11 received

The new estimate before ``global_route -end_incremental`` did not prevent the stop: the session ended at the
same point as r16's. The route stage then went on as written for that case::

    route: the repair after routing stopped the routing session; the routed database saved before the repair goes on, unrepaired

So the repair after routing has now stopped the session twice with the extraction annotated over an estimate,
and made the block worse once without one (r13). The routed block is unrepaired.

Sign-off before the ECO
-----------------------

``SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: clocks; open: slack, electrical``. clocks failed only
on its pending row, which nothing failed under any more: the clock-pin slews of r13 (21 pins up to 66.7 ps at
TT) are gone with the tree's tuning limits. Figures of this sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r18 before the ECO
   * - Setup at SS
     - -34.7 ps, 40 endpoints
     - -3.2 ps, 1 endpoint (``u_emit.job_store[0]`` to ``insert_data[33]``)
   * - Hold at SS, TT, FF
     - +17.8, +6.7, -3.0 ps
     - -5.7, -8.0, -10.8 ps (``job_s_tag[0]`` to ``u_chain.tap_tag[0]``; 5, 8 and 18 endpoints)
   * - Slew over the limit at SS, TT, FF
     - 6, 0, 0 pins
     - 58, 30, 61 pins (worst 344.6 ps at SS, 359.7 ps at FF)
   * - Clock-pin slew at TT
     - 21 pins over 60 ps
     - none
   * - ``make check-clock`` at SS
     - 345.9, 76.5, -18.5 ps
     - 389.3, 77.7, +23.3 ps (insertion over 350)
   * - The same at FF
     - 253.4, 63.0, +17.7 ps
     - 298.5, 70.2, +24.1 ps
   * - Placed cells, cell area
     - 129,448, 21,310 um2
     - 129,649, 21,316 um2
   * - Power at TT, IR drop
     - 108.4 mW, 2.05%
     - 109.1 mW, 2.05%

The hold misses are input paths from the chain ports to the tap registers, which ``flow/chain_registers.tcl``
places at the pins: global routing left +9.5 ps of hold on its estimate, and the routed input paths came out
shorter. The slew misses are the loads of five long nets (drivers INVx8 of 30 loads, BUFx10 of
113 and of 100, BUFx3 of 5, BUFx2 of 2); their slew at the driver is 98 to 219 ps and the wire makes the rest.

The threshold-voltage ECO
-------------------------

``flow/route_eco.tcl`` (stage ``eco``) read the routed, filled database, extracted it, and swapped LVT and SLVT
twins, which have the same outline, pins and routing obstructions, so that no wire changed::

    route_eco: before the swaps
    worst slack max -3.2
    worst slack min -2.3
    route_eco: round 1, 5 slew, 37 setup and 4 hold swaps
    route_eco: round 2, 0 slew, 0 setup and 0 hold swaps
    route_eco: 46 swaps in all
    route_eco: after the swaps, on the same wires
    worst slack max 8.9
    worst slack min -2.3

A faster driver moved the slew of the five long nets by under 4 ps, and the hold paths held no SLVT cell to
slow, so the ECO closes setup only. Hold needs delay cells and the long nets need repeaters, both of which need
routing.

The ECO's database failed the sign-off. After the ECO stage and a new final stage, the sign-off command's lvs
check failed where it had passed on the same routed block without the ECO::

    FAIL  lvs          6 of 7 items passed, 493 s
        fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 193.794 19.557 um,
        on M2 at 121.974 23.337 um, on M2 at 121.974 27.963 um, on M2 at 169.854 43.857 um, on M2 at 74.094 58.275 um and 14 more

The five named points lie inside flip-flops that the ECO did not swap (``SDFHx1`` of ``u_rate_table``), and the
GDS merge warned 23 times ``Joining path (or parts of it) because of short-edged begin or end segments (layer
M2 ...)``, against none in r13's merge. The ECO session ran OpenRCX on the database before writing it, and its
database was 336 MB against 248 MB for the same block before; that the extraction changed how the wires are
stored, and so the DEF from which the GDS is streamed, is a guess that was not tested. The ECO stage was taken out
of the flow (commit d4963ad): ``make eco`` still writes ``5_4_route_eco.odb``, which nothing reads, and the final
stage reads the route stage's database again. Setup stays at -3.2 ps.

Sign-off of the release state
-----------------------------

The last ``make signoff`` (commit d4963ad) rebuilt the final stage from the route stage's database, which gave a
GDS merge with no ``Joining path`` warning, and ended::

    SIGNOFF OPEN rdoq (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the first sign-off's (setup -3.2 ps at SS; hold -5.7, -8.0 and -10.8 ps at SS, TT and FF;
58, 30 and 61 slew pins; 129,649 placed cells; 109.1 mW at TT; IR drop 2.05%), lvs and drc pass, and clocks
passes now that its row is gone. ``runs/signoff.csv`` is this run's ``--record``.

Own checks in the same command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock``
     - fails at SS: insertion 389.3 ps against 350 (skew 77.7, port register +23.3 ps); FF passes (298.5, 70.2,
       +24.1 ps)
   * - ``check-chain-paths``
     - passes: worst inside delay 209.6 ps at SS (``job_s_data[136]``), against 295
   * - ``check-liberty``
     - fails on early clock-to-output only: 23.77 ps at SS (``md_dist[26]``), 17.61 at TT, 14.27 at FF; setup,
       hold and clock arrival within 0.01 ps, late clock-to-output within 3.7 ps
   * - ``check-stack``
     - passes: worst setup 364.5 ps at SS, worst hold 12.0 ps at FF (30 ps between the instances' clocks)
   * - ``check-slvt``, ``check-utilization``, ``check-pins``, ``check-power-sources``
     - pass (3.8% SLVT, 54.05%, 430 pairs on M5)
   * - ``xsim``, ``scan-sim``
     - pass: 8 chains of 29,934 flops shift at their listed length and polarity; control outputs known after reset
       and both relays two edges deep over 444 edges
   * - every ``-bad`` input
     - each rejected, as each must be (clock, SLVT, utilization, pins, chain paths, power sources, Liberty, four
       bad stacks, scan and four-state simulations)

What was not checked
--------------------

- The repair after routing was never completed at size; its figures above are the resizer's own reading on the
  extraction before rerouting.
- The cause of the signal 11 was not found; neither was the cause of the ECO database's missing M2 shapes.
- No run rebuilt the block with one uninterrupted command at d4963ad; that the stages are the same rests on the
  content stamps and on the identical figures of placement repair (against r13) and of the tree stage (against
  r17).
