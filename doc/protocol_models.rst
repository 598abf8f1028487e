Protocol models
===============

Two jobs of the top decide whether egress data arrives whole and in order: the ``plane_aligner`` must put the cells of the two fabric planes back in the order sent, through marker loss and skew changes, and the egress write path must never let the pacer release a byte that is not yet in the bank. We model-checked both in Murphi with rumur, at the smallest sizes at which requests collide. The models are ``model/plane_order.m`` (the messages between sprayer, planes and aligner) and ``model/egress_write.m`` (the egress write pipeline of one port, cycle by cycle). ``make model`` builds and runs them in ``build/model/``. It is not part of CI.

Every run below is the current model, compiled with ``cc -O2 -mcx16`` and run with four threads, except the two negative cases, which run on one thread so that their traces are the shortest. The run time of ``egress_write`` is mostly its liveness pass.

===================================  =====  ==========  =========  ===========  ========  ==============
Model                                Lines  State bits  States     Rules fired  Run time  Result
===================================  =====  ==========  =========  ===========  ========  ==============
``plane_order``                      371    277         50,786     178,748      1 s       no error
``egress_write``                     509    336         1,072,188  6,527,436    80 s      no error
``egress_write``, ``SKIP_WRITTEN``   509    336         3,220      3,983        0 s       counterexample
``egress_write``, ``WDONE_WRITTEN``  509    336         1,302      1,537        0 s       counterexample
===================================  =====  ==========  =========  ===========  ========  ==============

``make model`` fails when a model reports an error, when a verifier exits without its "No error found" line, or when a run passes 300 seconds. The negative cases pass only when the verifier stops on the invariant named below. Each model also states cover properties for the collisions it is meant to reach (a lost marker at the largest skew, a boundary word merged into a queued word that a partition read held, and so on). A cover that is never hit fails the run, so a model cannot pass by never reaching its hard cases.

Plane order
-----------

What is modelled
~~~~~~~~~~~~~~~~

The sprayer sends one entry on each plane in every cell slot. Two ports send one cell each per slot on opposite planes, and the planes swap every slot, so the successive cells of a port alternate between the planes. The first slot of each round carries a marker with the same frame number on both planes. Each plane is a lossless in-order link whose latency can rise by one slot at any slot, up to the legal latency. A plane that falls behind delivers nothing in that slot, so the skew changes in either direction over a run. The fault budget is three marker faults per run, each a lost marker or a marker with a wrong frame number, on either plane, in any order and at any time, also while the aligner hunts.

The aligner follows the rules of the Bitterling-SAR interface (section "Alignment"): it expects a marker pair one round after the last, with the next frame number, and declares loss after three misses in a row. Where that section says nothing, it follows the decisions below. Every cell carries a sequence number, and a checker keeps the set of cells still in the planes or the FIFOs. It checks that each released cell is the oldest live cell of its port (order, no duplicate, no cell skipped), that cells are discarded only while the aligner is unlocked (so every gap crosses a flush and a relock), that no deskew FIFO overflows while locked, that a marker never reaches a FIFO head where the aligner expects a cell, and that the aligner is locked again at most ``RELOCK`` slots of hunting after the last fault. Any entry that a state does not expect is an error.

=================  =====================  =====================================
Model constant     Value                  RTL figure
=================  =====================  =====================================
``LAT_MAX``        3 slots                12 words of plane skew
``DEPTH``          5 cells                20 words a plane (see findings)
``ROUND``          9 slots                180 cells a plane
``FRAMES``         4                      8-bit frame number
``SEQS``           8                      16-bit sequence number
``FAULTS``         3 marker faults a run  no limit
``RELOCK``         12 slots               one round plus the skew
=================  =====================  =====================================

A model slot is one cell time on a plane, four fab_clk cycles.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Cells are whole units. The words of a cell, ``sop`` and ``valid`` gaps between cells are not modelled.
- Idle cells are not separate entries. They travel and pair like data cells and are discarded at release, so they add nothing to the pairing.
- A plane never loses or inserts a data or idle cell, and its latency only rises within a run. A link of fixed rate can shorten its latency only by losing a cell.
- A mark flag set on a data cell, two planes losing the same marker, header checks and the ``egress_sync`` timing are not modelled.

Findings
~~~~~~~~

