r02: timing-driven global placement stalls on scan_en
=====================================================

The first global placement of the two-lane netlist (``make global_place``, 8 threads) ran its timing-driven
phase for over 30 minutes without finishing one repair pass. The log stopped at::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 256, overflow: 0.632, keep resizer changes at: 1, HPWL: 750450912
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    115782

A stack trace of the process showed it deep in ``sta::ReduceToPi::reducePiDfs``, the reduction of a net's
estimated parasitics to a pi model. After the scan swap ``scan_en`` reaches the SE pin of all 26,912 scan flops, so
its estimated Steiner tree is enormous, and the timing-driven placer's resizer reduces it again at every look.

Fix: global placement runs without the timing-driven resizer (``GPL_TIMING_DRIVEN = 0``), and ``repair_design``
after global placement buffers ``scan_en`` and the other high-fanout nets once. The run was stopped and started
again from synthesis, because the setting sits in ``flow/config.mk``, which every stage reads.

Not known yet: how much setup slack timing-driven placement would have gained.
