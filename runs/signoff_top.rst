Whole sign-off of the top
=========================

top-route-9
-----------

``signoff run signoff/sar_top.toml --record -j 8`` on top-route-9 (the layout of commit b42d972, rebuilt from the committed files in the main build folder, with the partition of port-route-5; configuration and bench of commit 76dd7f6), run alone as a whole sign-off, with scratch builds and ``--only ir`` runs of the supply mesh beside it. It was stopped after 3 h 4 min, because its constraint audit could not end within the session (below), with that audit of each mode (which serves clocks, sdc, constrained and exceptions) still running and the routing check not ended; no report was written. The lines of the checks that had ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 92 s
   OPEN  size         1 of 2 items passed, 102 s
           fail cells: 1.1612e+05 cells (at most 54000), buffers and ties aside; 36000 planned [open]
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 218 s
   PASS  bench        24 of 24 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  placement    4 of 4 items passed, 586 s
   PASS  equiv        6 of 6 items passed, 925 s
   PASS  crossings    12 of 12 items passed, 1884 s
   PASS  rtl          6 of 6 items passed, 2109 s
   PASS  gatesim      24 of 24 items passed, 2144 s
   PASS  grid         7 of 7 items passed, 3169 s
   PASS  lvs          7 of 7 items passed, 3643 s
   PASS  mutants      2 of 2 items passed, 3976 s
   PASS  power        12 of 12 items passed, 4276 s
   PASS  electrical   13 of 13 items passed, 4319 s
   PASS  parasitics   3 of 3 items passed, 4326 s
   PASS  corners      11 of 11 items passed, 4341 s
   PASS  slack        42 of 42 items passed, 4345 s
   PASS  macros       11 of 11 items passed, 4411 s
   OPEN  ir           0 of 2 items passed, 5518 s
           fail drop/VDD: 2.5327 % (at most 1.5), 17.7 mV at u_port0 (247.89, 335.994) [open]
           fail drop/VSS: 3.6863 % (at most 1.5), 25.8 mV at u_port2 (409.794, 171.18) [open]
   PASS  drc          3 of 3 items passed, 10817 s
           note: the deck ran on 674 of the die's 3366 windows; --seed draws others
           note: 342232 markers lie in 16 rules that stock blocks break too, and are not judged

Every check that ended passes but the two on the pending list. Slack reads setup +61.4 ps (functional mode at SS) and hold +10.4 ps (FF), every mode and corner; gate simulation passes all 24 runs; the mutation check catches 26 of 30 (survivors 8, 18, 25 and 27, the three of review item W4 and the release gate of ``u_port0``'s egress FIFO synchronizer) and 16 of 20 in control logic; power is 217 mW; DRC finds none of the judged rules broken in 674 windows, and LVS is traced only. The drop is that of the grid before the dense mesh (see the clock tree and routing record, "Supply mesh").

The constraint audit went through the top's 2,391 port bits one at a time, at about 7 a minute in each mode, from about 75 minutes into the run; at the stop it had passed about 620 of them (the partition's, with 847 entries, took 42 minutes). At that rate the audit alone takes about 5.5 hours on the top, so a whole run of the top takes about 6.5 hours, longer than a working session allows with time to record it. The top's clocks, constraints and exceptions therefore still have no sign-off figure. Sign-off's early check of the top's constraints on the synthesized netlist (``make check-early``, in CI) judges sdc, constrained and exceptions with ideal clocks and passes, though in CI the partition has no timing views there, so paths into and out of it are not judged. Flat timing, the project's own check, is met in both modes at SS and FF.

top-route-6
-----------

