Bitterling-SAR integration notes
================================

``sar_top`` goes into the chip as one hard block on ASAP7. It contains four copies of the hardened port partition ``sar_port`` (``u_port0`` to ``u_port3``), eight 256x256 bank memories and the top's own logic, and runs its fabric side on fab_clk at 1.0625 GHz (941 ps). The four ODU4 line ports face the notch, where the line-side framer is placed, and the two 256-bit fabric planes leave on the south edge. What the block does at its pins is specified in the Bitterling-SAR interface, and its structure in the Bitterling-SAR plan.

The hand-off holds the GDS of both levels, the top's with the partitions merged in, the abstracts and SS, TT and FF timing models of both levels, the routed netlists and each corner's parasitics of both levels, the constraints of the functional and shift modes, each level's pin order and a manifest. The top's abstract leaves the notch open: no obstruction or pin lies in it. The timing models hold their clock-to-output arcs without derates and their setup and hold arcs with them, so the chip reads them under the constraints' 5% derates. Read that way the TT and FF models matched flat timing of the routed top within 0.9 ps at every port that ends at a register (Hand-off views, handoff-2). The SS models of that build did not, because the partition's SS model in it was left from an earlier layout, and they are not to be used until both levels are built again. The chip can also time the block from its netlists and parasitics.

Every measured figure below names the run that made it, as listed in the run records (Runs). Figures that rest on the partition's abstract or timing models, or on the memories' typical-only views, are marked as estimates. Where the records hold no figure, we say it is not measured.

Outline
-------

The block is a 1.3:1 box whose north-east quarter is notched for the framer. The west arm holds ``u_port1`` and ``u_port0``, the south arm holds ``u_port2`` and ``u_port3`` with their north edges on the notch, and the bank memories stand at the inside corner. The top's logic lies along the south edge, next to the plane pins. The box is sized from the partitions, which grew with the fix of review item W1, so the outline changed between runs.

===============================  ===============================================  ============
Item                             Figure                                           Run
===============================  ===============================================  ============
box                              668.52 x 514.35 um (343,854 um2)                 top-route-14
notch                            north-east quarter from half the width and half  top-route-14
                                 the height on the row grid, about 334 x 257 um
                                 (no exact figure recorded)
box and notch, earlier outline   657.72 x 505.98 um, notch 328.86 x 252.99 um     top-route-10
partition die, four placed R0    157.68 um square, core 155.52 um square          port-route-7
channel between partitions       11.96 um (at most 12 um)                         top-route-10
===============================  ===============================================  ============

Signals are routed on M2 to M7. M7 also carries supply straps, and M8 and M9 hold the supply mesh over the whole die. Chip routes over the block have not been planned or checked.

Pins
----

The block has 2,391 signal pins. Pins on the south edge and on the notch's horizontal edge are on M5, and pins on the west edge and on the notch's vertical edge are on M4. A place along an edge is given as a share of its length, counted from the south or the west end. The exact positions are in the hand-off's pin orders, one line a pin with its edge, order, layer and centre.

=================================  =====  ===============================================  =====
Pins                               Count  Edge and place                                   Layer
=================================  =====  ===============================================  =====
``plane0_tx_*``, ``plane0_rx_*``   518    south, 4% to 46% of the width                    M5
``plane1_tx_*``, ``plane1_rx_*``   518    south, 54% to 96%                                M5
``fab_clk``                        1      south, at half the width, in line with the       M5
                                          notch's vertical edge
``fab_rst_n``                      1      south, 46% to 54%                                M5
line port 0                        276    notch's vertical edge, lower half of the part    M4
                                          above the west arm's partitions
line port 1                        276    notch's vertical edge, upper half of that part   M4
line port 2                        276    notch's horizontal edge, above ``u_port2``       M5
line port 3                        276    notch's horizontal edge, above ``u_port3``       M5
``apb_*``, ``pclk``, ``prst_n``    87     west, 10% to 40% of the height                   M4
``scan_*``, ``test_mode``          162    west, 2% to 10% of the height                    M4
=================================  =====  ===============================================  =====

Line port ``N`` is ``demapN_*``, ``mapN_*``, ``rx_clkN``, ``tx_clkN``, ``rx_rstN_n`` and ``tx_rstN_n``. Its pins stand in the order of the partition's own pins, two tracks inside the notch edge. The constraints time every input as driven by a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

Clocks
------

