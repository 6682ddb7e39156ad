# Oland-RDOQ

Oland-RDOQ is the transform-skip rate-distortion quantizer of a VVC encoder, hardened as the flat ASAP7 macro
`rdoq` for a 1.188 GHz compute clock. It takes 4x4 to 32x32 transform-skip blocks as beats of a chain bus, chooses
each coefficient's level against a rate table captured per coding unit, and returns each block's rate, distortion
and cost to the mode decision, which emits or drops the levels. Twelve instances are abutted in two columns of six.

![Layout after global placement](runs/layout.png)

The picture shows the placement density of run r04 (commit 9034346) after detailed placement: the six stores in
two columns with their pins facing the central band, the two rate-table register files at the center, the chained
pins along the north and south edges and the M7 supply straps.

## Targets and results

Figures come from commit 9034346 unless a row says otherwise: the bench and mutants from `signoff run
signoff/rdoq.toml --only lock,design,bench,mutants`, layout figures from run r04 (`runs/`). The block is **not
signed off**: the clock tree, routing and the full sign-off have not been run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 841.75 ps, WNS >= -42 ps after placement | WNS -390.2 ps, TNS -489.5 ns (before repair_timing) | r04 |
| Decision loop stages D1 to D4 | about 650 ps of logic | worst slack -89.7, -1.9, +6.4, +24.8 ps | r04 |
| Register clock | 4.0 ns | no failing endpoint on reg_clk | r04 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% OCV | in both SDCs; `signoff --early` sdc 21 of 21 | CI run of 9034346 |
| Port budgets (md, chain, register port) | 547, 295 (521.75 outside), 1,700 ps | in the SDC from the mean arrival; not timed with a tree | CI run of 9034346 |
| Clock insertion and skew | 350 ps, 80 ps | no tree built | none |
| SLVT share | at most 32% of cells | 10.3% (12,479 of 120,887) before repair_timing | r04 |
| Starting utilization | 54% | 53.94% (core 282.69 x 188.46 um) | r04 |
| Aspect ratio | 1.5:1, long edges north and south | 1.50 | r04 |
| Chained pins | same layer and x north and south | 430 pairs on M5, checked | r04 (`check_floorplan.py`) |
| Routing layers | M1 to M7 | flow settings M2 to M7, nothing on M8 or M9 | not routed |
| Static IR drop | 3% | not run | none |
| Throughput | block_cycles x lanes <= 2,048 | 704 x 2 = 1,408; small blocks 0.697 coefficients a lane a cycle | bench |
| Bench | every run passes | 10 of 10 runs, 14 of 14 items | bench |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 19 of 20 | CI run of 9034346 |
| Cells | about 50,000 planned | 116,102 after synthesis at LANES=2 (146,981 at LANES=4) | r04, r01 |
| Scan chains | 8, 0 to 6 on clk, 7 on reg_clk | 8 stitched: 4,133 to 4,138 flops on each clk chain, 83 on chain 7 | r04 |

## Status

Closed: the specification, interface and review table; the reference model and the generated bench cases; the
RTL at LANES=2 and its self-checking bench, which passes all ten runs against the model; constraints for the
functional and shift modes; the flow through detailed placement with the scan swap and stitch, the scan-enable
tree, the floorplan, pins and power grid as scripts; CI (`make ci`), which passes on a clean clone.

Open:

- Setup timing after placement misses by 390 ps. The decision loop is within 90 ps; almost all failing endpoints
  are in the control units (intake 1,768, scheduler 713, emission 36), led by the scheduler's record lookup.
- The cell count is 2.3 times the plan's estimate at the smallest allowed LANES (`runs/r01_first_synthesis.rst`).
- Clock tree, routing, GDS, the full sign-off run and the hand-off views are not built.
- Two mutants survive. In the scheduler, a store read refused during any level write-back (`rdoq_sched.sv`,
  `request_grant`) only delays a slot's first read from idle by four cycles, which the specification gives no
  figure for. In the subblock sums, the fold-only term of a slot's clock-gate enable is reached only when the
  zeroing step is separated from the subblock's last diagonal step, which the scheduler never does.
- Small-block throughput is 0.697 against an ideal 0.727 coefficients a lane a cycle, because levels leave in
  decision order only from finished stores; it meets the goal of 0.5.
- `make ci` takes about 40 minutes, not 20: synthesis takes 8 and the early sign-off 5.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and mutants), the model's self-test and the
byte-for-byte check of the bench cases, the flow through global placement, the flow's own constraint, macro and
grid checks, `signoff run --early` on the placed database, and the floorplan and scan target check with its
bad-input runs. `.ci/run` installs what these need and calls it.

Other targets: `make synth`, `make floorplan`, `make global_place`, `make place` build the block stage by stage
under `build/rdoq/` (a stage reruns only when the content of its inputs changes). `LANES` (2 to 4, default 2)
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
