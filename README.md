# Oland-RDOQ

Oland-RDOQ is the transform-skip rate-distortion quantizer of a VVC encoder, hardened as the flat ASAP7 macro
`rdoq` for a 1.188 GHz compute clock. It takes 4x4 to 32x32 transform-skip blocks as beats of a chain bus, chooses
each coefficient's level against a rate table captured per coding unit, and returns each block's rate, distortion
and cost to the mode decision, which emits or drops the levels. Twelve instances are abutted in two columns of six.

![Routed block of run r18](runs/layout.png)

The picture shows the routed block of run r18: the six stores in two columns with their pins facing the central
band, the rate-table register files at the center, the placement density of the cells in color and the M4 and M7
shapes, with the chain band's M7 straps running north to south between the columns. The routed clock of the same
run is in `runs/r18_clock.png`.

## Targets and results

Figures come from the RTL of commit 76b95ef, which is frozen, and from the run named in each row (`runs/`). Run
r18 built the block in a clean clone from an empty build folder with the flow of commit d4963ad and ran
`make signoff NUM_CORES=10 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record`; its first stages were built by
earlier make commands at earlier commits and kept because their inputs were unchanged
(`runs/r18_release_run.rst` lists each command). The block is **not signed off**: the sign-off ended
`SIGNOFF OPEN rdoq (not signed off): 26 passed; open: slack, electrical`, with slack (hold at the chain inputs, and setup by 3.2 ps) and electrical (slew on five long nets)
open on the pending list, and the own checks miss the clock insertion delay at SS and the early clock-to-output
of the timing views. The repair after detailed routing stops the routing session (signal 11) in r16 and r18, so
r18's routed block is unrepaired; the route stage carries on with the database saved before the repair.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 841.75 ps | missed: WNS -3.2 ps, 1 endpoint (`u_emit.job_store[0]` to `insert_data[33]`); TT +93.0 ps, FF +130.6 ps | r18 |
| Hold | 0 ps at every corner | missed: -5.7 ps at SS, -8.0 ps at TT, -10.8 ps at FF (5, 8 and 18 endpoints, chain inputs `job_s_tag[0]` to `u_chain.tap_tag[0]` at worst) | r18 |
| Register clock | 4.0 ns | met (no failing reg_clk path in sign-off's slack check) | r18 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% OCV | in both SDCs; sign-off sdc passes | r18 |
| Port budgets (md, chain, register port) | 547, 295 (521.75 outside), 1,700 ps | met: worst chain path inside 209.6 ps at SS (job_s_data[136]) | `make check-chain-paths`, r18 |
| Clock insertion, skew and port registers | 350 ps, 80 ps, 25 ps | missed at SS: insertion 389.3 ps, skew 77.7 ps, port register +23.3 ps; FF met: 298.5, 70.2, +24.1 ps | `make check-clock`, r18 |
| Clock-pin slew and port skew (sign-off) | 60 ps at TT, 5% of the period | met | r18 |
| Slew and capacitance | Liberty limits | missed: slew over 320 ps on 58 pins at SS (worst 344.6 ps), 30 at TT, 61 at FF (359.7 ps), the loads of five long nets; capacitance met | r18 |
| SLVT share | at most 32% of cells | 3.8% of the logic cells | `make check-slvt`, r18 |
| Starting utilization | 54% | 54.05% | `make check-utilization`, r18 |
| Aspect ratio | 1.5:1, long edges north and south | 1.50 | r05 |
| Die area | at most 55,400 um2, the frozen netlist at 54% | 55,387.4 um2 | r18 |
| Chained pins | same layer and x north and south | 430 pairs on M5, none mismatched | `make check-pins`, r18 |
| Routing layers | M1 to M7 | signals on M2 to M7, the tree's upper nets on M6 and M7, nothing on M8 or M9; router checker 0 violations | r18 |
| DRC | no class of error beyond a stock block's | met on the deck's windows | r18 |
| Static IR drop | 3%, fed at the assumed M8 crossings | 2.05% | r18 |
| Equivalence of the final netlist | equal to the RTL | proved (sign-off rtl and equiv) | r18 |
| Timing views | within 10 ps of full-instance timing | missed: early clock-to-output up to 23.77 ps shorter than the view at SS (md_dist[26]), 17.61 at TT, 14.27 at FF; every other arc within 3.7 ps | `make check-liberty`, r18 |
| Two-instance stack | every seam path meets setup and hold at SS and FF | met: worst setup 364.5 ps at SS, worst hold 12.0 ps at FF, with 30 ps between the instances' clk pins | `make check-stack`, r18 |
| Throughput | block_cycles x lanes <= 2,048 | 704 x 2 = 1,408; small blocks 0.697 coefficients a lane a cycle | r18 |
| Bench | every run passes | passes | r18 |
| Coverage | 90% of lines and branches | 100% of lines and branches | r18 |
| Mutants | 26 of 30 and 14 of 20 | 100% and 95% | r18 |
| Power | recorded | 109.1 mW at TT on the sustained workload (clock 18.3, memories 54.0) | r18 |
| Cells | 121,000 planned (the first synthesis at LANES=2 gave 120,886; the estimate of about 50,000 left out the per-slot prefetch tables, the 64 job records and the pipelining) | 120,687 after synthesis, 129,649 placed cells at LANES=2 (146,981 after synthesis at LANES=4 in r01) | r18, r01 |
| Scan chains | 8, 0 to 6 on clk, 7 on reg_clk | 8 chains of 29,934 flops; shift simulation passes on the final netlist | r18 |

Figures that rest on the memories' typical-only timing views are estimates: every path into or out of a store
or register file, at every corner.

## Status

RTL freeze is declared at commit 76b95ef. Every run from r05 on uses that RTL, and a later change needs a reason
from a report, a review or a failing test.

Closed: the specification, interface and review table; the reference model and the generated bench cases; the
RTL at LANES=2 and its self-checking bench, which passes all eleven runs against the model with full line and
branch coverage; constraints for the functional and shift modes; the flow to GDS as scripted, content-stamped
stages (scan insertion and stitching, timing-driven global placement, chain output registers at their pins,
scripted clock tree with its upper nets on M6 and M7, wire values fitted to extraction, global routing with
repair margins, detailed routing on doubled gcells with a guard on the DC clock gates, fill, final report and
GDS); the clock tree's skew and port-register targets at SS and FF and its insertion at FF (r18); the sign-off
clock-pin slew and port skew (r18); the chain-path budgets (r18); DRC on the deck's windows and LVS by tracing
(r18); the hand-off views at SS, TT and FF (`make views`); the two-instance stack check (r18); the netlist's
equivalence with the RTL; static IR drop; the power feed points at the assumed M8 crossings; the project's own
sign-off checks, each seen to reject a bad input; `make signoff`, which rebuilds to GDS and runs the sign-off
command and the own checks; CI (`make ci`).

Open:

- The repair after detailed routing is a stage of its own (`make eco`, `flow/route_extract.tcl` and
  `flow/route_eco.tcl`), since in trial r16 and in r18 it stopped the routing session with signal 11. Run r19
  (commit be1dc24) repaired the routed block to setup +6.5 ps and hold +8.0 ps on the flow's extraction (465 cells
  changed, 928 nets to route again), and then the detailed router stopped the stage with DRT-1231 (a register's
  data pin without access point; `runs/r19_eco_stage.rst`). Since commit 5cf6ac4 the stage removes the wires of
  the net that the router names and routes again (then the signal wires around its cell, then every signal wire;
  at most nine attempts), and saves the globally routed database first. In run r20 (commit b5e407a for the eco
  stage) the first retry cleared the first pin, and the second attempt stopped in its third iteration at another
  untouched register's data pin; the third attempt stopped in its fourth iteration with DRT-0206, a connectivity
  error of the router, which fails the stage; each attempt costs a pin access pass of about 16 minutes on that
  machine. r20 has no final database or sign-off (`runs/r20_eco_retry.rst`). Finding all such pins in one pass
  before the detailed router, or routing every signal net again from global routes, is the next step, not
  written. Until a run passes the eco
  stage, `make signoff` at be1dc24 and later has not been seen to reach the final stage.
