Bitterling-SAR interface
========================

This note specifies what is seen at the pins and registers of the two levels, ``sar_top`` and ``sar_port``, fully enough to build a testbench from. Sizes and rates are derived in the plan (Bitterling-SAR plan). Byte 0 of any bus is its most significant byte, and byte 0 is first in time. Every register is 32 bits wide.

Clocks and resets
-----------------

The clocks are mutually asynchronous.

=============  ==========  ============================================
Clock          Period      Domain
=============  ==========  ============================================
``fab_clk``    0.941 ns    fabric planes, cells, banks, partition cores
``rx_clkN``    1.1448 ns   demapper port N
``tx_clkN``    1.1448 ns   mapper port N
``pclk``       10 ns       APB
=============  ==========  ============================================

Each domain has its own active-low reset pin (``fab_rst_n``, ``rx_rstN_n``, ``tx_rstN_n``, ``prst_n`` at the top, and ``fab_rst_n``, ``rx_rst_n``, ``tx_rst_n`` at the partition). A reset pin is asserted asynchronously and must stay low for at least 4 cycles of its own clock, with that clock running. Its release is synchronized inside the block, so logic leaves reset on the second or third rising edge after the pin rises. No port accepts a transfer while the logic behind it is in reset.

The reset of one domain alone does the following.

==============  ==============================================================================
Reset           Effect
==============  ==============================================================================
``rx_rstN_n``   Port N's ingress FIFO is flushed on both sides. Words already in the FIFO
                may still be written into their rings for up to 6 fab_clk cycles after the
                assertion. Demapper words are dropped until both sides are out of reset, and
                every word sampled from the 13th rising edge of ``rx_clkN`` after
                ``rx_rstN_n`` rises is taken. Context rings, calendars and counters in
                fab_clk are kept, so the affected contexts see an underrun and restart.
``tx_rstN_n``   Port N's egress FIFO is flushed on both sides. The word shown when the pin
                falls is taken at the next tx_clk edge, and ``mapN_valid`` is 0 from that
                edge until the end of the reset. In each context's stream, the words
                released but not yet shown at the assertion, and those whose bank reads
                the partition requests (``rreq_valid``) before ``tx_rstN_n`` rises, are
                dropped. Every word requested from the 15th rising edge of fab_clk after
                that rise on, the rest of a release among them, is shown after the reset
                in stream order. Words requested in between may be dropped or shown.
``fab_rst_n``   Everything in fab_clk is reset: rings, tables, calendars, counters, aligner,
                sprayer, bank writers. The ingress and egress FIFOs of every port are flushed.
                A pending APB access ends with ``apb_pslverr``. The planes carry nothing
                (``valid`` = 0) until the sprayer leaves reset. Tables must be written again.
``prst_n``      The APB slave and the configuration bridge are reset. A fab_clk access in
                flight completes inside the fab domain and its answer is discarded. The
                registers of the top that live in pclk (``PORT_ENABLE``, ``INSTANCE``,
                ``EGRESS_OFFSET``, ``RX_FILTER``) return to their reset values, so every port
                is disabled by the port sequencers.
==============  ==============================================================================

A reset of one side of an asynchronous FIFO or of the configuration bridge resets the whole unit: each side's reset is synchronized into the other side, and both sides stay flushed (pointers at zero, arriving words dropped) until both are out of reset.

The first access after a reset ends may come in the first cycle after ``reset_done`` (partition) or the APB slave's reset release. An APB access may start in the first pclk cycle after ``prst_n`` has been high for 3 pclk cycles.

Top ports
---------

