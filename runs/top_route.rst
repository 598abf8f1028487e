Clock tree and routing of the top
=================================

The top goes through the same five stages as the partition, with the partitions as fixed blocks read from their abstract and per-corner timing models. These runs used the tree builder on the whole of fab_clk, with the eight regional gates placed by the floorplan as planned, and measured the trunk afterwards.

Partition views
---------------

The first tree of the top (top-cts-1) read the abstract and timing models of the placed partition, written with ideal clocks. Each partition's ``fab_clk`` pin then carried the clock pins of all 16,544 registers as its load, and the tree came out 36 levels deep, with latencies of 943 to 1,154 ps and a slew of 2,136 ps at one partition pin. The top now reads the models of the routed partition, one corner per run, whose ``fab_clk`` pin drives the partition's own root buffer.

Partition reset paths
---------------------

With the routed views, the tree (top-cts-2) missed fab_clk by 156.5 ps, on the path from a partition reset register at the top into the partition's ``fab_rst_n`` pin:

.. code-block:: text

   partition_rst_n[1] (top register, clock arrives at 633 ps) -> u_port1/fab_rst_n
     library setup time of the partition model  608.68 ps
     slack                                      -156.52 ps (VIOLATED)

The model's setup comes from the partition's deepest reset paths, from the pin through the test-mode bypass of the reset synchronizers into the synchronous resets of every register. The partition bounds these by one period without clock latency, and the model turns that into a setup at its pin. The register now runs on its partition's gated feed, whose clock arrives with the partition pin (about 330 ps) instead of with the top's registers (about 600 ps), and the path closed without an exception. The same run showed scan outputs of the far partitions at -138 ps against a functional bound of one fab_clk period; scan ports are static in this mode and now keep half the shift period.

Notch pins
----------

The first route of the top (top-route-1) left 2,244 router markers, all but 22 of them at the line ports on the notch edges: the pins lay off the track grid and half outside the die. Placed on tracks one pitch inside the notch edge (top-route-2), they still stood closer to the die's outside, which the router treats as a wide obstruction, than the 72 nm wide-metal spacing (1,130 markers). Two pitches cleared them (top-route-3, 30 markers).

The last 30 were at the north pin edges of ``u_port0`` and ``u_port1``, where the router reached 22 pins on M5 by vias from M6 that lay inside the partitions' obstruction:

.. code-block:: text

   Short  net:net53519 inst:u_port1  (30.773, 413.888) - (30.851, 413.910) on M6
   Short  net:net57027 inst:u_port1  (36.192, 413.813) - (36.216, 413.910) on M5

A 0.5 um M6 obstruction along each partition's pin edges keeps these vias outside, and top-route-4 routed with no marker.

Trunk arrivals
--------------

Measured by the project's clock metrics on top-route-2 at SS without derates:

=====================  ==========  =====================  ==========
Pin                    Arrival     Gate                   Arrival
=====================  ==========  =====================  ==========
``u_port0/fab_clk``    323.9 ps    ``u_gate_port0``       144.1 ps
``u_port1/fab_clk``    340.3 ps    ``u_gate_port1``       103.7 ps
``u_port2/fab_clk``    332.7 ps    ``u_gate_port2``       292.6 ps
``u_port3/fab_clk``    335.1 ps    ``u_gate_port3``       292.1 ps
\                                  ``u_gate_pair0`` to 3  355.6 to 411.3 ps
=====================  ==========  =====================  ==========

The four partition pins lie within 16.4 ps of each other. The tree builder balances the top's registers against the partitions' inner registers, which sit about 285 ps behind their pins, and pads every branch to the slowest. The hub's port gates are reached at about 100 to 150 ps but their partitions' pins only at 324 and 340 ps, and the east gates are held back to 292 ps. The top's registers and banks then arrive at up to 652.9 ps, over the 590 ps insertion limit, and the partitions' registers at about 610 ps. The scripted trunk of the plan, with the branches tuned and the padding removed, has not been built yet.

Stronger trunk
--------------

The trunk to ``u_port1``'s pin, about 500 um of wire from the entry through the hub, was built of the small buffers that the leaves use, and took 340 ps. The top's tree is now built of the three strongest buffers only (``BUFx12f``, ``BUFx16f``, ``BUFx24``), and the partition's of leaf clusters of up to 40 sinks within 60 um, which removes one level there. In top-route-5 (with port-route-4, commit 7485100) the partition pins arrive at 265 to 281 ps and every register of the top at 494.4 ps at most:

