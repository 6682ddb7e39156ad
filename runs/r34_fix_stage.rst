r34: the fix stage on r31's routed block
========================================

How the run was made
--------------------

Run r31's build folder on this machine (``runs/r31_mended_rtl_layout.rst``: the RTL and constraints of commit
f340c50, from an empty build folder to the eco stage's routed block) was taken up in a fresh clone at the same path,
with the build folder linked to it. Before any stage ran, the stage runner's digest of each stage's inputs was
computed with the command lines that ``make`` gives, and every stage from synthesis to the eco stage matched its
stamp. ``make fix NUM_CORES=12`` then ran the new fix stage (``flow/route_fix.tcl``, ``flow/route_fix_wires.py``,
``flow/route_fix_route.tcl``) between the eco and final stages, and
``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record`` ran the final stage, the views, the
sign-off command and the own checks.

The fix stage
-------------

The stage extracts the eco stage's routed block and times it on that extraction, as trial r33 did
(``runs/r33_route_fix_trial.rst``), and repairs it without routing the block again:

- 69 LVT cells on the paths under 10 ps of setup at SS, timed with ``scan_en`` held at 0, went to SLVT in place in
  one round (a second round found none). Functional setup at SS went from -9.9 to +7.5 ps on the flow's
  extraction, which read the same -9.9 ps as r31's sign-off.
- 105 BUFx2 of LVT went on the data pins of the hold endpoints under 10 ps at SS or FF, in two rounds (97 and 10
  endpoints; one endpoint, ``u_decision.g_lane[0].u_lane.tail8_term_d2[8]``, was left with 38.2 ps of setup
  against the 44 ps that a buffer needs). Hold went from -5.4 to +9.2 ps on the placement estimate of the new nets.
- The detailed placer placed the buffers in the fill space with every other cell held (largest move 3.0 um), and
  an incremental global route gave the 196 changed nets global routes.
- ``pin_access`` computed every pin's access points on the repaired placement and stored them in the database.

The first attempt, at commit fd88b64, from 14:59 UTC, checked only the vias that the kept wires put on pins: all
541,607 of them lay on an access point of their pin. Its detailed route of the 196 nets without wires, on the
stored access points, stopped at 15:35 in its first pass on the same pin as r33::

    Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin u_decision.u_rate_table.active\[1065\]$_DFF_P_/SE does not have access point

So the stop does not come from access points computed again in the route session. The scan-enable pin of the
SDFHx1 has an M1 shape and an M2 shape, each about 1 um long, and r31's route left an M2 path of the pin's net
ending on the M2 shape at x = 127.680 um, 1 um from the pin's preferred access point (126.693 um on M1). The
router takes a pin that a kept wire meets inside a routing window only with an access point of the pin inside the
same window, and it stops otherwise.

Commit 96210bb makes ``flow/route_fix_wires.py`` check every contact of a kept wire with a pin of its net: each
vertex of a path on its layer and each via on both of its layers. A contact that is not one of the pin's access
points (on any layer) removes the net's wires, so that the router routes the net again from its global route.
``make check-fix-wires-bad`` moves one scan register of the eco stage's block 8 database units north with its wires
kept; the check then removes the wires of 2 of the register's 4 nets and of no other net (it was run at commit
d7e13bb and again at 96210bb).

