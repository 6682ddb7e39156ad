Verification
============

The RTL is checked by one self-checking testbench (``tb/rdoq_tb.sv``), written from the specification and the
interface description. Each run of the bench plays the job beats of one case folder in ``tests/cases``, which the
reference model writes. It compares every cost result, level beat and error counter with the model's, and every
relayed beat with the bench's own input. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason. The runs are listed in ``design.json`` and named by
their ``+test=`` value.

Runs
----

============  ==========================================================================================
Run           What it exercises
============  ==========================================================================================
``sizes``     every block shape from 4x4 to 32x32, twice, with emit and drop
``corners``   saturated rate, distortion and cost, an exhausted bin budget, short budgets in every lane,
              ties, zeroing decisions with an exact tie, and extreme quantizer fields
``chain``     foreign beats on both chain buses, reserved tag bits, broadcast tables and level insertion
``decide``    mixed sizes with long decision delays, a missing subblock, slots that claim stores faster
              than their tables are fetched, and three slots starting together while the fourth runs a long
              store
``errors``    aborts, bad and dropped beats, selection errors, overruns (no empty store, 64 jobs held, a
              store filled to exactly 64 words), and aborts that are ready while slot results go out
``reset``     ``rst_n`` alone in mid-traffic, beats at the seventh and eighth edge, short pulses, and compute
              register reads in flight when ``rst_n`` falls
``regreset``  ``reg_rst_n`` alone in mid-traffic, with a request in the first cycle after it ends
``regs``      the register map, back-to-back compute reads, error clears, counter clears and saturation
``workload``  back-to-back 32x32 jobs, which give the ``block_cycles`` figure
``small``     back-to-back 8x8 and 4x4 jobs, which give the small-block coefficient rate
``zeroing``   16x16 to 32x32 blocks with whole subblocks zeroed in every row and column of subblocks, and one
              32x32 job in each of the four slots
``drops``     64 jobs held and a header captured 0 to 4 edges after the decision that frees a record, for
              drops, emits of aborted jobs and drops behind emitted jobs that are still held
============  ==========================================================================================

In every run the bench times each job against the previous job of its store. Its result must come exactly
``4 * STEPS`` cycles a subblock after the previous result, ``STEPS`` being the steps a subblock of the
specification's table, because the first word and the table of the next job are fetched while a job runs.
Aborted jobs are not timed. The last part of ``decide`` loads that rule: in each episode one slot runs twelve
4x4 jobs while the other three start 2-job stores together, so six table fetches queue up ahead of its next
one. The episodes move the long store from slot to slot and step the bursts through its fetch phase.

The ``errors`` run fills one store with a 32x16 pair and another with seven smaller jobs to 63 words. Headers
that need more words than are left, including a 32x32 header into a full store, must be refused as overruns,
and a 4x4 header into the last word must be taken.

The ``reset`` run ends with 56 compute reads, of ``STATUS`` and of a nonzero ``BAD_COUNT`` in turn. ``rst_n``
falls at each ``clk`` cycle from just before the ``reg_clk`` edge that takes the request to 26 cycles after it,
past the answer, and stays low for 4 to 40 cycles. A read answered before ``rst_n`` rises must return the value
from before the reset, and a later one may return either value. The run prints how many reads were answered
before ``rst_n`` fell, while it was low and after it rose, and fails unless both of the last two occur.

The ``zeroing`` run checks the coded flags that the neighbor state keeps for each row and column segment of the
subblock grid. A zeroed subblock must count as not coded for the coded-subblock context of its right and lower
neighbors, and its levels must be read as zero. Its subblocks are empty, hold one small level in their corner
(x = 3, y = 3), or are dense, in a pattern that moves from job to job. Coding a subblock is made costly, so the
corner level is chosen and then zeroed, and the three coded-subblock contexts have different costs. The
generator draws each job again until every row and column of subblocks holds a zeroed subblock, and a subblock
zeroed with its corner level that has a kept neighbor after it, with no lane short of context-coded bins. A
wrong flag of any segment then changes the rate or the levels of a kept neighbor.

The ``drops`` run fills the instance with 64 jobs of 4x4 three times and holds every answer back. The testbench
then answers the oldest results up to one that frees a record, and sends a header that the job input register
captures 0 to 4 edges after the edge that captures that decision. The record is free from the next edge, so the
header must be taken at 1 to 4 edges. At 0 edges it still finds 64 jobs held and must be refused as an overrun,
and its residual beat counts as dropped. After each such header the testbench reads ``OVERRUN_COUNT``, ``ERRORS``,
``DROP_COUNT`` and the jobs held in ``STATUS``. The freeing decision is a drop in the first fill, an emit of an
aborted job in the second, and a drop behind emitted jobs whose levels wait for their store in the third. The run
fails unless each of the three was played at each of the five distances.

Coverage
--------

Line and branch coverage of the RTL are measured by the sign-off command's coverage check, over every run of the
bench, and ``make ci`` runs it. The check needs 90% of lines and of branches. With the ``zeroing`` run and the
store-fit and abort cases in ``errors``, every line (1,577 of 1,577) and every branch (473 of 473) was covered in
the sign-off run of the function checks recorded as r07 (``runs/``). Before them, two branches were missed: a compute
request while the last acknowledge is still held (the register port) and an abort waiting behind a slot result
(the emission queue).

Run r07 caught 30 of 30 mutants over all modules and 19 of 20 in the control logic. The survivor is the
fold-only term of a subblock-sum clock-gate enable, which the scheduler as built never exercises alone.
