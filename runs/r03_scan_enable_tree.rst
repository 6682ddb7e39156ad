r03: repair_design stalls on scan_en too
========================================

With the timing-driven placer off (r02), global placement finished in 7 minutes, but ``repair_design`` after it
stalled the same way: it repaired 89,000 of about 123,000 nets in 6 minutes and then made no progress for 10
minutes, again inside ``sta::ReduceToPi::reducePiDfs``. A fanout count on the placed database showed one signal
net far above all others::

    net628 27518 SIGNAL          (scan_en after its port buffer)
    clk 8407 SIGNAL
    u_decision.u_rate_table.g_active_slot[3].table_clk 639 SIGNAL

Fix: ``flow/scan_enable.tcl``, run at the end of the stitch after global placement, drives the SE pins through a
two-level buffer tree built by location. Leaf buffers serve 15 um bins and branch buffers 60 um bins of leaves,
each placed at the centroid of its loads. On this database it gave 198 leaves and 18 branches, with at most 342
pins on a leaf net, so ``repair_design`` only sizes and buffers ordinary nets.
