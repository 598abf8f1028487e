Trunk arrivals and enable slack
===============================

These are excerpts of the clock reports of the routed layouts top-route-21 (the top, commit e208605) and port-route-10 (the partition), written by ``make metrics-clock-top metrics-clock-port CLOCK_STAGE=6_final`` on each level's extracted parasitics. Arrivals are without derates, and enable slack is with the constraints' 5% derates, against each gate's own propagated clock. The top's report sees the partitions through their timing models, so the partition's own gates come from the partition's report. The top's figures of top-route-20 are kept for comparison under "Against top-route-20".

Trunk arrivals
--------------

Every partition fab_clk pin and every regional gate, at SS (0.63 V, 100 C) and FF. ``arrival`` is the gate's clock input, ``GCLK`` its output.

.. code-block:: text

   Trunk arrivals without derates and enable slack with them, slow corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   264.4
   u_port1/fab_clk                   270.6
   u_port2/fab_clk                   264.6
   u_port3/fab_clk                   264.9
   u_gate_pair0                      229.5      263.5        186.4        541.4
   u_gate_pair1                      211.0      238.2        179.1        555.1
   u_gate_pair2                      209.8      244.9        162.3        569.7
   u_gate_pair3                      241.8      269.0        301.9        444.4
   u_gate_port0                      143.8      179.2        130.1        602.0
   u_gate_port1                       94.4      135.4        162.8        606.8
   u_gate_port2                      202.7      236.1        328.6        426.9
   u_gate_port3                      202.3      235.9        221.5        520.2
   PASS partition fab_clk pins within 6.2 ps of each other, at most 20

   Trunk arrivals without derates and enable slack with them, fast corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   155.9
   u_port1/fab_clk                   158.4
   u_port2/fab_clk                   151.7
   u_port3/fab_clk                   151.7
   u_gate_pair0                      140.3      156.4        530.4        286.4
   u_gate_pair1                      129.1      142.9        517.1        301.5
   u_gate_pair2                      128.2      144.7        518.8        300.2
   u_gate_pair3                      147.4      161.1        582.7        239.5
   u_gate_port0                       87.2      105.0        488.8        334.2
   u_gate_port1                       57.8       78.0        478.2        351.0
   u_gate_port2                      119.3      136.2        585.6        239.1
   u_gate_port3                      118.9      135.8        512.2        299.9
   partition fab_clk pins within 6.8 ps of each other

The four partition pins lie within 6.2 ps of each other at SS and 6.8 ps at FF (at most 20 ps). The plan's arrivals and the trunk's buffer sites are in the trunk note.

Enables of the top
------------------

The top has 8 regional gates and 4,521 local gates: the 4,488 that synthesis inferred and 33 copies of 18 of them, which the trunk script adds where a gate's flops lie far apart. None fails: all 4,529 have setup timing at SS and hold timing at SS and FF. The worst ten of each kind:

.. code-block:: text

   Worst 8 enables of 8 regional gates, setup, slow corner
     u_gate_port0.u_icg                                                    130.1
     u_gate_pair2.u_icg                                                    162.3
     u_gate_port1.u_icg                                                    162.8
     u_gate_pair1.u_icg                                                    179.1
     u_gate_pair0.u_icg                                                    186.4
     u_gate_port3.u_icg                                                    221.5
     u_gate_pair3.u_icg                                                    301.9
     u_gate_port2.u_icg                                                    328.6

   Worst 10 enables of 4521 local gates, setup, slow corner
     clockgate$_2657                                                        24.2
     clockgate$_2658                                                        25.3
     clockgate$_3719                                                        30.8
     clockgate$_3720                                                        30.9
     clockgate$_3709                                                        31.0
     clockgate$_3710                                                        31.3
     clockgate$_3431                                                        33.7
     clockgate$_3432                                                        33.7
     clockgate$_3437                                                        37.3
     clockgate$_3438                                                        38.1

   Worst 8 enables of 8 regional gates, hold, fast corner
     u_gate_port2.u_icg                                                    239.1
     u_gate_pair3.u_icg                                                    239.5
     u_gate_pair0.u_icg                                                    286.4
     u_gate_port3.u_icg                                                    299.9
     u_gate_pair2.u_icg                                                    300.2
     u_gate_pair1.u_icg                                                    301.5
     u_gate_port0.u_icg                                                    334.2
     u_gate_port1.u_icg                                                    351.0

   Worst 10 enables of 4521 local gates, hold, fast corner
     clockgate$_2539                                                        46.7
     clockgate$_2538                                                        47.3
     clockgate$_2540                                                        47.4
     clockgate$_1764                                                        55.3
     clockgate$_1765                                                        55.4
     clockgate$_29                                                          55.9
     clockgate$_2530                                                        56.4
     clockgate$_1766                                                        56.8
     clockgate$_2529                                                        57.1
     clockgate$_2531                                                        57.2

