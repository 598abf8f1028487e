Counting words in the write pool
================================

After the write pool of F8, a visit still counted a word only once it and every older word had been written into the SRAMs, through a commit order FIFO of 128 entries and a pending count per visit. A word that waited behind a bunch of words for its SRAM could therefore miss the visit that it had reached the pins in time for. That visit kept a second ring word, and a later round of 8 words within the burst rule found the ring full (design review, P3). The bench's run ``late_count`` showed it on commit 0d0abf0:

.. code-block:: text

   [12905] victim visit 1: cell of 104 bytes, 24 bytes kept, newest word at the pins 36 cycles before the cell
   ERROR cycle 15044: port 0 context 61 seq 4: payload byte 24 is f0, expected stream byte 496 (bf)
   ERROR cycle 15275: port 0 IN_DROP_RING = 1 during traffic, expected 0
   ERROR cycle 16146: port 0 IN_WORDS = 3720, expected 3721 to 3721

The words a visit counts must not depend on a wait for an SRAM, so the mend moves the count point to the lane (commit 00de710):

- A visit counts every word that the lane accepted before its decision, written or still in the pool. The commit order FIFO, the pending count and the visit's corrections for words on their way are gone.
- Each pool entry keeps its word's SRAM beside its address. Every cell read compares both with every entry. On a match the read's SRAM writes nothing in that cycle anyway, so its head multiplexer selects the matching entry, and the word is registered beside the SRAM's read data and replaces it.
- The reads of a cell start 3 cycles after the visit's decision, and a word accepted in the cycle before it is in the pool 2 cycles after it, so every word that a cell reads is in its SRAM or in the pool.

The review of the change (design review, section "Review of the pool reads") showed that a slot can take a new word while its old word still waits, after a discard at a full waiting ring or a new enable over waiting words, and a read then matched both entries (Q2). Each new entry now takes every older entry of its SRAM and address out of the search (commit 85d4f26), and the older one is still written first. The plan (sections "Pool reads" and "When a word counts") gives the timing and the new count figures: every word sampled at the pins 18 or more cycles before the first beat cycle of a visit's slot counts at that visit, and none sampled less than 10 cycles before it, a spread of 7 cycles inside the burst rule's 16 (88 and 25 cycles before).

Bench
-----

============================  ==========================  ==========================
Run                           RTL of commit 0d0abf0       RTL of commit 85d4f26
============================  ==========================  ==========================
``late_count`` (lead 37)      fails at cycle 15,044,      passes; visit 1 sends 112
                              ``IN_DROP_RING`` = 1        bytes and keeps 16
``late_count``, leads 8 to    fail at leads 36 to 38,     pass at every lead; the late
40                            pass at the 15 others tried  word counts at visit 1 from
                                                          a lead of 20
``sram_bunch``                passes                      passes, 2 reads from the pool
other runs of ``bench-sim``   pass                        pass, no read from the pool
============================  ==========================  ==========================

``late_count`` leaves the pool's geometry as it was: its late word still waits 21 cycles behind the bunch's words for SRAM 0. It now counts at visit 1, because it is accepted well before the visit's decision, and it is the newest word of that visit, which keeps it unread. In ``late_count`` the late word's write never comes after its read, and in all of ``bench-sim`` only ``sram_bunch`` reads words from the pool, twice (a scratch copy of ``ctx_buffer`` that prints every match). A run built for Q2 (a waiting ring whose discarded word still waits for its SRAM when a new word takes its slot and the start cell reads it) reached one entry taken out of the search, but no read that matched two entries, and passed on commit 00de710 as well: in the bench's bunches no word waits more than 17 cycles for its SRAM, and that read comes at least 21 cycles after the old word enters the pool. It was not kept. Q2 rests on the assertion below and on the plan's argument.

The run ``pool_read`` was written for the new read path, apart from the RTL. It keeps the rows of ``sram_bunch`` and feeds them in periods of 342 cycles: a bunch of words for SRAM X, one for X + 1, one of row starts for X + 2, then filler words. A bunched context whose cell follows a bunch takes a turn there when its fill allows, with its newest word at the pins 18 to 27 cycles before the cell on the planes, so that the visit counts words still waiting behind the bunch and reads some of them. Every window of every context keeps the burst rule, which the run checks at its end, and a turn whose newest word was at the pins 25 or more cycles before the cell must have that word in its cell. The bench's payload checks cover every byte read from the pool.

==========================================  ==========================  ==========================
``pool_read`` (20,799 cycles)               RTL of commit 0d0abf0       RTL of commit 85d4f26
==========================================  ==========================  ==========================
result                                      fails: 25 of the 27 turns   passes
                                            with 25 cycles or more
                                            miss their visit
turns counted by their visit                2 of the first 130          177 of 178
reads from the pool (scratch monitor)       not measured                64, in 37 contexts, on all
                                                                        three SRAMs
==========================================  ==========================  ==========================

The first lines on commit 0d0abf0:

.. code-block:: text

   ERROR cycle 11673: port 0 context 9: the visit of the cell of cycle 11657 missed stream word 12, at the pins 25 cycles before the cell (cells end at stream byte 0)
   ERROR cycle 11945: port 0 context 37: the visit of the cell of cycle 11929 missed stream word 14, at the pins 26 cycles before the cell (cells end at stream byte 0)

Of the 64 pool reads, 48 read the newest word of a visit that found 104 to 119 bytes and reads into that word, and 16 the second newest. The count of pool reads moves with timing (20 to 67 for the periods and filler counts tried while the run was written), and the run does not see where a word came from, so a change that lost the pool reads would not fail it. The run's own count check was needed because the bench's general count check allows a window of 96 cycles, which every miss on commit 0d0abf0 fell inside.

