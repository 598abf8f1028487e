Ingress write pool
==================

After top-route-24 the bench's run ``sram_bunch`` showed a demapper within the burst rule that loses words at the ingress FIFO (F8 of the design review). It lays out the rows of 62 one-TS contexts so that the second word of every row lies in SRAM 0 and sends those words in one bunch of 62 in 75 cycles, every 312 cycles, while software rewrites the inactive ingress calendar page. SRAM 0 also served the cell reads and the calendar's lookups and page writes, so its write queue of 8 words reached the arrival hold at 5, every later word waited behind the held one in the ingress FIFO of 32, and the FIFO overflowed:

.. code-block:: text

   ERROR cycle 52284: port 0 context 63 seq 384: payload byte 96 is 0a, expected stream byte 42800 (dc)
   ERROR cycle 59470: port 0 IN_DROP_RX = 2 during traffic, expected 0

A deeper FIFO would only move the margin, because every context can bring one word for one SRAM in each bunch and the words behind them wait too. The mend (commits ad27ae3, 7a191f5) bounds the words that wait for one SRAM and takes the others out of their way:

- Words wait for their SRAM in a pool of 48 entries with a linked list per SRAM. Each SRAM writes the head of its list in every cycle that the cell read leaves it, so a word for a busy SRAM holds back no other word, and the lane never stops for one SRAM.
- The ingress calendar's pages move from spare SRAM words into flops, so the SRAM ports serve only the cell reads and the ring writes, and an SRAM writes in at least half of any stretch of cycles.
- A row start that moves its row skips an SRAM that would put two consecutive words of its context into one SRAM, so each context can bring only one word for an SRAM at once. A row start keeps its turn after a visit only when its slots hold words that the visit freed, so every row of a new ring moves.

The plan (section "Ring writes") derives at most 29 words waiting for one SRAM and 37 in the pool for every input within the rule. The arrival holds move to 45 pool entries and 125 commit order entries, which no such input reaches.

The first form of the pool had one refill a cycle shared by the SRAMs, with a write register per SRAM. Its synthesis came to 64,165 cells, but the review of the change (design review, section "Review of the write pool", P1 and P2) showed that two long lists then take the refill in turn and a word waits up to 78 cycles, so each SRAM now reads its own list's head (commit 7a191f5).

Bench
-----

A monitor bound into ``ctx_buffer`` and ``ingress_cdc`` in a scratch copy of the bench measured the largest fills. The monitor is not part of the repository.

=========================  ========================  =========================  ==========================
Figure                     RTL before (dafa26d)      RTL of commit 7a191f5      Bound of the plan
=========================  ========================  =========================  ==========================
``sram_bunch``             fails at cycle 52,284,    passes, 66,622 cycles      no word dropped
                           ``IN_DROP_RX`` = 2
ingress FIFO, most (of 32)  32                       8                          about 13
words waiting for SRAM 0   7 in the queue, the rest  14                         29
                           in the FIFO
pool, most (of 48)         (no pool)                 15                         37
commit order FIFO, most    not measured              17 (of 128)                59
arrival hold               up to 9 cycles at a time  never                      never within the rule
=========================  ========================  =========================  ==========================

``queue_hold`` passes with the pool at 11 words, and ``rate_mix`` and ``size_mix`` with 4 and 5. The sixteen runs of ``make bench-sim``, now with ``sram_bunch``, pass, and ``late_words`` fails as before at cycle 3,220. ``sram_bunch`` joined the extra bench of both sign-off configurations, so the mutation check in CI runs it with no mutant on.

The new checks of ``ctx_buffer`` were seen to fail on scratch copies of the RTL:

========================================  ===============================================================
Copy                                      Result of ``sram_bunch``
========================================  ===============================================================
pool of 8 entries, hold past the pool     ``pool_reserve`` and ``pool_overflow`` fire at 10,476 ns, then
                                          ``port 0 context 62 seq 5: payload byte 64 is 5f, expected
                                          stream byte 3584 (68)`` at cycle 11,204
commit order FIFO of 16, hold past it     ``order_overflow`` fires from 26,338 ns; the run still ends
                                          ``BENCH PASS``
========================================  ===============================================================

With a commit order FIFO of 16 and no hold, the overflow leaves no mark at the pins in this run, so only the assertion sees it. With 128 entries no input within the rule reaches the hold.

Synthesis
---------

==========================  ==============  ==============  ==============
Figure                      commit f20120d  commit ad27ae3  commit 7a191f5
==========================  ==============  ==============  ==============
cells                       49,464          64,165          70,091
registers                   23,589          30,391          29,980
cell area (um2)             14,298.9        17,304.0        18,122.5
estimate of slack (ps)      -33             -45             -80
==========================  ==============  ==============  ==============

The pool's 48 entries of 136 bits, the pages' 1,536 bits and the larger commit order FIFO add about 6,400 registers, and the three 48-way selects of the pool's heads most of the other cells. The partition stays below the 72,000 cells that sign-off allows.

Layouts
-------

================================  ==============  ==============  ==============
Figure                            port-route-13   port-route-14   port-route-16
================================  ==============  ==============  ==============
commit                            f20120d         ad27ae3         9b47a4c
core side (um)                    163.35          179.55          183.87
flow setup, fab_clk (ps)          +36.4           +39.4           +45.7
flow hold at FF (ps)              +11.2           +10.0           +11.5
global-route overflow             2               9               76
router markers                    0               0               0
fab_clk insertion (ps)            284.2           not read        346.5
fab_clk skew (ps)                 45.7            not read        77.0
================================  ==============  ==============  ==============

The first placement of commit 7a191f5 (port-place-15) failed detailed placement: the larger core put a column of taps into the hard blockage between the last core strap and the register file's halo (``DPL-0033``, 66 fixed taps under a blockage). The blockage is now made after the taps, around them (commit 9b47a4c).

The top follows the partition: top-route-25 (commit 9b47a4c, with port-route-16) has a box of 781.92 x 601.56 um with a notch of 390.96 x 300.78 um (699.84 x 538.38 um in top-route-24), flow setup +35.6 ps and hold +12.1 ps at FF, 247 over-full gcell edges after global routing and no router marker. The project's own checks on both routed layouts pass but one:

.. code-block:: text

   FAIL fab_clk across the hierarchy: insertion 662.8 ps, skew 141.3 ps over 132671 pins, at most 590 and 100
   PASS fab_clk insertion 346.5 ps at u_ingress.u_buffer.u_sram0.u_mem/clk, at most 590
   PASS fab_clk insertion 582.0 ps at u_egress_path.u_bank_pair2.u_bank0.u_mem/clk, at most 590
   PASS partition fab_clk pins within 19.7 ps of each other, at most 20

The partition's tree grew by 62 ps to the memories' clock pins (285.8 to 317.1 ps at the registers after the tree stage, 346.5 ps at the SRAMs once routed), and the partition pins of the larger top lie about 20 ps later behind the longer trunk, so the flat insertion exceeds 590 ps by 72.8 ps. The trunk plan, which places the top's trees 265 ps behind the pins, was not changed for the larger partition, and the top's registers at 582 ps and the earliest register of the flat design at 521.5 ps give the skew of 141.3 ps. This needs the partition's tree and the trunk planned again for the new outline, and is open. Flat setup in the functional mode is +10.5 ps at SS and hold +29.2 ps at SS and +11.5 ps at FF; the shift mode's setup is +2,060.5 ps; the scan shift through every chain passes.
