r26: trial of the one-route flow, stopped in global routing's hold repair
========================================================================

How the run was made
--------------------

The flow of commits dc95e11 and 59e7638 on an empty build folder on this machine, at 14 threads, as one make
command per stage (``make place``, ``make place_repair``, ``make cts``, ``make grt``), with a 3-thread CI build
beside it for most of the time. The tree stage was stopped once by hand after its first minutes, when the split
of gated leaves (below) was added, and ran again. Global routing was started once with the old margins and no
hook, because a Makefile edit had missed (stopped after 5 minutes), and then with the flow of 59e7638.

What the flow changed against r24
---------------------------------

- Every net is held to 80 um of wire after placement, after the tree and before global routing
  (``MAX_WIRE_LENGTH``, derived in the floorplan document from the SS slew limit and r23's ``net12654``).
- The tree stage splits each gated leaf whose registers read more than the tree's leaf slew limit of 42 ps at SS
  on the placement estimate, before the tuning of early branches and leaves.
- Global routing repairs with 30 ps of setup margin and 15 ps of hold margin (r24: 25 and 10).
- The route stage sets the trunk rule before detailed routing, and the eco stage repairs by threshold-voltage
  swaps in place first (neither was reached).

Results by stage
----------------

Synthesis to placement took 48 minutes and gave r24's netlist. The placement repair found 2,565 nets over
80 um::

    [INFO RSZ-0034] Found 173 slew violations.
    [INFO RSZ-0037] Found 2565 long wires.
    [INFO RSZ-0038] Inserted 2953 buffers in 2578 nets.
    worst slack max 1.2

The tree stage split 136 gated leaves (``clock_split: 136 gated leaf nets over 42.0 ps at SS on the placement
estimate``), mostly gates of 21 to 28 registers, and each half went to a gate copy of its own. After its repair
the tree stage read setup +0.4 ps and hold +9.6 ps on the placement estimate.

Global routing's hook found 19 nets still over 80 um (23 buffers). Pin access took 1,156 s and global routing
528 s. Setup repair reached its 30 ps margin (``final ... 30.017``). Hold repair found 4,846 endpoints within the
15 ps margin and did not converge: after 1,660 iterations its worst hold slack stood at -39.953 ps (see the correction below)
on ``u_decision.dshift_q[10][2]$_DFF_P_/SI`` for over 1,000 iterations, with TNS at -4,018 ps. The stage was
stopped by hand 91 minutes after it started.

Why hold repair stalled
-----------------------

The stalled endpoint is a scan link between two neighbouring registers whose clocks part at the root. On the tree
stage's database (``4_cts.odb``) the same path reads:

.. list-table::
   :header-rows: 1

   * - Estimate (FF)
     - Root stage, capture
     - Level-1 stage, capture
     - Capture clock at the register
     - Hold slack
   * - Placement
     - 50.4 ps
     - 30.6 ps
     - 191.0 ps
     - +10.4 ps
   * - Global routing, default-width trunk
     - 65.0 ps
     - 61.1 ps
     - 256.5 ps
     - -18.9 ps

The launch clock reaches its register at 209.6 ps and the capture clock at 256.5 ps on the global-route estimate,
so the path needs 30 ps of delay on a link of 0.2 ps. The skew comes from the trunk nets' global routes at the
default width (``clk_level2_1`` alone adds 61.1 ps in the level-1 stage), which the routed trunk at its rule does
not keep. Global routing's repair therefore spends buffers on skew that detailed routing removes, and stalls
where setup leaves no room for them.

Fix for the next run
--------------------

Two ways of giving global routing's repair the routed trunk were tried on r26's tree-stage database:

- The rule set before global routing. Global routing then took over 40 minutes against 9 without it, dropped the
  rule on one net (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_level1_2``), as in run
  r21, and was stopped before its estimate could be read.
- The trunk's placement estimate read over the global-route estimate. The hook before global routing
  (``flow/grt_repair.tcl``) writes the placement estimate of every net to SPEF, keeps the 25 trunk nets
  (``flow/spef_nets.py``), and reads them over each estimate from global routing. This is the flow from the commit
  after this record, and run r27 tries it.

What went unchecked
-------------------

No database after the tree stage was kept. Detailed routing, the eco stage's swaps in place, the trunk width
check, the final stage and the sign-off did not run on this flow. The in-place path of the eco stage ran only as
a dry run on the tree stage's database with placement parasitics (6 threshold swaps, setup -3.4 to +0.4 ps, no
new cells needed), which shows that its commands run, not what they achieve on a routed block.

Correction (run r28)
--------------------

The resizer's progress lines print the worst hold slack itself: the stall above was at -39.95 ps of slack, not
"margin included" (``runs/r28_release_attempt.rst``).
