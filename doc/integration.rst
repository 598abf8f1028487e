Bitterling-SAR integration notes
================================

``sar_top`` goes into the chip as one hard block on ASAP7. It contains four copies of the hardened port partition ``sar_port`` (``u_port0`` to ``u_port3``), eight 256x256 bank memories and the top's own logic, and runs its fabric side on fab_clk at 1.0625 GHz (941 ps). The four ODU4 line ports face the notch, where the line-side framer is placed, and the two 256-bit fabric planes leave on the south edge. What the block does at its pins is specified in the Bitterling-SAR interface, and its structure in the Bitterling-SAR plan.

The final layouts are port-route-13 (partition, commit f20120d) and top-route-24 (top, commit 5da9a86). The hand-off handoff-9 was made from them, every view of a level written from that level's one layout. It holds the GDS of both levels (the top's with the partitions merged in), the abstracts, the SS, TT and FF timing models of the functional and shift modes of both levels, the routed netlists and each corner's parasitics of both levels, constraints of both modes at each corner that stand alone (see "Constraints" below), each level's pin order and a manifest. Each model's area is its abstract's size, each reset pin's arcs are folded onto its own clock, and the top's abstract leaves a slot in front of every notch pin. These came into the hand-off with handoff-4 and handoff-5, made from top-route-18 (Hand-off views, sections "handoff-4", "handoff-5" and "handoff-7, top-route-21"). On handoff-9 all 482 check lines passed: the abstracts, the notch routes, the GDS, the models' areas, every timing model of both levels in both modes at SS, TT and FF, and all 264 lines of the constraint check. Read under the constraints' derates (0.95 early, 1.05 late), the top's models agree with flat timing of the routed top within 2.2 ps at every data port and within 0.9 ps at the reset pins, and the partition's within 0.5 ps. The top's scan pins differ by up to 4.1 ps, within the check's 10 ps. All three corners of the models can therefore be used. The models hold their clock-to-output arcs without derates and their setup and hold arcs with them, which is why the chip must read them under the same derates. The chip can also time the block from its netlists and parasitics, with the flat constraints described under "Constraints" below.

Every measured figure below names the run that made it, as listed in the run records (Runs). Figures that rest on the partition's timing models or on the memories' typical-only views are marked as estimates. Where the final layouts have no figure, we say so and name the last run that measured it.

Outline
-------

The block is a 1.3:1 box whose north-east quarter is notched for the framer. The west arm holds ``u_port1`` and ``u_port0``, the south arm holds ``u_port2`` and ``u_port3`` with their north edges on the notch, and the bank memories stand at the inside corner. The top's logic lies along the south edge, next to the plane pins.

==============================  ==================================================  ================
Item                            Figure                                              Run
==============================  ==================================================  ================
box                             699.84 x 538.38 um (376,780 um2)                    top-route-24
notch                           349.92 x 269.19 um, from x = 349.92 um and          top-route-24
                                y = 269.19 um to the north-east corner
partition die, four placed N    165.51 um square, core 163.35 um square             port-route-13
partition places (lower left)   ``u_port1`` (3.456, 275.13), ``u_port0``            top-route-24
                                (180.912, 275.13), ``u_port2`` (353.376, 100.17),
                                ``u_port3`` (530.832, 100.17) um
partition pins                  869, 585 on its south edge and 284 on its north     port-route-13
                                edge, all on M5
channel between partitions      11.946 um (at most 12 um)                           top-route-24
==============================  ==================================================  ================

The box and notch are those of the routed DEF's die area. The timing models state the abstract's size as their area, 27,393.560 um2 for ``sar_port`` and 376,779.859 um2 for ``sar_top``. The top's figure is its whole box with the notch, as the abstract's SIZE gives it, because a tool that reads the model's area and the abstract must find the same footprint. The L itself covers 282,584.9 um2, the box less the notch's 94,195.0 um2. Signals are routed on M2 to M7. M7 also carries supply straps, and M8 and M9 hold the supply mesh over the whole die. The top's abstract obstructs every layer from M1 to M9 and the pad layer over the whole L and leaves the notch free, so no chip route can cross the block. The only openings are the slots in front of the notch pins, described under Pins.

Pins
----

The block has 2,391 signal pins. Pins on the south edge and on the notch's horizontal edge are on M5, and pins on the west edge and on the notch's vertical edge are on M4. The exact places are in the hand-off's pin order ``sar_top.csv``, one line a pin with its direction, edge, order along the edge (west to east, or south to north), layer, the centre of its shape and its distance inside the edge. The figures below are read from the pin order of handoff-9 (top-route-24). A place is the centre's coordinate along its edge in um from the die's south-west corner, and its share of that edge's length counted from the edge's south or west end. The notch's vertical edge runs from y = 269.19 to 538.38 um, and its horizontal edge from x = 349.92 to 699.84 um.

