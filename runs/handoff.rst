Hand-off views
==============

``make handoff`` collects in ``build/handoff`` what chip integration takes from both levels, and ``make -k handoff-checks`` reads it back. We ran both on a copy of the build of commit cf6d2ec (handoff-2). The copy was taken once the top's GDS was written and no layout run had touched either level's folder for three minutes. The hand-off was written from a checkout of its parent with the floorplan script of cf6d2ec, whose stage stamps equal the build's, so the manifest names that parent and one changed file. An earlier trial (handoff-1) used the partition of commit 40547f1 with the top's unrepaired route of commit 848726e, and make under ``-o`` on every stage.

On handoff-2, ``make handoff`` ran no layout stage: it wrote the top's views (three runs, 2 min 50 s) and the hand-off folder, in 3 min 3 s. A second ``make handoff`` wrote only the folder, in 12.5 s.

What the hand-off holds
-----------------------

==================  ===============================================  ==================
Folder              Files                                            handoff-2
==================  ===============================================  ==================
``gds``             ``sar_top.gds`` (partitions merged in),          309 MB, 86 MB
                    ``sar_port.gds``
``lef``             ``sar_top.lef``, ``sar_port.lef``                399 kB, 135 kB
``lib``             ``sar_top_{SS,TT,FF}.lib``, ``sar_port_*.lib``   6.4 MB, 2.3 MB each
``netlist``         routed netlists of both levels                   36 MB, 11 MB
``spef``            each level at each corner                        249 MB, 76 MB each
``sdc``             functional, shift and interface constraints      6 files
``pins``            ``sar_top.csv``, ``sar_port.csv``                2,391 and 869 pins
``MANIFEST.txt``    each file's size and sha256, the commit and      54 lines
                    whether the tree was clean, the stamps and logs
==================  ===============================================  ==================

The top's abstract and models are written by ``flow/views_top.tcl``, one run a corner, from a copy of the constraints without ``set_driving_cell`` and with the partitions as their own models of the same corner, as the partition's are written. The router's abstract writer blocks each layer over the die's bounding box, so the notch came out closed on all 20 layers. The script cuts each obstruction to the die's outline, which leaves two rectangles a layer and the notch free.

The pin orders are written from the routed DEF by ``flow/pin_order.py``. Each signal pin gets its edge, its order along the edge (west to east, or south to north), its layer, the centre of its shape and its distance inside the edge. The notch pins stand 0.096 um inside the notch edges.

============  ================  =====  =====
Level         Edge              Pins   Layer
============  ================  =====  =====
``sar_top``   south             1,038  M5
``sar_top``   west              249    M4
``sar_top``   notch vertical    552    M4
``sar_top``   notch horizontal  552    M5
``sar_port``  south             587    M5
``sar_port``  north             282    M5
============  ================  =====  =====

Checks
------

===========================  ========  =====  ======================================================================
Target                       Result    Time   Lines from the logs
===========================  ========  =====  ======================================================================
``handoff-lef-port``         pass      25 s   871 pins in the abstract, 871 in the DEF; 10 obstructions
``handoff-lef-top``          pass      25 s   2393 pins in the abstract, 2393 in the DEF; 0 pin shapes and 0
                                              obstructions outside the die's outline (40 obstructions)
``handoff-gds``              pass      35 s   4 instances of sar_port in the GDS, 4 in the DEF, 4 planned;
                                              244 cells under sar_top, 3 empty memories
``handoff-timing-port``      fail      20 s   TT and FF within 0.3 ps; SS off by up to 78.5 ps
``handoff-timing-top``       fail      4 min  TT and FF within 0.9 ps; SS off by up to 42.7 ps
===========================  ========  =====  ======================================================================

The abstracts are read by OpenROAD beside the kit's LEF and compared with the routed DEF: pin names, count, directions and every signal pin's shapes, the size against the die's box, and every pin shape and obstruction against the die's outline by the area that each keeps inside it. From handoff-4, a pin shape that stops short of its edge must also have the strip between them, widened by the layer's spacing to wide metal on each side, free of the obstructions of its layer. The GDS check matches each partition instance's box and orientation with the DEF's placement, and the partition's cell with the partition's own GDS, layer by layer.

