Whole sign-off of the top
=========================

``signoff run signoff/sar_top.toml -j 6 --record`` on top-route-4 (the layout of commit c995145) with the partition of port-route-3, started at 14:55 with three times the tools' time-outs. Its supplies were fed over the grid's M9 pins; the bump sites on a 50 um pitch were added to the configuration after it started. The lines below are the checks that had ended when the record was written; routing, DRC, size, clocks, constraints, exceptions and the level check had not. The bench in the working tree changed while the run was going, so its later bench-based checks (gate simulation, power, mutants) may have compiled either the bench of commit 1cd2485 or that of f0c3928.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 95 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 240 s
   PASS  bench        24 of 24 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  grid         7 of 7 items passed, 1692 s
   FAIL  gatesim      0 of 24 items passed, 1974 s
   PASS  crossings    12 of 12 items passed, 2163 s
   PASS  rtl          6 of 6 items passed, 2220 s
   PASS  placement    4 of 4 items passed, 4733 s
   PASS  macros       11 of 11 items passed, 5200 s
   FAIL  electrical   11 of 13 items passed, 5213 s
   PASS  parasitics   3 of 3 items passed, 5228 s
   PASS  corners      11 of 11 items passed, 5254 s
   PASS  slack        42 of 42 items passed, 5256 s
   PASS  power        12 of 12 items passed, 5957 s
   PASS  lvs          7 of 7 items passed, 6659 s
   FAIL  ir           0 of 2 items passed, 8120 s
   PASS  mutants      2 of 2 items passed, 8138 s

Failures, with their causes:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=xcheck,pclk_ns=1.25: fails from seed1, seed2, seed3, ones:
           Assertion failed in sar_tb.dut.u_u_port2.u_egress_pacer.clear_accepted (at 1,000 ps)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst max_cap38931/A 0.3578 ns (at most 0.32)

Later in the run:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 8120 s
           fail drop/VDD: 1.7367 % (at most 1.5), 12.2 mV at u_port3 (576.738, 171.564)
           fail drop/VSS: 1.8253 % (at most 1.5), 12.8 mV at u_port0 (247.89, 335.61)
           note: static, with ideal supplies: VDD over its 26 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 8138 s

The drop was read with the supplies fed over the grid's 26 M9 pin shapes, not at bump sites; the worst points lie at the partitions' supply pins.

The gate simulation starts the netlist from random and all-ones states. A partition's ``fab_rst_n`` then came only from its register on the partition's gated feed, so the partition kept its random state, with its internal reset released, until that feed first clocked the register, and the pacer's assertion fired at the first edge. The top's reset pin now also holds the partition pin low (review item W5, commit 7485100). The slew misses lie on two buffers that the repair on extracted wires added; that stage does not yet repair slew.

Timing passed at every corner in both modes (slack 42 of 42), as did the crossings with the top's entries, the RTL and equivalence checks against the routed netlist, coverage, and power with each partition counted at its own run's 33.07 mW.

Gate simulation of top-route-5
------------------------------

``signoff run signoff/sar_top.toml --only gatesim`` on top-route-5 (commit 7485100, with the reset mended) took 1,829 s. All 24 items still fail, now only from seed 2; seeds 1 and 3 and the all-ones start pass every run on both the synthesized and the routed netlist:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1829 s
           fail synth/test=xcheck,pclk_ns=1.25: fails from seed2: Assertion failed in
                sar_tb.dut.u_u_port1.u_egress_pacer.clear_accepted
           (the same for every run, synthesized and routed)

The most likely cause is review item W6: a reset synchronizer that starts released, with its reset input low from time 0, sees no falling edge, so its edge-triggered clear acts only at the first clock edge.
