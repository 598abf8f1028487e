Runs
====

Every run at the slow corner (SS, 0.63 V, 100 C) with the specification's uncertainty and 5% derates, scan flops in place. Placement timing is the flow's own report after global and detailed placement with repair, with ideal clocks. Routed timing is the flow's final report on extracted parasitics with propagated clocks, and hold is the fast corner's. Markers are the detailed router's rule violations left at the end. Hold, global-route overflow and markers are not measured before the clock tree and routing, and stand as "not run".

================  ========  ========  ==========  ============  ========  ========  ========  ========  ===============================================
Run               Commit    Level     Stage       fab_clk WNS   TNS (ps)  Hold      Overflow  DRC       Size
================  ========  ========  ==========  ============  ========  ========  ========  ========  ===============================================
port-synth-ctx80  f43c5b7   sar_port  synthesis   -240.8 (est)  n/a       not run   not run   not run   45,048 cells, 21,119 flops (N_CTX 80)
port-place-ctx80  4e04a12   sar_port  placement   +53.8         0         not run   not run   not run   core 157.95 um square, 54.0%
port-place-ctx64  ff5d490   sar_port  placement   +55.3         0         not run   not run   not run   41,055 cells, 19,055 flops, core 152.82 um
top-place-1       4e04a12   sar_top   placement   -63.3         -1,496    not run   not run   not run   119,345 cells, 30,292 flops
top-place-2       ff5d490   sar_top   placement   +6.7          0         not run   not run   not run   die 657.72 x 505.98 um, notched L
top-place-3       ed5371f   sar_top   placement   -47.2         -3,042    not run   not run   not run   119,345 cells, 30,296 flops
port-place-wait   f55f4ba   sar_port  placement   +62.7         0         not run   not run   not run   41,171 cells, 19,056 flops
top-place-4       e3bf27d   sar_top   placement   +3.3          0         not run   not run   not run   115,396 cells, 31,684 flops
top-place-5       f55f4ba   sar_top   placement   -71.5         -950.5    not run   not run   not run   115,396 cells, 31,684 flops
top-place-6       56ef293   sar_top   placement   +34.9         0         not run   not run   not run   120,451 cells, 31,686 flops
port-place-final  384a49c   sar_port  placement   +62.7         0         not run   not run   not run   41,171 cells, 19,056 flops
top-place-final   384a49c   sar_top   placement   +34.9         0         not run   not run   not run   120,451 cells, 31,686 flops
port-route-1      6bf78ad   sar_port  routed      +90 (est)     0         -11.9     0         1         timing on estimated wires, see record
port-route-2      6bf78ad   sar_port  routed      +38.5         0         +11.8     0         0         partition skew 112.8 ps
port-route-3      6270e92   sar_port  routed      +55.5         0         +11.3     0         0         58,065 cells placed, skew 46.8 ps
top-cts-1         6bf78ad   sar_top   clock tree  not judged    n/a       not run   not run   not run   placed partition views: latency to 1,154 ps
top-route-1       6bf78ad   sar_top   routed      +0.3          0         +12.1     0         2,244     notch pins off the tracks
top-route-2       143d93d   sar_top   routed      not kept      n/a       not kept  0         1,130     notch pins one pitch from the notch
top-route-3       6270e92   sar_top   routed      +10.0         0         +11.9     0         30        insertion 652.9 ps (top-route-2)
top-route-4       c995145   sar_top   routed      +2.6          0         +11.3     0         0         166,169 cells placed, 12 macros
port-route-4      7485100   sar_port  routed      +34.7         0         +11.8     0         0         insertion 256.1 ps, skew 36.9 ps
top-route-5       7485100   sar_top   routed      +9.9          0         +10.8     0         0         157,112 cells placed, insertion 494.4 ps
port-route-5      24dd236   sar_port  routed      +85.1         0         +11.9     0         0         55,252 cells placed, release gates, slew repair
top-route-6       24dd236   sar_top   routed      +35.5         0         +11.7     0         0         161,941 cells placed; flat setup -59.7 ps
top-route-7       b42d972*  sar_top   routed      +45.8         0         +11.3     not kept  not kept  demapper budget; flat setup -1.7 ps
top-route-8       b42d972*  sar_top   routed      -0.8          not kept  +9.6      not kept  not kept  demapper and reset budgets; flat -8.7 ps
top-route-9       b42d972   sar_top   routed      +48.3         0         +11.2     0         0         159,522 cells placed; flat setup +52.0 ps
top-mesh-1        94b37a9*  sar_top   routed      +2.9          0         +11.4     not read  0         M8, M9 straps on 6.25 um; IR of own cells only
top-route-10      d8432ac*  sar_top   routed      +27.7         0         +11.4     442       0         M8 on 12.5 um; flat setup +27.7 ps
trunk-1           01130f7*  sar_top   routed      +50.5         0         +4.8      not read  0         trunk laid at default width; pins within 38.8 ps
trunk-2           01130f7*  sar_top   routed      +20.5         0         +10.7     not read  0         0.16 um trunk; pins within 14.0 ps
trunk-3           63c2c27   sar_top   routed      +42.0         0         +11.2     not read  0         pins within 9.8 ps; insertion 500.8 ps
trunk-4           02c90a5   sar_top   routed      +42.0         0         +11.2     not read  0         repeats trunk-3 exactly
port-gate-1       1d34afe*  sar_port  routed      +46.4         0         +11.6     not read  0         40,274 cells, 170 clock gates inferred
top-gate-1        1d34afe*  sar_top   routed      +19.3         0         +10.7     not read  0         87,905 cells, 4,488 clock gates inferred
top-gate-2        1fadb81*  sar_top   routed      +27.4         0         +11.5     not read  0         M7 at 5.4 um over the partitions
port-route-6      c774a18   sar_port  routed      +26.8         0         +11.7     not read  0         43,812 cells, W1 and W2 fixed; die 157.41 um
top-route-11      44c2c10   sar_top   routed      +46.0         0         +11.8     not read  0         127,033 cells placed; flat setup +26.8 ps
top-route-12      d96844c   sar_top   routed      +18.8         0         +11.8     not read  0         scripted trunk, every gated net listed; skew 151.9 ps
top-route-13      b439d7e   sar_top   routed      +42.4         0         +11.7     not read  0         small gated nets left to their gates; skew 65.6 ps
port-regfile-1    6c965b9   sar_port  routed      not kept      n/a       not kept  not read  420       row-turn reset; register file pins 6 nm off an M5 track
port-regfile-2    6c965b9*  sar_port  routed      not kept      n/a       not kept  not read  436       the same, 4.32 um strip kept free in front of the pins
port-regfile-3    6c965b9*  sar_port  routed      not kept      n/a       not kept  not read  243       M5 track 18 nm inside the register file's pins
port-route-7      9b3fa7c   sar_port  routed      +49.6         0         +11.5     not read  0         43,972 cells; next M5 track 36 nm off the pins
top-route-14      9b3fa7c   sar_top   routed      +42.4         0         +11.0     not read  0         127,818 cells placed; flat setup +42.4 ps
port-route-8      848726e   sar_port  routed      +49.6         0         +11.5     not read  0         slew margin 25%; sign-off slew 0.353 ns at 8 pins
port-area-1       40547f1*  sar_port  synthesis   -39 (est)     n/a       not run   not run   not run   synthesis for area: 12,924.4 um2, core 155.52 um
port-area-2       40547f1*  sar_port  synthesis   -54 (est)     n/a       not run   not run   not run   high effort: 43,070 cells, 12,889.5 um2 (-0.3%)
port-route-9      40547f1   sar_port  routed      +49.6         0         +11.5     not read  0         test_mode's slew repaired; sign-off IR 0.58% / 0.61%
top-route-15      40547f1   sar_top   route       not reached   n/a       not run   1,855     385       169 markers after one call, 385 after the reroute
port-route-10     ad39780   sar_port  routed      +37.2         0         +11.8     not read  0         register file's row ends kept free; IR est. 0.35% / 0.44%
top-route-16      6dd61e5   sar_top   repair      not reached   n/a       not run   380       46        routed clean; the repair's reroute left 46 markers
top-route-17      6dd61e5*  sar_top   routed      -2.9          -7.3      +10.7     665       0         soft blockages over the bank pin channels
top-route-18      755e740   sar_top   routed      +56.0         0         +10.5     1,008     0         second setup repair not needed; rx_clk1 +41.2 ps
top-route-19      4893c96   sar_top   routed      +22.9         0         +11.0     478       0         edge pins 0.192 um apart; scan ports timed from fab_clk alone
top-route-20      4034419   sar_top   routed      +19.3         0         +10.3     495       0         scan inputs timed from every clock again; sign-off hold -12.6 ps at FF
top-route-21      e208605   sar_top   routed      +20.6         0         +11.1     889       0         33 local gate copies; hold also on the trunk at minimum width; whole sign-off FAIL on sdc only
port-route-11     e19b73c   sar_port  routed      +67.0         0         +11.6     1         0         RTL mends of F3 to F6; 43,628 cells; 157.41 um square; a memory's vias kept off in the second reroute
top-route-22      e19b73c   sar_top   routed      +20.7         0         +10.6     1,062     0         RTL mends of F3 to F6; 86,616 cells of its own; box 667.44 x 513.54 um
port-route-12     4427d9f   sar_port  routed      +24.8         0         +7.8      not read  0         write hold and read stop (F1, F7), 16-word ingress FIFO; 46,085 cells; core 158.76 um
port-route-13     f20120d   sar_port  routed      +36.4         0         +11.2     2         0         32-word ingress FIFO; 49,464 cells; 165.51 um square
top-route-23      f20120d   sar_top   routed      +54.4         0         +8.8      299       0         box 699.84 x 538.38 um; flat skew 104.7 ps (fails)
top-route-24      5da9a86   sar_top   routed      +26.6         0         +11.5     212       0         top trees 265 / 163 ps behind the pins; flat skew 72.8 ps; whole sign-off OPEN
port-route-14     ad27ae3   sar_port  routed      +39.4         0         +10.0     9         0         write pool with one shared refill; 64,165 cells; 181.71 um square
port-place-15     7a191f5   sar_port  placement   not timed     not read  not read  not read  not read  pool read by each SRAM; 70,091 cells; a tap under the regfile gap blockage (DPL-0033)
port-route-16     9b47a4c   sar_port  routed      +45.7         0         +11.5     76        0         gap blocked around the taps; 186.03 um square; insertion 346.5 ps
top-route-25      9b47a4c   sar_top   routed      +35.6         0         +12.1     247       0         box 781.92 x 601.56 um; flat insertion 662.8 ps, skew 141.3 ps (fails)
port-route-17     00de710   sar_port  routed      +24.7         0         +11.1     not kept  0         visits count accepted words; 69,375 cells; 184.41 um square
port-route-18     85d4f26   sar_port  routed      +13.4         0         +11.2     316       0         70,226 cells; 184.95 um square; insertion 324.0 ps
top-route-26      85d4f26   sar_top   routed      not kept      n/a       not kept  not kept  4         V6 cut spacing at u_port3's north-east corner
top-route-27      e180791   sar_top   routed      +27.7         0         +12.3     348       0         777.60 x 598.05 um; pins within 25.5 ps (fails)
================  ========  ========  ==========  ============  ========  ========  ========  ========  ===============================================