=====================================  =====  ===========  ==============================================
Port                                   Dir    Clock        Meaning
=====================================  =====  ===========  ==============================================
``plane0_tx_data[255:0]``              out    fab_clk      plane 0 word to the fabric
``plane0_tx_sop``                      out    fab_clk      first word of a cell
``plane0_tx_mark``                     out    fab_clk      word of a marker cell
``plane0_tx_valid``                    out    fab_clk      word valid
``plane1_tx_*``                        out    fab_clk      plane 1, same fields
``plane0_rx_data[255:0]``, ``_sop``,   in     fab_clk      plane 0 word from the fabric
``_mark``, ``_valid``
``plane1_rx_*``                        in     fab_clk      plane 1, same fields
``demapN_data[127:0]``                 in     rx_clkN      16 payload bytes of one context
``demapN_ctx[6:0]``                    in     rx_clkN      context number
``demapN_valid``                       in     rx_clkN      word valid
``mapN_data[127:0]``                   out    tx_clkN      16 payload bytes of one context
``mapN_ctx[6:0]``                      out    tx_clkN      context number
``mapN_valid``                         out    tx_clkN      word valid
``apb_*``                              both   pclk         APB slave (AMBA 3 APB, 16-bit address)
``scan_en``, ``test_mode``             in     none         scan shift enable, test mode
``scan_in[79:0]``, ``scan_out[79:0]``  both   shift        scan chains (0-15 top, 16+16p partition p)
=====================================  =====  ===========  ==============================================

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Partition ports
---------------

All partition ports but the line ports and scan are in fab_clk. The partition's ``fab_clk`` pin is fed from the regional gate ``u_gate_portN``.

==============================================  =====  =============================================================
Port                                            Dir    Meaning
==============================================  =====  =============================================================
``fab_clk``, ``rx_clk``, ``tx_clk``             in     clocks
``fab_rst_n``, ``rx_rst_n``, ``tx_rst_n``       in     resets of the three domains
``demap_data[127:0]``, ``demap_ctx[6:0]``,      in     demapper words (rx_clk)
``demap_valid``                                        
``map_data[127:0]``, ``map_ctx[6:0]``,          out    mapper words (tx_clk)
``map_valid``                                          
``slot_sync``                                   in     one-cycle pulse at the start of the ingress round
``egress_sync``                                 in     one-cycle pulse at the start of every egress round from the first
``cell_data[127:0]``                            out    cell beat, 16 bytes
``cell_first``                                  out    beat 0 (the header) of a cell
``cell_valid``                                  out    beat valid
``wreq_valid``                                  in     write request for one data cell
``wreq_ctx[6:0]``, ``wreq_count[6:0]``,         in     its context, byte count and sequence number
``wreq_seq[15:0]``                                     
``wgnt_valid``                                  out    grant, exactly 4 cycles after ``wreq_valid``
``wgnt_accept``                                 out    1: write the cell; 0: drop it
``wgnt_addr[8:0]``                              out    bank word of the cell's first payload byte
``wgnt_offset[4:0]``                            out    byte offset of that byte in the word
``wgnt_base[8:0]``, ``wgnt_last[8:0]``          out    first and last bank word of the context's ring
``wdone_valid``                                 in     a granted cell has been written into the banks
``wdone_ctx[6:0]``, ``wdone_count[6:0]``        in     its context and byte count
``rreq_valid``, ``rreq_addr[8:0]``              out    read request of one bank word
``rdata[255:0]``, ``rdata_valid``               in     read data, 4 cycles after the request at the pins
``cfg_req``                                     in     configuration access, held until ``cfg_ack``
``cfg_write``, ``cfg_addr[9:0]``,               in     direction, word address, write data
``cfg_wdata[31:0]``                                    
``cfg_ack``                                     out    one-cycle answer; ``cfg_rdata`` is valid with it
``cfg_rdata[31:0]``                             out    read data
``reset_done``                                  out    1 once the fab_clk logic is out of reset
``scan_en``, ``test_mode``                      in     scan controls
``scan_in[15:0]``, ``scan_out[15:0]``           both   scan chains
==============================================  =====  =============================================================

``reset_done`` rises at most 160 cycles after the partition's ``fab_rst_n`` is released, once the partition has cleared its tables and the pacer's state. ``cfg_req`` is only asserted while ``reset_done`` is 1, and ``cfg_ack`` comes at most 8 cycles after ``cfg_req`` rises. ``cfg_req`` falls in the cycle after ``cfg_ack``. The partition ignores ``wreq_valid``, ``wdone_valid`` and ``cfg_req`` while ``reset_done`` is 0, and drives ``cell_valid``, ``wgnt_valid``, ``rreq_valid`` and ``cfg_ack`` to 0.

Demapper and mapper
-------------------

