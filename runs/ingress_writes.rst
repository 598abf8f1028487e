Ingress ring writes and array reads
===================================

Review item W1 came from the placement of ring words. Word ``p`` of block ``t`` went to SRAM ``(p + t) mod 3``, so one-TS contexts whose blocks are equal modulo 3 and that are fed in step send every write of a pass to one SRAM. That SRAM can write only 4 or 5 words in a slot while cells are read from it, against up to 6.6 arriving, and its 4-word write queue overflows. Words that find the queue full are dropped and counted in ``IN_DROP_RING``. Contexts enabled at different times can line up in the same way on any blocks, because the enable sets each context's word phase.

The fix records a turn for each of the 240 ring rows (three words at one address, one in each SRAM) and lets the order of the writes choose it, as the Bitterling-SAR plan describes in section "Ring writes". A row start takes the SRAM after that of the newest accepted word when none of the row's slots holds an unread word and no visit of its context was decided in the last 8 cycles. Every other word follows its row's recorded turn. The lane keeps the turn of each context's next row, looked up at the token of a row start, so the decision itself needs no lookup. The cell reads look up the turn of the row they start in and of the row that follows.

Review item W2 came from three array reads whose index can pass the end of the array (the retire check in ``ctx_buffer``, the written flags of ``ingress_calendar`` and the counters of ``port_config``). Each now goes through compares or a view padded to 16 entries, and the new turn record is read through a view padded to 256 rows. Two registers written in exclusive else-if branches (the mapper FIFO's write pointer and the configuration bus's busy flag) gave selects with an unknown default in the equivalence reference, and are now written in one assignment each. The reference written from the RTL of commit c9d93af names no unknown value, where that of commit 285d20d named an unknown constant and an unknown index.

Synthesis and placement
-----------------------

Both commits went through synthesis and placement in the same flow. Synthesis slack is the synthesis tool's estimate with fan-out wires, before repair.

==============================  ================  ================
Figure                          Commit 285d20d    Commit c9d93af
==============================  ================  ================
cells                           40,957            44,359
registers                       19,056            19,729
cell area (um2)                 12,493.3          12,952.7
synthesis WNS, fab_clk          -129.5 ps         -119.3 ps
synthesis TNS, fab_clk          -85,069 ps        -43,284 ps
layout estimate of synthesis    misses by 2 ps    misses by 0 ps
placement WNS, fab_clk          +61.8 ps          +65.1 ps
placed design area (um2)        14,476            14,976
==============================  ================  ================

The cost is 3,402 cells (8.3%) and 673 registers. Most of it is the turn record (480 flops, each with its inverter and hold select), the lane's turn of each context's next row (128 flops) and three lookups of the record. Synthesis no longer warns of reads past the end of an array. The latest path of the layout estimate moved from the retire check in ``ctx_buffer`` to the configuration read data at the ports.

Sign-off's design and bench checks pass on commit c9d93af. The bench's twelve runs took 56 s in sign-off's simulator, against 52 s on commit 285d20d. A first version that wrote the turn record through a loop over its 240 rows took 63 s.

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        24 of 24 items passed, 131 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_cycles=75823 bench_window_start_ns=60731 bench_window_end_ns=64796 bench_payload_gbps=422.47

Not checked
-----------

The sweep argument of the plan bounds the queue for contexts started together, which the bench's W1 pass in run ``late_and_wait`` exercises. For contexts started at different times it bounds a run of writes to one SRAM at 3 words but not the share of one SRAM, and no committed run covers that case. Simulations of staggered and random phases were made outside the repository while the change was written; they are not part of the record and their figures are not used.
