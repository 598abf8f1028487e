# Bitterling-SAR

Bitterling-SAR is the ODU segmentation and reassembly block of a 1.6 Tb/s OTN switch. It takes four ODU4 line ports (80 tributary slots each, carried in up to 64 contexts) from their demappers, cuts each context's stream into 128-byte cells paced by its tributary rate, sprays the cells over two 256-bit fabric planes, and reassembles the cells that come back into paced streams for the mappers. It is built as one hardened port partition (`sar_port`), placed four times inside the top (`sar_top`), on ASAP7 at a 1.0625 GHz fabric clock.

![Placed top: the four partitions in the L, the bank field at the inside corner, the top's logic along the south edge (placement density)](runs/sar_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (figures, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (pins, registers, rules). The review of the plan and the runs that cover each finding are in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from commit 384a49c (runs port-place-final and top-place-final in [runs/runs.rst](runs/runs.rst), which repeat port-place-wait and top-place-6 exactly). Nothing is signed off yet: the layout ends at placement, and the whole sign-off has not been run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| fab_clk at SS with 5% OCV, placed, partition | WNS within 5% of 941 ps (-47 ps) | +62.7 ps | port-place-wait |
| fab_clk at SS with 5% OCV, placed, top | WNS within 5% of 941 ps (-47 ps) | +34.9 ps, no negative slack | top-place-6 |
| rx_clk, tx_clk, pclk, placed | met | at least +230 ps | port-place-wait, top-place-6 |
| Partition cells (requirements' estimate; sign-off allows 72,000) | 24,000 | 41,171 at N_CTX = 64 | port-place-wait |
| Top cells of its own (requirements' estimate; sign-off allows 54,000) | 18,000 | 120,451 | top-place-6 |
| Partition utilization, square outline | 54% | 53.9%, 152.82 um core | port-place-ctx64 |
| Top channels | at most 12 um | 11.96 um | top-place-6 |
| Top outline | 1.3:1 box, NE quarter notched | 657.72 x 505.98 um, notch 328.86 x 252.99 um | top-place-6 |
| Payload of four full ports (bench) | at least 412 Gb/s | 418.4 Gb/s over 6 rounds | bench workload |
| Setup and hold at SS and FF after routing, insertion 590 ps, partition pins within 20 ps, skew 80/100 ps, gated share 70%, SLVT 25%, static IR 2% | as stated | not measured yet (needs the clock tree, routing and sign-off) | |


## State

Closed: the specification and its review; the protocol models of plane ordering and the egress write pipeline (`make model`); the RTL of both levels at full size; the self-checking testbench, whose twelve runs pass on the RTL (payload 418.4 Gb/s in the workload run); the constraints of both modes; synthesis, floorplans, power grids, scan insertion and placement of both levels; equivalence of the placed partition netlist with the RTL.

Open (each listed in [signoff/pending](signoff/pending) where sign-off judges it):

- The testbench passes all twelve runs on the RTL, but takes 51 to 68 s against the 40 s that gate simulation and mutants want. The mutation check catches 24 of 30 mutants over all modules (80%, at least 85 needed) and 16 of 20 in control logic (80%, at least 70); the six survivors over all modules need better tests. Coverage, gate-level simulation and the four-state run through the simulator for every run are not run.
- The top's own cell count is 6.6 times the requirements' estimate and 2.2 times the sign-off allowance, from storage the plan requires (deskew FIFOs, write queues, delay lines). The partition is 1.7 times its estimate at the smallest accepted N_CTX.
- Clock trees, routing, GDS, abstracts and timing views after routing, the power and IR analysis, and the whole sign-off of both levels have not been run.
- Known weakness: single-TS contexts whose buffer blocks are equal modulo 3 and that are fed in step, word by word, can fill one SRAM's write queue; the words are then dropped and counted in `IN_DROP_RING`. The plan's 80-context in-step case does not show it.


## Building and testing

The tools are the project's synthesis, place-and-route, simulation and equivalence tools (named with their versions in [tools/README.rst](tools/README.rst)), the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs on a clean clone:

    make check

It runs the sign-off checks of the RTL and bench (`signoff run --only lock,design,bench,mutants`; the mutation check is open, see State), the early sign-off of both levels' constraints on the placed partition and the synthesized top, the partition's flow through placement with its floorplan and scan check, and an equivalence proof of the placed partition netlist against the RTL. A clean run takes about 40 minutes, 16 of them in the mutation check.

Other targets: `make synth-port place-port synth-top place-top` build the levels stage by stage, `make model` runs the protocol models outside CI (it needs the Debian package rumur), and `make bench-sim` runs every bench run in the simulator. `build/` holds every result and is rebuilt from the committed files.