=============  ==========  ===================================  ==========================================
Clock          Period      Entry                                Loads
=============  ==========  ===================================  ==========================================
``fab_clk``    941 ps      south edge, at half the width        trunk to the eight regional gates, the four
                                                                partitions and the top's registers
``rx_clkN``    1,144.8 ps  notch, with line port ``N``          pin ``rx_clk`` of ``u_portN`` only
``tx_clkN``    1,144.8 ps  notch, with line port ``N``          pin ``tx_clk`` of ``u_portN`` only
``pclk``       10 ns       west edge, with the APB pins         APB slave, configuration bridge and the
                                                                registers kept in pclk
=============  ==========  ===================================  ==========================================

The clocks are mutually asynchronous. Every instance of the switch must run on the same fab_clk, because the egress rounds run free once the aligner has locked. The functional constraints take 28.3 ps of setup uncertainty on fab_clk, 34.4 ps on the line clocks and 300 ps on pclk, 8 ps of hold uncertainty on all, and 5% derates (10% on the memories). In shift every clock runs at 10 ns.

fab_clk is buffered by script from its pin to the regional gates, the partition pins and the tap of the ungated registers, as described in Clock trunk of the top. The root buffer stands at the pin. An east branch runs to ``u_gate_port2`` and ``u_gate_port3``, and a north branch runs to a hub at the inside corner with the other six gates. The trunk is routed on M6 and M7 with a rule of 0.16 um width and 0.096 um spacing and takes 18 buffers and 77 delay buffers (trunk-3). The port gates follow ``PORT_ENABLE``, and the four pair gates open around each bank access.

Arrivals are at SS and FF without derates, measured on the routed, extracted layout. The partition pins are measured on the top's layout, and the figures across the hierarchy come from flat timing of both netlists.

==========================================  ====================  ====================  ============
fab_clk                                     SS                    FF                    Run
==========================================  ====================  ====================  ============
partition pins, ``u_port0`` to ``u_port3``  263.0 to 272.8 ps     150.7 to 161.1 ps     trunk-3
port gate outputs                           136.9 to 241.0 ps     79.3 to 141.3 ps      trunk-3
pair gate outputs                           256.1 to 305.5 ps     154.5 to 185.2 ps     trunk-3
top's own registers                         471.5 to 500.8 ps     285.3 to 318.4 ps     trunk-3
insertion, top                              500.8 ps              not measured          trunk-3
insertion across the hierarchy              523.7 ps              not measured          trunk-3
insertion and skew, partition's own tree    276.8 ps, 30.7 ps     not measured          port-route-5
skew in the top, across the hierarchy       29.3 ps, 52.2 ps      not measured          trunk-3
==========================================  ====================  ====================  ============

The limits are 590 ps of insertion, 20 ps between the partition pins, 80 ps of skew in a level and 100 ps across the hierarchy. The trunk reaches the partition pins 12 to 20 ps later than planned. trunk-3 has no inferred clock gates. With them and the tree-built trunk, the top's insertion was 576.0 ps and its skew 57.2 ps (top-route-11). With them and the scripted trunk, skew was 65.6 ps in the top and 71.8 ps across the hierarchy (top-route-13), and the insertion of that build is not recorded.

The line clocks and pclk are not covered by the clock metrics. Flat timing found rx_clk1's registers 286.6 ps after the pin at SS (top-route-6). The arrivals of tx_clk and pclk are not measured.

Resets
------

==============  =========  ===========================================  ==============================================
Reset           Clock      Pin                                          Effect of this reset alone
==============  =========  ===========================================  ==============================================
``fab_rst_n``   fab_clk    south, 46% to 54%                            every fab_clk register and every partition,
                                                                        whose tables must be written again, FIFOs
                                                                        flushed, planes idle
``prst_n``      pclk       west, with the APB pins                      APB slave, bridge and pclk registers, so every
                                                                        port is disabled
``rx_rstN_n``   rx_clkN    notch, with line port ``N``                  port ``N``'s ingress FIFO flushed, its contexts
                                                                        underrun and restart
``tx_rstN_n``   tx_clkN    notch, with line port ``N``                  port ``N``'s egress FIFO flushed, ``mapN_valid``
                                                                        held at 0
==============  =========  ===========================================  ==============================================

