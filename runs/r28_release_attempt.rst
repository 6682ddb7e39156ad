r28: release attempt from an empty build folder, stopped in global routing
==========================================================================

How the run was made
--------------------

``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record`` in a fresh clone of main at commit
7478a83, with an empty build folder on a machine that had just started, at 19:55 UTC. Nothing else ran on the
machine until the stage of global routing. During the floorplan stage the clone was moved to commit 5619a39,
whose changes touch only the eco stage's script, a check target and a CI line, none of them an input of the
stages that this run reached.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - synthesis
     - 20:03
     - 8 min
   * - floorplan
     - 20:08
     - 5 min
   * - global placement
     - 20:28
     - 20 min
   * - placement (resizing, detailed placement)
     - 20:47
     - 19 min
   * - placement repair
     - 20:51
     - 4.5 min
   * - clock tree
     - 21:10
     - 18.5 min
   * - global routing
     - stopped by hand at 22:26
     - 76 min

Synthesis to the tree took 75 minutes. The tree stage split the same 136 gated leaf nets as r26 and ended with
hold +9.61 ps and setup +0.39 ps on the placement estimate (read again on its database in a separate session).

Global routing
--------------

Commit 7478a83 left the trunk on its global routes for the first global-route estimate, which feeds only the slew
and capacitance repair. That repair then took 183 s (r27: 2,517 s). Other steps: the hook 145 s (19 nets over
80 um, 23 buffers), pin access 1,057 s, global routing 462 s.

The timing repair then read ``No setup violations found`` at the 30 ps margin and found 16,465 endpoints under
the 15 ps hold margin, as r27 had. The hold repair ran at about 35 endpoints a minute; after 1,500 of them its
worst hold stood at +2.3 ps, and a pass over all 16,465 would have taken some 7 hours, so the stage was stopped.

Cause: the trunk's SPEF left every other net without wire
---------------------------------------------------------

From commit b2cc9ee the hook read the 25 trunk nets' placement estimate as SPEF after each global-route estimate.
The timer's ``read_spef`` replaces the parasitics of every net, not only of the nets in the file. Measured on this
run's tree database (``4_cts.odb``) with the placement estimate, in a scratch session:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ps)
     - Worst hold (ps)
     - Hold endpoints under 15 ps
   * - placement estimate
     - +0.39
     - +9.61
     - 3,608
   * - after reading the trunk nets' SPEF
     - +91.59
     - -29.82
     - 16,506
   * - every net written to SPEF, the trunk's blocks replaced by their placement estimate, read back whole
     - +0.39
     - +9.61
     - 3,608

The second row is the state in which r27 and r28 repaired: no data net carried wire, so setup looked 91 ps better
and hold 39 ps worse than it was. Hold repair on that state would have put buffers on paths that need none. The
third row shows that a whole file read back gives the estimate's own slacks, and its hold repair ran its 3,608
endpoints in about 90 s.

Corrections to earlier records
------------------------------

- r27's record says that setup held its 30 ps margin at global routing without repair and that hold repair
  converged from -29.8 to -5.9 ps. Both figures were read with no wire on any net but the trunk's, so they say
  nothing about the block; they are withdrawn.
- r26's and r27's records call the hold figures of the repair's progress lines "margin included". The resizer
  prints the worst hold slack itself, without the margin, so r26's stall was at -39.95 ps of slack.
- r27 put the slow repair of slew down to the trunk annotation; with this cause the annotation was a whole change
  of every net's parasitics, which the resizer then estimated again net by net.

Fix
---

Commit e81387f writes each global-route estimate after the first to SPEF, replaces the trunk nets' blocks with
their placement estimate (``flow/spef_nets.py --into``) and reads the whole file back. Writing, splicing and
reading took 33, 4 and 18 s a corner in the scratch session. Run r29 takes the flow on from this run's tree stage
with that fix.