=================================  =====  ===========================================================  =====
Pins                               Count  Edge and place                                               Layer
=================================  =====  ===========================================================  =====
``plane0_tx_*``, ``plane0_rx_*``   518    south, x = 174.300 to 321.756 um (24.9% to 46.0%)            M5
``fab_rst_n``                      1      south, x = 321.948 um (46.0%), next to plane 0               M5
``fab_clk``                        1      south, x = 349.932 um (50.0%), in line with the notch's      M5
                                          vertical edge
``plane1_tx_*``, ``plane1_rx_*``   518    south, x = 378.012 to 477.276 um (54.0% to 68.2%)            M5
line port 0                        276    notch's vertical edge, y = 444.204 to 483.804 um             M4
                                          (65.0% to 79.7%)
line port 1                        276    notch's vertical edge, y = 489.612 to 529.212 um             M4
                                          (81.9% to 96.6%)
line port 2                        276    notch's horizontal edge, x = 353.676 to 512.076 um           M5
                                          (1.1% to 46.3%), above ``u_port2``
line port 3                        276    notch's horizontal edge, x = 531.132 to 689.532 um           M5
                                          (51.8% to 97.1%), above ``u_port3``
``apb_*``, ``pclk``, ``prst_n``    87     west, y = 53.916 to 190.428 um (10.0% to 35.4%)              M4
``scan_*``, ``test_mode``          162    west, y = 10.908 to 53.724 um (2.0% to 10.0%)                M4
=================================  =====  ===========================================================  =====

The floorplan gives each group a wider region (plane 0 from 4% to 46% of the south edge, plane 1 from 54% to 96%, ``fab_rst_n`` from 46% to 54%, the APB pins from 10% to 40% of the west edge), and the pin placer packs the pins into the parts given above. A new layout can therefore move them within those regions. The plane pins stand in the order that the pin placer chose for the top's own wires, not in bus order. Plane 0, for example, begins with ``plane0_rx_data[73]``, ``[59]`` and ``[58]``, and its receive bits follow no index order. Its receive pins (and ``plane0_tx_valid``) lie at x = 174.300 to 265.692 um. Its other transmit pins lie at 272.412 to 321.756 um, after a gap of 6.7 um, in the reverse order of their names sorted as text (``plane0_tx_sop``, ``plane0_tx_mark``, ``plane0_tx_data[9]``, ``[99]`` and so on). On plane 1 the receive pins lie at x = 378.012 to 427.548 um and the transmit pins at 427.740 to 477.276 um. The transmit pins stand in the order of the pin names sorted as text (``plane1_tx_data[0]``, ``[100]``, ``[101]`` and so on). The receive pins follow that order too, except for 20 bits, among them ``[100]``, ``[101]`` and ``[108]`` to ``[113]``, which stand further east. No two pins on the south or west edge stand closer than 0.192 um, the floorplan's pin pitch (four tracks of M4 or M5). Neighbours are exactly that far apart at 439 of the 517 gaps on plane 0, where the rest are wider, and at all 517 on plane 1. The fabric bus of the chip must be routed to the order in ``sar_top.csv``, bit by bit, and cannot assume any order by index. The APB and scan pins on the west edge are likewise in the pin order, not in bus order. Of the APB group, only ``apb_paddr[1]`` and ``apb_paddr[0]``, which drive nothing inside the block, stand apart at its south end (y = 53.916 and 54.108 um), and the other 85 pins lie at y = 172.764 to 190.428 um.

Line port ``N`` is ``demapN_*``, ``mapN_*``, ``rx_clkN``, ``tx_clkN``, ``rx_rstN_n`` and ``tx_rstN_n``. Along its edge, from the south end of the vertical edge (ports 0 and 1) or the west end of the horizontal edge (ports 2 and 3), its pins follow this order:

#. ``demapN_valid``, ``demapN_ctx[6]`` to ``[0]``, ``demapN_data[127]`` to ``[0]``
#. ``rx_clkN``, ``rx_rstN_n``
#. ``mapN_valid``, ``mapN_ctx[6]`` to ``[0]``, ``mapN_data[127]`` to ``[0]``
#. ``tx_clkN``, ``tx_rstN_n``

The pitch is 0.144 um on the vertical edge and 0.576 um on the horizontal edge. This order is not that of the partition's own pins, whose demapper and mapper bits are mixed along its north edge, so the top's wires cross over between the notch and each partition. Measured between pin centres, the longest demapper path runs about 396 um from the notch to the farthest partition (``demap1_*`` to ``u_port1``), and the longest mapper path about 304 um. The constraints time every input as driven by a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.