Each reset is active low and asserted asynchronously, and must stay low for at least 4 cycles of its own clock with that clock running. Its release is synchronized inside the block, and the logic leaves reset on the second or third rising edge after the pin rises. The constraints take each pin with an input delay of 0 to its own clock and bound it by one fab_clk period (941 ps) from the pin to the synchronizers, without a hold check. The partitions' reset pins are driven inside the block. The top's ``fab_rst_n`` holds every partition in reset at once, and each port sequencer releases its own partition. The full list of effects is in the Bitterling-SAR interface, section "Clocks and resets".

Each crossing FIFO and the configuration bridge stays flushed until both of its sides are out of reset, so the data paths accept the resets in any order. Three things set an order all the same:

- The ingress round starts when the top's fab reset is released, and nothing else sets its phase. All instances of the switch must share one round phase, so ``fab_rst_n`` must rise in the same fab_clk cycle at every instance. The pin is timed for setup only, so the chip has to place that release itself. A fab reset of one instance alone restarts its round at its own release.
- ``EGRESS_OFFSET`` is taken when the aligner locks, and a new value moves the egress rounds only at the next lock. The fab_clk logic uses a copy that follows the register a few pclk cycles after each change, and after a fab reset it starts from the reset value of 32. A different value must therefore be written before ``fab_rst_n`` is released, and the first marker pair must come back from the fabric after the copy has taken it.
- ``prst_n`` clears ``PORT_ENABLE``, so every port stays disabled, in reset and with its clock gate closed, until software enables it.

We bring the block up in this order:

#. Run every clock, hold ``test_mode`` and ``scan_en`` at 0 and assert every reset. The testbench holds them for 20 pclk cycles.
#. Release ``prst_n``. The first APB access may start once it has been high for 3 pclk cycles. Write ``INSTANCE``, ``EGRESS_OFFSET`` and ``RX_FILTER``, which live in pclk and accept writes while fab_clk is still in reset.
#. Release ``fab_rst_n`` at every instance in the same cycle, and the line resets.
#. Set the port's bit in ``PORT_ENABLE``. Its sequencer opens the port's gate and releases the partition's reset 16 cycles later. The partition raises ``reset_done`` at most 160 cycles after that, and ``PORT_READY`` follows.
#. Write the port's tables: the egress contexts, the ingress calendar, and the ingress context enables last.

The testbench releases the fab and line resets before ``prst_n``, which suits the reset values of the pclk registers.

Port budgets
------------

The budgets below are the delays outside the block, latest and earliest. They count from the mean arrival of the clock at the block's registers of that clock, found once the tree is built, and give no credit for hold. The top has no register on the line clocks, so the demapper and mapper budgets count from the clock pin. The scan pins are bounded from the pin, without clock latency, in the functional mode, where they are static, and count from each clock's mean arrival in shift. The reference register is chosen by the sign-off tool's helper that the constraints read, so a timing setup of the chip's own must use the same reference.

=========================  =========  ==================================  ==================  ==================
Pins                       Clock      Counted from                        Functional          Shift
=========================  =========  ==================================  ==================  ==================
``plane*_rx_*`` (in)       fab_clk    top's registers, mean arrival       470 and 0 ps        470 and 0 ps
``plane*_tx_*`` (out)      fab_clk    top's registers, mean arrival       470 and 0 ps        470 and 0 ps
``demapN_*`` (in)          rx_clkN    clock pin                           400 and 0 ps        400 and 0 ps
``mapN_*`` (out)           tx_clkN    clock pin                           400 and 0 ps        400 and 0 ps
``apb_*`` (in and out)     pclk       pclk registers, mean arrival        4,000 and 0 ps      4,000 and 0 ps
``scan_in``                every      pin, or each clock's mean arrival   at most 5,000 ps    6,000 and 0 ps
                                                                          from the pin
``scan_out``               every      pin, or each clock's mean arrival   at most 5,000 ps,   6,000 and 0 ps
                                                                          no hold check
``scan_en``                none       pin                                 at most 5,000 ps,   held at 1
                                                                          no hold check
``test_mode``              none       pin                                 held at 0           held at 1
reset pins                 own        pin, without clock latency          at most 941 ps,     at most 10,000 ps,
                                                                          no hold check       no hold check
=========================  =========  ==================================  ==================  ==================

At SS the top's own fab_clk registers see the edge 471.5 to 500.8 ps after the pin, and at FF 285.3 to 318.4 ps after it (trunk-3). An earliest delay of 0 therefore asks the chip to hold a plane input until the edge has reached those registers, about 300 ps after the pin edge at FF.

