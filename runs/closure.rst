Closure after the first full pass
=================================

The first full pass left the top over its cell allowance, over its share of the static drop, and with the trunk built by the tree builder, and review items W1 and W2 open. This record covers the changes by class, each with the runs before and after. The runs are listed in `the runs table <runs.rst>`_.

Clock gates inferred in synthesis
---------------------------------

About 22,000 of the top's 116,311 synthesized cells were multiplexers that held a register's value when its enable was low. Synthesis now turns such enables into the library's integrated clock gate (``ICGx1_ASAP7_75t_R``) at both levels. It ties each gate's test enable low, and scan insertion joins it to ``scan_en`` when the flops are swapped, so every register behind an inferred gate shifts, while capture and test mode keep the functional enable. The regional gates are unchanged and still held open by ``test_mode``. The equivalence proof takes the inferred gates as enables and holds ``scan_en`` low, and sign-off's configurations name the rewired test enables under their inserted scan.

Synthesis gates an enable when at least a few bits share it. The rest keep their multiplexer: bits in sets too small to pay for a gate, and enables that are late or untimed (mostly the configuration bridge's pclk registers and registers whose enable comes straight from an input port). Large words get several gates of 4 to 6 flops each, because the gate drives them without a tree of its own.

The first run of each level, port-gate-1 and top-gate-1, changed only synthesis and scan. The later runs also hold the RTL fix of W1 (partition) and the partition straps of the supply mesh (top).

=================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                             port-route-5    port-gate-1     port-route-6    top-route-10    top-gate-1      top-route-11
=================================  ==============  ==============  ==============  ==============  ==============  ==============
synthesized cells                  40,957          40,274          43,812          116,311         87,905          87,905
flops                              19,056          19,056          19,729          31,697          31,697          31,697
gates in the RTL                   349             349             349             8               8               8
gates inferred (bits behind them)  none            170 (823)       174 (841)       none            4,488 (22,583)  4,488 (22,583)
enables left, small sets (bits)    all             15              625             all             996             996
enables left, late or untimed      all             25              25              all             106             106
placed cells after repair          55,248          55,260          59,213          162,523         130,489         127,033
fab_clk insertion, SS (ps)         276.8           273.5           262.0           527.2           552.9           576.0
fab_clk skew in the level (ps)     30.7            53.4            28.4            45.3            52.9            57.2
worst enable setup, SS (ps)        +156.8          +112.3          +60.6           +145.2          +52.5           +48.2
worst enable hold, FF (ps)         +43.1           +49.0           +45.8           +422.9          +51.6           +37.5
routed setup / hold (ps)           +85.1 / +11.9   +46.4 / +11.6   +26.8 / +11.7   +27.7 / +11.4   +19.3 / +10.7   +46.0 / +11.8
=================================  ==============  ==============  ==============  ==============  ==============  ==============

Enable slack is the own clock metric's, against each gate's own propagated clock, over every gate of the level (regional and inferred). Insertion and skew are the same check's, at the slow corner. The top's worst enable setup is now that of an inferred gate, and the regional gates keep at least 114 ps (top-route-11). The share of fab_clk flops behind regional gates is 79.2% of the flat design in top-route-11 (78.7% before), since the metric traces a flop's clock back through its inferred gate to the regional one.

The top's synthesized count fell from 116,311 to 87,905, under the 108,000 that sign-off allows, so its pending row is gone. The partition's routed setup margin fell from +85.1 to +46.4 ps with the gates alone: the enable paths now end at a gate clocked a tree level earlier than its flops.

Repair buffers of the top
-------------------------

The top's layout adds buffers to its synthesized cells in four kinds: hold buffers on short paths, setup rebuffering of long ones, slew and capacitance repair of heavy nets, and buffers that split long wires. They are counted by the names that each repair gives its cells, in the routed netlist.

=====================================  ==============  ==============  ==============
Repair buffers                         top-route-10    top-gate-1      top-route-11
=====================================  ==============  ==============  ==============
hold                                   20,182          20,262          18,670
setup rebuffering                      13,054          10,040          10,362
slew and capacitance                   8,974           8,565           6,676
long wires                             404             319             147
port buffers (inputs and outputs)      1,981           2,020           2,021
total                                  44,595          41,206          37,876
=====================================  ==============  ==============  ==============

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

The fix of W1 added 3,402 synthesized cells to the partition (8.3%). At the required 54% utilization its square core grew from 152.82 to 155.25 um, the partition die from 154.98 to 157.41 um (24,778 um2 against the goal of 24,020) and the top's box to 667.44 x 513.54 um (342,757 um2 against 332,800). Both goals are on the pending list.
