Whole sign-off of the top
=========================

top-route-27, visits that count words in the pool
-------------------------------------------------

top-route-27 is the top with the partition of port-route-18 (P3 and Q2 of the design review, `Counting words in the write pool <pool_reads.rst>`_), built at commit e180791, in a box of 777.60 x 598.05 um. Its whole sign-off (``make signoff-top-run``, ``-j 8``) was started at commit 3ad90f9, with each partition at the 36.441 mW of port-route-18's sign-off and the bump sites of top-route-27, beside the partition's mutation checks, the hand-off and three CI runs. It ended after 2 h 39 min with ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  bench        24 of 24 items passed, 994 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  power        12 of 12 items passed, 2235 s
   PASS  slack        42 of 42 items passed, 2611 s
   PASS  ir           2 of 2 items passed, 3542 s
   FAIL  mutants      1 of 2 items passed, 4402 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  clocks       14 of 16 items passed, 7344 s
           fail slew/func/TT: 67.528 ps (at most 60), u_cfg_bridge.cfg_wdata[28]$_DFFE_PP_/CLK; 1 of 31699 pins over
           fail slew/shift/TT: 67.528 ps (at most 60), u_cfg_bridge.cfg_wdata[28]$_DFFE_PP_/CLK; 1 of 31699 pins over
   OPEN  sdc          26 of 29 items passed, 7349 s
           fail input_delay/func: demap0_ctx[0], demap0_ctx[1], demap0_ctx[2] and 133 more: [-0.1974, 0.2026] ns against the mean clock arrival at SS
   PASS  routing      5 of 5 items passed, 9541 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail sar_port: build/signoff/sar_port.whole/report.json says FAIL
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.6504e+05 (at most 3.328e+05)
   SIGNOFF FAIL sar_top (not signed off): 24 passed; failed: mutants, clocks; open: sdc, levels, goals

- Setup is met by +49.3 ps at SS (a bank pair's write queue head to its bank), +212.2 ps at TT and +272.0 ps at FF, and hold by +30.8 ps at SS and +8.0 ps at FF, in the functional mode with the partitions' models.
- The power is 211.39 mW with the partitions and banks, and the static drop 1.20% on VDD and 1.11% on VSS against the top's share of 1.5% (1.18% and 0.91% on top-route-25); with the partition's 0.38% the total on VDD is 1.58% of the 2% allowed.
- The mutation check of this run still had ``pool_read`` on port 0 in its extra bench, and a clock gate of pool entry 13 in ``u_port2`` held open survived. With ``pool_read`` on port 2 (commit bc4e113) the same check in CI caught 26 of 30 and 17 of 20.
- The one clock pin over the slew limit is fed by the inferred gate ``clockgate$_14``, which drives only that flop over 104.2 um of M6 and 58.2 um of M7: placement left the gate by its enable logic and the flop by its data, and the trunk script copies only gates whose flops lie more than 40 um apart. It is open (pending row sar_top:clocks:slew/func/TT).
- The three budget items of the sdc check are the open faults of the command listed since top-route-21, here at an offset of 197.4 ps.

top-route-25, the write pool
----------------------------

top-route-25 is the top with the partition of port-route-16 (the write pool, F8 of the design review), built at commit 9b47a4c, in a box of 781.92 x 601.56 um. Its whole sign-off (``make signoff-top-run``, ``-j 8``) was started at commit 489af74, with each partition at 28.115 mW: that figure summed the partition's instances and left out the 9 mW that power.macro_mw gives its memories, and the partition's own sign-off gives 37.115 mW (commit e067fce). The power and IR checks were therefore run again on their own with 37.115 mW (``signoff run --only power,ir``, 40 min at ``-j 4``):

.. code-block:: text

   PASS  power        12 of 12 items passed, 843 s
   PASS  ir           2 of 2 items passed, 2392 s
   figures: power_mw=213.79

The static drop is 1.18% on VDD and 0.91% on VSS against the top's share of 1.5% (0.98% and 1.14% on top-route-24, with partitions at 34.857 mW), and with the partition's 0.32% the total on VDD is 1.50% of the 2% allowed. The top's mutation check of commit 489af74, as CI runs it, passed with 27 of 30 and 17 of 20 caught, after ``sram_bunch`` moved to port 2 in the extra bench (Bench on the RTL, and the commit's message): with it on port 0 the check had caught 25 of 30.

