Ingress write hold and egress read stop
=======================================

Two faults remained after port-route-11 and top-route-22. At ``sar_top``'s pins, port 0 with 64 one-TS contexts at rates from 104.5 to 111.5 bytes a round dropped a word in round 10 with free ring words, counted in ``IN_DROP_RING``, because one SRAM's write queue was full (F1 of the design review, review item W1). Contexts of different sizes at one rate did the same. From the RTL and the crossing entries, the egress FIFO's read side took a tx or fab reset's assertion straight from the synchronizer outputs into its read pointer, which no reset clears, and into ``map_valid``, so an assertion in their setup window could count a word that was never shown (F7).

The fixes are one RTL change (commit 4427d9f, and the FIFO depth in f20120d):

- The write queues hold 8 words instead of 4. The context table takes an arrival from the ingress FIFO only while every queue holds at most 4 reserved words and the commit order FIFO at most 12, so the arrivals still on their way always fit and no word finds its queue full. Held arrivals wait in the ingress FIFO, which now has 32 entries, because at full rate about 10 of its 16 were taken by words in flight through its crossings and the lane.
- The read side of the egress FIFO stops on ``tx_stopped``, a tx_clk register, so its pointers, its output register and ``map_valid`` move together. The crossing pointer counts a word from ``map_valid`` at the edge that ends its cycle at the pins, and the held flag rises only after the last counted word. The tx reset's crossing entry now names only ``map_valid`` and ``tx_stopped``.

The bench's checks for both, and what they gave on the RTL before the change, are in Bench on the RTL, section "Write queues and the egress FIFO's read side".

Queue occupancy
---------------

Before choosing the depth we ran the bench's ``rate_mix`` and four mixes of our own (64 one-TS contexts at mixed rates in two slot orders, and 40 contexts of one to three TS at one rate and at mixed rates) for 180 rounds each with the simulator's seeds 1 to 5, on a scratch copy of the old RTL whose queues were 32 deep and watched by a monitor. These runs are not in the repository. No queue ever held more than 4 reserved words, and the commit order FIFO at most 8, so the old queue of 4 with its check one word short of exact was just too small. With the new RTL the same mixes pass with seeds 1 to 3, and the bench's helper probe saw a queue reach 5 words, the hold's threshold, in one cycle of ``size_mix`` with seed 3. The plan, section "Ring writes", gives the bound for smooth clients and the case that stays open.

Layouts
-------

================================  ==============  ==============  ==============
Figure                            port-route-11   port-route-12   port-route-13
================================  ==============  ==============  ==============
commit                            e19b73c         4427d9f         f20120d
ingress FIFO                      16 words        16 words        32 words
synthesized cells                 43,628          46,085          49,464
registers                         19,746          21,400          23,589
synthesized cell area (um2)       12,911.2        13,508.2        14,298.9
core side (um)                    155.25          158.76          163.35
flow setup, fab_clk (ps)          +67.0           +24.8           +36.4
flow hold at FF (ps)              +11.6           +7.8            +11.2
global-route overflow             1               not read        2
router markers                    0               0               0
================================  ==============  ==============  ==============

The synthesis figures of port-route-11 are those of commit 2a2035a, whose RTL differs from e19b73c only in an assertion. port-route-12 was built and timed only; the FIFO change followed before its top was routed. Its worst setup path, and that of port-route-13, runs in the egress pacer, which the change does not touch.

At the top, top-route-23 (commit f20120d) took the larger partition into a box of 699.84 x 538.38 um, with flow setup +54.4 ps and hold +8.8 ps at FF. Its own checks failed flat skew across the hierarchy: 104.7 ps against 100, at 571.1 ps of insertion. The partitions' registers lie 238.5 to 284.2 ps behind their fab_clk pins at SS, and the top's registers, whose trees were planned 225 ps behind the pins, came out 179 to 226 ps behind them, with the pins at 280.9 to 295.3 ps. The trunk stage now plans the top's tree middles 265 ps behind the pins at SS and 163 ps at FF (commit 5da9a86), inside the partitions' span.

