Closure after the first full pass
=================================

The first full pass left the top over its cell allowance, over its share of the static drop, and with the trunk built by the tree builder, and review items W1 and W2 open. This record covers the changes by class, each with the runs before and after. The runs are listed in `the runs table <runs.rst>`_.

Clock gates inferred in synthesis
---------------------------------

About 22,000 of the top's 116,311 synthesized cells were multiplexers that held a register's value when its enable was low. Synthesis now turns such enables into the library's integrated clock gate (``ICGx1_ASAP7_75t_R``) at both levels. It ties each gate's test enable low, and scan insertion joins it to ``scan_en`` when the flops are swapped, so every register behind an inferred gate shifts, while capture and test mode keep the functional enable. The regional gates are unchanged and still held open by ``test_mode``. The equivalence proof takes the inferred gates as enables and holds ``scan_en`` low, and sign-off's configurations name the rewired test enables under their inserted scan.

Synthesis gates an enable when at least a few bits share it. The rest keep their multiplexer: bits in sets too small to pay for a gate, and enables that are late or untimed (mostly the configuration bridge's pclk registers and registers whose enable comes straight from an input port). Large words get several gates of 4 to 6 flops each, because the gate drives them without a tree of its own.

The first run of each level, port-gate-1 and top-gate-1, changed only synthesis and scan. The later runs also hold the RTL fix of W1 (partition) and the partition straps of the supply mesh (top), and port-route-7 and top-route-14, the layouts of this record's commit, the reset of the W1 record and the scripted trunk.

=================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                             port-route-5    port-gate-1     port-route-6    top-route-10    top-gate-1      top-route-11    port-route-7    top-route-14
=================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
synthesized cells                  40,957          40,274          43,812          116,311         87,905          87,905          43,972          87,905
flops                              19,056          19,056          19,729          31,697          31,697          31,697          19,729          31,697
gates in the RTL                   349             349             349             8               8               8               349             8
gates inferred (bits behind them)  none            170 (823)       174 (841)       none            4,488 (22,583)  4,488 (22,583)  174 (841)       4,488 (22,583)
enables left, small sets (bits)    all             15              625             all             996             996             145             996
enables left, late or untimed      all             25              25              all             106             106             25              106
placed cells after repair          55,248          55,260          59,213          162,523         130,489         127,033         60,697          127,818
fab_clk insertion, SS (ps)         276.8           273.5           262.0           527.2           552.9           576.0           262.8           520.2
fab_clk skew in the level (ps)     30.7            53.4            28.4            45.3            52.9            57.2            37.4            64.3
worst enable setup, SS (ps)        +156.8          +112.3          +60.6           +145.2          +52.5           +48.2           +101.6          +67.9
worst enable hold, FF (ps)         +43.1           +49.0           +45.8           +422.9          +51.6           +37.5           +51.4           +38.8
routed setup / hold (ps)           +85.1 / +11.9   +46.4 / +11.6   +26.8 / +11.7   +27.7 / +11.4   +19.3 / +10.7   +46.0 / +11.8   +49.6 / +11.5   +42.4 / +11.0
=================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

On the final layouts the figures are, for the partition (port-route-10) and the top (top-route-18): 59,672 and 127,810 placed cells after repair, fab_clk insertion 260.7 and 502.1 ps, skew 35.3 and 54.1 ps, worst enable setup at SS +82.2 and +81.6 ps, worst enable hold at FF +55.1 and +43.8 ps, routed setup and hold +37.2 / +11.8 and +56.0 / +10.5 ps. The synthesized counts, flops and gates are those of port-route-7 and top-route-14.

Enable slack is the own clock metric's, against each gate's own propagated clock, over every gate of the level (regional and inferred). Insertion and skew are the same check's, at the slow corner. The top's worst enable setup is now that of an inferred gate, and the regional gates keep at least 114 ps (top-route-11). The share of fab_clk flops behind regional gates is 79.2% of the flat design in top-route-11 (78.7% before), since the metric traces a flop's clock back through its inferred gate to the regional one.

The top's synthesized count fell from 116,311 to 87,905, under the 108,000 that sign-off allows, so its pending row is gone. The partition's routed setup margin fell from +85.1 to +46.4 ps with the gates alone: the enable paths now end at a gate clocked a tree level earlier than its flops.

Repair buffers of the top
-------------------------

The top's layout adds buffers to its synthesized cells in four kinds: hold buffers on short paths, setup rebuffering of long ones, slew and capacitance repair of heavy nets, and buffers that split long wires. They are counted by the names that each repair gives its cells, in the routed netlist.

=====================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Repair buffers                         top-route-10    top-gate-1      top-route-11    top-route-14    top-route-18    top-route-19    top-route-20    top-route-21
=====================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
hold                                   20,182          20,262          18,670          18,375          19,929          21,221          20,383          25,506
setup rebuffering                      13,054          10,040          10,362          10,566          9,730           11,121          11,226          10,624
slew and capacitance                   8,974           8,565           6,676           7,294           6,741           7,352           7,343           6,281
long wires                             404             319             147             417             390             435             403             432
port buffers (inputs and outputs)      1,981           2,020           2,021           2,028           2,023           2,023           2,023           2,023
total                                  44,595          41,206          37,876          38,680          38,813          42,152          41,378          44,866
=====================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

The slew, capacitance and setup buffers fell most: the enables that used to drive 22,000 multiplexers now drive 4,488 gates. The hold buffers sit, by the register or pin at the end of their chain, on these buses (top-route-11):

======================================================  =======  ===============================================================
Endpoint                                                Buffers  Cause
======================================================  =======  ===============================================================
``u_plane_aligner.in_data`` (plane inputs)              2,326    the plane inputs' minimum delay of 0 against the mean arrival
``u_port0`` to ``u_port3`` ``demap_data``               2,586    the demapper inputs' minimum delay of 0, into the partitions
bank memories' inputs                                   1,288    the memories' 50 ps hold requirement at every corner
aligner FIFO entries                                    1,769    its write data, launched and captured on neighbouring leaves
``u_egress_path`` writer ``previous`` and ``current``   1,231    register-to-register shifts with one inverter between them
dispatch lane stages                                    1,227    register-to-register shifts
bank write queue words                                  1,937    queue words shifted in place
``u_cell_sprayer.beat``                                 827      partition cell outputs into the sprayer
======================================================  =======  ===============================================================

The port entries follow from the specification's port budgets: a minimum input delay of 0 from the mean fab_clk arrival, with 5% derates on a latency of about 310 ps at FF, leaves 50 to 70 ps of hold to add at each input flop, and sign-off holds the registers on port paths within 30 ps of the mean, so those flops can't be clocked early. The register-to-register entries are hold against the derated difference between neighbouring leaves. Both shrink with the latency, which is why the trunk is planned for the shortest latency that balances the partitions. What is left as buffers is listed, not removed.

The fab_clk trunk
-----------------

The trunk is now built by its own script at the start of the top's tree stage, as described in `the trunk note <../doc/trunk.rst>`_, which also holds its planned and measured arrivals (trunk-3, before the inferred gates). With every net behind an inferred gate handed to the tree builder, each got a root buffer of its own that the tree above did not balance, and the flops behind the gates came 60 to 140 ps after the others (top-route-12, skew 151.9 ps in the top). A gate of up to 12 flops now drives them itself, as a sink of the tree above.

=========================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                                     top-route-10    top-route-12    top-route-14    top-route-18    top-route-19    top-route-20    top-route-21
=========================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
trunk                                      tree builder    script          script          script          script          script          script
fab_clk insertion, top (ps)                527.2           560.1           520.2           502.1           505.9           506.3           515.6
partition fab_clk pins within (ps)         8.2             not read        3.6             4.4             3.7             4.4             6.2
skew in the top / across the levels (ps)   45.3 / 51.3     151.9 / 151.9   64.3 / 64.3     54.1 / 59.7     59.0 / 59.0     60.0 / 60.0     59.3 / 59.3
routed setup / hold (ps)                   +27.7 / +11.4   +18.8 / +11.8   +42.4 / +11.0   +56.0 / +10.5   +22.9 / +11.0   +19.3 / +10.3   +20.6 / +11.1
flat setup / hold at FF (ps)               +27.7 / +5.9    not read        +42.4 / +9.2    +37.2 / +3.8    +22.9 / +11.0   +19.3 / +10.3   +20.6 / +11.1
=========================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Hold as sign-off extracts the trunk, and spread local gates
-----------------------------------------------------------

Sign-off's slack check of top-route-20 found 37 partition scan pins short of hold at FF by up to 12.6 ps, which the flow's own timing did not see. Sign-off's extraction gives the trunk's 0.16 um M6 and M7 wires the resistance and capacitance of minimum-width ones, and the partition pins' clock then comes 33.5 ps later at FF. We read the same routing into the router once more from a copy of its DEF whose nets name no rule: the router's extraction then gave 2,539 ohm and 20.3 fF on ``trunk_u_gate_port1_1_net``, against 719 ohm and 36.8 fF with the rule and sign-off's 2,371 ohm and 20.1 fF. Clearing the rule on the net in the database changed nothing, since the router keeps each wire's width with the wire. The repair stage of a level with wide wires now makes that second extraction from the routed DEF before its repairs (``extract_without_rules`` in ``flow/corners.tcl``), repairs hold on its own extraction as before, then reads the second one and repairs hold again with the same 5 ps margin, and reads its own extraction back for the slew and setup repairs. The partition has no wide wire, and its layout came out byte for byte the same.

A second miss of the whole run of top-route-19, clock-pin slew at TT over sign-off's 60 ps, came from local gates that drive their flops without a tree. Synthesis gives one enable to bits that placement can spread apart, and one gate of top-route-20 drove five flops over 153 um (66.5 ps at TT on sign-off's parasitics of top-route-20). The trunk script now copies every such gate whose flops span more than 40 um in width plus height (``local_gate_span``), halving the flops along the longer side until each group fits, and places each copy at its group's centre. It does so before the trees below the trunk are built, so every copy is a sink of the tree above and is balanced with the rest. top-route-21 got 33 copies.