The whole run had passed lock, size, design, structure and placement when this was written, beside the partition's sign-off, the hand-off and two CI runs, and it had not ended; it has no verdict here.


top-route-24, the write hold and the read stop
----------------------------------------------

top-route-24 is the top with the partition of port-route-13 (the hold on ingress arrivals, a 32-word ingress FIFO and the egress FIFO's read stop, F1 and F7 of the design review) and its trees planned 265 ps behind the partition pins, built at commit 5da9a86, with each partition at the power of port-route-13's sign-off (34.857 mW) and the bench of commit cc5e19b, whose real-pclk workload no longer fails. The whole run took 2 h 28 min at ``-j 8``, beside the hand-off, its checks and a CI run for most of its time, and ended ``SIGNOFF OPEN``, the first whole run of the top that ends with nothing failed:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 1102 s
   PASS  power        12 of 12 items passed, 2330 s
   PASS  gatesim      24 of 24 items passed, 2376 s
   PASS  slack        42 of 42 items passed, 2415 s
   PASS  ir           2 of 2 items passed, 3520 s
   PASS  mutants      2 of 2 items passed, 5014 s
   PASS  drc          3 of 3 items passed, 7195 s
   OPEN  sdc          26 of 29 items passed, 7402 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN sar_top (not signed off): 26 passed; open: sdc, levels, goals

=========================  ==================================  ==================================
Figure                     top-route-22                        top-route-24
=========================  ==================================  ==================================
setup slack                +20.8 ps                            +17.5 ps (``u_port0/wgnt_valid`` to
                                                               the bank writer's ``grant_base``)
hold slack                 +6.3 ps (FF)                        +11.2 ps (FF)
power, IR drop             not run (workload failed)           204.6 mW; 0.98% on VDD, 1.14% on VSS
gate simulation            failed (assertion guard)            24 of 24
mutants                    87% and 90%                         90% and 90% (27 of 30, 18 of 20)
coverage                   99.5% and 99.1%                     99.5% and 99.1%
bench                      30.1 s                              37.9 s
clock slew                 59.9 ps                             52.8 ps
die                        342,757 um2                         376,780 um2 (goal 332,800, pending)
=========================  ==================================  ==================================

- sdc: the three pending 'tool:' items fail again, now at an offset of 142.9 ps.
- levels: the partition's own whole sign-off of port-route-13 ends ``SIGNOFF OPEN`` on its die-area goal, so the top's check of levels stays open.
- The worst setup path now runs from a partition output into the top's bank writer, whose clock comes 40 ps later than in top-route-22's plan; the top's own paths keep +26.6 ps in the flow.

top-route-22, the RTL mends after the layout
--------------------------------------------

top-route-22 is the top with the mends of faults F3 to F6, built at commit e19b73c on a new machine, with each partition's power of port-route-11 (34.734 mW). The whole run took 1 h 36 min at ``-j 12`` and ended ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 584 s
   PASS  slack        42 of 42 items passed, 1411 s
   ERROR power        0 of 1 items passed, 1148 s
           error run: the workload test=workload +table_pclk_ns=10 fails on the final netlist: BENCH FAIL: 2 errors,
           after: ERROR cycle 68210: port 0 context 38: no cell from a running context that held at least 160 bytes
   ERROR ir           0 of 1 items passed, 1148 s
   FAIL  gatesim      0 of 24 items passed, 1190 s
           fail synth/test=xcheck,pclk_ns=1.25: fails from seed3: %Error: egress_unloader.sv:208: Assertion failed
           in sar_tb.dut.u_u_port2.u_egress_unloader.no_overflow
   PASS  mutants      2 of 2 items passed, 2481 s
   OPEN  sdc          26 of 29 items passed, 5565 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL sar_top (not signed off): 23 passed; failed: gatesim, power, ir; open: sdc, levels, goals

- Gate simulation: the egress FIFO's overflow assertion was guarded only by its held flag, a register that starts at random, and fired at 1 ns from seed 3 in every run. The guard now also holds off while the fab reset is asserted (commit f321770). Sign-off's gate simulation alone then passed 24 of 24 on the same netlist (run top-gatesim-22). The netlists are unchanged by the commit, but the partition's report now names a changed RTL file, so levels also reads ``changed since: rtl/port/egress_unloader.sv``.
- Power and IR: the workload with the real 10 ns pclk in its table phase fails at cycle 68,210 in both simulators on this machine, with an ``IN_UNDERRUN`` one lower than the bench expects, on the RTL and bench of commit 3fe97a2 as well, whose sign-off on the earlier machine passed both checks. The bench's other runs use the fast pclk and pass. The cause is not traced, so the top's static drop and power were not measured on top-route-22.
- sdc: the three pending 'tool:' items fail again, now at an offset of 196.5 ps, where top-route-21 had 146.4 ps.
- Setup +20.8 ps and hold +6.3 ps in every mode and corner; the clocks' slew at most 59.9 ps; mutants 87% over all and 90% in control logic (26 of 30, 18 of 20); coverage 99.5% of lines and 99.1% of branches; the bench 30.1 s in sign-off's simulator.

top-route-21
------------

top-route-21 (commit e208605) mends three of the misses of top-route-19 and top-route-20 (`Closure after the first full pass <closure.rst>`_, section "Hold as sign-off extracts the trunk, and spread local gates"): the repair stage repairs hold once more on an extraction that reads the trunk's wide wires at minimum width, as sign-off's does, and the trunk script copies every local gate whose flops lie more than 40 um apart. The third, the demapper and mapper budgets of the shift mode, is a fault of sign-off's (below). Sign-off's slack check alone (``signoff run --only slack``, 41 minutes at ``-j 4``) passes in every mode and corner:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2486 s
   setup/func/SS 0.04163 ns (at least 0), u_port1/cell_data[64] to u_cell_sprayer.plane_data[320]$_DFF_P_/D
   hold/func/FF 0.003801 ns (at least 0), u_egress_path.g_port[0].u_writer.push_newer[11]$_SDFF_PP0_/QN to u_egress_path.u_bank_pair0.g_bank[0].u_queue.data[1][157]$_DFFE_PP_/D
   hold/shift/FF 0.003801 ns (at least 0), the same path

The 37 partition scan pins that missed on top-route-20 now pass, and the worst hold is a path between the top's own registers, 1.2 ps inside the repair's 5 ps margin after the reroute.

The demapper and mapper budgets of the shift mode failed on top-route-19 with ``[-0.1468, 0.2532] ns against the mean clock arrival at SS``. In the run's timing facts the shift mode names a reference register for fab_clk (mean arrival 0.463 ns at SS) and for pclk (0.1468 ns), and none for the line clocks, which reach only partition pins at the top, exactly as in the functional mode. The functional mode, in which the line clocks have a period of their own, passes the same budgets against an arrival of 0. In the shift mode every clock has pclk's 10 ns period, and the offset of 0.1468 ns is exactly pclk's mean arrival, so sign-off counted the line clocks' ports from pclk's registers. The constraints set the line ports against the line clock with no reference pin, since there is no register to refer to, so they count from the clock pin. Those shift-mode budgets are the project's own (the locked limits name the functional mode only). Giving them ``against = "pin"`` in the top's configuration was refused by sign-off's lock check at the start of the first whole run of top-route-21 (``fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets``), so that run was stopped after 3 minutes and the setting taken out again. The two items stay in the pending list as a fault of the command, with flat timing in the shift mode in their place.

Whole run of top-route-21
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top-run`` (``signoff run --record -j 8``) on top-route-21 with the configuration and bench of commit d18f801 and the partition's second whole run in place, started on a build that needed no rebuilding. It ended after 3 h 13 min with ``SIGNOFF FAIL``: 25 checks passed, levels and goals are open on the pending list, and two checks failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3818 s
   PASS  power        12 of 12 items passed, 4185 s
   PASS  ir           2 of 2 items passed, 6571 s
   PASS  routing      5 of 5 items passed, 8694 s
   PASS  mutants      2 of 2 items passed, 8821 s
   FAIL  clocks       16 of 17 items passed, 10943 s
           fail pending/slew/*/TT: nothing fails under the pending row sar_top:clocks:slew/*/TT: remove the row
   FAIL  sdc          26 of 29 items passed, 10948 s
           fail input_delay/func: demap0_ctx[0], demap0_ctx[1], demap0_ctx[2] and 133 more: [-0.1464, 0.2536] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
           fail input_delay/shift: demap0_ctx[0], demap0_ctx[1], demap0_ctx[2] and 541 more: [-0.1464, 0.2536] ns against the mean clock arrival at SS (min at most 0, max at least 0.4) [open: tool: ...]
           fail output_delay/shift: map0_ctx[0], map0_ctx[1], map0_ctx[2] and 541 more: [0.1464, 0.5464] ns against the mean clock arrival at SS (min at most 0, max at least 0.4) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 11534 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail sar_port: build/signoff/sar_port.whole/report.json says OPEN [open: ...]
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 3.4385e+05 (at most 3.328e+05) [open: ...]
   SIGNOFF FAIL sar_top (not signed off): 25 passed; failed: clocks, sdc; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The clock-pin slew now passes (44.4 ps at worst at TT, against 60), so the only item of clocks that failed is the pending row, which had nothing left under it and is now removed. Hold passes in every mode and corner at +3.8 ps, and the levels check now fails only on the partition's own verdict, ``SIGNOFF OPEN`` on its die-area goal, since the partition's report judged this GDS.

New in this run, 136 demapper input bits of the functional mode, the first named ``demap0_ctx[0]``, are judged against a mean clock arrival of 146.4 ps at SS, where top-route-19 passed the same constraints with an arrival of 0. The offset is again exactly the run's pclk reference (``u_cfg_bridge.g_ready_sync[0].u_ready_sync.q``, 0.146394 ns). The run's timing and audit facts for ``demap0_ctx[0]`` and ``demap1_ctx[0]`` are the same line for line (the same two input delays against their own line clock, clocked before and after the exceptions), and neither line clock has a sink or a reference register in the run. We could not find what leads sign-off to pclk's registers for these bits, and the item stands in the pending list as a fault of the command beside the two shift-mode items, with flat timing in their place. The audit ended 3 h 2 min into the run, about 15 minutes earlier than on top-route-19.

=====================================  ===========================  ===========================
Figure                                 top-route-19 (whole run)     top-route-21 (whole run)
=====================================  ===========================  ===========================
setup, every mode and corner           +34.9 ps                     +41.6 ps
hold, every mode and corner            -32.7 ps (shift, FF)         +3.8 ps
clock-pin slew at TT                   78.7 ps, 5 pins over 60      44.4 ps
skew of the registers (sign-off)       64.8 ps                      70.9 ps
power of the workload at TT            63.4 mW (partitions at 0)    200.4 mW (partitions stated)
static drop VDD / VSS                  0.68 / 0.95%                 1.36 / 1.37%
placed cells                           130,897                      133,732
mutants, all / control                 27/30, 15/20                 27/30, 15/20
bench, twelve runs                     51 s                         51 s
failed checks                          slack, clocks, sdc, levels   clocks (stale row), sdc
run time                               3 h 55 min                   3 h 13 min
=====================================  ===========================  ===========================

The drop now enters each partition at the 34.213 mW of its own whole run and meets the top's 1.5% share on both rails (9.53 mV at ``u_port0`` on VDD, 9.61 mV at ``u_port2`` on VSS), the same as the IR check alone gave on top-route-18. The mutation figures are those of the bench of commit d18f801; the checks added after it for the control-logic survivors catch 19 of 20 in sign-off's mutation check run alone on the new bench (`the bench record <bench.rst>`_, section "Control-logic survivors of both draws"). DRC ran in the windows that sign-off draws, and LVS traced the metal and vias to the cells' pins, as before.

top-route-19
------------

``signoff run signoff/sar_top.toml --record -j 8`` (``make signoff-top-run``) on top-route-19, the layout of commit 4893c96, with the partition of port-route-10 and its whole sign-off's report in place, started at the beginning of the session on a build that needed no rebuilding. It is the first whole run of the top that ended: its constraint audit ran from about 75 minutes into the run, every check that depends on it (clocks, sdc, constrained, exceptions) had its verdict at 3 h 17 min, and the routing check ended last, at 3 h 55 min. The verdict is ``SIGNOFF FAIL``, on slack, clocks, sdc and levels, with the die-area goal open. The lines of the checks, as the run printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 101 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 208 s
   PASS  bench        24 of 24 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  grid         7 of 7 items passed, 824 s
   PASS  placement    4 of 4 items passed, 1078 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  crossings    12 of 12 items passed, 2321 s
   PASS  rtl          6 of 6 items passed, 2651 s
   PASS  gatesim      24 of 24 items passed, 3235 s
   PASS  macros       11 of 11 items passed, 3699 s
   PASS  electrical   13 of 13 items passed, 3796 s
   PASS  parasitics   3 of 3 items passed, 3807 s
   PASS  corners      11 of 11 items passed, 3816 s
   FAIL  slack        38 of 42 items passed, 3818 s
   PASS  lvs          7 of 7 items passed, 4161 s
   PASS  power        12 of 12 items passed, 4276 s
   PASS  ir           2 of 2 items passed, 5999 s
   PASS  mutants      2 of 2 items passed, 7694 s
   PASS  drc          3 of 3 items passed, 11330 s
   PASS  exceptions   3 of 3 items passed, 11832 s
   FAIL  clocks       14 of 16 items passed, 11839 s
   PASS  constrained  19 of 19 items passed, 11842 s
   FAIL  sdc          27 of 29 items passed, 11848 s
   PASS  routing      5 of 5 items passed, 14078 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sar_top (not signed off): 24 passed; failed: slack, clocks, sdc, levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The failing items:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 3818 s
           fail hold/func/FF: -0.009513 ns (at least 0), scan_in[39] to u_port1/scan_in[7]; 13 of 71959 endpoints miss, by 0.04194 ns in all
           fail hold/shift/SS: -0.01144 ns (at least 0), scan_in[15] to u_cfg_bridge.g_ready_sync[1].u_ready_sync.meta$_DFF_P_/SI; 1 of 71969 endpoints miss, by 0.01144 ns in all
           fail hold/shift/TT: -0.022754 ns (at least 0), scan_in[15] to u_cfg_bridge.g_ready_sync[1].u_ready_sync.meta$_DFF_P_/SI; 1 of 71969 endpoints miss, by 0.02275 ns in all
           fail hold/shift/FF: -0.032742 ns (at least 0), scan_in[15] to u_cfg_bridge.g_ready_sync[1].u_ready_sync.meta$_DFF_P_/SI; 14 of 71969 endpoints miss, by 0.07468 ns in all
   FAIL  clocks       14 of 16 items passed, 11839 s
           fail slew/func/TT: 78.738 ps (at most 60), u_egress_path.g_port[2].u_writer.first_addr_q[8]$_DFFE_PP_/CLK; 5 of 31697 pins over
           fail slew/shift/TT: 78.738 ps (at most 60), u_egress_path.g_port[2].u_writer.first_addr_q[8]$_DFFE_PP_/CLK; 5 of 31697 pins over
   FAIL  sdc          27 of 29 items passed, 11848 s
           fail input_delay/shift: demap0_ctx[0], demap0_ctx[1], demap0_ctx[2] and 541 more: [-0.1468, 0.2532] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
           fail output_delay/shift: map0_ctx[0], map0_ctx[1], map0_ctx[2] and 541 more: [0.1468, 0.5468] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)

What passed, with its figures: setup +34.9 ps in every mode and corner and, apart from the items above, hold; the 24 bench runs (51 s in all, against the 40 s that gate simulation and mutants want); coverage; equivalence; crossings; gate simulation; LVS (traced); DRC in 697 of 3,484 windows; the grid; mutants 27 of 30 and 15 of 20 in control logic (one equivalent), the survivors of commit f651579; the constraint audit's exceptions and constrained checks. The power and IR checks passed (63.4 mW), but the power report enters the four partitions at 0 W (``u_port0`` to ``u_port3`` all 0.0 in the instance table), since the power check takes a hardened block's power from Liberty and ``power.macro_mw`` only, not from the partition's report. Its drop, 0.68% on VDD and 0.95% on VSS, is that of the top's own cells; with the partitions at their 34.213 mW, sign-off's IR check of top-route-18 read 1.36% and 1.37%. The top's configuration now states that power (``power.macro_mw.sar_port``), so the next whole run counts it.

- Hold in shift at the pclk flops: see "Hold at the partitions' scan pins" below; top-route-20 fixes it.
- Hold at FF at the partitions' scan pins: see the same section; not fixed.
- Clock slew at TT: five clock pins of the top's bank writers read up to 78.7 ps against sign-off's 60 ps for ASAP7 at TT. The flow repairs slew against the library's limits at SS and FF and does not hold the clock pins to 60 ps at TT. Not worked on yet.
- Port budgets in shift: in the shift mode sign-off finds the mean clock arrival of each line clock at its registers 146.8 ps after the point from which the constraints count the demapper and mapper budgets, while the functional mode passes the same budgets. The line clocks have no registers at the top, and the top's constraints name no reference register for them, so the budgets count from the clock's source. Why the shift mode's mean arrival differs has not been worked out.
- Levels: ``fail sar_port: no run of its own has judged this GDS``. The partition's whole run of port-route-10 judged its GDS before the merge ran again (make follows the GDS by file times, and a fresh checkout makes the merge script newer than the GDS); the layout was the same, but the merge wrote new time stamps into the file, so its bytes differ. The merge now writes no time stamps. The partition's verdict is ``SIGNOFF OPEN`` on its die-area goal in any case, which leaves this check open at best.
- The routing check passed (5 of 5 items) and noted that nets with a non-default rule were held to the LEF's spacing, not to the rule's.

Time of the constraint audit
----------------------------

The whole runs of top-route-9 and top-route-18 never ended because of sign-off's constraint audit, which serves clocks, sdc, constrained and exceptions. It traces the paths of every port bit in turn, once with the path exceptions held back and once with them, and the top has 2,391 port bits. On top-route-18 an ``--only sdc`` run wrote 1,288 entries of the functional mode in 80 minutes, at an even pace across the APB, demapper, reset, mapper and plane bits, so no group of ports stood out as slow.

To find what the time goes into, we loaded top-route-18 in a timing session of our own as the audit loads it (the SS libraries, the partitions' SS models, the routed database, the SS parasitics and the functional constraints, with and without the path exceptions) and timed one search of the paths from or to single ports:

=====================================  ================================  =============================  ==========================
Search, top-route-18                   functional, exceptions held back  functional, with exceptions    shift, held back
=====================================  ================================  =============================  ==========================
from an input bit (plane, APB, demap)  5.0 to 6.2 s                      3.6 to 5.3 s                   1.4 to 2.6 s
from ``scan_en``                       14.4 s                            8.5 s                          not timed
to an output bit                       at most 20 ms                     at most 20 ms                  not timed
=====================================  ================================  =============================  ==========================

A search to a pin visits that pin only, but a search from a pin visits every timing endpoint of the design and the arrivals stored there, whatever the port's own fan-out (two endpoints for a plane bit). The top has 109,381 endpoints in the functional mode, and 73,200 with ``scan_en`` held at 0: 36,181 of them are the scan enable pins of the top's flops and clock gates. The functional constraints gave ``scan_en`` and ``scan_in`` an input delay against each of the ten clocks, so each of those pins held the arrivals of ten clocks. With ``scan_en`` held at 0 a search from a plane bit took 1.9 s instead of 4.2 s. Holding it is not an option in the functional mode, since the scan enable must reach its pins within the 5 ns bound there, so the scan enable is now timed from fab_clk alone. The bound (``set_max_delay`` from the scan ports) replaces the clocks' relation on every path from it, so one reference gives the same slack as ten. In the same session, with the scan inputs moved to fab_clk as well, a search from a plane or demapper bit took 1.7 to 2.2 s instead of 4.1 to 4.7 s, and sign-off's early check of the top's constraints passes with the change. top-route-19 was built with both moved; top-route-20 times the scan inputs from every clock again (see "Hold at the partitions' scan pins"), which costs little, since each scan input reaches one flop of each chain.

In the whole run of top-route-19 the functional mode's audit wrote its first pass of 4,639 entries in about 62 minutes and its second in about 58, where top-route-18's had written 1,288 in 80 minutes, and the shift mode's 6,308 and 5,228 entries in about 60 and 55 minutes. Both audits ended 3 h 17 min into the run. The shift mode was already the faster, because ``scan_en`` is held at 1 there and its pins are not endpoints.

Hold at the partitions' scan pins
---------------------------------

The shift-mode misses of top-route-19 came from its own constraint change. The flow repairs hold in the functional mode only, and there the scan inputs had been timed from every clock, so hold repair padded each chain head against its own clock for shift too. Timed from fab_clk alone, ``scan_in[15]`` met the pclk flops at the head of its chain only as a crossing, which has no hold check, and the buffers in front of them were left out. top-route-20 times the scan inputs from every clock again and keeps only the scan enable on fab_clk. Sign-off's slack check alone (``--only slack``) on top-route-20 then passes the shift mode at SS and TT, and still fails at FF in both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 1992 s
           fail hold/func/FF: -0.0126 ns (at least 0), scan_in[44] to u_port1/scan_in[12]; 37 of 71972 endpoints miss, by 0.05398 ns in all
           fail hold/shift/FF: -0.0126 ns (at least 0), scan_in[44] to u_port1/scan_in[12]; 37 of 71969 endpoints miss, by 0.05398 ns in all

The flow's final report gave hold at FF +10.3 ps on the same layout, and flat timing +9.7 ps. We timed the path in the router's timer at FF, with the partition's FF model, once on the flow's parasitics and once on sign-off's. The data arrive alike (119.8 and 117.1 ps), but the clock reaches ``u_port1/fab_clk`` at 163.9 ps with the flow's parasitics and at 197.4 ps with sign-off's, and the slack is +23.9 and -12.5 ps. The difference lies in the trunk's wide wires:

=========================================  ==================  ==================
``trunk_u_gate_port1_1_net``, one extraction  flow (router)      sign-off
=========================================  ==================  ==================
wire capacitance                           36.8 fF             20.1 fF
total resistance                           719 ohm             2,371 ohm
delay of the buffer that it loads          31.8 ps             43.6 ps
=========================================  ==================  ==================

Both extractions read the same DEF, the same rules file and the same via resistances (the flow's database carries the platform's via figures, and sign-off sets the same ones before it extracts). The net runs about 170 um on M6 under the trunk's rule of 0.16 um wide wires, five times the layer's 0.032 um. At the platform's 11.9 ohm per um of a minimum M6 wire, 170 um come to about 2,000 ohm at the minimum width and about 400 ohm at 0.16 um. The router's extraction gives the wide wire its width; sign-off's gives it the resistance of a minimum-width wire, with a minimum wire's capacitance. Every trunk net is extracted that way in sign-off, so the partition pins' clock is 33.5 ps later there at FF, and the hold of every path that ends at a partition input from the top's ungated logic is judged that much tighter than the flow repaired it.

We first took the difference for missing via resistance and gave the flow's extraction the platform's via figures (commit b5311eb). The partition then came out the same, byte for byte, because the flow's database already held them, and the change was taken back. A wider trunk wire is what the requirements and the plan ask for, and sign-off's extraction does not see it, so the miss stands as a fault of the command in the pending list, with flat timing on the router's extraction (+10.3 ps at FF in the functional mode, +9.7 ps in shift) as the own check that stands in. Giving the trunk minimum-width wires, or repairing hold against sign-off's parasitics by an ECO on the routed top, would remove the miss, and neither has been done.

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