=====================  ==========  =====================  ==========
Pin                    Arrival     Gate                   Arrival
=====================  ==========  =====================  ==========
``u_port0/fab_clk``    281.4 ps    ``u_gate_port0``       137.1 ps
``u_port1/fab_clk``    279.9 ps    ``u_gate_port1``        79.9 ps
``u_port2/fab_clk``    265.3 ps    ``u_gate_port2``       198.4 ps
``u_port3/fab_clk``    275.1 ps    ``u_gate_port3``       207.0 ps
\                                  ``u_gate_pair0`` to 3  229.4 to 269.5 ps
=====================  ==========  =====================  ==========

===============================  ============  ============  ======
Figure                           top-route-4   top-route-5   Limit
===============================  ============  ============  ======
fab_clk insertion, top           611.6 ps      494.4 ps      590
fab_clk insertion, flat          611.6 ps      512.6 ps      590
partition pins, spread           11.3 ps       16.2 ps       20
skew, top                        38.5 ps       33.6 ps       80
skew across the hierarchy        75.1 ps       52.7 ps       100
partition insertion and skew     284.5, 46.8   256.1, 36.9   590, 80
===============================  ============  ============  ======

Reset at power-up
-----------------

The whole sign-off of top-route-4 failed gate simulation in all 24 runs: from random and all-ones start states, the pacer's ``clear_accepted`` assertion fired in ``u_port2`` at the first edge. The partition's ``fab_rst_n`` came only from its register on the gated feed, so the partition left its random start state only when that feed first clocked the register. The top's fab reset pin now also holds each partition pin low at once (review item W5).

That path, from the top's reset pin through a partition pin into the partition's reset synchronizers, also reaches the synchronous resets of the partition's registers through the synchronizers' test-mode bypass, which the functional mode switches off but timing cannot see, since synthesis merges the bypass into the reset logic. Flat timing bounds it by one period from the top's pin and misses by 101.4 ps on these paths (top-route-5).

Routed result
-------------

.. code-block:: text

   top-route-4   fab_clk setup +2.6 ps, TNS 0, hold +27.3 ps (slow) and +11.3 ps (fast)
                 rx_clk, tx_clk at least +147.7 ps, pclk +5,258.4 ps
                 0 router markers; 166,169 placed cells, of which 48,886 repair buffers
   top-route-5   fab_clk setup +9.9 ps, TNS 0, hold +31.7 ps (slow) and +10.8 ps (fast)
                 rx_clk, tx_clk at least +151.4 ps, pclk +5,258.2 ps
                 0 router markers; 157,112 placed cells, of which 39,156 repair buffers

Release gates, slew repair and flat budgets
-------------------------------------------

Three changes went in after top-route-5. The reset synchronizer's output is now gated by its input through a kit AND cell (review item W6), whose arc from the input carries only the assertion and is left untimed in the functional mode; that also removed the reset paths through the test bypass from flat timing. The repair on extracted wires now also repairs slew and capacitance after the hold buffers, which had left four pins over the limit in the sign-off of top-route-4. ``egress_sync`` repeats every round (W3). port-route-5 and top-route-6 are the layouts of these changes. In sign-off (``--only gatesim,electrical,slack,ir`` on top-route-6), all 24 gate simulation runs and all electrical items pass, and slack passes in every mode and corner (setup +50.3 ps, hold +10.6 ps).

Flat timing of top-route-6 still missed setup, by 59.7 ps, on u_port1's demapper inputs:

.. code-block:: text

   Startpoint: demap1_data[26] (input port clocked by rx_clk1)
   Endpoint: u_port1/u_ingress.u_cdc.pin_data[26]$_DFF_P_
                        400.00  686.60 v input external delay
     5 x BUFx2_ASAP7_75t_R rebuffers                 1057.51   (the strip from the notch to u_port1)
     6 x hold buffers at the top                    1291.73
     u_port1/input6346, hold9572, hold9573           1391.28   data arrival time
                                -59.69   slack (VIOLATED)

The demapper inputs' registers all lie in the partitions, and the mean clock arrival at the top leaves macros out, so the top's constraints count these inputs from the clock's source (the top has no rx_clk register). At the fast corner the top then needs about 104 ps of path before the partition pin, and hold repair put six buffers there. Flat timing counts the inputs from the registers' mean arrival, 286.6 ps after the source at SS, and the pads plus the 250 um strip no longer fit. Sign-off times the top through the partition's model, as the flow does, and passes.

