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

The hold pass (``hold_paths`` in ``flow/route_eco.tcl``) reads the paths of the endpoints under the floor while it
swaps cells, and a path end that a swap has made stale is the likely cause. That was not confirmed, and the session's
work ended with the stage stopped at 07:40. The stages up to routing are kept in the build folder.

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

