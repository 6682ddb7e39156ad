Oland-RDOQ specification
========================

Oland-RDOQ chooses the quantized levels of VVC transform-skip blocks from 4x4 up to 32x32 coefficients and
returns each block's rate, distortion and cost to the encoder's mode decision. It is hardened as the flat ASAP7
macro ``rdoq``. The chip places twelve instances in two abutted columns of six. Jobs travel up a column on the job
chain bus, levels travel down it on the level chain bus, and costs leave each instance on its west edge.

The ports, bus formats, registers and ordering rules are given in the interface description (Oland-RDOQ
interface). This document gives the function, the decision algorithm, the storage and the physical plan. The
Python reference model (``model/rdoq_model.py``) follows this document bit for bit.

Function
--------

A job is one transform-skip block. You send it as a header beat and one residual beat for each 4x4 subblock, in
forward scan order. The rate table that the job is costed with is sent separately, as five table beats into one of
24 table slots, and the header names that slot. Up to twelve instances can share one table, because a table beat
may be broadcast.

For each coefficient the block finds up to three candidate levels, prices each candidate with its distortion and
the rate of its context-coded and bypass bins, and keeps the cheapest. After the seven anti-diagonals of a subblock
it decides whether the whole subblock is cheaper when zeroed. When the last subblock is decided, the job's rate,
distortion and 32-bit saturating cost go to the mode decision, which later emits or drops the job. An emitted job's
levels leave on the level chain bus, inserted into idle beats.

The block runs four blocks at a time, one in each of four slots. Cycle ``t`` belongs to slot ``t mod 4``, so a slot
takes one decision step every four cycles, and a chosen level is ready for the next anti-diagonal of the same slot
four cycles later.

Scan order
----------

Both the subblocks of a block and the coefficients of a subblock are visited in the forward up-right diagonal
scan. For a grid of ``W`` columns and ``H`` rows, anti-diagonal ``d`` runs from ``d = 0`` to ``W + H - 2``. Along
one anti-diagonal, ``y`` falls from ``min(d, H - 1)`` to ``max(0, d - W + 1)`` and ``x = d - y``. The subblock grid
of a block of width ``bw`` and height ``bh`` has ``bw/4`` columns and ``bh/4`` rows. Widths and heights are 4, 8,
16 or 32, in any combination.

Inside a subblock the scan gives these positions ``(x, y)``, one anti-diagonal a line:

====  =====================================
Diag  Positions in scan order
====  =====================================
0     (0,0)
1     (0,1) (1,0)
2     (0,2) (1,1) (2,0)
3     (0,3) (1,2) (2,1) (3,0)
4     (1,3) (2,2) (3,1)
5     (2,3) (3,2)
6     (3,3)
====  =====================================

A subblock word holds its 16 values in raster order: the value at ``(x, y)`` is bits ``16*(4*y + x) + 15`` down
to ``16*(4*y + x)``. Residuals and levels are signed 16-bit two's complement.

Quantizer parameters
--------------------

Each table slot carries the quantizer parameters of its coding unit in the top four bits of its ten words. Word
``i`` of RT0 gives parameter bits ``4*i + 3`` to ``4*i`` and word ``i`` of RT1 gives bits ``20 + 4*i + 3`` to
``20 + 4*i``, which makes a 40-bit field ``P``:

===========  ==========  ===============================================================
Bits of P    Name        Meaning
===========  ==========  ===============================================================
15:0         ``inv``     reciprocal of the quantizer step, scaled by ``2**qshift``
20:16        ``qshift``  right shift of the quantizer product
32:21        ``step``    reconstruction step in sixteenths of a residual unit
37:33        ``dshift``  right shift that scales squared error into rate units
39:38        reserved    ignored
===========  ==========  ===============================================================

Candidate levels and distortion
-------------------------------

For a residual ``r`` the magnitude is ``ax = min(|r|, 32767)`` and the sign is ``s = 1`` when ``r < 0``.