Every notch pin is 0.024 um wide and 0.24 um deep, and stops 0.096 um short of the notch edge (two tracks). The top's router needs that distance because it treats the die's outside as wide metal. The abstract therefore leaves a slot in the obstruction of the pin's layer, from the notch edge to the pin, as deep as that strip and as wide as the pin plus 0.072 um on each side, the kit's spacing of a minimum wire to wide metal on M4 and M5. On the horizontal edge each pin has a slot of its own, 0.168 um wide. On the vertical edge, where the pins are 0.144 um apart, the slots of neighbouring pins overlap and form one band along each row. As with the south and west pins, which touch the die edge, the pin shape itself stays under the obstruction. The chip enters each notch pin through its slot on the pin's own layer, along the pin's centre line. The other layers stay obstructed over the strip, so the pin cannot be reached by a via from above. With this abstract the router connected every notch pin from the chip's edge across an empty notch with straight wires and no marker, where the abstract of handoff-3 left three shorts at each pin (Hand-off views, section "handoff-5, notch access, outline area and shift models").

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

fab_clk is buffered by script from its pin to the regional gates, the partition pins and the taps of the ungated registers, as described in Clock trunk of the top. The root buffer stands at the pin. An east branch runs to ``u_gate_port2`` and ``u_gate_port3``, and a north branch runs to a hub at the inside corner with the other six gates. The trunk is routed on M6 and M7 with a rule of 0.16 um width and 0.096 um spacing, and takes 19 buffers and 86 delay buffers (top-route-24). The port gates follow ``PORT_ENABLE``, and the four pair gates open around each bank access.

Arrivals are without derates, measured on the routed, extracted layout. The figures of the top come from the top's clock metrics, which see the partitions through their models, and those across the hierarchy from flat timing of both netlists with their own parasitics.

==========================================  ====================  ====================  ===============
fab_clk                                     SS                    FF                    Run
==========================================  ====================  ====================  ===============
partition pins, ``u_port0`` to ``u_port3``  280.7 to 295.0 ps     161.6 to 171.3 ps     top-route-24
port gate outputs                           156.7 to 266.5 ps     87.1 to 156.1 ps      top-route-24
pair gate outputs                           290.1 to 334.5 ps     168.8 to 197.8 ps     top-route-24
top's own flops                             497.9 to 549.9 ps     308.3 to 348.5 ps     top-route-24
bank memories' clock pins                   537.5 to 551.6 ps     325.4 to 338.0 ps     top-route-24
insertion, top                              551.6 ps              348.5 ps              top-route-24
insertion across the hierarchy              570.7 ps              348.5 ps              top-route-24
skew, top / across the hierarchy            53.7 / 72.8 ps        46.7 ps (across)      top-route-24
insertion and skew, partition's own tree    284.2 ps, 45.7 ps     172.9 ps              port-route-13
==========================================  ====================  ====================  ===============

The clock metrics of each level report skew at SS only. The limits are 590 ps of insertion, 20 ps between the partition pins, 80 ps of skew in a level and 100 ps across the hierarchy. The partition pins lie within 14.3 ps of each other at SS and 9.7 ps at FF. The trunk reaches them 11 to 24 ps later than planned at SS. Clock trunk of the top, section "Arrivals of top-route-21", compares the planned and measured arrivals of every gate and partition pin on that layout. Every regional gate's enable keeps at least +146.4 ps of setup at SS and +158.2 ps of hold at FF, and every local gate, inferred or copied, at least +65.3 ps and +40.5 ps (Trunk arrivals and enable slack, top-route-24).

The line clocks and pclk each reach only their own registers. The top has no register on the line clocks, so its clock metrics see them only as far as the partition pins. Insertion is the latest arrival at a register.

==========  ==================  ====================  ====================  ==========
Clock       Partition pin, SS   Registers, SS         Registers, FF         Skew, SS
==========  ==================  ====================  ====================  ==========
rx_clk0     68.1 ps             230.9 ps              141.4 ps              14.6 ps
rx_clk1     132.5 ps            295.7 ps              194.7 ps              14.6 ps
rx_clk2     33.5 ps             194.2 ps              121.2 ps              14.6 ps
rx_clk3     33.7 ps             194.4 ps              121.3 ps              14.6 ps
tx_clk0     56.7 ps             169.8 ps              107.1 ps              6.0 ps
tx_clk1     120.9 ps            234.2 ps              156.4 ps              6.0 ps
tx_clk2     37.9 ps             150.3 ps              97.1 ps               6.0 ps
tx_clk3     37.6 ps             150.0 ps              97.0 ps               6.0 ps
pclk        no partition pin    157.1 ps              101.6 ps              13.1 ps
==========  ==================  ====================  ====================  ==========

