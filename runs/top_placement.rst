Placement of the top
====================

The first placement of ``sar_top`` (top-place-1) missed fab_clk by 63.3 ps. The worst paths were:

.. code-block:: text

   scan_en -> u_port3 (model input)                         -86.7 ps
   scan_en -> u_port2                                       -55.5 ps
   u_port_sequencer1.port_rst_n -> u_port1 fab_rst_n         -63.3 ps
   u_plane_aligner.lane_data0[216] -> u_dispatch.wreq_seq    -43.1 ps

``scan_en`` was bounded by one fab_clk period in the functional mode, although it only changes in test, where every clock runs at 10 ns. We bound it and the scan inputs by half the shift period instead. The partitions' fab reset pins had been timed against the partitions' input budget of 60% of a period, from the port sequencers at the hub, about 400 um from ``u_port3``. Top-place-2 bounded them as asynchronous resets (one period, no hold check) and met timing with 6.7 ps to spare, but sign-off's early run then flagged that false path inside one clock as unproved. We replaced it by a second register at the top between each sequencer and its partition, which the placer can put halfway, and dropped the exception.

Top-place-3 then missed fab_clk by 47.2 ps, on the paths from the bank writers' select registers through the byte rotator and the boundary merge into the bank write-queue entries:

.. code-block:: text

   u_egress_path.g_port[1].u_writer.arrival[2]
     -> u_egress_path.u_bank_pair1.g_bank[0].u_queue.data[1][150]    -47.2 ps
   (rotator select fan-out 35 through four BUFx12, then 12 gates of merge)

That is at the limit of the 5% target (-47 ps). We added a register stage between the bank writer and the queues, so the rotator and the merge lie in separate cycles (1,388 more flops for four ports). Top-place-4 met timing with 3.3 ps to spare.

Top-place-5 placed the same top netlist beside a partition whose ingress logic had changed, and the new abstract moved the placement: it missed by 71.5 ps on another path, from a deskew FIFO's count through its empty test to the select of all 258 bits of the FIFO's head register:

.. code-block:: text

   u_plane_aligner.u_fifo1.store_count[1] -> u_plane_aligner.u_fifo1.head[91]   -71.5 ps
   (count compare, then a buffer tree of about 600 ps across the FIFO to the head mux)

The empty flag is now a flop of its own, updated with the count, so the select starts at a register. Top-place-6 met timing with 34.9 ps to spare and no negative slack.

=============  ======================  ======================
Run            fab_clk WNS (ps)        TNS (ps)
=============  ======================  ======================
top-place-1    -63.3                   -1,496
top-place-2    +6.7                    0
top-place-3    -47.2                   -3,042
top-place-4    +3.3                    0
top-place-5    -71.5                   -950.5
top-place-6    +34.9                   0
=============  ======================  ======================

The swing between top-place-4 and top-place-5 on one top netlist shows that placement alone moves the worst path by some 70 ps here, so a run that meets timing by a few picoseconds is not yet a margin.