- Floor level: ``lo = min((ax * inv) >> qshift, 32767)``.
- Candidates, in this order: ``0``, ``lo`` and ``min(lo + 1, 32767)``. Repeated values are allowed.
- Error of candidate ``a``: ``e = min(|16*ax - a*step|, 65535)``.
- Distortion of candidate ``a``: ``D(a) = min((e*e) >> dshift, 2**24 - 1)``.

The error is clipped to 16 bits, so a zero candidate for a large residual gets a large, saturated distortion and
is not chosen. The clip never binds on ``lo`` or ``lo + 1`` when ``(inv, qshift)`` match ``step``, because their
error is then below one step.

Rate table
----------

A table has 25 contexts. Each context has a 12-bit cost for a bin of value 0, stored in RT0, and for a bin of value
1, stored in RT1. ``T0[c]`` and ``T1[c]`` are those costs, and ``T(v, c)`` is ``T0[c]`` for ``v = 0`` and ``T1[c]``
for ``v = 1``. Context ``c`` sits in word ``c / 5`` (integer division), bits ``12*(c mod 5) + 11`` to
``12*(c mod 5)``. The costs are already scaled by lambda, so rate and distortion add directly.

=======  ==========================  ==================================================
Context  Bin                         Selected by
=======  ==========================  ==================================================
0-5      significance                ``nz + 3*first``
6-8      sign                        neighbor signs (see below)
9-14     greater than 1              ``nz + 3*first``
15-16    parity                      ``1`` if ``nz > 0``, else ``0``
17-20    greater than 3, 5, 7, 9     flag number ``j``
21-23    coded subblock flag         number of coded neighbor subblocks (0, 1, 2)
24       bypass                      ``T0[24]`` is a remainder bin, ``T1[24]`` a bypass sign
=======  ==========================  ==================================================

Neighbors
---------

``L`` is the chosen level left of the coefficient, ``A`` the one above, each 0 outside the block. Levels of an
earlier subblock are read after its zeroing decision. ``nz`` is the number of nonzero values among ``L`` and ``A``,
``pred = max(|L|, |A|)`` and ``first`` is 1 in the first subblock of the block (scan index 0).

The sign context is 6 when ``L`` and ``A`` are both zero, 7 when neither is negative, 8 when neither is positive,
and 6 when one is positive and the other negative.

Rate of a candidate
-------------------

``S`` is the bin budget that the coefficient's lane sees (next section). ``eg(n) = 2*floor(log2(n + 1)) + 1`` is
the number of bins of an order-0 Exp-Golomb code of ``n``.

When ``S >= 4`` the coefficient is context-coded. Its coded value is the level remapped by the prediction:

- ``c = 0`` when ``a = 0``,
- ``c = 1`` when ``pred > 0`` and ``a = pred``,
- ``c = a + 1`` when ``pred > 0`` and ``0 < a < pred``,
- ``c = a`` otherwise.

The rate ``R`` and the context-coded bins spent ``n`` are then summed as follows:

#. Significance: ``T(c > 0, sig)``, one bin.
#. When ``c > 0``: sign ``T(s, sgn)`` and greater-than-1 ``T(c > 1, gt1)``, two bins.
#. When ``c > 1``: parity ``T((c - 2) mod 2, par)``, one bin. With ``m = (c - 2) >> 1``:

   - When ``S >= 8``, the second pass is context-coded: for ``j = 0`` to ``3`` add ``T(m > j, 17 + j)`` and one
     bin, and stop after the first flag that is 0. When all four flags are 1, add ``eg(m - 4) * T0[24]``.
   - When ``S < 8``, add ``eg(m) * T0[24]`` and no bin.

When ``S < 4`` the coefficient is bypass-coded, without remapping: ``R = eg(a) * T0[24]``, plus ``T1[24]`` when
``a > 0``, and ``n = 0``.

A coefficient never spends more than 4 bins when ``S < 8``, nor more than 8 in all.

Bin budget
----------

Each block starts with a budget of ``B = (7 * bw * bh) >> 2`` context-coded bins. In each decision step the lanes
work in parallel. Lane ``k`` (``k = 0`` for the first coefficient of the step in scan order) sees
``S = B - 8*k``, where ``B`` is the budget at the start of the step, and after the step ``B`` falls by the bins that
the chosen candidates of all lanes spent. Because no lane spends more than 8 bins nor more than its own ``S`` when
it spends any, the budget never falls below zero. Zeroing a subblock returns to the budget every bin that the
subblock spent.

