Bench on the RTL
================

The self-checking bench was written from the interface specification, apart from the RTL, and first run on the whole ``sar_top`` with 80 contexts per port. Every one of its twelve runs failed, and the set took about 210 s in Verilator.

=====  ============================================================  ====================================================
Class  Seen                                                          Cause and fix
=====  ============================================================  ====================================================
A      the pacer released 64 bytes with 112 committed                the bench still had the old start level of T + 112,
                                                                     which deadlocks a one-TS ring; the specification
                                                                     had moved to T + 64, and the bench followed
B      a waiting context with 128 bytes sent did not start           RTL: an arrival at a full waiting ring discarded the
                                                                     oldest word before the new one was written, so a
                                                                     visit in between saw 7 words; a waiting context now
                                                                     counts one word in flight
C      EGRESS_OFFSET read 0x20, bench expected 16                    the bench had the old reset value
D      a one-sided marker gave two misses and a loss                 RTL: the aligner popped both FIFOs at a one-sided
                                                                     marker (also found by the protocol model); now only
                                                                     the marker is removed
E      two-TS contexts refused cells for space                       the placement rule of 40 to 50 slots put an arrival
                                                                     at the other visit of a two-TS context; the rule now
                                                                     places each egress slot half-way between arrivals
F      RTL assertions fired during reset in four states              guarded by the reset being exactly 1
H      about 2,000 fab_clk cycles a second                           every run but the workload takes a 1.25 ns pclk,
                                                                     and runs are cut to the rounds their checks need
=====  ============================================================  ====================================================

A last failure in the ``resets`` run (a first cell one word earlier than the bench allowed) was the bench's: its waiting-ring bound counted a demapper word that the bench itself marks as lost in an rx reset flush. The RTL's ring held exactly eight words, as a checker attached to the context table showed over all twelve runs.

At commit 1455d34 every run passes under sign-off's bench check. The runs took 51 s in all, over the 40 s that gate simulation and mutants want, because the workload's 1,152 table writes at the real 10 ns pclk take about 74,000 fab_clk cycles and the RTL simulates at 2,500 to 3,300 cycles a second.

.. code-block:: text

   PASS  design       14 of 14 items passed
   bench: 24 of 24 items pass (twelve runs, dut, clocks, reset)
   figures: bench_cycles=87672 bench_window_start_ns=71621 bench_window_end_ns=75687 bench_payload_gbps=418.4

The mutation check then stopped before drawing a mutant: with no mutant on, the ``xcheck`` run fails on the RTL as Yosys reads it (no mapper word, and ``IN_DISCARD_WAIT`` of 12 on port 0), so some construct means something else to Yosys than to Verilator.

Mutation survivors, run time and the protocol model tests
---------------------------------------------------------

With the calendar fix of commit 384a49c the mutation check ran, and caught 24 of the 30 mutants drawn over all modules (80%, 85% needed) and 16 of 20 in control logic. We ran the check's own mutated netlist with each survivor switched on, to see what it changes at the pins, and applied the two that a new test catches by hand to scratch copies of the RTL as well, with the same result.

=======================================================  ===================================================  ==========================================
Survivor                                                 Seen at the pins                                     Now
=======================================================  ===================================================  ==========================================
store count of plane 0's deskew FIFO never decremented   a FIFO that drains and fills again reports full      caught by ``delay_step``
                                                         early, and loss is declared
port 1's ingress FIFO, fab side, not reset in test mode  an rx reset in test mode leaves the fab side's       caught by ``resets``
                                                         pointers, and stale words reach the rings
configuration mirror refreshed in every cycle            only before the first handshake after power-up       survives
clock pin of one ``ctx_buffer`` queue entry gate         the entry is written half a cycle early, which       survives
inverted                                                 shows only with ``test_mode`` high and traffic
port 3's ``ready`` high in every state                   one cycle of ready while the partition is in reset   survives
bit 13 of ``CONGESTION_DROP`` stuck at 0                 only after 8,192 drops                               caught by ``congestion``
=======================================================  ===================================================  ==========================================

No run had ever drained a deskew FIFO, because every skew change of the bench made the later plane later. ``delay_step`` now starts at skew 0 and lets plane 1 and then plane 0 fall behind by 8 words (test A5 of the protocol models), and plane 1 once more, so that plane 0's FIFO fills, drains and fills again. The mutant gives ``MARKER_MISS after the planes fell behind in turn (0018) reads 00000001``. ``resets`` ends with a phase in test mode: with the demapper idle, every ``rx_rstN_n`` is pulsed, and ``IN_WORDS`` and ``IN_DROP_UNPROV`` must not move. The mutant gives ``port 1 IN_WORDS moved from 69 to 77 in a test-mode rx reset``.

