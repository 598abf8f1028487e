# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-24): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules), and the fab_clk trunk in [doc/trunk.rst](doc/trunk.rst). What the chip team needs to place the block is in [the integration notes](doc/integration.rst). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL was frozen at the first full pass (commit 4748e02). It has changed since for review items W1 (ring rows placed by the order of the writes, commit 1f1a334) and W2 (array reads defined for every index, commit c9d93af), for a fault in the W1 fix that gate simulation found (the row-turn record cleared at reset, commit 62682f2), and for four faults found at the pins after the layout (F3 to F6 of the design review, commits 37e163c to 556da44, merged at d19a2ec): stale bytes after an egress enable at a visit, `EG_WORDS_OUT` across a tx reset, `EG_STAT` of a context never enabled, and reset assertions that steered registers they do not clear. The last RTL change (commits 4427d9f and f20120d) mends F1, a word dropped with free ring words when contexts of different rates or sizes share a port (W1's share of one SRAM), with a hold on arrivals, write queues of 8 words and an ingress FIFO of 32, and F7, a tx or fab reset that steered the egress FIFO's read pointer straight from its synchronizer. F2 (late demapper words) and F8 (a demapper that bunches the words of many contexts onto one SRAM, found after this change) are not mended; their runs stay in the bench as listed misses. The outline at the partition's planned 54% utilization grew with the W1 fixes:

| Level | Outline at the freeze | Outline now (port-route-13, top-route-24) |
|---|---|---|
| Partition `sar_port` | die 154.98 um square, core 152.82 um square | die 165.51 um square, core 163.35 um square, cells and memories 53.93% of the core |
| Top `sar_top` | box 657.72 x 505.98 um, north-east notch 328.86 x 252.99 um | box 699.84 x 538.38 um, notch 349.92 x 269.19 um |

## Targets and results

