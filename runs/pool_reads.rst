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

``late_count`` joins ``make bench-sim`` (seventeen runs) and the extra bench of both sign-off configurations, and ``late_words`` (F2) stays the only listed miss.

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
