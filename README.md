# Oland-RDOQ

Oland-RDOQ is the transform-skip rate-distortion quantizer of a VVC encoder, hardened as the flat ASAP7 macro
`rdoq` for a 1.188 GHz compute clock. It takes 4x4 to 32x32 transform-skip blocks as beats of a chain bus, chooses
each coefficient's level against a rate table captured per coding unit, and returns each block's rate, distortion
and cost to the mode decision, which emits or drops the levels. Twelve instances are abutted in two columns of six.

![Routed block of run r34](runs/r34_layout.png)

The picture shows the routed block of run r34, the block of the present RTL that passes the sign-off command: the
six stores in two columns with their pins facing the central band, the rate-table register files at the center,
the placement density of the cells in color and the M4 and M7 shapes, with the chain band's M7 straps running north
to south between the columns. Release 1.0's block (run r24) is in `runs/layout.png`, and routed clocks of earlier
runs in `runs/r22_clock.png`, `runs/r21_clock.png`, `runs/r18_clock.png` and `runs/r23_clock.png`.

## Targets and results

The layout figures below come from run r34 (`runs/r34_fix_stage.rst`), unless a row names another run: the RTL and
constraints of commit f340c50 (three RTL faults mended, the memories' derate on their setup and hold checks; see
Status), built from an empty build folder in a fresh clone through the eco stage in run r31
(`runs/r31_mended_rtl_layout.rst`), then the fix stage, the final stage, the sign-off command and the own checks at
commit 96210bb, on r31's build folder, whose stage stamps matched their inputs. The sign-off command ended
**`SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`**. Setup, hold,
slew, capacitance, clock-pin slew and port skew pass at every corner, and DRC, LVS, equivalence, IR drop and the
gate-level runs pass. The clock targets of the requirements are missed, by the project's own check: insertion
408.1 ps at SS against 350, skew 93.0 ps against 80 and one port register +28.0 ps from the mean against 25
(`own:check-clock` on the pending list), so `make signoff` ends in error on the own checks and the block is not
fully signed off. Every other own check passes. The function rows (bench, coverage, mutants, throughput) are of the
present RTL. Release 1.0's figures (RTL of 76b95ef, run r24) are in `runs/r24_release_run.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 841.75 ps | met: WNS +9.2 ps (`md_sel[2]` to `u_emit.decision_sel_q[2]`); TT +92.0 ps, FF +130.6 ps | r34 |
| Hold | 0 ps at every corner | met: +33.1 ps at SS, +19.1 ps at TT, +6.9 ps at FF (the scan input of `u_store1.write_data_q[46]`) | r34 |
| Register clock | 4.0 ns | met (no failing reg_clk path in sign-off's slack check) | r34 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% OCV; memories 10% | in both SDCs; sign-off sdc passes; the memories' 10% on their delays and on their setup and hold checks | r34 |
| Port budgets (md, chain, register port) | 547, 295 (521.75 outside), 1,700 ps | met: worst chain path inside 229.5 ps at SS (job_s_data[135]) | `make check-chain-paths`, r34 |
| Clock insertion, skew and port registers | 350 ps, 80 ps, 25 ps | missed at SS: insertion 408.1 ps, skew 93.0 ps, port register `u_chain.tap_data[222]` +28.0 ps; at FF insertion 316.9 ps and skew 79.9 ps met, the port register +30.0 ps missed (release 1.0's block, r24: 387.9 ps at SS, the rest met) | `make check-clock`, r34 |
| Clock-pin slew and port skew (sign-off) | 60 ps at TT, 5% of the period | met: 57.3 ps, none of 29,928 register clock pins over; port skew 28.0 ps at SS, 30.0 ps at FF (limit 42.1) | r34 |
| Slew and capacitance | Liberty limits | met: worst slew 306.4 ps of 320 at SS, capacitance 20.42 fF of 23.04 at FF | r34 |
| SLVT share | at most 32% of cells | 3.4% of the logic cells | `make check-slvt`, r34 |
| Starting utilization | 54% | 53.92% | `make check-utilization`, r34 |
| Aspect ratio | 1.5:1, long edges north and south | 1.50 | r05 |
| Die area | at most 55,400 um2, the frozen netlist at 54% | 55,387.4 um2 | r34 |
| Chained pins | same layer and x north and south | 430 pairs on M5, none mismatched | `make check-pins`, r34 |
| Routing layers | M1 to M7 | signals on M2 to M7, nothing on M8 or M9; router checker 0 violations | r34 |
| DRC | no class of error beyond a stock block's | met on the deck's windows; the GDS holds every wire, via and pin of the database | r34 |
| Static IR drop | 3%, fed at the assumed M8 crossings | 2.06% | r34 |
| Equivalence of the final netlist | equal to the RTL | proved (sign-off rtl and equiv) | r34 |
| Timing views | within 10 ps of full-instance timing | met: late and early views of each corner within 2.86 ps at SS (late clock-to-output of md_abort), 2.42 at TT, 2.28 at FF | `make check-liberty`, r34 |
| Two-instance stack | every seam path meets setup and hold at SS and FF | met: worst setup 371.8 ps at SS, worst hold 23.5 ps at FF, with 30 ps between the instances' clk pins | `make check-stack`, r34 |
| Throughput | block_cycles x lanes <= 2,048 | 704 x 2 = 1,408; small blocks 0.697 coefficients a lane a cycle | r32 |
| Bench | every run passes | all twelve runs pass | r32 |
| Coverage | 90% of lines and branches | 100% of lines (1,575) and branches (474) | r32 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | r32 |
| Power | recorded | 107.4 mW at SS on the sustained workload (clock 16.0, memories 54.0) | r34 |
| Cells | 121,000 planned (the first synthesis at LANES=2 gave 120,886; the estimate of about 50,000 left out the per-slot prefetch tables, the 64 job records and the pipelining) | 120,006 after synthesis, 137,496 placed cells at LANES=2 (146,981 after synthesis at LANES=4 in r01) | r34, r01 |
| Scan chains | 8, 0 to 6 on clk, 7 on reg_clk | 8 chains of 29,928 flops; shift simulation passes on the final netlist | r34 |

Figures that rest on the memories' typical-only timing views are estimates: every path into or out of a store
or register file, at every corner.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Run | Sign-off verdict | Open misses |
|---|---|---|---|---|
| 1.0 | 7c0c70c | r24 | SIGNOFF PASS rdoq, 28 passed | clock insertion at SS, 387.9 ps against 350 (`own:check-clock`) |

Release 1.1, which is to sign off the RTL of commit f340c50 and meet the clock targets, has not been made. Run
r31, begun from an empty build folder, ended with `SIGNOFF FAIL` on slack; run r34 repaired r31's routed block with
the fix stage and passes the sign-off command, and it misses the clock insertion, skew and port-register targets
(see Open). The earlier attempt r28, on the RTL of 76b95ef, was stopped in global routing
(`runs/r28_release_attempt.rst`).

## Status

RTL freeze was declared at commit 76b95ef, and runs r05 to r30 use that RTL. Commit f340c50 changes it for three
faults, each shown by a bench run that fails on the earlier RTL and passes on the new one (run r32): a record freed
by a drop, or by an emit of an aborted job, could be taken by a header only four cycles later (the `drops` run);
a compute register read answered just before `rst_n` fell returned 0 (the `reset` run); and the rate-table fetch
served the lowest-numbered waiting slot first, so a slot now and then lost a step between jobs (the `decide` run,
and the store timing of every run). A later change still needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; the reference model and the generated bench cases; the
RTL at LANES=2 and its self-checking bench, which passes all twelve runs against the model with full line and
branch coverage; constraints for the functional and shift modes; the flow to GDS as scripted, content-stamped
stages (scan insertion and stitching, timing-driven global placement, chain output registers at their pins,
scripted clock tree with its upper nets on M6 and M7, wire values fitted to extraction, global routing with
repair margins, detailed routing on doubled gcells with a guard on the DC clock gates, fill, the repair after
routing with the split of the slowest gated leaf clock nets, the repair of the routed block in place, final report
and GDS); the sign-off command's verdict, SIGNOFF PASS with nothing pending under it, for the present RTL (run r34)
as for release 1.0's (release run r24): setup, hold, slew and capacitance at every corner, clock-pin slew and port
skew, DRC on the deck's windows and LVS by tracing, equivalence, IR drop, power and the gate-level runs; the chain-path
budgets (r34, r24); the hand-off views, late and early at SS, TT and FF (`make views`), within 10 ps of full-instance
timing (r34, r24); the two-instance stack check (r34, r24); on release 1.0's block only, the clock tree's skew and
port-register targets at SS and FF and its insertion at FF (r24); the power feed points at the assumed M8 crossings; the project's own
sign-off checks, each seen to reject a bad input; `make signoff`, which rebuilds to GDS and runs the sign-off
command and the own checks; CI (`make ci`); release 1.0 (commit 7c0c70c, run r24).

Open:

- The block of the present RTL and constraints (commit f340c50) passes the sign-off command (run r34,
  `runs/r34_fix_stage.rst`) and misses the clock targets, so it is not fully signed off. Run r31
  (`runs/r31_mended_rtl_layout.rst`), one `make signoff` from an empty build folder in a fresh clone, ended with
  `SIGNOFF FAIL` on slack alone (setup -9.9 ps at SS, hold -5.4 ps at FF): its eco stage repaired to its margins on
  the placement estimate of the nets that it changed and then routed the whole block again, which took those
  margins. Run r34 kept r31's stages up to the eco stage and ran the fix stage (below), the final stage and sign-off:
  setup +9.2 ps at SS and hold +6.9 ps at FF. Both pass with little margin. Of the own checks only the clock check
  fails, on r31's tree, at both corners: insertion 408.1 ps at SS (350), skew 93.0 ps (80) and a port register
  +28.0 ps from the mean (25), and at FF the port register at +30.0 ps. The trunk carries its 0.16 um rule
  (`make check-trunk` passes). A lead, not yet a proven cause: the global routes of the root and quadrant nets run
  partly on M3 to M5 though the clock range is M6 and M7 (125 um of `clk_root_0`'s 410 um of guides, 89.5 um of
  `clk_level2_0`'s on M4), and the root-to-quadrant step takes 104 to 132 ps at SS against 31 to 49 ps for each
  level below it. Mending the tree needs a new layout from the tree stage on.
- The fix stage (from commit 96210bb, run r34, `runs/r34_fix_stage.rst`) repairs the eco stage's routed block
  on its own extraction without routing it again as a whole: it swaps LVT cells of paths under 10 ps of setup at
  SS to SLVT in place, buffers register data pins under 10 ps of hold, places the buffers with every other cell
  held, stores every pin's access points, removes the wires of each net that meets one of its pins away from
  those points, and routes the nets without wires in detail on the stored points. On r31's block it made 69 swaps
  and 105 buffers, removed the wires of 50 nets and routed 246 nets to 0 violations in 17 minutes at 12 threads;
  the stage took 59 minutes. It repairs setup and hold only, not slew or capacitance, and it leaves an endpoint
  whose setup can't take a buffer (one in r34).
- The eco stage's in-place path cannot keep the route stage's wires once it swaps a cell: the end of the
  incremental global route that it holds open around the swaps removes the detailed wires of every net on a
  swapped cell (r31, and a scratch session on one swap). The stage then counts the loss as a cause and routes the
  whole block again. The fix stage then repairs setup and hold on that route's extraction (above).
- On release 1.0's block, clock insertion at SS is 387.9 ps against 350 (`own:check-clock`, release run r24, as
  in r22), so that block is not fully signed off either. The target is reachable: run r23 (`runs/r23_trunk_rule.rst`)
  routed the 25 trunk nets at a rule of 0.16 um on M6 and M7 and measured 307.7 ps at SS and 227.1 ps at FF, with
  skew 65.6 and 58.6 ps and every own check passing. Its block failed sign-off on two causes that its record
  diagnoses: the repair before the eco stage's second route timed the trunk from placement (setup -13.6 ps at SS),
  and that route took one pin's slew from 281.5 to 334.9 ps (`_149833_/A2`, a 102 um net on one BUFx3). Attempts
  that missed the target, each with its record: r12 (`runs/r12_tree_layers_fitted_rc.rst`), r14 and r15
  (`runs/r14_r15_trunk_trials.rst`). Run r25 (`runs/r25_trunk_rule_route.rst`) set the rule in the route stage
  and routed clean after iteration 7.
- The flow from commit dc95e11 on addresses both causes; its block (r31, repaired in r34) passes the sign-off
  command and misses the insertion target. It sets the trunk rule
  before the route stage's detailed routing (`flow/clock_trunk.tcl`), holds every net to 80 um of wire from
  placement to global routing (derived in the floorplan document), splits the gated leaves over the tree's leaf
  slew limit in the tree stage, repairs at global routing with 30 ps of setup and 15 ps of hold margin, and repairs
  the routed block by threshold-voltage swaps in place, adding cells and routing again only for a logged cause
  (`flow/route_eco.tcl`). Its first trial, r26 (`runs/r26_one_route_trial.rst`), stopped in global routing's hold
  repair, which stalled at -40 ps of hold slack on a scan link: the trunk's global routes at the default width put
  up to 60 ps of skew between root branches that the routed rule removes. Commit b2cc9ee then read the trunk's
  placement estimate as SPEF over each global-route estimate, but the timer's `read_spef` replaces every net's
  parasitics, so in runs r27 and r28 no other net carried wire while global routing repaired (measured in
  `runs/r28_release_attempt.rst`: setup +0.39 to +91.59 ps, hold +9.61 to -29.82 ps on the tree database). r27's
  figures at global routing are withdrawn, and r28, begun as the release run of 1.1 from an empty build folder,
  was stopped in that repair. From commit e81387f each global-route estimate is written whole, the trunk's blocks
  are replaced by their placement estimate and the file is read back, which gives the estimate's own slacks.
  With it, r29 (`runs/r29_r30_grt_whole_spef.rst`) ended global routing at +30.7 ps setup and +14.0 ps hold with
  no overflow, after repairing 226 setup and 4,355 hold endpoints (4,445 hold buffers). That repair took 76
  minutes, since each hold buffer's nets are routed again; from commit 9cb003a on the tree stage repairs hold to the
  same 15 ps on the placement estimate, which left 1,771 hold endpoints to global routing in trial r30 (global
  routing 1 h 30 min, +30.8 ps setup and +14.5 ps hold, 1,386 more hold buffers over the two stages). Run r31
  then took this flow through detailed routing, the eco stage, the final stage and sign-off on the RTL of f340c50
  (above): the trunk passes `check-trunk` on the routed block, and the insertion target is still missed.
- On release 1.0's block the worst hold at sign-off is +2.6 ps at FF, on a scan-input path of the decision
  stage's neighbor state, and setup at SS is +4.4 ps. Both pass with little margin.
- In release 1.0 the eco stage repairs the routed block and then routes it all again in detail (2 h 17 min at
  14 threads in r22), since an incremental detailed route over kept wires stopped with DRT-1231 in runs r19 and
  r20 and with DRT-0206 in r20 (`runs/r19_eco_stage.rst`, `runs/r20_eco_retry.rst`). Run r34 found one cause
  of DRT-1231: a kept wire that meets a pin inside a routing window whose access points all lie in another window
  (an M2 path ending on a scan-enable pin's M2 shape 1 um from its access points); the fix stage removes such
  wires first. The DRT-0206 stop of r20 was not diagnosed. The stage from dc95e11 on
  was to keep every wire when swaps in place suffice; in r31 it needed new cells and routed the whole block again
  in 2 h 6 min at 14 threads (2 h 52 min for the stage).
- Release 1.0 comes from run r24, which was made as three make commands on one build folder kept on this
  machine, begun empty in a fresh clone, not as one uninterrupted `make signoff` (`runs/r24_release_run.rst`).
  The release is not fully signed off: the sign-off command passes, and the clock insertion at SS above is
  missed.
- Two surviving mutants without a port-level test (r32, `runs/r32_function_checks.rst`). One is the fold-only
  term of a subblock-sum clock-gate enable, which the scheduler as built never exercises alone. The other makes a
  slot's subblock read wait for any store's write-back, not only its own store's: it can delay only the start of
  a store that an idle slot takes, by one slot turn, and the specification leaves that time free. The write-back
  term of that read grant never blocks a read in any run, so removing it would survive as well.
- The `decide` run's fetch bursts make the earlier fetch order lose a step only at the present latencies. A later
  change of those latencies could stop the run from catching that fault without any run failing. Its closing line
  gives the number of jobs timed (248 in r32), which is worth watching.
- Small-block throughput is 0.697 against an ideal 0.727 coefficients a lane a cycle, because levels leave in
  decision order only from finished stores. It meets the goal of 0.5.
- The chain-bus comment in the SDC gives 841.75 - 295 = 521.75 ps; the 295 ps inside is what remains after the
  25 ps of uncertainty too. The SDC is an input of synthesis, so the comment was left until the next RTL change.
- The flow's constraints leave `scan_en` free, so global routing repairs clock-gating checks from `scan_en` at the
  functional period, which sign-off never times (the functional mode holds it at 0 and the shift mode runs at
  5.0 ns). In r12 those paths read -59.6 ps with the fitted wire values, and r22's final report -1.32 ps.
- Stage times at 14 threads on this machine, from r20 to r24 with other runs beside them: synthesis to the tree
  stage about 1 h, global routing 70.7 (r20) to 77.2 (r24) minutes, detailed routing 1 h 38 min (r24) to
  1 h 53 min, the eco stage 2 h 8 min (r21) to 2 h 17 min (r22), final report and GDS 17 to 20 minutes, sign-off
  57 (r22) to 61 (r24) minutes. In r26, with a 3-thread CI build beside it, synthesis to placement took 48 minutes,
  and global routing spent 19 minutes in pin access and 9 in routing before its repairs. In r28, from an empty build
  folder with nothing else running, synthesis to the tree took 75 minutes (synthesis 8, floorplan 5, global
  placement 20, placement 19, placement repair 4.5, tree 18.5) and global routing 18 minutes in pin access and 8 in
  routing (`runs/r28_release_attempt.rst`). In r29 global routing took 2 h 5 min, 76 minutes of it in timing
  repair (`runs/r29_r30_grt_whole_spef.rst`). In r31, from an empty build folder at 14
  threads (`runs/r31_mended_rtl_layout.rst`): synthesis to the tree 89 minutes, global routing 1 h 14 min,
  detailed routing 2 h 13 min, the eco stage with new cells 2 h 52 min (2 h 6 min of it the detailed route of the
  whole block), final report and GDS about 24 minutes, and the sign-off command 70 minutes with the own checks
  beside it. In r34 at 12 threads the fix stage took 59 minutes (its pin access 23 and its route 17), the final
  stage 19 minutes and the sign-off command 64 minutes with the own checks beside it. A whole `make signoff` has not been timed from an empty folder on an otherwise idle machine here. The scan shift simulation (30 minutes in
  r21, 62 in r22, 59 in r24, in Icarus) runs beside the sign-off command.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), the model's self-test and the
byte-for-byte check of the bench cases, the flow through global placement, the flow's own constraint, macro and
grid checks, `signoff run --early` on the placed database, and the floorplan and scan target check with its
bad-input runs. The sign-off command's checks run beside the flow steps. Once the block is placed, the early
sign-off runs beside the flow's checks, whose three modes run side by side, and the floorplan check follows
them. CI skips the flow's metric reports, which nothing in it reads. `.ci/run` installs what these need, calls
it on every core of the machine and prints its time. On a clean clone with an empty home, `.ci/run` (8 cores for
the flow, 6 sign-off jobs) passed in 1,387 s (23 min) at commit c2691e6 with nothing else running, in 2,302 s
(38 min) at commit 5cf6ac4 beside a 14-thread `make signoff` of the block, in 2,522 s at commit 153478a, and in
2,101 s (35 min) at commit 1d97b52 with nothing else running. With 3 cores for the flow and 2 sign-off jobs,
beside a 14-thread build of the block, `make ci` took 2,962 s at commit bf1fd07, and 2,367 s once the checks
after placement ran side by side and the reports were skipped. On every core, with the session's runs ended, CI
passed in 2,210 s at commit 5d87603 (the time that `.ci/run` printed). CI also runs the trunk check on its two
written fixtures (`make check-trunk-fixture`, seconds). Most of what is left is synthesis (about 5
minutes), global placement (about 20 minutes, mostly the timing-driven resizer) and the early sign-off (7 to 10
minutes in these runs), one after the other.

Other targets: `make synth`, `make floorplan`, `make global_place`, `make place`, `make place_repair`, `make cts`,
`make grt`, `make route` and `make final` build the block stage by stage under `build/rdoq/` (a stage reruns only
when the content of its inputs changes), `make signoff` builds to GDS and runs the sign-off command beside the
project's own checks (`make own-checks`: scan shift and four-state simulations, clock, trunk width, chain-path, pin, SLVT,
utilization, power feed point, Liberty view and two-instance stack checks, each with a `-bad` run that must be
rejected), `make views` writes the hand-off views to `build/rdoq/views/` (GDS, abstract LEF, a late and an early
Liberty view at each of SS, TT and FF, netlist, SPEF and both SDCs; `VIEWS_RESULTS` names another results folder to take them from),
`make check-liberty` compares the views with full-instance timing, `make check-stack` builds and times two
abutted instances (`STACK_RESULTS` names another results folder), `make eco` runs the repair after routing, `make fix`
the repair of the routed block in place after it (`make check-fix-wires-bad` shows its wire check rejecting a moved
register on a built eco database), `make correlate` compares estimated and
extracted parasitics, `make chain-detail` lists the worst chain outputs, and `make report-paths` prints the worst
path into each decision stage and the SLVT share. `LANES` (2 to 4, default 2)
and `NUM_CORES` are make variables.

Tools: OpenROAD and ORFS, Yosys with the slang front end, Verilator, Icarus Verilog (for the own gate-level
simulations), Python 3 and the `signoff` command, which is the project's sign-off and is needed to run the
checks.

## Documents

- `doc/spec.rst`: the specification, with the decision algorithm.
- `doc/interface.rst`: ports, bus formats, registers and ordering rules.
- `doc/floorplan.rst`: floorplan, pins and power grid with their derivations.
- `doc/design_review.rst`: the plan review findings and what covers each.
- `doc/integration.rst`: what the chip must do around the block: clocks, chain schedule, credits, mode decision, IR split.
- `doc/verification.rst`: the bench runs, the cases that cover store fit and zeroing, and coverage.
- `runs/`: the runs table and a record of each run that decided something.