The flow's repair now takes three budgets of its own, beside the committed constraints, which are unchanged: the latest demapper input 300 ps later than the constraints say, the latest plane input 20 ps later (the mean arrival of all fab_clk registers lies 8.3 ps after the top's own), and 80% of the period for the top's part of each partition reset path, because the partition's model shows the recovery of its synchronizers but not the longer way to their release gates (that way is about 220 ps inside u_port3). Each was found by flat timing of one build:

=============  ===================================  ====================  =========================================
Run            Flow budgets                         Flat setup, SS func   Worst flat paths
=============  ===================================  ====================  =========================================
top-route-6    none                                 -59.7 ps              demap1 inputs into u_port1
top-route-7    demapper                             -1.7 ps               fab_rst_n to u_port3's release gates
top-route-8    demapper, reset                      -8.7 ps               plane1 inputs into the aligner
top-route-9    demapper, reset, plane               +52.0 ps              met (hold +29.0 ps)
=============  ===================================  ====================  =========================================

top-route-7 to top-route-9 were built from the same partition (port-route-5) in a scratch build folder; top-route-9 is the layout of commit b42d972. The whole sign-off was started on top-route-6 before these budgets were found, so its figures are those of top-route-6.

Supply mesh
-----------

The whole sign-off of top-route-9 reads 2.53% of static drop on VDD and 3.69% on VSS at the bumps, against the top's 1.5% share. The drop map of that run has two parts. The standard cells along the south edge, where the plane logic draws most of the top's current, read up to 25.3 mV on VSS, whose first row of bumps lies 50 um inside that edge (VDD's lies 25 um inside, and its cells there read at most 7 mV). The partition centres read 15 to 26 mV, because sign-off enters each partition's 33.05 mW at one node at its centre. Both come from the lateral resistance of the M8 and M9 straps: M9 has 0.4 ohm a square in sign-off, and 1.6 um straps on a 25 um pitch of each rail carry the current from each bump sideways for up to 35 um.

The mesh is now denser. M9 has 1.8 um straps of each rail on a 6.25 um pitch (the layer allows at most 2 um), and a bump's 16 um pad feeds every strap of its rail that lies wholly under it, three on this pitch, at five points each (``make bump-sources``). A first build with M8 as dense (top-mesh-1) read 0.67% on VDD and 0.82% on VSS (with the partitions at 0 W, see below), but the M8 straps above the top's M7 wires raised their capacitance in the extracted timing, which the estimates before routing do not see, and fab_clk setup fell from +48.3 to +2.9 ps on the long paths from ``u_port0``'s cell outputs to the cell sprayer. M8 now has half that density (12.5 um pitch), and the repair on extracted wires keeps 20 ps of setup margin at the top (0 in the partition, whose layout came out the same, byte for byte, in the DEF and netlist):

==============  ===================  =============  ===========  ==========  ===========  ===========
Run             M8 / M9 pitch        fab_clk setup  Hold (FF)    Flat setup  Flat hold    IR VDD / VSS
==============  ===================  =============  ===========  ==========  ===========  ===========
top-route-9     25 / 25 um, 1.6 um   +48.3 ps       +11.2 ps     +52.0 ps    +11.2 ps     2.53% / 3.69%
top-mesh-1      6.25 / 6.25, 1.8 um  +2.9 ps        +11.4 ps     not run     not run      0.67% / 0.82% *
top-route-10    12.5 / 6.25, 1.8 um  +27.7 ps       +11.4 ps     +27.7 ps    +5.9 ps      0.75% / 1.04% *
==============  ===================  =============  ===========  ==========  ===========  ===========

The IR figures marked * come from ``signoff run --only ir`` on each layout, with the bump sites generated from its DEF, and they are not the top's drop: those runs entered the four partitions at 0 W (84.7 and 84.9 mW in all, against 217 mW in the whole run, whose power check counts each partition with the 33.05 mW of its own sign-off), so they leave out 132 mW that enters at the partitions. They give the drop of the top's own 85 mW alone, at most 5.3 mV on VDD and 7.3 mV on VSS in top-route-10, both at cells along the south edge. The drop of top-route-10 with the partitions' power has not been measured yet. A run of ``--only power,ir`` on the main build's top-route-10 noted that it takes the power of ``sar_port`` only from Liberty and ``power.macro_mw``, which give none, and was stopped; the whole run counts each partition from its own report. The next IR run alone needs the partition's 33.05 mW stated as ``power.macro_mw``, or a whole run. Flat timing is the project's own check at SS and FF. Router markers were 0 in all three. top-route-10 is the current flow (built in a scratch build folder from the committed scripts); it has had no whole sign-off run, so the whole sign-off's figures are those of top-route-9.