What lies inside the budgets:

- Plane inputs get 471 ps from the pin to the aligner's input registers, less the uncertainty and the derates. The layout repairs them against 490 ps outside, because the mean arrival over every fab_clk register of the flat design lies 8.3 ps after the top's own (top-route-8). They carry 2,326 hold buffers (top-route-11).
- Plane outputs leave the sprayer's output registers, with 471 ps from the reference to the pin.
- Demapper inputs get 744.8 ps from the rx_clkN pin edge to the ingress FIFO registers inside the partition, plus that clock's own insertion. The path crosses up to 250 um of the top from the notch to the far partition. The layout repairs it against 700 ps outside, because flat timing counts it from the partitions' registers (top-route-6). It carries 2,586 hold buffers at the partitions' demapper inputs (top-route-11).
- Mapper outputs leave the egress FIFO registers inside the partition and cross the same strip of the top, with 744.8 ps from the tx_clkN pin edge, insertion included.
- Inside the top, each partition keeps its own budgets against its own registers' mean arrival: 564.6 ps outside on its fab_clk ports and 686.9 ps on its line ports in the functional mode (60% of each period), and 6,000 ps on every port in shift.

===========================================  ===========  ===============  =============================
Timing at these budgets                      Setup, SS    Hold, FF         Run
===========================================  ===========  ===============  =============================
partition, whole sign-off                    +90.1 ps     +9.5 ps          port-route-5
partition, flow                              +26.8 ps     +11.7 ps         port-route-6
top, whole sign-off, every mode and corner   +61.4 ps     +10.4 ps         top-route-9 (estimate)
top, flow                                    +42.0 ps     +11.2 ps         trunk-3 (estimate)
top, flow, with inferred clock gates         +46.0 ps     +11.8 ps         top-route-11 (estimate)
flat, functional mode                        +42.0 ps     +11.2 ps         trunk-3
flat, shift mode                             met          +11.2 ps         trunk-3
flat, functional mode                        +26.8 ps     not recorded     top-route-11
rx_clk and tx_clk, top                       +151.4 ps *  not recorded     top-route-5 (estimate)
pclk, top                                    +5,258.2 ps  not recorded     top-route-5 (estimate)
===========================================  ===========  ===============  =============================

The top's own figures time the partitions through their timing models and are marked as estimates. The line clocks' figure (*) is the least slack of the eight. Flat timing reads both netlists with their own parasitics.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, with pins on every M9 strap. It is timed at SS (0.63 V, 100 C) and FF.

======  ======================================================  ===============================================
Layer   Straps                                                  Note
======  ======================================================  ===============================================
M9      1.8 um, one of each rail every 6.25 um, vertical        supply pins, fed at the bumps
M8      1.8 um, one of each rail every 12.5 um                  half as dense, since it loads the M7 wires
M7      0.544 um every 10.8 um, every 5.4 um over a partition   feeds the partitions' M6 supply pins
M5, M6  every 5.4 um                                            standard cells
======  ======================================================  ===============================================

Sign-off feeds the grid at bump sites on a 50 um grid of each rail. VDD sites lie at 25 um plus multiples of 50 um from the south-west corner in both axes, and VSS sites are offset by half a pitch (50 um plus multiples of 50 um). Each site moves onto the nearest M9 strap of its rail, and its 16 um pad joins every strap of that rail lying wholly under it (three at this pitch) at five points 4 um apart. On the outline of top-route-14 this gives 100 VDD and 95 VSS sites, against about 80 in the plan. The drop figures hold only for a bump plan with these sites.

The static drop limit of 2% on each rail is split between the levels, because their drops add.

==============================  ===============  ==================================================  =============================
Level                           Share at 0.63 V  Measured                                            Run
==============================  ===============  ==================================================  =============================
partition                       0.5%, 3.2 mV     0.365% (2.6 mV) at 33.05 mW (estimate)              sign-off of port-route-5
top                             1.5%, 9.5 mV     2.53% on VDD (17.7 mV), 3.69% on VSS (25.8 mV),     sign-off of top-route-9
                                                 over the share, on the earlier mesh of 1.6 um
                                                 straps every 25 um (estimate)
top, own 85 mW only             1.5%, 9.5 mV     0.75% on VDD, 1.04% on VSS with the partitions      top-route-10
                                                 at 0 W, so not the top's drop
