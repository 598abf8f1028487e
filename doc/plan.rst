Bitterling-SAR plan
===================

Bitterling-SAR segments four ODU4 line ports into 128-byte cells for two fabric planes and reassembles the cells that come back. A switch uses four instances of it, for sixteen 100G ports. One hardened port partition, ``sar_port``, is placed four times (``u_port0`` to ``u_port3``) inside the top, ``sar_top``, which owns the fabric planes, the reassembly banks, the APB registers and the fab_clk trunk. What a testbench sees at the pins and registers is specified in the Bitterling-SAR interface. This plan gives the structure behind it, the figures it is sized from, and its floorplan and clocking. Figures that the first synthesis will set are marked as estimates. The plan has been reviewed twice, and the findings with the runs that cover them are kept in the Bitterling-SAR design review.

Design
------

=========  ============  ==========================  =================  ==============================================
Level      Module        Instances                   Own cells          Macros
=========  ============  ==========================  =================  ==============================================
partition  ``sar_port``  ``u_port0`` to ``u_port3``  24,000 (estimate)  3 ``fakeram_256x128``, 1 ``fakeregfile_128x64``
top        ``sar_top``   one                         18,000 (estimate)  8 ``fakeram7_256x256``
=========  ============  ==========================  =================  ==============================================

The flat design is about 114,000 placed cells and 24 macros. The top is synthesized with the partitions as black boxes, and its count is its own.

On the way in:

- ``ingress_cdc`` carries the demapper's 128-bit words and 7-bit context tags from rx_clk to fab_clk.
- ``ctx_buffer`` writes each word into its context's ring in the three 256x128 SRAMs.
- ``cell_builder`` visits a context at each of its ``ingress_calendar`` slots and sends a cell of 104 to 112 payload bytes as eight 128-bit beats.
- ``cell_sprayer`` in the top packs each port's beats into 256-bit words, sends successive cells of a port on alternate planes and adds a marker cell once a round.

On the way out:

- ``plane_aligner`` deskews the two planes on the markers and releases the cells in the order sent.
- ``egress_dispatch`` decodes each header, asks the destination partition's ``egress_admit`` for a grant and holds the cell in a delay line until the grant returns.
- ``bank_writer`` rotates the payload to the granted byte offset, merges the ring's boundary word, writes the port's ``bank_pair`` and reports ``wdone``.
- ``egress_pacer`` releases whole 16-byte words of a context at each of its ``egress_calendar`` slots, ``egress_reader`` fetches them from the bank pair and ``egress_unloader`` hands them to tx_clk as 128-bit words.

Configuration travels from ``apb_regs`` on pclk through ``cfg_bridge`` to each partition's ``port_config``. One ``port_sequencer`` per port starts and stops the partition and its clock gate.

The contexts per port are the package constant ``N_CTX``, planned at 80 and accepted from 64 to 84. Throughput doesn't depend on it, because calendars and rings count tributary slots (TS) and a context may own several. The first synthesis of ``sar_port`` set it to 64, which brings the partition nearest 24,000 cells (41,055 cells at 64 against 45,048 at 80, run port-place-ctx64).

Traffic figures
---------------

Each plane moves one cell of four 256-bit words every 4 cycles in each direction. The two planes together give each of the four ports one cell slot every 8 cycles, and a calendar round is 90 of these slots. 80 of the slots carry the 80 TS, slot 89 is kept for markers and the other nine are idle.

================================  ====================  =========================================
Figure                            Value                 Derivation
================================  ====================  =========================================
fab_clk period                    941.2 ps              1.0625 GHz
round                             720 cycles, 677.6 ns  90 slots of 8 cycles
TS rate                           1.30171 Gb/s          OPU4 payload without fixed stuff, over 80
port payload                      104.14 Gb/s           80 TS
four ports                        416.5 Gb/s            4 x 104.14 Gb/s
demapper words per fab_clk cycle  0.766                 104.14 Gb/s over 128 bits at 1.0625 GHz
rx_clk cycles with a valid word   93.1%                 104.14 Gb/s over 128 bits at 873.5 MHz
words of one TS per round         6.89 (6 or 7)         110.26 bytes over 16
================================  ====================  =========================================

A cell carries the bytes that its TS delivered in one round. The count range of 104 to 112 bytes must hold for every client, which fixes the round at 90 slots.

=================  ============  ==================  ==================
Client             Rate per TS   Bytes, 90 slots     Bytes, 88 slots
=================  ============  ==================  ==================
ODU0               1.24416 Gb/s  105.39              103.05
ODU1 (2 TS)        1.24939 Gb/s  105.83              103.48
ODU2 (8 TS)        1.25466 Gb/s  106.28              103.92
full TS            1.30171 Gb/s  110.26              107.81
=================  ============  ==================  ==================