- A 16-word FIFO is one cell short for 12 words of skew. When the late plane loses a marker, the early plane's FIFO holds its own marker, three cells of skew and the cell being written while the aligner waits for the late plane's next entry. It then overflows and loss is declared, an outage of a round for a single lost marker. The model with ``DEPTH`` 4 and ``LAT_MAX`` 3 shows this in 3,755 states, and ``DEPTH`` 5 passes. The depth must be the legal skew plus two cells: 20 words for 12 words of skew, or 16 words if the skew limit becomes 8 words.
- While hunting, a plane that shows its marker must not hold it for longer than its FIFO takes to fill, and the marker period must be at least the deskew depth plus the legal skew. With a period of 5 cells, depth 4 and skew 2, a marker lost on one plane, the other plane falling behind while it holds its own marker, and a marker arriving on the first plane with the previous round's frame number lock the aligner one round apart, and it releases cells out of order (1,346 states). 180 cells against 8 leaves a wide margin.
- After the last fault the aligner is locked again within one round plus the legal skew of hunting. The bound is tight: ``RELOCK`` one below fails at every size tried. The plan's "within one round" (section "Marker loss and relock") should read "within one round plus the plane skew", 732 cycles.
- A cell that is removed from one plane before pairing (lost in the fabric, or dropped for a bad header ahead of the deskew FIFO) pairs the planes one slot apart until loss is declared, and cells are released out of order in the meantime. A scratch variant of the model that loses one data cell shows this within 2,121 states. The aligner can't detect it sooner, so the ``HEADER_ERR`` drop must come after pairing, and the deskew FIFO keeps every entry in its place.

Decisions
~~~~~~~~~

Each line is a rule for the specification.

- The deskew FIFO keeps every entry of its plane, idle cells included, so that pairing is by position, and idle cells are discarded at release.
- While unlocked, a FIFO accepts an entry only when it is a marker or when the FIFO already holds one, so that its head is always a marker.
- While unlocked, two marker heads with the same frame number lock the aligner and are removed, and two with different numbers flush both FIFOs.
- While unlocked, a FIFO that fills while it holds a marker is flushed whole, marker included. Refusing only the arriving cell instead breaks the pairing after the next lock.
- Once locked, at the expected marker position, a marker head on one plane and a cell head on the other count one miss, and only the marker is removed, because the other plane has lost its marker. An aligner that removes both heads there, as a plain pairer does, is one cell apart from then on and releases cells out of order after a single lost marker (a scratch variant shows it in 3,350 states).
- Once locked, two marker heads are both removed, and they clear the run of misses only when both carry the expected frame number.
- Cells are discarded only in the flush at loss and while unlocked, so the sequence gap seen by ``egress_admit`` is exactly the number of cells discarded, far below the 65,536 at which it would be hidden.

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ================================================================  ==================================================
Test   Stimulus                                                          Expected
=====  ================================================================  ==================================================
A1     Planes at the largest legal skew, plane 0 late. Drop one marker   One ``MARKER_MISS``, no ``ALIGN_LOSS``, no cell
       on plane 0, then keep the skew.                                   lost, order kept at every port.
A2     Reset, so the aligner hunts. Drop the first marker on plane 0,    No lock on the wrong pair, lock on the next
       let plane 1 fall behind by the full skew while it holds its       matching pair, no data cell released before it.
       marker, then send plane 0's next marker with the previous
       frame number.
A3     Locked. Drop the markers of one plane three rounds in a row,      ``ALIGN_LOSS`` once, lock within one round plus the
       then stop.                                                        skew, the gap visible as ``EG_SEQ_GAP``.
A4     Locked. One marker with a wrong frame number on plane 1.          One ``MARKER_MISS``, no cell lost.
A5     Locked at skew 0. Plane 1 falls behind by the full skew, then     No miss, no overflow, order kept.
       plane 0 falls behind by the same amount.
=====  ================================================================  ==================================================

The bench run ``markers`` covers A1 (plane 0 late by the largest legal skew, one marker lost), A4 (one wrong frame number) and A3 (three markers lost in a row), and then A2. For A2 the aligner hunts after the loss that A3 declares rather than after a reset, because after a fab reset the tables are empty and no data cell would travel during the hunt. Plane 0 loses the next marker, plane 1 falls 8 words behind just after its own marker, and plane 0's marker of the following round carries the previous frame number. The run reads ``ALIGN_STATUS`` as unlocked after that pair and locked, on the frame number the bench expects, after the next one. No data cell may come out in between, which ``CELLS_RX`` and the mapper data show.

The bench run ``delay_step`` starts at skew 0 and applies A5 as stated. Plane 1 then falls behind once more, so that the later plane has moved by 16 cycles, and the skew closes to 5 words. The deskew FIFO of plane 0 fills, drains and fills again in this sequence, which the earlier steps of the run never did.

Egress write pipeline
---------------------

What is modelled
~~~~~~~~~~~~~~~~

One port has two contexts. Each has a ring of four bank words of two bytes in its own even block of the bank pair, so consecutive ring words lie in alternate banks. A cell has 3 payload bytes and spans two words, so a context's cells start alternately at offset 0 and offset 1, and every second cell needs a boundary merge. Data is abstract: each byte holds the parity of the sequence number of the cell that wrote it, or "none". The checker records the owner of every allocated byte at the grant. A word read out by the partition is cleared to "none", so that any later use of stale bank data shows.

