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

Arrivals of top-route-20
------------------------

Planned by the tree stage of top-route-20 (commit 4034419) and measured by the clock metrics on its routed and extracted layout, without derates (Trunk arrivals and enable slack, section "Trunk arrivals"). ``CLK`` is a gate's clock input and ``GCLK`` its output. The trunk of this layout takes 18 buffers and 72 delay buffers.

========================  ==========  ===========  =======  ==========  ===========  =======
Pin                       Planned SS  Measured SS  Late by  Planned FF  Measured FF  Late by
========================  ==========  ===========  =======  ==========  ===========  =======
``u_gate_port2`` CLK      191.4 ps    203.7 ps     12.3 ps  114.5 ps    120.0 ps     5.5 ps
``u_gate_port2`` GCLK     224.7 ps    237.0 ps     12.3 ps  129.9 ps    136.9 ps     7.0 ps
``u_gate_port3`` CLK      191.2 ps    203.1 ps     11.9 ps  114.3 ps    119.4 ps     5.1 ps
``u_gate_port3`` GCLK     224.8 ps    236.7 ps     11.9 ps  129.8 ps    136.3 ps     6.5 ps
``u_gate_port0`` CLK      139.7 ps    144.6 ps     4.9 ps   82.9 ps     87.3 ps      4.4 ps
``u_gate_port0`` GCLK     174.9 ps    179.5 ps     4.6 ps   99.1 ps     104.9 ps     5.8 ps
``u_gate_port1`` CLK      89.2 ps     94.3 ps      5.1 ps   53.8 ps     57.6 ps      3.8 ps
``u_gate_port1`` GCLK     129.0 ps    135.1 ps     6.1 ps   72.0 ps     77.7 ps      5.7 ps
``u_gate_pair0`` CLK      258.8 ps    263.2 ps     4.4 ps   155.8 ps    160.7 ps     4.9 ps
``u_gate_pair0`` GCLK     285.0 ps    289.4 ps     4.4 ps   168.3 ps    174.2 ps     5.9 ps
``u_gate_pair1`` CLK      207.7 ps    212.6 ps     4.9 ps   125.0 ps    130.1 ps     5.1 ps
``u_gate_pair1`` GCLK     234.3 ps    239.3 ps     5.0 ps   137.5 ps    143.6 ps     6.1 ps
``u_gate_pair2`` CLK      198.7 ps    204.3 ps     5.6 ps   119.4 ps    125.2 ps     5.8 ps
``u_gate_pair2`` GCLK     232.6 ps    237.4 ps     4.8 ps   134.5 ps    141.0 ps     6.5 ps
``u_gate_pair3`` CLK      238.0 ps    243.5 ps     5.5 ps   143.7 ps    149.6 ps     5.9 ps
``u_gate_pair3`` GCLK     264.6 ps    270.2 ps     5.6 ps   156.3 ps    163.2 ps     6.9 ps
``u_port0/fab_clk``       250.8 ps    262.1 ps     11.3 ps  144.2 ps    152.9 ps     8.7 ps
``u_port1/fab_clk``       253.5 ps    266.5 ps     13.0 ps  148.2 ps    156.1 ps     7.9 ps
``u_port2/fab_clk``       252.6 ps    265.6 ps     13.0 ps  144.1 ps    152.4 ps     8.3 ps
``u_port3/fab_clk``       253.0 ps    265.7 ps     12.7 ps  144.1 ps    152.2 ps     8.1 ps
top's flops               475.1 to    452.6 to              279.6 to    280.6 to
                          477.3 ps    506.3 ps              288.1 ps    317.5 ps
                          (middles)                         (middles)
========================  ==========  ===========  =======  ==========  ===========  =======

The planned figure of the top's flops is the middle of each tree below a gate or tap, and the measured one is the spread of every flop.