The timing check times each level flat, with its own netlist and parasitics and, at the top, the four partition netlists with theirs, from the constraints that the model was written from. Every compared input is then launched at its clock's port edge and every output is read as an arrival, so that setup and hold become the complements of the port slacks. The model is read into a wrapper with the same clocks, output load and derates, and timed the same way. Up to handoff-3, reset, scan and mode pins were left out, because they end at path bounds or case analysis, not at register checks: 44 of the partition's signal pins and 184 of the top's. From handoff-4 they are compared too, in both modes, as described there. The clock uncertainty is left out on both sides, since the models hold none. A difference of more than 10 ps on any arc fails, and so does a port that the level's constraints time and the model has no arc for.

=====  ======  ============================================  ============================================
Level  Corner  Worst setup and hold difference               Worst output difference (late, early)
=====  ======  ============================================  ============================================
port   SS      +58.9 ps (``wreq_seq[8]``), -51.1 ps          -78.5 ps (``cfg_rdata[13]``), -66.9 ps
port   TT      -0.0 ps, -0.0 ps                              +0.3 ps (``rreq_addr[0]``), -0.2 ps
port   FF      -0.0 ps, +0.0 ps                              +0.2 ps, -0.1 ps
top    SS      -22.6 ps (``demap1_data[118]``), +18.0 ps     +42.7 ps (``map3_data[79]``), +32.0 ps
top    TT      -0.2 ps, +0.3 ps                              +0.9 ps (``plane0_tx_data[14]``), -0.5 ps
top    FF      -0.2 ps, +0.3 ps                              +0.7 ps, -0.4 ps
=====  ======  ============================================  ============================================

The SS failures come from the build, not from the model writer. The partition's SS model in the build folder is dated 12:00, from the partition's layout before the one in the folder, while its LEF, TT and FF models and SPEF files were written at 13:14 from the current layout. The partition's logs in the build folder read the databases of another build folder, whose own SS model is dated 13:14:48, so the partition's results were copied in from there before that model was written. The stamps matched, and make follows the partition's views by their LEF alone, so nothing rewrote the SS model. The top was then built and its SS model written against that stale partition model. On handoff-1, where every view came from one layout, all six comparisons passed within 1.2 ps. ``make handoff`` now stops when a level's LEF, models or SPEF files are not newer than its routed database, and on handoff-2 it stops at ``sar_port_SS.lib``. The top's SS view and timing of handoff-2 are therefore not to be handed off. The partition's abstract must be written again from its layout, and the top built again against it.

The models hold their clock-to-output arcs without the derates and their setup and hold arcs with them. Read without derates, the partition's SS model gave outputs up to 21.0 ps early (``rreq_addr[2]``, 423.7 against 444.7 ps flat, on the layout of commit 848726e), which is the 5% late derate. The check therefore reads the models under the level's own derates (0.95 early, 1.05 late), and chip integration must do the same.

handoff-3, the final layouts
----------------------------