The figures come from port-route-13 (the partition, commit f20120d) and top-route-24 (the top, commit 5da9a86, with the partition of port-route-13), unless another run is named. The partition's whole sign-off ended `SIGNOFF OPEN`: every check passed but the die-area goal, which stands on the pending list ([runs/signoff_port.rst](runs/signoff_port.rst)). The top's whole sign-off of top-route-24 ended after 2 h 28 min at `-j 8` with `SIGNOFF OPEN`: 26 checks passed, among them gate simulation, power and IR, which the workload at the real pclk now runs, and what stays open is on the pending list: sdc (three items of the command), levels (the partition's verdict is OPEN) and the die-area goal ([runs/signoff_top.rst](runs/signoff_top.rst)). The runs are listed in [runs/runs.rst](runs/runs.rst), the last RTL change and its layouts in [runs/write_hold.rst](runs/write_hold.rst), the mends before it in [runs/reset_faults.rst](runs/reset_faults.rst), and the changes since the first full pass, class by class, in [runs/closure.rst](runs/closure.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +42.7 ps in sign-off, every mode and corner (flow +36.4 ps) | port-route-13 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +17.5 ps in sign-off, every mode and corner (flow +26.6 ps) | top-route-24 |
| Hold at FF, routed | met | partition +10.5 ps in sign-off (flow +11.2 ps); top +11.2 ps in sign-off (flow +11.5 ps) | port-route-13, top-route-24 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup +18.9 ps at SS, hold +31.8 ps at SS and +11.2 ps at FF; shift setup +2,091.5 ps at SS, hold +31.8 ps at SS and +11.2 ps at FF, on the router's extraction | top-route-24 |
| Insertion per clock | 590 ps | partition 284.2 ps; top 551.6 ps; fab_clk across the hierarchy 570.7 ps, line clocks at most 295.7 ps | port-route-13, top-route-24 |
| Partition fab_clk pins | within 20 ps | 14.3 ps | top-route-24 |
| Skew inside a level | 80 ps | partition 45.7 ps, top 53.7 ps | port-route-13, top-route-24 |
| Skew across the hierarchy | 100 ps | 72.8 ps | top-route-24 |
| fab_clk flops behind regional gates | at least 70% | 80.5% (86,232 of 107,083) | top-route-24 |
| SLVT cells | at most 25% | 0% (of 405,160 cells in the whole design) | top-route-24 |
| Regional and local gate enables, setup at SS and hold at FF | met | regional at least +146.4 ps setup and +158.2 ps hold; local at least +65.3 ps setup and +39.6 ps hold | top-route-24 |
| Partition utilization, square outline | 54% | 53.93% of a 163.35 um square core | port-route-13 |
| Partition die area (goal, outline of the freeze) | 24,020 um2 | 27,394 um2 (miss, pending) | port-route-13 |
| Top channels | at most 12 um | 11.95 um | top-route-24 |
| Top outline | 1.3:1 box, NE quarter notched | 699.84 x 538.38 um, notch 349.92 x 269.19 um | top-route-24 |
| Top die area (goal, outline of the freeze) | 332,800 um2 | 376,780 um2 (miss, pending) | top-route-24 |
| Static IR drop, partition share | 0.5% | 0.41% at 34.86 mW | sign-off of port-route-13 |
| Static IR drop, top share | 1.5% | 0.98% on VDD, 1.14% on VSS at 204.6 mW, each partition at 34.857 mW | sign-off of top-route-24 |
| Scan shift through every chain, both levels | passes | the 80 chains of the flat design (16 of the top, 16 in each partition) and the partition's own 16 pass; longest chains 1,575 (partition) and 2,101 (top) flops | top-route-24 |
| Partition cells (requirements' estimate; sign-off allows 72,000) | 24,000 (locked 48,000) | 49,460 synthesized at N_CTX = 64 | port-route-13 |
| Top cells of its own (plan; sign-off allows 108,000) | 72,000 | 86,616 synthesized | top-route-24 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.5 Gb/s | bench workload in sign-off of port-route-13 |
| Coverage of lines and branches | 90% | 99.4% and 98.9% | sign-off of port-route-13 |
| Mutants caught, all and control | 85%, 70% | partition 87% and 95% (26 of 30, 19 of 20); top 90% and 90% (27 of 30, 18 of 20) | sign-off of port-route-13 and of top-route-24 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, frozen at the first full pass and changed since only for review items W1 and W2, the reset of the W1 record, and faults F1 and F3 to F7 found at the pins or in the RTL after the layout; the testbench, whose fifteen runs in `make bench-sim` cover the protocol models' counterexamples, the W1 case for contexts started together, in a staircase, at mixed rates (`rate_mix`) and of mixed sizes (`size_mix`), a bunch of words on one SRAM that brings its write queue to the arrival hold (`queue_hold`), and a check of each mended fault that failed on the RTL before its mend, and pass in sign-off's simulator and in the four-state simulator (sign-off runs twelve of them as its bench, and the two mixes and `queue_hold` as an extra bench for coverage and mutants), and the reset synchronizer's own bench; the interface's latency figures, measured by `make interface-figures` or derived from the RTL's handshakes; the constraints of both modes; synthesis with clock gates inferred from register enables at both levels; floorplans, power grids with the partitions strapped at their own pitch, scan, placement, the top's fab_clk trunk built by its own script, clock trees below it, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the hand-off views and their checks (`make handoff`, `make -k handoff-checks`, all 482 lines pass on handoff-9); the partition's whole sign-off, on which every check passes but the die-area goal (port-route-13); the crossing check of both levels with entries that name the registers each reset clears; the project's own checks on the routed layouts of port-route-13 and top-route-24 (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion, skew, trunk arrivals, enable slack of every regional and inferred gate, flat timing in both modes at SS and FF); review items W2, W3, W5 and W6 and, of the hand-off's review, H1 to H3, H5 to H10 and H12 to H15; the top's size, 86,616 synthesized cells against the 108,000 that sign-off allows.

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- Neither level is signed off. The partition's whole sign-off ends `SIGNOFF OPEN` on its die-area goal alone (port-route-13). The top's whole sign-off of top-route-24 ends `SIGNOFF OPEN` on sdc, levels and the die-area goal. The top's check of levels cannot pass while the partition's own verdict is `SIGNOFF OPEN`.
- Late demapper words (F2) are not mended, and their run `late_words` stays a listed miss, outside `bench-sim` and sign-off's benches (`make bench-late_words`; Bench on the RTL, sections "Listed miss" and "Why late_words stays"). They can underrun a running context and lose words; no mechanism with a ring of 9 words a TS and cells of 104 to 112 bytes can carry every client that keeps the demapper's burst rule, since a full-TS client that brings 5 and then 8 words in two rounds overflows any such ring, so a mend needs a larger buffer, smaller cells or a rule that bounds lateness.
- A demapper that times its words against the placement of the ring words, within the burst rule, fills the ingress FIFO (F8): run `sram_bunch` gives port 0 62 one-TS contexts whose rows all put their second word into SRAM 0, sends those words of every context in one bunch each 312 cycles, and has software rewrite the inactive ingress calendar page at 100 MHz meanwhile, and 2 words are dropped (`IN_DROP_RX`). Without the rewrites the FIFO fills to 29 of its 32 words and a word at the pins 45 cycles before a first beat misses that visit, so the interface's 25-cycle figure holds only while no arrival is held back, which the pins do not show. The mend needs a change of the ingress write path and is open; the run is the second listed miss (`make bench-sram_bunch`; Bench on the RTL, section "Listed miss"). Every mix of smooth clients that the bench runs fits, as the plan's estimate for them says (section "Ring writes").
- Sign-off counts the demapper and mapper budgets from pclk's mean arrival at SS: every bit in the shift mode on top-route-19 and top-route-21, and 136 demapper bits in the functional mode on top-route-21. On top-route-24 the same three items fail, now at an offset of 142.9 ps. The items are pending as faults of the command, with flat timing in both modes in their place.
- Sign-off's extraction gives the trunk's 0.16 um M6 and M7 wires the resistance and capacitance of minimum-width wires (2,371 ohm against the router's 719 on one trunk net, top-route-21). The top's repair stage therefore repairs hold on both extractions; in top-route-21 that cost 6,243 hold buffers, which are needed only for sign-off's reading of the trunk.
- The clock inputs of the local gates themselves reached 74.0 ps of slew at TT on sign-off's parasitics in top-route-21 (their flops stay under 45 ps, and sign-off judges the flops' pins); the flow limits neither at TT ([doc/trunk.rst](doc/trunk.rst), section "Open points").
- The outline of the freeze no longer holds: the two W1 fixes added 3,402 and 5,840 cells to the partition, and at the required 54% utilization its die is 165.51 um square (27,394 um2 against the goal of 24,020) and the top's box 699.84 x 538.38 um (376,780 um2 against 332,800). A word lost on legal input outranks the goal.
- The top's layout adds tens of thousands of repair buffers to its synthesized cells (44,866 in top-route-21, not recounted since), more than half of them for hold, counted by cause and bus in [runs/closure.rst](runs/closure.rst) and not removed at their source.
- Mutation survivors: at the partition, bit 1 of a write queue's reserved count in the hold's compare (which holds arrivals back one word early, a few cycles that no run sees), the drop-count synchronizer bit, the fab reset synchronizer's release gate, `op_request` in `egress_admit` and the reader's same-bank test (sign-off of port-route-13); at the top, the mirror's handshake condition, the ctx_buffer gate's clock inverted, port 3's sequencer `ready`, the ingress FIFO's drain count held in reset (which, applied by hand to the RTL, fails `rates` at once, so why it survives in sign-off is not known), and the deskew FIFO's head load (sign-off of top-route-24). Their reasons are in [runs/bench.rst](runs/bench.rst).
- Run `queue_hold` shows that a write queue overflows without the arrival hold, but not that the hold's threshold of 5 words is needed: on scratch copies of the RTL, holds at 6 and 7 words pass it and holds from 8 words fail it (Bench on the RTL, section "Write queue at its hold").
- The interface's figures for the first word after an rx reset (13th rx_clk edge), the first shown word requested after a tx reset (15th fab_clk edge) and the pclk copies after a fab reset (5 pclk cycles) are derived from the RTL's handshakes and checked with a model of them outside the repository, not measured in a run beyond the simulation's own worst cases (Bench on the RTL, section "Interface figures"). The edge checks on the nets steered by another domain's reset, the egress read enable among them, bind into the design, which sign-off's bench refuses, so they run only in `make bench-resets`; the top's crossing lists were seen to pass, not to fail on a bad input.
- The bench's twelve runs of sign-off take 29.5 s in sign-off's simulator on the partition (port-route-13). The `resets` run fails at the real 10 ns pclk, on the RTL before the mends too, with mapper words for a context that the bench holds disabled, and runs only at the bench's fast pclk; the cause is not traced.
- The partition's scan chains hold up to 1,575 flops and the top's own up to 2,101 (at most 2,200 per the review; 16 chains cannot hold them at 1,000).
- The review of the hand-off left one fault open that needs the RTL to change (Bitterling-SAR design review, section "Review of the hand-off"): the instances' round phase can differ by a fab_clk cycle, since `fab_rst_n` passes a two-flop synchronizer without a removal check (H4). The release's hand-off still has to come from one clean build (H11), and release 1.0 has not been made.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top, with the two mixes and `queue_hold` as an extra bench), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run took 27 minutes on this machine beside a whole sign-off (commit 61f7958), 15 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds the partition to GDS, runs its whole sign-off beside the top's layout build, then the top's whole sign-off and the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). Both sign-offs write their figures to `runs/signoff.csv`. A whole sign-off of the partition took 42 minutes at `-j 6` (port-route-13), and one of the top 2 h 28 min at `-j 8` (top-route-24), most of it in the constraint audit.
- `make handoff` collects the hand-off views of both levels in `build/handoff`: the GDS, the top's with the partitions merged in, the LEF abstracts (the top's with the notch left open and a slot in front of each notch pin), the SS, TT and FF timing models of the functional and shift modes (each with its abstract's size as its area and each reset pin's arcs on its own clock), the routed netlists, their SPEF at each corner, constraints of both modes at each corner that read no other file (the top's for its partition models and for flat timing), each level's pin order and a manifest of every file with its size and hash, the commit and the run. `make -k handoff-checks` reads them back: each abstract against its routed DEF and every pin's way from its edge, a route of every notch pin from a chip's edge, the top's GDS against the DEF and the partition's own GDS, each model's area against its abstract, each timing model against flat timing at its ports in its mode, and each constraint file in a plain timing session against the project's constraints and flat timing. The results are in [the hand-off record](runs/handoff.rst): on the layouts of port-route-13 and top-route-24 (handoff-9) all 482 check lines passed, once the notch route check let its global route end congested and judged the pins by the detailed route. The timing models must be read under the constraints' 5% derates, since their clock-to-output arcs are written without them.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), `make bench-sim` runs the fifteen bench runs in the simulator, `make bench-late_words` and `make bench-sram_bunch` run the listed misses, which fail, and `make interface-figures` measures the interface's latency figures.

`build/` holds every result and is rebuilt from the committed files.