A demapper word carries 16 bytes of one context's client stream, byte 0 in bits [127:120]. A context's words arrive in stream order. For each tributary slot (TS), the demapper delivers at most ``7n + 1`` words in any ``n x 720 + 16`` consecutive fab_clk cycles, counted at the partition's demapper pins, and at most one word each rx_clk cycle. A context of ``k`` TS gets at most ``k(7n + 1)`` words in any ``n x 720 + 16`` cycles. Words for a context that is not enabled are dropped and counted.

The mapper side shows one word each tx_clk cycle while the egress FIFO holds data, with ``map_valid`` = 1. The words of each context leave in stream order. Words of different contexts interleave in the order the pacer releases them. The words of one release leave in consecutive tx_clk cycles, the first at most 25 fab_clk cycles after the start of the visit's slot (section "Alignment"), or in the tx_clk cycle after the last word of the releases before it, whichever is later.

Cell format
-----------

A cell is 128 bytes: a 16-byte header and 112 bytes of payload space, of which ``count`` bytes are valid, starting at byte 16. On the partition's cell port it is 8 beats of 16 bytes (header in beat 0). On a plane it is 4 words of 32 bytes (word ``w`` carries bytes ``32w`` to ``32w+31``).

=======  ===========  =====================================================
Byte     Bits         Field
=======  ===========  =====================================================
0        [7:6]        type: 0 idle, 1 data, 2 marker
0        [3:0]        destination port, switch-wide (0 to 15)
1        [6:0]        destination context
2-3                   sequence number, per source context, big-endian
4                     count: 104 to 112 for data, 0 otherwise
7                     frame number (marker cells), 0 otherwise
15                    header check: XOR of bytes 0 to 14 (BIP-8)
=======  ===========  =====================================================

Unused header bits and invalid payload bytes are 0. A cell whose header check fails, or whose type is 3, or whose count is outside 104 to 112 for a data cell, is dropped and counted in ``HEADER_ERR``.

Fabric planes
-------------

Each plane carries one cell every 4 fab_clk cycles in each direction, as 4 consecutive words with ``valid`` = 1 and ``sop`` = 1 on word 0. ``mark`` is 1 on all 4 words of a marker cell. The transmit side sends a cell in every cell slot, idle cells included, so ``valid`` is 1 in every cycle once the sprayer runs. On the receive side ``valid`` may drop between cells, and the skew between the two planes may be up to 8 words.

Rounds, slots and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A round is 90 slots of 8 cycles (720 cycles). In every slot period each plane carries two cells. The cells of ports 0 and 1 for calendar slot ``s`` start on the planes in round cycle ``8s + 13``, five cycles after their first beat, with port 0 on plane ``s mod 2`` and port 1 on the other. The cells of ports 2 and 3 for slot ``s`` start four cycles later, with port 2 on plane ``s mod 2`` and port 3 on the other. Successive cells of a port so alternate between the planes. Slot 89 is reserved for markers in every port's calendar: in its slot period both planes carry a marker cell where the cells of ports 0 and 1 would be, and an idle cell where those of ports 2 and 3 would be. The marker's frame number counts rounds modulo 256 and is the same on both planes. The sprayer's first cell on each plane is idle, and the marker with frame number 0 follows it.

The top asserts a port's ``slot_sync`` one cycle at the start of each round (ports 0 and 1 at cycle 0 of the round, ports 2 and 3 four cycles later). If ``slot_sync`` is asserted in cycle ``T``, the partition sends the beats of calendar slot ``s`` in cycles ``T + 8 + 8s`` to ``T + 15 + 8s``, or sends nothing in that slot.

Switch-wide provisioning rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block relies on these rules, which the switch's software and fabric keep:

- All instances in the switch share one round phase, so calendar slot ``s`` starts at the same time in every port.
- In each slot period, every egress port of the switch is the destination of at most one cell.
- The ``k`` ingress slots of a context are spaced evenly (``90 / k`` slots apart, within one slot), and so are its ``k`` egress slots.
- The fabric delays the two planes of one instance by the same amount within 8 words, and varies that delay by at most 16 cycles.
- ``EGRESS_OFFSET`` (at least 28) covers the time from a marker's release by the aligner to the release of the cells of ports 2 and 3 that follow it, so the egress round follows the arrival of the sending ports' rounds. Each egress slot of a ``k``-TS context is placed half-way between two arrivals of its cells, ``45 / k`` slots after the egress slot in which one of them leaves the aligner, within 5 slots (so 40 to 50 slots for one TS). This absorbs the commit latency and the stated fabric jitter, and keeps every arrival away from the visit of the context's other slots, whose released bytes still count in the ring's occupancy until they are read.

