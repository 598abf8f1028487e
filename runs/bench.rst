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
