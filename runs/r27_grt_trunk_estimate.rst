r27: global routing with the trunk timed from its placement estimate
====================================================================

How the run was made
--------------------

``make grt NUM_CORES=14`` at commit b2cc9ee in r26's build folder, which kept r26's stages up to the tree
(their inputs were unchanged). Nothing else ran on the machine. The run was still going when the session
ended its work, so this record gives what its log showed until then.

What changed against r26
------------------------

The hook before global routing (``flow/grt_repair.tcl``) writes the placement estimate of every net to SPEF,
keeps the 25 trunk nets (``flow/spef_nets.py``, 57,889 bytes a corner), and wraps ``estimate_parasitics`` so
that every estimate from global routing is followed by those nets read as SPEF over it::

    grt_repair: trunk nets annotated from their placement estimate
    Took 32 seconds: estimate_parasitics -global_routing

Results so far
--------------

The hook took 129 s (19 nets over 80 um, 23 buffers), pin access 961 s and global routing 610 s, as in r26.
The repair of slew and capacitance after global routing took much longer than in r26: at 07:05 UTC, 33 minutes
after its start, it had 12,335 of about 132,000 nets left, where r26's took 192 s. The annotated trunk nets are
the only difference, so the timer's incremental updates over the SPEF annotation are the likely cause; this was
not checked.

With the trunk at its placement estimate, setup already held the 30 ps margin after the repair of slew
(r26: 553 endpoints under it), and hold repair started from a smaller deficit and converged, where r26's stalled::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 16468 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -29.824 | -5494.714 | u_emit.emission_fifo[27][5]$_DFFE_PP_/SI
          120 |       0 |       0 |            0 |    +0.0% | -10.678 | -3595.545 | u_decision.u_rate_table.active[1265]$_DFF_P_/SI
          330 |       0 |       0 |            0 |    +0.1% |  -5.881 | -1992.616 | u_decision.g_lane[0].u_lane.sign_d2$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Global routing, figures with the margins
     - r26 (trunk at its global routes)
     - r27 (trunk at its placement estimate)
   * - Setup endpoints under the 30 ps margin
     - 553, repaired to +30.0 ps
     - none
   * - Hold endpoints under the 15 ps margin
     - 4,846
     - 16,468
   * - Worst hold at the start of its repair
     - about -47 ps
     - -29.8 ps
   * - Worst hold after 330 iterations
     - -39.95 ps (stalled from about iteration 600 on)
     - -5.9 ps (7 minutes)

More endpoints sit inside the hold margin because the placement estimate of the trunk is faster and more even
than its default-width global routes, which moves many paths' skew. The repair was at iteration 330 at 07:20 UTC,
when the session's work ended.

What went unchecked
-------------------

The run did not finish in the session: no global-routing database, no detailed routing and no sign-off came of
it. Whether the repair of slew with the annotation gives the same buffers as without it was not compared.

Correction (run r28)
--------------------

The timer's ``read_spef`` replaces every net's parasitics, so after the trunk's SPEF was read no other net
carried wire. The setup and hold figures above were read in that state and are withdrawn, and the hold figures
are the worst slack itself, not slack with the margin included. ``runs/r28_release_attempt.rst`` gives the
measurement and the fix.