A +/-20 ppm offset moves these figures by 0.002 bytes. With 90 slots an ODU0 client sits 1.39 bytes above the 104-byte minimum and a full TS 1.74 bytes below the 112-byte maximum.

Four full ports fill 80 of every 90 cell slots on each plane, which is a plane load of 88.9%. Each plane carries 160 data cells, one marker and 19 idle cells a round. The requirements' 91% assumes 108 bytes a cell, which an 88-slot round gives (80/88 = 90.9%), but that round leaves ODU0, ODU1 and ODU2 clients below 104 bytes. Port throughput is the same in both cases. The payload uses 416.5 of the 544 Gb/s that the two planes carry in each direction (76.6%).

Partition
---------

Ingress ring
~~~~~~~~~~~~

Each context owns 9 words of 16 bytes per TS, 720 of the buffer's 768 words at 80 TS. Ring word ``p`` of TS block ``t`` lies at address ``3t + p div 3``, so each block is three rows of three words, and the three words of a row lie in the three SRAMs. Which SRAM holds which word is chosen as the words are written (see "Ring writes" below). The 48 spare words are not used. The ingress calendar's two pages are kept in flops, so that no calendar access takes a cycle from a ring write.

A running context sends ``clamp(fill - 16, 104, 112)`` bytes at each visit. A visit that finds 120 to 128 bytes leaves exactly 16, and one that finds less leaves under 16. When a TS delivers its 6 or 7 words a round evenly, the fill before a visit stays at or below 128 bytes, and the ninth word absorbs one word of bunching. The ring never overflows while a TS delivers at most ``7n + 1`` words in any ``n x 720 + 16`` cycles and the ``k`` slots of a context are evenly spaced, which is the interface's burst rule. The 16 cycles cover the spread of the time from the demapper pins to the count, at most 7 cycles (see "When a word counts" below). A limit of 8 words a round alone would not do: two rounds of 8 words after a visit that left 16 bytes reach 160 bytes.

While a context waits to start, its ring keeps only the newest 8 words per TS and counts the older words it discards in ``IN_DISCARD_WAIT``. A start of a one-TS context then finds at most 128 bytes, sends ``fill - 16`` and leaves 16, which is the state the bound above starts from. With a 9-word limit while waiting, a start could leave 32 bytes and the next full round would overflow. A context of ``k`` TS finds at most ``8k`` words at its start and leaves up to ``8k - 7``, so its first round does not start from that state. Counted from the last visit before the start, which found at most 7 words, the rule's windows of whole rounds still bound the fill before every later visit by ``9k`` words, which the ring holds exactly (design review, section "Review of the pool reads", Q4). A visit below 104 bytes puts a running context back into the waiting state.

Ring writes
~~~~~~~~~~~

The SRAM ports serve the cell reads and the ring writes only; the calendar pages are kept in flops. A cell read owns its SRAM for the cycle. A cell reads at most 8 consecutive ring words, one a cycle in its slot's 8 cycles, and these span at most four rows with one word of each row in an SRAM, so an SRAM serves at most 4 reads of a cell and writes in the other cycles.

Accepted words wait for their SRAM in a write pool of 48 entries shared by the three SRAMs. Each SRAM keeps its pool entries in a linked list in the order of the words and writes the head of its list in every cycle that the cell read leaves it. A word for a busy SRAM therefore never holds back a word for another one.

A visit counts every word that the lane accepted before its decision, written or not, so how long a word waits for its SRAM never changes which visit counts it. The cell read therefore searches the pool. Each entry keeps the word's SRAM and address, and every read compares them with its own. On a match the read's SRAM writes nothing in that cycle anyway, so its head multiplexer selects the matching entry, and the word is registered beside the SRAM's read data and replaces it. A word leaves the pool in the cycle its SRAM writes it, so a read finds it in exactly one of the two places. The reads of a cell start 3 cycles after the visit's decision, and a word accepted in the cycle before the decision is in the pool 2 cycles after it, so every word that a cell reads is already in its SRAM or in the pool.

A placement fixed by configuration can send every write of a pass to one SRAM. With ring word ``p`` of block ``t`` in SRAM ``(p + t) mod 3``, as first planned, 27 one-TS contexts on blocks 0, 3, ..., 78 fed in step write 27 words in a row to one SRAM (review item W1). Every fixed function of context, TS or block number fails in the same way for some provisioning, and so do contexts enabled at different times, because the enable sets each context's word phase. The placement therefore follows the order of the writes:

- Word ``i`` (0 to 2) of a row lies in SRAM ``(r + i) mod 3``, where ``r`` is the row's turn. The partition records the turn of each of the 240 rows, and the cell reads look it up.
- When a word starts a row and none of the row's slots holds an unread word, the row takes the turn that puts this word in the SRAM after that of the newest accepted word, skipping an SRAM that would put two consecutive words of the context into one SRAM: the SRAM of the context's previous word, and the one that would end the row in the SRAM where the next row of the ring (its first row after its last) starts if that row keeps its turn. Two SRAMs are excluded at most, so a turn is always left.
- Otherwise the row keeps its recorded turn, so the word takes the slot that the first word of the previous pass left. The slots can hold an unread word while the ring has fewer than 3 free words, and also for 8 cycles after a visit of the context if the words that the visit freed are among the row's slots, because those are read up to 10 cycles after the visit's decision and a new word reaches its SRAM 3 cycles after it is accepted. The cell read takes a row's turn from the record when it enters the row, at most 10 cycles after the decision, and a row start decided 9 or more cycles after the visit changes the record 3 cycles later.

No configuration enters this choice, so software sees no placement rule. Every row of a ring moves in the ring's first pass after an enable, and every later move checks both neighbours, so from the first pass on no two consecutive words of a context lie in one SRAM.

Words that wait for one SRAM
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rotation spreads contexts fed in step over the SRAMs, but a demapper that times its words against the placement can still send many words for one SRAM ``X`` in a bunch. Each row has one word in ``X``, and no two consecutive words of a context lie in one SRAM, so ``w`` consecutive words of a context hold at most ``min(floor((w + 1) / 2), floor((w + 4) / 3))`` words in ``X``: 1, 1, 2, 2, 3, 3, 3, 4 for ``w`` = 1 to 8. Each context can send one word for ``X`` at once (its next word), and every further word for ``X`` costs it at least two words.

We bound the pool for every input within the burst rule. The demapper delivers at most one word per rx_clk cycle, 0.8221 words per fab_clk cycle, so at most ``0.8221 T + 1`` in any ``T`` cycles. The lane takes a word in every cycle but one in 8 for the visit and one in 21 or fewer for a configuration write, at least ``0.827 T - 2`` words in ``T`` cycles, so at most 3 words wait for it in the ingress FIFO and it accepts at most ``A = 0.8221 T + 4`` words in any ``T`` cycles. The reads of one cell are consecutive cycles of its slot, and SRAM ``X`` serves at most ``ceil(m / 2)`` of ``m`` consecutive reads of one cell, so in any ``T`` cycles it is read at most ``T / 2 + 1`` times and writes at least ``T / 2 - 1`` words while it has words waiting.

Of the ``A`` words accepted in ``T`` cycles, at most ``min(A, 64 + (A - 64) / 2)`` are for ``X``, with at most 64 contexts. Counting from the last cycle in which no word waited for ``X``, the words waiting for it therefore number at most

``min(A, 64 + (A - 64) / 2) - (T / 2 - 1)``

which is largest when ``A`` reaches 64, at ``T`` = 73 cycles: 64 - 35.5 = 28.5, so at most 29 words, those accepted but not yet in the pool included. From then on ``X`` writes 0.5 words a cycle against at most 0.41 that arrive for it.

Words for a second SRAM add little, because one SRAM is read per cycle: while two SRAMs both have words waiting they write at least ``T`` words in ``T`` cycles together, and all three at least ``2T``, against ``0.8221 T + 4`` arriving. Taking the SRAMs in the order in which their present waits began, the pool holds at most 29 + 4 + 4 = 37 words, counting those on the way, of its 48 entries.

A word waits behind at most 28 others for its SRAM, which writes them and the word within 60 cycles, 63 cycles after the word is accepted.

The lane takes no arrival while the pool holds 45 words, counting those on the way. Within the burst rule no input reaches this hold, by the bound above. It acts only on input that breaks the rule, which then waits in the ingress FIFO of 32 words and is dropped and counted there (``IN_DROP_RX``) rather than overwriting a pool entry. At full rate about 10 of the FIFO's entries hold words in flight through the two pointer crossings and the lane.

The bench's run ``sram_bunch`` lays out the rows of 62 one-TS contexts so that the second word of every row lies in SRAM 0, sends those words of every context in one bunch of 62 words in 75 cycles every 312 cycles, and has software rewrite the inactive ingress calendar page meanwhile. The pool held at most 15 words, 14 of them for SRAM 0, and the ingress FIFO 8, with no hold (run sram_bunch on commit 7a191f5, whose writes are those of today; the figures come from a monitor bound into a scratch copy of the bench). Before this change the same input filled the ingress FIFO and lost words (design review, F8).