The second attempt, at commit 96210bb, from 15:38, repeated the repair exactly (69 swaps, 105 buffers) and removed
the wires of 50 nets (568,600 of 568,651 contacts on pins were on access points), among them the scan-enable net
``net17835`` of the pin above, five scan-enable leaf nets, and data nets. The same check on the eco stage's
unrepaired block removes the same number of nets, so the 50 come from the route stage's wires, not from the repair.
The detailed route of the 246 nets without wires, on the stored access points, passed the point of the stop and
reached 0 violations in its sixth pass (665, 92, 61, 1, 1, 0 after each pass) with no antenna violation, in
16 min 47 s at 12 threads. The stage took 59 minutes (15:38 to 16:37): extraction 1 minute, the repair session with
its pin access 35 minutes (pin access 22 min 49 s), the wire check 3 minutes and the route session 20 minutes. The
routed block has 1,303,401 um of wire and 1,593,091 vias (r31's eco block: 1,303,173 um, 1,592,313).

Before the build folder's stage ran, a copy of the route session (4 threads, outside the build folder, on the
second attempt's checked database) had reached the same 0 violations in 42 min 46 s. An extraction of that copy's
block, timed on the flow's constraints with ``scan_en`` held at 0 (a scratch session, not a stage), read setup
+7.5 ps at SS (``u_emit.decision_sel_q[2]``) and hold +6.9 ps at FF (the scan input of
``u_store1.write_data_q[46]``), and +33.1 ps of hold at SS.

Final stage and sign-off
------------------------

``make signoff`` kept every stage up to the fix stage (their inputs unchanged) and ran the final stage from 16:37
to 16:56 (report and GDS, 19 minutes). The flow's final report, on the flow's constraints with ``scan_en`` free,
read setup -27.72 ps on ``scan_en`` paths, which sign-off does not time. The views, the sign-off command (8 jobs,
``--record``) and the own checks (4 jobs) then ran side by side until 18:00.

The sign-off command ended::

    SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r31
     - r34
   * - Setup, functional, SS
     - -9.9 ps (13 endpoints)
     - +9.2 ps (``md_sel[2]`` to ``u_emit.decision_sel_q[2]``)
   * - Setup, TT and FF
     - +94.9 and +134.6 ps
     - +92.0 and +130.6 ps
   * - Hold, SS and TT
     - +29.8 and +12.4 ps
     - +33.1 and +19.1 ps
   * - Hold, FF
     - -5.4 ps (3 endpoints)
     - +6.9 ps (the scan input of ``u_store1.write_data_q[46]``)
   * - Worst slew and capacitance
     - not read
     - 306.4 ps of 320 at SS (``place17179/A``); 20.42 fF of 23.04 at FF
   * - Clock-pin slew at TT, port skew at SS
     - not read
     - 57.3 ps of 60; 28.0 ps of 42.1
   * - Placed cells, cell area
     - 137,391, 21,952.8 um2
     - 137,496, 21,960.4 um2
   * - Wire, vias
     - 1,303,173 um, 1,592,313
     - 1,303,401 um, 1,593,091
   * - Power at SS (sustained workload)
     - 107.38 mW
     - 107.40 mW (clock 16.0, memories 54.0, leakage 3.6)
   * - Static IR drop
     - 2.06%
     - 2.06% (VDD), 2.04% (VSS)

DRC on the deck's windows, LVS, equivalence, the gate-level runs, routing (0 opens, shorts or rule violations on
139,659 signal nets) and the GDS check pass. ``runs/signoff.csv`` is this run's, written by ``--record``.

The own checks
--------------

Every own check passes except the clock check, which measures r31's tree, unchanged by the fix stage:

- ``check-clock`` fails at SS: insertion 408.1 ps (limit 350), skew 93.0 ps (80) and the port register
  ``u_chain.tap_data[222]`` +28.0 ps from the mean (25); at FF insertion 316.9 ps and skew 79.9 ps pass, and the
  same port register is +30.0 ps.
- ``check-trunk``: 25 trunk nets, every segment on M6 and M7 at 0.16 um or wider.
- ``check-slvt``: SLVT share 3.4% of the logic cells; ``check-utilization``: 53.92%; ``check-pins``: 430 pairs
  on M5, each at one x on the south and north edges.
- ``check-chain-paths`` at SS: worst path inside the block 229.5 ps (``job_s_data[135]``), within 295 ps.
- ``check-liberty``: 4,276 arcs within 10 ps at each corner, worst 2.86 ps at SS (late clock to output of
  ``md_abort``), 2.42 ps at TT and 2.28 ps at FF.
- ``check-stack``: worst seam setup 371.8 ps at SS and hold 23.5 ps at FF, 430 seam bits, 30 ps between the
  instances' clocks.
- ``scan-sim``: 8 chains of 29,928 flops shift at their listed length and polarity on the final netlist;
  ``xsim`` and ``check-power-sources`` pass. Each check's bad-input run was rejected.

A lead on the slow tree, read on r31's eco database (a scratch session, not a stage): the clock range of the
global router is M6 and M7, yet the global routes of the root and quadrant nets run partly on M3 to M5. Of
``clk_root_0``'s 410 um of guides, 125 um lie on M3 to M5; of ``clk_level2_0``'s, 124 um (89.5 um on M4); the
routed wires follow them (``clk_level2_0``: 80.8 um on M4). That these layers cause the 104 to 132 ps step from
the root to the quadrants was not shown.

What it leaves
--------------

- The block of the RTL and constraints of commit f340c50 passes the sign-off command.
- The clock insertion, skew and port-register targets are missed (``own:check-clock`` on the pending list), so the
  block is not fully signed off and is no release.
- The fix stage repairs setup and hold only; the one hold endpoint that it leaves and the 50 nets whose wires it
  removes are logged in its report (``build/rdoq/reports/asap7/rdoq/base/5_5_route_fix_wires.rpt``).