Against top-route-20
--------------------

top-route-21 adds two steps to the flow of top-route-20. The trunk script copies every local gate whose flops span more than 40 um, and the repair stage repairs hold a second time on an extraction that reads the trunk's wide wires at minimum width. The placement before the tree stage is that of top-route-20.

=====================================================  ================  ================
Figure                                                 top-route-20      top-route-21
=====================================================  ================  ================
partition fab_clk pins, SS                             262.1 to 266.5    264.4 to 270.6
                                                       ps                ps
partition fab_clk pins, FF                             152.2 to 156.1    151.7 to 158.4
                                                       ps                ps
spread of the four partition pins, SS and FF           4.4 and 3.9 ps    6.2 and 6.8 ps
regional gate clock inputs, SS                         94.3 to 263.2 ps  94.4 to 241.8 ps
least regional enable setup, SS                        +118.8 ps         +130.1 ps
                                                       (u_gate_port3)    (u_gate_port0)
least regional enable hold, FF                         +205.9 ps         +239.1 ps
                                                       (u_gate_pair3)    (u_gate_port2)
local gates                                            4,488             4,521
least local enable setup, SS                           +73.2 ps          +24.2 ps
least local enable hold, FF                            +42.1 ps          +46.7 ps
local enables under +50 ps of setup, SS                0                 30
=====================================================  ================  ================

No enable fails, but the local gates lost setup across the board, from +73.2 ps to +24.2 ps at the worst (``clockgate$_2657``, under ``u_gate_pair2``). Its enable is launched by the bank writer of port 2 (``u_egress_path.g_port[2].u_writer.push_row``), whose registers hang on the ungated tap tree, and captured at the gate's own clock input below the pair gate. In top-route-20 the worst path to this gate started at ``push_row[1]`` (+73.2 ps). In top-route-21 it starts at ``push_row[2]``, and timed alone on the flow's extraction at SS, that path keeps +122.5 ps in top-route-20 and +24.2 ps in top-route-21:

=====================================================  ================  ================
Path from ``push_row[2]`` to ``clockgate$_2657``       top-route-20      top-route-21
=====================================================  ================  ================
launch clock at the register                           492.9 ps          506.5 ps
hold buffers on the register's output                  2, 86.4 ps        6, 200.4 ps
logic from the first gate to the enable                487.3 ps          471.0 ps
enable arrival                                         1,164.1 ps        1,274.6 ps
capture clock at the gate                              1,358.7 ps        1,369.5 ps
setup slack                                            +122.5 ps         +24.2 ps
=====================================================  ================  ================

The four added hold buffers take 114.0 ps, all of the loss and more. The loss is not confined to this path: enables captured below the pair gates lost a median of 35 to 76 ps, and those on the ungated tap tree 4 ps. The enables below ``u_gate_pair0`` lost most, because that gate's output now comes 25.9 ps earlier at SS, as the trunk plan moved with the trees below it (see the trunk note). The gate copies act only through that plan. ``clockgate$_2657`` and ``clockgate$_2658`` have no copy, their enable net drives the same two gates as before, and no copy is among the worst ten. The repair stage of top-route-21 inserted 1,828 hold buffers on its own extraction and then 6,243 on the extraction that reads the trunk at minimum width, which slows the long north branch to the pair gates more than the short way to the tap. That makes hold on paths from the tap tree into the pair trees tighter, so the second repair is the likely source of the buffers, but we did not trace which repair inserted each one.

Enables of the partition
------------------------

The partition is port-route-10, unchanged in top-route-21, and its report reads as before. It has 523 gates, none regional: 349 in the RTL (queue entries, the reader's data gate) and 174 that synthesis inferred. None fails. The worst ten:

.. code-block:: text

   Worst 10 enables of 523 local gates, setup, slow corner
     clockgate$_123                                                         82.2
     clockgate$_125                                                        102.1
     clockgate$_27                                                         103.7
     clockgate$_28                                                         104.1
     clockgate$_143                                                        110.3
     clockgate$_144                                                        112.8
     clockgate$_145                                                        113.7
     clockgate$_120                                                        114.7
     clockgate$_124                                                        121.3
     clockgate$_119                                                        123.7
   
   Worst 10 enables of 523 local gates, hold, fast corner
     u_egress_reader.u_data_gate.u_icg                                      55.1
     u_egress_admit.u_freed_queue.g_entry[0].u_entry_gate.u_icg             68.2
     clockgate$_101                                                         73.7
     clockgate$_4                                                           76.0
     u_egress_pacer.u_done_queue.g_entry[0].u_entry_gate.u_icg              77.7
     clockgate$_6                                                           78.9
     u_egress_pacer.u_done_queue.g_entry[1].u_entry_gate.u_icg              79.1
     clockgate$_5                                                           79.2
     clockgate$_116                                                         79.8
     clockgate$_117                                                         80.6
   