The other four need a test that the interface doesn't support. The mirror's copies differ only before the first handshake after power-up, and that reaches the pins only through the egress round of a port enabled after the lock, which the interface leaves open (W3 of the design review). The interface defines no function in test mode with traffic. Port 3's pulse comes two cycles after the stop and would only change the count of a cell decoded in exactly that cycle, while the interface times a disable to the slot period. The counter bit needs 8,192 congestion drops, about 230 rounds of the congestion run.

The mutation check of the final bench (run mutants-final):

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 951 s
           fail pending/all: nothing fails under the pending row sar_top:mutants:all: remove the row

It catches 26 of 30 over all modules (87%) and 16 of 20 in control logic (80%). The only failing item is the pending row, which now has nothing under it. The new checks were seen to fail on mutants of this draw: the A5 reads on the deskew count, the test-mode counts on port 1's synchronizer, the release timing on an inverted bit of port 2's egress slot (``shown -46 cycles after the visit``), and A2's unlocked read on a stuck bit of the aligner's miss count (``ALIGN_STATUS 00000601, expected locked 0``).

Run time
~~~~~~~~

The bench check adds the CPU seconds of the runs. A cycle with traffic costs about a third more than an idle one, and the 960 table writes of the workload at the real 10 ns pclk alone are 61,000 idle cycles, about 13 s. The changes:

- The workload fills each port with 40 two-TS contexts instead of 48 one-TS and 16 two-TS contexts, which takes 960 table writes instead of 1,152. Each egress slot of a two-TS context lies 22 slots after an arrival, as the interface places it. The bench had kept the 40 to 50 slots of a one-TS context for every context, which with 40 two-TS contexts put visits next to arrivals and refused cells. The pacer check still follows every context exactly, which it can't do for contexts of more than two TS.
- Every run waits at its end for the first ingress and egress round starts after the page switches, and 200 cycles, instead of a round and 200 cycles.
- Settling waits that no check needed are shorter: ``rates`` and the start of ``first_cell`` 2 rounds instead of 3, the tx reset and prst phases of ``resets`` 1 and 2 rounds, ``port_disable`` 2 rounds after the enable, each single marker fault of ``markers`` a round and 100 cycles, and ``registers`` locks during its table checks. ``congestion`` provisions its E1 to E4 pairs first, so that they send while the other 60 contexts are written, and then needs 3 rounds instead of 4.

=================  ===================  ===================
Run                bench-base           bench-final
                   cycles, CPU s        cycles, CPU s
=================  ===================  ===================
xcheck             3,687     1.0        3,473     1.0
registers          10,708    3.4        10,051    3.2
traffic_changes    9,314     2.7        8,872     2.8
late_and_wait      7,797     2.3        7,399     2.4
first_cell         7,991     2.7        7,065     2.4
rates              8,792     2.8        7,947     3.0
port_disable       8,343     2.7        7,227     2.5
markers            11,038    3.0        10,286    3.2
congestion         9,120     3.2        8,667     3.0
delay_step         9,294     3.0        8,627     2.9
resets             13,621    4.5        12,080    4.3
workload           87,672    22.0       75,101    19.9
total              187,377   53.3       166,795   50.7
=================  ===================  ===================

Run bench-base is sign-off's bench check on the bench before this change, and bench-final on the final bench. The CPU seconds of one run move by up to 15% with the machine's load. The payload is 420.7 Gb/s over 6 rounds after 3 rounds of settling (418.4 before), above the 416.5 Gb/s of four full ports because the rings still give back bytes while the pacers settle.

New phases and checks
~~~~~~~~~~~~~~~~~~~~~

- The protocol model tests A2 (``markers``), A5 (``delay_step``), E1 to E4 (``congestion``) and E5 (``traffic_changes``), as the protocol models note describes.
- The mapper monitor requires each released word within -8 to 160 cycles of its visit, where the runs show 18 to 42. It judges only ports that were out of reset when the aligner locked, see below.
- A visit without a cell now discounts the words that a reset flush may have dropped. In the four-state simulator the ``resets`` run failed without this, also with the bench before this change (``port 1 context 2: no cell from a running context that held at least 112 bytes``), because one more word of port 1 was lost in its rx reset than in Verilator. All twelve runs now pass in the four-state simulator, in 1 to 12 s each.

Found in the RTL
~~~~~~~~~~~~~~~~

