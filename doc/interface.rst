Oland-RDOQ interface
====================

This is everything that can be seen at the ports and registers of ``rdoq``. The function behind it is in the
Oland-RDOQ specification. All ``clk`` ports are sampled and driven by registers at the rising edge of ``clk``, and
all register-port signals at the rising edge of ``reg_clk``.

Ports
-----

==============================  ====  =====  =====  ========  ================================================
Port                            Dir   Width  Edge   Clock     Use
==============================  ====  =====  =====  ========  ================================================
``clk``                         in    1      west             compute clock, 841.75 ps
``rst_n``                       in    1      west   async     compute reset, active low
``reg_clk``                     in    1      west             register-port clock, 4.0 ns
``reg_rst_n``                   in    1      west   async     register-port reset, active low
``inst_id``                     in    4      west   clk       instance number, any of 0 to 14 (15 is the broadcast), tied by the chip
``job_s_valid``                 in    1      south  clk       job beat valid
``job_s_tag``                   in    24     south  clk       job beat tag
``job_s_data``                  in    256    south  clk       job beat data
``job_n_valid``                 out   1      north  clk       relayed ``job_s_valid``
``job_n_tag``                   out   24     north  clk       relayed ``job_s_tag``
``job_n_data``                  out   256    north  clk       relayed ``job_s_data``
``lvl_n_valid``                 in    1      north  clk       level beat valid
``lvl_n_tag``                   in    20     north  clk       level beat tag
``lvl_n_data``                  in    128    north  clk       level beat data
``lvl_s_valid``                 out   1      south  clk       relayed or inserted level beat valid
``lvl_s_tag``                   out   20     south  clk       level beat tag
``lvl_s_data``                  out   128    south  clk       level beat data
``md_valid``                    out   1      west   clk       a job result is on ``md_*``
``md_abort``                    out   1      west   clk       the job was aborted
``md_job``                      out   8      west   clk       job id
``md_cost``                     out   32     west   clk       cost, saturated
``md_rate``                     out   24     west   clk       rate, saturated
``md_dist``                     out   32     west   clk       distortion, saturated
``md_credit``                   out   1      west   clk       one store became empty
``md_emit``                     in    1      west   clk       emit the named job
``md_drop``                     in    1      west   clk       drop the named job
``md_sel``                      in    8      west   clk       job id of the decision
``csr_req``                     in    1      west   reg_clk   register request, held until acknowledged
``csr_write``                   in    1      west   reg_clk   write when 1, read when 0
``csr_addr``                    in    8      west   reg_clk   register address
``csr_wdata``                   in    32     west   reg_clk   write data
``csr_ack``                     out   1      west   reg_clk   acknowledge
``csr_rdata``                   out   32     west   reg_clk   read data, valid while ``csr_ack`` is 1
``scan_en``                     in    1      west             scan shift enable, 0 in functional mode
``scan_in``                     in    8      west             scan chain inputs
``scan_out``                    out   8      west             scan chain outputs
==============================  ====  =====  =====  ========  ================================================

Chain buses
-----------

Each job bus bit enters on ``job_s_*`` and leaves on the same bit of ``job_n_*`` exactly two ``clk`` cycles later.
Each level bus bit enters on ``lvl_n_*`` and leaves on ``lvl_s_*`` two cycles later, unless the block inserts a beat
of its own in place of an idle beat (``lvl_n_valid`` = 0). Beats are never delayed, dropped or reordered. Both
relays run in every state of ``rst_n``, and a relayed idle beat keeps its tag and data bits unchanged.

Job beats
---------

================  ==========================================================================
Tag bits          Field
================  ==========================================================================
3:0               instance (15 is a broadcast, used by table beats only)
11:4              job id (ignored in close beats); for table beats, the table slot (0 to 23)
14:12             kind: 1 header, 2 table, 3 residual, 4 close; 0, 5, 6 and 7 are bad
20:15             index: subblock scan index, or table word (0 to 4); 0 otherwise, and ignored
23:21             reserved, ignored
================  ==========================================================================

The block takes a beat when ``job_s_valid`` is 1 and the instance equals ``inst_id``, or the instance is 15 and the
kind is table. Other beats are only relayed. Broadcast headers, residual and close beats are ignored.