==========================================  ==============  ==============
Figure                                      top-route-20    top-route-21
==========================================  ==============  ==============
hold on the narrow extraction, first pass   not run         -10.9 ps
hold buffers of the second pass             none            6,243
repair buffers in all                       41,378          44,866
local gate copies                           none            33
worst clock-pin slew at TT (sign-off RC)    66.5 ps         44.4 ps
worst local-gate enable setup, SS           +73.2 ps        +24.2 ps
flow setup / hold at FF                     +19.3 / +10.3   +20.6 / +11.1
sign-off's slack check, setup / hold        +15.6 / -12.6   +41.6 / +3.8
==========================================  ==============  ==============

The second pass costs 6,243 hold buffers (5,123 more in the routed netlist than top-route-20). They are needed only because sign-off reads the trunk narrower than it is drawn, which delays the clock of everything behind the trunk's wide wires against the ungated registers at the root. Which paths they sit on was not counted. The slew figures come from our own timing session on sign-off's TT parasitics of each layout, not from sign-off's clock check. The local-gate enable setup fell to +24.2 ps at ``clockgate$_2657``, still met; its cause is traced in `the clock report <clock_report.rst>`_.

Supply drop of the top
----------------------

Sign-off's IR check, given each partition's power as its macro power, read top-route-10 at 1.67% on VDD and 1.57% on VSS, against the top's 1.5% share, worst at the partitions (11.7 mV at ``u_port0``). The analysis enters a partition's current at its M6 supply pins, which the top reached only where its M7 straps crossed them, every 10.8 um. Over each partition the M7 straps now stand at the partition's own 5.4 um pitch, a pair centred on it. Repeating the analysis's own step on top-gate-2 with the activity of top-route-10 read 1.16% and 1.24%, an estimate, since some cells' names differ between the two netlists. The setup cost of the straps was not measurable: top-gate-2 closed at +27.4 ps against +19.3 ps for top-gate-1 without them.