``signoff run signoff/sar_top.toml -j 6 --record`` on top-route-6 (commit 24dd236, configuration of commit 1f4a234) with the partition of port-route-5, started at 20:05, its supplies fed at the bumps. At 22:16 the machine ran out of memory, with CI and another sign-off run beside this one, and the kernel stopped the sign-off process (16.8 GB); no report was written. The lines below are the checks that had ended by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 90 s
           fail cells: 1.1612e+05 cells (at most 54000), buffers and ties aside; 36000 planned [open]
   PASS  design       14 of 14 items passed, 91 s
   PASS  structure    7 of 7 items passed, 224 s
   PASS  bench        24 of 24 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 1571 s
   FAIL  crossings    9 of 12 items passed, 1797 s
   PASS  grid         7 of 7 items passed, 1874 s
   PASS  rtl          6 of 6 items passed, 2144 s
   PASS  gatesim      24 of 24 items passed, 2486 s
   PASS  power        12 of 12 items passed, 3286 s
   PASS  placement    4 of 4 items passed, 3451 s
   PASS  macros       11 of 11 items passed, 3990 s
   PASS  parasitics   3 of 3 items passed, 4510 s
   PASS  electrical   13 of 13 items passed, 4511 s
   PASS  slack        42 of 42 items passed, 4533 s
   PASS  corners      11 of 11 items passed, 4533 s
   OPEN  ir           0 of 2 items passed, 4721 s
           fail drop/VDD: 2.5321 % (at most 1.5), 17.7 mV at u_port0 (247.89, 335.994)
           fail drop/VSS: 3.6794 % (at most 1.5), 25.8 mV at u_port2 (409.794, 171.18)
   PASS  lvs          7 of 7 items passed, 5239 s
   FAIL  mutants      1 of 2 items passed, 7371 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           survivor 25 (all): rtl/common/sar_reset_sync.sv:22: u_port0.u_egress_unloader.u_tx_into_fab.stage[1]
           stuck at 1 in 'stage[1] | test_mode'

Six minutes into the run, a make target that depends on the layout stages rewrote ``1_synth.v`` in the build folder from the same RTL, constraints and synthesis script (the flow files had changed, so the stage hashes had too) before it was stopped at placement; the new netlist has the same 116,311 cells and 31,697 registers and is byte-identical to the one that the scratch builds of top-route-7 to top-route-9 synthesized, and the routed files were not touched. The checks that read the synthesized netlist (equivalence, rtl, gate simulation) ran after that.

DRC (199 of 674 windows), exceptions, clocks, sdc, constrained, routing, the level check and the record had not ended. The gate simulation passes from every start state now that the synchronizers' outputs follow their inputs (W6), and the slew misses of top-route-4 are gone with the slew repair on extracted wires.

``--only routing,levels`` on the same layout, run apart afterwards:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 4352 s
   FAIL  levels       0 of 1 items passed, 1 s
           fail sar_port: build/signoff/sar_port.whole/report.json says FAIL

The level check needs the partition's whole run to pass, which waits for its repeat with the mended crossing entries and ``--record``.

Crossings failed on the bridge's pclk-side reset: with the release gate, its reset entry (no ``to``) also took the assertion's way into fab_clk registers and judged it as a synchronizer. That entry now names the fab-side synchronizer, and the entry for reset assertion comes after the partitions' entries; ``--only crossings`` on the same layout then passes all 12 items. The mutation check's new survivor is in a release gate: with ``stage[1]`` stuck at 1, the fab side of u_port0's egress FIFO leaves reset at the tx reset pin's rise, two or three edges early, while the tx side is still in reset, and no check at the pins sees the difference (see the bench record). The other four survivors are those of review item W4.

Earlier, on the same layout, ``--only gatesim,electrical,slack,ir`` gave setup +50.3 ps and hold +10.6 ps over every mode and corner; its IR part could not run, because the partition's report was being rewritten.

The static drop at the bumps is worse than over the grid's M9 pins (1.74% and 1.83% on top-route-4). The worst points are the centres of u_port0 and u_port2: the analysis lists one node for each partition, at its centre, where the partition's whole 33.05 mW enters, although a partition takes its current over its 28 M6 supply pins.

top-route-4
-----------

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
