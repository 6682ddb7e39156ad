r23: wide-wire rule on the clock trunk; insertion met, SIGNOFF FAIL on setup and one slew
======================================================================================

How the run was made
--------------------

One command, ``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record``, started at 08:42 UTC
in the clone of runs r20 to r22, moved to commit a8498e1 of branch ``trunk-ndr``. The stages from synthesis to
detailed routing have the same inputs as in r20, which built them in one command from an empty build folder on
this machine, so make kept them (``stage ...: inputs unchanged``). The eco stage, the final stage, the views, the
sign-off command and the own checks ran in this command. The branch differs from the flow of run r22 (commit
cff4b3d, main) only in the eco stage (``flow/clock_trunk.tcl`` and its use in ``flow/route_eco.tcl``).

What changed against r22
------------------------

In the eco stage the 25 trunk nets of the clock tree (``clk_pin``, ``clk_root_0``, the level-2 and level-1 nets)
take a non-default rule: 0.16 um wide on M6 and M7 at 0.072 um spacing, the layers' own width and spacing below
M6. 0.16 um is the next width that the technology's width table allows above 0.032 um; the rule deck forbids even
multiples of the minimum, and the spacing table asks 0.072 um beside any wire wider than 0.033 um. Global routing
sees the trunk at the default width and the detailed router at the rule (a rule in global routing took 30 extra
iterations on r21's block and dropped the rule on one net, GRT-0273). The repair before rerouting estimated the
trunk nets from placement and the rest of the block from the routed extraction.

The eco stage
-------------

2 h 10 min from the start of the command with the extraction (``5_4_route_extract.log``, ``5_4_route_eco.log``),
at 14 threads:

- ``clock_trunk: rule rdoq_clock_trunk (0.16 um on M6 and M7, spacing 0.072 um) on 25 trunk nets``.
- The split: the same 9 gated leaf nets as in r22 (58.0 to 65.2 ps at SS).
- Before the repair, with the trunk and the split nets estimated from placement: setup -14.9 ps, hold -14.4 ps.
- Repair: 34 buffers on 35 slew nets; setup repair on 40 endpoints (2 buffers removed, 5 threshold swaps); hold
  repair on 1,332 endpoints, 98 hold buffers (r22: 1,841 endpoints, 450 buffers). After it, on the estimate:
  setup +8.3 ps, hold +12.0 ps.
- 5 cells swapped in place, 1,468 new, moved or resized; 2,971 nets routed globally again, no overflow; then
  every wire removed (130,307 nets).
- Detailed route of the whole block: iteration 0 left 37,601 violations (40 min), 1 7,548 (30 min), 2 6,434,
  3 184, 4 6, 5 and 6 3, 7 none; 1 h 44 min 42 s, 23.2 GB peak. No antenna violation.

The final stage's report (flow extraction) read setup -13.55 ps at SS, TNS -59.95 ps, on
``u_emit.job_store[0]`` to ``u_emit.insert_data[6]``.

Sign-off
--------

``SIGNOFF FAIL rdoq (not signed off): 26 passed; failed: slack, electrical`` (1 h 3 min at ``-j 8``):

- slack: ``setup/func/SS: -0.013554 ns``, ``u_emit.job_store[0]`` to ``u_emit.insert_data[6]``, 12 of 62,748
  endpoints miss, by 0.060 ns in all.
- electrical: ``slew/func/SS`` and ``slew/shift/SS``: one pin over, ``_149833_/A2`` at 334.9 ps against 320.

The run wrote ``runs/signoff.csv`` (``--record``); that file stays r22's, the signed-off block, and r23's figures
are the ones in this record.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Setup, func
     - -13.6 ps (missed)
     - +92.7 ps
     - +131.9 ps
   * - Hold, func and shift
     - +27.5 ps
     - +16.1 ps
     - +3.7 ps
   * - Worst slew
     - 334.9 ps of 320 (missed)
     - 305.3 ps
     - 319.5 ps
   * - Worst capacitance
     - 19.92 fF of 23.04
     - 19.99 fF
     - 20.08 fF

Everything else passed: drc (116 of 580 windows; routing held the rule's nets to the LEF's spacing), lvs,
clocks (clock-pin slew at TT 54.6 ps against 60, port skew 22.1 ps), IR drop 2.05%, power 109.1 mW. Placed cells
131,115, cell area 21,436 um2, wire 1,288,060 um (M6 142,297 um, M7 31,997 um).

Own checks
----------

All passed (``== own checks: all passed``), each ``-bad`` run rejected as it must be:

- ``check-clock``: SS insertion 307.7 ps against 350, skew 65.6 ps, port registers +22.1 ps; FF 227.1 ps, 58.6 ps,
  +18.8 ps. r22: SS 387.9, 75.0, -22.1; FF 296.6, 67.7, +20.9.
- ``check-liberty``: worst 3.68 ps at SS, 3.13 at TT and 2.90 at FF (late clock-to-output of ``md_valid``).
- ``check-stack``: worst seam setup 342.2 ps at SS and 560.0 ps at FF, hold 103.9 ps at SS and 40.5 ps at FF.
- ``check-chain-paths``: worst chain path inside the block 231.6 ps at SS (``job_s_data[136]``) against 295.
- ``scan-sim``, ``xsim``, ``check-slvt``, ``check-utilization``, ``check-pins``, ``check-power-sources`` pass.

Why setup missed
----------------

The worst path's launch register sits behind ``clk_level2_0`` and ``clk_level1_7``, whose trunk wires still carry
16.3 and 15.9 ps at SS, its capture register behind ``clk_level2_1`` and ``clk_level1_6`` (8.5 and 3.3 ps): the
launch clock arrives at 292.4 ps and the capture clock at 222.3 ps. The repair before rerouting saw the trunk as
estimated from placement, not as routed at the rule, so it neither kept nor made the margin on paths whose skew the
routed trunk turned against them. The stage's 98 hold buffers against r22's 450 come from the same estimate; hold
still passed at every corner.

Why slew missed
---------------

``_149833_/A2`` is the only load of ``net12654`` (36.0 fF in the flow's extraction), driven by ``place12655``, a
BUFx3 of LVT whose own input slew is 130.9 ps; the flow's extraction reads the same 334.9 ps as sign-off. The driver sits at
x = 119.7 um and its load at x = 222.3 um on the same row, fed from ``_149828_`` at x = 82.8 um. In a probe on
the flow's extraction, the driver swapped to SLVT gave 321.6 ps, and its own driver swapped to SLVT as well 321.5.
On the route stage's extraction, before the eco stage, the same pin read 281.5 ps (a probe on ``5_route.odb``
with ``5_4_route_eco_in.spef``): the eco stage's route of the whole block again added 53 ps to it, beyond any slew
margin that the repair before that route could hold.

Threshold-voltage eco after the run
-----------------------------------

Commits c5c62e1 and e0d6f41 (branch ``trunk-ndr``) add two stages after the eco stage: ``eco_extract`` extracts
the routed block in a session that writes no database, and ``vt_eco`` (``flow/vt_eco.tcl``) repairs setup with
threshold-voltage swaps only, swaps slew drivers to SLVT, and stops on any change other than a twin swapped in
place, on hold below zero or on a pin over 320 ps. On r23's block, in this build folder:

- Extraction: the flow read setup -13.6 ps at SS and hold +3.7 ps at FF, as sign-off did.
- A first attempt stopped with signal 11 in ``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``; with an
  incremental global route open around the swaps it ran.
- 15 swaps took setup at SS from -13.6 to +9.7 ps on the flow's extraction; hold stayed +3.7 ps at FF.
- The slew pass swapped ``place12655`` to BUFx3 of SLVT (and the scan-enable buffer ``wire17471``), and
  ``_149833_/A2`` stayed over 320 ps (321.6 ps in the probe above), so the stage stopped and wrote no database. A fix needs a buffer on the net,
  which means placement and routing again.

No sign-off ran on the swapped block. The main flow stays that of r22, whose block is signed off.

What went unchecked
-------------------

- The rule's width on the routed trunk was not measured wire by wire; sign-off's drc and routing passed.
- The ICG clock pins that sign-off does not judge were not measured.
