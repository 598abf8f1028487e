# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-4): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Nothing is signed off yet. Both levels are routed to GDS. The partition has had a whole sign-off run, in which every check but the mutation check passed (run port-route-3, commit 6270e92). The top's whole sign-off ran on run top-route-4 (commit c995145); its results so far are in [runs/signoff_top.rst](runs/signoff_top.rst). The figures below are from the latest build, runs port-route-4 and top-route-5 (commit 7485100), measured by the flow and the project's own checks, unless a sign-off run is named. The runs are listed in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +34.7 ps (flow); +60.8 ps in sign-off of port-route-3 | port-route-4 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +9.9 ps (flow); every corner and mode met in sign-off of top-route-4 | top-route-5 |
| Hold at FF, routed | met | +11.8 ps partition, +10.8 ps top | port-route-4, top-route-5 |
| Flat timing across the hierarchy, SS, functional | met | setup -101.4 ps on paths from the top's fab reset pin through the partitions' test-mode reset bypass (miss); paths from registers +23.0 ps; hold met | top-route-5 |
| Insertion per clock | 590 ps | partition 256.1 ps; top 494.4 ps; across the hierarchy 512.6 ps | port-route-4, top-route-5 |
| Partition fab_clk pins | within 20 ps | 16.2 ps | top-route-5 |
| Skew inside a level | 80 ps | partition 36.9 ps, top 33.6 ps | port-route-4, top-route-5 |
| Skew across the hierarchy | 100 ps | 52.7 ps | top-route-5 |
| fab_clk flops behind regional gates | at least 70% | 78.7% (76,836 of 97,676) | top-route-5 |
| SLVT cells | at most 25% | 0% | top-route-5 |
| Partition utilization, square outline | 54% | 53.9% of a 152.82 um square core (synthesized cells and macros) | port-route-4 |
| Top channels | at most 12 um | 11.96 um | top-route-5 |
| Top outline | 1.3:1 box, NE quarter notched | 657.72 x 505.98 um, notch 328.86 x 252.99 um | top-route-5 |
| Static IR drop, partition share | 0.5% | 0.33% (2.3 mV) at 33.1 mW | sign-off of port-route-3 |
| Static IR drop, top share | 1.5% | 1.74% VDD, 1.83% VSS, fed over the grid's 26 M9 pins (miss; bump sites not yet run) | sign-off of top-route-4 |
| Partition cells (requirements' estimate; sign-off allows 48,000) | 24,000 | 41,171 synthesized at N_CTX = 64 | port-route-4 |
| Top cells of its own (requirements' estimate; sign-off allows 54,000) | 18,000 | 116,351 synthesized (miss) | top-route-5 |
| Payload of four full ports (bench) | at least 412 Gb/s | 420.7 Gb/s over 6 rounds | bench workload |
| Coverage of lines and branches | 90% | partition 97.1% and 95.3%; top passed | sign-off of port-route-3 and top-route-4 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size; the testbench, whose twelve runs pass on the RTL in sign-off's simulator and in the four-state simulator and cover the protocol models' counterexamples; the constraints of both modes; synthesis, floorplans, power grids, scan, placement, clock trees, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the partition's abstract and per-corner timing models; the project's own checks (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack and flat timing); the whole sign-off of the partition, in which 26 checks pass, among them timing at every corner in both modes, power, IR, DRC and LVS (its mutation check, which failed there, has since passed on its own with the bench's new checks).

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- The mutation checks catch 26 of 30 mutants at each level, the least that passes; four survivors at each level are explained in the bench record. The bench takes 49 to 55 s against the 40 s that gate simulation and mutants want.
- Flat timing misses setup by 101.4 ps. The worst paths run from the top's fab reset pin through each partition's reset synchronizer bypass, which the functional mode switches off but timing cannot see, because synthesis merges the bypass into the reset logic; paths that start at registers meet setup by 23.0 ps.
- The top's gate simulation failed in the sign-off of top-route-4 (a partition left reset at power-up only at the first edge of its gated feed). With the RTL mended (review item W5), the synthesized and routed netlists of top-route-5 pass from two of three random seeds and from all ones; every run from the third seed still fails at the first edge, most likely because an edge-triggered reset synchronizer that starts released is not cleared before that edge (W6, open). The top's whole sign-off also found four pins over the slew limit after the repair on extracted wires, and a static drop of 1.74% and 1.83% against the top's 1.5% share with the supplies fed over the grid's 26 M9 pins; the bump sites on a 50 um grid are configured and not yet run.
- The top's own cell count is 6.5 times the requirements' estimate and 2.2 times the sign-off allowance, from storage the plan requires (deskew FIFOs, write queues, delay lines).
- The trunk comes from the tree builder, with the regional gates placed by script; it has not been built and tuned by its own script as the plan describes.
- Design faults found by the bench and not yet mended: a port enabled after the aligner's first lock never gets `egress_sync` (review item W3), and single-TS contexts whose buffer blocks are equal modulo 3 and fed in step can fill one SRAM's write queue (W1).
- RTL freeze has not been declared.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top), the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 40 minutes, 16 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds both levels to GDS, runs the whole sign-off of each, one at a time, and then the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). A whole sign-off of the partition takes about 50 minutes.
- `make handoff` collects the hand-off views in `build/handoff`: the top's GDS with the partitions merged in, the partition's LEF abstract and SS, TT and FF timing models, the routed netlists, their SPEF and the SDC of both modes.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator.

`build/` holds every result and is rebuilt from the committed files.
