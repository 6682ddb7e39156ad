r01: first synthesis and the choice of LANES
============================================

The whole RTL was synthesized at SS (``make synth``, Yosys through ORFS with the slang front end, LVT flops, no
adder map) at four and at two lanes, before any placement. The netlists were counted from the flow's
``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Chip area (um2, macros included)
   * - 4
     - 146,981
     - 30,230
     - 192
     - 29,767
   * - 2
     - 120,886
     - 26,912
     - 185
     - 26,300

The plan estimated about 14,000 flip-flops and 50,000 cells at four lanes. The registers that the plan names are
all there, but three additions of the plan review and the pipelining for the clock more than double the count:

- the per-slot prefetch tables (2,560 flip-flops) and the step register give the rate tables 5,687 flip-flops,
- the 64 job records, the decision order and the emission queue add about 3,500,
- the quantizer and decision pipelines add about 1,870 flip-flops a lane.

The neighbor state (5,248) and the store wrappers (521 each, input and capture registers) are as planned.

Two lanes come nearest 50,000 cells, so ``LANES = 2`` is the default of ``rdoq`` and of the bench cases. The
bench then measures 721 cycles a 32x32 block (1,442 lane cycles against the goal of 2,048) and 0.698
coefficients a lane a cycle on small blocks (signoff bench run of commit b368f21).

The outline follows from the two-lane netlist: ``flow/outline.py`` prices every flop as its scan twin and gives
18,607 um2 of standard cells and 9,898 um2 of macros, so the core is 281.50 x 187.65 um at 54%. The column of three
stores (140.4 um) fits with 23.8 um between stores, so no gap needs a blockage, and the stores did not have to move
into the central band.

Not checked in this run: timing, which the placement records give.