The partition pin column comes from the top's clock metrics and the others from flat timing in the functional mode, all on top-route-24. rx_clk1 and tx_clk1 come latest because their pins lie on the notch's vertical edge, farthest from ``u_port1``.

Resets
------

==============  =========  ===========================================  ==============================================
Reset           Clock      Pin                                          Effect of this reset alone
==============  =========  ===========================================  ==============================================
``fab_rst_n``   fab_clk    south, x = 321.948 um                        every fab_clk register and every partition,
                                                                        whose tables must be written again, FIFOs
                                                                        flushed, planes idle
``prst_n``      pclk       west, y = 172.764 um, with the APB pins      APB slave, bridge and pclk registers, so every
                                                                        port is disabled
``rx_rstN_n``   rx_clkN    notch, with line port ``N``                  port ``N``'s ingress FIFO flushed, its contexts
                                                                        underrun and restart
``tx_rstN_n``   tx_clkN    notch, with line port ``N``                  port ``N``'s egress FIFO flushed, ``mapN_valid``
                                                                        held at 0
==============  =========  ===========================================  ==============================================

Each reset is active low and asserted asynchronously, and must stay low for at least 4 cycles of its own clock with that clock running. Its release passes a two-flop synchronizer inside the block, and the logic leaves reset on the second or third rising edge after the pin rises. The constraints take each pin with an input delay of 0 to its own clock and bound it by one fab_clk period (941 ps) from the pin to the synchronizers, without a hold check, so no removal check is made. The partitions' reset pins are driven inside the block. The top's ``fab_rst_n`` holds every partition in reset at once, and each port sequencer releases its own partition. The full list of effects is in the Bitterling-SAR interface, section "Clocks and resets".

Each crossing FIFO and the configuration bridge stays flushed until both of its sides are out of reset, so the data paths accept the resets in any order. Three things set an order all the same:

- The ingress round starts when the top's fab reset is released, and nothing else sets its phase. All instances of the switch must share one round phase, so the interface asks for ``fab_rst_n`` to rise in the same fab_clk cycle at every instance. The block cannot keep that rule as built. Even if the chip releases every pin in the same cycle, each instance's synchronizer leaves reset on the second or third edge, and the pin has no removal check that would fix the edge. Instances can therefore start their rounds one cycle apart. This is open (see "Open items for the chip team"). A fab reset of one instance alone restarts its round at its own release.
- ``EGRESS_OFFSET`` is taken when the aligner locks, and a new value moves the egress rounds only at the next lock. The fab_clk logic uses a copy that follows the register at most 4 pclk cycles after each write, and after a fab reset it starts from the reset value of 32 and takes the register's value at most 5 pclk cycles after ``fab_rst_n`` rises. A different value must therefore be written before ``fab_rst_n`` is released, and the first marker pair must come back from the fabric more than 5 pclk cycles after that release.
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

The budgets below are the delays outside the block, latest and earliest. They count from the mean arrival of the clock at the block's registers of that clock, found once the tree is built, and give no credit for hold. The top has no register on the line clocks, so the demapper and mapper budgets count from the clock pin. The scan pins are bounded from the pin, without clock latency, in the functional mode, where they are static, and count from each clock's mean arrival in shift. In the functional mode each scan input is timed against every clock and the scan enable against fab_clk alone. The reference register is found on the routed layout at each corner, and the hand-off's constraints name it, as described under "Constraints" below.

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
``scan_en``                fab_clk    pin                                 at most 5,000 ps,   held at 1
                                                                          no hold check
``test_mode``              none       pin                                 held at 0           held at 1
reset pins                 own        pin, without clock latency          at most 941 ps,     at most 10,000 ps,
                                                                          no hold check       no hold check
=========================  =========  ==================================  ==================  ==================

At SS the top's own fab_clk flops see the edge 497.9 to 549.9 ps after the pin, and at FF 308.3 to 348.5 ps after it (top-route-24). An earliest delay of 0 therefore asks the chip to hold a plane input until the edge has reached those registers, up to about 349 ps after the pin edge at FF.

What lies inside the budgets:

- Plane inputs get 471 ps from the pin to the aligner's input registers, less the uncertainty and the derates. The flow repairs them against 490 ps outside, because the mean arrival over every fab_clk register of the flat design lies after the top's own. That difference has not been measured on top-route-24.
- Plane outputs leave the sprayer's output registers, with 471 ps from the reference to the pin.
- Demapper inputs get 744.8 ps from the rx_clkN pin edge to the ingress FIFO registers inside the partition, plus that clock's own insertion. The path runs up to about 396 um through the top from the notch pin to the farthest partition. The flow repairs it against 700 ps outside, because flat timing counts it from the partitions' registers, which rx_clk1 reaches up to 295.7 ps after its pin at SS (top-route-24).
- Mapper outputs leave the egress FIFO registers inside the partition and cross the same part of the top, with 744.8 ps from the tx_clkN pin edge, insertion included.
- Inside the top, each partition keeps its own budgets against its own registers' mean arrival: 564.6 ps outside on its fab_clk ports and 686.9 ps on its line ports in the functional mode (60% of each period), and 6,000 ps on every port in shift.

The top's layout carries 25,388 hold buffers among its 44,894 repair buffers (top-route-24, counted by the names that each repair gives its cells in the routed netlist). The second hold repair, on the extraction that reads the trunk at minimum width, inserted 1,445 of them. They have not been counted by bus on top-route-24. On top-route-11, the last layout counted that way, the largest groups at the ports sat at the plane inputs (2,326) and the demapper inputs (2,586), whose earliest delay of 0 meets the derated clock latency.

===========================================  ===============  ===============  ==============================
Timing at these budgets                      Setup, SS        Hold, FF         Run
===========================================  ===============  ===============  ==============================
partition, whole sign-off, every mode and    +42.7 ps         +10.5 ps         sign-off of port-route-13
corner
partition, flow                              +36.4 ps         +11.2 ps         port-route-13
top, flow (estimate)                         +26.6 ps         +11.5 ps         top-route-24
top, whole sign-off, every mode and corner   +17.5 ps         +11.2 ps         sign-off of top-route-24
flat, functional mode                        +18.9 ps         +11.2 ps         top-route-24
flat, shift mode                             +2,091.5 ps      +11.2 ps         top-route-24
rx_clk and tx_clk, top (estimate)            +25.1 ps *       not reported     top-route-24
pclk, top (estimate)                         +5,302.8 ps      not reported     top-route-24
===========================================  ===============  ===============  ==============================

The top's own figures time the partitions through their timing models and are marked as estimates. The line clocks' figure (*) is the least slack of the eight, that of rx_clk1. Flat timing reads both netlists with their own parasitics, and its hold at SS is +31.8 ps in both modes. Its worst hold at FF lies inside the partitions in both modes, between two ring registers of the ingress context table (``g_context[26].ring[17]`` to ``g_context[28].ring[17]``) in each copy. Sign-off's slack check times the top with the partitions as their models, on sign-off's own extraction, in every mode and corner. The top's whole sign-off of top-route-24 has not ended (see "Limits of what was checked").

Constraints
-----------

The hand-off's ``sdc`` folder holds one constraint file for each view of the block, mode and corner. Each file stands alone. It reads no other file and calls no procedure, and each port budget counts from a named register clock pin (``-reference_pin``), the register nearest the clock's mean arrival on the routed layout at that corner. Every clock is set propagated. The derates, case analysis, disabled arcs and exceptions are those of the project's constraints, written out by the timer with every object named. Values are in ps and fF, and the ``set_units`` line at the head of each file warns in a session whose libraries use other units.

==================================  =====================================================  =====================================================
File (MODE func or shift,           Session                                                Views read with it
TAG SS, TT or FF)
==================================  =====================================================  =====================================================
``sar_top.MODE.TAG.sdc``            top, with the partitions as their timing models        ``sar_top.v``, ``sar_top_TAG.spef``,
                                                                                           ``sar_port_TAG.lib``
``sar_top.flat.MODE.TAG.sdc``       top flat, with the four partition netlists             ``sar_top.v``, ``sar_port.v``, ``sar_top_TAG.spef``,
                                                                                           ``sar_port_TAG.spef`` under each of ``u_port0`` to
                                                                                           ``u_port3``
``sar_port.MODE.TAG.sdc``           partition alone                                        ``sar_port.v``, ``sar_port_TAG.spef``
==================================  =====================================================  =====================================================

A file must be read with its own view and corner only, because the reference registers differ between them. With the partitions as models, the top has no register on the line clocks, so its demapper and mapper budgets count from the clock pin. Flat, the mean arrival is taken over the registers of both levels, so most fab_clk budgets and the line ports count from registers inside the partitions. These are the readings of sign-off (partitions as models) and of the project's flat timing.