Runs marked * were built from the working tree on the way to that commit, with only the budgets named (top-route-7 and 8), the mesh named (top-mesh-1), an earlier version of the trunk script (trunk-1), a comment that differs (top-route-10, trunk-2), the memory clock's choice of leaf (port-gate-1 and top-gate-1, which took a leaf of gates and could take another memory's), the RTL of commit 285d20d (the three gate runs), the register file's placement and strip (port-regfile-2 and 3), the synthesis goal or effort (port-area-1 and 2, synthesis and floorplan only), or the soft blockages over the bank pin channels (top-route-17). The trunk runs start from the placed top of top-route-10, and the gate runs and port-route-6 and top-route-11 do not have the scripted trunk. The overflow of top-route-10 is the global router's count of over-full gcell edges in its final congestion report (0.2% of the die above capacity, at most 111% in the tightest gcell), which detailed routing cleared; read the same way, top-route-9 has 408. The rx and tx clocks had at least 230 ps of slack and pclk over 5 ns in every placed run. Synthesis slack is the synthesis tool's own estimate with fan-out wires, before repair. The final runs repeat port-place-wait and top-place-6 exactly: the last RTL change rewrote a byte merge without changing its logic, and synthesis gave the same netlist.

Records
-------

- `First synthesis and the choice of N_CTX <first_synthesis.rst>`_
- `Placement of the top <top_placement.rst>`_
- `Bench on the RTL <bench.rst>`_
- `Routing of the partition <port_route.rst>`_
- `Routing of the top <top_route.rst>`_
- `Whole sign-off of the partition <signoff_port.rst>`_
- `Whole sign-off of the top <signoff_top.rst>`_
- `Ingress ring writes and array reads <ingress_writes.rst>`_
- `Closure after the first full pass <closure.rst>`_
- `Faults found at the pins after the layout <reset_faults.rst>`_
- `Ingress write hold and egress read stop <write_hold.rst>`_
- `Ingress write pool <write_pool.rst>`_
- `Counting words in the write pool <pool_reads.rst>`_
- `Checks seen to fail on bad inputs <checks_seen_to_fail.rst>`_
- `Clock trunk of the top <../doc/trunk.rst>`_