``egress_sync`` comes once, after the lock. A port that is enabled later never gets it and counts its egress rounds from its own reset release. With the real pclk that is every port, because the aligner locks before the first APB access can start, and the workload passes only because its four ports come up together, about 11 slots off the phase the bench expects. Enabling the workload's ports one at a time made port 3 release nothing at a visit where the modulator gives 80 bytes, and the release timing check showed words of ports re-enabled after a lock 178 to 209 cycles before the visits of the lock's phase (runs ``port_disable`` and ``resets``). This is W3 of the design review, and stays open.

Not met or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The runs take 50.7 s against the 40 s wanted.
- Four mutants survive, as above.
- E1 to E4 create their collisions in every round but are not replayed cycle by cycle.
- The exact counts of E5 were not seen to fail on a faulty design.

Survivors of the partition's mutation check
-------------------------------------------

The partition's own mutation check draws 30 mutants over the partition's modules and puts each into all four copies of the partition in the top's bench. With the bench above it caught 22 of 30 (73%, 85% needed) in run port-mutants-base. We worked out from the RTL what each survivor changes at the pins, and added stimulus and checks for four of them inside the existing twelve runs. Each mutant was applied by hand to a scratch copy of the RTL and failed the run named below before the mutation check was run again.

============================================  ==============================================  ==============================
Survivor                                      Seen at the pins                                Now caught by
============================================  ==============================================  ==============================
bit 7 of the ingress calendar's next round    the bit is wrong only in cycles without a       ``workload``, which reads the
cycle inverted                                lookup, so visits keep their place, but a       ingress calendars in traffic
                                              lookup that a table read pushes back by one
                                              cycle reads the entry 16 slots away
generation bit of the release queue's head    space read out of a context enabled twice       ``traffic_changes``, which
stuck at 1                                    since reset never comes back, so its second     turns an egress context off
                                              cell is refused for space                       for a round
reset of ``IN_DROP_RING`` lost                the count survives a fab reset, and no run      ``resets``
                                              had ever dropped a word for ring space
pacer's table clear ends four words early     ``EG_CAL1`` entries 64 to 95 keep their         ``resets``
                                              contents over a fab reset
============================================  ==============================================  ==============================

The changes:

- ``workload`` reads the ingress calendar entries of the four ports in turn from the start of traffic to the end of its measurement window, about 100 reads at the real pclk, and each must read as written. About one read in eight meets the lookup of a visit. The mutant gives ``port 2 slot 62 context 17: destination 10/1, expected 10/17``.
- ``traffic_changes`` disables port 0's egress context 1 together with the other writes in traffic and enables it again a round later, so that its second enable since reset carries the last two rounds. The mutant gives ``port 0 EG_DROP_SPACE = 1, expected 0 to 0`` and a modulator mismatch at the visit after the refused cell.
- ``resets`` adds port 3 context 3 and takes its slot off the calendar right after one of its cells, while its client keeps sending. Before the fab reset ``IN_DROP_RING`` must count every word beyond the 9 that the ring holds (the partly read word included), give or take the words of the last 64 cycles. While the tx reset settles, ten entries of port 3's tables are written, all with the valid or enable bit clear so that no traffic changes. After the fab reset these entries and every counter of port 3 but ``IN_DROP_UNPROV`` must read 0. The mutants give ``port 3 IN_DROP_RING after fab reset (418c) reads 0000000a`` and ``port 3 table entry written before the fab reset (4f18) reads 00000055``.
- The test-mode phase at the end of ``resets`` runs twice, with one demapper word to an unprovisioned context on each port in between. Its check sees a FIFO side that the test-mode reset leaves alone only when that side's pointers don't stand at 0, and the longer ``resets`` run happened to leave port 1's there, so that the top's mutant of port 1's fab-side synchronizer survived the first pass. The second pass gives ``port 1 IN_DROP_UNPROV moved from 21 to 52 in a test-mode rx reset``.
- The mapper monitor ignores a word shown in the first two cycles of a fab reset. The flush reaches the tx side at its next tx_clk edge, and the new timing of ``resets`` put a word there (``mapper 3 context 0 word 19: word for an egress context that is not enabled``).

The same checks also catch a control-logic mutant that had survived, the inverted update of the ingress calendar's written-word flags, through the table entries that ``resets`` reads after its fab reset.

======================================  ===================  ===================
Figure                                  Before               After
======================================  ===================  ===================
partition mutants, all modules          22 of 30 (73.3%)     26 of 30 (86.7%)
partition mutants, control logic        16 of 20 (80%)       17 of 20 (85%)
top mutants, all modules                26 of 30 (86.7%)     26 of 30 (86.7%)
bench cycles, twelve runs               166,795              167,175
``resets`` cycles                       12,080               12,460
bench CPU seconds, sign-off             50.7                 54.7
======================================  ===================  ===================

