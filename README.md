# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-18): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules), and the fab_clk trunk in [doc/trunk.rst](doc/trunk.rst). What the chip team needs to place the block is in [the integration notes](doc/integration.rst). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL was frozen at the first full pass (commit 4748e02). It has changed since for review items W1 (ring rows placed by the order of the writes, commit 1f1a334) and W2 (array reads defined for every index, commit c9d93af), and for a fault in the W1 fix that gate simulation found (the row-turn record cleared at reset, commit 62682f2, the last RTL change). The outline at the partition's planned 54% utilization grew with the W1 fix:

| Level | Outline at the freeze | Outline now (port-route-10, top-route-18) |
|---|---|---|
| Partition `sar_port` | die 154.98 um square, core 152.82 um square | die 157.68 um square, core 155.52 um square, cells and memories 53.8% of the core |
| Top `sar_top` | box 657.72 x 505.98 um, north-east notch 328.86 x 252.99 um | box 668.52 x 514.35 um, notch 334.26 x 257.04 um |

## Targets and results

The figures come from port-route-10 and top-route-18, the layouts of commit 755e740, unless another run is named. The partition's layout was built at commit ad39780 and is the same at 755e740 (DEF, netlist and GDS). Its whole sign-off ended `SIGNOFF OPEN`: every check passed but the die-area goal, which stands on the pending list ([runs/signoff_port.rst](runs/signoff_port.rst)). The top has had no whole sign-off of these layouts. The runs are listed in [runs/runs.rst](runs/runs.rst), and the changes since the first full pass, class by class, in [runs/closure.rst](runs/closure.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +53.4 ps in sign-off, every mode and corner (flow +37.2 ps) | port-route-10 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +56.0 ps (flow) | top-route-18 |
| Hold at FF, routed | met | partition +10.2 ps in sign-off (flow +11.8 ps), top +10.5 ps (flow) | port-route-10, top-route-18 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup +37.2 ps at SS, hold +23.0 ps at SS and +3.8 ps at FF; shift setup +2,195 ps at SS, hold +23.0 ps at SS and +3.8 ps at FF | top-route-18 |
| Insertion per clock | 590 ps | partition 260.7 ps; top 502.1 ps; fab_clk across the hierarchy 507.6 ps, line clocks at most 275.3 ps | port-route-10, top-route-18 |
| Partition fab_clk pins | within 20 ps | 4.4 ps | top-route-18 |
| Skew inside a level | 80 ps | partition 35.3 ps, top 54.1 ps | port-route-10, top-route-18 |
| Skew across the hierarchy | 100 ps | 59.7 ps | top-route-18 |
| fab_clk flops behind regional gates | at least 70% | 79.2% (79,528 of 100,379) | top-route-18 |
| SLVT cells | at most 25% | 0% (of 366,498 cells in the whole design) | top-route-18 |
| Regional and local gate enables, setup at SS and hold at FF | met | regional at least +131.8 ps setup and +207.8 ps hold; local at least +81.6 ps setup and +43.8 ps hold | top-route-18 |
| Partition utilization, square outline | 54% | 53.8% of a 155.52 um square core | port-route-10 |
| Partition die area (goal, outline of the freeze) | 24,020 um2 | 24,863 um2 (miss, pending) | port-route-10 |
| Top channels | at most 12 um | 11.95 um | top-route-18 |
| Top outline | 1.3:1 box, NE quarter notched | 668.52 x 514.35 um, notch 334.26 x 257.04 um | top-route-18 |
| Top die area (goal, outline of the freeze) | 332,800 um2 | 343,854 um2 (miss, pending) | top-route-18 |
| Static IR drop, partition share | 0.5% | 0.35% on VDD, 0.45% on VSS, at 34.21 mW | sign-off of port-route-10 |
| Static IR drop, top share | 1.5% | 1.36% on VDD, 1.37% on VSS, each partition at 34.213 mW | sign-off's IR check alone on top-route-18 |
| Scan shift through every chain, both levels | passes | the 80 chains of the flat design (16 of the top, 16 in each partition) and the partition's own 16 pass | top-route-18 |
| Partition cells (requirements' estimate; sign-off allows 72,000) | 24,000 (locked 48,000) | 43,972 synthesized at N_CTX = 64 | port-route-10 |
| Top cells of its own (plan; sign-off allows 108,000) | 72,000 | 87,905 synthesized | top-route-18 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.5 Gb/s | bench workload in sign-off of port-route-10 |
| Coverage of lines and branches | 90% | 99.4% and 98.9% | sign-off of port-route-10 |
| Mutants caught, all and control | 85%, 70% | partition 90% and 85%; top 90% and 75% | sign-off of port-route-10; `make check` of commit f651579 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, frozen at the first full pass and changed since only for review items W1 and W2 and the reset of the W1 record; the testbench, whose twelve runs cover the protocol models' counterexamples and the W1 case and pass in sign-off's simulator and in the four-state simulator, and the reset synchronizer's own bench; the constraints of both modes; synthesis with clock gates inferred from register enables at both levels; floorplans, power grids with the partitions strapped at their own pitch, scan, placement, the top's fab_clk trunk built by its own script, clock trees below it, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the hand-off views and their checks (`make handoff`, `make -k handoff-checks`), the constraints among them written for each level, mode and corner to stand alone and read back in a plain timing session (review items H1 and H12); the partition's abstract and per-corner timing models, each corner written in a run of its own from constraints without a driving cell; the partition's whole sign-off, on which every check passes but the die-area goal (port-route-10); the project's own checks on the routed layouts of port-route-10 and top-route-18 (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack of every regional and inferred gate, flat timing in both modes at SS and FF); review items W2, W3, W5 and W6; the top's size, now 87,905 synthesized cells against the 108,000 that sign-off allows.

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- The top's whole sign-off has never ended. On top-route-9 every check that ended passed but size and IR, and it was stopped after 3 h 4 min in the constraint audit, which takes the top's 2,391 port bits one at a time (about 7 a minute in each mode then). On top-route-18 a run of `signoff run --only sdc` wrote, in 80 minutes of the functional mode's audit, 1,288 port entries in name order (the APB, demapper, reset and mapper ports and 106 of `plane0_rx_data`'s 256 bits, these last at about 14 a minute); the shift mode's audit finished a first pass of 3,112 entries in about 65 minutes and had written 530 entries of a second pass 20 minutes later. It was stopped unfinished. At these rates the functional mode alone needs several more hours, so a whole run of the top does not fit in a working session yet, and which ports take longest has not been worked out. The layouts of this commit need no rebuild for it, and the partition's report of the same GDS and RTL is in place.
- The partition is not signed off: its whole sign-off ends `SIGNOFF OPEN` on the die-area goal alone.
- The outline of the freeze no longer holds: the W1 fix added 3,402 cells (8.3%) to the partition, and at the required 54% utilization its die is 157.68 um square (24,863 um2 against the goal of 24,020) and the top's box 668.52 x 514.35 um (343,854 um2 against 332,800). Synthesis for area and at high effort saved at most 0.3% of the 3.4% needed (port-area-1 and 2). A smaller W1 record, or a record in a memory, would be needed to meet both, a change of the RTL after freeze.
- The top's static drop was measured by sign-off's IR check run alone, given the partition's power in a run-time copy of the configuration (1.36% and 1.37%), not in a whole sign-off.
- W1 is fixed for contexts that start together; for contexts started at different times the plan bounds a run of writes to one SRAM at 3 words but not one SRAM's share, and no committed run covers that case.
- The top's layout adds about 40,000 repair buffers to its synthesized cells (38,813 in top-route-18), about half of them for hold. The largest groups sit at the plane and demapper inputs, whose minimum input delay of 0 from the mean clock arrival meets about 310 ps of derated latency at FF, at the bank memories' 50 ps hold requirement, and on register-to-register shifts between neighbouring leaves. They are counted by cause and bus in [runs/closure.rst](runs/closure.rst) and not removed at their source yet. The scripted trunk's routing estimate prices its wide wires at the default width, which adds hold buffers at global routing.
- Mutation survivors: at each level one sits in a reset synchronizer's release gate (a FIFO side released two edges early), which no check at the pins sees; port 3's sequencer `ready` high one cycle after the stop, which an APB access then answers with `pslverr` either way; the ctx_buffer gate's clock inverted, which shows only in test mode with traffic; the partition's drop-count synchronizer bit, which needs 32 drops on a full ingress FIFO; and `op_request` in `egress_admit`. Their reasons are in [runs/bench.rst](runs/bench.rst). The top's control draw of commit f651579 also left a new survivor, the deskew FIFO's head load with `~store_empty | accept` held at 1, not yet worked on, besides four older control survivors.
- The bench's twelve runs take 44 s together in sign-off's simulator (port-route-10) against the 40 s that gate simulation and mutants want.
- Flat hold at FF is +3.8 ps, inside the partition; hold inside a block can read 4 to 6 ps worse flat than alone, and the partition keeps a 5 ps margin in its routed repair.
- The top's flow results moved with the partition's timing model: top-route-17 was built against a stale SS model of the partition (copied into the build folder before it was rewritten) and missed setup by 2.9 ps, and top-route-18, built against the right one, met it by 56.0 ps. The hand-off now stops on a view older than its level's routed database.
- The partition's scan chains hold up to 1,324 flops (at most 2,200 per the review; 16 chains cannot hold 19,729 flops at 1,000).
- The review of the hand-off left one fault open that needs the RTL to change (Bitterling-SAR design review, section "Review of the hand-off"): the instances' round phase can differ by a fab_clk cycle, since `fab_rst_n` passes a two-flop synchronizer without a removal check (H4). The hand-off of the release still has to come from one clean build (H11). The stand-alone constraints (H1), the flat-timing bounds in the hand-off (H12), the shift-mode models and the reset arcs on their own clock (H6), the slots to the notch pins (H8) and the outline area in the models (H15) are in the hand-off since handoff-4 and handoff-5, and the edge pins stand at the planned 0.192 um pitch since top-route-19 (H7).

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 30 minutes, 20 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds the partition to GDS, runs its whole sign-off beside the top's layout build, then the top's whole sign-off and the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). Both sign-offs write their figures to `runs/signoff.csv`. A whole sign-off of the partition takes about 75 minutes; one of the top took about 6.5 hours with the netlist of the first full pass, most of it in the constraint audit (none has ended yet).
- `make handoff` collects the hand-off views of both levels in `build/handoff`: the GDS, the top's with the partitions merged in, the LEF abstracts (the top's with the notch left open and a slot in front of each notch pin), the SS, TT and FF timing models of the functional and shift modes (each with its abstract's size as its area and each reset pin's arcs on its own clock), the routed netlists, their SPEF at each corner, constraints of both modes at each corner that read no other file (the top's for its partition models and for flat timing), each level's pin order and a manifest of every file with its size and hash, the commit and the run. `make -k handoff-checks` reads them back: each abstract against its routed DEF and every pin's way from its edge, a route of every notch pin from a chip's edge, the top's GDS against the DEF and the partition's own GDS, each model's area against its abstract, each timing model against flat timing at its ports in its mode, and each constraint file in a plain timing session against the project's constraints and flat timing. The results are in [the hand-off record](runs/handoff.rst). The timing models must be read under the constraints' 5% derates, since their clock-to-output arcs are written without them.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator.

`build/` holds every result and is rebuilt from the committed files.