==========================================  ==============  ==============
Figure                                      top-route-23    top-route-24
==========================================  ==============  ==============
flow setup, fab_clk (ps)                    +54.4           +26.6
flow hold at FF (ps)                        +8.8            +11.5
top's fab_clk registers (ps at SS)          466.3 to 513.4  497.9 to 551.6
partition fab_clk pins (ps at SS)           280.9 to 295.3  280.7 to 295.0
flat fab_clk insertion (ps)                 571.1           570.7
flat fab_clk skew (ps)                      104.7 (fails)   72.8
flat setup at SS, hold at FF (ps)           +26.7, +10.7    +18.9, +11.2
global-route overflow                       299             212
router markers                              0               0
==========================================  ==============  ==============

The top's own setup fell by 27.8 ps, on paths between the levels, whose top ends now come 40 ps later.

Sign-off
--------

The partition's whole sign-off of port-route-13 ended ``SIGNOFF OPEN`` with 27 checks passed and only the die-area goal open (Whole sign-off of the partition, section "port-route-13, the write hold and the read stop"). The top's whole sign-off of top-route-24 ended ``SIGNOFF OPEN`` with 26 checks passed, gate simulation, power and IR among them, and sdc, levels and the die-area goal open (Whole sign-off of the top, section "top-route-24, the write hold and the read stop"). Both crossing checks pass with the tx reset's new list.

Not checked
-----------

- No run of sign-off's benches makes the hold act for more than a cycle, so its logic is exercised there only by the mutation check's draw. The listed miss ``sram_bunch`` (below) holds arrivals for up to 9 cycles.
- A demapper that times its words against the placement within the burst rule fills the ingress FIFO and words are dropped (below, F8, open).
- The setup window of the read side's stop is not simulated, since a zero-delay simulation has no such window. The bound check on the read enable and sign-off's crossing check stand in for it.

A bunch on one SRAM
-------------------

After top-route-24 we built a demapper within the burst rule that times its words against the placement rule of the plan's section "Ring writes", to see whether the ingress FIFO of 32 words can overflow. The row start that follows the newest word is what spreads contexts fed in step over the SRAMs, but it also lets the demapper choose: each row start placed right after a word in SRAM 1 puts the second word of that row into SRAM 0. With all rows of 62 one-TS contexts laid out so, every context's second word of a row can be sent in one bunch, 62 words for SRAM 0 in 75 cycles, while the visits' cell reads and the calendar lookups also take SRAM 0's port. The burst rule allows it every 312 cycles if each context's next two words come at least 112 cycles after its word in SRAM 0, and two eight-TS contexts fill that time with words of their own. The run is ``sram_bunch`` (Bench on the RTL, section "Listed miss").

==========================================  ====================  ====================
Figure, port 0, 150 periods of 312 cycles   calendar left alone   inactive page
                                                                  rewritten at 100 MHz
==========================================  ====================  ====================
ingress FIFO fill, most (of 32)             29                    32
longest hold (cycles)                       8                     9
reserved words in SRAM 0's queue, most      6                     7
words dropped (``IN_DROP_RX``)              0                     2
oldest word at the pins that missed its     45                    not read, words
visit (cycles before the first beat)                              were lost
==========================================  ====================  ====================

The FIFO and hold figures come from a monitor bound into the partition in a scratch copy of the bench, the others from the run itself. Each calendar write of software reads and writes the calendar's words in SRAMs 0 and 1, which takes cycles of SRAM 0's port, and a few of them are enough to turn a FIFO of 29 words into a full one. The run's first error comes at cycle 52,284: ``port 0 context 63 seq 384: payload byte 96 is 0a, expected stream byte 42800 (dc)``, from a word of an eight-TS context dropped behind the bunch, and at the end ``port 0 IN_DROP_RX = 2 during traffic, expected 0``.

So the interface's claim that every word at the pins 150 cycles before a visit counts at it was false for legal input, and its 25-cycle figure holds only while no arrival is held back, which the pins do not show. The 150 cycles also had no written derivation, and counting the words that can wait ahead of a word and the cycles that software's calendar accesses take gives 210 cycles for a word that is not dropped (plan, section "Ring writes"). The interface now says so, and the plan's section "Ring writes" gives the case in place of the estimate of 85 words that stood there. The loss is a fault of the design on legal input (F8 of the design review). It is not mended: a deeper FIFO would only move the margin, since every context can bring one word to SRAM 0 in each bunch, and a mend needs a placement or a capacity that bounds the words waiting for one SRAM for every input within the burst rule. The RTL is unchanged, so the layouts and sign-offs of port-route-13 and top-route-24 stand.

Not checked: the run keeps port 0 alone busy, and no bound on the words waiting for one SRAM is derived for the mend to meet.
