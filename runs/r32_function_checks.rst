r32: function checks of the mended RTL
======================================

``signoff run signoff/rdoq.toml --only lock,design,bench,coverage,mutants -j 2`` ran on commit 2a5bb2f, whose RTL
is that of f340c50: the record freed at the next edge after a drop, the register read held through ``rst_n``, and
the table fetch in turn. The bench has twelve runs, with ``drops`` new and new steps in ``reset`` and ``decide``::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 943 s
            note: survivor 30 (all): rtl/rdoq_sched.sv:614: 'wb_store == request_store[n]' stuck at 1, in the
            logic of u_sched.request_grant
            note: survivor 100 (control): rtl/rdoq_subblock.sv:301: bit 0 of a constant inverted in
            'fold_slot_d6 == 2'(s)', in the logic of u_decision.u_subblock.g_sums[1].u_gate.enable
    figures: bench_lanes=2 bench_cycles=15271 bench_block_cycles=704 bench_small_coeff_rate_milli=697

The machine was running the tree stage of r31 beside it, so the check times are long. The twelve runs took
6.4 s of simulation together.

Each new test was run on the RTL before the mends (f7dca02's ``rtl/``) and on f340c50's:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of f7dca02
     - RTL of f340c50
   * - ``drops``
     - ``BENCH FAIL drops: header of job 65 captured 1 edge after the drop of job 1, to be taken: OVERRUN_COUNT
       expected 0, got 1``
     - passes; headers at 1 to 4 edges taken, at 0 edges refused, for each of the three freeing decisions
   * - ``reset``
     - ``BENCH FAIL reset: read of 0x13 with rst_n falling 2.3 clk cycles after the request edge, low 21 cycles,
       answered while rst_n was low: expected 00000001, got 00000000``
     - passes; 56 reads, 24 answered before ``rst_n`` fell, 25 while it was low, 7 after it rose
   * - ``decide``
     - ``BENCH FAIL decide: store 122, job 4 of the store (id 58, entry 313): 48 cycles after job 57, expected 44``
       (the same with only ``rdoq_sched.sv`` taken from f7dca02)
     - passes; 248 jobs in 151 stores timed at 44 cycles a subblock

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (76b95ef's RTL, eleven runs)
     - r32 (f340c50's RTL, twelve runs)
   * - Lines covered
     - 1,577 of 1,577
     - 1,575 of 1,575
   * - Branches covered
     - 473 of 473
     - 474 of 474
   * - Mutants caught, all modules
     - 30 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - bench_cycles, block_cycles, small-block rate
     - 15,271, 704, 0.697
     - 15,271, 704, 0.697

The control survivor is the one of r07, the fold-only term of a subblock-sum clock-gate enable. The new survivor
makes a slot's subblock read wait for any store's write-back rather than only its own store's. It was made by hand
in a scratch copy and all twelve runs pass with it, with the same figures. Probes in that copy showed why: a slot
sets its next read at its last diagonal step and has four cycles of slack before the next subblock's first step
needs the word, and only one other slot's write-back can fall in that window, so an ahead read waited at most one
cycle (352 of 4,660 reads did). The read of a store that an idle slot takes has no slack, and there the mutant can
delay the store by one slot turn, which moved two stores' results by 4 cycles (in ``sizes`` and ``decide``). The
specification leaves the time from a close to the start of an idle slot's store free, so no port-level test may
require it. The same probes showed that the write-back term never blocks a read in any run, since each store is
run by one slot and a read is requested when only another slot can be writing back.

Not run here: the gate-level runs (``gatesim``), which need the layout's netlist.
