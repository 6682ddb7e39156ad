Integration notes
=================

These notes are for the chip that places twelve ``rdoq`` instances in two abutted columns of six beside its mode
decision. The ports and bus formats are in the Oland-RDOQ interface, and the pins and grid in the Oland-RDOQ
floorplan.

Clocks and resets
-----------------

``clk`` (841.75 ps) enters at the middle of the west edge and ``reg_clk`` (4.0 ns) further north on the same edge.
The two are asynchronous. Every port budget counts from the mean clock arrival at the block's registers, so the
chip's clock must reach each instance's ``clk`` pin with the same latency as the mode decision's registers and the
neighboring instances' chain registers.

Inside the block, ``clk`` drives a buffer 25 um in from the pin, which drives the root near the center of the die.
Below the root come four quadrant buffers, level-1 buffers over at most eight nodes and branch buffers over at
most ten leaf drivers. The leaf drivers are buffers over at most 40 ungated registers and copies of the clock
gates over at most 28 gated ones, so every register is six cells from the pin. The upper nets run on M6 and M7.
Early branches and leaves are given slower cells of the same function until they arrive within 15 ps and 20 ps
of the latest. The registers that reach a port through logic only have leaves of their own, tuned to the mean
arrival, and each memory's clock buffer is tuned to 30 ps ahead of the mean, inside the skew limit, which gives
the store inputs hold margin. The floorplan document gives the delay budget of each level.
``reg_clk`` drives a pin buffer and one level of leaf buffers. The insertion delay that the chip must match is the
mean arrival at the block's registers, which ``make check-clock`` gives for each run.

.. list-table:: Clock arrival at the registers, release run r24, routed (``make check-clock``)
   :header-rows: 1

   * - Clock and corner
     - Mean arrival
     - Latest (insertion)
     - Skew
   * - ``clk`` at SS
     - 332.1 ps
     - 387.9 ps (over the block's 350 ps target)
     - 75.0 ps
   * - ``clk`` at FF
     - 245.8 ps
     - 296.6 ps
     - 67.7 ps
   * - ``reg_clk`` at SS
     - 78.0 ps
     - 87.7 ps
     - 15.4 ps
   * - ``reg_clk`` at FF
     - 53.1 ps
     - 60.2 ps
     - 14.2 ps

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Hold ``rst_n`` low for at least four
``clk`` cycles and ``reg_rst_n`` for at least four ``reg_clk`` cycles. The compute domain works while ``reg_clk`` is
stopped. ``reg_rst_n`` acts only on ``reg_clk`` edges, so reset the register domain with ``reg_clk`` running. In the
shift mode both clocks run at 5.0 ns
with ``scan_en`` high, and after a scan test you must reset both domains.

``inst_id`` must be tied to the instance's number, 0 to 11, and never changed while ``rst_n`` is high. The value 15
addresses every instance and is used for table beats only.

Chain buses
-----------

Each instance delays both chain buses by exactly two ``clk`` cycles, pin to pin, in every state of its reset. A
beat that enters the bottom instance of a column therefore leaves instance ``k`` (counted from 0 at the bottom) on
the cycle ``2*(k+1)`` after it entered, and the chip can schedule a bus slot for an instance by its position. The
level bus runs the other way with the same delay. An instance inserts its own level beats only into idle slots
(``lvl_n_valid`` = 0), so an idle slot reserved for instance ``k`` must be sent from the top of the column early
enough to reach it.

Stacking
--------

The instances of a column are placed unmirrored, each with its south edge on the north edge of the one below.
Every chained output then faces its twin input on the same M5 track, and the chip joins each of the 430 pairs with
one straight M5 wire across the seam. The wire covers both pin shapes (0.768 um), because the block's own wire may
reach its pin anywhere along the pin's 0.384 um. On M5 such a wire adds about 14.8 ohm and 0.13 fF (the
platform's 19.3 ohm and 0.172 fF a micron).

You can build and time a stack of two instances with ``make check-stack``. It takes the block's LEF abstract (the
hand-off LEF of ``make views`` when it was written from the same results, otherwise one written from
``6_final.odb``), places instance ``south`` at the origin and ``north`` on its north edge, pairs the pins by name
(``job_n_*`` of ``south`` with ``job_s_*`` of ``north``, ``lvl_s_*`` of ``north`` with ``lvl_n_*`` of
``south``) and draws the seam wires. The check fails on a seam wire that bends, jogs, changes layer or leaves its
pins, and on a chained pin without a twin. It writes ``rdoq_stack.def`` and ``rdoq_stack.gds`` (both instances
by reference, plus the seam wires) under ``build/rdoq/stack``. To check another build's results, give the folder
as ``STACK_RESULTS``.