Alignment
~~~~~~~~~

The aligner keeps one deskew FIFO of 16 words per plane, which holds the legal skew of 8 words plus two cells. A FIFO keeps every cell of its plane, idle cells included, so cells are paired by position, and idle cells are discarded only when they are released. No cell is dropped ahead of the aligner, because a lost cell would pair the planes one slot apart. The header check is made after the aligner. Idle and marker cells are discarded by the aligner without a header check.

The aligner is unlocked after reset. While unlocked, a FIFO takes a cell only if it is a marker or the FIFO already holds one, and a FIFO that fills while holding a marker is flushed whole. When both FIFO heads are markers, equal frame numbers lock the aligner and unequal ones flush both FIFOs. Once locked, the aligner releases the cells of both planes in pairs (plane 0's cell, then plane 1's cell of the same slot). It expects the next marker pair 180 cells after the last on each plane (two cells per slot period), with the frame number one higher than the last, and the expected frame number advances every round, missed rounds included. At that position, a missing marker, a marker on one plane only, or a wrong frame number counts one miss in ``MARKER_MISS``. A marker that the fabric loses leaves no cell in its place, and the fabric never sends another cell at a marker's position. Where one plane shows a marker and the other a cell, only the marker is removed, so the planes stay paired. A marker pair with the expected frame number clears the run of misses. After three misses in a row, loss is declared (``ALIGN_LOSS``), both FIFOs are flushed, and the aligner locks again on the next matching marker pair, at most one round plus the plane skew after the last fault. Cells are discarded only while unlocked or in the flush at a loss, so the sequence gaps at egress equal the data cells discarded. While unlocked, no data cell is released. A deskew FIFO that overflows while locked declares loss at once. The top asserts every port's ``egress_sync`` ``EGRESS_OFFSET`` cycles after the aligner releases the marker pair that locks it, and then again every 720 cycles, at the start of each later egress round, from its own count; only a new lock moves that phase. The aligner releases the marker pair that locks it 3 cycles after the rising edge of fab_clk at which the first word of the later plane's marker cell is at the receive pins. Counted from that edge, ``egress_sync`` and the start of the first egress round come ``EGRESS_OFFSET`` + 3 cycles later, and egress slot ``s`` of every round starts ``8s`` cycles after its round. A running port's calendar ends its round in the same cycle by itself, and a port that comes up after the lock joins the running ports' round at the next such start. An ``egress_sync`` inside a round starts slot 0 at once, and the old round's remaining slots are skipped. The egress round is never taken from a later marker, because every instance of the switch runs on the same fab_clk, so a delay step or a lost marker never moves or repeats an egress slot.

Egress write path
~~~~~~~~~~~~~~~~~