The pipeline runs cycle by cycle with these parts:

- A source that offers at most one cell every two cycles (a cell is two input words), for either context, and may skip a sequence number at any cell.
- ``egress_admit`` with its table (enable, allocation, committed and read pointers, expected sequence number). It keeps one word of the ring free, as the Bitterling-SAR interface requires (section "Egress behaviour"), and answers each request after ``GRANT_LAT`` cycles with a grant carried beside the cell in the delay line.
- ``bank_writer``: the issue stage at the delay-line output, then one stage per emitted word, and a write queue of two words in each bank.
- The merge of the boundary word as the RTL does it. A first word that starts inside a word is merged into a queued entry of the same word, if there is one other than the entry written in that cycle. Otherwise it is queued, reads the bank when it reaches the head, after every older write of its bank, and is written merged in a later cycle.
- The bank pair, where each bank serves one access a cycle: the partition's read first, then the head of its write queue (a boundary read or a write).
- A completion list that sends ``wdone`` in grant order once none of a cell's words is left in the ``bank_writer`` or a queue, and the committed pointer, which moves a cycle after ``wdone``.
- The pacer and egress reader, which release any whole committed word at any time. The reader never asks for one bank in two consecutive cycles.

It checks that every committed byte holds its owner's data, that the pacer never releases a byte that is not in the bank with its owner's data, that a partition read returns the data released, that ``wdone`` comes in allocation order, that allocation never reaches live bytes or the reserved word, and that every skipped sequence number is seen at the request. A liveness property checks that from every state the pipeline can commit every accepted cell, so it cannot stall for good.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The grant latency is 2 cycles, not 4, and a cell has 2 words, not 4 or 5. A bank word is 2 bytes, and the pacer releases whole bank words, where the RTL releases 16-byte halves.
- One cell a port at a time in the ``bank_writer``, as in the RTL, and no ``CONGESTION_DROP``, pair clock gates, configuration writes or resets in traffic.
- The pacer's modulator. Releases are free choices, limited only by committed bytes and the reader's rule.
- The read return path. A read is checked in its bank cycle, and its bytes are free for a new grant at once. A new cell's first write comes several cycles later.
- The ``EG_SEQ_GAP`` count itself. The model asserts that the gap is seen at the request and keeps no count, which would only add states.
- Queue depth. The two-word queues never overflow at these sizes, so the four-word depth of the RTL rests on the rate figures of the plan.
- At the model's timing, a first cell's last word has always left its queue before a cell of another context and then the second cell of the first context arrive, so that case reaches only the bank read at the head. Test E2 covers it at full size.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The first version of this model read the boundary word from the bank at the delay-line output and forwarded newer copies from the pipeline and the queue. That read can meet a partition read of the same bank in the same cycle (the model found it in 6,301 states), and since the partition's reads have a fixed latency and the delay line can't stall, it needed an extra rule in the reader. The RTL instead merges in the write queue, which the current model checks and finds sound. The first two points below are each shown by a negative case.

- A first word must not merge into the queue entry that is written to the bank in the same cycle. That entry's data is already on its way, and the new cell's bytes would be lost.
- ``wdone`` must wait until every word of the cell has been written. Waiting only until the words have left the ``bank_writer`` lets the pacer release bytes that a partition read is still holding in a queue. With one queue per bank, waiting for the cell's last word is not enough either, since an earlier word can still wait in the other bank's queue. The RTL counts the last word of the cell in each bank, which meets this rule.
- ``egress_admit`` reads, checks and writes a context's entry within its table stage, so a request sees the allocation of the request just before it.

Each line is a rule for the specification:

- A first word that starts inside a bank word is merged into a queued write of that word if one is waiting and not being written in that cycle. Otherwise it reads the boundary word from the bank when it reaches the head of its queue, after every older write of that bank, and is written in a later free cycle.
- Partition reads keep their fixed priority over a boundary read and a write at the queue head.
- ``wdone`` for a cell is sent, in grant order, once each of its words has been written to its bank.
- The pacer releases a word only when all its bytes are committed, so the word that a cell shares with the next cell of its context waits for that cell's ``wdone``.
- The last word of a cell is written whole, with filler past the cell's end. The next cell of the context keeps only the bytes below its offset, and the one-word space reserve keeps the filler off unread data.
- A cell dropped for space still sets the expected sequence number, so only a missing number counts as a gap.

