Whole sign-off of the partition
===============================

port-route-18, visits that count words in the pool
--------------------------------------------------

port-route-18 is the partition whose visits count every accepted word and whose cell reads search the write pool (P3 and Q2 of the design review, `Counting words in the write pool <pool_reads.rst>`_), built at commit 85d4f26. The whole run (``make signoff-port-run``, ``-j 6``, beside the hand-off and the top's own checks) used the configuration of commit 9ee4a3b, whose extra bench ran ``late_count`` but not yet ``pool_read``:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 769 s
   PASS  bench        17 of 17 items passed, 1043 s
   PASS  slack        45 of 45 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1982 s
   PASS  power        5 of 5 items passed, 2880 s
   PASS  ir           2 of 2 items passed, 3174 s
   PASS  gatesim      24 of 24 items passed, 3261 s
   PASS  sdc          22 of 22 items passed, 3664 s
   FAIL  mutants      1 of 2 items passed, 3971 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 2 (all): rtl/port/ctx_buffer.sv:211: u_ingress.u_buffer.place_enqueue stuck at 1 in 'place_enqueue && (pool_addr[e] == place_addr)', in the logic of u_ingress.u_buffer.superseded
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 34207 (at most 24020)
   SIGNOFF FAIL sar_port (not signed off): 26 passed; failed: mutants; open: goals

Survivor 2 is new. With ``place_enqueue`` stuck at 1 in the supersede compare, an entry whose slot equals that of the place stage's registers loses its live bit although no word was placed, for instance the entry just loaded in the cycle after its own placement. Only a read of that word from the pool shows it, and in the run's benches only ``sram_bunch`` reads from the pool, twice. ``pool_read``, written for the pool reads and merged after this run had started (commit b3c6402), makes 64 of them; it joined the extra bench of both configurations (commit 3ad90f9), and the mutation check was run again on its own with it. The other four survivors of the draw over all modules and the three of the control draw are those of port-route-16.

A first whole run of this layout failed crossings on the fab reset's entry, which still named the commit order FIFO's registers and not the pool's live bits and read flag (commit 9ee4a3b), and was stopped after 17 minutes.

The mutation check was run twice more on its own (``signoff run --only mutants``, ``-j 4``), with ``pool_read`` in the extra bench (commit 3ad90f9) and then with ``pool_drop`` too (commit 36c69a7). Both times it caught 25 of 30 and 17 of 20, with the same survivors. The check mutates the synthesized netlist one bit at a time, and survivor 2 is the placement term of one entry's compare only, entry 29, which the pool fills only once entries 0 to 28 are taken. No run comes near: the pool held at most 12 to 13 entries in ``pool_drop``, 10 in ``queue_hold`` and 13 in 40 periods of ``sram_bunch`` (a probe on the netlist's ``pool_free`` in a scratch build of the second simulator's bench). ``pool_drop`` fails in the project's simulator on a copy of the RTL where every entry's compare ignores the placement, so it covers the case as written in the RTL, but not this mutant. Filling the pool past 29 entries is possible within the burst rule (the plan's bound is 37) but needs bunches near that bound, which no run builds. The survivor stands, and the partition's mutation figure is open (pending row sar_port:mutants:all).

==========================  ====================  ====================
Figure                      port-route-16         port-route-18
==========================  ====================  ====================
synthesized cells           70,087                70,222
die                         186.03 um square      184.95 um square
setup, worst (ps)           +55.5                 +19.9
hold, worst (ps)            +11.0                 +9.4
power (mW)                  37.115                36.441
static IR drop              0.32%                 0.38% on each rail
lines, branches covered     99.4%, 99.3%          99.0%, 98.7%
mutants, all and control    26 of 30, 17 of 20    25 of 30, 17 of 20 (whole run)
bench payload (Gb/s)        422.58                422.62
run time at ``-j 6``        89 min                66 min
==========================  ====================  ====================

The worst setup path runs from the cell read's SRAM select (``read_on_q``) through the pool search to the pool word register (``pool_data``).

port-route-16, the write pool
-----------------------------