Run port-mutants-base is the partition's mutation check on the bench before this change, port-mutants-2 the same check on the new bench, top-mutants-2 the top's check and bench-2 the bench check. The top's check caught only 25 of 30 before the second test-mode pass, because port 1's mutant of the fab-side synchronizer had moved out of reach, see above. The CPU seconds move by up to 15% with the machine's load: the same check gave 49.3 s one step earlier, with 283 fewer cycles, and at that step the old and new benches took 39.8 s and 39.7 s when run side by side on one machine. All twelve runs also pass in the four-state simulator.

Four survivors are left, each for a reason that no test of the interface reaches:

- Bit 5 of the rx drop count's synchronizer stuck at 0 changes ``IN_DROP_RX`` only from 32 dropped words on. The rx side drops a word only when the ingress FIFO is full, and the demapper's rate rule keeps it far from full.
- The partition's rx reset held through test mode flushes the ingress FIFO for as long as ``test_mode`` is 1, which changes only words that arrive in test mode, where the interface defines no function.
- The record-accept flag of the context table stuck at 1 costs a visit one free word, but only when the lane's operation just before it was a discarded or dropped word of the same context. No run puts a word into that single cycle, and the lost word would show only when a later visit reads below the fill.
- The inverted request test in the admission's kill drops the write request that meets the two cycles in which an enabling write empties its context's ring, with no grant and no counter. Reaching it needs a context enabled many times in traffic with a cell in nearly every slot period.

Ports that join a running egress round
--------------------------------------

From commit 4748e02 the top repeats ``egress_sync`` at the start of every egress round, so a port enabled after the lock takes the running ports' phase at the next round start (W3 of the design review). The bench follows this in two places:

- The release-timing check of the mapper monitor now also judges a port that came up after the lock. It starts at the first round start at which the partition is surely out of reset, which is 24 cycles after the enabling write. Before that round the partition counts rounds from its own reset release, and its words are not judged.
- ``workload`` enables its four ports one at a time. At the real pclk the aligner locks before the first write, so every port joins a running round, and port 3 joins one round after the others.

All twelve runs pass in the four-state simulator. The ports that joined a running round:

============  =====  ================  ============  ========================
Run           Port   Round joined at   Words judged  Cycles after the visit
============  =====  ================  ============  ========================
port_disable  0      3,690             28            18 to 27
resets        0-2    8,338             20 each       18 to 27
resets        3      8,338             16            18 to 22
workload      0-2    992               5,265 each    18 to 94
workload      3      1,712             5,266         18 to 95
============  =====  ================  ============  ========================

Before this change the check judged no word of the workload, and 385 of ``port_disable`` and 239 of ``resets``. It now judges 21,062, 413 and 315. In the workload port 3 releases at every visit what the modulator gives, and the pacer check follows all 160 visited contexts exactly. The workload's words lag their visits by up to 95 cycles, against 42 in the other runs, because all 160 contexts send in step and the egress FIFOs are busier. Its payload is 422.4 Gb/s (420.6 before), since the ports now come up at different times and the measuring window moves. Only the workload changes length, from 75,101 to 75,823 cycles, which takes the twelve runs from 167,175 to 167,897 cycles.

On a scratch copy of the RTL with the old round timer, which sends ``egress_sync`` once, the extended check fails ``port_disable`` (words of port 0 shown 178 cycles before their visit) and ``workload`` (port 1, 82 cycles before). ``resets`` passes on that copy, because its ports happen to come up 33 cycles behind the lock's phase, which the window of -8 to 160 cycles accepts (51 to 60 cycles).

Reset synchronizer bench
------------------------

The reset synchronizer has a unit bench of its own (``make bench-reset-sync``). Sixteen copies run side by side with ``test_mode`` low, each with its own clock of 700 to 1,300 ps at a random phase, and each takes 300 reset pulses of random width and phase. Half of the pulses are shorter than a clock period. The input is low from time 0. The bench asserts:

========  ====================================================================
Check     Requirement
========  ====================================================================
(a)       the output rises only at a rising clock edge
(b)       the output rises only after at least two rising edges since it fell,
          the releasing edge included, because that edge still samples it low
(c)       the output is low while the input is, 1 ps after time 0, at every
          falling clock edge, 1 ps after the input falls and as it rises
(d)       the output is high once the input has been high for three rising
          edges, as the interface specification's release requires
========  ====================================================================

(a) and (b) carry the constraints' exception for the release gate's input arc, and (c) is W6 of the design review. The target runs the bench twice, from a random start state of the synchronizer's flops and from an unknown one. Clock edges fall on even and input edges on odd picoseconds, so that no input edge shares a time step with a clock edge, and time 0 brings no clock edge, so a flop that starts set stays set until the first rising edge. The bench fails if no copy started with its second flop set or unknown. Both runs pass in under a second, with 3,947 releases, 2,392 pulses shorter than a period, and 8 of 16 copies starting with the second flop set in the random start.

