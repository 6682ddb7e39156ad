# Oland-RDOQ

Oland-RDOQ is the transform-skip rate-distortion quantizer of a VVC encoder, hardened as the flat ASAP7 macro
`rdoq` for a 1.188 GHz compute clock. It takes 4x4 to 32x32 transform-skip blocks as beats of a chain bus, chooses
each coefficient's level against a rate table captured per coding unit, and returns each block's rate, distortion
and cost to the mode decision, which emits or drops the levels. Twelve instances are abutted in two columns of six.

![Routed block of the release run r24](runs/layout.png)

The picture shows the routed block of the release run r24 (made from run r22's database, which is byte for byte
r24's; the picture of r24's differs in no pixel): the six stores in two columns with their pins facing the central
band, the rate-table register files at the center, the placement density of the cells in color and the M4 and M7
shapes, with the chain band's M7 straps running north to south between the columns. The routed clock of the same
block is in `runs/r22_clock.png` (runs r21's and r18's in `runs/r21_clock.png` and `runs/r18_clock.png`; run r23's wide-rule trunk, which was not signed off, in `runs/r23_clock.png`).

## Targets and results

The layout figures below come from the RTL of commit 76b95ef and from the run named in each row (`runs/`). Commit
f340c50 changed the RTL for three faults and put the memories' derate on their setup and hold checks (see Status).
The block of that RTL and those constraints was built in run r31 and failed sign-off (setup at SS -9.9 ps on 13
endpoints, hold at FF -5.4 ps on three) and the project's clock check (see Open), so the layout rows are still
those of release 1.0's block. The function rows (bench, coverage, mutants, throughput) are of the present RTL. The release run r24
(`runs/r24_release_run.rst`) built the block from an empty build folder in a fresh clone at 14 threads, as three make commands on that one build folder, because the stages' times added up, with other runs
beside them, to more than a working session: synthesis to global routing at commit a8498e1, detailed routing at 1ef5577, and
`make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record` at commit 7c0c70c for the eco and final
stages, the views, the sign-off command and the own checks; each command kept the stages before it because their
inputs were unchanged, and no commit in between changes those stages' inputs. The release is commit 7c0c70c (see
Releases below). r24's placement, tree, routed, eco and final databases are byte for byte those of runs r20 and r22, and
its `runs/signoff.csv` is r22's. The sign-off command ended
**`SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`**. Setup, hold,
slew, capacitance and clock-pin slew pass at every corner, and DRC, LVS, equivalence, IR drop and the gate-level
runs pass. One target of the requirements is still missed, by the project's own check: the clock insertion delay
at SS, 387.9 ps against 350 (`own:check-clock` on the pending list), so `make signoff` ends in error on the own
checks. Every other own check passes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 841.75 ps | met: WNS +4.4 ps (`u_sched.select_same` to `u_sched.look_table[1]`); TT +93.3 ps, FF +132.7 ps | r24 |
| Hold | 0 ps at every corner | met: +28.2 ps at SS, +14.4 ps at TT, +2.6 ps at FF (a scan-input path of the neighbor state) | r24 |
| Register clock | 4.0 ns | met (no failing reg_clk path in sign-off's slack check) | r24 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% OCV; memories 10% | in both SDCs; sign-off sdc passes; the memories' 10% on their delays in r24, and from commit f340c50 on their setup and hold checks too | r24 |
| Port budgets (md, chain, register port) | 547, 295 (521.75 outside), 1,700 ps | met: worst chain path inside 218.8 ps at SS (job_s_data[135]) | `make check-chain-paths`, r24 |
| Clock insertion, skew and port registers | 350 ps, 80 ps, 25 ps | missed at SS: insertion 387.9 ps; skew 75.0 ps and port register -22.1 ps met; FF met: 296.6, 67.7, +20.9 ps | `make check-clock`, r24 |
| Clock-pin slew and port skew (sign-off) | 60 ps at TT, 5% of the period | met: 53.8 ps, none of 29,934 register clock pins over; port skew 22.1 ps at SS | r24 |
| Slew and capacitance | Liberty limits | met: worst slew 308 ps of 320 at SS, capacitance 19.36 fF of 23.04 at FF | r24 |
| SLVT share | at most 32% of cells | 3.8% of the logic cells | `make check-slvt`, r24 |
| Starting utilization | 54% | 54.05% | `make check-utilization`, r24 |
| Aspect ratio | 1.5:1, long edges north and south | 1.50 | r05 |
| Die area | at most 55,400 um2, the frozen netlist at 54% | 55,387.4 um2 | r24 |
| Chained pins | same layer and x north and south | 430 pairs on M5, none mismatched | `make check-pins`, r24 |
| Routing layers | M1 to M7 | signals on M2 to M7, nothing on M8 or M9; router checker 0 violations | r24 |
| DRC | no class of error beyond a stock block's | met on the deck's windows; the GDS holds every wire, via and pin of the database | r24 |
| Static IR drop | 3%, fed at the assumed M8 crossings | 2.05% | r24 |
| Equivalence of the final netlist | equal to the RTL | proved (sign-off rtl and equiv) | r24 |
| Timing views | within 10 ps of full-instance timing | met: late and early views of each corner within 3.68 ps at SS, 3.14 at TT, 2.92 at FF (late clock-to-output of md_valid); early clock-to-output within 3.23 ps | `make check-liberty`, r24 |
| Two-instance stack | every seam path meets setup and hold at SS and FF | met: worst setup 366.3 ps at SS, worst hold 22.0 ps at FF, with 30 ps between the instances' clk pins | `make check-stack`, r24 |
| Throughput | block_cycles x lanes <= 2,048 | 704 x 2 = 1,408; small blocks 0.697 coefficients a lane a cycle | r32 |
| Bench | every run passes | all twelve runs pass | r32 |
| Coverage | 90% of lines and branches | 100% of lines (1,575) and branches (474) | r32 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | r32 |
| Power | recorded | 109.2 mW at SS on the sustained workload (clock 18.4, memories 54.0) | r24 |
| Cells | 121,000 planned (the first synthesis at LANES=2 gave 120,886; the estimate of about 50,000 left out the per-slot prefetch tables, the 64 job records and the pipelining) | 120,687 after synthesis, 131,628 placed cells at LANES=2 (129,649 before the eco stage's repair) (146,981 after synthesis at LANES=4 in r01) | r24, r01 |
| Scan chains | 8, 0 to 6 on clk, 7 on reg_clk | 8 chains of 29,934 flops; shift simulation passes on the final netlist | r24 |

Figures that rest on the memories' typical-only timing views are estimates: every path into or out of a store
or register file, at every corner.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Run | Sign-off verdict | Open misses |
|---|---|---|---|---|
| 1.0 | 7c0c70c | r24 | SIGNOFF PASS rdoq, 28 passed | clock insertion at SS, 387.9 ps against 350 (`own:check-clock`) |

Release 1.1, which is to sign off the RTL of commit f340c50 and meet the insertion target, has not been made. Its
run r31, begun from an empty build folder, ended with `SIGNOFF FAIL` on slack (setup at SS, hold at FF) and missed the clock
insertion, skew and port-register targets (see Open). The earlier attempt r28, on the RTL of 76b95ef, was stopped
in global routing (`runs/r28_release_attempt.rst`).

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
routing with the split of the slowest gated leaf clock nets, final report and GDS); the sign-off command's verdict,
SIGNOFF PASS with nothing pending under it (release run r24): setup, hold, slew and capacitance at every corner, clock-pin slew
and port skew, DRC on the deck's windows and LVS by tracing, equivalence, IR drop, power and the gate-level runs;
the clock tree's skew and port-register targets at SS and FF and its insertion at FF (r24); the chain-path budgets
(r24); the hand-off views, late and early at SS, TT and FF (`make views`), within 10 ps of full-instance timing
(r24); the two-instance stack check (r24); the power feed points at the assumed M8 crossings; the project's own
sign-off checks, each seen to reject a bad input; `make signoff`, which rebuilds to GDS and runs the sign-off
command and the own checks; CI (`make ci`); release 1.0 (commit 7c0c70c, run r24).

Open:

- The block of the present RTL and constraints (commit f340c50) is not signed off. Run r31
  (`runs/r31_mended_rtl_layout.rst`), one `make signoff` from an empty build folder in a fresh clone, taken up
  again at the eco stage after three mends of that stage (commits 4e73c59, cf8bf4b and 6e9f2ee) and one change
  (3c8d293), routed clean twice and ended with
  **`SIGNOFF FAIL`** on slack alone. Setup at SS is -9.9 ps on 13 endpoints, all from `u_sched.residual_store[2]`
  through a 129-load placement buffer (`place13632`) to `u_sched.step_residual`; hold at FF is -5.4 ps on three
  endpoints, the worst the scan input of `u_store1.write_data_q[46]`. Setup at TT (+94.9 ps) and FF, and hold at
  SS (+29.8 ps) and TT (+12.4 ps) pass, and so do the command's 27 other sections (DRC, LVS, equivalence, IR
  drop, gate-level runs among them). The eco stage repaired setup to its 8 ps margin and hold to its 12 ps
  margin, hold on the placement estimate of the nets that it changed, and then routed the whole block again,
  which took those margins. Of the own checks only the clock check fails, at both corners: insertion 408.1 ps at
  SS (350), skew 93.0 ps (80) and a port register +28.0 ps from the mean (25), and at FF the port register at
  +30.0 ps. The trunk carries its 0.16 um rule (`make check-trunk` passes); the cause of the slower tree is not
  yet diagnosed. Until the block of f340c50 passes, the layout figures above and release 1.0 are of the RTL of
  76b95ef, and the memories' checks carry their 10% derate on no signed-off block.