The flat files also bound the paths that the top's own constraints leave out, since the top's own timing sees each partition as a model: one fab_clk period without clock latency and no hold check in both directions between fab_clk and every line clock, and the same through the partitions' reset pins. The reset pins are named in the file by the one buffer that each drives inside the partition. These bounds match nothing with the partitions as models and are not in the other files.

The chip team reads these files as follows:

- To time the block with the top's timing models (``sar_top_TAG.lib``), no constraint file of the block is read. The models must be read under the derates of 0.95 and 1.05.
- To time the block from its netlists, for example to confirm the models or to look into a path, the flat files are read with the netlists and parasitics above. They give the project's flat timing at SS and FF (functional setup +18.9 ps at SS, hold +11.2 ps at FF on top-route-24).
- In a chip session that times across the block's pins, the chip's own paths take the place of the port delays, and the rest of the file (exceptions, disabled arcs, case analysis and derates) applies to the block's instance.

Each file has been read alone in a plain timing session, without the sign-off tool's helper, and its port slacks and worst slacks compared with the project's constraints on the same views, or for a flat file with the project's flat timing (Hand-off views, section "handoff-4, constraints that stand alone"). On handoff-9 every port slack agreed to 0.0 ps and every flat file gave flat timing's worst slacks.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, timed at SS (0.63 V, 100 C) and FF. The top's supply pins are its M9 straps, as in its abstract and routed DEF: 111 ``VDD`` and 112 ``VSS`` pins, each 1.8 um wide, one of each rail every 6.25 um. Over the west arm they run from 1.071 um above the south edge to 1.071 um below the north edge, and east of x = 349.92 um they stop 1 um short of the notch (top-route-24). The partition's supply pins are 30 ``VDD`` and 30 ``VSS`` M6 straps, 0.288 um wide and 163.35 um long across its core, one of each rail every 5.4 um (port-route-13). They are reached inside the top only, by its M7 straps.

======  ======================================================  ===============================================
Layer   Straps                                                  Note
======  ======================================================  ===============================================
M9      1.8 um, one of each rail every 6.25 um, vertical        supply pins, fed at the bumps
M8      1.8 um, one of each rail every 12.5 um                  half as dense, since it loads the M7 wires
M7      0.544 um every 10.8 um, every 5.4 um over a partition   feeds the partitions' M6 supply pins
M5, M6  every 5.4 um                                            standard cells
======  ======================================================  ===============================================

Sign-off feeds the grid at bump sites on a 50 um grid of each rail. VDD sites lie at 25 um plus multiples of 50 um from the south-west corner in both axes, and VSS sites are offset by half a pitch (50 um plus multiples of 50 um). Each site moves onto the nearest M9 strap of its rail, and its 16 um pad joins every strap of that rail lying wholly under it (three at this pitch) at five points 4 um apart. On the outline and straps of top-route-18 this gave 100 VDD and 95 VSS sites, against about 80 in the plan. The sites on the larger box of top-route-24 have not been counted. The drop figures hold only for a bump plan with these sites.

The static drop limit of 2% on each rail is split between the levels, because their drops add. The figures below come from the whole sign-off of each level, which takes the partition's power from its own report.

==============================  ===============  ==================================================  ==================================
Level                           Share at 0.63 V  Measured                                            Run
==============================  ===============  ==================================================  ==================================
partition                       0.5%, 3.2 mV     0.329% on VDD (2.30 mV), 0.406% on VSS (2.84 mV),   sign-off of port-route-13
                                                 at 34.86 mW (estimate)
top                             1.5%, 9.5 mV     0.98% on VDD (6.88 mV), 1.14% on VSS (7.99 mV),     sign-off of top-route-24
                                                 with each partition at 34.857 mW (estimate)
==============================  ===============  ==================================================  ==================================

Sign-off's IR check takes a partition's power only from Liberty and its configuration's macro power, so the top's configuration states each partition's 34.857 mW, the power of the partition's own sign-off. The analysis enters that power at one node at each partition's centre, and the worst drop of both rails lies in ``u_port3`` on top-route-24. Alone, the top's own cells and banks dropped 0.68% on VDD and 0.88% on VSS on top-route-18, worst at the trunk's root and delay buffers (Closure after the first full pass, section "Supply drop of the top").

==================================  ======================================================  ==================================
Power, workload at TT               Figure                                                  Run
==================================  ======================================================  ==================================
one partition                       34.86 mW (estimate)                                     sign-off of port-route-13
memories of one partition           23.8 of 34.86 mW (estimate)                             sign-off of port-route-13
top's own cells and banks           65.2 mW (estimate)                                      sign-off of top-route-24
whole block                         204.6 mW, the partitions at 34.857 mW each (estimate)   sign-off of top-route-24
==================================  ======================================================  ==================================

