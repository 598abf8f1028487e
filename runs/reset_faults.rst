RTL mends after the layout
==========================

Six faults were found at ``sar_top``'s pins and by reading the RTL and constraints after port-route-10 and top-route-21 (rows F1 to F6 of the design review). Four are mended in one RTL change (commits 37e163c to 556da44), and two stay open as listed misses of the bench, for the reasons given in Bench on the RTL, section "Why the listed misses stay".

The mends
---------

- F3, stale bytes after an egress enable. An ``EG_CTX`` write that reached the pacer in the cycle in which the context's visit issued was missed by the pipeline's kills, which only look at stages already in flight. The visit read the old read pointer, ``A`` and ``e1``, released from them and wrote them back over the clear. The visit now also waits on a clear of its context in its issue cycle.
- F4, ``EG_WORDS_OUT`` across a tx reset. The fab side cleared its count as soon as the tx reset arrived, two to three cycles before the last read-pointer change had crossed, and the tx side zeroed its pointer one edge after the assertion. Each side of the egress FIFO now holds its pointer at its own reset and raises a held flag beside it, carried by the pointer's synchronizer, and clears the pointer only when it sees the other side's flag. The first fab sample that shows the tx flag carries the last pointer, so every word taken is counted. The ingress FIFO takes the same handshake.
- F5, ``EG_STAT`` of a context never enabled. Occupancy was the room of the size less a free count that is only set at the enable. It now reads 0 while the context is disabled.
- F6, reset assertions into unreset logic. Nets taken from a reset pin through a synchronizer's release gate change at any time in the cycle, and they steered registers that the reset does not clear: the egress reader's walk from the tx reset, the ingress context table's select from the rx reset, the cell builder's SRAM step from the fab reset, the APB slave's state from the fab reset (the bus could hang with ``pready`` low), and the bridge's partition access and the mirror's snapshot from the pclk reset. Each now comes from flops of the receiving clock: the FIFOs' held flags, two pclk flops for the slave and the bridge's unit reset register, two fab_clk flops for the bridge's fab side. The bridge's toggles of both sides are now cleared from its unit reset register alone, so a short fab reset pulse can no longer release the fab side's toggle before the pclk side has seen the reset.

The crossing entries of the fab, pclk, rx and tx resets in both sign-off configurations now carry ``to`` lists that name only the registers each reset clears, with reasons that say so, so the crossing check reports any other endpoint. With ``fifo_flush`` taken from the tx pin again, the partition's check failed with ``94 crossings with no [[crossing]] entry: tx_rst_n (asynchronous) to u_egress_reader.walk_words[3] (fab_clk)``. The top's lists were not seen to fail on a bad input, because no layout of the older bridge was kept to run the check on.

Each mend came with a run or assertion of the bench that failed on the RTL before it, with these lines:

======  ===========  =========================================================================
Fault   Run          Line on the RTL before the change
======  ===========  =========================================================================
F3      first_cell   ``mapper 0 context 20 word 0 (the first since the enable of cycle 6864):
                     shown with at most 0 bytes committed since the enable, below the start
                     level of 104``
F4      resets       ``port 2 EG_WORDS_OUT = 57 after a tx reset, 59 words taken at the mapper``
F5      registers    ``port 0 EG_STAT[11] of a context never enabled (1a2c) reads 10200000,
                     expected 00000000``
F6      resets       ``word_flush changed 0.300 ns after a rising edge of its clock, with its
                     own side out of reset``, the same for ``fifo_flush`` and ``down``
======  ===========  =========================================================================

The assertions of F6 bind into the design, which sign-off's bench check refuses, so they run in ``make bench-resets`` and not in sign-off's bench. All twelve runs pass in the four-state simulator and in sign-off's simulator.

Layout
------

The partition's first route of the new netlist (port-route-11) left three markers at the pacer's register file: from ``rdata_out[48]`` on its west edge the router climbed to M5 on a via 12 nm inside the outline, whose M4 enclosure reached the file's own VSS rail, 24 nm from the pin. Rerouting the 29 nets near the marker from their guides put the via back in the same place, and so did another seed and an M4 blockage over the marker. The route stage now blocks the V4 and V5 cut layers over each memory that a marker names while its nets are routed again, and removes the blockages before the database is saved. The partition closed with 0 markers in the second round.

Left open
---------

- The tx side of the egress FIFO still stops its read at the first edge after a tx reset's assertion, from the synchronizer's output, so the read pointer, its Gray copy and ``map_valid`` can take that edge differently if the assertion falls inside their setup window. The pointer is cleared before the FIFO runs again, so no word is replayed, but ``EG_WORDS_OUT`` can then differ by one from the words taken. The crossing entry of the tx reset names these registers with that reason. Simulation cannot show it.
- The top's crossing lists were seen to pass, not to fail on a bad input.
- Two survivors of the top's mutation check sit in the new handshake: the fab reset's own term in the egress FIFO's fab-side flag (the tx side still flags a fab reset through its own synchronizer, so the FIFO is flushed either way), and the reset of the ingress FIFO's drain count, held on. The second, applied by hand to the RTL, stops every port's ingress and fails ``rates`` at once (``port 0 IN_WORDS = 0, expected 235``), so why sign-off's version of it survives is not known. Neither has a new test yet.
- The egress FIFO's overflow assertion was guarded only by its held flag, which starts at random in gate simulation, and fired at 1 ns in all 24 of the top's gate simulation runs from seed 3. Its guard now also holds off while the fab reset is asserted (commit after e19b73c); the checked logic and the netlists are unchanged.