- Hold misses at the chain inputs (-10.8 ps at FF, 18 endpoints), setup by 3.2 ps on one `u_emit` endpoint, and
  slew on the loads of five long nets (up to 359.7 ps at FF): all three are what the repair after routing mends,
  and stand in `signoff/pending`.
- The threshold-voltage ECO of r18 met setup (+8.9 ps on the flow's extraction) but the GDS from its database
  missed 19 M2 shapes of the database (sign-off lvs), for a cause not found; it extracted in the session that
  wrote the database, which the eco stage no longer does. Whether the eco stage's GDS is whole is unchecked.
- Clock insertion at SS is 389.3 ps against 350 (`own:check-clock`). The tree's tuning limits of r18 cleared
  r13's 21 clock pins over 60 ps at TT, but r18's upper nets took 17 ps more than r13's at global routing and
  routing added 10 ps where r13 lost 16. Two trunk changes on r13's placement made the tree later
  (`runs/r14_r15_trunk_trials.rst`).
- The Liberty views hold one clock-to-output table, from late timing; early timing takes the low end of each cell
  pin's capacitance range, so the routed block's early clock-to-output is up to 23.77 ps shorter than the views at SS
  (`own:check-liberty`).
- Release 1.0 is tagged on r18 as it stands, not signed off. r18 was built by five make commands at successive
  commits, each keeping the earlier stages because their inputs were unchanged, not by one uninterrupted command.
- A surviving mutant without a port-level test: the fold-only term of a subblock-sum clock-gate enable, which
  the scheduler as built never exercises alone (`runs/r07_function_signoff.rst`).
- A claim can wait one slot turn in rare cases, which is not counted in `WAIT_COUNT` and not checked.
- Small-block throughput is 0.697 against an ideal 0.727 coefficients a lane a cycle, because levels leave in
  decision order only from finished stores. It meets the goal of 0.5.
- The chain-bus comment in the SDC gives 841.75 - 295 = 521.75 ps; the 295 ps inside is what remains after the
  25 ps of uncertainty too. The SDC is an input of synthesis, so the comment was left until the next RTL change.
- The flow's constraints leave `scan_en` free, so global routing repairs clock-gating checks from `scan_en` at the
  functional period, which sign-off never times (the functional mode holds it at 0 and the shift mode runs at
  5.0 ns). In r12 those paths read -59.6 ps with the fitted wire values.
- Timing in r18, with ten threads: synthesis to placement repair 28 minutes, the tree stage about 15, global
  routing 47.6 (its repair 24.7), detailed routing 67.2, the repair until it stopped about 13, final report and
  GDS about 10, sign-off about 27. The scan shift simulation (about 30 minutes in Icarus) runs beside the
  sign-off command.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), the model's self-test and the
byte-for-byte check of the bench cases, the flow through global placement, the flow's own constraint, macro and
grid checks, `signoff run --early` on the placed database, and the floorplan and scan target check with its
bad-input runs. The sign-off command's checks run beside the flow steps. `.ci/run` installs what these need,
calls it and prints its time. On a clean clone with an empty home, `.ci/run` (8 cores for the flow, 6 sign-off
jobs) passed in 1,387 s (23 min) at commit c2691e6 with nothing else running, and in 2,302 s (38 min) at commit
5cf6ac4 beside a 14-thread `make signoff` of the block.

Other targets: `make synth`, `make floorplan`, `make global_place`, `make place`, `make place_repair`, `make cts`,
`make grt`, `make route` and `make final` build the block stage by stage under `build/rdoq/` (a stage reruns only
when the content of its inputs changes), `make signoff` builds to GDS and runs the sign-off command beside the
project's own checks (`make own-checks`: scan shift and four-state simulations, clock, chain-path, pin, SLVT,
utilization, power feed point, Liberty view and two-instance stack checks, each with a `-bad` run that must be
rejected), `make views` writes the hand-off views to `build/rdoq/views/` (GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF and both SDCs; `VIEWS_RESULTS` names another results folder to take them from),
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