Each check was seen to fail on a faulty copy of the synchronizer, see the note on checks seen to fail. The bench does not drive ``test_mode`` high and does not model metastability, so a release on the third edge is only allowed, never produced.

The partition's whole sign-off of port-route-5 left a new survivor in the release gate: ``test_mode`` inverted in ``stage[1] | test_mode`` of the ingress FIFO's fab-side synchronizer, which then releases that reset two edges early, while the rx side is still held in reset with its pointers at 0. No pin-level check sees it, and the twelve runs pass on that mutant. A checker bound into every synchronizer caught it in all twelve runs on the RTL (first in ``resets`` at cycle 44), but sign-off's design check refuses a bench that reaches inside the design (``bind sar_reset_sync``), so the checker is not part of the bench and the survivor stays listed (26 of 30 caught, the least that passes).

Congestion count past 8,192
---------------------------

``congestion`` now ends with a phase in which the plane loop turns every idle cell into a data cell for egress port 0 context 100, which is not enabled, until ``CONGESTION_DROP`` has passed 9,000 (13,476 cells in 27,299 cycles). The bench follows the interface specification's admission rule for these cells, with two requests of the port in the 10 cycles before and lane 1 behind lane 0, and requires ``CONGESTION_DROP`` to rise by exactly its 8,959 drops and port 0's ``EG_DROP_DISABLED`` by its 4,517 requests, which catches the top's survivor with bit 13 of ``CONGESTION_DROP`` stuck at 0 (831 read, 9,023 expected). The run grows from 8,667 to 36,094 cycles and takes 13 s alone in Verilator, about 10 s more than before, so the twelve runs move further over the 40 s wanted.

Single-SRAM pass, mutation survivors and run time
-------------------------------------------------

Review item W1 is now a phase of ``late_and_wait``. While the run's ports 2 and 3 settle, port 0 gets 27 one-TS contexts in slots and blocks 0, 3, ..., 78, and their clients then start in step at the TS rate. Ring word ``p`` of block ``t`` lies in SRAM ``(p + t) mod 3``, so word ``p`` of every one of these rings lies in SRAM ``p mod 3``, and each pass of 27 words reaches one SRAM's write queue at line rate. The bench expects every word in its ring, and the run requires port 0's ``IN_DROP_RING`` to stay at 0. On the current RTL it fails (run bench-4):

.. code-block:: text

   ERROR cycle 3932: port 0 context 12 seq 0: payload byte 64 is 6d, expected stream byte 128 (9d)
   ERROR cycle 6202: port 0 IN_DROP_RING = 10 during traffic, expected 0
   ERROR cycle 6788: port 0 IN_WORDS = 908, expected 918 to 918
   BENCH FAIL: 14 errors

Ten words were dropped, and eleven cells of port 0 carried payload that does not continue their stream. With the same contexts in blocks 0 to 26 the phase passes on the same RTL. The run stays failing until the RTL handles W1, and so does ``make check``: sign-off's mutation check refuses to draw a mutant while a run fails on the unmutated design (``with no mutant on, run test=late_and_wait,pclk_ns=1.25 of sar_tb does not pass on the RTL as Yosys reads it``). The mutation checks below were therefore run on a scratch copy of this bench whose W1 contexts lie in blocks 0 to 26. The RTL fix of W1 (commit 1f1a334, `Ingress ring writes and array reads <ingress_writes.rst>`_) made the phase pass, and it passes on every later RTL.

The mutation checks of commit 285d20d (runs top-mutants-3 and port-mutants-3) drew the survivors listed in the design review and above: 26 of 30 at each level, control logic 16 of 20 in the top and 17 of 20 in the partition. Two of the eight survivors over all modules have a behaviour that the interface defines, and each now has a check that fails on it:

- The top's configuration mirror, with its refresh condition stuck at 1, copies the pclk snapshot in every cycle. The copy differs from the registers only before the first handshake after power-up, while ``prst_n`` is still low, and the interface did not say what the fab_clk logic uses then. It now states that the fab_clk logic uses the reset values of ``INSTANCE``, ``EGRESS_OFFSET`` and ``RX_FILTER`` until their first copy, so an aligner lock while ``prst_n`` is low starts the egress rounds 32 cycles after the locking pair. ``xcheck`` holds ``prst_n`` low until 64 cycles after the aligner model's lock, and its release-timing check judges port 0, which joins the lock's round. On the mutant, applied to a scratch copy of the RTL, the snapshot is all zeros or all ones at power-up, so the egress rounds start 32 cycles early or 991 cycles late: ``mapper 0 context 0 word 0: shown -13 cycles after the visit of cycle 1898, expected -8 to 160`` from a zero start, ``shown 289 cycles after the visit of cycle 1898`` from an all-ones start, as the mutation check runs.
- The partition's record-accept flag stuck at 1 makes a visit count the lane's operation just before it as an accepted word even when it was a discard or a drop of the same context, so one free word of the ring is lost. ``markers`` now gives port 1 context 10, enabled without a calendar slot, a burst of 8 words, which fill its waiting ring, and more than a round later a burst of 7 words centred on the first visit of its new slot, so that words arriving at the full waiting ring are discarded right up to the visit that starts it. The next cell then shows the lost word. On the mutant, applied by hand: ``port 1 context 10 seq 1: count 112, the count rule gives 104 to 104 for a fill of 112 to 112 bytes (running)``. The demapper driver takes such bursts, and its own check keeps them within ``7n + 1`` words in ``n`` rounds.

The other six stay, each for a reason that no check at the pins reaches:

============================================================  ==============================================================
Survivor                                                      Reason
============================================================  ==============================================================
top: clock pin of one ``ctx_buffer`` queue entry gate         shows only with ``test_mode`` holding the gate open in traffic,
inverted                                                      where the interface defines no function
top: release gate of port 0's tx reset into fab_clk, with     the egress FIFO's fab side leaves reset at the pin's rise
``stage[1]`` stuck at 1                                       instead of two or three edges later; a word released in those
                                                              cycles may be shown or dropped on the RTL too, since the tx
                                                              side leaves its own reset later still
top: port 3's ``ready`` with its state term stuck at 1        ready stays up for a cycle or two after the stop, while the
                                                              partition's reset begins; only a cell decoded in exactly those
                                                              cycles changes ``CELL_FILTERED``, and an access then ends with
                                                              ``apb_pslverr`` either way. The interface times a disable to
                                                              the slot period
partition: ``test_mode`` inverted in the release gate of the  the ingress FIFO's fab side leaves reset two edges early while
ingress FIFO's fab-side reset                                 its rx side is still held with its pointers at 0; a checker
                                                              inside the design saw it, which sign-off's design check refuses
partition: bit 5 of the rx drop count's synchronizer stuck    needs 32 words dropped on a full ingress FIFO; the lane takes a
at 0                                                          word in every cycle without a visit or a table write, and the
                                                              demapper's rate rule keeps the FIFO far from full
partition: request kill of the admission inverted             drops a write request that meets the two cycles in which an
                                                              enabling write empties its ring, with no grant and no counter;
                                                              reaching it needs a context enabled many times while it gets a
                                                              cell in nearly every slot period, and a check that every
                                                              request of a port is counted once
============================================================  ==============================================================

The mutation checks of this bench, with the W1 contexts in blocks 0 to 26 (runs top-mutants-4 and port-mutants-4), drew the same mutants and caught both new targets in the mutation check's own netlist, the mirror in ``xcheck`` (``shown 289 cycles after the visit of cycle 1898``) and the record-accept flag in ``markers`` (the count line above):

======================================  ===================  ===================
Figure                                  Before               After
======================================  ===================  ===================
top mutants, all modules                26 of 30 (86.7%)     27 of 30 (90.0%)
top mutants, control logic              16 of 20 (80%)       16 of 20 (80%)
partition mutants, all modules          26 of 30 (86.7%)     27 of 30 (90.0%)
partition mutants, control logic        17 of 20 (85%)       17 of 20 (85%)
======================================  ===================  ===================

Sign-off's coverage check of the same copy passes, with 99.5% of lines (2,014 of 2,025) and 99.0% of branches.

The control-logic survivors of the same draws were not worked on: in the top bit 50 of the forwarded ring state in the context table's arrival choice, port 2's grant-accept flag in the bank writer, bit 6 of a bank queue's upper pointer, and the match of the APB slave's window decode for ``INSTANCE``; in the partition a bit of the reader's same-bank test, the pacer's clear-pending condition and the space match of one admission context.

Run time
~~~~~~~~

Sign-off's bench check of commit 285d20d (run bench-3) reported 66 s for the twelve runs, 59 s in the last CI run. Two runs held 37 s of it: the workload, whose 960 table writes at the real 10 ns pclk were 62,000 of its 75,823 cycles and whose counter reads at the end another 7,000, and ``congestion``, whose fill past 8,192 drops ran after the rest of the run. The simulator spends almost all of its time in the design, so only fewer cycles help: stopping three partitions for the fill saved no measurable time, and a pclk of 5 ns instead of 1.25 ns saved only about a tenth of the time per cycle.