=========  ===================================================================================
Kind       Data
=========  ===================================================================================
header     bits 1:0 ``log2(bw) - 2``, bits 3:2 ``log2(bh) - 2``, bits 8:4 table slot; rest ignored
table      bits 63:0 the RT0 word, bits 127:64 the RT1 word, at word ``5*slot + index``; rest ignored
residual   16 residuals of one subblock, raster order (Oland-RDOQ specification, Scan order)
close      ignored
=========  ===================================================================================

A job is its header followed by its residual beats with indexes 0, 1, 2 and so on up to the number of subblocks less
one, all with the header's job id. Other traffic, including beats for other instances and table beats, may come
between them. A job's table must be complete before its header is sent, because the block may fetch it at once, and
its slot must not be written again until the job's cost has gone out.

The block takes each of its own beats as follows. The open job is the last accepted job of the loading store while
it still misses residual beats.

==============================================  ============================================================
Beat                                            Effect
==============================================  ============================================================
header, table slot 0 to 23, fits, record free   the open job is aborted; the job is opened in the loading store,
                                                or in the lowest-numbered empty store when none is loading
header, table slot 24 to 31                     the open job is aborted; the header is a bad beat, never an overrun
header that does not fit, finds no empty        the open job is aborted; the header is an overrun
store, or finds 64 jobs held
residual of the open job, next index            written to the store
residual of the open job, another index         the open job is aborted; the beat is ignored and is not a dropped beat
residual of another job id, or with no open     the open job, if any, is aborted; the beat is a dropped beat
job
close                                           the open job is aborted; the loading store, if any, is closed
table, slot 0 to 23, index 0 to 4               written to RT0 and RT1 (own or broadcast)
table with a bad slot or index                  bad beat
bad kind                                        bad beat; the open job is aborted when the job ids match
==============================================  ============================================================

Residual beats of a job whose header was refused are dropped beats. The words of an aborted job stay reserved in
its store.

Level beats
-----------

================  =====================================================================
Tag bits          Field
================  =====================================================================
3:0               instance (``inst_id``)
11:4              job id
17:12             subblock scan index
18                half: 0 for rows 0 and 1, 1 for rows 2 and 3
19                last beat of the job
================  =====================================================================

Data bits ``16*(4*(y - 2*half) + x) + 15`` to ``16*(4*(y - 2*half) + x)`` hold the level at ``(x, y)`` of the
subblock. An emitted job's beats leave in subblock scan order, half 0 before half 1.

Mode-decision port
------------------

``md_valid`` is high for one cycle for each job result, with ``md_abort``, ``md_job``, ``md_cost``, ``md_rate`` and
``md_dist``. The other ``md_*`` outputs are 0 when ``md_valid`` is 0. ``md_credit`` is high for one cycle each time a
store becomes empty, independently of ``md_valid``.

The mode decision answers every result once, in the order of the results, with one cycle of ``md_emit`` or
``md_drop`` and the job id on ``md_sel``. A decision is taken from the cycle in which the job's ``md_valid`` is 1. A decision
whose ``md_sel`` is not the job id of the oldest unanswered result, that comes with both ``md_emit`` and ``md_drop``,
or that comes with no result waiting, is dropped and counted as a selection error. A slot's result goes out before
an abort that is ready in the same cycle, and aborts that wait together go out one every two cycles, in cycles
without a slot result, in an order that is free.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. You raise ``csr_req`` with ``csr_write``,
``csr_addr`` and ``csr_wdata`` stable, and hold them until ``csr_ack`` rises. ``csr_rdata`` is valid while
``csr_ack`` is high. You then lower ``csr_req``, and ``csr_ack`` falls at the first ``reg_clk`` edge at which ``csr_req`` is 0. A new request may start once
``csr_ack`` is low. Registers of the ``reg_clk`` domain and unused addresses answer within three ``reg_clk`` cycles. Compute registers
answer after the request has crossed into the ``clk`` domain and back, within twelve ``reg_clk`` cycles while
``rst_n`` is high. From the third rising edge of ``clk`` at which ``rst_n`` is low until the compute domain leaves
reset, a request to a compute register waits, and it is answered after the reset ends. A request that the compute
domain served before that edge completes with its answer, also while ``rst_n`` is low, so a read then returns the
value that the register held before the reset. Writes to read-only registers and accesses to unused addresses are acknowledged and do nothing, and
unused addresses read 0. Bits above a register's fields read 0.

