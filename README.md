# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-21): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules), and the fab_clk trunk in [doc/trunk.rst](doc/trunk.rst). What the chip team needs to place the block is in [the integration notes](doc/integration.rst). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL was frozen at the first full pass (commit 4748e02). It has changed since for review items W1 (ring rows placed by the order of the writes, commit 1f1a334) and W2 (array reads defined for every index, commit c9d93af), and for a fault in the W1 fix that gate simulation found (the row-turn record cleared at reset, commit 62682f2, the last RTL change). The outline at the partition's planned 54% utilization grew with the W1 fix:

| Level | Outline at the freeze | Outline now (port-route-10, top-route-21) |
|---|---|---|
| Partition `sar_port` | die 154.98 um square, core 152.82 um square | die 157.68 um square, core 155.52 um square, cells and memories 53.8% of the core |
| Top `sar_top` | box 657.72 x 505.98 um, north-east notch 328.86 x 252.99 um | box 668.52 x 514.35 um, notch 334.26 x 257.04 um |

## Targets and results

The figures come from port-route-10 (the partition, built at commit ad39780, the same DEF, netlist and GDS since) and top-route-21 (the top, commit e208605), unless another run is named. The partition's whole sign-off ended `SIGNOFF OPEN`: every check passed but the die-area goal, which stands on the pending list; it was run again on the GDS that the top reads, with the same result ([runs/signoff_port.rst](runs/signoff_port.rst)). The top's whole sign-off of top-route-21 (configuration and bench of commit d18f801) ended after 3 h 13 min with `SIGNOFF FAIL`: 25 checks passed, hold and the clock-pin slew among them, the partition's verdict (levels) and the die-area goal are open, and the failures were a pending row with nothing left under it, now removed, and the line-port budgets of sdc, which sign-off counts from pclk's mean arrival (all bits in the shift mode, 136 demapper bits in the functional mode). Those three items stand in the pending list as faults of the command, with flat timing in their place ([runs/signoff_top.rst](runs/signoff_top.rst)). The runs are listed in [runs/runs.rst](runs/runs.rst), and the changes since the first full pass, class by class, in [runs/closure.rst](runs/closure.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +53.4 ps in sign-off, every mode and corner (flow +37.2 ps) | port-route-10 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +41.6 ps in sign-off, every mode and corner (flow +20.6 ps) | top-route-21 |
| Hold at FF, routed | met | partition +10.2 ps in sign-off (flow +11.8 ps); top +3.8 ps in sign-off (flow +11.1 ps) | port-route-10, top-route-21 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup +20.6 ps at SS, hold +23.0 ps at SS and +11.1 ps at FF; shift setup +2,158.2 ps at SS, hold +23.0 ps at SS and +9.3 ps at FF, on the router's extraction | top-route-21 |
| Insertion per clock | 590 ps | partition 260.7 ps; top 515.6 ps; fab_clk across the hierarchy 515.6 ps, line clocks at most 275.0 ps | port-route-10, top-route-21 |
| Partition fab_clk pins | within 20 ps | 6.2 ps | top-route-21 |
| Skew inside a level | 80 ps | partition 35.3 ps, top 59.3 ps | port-route-10, top-route-21 |
| Skew across the hierarchy | 100 ps | 59.3 ps | top-route-21 |
| fab_clk flops behind regional gates | at least 70% | 79.2% (79,528 of 100,379) | top-route-21 |
| SLVT cells | at most 25% | 0% (of 372,420 cells in the whole design) | top-route-21 |
| Regional and local gate enables, setup at SS and hold at FF | met | regional at least +130.1 ps setup and +239.1 ps hold; local at least +24.2 ps setup and +46.7 ps hold | top-route-21 |
| Partition utilization, square outline | 54% | 53.8% of a 155.52 um square core | port-route-10 |
| Partition die area (goal, outline of the freeze) | 24,020 um2 | 24,863 um2 (miss, pending) | port-route-10 |
| Top channels | at most 12 um | 11.95 um | top-route-21 |
| Top outline | 1.3:1 box, NE quarter notched | 668.52 x 514.35 um, notch 334.26 x 257.04 um | top-route-21 |
| Top die area (goal, outline of the freeze) | 332,800 um2 | 343,854 um2 (miss, pending) | top-route-21 |
| Static IR drop, partition share | 0.5% | 0.35% on VDD, 0.45% on VSS, at 34.21 mW | sign-off of port-route-10 |
| Static IR drop, top share | 1.5% | 1.36% on VDD, 1.37% on VSS, each partition at 34.213 mW (200.4 mW in all) | whole sign-off of top-route-21 |
| Scan shift through every chain, both levels | passes | the 80 chains of the flat design (16 of the top, 16 in each partition) and the partition's own 16 pass | top-route-21 |
| Partition cells (requirements' estimate; sign-off allows 72,000) | 24,000 (locked 48,000) | 43,972 synthesized at N_CTX = 64 | port-route-10 |
| Top cells of its own (plan; sign-off allows 108,000) | 72,000 | 87,905 synthesized | top-route-21 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.5 Gb/s | bench workload in sign-off of port-route-10 |
| Coverage of lines and branches | 90% | 99.4% and 98.9% | sign-off of port-route-10 |
| Mutants caught, all and control | 85%, 70% | partition 90% and 85%; top 90% and 75% (27 of 30, 15 of 20 with one equivalent), and 90% and 95% with the survivors' checks of commit be88cfc (sign-off's mutation check alone) | sign-off of port-route-10 and of top-route-21 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, frozen at the first full pass and changed since only for review items W1 and W2 and the reset of the W1 record; the testbench, whose twelve runs cover the protocol models' counterexamples and the W1 case (contexts started together, and a staircase of 63 contexts started one word apart) and pass in sign-off's simulator and in the four-state simulator, and the reset synchronizer's own bench; the constraints of both modes; synthesis with clock gates inferred from register enables at both levels; floorplans, power grids with the partitions strapped at their own pitch, scan, placement, the top's fab_clk trunk built by its own script, clock trees below it, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the hand-off views and their checks (`make handoff`, `make -k handoff-checks`), with constraints that stand alone, shift-mode models, the outline area in the models, reset arcs on their own clock and slots to the notch pins; the partition's whole sign-off, on which every check passes but the die-area goal (port-route-10); the project's own checks on the routed layouts of port-route-10 and top-route-21 (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack of every regional and inferred gate, flat timing in both modes at SS and FF); review items W2, W3, W5 and W6 and, of the hand-off's review, H1 to H3, H5 to H10 and H12 to H15; the top's size, 87,905 synthesized cells against the 108,000 that sign-off allows.

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- Neither level is signed off. The partition's whole sign-off ends `SIGNOFF OPEN` on its die-area goal alone (port-route-10). The top's whole sign-off of top-route-21 ended `SIGNOFF FAIL` on its line-port budgets (sdc) and on a pending row that had nothing left under it; with that row removed, every failing item stands in the pending list, so the next whole run of the same layout should end `SIGNOFF OPEN` on levels, goals and sdc. The top's check of levels cannot pass while the partition's own verdict is `SIGNOFF OPEN`.
- Sign-off counts the demapper and mapper budgets from pclk's mean arrival at SS (146.4 ps): every bit in the shift mode on top-route-19 and top-route-21, and 136 demapper bits in the functional mode on top-route-21, where top-route-19 passed the same constraints. The line clocks reach no register of the top, and the run's facts for the failing and passing ports are the same. The cause inside sign-off is not known; the items are pending as faults of the command, with flat timing in both modes in their place.
- Sign-off's extraction gives the trunk's 0.16 um M6 and M7 wires the resistance and capacitance of minimum-width wires (2,371 ohm against the router's 719 on one trunk net). The top's repair stage therefore repairs hold on both extractions, which costs 6,243 more hold buffers in top-route-21; they are needed only for sign-off's reading of the trunk.
- The clock inputs of the local gates themselves reach up to 74.0 ps of slew at TT on sign-off's parasitics (their flops stay under 45 ps, and sign-off judges the flops' pins); the flow limits neither at TT ([doc/trunk.rst](doc/trunk.rst), section "Open points").
- The outline of the freeze no longer holds: the W1 fix added 3,402 cells (8.3%) to the partition, and at the required 54% utilization its die is 157.68 um square (24,863 um2 against the goal of 24,020) and the top's box 668.52 x 514.35 um (343,854 um2 against 332,800). Synthesis for area and at high effort saved at most 0.3% of the 3.4% needed (port-area-1 and 2). A smaller W1 record, or a record in a memory, would be needed to meet both, a change of the RTL after freeze.
- W1 is fixed for contexts that start together, and a staircase of 63 contexts started one word apart, which gives the longest runs of writes to one SRAM that the placement rule allows for free rows, passes with one word of margin in the worst write queue (seen by a probe outside the bench). The rule still bounds no SRAM's share of the writes, rows that keep their recorded turn can give runs longer than three, and clients of other rates or several TS are not covered ([runs/bench.rst](runs/bench.rst), section "Contexts started at different times").
- The top's layout adds about 45,000 repair buffers to its synthesized cells (44,866 in top-route-21), more than half of them for hold. They are counted by cause and bus in [runs/closure.rst](runs/closure.rst) and not removed at their source yet.
- Mutation survivors: checks in `rates`, `workload`, `congestion` and `registers` now catch six control-logic survivors of both draws, and the reader's same-bank test (partition) and the deskew FIFO's head load (top) stay, with their reasons, in [runs/bench.rst](runs/bench.rst), section "Control-logic survivors of both draws", where the bench's weaknesses found on the way are listed too (among them an ingress underrun of an eight-TS context in a trial run, not yet judged against the interface). Of the earlier survivors, at each level one sits in a reset synchronizer's release gate (a FIFO side released two edges early), which no check at the pins sees; port 3's sequencer `ready` high one cycle after the stop, which an APB access then answers with `pslverr` either way; the ctx_buffer gate's clock inverted, which shows only in test mode with traffic; the partition's drop-count synchronizer bit, which needs 32 drops on a full ingress FIFO; and `op_request` in `egress_admit`. Their reasons are in [runs/bench.rst](runs/bench.rst). 
- The bench's twelve runs take 47 s together in sign-off's simulator on the partition and 51 s on the top (whole runs of port-route-10 and top-route-21) against the 40 s that gate simulation and mutants want.
- The partition's scan chains hold up to 1,324 flops (at most 2,200 per the review; 16 chains cannot hold 19,729 flops at 1,000).
- The review of the hand-off left one fault open that needs the RTL to change (Bitterling-SAR design review, section "Review of the hand-off"): the instances' round phase can differ by a fab_clk cycle, since `fab_rst_n` passes a two-flop synchronizer without a removal check (H4). The release's hand-off still has to come from one clean build (H11), and release 1.0 has not been made.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 30 minutes, 20 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds the partition to GDS, runs its whole sign-off beside the top's layout build, then the top's whole sign-off and the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). Both sign-offs write their figures to `runs/signoff.csv`. A whole sign-off of the partition takes 64 to 90 minutes, and one of the top 3 h 13 min (top-route-21, `-j 8`), most of it in the constraint audit.
- `make handoff` collects the hand-off views of both levels in `build/handoff`: the GDS, the top's with the partitions merged in, the LEF abstracts (the top's with the notch left open and a slot in front of each notch pin), the SS, TT and FF timing models of the functional and shift modes (each with its abstract's size as its area and each reset pin's arcs on its own clock), the routed netlists, their SPEF at each corner, constraints of both modes at each corner that read no other file (the top's for its partition models and for flat timing), each level's pin order and a manifest of every file with its size and hash, the commit and the run. `make -k handoff-checks` reads them back: each abstract against its routed DEF and every pin's way from its edge, a route of every notch pin from a chip's edge, the top's GDS against the DEF and the partition's own GDS, each model's area against its abstract, each timing model against flat timing at its ports in its mode, and each constraint file in a plain timing session against the project's constraints and flat timing. The results are in [the hand-off record](runs/handoff.rst): on the layouts of port-route-10 and top-route-21 (handoff-7) all 482 check lines passed, the top's shift-mode model check at TT included. The timing models must be read under the constraints' 5% derates, since their clock-to-output arcs are written without them.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator.

`build/` holds every result and is rebuilt from the committed files.