port-route-16 is the partition with the write pool, the calendar pages in flops and the placement that keeps consecutive words of a context apart (F8 of the design review, `Ingress write pool <write_pool.rst>`_), built at commit 9b47a4c. The whole run (``make signoff-port-run``, ``-j 6``) used the configuration of commit 98f4886 and the bench of commit 05db075, whose extra bench ran ``sram_bunch`` on port 0. It took 89 min and ended ``SIGNOFF OPEN``, with every check passed but the die-area goal:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 366 s
   PASS  bench        17 of 17 items passed, 1264 s
   PASS  coverage     3 of 3 items passed, 2282 s
   PASS  slack        45 of 45 items passed, 2303 s
   PASS  power        5 of 5 items passed, 2910 s
   PASS  ir           2 of 2 items passed, 3440 s
   PASS  gatesim      24 of 24 items passed, 3772 s
   PASS  mutants      2 of 2 items passed, 4658 s
   PASS  sdc          22 of 22 items passed, 5324 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 34607 (at most 24020)
   SIGNOFF OPEN sar_port (not signed off): 27 passed; open: goals

A first whole run of the same layout failed the crossing check (``u_ingress.u_buffer.held_valid: matches no crossing``), because the fab reset's entry still named the write registers of the first form of the pool, and was stopped; the entry was corrected in commit 98f4886. An earlier start was stopped too, because it read the bench while run ``late_count`` was being added and the bench did not build.

==========================  ====================  ====================
Figure                      port-route-13         port-route-16
==========================  ====================  ====================
synthesized cells           49,464                70,087
die                         165.51 um square      186.03 um square
setup, worst (ps)           +42.7                 +55.5, pool head to SRAM 1's data
hold, worst (ps)            +10.5                 +11.0
power (mW)                  34.86                 37.115
static IR drop              0.41%                 0.32% on each rail
lines, branches covered     99.4%, 98.9%          99.4%, 99.3%
mutants, all and control    26 of 30, 19 of 20    26 of 30, 17 of 20
bench payload (Gb/s)        422.5                 422.58
run time at ``-j 6``        42 min                89 min
==========================  ====================  ====================

