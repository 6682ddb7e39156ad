Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup figures at the slow corner (SS) in
functional mode, from the flow's own report at the stage reached: with placement parasitics and ideal clocks up
to placement repair, with propagated clocks after the tree, and with global-route parasitics at global routing, and from the sign-off command with extracted parasitics once
routed. ``runs/signoff.csv`` holds the main figures of run r34, the block of the present RTL that passes the sign-off
command; it is written by ``signoff run --record`` (release run r24's figures are in its record and in the file's
history).
Hold is not timed before the clock tree. A record of each run that decided something is in this folder.

The RTL was frozen at commit 76b95ef, and runs r05 to r30 use it. Commit f340c50 mends three faults that failing
bench runs showed (r32), and runs from r31 on use its RTL. A later change needs a reason from a report, a review or
a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01, LANES=4
     - f2775ea (RTL of the first synthesis)
     - synthesis
     - 146,981
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 29,767
     - r01_first_synthesis.rst
   * - r01, LANES=2
     - f2775ea
     - synthesis
     - 120,886
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 26,300
     - r01_first_synthesis.rst
   * - r02
     - f2775ea
     - global placement, stopped
     - 120,886
     - none
     - none
     - not timed
     - not routed
     - not routed
     - 26,563
     - r02_global_place_scan_en.rst
   * - r03
     - dd93abc (RTL of 37bce60)
     - detailed placement
     - 124,611
     - -565.6
     - -1,000,809
     - not timed
     - not routed
     - not routed
     - 29,818
     - r03_scan_enable_tree.rst
   * - r04
     - 9034346
     - detailed placement
     - 120,887
     - -390.2
     - -489,533
     - not timed
     - not routed
     - not routed
     - 30,064
     - r04_placement.rst
   * - r05
     - 76b95ef
     - detailed placement
     - 123,460
     - -91.2
     - -3,969
     - not timed
     - not routed
     - not routed
     - 30,431
     - r05_control_pipelining.rst
   * - r06
     - 76b95ef
     - placement repair
     - 123,459
     - -8.7
     - -32.7
     - not timed
     - not routed
     - not routed
     - 30,431 before repair
     - r06_place_repair.rst
   * - r07
     - 5c05eef (RTL of 76b95ef)
     - function checks only
     - none
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - r07_function_signoff.rst
   * - r08
     - da818c2 (RTL of 76b95ef)
     - global routing; detailed routing stopped
     - 143,896
     - -23.3
     - -192.5
     - none at FF, after 8,319 and 2,752 hold buffers
     - 0
     - not routed (out of memory at 48 GB)
     - 22,472
     - r08_first_full_pass.rst
   * - r09
     - 9ff4535 (RTL of 76b95ef)
     - GDS and the whole sign-off (FAIL: rtl, ir, slack, clocks, electrical)
     - 138,373 placed
     - -51.6 (sign-off, routed)
     - -2,437
     - -30.1 ps at FF, 61 endpoints
     - 0
     - 0 router markers; drc clean outside the stock rules
     - 22,311
     - r09_routed_signoff.rst
   * - r10
     - a86cc02 (RTL of 76b95ef)
     - ECO on r09's routed database; detailed routing stopped
     - 138,373 placed and 2,179 added
     - -20.5 (flow, new nets without parasitics)
     - -119.4
     - +8.0 ps at FF (flow), after 1,709 hold buffers
     - not read
     - not routed (2,108,744 violations at 30% of the first pass)
     - not read
     - r10_routed_eco.rst
   * - r11
     - 192f4d3 (RTL of 76b95ef)
     - GDS and the whole sign-off from an empty build (FAIL: drc, ir on a stale row; open: slack, clocks, electrical)
     - 143,090 placed
     - -38.8 (sign-off, routed, output lvl_s_tag[12]; -27.4 between registers); +0.8 at global routing
     - -240 between registers, -62.7 at outputs
     - -5.7 ps at FF, 16 endpoints
     - 0
     - 0 router markers; drc 3 V1.S.2 markers
     - 22,737
     - r11_scripted_tree_signoff.rst
   * - placement trial
     - 7f00668 (trial branch, merged without its changes; RTL of 76b95ef)
     - placement repair, from r11's floorplan: timing-driven global placement with the SE pins detached
     - 124,837 after placement repair
     - +18.9 (placement, ideal clocks; r11 -2.5)
     - 0 (r11 -8.5)
     - not timed
     - not routed
     - not routed
     - 19,806 (r11 20,805)
     - tdp_notes.rst
   * - r12
     - 2266ccb and d0cdf3b
     - global routing; stopped in detailed routing for r13
     - 142,830 at global routing
     - -59.6 at global routing (flow SDC, scan_en to ICG enables; fitted wire values)
     - -3,362.7 at global routing
     - +0.3 ps at global routing
     - 0
     - not routed
     - 22,509 at global routing
     - r12_tree_layers_fitted_rc.rst
   * - r14
     - 235c7ec (trial branch, merged without its changes)
     - tree stage on r13's placement (half buffers, pin-net repeaters); stopped in global routing
     - not counted
     - builder's estimate 47 ps later than r13's
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - r14_r15_trunk_trials.rst
   * - r15
     - 0721e71 (trial branch, merged without its changes)
     - global routing on r13's placement (pin buffer toward the root, root centered)
     - 136,023 at global routing
     - +4.0 at global routing
     - 0
     - +3.5 ps at global routing
     - 0
     - not routed
     - 21,533 at global routing
     - r14_r15_trunk_trials.rst
   * - r13
     - f506476 (RTL of 76b95ef); Liberty and stack checks at 67a97a5
     - GDS and the whole sign-off, on the routed database from before the repair after routing (FAIL: drc on a stale row; open: slack, clocks, electrical)
     - 129,448 placed
     - -34.7 (sign-off, routed); +20.0 at global routing
     - -492.5
     - -3.0 ps at FF, 4 endpoints
     - 0
     - 0 router markers; drc 0 V1.S.2 markers
     - 21,310
     - r13_placement_chain_signoff.rst
   * - r16
     - 9fef08d (trial branch)
     - detailed routing of r13's global route and the repair after it, which stopped the session (signal 11)
     - 129,448 as routed
     - -34.7 routed (flow extraction); +11.4 after repair, before rerouting
     - -810.3 routed
     - -3.0 ps routed; +0.8 ps after repair
     - 0
     - 0 router violations
     - not written
     - r16_r17_repair_tree_slew.rst
   * - r17
     - d2dafd6 (trial branch)
     - tree stage on r13's placement with the tuning slew limits
     - not counted
     - +2.3 after the tree stage
     - 0
     - +9.2 ps after the tree stage (5,848 buffers)
     - not routed
     - not routed
     - not counted
     - r16_r17_repair_tree_slew.rst
   * - r18
     - d4963ad (RTL of 76b95ef); first stages at 9fef08d, d2dafd6 and a8aede8, kept with unchanged inputs
     - GDS and the whole sign-off, unrepaired after routing (the repair stopped the session); SIGNOFF OPEN rdoq (not signed off): 26 passed; open: slack, electrical
     - 129,649 placed
     - -3.2 (sign-off, routed); +9.7 at global routing
     - -3.2
     - -10.8 ps at FF, 18 endpoints (-5.7 at SS, -8.0 at TT)
     - 0
     - 0 router violations; drc passes
     - 21,316
     - r18_release_run.rst
   * - r19
     - be1dc24 (RTL of 76b95ef), one command from an empty build folder
     - synthesis to detailed routing, then the eco stage, which the detailed router stopped with DRT-1231; no final database, GDS or sign-off
     - 129,649 placed
     - -3.2 routed (flow extraction); +6.5 after the eco repair, before rerouting
     - -3.2
     - -11.7 ps routed (flow extraction, routed reference register); +8.0 after the eco repair, before rerouting
     - 0
     - 0 router violations after detailed routing; the eco route stopped
     - not written
     - r19_eco_stage.rst
   * - r20
     - 0784a66 to detailed routing, b5e407a for the eco stage (same inputs to the stages before it), one command from an empty build folder
     - synthesis to detailed routing, then the eco stage: two DRT-1231 retries, then DRT-0206 (connectivity error) in the third attempt's fourth iteration failed the stage; no final database, GDS or sign-off
     - 129,649 placed
     - -3.2 routed (flow extraction); +6.5 after the eco repair, before rerouting
     - -3.2
     - -11.7 ps routed (flow extraction); +8.0 after the eco repair, before rerouting
     - 0
     - 0 router violations after detailed routing; the eco route's third attempt stopped in iteration 3 with 825 violations left after iteration 2
     - not written
     - r20_eco_retry.rst
   * - r21
     - 6e15044 for the eco stage on, r20's stages before it (same inputs); the sign-off command again at f578e5b
     - eco stage (repair, then the whole block routed again in detail), final database, GDS, sign-off and own checks: first sign-off run FAIL (slack and electrical rows pending though passing, clocks); second run SIGNOFF OPEN, 27 passed, open: clocks (clock-pin slew at TT)
     - 131,633 placed
     - +4.2 (sign-off); +8.6 after the eco repair, before rerouting; +1.92 on the flow's final report
     - 0
     - +6.1 ps at FF (+28.4 at SS, +17.9 at TT)
     - 0
     - 0 router violations; drc and lvs pass
     - 21,468
     - r21_eco_full_route.rst
   * - r22
     - cff4b3d for the eco and final stages, r20's stages before them (same inputs); the views, sign-off command and own checks at fb137c8
     - eco stage with the gated leaf split (9 nets), final database, GDS, sign-off and own checks: SIGNOFF PASS, 28 passed; own checks pass but clock insertion at SS (387.9 ps)
     - 131,628 placed
     - +4.4 (sign-off); +8.6 after the eco repair, before rerouting; -1.32 on the flow's final report (a clock-gating check from scan_en, which sign-off holds at 0)
     - 0
     - +2.6 ps at FF (+28.2 at SS, +14.4 at TT)
     - 0
     - 0 router violations; drc and lvs pass
     - 21,474
     - r22_signoff_pass.rst
   * - r23
     - a8498e1 (branch trunk-ndr) for the eco stage on, r20's stages before it (same inputs)
     - eco stage with the trunk's wide-wire rule on M6 and M7, final database, GDS, sign-off and own checks: SIGNOFF FAIL, 26 passed, failed slack and electrical; own checks all pass (clock insertion 307.7 ps at SS); then the branch's threshold-voltage stage (e0d6f41) on that block: setup swaps to +9.7 ps on the flow's extraction, stopped on one slew pin
     - 131,115 placed
     - -13.6 (sign-off); +8.3 after the eco repair, before rerouting; -13.55 on the flow's final report
     - -60.0 (sign-off, 12 endpoints)
     - +3.7 ps at FF (+27.5 at SS, +16.1 at TT)
     - 0
     - 0 router violations; drc and lvs pass
     - 21,436
     - r23_trunk_rule.rst
   * - r24, release
     - a8498e1 (synthesis to global routing), 1ef5577 (detailed routing), 7c0c70c (eco, final, views, sign-off and own checks), from an empty build folder; same inputs as r20 and r22
     - release run, three make commands on one build folder: GDS, sign-off and own checks; SIGNOFF PASS, 28 passed; own checks pass but clock insertion at SS (387.9 ps); every database byte for byte r20's and r22's but global routing's (28 bytes)
     - 131,628 placed
     - +4.4 (sign-off)
     - 0
     - +2.6 ps at FF (+28.2 at SS, +14.4 at TT)
     - 0
     - 0 router violations; drc and lvs pass
     - 21,474
     - r24_release_run.rst
   * - r25
     - f3f94cd (a branch not in this repository), on r20's global routing
     - detailed routing with the trunk rule set in the route stage; 0 router violations after iteration 7 (2 h 17 min)
     - not counted
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - not measured
     - r25_trunk_rule_route.rst
   * - r26
     - dc95e11 and 59e7638, from an empty build folder
     - global routing, stopped by hand in its hold repair (stalled at -40 ps of hold slack under the 15 ps margin, 4,846 endpoints)
     - not counted
     - +30.0 (global routing, after setup repair)
     - 0
     - -40.0 ps (global routing, stalled)
     - not read
     - not routed
     - not read
     - r26_one_route_trial.rst
   * - r27
     - b2cc9ee, on r26's stages up to the tree
     - global routing, not finished; its figures are withdrawn, since the trunk's SPEF left every other net without wire (r28)
     - not counted
     - withdrawn
     - withdrawn
     - withdrawn
     - not read
     - not routed
     - not read
     - r27_grt_trunk_estimate.rst
   * - r28
     - 7478a83 (5619a39 from the floorplan stage on), from an empty build folder
     - global routing, stopped by hand in its hold repair (16,465 endpoints at about 35 a minute); repaired with no wire on any net but the trunk's, so its figures at global routing are not the block's
     - not counted
     - +0.39 (tree stage, placement estimate)
     - 0
     - +9.61 ps (tree stage, placement estimate)
     - not read
     - not routed
     - not read
     - r28_release_attempt.rst
   * - r29
     - e81387f, on r28's stages up to the tree
     - global routing, then detailed routing until the session's work ended (no routed database)
     - 140,533 instances at global routing
     - +30.7 (global routing, after repair)
     - 0
     - +14.0 ps (global routing, after repair with the 15 ps margin; 4,445 hold buffers)
     - 0
     - not routed
     - 31,895.7 (instances, 58.7%)
     - r29_r30_grt_whole_spef.rst
   * - r30, trial
     - e81387f and the tree stage's hold margin at 15 ps (merged as 9cb003a), on r28's stages up to placement repair
     - global routing (tree stage 10,173 hold buffers; global routing 210 setup endpoints to +30.0 ps, 1,771 hold endpoints, 1,845 buffers; 1 h 30 min)
     - 141,905 instances at global routing
     - +30.8 (global routing, after repair)
     - 0
     - +14.5 ps (global routing, after repair)
     - 0
     - not routed
     - 31,997.3 (instances, 58.9%)
     - r29_r30_grt_whole_spef.rst
   * - r31
     - f340c50 (the mended RTL, the memories' check derate), one ``make signoff`` from an empty build folder in a fresh clone, 14 threads; eco stage taken up again at 6e9f2ee and 3c8d293
     - sign-off: ``SIGNOFF FAIL`` on slack (routed clean twice; the eco stage needed new cells and routed the whole block again); own check-clock fails
     - 141,384 instances at global routing
     - -9.9 at SS (sign-off, 13 endpoints of one source); +28.5 at global routing
     - -0.061 ns at SS (sign-off, 13 endpoints)
     - -5.4 ps at FF (sign-off, 3 endpoints); +29.8 at SS, +12.4 at TT
     - 0
     - router 0 violations after the eco stage's route; sign-off drc passes on its 116 drawn windows
     - 31,882 (instances, 58.7%, global routing)
     - r31_mended_rtl_layout.rst
   * - r32
     - 2a5bb2f (RTL of f340c50)
     - function checks only
     - none
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
     - r32_function_checks.rst
   * - r33, trial
     - ``flow/route_fix.tcl`` (committed with its record), outside the flow, on a copy of r31's eco database, 12 threads
     - repair in place, then detailed routing stopped at its first pass (DRT-1231 on an untouched pin)
     - r31's and 105 hold buffers
     - +7.5 (flow's extraction, functional, after 69 swaps to SLVT; -9.9 before)
     - not read
     - +9.2 ps (new nets on their placement estimate; -5.4 before)
     - not routed
     - not routed
     - r31's
     - r33_route_fix_trial.rst
   * - r34
     - f340c50's RTL; r31's build folder up to the eco stage, the fix stage at 96210bb (a first attempt at fd88b64 stopped with DRT-1231), final and ``make signoff`` at 96210bb, 12 and 14 threads
     - sign-off: ``SIGNOFF PASS`` (28 passed); own check-clock fails (r31's tree)
     - 137,496 placed cells (69 swaps to SLVT and 105 hold buffers on r31's)
     - +9.2 at SS (sign-off); TT +92.0, FF +130.6
     - 0
     - +6.9 ps at FF (sign-off); +33.1 at SS, +19.1 at TT
     - 0
     - router 0 violations after the fix stage's route of 246 nets; sign-off drc passes
     - 21,960.4 (cells)
     - r34_fix_stage.rst