Pool reads
^^^^^^^^^^

A slot can take a new word while its old word still waits in the pool: a full waiting ring discards its oldest word unread, and a context enabled again, or a block given to another context, starts a new ring over words that may still wait. Each new entry therefore takes every older entry of its SRAM and address out of the search. Those are still written, ahead of the new one in their SRAM's list, so the SRAM ends with the new word, and a read finds at most one entry, the newest word of its slot. A visit can free a slot that its cell has still to read, and a new word can then be accepted into it. The freed slots are read first, one a cycle in ring order, from 3 cycles after the decision, and the words that take them are accepted one a cycle from the cycle after the decision at the earliest, each reaching the pool 3 cycles after its acceptance. The new word of a slot therefore reaches the pool or its SRAM one cycle after the read of the old word at the earliest, and takes the old entry out of the search only then (the row turns above keep such a row's turn). An assertion in ``ctx_buffer`` (``pool_read_unique``) checks that no read matches two entries.

When a word counts
^^^^^^^^^^^^^^^^^^

A word at the demapper pins counts from the rx_clk edge that samples it. It is written into the ingress FIFO one rx_clk cycle (1.22 fab_clk cycles) later, seen by the fab side 2 edges after that, or 3 when the first synchronizer flop goes metastable, and issued to the lane in the next cycle, so the lane decides on it 3.2 to 5.2 cycles after the pins. Within the burst rule it waits behind at most 3 words in the ingress FIFO and for at most one visit and one configuration write, 5 cycles more. A visit decides 6 cycles before the first beat cycle of its slot at the partition's cell pins, and counts the words decided before it. Every word sampled 18 or more cycles before that cycle therefore counts at that visit, no word sampled less than 10 cycles before it does, and the spread of 7 cycles fits in the burst rule's 16. In run late_count the victim's late word follows the end of a bunch. The bench drives it in the cycle that it reports, the next rx_clk edge samples it, and the lane decides on it 7 to 8 cycles after that cycle: driven 14 cycles before the first beat it counts at the visit, driven 13 cycles before it misses by one cycle (scratch trace of the lane on commit 00de710).

Egress ring and pacer
~~~~~~~~~~~~~~~~~~~~~

Each context owns 6 bank words of 32 bytes (192 bytes) per TS, 480 of the 512 words in its bank pair at 80 TS. This is the requirements' 200 bytes per ODU0 slot, rounded to whole bank words.

The pacer keeps ``T = (R - 112) / 2`` committed bytes after each release, 40 bytes for a one-TS ring. A cell of up to 112 bytes then lands on that reserve before the next visit, and the ring keeps the same 40 bytes of headroom above it. A one-TS ring holds one cell only, because a second makes at least 208 bytes. Its pacer has to start on the first cell (see the open points at the end).

With that start, we iterated the pacer equation of the interface over 100,000 rounds at rates from 104 to 112 bytes a round. The ring holds 105 to 179 bytes before a visit and at most 69 bytes when a cell is granted. A grant therefore never meets a full ring, and releases range from 48 to 160 bytes a visit. A second cell between two visits would take the ring past 192 bytes and is refused.

Grant and read latency
~~~~~~~~~~~~~~~~~~~~~~

``egress_admit`` answers a write request 4 cycles after ``wreq_valid`` at the pins: an input register, the egress table read, the space check and pointer update, and the output register. The dispatch delay line is as long as this round trip plus the top's own registers on both sides.

A bank read takes 5 cycles from the partition's request register to its data register, against the requirement's limit of 6.

=====  ===================================================
Cycle  Register that captures
=====  ===================================================
1      request register at the hub (it also enables the pair gate)
2      bank (address and data out)
3      top data register
4      repeater register
5      partition data register
=====  ===================================================

Top
---

Sprayer timing
~~~~~~~~~~~~~~

All instances of the switch share one round phase. Ports 0 and 1 get ``slot_sync`` at cycle 0 of the round and ports 2 and 3 four cycles later. A partition sends the eight beats of a cell in the eight cycles of one slot period. The cells of ports 0 and 1 start on the planes in cycle 5 of that period, one port on each plane, when six beats have arrived. The cells of ports 2 and 3 start four cycles later, on the same plane cell slot grid. The plane of each port alternates from one slot period to the next. A cell thus needs only about four beats of buffering in the sprayer (2,048 bits for four ports) instead of a whole cell.

