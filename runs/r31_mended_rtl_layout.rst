r31: the block of the mended RTL
================================

How the run was made
--------------------

``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record`` in a fresh clone at commit f340c50,
with an empty build folder, from 01:59 UTC. That commit changes the RTL for three faults (the record freed at the
next edge after a drop, the register read held through ``rst_n``, the table fetch in turn) and puts the memories'
10% derate on their setup and hold checks as well as their delays. The commits after it up to 1790ccd change only the
bench, the cases, the documents and the sign-off configuration, none of them an input of a flow stage, and the
clone took them so that the sign-off command reads the twelve-run bench. Later ones mend the eco stage (below). Other bench runs (up to three threads)
and a function check (two jobs, r32) ran beside synthesis to placement.

Synthesis to global routing
---------------------------

Synthesis gave 120,014 cells (120,687 for the RTL of 76b95ef), and the outline is the same 287.712 x 192.510 um
(55,387.4 um2) at 54%. Stage times at 14 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r28 (76b95ef's RTL, nothing beside it)
   * - Synthesis
     - 6 min
     - 8 min
   * - Floorplan
     - 5.5 min
     - 5 min
   * - Global placement
     - 27 min
     - 20 min
   * - Placement
     - 19.5 min
     - 19 min
   * - Placement repair
     - 5 min
     - 4.5 min
   * - Tree
     - 26 min
     - 18.5 min
   * - Global routing
     - 1 h 14 min
     - stopped (r30's trial: 1 h 30 min)

The tree stage split 140 gated leaf nets, repaired 994 setup endpoints (from -327.2 ps on the placement estimate)
and 4,856 hold endpoints under its 15 ps margin with 10,114 hold buffers, against r30's 1,123, 5,571 and 10,173.
Global routing had no overflow. Its repair found 438 setup endpoints under the 30 ps margin (r30: 210), from
-36.5 ps, and took them to +30.0 ps with 394 cells resized (249 by threshold voltage) and 15 buffers, and found
1,805 hold endpoints under 15 ps (r30: 1,771), from -2.3 ps, adding 1,867 hold buffers in 1,979 s of repair. One
endpoint stayed under the hold margin, the instance-number register fed from ``inst_id[3]``::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1867 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure after global routing
     - r30 (76b95ef's RTL)
     - r31
   * - Worst setup at SS / TNS
     - +30.8 ps / 0
     - +28.5 ps / 0
   * - Worst hold
     - +14.5 ps
     - +5.1 ps (``u_intake.instance_number[3]``)
   * - Instances / utilization
     - 141,905 / 58.9%
     - 141,384 / 58.7%
   * - Overflow
     - 0
     - 0

Detailed routing
----------------

The route stage set the trunk rule and the DC gates' V1 guards before the first detailed route::

    clock_trunk: rule rdoq_clock_trunk (0.16 um on M6 and M7, spacing 0.072 um) on 25 trunk nets
    route_gcells: 2344 V1 obstructions on DC clock-gate hooks

The router reached 0 violations in its sixth pass (39,922, 7,831, 7,030, 190 and 3 before), and the stage took
2 h 13 min with its pin access and fill, ending at 06:56.

The eco stage
-------------

The extraction of the routed block took 2 min. The repair session then read it over the placement estimate and
found the block well short of the global-route estimate::

    route_eco: before the repair, on the extraction
    worst slack max -28.3
    worst slack min -18.8
    tns max -250.8

with 99 pins over the slew limit, the worst at 423.3 ps against 320 (``_154625_/A2``). The first step, setup
repair by threshold-voltage swaps, crashed in the global router's callback on the first swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

This is the crash that stopped the first attempt of the swap stage in run r23, which an incremental global route
kept open around the swaps avoided. ``flow/route_eco.tcl`` has no such guard, because its swaps in place had run
only as a dry run on a tree database. The stage failed at 07:03 and ``make`` stopped.

Commit 4e73c59 opens an incremental global route before the swaps and closes it after them. With it, the same
``make signoff`` took the stages up to routing as they were and ran the eco stage again from 07:18. The setup swaps
then ran: 61 endpoints under the margin, 35 cells swapped by threshold voltage, and the worst setup on the
extraction went from -28.3 to +8.1 ps. The next step, the slew swaps, stopped on a pin name::

    Error: route_eco.tcl, 112 route_eco: no pin u_decision.u_nbr.g_line_slot[3].g_segment[5].row_value[0][10]$_DFF_P_/D in the database

The timer's violator report prints instance names with plain brackets, and the database keeps them escaped.
Commit cf8bf4b looks the pin up again with the brackets escaped, and the eco stage ran again from 07:28. It
repeated the setup swaps (+8.1 ps), swapped 9 slew drivers to SLVT, and crashed in the hold pass, reading a path
end's properties::

    route_eco: 9 slew drivers swapped to SLVT
    Signal 11 received
     2# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
     4# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

The hold pass read the path ends of both corners' searches after the second search, and the timer frees one
search's path ends at the next; a swap also makes them stale. The session's work ended with the stage stopped at
07:40, and the stages up to routing stayed in the build folder.

A scratch session on ``5_route.odb`` with the same extraction (``5_route.sdc``, the flow's constraints) showed
where the two worst figures come from:

- The 99 slew violators are loads of one net, ``net13196``, a BUFx10 from placement (``place13197``) driving 86
  pins. Its wires were not measured further.
- The worst setup paths start at ``scan_en``, which the flow's constraints leave free: ``scan_en`` to the clock-gating
  check of ``u_decision.g_lane[0].u_quant.g_gate[9].u_gate.u_icg`` at -34.5 ps at SS, through a chain of ten
  buffers. The functional mode of sign-off holds ``scan_en`` at 0 and never times these paths (a known item of the
  README). Whether functional paths also miss was not read.

Not run or not reached: the eco stage's repair, the final report and GDS, the sign-off command, the own checks
and the views. The clock insertion of this block is not yet measured.


The eco stage, taken up again
-----------------------------

Between the two working sessions the clone's working folder was replaced, and its build folder on this machine
was kept. The clone was made again at the same path from commit e28071e, with its build folder linked to the same
place. Before any stage ran, the stage runner's digest of each stage's inputs was computed with the command lines
that ``make`` gives, and every stage from synthesis to routing matched its stamp. ``make signoff`` (the same
command) therefore kept those stages and began at the eco stage.

Commit 6e9f2ee mends the hold pass: a round keeps only the endpoints' names and searches each endpoint's path
again just before deciding its swap. With it the stage ran from 08:46, repeated the setup and slew swaps, and the
hold pass swapped 36, 12, 4 and 1 cells to LVT in its four rounds. The stage then stopped on its own check that
every routed net kept its wires::

    route_eco: 137791 routed nets before the swaps, 137467 after

A scratch session on ``5_route.odb`` showed where the wires went. One NAND2x1 of SLVT, swapped to LVT with an
incremental global route open, kept the wires of its three nets through the start of the route and the swap; after
``global_route -end_incremental`` none of them had a wire. So the end of the incremental global route removes the
detailed wires of every net on a swapped cell, and the stage's in-place path can keep the route stage's wires only
when it swaps nothing. That path has not been mended: this block needed new cells in any case (below).

Commit 3c8d293 makes the lost wires a cause for new cells and a route of the whole block, in place of an error. The
stage ran again from 09:04 and logged its causes after the swaps in place (97 cells: 35 for setup, 9 for slew,
53 for hold)::

    route_eco: new cells needed: hold -18.8 ps below the floor of 3 ps
    route_eco: new cells needed: 91 pins over the slew limit
    route_eco: new cells needed: 324 nets lost their wires in the swaps
    route_eco: new cells needed: 6 gated leaf nets over 64 ps of clock-pin slew

It split the 11 gated leaf nets over 58 ps at SS and FF (ten row and column clocks of the neighbor state and two
rate-table gates). The repair then buffered 5 nets for slew, found no setup endpoint under its 8 ps margin, and
repaired hold on 1,229 endpoints under its 12 ps margin, from -18.8 ps (the scan input of
``u_decision.u_rate_table.sig_sign_cost[84]``) to +12.0 ps on the placement estimate of the changed nets. The
resizer's log gives "Inserted 2 hold buffers" for that repair, with the area up 0.4%; 1,763 cells were new,
moved or resized and 3,510 nets lost their wires. Global routing of the 3,760 nets without wires took 2 min 8 s
with no overflow. The detailed route of the whole block from the global routes took 2 h 6 min at 14 threads and
reached 0 violations in its sixth pass (DRT-0199 after each pass: 71,126, 9,058, 8,245, 276, 8, 0), with
1,303,172 um of wire on M2 to M7 and 1,592,313 vias. The stage ended at 11:56, 2 h 52 min after it began.

Final stage and sign-off
------------------------

The final stage (report and GDS) took from 11:56 to about 12:20, and the views, the sign-off command (8 jobs,
``--record``) and the own checks (4 jobs) then ran side by side. The flow's final report, on the flow's
constraints, read setup -27.75 ps (paths from ``scan_en``, which sign-off does not time) and hold -3.25 ps at FF
(``u_decision.g_lane[1].u_lane.tail4_term_d2[26]``).

The sign-off command::

    FAIL  slack        33 of 36 items passed, 1871 s
        fail setup/func/SS: -0.009927 ns (at least 0), u_sched.residual_store[2]$_DFF_P_/QN to u_sched.step_residual[37]$_DFF_P_/D; 13 of 62826 endpoints miss, by 0.06096 ns in all
        fail hold/func/FF: -0.005449 ns (at least 0), u_decision.u_accum.res_cost[15]$_DFF_P_/QN to u_store1.write_data_q[46]$_DFF_P_/SI; 3 of 62822 endpoints miss, by 0.00698 ns in all
        fail hold/shift/FF: -0.005449 ns (at least 0), u_decision.u_accum.res_cost[15]$_DFF_P_/QN to u_store1.write_data_q[46]$_DFF_P_/SI; 3 of 62822 endpoints miss, by 0.00698 ns in all

The command ended at 13:31 with::

    SIGNOFF FAIL rdoq (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=21953 wire_length_um=1.3032e+06 power_mw=107.38 period_ns=0.84175 setup_slack_ns=-0.009927 hold_slack_ns=-0.005449 ...

Its ``--record`` wrote these figures to the clone's ``runs/signoff.csv``; the repository's copy stays release
1.0's. Every other section passed, drc (on its 116 drawn windows), routing, ir and mutants among them; the ones
that ran before the slack section were lock, size, design, bench, coverage, placement, structure, grid, macros,
crossings, equiv, lvs, electrical, parasitics and corners. The worst slacks at each corner, from the sign-off command's tables (``timing/func/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -9.9 ps (13 endpoints under 0, 44 under 10 ps)
     - +29.8 ps
   * - TT
     - +94.9 ps
     - +12.4 ps
   * - FF
     - +134.6 ps
     - -5.4 ps (3 endpoints under 0, 24 under 6 ps, 125 under 10 ps)

The 13 setup endpoints share one source and one path: ``u_sched.residual_store[2]`` (SDFHx4), an inverter and an
AND gate, three placement buffers, then ``place13632``, a BUFx10 of LVT driving 129 loads (82.6 fF), whose load
``_151236_`` (OA211x2) takes 234 ps at SS. The three hold endpoints are two scan inputs of store registers
(``u_store1.write_data_q[46]``, ``u_store1.read_data[230]``) behind one hold buffer each, and the data input of
``u_decision.g_lane[1].u_quant.error_s9[2][6]`` (-0.1 ps). The eco stage had repaired setup to its 8 ps margin on
the extraction and hold to its 12 ps margin on the placement estimate of the nets that it changed, and then
routed the whole block again; nothing times the block between that route and sign-off.

The own checks:

- ``check-clock`` fails at both corners::

      check-clock: SS clk, insertion delay 408.1 ps, skew 93.0 ps
      check-clock: FAIL SS: clk port register u_chain.tap_data[222]$_DFF_P_ is +28.0 ps from the mean, limit 25; clk insertion delay 408.1 ps, limit 350; clk skew 93.0 ps, limit 80
      check-clock: FAIL FF: clk port register u_chain.tap_data[222]$_DFF_P_ is +30.0 ps from the mean, limit 25

  At FF the insertion is 316.9 ps and the skew 79.9 ps. ``reg_clk`` meets its figures (89.0 ps insertion at SS).
  On the two clock paths of the worst setup path at SS (sign-off's report), the step from the root buffer's
  output to a quadrant buffer's output takes 104 and 132 ps, against 31 to 49 ps for each step below it. r24's
  tree was not read the same way, and the cause is not yet diagnosed.
- ``check-trunk`` passes: every segment of the 25 trunk nets on M6 and M7 is 0.16 um or wider.
- ``check-stack`` passes at SS and FF (worst seam setup 371.7 ps at SS, hold 23.5 ps at FF).
- ``check-slvt`` 3.4% of the logic cells, ``check-utilization`` 53.92%, ``check-pins`` 430 pairs, and the chain
  paths within 295 ps at SS pass.
- The Liberty views are within 2.86 ps of full-instance timing at SS (``check-liberty`` passes at SS, TT and FF),
  the power feed points match, the four-state simulation passes, and the scan shift simulation passes on all
  eight chains of 29,928 flops. Each check's bad-input run was rejected.

Only ``check-clock`` failed among the own checks, so ``make signoff`` ended in error on both counts.

The layout of the final database is in ``runs/r31_layout.png`` (``flow/picture.tcl``, the same view as the
README's picture of r24: placement density in color, M4 and M7 shapes).