- The workload enables its ports one at a time at the real pclk, so the aligner still locks before the first access and every port joins a running egress round. It then moves to the 1.25 ns pclk of the other runs for its table writes, its calendar reads in traffic and its counter reads, and measures 4 rounds after 2 rounds of settling instead of 6 after 3. The calendar reads are more, not fewer (266 instead of 101), and the payload is 422.3 Gb/s.
- ``congestion`` starts its fill once the E1 to E4 pairs send and ends it before any other cell is for egress port 0, so the fill covers the run's other 240 table writes, and it stops at 8,400 drops instead of 9,000. The APB is idle for the rest of the fill, which runs at the real pclk. The exact count still catches bit 13 of ``CONGESTION_DROP`` held at 0 on a scratch copy of the RTL (``CONGESTION_DROP went from 0 to 233 over 12834 cells for egress port 0, expected 8425 more``).
- ``late_and_wait`` grows by 273 cycles for the W1 contexts, which are written while its other ports settle, and ``markers`` and ``xcheck`` keep their length.

=================  ===================  ===================
Run                bench-3              bench-4
                   cycles, CPU s        cycles, CPU s
=================  ===================  ===================
xcheck             3,473     1.2        3,473     1.3
registers          10,051    3.7        10,051    3.9
traffic_changes    8,872     2.8        8,872     2.5
late_and_wait      7,399     2.0        7,672     fails
first_cell         7,065     2.6        7,065     2.8
rates              7,947     3.2        7,947     2.4
port_disable       7,227     2.6        7,227     3.1
markers            10,286    2.8        10,286    3.0
congestion         36,094    13.3       31,705    10.8
delay_step         8,627     3.6        8,627     3.9
resets             12,460    4.5        12,460    6.1
workload           75,823    23.5       23,248    10.0
total              195,324   65.9       138,633   49.9
=================  ===================  ===================

The CPU seconds of one run moved by up to 35% with the machine's load in these runs (``resets`` took 4.5 s and 6.1 s unchanged), and bench-4's total leaves out ``late_and_wait``, which aborts on its failure without a time. Run side by side from the same two builds, twice each, the twelve runs took 63.8 s and 45.6 s of CPU, 28% less, and 195,324 and 138,633 cycles. The twelve runs are still over the 40 s wanted. What is left is mainly the fill past 8,192 congestion drops, about 25,000 cycles that no bench can shorten, since a plane pair carries two cells every 4 cycles and the admission rule drops at most 4 of 6, and the workload's 6 rounds of four full ports.

All twelve runs of the new bench pass in the four-state simulator but ``late_and_wait``, which fails there with the same first line as in Verilator.

Contexts started at different times
-----------------------------------

The W1 phase of ``late_and_wait`` starts its 27 clients together. For clients started at different times, ``late_and_wait`` now also brings up port 1, which it had left idle, and gives it 63 one-TS contexts in slots and buffer blocks 0 to 62. Their clients run at the full TS rate, and client ``c`` starts ``2 - c mod 3`` word periods after the first, so that the demapper serves them in context order in every sweep. Their cells are addressed to another instance and filtered by the top, so no egress table is written. The bench checks the payload of every cell against its stream and port 1's ``IN_WORDS`` exactly, and requires port 1's ``IN_DROP_RING`` and ``IN_DROP_RX`` to read 0 during traffic. Ports 0, 2 and 3 run as before.

Worst case from the placement rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the placement rule of the Bitterling-SAR plan (section "Ring writes"). One-TS clients of one rate are served in a fixed order, one word each in a sweep. Let ``i(x)`` be the row position (0 to 2) of the word of context ``x`` in a sweep.

- A row start (``i(x) = 0``) on a free row takes the SRAM after that of the word before it, so it never shares an SRAM with its predecessor.
- Every other word takes the SRAM after that of its own context's word one sweep earlier.

Two neighbours can therefore share an SRAM only when the second started its row in an earlier sweep than the first, ``i(x - 1) < i(x)``. A run of writes to one SRAM has rising row positions, so it is at most three words long, with positions 0, 1 and 2.

The most consecutive writes come when every context stands one word further into its row than the context before it, ``i(x) = (x + n) mod 3`` in sweep ``n``. The SRAM of each word is then

.. code-block:: text

   s(x, n) = floor((x + n) / 3) + n + K   (mod 3)

