# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Routed top (top-route-27): the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (signal wires, supply grid hidden)](runs/sar_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules), and the fab_clk trunk in [doc/trunk.rst](doc/trunk.rst). What the chip team needs to place the block is in [the integration notes](doc/integration.rst). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL was frozen at the first full pass (commit 4748e02). It has changed since for review items W1 (ring rows placed by the order of the writes, commit 1f1a334) and W2 (array reads defined for every index, commit c9d93af), for a fault in the W1 fix that gate simulation found (the row-turn record cleared at reset, commit 62682f2), and for four faults found at the pins after the layout (F3 to F6 of the design review, commits 37e163c to 556da44, merged at d19a2ec): stale bytes after an egress enable at a visit, `EG_WORDS_OUT` across a tx reset, `EG_STAT` of a context never enabled, and reset assertions that steered registers they do not clear. Commits 4427d9f and f20120d mend F1, a word dropped with free ring words when contexts of different rates or sizes share a port (W1's share of one SRAM), and F7, a tx or fab reset that steered the egress FIFO's read pointer straight from its synchronizer. Commits ad27ae3 and 7a191f5 mend F8, a demapper within the burst rule that bunches the words of many contexts onto one SRAM and filled the ingress FIFO: words wait for their SRAM in a write pool of 48 entries with a list per SRAM, the ingress calendar's pages move into flops, and no two consecutive words of a context share an SRAM ([runs/write_pool.rst](runs/write_pool.rst)). The last RTL change (commits 00de710 and 85d4f26) mends P3 of the write pool's review, a word held behind a bunch on its SRAM that missed its visit, so that a later round within the burst rule overflowed the ring: a visit counts every accepted word, a cell read takes a word still in the pool from there, and a new word takes an older entry of its slot out of that search (Q2 of the change's review) ([runs/pool_reads.rst](runs/pool_reads.rst)). F2 (late demapper words) is not mended; its run `late_words` stays in the bench as the one listed miss. The outline at the partition's planned 54% utilization grew with the W1 fixes and the write pool:

| Level | Outline at the freeze | Outline now (port-route-18, top-route-27) |
|---|---|---|
| Partition `sar_port` | die 154.98 um square, core 152.82 um square | die 184.95 um square, core 182.79 um square, cells and memories 53.87% of the core |
| Top `sar_top` | box 657.72 x 505.98 um, north-east notch 328.86 x 252.99 um | box 777.60 x 598.05 um, notch 388.80 x 298.89 um |

## Targets and results

