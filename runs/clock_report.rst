Trunk arrivals and enable slack
===============================

These are excerpts of the clock reports of the routed layouts top-route-20 (the top, commit 4034419) and port-route-10 (the partition), written by ``make metrics-clock-top metrics-clock-port CLOCK_STAGE=6_final`` on each level's extracted parasitics. Arrivals are without derates, and enable slack is with the constraints' 5% derates, against each gate's own propagated clock. The top's report sees the partitions through their timing models, so the partition's own gates come from the partition's report. The top's figures of top-route-18 are kept for comparison under "Against top-route-18".

Trunk arrivals
--------------

Every partition fab_clk pin and every regional gate, at SS (0.63 V, 100 C) and FF. ``arrival`` is the gate's clock input, ``GCLK`` its output.

.. code-block:: text

   Trunk arrivals without derates and enable slack with them, slow corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   262.1
   u_port1/fab_clk                   266.5
   u_port2/fab_clk                   265.6
   u_port3/fab_clk                   265.7
   u_gate_pair0                      263.2      289.4        289.9        445.4
   u_gate_pair1                      212.6      239.3        208.5        535.0
   u_gate_pair2                      204.3      237.4        139.9        587.9
   u_gate_pair3                      243.5      270.2        363.7        388.1
   u_gate_port0                      144.6      179.5        151.9        590.4
   u_gate_port1                       94.3      135.1        153.3        613.0
   u_gate_port2                      203.7      237.0        321.4        432.2
   u_gate_port3                      203.1      236.7        118.8        611.8
   PASS partition fab_clk pins within 4.4 ps of each other, at most 20

   Trunk arrivals without derates and enable slack with them, fast corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   152.9
   u_port1/fab_clk                   156.1
   u_port2/fab_clk                   152.4
   u_port3/fab_clk                   152.2
   u_gate_pair0                      160.7      174.2        575.3        242.1
   u_gate_pair1                      130.1      143.6        531.4        287.1
   u_gate_pair2                      125.2      141.0        510.1        307.7
   u_gate_pair3                      149.6      163.2        620.8        205.9
   u_gate_port0                       87.3      104.9        491.1        330.4
   u_gate_port1                       57.6       77.7        477.7        352.2
   u_gate_port2                      120.0      136.9        581.4        242.4
   u_gate_port3                      119.4      136.3        470.1        339.3
   partition fab_clk pins within 3.9 ps of each other

The four partition pins lie within 4.4 ps of each other at SS and 3.9 ps at FF (at most 20 ps). The plan's arrivals and the trunk's buffer sites are in the trunk note.

Enables of the top
------------------

The top has 8 regional gates and 4,488 local gates that synthesis inferred. None fails: all 4,496 have setup timing at SS and hold timing at SS and FF. The worst ten of each kind:

.. code-block:: text

   Worst 8 enables of 8 regional gates, setup, slow corner
     u_gate_port3.u_icg                                                    118.8
     u_gate_pair2.u_icg                                                    139.9
     u_gate_port0.u_icg                                                    151.9
     u_gate_port1.u_icg                                                    153.3
     u_gate_pair1.u_icg                                                    208.5
     u_gate_pair0.u_icg                                                    289.9
     u_gate_port2.u_icg                                                    321.4
     u_gate_pair3.u_icg                                                    363.7

   Worst 10 enables of 4488 local gates, setup, slow corner
     clockgate$_2657                                                        73.2
     clockgate$_2388                                                        73.9
     clockgate$_2387                                                        74.0
     clockgate$_2658                                                        77.0
     clockgate$_2458                                                        80.9
     clockgate$_2457                                                        81.0
     clockgate$_2463                                                        81.4
     clockgate$_2464                                                        81.6
     clockgate$_2336                                                        86.3
     clockgate$_2329                                                        86.9

   Worst 8 enables of 8 regional gates, hold, fast corner
     u_gate_pair3.u_icg                                                    205.9
     u_gate_pair0.u_icg                                                    242.1
     u_gate_port2.u_icg                                                    242.4
     u_gate_pair1.u_icg                                                    287.1
     u_gate_pair2.u_icg                                                    307.7
     u_gate_port0.u_icg                                                    330.4
     u_gate_port3.u_icg                                                    339.3
     u_gate_port1.u_icg                                                    352.2

   Worst 10 enables of 4488 local gates, hold, fast corner
     clockgate$_2620                                                        42.1
     clockgate$_2619                                                        45.4
     clockgate$_4159                                                        46.8
     clockgate$_4160                                                        47.0
     clockgate$_2261                                                        48.0
     clockgate$_2262                                                        48.6
     clockgate$_2267                                                        50.7
     clockgate$_2268                                                        52.0
     clockgate$_2269                                                        52.4
     clockgate$_2538                                                        52.8

Against top-route-18
--------------------

The trunk script and the clock settings are the same in both layouts. The edge pins of top-route-20 stand at the 0.192 um pitch, so the top was placed anew and the trunk was planned again for the new sites of its gates.

=====================================================  ================  ================
Figure                                                 top-route-18      top-route-20
=====================================================  ================  ================
partition fab_clk pins, SS                             267.0 to 271.4    262.1 to 266.5
                                                       ps                ps
partition fab_clk pins, FF                             154.1 to 160.6    152.2 to 156.1
                                                       ps                ps
spread of the four partition pins, SS and FF           4.4 and 6.5 ps    4.4 and 3.9 ps
regional gate clock inputs, SS                         95.6 to 241.2 ps  94.3 to 263.2 ps
least regional enable setup, SS                        +131.8 ps         +118.8 ps
                                                       (u_gate_pair2)    (u_gate_port3)
least regional enable hold, FF                         +207.8 ps         +205.9 ps
                                                       (u_gate_port2)    (u_gate_pair3)
least local enable setup, SS                           +81.6 ps          +73.2 ps
least local enable hold, FF                            +43.8 ps          +42.1 ps
=====================================================  ================  ================

Enables of the partition
------------------------

The partition has 523 gates, none regional: 349 in the RTL (queue entries, the reader's data gate) and 174 that synthesis inferred. None fails. The worst ten:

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
   