for some constant ``K``. A row start is the first word of a new value of the floor and takes its predecessor's SRAM plus one, and every other word keeps the floor and gains one from ``n``, so the rule holds at every word. Every word of a sweep lies in a run of three, and the runs take the SRAMs in turn (``000111222000...``). Each context's SRAMs repeat after 9 of its words, so a row start that keeps its recorded turn, because its row is not free or its context was visited in the last 8 cycles, lands on the same SRAM. Waiting rings and visits therefore leave the pattern in place. The start offsets of ``2 - c mod 3`` words set up exactly these row positions.

With a multiple of 3 contexts the pattern closes across the seam between two sweeps only when their number is 3 mod 9 (57, for example). We take 63, the largest multiple of 3 within the partition's 64 contexts. It makes the sweep as long as a port allows (63 words at one each rx_clk cycle, about 77 of every 104.5 cycles) and puts a visit, whose reads take SRAM cycles, into 63 of the 89 slots. At 63 the first row start of a sweep lands one SRAM off the pattern, and the slip moves along the sweep. Where it lies, two runs of one SRAM stand three words apart, six words of nine (``000112000`` below).

The rule gives no bound on one SRAM's share. Iterating it alone (free rows, no visits) for random start offsets of the same 63 contexts gave up to 8 of 12 consecutive words to one SRAM, against 6 for the staircase. Rows that keep their recorded turn fall outside the argument above, and a waiting ring keeps the turns of its first pass. The plan's bound of 3 consecutive writes assumes that every row start finds its row free. The random pattern with 8 of 12, run once on a scratch copy of this bench, placed 4 consecutive words in one SRAM and passed, with at most 3 reserved words in any queue.

Result
~~~~~~

On the current RTL ``late_and_wait`` passes in the simulator of ``make bench-sim`` and in sign-off's bench check, where all twelve runs pass.

=====================================  ===================  ===================
Figure                                 W1 phase, port 0     staircase, port 1
=====================================  ===================  ===================
contexts                               27, started          63, started one
                                       together             word apart in turn
words written (``IN_WORDS``)           1,492                2,175
``IN_DROP_RING``, ``IN_DROP_RX``       0, 0                 0, 0
``IN_DISCARD_WAIT``                    94                   230
cells sent                             191                  256
peak reserved words of a write queue   2 of 4               3 of 4
longest run of writes to one SRAM      1                    3
=====================================  ===================  ===================

The bench can't see the write queues, because sign-off's bench check refuses a bench that reaches inside the design. The last two rows come from a probe outside the bench, in a scratch run of the same build, which counted the reserved words of each SRAM's queue (accepted and not yet written) and recorded the SRAM of every word that the context buffer placed. Every SRAM of port 1 reached 3 reserved words, so the worst queue had a margin of one word. The SRAMs of port 1 took 724, 725 and 726 of the 2,175 words, and the probe's record shows the runs of three and the slip:

.. code-block:: text

   011122200011122200011122200011122200011122200011222000112000111
   222000111222000111222000111222000111222000111222001110221112220

The check was seen to fail on a scratch copy of the RTL whose write queues hold at most 2 reserved words. The run failed at cycle 5,580 (``port 1 context 62: no start at the visit of the cell slot of cycle 5577, although at least 128 bytes had been sent 96 cycles before``) and at cycle 6,556 (``port 1 context 4 seq 1: payload byte 32 is c5, expected stream byte 176 (8a)``). With the error limit lifted it also read ``port 1 IN_DROP_RING = 72 during traffic, expected 0`` and ``port 1 IN_WORDS = 2103, expected 2175 to 2175``. The bench before this change passes on that copy, because the in-step phase never reserves more than 2 words.

Run time
~~~~~~~~

Port 1's 126 table writes take about 2,000 cycles at the 1.25 ns pclk and stretch the run's settling window, and its counters are read at the end.

=====================================  ===================  ===================
Figure                                 before               after
=====================================  ===================  ===================
``late_and_wait`` cycles               7,672                10,042
``late_and_wait`` CPU s, five runs     2.35 to 2.50         3.20 to 3.81
side by side
twelve runs, sign-off's bench check    45.1 s               53.5 s
=====================================  ===================  ===================

The phase adds about 1.1 s of CPU to the twelve runs (means of 2.43 s and 3.49 s from the same two builds). The two sign-off checks differ by more, since unchanged runs moved with the machine's load (``congestion`` took 8.0 s and 10.7 s). The twelve runs stay over the 40 s wanted.

Not covered
~~~~~~~~~~~

- A bound on one SRAM's share of the writes. The staircase reaches the longest run that the rule allows for clients with free rows, but other start patterns give one SRAM more of a short window, and rows that keep their recorded turn can give runs longer than three.
- Clients of different rates or at random phases, and contexts of several TS, whose words do not form sweeps.
- The queue figures above come from a probe outside the bench, so no committed check sees them.

W1 therefore stays open in the design review.