Choosing a level
----------------

The cost of candidate ``a`` is ``J(a) = D(a) + R(a)``. The candidate with the least cost wins, and a tie goes to
the smaller magnitude. The chosen level is ``-a`` when ``s = 1``, else ``a``.

Subblock zeroing
----------------

After its coefficients are chosen, a subblock is compared with the same subblock zeroed. ``g`` is the coded
subblock context, 21 plus the number of coded subblocks among the left and the above neighbor subblocks of this
block.

- Coded cost: ``Jc = sum of J over the 16 chosen candidates + T1[g]``.
- Zeroed cost: ``Jz = sum of D(0) over the 16 coefficients + T0[g]``.

The subblock is zeroed when ``Jz <= Jc``, or when every chosen level is 0. A zeroed subblock's levels become 0, its
bins return to the budget, it counts as not coded for later coded-subblock contexts, and it adds rate ``T0[g]`` and
distortion ``sum of D(0)``. A coded subblock adds rate ``sum of R + T1[g]`` and distortion ``sum of D``.

Block results
-------------

The rate is the sum of the subblock rates, saturated at ``2**24 - 1``. The distortion is the sum of the subblock
distortions, saturated at ``2**32 - 1``. The cost is the sum over subblocks of rate plus distortion, saturated at
``2**32 - 1``. The three are sent with the job id when the last subblock is decided.

Decision steps
--------------

A subblock takes one step for each part of an anti-diagonal and one zeroing step. With ``LANES`` lanes an
anti-diagonal of ``n`` coefficients takes ``ceil(n / LANES)`` steps, and part ``p`` gives lane ``k`` the
coefficient at scan place ``p*LANES + k`` of that anti-diagonal.

=====  ==================  ====================================
LANES  Steps a subblock    Coefficients a lane a cycle
=====  ==================  ====================================
4      8                   0.5
3      9                   0.59
2      11                  0.73
=====  ==================  ====================================

Each step has four loop stages, one cycle each, and the slot's next step starts four cycles later. Everything
that depends only on a coefficient's own candidates is computed ahead of the loop, so the loop holds only what
depends on the levels just chosen and on the budget:

- Ahead of the loop, the subblock's residual word is read from its store, each lane's quantizer gives the
  candidates and their distortions, and the rate of every candidate is prepared for each remap case
  (``c = a``, ``c = a + 1`` and ``c = 1``) and budget class. The neighbor levels are read from the slot's state
  three cycles before D1, and each candidate is compared with every value a neighbor can still take. The step
  register takes the slot's context-cost sums two cycles before D1.
- D1 selects, from the levels chosen in the slot's previous step, ``pred``, ``nz`` and the sign class, and with
  them each candidate's remap case and context costs.
- D2 adds each candidate's head costs, its tail for the budget class and its distortion.
- D3 applies the budget class and completes the costs. In the zeroing step it decides the zeroing.
- D4 compares the three candidates of each lane, ties going to the smaller magnitude, and updates the budget.

The chosen levels, rates and costs are formed in the cycle after D4, outside the loop, and written into the
neighbor state, the subblock sums and, after the zeroing step, the store.

Throughput
----------

With four lanes, four slots each take a step every four cycles, so the block retires two coefficients a cycle and a
32x32 block every 512 cycles on average. With all slots busy, a 32x32 job takes 2,048 cycles from its first step to
its result. A slot changes jobs without losing a step when its next job is in the same store or in a loaded store,
because the next job's first residual word and rate table are fetched while the current job runs. The rates hold
while a loaded store waits for every slot that needs one. Levels leave in decision order from finished stores only,
so when most jobs are emitted, stores empty later and small jobs run slower.

Stores and job flow
-------------------

Six single-port 64x256 stores (S0 to S5) form a pool. Each store is in one of five states:

==========  ===================================================================================
State       Meaning
==========  ===================================================================================
empty       free; a credit for it is held by the chip
loading     takes the residual beats of new jobs, one subblock a word, from word 0 upward
loaded      closed by a close beat, waiting for a slot
running     one slot decides its jobs in turn, overwriting each residual word with its levels
finished    every job has sent its cost; held until each job is emitted or dropped
==========  ===================================================================================

A header opens the lowest-numbered empty store as the loading store when none is loading. Each header reserves
``(bw/4) * (bh/4)`` words after the previous job of the store. A close beat turns the loading store into a loaded
store, and loaded stores go to idle slots in the order in which they were closed. A running store becomes finished
in place when its last job ends, and empty when every job in it has been emitted or dropped, which pulses
``md_credit``.

The chip's scheduler starts with six credits after a reset and spends one each time it opens a store with a header.
It closes a store when no further job is ready or when the next job does not fit, and it can close stores early to
spread small jobs over the four slots. At most 64 jobs are held at once, counted from the header until the job is
dropped, its last level beat is sent, or it is emitted after an abort. How soon an idle slot starts a store after
its close is free. A store that becomes empty in the cycle of a header can be the one that the header opens.

A slot claims the oldest loaded store when it starts the last subblock of the last job of its running store, so
that the first job of the next store can be fetched ahead without keeping the store from an idle slot. A slot with no loaded store to take waits, and each step that it loses while a
store is loading is counted in ``WAIT_COUNT``.

Each slot has its own prefetch table. The next job's table is read from RT0 and RT1 (five words) into it during the
current job and copied into the slot's active table in the step that starts the next job.

Decisions and emission
----------------------

Costs leave on the ``md_*`` port one job at a time, and the order in which they leave is the decision order. The
mode decision answers each job once, in that order, with ``md_emit`` or ``md_drop`` and the job id on ``md_sel``.
A drop frees the job at once. An emit queues the job's levels, which leave in decision order as two level beats a
subblock once the job's store is finished. An aborted job keeps its place in the decision order, and an emit or a
drop frees it without level beats. With idle slots on the level bus, an emitted job sends the two beats of one
subblock every six cycles.

Errors
------

A job that receives a beat of a bad kind or index, or that is still missing subblocks when a beat of another job or
a close beat reaches the loading store, ends at once: its result goes out with ``md_abort`` set and zero cost, rate
and distortion. A residual beat that no job can take, a header that finds no empty store or 64 jobs held, a table
beat with a bad slot or index, and a decision that does not name the head of the decision order are dropped. Every
error sets a sticky bit and counts in a register (see the interface description).

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized inside. A reset of ``rst_n`` alone
empties the stores, slots and job records, idles the ``md_*`` outputs, ignores ``md_emit`` and ``md_drop``, and
stops the job tap and level insertion. The relay registers of both chain buses have no reset and keep running. Job
beats are taken again from the eighth rising edge of ``clk`` at which ``rst_n`` is high, counting the first such
edge as 1: a beat that the job input register captures at that edge or later is taken, and earlier beats are
ignored without error. The chip, which asserted the reset, aborts the instance's open jobs at the mode decision,
reloads six credits and sends the instance's next rate tables addressed to it. Requests to compute registers are
served only while the compute domain is out of reset. A request that was served before the domain entered reset is
still acknowledged with its answer, also while ``rst_n`` is low.

A reset of ``reg_rst_n`` alone idles the register port and clears the register-clock registers. The compute
registers keep their values.

After a scan test the state is undefined, and the chip resets both domains.

Clocks and scan
---------------

``clk`` runs at 1.188 GHz (841.75 ps) and ``reg_clk`` at 250 MHz, asynchronous to ``clk``. In the shift mode both
run at 200 MHz. Every flip-flop is a scan flip-flop, so every reset inside is synchronous after a reset
synchronizer. There are eight scan chains, 0 to 6 on ``clk`` and 7 on ``reg_clk``, stitched by location after
placement. The memories are not scanned. Clock gates sit on the rate tables, the neighbor state, the staging
registers and the accumulators, with their test enable on ``scan_en``.

Physical plan
-------------

The floorplan, grid, clock structure and their derivations are in the floorplan description (Oland-RDOQ
floorplan).
