Routing of the partition
========================

The partition went from placement to GDS for the first time in this series of runs. The flow adds five stages after placement: the clock tree, global routing with repair, detailed routing, a repair of the routed design on extracted parasitics, and fill with the final views. From the clock tree on, each stage reads the slow and the fast corner together.

First route
-----------

The first detailed route (port-route-1) closed with one marker left, ``RightWayOnGridOnly`` on the ``fab_clk`` pin at the middle of the south edge. The pin was centred on the die edge, half of it outside the die, and off the M5 tracks. Both levels now place that pin with the floorplan tool's option that snaps it to the boundary and to a track, and the next route had no marker.

The final stage then stopped because no filler existed for the LVT implant. The fill now lists fillers and decaps of each threshold flavour in use.

Timing on extracted wires
-------------------------

The first final report read +90 ps of setup slack and -11.9 ps of hold, but the timer had not seen the extraction: the router's extractor fills its own database, and timing reads parasitics only from a SPEF file. The repair stage had also found no hold miss for the same reason. Every extraction is now written to SPEF and read back. With real parasitics the repair stage added 1,242 hold buffers, and port-route-2 ended at:

.. code-block:: text

   fab_clk  setup slack      38.5 ps
   rx_clk   setup slack     269.2 ps
   tx_clk   setup slack     271.4 ps
   hold slack at fast       11.8 ps

Whole sign-off of port-route-2
------------------------------

The whole sign-off (port-signoff-1) passed lock, size, placement, grid, macros, design, equiv, lvs, parasitics, corners, rtl, routing, drc and constrained. It failed:

.. code-block:: text

   ERROR bench        the bench does not build: ... 'fakeram7_256x256' (a macro needs its [[macro]] entry)
   FAIL  structure    4 unread inputs not listed under [[allow]]: cfg_wdata[15], cfg_wdata[28..30]
   FAIL  crossings    36394 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 19 ports meet logic with no buffer or pad between
   FAIL  slack        hold/shift/SS: -0.25373 ns, scan_in[2] to u_ingress.u_table.g_context[17].ring[21]/SI
   FAIL  clocks       slew/func/TT: 98.149 ps (at most 60), u_egress_pacer.last_data[52]/CLK; 40 of 19056 pins over
   FAIL  sdc          input_delay/shift: scan_in[*]: [-0.2282, 5.927] ns against the mean clock arrival
   FAIL  exceptions   2 of 17 exceptions have no reason (sar_port.interface.sdc:55, 56)
   ERROR record       runs/signoff.csv has no row for sar_port

Coverage, mutants, gate simulation, power and IR could not run because the bench did not build. The run took 53 minutes, most of it in the timing audit of the exceptions.

Fixes:

- The partition's bench is the top's bench, so its configuration names the banks' model too. The four configuration bits that no partition register takes are listed with their reason.
- ``[[crossing]]`` entries name the Gray pointers, the FIFO words qualified by them, and the resets into their synchronizers; the crossing check then passed 9 of 9 items.
- Placement puts a buffer on every port.
- The functional constraints no longer drop the hold check of the scan inputs, so the flow repairs the hold that shift needs. The scan outputs and inputs keep a bound of half the shift period in the functional mode.
- The shift constraints count the scan ports' delays from the mean clock arrival, and every exception has its reason right above it.
- The slew misses were on the leaf that also clocked the pacer's register file: both of its clock pins had been hung on one register leaf. The metric checks also showed that ``u_sram0`` had been hung on a leaf of clock gates, which the tree drives early, and arrived 60 ps before every register (partition skew 112.8 ps). Each memory clock pin now gets a buffer of its own, a copy of the nearest leaf buffer that drives registers only, on that buffer's input net. Partition skew fell to 46.8 ps.
- The assertion of a reset through a synchronizer's asynchronous clear is no longer timed (a disabled arc with its reason), because it happens at any time by design and every register then stays in reset for at least two edges.

After these fixes port-route-3 ended at:

.. code-block:: text

   fab_clk  setup slack      55.5 ps
   rx_clk   setup slack     271.3 ps
   tx_clk   setup slack     255.2 ps
   hold slack at slow       27.5 ps
   hold slack at fast       11.3 ps
   fab_clk insertion 284.5 ps, skew 46.8 ps over 16,548 clock pins

==============  ==============  ==========  =========  =============  =================
Run             fab_clk setup   Hold, fast  Markers    fab_clk skew   Note
==============  ==============  ==========  =========  =============  =================
port-route-1    +90 (no SPEF)   -11.9       1          not measured   timing on estimates
port-route-2    +38.5           +11.8       0          112.8          first whole sign-off
port-route-3    +55.5           +11.3       0          46.8
==============  ==============  ==========  =========  =============  =================