Every gate and partition pin comes later than planned, by 4.4 to 13.0 ps at SS and 3.8 to 8.7 ps at FF. The hub's port gates and the pair gates come 4.4 to 6.1 ps late at SS and 3.8 to 6.9 ps at FF. The two east gates come 11.9 to 12.3 ps late at SS and 5.1 to 7.0 ps at FF, and the partition pins 11.3 to 13.0 ps at SS and 7.9 to 8.7 ps at FF. The partition pins spread over 4.4 ps at SS and 3.9 ps at FF, against 2.7 and 4.1 ps planned, and ``u_port1`` is the latest at both corners. The middle of the top's flops lies 214.5 ps after the mean of the partition pins at SS, against 225 ps planned, and 145.7 ps after it at FF, against 145 ps.

In top-route-18, placed with the edge pins 0.096 um apart, the partition pins came 15.2 to 18.9 ps late at SS and 9.8 to 12.8 ps at FF and spread over 4.4 and 6.5 ps, the east gates came 13.7 to 14.9 ps late at SS, and the trunk took 69 delay buffers.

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

Synthesis now puts 4,488 clock gates of 4 to 6 flops below and beside the regional gates. First the script handed every net behind them to the tree builder, which gave each its own root buffer that the tree above did not balance, and the flops behind the gates came 60 to 140 ps after the others (top-route-12: skew 151.9 ps in the top). A gate of up to 12 flops (``local_gate_tree_sinks``) now drives them itself, as a sink of the tree above, and only larger gated nets are listed. In top-route-14, top-route-18 and top-route-20, the layout of the current flow:

==========================================  =============  ================  ================
Figure                                      top-route-14   top-route-18      top-route-20
==========================================  =============  ================  ================
Insertion, top / across the hierarchy       520.2 ps       502.1 / 507.6 ps  506.3 / 506.3 ps
Partition fab_clk pins at SS                within 3.6 ps  within 4.4 ps     within 4.4 ps
Skew in the top / across the hierarchy      64.3 ps        54.1 / 59.7 ps    60.0 / 60.0 ps
fab_clk setup, flow, SS                     +42.4 ps       +56.0 ps          +19.3 ps
Hold, flow, FF                              +11.0 ps       +10.5 ps          +10.3 ps
Flat setup, SS / flat hold, FF              +42.4 / +9.2   +37.2 / +3.8      +19.3 / +10.3
Router markers                              0              0                 0
==========================================  =============  ================  ================

top-route-20 differs from top-route-18 in its edge pins, which stand at least 0.192 um apart, and in the functional constraints of the scan pins, not in the trunk script. The planned and measured arrivals of top-route-20 at every gate and partition pin, at SS and FF, are in "Arrivals of top-route-20" above.

Runs on the way
---------------

- trunk-1 used a rule of twice the width and spacing, ``BUFx24`` for every trunk buffer, and small regular-threshold delay buffers balanced at SS alone. The router laid the trunk at the default width, so the north branch, with the most wire, came out 40 ps later than planned. The partition pins spread over 38.8 ps, insertion across the hierarchy rose to 581.0 ps, and flat hold at FF failed by 12.2 ps at the plane outputs, whose budget counts from a register inside ``u_port2``. The delay buffers had shrunk more at FF than the trees they stood for.
- trunk-2 had the wide rule, sized trunk buffers and large low-threshold delay buffers balanced at both corners, but planned the wires at their extracted resistance per um. Each stage came out 6 to 11 ps later than planned, the partition pins spread over 14.0 ps, and the top's registers arrived about 40 ps before the partitions' registers. Setup fell to +20.5 ps on the path from ``u_port0`` to the sprayer.

Open points
-----------

- In a new session the estimate prices the trunk at the layers' default width. The global-route stage therefore sees the long branches late and pads hold paths that extraction then finds met: it added 5,573 hold buffers against 1,252 in top-route-10. The final layout still has fewer repair buffers.
- The top's clock layers apply to every clock net that reaches no register, so the tree builder's upper nets also run on M6 and M7.
- The partition pins still come out late, 11.3 to 13.0 ps at SS in top-route-20, and the east gates 11.9 to 12.3 ps, against 4.4 to 6.1 ps at the hub. A finer model of the east legs and of the pin buffers would narrow the gap.
- The ungated tree spreads over 30 ps at FF by itself.