Power rests on the memories' typical-only views and is marked as an estimate throughout.

Scan and test
-------------

The block has 80 scan chains. Chains 0 to 15 hold the top's own flops, and chains ``16 + 16p`` to ``31 + 16p`` run through partition ``p``. Every chain holds the flops of one clock domain and may invert, because the kit's scan flops have only an inverted output. The reset synchronizers' flops are on no chain. The figures below are those of each level's scan stitching.

=====================  ====================  ====================================================  ==============
Chains                 Scan pins             Flops on a chain                                      Run
=====================  ====================  ====================================================  ==============
top, fab_clk           0 to 14               2,101 each, 2,095 on chain 14 (31,509 in all)         top-route-24
top, pclk              15                    184                                                   top-route-24
partition, fab_clk     16p + 16 to 16p + 27  1,575 each, 1,566 on the last (18,891 in all)         port-route-13
partition, rx_clk      16p + 28 to 16p + 30  1,506, 1,506 and 1,505                                port-route-13
partition, tx_clk      16p + 31              171                                                   port-route-13
limit                                        2,200, a load of 22 us at 100 MHz
=====================  ====================  ====================================================  ==============

==========  =============  ===========  ===================================================================
Mode        ``test_mode``  ``scan_en``  What happens
==========  =============  ===========  ===================================================================
functional  0              0            normal operation, with both pins held at 0
shift       1              1            every scan flop takes its scan input, every clock at 10 ns in phase
capture     1              0            every flop takes its functional input
==========  =============  ===========  ===================================================================

``test_mode`` holds every clock gate of the RTL open, the regional gates included, and bypasses the reset synchronizers, so the reset pins reach the registers directly. ``scan_en`` selects the scan input of every scan flop and opens the clock gates that synthesis inferred, through their test enable, so every register behind them shifts. In capture these gates follow their functional enable. Only shift has a constraint mode, and the hand-off has timing models of it at SS, TT and FF (``sar_top_shift_SS.lib`` and so on), written from the shift constraints with the partitions as their own shift models. Capture is not timed, and the interface defines no function in test mode with traffic. The project's scan check traces every chain of both levels and shifts a pattern through all of them at 10 ns, and it passes on top-route-24 with port-route-13 inside, the 80 chains of the flat design and the partition's own 16. No test patterns have been generated, and fault coverage is not measured.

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

The interface states no rule on ring rows, and any blocks may be given to any context, because the partition places each ring row by the order of the writes. Words wait for their SRAM in a write pool whose size the plan derives for every input within the burst rule, so no word of such a demapper is dropped at the ingress FIFO. A demapper that breaks the rule can fill the FIFO, and the words then dropped are counted in ``IN_DROP_RX``.

What the fabric must keep
-------------------------

- One fab_clk and one round phase at every instance, as given under Resets above.
- In each slot period of 8 cycles, every egress port of the switch is the destination of at most one cell. Cells beyond that are dropped and counted in ``CONGESTION_DROP``.
- The marker slot. Every instance sends a marker cell on both planes in slot 89 of every round, in the first cell slot of that period, with a frame number that counts rounds modulo 256. The aligner expects the next marker pair 180 cells after the last on each plane and pairs the planes by position, so each plane's cells must come back in order, idle cells included. Three missed markers in a row declare loss, and the aligner locks again at most one round plus the plane skew after the last fault.
- The two planes of one instance are delayed by the same amount within 8 words, and that delay varies by at most 16 cycles.
- A marker that the fabric loses leaves no cell in its place, and the fabric never sends another cell at a marker's position. The aligner removes only the marker where one plane shows a marker and the other a cell, so a marker replaced by a cell on both planes would shift the pairing by one cell and end in a false loss.
- The transmit side has no flow control. Once the sprayer runs, ``valid`` is 1 in every cycle and each plane carries one cell of 4 consecutive words every 4 cycles.

Open items for the chip team
----------------------------

These points are not settled in the hand-off, and each needs an action or a decision at chip level.