For each released data cell whose destination port is one of the instance's (``dest[3:2]`` = ``INSTANCE``) and whose port is ready and enabled in ``RX_FILTER``, the top sends ``wreq`` to that partition. Other data cells are counted in ``CELL_FILTERED``. The partition answers 4 cycles later. On ``wgnt_accept`` = 1 the top writes the ``count`` payload bytes to the bank pair from byte ``wgnt_offset`` of word ``wgnt_addr`` on, wrapping from ``wgnt_last`` to ``wgnt_base``, and sends ``wdone`` with the cell's context and count once every word of the cell has been written into its bank. The bytes of the first word below ``wgnt_offset`` keep their committed contents. ``wdone`` for one port come in grant order. A cell is dropped before its request and counted in ``CONGESTION_DROP`` when two cells of its port were requested in the 10 cycles before, when a write queue of its port is full, or when the other lane carries a cell for the same port in the same cell slot (lane 1's cell is then dropped). Traffic that keeps the switch-wide rule meets none of these.

The partition never sends read requests for the same bank in two consecutive cycles (consecutive words of a ring lie in alternate banks). A read request returns the bank word as last written. A read of a word that a queued write will change returns the old word, whose committed bytes are correct, because the partition never releases bytes that are not committed.

Registers
---------

The APB slave answers every access, with ``apb_pready`` after at least one wait state. An access that the pclk side answers, errors included, takes exactly one wait state. It ignores the other APB signals while ``apb_psel`` is 0, so transfers to other slaves of a shared bus never change it. Addresses are byte addresses, and ``paddr[1:0]`` are ignored. Every address outside the partition windows is in the top window. Reads of unmapped addresses there return 0, and writes to them or to read-only registers are ignored without an error. Unused register bits read 0, and writes to them are ignored. An access to a partition window (``0x1000`` to ``0x4FFF``) whose port is not ready ends at once with ``apb_pslverr`` = 1, and a write then has no effect. A pending access to a partition also ends with ``apb_pslverr`` when that port's ready falls or ``fab_rst_n`` is asserted before the answer; an interrupted write may or may not have taken effect, and it never takes effect after the partition's next reset. While the pclk side sees fab_clk in reset, every access to a register kept in fab_clk (the partition windows and the top's registers ``ALIGN_STATUS`` to ``CELLS_TX``) ends at once with ``apb_pslverr``. ``PORT_READY`` is kept in pclk. Each access to fab_clk carries a tag, and an answer for an access that has already ended is discarded, so it can't complete a later one.

Top registers
~~~~~~~~~~~~~

=========  ======================  ====  ===========  =============================================
Address    Name                    Type  Reset        Fields
=========  ======================  ====  ===========  =============================================
0x0000     ``SAR_ID``              RO    0x5A520001   block identifier
0x0004     ``PORT_ENABLE``         RW    0            [3:0] port enable
0x0008     ``PORT_READY``          RO    0            [3:0] port ready
0x000C     ``INSTANCE``            RW    0            [1:0] this instance's port group ``n``
                                                      (switch ports 4n to 4n+3)
0x0010     ``EGRESS_OFFSET``       RW    32           [9:0] cycles from a released marker to the
                                                      egress round start
0x0014     ``ALIGN_STATUS``        RO    0            [0] locked, [15:8] last frame number
0x0018     ``MARKER_MISS``         RO    0            missed or wrong markers
0x001C     ``ALIGN_LOSS``          RO    0            loss declarations
0x0020     ``HEADER_ERR``          RO    0            cells dropped for a bad header
0x0024     ``CELL_FILTERED``       RO    0            data cells not for a ready, accepted port
0x0028     ``CONGESTION_DROP``     RO    0            cells dropped before their write request
0x002C     ``CELLS_RX``            RO    0            data cells released by the aligner that pass
                                                      the header check
0x0030     ``CELLS_TX``            RO    0            data cells sent on the planes
0x0034     ``RX_FILTER``           RW    0xF          [3:0] accept returning cells for the port
=========  ======================  ====  ===========  =============================================

Counters are 32 bits, wrap, and are cleared by ``fab_rst_n``. Registers in pclk are cleared by ``prst_n``.

The fab_clk logic works from copies of ``INSTANCE``, ``EGRESS_OFFSET`` and ``RX_FILTER``, which follow the registers at most 4 pclk cycles after the write, or after ``prst_n`` rises at most 5 pclk cycles after that rise, while fab_clk is out of reset. A fab reset sets the copies to the reset values, and they take the registers' values at most 5 pclk cycles after ``fab_rst_n`` rises. From power-up until the first copy the fab_clk logic uses the reset values. An aligner lock while ``prst_n`` is still low therefore starts the egress rounds with the reset value of ``EGRESS_OFFSET``, 32.

Partition registers
~~~~~~~~~~~~~~~~~~~

Port ``p`` is at ``0x1000 x (p + 1)``. The partition's word address ``cfg_addr`` is the APB address within the window divided by 4. Reads of unmapped words return 0. All are cleared by the partition's fab reset.

==============  =====================  ====  ============================================================
Word address    Name                   Type  Fields
==============  =====================  ====  ============================================================
0x000 + c       ``IN_CTX[c]``          RW    [31] enable, [27:24] destination port, [22:16] destination
                                             context, [14:8] ring base block, [6:0] ring size in TS
0x060 to 0x06C  counters               RO    see below
0x0F0           ``IN_CAL_CTRL``        RW    [0] page to use from the next round; read [8] active page
0x0F4           ``EG_CAL_CTRL``        RW    [0] page to use from the next egress round; read [8] active
0x100 + e       ``IN_CAL0[e]``         RW    ingress calendar page 0 entry ``e`` (0 to 95): [7] valid,
                                             [6:0] context
0x180 + e       ``IN_CAL1[e]``         RW    page 1, alike
0x200 + c       ``EG_CTX[c]``          RW    [31] enable, [24:16] ring base word, [8:0] ring size in words
0x280 + c       ``EG_STAT[c]``         RO    [15:0] expected sequence number, [29:16] ring occupancy bytes
0x300 + e       ``EG_CAL0[e]``         RW    egress calendar page 0 entry ``e``: [7] valid, [6:0] context
0x380 + e       ``EG_CAL1[e]``         RW    page 1, alike
==============  =====================  ====  ============================================================

Counters (32 bits, wrapping, except ``IN_DROP_RX``):

=======  ====================  ======================================================
Word     Name                  Counts
=======  ====================  ======================================================
0x060    ``IN_WORDS``          ingress words written into a ring
0x061    ``IN_DROP_UNPROV``    words for a context that is not enabled
0x062    ``IN_DROP_RX``        [15:0] words dropped at a full ingress FIFO, cleared by every
                               reset of that FIFO
0x063    ``IN_DROP_RING``      words dropped because a running context's ring was full
0x064    ``IN_DISCARD_WAIT``   oldest words discarded while a context waited to start
0x065    ``IN_UNDERRUN``       visits of a running context with fewer than 104 bytes
0x066    ``CELLS_SENT``        data cells sent
0x067    ``EG_ACCEPT``         cells granted
0x068    ``EG_DROP_SPACE``     cells refused for lack of ring space
0x069    ``EG_DROP_DISABLED``  cells for a context that is not enabled
0x06A    ``EG_SEQ_GAP``        cells whose sequence number was not the expected one
0x06B    ``EG_WORDS_OUT``      words shown at the mapper port
0x06C    ``EG_UNDERRUN``       visits of a started context with nothing to release
=======  ====================  ======================================================

Ingress behaviour
-----------------

A context's ring is ``9 x k`` words of 16 bytes for ``k`` TS, made of TS blocks ``base`` to ``base + k - 1`` of the buffer (blocks 0 to 79). The partition places the words of a ring in its SRAMs as they are written, so any blocks may be given to any context. Enabling a context (``IN_CTX`` enable from 0 to 1) empties its ring, sets its sequence number to 0 and puts it in the waiting state. Changing base or size of an enabled context is not allowed and leaves that context's data undefined, and no other context is affected.

Each arriving word of an enabled context is written to its ring. While the context waits to start, the ring keeps only the newest ``8 x k`` words: a word arriving at a full waiting ring discards the oldest word (``IN_DISCARD_WAIT``). While it runs, a word arriving at a ring that holds ``9 x k`` words, counting partly read ones, is dropped (``IN_DROP_RING``). Fill counts every accepted word, whether it is already written into the SRAM or still waits for it. A word that finds the ingress FIFO of 32 words full is dropped and counted in ``IN_DROP_RX``; while the demapper keeps the burst rule, no word is dropped there. Every word that the rx_clk edge at the partition's demapper pins samples 18 or more fab_clk cycles before the first beat cycle of a visit's slot (``T + 8 + 8s`` under "Rounds, slots and markers" above, whether or not the visit sends a cell) counts at that visit, and no word sampled less than 10 cycles before it does. A word in between counts at that visit or at the next one, and it can discard the oldest word of a full waiting ring before the visit.

At each calendar slot whose entry is valid, the context of the entry is visited:

- waiting, fill of 120 bytes or more: it starts, and sends a cell of ``count = min(fill - 16, 112)`` bytes;
- waiting, fill below 120 bytes: no cell;
- running, fill of 104 bytes or more: it sends a cell of ``count = clamp(fill - 16, 104, 112)`` bytes;
- running, fill below 104 bytes: no cell, ``IN_UNDERRUN`` counts, and the context waits again.

A cell takes the oldest ``count`` bytes of the ring. Its sequence number is the context's, which then increments modulo 65536. A slot with an invalid entry, a disabled context or no cell sends nothing, and slot 89 never sends. The first beat of a cell is ``cell_first``.

A calendar page switch written to ``IN_CAL_CTRL`` takes effect at the next round start, and the whole round then uses the new page.

Egress behaviour
----------------

A context's egress ring is ``size`` bank words (32 bytes each, ``6 x k`` for ``k`` TS) from ``base``, in the port's bank pair (words 0 to 511, even words in bank 0). The size must be even. Enabling a context empties its ring and clears its sequence state, so its first cell sets the expected sequence number. Until that cell, its ``EG_STAT`` reads 0.

For each ``wreq`` the partition answers with ``wgnt`` 4 cycles later:

- context not enabled: drop, ``EG_DROP_DISABLED``;
- ring occupancy plus ``count`` above the ring's size in bytes less 32: drop, ``EG_DROP_SPACE`` (the 32 bytes keep the rest of a cell's last bank word, which the top writes whole, off unread data);
- otherwise accept at the allocation pointer, which advances by ``count``.

A sequence number other than the expected one counts ``EG_SEQ_GAP``, and the expected number becomes the cell's plus one, whether the cell is accepted or not. The committed pointer advances by ``count`` at each ``wdone``. Occupancy is allocated bytes not yet handed back by the reader. The bytes of one release come back together, one or a few cycles after the read request of its last bank word has been sent.

At each egress calendar slot, the pacer visits the slot's context. The egress round starts with ``egress_sync``, and the egress calendar keeps counting rounds of 720 cycles until the next one. All 90 egress slots may be used. With ``R`` the ring size in bytes, ``A`` the committed bytes not yet released and ``T = (R - 112) / 2``, it computes

.. code-block:: text

   v  = (A - T) + 2 e1 - e2
   m  = min(A, 192)
   y  = 16 x floor(clamp(v, 0, m) / 16)
   y  = max(y, 16 x floor(clamp(A - T - 8 + 15, 0, m) / 16))
   e2 = e1
   e1 = clamp(v - y, -32, 31)

and releases ``y`` bytes (whole 16-byte words, oldest first). ``e1`` and ``e2`` are per-context states, cleared when the context is enabled. A context is started once ``A`` has first reached ``T + 64`` (104 bytes for one TS, so the first cell starts it). Before that ``y`` is 0 and ``e1`` and ``e2`` stay 0. The second ``y`` line bounds the bytes left after a release to ``T + 8`` at most, so a cell of 112 bytes always finds room, and the narrow clamp of ``e1`` keeps the modulator from winding up while cells are lost. A visit of a started context with ``A`` below 16 counts ``EG_UNDERRUN``. A disabled context is not visited, and its cells leave its sequence state alone. Released words go to the mapper port in order, each with its context number.

Requests that meet on one resource
----------------------------------

==========================================================  ===================================================
Case                                                        Outcome
==========================================================  ===================================================
An ingress write and a cell read of one ring word           The read returns the word whether its write has
                                                            reached the SRAM or not, because fill counts every
                                                            accepted word.
Two cells for one port in one cell slot                     Breaks the switch-wide rule. Lane 0's cell is written,
                                                            lane 1's is dropped, counted in ``CONGESTION_DROP``.
Boundary word of a cell while the previous cell's tail      The merge takes the newest matching word from the
is still queued                                             write pipeline or the write queue.
A bank read and a bank write in one cycle                   The read has priority; the write waits in the queue.
A configuration write to a context in traffic               Takes effect at once; see ingress and egress rules.
A cell's commit and a visit of its context                  The visit counts the cell if the cell's last word was
                                                            at the receive pins 24 or more cycles before the
                                                            egress slot starts; for a later cell the order is free.
A calendar page switch                                      Takes effect at the next round start only.
A configuration write and a read of the same table entry    Served in the order the bridge receives them.
==========================================================  ===================================================

Port enable and disable
-----------------------

``PORT_ENABLE`` bit ``N`` is synchronized into fab_clk. Disabling a port waits for the end of the port's current slot period, so no cell is cut, then asserts its partition's ``fab_rst_n``, runs its feed clock for 16 more cycles, and closes ``u_gate_portN``. Enabling opens the gate, and releases the reset 16 cycles later. ``PORT_READY`` bit ``N`` rises once the partition's ``reset_done`` is 1, and falls one cycle before the partition's reset pin is asserted. While a port is not ready, the top drops its cells from the planes (counted in ``CELL_FILTERED``), masks its cell, grant and read outputs, and sends idle cells in its slots.