The figures come from port-route-18 (the partition, commit 85d4f26) and top-route-27 (the top, commit e180791, with the partition of port-route-18), unless another run is named. Neither level is signed off. The partition's whole sign-off ended `SIGNOFF FAIL` on its mutation check, 25 of 30 caught against 26, with the die-area goal open ([runs/signoff_port.rst](runs/signoff_port.rst)). The top's whole sign-off ended `SIGNOFF FAIL` on its mutation check (its extra bench still ran `pool_read` on port 0; 26 of 30 with it on port 2, in CI) and on the slew of one clock pin at TT, with the command's budget items, levels and the die-area goal open ([runs/signoff_top.rst](runs/signoff_top.rst)). The project's own checks on both routed layouts pass but flat timing and two of the top's clock figures (below; pending). The runs are listed in [runs/runs.rst](runs/runs.rst), the last RTL change and its layouts in [runs/pool_reads.rst](runs/pool_reads.rst), the mends before it in [runs/write_pool.rst](runs/write_pool.rst), [runs/write_hold.rst](runs/write_hold.rst) and [runs/reset_faults.rst](runs/reset_faults.rst), and the changes since the first full pass, class by class, in [runs/closure.rst](runs/closure.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk setup at SS with 5% OCV, routed, partition | met | +19.9 ps in sign-off, every mode and corner (flow +13.4 ps) | port-route-18 |
| fab_clk setup at SS with 5% OCV, routed, top | met | +49.3 ps at SS in the whole sign-off's slack check, every mode and corner (flow +27.7 ps) | top-route-27 |
| Hold at FF, routed | met | partition +9.4 ps in sign-off (flow +11.2 ps); top +8.0 ps in sign-off (flow +12.3 ps) | port-route-18, top-route-27 |
| Flat timing across the hierarchy, SS and FF, both modes | met | functional setup -39.6 ps at SS on ten demapper inputs of `u_port1` (miss, pending), hold +27.7 ps at SS and +8.3 ps at FF; shift setup +1,919.0 ps at SS, on the router's extraction | top-route-27 |
| Insertion per clock | 590 ps | partition 324.0 ps; top 598.4 ps (miss, pending); fab_clk across the hierarchy 632.0 ps (miss, pending), line clocks at most 342.4 ps | port-route-18, top-route-27 |
| Partition fab_clk pins | within 20 ps | 25.5 ps (miss, pending) | top-route-27 |
| Skew inside a level | 80 ps | partition 63.3 ps, top 70.6 ps | port-route-18, top-route-27 |
| Skew across the hierarchy | 100 ps | 104.1 ps (miss, pending) | top-route-27 |
| fab_clk flops behind regional gates | at least 70% | 83.7% (106,912 of 127,763) | top-route-27 |
| SLVT cells | at most 25% | 0% (of 511,926 cells in the whole design) | top-route-27 |
| Regional and local gate enables, setup at SS and hold at FF | met | regional at least +127.8 ps setup and +230.8 ps hold; local at least +52.6 ps setup and +47.8 ps hold | port-route-18, top-route-27 |
| Partition utilization, square outline | 54% | 53.87% of a 182.79 um square core | port-route-18 |
| Partition die area (goal, outline of the freeze) | 24,020 um2 | 34,207 um2 (miss, pending) | port-route-18 |
| Top channels | at most 12 um | 11.95 um | top-route-27 |
| Top outline | 1.3:1 box, NE quarter notched | 777.60 x 598.05 um, notch 388.80 x 298.89 um | top-route-27 |
| Top die area (goal, outline of the freeze) | 332,800 um2 | 465,044 um2 (miss, pending) | top-route-27 |
| Static IR drop, partition share | 0.5% | 0.38% at 36.441 mW | sign-off of port-route-18 |
| Static IR drop, top share | 1.5% | 1.20% on VDD, 1.11% on VSS at 211.39 mW, each partition at 36.441 mW | sign-off of top-route-27 |
| Scan shift through every chain, both levels | passes | the 80 chains of the flat design (16 of the top, 16 in each partition) and the partition's own 16 pass; longest chains 2,006 flops in the partition and 2,101 in the top | port-route-18, top-route-27 |
| Partition cells (requirements' estimate; sign-off allows 72,000) | 24,000 (locked 48,000) | 70,222 synthesized at N_CTX = 64 | port-route-18 |
| Top cells of its own (plan; sign-off allows 108,000) | 72,000 | 86,616 synthesized | top-route-27 |
| Payload of four full ports (bench) | at least 412 Gb/s | 422.62 Gb/s | bench workload in sign-off of port-route-18 |
| Coverage of lines and branches | 90% | 99.0% and 98.7% | sign-off of port-route-18 |
| Mutants caught, all and control | 85%, 70% | partition 83.3% (miss, pending) and 85% (25 of 30, 17 of 20); top 86.7% and 85% (26 of 30, 17 of 20) in the top's mutation check of CI at commit bc4e113, 83.3% in its whole sign-off, whose extra bench still ran `pool_read` on port 0 | sign-off of port-route-18 and top-route-27 |

## State

Closed: the specification and its review; the protocol models (`make model`); the RTL of both levels at full size, frozen at the first full pass and changed since only for review items W1 and W2, the reset of the W1 record, faults F1 and F3 to F8 found at the pins or in the RTL after the layout, and P3 of the write pool's review; the write pool that mends F8, with its bound derived in the plan and its review (design review, section "Review of the write pool"); the count of every accepted word with reads from the pool that mends P3, with its timing derived in the plan and its review (design review, section "Review of the pool reads", Q1 to Q4); the testbench, whose nineteen runs in `make bench-sim` cover the protocol models' counterexamples, the W1 case for contexts started together, in a staircase, at mixed rates (`rate_mix`) and of mixed sizes (`size_mix`), bunches of words on one SRAM (`queue_hold`, and `sram_bunch` with software rewriting the inactive calendar page), a word that waits behind a bunch and must still count (`late_count`), cell reads of words still in the pool (`pool_read`, 64 of them) and a drop at a full ring while its oldest word waits in the pool (`pool_drop`), and a check of each mended fault that failed on the RTL before its mend, and pass in sign-off's simulator and in the four-state simulator (sign-off runs twelve of them as its bench, and the two mixes, `queue_hold`, `sram_bunch`, `late_count` and `pool_read` as an extra bench for coverage and mutants, the partition's with `pool_drop` too), and the reset synchronizer's own bench; the interface's latency figures, measured by `make interface-figures` or derived from the RTL's handshakes; the constraints of both modes; synthesis with clock gates inferred from register enables at both levels; floorplans, power grids with the partitions strapped at their own pitch, scan, placement, the top's fab_clk trunk built by its own script, clock trees below it, routing with no router marker, repair on extracted wires, fill and GDS of both levels; the hand-off views and their checks (`make handoff`, `make -k handoff-checks`, all 484 lines pass on the layouts of port-route-18 and top-route-27 (handoff-11)); the crossing check of both levels with entries that name the registers each reset clears; the project's own checks on the routed layouts of port-route-18 and top-route-27 but flat timing and the top's clock figures named below (scan shift through every chain of both levels, gated share, SLVT share, outline and channels, insertion and skew inside the partition, skew inside the top, enable slack of every regional and inferred gate, flat hold in both modes at SS and FF and flat setup in the shift mode); review items W2, W3, W5 and W6 and, of the hand-off's review, H1 to H3, H5 to H10 and H12 to H15; the top's size, 86,616 synthesized cells against the 108,000 that sign-off allows.