Markers
~~~~~~~

A marker cell goes out once a round, in slot 89, on both planes in the first cell slot of that slot period, and the second cell slot carries idle cells. Because slot 89 is reserved in every port's calendar, a marker never displaces data. The marker's frame number counts rounds modulo 256. A marker every 64 cell slots, as first planned, falls every 256 cycles and would land on a different calendar slot each time, colliding with data in most of them.

Alignment
~~~~~~~~~

The fabric delays the two planes by the same amount within 8 words. The deskew FIFO of each plane holds those 8 words plus two cells, 16 words: the protocol model showed that a FIFO of skew plus one cell overflows when the late plane loses a marker, so the stated skew is 8 words rather than the 12 first planned. A change of the common delay, up to 16 cycles, moves both planes and doesn't use deskew depth.

Egress writes
~~~~~~~~~~~~~

In each slot period every egress port of the switch is the destination of at most one cell. Without that rule the fabric can bunch cells for one port. 80 cells in 160 cycles need about 400 bank accesses (about five each, counting words and the boundary read) against the 320 that a bank pair gives in that time, and no buffer of the top's size holds the backlog.

Under the rule a bank sees, in one slot period, at most 3 words and 1 boundary read of a cell and 3 partition reads. That is 7 of its 8 accesses, and at the mapper's read rate of 0.41 bank words a cycle it is about 6. Two cells for one port can still come 4 cycles apart, across a period boundary. We expect such a pair with a read burst to leave at most 3 words queued in a bank, so each bank has a write queue of 4 words. Dispatch drops a cell that the queue can't absorb and counts it in ``CONGESTION_DROP``. That counter stays at zero in traffic that keeps the rule.

The boundary merge takes the newest matching word from the write pipeline and from the write queue. A cell never merges with a bank word that its predecessor is still about to overwrite. ``wdone`` is sent only after the cell's last word is in the bank. The pacer never releases bytes still in the queue, and a read returns them correctly.

Egress round
~~~~~~~~~~~~

``egress_sync`` starts the partitions' egress calendar round ``EGRESS_OFFSET`` cycles after the aligner releases the marker pair that locks it, and the top repeats it every 720 cycles from its own count, so a port enabled later joins the running round (review item W3). Only a new lock moves that phase. Since the whole switch runs on one fab_clk, a delay step or a lost marker never moves or repeats a visit. Each egress slot of a context lies 40 to 50 slots after the egress slot in which one of its arrivals leaves the aligner, which puts the arrival near the middle of the gap between two visits. Fabric delay changes move an arrival by up to 16 cycles (2 slots), which leaves at least 38 slots on either side. Without this placement, a late cell can pass its visit, two cells then land between visits, and the 192-byte ring overflows. A context's ``k`` egress slots are evenly spaced, because adjacent slots make the modulator release 192 bytes and then nothing, and the ring then refuses cells.

Sizes
-----

Review finding R10 puts the partition at about 12,700 flops (calendars, tables, queues and pointers), and its 16 scan chains hold under 800 flops each. The top's flops follow from the widths and depths above.

===========================  ==================================  ==============  =============
Unit                         Storage                             Flops           Clock
===========================  ==================================  ==============  =============
``plane_aligner``            2 x 16 words x 259 bits             8,300           ungated
``egress_dispatch``          2 lanes x 6 to 8 words x 259 bits   3,100 to 4,100  ungated
``bank_pair`` write queues   4 pairs x 8 words x 265 bits        8,500           pair gates
read return                  4 pairs x 2 x 256 bits              2,000           pair gates
``cell_sprayer``             4 ports x 4 beats, 2 plane outputs  2,600           ungated
``bank_writer``              rotate and merge, 2 lanes           1,000           ungated
registers, counters, bridge                                      1,000           pclk, ungated
===========================  ==================================  ==============  =============

The top's storage alone was estimated at about 27,000 flops, well above the 18,000 cells of the requirements. The first synthesis of ``sar_top`` counted 30,292 flops (run top-place-3).

The requirements' 18,000 cells for the top cover its selection and control logic only. The storage in the table is fixed by the plan, and every flop of it comes with an inverter, because the kit's scan flops have only an inverted output and each register keeps its polarity for the equivalence proofs. The top's own size is therefore planned at 72,000 cells: about 27,000 flops, 27,000 inverters and 18,000 cells of logic. Sign-off allows half as much again (108,000). The first full pass synthesized 116,311 cells, about 22,000 of them enable multiplexers in front of registers, so register enables are turned into the library's integrated clock gates in synthesis at both levels.