The partition's mutation check (below) left alive a supersede compare that ignores the placement. In the RTL the place stage's registers point at the next slot of the context in the lane even when no word is placed, and when an arrival is dropped at a full running ring that slot is the one of the ring's oldest word, in that word's SRAM. The run ``pool_drop`` empties a one-TS ring and then sends ten words back to back (against the burst rule on purpose), the first right after a bunch's words for its SRAM, so that the tenth is dropped while the first still waits, and the visit reads the first word from the pool 13 cycles after it entered the pool and 4 cycles before its SRAM writes it (scratch trace). The run expects ``IN_DROP_RING`` = 1 and checks every cell. On a copy of the RTL with that compare it fails with ``port 0 context 59 seq 5: payload does not continue the stream at byte 544 or any later word`` at cycle 15,028 (cycle 15,032 on port 2), and it passes on the RTL. Its margin is small: with the periods of ``late_count`` unchanged, the oldest word was written 1 to 10 cycles before the read for every victim tried, and the run gives the filler contexts 12 more words in the period before the burst to reach it. The bench cannot see the pool, so a change of traffic could lose the case without an error.

``late_count``, ``pool_read`` and ``pool_drop`` join ``make bench-sim`` (nineteen runs), and ``late_words`` (F2) stays the only listed miss. ``late_count`` and ``pool_read`` run in the extra bench of both sign-off configurations (``pool_read`` on port 2 at the top, where it fills pool entry 13 of ``u_port2`` that the top's draw holds), and ``pool_drop`` in the partition's.

The assertion ``pool_read_unique`` (no read matches two entries) was seen to fail on a scratch copy of the RTL that compares only two bits of the address: it fired at 10,476,624 ps in ``sram_bunch``, which then failed with ``port 0 context 63 seq 0: payload byte 32 is df, expected stream byte 32 (78)``.

Synthesis
---------

==========================  ==============  ==============  ==============
Figure                      commit 9b47a4c  commit 00de710  commit 85d4f26
==========================  ==============  ==============  ==============
cells                       70,091          69,375          70,226
registers                   29,980          28,711          28,759
cell area (um2)             18,122.5        17,815.5        17,908.2
==========================  ==============  ==============  ==============

Dropping the commit order FIFO (128 entries of context and SRAM) and its pending count saved 1,269 registers, and the search and its 128-bit register cost fewer cells than they saved. The live bits and the second comparison of every entry's slot at placement add 851 cells. The partition stays below the 72,000 cells that sign-off allows.

Layouts
-------

================================  ==============  ==============  ==============
Figure                            port-route-16   port-route-17   port-route-18
================================  ==============  ==============  ==============
commit                            9b47a4c         00de710         85d4f26
die side (um)                     186.03          184.41          184.95
flow setup, fab_clk (ps)          +45.7           +24.7           +13.4
flow hold at FF (ps)              +11.5           +11.1           +11.2
router markers                    0               0               0
fab_clk insertion (ps)            346.5           not read        324.0
fab_clk skew (ps)                 77.0            not read        63.3
================================  ==============  ==============  ==============

The worst setup path of both new layouts runs from the cell read's registers through the pool search into the pool word register (``read_on_q`` to ``pool_data``). port-route-17 was superseded by the fix of Q2 before its sign-off, and a top built on it was stopped in routing.

The top of port-route-18 first left 4 V6 cut-spacing markers on VDD at the north-east corner of ``u_port3`` (top-route-26): a core M7 strap that straddles the partition's east edge met the core M6 strap beside the partition in a 0.146 um sliver, and the core and partition grids both put vias there. The partition grid now has the tapcell halo of 1.08 um, inside which there are no rows, so the core straps stop short of the partitions (commit e180791). top-route-27 has a box of 777.60 x 598.05 um, flow setup +27.7 ps and hold +12.3 ps at FF, and no router marker.

The project's own checks on port-route-18 and top-route-27 pass but four:

.. code-block:: text

   FAIL fab_clk insertion 598.4 ps at u_egress_path.u_dispatch.wreq_seq[15]$_DFFE_PP_/CLK, at most 590
   FAIL partition fab_clk pins within 25.5 ps of each other, at most 20
   FAIL setup WNS -39.6 ps, TNS -1284.2 ps
   FAIL fab_clk across the hierarchy: insertion 632.0 ps, skew 104.1 ps over 127787 pins, at most 590 and 100

The trunk script balanced the four partition pins within 5.5 ps on its estimate (295.3 to 300.8 ps at SS). Routed and extracted, the pins of ``u_port0`` and ``u_port1`` came 30 ps later and those of ``u_port2`` and ``u_port3`` 10 to 15 ps later (330.8, 331.8, 311.3 and 306.3 ps). The feed from ``trunk_u_gate_port0_0`` to ``trunk_u_gate_port0_1`` gained 17 ps on its own: its 93.5 um vertical run lies on M5, not on the wide M6 and M7 wires that the plan prices, although the trunk nets are clock nets and the clock layers are M6 to M7 from the global route on. Why the router took M5 is not known. The flat setup miss is on ten demapper inputs of ``u_port1`` (``demap1_data[1]`` the worst), whose paths carry eight hold buffers between the pin and the pin register, four in the top and four in the partition, where the top's own timing with the partition's models gives rx_clk1 +6.8 ps. Flat hold holds at +8.3 ps at FF, and the scan shift through every chain of both levels passes. These misses are open (pending rows flat-timing and metrics-clock-top).

Sign-off
--------

The partition's whole sign-off is in `Whole sign-off of the partition <signoff_port.rst>`_ (port-route-18), and the top's in `Whole sign-off of the top <signoff_top.rst>`_ (top-route-27). CI (``make check``) passed on a clean clone of commit bc4e113 in 24.6 minutes, its top mutation check catching 26 of 30 and 17 of 20.