The drop of top-route-18 was measured by sign-off's IR check run alone (``signoff run --only ir``) on a run-time copy of the top's configuration that states each partition's power as 34.213 mW, the figure of the partition's own sign-off of port-route-10; run alone, the check takes a partition's power only from Liberty and that setting, and the first run, without it, entered the partitions at 0 W. Both rails now meet the top's share:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3344 s
           drop/VDD: 1.3617 % (at most 1.5), 9.53 mV at u_port0 (251.928, 343.014)
           drop/VSS: 1.3726 % (at most 1.5), 9.61 mV at u_port2 (416.52, 175.5)

===================================  ================  ================  ================  ================
Figure                               top-route-9       top-route-10      top-route-18,     top-route-18
                                     (whole run)       (IR run)          top's cells only
===================================  ================  ================  ================  ================
M7 straps over the partitions        10.8 um           10.8 um           5.4 um            5.4 um
power entered                        217 mW            217 mW            63.4 mW           200.3 mW
drop VDD                             2.53%             1.67%             0.68%             1.36%
drop VSS                             3.69%             1.57%             0.88%             1.37%
worst place                          partition centre  ``u_port0``       trunk buffers     ``u_port0``, ``u_port2``
===================================  ================  ================  ================  ================

The worst nodes are the partition centres, where the analysis enters each partition's whole power at one node; the top's own cells alone peak at the clusters of the trunk's root and delay buffers at the south edge (4.8 mV) and by the hub (6.2 mV on VSS). The setup cost of the straps over the partitions stays unmeasurable: top-route-18 closed at +56.0 ps. The top's whole sign-off, which takes the partitions' power from their report, has not ended, so this figure is sign-off's check run alone.

