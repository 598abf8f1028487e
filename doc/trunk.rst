Clock trunk of the top
======================

fab_clk enters ``sar_top`` at mid-south and is buffered by script from its pin to the eight regional gates, the four partition ``fab_clk`` pins and the taps of the top's own registers. The tree builder then builds trees only below the gates and taps. The script runs at the start of the top's tree stage (``flow/trunk.tcl``, which the Makefile names as that stage's script for the top), so the trunk is built again whenever the script, the top's settings or the placement change. It finds the gates by name, their registers and the ungated registers by connectivity, and every buffer site from the floorplan, so a new floorplan or new local gates below the regional gates need no edit.

Topology
--------

- The root buffer stands at the clock pin. It drives the east branch, the north branch and the tap buffer of the ungated registers, which stands beside it.
- The east branch runs along the south strip to a split midway between ``u_gate_port2`` and ``u_gate_port3`` and 2 rows below them, in two segments, and from the split in one leg to a buffer beside each gate.
- The north branch runs in one segment up the channel between bank pair 3 and ``u_port2`` to the hub buffer, which drives the six hub gates.
- Each port gate drives a buffer beside it for its partition pin and a tap buffer beside it for its own register (``partition_rst_n``). An east gate's partition pin lies just above the gate. A hub port gate's path runs north along the channel east of bank pair 0 and then west through the strip under the partitions, to a last buffer 5 um south of the pin, in one segment for ``u_port0`` and two for ``u_port1``.
- A pair gate's own net is a tree root.
- Delay buffers stand in front of a gate's clock input or a tap buffer's input, where a branch needs them.

The 20,851 ungated registers of this netlist (aligner, dispatch, sprayer and bank writer) lie along the south strip on both sides of the root, and their tree needs the most delay of all. Their tap therefore stands at the root, and the tree builder spreads the tree from there.

Buffer sites
------------

Every site is taken from the floorplan: the root at the pin's centre, the east split from the east gates' clock pins, the hub at the mean of the hub gates' clock pins, and the last buffer of a hub port gate's path below its partition pin. Between two ends a path runs as an L, with its buffers at most 180 um apart and evenly spaced. A site on a macro or its halo moves to the nearest point one row outside the halo, and legalization then places the buffer on a free site. The trunk buffers are fixed after legalization, and they and the trunk nets are marked so that repair leaves them alone.

Layers and rules
----------------

The trunk is routed on M6 and M7, the clock layers of the top's route settings, which the router gives to clock nets that reach no register or macro clock pin. The tree builder's own upper nets therefore also run there. Each trunk net carries a non-default rule of 0.16 um width and 0.096 um spacing on M6 and M7.

The kit's width table on M6 and M7 allows 0.032 um and then 0.16 um. With a rule of twice the width and spacing (trunk-1) the router laid every trunk wire at the default width, marked TAPER in the DEF, and the trunk came out slower than planned. At 0.16 um, with spacing a third above the 0.072 um that the spacing table asks beside a wide wire, the router routes the trunk wide and with no marker. Extracted, a trunk net has 3.5 to 3.8 ohm and 0.22 to 0.25 fF per um. About half of a 170 um net's 0.6 kohm lies in the via stacks at its pins (the hub buffer's 12 um net has 0.67 kohm), and at the driver it charges the whole wire. The trunk is therefore planned with M6 and M7 at 2.3 times the platform's resistance (``trunk_layer_rc``), which matched the stage delays of trunk-2.

Sizes and balance
-----------------

Arrivals are planned without derates, late at SS and early at FF. A tree below a root adds its own latency as the flow estimates it, taken at the middle of its spread.

- Each buffer on the way to a gate or a partition pin takes the size (``BUFx12f``, ``BUFx16f`` or ``BUFx24``) that gives the earliest arrivals at the ends below it.
- The partition pins are brought to the latest of them, which is ``u_port1``'s, the farthest from the entry.
- Every tree's middle is brought to that time plus 225 ps at SS and 145 ps at FF. These are the offsets of the top's registers from the partition pins in top-route-10, so that paths between the levels keep the slack they had there.
- Delay buffers are added in front of a branch until it is within 2 ps at SS. The last two then take the sizes that come nearest at both corners, since one buffer adds 18 ps or more. Large low-threshold buffers are used because their delay at FF is 0.6 of that at SS, as for the trees, against 0.49 for the smallest regular-threshold buffer.
- A branch's buffers are fixed once it is in time. Buffers added for one branch change the load on its neighbours, so every branch is measured again and mended, in up to three rounds.

The stage writes the planned arrivals to ``4_cts_trunk.txt`` among its reports. The project's clock metrics give the measured ones on the routed layout at each corner.

Arrivals of top-route-21
------------------------

Planned by the tree stage of top-route-21 (commit e208605) and measured by the clock metrics on its routed and extracted layout, without derates (Trunk arrivals and enable slack, section "Trunk arrivals"). ``CLK`` is a gate's clock input and ``GCLK`` its output. The trunk of this layout takes 18 buffers and 71 delay buffers.

========================  ==========  ===========  =======  ==========  ===========  =======
Pin                       Planned SS  Measured SS  Late by  Planned FF  Measured FF  Late by
========================  ==========  ===========  =======  ==========  ===========  =======
``u_gate_port2`` CLK      191.4 ps    202.7 ps     11.3 ps  114.5 ps    119.3 ps     4.8 ps
``u_gate_port2`` GCLK     224.7 ps    236.1 ps     11.4 ps  129.9 ps    136.2 ps     6.3 ps
``u_gate_port3`` CLK      191.2 ps    202.3 ps     11.1 ps  114.3 ps    118.9 ps     4.6 ps
``u_gate_port3`` GCLK     224.8 ps    235.9 ps     11.1 ps  129.8 ps    135.8 ps     6.0 ps
``u_gate_port0`` CLK      138.7 ps    143.8 ps     5.1 ps   82.6 ps     87.2 ps      4.6 ps
``u_gate_port0`` GCLK     174.3 ps    179.2 ps     4.9 ps   99.0 ps     105.0 ps     6.0 ps
``u_gate_port1`` CLK      89.1 ps     94.4 ps      5.3 ps   53.8 ps     57.8 ps      4.0 ps
``u_gate_port1`` GCLK     129.2 ps    135.4 ps     6.2 ps   72.1 ps     78.0 ps      5.9 ps
``u_gate_pair0`` CLK      225.1 ps    229.5 ps     4.4 ps   135.5 ps    140.3 ps     4.8 ps
``u_gate_pair0`` GCLK     260.0 ps    263.5 ps     3.5 ps   151.0 ps    156.4 ps     5.4 ps
``u_gate_pair1`` CLK      206.8 ps    211.0 ps     4.2 ps   124.6 ps    129.1 ps     4.5 ps
``u_gate_pair1`` GCLK     234.0 ps    238.2 ps     4.2 ps   137.5 ps    142.9 ps     5.4 ps
``u_gate_pair2`` CLK      205.0 ps    209.8 ps     4.8 ps   123.0 ps    128.2 ps     5.2 ps
``u_gate_pair2`` GCLK     242.5 ps    244.9 ps     2.4 ps   139.5 ps    144.7 ps     5.2 ps
``u_gate_pair3`` CLK      237.0 ps    241.8 ps     4.8 ps   142.2 ps    147.4 ps     5.2 ps
``u_gate_pair3`` GCLK     264.1 ps    269.0 ps     4.9 ps   154.8 ps    161.1 ps     6.3 ps
``u_port0/fab_clk``       250.3 ps    264.4 ps     14.1 ps  144.1 ps    155.9 ps     11.8 ps
``u_port1/fab_clk``       253.8 ps    270.6 ps     16.8 ps  148.3 ps    158.4 ps     10.1 ps
``u_port2/fab_clk``       252.6 ps    264.6 ps     12.0 ps  144.1 ps    151.7 ps     7.6 ps
``u_port3/fab_clk``       253.0 ps    264.9 ps     11.9 ps  144.1 ps    151.7 ps     7.6 ps
top's flops               474.8 to    456.3 to              279.6 to    280.8 to
                          477.1 ps    515.6 ps              289.2 ps    321.3 ps
                          (middles)                         (middles)
========================  ==========  ===========  =======  ==========  ===========  =======

The planned figure of the top's flops is the middle of each tree below a gate or tap, and the measured one is the spread of every flop.

Every gate and partition pin again comes later than planned, by 2.4 to 16.8 ps at SS and 4.0 to 11.8 ps at FF. The hub's port gates and the pair gates come 2.4 to 6.2 ps late at SS and 4.0 to 6.3 ps at FF, and the two east gates 11.1 to 11.4 ps at SS and 4.6 to 6.3 ps at FF, much as in top-route-20. The partition pins come 11.9 to 16.8 ps late at SS and 7.6 to 11.8 ps at FF. Against top-route-20, the pins behind the east gates (``u_port2``, ``u_port3``) come 0.5 to 1.0 ps earlier, and those behind the hub (``u_port0``, ``u_port1``) 2.3 to 4.1 ps later at SS and 2.3 to 3.0 ps later at FF, although their plan moved by 0.5 ps at most. That shift has not been traced. The pins therefore spread over 6.2 ps at SS and 6.8 ps at FF, against 3.5 and 4.2 ps planned, and ``u_port1`` is still the latest. The middle of the top's flops lies 219.8 ps after the mean of the partition pins at SS, against 225 ps planned, and 146.6 ps after it at FF, against 145 ps.

The plan of the pair gates moved with the local gate copies (see "With the inferred clock gates" below), which changed the trees below them. The tree below ``u_gate_pair0`` is now estimated 26.4 ps longer at SS, so the gate is planned 33.7 ps earlier than in top-route-20, with one delay buffer fewer, and ``u_gate_pair2`` is planned 6.3 ps later. The port gates and the partition pins are planned within 1 ps of top-route-20.

In top-route-20, built without the copies and the second hold repair, the partition pins came 11.3 to 13.0 ps late at SS and 7.9 to 8.7 ps at FF and spread over 4.4 and 3.9 ps, and the trunk took 72 delay buffers. In top-route-18, placed with the edge pins 0.096 um apart, the partition pins came 15.2 to 18.9 ps late at SS.

Arrivals of trunk-3
-------------------

Planned by the tree stage and measured by the clock metrics on the routed and extracted layout of trunk-3 (commit 63c2c27), without derates. trunk-4, built from a later version of the script (commit 02c90a5), repeated these figures exactly.

========================  ==========  ===========  ==========  ===========
Pin                       Planned SS  Measured SS  Planned FF  Measured FF
========================  ==========  ===========  ==========  ===========
``u_gate_port2`` CLK      189.3 ps    206.9 ps     113.3 ps    124.1 ps
``u_gate_port2`` GCLK     223.2 ps    241.0 ps     128.8 ps    141.3 ps
``u_gate_port3`` CLK      189.1 ps    200.0 ps     113.1 ps    117.4 ps
``u_gate_port3`` GCLK     223.2 ps    234.3 ps     128.8 ps    134.7 ps
``u_gate_port0`` CLK      135.9 ps    143.2 ps     81.3 ps     87.8 ps
``u_gate_port0`` GCLK     172.0 ps    180.4 ps     98.0 ps     106.3 ps
``u_gate_port1`` CLK      88.6 ps     95.8 ps      53.4 ps     58.9 ps
``u_gate_port1`` GCLK     129.0 ps    136.9 ps     71.8 ps     79.3 ps
``u_gate_pair0`` CLK      252.6 ps    258.9 ps     152.3 ps    158.9 ps
``u_gate_pair0`` GCLK     279.7 ps    286.5 ps     164.9 ps    172.7 ps
``u_gate_pair1`` CLK      222.8 ps    230.2 ps     133.9 ps    141.3 ps
``u_gate_pair1`` GCLK     248.6 ps    256.1 ps     146.0 ps    154.5 ps
``u_gate_pair2`` CLK      233.0 ps    240.1 ps     140.5 ps    147.7 ps
``u_gate_pair2`` GCLK     267.4 ps    273.1 ps     156.0 ps    163.6 ps
``u_gate_pair3`` CLK      272.5 ps    279.5 ps     164.4 ps    172.1 ps
``u_gate_pair3`` GCLK     298.4 ps    305.5 ps     176.5 ps    185.2 ps
``u_port0/fab_clk``       248.3 ps    263.0 ps     143.2 ps    153.9 ps
``u_port1/fab_clk``       253.0 ps    272.8 ps     147.5 ps    161.1 ps
``u_port2/fab_clk``       251.7 ps    270.2 ps     143.3 ps    157.1 ps
``u_port3/fab_clk``       251.9 ps    263.7 ps     143.3 ps    150.7 ps
top's registers           474.0 ps    471.5 to     290.1 ps    285.3 to
                          (middle)    500.8 ps     (middle)    318.4 ps
========================  ==========  ===========  ==========  ===========

A pair gate's clock input comes late, after its delay buffers, because the trees below the pair gates are 35 to 85 ps shorter than the ungated tree (181 to 232 ps against 265 ps planned at SS). The port gates at the hub come early, because their partition pins lie another 170 to 340 um of wire beyond them.

The routed trunk reaches the partition pins 12 to 20 ps later at SS than planned, and the spread grows from 4.7 to 9.8 ps. The root comes 5 ps late, and each later stage adds up to 10 ps, the most on the leg to ``u_gate_port2`` (9.8 ps against 3.6 ps on the equal leg to ``u_gate_port3``). The top's registers come out where planned, so they now sit about 219 ps behind the mean of the partition pins, against 225 ps planned.

Against the tree-built trunk
----------------------------

Both runs start from the same placed top and the same routed partition (port-route-5).

==========================================  =============  ===========
Figure                                      top-route-10   trunk-3
==========================================  =============  ===========
fab_clk insertion, top                      527.2 ps       500.8 ps
fab_clk insertion across the hierarchy      533.2 ps       523.7 ps
Partition fab_clk pins at SS (FF)           8.2 (9.9) ps   9.8 (10.4) ps
Skew inside the top                         45.3 ps        29.3 ps
Skew across the hierarchy                   51.3 ps        52.2 ps
fab_clk setup, flow, SS                     +27.7 ps       +42.0 ps
Hold, flow, FF                              +11.4 ps       +11.2 ps
Flat setup, SS, functional mode             +27.7 ps       +42.0 ps
Flat hold, FF, functional mode              +5.9 ps        +11.2 ps
Flat hold, SS and FF, shift mode            +29.0, +5.9    +29.0, +11.2
Router markers                              0              0
Hold buffers, tree stage and global route   9,995, 1,252   11,729, 5,573
Timing repair buffers in the final layout   44,595         43,399
==========================================  =============  ===========

The trunk takes 18 buffers and 77 delay buffers. The path that set the worst setup slack of top-route-10, from the dispatch to a bank writer, has +123.1 ps in trunk-3. Both its ends hang on the ungated tree, whose common part now takes in the root, the delay buffers and the tree's first level. The worst setup path of trunk-3 runs from ``u_port0`` to the sprayer.

With the inferred clock gates
-----------------------------

Synthesis now puts 4,488 clock gates of 4 to 6 flops below and beside the regional gates. First the script handed every net behind them to the tree builder, which gave each its own root buffer that the tree above did not balance, and the flops behind the gates came 60 to 140 ps after the others (top-route-12: skew 151.9 ps in the top). A gate of up to 12 flops (``local_gate_tree_sinks``) now drives them itself, as a sink of the tree above, and only larger gated nets are listed.

Such a gate drives its flops over its own wire, and where placement spread the flops of one enable apart, the far ones see a slow edge. One gate of top-route-20 drove its flops over 153 um and gave 66.5 ps of clock slew at TT, against sign-off's 60 ps. The script therefore copies a local gate whose flops span more than 40 um (width plus height of their box, ``local_gate_span``), in its section "SPREAD LOCAL GATES". It halves the flops along the longer side until every group spans 40 um or less, and each group after the first gets a copy of the gate with the same enable and clock, placed at the middle of its flops and driving only those. Every copy is a sink of the tree above, as the gate was. top-route-21 has 33 copies of 18 gates, and its worst clock-pin slew at TT is 44.4 ps, read in a timing session on sign-off's TT parasitics.

The layouts of the current flow compare as follows:

==========================================  =============  ================  ================  ================
Figure                                      top-route-14   top-route-18      top-route-20      top-route-21
==========================================  =============  ================  ================  ================
Insertion, top / across the hierarchy       520.2 ps       502.1 / 507.6 ps  506.3 / 506.3 ps  515.6 / 515.6 ps
Partition fab_clk pins at SS                within 3.6 ps  within 4.4 ps     within 4.4 ps     within 6.2 ps
Skew in the top / across the hierarchy      64.3 ps        54.1 / 59.7 ps    60.0 / 60.0 ps    59.3 / 59.3 ps
fab_clk setup, flow, SS                     +42.4 ps       +56.0 ps          +19.3 ps          +20.6 ps
Hold, flow, FF                              +11.0 ps       +10.5 ps          +10.3 ps          +11.1 ps
Flat setup, SS / flat hold, FF              +42.4 / +9.2   +37.2 / +3.8      +19.3 / +10.3     +20.6 / +11.1
Router markers                              0              0                 0                 0
==========================================  =============  ================  ================  ================

top-route-20 differs from top-route-18 in its edge pins, which stand at least 0.192 um apart, and in the functional constraints of the scan pins, not in the trunk script. top-route-21 adds the gate copies to the trunk script and a second hold repair in the repair stage, on an extraction that reads the trunk's wide wires at minimum width. The planned and measured arrivals of top-route-21 at every gate and partition pin, at SS and FF, are in "Arrivals of top-route-21" above.

Runs on the way
---------------

- trunk-1 used a rule of twice the width and spacing, ``BUFx24`` for every trunk buffer, and small regular-threshold delay buffers balanced at SS alone. The router laid the trunk at the default width, so the north branch, with the most wire, came out 40 ps later than planned. The partition pins spread over 38.8 ps, insertion across the hierarchy rose to 581.0 ps, and flat hold at FF failed by 12.2 ps at the plane outputs, whose budget counts from a register inside ``u_port2``. The delay buffers had shrunk more at FF than the trees they stood for.
- trunk-2 had the wide rule, sized trunk buffers and large low-threshold delay buffers balanced at both corners, but planned the wires at their extracted resistance per um. Each stage came out 6 to 11 ps later than planned, the partition pins spread over 14.0 ps, and the top's registers arrived about 40 ps before the partitions' registers. Setup fell to +20.5 ps on the path from ``u_port0`` to the sprayer.

Open points
-----------

- In a new session the estimate prices the trunk at the layers' default width. The global-route stage therefore sees the long branches late and pads hold paths that extraction then finds met: it added 5,573 hold buffers against 1,252 in top-route-10. The final layout still has fewer repair buffers.
- The top's clock layers apply to every clock net that reaches no register, so the tree builder's upper nets also run on M6 and M7.
- The partition pins still come out late, 11.9 to 16.8 ps at SS in top-route-21, and the east gates 11.1 to 11.4 ps, against 2.4 to 6.2 ps at the hub. A finer model of the east legs and of the pin buffers would narrow the gap.
- The ungated tree spreads over 30 ps at FF by itself.
- The clock inputs of the local gates themselves reach up to 74.0 ps of slew at TT on sign-off's TT parasitics (``clockgate$_986``), where their flops stay under 45 ps. The flow limits neither at TT.