The stack is then timed flat with OpenSTA at SS and at FF, one corner a session, from both instances' final
netlists and SPEF files and the seam wires' RC, with the block's uncertainties and 5% derates. Every chain path
across the seam must meet setup and hold. ``make check-stack-bad`` must reject four faulty stacks: ``north``
shifted east by one pin pitch (0.192 um), one seam wire on M6, one chained input renamed so that its twin is left
open, and seam wires with a thousand times their RC.

Clock skew between instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree must reach the ``clk`` pins of two abutted instances within 30 ps of each other. Sign-off
lets the block's port registers lie up to 30 ps or 5% of the period (42.1 ps) from their mean arrival, whichever is
larger, and the chip is held to the smaller figure, so that the offset that the chip adds at a seam stays inside
what sign-off allows within one block. The stack is timed with the clock of ``north`` 30 ps late and again 30 ps
early. Note that the two trees share no path in the stack, so each tree's 5% derate adds its own spread on top of
the 30 ps.

Results of the release run r24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-stack`` passed in run r24's ``make signoff``. The worst seam paths, each with the ``north`` clock
offset that makes it worst, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Worst slack
     - Path
     - ``north`` clock
   * - SS
     - setup
     - 366.3 ps
     - ``u_chain.job_n_data[91]`` of ``south`` to ``u_chain.tap_data[91]`` of ``north``
     - 30 ps early
   * - SS
     - hold
     - 89.3 ps
     - ``u_chain.lvl_s_tag[13]`` of ``north`` to ``u_chain.level_in_tag[13]`` of ``south``
     - 30 ps early
   * - FF
     - setup
     - 574.1 ps
     - ``u_chain.job_n_data[12]`` of ``south`` to ``u_chain.tap_data[12]`` of ``north``
     - 30 ps early
   * - FF
     - hold
     - 22.0 ps
     - ``u_chain.lvl_s_data[86]`` of ``north`` to ``u_chain.level_in_data[86]`` of ``south``
     - 30 ps early

The job bus's worst hold at FF is 24.3 ps with ``north`` late (``data[245]``). The hold margin at FF bounds the
skew between instances: with 30 ps assumed, the level bus would tolerate about 52 ps with ``north`` early and the
job bus about 54 ps with ``north`` late, so the 30 ps that the chip must hold leaves about 22 ps. In run r11 the worst setup path started
at ``lvl_s_tag[12]``, whose register sat 105 um from its pin; r13 and later runs place the chain output registers at
their pins.

Credits and reset recovery
--------------------------

The chip's scheduler holds six credits for each instance after a reset and spends one each time it opens a store
with a header. It gets one back with each ``md_credit`` pulse. It must close a store with a close beat before the
next job would overflow its 64 words, and it should close stores early enough that four stores are running.
Every job's table must be complete before its header, and a table slot must not be rewritten until every job that
uses it has sent its result. At most 64 jobs may be held by one instance. A dropped job, or an aborted job that
the mode decision answers, stops counting at the edge after the instance captures the decision, so a header that
reaches the instance's job input register at the same edge as the decision still finds the job held.

When the chip pulses ``rst_n`` of one instance, it must treat every job of that instance whose result it has not
seen as aborted, reload six credits, and send that instance's next rate tables addressed to it. The instance takes
job beats again from the eighth ``clk`` edge at which ``rst_n`` is high.

Mode decision
-------------

Results leave on ``md_*`` one a cycle at most, and the mode decision must answer each result once, in the order the
results came, from the cycle of the result. An aborted job needs an answer too, and either answer frees it
without level beats.