The run took twice as long as the last one, beside the top's layout build, the hand-off, a CI run and the top's mutation check. The mutation survivors are the ingress calendar's round counter bit 7 inverted in its next value, a bit of the drop-count synchronizer, the fab reset synchronizer's release gate, ``op_request`` in ``egress_admit``, and in the control draw the reader's same-bank test, the pool's link for SRAM 2 made on every push (which rewrites the next pointer of SRAM 2's tail when a word for another SRAM arrives; the next word for SRAM 2 writes it again before it is read, so the pins never show it), and a bit of the cell read's block step. Why the calendar's bit and the block step survive was not traced.

port-route-13, the write hold and the read stop
-----------------------------------------------

port-route-13 is the partition with the hold on ingress arrivals, 8-word write queues, a 32-word ingress FIFO and the egress FIFO's read side stopped on a register (F1 and F7 of the design review), built at commit f20120d; its configuration and bench are those of commit cc5e19b. A first whole run failed the design check at once: with ``rate_mix`` and ``size_mix`` on the bench's list it had 14 runs, and sign-off allows twelve. They are now an extra bench of both levels, which the coverage and mutation checks run. The second run took 42 min at ``-j 6``:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 239 s
   PASS  bench        17 of 17 items passed, 997 s
   PASS  slack        45 of 45 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  gatesim      24 of 24 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  mutants      2 of 2 items passed, 2534 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN sar_port (not signed off): 27 passed; open: goals

=======================  ==================================  ==================================
Figure                   port-route-11                       port-route-13
=======================  ==================================  ==================================
setup slack              +73.4 ps (func SS)                  +42.7 ps (func SS)
hold slack               +11.0 ps (FF)                       +10.5 ps (FF)
power, IR drop           34.73 mW, 0.35%                     34.86 mW, 0.41% (VSS)
coverage                 99.4% of lines, 98.9% of branches   99.4% of lines, 98.9% of branches
mutants                  90% over all, 95% in control logic  87% over all, 95% in control logic
bench                    24.7 s, 422.48 Gb/s                 29.5 s, 422.48 Gb/s
die                      24,778 um2, 157.41 um square        27,394 um2, 165.51 um square
synthesized cells        43,624                              49,460
router markers, DRC      0 and 0                             0 and 0
=======================  ==================================  ==================================

The die-area goal (24,020 um2) stays open with the figure and cause in the pending list. The mutation check drew one new survivor, in the hold's compare, which Bench on the RTL lists with its reason; the other three are those of port-route-11.

port-route-11, the RTL mends after the layout
---------------------------------------------

port-route-11 is the partition with the mends of faults F3 to F6 (design review, section "Faults found at the pins after the layout"), built at commit e19b73c on a new machine. Its first whole run failed gate simulation in all 24 runs at cycle 0, with ``mapper 2 context 122 word 0: word for an egress context that is not enabled``: the bench's mapper monitor had just begun to take the word shown at the first tx edge of a reset, and in gate simulation from random and all-ones states the tx reset holds from time 0, so that edge shows whatever the flops start with. The monitor now takes that word only when the port ran at the edge before (commit 2e1c586 is the bench of the second run), and sign-off's gate simulation alone then passed 24 of 24. The second whole run, on the same layout, took 34 min at ``-j 6``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 819 s
   PASS  bench        17 of 17 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  clocks       22 of 22 items passed, 1866 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN sar_port (not signed off): 27 passed; open: goals

=======================  ==================================
Figure                   port-route-11
=======================  ==================================
setup slack              +73.4 ps (func SS)
hold slack               +11.0 ps (FF)
power, IR drop           34.73 mW, 0.35%
coverage                 99.4% of lines, 98.9% of branches
mutants                  90% over all, 95% in control logic
bench                    24.7 s in sign-off's simulator, 422.48 Gb/s
die                      24,778 um2, 157.41 um square (goal 24,020, pending)
synthesized cells        43,624
router markers, DRC      0 and 0
=======================  ==================================

The four survivors of the mutation check are the drop-count synchronizer bit, the release gate of the fab reset synchronizer, ``op_request`` in ``egress_admit`` and the reader's same-bank test, all listed with their reasons in Bench on the RTL.

port-route-10 on the merge without time stamps
----------------------------------------------

The top's whole run of top-route-19 failed its check of levels because the partition's report named an earlier merge of the same layout, whose GDS held other time stamps. The merge now writes none, so we ran the partition's whole sign-off again on port-route-10 (``make signoff-port-run``, ``-j 6``, configuration of commit 246693b), this time alone for its first hour and beside the top's build and sign-off checks for the rest. It took 89 minutes and gave the same verdict and figures as before:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2805 s
   PASS  ir           2 of 2 items passed, 3970 s
   PASS  gatesim      24 of 24 items passed, 4067 s
   PASS  drc          3 of 3 items passed, 4106 s
   PASS  mutants      2 of 2 items passed, 4743 s
   PASS  clocks       22 of 22 items passed, 5373 s
   PASS  sdc          22 of 22 items passed, 5374 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24863 (at most 24020)
   SIGNOFF OPEN sar_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +53.4 ps and hold +10.2 ps in every mode and corner, the workload's power 34.21 mW, the drop 0.345% on VDD and 0.449% on VSS, coverage 99.4% of lines and 98.9% of branches, mutants 27 of 30 and 17 of 20 in control logic with the same three survivors, and the bench's twelve runs took 47 s. The partition's layout was then built again by the flow of commit e208605, whose new steps apply only to a level with wide wires, and its ``6_final.odb``, DEF, GDS, abstract and timing models came out byte for byte the same, so this report stands for the partition inside top-route-21.

port-route-10
-------------

``signoff run signoff/sar_port.toml --record -j 6`` on port-route-10 (the layout of commit ad39780, the same DEF, netlist and GDS at commit 755e740), 64 minutes beside the top's builds. Every check passed but the die-area goal, which is on the pending list:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 980 s
   PASS  electrical   13 of 13 items passed
   PASS  power        5 of 5 items passed, 2461 s
   PASS  ir           2 of 2 items passed, 2879 s
           drop/VDD: 0.34529 % (at most 0.5), 2.42 mV at u_egress_pacer.u_state.u_mem (152.38, 72.864)
           drop/VSS: 0.44871 % (at most 0.5), 3.14 mV at memory_clock_1 (141.912, 87.48)
   PASS  gatesim      24 of 24 items passed, 3398 s
   PASS  mutants      2 of 2 items passed, 3797 s
           all: 90 % (at least 85), 27 of 30 caught
           control: 85 % (at least 70), 17 of 20 caught
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 24863 (at most 24020)
   SIGNOFF OPEN sar_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==============  ==============  ==============
Figure                        port-route-5    port-route-9    port-route-10
============================  ==============  ==============  ==============
setup, every mode and corner  +90.1 ps        not recorded    +53.4 ps
hold                          +9.5 ps         not recorded    +10.2 ps
power, workload at TT         33.05 mW        not recorded    34.21 mW
static drop VDD / VSS         0.365%          0.577 / 0.605%  0.345 / 0.449%
coverage, lines / branches    99.3 / 98.5%    not recorded    99.4 / 98.9%
mutants, all / control        26/30, 17/20    not recorded    27/30, 17/20
verdict                       PASS            FAIL (ir)       OPEN (goals)
============================  ==============  ==============  ==============

The survivors are the release gate of the ingress FIFO's fab-side reset (``test_mode`` inverted), bit 5 of the rx drop count's synchronizer and the admission's request kill, as listed in `the bench record <bench.rst>`_. DRC ran on 52 of the die's 256 windows, and 28,036 markers lie in 12 rules that stock blocks break too. Paths through the memories and the power are estimates, since the memories have typical views only. The bench's twelve runs took 44 s against the 40 s that gate simulation and mutants want. ``--record`` wrote the run's 17 figures to ``runs/signoff.csv``.

port-route-9
------------

The same run on port-route-9 (commit 40547f1) ended ``SIGNOFF FAIL`` on the static drop alone, at a clock buffer pair at the end of a row stub beside the register file (see `the closure record <closure.rst>`_); 26 checks passed and the goal was open. Its figures were taken back out of ``runs/signoff.csv``.

port-route-7
------------

``signoff run signoff/sar_port.toml --record -j 6`` on port-route-7 (the layout of commit 9b3fa7c), beside the top's builds. It failed the electrical check at the slow corner, at eight pins of one net:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   _44757_/A                               0.320000    0.352996   -0.032996 (VIOLATED)
   _47949_/A                               0.320000    0.346412   -0.026412 (VIOLATED)
   ...
   _44756_/Y                               0.320000    0.344811   -0.024811 (VIOLATED)

Slack, equivalence, crossings, LVS, structure, placement, macros and the grid passed. The run's report was lost before the other checks were read, and its figures were not recorded. The net is ``test_mode`` inverted by an ``INVx1`` and taken to seven ``NAND2x1`` over 90 um. The routed repair's timer gives a net held constant by case analysis no slew (0 ps at the inverter's output, 67 ps at a load), so no slew margin reached it: at 25 percent (commit 848726e, port-route-8) the repair still found no net to mend, and sign-off's electrical check read the same eight pins. The repair now lifts the case analysis on ``test_mode`` while it mends slew and capacitance (commit 40547f1), which sized the inverter up, and ``signoff run --only electrical`` on port-route-9 passed (13 of 13 items, worst slew slack +105.8 ps at the slow corner).

port-route-6
------------

``signoff run signoff/sar_port.toml --record -j 6`` on port-route-6 (the partition with clock gates inferred and the W1 and W2 fixes, layout of commit c774a18, configuration and bench of commit 0645af1), 67 minutes beside the top's builds. It failed in gate simulation and left the die-area goal open; every other check passed.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3633 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 9 errors, after: ERROR cycle 17654: port 2 context 18 seq 1: payload byte 32 is 26, expected stream byte 144 (41)
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 8 errors, after: ERROR cycle 17650: port 1 context 18 seq 1: payload byte 32 is 0c, expected stream byte 144 (7f)
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL sar_port (not signed off): 26 passed; failed: gatesim; open: goals

Setup +43.8 ps, hold +11.7 ps, power 34.26 mW, and the static drop, coverage, mutants, DRC and LVS passed. The gate simulation found a fault of the W1 fix: its ring-row turn record had no reset, and the RTL bench fails the same way from a random start. The record is cleared at reset since commit 62682f2 (see `the closure record <closure.rst>`_). The figures that ``--record`` wrote to ``runs/signoff.csv`` were taken back out, since the run failed.

port-route-5, recorded
----------------------

``signoff run signoff/sar_port.toml --record -j 6`` on port-route-5 (the layout of commit 24dd236; configuration and bench of commit 94b37a9), 73 minutes beside the top's rebuild and an experiment. It is the partition's sign-off: every check passes or has nothing to judge.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 1045 s
   PASS  electrical   13 of 13 items passed, 1416 s
   PASS  parasitics   3 of 3 items passed, 1422 s
   PASS  corners      11 of 11 items passed, 1427 s
   PASS  slack        45 of 45 items passed, 1430 s
   PASS  crossings    9 of 9 items passed, 1769 s
   PASS  routing      5 of 5 items passed, 2086 s
   PASS  bench        17 of 17 items passed, 2204 s
   PASS  rtl          7 of 7 items passed, 2246 s
   PASS  macros       11 of 11 items passed, 2343 s
   PASS  coverage     3 of 3 items passed, 2901 s
   PASS  power        5 of 5 items passed, 3330 s
   PASS  ir           2 of 2 items passed, 3708 s
   PASS  drc          3 of 3 items passed, 3908 s
   PASS  exceptions   3 of 3 items passed, 3933 s
   PASS  clocks       22 of 22 items passed, 3935 s
   PASS  constrained  19 of 19 items passed, 3936 s
   PASS  sdc          22 of 22 items passed, 3937 s
   PASS  gatesim      24 of 24 items passed, 4022 s
   PASS  mutants      2 of 2 items passed, 4387 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sar_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the port-route-5 run below stand unchanged (setup +90.1 ps, hold +9.5 ps at FF, IR 0.365%, power 33.05 mW, coverage 99.3% and 98.5%, mutants 26 of 30 and control 17 of 20). DRC ran on 52 of the die's 256 windows, the draw that sign-off makes, and found none of the judged rules broken (27,174 markers lie in 14 rules that stock blocks break too). The partition's GDS was written again from the same routed DEF by a make run of the top 16 minutes into this run, after LVS had read it and before DRC did, because its database was newer than the file. The survivors are the four below, with three in the control draw.

The bench was the twelve runs of commit 94b37a9. The longer congestion run that came after it (commit 179cb48) has not been run in the partition's sign-off.

port-route-5
------------

``signoff run signoff/sar_port.toml`` on port-route-5 (commit 24dd236, the release gates and the slew repair; configuration of commit 9ea2f92), 80 minutes beside other runs. 26 checks pass, among them slack in every mode and corner, gate simulation (24 of 24 runs), mutants, power, IR and DRC:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1148 s
   FAIL  crossings    8 of 9 items passed, 1250 s
           fail unlisted/func: 212 crossings with no [[crossing]] entry: rx_rst_n (asynchronous) to
           u_ingress.u_cdc.write_ptr[4] (rx_clk), rx_rst_n (asynchronous) to u_ingress.u_table.issue_valid
           (fab_clk), tx_rst_n (asynchronous) to u_egress_unloader.read_ptr[4] (tx_clk) and 2 more
   PASS  bench        17 of 17 items passed, 2676 s
   PASS  power        5 of 5 items passed, 3656 s
   PASS  drc          3 of 3 items passed, 3829 s
   PASS  ir           2 of 2 items passed, 4076 s
   PASS  gatesim      24 of 24 items passed, 4228 s
   PASS  mutants      2 of 2 items passed, 4736 s
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 1.3571e+05, recorded as 1.5447e+05 (within 0.02)
           fail exceptions: 19, recorded as 18 (within 0.02)
           fail setup_slack_ns: 0.090136, recorded as 0.060761 (within 0.0188)
   SIGNOFF FAIL sar_port (not signed off): 26 passed; failed: crossings, record

The release gates made the assertion of the rx and tx resets, and of the synchronized rx reset into the ingress FIFO's fab side, reach registers without a flop between, which the crossing entry for the fab reset's assertion did not name. The entry now names all four, with the reason that the reset synchronizer bench supports; ``--only crossings`` then passes (9 of 9 items, 317 s). The record check compares with the figures recorded from port-route-3: the new disabled arc is one more exception, and setup improved from +60.8 to +90.1 ps once the reset paths through the test bypass were gone. A whole run with ``--record`` has not been repeated, so the partition is not signed off.

=======================  ==================================
Figure (port-route-5)    Value
=======================  ==================================
setup slack, worst       +90.1 ps
hold slack, worst        +9.5 ps
clock latency, mean      249.1 ps
clock skew (sign-off)    25.0 ps
port skew                11.0 ps
clock slew, worst (TT)   32.6 ps
power (workload)         33.05 mW
static IR drop           0.365% (2.6 mV), limit 0.5%
lines and branches       99.3% and 98.5%
mutants                  26 of 30 (86.7%), control 17 of 20
synthesized cells        40,953
=======================  ==================================

The survivors are a mutant of the new release gate (``test_mode`` inverted in ``stage[1] | test_mode`` in ``u_ingress.u_cdc.u_fab_reset``, which releases that reset two edges early), a stuck drop-count synchronizer bit, ``record_accept`` stuck at 1 and an inverted ``op_request`` in ``egress_admit``.

port-route-3
------------

``signoff run signoff/sar_port.toml --record`` on port-route-3 (the layout of commit 6270e92, with the banks' model named for the top bench), 53 minutes with other work on the machine. The bench was the workload run alone, as the partition's design description then listed it; the configuration now lists all twelve runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  macros       11 of 11 items passed, 219 s
   PASS  bench        6 of 6 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  crossings    9 of 9 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 676 s
   PASS  corners      11 of 11 items passed, 681 s
   PASS  slack        48 of 48 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  routing      5 of 5 items passed, 1213 s
   PASS  gatesim      2 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1464 s
   FAIL  mutants      1 of 2 items passed, 1572 s
   PASS  power        5 of 5 items passed, 2645 s
   PASS  ir           2 of 2 items passed, 2807 s
   PASS  exceptions   3 of 3 items passed, 3190 s
   PASS  clocks       22 of 22 items passed, 3191 s
   PASS  constrained  19 of 19 items passed, 3191 s
   PASS  sdc          22 of 22 items passed, 3192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sar_port (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The only failure is the mutation check: 20 of 30 mutants over all the partition's modules were caught by the workload run alone (control logic 16 of 20, 80%, passes). Rerun with all twelve bench runs (``--only bench,coverage,mutants``), it caught 22 of 30 (73.3%, at least 85):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 470 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           survivor 4:  rtl/port/ingress_calendar.sv:97  phase_next[7] inverted
           survivor 6:  rtl/port/egress_reader.sv:125  u_release_queue.head[14] stuck at 1
           survivor 7:  rtl/port/port_config.sv:125  u_freed_queue.rst_n stuck at 1 as the counter clear
           survivor 10: rtl/common/sar_sync.sv:10  g_drop_sync[5].u_drop_sync.q stuck at 0
           survivor 14: rtl/common/sar_reset_sync.sv:21  u_rx_reset.rst_in_n stuck at 0 in the test-mode bypass
           survivor 21: rtl/port/ingress_context_table.sv:595  record_accept stuck at 1
           survivor 24: rtl/port/egress_admit.sv:184  op_request inverted in '!op_request'
           survivor 27: rtl/port/egress_pacer.sv:171  init_addr[2] stuck at 1 in 'init_addr != '1'

Figures of the whole run:

=======================  ==================================
Figure                   Value
=======================  ==================================
setup slack, worst       +60.8 ps (fab_clk, SS)
hold slack, worst        +10.7 ps (FF)
clock latency, mean      242.8 ps
clock skew (sign-off)    26.2 ps
port skew                8.5 ps
clock slew, worst        31.5 ps
power (workload)         33.1 mW, 23.8 of it in the memories
static IR drop           0.33% (2.3 mV), limit 0.5%
lines and branches       97.1% and 95.3%
placed cells             58,061 (41,167 synthesized)
router markers, DRC      0 and 0 (26,225 markers of rules that stock blocks break)
=======================  ==================================

Notes that bound what was checked: the kit has no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no device; the memories are black boxes with typical timing only, so paths through them are estimates; the DRC deck ran on 52 of 256 windows; three compare points of the RTL check rest on 20,000 random cycles; and the crossing entry for the fab reset's asynchronous assertion is taken on its reason.
