# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-9): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at commit 4748e02, the last RTL change (release gates of the reset synchronizers, review item W6, and the repeated egress round start, W3). A later RTL change needs a reason from a report, a review or a failing test. The outline at the partition's planned 54% utilization:

| Level | Outline |
|---|---|
| Partition `sar_port` | die 154.98 um square, core 152.82 um square, synthesized cells and memories 53.9% of the core |
| Top `sar_top` | box 657.72 x 505.98 um with the north-east notch 328.86 x 252.99 um |

## Targets and results

The partition is signed off: its whole sign-off of port-route-5 (layout of commit 24dd236, configuration and bench of commit 94b37a9) ends with SIGNOFF PASS. The top is not: its whole sign-off of top-route-9 was stopped after 3 hours with the constraint audit unfinished, and it misses the IR and size limits. The current flow (commit d8432ac and later) builds top-route-10, with a denser supply mesh for the drop; top-route-10 has had the project's own checks and sign-off's IR check alone, which entered the partitions at 0 W, but no whole sign-off. The top's fab_clk trunk is now built by its own script in the tree stage (trunk-3, commit 63c2c27, from the same placed top, repeated exactly by trunk-4 at commit 02c90a5), and the top's clock and timing figures below come from trunk-3. The other figures come from port-route-5 and top-route-10 unless another run is named. The runs are listed in [runs/runs.rst](runs/runs.rst), the sign-off excerpts in [runs/signoff_port.rst](runs/signoff_port.rst) and [runs/signoff_top.rst](runs/signoff_top.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +85.1 ps (flow); +90.1 ps in sign-off | port-route-5 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +42.0 ps (flow); +61.4 ps in sign-off of top-route-9, every mode and corner | trunk-3 |
| Hold at FF, routed | met | +11.9 ps partition, +11.2 ps top (flow); sign-off +9.5 ps and +10.4 ps (top-route-9) | port-route-5, trunk-3 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup +42.0 ps at SS, hold +29.0 ps at SS and +11.2 ps at FF; shift met | trunk-3 |
| Insertion per clock | 590 ps | partition 276.8 ps; top 500.8 ps; across the hierarchy 523.7 ps | port-route-5, trunk-3 |
| Partition fab_clk pins | within 20 ps | 9.8 ps | trunk-3 |
| Skew inside a level | 80 ps | partition 30.7 ps, top 29.3 ps | port-route-5, trunk-3 |
| Skew across the hierarchy | 100 ps | 52.2 ps | trunk-3 |
| fab_clk flops behind regional gates | at least 70% | 78.7% (76,836 of 97,687) | top-route-10 |
| SLVT cells | at most 25% | 0% | top-route-10 |
| Partition utilization, square outline | 54% | 53.9% of a 152.82 um square core (synthesized cells and macros) | port-route-5 |
| Top channels | at most 12 um | 11.96 um | top-route-10 |
| Top outline | 1.3:1 box, NE quarter notched | 657.72 x 505.98 um, notch 328.86 x 252.99 um | top-route-10 |
| Static IR drop, partition share | 0.5% | 0.365% (2.6 mV) at 33.05 mW | sign-off of port-route-5 |
| Static IR drop, top share | 1.5% | 2.53% VDD, 3.69% VSS at 217 mW, fed at the bumps (miss); top-route-10 not measured with the partitions' power | sign-off of top-route-9 |
| Partition cells (requirements' estimate; sign-off allows 48,000) | 24,000 | 40,953 synthesized at N_CTX = 64 | port-route-5 |
| Top cells of its own (requirements' estimate; sign-off allows 54,000) | 18,000 | 116,311 synthesized (miss) | top-route-9, top-route-10 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.3 Gb/s | bench workload |
| Coverage of lines and branches | 90% | partition 99.3% and 98.5%; top passed (at least 90% of each) | sign-off of port-route-5 and top-route-9 |
| Mutants caught, all and control | 85%, 70% | partition 27 of 30 and 17 of 20; top 27 of 30 and 16 of 20 (bench with the W1 contexts spread) | mutation checks top-mutants-4 and port-mutants-4 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, now frozen; the testbench, whose twelve runs cover the protocol models' counterexamples and pass in sign-off's simulator and in the four-state simulator, all but `late_and_wait`, which shows review item W1, and the reset synchronizer's own bench; the constraints of both modes; synthesis, floorplans, power grids, scan, placement, clock trees, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the partition's abstract and per-corner timing models, each corner written in a run of its own from constraints without a driving cell; the partition's sign-off (SIGNOFF PASS); the project's own checks, each run on the routed layouts (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack, flat timing in both modes at SS and FF); review items W3, W5 and W6, mended in the RTL; the top's mutation check (27 of 30, since the congestion run takes `CONGESTION_DROP` past 8,192 and checks it exactly and `xcheck` locks the aligner before `prst_n` is released).

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- The top's whole sign-off has never ended. On top-route-9 every check that ended passed but size and IR (slack 42 of 42, gate simulation 24 of 24, crossings 12 of 12, mutants, power, DRC in 674 windows, LVS traced only), and it was stopped after 3 h 4 min: the constraint audit behind clocks, sdc, constrained and exceptions takes the top's 2,391 port bits one at a time at about 7 a minute in each mode, so the whole run needs about 6.5 hours. The top's clocks, constraints and exceptions have no sign-off figure on a routed layout, and the routing, level and record checks did not run in it (routing passed 5 of 5 when run apart on top-route-6). Sign-off's early check of the top's constraints passes in CI on the synthesized netlist.
- The top's static drop missed the 1.5% share in the last whole sign-off (top-route-9: 2.53% VDD, 3.69% VSS), in the lateral resistance of 1.6 um M8 and M9 straps on a 25 um pitch. The current flow's mesh is four times as dense on M9 and twice on M8; sign-off's IR check run alone on top-route-10 read 0.75% and 1.04%, but it entered the four partitions at 0 W (85 of the 217 mW), so the drop with the partitions' power is still unknown (an IR run alone takes a partition's power only from Liberty and `power.macro_mw`, which state none yet). The denser M8 loads the M7 wires, and the top's setup margin fell from +48.3 to +27.7 ps (flat +27.7 ps).
- The top's own cell count is 6.4 times the requirements' estimate and 2.2 times the sign-off allowance, from storage the plan requires (deskew FIFOs, write queues, delay lines). Clock-gate inference in synthesis has not been tried.
- The fab_clk trunk is built and balanced by its own script, described in [doc/trunk.rst](doc/trunk.rst). Its partition pins come out 12 to 20 ps later than planned, and the global-route stage, whose estimate prices the trunk at the default width, adds about 4,300 more hold buffers than it did for the tree-built trunk.
- The partition's scan chains hold up to 1,273 flops (at most 2,200 per the review; 16 chains cannot hold 19,056 flops at 1,000).
- Review items still open: single-TS contexts whose buffer blocks are equal modulo 3 and fed in step can fill one SRAM's write queue (W1), which bench run `late_and_wait` now shows: it fails on the RTL with words dropped in `IN_DROP_RING`, and sign-off's mutation check, which needs every run to pass with no mutant on, can't run until the RTL handles it; the RTL reads past the end of three arrays for out-of-range indexes (W2); two mutants of W4 survive with their reasons, and at each level one survivor sits in a reset synchronizer's release gate (a FIFO side released two edges early, while the other side is still in reset), which no check at the pins sees; a checker bound inside the design caught it on the RTL, but sign-off's design check refuses a bench that reaches inside the design. Both levels' mutation checks pass with three survivors (27 of 30), on a copy of the bench whose W1 contexts are spread over the SRAMs.
- The bench's twelve runs take 50 s together in sign-off's simulator (66 s before the workload's table writes moved to the fast pclk, on the same machine) against the 40 s that gate simulation and mutants want; most of the rest is the congestion run's fill past 8,192 drops and the workload's traffic.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 40 minutes, 16 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the whole sign-off of each, one at a time, and then the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). A whole sign-off of the partition takes about 75 minutes; one of the top needs about 6.5 hours, most of it in the constraint audit (none has ended yet).
- `make handoff` collects the hand-off views of both levels in `build/handoff`: the GDS, the top's with the partitions merged in, the LEF abstracts (the top's with the notch left open), the SS, TT and FF timing models, the routed netlists, their SPEF at each corner, the SDC of both modes, each level's pin order and a manifest of every file with its size and hash, the commit and the run. `make -k handoff-checks` reads them back: each abstract against its routed DEF, the top's GDS against the DEF and the partition's own GDS, and each timing model against flat timing at its ports. The results are in [the hand-off record](runs/handoff.rst). The timing models must be read under the constraints' 5% derates, since their clock-to-output arcs are written without them.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator.

`build/` holds every result and is rebuilt from the committed files.