A store becomes empty only when every job in it has been answered and every emitted job's level beats have left.
With two lanes a slot takes 44 cycles a subblock, so a store of ``n`` subblocks runs for ``44*n`` cycles and, with
four slots busy, a store finishes every ``11*n`` cycles on average. To keep every slot busy, each finished store must
become empty within about ``10*n`` cycles of its last result: a 32x32 job needs its answer and its 128 level beats
within about 640 cycles. A later answer does not lose or corrupt work, but slots then wait and the throughput falls.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide every 10.8 um, with one more pair over each register
file. Nothing of the block is on M8 or M9. The
chip's M8 straps are assumed every 21.6 um across the block, and the block's static IR drop of 3% of the supply is
measured from the crossings of those straps with the block's M7 straps. The drop in the chip's own M8 and M9, and
in its bumps, is the chip's budget and comes on top of the block's. Run r24's sign-off measured the block's drop
at 2.05% (12.9 mV) from those crossings.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Placement
   * - ``job_s_*`` and ``lvl_s_*``
     - south
     - M5
     - at the same x as their north twins, four tracks (0.192 um) apart, in a band of about 88.5 um centered on the
       die, with two slots left free under each pair of M5 supply straps
   * - ``job_n_*`` and ``lvl_n_*``
     - north
     - M5
     - at the same x as their south twins
   * - ``md_*``, ``csr_*``, ``inst_id``, scan, clocks and resets
     - west
     - M4 and M6
     - ``clk`` at the middle, the mode-decision and reset pins beside it, the register port to the north and the
       scan pins to the south

Timing views
------------

``make views`` writes two Liberty models of the routed block for each corner, a late view and an early view:
``rdoq_slow.lib`` and ``rdoq_slow_early.lib`` (SS, 0.63 V, 100 C), ``rdoq_typical.lib`` and
``rdoq_typical_early.lib`` (TT, 0.70 V, 25 C), ``rdoq_fast.lib`` and ``rdoq_fast_early.lib`` (FF, 0.77 V, 0 C).
Read the late view with ``read_liberty -max`` and the early view with ``read_liberty -min`` (OpenSTA and
OpenROAD), or give them to your tool as its late and early library of that corner. Each holds the setup and hold
of every input as single values against ``clk`` or ``reg_clk``, a clock-to-output table over load for every
output, and the earliest and latest clock arrival at the block's registers. A Liberty arc holds one table, and the
block's early clock-to-output is up to 24 ps shorter than its late one at SS (run r21), because early timing takes
the low end of each cell pin's capacitance range in the cell libraries (a BUFx16f input: 1.64 against 2.25 fF).
The late view carries the late clock-to-output; the early view carries the early clock-to-output, the earliest
clock arrival and the pin capacitances of early timing, and the same setup and hold values as the late view, since
each of those already pairs late data with an early clock or early data with a late clock. The early view is
written from a session in which each capacitance range of the cell libraries is narrowed to its low end, and its
clock-to-output tables are taken into a copy of the late view (``flow/early_view.py``).

The views carry no clock uncertainty and no derate, so you apply your own. Use propagated clocks: with an ideal
clock, OpenSTA takes the view's latest clock arrival off every clock-to-output arc. The port driving cells of the
functional SDC are left out of the views, and the slews they give at each input are written instead to
``rdoq_<corner>_slews.sdc`` beside the views, because the setup and hold values hold at those slews only. The
memories have a typical Liberty view only and the same file serves every corner, so a figure that rests on a
memory is an estimate.

``make check-liberty`` compares every arc of the six views with static timing of the routed netlist on its
extracted SPEF at the view's corner, at the slews above and the loads of the functional SDC: setup, late
clock-to-output and the latest clock arrival with the late view, hold, early clock-to-output and the earliest
clock arrival with the early view. It fails on a difference over 10 ps or an arc that it cannot pair. No port arc
starts or ends at a memory.

.. list-table:: Worst difference between view and full-instance timing, release run r24 (ps)
   :header-rows: 1

   * - Corner
     - Setup (late view)
     - Hold (early view)
     - Late clock to output (late view)
     - Early clock to output (early view)
     - Clock arrival
   * - SS
     - 0.00
     - 0.00
     - 3.68 (``md_valid``)
     - 3.23 (``md_valid``)
     - 0.00
   * - TT
     - 0.00
     - 0.00
     - 3.14 (``md_valid``)
     - 2.87 (``md_valid``)
     - 0.00
   * - FF
     - 0.00
     - 0.00
     - 2.92 (``md_valid``)
     - 2.76 (``md_valid``)
     - 0.00