Clocks and resets
-----------------

================  ====================  ===================================================
Clock             Source                Entry and loads
================  ====================  ===================================================
``fab_clk``       fabric PLL            mid-south, trunk to the gates, partitions and banks
``rx_clk0`` to 3  recovered line rate   notch edges, partition pin ``rx_clk``
``tx_clk0`` to 3  transmit synthesizer  notch edges, partition pin ``tx_clk``
``pclk``          APB clock, 100 MHz    west edge, APB only
================  ====================  ===================================================

The clocks are mutually asynchronous, and every domain has its own reset. A reset of one domain alone has the effect listed in the Bitterling-SAR interface, section "Clocks and resets". Every asynchronous FIFO and the configuration bridge is reset as a unit, because a reset of one side alone would leave the other side's pointer stale and replay old words. No port accepts a transfer while the logic behind it is in reset. Each reset is tested alone in mid-traffic, with an access in the first cycle after it ends.

A reset synchronizer wrapper asserts asynchronously and releases synchronously, and every other flop takes the synchronized reset as a synchronous input, since the kit's scan flops have no asynchronous reset. In ``shift`` every clock runs at 10 ns and ``test_mode`` holds every clock gate open and bypasses the reset synchronizers. Chains hold one clock domain each. The scan ports give 16 chains to each partition and 16 to the top's own flops, and the first synthesis counted about 21,000 flops in a partition (18,600 in fab_clk) and 30,000 in the top, so a chain holds at most 2,200 flops rather than the 1,000 first planned (the top's own fab_clk flops need 15 chains of about 2,010 beside one pclk chain). A load then takes 22 us at 100 MHz.

Port disable and enable
-----------------------

``PORT_ENABLE`` is synchronized into fab_clk, where the port sequencer runs on the ungated trunk. Disabling a port drops its ready at once. From then on the top masks the partition's outputs, drops cells for the port and sends idle cells in its slots. The sequencer asserts the partition's ``fab_rst_n``, runs its feed clock for 16 more cycles and then closes ``u_gate_portN``. Enabling opens the gate and releases the reset 16 cycles later, and ready rises when the partition reports ``reset_done``. The partition's tables must then be written again. The 16 cycles cover the reset pin's minimum of 4 running cycles and the synchronizer's 3 with room to spare.

An APB access to a partition that is not ready ends at once with ``apb_pslverr``. The pclk side of the bridge also ends a pending partition access once with ``apb_pslverr`` when fab reset is asserted or the target port's ready falls. The bus never waits for an acknowledge that can't come. An interrupted write may or may not have taken effect.

Marker loss and relock
----------------------

Once locked, the aligner expects a marker pair every 90 slot periods with the next frame number. A missing, one-sided or wrong marker counts a miss, and three in a row (2,160 cycles) declare loss. Both deskew FIFOs are then flushed, no data cell is released, and the aligner locks again on the next matching pair, at most one round plus the plane skew (732 cycles) after the last fault, as the protocol model shows. A deskew FIFO that overflows while locked declares loss at once.

During the outage the egress rings drain and their pacers count ``EG_UNDERRUN``. Cells lost in the fabric show up as sequence gaps. The egress calendars keep counting 720-cycle rounds, so the partition needs no special state. The pacer's error state is clamped to 32 bytes, and a release never leaves more than ``T + 8`` bytes, so a gap of lost cells doesn't wind the modulator up and the cells after it are not refused.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a square at 54% utilization (standard cells and macros over the core).

=============================================  ===========
Item                                           Area (um2)
=============================================  ===========
3 ``fakeram_256x128``, 16.72 x 84 um           4,213
``fakeregfile_128x64``, 8.36 x 33.6 um         281
41,055 cells as synthesized                    8,100
total                                          12,594
core at 54%, side 152.82 um                    23,354
=============================================  ===========

The three SRAMs stand upright side by side along the west edge, mirrored so their M4 pins face east, each with its own pin channel, in a band of about 80 by 84 um at mid-height. Ingress runs north to south beside the band and egress south to north through the east half, with the register file next to the pacer. The partition routes to M6 and has its supply pins on M6. All four instances are placed R0, and one abstract serves every instance.

==========  ==========================================================================  =====
Edge        Pins                                                                        Count
==========  ==========================================================================  =====
north       ``demap_*``, ``map_*``, ``rx_clk``, ``tx_clk``, ``rx_rst_n``, ``tx_rst_n``  276
south       ``fab_clk`` at the centre, ``fab_rst_n``, syncs, cells, grants,             593
            reads, configuration, ``reset_done``, scan and test
east, west  none (the SRAM band lies along the west edge)                               0
==========  ==========================================================================  =====

At four M5 tracks (0.192 um) the south edge needs 114 of its 138 um and the north edge 53 um.

Top floorplan
~~~~~~~~~~~~~

The top is a 1.3:1 box with its north-east quarter notched for the line-side framer. With partition side ``s`` and channel ``c`` (12 um at most), the width is ``2(2s + c)`` plus margins and the height is the width over 1.3, about 590 by 455 um at ``s = 138`` (estimate). The L covers about 201,000 um2. All partitions are placed R0.

===========  ====================  ===================================================================
Region       Place                 Contents
===========  ====================  ===================================================================
west arm     north-west quarter    ``u_port1`` and ``u_port0`` (east) in its southern part, a strip of
                                   about 90 um along the north edge for the line ports 0 and 1
south arm    south-east quarter    ``u_port2`` and ``u_port3`` with their north edges on the notch,
                                   plane logic in a strip of about 90 um along the south edge
bank field   south-west quarter    two rows at the inside corner, pairs 0 and 1 under ``u_port0`` and
                                   ``u_port1``, pairs 2 and 3 toward the south arm
south strip  along the south edge  sprayer, aligner, dispatch and bank writer, next to the plane pins
APB          west edge             ``apb_regs`` and ``cfg_bridge``
===========  ====================  ===================================================================

The two banks of a pair (33.25 by 84 um each) stand mirrored about a common pin channel, about 77 by 84 um per pair. Top routes cross a partition only north to south, on M7.

==========================  =======================================  =====
Top pins                    Edge                                     Count
==========================  =======================================  =====
``plane0_*``, ``plane1_*``  south, with ``fab_clk`` at mid-south     1,038
ports 0 and 1, line side    upper part of the notch's vertical edge  552
ports 2 and 3, line side    the notch's horizontal edge              552
APB, ``pclk``, ``prst_n``   west                                     87
scan and test               west                                     162
==========================  =======================================  =====

The top routes to M7. Its power grid rises to M9 and is fed at bump sites on a 50 um pitch, about 80 over the L, which sign-off takes as the power sources. M9 has 0.4 ohm a square in sign-off, and a bump's 16 um pad reaches only the straps under it, so the M8 and M9 straps are 1.8 um wide, near the layer's 2 um limit, on a 6.25 um pitch of each rail on M9 and 12.5 um on M8, whose straps also load the M7 wires below. With 1.6 um straps on a 25 um pitch the drop was 2.5% on VDD and 3.7% on VSS (top-route-9).

Clocking
--------

fab_clk enters at mid-south and splits there into two branches, which feed eight regional gates. Four gates feed the partitions and follow ``PORT_ENABLE`` through the port sequencers, so an unsold port draws no clock power. The other four feed the bank pairs and open only around a bank access.

- The east branch runs about 80 um north to ``u_gate_port2`` and ``u_gate_port3`` and the pins of ``u_port2`` and ``u_port3``.
- The north branch runs to a hub at the inside corner, which holds the four pair gates and ``u_gate_port0`` and ``u_gate_port1``.

=============================  ========  ====================================
Load                           Branch    Wire from the entry (um, estimate)
=============================  ========  ====================================
``u_port2`` pin                east      165
``u_port3`` pin                east      315
hub and pair gates             north     230
``u_port0`` pin                north     300
``u_port1`` pin                north     450
=============================  ========  ====================================

The partition pins sit between 165 and 450 um of wire from the entry, and the pair gates drive two macros and a queue each while a port gate drives one partition pin. The branches are therefore tuned for equal arrival at the four partition pins despite uneven lengths and loads. A tree uses less wire, capacitance and latency than a grid, but its tuning depends strongly on the load ("Design of Resonant Global Clock Distributions", section 2.1), so the branches are retuned once the partition abstract gives the pin's real load. We keep the latency short because long latency turns variation into skew ("IBM Microprocessor Global Clock Directions", ACLV and power supply noise).

==========================================  ===========  =============================================
Figure                                      Target       Plan
==========================================  ===========  =============================================
insertion per clock                         590 ps       about 250 ps trunk and gate plus 200 ps inside
                                                         a partition, 450 ps, 140 ps margin
spread of the partition fab_clk pins        20 ps        tuned branches
skew inside a level                         80 ps        local trees
skew across the hierarchy                   100 ps       20 ps pin spread plus 80 ps inside
setup and hold uncertainty                  28 ps, 8 ps  3% of the period, fixed
5% OCV on a path across the two branches                 45 ps at 450 ps, 59 ps at 590 ps
fab_clk flops behind regional gates         70%          about 76% (estimate)
==========================================  ===========  =============================================

Across the branches the only common clock is the root at the entry, and the whole latency of both ends takes the 5% derate. Every fab_clk register of the top is balanced to the partitions' leaf arrival of about 450 ps, because the skew across the hierarchy is limited to 100 ps.

The gated share counts the four partitions' fab_clk flops (about 10,400 of each 12,700, the rest mostly the ingress FIFO on the rx side) and the top's write queues and read registers as gated, and the top's aligner, delay line and sprayer as ungated. The deskew FIFOs are the largest ungated block, and a recount below 70% at the first synthesis would move them first.

Below the regional gates, and in the ungated parts, synthesis turns register enables into integrated clock gates of the library, one for each 4 to 6 flops that share an enable. They sit a tree level above their flops, take ``scan_en`` at their test enable so that every register behind them shifts, and are not counted as regional gates in the gated share. Enables that are late, untimed or shared by too few bits keep their multiplexer.

The regional gates sit upstream of their loads. An enable launched at a leaf (about 450 ps) reaches a gate whose own clock arrives at about 230 to 250 ps. Each enable therefore loses about 200 ps of its 941 ps period and gains the same for hold, and it must close against the gate's actual, propagated arrival.

==============================  ==============================================================
Gate                            Enable
==============================  ==============================================================
``u_gate_port0`` to 3           port sequencer, a static level on the ungated trunk
``u_gate_pair0`` to 3           one cycle ahead of every bank access: the read request register
                                at the hub, the header decode at the first write stage (held to
                                the cell's last word) or a non-empty write queue
==============================  ==============================================================

Power grid and IR drop
----------------------

The static drop limit of 2% per rail is split between the levels, because their drops add.

==============================  =========================  ====================
Item                            Figure                     At 0.63 V
==============================  =========================  ====================
partition share                 0.5%                       3.2 mV
top share                       1.5%                       9.5 mV
``fakeram7_256x256``            4.0 mW each, 32 mW in all  50.8 mA in all
``fakeram_256x128``             2.5 mW each                3.97 mA each
``fakeregfile_128x64``          1.5 mW each                2.38 mA each
macros of one partition         9.0 mW                     14.3 mA
==============================  =========================  ====================

The top gets the larger share because it carries every partition's current from the bumps over the longer distances. Inside a partition the current only has to reach the cells from the M6 pins, which the top feeds from above. Standard-cell power comes from the workload run's activity.

Estimates and their measured values
-----------------------------------

=======================  ===============================  =============================================================
Figure                   Estimate                         Measured (run)
=======================  ===============================  =============================================================
``N_CTX``                80                               64 (port-place-ctx64)
partition side           138 um                           152.82 um core, 154.98 um die (port-place-ctx64)
die outline              590 by 455 um, L-shaped          657.72 by 505.98 um, notch 328.86 by 252.99 um (top-place-3)
top cells and flops      18,000 cells, 27,000 flops       119,345 cells, 30,292 flops (top-place-3)
gated share              76%                              78.7%, 76,836 of 97,676 fab_clk flops (top-route-5)
trunk and gate latency   250 ps                           263.0 to 272.8 ps at the partition pins, SS without derates
                                                          (trunk-3)
partition tree           200 ps                           256.1 ps insertion, 36.9 ps skew (port-route-4)
standard-cell power                                       not yet, needs the workload on the final netlist
=======================  ===============================  =============================================================

Open points
-----------

- The trunk is built and balanced by its own script in the top's tree stage, as described in the note Clock trunk of the top. It reaches the partition pins at 263.0 to 272.8 ps (within 9.8 ps), the top's registers at 500.8 ps at most and every register of the flat design at 523.7 ps (trunk-3). The top's registers are balanced about 220 ps behind the partition pins rather than to the partitions' leaves, as in the tree-built trunk of top-route-10.
- A partition's reset synchronizers bypass their stages in test mode. Synthesis merges that bypass into the reset logic, so timing sees a path from each reset pin into the synchronous resets that the functional mode switches off, and flat timing misses it from the top's reset pin by 101.4 ps (top-route-5).

- The first synthesis counted about 21,000 flops in a partition and 30,000 in the top, against the plan's 12,700 and its 18,000-cell top. The storage that the plan itself requires (context tables, the 16-word deskew FIFOs, the write queues and delay lines) accounts for most of it, so the cell estimates of the requirements can't hold without a change of function. We keep the function and record the size as open.