Slew on nets held by case analysis
----------------------------------

The partition's whole sign-off of port-route-7 failed the electrical check at eight pins of one net, at up to 0.353 ns against the 0.32 ns limit at the slow corner. The net carries ``test_mode`` through an ``INVx1`` to seven ``NAND2x1`` spread over 90 um. The functional constraints hold ``test_mode`` at 0, and the routed repair's timer then gives its nets no slew at all (0 ps at the inverter's output, 67 ps at a load), while sign-off checks them. A wider margin could not reach the net: at 25 percent (port-route-8) the repair found no net to mend, and sign-off read the same eight pins. The repair now lifts the case analysis on ``test_mode`` while it mends slew and capacitance, and puts it back for the setup repair. On port-route-9 it found that net, sized two cells, and left timing as it was.

================================  ==============  ==============  ==============
Figure                            port-route-7    port-route-8    port-route-9
================================  ==============  ==============  ==============
slew margin of the routed repair  10%             25%             25%
nets mended on test_mode          0               0               1 (2 cells)
sign-off slew, worst, SS          0.353 ns        0.353 ns        0.214 ns
routed setup / hold (ps)          +49.6 / +11.5   +49.6 / +11.5   +49.6 / +11.5
================================  ==============  ==============  ==============

Partition drop at the register file
-----------------------------------

The whole sign-off of port-route-9 failed only the static drop, at 0.577% on VDD and 0.605% on VSS against the partition's 0.5%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2630 s
           fail drop/VDD: 0.57686 % (at most 0.5), 4.04 mV at memory_clock_0 (146.556, 87.75)
           fail drop/VSS: 0.60543 % (at most 0.5), 4.24 mV at memory_clock_0 (146.556, 88.02)
   SIGNOFF FAIL sar_port (not signed off): 26 passed; failed: ir; open: goals

Only eight nodes read more than 3 mV, all within 1 um of the register file's clock buffer. The rows west of the register file end at its halo, and the last M5 strap pair before it stands 4 um further west, so those row ends are fed over their M1 and M2 rails from one side only. The tree had put a leaf buffer there, and the register file's own clock buffer (a BUFx8, a copy of the leaf's) beside it. The floorplan now blocks placement between that strap pair (0.6 um east of it) and the row end cells, over the register file's rows. Repeating sign-off's analysis on port-route-10 with the cell powers of the port-route-9 run, an estimate, read 0.35% on VDD and 0.44% on VSS. The partition's routed setup margin fell from +49.6 to +37.2 ps with the new placement; hold is +11.8 ps.

Top routing at a bank's pin channel
-----------------------------------

The top's route of commit 40547f1 (top-route-15) stopped with 385 markers, where top-route-14 had routed clean. Its global route already overflowed 407 gcell edges, nearly all at the south mouth of the pin channel of ``u_bank_pair2.u_bank0``, and after the stage's repair 1,855 edges there. In a box of 25 by 75 um around that channel the placement held 1,926 logic cells, the writer's registers, and 1,706 repair buffers (667 for slew, 628 setup rebuffers, 275 for hold, 136 for long wires). The first routing call left 169 markers there, and rerouting their 1,351 nets from their global routes spread them to 386. Two changes followed: the router now goes on from its own wires for up to two further calls before any reroute (commit 6dd61e5), and the floorplan puts a soft blockage over each bank's pin channel, so that the placer keeps the writers' logic out and repair can still place buffers at the pins. The two were built side by side, the first alone as top-route-16 and both together as top-route-17.

Router markers
--------------

The partition of port-route-6 first ended detailed routing with three markers at a register-file pin (a short to VSS on M4). The route stage now reroutes, as an ECO, every signal net with a pin within 2 um of a marker, from its global route, for up to two rounds, and stops if any marker is left. One round of 54 nets cleared them.

The reset of the row turns (below) grew the partition's core by a fraction of a site, and the register file, placed flush with the core's east edge, moved 0.27 um east. Detailed routing then left markers all along its pin edge, shorts and spacing faults on M4 and M5 where the wires enter its 24 nm pins:

====================================================  ============  ====================
Register file placement                               First pass    After the reroutes
====================================================  ============  ====================
M5 track 6 nm inside the pins                         324           420
the same, cells kept 4.32 um off the pins             not read      436
M5 track 18 nm inside, the phase of port-route-5      120           243
next M5 track 36 nm out, the phase of port-route-6    1             0 (port-route-7)
====================================================  ============  ====================

The floorplan now moves the register file west to the nearest place with the last phase. The strip of free cells stays as a setting, at 0 um.

Gate simulation and the row turns
---------------------------------

Sign-off's gate simulation of port-route-6 failed the workload run from every start, on both netlists, with a word dropped in ``IN_DROP_RING`` on two ports. The RTL bench fails the same way from a random start: the ring-row turn record of the W1 fix had no reset, a row start within 8 cycles of its context's visit keeps the recorded turn, and a power-up turn of 3, or one against the rotation, loses a word. The reset now clears the record; all twelve runs then pass from random starts in the RTL.

Outline
-------

The fix of W1 added 3,402 synthesized cells to the partition (8.3%). At the required 54% utilization its square core grew from 152.82 to 155.52 um with the reset of the row-turn record, the partition die from 154.98 to 157.68 um (24,863 um2 against the goal of 24,020) and the top's box to 668.52 x 514.35 um (343,854 um2 against 332,800). Meeting the partition's goal needs 3.4% less synthesized area, about 450 um2, nearly all that the fix added, while flops hold 68% of the cell area. Synthesis for area gave the same netlist (port-area-1, 12,924.4 um2), and synthesis at high effort saved 0.3% (port-area-2, 12,889.5 um2) with a 15 ps worse estimate of the clock. The core-to-die margin of 1.08 um a side is too small to matter: the core alone is 24,186 um2. Both goals stay on the pending list with these three attempts.
