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

Nothing is signed off yet. Both levels are routed to GDS. The figures below come from port-route-5 (commit 24dd236) and top-route-9 (commit b42d972, the current flow), measured by the flow and the project's own checks, unless a sign-off run is named. The partition's whole sign-off ran on port-route-5 and the top's on top-route-6 (commit 24dd236, the flow before the flat budgets of b42d972). The runs are listed in [runs/runs.rst](runs/runs.rst), the sign-off excerpts in [runs/signoff_port.rst](runs/signoff_port.rst) and [runs/signoff_top.rst](runs/signoff_top.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +85.1 ps (flow); +90.1 ps in sign-off | port-route-5 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +48.3 ps (flow); +50.3 ps in sign-off of top-route-6, every mode and corner | top-route-9 |
| Hold at FF, routed | met | +11.9 ps partition, +11.2 ps top | port-route-5, top-route-9 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup +52.0 ps at SS, hold +29.0 ps at SS and +11.2 ps at FF; shift met | top-route-9 |
| Insertion per clock | 590 ps | partition 276.8 ps; top 509.3 ps; across the hierarchy 530.1 ps | port-route-5, top-route-9 |
| Partition fab_clk pins | within 20 ps | 16.6 ps | top-route-9 |
| Skew inside a level | 80 ps | partition 30.7 ps, top 32.5 ps | port-route-5, top-route-9 |
| Skew across the hierarchy | 100 ps | 53.3 ps | top-route-9 |
| fab_clk flops behind regional gates | at least 70% | 78.7% (76,836 of 97,687) | top-route-9 |
| SLVT cells | at most 25% | 0% | top-route-9 |
| Partition utilization, square outline | 54% | 53.9% of a 152.82 um square core (synthesized cells and macros) | port-route-5 |
| Top channels | at most 12 um | 11.96 um | top-route-9 |
| Top outline | 1.3:1 box, NE quarter notched | 657.72 x 505.98 um, notch 328.86 x 252.99 um | top-route-9 |
| Static IR drop, partition share | 0.5% | 0.365% (2.6 mV) at 33.05 mW | sign-off of port-route-5 |
| Static IR drop, top share | 1.5% | 2.53% VDD, 3.68% VSS at 217 mW, fed at the bumps (miss) | sign-off of top-route-6 |
| Partition cells (requirements' estimate; sign-off allows 48,000) | 24,000 | 40,953 synthesized at N_CTX = 64 | port-route-5 |
| Top cells of its own (requirements' estimate; sign-off allows 54,000) | 18,000 | 116,311 synthesized (miss) | top-route-6, top-route-9 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.4 Gb/s | bench workload |
| Coverage of lines and branches | 90% | partition 99.3% and 98.5%; top passed (at least 90% of each) | sign-off of port-route-5 and top-route-6 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, now frozen; the testbench, whose twelve runs pass in sign-off's simulator and in the four-state simulator and cover the protocol models' counterexamples, and the reset synchronizer's own bench; the constraints of both modes; synthesis, floorplans, power grids, scan, placement, clock trees, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the partition's abstract and per-corner timing models; the project's own checks, each run on the routed layouts (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack, flat timing in both modes at SS and FF); review items W3, W5 and W6, mended in the RTL.

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- The partition's whole sign-off of port-route-5 passed 26 checks and failed two: crossings, because the release gates brought crossings of the rx and tx resets' assertion that its configuration did not yet name (the configuration now names them, and `--only crossings` passes), and record, because the figures moved from those recorded on port-route-3. A whole run with `--record` has not been repeated, so the partition is not signed off.
- The top's whole sign-off of top-route-6 (started at 20:05 with `--record`) was ended after 2 h 11 min, when the machine ran out of memory with CI and another sign-off run beside it and the kernel stopped the sign-off process. By then it had passed lock, design, structure, bench, coverage, equivalence, grid, RTL, gate simulation (24 of 24 runs), power, placement, macros, parasitics, electrical, slack (42 of 42, every mode and corner) and LVS (traced only), and failed crossings (configuration since mended: `--only crossings` passes 12 of 12), IR and mutants (both pending); DRC (674 windows, 199 done), exceptions, clocks, constraints, routing, the level check and the record had not ended. Run apart on the same layout, routing passes (5 of 5: no opens, shorts or router markers) and the level check fails, because the partition's own whole run says FAIL. Excerpts are in [runs/signoff_top.rst](runs/signoff_top.rst).
- The top's static drop at the bumps is 2.53% on VDD and 3.68% on VSS against a 1.5% share, worst at the centres of u_port0 and u_port2, where the analysis enters each partition's power as one sink; fed over the grid's M9 pins it was 1.74% and 1.83%. No analysis of our own with the partitions' current spread over their pins has been run, and the M8 and M9 mesh has not been strengthened.
- The top's mutation check caught 25 of 30 (at least 26): the four survivors of W4 and one in a FIFO reset synchronizer's release gate (below). It is on the pending list, so `make check` reports it as open.
- The top's whole sign-off ran on top-route-6, whose flat timing missed setup by 59.7 ps on u_port1's demapper inputs; the flow's own budgets of b42d972 close that (top-route-9), but top-route-9 has had no sign-off run yet.
- The top's own cell count is 6.4 times the requirements' estimate and 2.2 times the sign-off allowance, from storage the plan requires (deskew FIFOs, write queues, delay lines). Clock-gate inference in synthesis has not been tried.
- The trunk comes from the tree builder, with the regional gates placed by script; it has not been built and tuned by its own script as the plan describes, though the four partition fab_clk pins lie within 16.6 ps.
- The partition's scan chains hold up to 1,273 flops (at most 2,200 per the review; 16 chains cannot hold 19,056 flops at 1,000).
- Review items still open: single-TS contexts whose buffer blocks are equal modulo 3 and fed in step can fill one SRAM's write queue (W1); the RTL reads past the end of three arrays for out-of-range indexes (W2); mutants survive with their reasons (W4), and at each level one survivor now sits in a reset synchronizer's release gate (a FIFO side released two edges early, while the other side is still in reset), which no check at the pins sees; a checker bound inside the design caught it on the RTL, but sign-off's design check refuses a bench that reaches inside the design. The partition's check passes with four survivors (26 of 30), the top's fails with five (25 of 30). The bench takes 49 to 61 s against the 40 s that gate simulation and mutants want.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 40 minutes, 16 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the whole sign-off of each, one at a time, and then the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). A whole sign-off of the partition takes about 50 minutes.
- `make handoff` collects the hand-off views in `build/handoff`: the top's GDS with the partitions merged in, the partition's LEF abstract and SS, TT and FF timing models, the routed netlists, their SPEF and the SDC of both modes.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator.

`build/` holds every result and is rebuilt from the committed files.
