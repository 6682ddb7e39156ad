# Oland-RDOQ

Oland-RDOQ is the transform-skip rate-distortion quantizer of a VVC encoder, hardened as the flat ASAP7 macro
`rdoq` for a 1.188 GHz compute clock. It takes 4x4 to 32x32 transform-skip blocks as beats of a chain bus, chooses
each coefficient's level against a rate table captured per coding unit, and returns each block's rate, distortion
and cost to the mode decision, which emits or drops the levels. Twelve instances are abutted in two columns of six.

![Placement density of run r05](runs/layout.png)

The picture shows the placement density of run r05 (commit 76b95ef) after detailed placement: the six stores in
two columns with their pins facing the central band, the two rate-table register files at the center, the chained
pins along the north and south edges and the M7 supply straps.

## Targets and results

Figures come from commit 76b95ef unless a row says otherwise: the bench and mutants from `signoff run
signoff/rdoq.toml --only lock,design,bench,mutants`, layout figures from runs r05 and r06 (`runs/`). The block is **not
signed off**: the clock tree, routing and the full sign-off have not been run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 841.75 ps, WNS >= -42 ps after placement | WNS -8.7 ps, TNS -32.7 ps, 10 endpoints after repair_timing (-91.2 ps before) | r06 |
| Decision loop stages D1 to D4 | about 650 ps of logic | worst slack -1.6, +1.1, +35.0, +2.4 ps | r06 |
| Register clock | 4.0 ns | no failing endpoint in the register port | r06 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% OCV | in both SDCs; `signoff --early` sdc 21 of 21 | clean-clone `make ci` of 9034346 |
| Port budgets (md, chain, register port) | 547, 295 (521.75 outside), 1,700 ps | in the SDC from the mean arrival; one md output misses with ideal clocks | r06 |
| Clock insertion and skew | 350 ps, 80 ps | no tree built | none |
| SLVT share | at most 32% of cells | 8.6% (10,601 of 123,459) | r06 |
| Starting utilization | 54% | 54.03% (core 284.31 x 189.54 um) | r05 |
| Aspect ratio | 1.5:1, long edges north and south | 1.50 | r05 |
| Chained pins | same layer and x north and south | 430 pairs on M5, checked by `check_floorplan.py` | clean-clone `make ci` of 9034346 |
| Routing layers | M1 to M7 | flow settings M2 to M7, nothing on M8 or M9 | not routed |
| Static IR drop | 3% | not run | none |
| Throughput | block_cycles x lanes <= 2,048 | 704 x 2 = 1,408; small blocks 0.697 coefficients a lane a cycle | bench |
| Bench | every run passes | 10 of 10 runs, 14 of 14 items | bench |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | signoff mutants on 76b95ef |
| Cells | about 50,000 planned | 118,694 after synthesis and 123,460 placed at LANES=2 (146,981 at LANES=4 in r01) | r05, r01 |
| Scan chains | 8, 0 to 6 on clk, 7 on reg_clk | 8 stitched: 4,242 to 4,244 flops on each clk chain, 83 on chain 7 | r05 |

## Status

Closed: the specification, interface and review table; the reference model and the generated bench cases; the
RTL at LANES=2 and its self-checking bench, which passes all ten runs against the model; constraints for the
functional and shift modes; the flow through detailed placement with the scan swap and stitch, the scan-enable
tree, the floorplan, pins and power grid as scripts; placed setup timing at SS within the -42 ps allowed before
the clock tree (r06); CI (`make ci`), which passes on a clean clone.

Open:

- Setup timing after placement and repair is 8.7 ps short on 10 endpoints (scheduler, one decision register, one
  md output), within the -42 ps allowed before the clock tree (`runs/r06_place_repair.rst`). Hold and the fast
  corner are not timed yet. `repair_timing` takes about 35 minutes on this design.
- The cell count is 2.4 times the plan's estimate at the smallest allowed LANES (`runs/r01_first_synthesis.rst`).
  The locked limits plan 100,000 cells, twice the requirements' estimate; this is listed in `signoff/pending`.
- Clock tree, routing, GDS, the full sign-off run, the project's own sign-off scripts (scan shift simulation,
  four-state simulation, clock and chain checks) and the hand-off views are not built.
- Surviving mutants, each still without a port-level test: in the neighbor state, a coded-subblock flag of one
  row segment of one slot held at 1 (a case with larger blocks and zeroed subblocks in every slot and row should
  show it); in the subblock sums, the fold-only term of a slot's clock-gate enable, reached only when the zeroing
  step is separated from the subblock's last diagonal step, which the scheduler never does; in an earlier draw, a
  store read refused during any level write-back, which only delays a slot's first read from idle by four cycles,
  a latency the specification does not give.
- No bench case fills a store to exactly 64 words and then sends a header, the case in which the fit check used to
  wrap. A claim can now wait one slot turn in rare cases, which is not counted in `WAIT_COUNT` and not checked.
- Small-block throughput is 0.697 against an ideal 0.727 coefficients a lane a cycle, because levels leave in
  decision order only from finished stores. It meets the goal of 0.5.
- `make ci` takes about 40 minutes, not 20.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and mutants), the model's self-test and the
byte-for-byte check of the bench cases, the flow through global placement, the flow's own constraint, macro and
grid checks, `signoff run --early` on the placed database, and the floorplan and scan target check with its
bad-input runs. `.ci/run` installs what these need and calls it.

Other targets: `make synth`, `make floorplan`, `make global_place`, `make place` and `make place_repair` build
the block stage by stage under `build/rdoq/` (a stage reruns only when the content of its inputs changes), and
`make report-paths` prints the worst path into each decision stage and the SLVT share. `LANES` (2 to 4, default 2)
and `NUM_CORES` are make variables.

Tools: OpenROAD and ORFS, Yosys with the slang front end, Verilator, Python 3 and the `signoff` command, which
is the project's sign-off and is needed to run the checks.

## Documents

- `doc/spec.rst`: the specification, with the decision algorithm.
- `doc/interface.rst`: ports, bus formats, registers and ordering rules.
- `doc/floorplan.rst`: floorplan, pins and power grid with their derivations.
- `doc/design_review.rst`: the plan review findings and what covers each.
- `doc/integration.rst`: what the chip must do around the block: clocks, chain schedule, credits, mode decision, IR split.
- `runs/`: the runs table and a record of each run that decided something.
