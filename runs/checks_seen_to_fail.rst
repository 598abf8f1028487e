Checks seen to fail on bad inputs
=================================

Each check that the project writes was run once on a deliberately broken input, outside the repository.

- The floorplan and scan check, on a copy of the placed partition DEF with SRAM 1 turned R0 and ``demap_data[0]`` moved to the south edge, gave two FAIL lines (orientation and pin side) and exit 1.
- The flow stopped on a constraint naming a port that does not exist, on 5,416 unconstrained endpoints of an early constraint file, on an unconnected supply pin, and on a macro left unfixed, turned R0 and overlapping its neighbour.
- The equivalence proof of the placed partition, on a copy of the netlist with the inverter that drives ``cfg_rdata[3]`` swapped for a buffer, ended NOT-EQUIVALENT (exit 1) with a 9-frame counterexample at ``cfg_rdata[3]``, after 4 min 23 s. With an internal AND2 swapped for an OR2 it gave no answer within its 600 s budget (exit 2), which also fails.
- The protocol models each have a negative case (a merge into a queue entry written in the same cycle, and ``wdone`` before the queued words are written) that ``make model`` requires to fail with the data invariant.
- The scan shift check, on a copy of the placed partition netlist with the scan enable of one chain-5 flop tied low, passed the chain trace but failed the simulation: the first bit arrived after 1,225 cycles instead of 1,273, with 45 unknown and 10 wrong bits (``SCAN SHIFT FAIL``, exit 2). With that flop's scan input left open, or with the scan-input nets of two flops on chains 3 and 4 exchanged, the trace failed ("chain 5 reaches no scan input"; "chain 3 ends at ``scan_out[4]``"). At the top, exchanging the nets on ``u_port0`` ``scan_in[14]`` and ``[15]`` failed with "chain 30 reaches ``u_port0 scan_in[15]``", and holding ``test_mode`` low left 14 chains without a bit.
- The cell metrics, on a copy of the placed partition DEF with every RVT cell renamed SLVT, failed at 90.4% SLVT and exit 1. On a copy of the top DEF with ``u_port1``'s ``fab_clk`` moved from ``u_gate_port1`` onto the ungated trunk, they failed for that pin and for a 61.7% gated share.
- The outline metrics, on a copy of the top DEF with ``u_port3`` moved 10 um east, failed for two channels of 21.964 um and exit 1.
- The clock metrics, given the placed partition without a clock tree as the clock stage, failed at 10,327 ps of insertion, 7,774 ps of skew and 333 enables missing setup, and exit 1.
- Flat timing stopped with a SPEF syntax error (exit 1) on a top SPEF cut short at 40 MB, and on an untuned trial clock tree failed at a setup WNS of -1,437 ps and 1,279 ps of skew.
- The bench's new checks, each on the mutant that it was written for: the A5 read of ``MARKER_MISS`` failed on the deskew count mutant (``reads 00000001``), the test-mode counter check on the reset bypass mutant (``port 1 IN_WORDS moved from 69 to 77``), the release-timing check on a pacer mutant (``shown -46 cycles after the visit``) and the A2 read of ``ALIGN_STATUS`` on an aligner mutant (``00000601, expected locked 0``). E5's exact counts were not seen to fail.
- The bench's checks for the partition's mutation survivors, each on the mutant that it was written for, applied by hand to a scratch copy of the RTL and again in the mutation check's netlist: the calendar reads of ``workload`` on the inverted phase bit (``port 2 slot 62 context 17: destination 10/1, expected 10/17``), the second egress enable of ``traffic_changes`` on the stuck generation bit (``port 0 EG_DROP_SPACE = 1, expected 0 to 0``), the counter reads after the fab reset of ``resets`` on the lost ``IN_DROP_RING`` clear (``reads 0000000a, expected 00000000``), the table reads after it on the short pacer clear (``reads 00000055, expected 00000000``), and the second test-mode pass on port 1's fab-side synchronizer left out of reset in test mode (``port 1 IN_DROP_UNPROV moved from 21 to 52 in a test-mode rx reset``). The ring-drop count before the fab reset failed on a scratch copy of the RTL that never counts ring drops (``port 3 IN_DROP_RING = 0 with a full ring, expected 10 to 11``).
- The reset synchronizer bench, on four faulty copies of the synchronizer that ``make bench-reset-sync-faults`` writes into the build folder and runs, each from a random and from an unknown start state of the flops. With the output taken straight from the input, (a) failed on every release, first at 911 ps (``output rose 111 ps after the last rising clock edge``), and (b) on the short pulses. Released by the first flop, (b) failed 1,134 times, first at 2,692 ps (``output rose with 1 rising edges since it fell``). Without the release gate, as the synchronizer was before commit 4748e02, (c) failed at 1 ps in the 8 copies whose second flop started set (``output 1 with the input low, 1 ps after time 0``), and again at the first falling edge in the four of them whose clock starts high. From the unknown start it failed in all 16 with an unknown output. With a second flop that never sets after a clear, (d) failed first at 3,290 ps (``output 0 after 3 rising edges with the input high``). Each run ended with ``BENCH FAIL`` and exit 1, and the target fails unless the named check is among those that failed. The bench's guard on its own start state failed on the correct synchronizer with every flop started clear (``no lane started with its second flop set or unknown``).
- The release-timing check on ports that join a running egress round, on a scratch copy of the RTL with the egress round timer from before commit 4748e02, which sends ``egress_sync`` once after the lock. ``port_disable`` failed at cycle 5,296 (``mapper 0 context 0 word 0: shown -178 cycles after the visit of cycle 5474``) and ``workload`` at cycle 63,350 (``mapper 1 context 0 word 0: shown -82 cycles after the visit of cycle 63432``). ``resets`` passed on that copy, because its re-enabled ports came up 33 cycles behind the lock's phase, inside the check's window.
- The exact drop count at the end of ``congestion``, on a scratch copy of the RTL whose event counters hold bit 13 of ``CONGESTION_DROP`` at 0, in the four-state simulator. The run failed at cycle 36,004 (``CONGESTION_DROP went from 64 to 831 over 13476 cells for egress port 0, expected 8959 more``) and ended with ``BENCH FAIL``, where the RTL as written reads 9,023. The per-cell bounds of the end-of-run counter check passed on that copy.
- The single-SRAM pass of ``late_and_wait`` (review item W1) fails on the current RTL, which has no fix for W1 yet. Its first lines are ``port 0 context 12 seq 0: payload byte 64 is 6d, expected stream byte 128 (9d)`` at cycle 3,932 and ``port 0 IN_DROP_RING = 10 during traffic, expected 0`` at cycle 6,202. The same phase with the contexts in blocks 0 to 26 passes on the same RTL.
- The release-timing check of ``xcheck``, whose aligner now locks while ``prst_n`` is still low, on a scratch copy of the RTL whose configuration mirror copies the pclk snapshot in every cycle. From a zero start it failed with ``mapper 0 context 0 word 0: shown -13 cycles after the visit of cycle 1898, expected -8 to 160``, and from an all-ones start, as the mutation check runs, with ``shown 289 cycles after the visit of cycle 1898``.
- The discard just before a start in ``markers``, on a scratch copy of the RTL whose context table holds its record-accept flag at 1. The run failed at cycle 2,604 with ``port 1 context 10 seq 1: count 112, the count rule gives 104 to 104 for a fill of 112 to 112 bytes (running)``.
- The exact drop count of ``congestion``, now taken while the run is written and stopped at 8,400 drops, again on the scratch copy whose event counters hold bit 13 of ``CONGESTION_DROP`` at 0: ``CONGESTION_DROP went from 0 to 233 over 12834 cells for egress port 0, expected 8425 more``.
- The abstract check (``make handoff-lef-top``), on the top's abstract as the router writes it before the hand-off script cuts it to the die's outline, failed with ``FAIL 20 obstructions outside the die's outline (LVTN 0.0 0.0 668.52 514.35, ...)`` and exit 1. On a copy of the hand-off abstract with the shape of ``demap0_data[0]`` moved 0.2 um east, across the notch's vertical edge, it failed twice: ``FAIL 1 signal pins whose shapes differ from the DEF`` and ``FAIL 1 pin shapes outside the die's outline (demap0_data[0] M4 334.124 443.952 334.364 443.976)``.
- The GDS check (``make handoff-gds``), on a copy of the top's merged GDS with ``u_port0`` moved 1 um east, failed with ``FAIL instance of sar_port at (174.088,263.25;331.768,420.93) um matches no DEF placement`` and ``FAIL 1 DEF placements of sar_port without an instance (u_port0)``, and exit 1.
- The timing model check (``make handoff-timing-top``), on a copy of the top's SS model with 12 ps added to the setup tables of ``demap0_data[107]``, failed with ``FAIL setup: worst difference +11.7 ps at demap0_data[107] (model 280.4 ps, flat 268.7 ps), 1 of 1111 arcs past 10 ps`` and exit 1. Given the partition's FF model as its SS model, the partition's check failed on all four kinds of arc, with 414 of 481 setup arcs past 10 ps. On a copy of the partition's SS model without the timing groups of ``demap_data[0]``, it failed with ``FAIL 1 of 825 ports timed flat have no arc in the model (demap_data[0])``.
- The hand-off's own guard on stale views (``make handoff``) stopped on the copy of the build of commit cf6d2ec, whose partition SS model was left from the layout before: ``sar_port/sar_port_SS.lib is not newer than sar_port/6_final.odb`` and exit 2. The model check had found that model up to 78.5 ps from flat timing at SS (``FAIL late: worst difference -78.5 ps at cfg_rdata[13]``), with TT and FF within 0.3 ps.
- The constraint check (``make -o handoff handoff-sdc-top-func-fast``), on the hand-off's ``sar_top.func.FF.sdc`` replaced by the project's ``sar_top.func.sdc`` with ``sar_top.interface.sdc`` beside it, as handoff-3 held them, failed nine lines and exit 2. Among them were ``FAIL 2 procedures defined while reading (mean_clock_arrival, at_mean_arrival)``, ``FAIL 10 of 10 clocks left ideal (fab_clk, rx_clk0, tx_clk0, ...)``, ``FAIL plane hold: worst -263.8 ps, project +8.4 ps; largest difference +296.0 ps at plane0_tx_valid, 1036 of 1036 ports past 1.0 ps`` and ``FAIL hold worst slack -263.8 ps against +8.4 ps with the project's constraints, within 1.0 ps``. The same reading of the written file passed every line.
- The pin access part of the abstract check, on the top's abstract of handoff-3, whose obstructions cover the strip in front of the notch pins, run as ``make handoff-lef-top`` runs it (``openroad -no_init -exit checks/handoff_lef.tcl`` with ``HANDOFF_LEF`` set to that abstract and ``HANDOFF_DEF`` to the routed DEF): ``FAIL 1104 pin shapes that cannot be reached from their edge (demap0_ctx[0] M4 333.924 425.52 334.164 425.544 behind M4 0.0 257.31 334.26 514.35, ...)`` and exit 1.
- The area check (``python3 checks/handoff_area.py DIR``), on a folder holding the partition's abstract and its SS model as the router writes it: ``FAIL sar_port_SS.lib: area 15882.676 um2, abstract 157.68 x 157.68 um = 24862.982 um2`` and exit 1.
- The model check's reset arcs, given the partition's SS model as the router writes it in place of the hand-off copy: ``FAIL 3 reset arcs against another clock than the pin's own (fab_rst_n setup_rising to rx_clk, fab_rst_n setup_rising to tx_clk, tx_rst_n setup_rising to fab_clk)`` and ``FAIL 5 ports timed in the model and not flat``, exit 1. On a copy of the hand-off's partition SS model with 15 ps added to the table of ``fab_rst_n``'s setup arc and of ``scan_in[3]``'s hold arc, it failed with ``FAIL reset setup: worst difference +15.0 ps at fab_rst_n (model 231.0 ps, flat 216.0 ps), 1 of 3 arcs past 10 ps`` and ``FAIL scan hold: worst difference +15.0 ps at scan_in[3] (model -125.8 ps, flat -140.8 ps), 1 of 16 arcs past 10 ps``.
- The notch route check (``make handoff-notch-route``), run by hand on the top's abstract of handoff-3: ``FAIL 3312 router markers``, every one a short against the abstract's obstruction, three at each notch pin, and exit 1.
- The shift-mode model check, given the partition's functional SS model in place of its shift model: ``FAIL 3 ports timed in the model and not flat (scan_en fab_clk, scan_en rx_clk, scan_en tx_clk)`` and ``FAIL reset setup: worst difference -528.2 ps at rx_rst_n (model -119.7 ps, flat 408.5 ps), 3 of 3 arcs past 10 ps``, exit 1.
- The staircase phase of ``late_and_wait`` (63 one-TS contexts of port 1 started one word apart), on a scratch copy of the RTL whose ingress write queues hold at most 2 reserved words: ``port 1 context 62: no start at the visit of the cell slot of cycle 5577`` at cycle 5,580, payload faults from cycle 6,556, and with the error limit lifted ``port 1 IN_DROP_RING = 72 during traffic, expected 0`` (`the bench record <bench.rst>`_, section "Contexts started at different times").
- The bench's checks for the control-logic survivors of both draws, each on a scratch copy of the RTL with its mutant applied by hand (to one instance where the mutant sits in one), in the simulator of ``make bench-sim`` (`the bench record <bench.rst>`_, section "Control-logic survivors of both draws"). ``rates`` failed on egress context 55's inverted space match at cycle 3,868 (``mapper 1: unknown bits in a valid word``, then ``mapper 0 context 55: 0 bytes released at the visit of cycle 3842, the modulator gives 64 (A 112)``), on port 3's forwarded free-word bit held at 0 at cycle 6,104 (``port 3 context 9 seq 29: count 112, the count rule gives 104 to 104 for a fill of 112 to 112 bytes (running)``) and on port 2's grant-accept flag held at 1 at cycle 4,068 (``mapper 2 context 0 word 0: 0140fb4820ed19613851dfcbc917d670, expected 9046d6465f17d2130c2e254cda152cfa``). The reads of ``EG_STAT`` after the workload's enables failed on the pacer's one-cycle pending clear (``port 0 EG_STAT[36] after its enable (1a90) reads 0000000c, expected 00000000``, and the same for context 39). The pairs of ``congestion`` to egress port 1 failed on bit 6 of the merge mask held at 1 in bank 1 of port 1 (``mapper 1 context 59 word 6: 09ecdf7e4395008206bb6c7075ddfc73, expected 09ecdf7e4395988206bb6c7075ddfc73``). The write to another slave in ``registers`` failed on the inverted DECODE match of ``INSTANCE`` (``INSTANCE after a write to another slave (000c) reads 00000001, expected 00000002``). Each run ended with ``BENCH FAIL``, and each passes on the RTL as written. The top's four failed the same runs again in sign-off's mutation check of the new bench.
- The notch route check with its global route allowed to end congested (commit 88a5cee), on a copy of the top's abstract of top-route-24 with an M5 obstruction added over the whole strip in front of the horizontal notch edge: ``FAIL 1656 router markers``. Before the change it stopped at global routing on the good abstract too, since the gcells along that edge have no capacity outside the pin slots.
- The read-enable edge check of the egress FIFO, on the RTL before commit 4427d9f in ``resets``: ``read changed 0.303 ns after a rising edge of its clock, in its own side's reset`` at the tx reset of port 2, and ``0.675 ns ... with its own side out of reset`` at the fab reset.
- The start check of a waiting context, with the bound for words that can discard before they are written (commit ce46624), on a scratch copy of the RTL whose context table starts a waiting context only from 136 bytes: ``rates`` failed at cycle 3,452 with ``port 0 context 55: no start at the visit of the cell slot of cycle 3449, although at least 128 bytes had been sent 96 cycles before`` and ``first_cell`` at cycle 3,248 for port 2 context 0. The check's old form failed in a first version of ``sram_bunch`` on the RTL as written (``port 0 context 41: no start at the visit of the cell slot of cycle 10529``), where two words sent 12 cycles before the visit had discarded the two oldest of a full waiting ring.
- Run ``sram_bunch`` fails on the RTL of the arrival hold (commit dafa26d) at cycle 52,284, with ``port 0 IN_DROP_RX = 2 during traffic, expected 0`` at the end, and passes on the RTL of the write pool (`Ingress write pool <write_pool.rst>`_).
- The pool checks of ``ctx_buffer``, on a scratch copy of the RTL of the write pool with 8 entries and no hold: ``pool_reserve`` and ``pool_overflow`` fired at 10,476 ns in ``sram_bunch``, which then failed with ``port 0 context 62 seq 5: payload byte 64 is 5f, expected stream byte 3584 (68)``. The order check, on a copy with a commit order FIFO of 16 and no hold: ``order_overflow`` fired from 26,338 ns, and the run still passed (the commit order FIFO and its check went with commit 00de710).
- Run ``queue_hold``, on a scratch copy of the RTL whose arrival hold acts only at 11 reserved words (``QUEUE_HOLD = QUEUE_DEPTH + IN_FLIGHT`` in ``ctx_buffer``), failed at cycle 11,348 with ``port 0 context 51 seq 0: payload byte 80 is 0c, expected stream byte 160 (29)`` and ``BENCH FAIL: 17 errors``, in the simulator of ``make bench-sim`` and in sign-off's mutation check with no mutant on (``ERROR mutants 0 of 1 items passed``). Holds at 8 and 9 words failed it too, at cycle 11,748; holds at 6 and 7 words pass it (`the bench record <bench.rst>`_, section "Write queue at its hold").
- The pool search check of ``ctx_buffer`` (``pool_read_unique``), on a scratch copy of the RTL of commit 85d4f26 that compares only two bits of the address: it fired at 10,476,624 ps in ``sram_bunch``, which then failed with ``port 0 context 63 seq 0: payload byte 32 is df, expected stream byte 32 (78)`` (`Counting words in the write pool <pool_reads.rst>`_).
- Run ``late_count`` fails on the RTL of commit 0d0abf0 at cycle 15,044 with ``port 0 IN_DROP_RING = 1 during traffic, expected 0``, and passes from commit 00de710 on.