=======  ===================  ======  ======  ===================================================================
Address  Name                 Domain  Access  Contents
=======  ===================  ======  ======  ===================================================================
0x00     ``ID``               reg     RO      ``0x52440000 + 256*LANES + 1``
0x01     ``SCRATCH``          reg     RW      32 bits, cleared by ``reg_rst_n``
0x10     ``STATUS``           clk     RO      bits 5:0 empty stores, 11:6 running stores (a store claimed ahead counts from its claim), 15:12 busy slots, 22:16 jobs held
0x11     ``ERRORS``           clk     W1C     sticky: 0 abort (set when the job is aborted), 1 bad beat, 2 dropped beat, 3 selection error, 4 job overrun
0x12     ``ABORT_COUNT``      clk     RW0     aborted jobs, counted when the job is aborted
0x13     ``BAD_COUNT``        clk     RW0     headers with a bad table slot, bad table beats and beats of a bad kind
0x14     ``DROP_COUNT``       clk     RW0     residual beats that no job could take
0x15     ``SEL_COUNT``        clk     RW0     selection errors
0x16     ``OVERRUN_COUNT``    clk     RW0     headers that found no empty store or 64 jobs held
0x17     ``WAIT_COUNT``       clk     RW0     steps lost by idle slots while a store was loading
0x18     ``JOB_COUNT``        clk     RW0     job results sent, aborted ones included
=======  ===================  ======  ======  ===================================================================

Counters are 16 bits wide, read in bits 15:0, and stop at ``0xFFFF``. RW0 means that a write of any value clears the
counter. ``rst_n`` clears every compute register.

Where requests meet
-------------------

==============================================================  =====================================================
Case                                                            Outcome
==============================================================  =====================================================
A write of 1 to an ``ERRORS`` bit in the cycle that sets it     the bit stays set
A counter write in the cycle of a counted event                 the counter reads 1 afterwards
Table beat and prefetch read of the same word in one cycle      the read returns the old word; the chip must not let
                                                                this happen (see Job beats)
Result of a slot and an abort ready in one cycle                the slot's result goes out first
Two decisions for one result                                    the second is a selection error
``md_credit`` and a header for the new store in one cycle       the chip spends the credit only after it has seen it
A close beat while the last job of the loading store is         that job is aborted, then the store is closed
incomplete
A header that does not fit in the words left in the store       dropped and counted as an overrun
Register request during ``reg_rst_n``                           ignored; the port is idle after the reset
``md_drop``, or ``md_emit`` for an aborted job, with 64 jobs    the header is refused as an overrun; a header captured
held, and a header captured at the same edge                    at the next edge or later takes the freed record
==============================================================  =====================================================

Resets
------

After ``rst_n`` rises, the block takes a job beat that the job input register captures at the eighth rising edge of
``clk`` at which ``rst_n`` is high, or later. Earlier beats are relayed and otherwise ignored. While ``rst_n`` is
low, and until that edge, ``md_valid`` and ``md_credit`` are 0, and ``md_emit`` and ``md_drop`` are ignored. The level
bus relays its input unchanged during that time. Because the reset is synchronized, ``md_emit`` and ``md_drop`` are
ignored from the second rising edge of ``clk`` at which ``rst_n`` is low. Job beats are ignored and ``md_valid`` and
``md_credit`` are 0 from the third, and the level bus only relays from the fourth. This holds for the first reset
after power-up too. The eighth-edge rule holds when ``rst_n``
rises away from a ``clk`` edge, and a release at the edge can move it by one cycle. The chip holds six credits again
after the reset.

``csr_ack`` is 0 from the third rising edge of ``reg_clk`` at which ``reg_rst_n`` is low. After ``reg_rst_n`` rises,
a request is taken from the third ``reg_clk`` edge at which ``reg_rst_n`` is high.

Scan
----

In the shift mode ``scan_en`` is 1 and both clocks run at 5.0 ns. Chains 0 to 6 shift on ``clk`` and chain 7 on
``reg_clk``. Every chain flip-flop has only an inverted output, so each chain inverts its data an odd or even number
of times, which the scan description of the netlist gives. In functional mode ``scan_en`` must be 0. ``scan_out`` is
0 in the RTL.