Open (each listed in [signoff/pending](signoff/pending) where sign-off or an own check judges it):

- Neither level is signed off. The partition's whole sign-off ends `SIGNOFF FAIL` on mutants (25 of 30) with the die-area goal open (port-route-18). The top's whole sign-off of top-route-27 ends `SIGNOFF FAIL` on mutants (25 of 30, with `pool_read` still on port 0) and on the TT slew of one clock pin (67.5 ps against 60, an inferred gate 162 um from its only flop), with the three budget items of the command's fault, levels and the die-area goal open; 24 checks pass, routing among them. The top's check of levels cannot pass while the partition's own verdict is not a pass.
- fab_clk across the hierarchy misses: insertion 632.0 ps against 590 and skew 104.1 ps against 100 (top-route-27; 662.8 and 141.3 ps on top-route-25). The partition's tree reaches its memories at 324.0 ps, and the trunk still plans the top's trees 265 ps behind the pins. The partition's tree and the trunk have to be planned again for the outline of the write pool.
- On top-route-27 the top's own fab_clk insertion is 598.4 ps against 590, and the four partition fab_clk pins lie within 25.5 ps against 20 (582.0 and 19.7 ps on top-route-25). The trunk script balanced the pins within 5.5 ps on its estimate; routed, the north branch came 30 ps later and the east one 10 to 15 ps, partly because the 93.5 um vertical feed of `u_port0` was routed on M5 instead of the wide M6 and M7 wires, for a reason not found ([runs/pool_reads.rst](runs/pool_reads.rst), section "Layouts").
- Flat setup at SS misses by 39.6 ps on ten demapper inputs of `u_port1` (`demap1_data[1]` the worst), whose paths carry eight hold buffers, four in the top and four in the partition; the top's own timing with the partition's models gives rx_clk1 +6.8 ps (top-route-27, +10.5 ps on top-route-25).
- Late demapper words (F2) are not mended, and their run `late_words` stays a listed miss, outside `bench-sim` and sign-off's benches (`make bench-late_words`; Bench on the RTL, sections "Listed miss" and "Why late_words stays"). They can underrun a running context and lose words; no mechanism with a ring of 9 words a TS and cells of 104 to 112 bytes can carry every client that keeps the demapper's burst rule, since a full-TS client that brings 5 and then 8 words in two rounds overflows any such ring, so a mend needs a larger buffer, smaller cells or a rule that bounds lateness.
- Sign-off counts the demapper and mapper budgets from pclk's mean arrival at SS: every bit in the shift mode on top-route-19 and top-route-21, and 136 demapper bits in the functional mode on top-route-21. On top-route-24 the same three items failed, at an offset of 142.9 ps. The items are pending as faults of the command, with flat timing in both modes in their place.
- Sign-off's extraction gives the trunk's 0.16 um M6 and M7 wires the resistance and capacitance of minimum-width wires (2,371 ohm against the router's 719 on one trunk net, top-route-21). The top's repair stage therefore repairs hold on both extractions; in top-route-21 that cost 6,243 hold buffers, which are needed only for sign-off's reading of the trunk.
- The clock inputs of the local gates themselves reached 74.0 ps of slew at TT on sign-off's parasitics in top-route-21 (their flops stay under 45 ps, and sign-off judges the flops' pins); the flow limits neither at TT ([doc/trunk.rst](doc/trunk.rst), section "Open points").
- The outline of the freeze no longer holds: the two W1 fixes added 3,402 and 5,840 cells to the partition and the write pool of F8 20,627, and at the required 54% utilization its die is 184.95 um square (34,207 um2 against the goal of 24,020) and the top's box 777.60 x 598.05 um (465,044 um2 against 332,800). A word lost on legal input outranks the goal.
- The top's layout adds tens of thousands of repair buffers to its synthesized cells (44,866 in top-route-21, not recounted since), more than half of them for hold, counted by cause and bus in [runs/closure.rst](runs/closure.rst) and not removed at their source.
- Mutation survivors: at the partition (whole sign-off of port-route-18 and two runs of the check alone), the supersede compare's placement term of pool entry 29 stuck at 1, which only a pool filled past 29 entries could show (the runs fill at most 13; `pool_drop` fails on the same change made to every entry), the ingress calendar's round counter bit 7 inverted, the drop-count synchronizer bit, the fab reset synchronizer's release gate, `op_request` in `egress_admit`, and of the control draw the reader's same-bank test, the pool's link for SRAM 2 made on every push (which the next word for that SRAM undoes before it is read) and a bit of the cell read's block step; the partition's figure is 25 of 30 against 26 ([runs/signoff_port.rst](runs/signoff_port.rst)). At the top (CI at commit bc4e113), the placement's lookup of the row after next with bit 0 of its row held at 1 (a wrong row for the skip of two consecutive words in one SRAM, which changes only where words wait), the mirror's handshake condition, the pool's reserved count taking `token_valid` as 1 (no output can show it, since every enqueued token is valid, but the top is too large for sign-off to try), port 3's sequencer `ready`, and of the control draw a bit of the visit hold count, the ingress FIFO's drain count held while flushed and the deskew FIFO's head load. Older reasons are in [runs/bench.rst](runs/bench.rst).
- The write pool's hold at 45 entries is reached by no input within the burst rule, by the plan's bound, so no run shows it needed; an input that breaks the rule can reach it. No run reaches a read that would match two pool entries (Q2 of the pool reads' review): in the bench's bunches no word waits more than 17 cycles for its SRAM, and such a read needs 21, so the fix rests on the assertion `pool_read_unique` and the plan's argument. `pool_read` and `pool_drop` cannot see whether a word came from the pool, and their counts of pool reads (64) and of the drop over a waiting word were taken with a scratch monitor; a change of timing could lose them without a failure.
- `make bench-sim` judges a run by its last line, `BENCH PASS`, and so misses an assertion that fires in a run that otherwise passes; sign-off's bench counts failed assertions. The placement's skip of an SRAM that would put two consecutive words of a context together bounds the pool, but no run shows a loss without it, so the top's mutant that reads the wrong row for that skip survives.
- The interface's figures for the first word after an rx reset (13th rx_clk edge), the first shown word requested after a tx reset (15th fab_clk edge) and the pclk copies after a fab reset (5 pclk cycles) are derived from the RTL's handshakes and checked with a model of them outside the repository, not measured in a run beyond the simulation's own worst cases (Bench on the RTL, section "Interface figures"). The edge checks on the nets steered by another domain's reset, the egress read enable among them, bind into the design, which sign-off's bench refuses, so they run only in `make bench-resets`; the top's crossing lists were seen to pass, not to fail on a bad input.
- The bench's twelve runs and extra bench took 1,043 s of sign-off's bench check on the partition (port-route-18, beside other runs), and 59 s of simulation in the top's check in CI, over the 40 s that sign-off advises for its gate simulation and mutation checks. The `resets` run fails at the real 10 ns pclk, on the RTL before the mends too, with mapper words for a context that the bench holds disabled, and runs only at the bench's fast pclk; the cause is not traced.
- The scan chains hold up to 2,006 flops in the partition and 2,101 in the top (at most 2,200 per the review; 16 chains cannot hold them at 1,000).
- The integration notes and the trunk plan still give the figures of top-route-24 and top-route-21; the outline and arrivals of top-route-27 are in the run records and the hand-off.
- The review of the hand-off left one fault open that needs the RTL to change (Bitterling-SAR design review, section "Review of the hand-off"): the instances' round phase can differ by a fab_clk cycle, since `fab_rst_n` passes a two-flop synchronizer without a removal check (H4). The release's hand-off still has to come from one clean build (H11), and release 1.0 has not been made.

## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants` on the top, with the two mixes, `queue_hold`, `late_count`, and `sram_bunch` and `pool_read` on port 2 as an extra bench), the reset synchronizer's bench and its four faulty copies, the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run took 24.6 minutes on this machine beside a whole sign-off (commit bc4e113), 13 of them in the mutation check.

Other targets:

- `make place-port route-port final-port gds-port` and the same for `-top` build a level stage by stage; each stage is redone only when the content of its inputs changes.
- `make signoff` builds the partition to GDS, runs its whole sign-off beside the top's layout build, then the top's whole sign-off and the project's own checks on the routed layouts (`metrics-port`, `metrics-top`, `metrics-clock-port`, `metrics-clock-top`, `flat-timing`, `scan-shift-top`, `xcheck`). Both sign-offs write their figures to `runs/signoff.csv`. A whole sign-off of the partition took 66 minutes at `-j 6` beside other runs (port-route-18), and one of the top 2 h 39 min at `-j 8` beside other runs (top-route-27), most of it in the constraint audit. Rebuilding both layouts from synthesis to GDS took about 6 minutes for the partition and 10 for the top on this machine.
- `make handoff` collects the hand-off views of both levels in `build/handoff`: the GDS, the top's with the partitions merged in, the LEF abstracts (the top's with the notch left open and a slot in front of each notch pin), the SS, TT and FF timing models of the functional and shift modes (each with its abstract's size as its area and each reset pin's arcs on its own clock), the routed netlists, their SPEF at each corner, constraints of both modes at each corner that read no other file (the top's for its partition models and for flat timing), each level's pin order and a manifest of every file with its size and hash, the commit and the run. `make -k handoff-checks` reads them back: each abstract against its routed DEF and every pin's way from its edge, a route of every notch pin from a chip's edge, the top's GDS against the DEF and the partition's own GDS, each model's area against its abstract, each timing model against flat timing at its ports in its mode, and each constraint file in a plain timing session against the project's constraints and flat timing. The results are in [the hand-off record](runs/handoff.rst): on the layouts of port-route-18 and top-route-27 (handoff-11) all 484 check lines passed. The timing models must be read under the constraints' 5% derates, since their clock-to-output arcs are written without them.
- `make model` runs the protocol models outside CI (it needs the Debian package rumur), `make bench-sim` runs the nineteen bench runs in the simulator, `make bench-late_words` runs the listed miss, which fails, and `make interface-figures` measures the interface's latency figures.

`build/` holds every result and is rebuilt from the committed files.