top, current outline            1.5%, 9.5 mV     not measured                                        top-route-14
==============================  ===============  ==================================================  =============================

The top's drop of top-route-9 is an estimate because the analysis enters each partition's power at one node at its centre, where the worst points lay, although a partition takes its current over its 28 M6 supply pins.

==================================  ======================================================  =============================
Power, workload                     Figure                                                  Run
==================================  ======================================================  =============================
one partition                       33.05 mW (estimate)                                     sign-off of port-route-5
memories of one partition           23.8 of 33.1 mW (estimate)                              sign-off of port-route-3
top's own cells and banks           84.7 and 84.9 mW (estimate)                             top-mesh-1 and top-route-10
whole block                         217 mW, each partition counted at 33.05 mW (estimate)   sign-off of top-route-9
memory figures of the plan          4.0 mW a bank, 2.5 mW an SRAM, 1.5 mW a register file   estimates
==================================  ======================================================  =============================

Power rests on the memories' typical-only views and is marked as an estimate throughout. No power figure is recorded for the layouts with inferred clock gates (port-route-6, top-route-11 and later).

Scan and test
-------------

The block has 80 scan chains. Chains 0 to 15 hold the top's own flops, and chains ``16 + 16p`` to ``31 + 16p`` run through partition ``p``. Every chain holds the flops of one clock domain and may invert, because the kit's scan flops have only an inverted output. The reset synchronizers' flops are on no chain.

=====================  ====================  ==========================================================
Chains                 Scan pins             Flops on a chain
=====================  ====================  ==========================================================
16 of the top's own    0 to 15               about 2,010 on each fab_clk chain beside one pclk chain
                                             (estimate of the plan, the built chains are not recorded)
16 in partition ``p``  16 + 16p to 31 + 16p  up to 1,273 (recorded without a run name)
limit                                        2,200, a load of 22 us at 100 MHz
=====================  ====================  ==========================================================

==========  =============  ===========  ===================================================================
Mode        ``test_mode``  ``scan_en``  What happens
==========  =============  ===========  ===================================================================
functional  0              0            normal operation, with both pins held at 0
shift       1              1            every scan flop takes its scan input, every clock at 10 ns in phase
capture     1              0            every flop takes its functional input
==========  =============  ===========  ===================================================================

``test_mode`` holds every clock gate of the RTL open, the regional gates included, and bypasses the reset synchronizers, so the reset pins reach the registers directly. ``scan_en`` selects the scan input of every scan flop and opens the clock gates that synthesis inferred, through their test enable, so every register behind them shifts. In capture these gates follow their functional enable. Only shift has a constraint mode. Capture is not timed, and the interface defines no function in test mode with traffic. The project's scan check traces every chain of both levels and shifts a pattern through all of them at 10 ns, and it passes on the routed layouts. No test patterns have been generated, and fault coverage is not measured.

Provisioning
------------

These rules come from the Bitterling-SAR interface, sections "Switch-wide provisioning rules", "Ingress behaviour", "Egress behaviour" and "Port enable and disable".

- Each port has 64 contexts (``N_CTX``) and 80 TS. A round is 90 slots of 8 fab_clk cycles. Slot 89 carries the marker in every port's calendar and never sends data.
- The ``k`` ingress slots of a context are spaced evenly, ``90 / k`` slots apart within one slot, and so are its ``k`` egress slots.
- Each egress slot of a ``k``-TS context lies ``45 / k`` slots after an arrival of its cells, within 5 slots (40 to 50 slots for one TS). ``EGRESS_OFFSET`` is at least 28.
- A calendar page switch in ``IN_CAL_CTRL`` or ``EG_CAL_CTRL`` acts at the next round start, so a new calendar is written into the idle page and then switched to.
- A context's ingress ring is ``9 x k`` words in TS blocks ``base`` to ``base + k - 1`` (blocks 0 to 79). Its egress ring is ``6 x k`` bank words from ``base`` in words 0 to 511, and its size must be even. Base and size of an enabled context must not change.
- Enabling a context empties its ring and restarts its sequence numbers. The testbench writes the egress context first, then the ingress calendar, and enables the ingress context last.
- ``INSTANCE`` names the instance's port group ``n`` (switch ports ``4n`` to ``4n + 3``), and ``RX_FILTER`` selects the ports whose returning cells are accepted.
- Disabling a port waits for the end of its slot period, asserts the partition's reset, runs its clock for 16 more cycles and closes its gate. Enabling opens the gate and releases the reset 16 cycles later, and the partition's tables must then be written again. An APB access to a port that is not ready ends at once with ``apb_pslverr``. A port enabled after the aligner has locked joins the running egress round at the next round start (review item W3).
- The demapper delivers at most ``7n + 1`` words of a TS in any ``n x 720 + 16`` fab_clk cycles at the partition's pins, and at most one word each rx_clk cycle.

