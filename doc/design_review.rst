Design review
=============

The plan was reviewed twice by reading it against the requirements, before any RTL existed. Each finding below
gives the failing case, its severity, what was changed, and the bench run or flow run that covers it. Bench runs are
named by their ``+test=`` value. The state of each run is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 32x32 job switch needs 67 to 70 store accesses in 64 cycles when the finished job's levels are copied to a
       fixed finished store, so job beats are lost.
     - high
     - The six stores form a pool and a running store becomes finished in place, so nothing is copied. Loading,
       running and finished stores are always different stores, so their ports never meet.
     - ``workload``, with ``DROP_COUNT`` read as 0 at the end
   * - 2
     - Jobs that lose a beat, or that are open when ``rst_n`` is pulsed, are never closed, and the other eleven
       instances wait for their costs.
     - high
     - Beats are taken from the eighth edge after ``rst_n`` rises. The chip aborts the instance's open jobs, reloads
       six credits and resends its tables. A job with a missing or bad beat ends with ``md_abort``.
     - ``reset`` (beats at the seventh and eighth edges), ``errors``
   * - 3
     - Two fixed finished stores deadlock two instances through the mode decision when their small jobs take each
       other's stores.
     - high
     - Every cost goes out at the job's last step whatever the stores hold. Finished stores belong to the pool and
       free on emit or drop, which come in cost order.
     - ``decide``, with long answer delays
   * - 4
     - A new 4x4 job waits for the old job's word 0, giving 0.40 coefficients a lane a cycle.
     - medium
     - Consecutive jobs of a slot share a store and need no store traffic at the switch.
     - ``small``
   * - 5
     - At 16x16, two finished stores turn over in 256 cycles, less than the reservation of the first plan.
     - medium
     - As for 1 and 4. The mode decision's latency bound is given in the integration notes.
     - ``small``
   * - 6
     - A 740 ps stage needs about 896 ps with scan flop overhead, 25 ps of uncertainty and the 5% derate.
     - medium
     - The loop is partitioned to about 650 ps of logic a stage before the RTL was written.
     - placement timing at SS, worst path of each of D1 to D4 in the run records
   * - 7
     - Named registers, hold buffers and scan hold cells add up to at least 63,000 cells at four lanes.
     - medium
     - Cells are counted at the first synthesis and placement and ``LANES`` is set from the count. The stores are
       clocked slightly early in place of hold buffers. Starting and final utilization are quoted apart.
     - first synthesis and placement records
   * - 8
     - A tree with the relay rows 45 ps late and the lanes 35 ps early meets 80 ps of skew but not sign-off's rule for
       registers on port paths.
     - medium
     - The clock script also holds port registers within 25 ps of the mean at SS and FF, and the tree has leaf taps
       near the north, south and west edges.
     - clock script after each tree build
   * - 9
     - The requirements share an IR limit between the levels of a hierarchy.
     - medium
     - No change. This block is the only level. Its 3% is measured from the crossings of the chip's M8 straps with the
       block's M7 straps, and the drop in M8 and M9 is the chip's budget.
     - sign-off ``ir`` with those sources
   * - 10
     - The step register is loaded with the table of the slot that owns the next cycle, not the step in D1.
     - low
     - The step register takes the table of the step now in D1.
     - ``workload``, with a different table in each slot
   * - 11
     - Three table beats carry ten words, but each register file takes one write a cycle.
     - low
     - Five table beats, each with one word for RT0 and one for RT1.
     - ``workload``, with broadcast tables back to back
   * - 12
     - Two inside paths of 521.75 ps meet at the seam of two instances and need 1,043.5 ps.
     - low
     - The block's constraints put 521.75 ps outside each chain port, so each inside path is held to 295 ps.
     - block timing in both directions, and the two-instance stack check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Twenty-four 4x4 jobs fill 24 words of a store that closes only when a job does not fit, so nothing runs, no
       cost goes out and the instance hangs. Packing 16 8x8 jobs into one store also leaves only two slots busy.
     - high
     - The chip closes a store with a close beat, when no further job is ready or to spread jobs over the slots.
       Both sides change stores only on that beat.
     - ``small``, ``decide``
   * - 14
     - One prefetch table cannot serve two slots that change jobs in adjacent cycles, so the second slot starts with
       the first slot's table.
     - high
     - Each slot has its own prefetch table, filled in five cycles during its current job.
     - ``small``, with a different table for adjacent jobs
   * - 15
     - Nothing gives an instance its number, so an instance reset alone can take another instance's jobs.
     - high
     - Four ``inst_id`` pins on the west edge, tied by the chip and compared with each job tag.
     - ``chain`` and ``reset``, with foreign job traffic and a nonzero ``inst_id``
   * - 16
     - The 24-job limit does not cover finished jobs that wait for a decision or for their level beats, so job records
       are overwritten.
     - high
     - At most 64 jobs are held, from the header until the drop or the last level beat. Records and the decision
       order hold 64, and a further header is dropped and counted.
     - ``decide``, ``errors`` (overrun)
   * - 17
     - Reserving four bins for each lower lane lets a step of four large levels spend 28 bins from a budget of 16.
     - high
     - Lane ``k`` sees the budget less eight bins for each lower lane, the first pass needs four bins and the second
       pass eight. The budget can then never fall below zero, which the model and an RTL assertion check.
     - ``corners`` (budget exhaustion with large levels)
   * - 18
     - It is not stated whether an aborted job needs a decision, so one reading loses its store and the other
       reports a correct drop as an error.
     - medium
     - An aborted job keeps its place in the decision order, and an emit or a drop frees it without level beats.
     - ``errors``, ``decide``
