r29 and r30: global routing with the whole estimate read back
=============================================================

How the runs were made
----------------------

- r29: ``make eco NUM_CORES=14`` at commit e81387f in r28's build folder, from 22:33 UTC. make kept r28's stages up
  to the tree (inputs unchanged) and ran global routing, then began detailed routing at 00:40. The session's
  work ended during detailed routing, so the run has no routed database.
- r30, a trial: ``make grt NUM_CORES=8`` on branch ``cts-hold-15`` (commit e81387f plus one Makefile change), in
  a copy of r28's build folder, from 23:30 UTC, beside r29. The tree stage repairs hold to 15 ps, the margin of
  global routing, in place of the 10 ps of ``flow/config.mk``. It ran through global routing.

r29: global routing
-------------------

The hook took 156 s (19 nets over 80 um, 23 buffers), pin access 1,057 s (r28's log; about the same here),
global routing 551 s with no overflow, the repair of slew and capacitance 188 s (95 slew and 1 capacitance
violations, 153 buffers). Each later estimate was written whole, spliced and read back in 88 to 120 s::

    spef_nets: 25 of 132488 nets taken from .../5_1_grt_trunk_slow.spef into .../5_1_grt_route_merged_slow.spef
    grt_repair: every net read from its global-route estimate, the trunk from its placement estimate

Timing repair took 4,565 s. Setup started at -18.7 ps with 226 endpoints under the 30 ps margin and reached
+30.0 ps (219 cells resized, 184 of them by threshold voltage, 2 buffers). Hold found 4,355 endpoints under the
15 ps margin, with the worst at +8.6 ps (no endpoint below zero), and added 4,445 hold buffers at about 57 to
70 endpoints a minute. The stage took 2 h 5 min in all. The flow's report after the stage
(``5_1_grt.json``):

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - r26 (trunk on its global routes)
     - r29 (whole estimate, trunk from placement)
   * - Setup endpoints under the 30 ps margin before repair
     - 553
     - 226
   * - Hold endpoints under the 15 ps margin
     - 4,846
     - 4,355
   * - Worst hold before repair
     - about -47 ps
     - +8.6 ps
   * - Hold repair
     - stalled at -39.95 ps, stopped
     - 15.0 ps reached, 4,445 buffers
   * - Worst setup / hold after the stage
     - not reached
     - +30.7 / +14.0 ps, TNS 0
   * - Instances / utilization
     - not reached
     - 140,533 / 58.7%

In detailed routing the hook set the trunk rule and the DC gates' V1 guards::

    clock_trunk: rule rdoq_clock_trunk (0.16 um on M6 and M7, spacing 0.072 um) on 25 trunk nets
    route_gcells: 2380 V1 obstructions on DC clock-gate hooks

r30: the tree stage's hold margin at 15 ps
------------------------------------------

On the placement estimate the tree stage's repair found 5,571 endpoints under 15 ps and added 10,173 hold buffers
(+2.4% area) to reach 15.0 ps. Global routing then found 210 setup endpoints under 30 ps (repaired to +30.0 ps)
and 1,771 hold endpoints under 15 ps, against r29's 4,355. At its 10 ps margin the tree stage of r28 (which r29
kept) had found 3,476 endpoints and added 6,187 hold buffers, and r29's global routing 4,445 more (10,632 in all).
So the higher margin moves the hold work to the fast repair on the placement estimate and cuts global routing's
slow repair by 59% of its endpoints. r30's global routing added 1,845 hold buffers, so the two stages added 12,018
against r29's 10,632 (13% more). Its timing repair took 2,133 s against r29's 4,565 s; for part of that time it
shared the machine with r29's hold repair and detailed routing, so the times are not strictly comparable. The
stage took 1 h 30 min (r29: 2 h 5 min) and ended at +30.8 ps setup and +14.5 ps hold, TNS 0, with 141,905
instances at 58.9% utilization (r29: 140,533 and 58.7%), from the flow's report (``5_1_grt.json``). The hold repairs' buffer counts are the tool's closing lines (RSZ-0032); the
progress lines' buffer column restarts from zero whenever the resizer backs a buffer out.

What went unchecked
-------------------

- Neither run routed: ``check-trunk`` on a routed block, the eco stage's swaps in place, the final stage and
  sign-off did not run on this flow.
- Whether the 15 ps hold margin is needed at all was not re-examined: r24's block lost about 2.3 ps of hold from
  global routing to extraction once the port budgets' 9.4 ps is set aside, which a margin near 10 ps would hold.