- **The trunk's wide wires depend on the extractor.** The fab_clk trunk runs on M6 and M7 at 0.16 um, five times the layers' minimum width. The router's extraction, from which every figure of these notes and the hand-off's SPEF come, gives those wires their width. Sign-off's extraction gives them the resistance and capacitance of minimum-width wires (2,371 against 719 ohm on one trunk net), reads the partition pins' clock 33.5 ps later at FF, and found 37 partition scan pins short of hold by up to 12.6 ps at FF on top-route-20 (Whole sign-off of the top, section "Hold at the partitions' scan pins"). The top's repair stage therefore repairs hold a second time, on an extraction of a copy of the routed DEF whose nets name no wide rule, which reads the trunk at minimum width as sign-off does (``flow/corners.tcl``, section "WIDE WIRES AS SIGN-OFF READS THEM"). On top-route-24 that extraction read hold at -3.1 ps before the repair, which then inserted 1,445 hold buffers. Sign-off's slack check passed in every mode and corner on top-route-21 (setup +41.6 ps, hold +3.8 ps). A chip flow should still check how its own extractor treats the trunk's nets before it relies on the hold margin at the partitions' inputs.
- **One round phase cannot be guaranteed.** The rule that ``fab_rst_n`` rises in the same fab_clk cycle at every instance cannot be met through the block's two-flop synchronizer, which leaves reset on the second or third edge, while the pin has no removal check. Instances can start their rounds one fab_clk cycle apart, and nothing in the records checks the round phase across instances.
- **The models' reset arcs.** In the functional mode each reset pin reaches reset synchronizers of other clocks besides its own (``fab_rst_n`` those of pclk and every line clock, ``tx_rstN_n`` those of fab_clk). The model writer gives each of them a recovery arc, counted against the synchronizer's clock with that clock's latency, as for any register. The hand-off copies fold these arcs onto the pin's own clock, keeping the worst value at every point of the table, so a chip reads every reset pin against the clock that it is released in. The constraints bound each reset pin by one fab_clk period (941 ps) from the pin, without clock latency and without a hold check, and that bound also covers the way from the pin to the synchronizers' release gates, which no model arc holds (370.4 ps at SS on port-route-10 from the partition's ``fab_rst_n`` to the release gate of its ingress synchronizer, where the bound allows 941 ps). A chip that times the block from its models must therefore keep that bound on the reset pins itself. A reset pin of a line clock is read against that clock's period of 1,144.8 ps, 203.8 ps more than the bound. In the shift models, where the synchronizers are bypassed and the reset pins reach the registers directly, the arcs are folded the same way.
- **The top's static drop rests on the partition's stated power.** The top's whole sign-off enters each partition at the 34.857 mW of the partition's own sign-off, stated in the top's configuration, at one node at its centre.

Limits of what was checked
--------------------------

- The figures of these notes come from top-route-24 and port-route-13 (handoff-9) where no other run is named. The top's whole sign-off of top-route-24 ended ``SIGNOFF OPEN``: 26 checks passed, and sdc (three items of the command), levels and the die-area goal are open (Whole sign-off of the top, section "top-route-24, the write hold and the read stop").
- The partition's whole sign-off of port-route-13 ended ``SIGNOFF OPEN``. Every check passed but the die-area goal (Whole sign-off of the partition, section "port-route-13, the write hold and the read stop").
- LVS was traced only. The kit has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted.
- DRC ran only in the windows that sign-off draws, 58 of 289 on the partition (port-route-13). Markers in the rules that stock blocks break too are not judged (29,866 in 12 rules on the partition). The top's DRC passed in the windows of the whole sign-off of top-route-24.
- There is no antenna check, because the kit has no antenna rules.
- The memories have typical views only, used at every corner with a 10% derate, so paths through them and their power are estimates.
- Both die-area goals are missed, 27,394 um2 against 24,020 um2 for the partition (port-route-13) and 376,780 um2 against 332,800 um2 for the top (top-route-24).
- The top's synthesized size of 86,616 cells (top-route-24) is under the 108,000 that sign-off allows, and sign-off's size check passed in the whole run of top-route-19.
- Flat hold at FF is +11.2 ps in both modes (top-route-24).
- The partition's mutation check caught 26 of 30 mutants, and 19 of 20 in the control draw (sign-off of port-route-13). At each level one survivor sits in a reset synchronizer's release gate, which no check at the pins sees. The survivors and their reasons are in the bench record (Bench on the RTL).
- The bench's twelve runs take 29.5 s in sign-off's simulator (port-route-13), within the 40 s that its gate simulation and mutation checks want.
- The hand-off models were compared at zero input slew and the constraints' 4 fF output load only, not over their whole tables, and the hand-off was taken from a build folder in which the layouts were built stage by stage, not from a clean build (Hand-off views, section "Not run").
- The slots in front of the notch pins were tried by routing all 1,104 notch pins straight from the edge of a chip of the block's box, across an empty notch, with no router marker (handoff-5 to handoff-9). The framer's own layout was not tried.
- Nothing in the records checks the round phase across instances or the chip's hold on the plane inputs. Both rest on the chip's clock and reset design.