Negative cases and their traces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` builds two copies of the model with one rule turned off. Each passes only when rumur stops on ``invariant "committed bytes hold their own cell's data" failed``. Both traces need only one context, and the cells that they offer after A2 are dropped for lack of space and play no part.

Merge into the entry being written (``SKIP_WRITTEN`` false, 3,220 states, 9 cycles):

=====  ==========================================================================================
Cycle  Event
=====  ==========================================================================================
1      Cell A1 (sequence 0) requests and is granted bytes 0 to 2: word 0, and byte 0 of word 1.
3      A1 reaches the issue stage at offset 0. Cell A2 (sequence 1) requests and is granted
       bytes 3 to 5: byte 1 of word 1, at offset 1, and word 2.
4      A1's word 0 enters bank 0's queue.
5      A1's word 0 is written. A1's word 1 (its byte 2 and filler) enters bank 1's queue. A2
       reaches the issue stage.
6      Bank 1's queue writes A1's word 1. In the same cycle A2's first word (word 1) arrives,
       matches that entry and is merged into it, but the write already carries the old data,
       so A2's byte 3 is lost. ``wdone`` for A1.
7      A1 is committed. A2's word 2 enters bank 0's queue.
8      A2's word 2 is written, ``wdone`` for A2.
9      A2 is committed with byte 3 never written.
=====  ==========================================================================================

``wdone`` before the queued words are written (``WDONE_WRITTEN`` false, 1,302 states, 8 cycles):

======  ==========================================================================================
Cycle   Event
======  ==========================================================================================
1 to 5  As above, up to A1's word 1 entering bank 1's queue. ``wdone`` for A1 is sent in cycle 5,
        because none of A1's words is left in the ``bank_writer``.
6       A1 is committed, and its word 1 is written in the same cycle. A2's first word is queued
        behind it, since that entry is being written.
7       The pacer releases A1's word 0, and the partition's read is sent. A2's word 2 enters bank
        0's queue, A2's first word reads its boundary at the head of bank 1's queue, and
        ``wdone`` for A2 is sent.
8       A2 is committed. The partition's read takes bank 0, so A2's word 2 still waits in its
        queue, and committed bytes 4 and 5 are not in the bank.
======  ==========================================================================================

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test checks the mapper's output bytes against the cells sent, ``wdone`` against the bank writes, and that no counter other than the expected one moves.

=====  ================================================================  ==================================================
Test   Stimulus                                                          Expected
=====  ================================================================  ==================================================
E1     Context A with an empty ring. Cell A1 with a count that ends      A1's and A2's bytes read back unchanged. No
       inside a bank word (105 bytes from offset 0 leaves 9 bytes in     ``EG_DROP_SPACE``.
       its last word), then A2 of the same context. Sweep A2's spacing
       from 4 cycles (across a slot period boundary) up to 10 cycles,
       so that A2's first word reaches the queue before, in and after
       the cycle in which A1's last word is written.
E2     As E1, with a cell of context B between A1 and A2, and partition  As E1, and B's data intact.
       reads of other words of the bank of A1's last word in the cycles
       before A2 reaches the ``bank_writer``.
E3     A1 then A2 of one context, with a partition read of the bank of   ``wdone`` for A2 only after its last queued word
       A2's last word in the cycle in which that word would be written.  is in the bank. No early release.
E4     A cell whose last word lands in one bank while the other bank's   ``wdone`` only after both banks have written the
       queue is held by a read burst.                                    cell's words.
E5     Fill a ring until a cell is dropped for space, then skip one      One ``EG_DROP_SPACE``, one ``EG_SEQ_GAP``, and the
       sequence number.                                                  ring goes on with the next cell.
=====  ================================================================  ==================================================

E1 to E4 are a phase of the bench run ``congestion``, on egress port 3. Two source contexts there send to one egress context in consecutive slot periods, so that their cells come 4, 8 or 12 cycles apart while the switch-wide rule holds (the cell of port 2 or 3 in slot ``s`` and the cell of port 0 or 1 in slot ``s + 1`` are 4 cycles apart). A fourth pair comes 16 cycles apart with a cell of another context between them, as E2 asks. Each pair feeds a three-TS ring whose egress slots fall in the slot periods in which its pairs are written, so that partition reads of the same bank pair meet the writes, the boundary merges and the completions. As the ring offset moves on by each count, most pairs meet in a shared bank word, which is E1's case. The bench checks each mapper byte against the cells sent, and the run requires no ``EG_DROP_SPACE`` on port 3 and words from every pair. The pairs repeat every round, but the run does not replay the model's traces cycle by cycle, since the RTL merges one register stage later than the model.

E5 is a phase of the bench run ``traffic_changes``. Context 8 of port 1 gets an enabled egress ring and no egress slot, so its second cell is refused for space, and the run reads ``EG_DROP_SPACE`` as exactly 1 at once. Its egress slot is then written by the placement rule, and one of its later cells is lost on the planes. At the end of the run port 1 shows exactly one ``EG_DROP_SPACE`` and one ``EG_SEQ_GAP``, and the context's words after the refusal match its cells.