The interface states no rule on ring rows, and any blocks may be given to any context, because the partition places each ring row by the order of the writes. Review item W1 is still open for one-TS contexts started at different times. For them the plan bounds a run of writes to one SRAM at 3 words but not that SRAM's share of the writes, and no run covers the case. A word lost this way is counted in ``IN_DROP_RING``.

What the fabric must keep
-------------------------

- One fab_clk and one round phase at every instance, as given under Resets above.
- In each slot period of 8 cycles, every egress port of the switch is the destination of at most one cell. Cells beyond that are dropped and counted in ``CONGESTION_DROP``.
- The marker slot. Every instance sends a marker cell on both planes in slot 89 of every round, in the first cell slot of that period, with a frame number that counts rounds modulo 256. The aligner expects the next marker pair 180 cells after the last on each plane and pairs the planes by position, so each plane's cells must come back in order, idle cells included. Three missed markers in a row declare loss, and the aligner locks again at most one round plus the plane skew after the last fault.
- The two planes of one instance are delayed by the same amount within 8 words, and that delay varies by at most 16 cycles.
- The transmit side has no flow control. Once the sprayer runs, ``valid`` is 1 in every cycle and each plane carries one cell of 4 consecutive words every 4 cycles.

Limits of what was checked
--------------------------

- The top's whole sign-off has never ended. The run on top-route-9 was stopped after 3 h 4 min in the constraint audit, which needs about 6.5 h in all. The top's clocks, constraints and exceptions therefore have no sign-off figure on a routed layout, and its routing, level and record checks did not run in it. Routing passed 5 of 5 when run apart on top-route-6. Sign-off's early check of the top's constraints passes on the synthesized netlist, without the partition's timing views.
- The current layouts have no passing whole sign-off. The partition passed (SIGNOFF PASS) on port-route-5. Gate simulation of port-route-6 failed on the ring-row turn record, which had no reset until the RTL cleared it. The sign-off of port-route-7 failed the electrical check at SS, with 8 pins of one net at up to 0.353 ns against 0.32 ns, and the routed repair's slew margin was raised from 10 to 25 percent after it. No later run is recorded. The top's last whole sign-off was of top-route-9.
- The top's static drop was over its share in top-route-9, and the drop of the current mesh with the partitions' power is not measured.
- LVS was traced only. The kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted.
- DRC ran only in the windows that sign-off draws, 52 of 256 on the partition (port-route-5) and 674 of 3,366 on the top (top-route-9). Markers in the rules that stock blocks break too are not judged (27,174 in 14 rules on the partition, 342,232 in 16 rules on the top).
- There is no antenna check, because the kit has no antenna rules.
- The memories have typical views only, used at every corner with a 10% derate, so paths through them and their power are estimates.
- Both die-area goals are missed, 24,863 um2 against 24,020 um2 for the partition (port-route-7) and 343,854 um2 against 332,800 um2 for the top (top-route-14).
- The top's synthesized size of 87,905 cells (top-gate-1 and top-route-11) is under the 108,000 that sign-off allows, but no whole sign-off has judged it.
- The insertion of the build with both the scripted trunk and the inferred clock gates is not recorded. The trunk's partition pins come 12 to 20 ps later than planned, and global routing adds about 4,300 more hold buffers with the scripted trunk than with the tree-built one (trunk-3 against top-route-10).
- Review item W4 leaves two mutants that no check sees, one that shows only in test mode with traffic and one that raises ``ready`` for a cycle while a partition is in reset. At each level one more survivor sits in a reset synchronizer's release gate. The mutation checks ran on a copy of the bench whose W1 contexts are spread over the SRAMs.
- The bench's twelve runs take 50 s in sign-off's simulator, against the 40 s that its gate simulation and mutation checks want.
- Nothing in the records checks the round phase across instances or the chip's hold on the plane inputs. Both rest on the chip's clock and reset design.
