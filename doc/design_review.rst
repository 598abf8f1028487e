Bitterling-SAR design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show, each with its failing case. Rows R1 to R12 come from that review. Rows S1 to S6 come from a second review of the plan, whose cases were found by reading and not run. The fixes are part of the Bitterling-SAR plan and the Bitterling-SAR interface.

A row stays open until a run shows its case handled, and the state column is then filled in with the run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - With ``count = min(fill, 112)`` and 6 or 7 words a round, the fill runs down to zero. A 6-word round then leaves 96 bytes, an idle cell goes out and the next visit finds 208 bytes in a 144-byte ring, so words are lost without a sequence gap.
     - ``count = clamp(fill - 16, 104, 112)``, start at 120 bytes, and a stated demapper burst limit.
     - Bench run rate offsets (nominal and +/-20 ppm with OTU4-like gaps, at most ``7n + 1`` words of a TS in ``n`` rounds): no underrun, fill within 9 words per TS.
     - bench run rates passes (1455d34)
   * - R2
     - high
     - An 88-slot round gives ODU0 103.05, ODU1 103.5 and ODU2 103.9 bytes a cell, under the 104-byte minimum. These clients underrun and then overflow.
     - 90-slot round of 720 cycles (ODU0 105.4, full TS 110.3 bytes). Plane load 88.9% instead of 91% at the same port throughput.
     - Bench runs workload and rate offsets (ODU0 at -20 ppm, full TS at +20 ppm): every count within 104 to 112.
     - bench runs workload and rates pass (1455d34)
   * - R3
     - high
     - The pair gate opens for one cycle at header decode, before the boundary read and the writes, and the first cell to an idle port is never written. Reads also overtake queued writes, and the pacer releases bytes that are granted but not yet written.
     - Pair gate enabled one cycle ahead from the first write stage (held to the last word), a non-empty write queue or the registered read request. The pacer counts only committed bytes (``wdone``).
     - Bench run first cell, idle port and read burst, with an assertion that no bank access meets a closed gate.
     - bench run first_cell passes (1455d34), with the gate assertion
   * - R4
     - medium
     - A pacer target of half the ring (102 bytes) before release keeps no reserve, and the ring overflows when a 112-byte cell lands after a release.
     - Target the bytes left after release at ``(R - 112) / 2``, 40 bytes for one TS.
     - Bench run plane delay step and skew change, each plane falling behind in turn (protocol model test A5): no mapper underrun, no egress ring overflow.
     - bench run delay_step passes (1455d34), and with A5 (Bench on the RTL)
   * - R5
     - high
     - With all TS in step and ring bases at multiples of 9, every write of a pass goes to one SRAM, which takes at most 0.67 writes a cycle against 0.766 arriving, and the CDC FIFO overflows.
     - Ring word ``p`` of block ``t`` in SRAM ``(p + t) mod 3``.
     - Bench run workload with all TS in step at full rate: no SRAM write queue overflow.
     - bench run workload passes (1455d34), with the write-queue assertion, and with two-TS contexts throughout (Bench on the RTL)
   * - R6
     - high
     - Gating a disabled port freezes its outputs. The sprayer then repeats a stale beat onto the planes and an APB access to the port never completes. The gate enable also comes from a pclk register.
     - Port sequencer in fab_clk on the ungated trunk, reset with the clock running for 16 cycles before gating, gate open 16 cycles before release, a ready flag that masks the outputs, ``apb_pslverr`` for a port that is not ready.
     - Bench run port disable and enable, mid-traffic, with APB accesses to the disabled port.
     - bench run port_disable passes (1455d34)
   * - R7
     - high
     - A reset of one side of an asynchronous FIFO leaves the other side's pointer stale, and old words are replayed or written into other contexts' rings.
     - Each FIFO and the configuration bridge reset as a unit, both sides flushed until both are out of reset.
     - Bench run each reset alone, mid-traffic, with an access in the first cycle after each reset.
     - bench run resets passes (1455d34)
   * - R8
     - high
     - One lost marker on one plane fills the other plane's deskew FIFO and stops egress for good. A stray marker bit is taken for the matching marker.
     - Frame numbers in markers, misses counted once locked, loss after three in a row, both FIFOs flushed and a new lock.
     - Bench runs marker loss and stray marker (protocol model tests A1 to A4), and plane delay step and skew change (A5).
     - bench runs markers and delay_step pass (1455d34), and with A2 and A5 (Bench on the RTL)
   * - R9
     - high
     - Three 84 um tall 256x128 SRAMs in a column need 252 um in a 125 um core, and turned sideways their M4 pins can't be reached.
     - Upright side by side along the west edge, mirrored with pins facing east, each with a pin channel (a band of about 80 by 84 um).
     - CI floorplan check (orientation, pin side, keep-outs) and placement.
     - floorplan check passes in CI (run port-place-ctx64)
   * - R10
     - medium
     - About 12,700 flops per partition, more than 24,000 cells allow and more than eight chains of 1,000 hold.
     - Both levels sized from the flop count of the first synthesis, calendar pages in spare SRAM words where cheaper, 16 chains per partition and 16 in the top, gated share recounted.
     - First synthesis run of each level, with cells, flops and the chosen ``N_CTX``.
     - closed by the first synthesis report (runs, first synthesis)
   * - R11
     - medium
     - A trunk from mid-south to the inside corner and back to the south-east partitions is about 540 um, so trunk and gate take 310 to 570 ps and insertion exceeds 590 ps once the pins are matched.
     - Trunk split at the entry into an east branch for ``u_port2`` and ``u_port3`` with their gates and a north branch to the hub.
     - Trunk arrival report at every partition pin and gate, and insertion per clock from flat timing.
     - open: no clock tree built yet
   * - R12
     - high
     - A read request from ``u_port3`` must enable its pair gate at the hub in the next cycle, across about 330 um with a launch clock 400 ps later than the gate's, about -130 ps of slack.
     - Request registered at the hub and the enable taken from that register. A read then takes 5 cycles, within the 6 allowed.
     - Enable slack report at every gate, and the read latency assertion in bench run first cell, idle port and read burst.
     - open: read latency asserted in the RTL; enable slack needs the clock tree
   * - S1
     - high
     - Bunched cells for one egress port. Nothing limits how many cells the fabric sends one port, and 80 cells in 160 cycles need about 400 bank accesses against 320, a backlog that no buffer of the top's size holds.
     - One round phase for all instances, at most one cell per egress port in each slot period, and cells that the write queue can't absorb dropped at dispatch and counted in ``CONGESTION_DROP``.
     - Bench run second-review cases (cells beyond the rule are counted and nothing else is lost) and workload (``CONGESTION_DROP`` stays at zero).
     - bench run congestion passes (1455d34)
   * - S2
     - high
     - A late cell overflows a 192-byte egress ring. When jitter moves a one-TS context's arrival past its visit, two cells land between visits on top of the reserve.
     - ``egress_sync`` starts the egress round ``EGRESS_OFFSET`` cycles after a released marker pair, and the egress slot lies 40 to 50 slots after the arrival, so 16 cycles of jitter can't cross a visit.
     - Bench runs second-review cases (arrivals moved by 16 cycles) and plane delay step and skew change.
     - bench run late_and_wait passes (1455d34)
   * - S3
     - high
     - Stale boundary merge. While the previous cell's tail still waits in the write queue, the merge reads the old bank word and writes it back over the tail.
     - The merge forwards the newest matching word from the write pipeline and from the write queue, and ``wdone`` follows the cell's last word into the bank.
     - Bench runs second-review cases (back-to-back cells of one context behind a read burst, and protocol model tests E1 to E4 on egress port 3) and first cell, idle port and read burst.
     - bench run congestion passes (1455d34), and with E1 to E4 (Bench on the RTL), and the protocol model
   * - S4
     - high
     - Markers without a slot of their own. A marker every 64 cell slots falls every 256 cycles, on a different calendar slot each round, and collides with data in most of them.
     - One marker cell a round in slot 89, reserved in every port's calendar, on both planes in the first cell slot of that period.
     - Bench runs marker loss and stray marker, and workload (slot 89 never carries data, no data cell displaced).
     - bench run workload passes (1455d34)
   * - S5
     - medium
     - The nine-word ingress ring overflows while a context waits to start. A visit below 120 bytes leaves it waiting another round, in which up to 8 more words arrive.
     - While waiting, the ring keeps the newest 8 words per TS and counts the discarded ones in ``IN_DISCARD_WAIT``. An underrun puts a running context back into the waiting state.
     - Bench runs second-review cases and rate offsets.
     - bench run late_and_wait passes (1455d34)
   * - S6
     - high
     - An APB access to a partition is caught by a fab reset or a port disable. The acknowledge never comes and the APB bus hangs.
     - The pclk side of the bridge ends the pending access once with ``apb_pslverr`` when fab reset is asserted or the port's ready falls. An interrupted write may or may not have taken effect.
     - Bench runs second-review cases, port disable and enable, each reset alone, and APB readback.
     - bench runs port_disable and resets pass (1455d34)