``make handoff`` and ``make -k handoff-checks`` on the main build of commit f1d4b0a, whose layouts are port-route-10 and top-route-18, every view written from one layout per level (the partition's abstract and three models rewritten at 13:40 with the top built against them). ``make handoff`` wrote the top's views and the folder and ran no layout stage. Every one of the 68 check lines passed:

=====  ======  ============================================  ============================================
Level  Corner  Worst setup and hold difference               Worst output difference (late, early)
=====  ======  ============================================  ============================================
port   SS      +0.0 ps, -0.0 ps                              +0.3 ps, -0.0 ps
port   TT      -0.0 ps, -0.0 ps                              +0.3 ps, -0.2 ps
port   FF      -0.0 ps, +0.0 ps                              +0.2 ps, -0.1 ps
top    SS      -0.3 ps (``demap1_data[81]``), +0.4 ps        +1.3 ps (``map1_data[101]``), -0.6 ps
top    TT      -0.2 ps, +0.3 ps                              +1.0 ps (``map1_data[80]``), +0.5 ps
top    FF      -0.2 ps, +0.3 ps                              +0.8 ps (``map1_data[50]``), -0.4 ps
=====  ======  ============================================  ============================================

The abstracts hold 871 and 2,393 pins, the same as their DEFs, with 10 and 40 obstructions and nothing outside the die's outline, and the top's GDS holds the four partition instances at their DEF places, the partition's cell equal to its own GDS (665,980 shapes on 12 layers).

handoff-4, notch access, outline area and shift models
-------------------------------------------------------

``make handoff`` and ``make -k handoff-checks`` of commit d5ae7d6 on a copy of the build of handoff-3, whose netlists, abstracts and models it holds byte for byte and whose stage stamps equal those that this commit computes. ``make handoff`` ran no layout stage and did not write the partition's abstract again. It wrote the top's views again, since their script changed, and the new shift-mode models of both levels. It also merged both GDS again, because the checkout's GDS script is newer than the copied GDS files.

The top's abstract now leaves a slot in front of every notch pin. The view script finds each pin that stops short of its edge and cuts the obstruction of the pin's layer from the edge to the pin, widened on each side by 0.072 um, the spacing of a minimum M4 or M5 wire to wide metal. It reports ``M4: 552 pins short of their edge, 2 slots in the obstruction`` and ``M5: 552 pins short of their edge, 552 slots in the obstruction``. On the vertical edge the slots of neighbouring pins overlap at the 0.144 um pitch and form one band for each of line ports 0 and 1. The abstract holds 597 obstruction rectangles where handoff-3 had 40. In the routed DEF, every M4 and M5 wire near the notch edges ends at least 0.096 um inside it, except the pins' own wires, of which one (``map1_data[115]``) reaches 9 nm into the strip in front of its pin.

Every model in the hand-off is a copy made by ``flow/handoff_lib.py``, which sets the cell's area to the abstract's SIZE and folds each reset pin's arcs onto its own clock:

==========================  =========================  ========================  ==================================
Model                       Area, handoff-3            Area, handoff-4           Reset arcs folded
==========================  =========================  ========================  ==================================
``sar_port``, functional    15,882.676 um2             24,862.982 um2            ``fab_rst_n`` from rx_clk and
                                                                                 tx_clk, ``tx_rst_n`` from fab_clk
``sar_port``, shift         none                       24,862.982 um2            3 pins
``sar_top``, functional     106,837.029 um2            343,853.262 um2           5 pins
``sar_top``, shift          none                       343,853.262 um2           9 pins
==========================  =========================  ========================  ==================================

The model writer gives a reset pin a recovery arc for each synchronizer that it clears, counted against that synchronizer's clock with the clock's latency, as for any register. It does not keep the constraints' bound from the pin (``set_max_delay`` without clock latency). The model check showed this in a first trial that kept the bound flat, where the partition's reset pins read up to 154.4 ps apart at SS (``fab_rst_n`` 370.4 ps flat, 216.0 ps in the model). The worst flat path of ``fab_rst_n`` under the bound ends at the release gate of the ingress synchronizer (370.4 ps), a way that no model arc holds. Its worst recovery arc is that of the rx_clk synchronizer (216.0 ps at zero slew), and the fold keeps it against fab_clk.

Checks
~~~~~~

The model check now compares every pin with an arc in the model, in both modes. For setup, flat timing drops the bounds from the pin (the reset pins, and in the functional mode ``scan_en`` and ``scan_in``) and reads each check against its clock, as the model writer counts it. An input whose arcs name several clocks (``scan_en`` in the functional mode) is read against each clock alone, launched by that clock. A reset pin is read flat against every clock and the worst is kept, since its model arcs are folded. A reset arc against another clock than the pin's own fails. Every pin left out is named with its reason:

================================  ==========================================================================
Pin                               Reason
================================  ==========================================================================
clock pins                        the arcs' references
``test_mode``                     held by case analysis in both modes, no arc in the model
``scan_en``, shift mode           held at 1 by case analysis, no arc in the model
``cfg_wdata[15]``, ``[28:30]``    partition, no timed path flat and no arc in the model (no load)
``apb_paddr[1:0]``                top, no timed path flat and no arc in the model (no load)
================================  ==========================================================================

===========================  ======  =========  ================================================================
Target                       Result  Time       Lines from the logs
===========================  ======  =========  ================================================================
``handoff-lef-port``         pass    11 s       869 pin shapes touch the die's edge, 0 stop short of it
``handoff-lef-top``          pass    28 s       1287 pin shapes touch the die's edge, 1104 stop up to 0.096 um
                                                short of it; 0 pin shapes that cannot be reached from their edge
``handoff-notch-route``      pass    5 s        1104 notch pins to route; 0 of 1104 nets without a route; 0
                                                router markers
``handoff-gds``              pass    41 s       4 instances of sar_port in the GDS, 4 in the DEF, 4 planned
``handoff-area``             pass    1 s        12 timing models, each area equal to its abstract's size
``handoff-timing-port``      pass    3 min 5 s  every arc within 1.0 ps, both modes at SS, TT and FF
``handoff-timing-top``       pass    35 min     every arc within 6.2 ps, both modes at SS, TT and FF
===========================  ======  =========  ================================================================

The notch route check places the top's abstract at the origin of a chip of the top's box and puts a chip pin on the chip's east or north edge straight across the notch from each notch pin. The router then connects all 1,104 pins with straight wires on their own layers and leaves no marker. It was added in commit 71062c1 and ran after the other checks, by ``make handoff-notch-route`` on the same build. All 218 check lines of the hand-off passed. The worst differences of each model from flat timing, in ps:

=====  =====  ======  ============  ======  ===============================  ============
Level  Mode   Corner  Setup, hold   Reset   Scan setup, hold, late, early    Late, early
=====  =====  ======  ============  ======  ===============================  ============
port   func   SS      +0.0, -0.0    -0.0    +0.0, -0.0, +1.0, -0.4           +0.3, -0.0
port   func   TT      -0.0, -0.0    +0.0    +0.0, +0.0, +0.4, -0.3           +0.3, -0.2
port   func   FF      -0.0, +0.0    +0.0    +0.0, -0.0, +0.3, -0.2           +0.2, -0.1
port   shift  SS      +0.0, -0.0    -0.0    +0.0, -0.0, +1.0, -0.4           +0.3, -0.0
port   shift  TT      +0.0, -0.0    +0.0    -0.0, +0.0, +0.4, -0.3           +0.3, -0.2
port   shift  FF      -0.0, +0.0    -0.0    -0.0, -0.0, +0.3, -0.2           +0.2, -0.1
top    func   SS      -0.3, +0.4    -0.3    +6.2, -4.9, +5.6, +2.3           +1.3, -0.6
top    func   TT      -0.2, +0.3    -0.2    +4.5, -3.9, +3.6, +1.9           +1.0, +0.5
top    func   FF      -0.2, +0.3    -0.2    +2.7, -2.4, +2.9, +1.6           +0.8, -0.4
top    shift  SS      -0.3, +0.4    -0.3    +6.2, -4.9, +5.6, +2.3           +1.3, -0.6
top    shift  TT      -0.2, +0.3    -0.2    +4.5, -3.9, +3.6, +1.9           +1.0, +0.5
top    shift  FF      -0.2, +0.3    -0.2    +2.7, -2.4, +2.9, +1.6           +0.8, -0.4
=====  =====  ======  ============  ======  ===============================  ============

The data pins read as on handoff-3. The scan pins of the top differ most, up to 6.2 ps at SS on ``scan_in[76]`` (setup 896.7 ps in the model against 890.5 ps flat) and 5.6 ps on ``scan_out[73]``, both chains of ``u_port3``, and less at TT and FF. This is within the 10 ps tolerance, and where it comes from has not been traced. The reset pins agree within 0.3 ps. The worst flat clock of the top's ``fab_rst_n`` is rx_clk3 in both modes, which is the arc that the fold keeps against fab_clk.


Times
-----

On handoff-4, ``make handoff`` took 26 min 34 s at two threads: 7 min 24 s for the two GDS merges, 3 min 34 s for the partition's shift models, 8 min 14 s for the top's views, 4 min 56 s for its shift models and 2 min 26 s for the folder. ``make -k handoff-checks`` took 40 min at three threads, 35 min of it in the top's six model checks. Each flat run of the top took 5 to 7 minutes, longer than the 80 to 100 s of handoff-2, because the reset pins are read against every clock one at a time.

``make -k handoff-checks`` took 6 min 12 s on handoff-2, a new copy of the hand-off included, most of it in the top's three flat runs of 80 to 100 s each. On handoff-1, where the top's GDS had to be merged as well, ``make handoff`` took 6 min 42 s, 4 min 10 s of it in the merge.

A first ``make handoff`` on the copy of handoff-2 rebuilt the partition's repair, final stage and abstract, at the repair stage's eight threads, and then both GDS merges. Its stamps had been rewritten before by a make of the stamps alone from a tree without the uncommitted floorplan script. The rebuilt partition came out equal to the build's in its databases, netlist, DEF, SPEF, LEF and TT and FF models, while its SS model differed, as above. The copy was then restored from the build folder, compared file by file, and the run above was made on it.

Not run
-------

- A hand-off from a clean build started from an empty build folder; handoff-3 is from the main build folder, in which the layouts were built stage by stage over several commits.
- The models were compared at zero input slew and the constraints' 4 fF output load only, not over their whole tables. The folded reset arcs take the worst of each table point, interpolated onto the own clock's table, which the comparison checks at zero slew only.
- The notch route check routes every notch pin straight across an empty notch. The framer's own layout and the chip's pin order were not tried. The strip in front of the notch pins was compared with the wires of the routed DEF once, by a script outside the repository.
- The way from a reset pin to the synchronizers' release gates, which the constraints bound by one fab_clk period, has no arc in the models, and the model check cannot compare it.
