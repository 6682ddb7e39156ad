r24: the release run from an empty build folder; SIGNOFF PASS
=============================================================

How the run was made
--------------------

r24 was built in a fresh clone of the repository with ``build/`` linked to an empty folder on this machine, and
never from another run's results. A whole ``make signoff`` from an empty folder takes about 7.5 hours here, more
than one working session, so the run is three make commands on the one kept build folder, at 14 threads
(``NUM_CORES=14``). Each command found the stages before it with unchanged inputs (the stage lines ``inputs
unchanged, keeping ...`` are in its output), so the database is the one that ``make signoff`` at the last commit
gives from an empty folder, stage by stage. It was not one uninterrupted command.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Stages built
   * - a make command of the flow
     - a8498e1 (branch ``trunk-ndr``; against the release commit it changes only inputs of the eco stage:
       ``flow/clock_trunk.tcl``, ``flow/route_eco.tcl`` and the eco stage's input list in the Makefile)
     - synthesis to global routing (08:44 to 10:57 UTC); stopped by hand 32 minutes into the first iteration of
       detailed routing, while another run's sign-off shared the machine's memory
   * - ``make route NUM_CORES=14``
     - 1ef5577 (main)
     - detailed routing and fill (1 h 38 min 18 s, router 1,199% CPU, 19.7 GB peak), ending 14:09 UTC
   * - ``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record``
     - 7c0c70c (main; its changes since 1ef5577 are the README, the runs folder and the pending list)
     - eco stage (15:15 to 17:25), final stage (to 17:44), the views, the sign-off command (3,661 s) and the own
       checks (to 18:53)

The release commit is 7c0c70c, and the tag ``v1.0`` names it.

Same inputs, same databases as r22
----------------------------------

Every stage's inputs are those of r20 (synthesis to detailed routing) and r22 (eco and final stages), which ran
on this machine at 14 threads from a kept build folder. r24's databases compare byte for byte (``cmp``) with
theirs: ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb`` with r20's, ``5_4_route_eco.odb`` and ``6_final.odb``
with r22's. ``5_1_grt.odb`` differs from r20's in 28 bytes, with the same repair counts in its log. In the eco
stage the tool's lines repeat r22's: 9 gated leaf nets split, 34 buffers on 35 slew nets, 6 setup endpoints
repaired (3 buffers removed, 1 threshold swap), 450 hold buffers on 1,841 endpoints, setup +8.6 ps and hold
+12.0 ps on the repair's estimate; detailed routing of the whole block read 36,768, 7,255, 6,295, 189, 8, 10, 10 and 0
violations at the end of iterations 0 to 7 (the router's progress lines, the figures of r22's record; its
DRT-0199 counts were 65,313, 8,696, 7,527, 284, 29, 10, 10 and 0).

The sign-off command's report names the hash of each input; between r24 and r22 only the GDS's hash differs
(r22's GDS file was not kept, so the differing bytes were not located). ``runs/signoff.csv`` written by r24's
``--record`` is identical to r22's. The layout picture of r24's ``6_final.odb`` (``flow/picture.tcl``) differs
from ``runs/layout.png``, made from r22's, in no pixel (ImageMagick ``compare -metric AE``: 0), so that file
stays.

Sign-off
--------

``SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (3,661 s at
``-j 8``). Its figures, from the command's report and ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Setup, func
     - +4.4 ps (``u_sched.select_same`` to ``u_sched.look_table[1]``)
     - +93.3 ps (an output, ``md_job[3]``)
     - +132.7 ps (``md_job[3]``)
   * - Hold, func and shift
     - +28.2 ps
     - +14.4 ps
     - +2.6 ps (a scan input of the decision stage's neighbor state)
   * - Worst slew
     - 308 ps of 320
     - 285 ps
     - 300 ps
   * - Worst capacitance
     - 19.21 fF of 23.04
     - 19.27 fF
     - 19.36 fF

Clocks passed (clock-pin slew at TT 53.8 ps against 60, port skew 22.1 ps at SS); DRC on the deck's windows (116
of 580), LVS by tracing, IR drop 2.05% against 3%, power 109.24 mW at SS on the sustained workload, wire
1,289,098 um, cell area 21,474 um2, 126,636 timed endpoints, 131,628 placed cells.

Own checks
----------

All pass but ``check-clock`` at SS, and each ``-bad`` run was rejected as it must be:

- ``check-clock``: SS insertion 387.9 ps against 350 (missed; latest register
  ``u_decision.u_rate_table.g_prefetch_slot[0].g_word[3].value[39]``), skew 75.0 ps, port registers -22.1 ps
  (``u_chain.level_in_tag[9]``); FF insertion 296.6 ps, skew 67.7 ps, port registers +20.9 ps. ``reg_clk``: SS
  87.7 ps insertion, 15.4 ps skew.
- ``check-liberty``: 4,276 arcs a corner; worst 3.68 ps at SS, 3.14 at TT and 2.92 at FF (late clock-to-output of
  ``md_valid``); early clock-to-output within 3.23, 2.87 and 2.76 ps.
- ``check-stack``: 430 seam wires, each a straight M5 segment; worst seam setup 366.3 ps at SS and 574.1 ps at
  FF, worst hold 89.3 ps at SS and 22.0 ps at FF, with 30 ps between the instances' ``clk`` pins.
- ``check-chain-paths``: worst chain path inside the block 218.8 ps at SS (``job_s_data[135]``) against 295.
- ``scan-sim`` (8 chains of 29,934 flops, 59 min in Icarus), ``xsim``, ``check-slvt`` (3.8%),
  ``check-utilization`` (54.05%), ``check-pins`` (430 pairs on M5) and ``check-power-sources`` pass.

The make command therefore ended in error: the sign-off command passed, the own checks failed on
``check-clock`` alone.

What stays open
---------------

Clock insertion at SS, 387.9 ps against 350 (``own:check-clock`` on the pending list). Three different attempts
at it have a record: run r12 (a double-width rule on the tree's upper nets, which global routing could
not route, then those nets on M6 and M7 at the default width: 435.5 ps at global routing,
``r12_tree_layers_fitted_rc.rst``), runs r14 and r15 (half buffers and pin-net repeaters, and the pin buffer and root
moved, each later than r13's tree, ``r14_r15_trunk_trials.rst``), and run r23 (the trunk's 25 nets at a 0.16 um rule on M6 and M7 in the eco stage,
``r23_trunk_rule.rst``). r23 measured 307.7 ps, which meets the target, but its block failed sign-off on setup
(-13.6 ps at SS) and one slew (334.9 ps), so it is not the released block. What limits the released figure is
the trunk's wire resistance at the default width; the rule fixes that, and the repair before the final route
has to see the routed trunk, which branch ``trunk-ndr`` now arranges by setting the rule in the route stage.

Not done in this run: a byte comparison of the GDS with r22's, whose file was not kept.