Changes since the architecture plan
-----------------------------------

The decisions below changed the architecture after its first review. Six of them are the fixes of rows S1 to S6. They got the same review as the plan, whose findings C1 to C8 follow.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Change
     - Row
   * - markers once a round in slot 89, reserved in every calendar
     - S4
   * - one round phase for all instances, one cell per egress port per slot period, ``CONGESTION_DROP``
     - S1
   * - ``egress_sync`` and ``EGRESS_OFFSET``, egress slot 40 to 50 slots after the arrival
     - S2
   * - boundary merge from the write pipeline and the write queue, ``wdone`` after the last word
     - S3
   * - newest 8 words per TS while waiting, ``IN_DISCARD_WAIT``, restart after an underrun
     - S5
   * - ``apb_pslverr`` for an access caught by a fab reset or a falling ready
     - S6
   * - scan chains of up to 2,200 flops (16 per partition, 16 of the top's own), since the first synthesis counted about 21,000 flops in a partition and 30,000 in the top
     - R10
   * - ports 0 and 1 send in cycle 5 of a slot period and ports 2 and 3 four cycles later, one port of each pair on each plane, alternating per period
     - none (a timing choice), plane timing checked in bench run workload

Review of the changes
---------------------

The changes below went through the same review, by a reviewer who had no part in them and got only the requirements, the plan and the interface. Its findings were worked out by hand and with small recurrences of the rules, and each fix is in the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - C1
     - high
     - A three-TS context given three adjacent egress slots: the first visit releases 192 bytes, the next two release nothing, and about one cell in nine is refused for space at every rate.
     - The ``k`` egress slots of a context are spaced evenly, and so are its ingress slots.
     - Bench run rate offsets with multi-TS contexts.
     - bench run rates passes (1455d34)
   * - C2
     - high
     - A legal pair of cells 4 cycles apart for one port needs 6 queued words in one bank while reads of that bank win every cycle, so a 4-word queue overflows or drops legal cells.
     - The partition never reads one bank in two consecutive cycles, which bounds a bank's queue at 3 words; a cell arriving with three cells of its port in flight is dropped and counted.
     - Bench runs workload and second-review cases; assertion of no queue overflow.
     - bench runs workload and congestion pass (1455d34)
   * - C3
     - medium
     - Four lost cells wind the modulator's error state to -157, after which two visits release nothing and the next two cells are refused.
     - Error state clamped to -32..31 and frozen until start, and a release never leaves more than ``T + 24`` bytes.
     - Bench run marker loss and stray marker (lost cells), no ``EG_DROP_SPACE``.
     - bench run markers passes (1455d34)
   * - C4
     - medium
     - Every marker pair restarted the egress round, so a marker 8 to 16 cycles early skipped slots 88 and 89 and a late one visited slot 0 twice, each time refusing a cell.
     - ``egress_sync`` only at lock; the egress calendars then run free. The aligner expects the next marker 180 cells after the last, not by cycle count.
     - Bench run plane delay step and skew change.
     - bench run delay_step passes (1455d34)
   * - C5
     - medium
     - A burst limit per round lets a word written just after a visit make 10 words in a 9-word ring, and uneven slots of a two-TS context need 23 words of 18.
     - The burst limit counts ``7n + 1`` words in ``n x 720 + 16`` cycles at the pins, with evenly spaced slots.
     - Bench run rate offsets, ring fill within 9 words per TS.
     - bench run rates passes (1455d34)
   * - C6
     - medium
     - An access forwarded just before its port's ready falls could be answered after the port comes back, completing a later access, and an access to a top counter during fab reset had no answer.
     - Tagged answers, a request to a port that isn't ready is dropped on the fab side, and fab_clk registers answer ``apb_pslverr`` at once while fab reset is seen.
     - Bench runs port disable and enable, and each reset alone.
     - bench runs port_disable and resets pass (1455d34)
   * - C7
     - low
     - A cell can't start on a plane in cycle 5 of its slot period once the beats and the plane outputs are registered.
     - The start is a fixed latency after the first beat, set by the sprayer.
     - Bench run workload (plane monitor).
     - bench run workload passes (1455d34)
   * - C8
     - low
     - ``EGRESS_OFFSET`` of 24 is shorter than the release of the cells of ports 2 and 3 after a marker.
     - Reset value 32 (at least 28), and egress slots placed 40 to 50 slots after an arrival.
     - Bench run workload.
     - bench run workload passes (1455d34)

Weaknesses found during implementation
--------------------------------------

These were found by reasoning and by the engineers' own unit benches, not by a review, and stay listed until a test shows them handled.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - W1
     - medium
     - About 27 one-TS contexts whose buffer blocks are equal modulo 3, fed in step word by word with the others idle, send every write of a pass to one SRAM. Its 4-entry write queue fills, and words are dropped and counted in ``IN_DROP_RING``. The plan's case of all 80 TS in step spreads over the three SRAMs and shows no drop.
     - Each ring row (three words at one address, one in each SRAM) has a recorded turn, the SRAM of its first word. A row start whose slots hold no unread word, and whose context had no visit in the last 8 cycles, takes the SRAM after that of the newest accepted word. Every other word follows its row's turn. No configuration enters the choice, so provisioning is free.
     - Bench run late_and_wait: port 0 gets 27 one-TS contexts in blocks 0, 3, ..., 78, fed in step at line rate, and every word must reach its ring. It failed on the RTL before the fix (``IN_DROP_RING`` = 10, and cell payloads that do not continue their streams) and passes with it.
     - fixed in the RTL: the order of the writes places each row, so contexts fed in step rotate over the SRAMs whatever their blocks, and since F8 the words wait for their SRAM in a shared pool, which the plan bounds for every input within the burst rule (see F1 and F8).
   * - W2
     - low
     - The RTL reads past the end of three arrays for out-of-range indexes (``ctx_buffer``, ``ingress_calendar``, ``port_config``), so the equivalence proof has to treat the RTL's x as don't-care and match registers freely instead of pairing them.
     - Every array read gives a defined value for every index (compares, or a view padded to a power of two), in-range reads unchanged. Two registers written in exclusive else-if branches are written in one assignment each.
     - Equivalence proof of the placed partition against the RTL (``make check``), whose reference now names no x, so the job no longer takes the RTL's x as don't-care: passes on port-route-6.
     - fixed in the RTL: the equivalence reference of the partition names no unknown value, and synthesis warns of no read past an array's end
   * - W3
     - high
     - ``egress_sync`` comes once, after the lock. A port enabled later, and with the real 10 ns pclk every port is, because the aligner locks before the first APB access, never gets it and counts egress rounds from its own reset release. Its egress slots then lie at an arbitrary phase to the arrivals, so the placement 40 to 50 slots after an arrival that S2 relies on can't be kept. In the bench, words of ports re-enabled after a lock come 178 to 209 cycles before the visits of the lock's phase (runs port_disable and resets), and a workload that enables its ports one at a time sees port 3 release nothing where the modulator gives 80 bytes.
     - The top repeats ``egress_sync`` at the start of every egress round from its own count, in the cycle in which running calendars end their round anyway, and the interface says so.
     - Bench check of release timing, which judges a port from the first round start after its enable: in the workload, whose ports come up one at a time, 21,062 words lie 18 to 95 cycles after their visit. With the old single start, runs port_disable and workload fail that check.
     - fixed in the RTL: ``egress_sync`` repeats every 720 cycles after the start that follows a lock, so a port enabled later joins the running round
   * - W4
     - low
     - Four mutants survive the bench's checks: the clock pin of one ``ctx_buffer`` queue entry gate inverted, which only shows when ``test_mode`` holds the gate open with traffic; ``ready`` of port 3's sequencer high for one cycle after the stop, while the partition is already in reset; the configuration mirror refreshing every cycle, which only differs before the first handshake after power-up; and bit 13 of ``CONGESTION_DROP`` stuck, which needs 8,192 drops.
     - None in the RTL. The interface defines no function in test mode with traffic and no timing finer than a slot period for ``PORT_READY``. The bench's congestion run takes ``CONGESTION_DROP`` past 8,192 and checks the count exactly, which catches the fourth. The interface now states that the fab_clk logic uses the reset values of the pclk registers until their first copy after power-up, and run xcheck locks the aligner while ``prst_n`` is still low, which catches the third.
     - Mutation check, 27 of 30 caught over all modules; the two survivors in test mode and in the ready flag stay listed.
     - open
   * - W5
     - medium
     - From a random power-up state, a partition's ``fab_rst_n`` came only from a top register on the partition's gated feed, so the partition left reset at power-up only once that feed first clocked the register. Sign-off's gate simulation of the top netlist, started from random and all-ones states, fired the pacer's ``clear_accepted`` assertion in ``u_port2`` at the first edge in every run.
     - The top's fab reset pin now also holds each partition's ``fab_rst_n`` low at once (an AND with the register), so every partition is in reset from the first moment of a top reset.
     - Gate simulation of the top netlist in sign-off.
     - fixed in the RTL; with W6 mended too, all 24 gate simulation runs of the top pass in the sign-off of top-route-6
   * - W6
     - medium
     - Most likely cause of the remaining gate simulation failures: a reset synchronizer whose flops start released and whose reset input is low from time 0 sees no falling edge, so its edge-triggered clear acts only at the first clock edge, and logic that reads its output before that edge sees the reset released. In sign-off's gate simulation of top-route-5 every run from seed 2 fired the pacer's ``clear_accepted`` assertion at the first edge.
     - The synchronizer's output is the AND of its input and its second flop (or ``test_mode``), through an instantiated kit cell whose arc from the input carries only the assertion and is left untimed in the functional mode.
     - Reset synchronizer bench (output low with the input from time 0 from random and unknown starts, release only at a clock edge, at least two edges low), each check seen to fail on a faulty copy; gate simulation of the top netlist in sign-off.
     - fixed in the RTL; every one of the 24 gate simulation runs of the top passes in the sign-off of top-route-6

Faults found at the pins after the layout
-----------------------------------------

These were found by runs at ``sar_top``'s pins and by reading the RTL and constraints, after the layouts of port-route-10 and top-route-21 (F1 to F6), of port-route-11 and top-route-22 (F7, from the RTL and the crossing entries) and of port-route-13 and top-route-24 (F8, a run built against the plan's placement rule, mended by the change reviewed in section "Review of the write pool" below). Each mend came with a run or assertion of the bench that failed on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - F1
     - high
     - Port 0 alone with 64 one-TS contexts of different rates, or contexts of different sizes at one rate: a word is dropped far from a full ring because one SRAM's write queue is full (W1).
     - The write queues hold 8 words, and the context table takes an arrival only while every queue has room for it and the 3 arrivals still on their way, so no word finds its queue full; held arrivals wait in the ingress FIFO, which now has 32 entries. Every mix of smooth clients fits (plan, section "Ring writes").
     - Bench runs rate_mix and size_mix, which dropped words on the RTL before the mend, and queue_hold, which brings one write queue to the hold and fails with the hold placed past the queue's depth
     - fixed in the RTL; since F8 the write queues are lists in a shared pool, and no arrival is held back within the burst rule
   * - F2
     - high
     - A client whose words come up to 55 cycles off their even times underruns, waits, and its waiting ring discards words.
     - None possible with a ring of 9 words a TS and cells of 104 to 112 bytes: a full-TS client that keeps the burst rule and brings 5 and then 8 words in two rounds overflows any such ring.
     - Bench run late_words, a listed miss
     - open, needs a change of the requirements or of the demapper rule
   * - F3
     - high
     - An egress enable that reaches the pacer in the cycle in which the context's visit issues: the visit reads the old state, releases stale bytes and writes the state back over the clear.
     - The visit is held in the cycle of a clear of its context.
     - Bench run first_cell: 18 contexts enabled again 6 to 40 cycles before a visit, and the first word after each enable checked
     - fixed in the RTL
   * - F4
     - low
     - ``EG_WORDS_OUT`` missed the words taken at the mapper in the last cycles before a tx reset, because the fab side cleared its count before the read pointer had crossed.
     - Each side of the egress FIFO holds its pointer at its reset and raises a held flag beside it, and clears the pointer only when it sees the other side's flag.
     - Bench run resets: a tx reset 200 to 400 ps after a taking edge, and the counter against the words taken
     - fixed in the RTL
   * - F5
     - low
     - ``EG_STAT`` of an egress context never enabled read (size - 1) x 32 bytes of occupancy.
     - Occupancy reads 0 while a context is disabled.
     - Bench run registers
     - fixed in the RTL
   * - F6
     - high
     - Reset assertions steered registers that they do not reset, at any time in the cycle: the egress reader from the tx reset, the ingress context table from the rx reset, the cell builder from the fab reset, the APB slave from the fab reset (a hung bus), and the bridge's partition access and the mirror's snapshot from the pclk reset. The constraints and the crossing entries called every such register reset.
     - Each such net now comes from flops of the receiving clock (the FIFOs through a held-flag handshake), and the crossing entries of each reset name only the registers it clears, so the crossing check reports any other endpoint.
     - Assertions of the bench on ``fifo_flush``, ``word_flush`` and ``down`` (run resets, in the make runs only, since sign-off's bench refuses hierarchical references); sign-off's crossing check with the new lists
     - fixed in the RTL
   * - F7
     - medium
     - The egress FIFO's read side took a tx or fab reset's assertion straight from the synchronizer outputs into its read pointer, which no reset clears, and into ``map_valid``. An assertion inside their setup window could count a word in ``EG_WORDS_OUT`` that was never shown, or show one after the edge from which ``mapN_valid`` is 0.
     - The read side stops on a tx_clk register, so its pointers, its output register and ``map_valid`` move together, and the crossing pointer counts a word from ``map_valid`` at the edge that ends its cycle at the pins. The tx reset's crossing entry names only ``map_valid`` and the stop register.
     - Assertion of the bench that the read enable changes only at tx_clk edges, with no exemption for the tx side's own reset (make runs only); sign-off's crossing check
     - fixed in the RTL
   * - F8
     - high
     - Port 0 with 62 one-TS and two eight-TS contexts, a demapper within the burst rule that lays out every row's second word in SRAM 0 and sends those words of all 62 contexts in one bunch every 312 cycles, and software rewriting the inactive ingress calendar page at 100 MHz: the ingress FIFO fills behind the hold and 2 words are dropped in 150 periods (``IN_DROP_RX``). Without the rewrites it fills to 29 of 32 words, and a word at the pins 45 cycles before a first beat misses that visit.
     - Words wait for their SRAM in a pool of 48 entries with a list per SRAM, so a word for a busy SRAM holds back no other word and the lane never stops for one SRAM. The calendar pages move into flops, so the SRAM ports serve only cell reads and ring writes, and each SRAM writes in every cycle that no cell read takes. A row start also skips an SRAM that would put two consecutive words of its context into one SRAM. Then at most 29 words wait for one SRAM and the pool holds at most 34 for any input within the burst rule (plan, section "Ring writes"), and the arrival hold at 45 pool entries acts only on input that breaks the rule.
     - Bench run sram_bunch, with its calendar rewrites, in ``make bench-sim`` and sign-off's extra bench: it dropped 2 words on the RTL before the mend and passes with it, the pool holding at most 15 words and the ingress FIFO 8
     - fixed in the RTL

Review of the write pool
------------------------

The mend of F8 changes the ingress write path: words wait for their SRAM in a shared pool with a list per SRAM, the calendar pages move into flops, and a row start never puts two consecutive words of a context into one SRAM (plan, section "Ring writes"). It went through the same review as the plan, by a reviewer who had no part in it and got only the requirements, the plan and the interface. The reviewer worked the cases by hand and with a cycle model of the plan outside the repository. The turn is always found, first passes after an enable check the previous word, waiting rings that discard keep their turn consistently, rings of three rows and row starts right after visits write after the old reads, and the read count of 4 per cell and the single bunch's 28.5 words check. The faults it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - P1
     - high
     - With one refill a cycle shared by the SRAMs (the first form of the pool), 64 contexts send their next word for SRAM 0 in cycles 0 to 72 and their following word for SRAM 1 in cycles 73 to 151. Once both lists are equally long the refill alternates between them, SRAM 0 writes about once in 4 cycles, and its last word waits 78 cycles against the 60 of the plan.
     - Each SRAM writes straight from the head of its own list in every cycle that the cell read leaves it (commit 7a191f5), as the plan's bound assumes.
     - The plan's derivation. No bench run gives two bunches in turn.
     - fixed in the RTL
   * - P2
     - medium
     - The same shared refill and four bunches in turn: 33 words listed for one SRAM and 36 in the pool, against the stated 29 and 34, and 64 words in the commit order FIFO against 56.
     - With P1 the words for one SRAM are bounded by that SRAM's own writes. The pool bound is derived again for two and three SRAMs with waiting words: at most 37 of 48 entries. The commit order FIFO went with the mend of P3.
     - The plan's derivation; sram_bunch saw at most 15 pool words
     - fixed in the plan
   * - P3
     - high
     - A one-TS context whose newest word of a round waits behind a bunch on its SRAM and counts only after the visit: that visit counts 112 bytes, sends 104 and keeps two ring words, the next round's 7 words keep them, and a round of 8 words, every window keeping ``7n + 1``, finds the ring full, so a word is dropped (``IN_DROP_RING``). The reviewer's case had two such rounds; the bench needs one. The rule's 16 cycles were to cover the write latency, which waits of up to 63 cycles exceed. The old arrival hold, with waits of up to 210 cycles, had the same fault.
     - A visit counts every accepted word, written or still in the pool, and a cell read that finds its word in the pool takes it from there (commit 00de710, reviewed in section "Review of the pool reads" below). How long a word waits for its SRAM no longer changes which visit counts it, and the count latency spreads by 7 cycles, inside the rule's 16 (plan, section "When a word counts").
     - Bench runs late_count and pool_read, in ``make bench-sim`` and sign-off's extra bench. On the RTL of commit 0d0abf0 late_count fails at cycle 15,044 with ``IN_DROP_RING`` = 1, for a word at the pins 36 to 38 cycles before the visit's cell, and pool_read because 25 of 27 words at the pins 25 or more cycles before their cell miss their visit; both pass since 00de710, pool_read with 64 cell reads from the pool
     - fixed in the RTL
   * - P4
     - low
     - "The next row" was not defined at a ring's end, where the row after the last one at the next address belongs to another context.
     - The plan names the next row of the ring, the first row after the last, as the RTL takes it.
     - The plan's text
     - fixed in the plan
   * - P5
     - low
     - The plan did not say when a cell read takes a row's turn, against which a row start 9 cycles after a visit moves its row, and gave the lane's 4 words of slack without a reason.
     - The read takes the turn when it enters the row, at most 10 cycles after the decision, and a row start 9 or more cycles after the visit changes the record 3 cycles later. The lane misses one cycle in 8 for the visit and one in 21 or fewer for a configuration write, so at most 3 words wait for it.
     - The plan's text
     - fixed in the plan

Review of the pool reads
------------------------

The mend of P3 changes what a visit counts: every word that the lane accepted before its decision, written or still in the write pool, and a cell read that finds its word in the pool takes it from there (plan, sections "Pool reads" and "When a word counts"). It went through the same review as the plan, by a reviewer who had no part in it and got only the requirements, the plan and the interface, and who worked the cases by hand and with a model of the lane queue outside the repository. The timing of acceptance, pool entry and reads, freed slots taken by new words one cycle after their reads, row turns around visits, adjacent calendar slots, the lane's queueing and the ring bound for one TS and for rings left with at most 16 bytes all check, and no input within the burst rule overflows the ring. The faults it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - Q1
     - medium
     - The interface's table of requests that meet on one resource still said that a cell read sees a ring word only once its write reached the SRAM, against the new text that counts every accepted word. "At the pins" and "the first beat" were not defined for the count figures, nor for a visit that sends no cell.
     - The row says that the read returns the word whether its write has reached the SRAM or not. The figures count from the rx_clk edge that samples the word to the first beat cycle of the visit's slot.
     - The interface's text
     - fixed in the interface
   * - Q2
     - medium
     - A slot emptied without a read: a one-TS waiting context whose words come back to back (outside the burst rule) while about 20 words wait for SRAM X. Word 0 waits for X in slot 0, word 8 discards it, word 9 takes slot 0 in X at the same address, and the start cell's read of slot 0 matches both entries, so the cell carries the discarded word or the OR of both. A context enabled again over words that still wait is the same case.
     - Each new pool entry takes every older entry of its SRAM and address out of the search (commit 85d4f26); the older one is still written first. The suggested stricter reading of the burst rule (``n`` from 0) was not taken, since the interface defines the outcome for any input.
     - Assertion ``pool_read_unique`` in every run. No bench run reaches the case: in the bench's bunches no word waits more than 17 cycles for its SRAM, and the read of a discarded word's slot comes at least 21 cycles after that word enters the pool. A run built for it passed on the RTL before the fix as well and was not kept.
     - fixed in the RTL, not shown by a run
   * - Q3
     - low
     - The plan's measured count boundary (13 to 14 cycles before the first beat, run late_count) looked like the old count point, since an idle lane decides on a word 3.2 to 5.2 cycles after the pins.
     - The figure is from the new RTL. A scratch trace of the lane shows the late word decided 7 to 8 cycles after the cycle in which the bench drives it: the rx_clk edge that samples it comes up to 1.2 cycles later and the end of a bunch queues ahead of it. The plan now says so.
     - The plan's text
     - fixed in the plan
   * - Q4
     - low
     - A start was said to leave 16 bytes, which holds only for one TS: a waiting ring of ``k`` TS keeps ``8k`` words, and its start leaves up to ``8k - 7``.
     - Counted from the last visit before the start, which found at most 7 words, the rule's windows of whole rounds bound the fill before every later visit by ``9k`` words. The plan states the leftover and this bound.
     - The plan's text
     - fixed in the plan

Review of the hand-off
----------------------

The hand-off of port-route-10 and top-route-18 (the views of handoff-3) was reviewed by a reviewer who had no part in the work and got only the requirements and the repository, reading as chip integration would. The views agree with each other and with the layout: the abstracts' pins, directions and shapes match the DEF (871 and 2,393 pins), the pin orders match the abstracts, the models' ports match the abstracts, and the top's GDS holds the four partitions at their DEF places with the notch empty. The faults it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - H1
     - high
     - The hand-off constraints source the installed sign-off tool's SDC helper, which is not in the hand-off, and the port budgets count from reference registers only when ``::clock_tree_built`` is set before the SDC is read. Read plainly at FF with the partition models, ``plane0_rx_data[41]`` to ``u_plane_aligner.in_data[41]`` shows -263.8 ps of hold, where the project's flat timing reads +3.8 ps.
     - The hand-off's constraints are written from the routed layout for each level, mode and corner, with each port budget's reference register named, and read no other file. The integration notes say which file goes with which view.
     - Each hand-off constraint file read alone in a plain timing session, its port slacks against the project's constraints on the same views (``make handoff-sdc``), handoff-4
     - fixed
   * - H2
     - high
     - The integration notes quoted superseded runs (trunk-3, top-route-5 to 14, port-route-5 to 7) and named neither final layout: partition pins 263.0 to 272.8 ps against 267.0 to 271.4, partition chains up to 1,273 flops against 1,324, partition drop 0.365% against 0.345% and 0.449%.
     - Every figure of the notes taken from port-route-10 and top-route-18.
     - Integration notes against the final records
     - fixed in the notes
   * - H3
     - high
     - The README said the partition is signed off (port-route-5) and quoted port-route-5, top-route-10, an outline of 657.72 x 505.98 um and a core of 152.82 um, while the handed-off partition's sign-off ends SIGNOFF OPEN and the top's box is 668.52 x 514.35 um.
     - README's table from port-route-10 and top-route-18, and the verdict stated.
     - README against runs/
     - fixed in the README
   * - H4
     - high
     - The notes require ``fab_rst_n`` to rise in the same fab_clk cycle at every instance, since its release sets the round phase, but the release passes a two-flop synchronizer with no removal check, the interface allows the second or third edge, and the model gives ``fab_rst_n`` a setup arc only.
     - Start the round from a synchronous input timed for setup and hold, or time the release for recovery and removal with a hold arc in the model; a change of the RTL after freeze.
     - A bench run with the four instances released one cycle apart, and the model's reset arcs
     - open
   * - H5
     - medium
     - The notes said the SS models must not be used, while handoff-3 passed every model check at SS, TT and FF.
     - Notes updated to handoff-3.
     - Hand-off record handoff-3
     - fixed in the notes
   * - H6
     - medium
     - The model check leaves out reset, scan and mode pins; ``fab_rst_n`` carries setup arcs to pclk and the line clocks; there is no shift-mode model.
     - Shift-mode models of both levels at SS, TT and FF; each reset pin's recovery arcs folded onto its own clock in the hand-off copies; reset and scan pins compared in both modes, and the pins left out (clocks, pins held by case analysis, unloaded inputs) named with their reason. The way from a reset pin to the synchronizers' release gates has no model arc, so the chip keeps the constraints' bound on it, as the integration notes say.
     - Model check with reset and scan arcs in both modes (handoff-5)
     - fixed in the hand-off
   * - H7
     - medium
     - plane1's pins lie at 54.0 to 62.2% of the south edge, 465 of its 517 gaps at 0.096 um, where the notes gave 54 to 96%; the setting ``pin_pitch`` 0.192 is used by no script.
     - The floorplan's pin placement keeps the edge pins ``pin_pitch`` (0.192 um) apart. In top-route-20 plane 1 spans 54.0 to 70.4% of the south edge and plane 0 20.8 to 46.0%, with no gap under 0.192 um.
     - Pin order of top-route-19 and top-route-20 from the routed DEF
     - fixed
   * - H8
     - medium
     - All 1,104 notch pins stop 0.096 um short of the notch edge, inside the abstract's M4 and M5 obstruction, so the framer's wires may not reach them.
     - A slot in the obstruction of each notch pin's layer from the notch edge to the pin, 0.072 um wider than the pin on each side; the access rule is in the notes.
     - Abstract check of every pin's strip to its edge, and a chip-level route of all 1,104 notch pins from the chip's edge with no router marker (``handoff-notch-route``, handoff-5)
     - fixed in the abstract
   * - H9
     - medium
     - The trunk note's planned-against-measured table was of trunk-3; for top-route-18 the partition pins come 14.5 to 18.9 ps late at SS.
     - Planned-against-measured table of top-route-18 in the trunk note.
     - Trunk note against the clock report
     - fixed in the trunk note
   * - H10
     - medium
     - The top's static drop on the handed-off layout was not known.
     - Sign-off's IR check on top-route-18 with the partitions' power.
     - Sign-off's IR check alone on top-route-18, each partition at 34.213 mW
     - met, 1.36% and 1.37%
   * - H11
     - medium
     - The manifest names a commit with two changed files but not the files, and the layouts were built in other build folders than the one handed off.
     - The release hand-off from one clean build folder, and the manifest naming changed files.
     - Release build
     - manifest names them; clean build open
   * - H12
     - medium
     - The top's SDC has no rx and tx to fab_clk crossing bounds and no bounds on the partitions' reset pins, which the project's flat timing adds itself.
     - The bounds moved out of flat timing's script into a constraint file of their own, which flat timing reads and the hand-off's flat constraints carry. They stay out of the top's own constraints, where with the partitions as models they match nothing.
     - Flat timing from the hand-off's flat constraints alone against the project's flat timing, handoff-4
     - fixed
   * - H13
     - low
     - The notes said the notch pins stand in the order of the partition's own pins and that the demapper path crosses up to 250 um; the pin orders and the layout give another order and up to 374 um.
     - Corrected from the pin orders.
     - Notes against the pin orders
     - fixed in the notes
   * - H14
     - low
     - The notes gave no exact notch size, and the plan gives the partition 276 north and 593 south pins where the pin orders have 282 and 587 (six scan pins on the north edge).
     - Notch 334.26 x 257.04 um from the DEF, pin counts from the pin orders.
     - Notes against the DEF
     - fixed in the notes
   * - H15
     - low
     - The models' ``area`` is the cells' area (106,837 um2 for the top, 15,882.7 um2 for the partition), not the outline's (343,854 and 24,863 um2).
     - The abstract's SIZE written into every hand-off model as its area, 24,862.982 um2 for the partition and 343,853.262 um2 for the top, whose box includes the notch.
     - Model area against the LEF size (``handoff-area``, handoff-5)
     - fixed in the hand-off
