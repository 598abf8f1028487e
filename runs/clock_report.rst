Trunk arrivals and enable slack
===============================

These are excerpts of the clock reports of the routed layouts top-route-18 (the top, commit 755e740) and port-route-10 (the partition), written by ``make metrics-clock-top metrics-clock-port CLOCK_STAGE=6_final`` on each level's extracted parasitics. Arrivals are without derates; enable slack is with the constraints' 5% derates, against each gate's own propagated clock. The top's report sees the partitions through their timing models, so the partition's own gates come from the partition's report.

Trunk arrivals
--------------

Every partition fab_clk pin and every regional gate, at SS (0.63 V, 100 C) and FF. ``arrival`` is the gate's clock input, ``GCLK`` its output.

.. code-block:: text

   Trunk arrivals without derates and enable slack with them, slow corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   267.0
   u_port1/fab_clk                   271.4
   u_port2/fab_clk                   269.2
   u_port3/fab_clk                   268.7
   u_gate_pair0                      241.2      267.3        217.4        520.7
   u_gate_pair1                      214.8      241.3        190.2        540.4
   u_gate_pair2                      185.0      227.2        131.8        607.1
   u_gate_pair3                      237.4      264.6        311.4        438.4
   u_gate_port0                      145.9      182.4        262.8        497.5
   u_gate_port1                       95.6      134.2        166.2        591.8
   u_gate_port2                      206.1      240.4        392.8        360.4
   u_gate_port3                      204.8      239.3        159.2        576.1
   PASS partition fab_clk pins within 4.4 ps of each other, at most 20

   Trunk arrivals without derates and enable slack with them, fast corner
   pin                          arrival ps    GCLK ps  setup slack   hold slack
   u_port0/fab_clk                   157.0
   u_port1/fab_clk                   160.6
   u_port2/fab_clk                   155.0
   u_port3/fab_clk                   154.1
   u_gate_pair0                      147.5      160.9        539.8        276.2
   u_gate_pair1                      131.7      145.3        524.8        296.6
   u_gate_pair2                      113.2      132.3        484.9        332.0
   u_gate_pair3                      145.3      159.1        566.6        252.7
   u_gate_port0                       88.5      106.6        528.1        296.3
   u_gate_port1                       58.7       78.0        493.2        338.4
   u_gate_port2                      122.1      139.4        621.1        207.8
   u_gate_port3                      120.7      138.0        473.4        333.5
   partition fab_clk pins within 6.5 ps of each other

The four partition pins lie within 4.4 ps of each other at SS and 6.5 ps at FF (at most 20 ps). The plan's arrivals and the trunk's buffer sites are in the trunk note.

Enables of the top
------------------

The top has 8 regional gates and 4,488 local gates that synthesis inferred. None fails: all 4,496 have setup timing at SS and hold timing at SS and FF. The worst ten of each kind:

.. code-block:: text

   Worst 8 enables of 8 regional gates, setup, slow corner
     u_gate_pair2.u_icg                                                    131.8
     u_gate_port3.u_icg                                                    159.2
     u_gate_port1.u_icg                                                    166.2
     u_gate_pair1.u_icg                                                    190.2
     u_gate_pair0.u_icg                                                    217.4
     u_gate_port0.u_icg                                                    262.8
     u_gate_pair3.u_icg                                                    311.4
     u_gate_port2.u_icg                                                    392.8
   
   Worst 10 enables of 4488 local gates, setup, slow corner
     clockgate$_2520                                                        81.6
     clockgate$_2519                                                        81.8
     clockgate$_2336                                                        89.1
     clockgate$_2329                                                        91.2
     clockgate$_2335                                                        91.3
     clockgate$_2330                                                        91.3
     clockgate$_2416                                                        91.6
     clockgate$_2415                                                        91.7
     clockgate$_2324                                                        97.6
     clockgate$_2323                                                        97.8
   
   Worst 8 enables of 8 regional gates, hold, fast corner
     u_gate_port2.u_icg                                                    207.8
     u_gate_pair3.u_icg                                                    252.7
     u_gate_pair0.u_icg                                                    276.2
     u_gate_port0.u_icg                                                    296.3
     u_gate_pair1.u_icg                                                    296.6
     u_gate_pair2.u_icg                                                    332.0
     u_gate_port3.u_icg                                                    333.5
     u_gate_port1.u_icg                                                    338.4
   
   Worst 10 enables of 4488 local gates, hold, fast corner
     clockgate$_1776                                                        43.8
     clockgate$_2620                                                        50.9
     clockgate$_2619                                                        52.4
     clockgate$_3812                                                        52.8
     clockgate$_3811                                                        52.9
     clockgate$_3876                                                        55.4
     clockgate$_3875                                                        55.6
     clockgate$_3940                                                        55.7
     clockgate$_3939                                                        55.9
     clockgate$_1625                                                        57.0
   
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
   