- A repair of r31's routed block in place was tried as run r33 (`runs/r33_route_fix_trial.rst`,
  `flow/route_fix.tcl`, not a stage of the flow). 69 threshold-voltage swaps took functional setup at SS from
  -9.9 to +7.5 ps on the flow's extraction, which read the same -9.9 ps as sign-off, and 105 hold buffers took
  hold to +9.2 ps on their placement estimate; the detailed route of the changed nets then stopped at its first
  pass with DRT-1231 on a pin that the repair had not touched, so no repaired block was written or timed.
- The eco stage's in-place path cannot keep the route stage's wires once it swaps a cell: the end of the
  incremental global route that it holds open around the swaps removes the detailed wires of every net on a
  swapped cell (r31, and a scratch session on one swap). The stage then counts the loss as a cause and routes the
  whole block again. No stage repairs hold or slew after that route.
- Clock insertion at SS is 387.9 ps against 350 on the signed-off block (`own:check-clock`, release run r24, as
  in r22), so the block is not fully signed off. The target is reachable: run r23 (`runs/r23_trunk_rule.rst`)
  routed the 25 trunk nets at a rule of 0.16 um on M6 and M7 and measured 307.7 ps at SS and 227.1 ps at FF, with
  skew 65.6 and 58.6 ps and every own check passing. Its block failed sign-off on two causes that its record
  diagnoses: the repair before the eco stage's second route timed the trunk from placement (setup -13.6 ps at SS),
  and that route took one pin's slew from 281.5 to 334.9 ps (`_149833_/A2`, a 102 um net on one BUFx3). Attempts
  that missed the target, each with its record: r12 (`runs/r12_tree_layers_fitted_rc.rst`), r14 and r15
  (`runs/r14_r15_trunk_trials.rst`). Run r25 (`runs/r25_trunk_rule_route.rst`) set the rule in the route stage
  and routed clean after iteration 7.
- The flow from commit dc95e11 on addresses both causes, and has not yet reached sign-off. It sets the trunk rule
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
- The worst hold at sign-off is +2.6 ps at FF, on a scan-input path of the decision stage's neighbor state;
  setup at SS is +4.4 ps. Both pass with little margin.
- In release 1.0 the eco stage repairs the routed block and then routes it all again in detail (2 h 17 min at
  14 threads in r22), since an incremental detailed route over kept wires stopped with DRT-1231 in runs r19 and
  r20 and with DRT-0206 in r20 (`runs/r19_eco_stage.rst`, `runs/r20_eco_retry.rst`). The stage from dc95e11 on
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
  beside it. A whole `make signoff` has not been timed from an empty folder on an otherwise idle machine here. The scan shift simulation (30 minutes in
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
abutted instances (`STACK_RESULTS` names another results folder), `make eco` runs the repair after routing, `make correlate` compares estimated and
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
