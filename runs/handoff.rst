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

handoff-4, constraints that stand alone
---------------------------------------

Up to handoff-3 the hand-off's ``sdc`` folder held copies of the project's constraint files. They source the sign-off tool's SDC helper, which is not part of the hand-off, and count every port budget from the clock pin unless ``::clock_tree_built`` is set before they are read (review item H1). The bounds on the partitions' crossings and reset pins, which flat timing needs, were set inside flat timing's own script (review item H12).

``make handoff`` now writes each level's constraints from its routed layout, one run for each mode (func, shift) and corner (SS, TT, FF). A run reads the level's routed netlist, the SPEF of its corner and the corner's libraries and, at the top, either the partitions' models of that corner or their netlists and SPEF. It then sets the tree flag, reads the project's constraints as sign-off reads them and writes them out with the timer's ``write_sdc``. The flow's own repair budgets are left out. The 18 files replace the copies. We made handoff-4 on a copy of the build folder of handoff-3, so from port-route-10 and top-route-18.

==============================  ==========================================  ====================================
Files                           View                                        Port delays with a reference pin
                                                                            (func, inputs and outputs)
==============================  ==========================================  ====================================
``sar_port.MODE.TAG.sdc``       partition alone                             970 and 688
``sar_top.MODE.TAG.sdc``        top, partitions as their models             1,138 and 1,104
``sar_top.flat.MODE.TAG.sdc``   top flat, with the bounds of flat timing    2,226 and 2,192
==============================  ==========================================  ====================================

We read the written files through before checking them. Budgets are numbers (``564.6`` for 60% of the fab_clk period), each with the clock and, where the view has registers of that clock, ``-reference_pin`` on one register's clock pin. With the partitions as models the top has no line-clock register, so its demapper and mapper delays carry the clock alone, as they did in the project's own reading. Every clock is set propagated, the derates come as numbers with the memories named by library cell, case analysis and the disabled arcs are given per port and instance, and the exceptions keep ``-ignore_clock_latency``. The timer writes no units, so each file starts with ``set_units -time ps -capacitance fF``, which warns in a session with other units. In the flat files the bounds through the partitions' reset pins name the one buffer that each pin drives inside the partition (for example ``u_port0/rebuffer14/A`` behind ``fab_rst_n``).

The bounds of H12 now sit in a constraint file of their own, which flat timing reads after the top's constraints and the flat files carry. They cannot go into the top's own constraints, where with the partitions as models they would match nothing. Flat timing gave the same lines before and after the move, in both modes at SS and FF (functional setup +37.2 ps at SS and hold +3.8 ps at FF, shift setup +2,195.2 ps at SS).

The new check (``make -k handoff-sdc``) reads each file in a plain session, without the helper and without the tree flag, on the hand-off's netlists, parasitics and models. It first fails a file that sources anything, calls the helper or names ``/opt``, warns while read, defines a procedure or leaves a clock ideal. The session then sets every clock propagated, as a chip's session of the routed layout does. A partition or top file is compared port by port with the project's constraints read on the same views with the tree flag set, group by group (plane, demapper, mapper, APB, reset and scan ports at the top; fabric, demapper, mapper, reset and scan at the partition), within 1.0 ps for each port's setup and hold slack and for the worst slack of the design. A flat file is held to the worst setup and hold of the project's flat timing of the same mode and corner, within 1.0 ps, and flat timing is run again where its report is older than its inputs.

All 264 lines passed on handoff-4, and every port slack agreed to 0.0 ps:

=========  =====  ======  ======================  ======================
View       Mode   Corner  Worst setup             Worst hold
=========  =====  ======  ======================  ======================
partition  func   SS      +37.2 ps                +23.0 ps
partition  func   TT      +171.6 ps               +17.2 ps
partition  func   FF      +213.0 ps               +10.4 ps
partition  shift  SS      +3,035.0 ps             +23.0 ps
partition  shift  TT      +3,265.4 ps             +17.2 ps
partition  shift  FF      +3,386.6 ps             +10.4 ps
top        func   SS      +69.0 ps                +30.7 ps
top        func   TT      +203.4 ps               +16.8 ps
top        func   FF      +270.2 ps               +8.4 ps
top        shift  SS      +2,154.6 ps             +30.7 ps
top        shift  TT      +2,660.9 ps             +16.8 ps
top        shift  FF      +2,937.2 ps             +8.4 ps
flat       func   SS      +37.2 ps                +23.0 ps
flat       func   TT      +184.0 ps               +16.8 ps
flat       func   FF      +245.1 ps               +3.8 ps
flat       shift  SS      +2,195.2 ps             +23.0 ps
flat       shift  TT      +2,680.7 ps             +16.8 ps
flat       shift  FF      +2,953.6 ps             +3.8 ps
=========  =====  ======  ======================  ======================

The top's figures here are the project's constraints alone, without the flow's wider repair budgets, and so read higher than the flow's +56.0 ps at SS. The check on the constraint files of handoff-3, read the same way at FF with the partitions as models, failed nine lines (Checks seen to fail on bad inputs) and gave the hold that the review found:

==================================  ============================  ============================
Top, func, FF, partitions as        Copied constraints            ``sar_top.func.FF.sdc``
models, read plainly                (handoff-3)                   (handoff-4)
==================================  ============================  ============================
plane ports, worst hold             -263.8 ps                     +8.4 ps
plane ports, worst setup            -25.9 ps                      +270.2 ps
APB ports, worst hold               -91.0 ps                      +12.5 ps
worst hold of the design            -263.8 ps                     +8.4 ps
==================================  ============================  ============================

handoff-5, notch access, outline area and shift models
------------------------------------------------------

``make handoff`` and ``make -k handoff-checks`` of commit d5ae7d6 on a copy of the build of handoff-3, whose netlists, abstracts and models it holds byte for byte and whose stage stamps equal those that this commit computes. ``make handoff`` ran no layout stage and did not write the partition's abstract again. It wrote the top's views again, since their script changed, and the new shift-mode models of both levels. It also merged both GDS again, because the checkout's GDS script is newer than the copied GDS files.

The top's abstract now leaves a slot in front of every notch pin. The view script finds each pin that stops short of its edge and cuts the obstruction of the pin's layer from the edge to the pin, widened on each side by 0.072 um, the spacing of a minimum M4 or M5 wire to wide metal. It reports ``M4: 552 pins short of their edge, 2 slots in the obstruction`` and ``M5: 552 pins short of their edge, 552 slots in the obstruction``. On the vertical edge the slots of neighbouring pins overlap at the 0.144 um pitch and form one band for each of line ports 0 and 1. The abstract holds 597 obstruction rectangles where handoff-3 had 40. In the routed DEF, every M4 and M5 wire near the notch edges ends at least 0.096 um inside it, except the pins' own wires, of which one (``map1_data[115]``) reaches 9 nm into the strip in front of its pin.

Every model in the hand-off is a copy made by ``flow/handoff_lib.py``, which sets the cell's area to the abstract's SIZE and folds each reset pin's arcs onto its own clock:

==========================  =========================  ========================  ==================================
Model                       Area, handoff-3            Area, handoff-5           Reset arcs folded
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


handoff-6, top-route-20
-----------------------

``make handoff`` and ``make -k handoff-checks`` of this branch, whose layout scripts, settings and constraints are those of commit bf3afd7, on a copy of the build of top-route-20 (the top, commit 4034419) with port-route-10 inside. The commits after 4034419 change only hand-off scripts, checks, flat timing's bounds and documents, and the stage stamps that the checkout computes equal the build's, so ``make handoff`` ran no layout stage. Before the run, the checkout's GDS script was dated back behind the GDS files, and so were the top's constraints, flat timing's script and its bounds file behind flat timing's reports. Their contents equal those that the build and its own checks ran with. Make therefore neither merged the GDS again nor ran flat timing again at SS and FF.

``make handoff`` took 31 min 14 s on three cores at the views' three threads. It wrote the partition's shift models (2 min 0 s), the top's abstract and models (5 min 0 s), the top's shift models (3 min 56 s), the 18 constraint files (19 min 57 s) and the folder (21 s). The partition's abstract and functional models are those of handoff-3 to handoff-5. A constraint file took 6 to 25 s for the partition, 12 to 44 s for the top with the partitions as models, and 1 min 7 s to 1 min 15 s flat in the functional mode and 3 min 33 s to 4 min 37 s flat in shift, against 3 and 7 min on handoff-4.

What changed
~~~~~~~~~~~~

top-route-20 places the top's edge pins at least 0.192 um apart, the floorplan's pin pitch (review item H7), and its functional constraints time the scan enable from fab_clk alone, while every scan input is still timed from every clock. The pin order of the top changed on its south and west edges only:

=======================  ===========================  ===========================
Edge                     handoff-5 (top-route-18)     handoff-6 (top-route-20)
=======================  ===========================  ===========================
south, 1,038 pins, M5    x = 140.748 to 415.692 um,   x = 139.356 to 470.364 um,
                         at least 0.096 um apart      at least 0.192 um apart
west, 249 pins, M4       y = 10.380 to 186.348 um,    y = 10.332 to 205.404 um,
                         at least 0.096 um apart      at least 0.192 um apart
notch, 1,104 pins        unchanged                    unchanged
=======================  ===========================  ===========================

The notch pins and the partition's pins are where they were. The top's abstract again holds 597 obstructions, with the same 552 slots on M5 and 2 bands on M4 in front of the notch pins. The written constraint files name the same number of reference pins as on handoff-4 (970 and 688 for the partition, 1,138 and 1,104 for the top, 2,226 and 2,192 flat, inputs and outputs of the functional mode), and the top's files set the input delay of ``scan_en`` on fab_clk alone.

Checks
~~~~~~

===========================  ======  =====  ===========  ================================================================
Target                       Result  Lines  Time         Lines from the logs
===========================  ======  =====  ===========  ================================================================
``handoff-lef-port``         pass    8      10 s         869 pin shapes touch the die's edge, 0 stop short of it
``handoff-lef-top``          pass    8      25 s         1287 pin shapes touch the die's edge, 1104 stop up to 0.096 um
                                                         short of it; 597 obstructions; 0 pin shapes that cannot be
                                                         reached from their edge
``handoff-notch-route``      pass    3      7 s          0 of 1104 nets without a route; 0 router markers
``handoff-gds``              pass    6      33 s         4 instances of sar_port in the GDS, 4 in the DEF, 4 planned;
                                                         sar_port holds 665980 shapes on 12 layers, its own GDS 665980
``handoff-area``             pass    13     1 s          12 timing models, each area equal to its abstract's size
``handoff-timing-port``      pass    90     1 min 50 s   every arc within 1.0 ps, both modes at SS, TT and FF
``handoff-timing-top``       pass    75     35 min       every arc within 5.5 ps in the 5 runs that ended
                                                         (func SS, func TT, func FF, shift SS, shift FF); shift TT not run
``handoff-sdc``              pass    264    16 min 33 s  every port slack within 0.0 ps of the project's
                                                         constraints; flat worst slacks equal to flat timing's
===========================  ======  =====  ===========  ================================================================

A first run of the checks, started by mistake in another checkout of commit bf3afd7, whose scripts are the same, was stopped after five minutes in the top's model check, and every check was run again from this branch. That run was stopped in turn after the top's model checks of func SS, shift SS and func TT (5 min 4 s, 9 min 57 s and 6 min 15 s), so that the constraint check, whose files changed most with top-route-20, ran before the rest. The model checks of the top at func FF and shift FF then passed. That at shift TT did not run within the session and stands among the checks not made below.

The worst differences of each model from flat timing, in ps, laid out as on handoff-5:

=====  =====  ======  ============  ======  ===============================  ============
Level  Mode   Corner  Setup, hold   Reset   Scan setup, hold, late, early    Late, early
=====  =====  ======  ============  ======  ===============================  ============
port   func   SS      +0.0, -0.0    -0.0    +0.0, -0.0, +1.0, -0.4           +0.3, -0.0
port   func   TT      -0.0, -0.0    +0.0    +0.0, +0.0, +0.4, -0.3           +0.3, -0.2
port   func   FF      -0.0, +0.0    +0.0    +0.0, -0.0, +0.3, -0.2           +0.2, -0.1
port   shift  SS      +0.0, -0.0    -0.0    +0.0, -0.0, +1.0, -0.4           +0.3, -0.0
port   shift  TT      +0.0, -0.0    +0.0    -0.0, +0.0, +0.4, -0.3           +0.3, -0.2
port   shift  FF      -0.0, +0.0    -0.0    -0.0, -0.0, +0.3, -0.2           +0.2, -0.1
top    func   SS      -0.3, +0.4    -0.3    +5.5, -4.6, +5.0, +2.1           +1.1, -0.7
top    func   TT      -0.2, +0.3    -0.2    +3.9, -3.2, +3.0, +1.5           +1.0, -0.6
top    func   FF      -0.2, +0.3    -0.2    +2.1, -1.9, +2.6, +0.8           +0.7, -0.4
top    shift  SS      -0.3, +0.4    -0.3    +5.5, -4.6, +5.0, +2.1           +1.1, -0.7
top    shift  TT      not run
top    shift  FF      -0.2, +0.3    -0.2    +2.1, -1.9, +2.6, +0.8           +0.7, -0.4
=====  =====  ======  ============  ======  ===============================  ============

The partition's models are those of handoff-5 and read exactly as there. The top's data and reset pins agree with flat timing as on handoff-5, within 1.1 ps. Its scan pins differ most, again on the chains of ``u_port3``: 5.5 ps at SS on ``scan_in[76]`` (setup 883.2 ps in the model against 877.6 ps flat, 6.2 ps on handoff-5) and 5.0 ps on ``scan_out[73]``. This is within the 10 ps tolerance and is still not traced.

Every port slack of the constraint check agreed to 0.0 ps with the project's constraints, in every group, mode and corner. The worst slacks of the design, as the hand-off's files give them in a plain session:

=========  =====  ======  ======================  ======================
View       Mode   Corner  Worst setup             Worst hold
=========  =====  ======  ======================  ======================
partition  func   SS      +37.2 ps                +23.0 ps
partition  func   TT      +171.6 ps               +17.2 ps
partition  func   FF      +213.0 ps               +10.4 ps
partition  shift  SS      +3,035.0 ps             +23.0 ps
partition  shift  TT      +3,265.4 ps             +17.2 ps
partition  shift  FF      +3,386.6 ps             +10.4 ps
top        func   SS      +19.3 ps                +34.2 ps
top        func   TT      +191.1 ps               +19.8 ps
top        func   FF      +232.7 ps               +10.3 ps
top        shift  SS      +2,167.5 ps             +34.2 ps
top        shift  TT      +2,656.4 ps             +19.8 ps
top        shift  FF      +2,933.0 ps             +10.3 ps
flat       func   SS      +19.3 ps                +23.0 ps
flat       func   TT      +190.1 ps               +17.2 ps
flat       func   FF      +227.8 ps               +10.3 ps
flat       shift  SS      +2,160.2 ps             +23.0 ps
flat       shift  TT      +2,656.6 ps             +17.2 ps
flat       shift  FF      +2,935.3 ps             +9.7 ps
=========  =====  ======  ======================  ======================

The partition reads as on handoff-4. The top's worst setup at SS, +19.3 ps in both the project's reading and the hand-off's, now equals the flow's own figure, where handoff-4 read +69.0 ps on top-route-18. Its worst plane port keeps +65.5 ps of setup, so the design's worst path lies elsewhere, and it has not been traced. The flat files carry the doubled derate on the partitions' typical-only memories that flat timing's bounds file took after handoff-5. Flat timing's reports at SS and FF come from the build's own check of top-route-20 with that file, and the check ran flat timing at TT itself.

Not checked on handoff-6:

- The top's model check at shift TT. On handoff-5 it passed within 4.5 ps.
- The constraint files were read in the router's own timer only, as on handoff-4.
- The hand-off again comes from a copy of a build folder in which the layouts were built stage by stage, not from a clean build (review item H11).


Times
-----

On handoff-4, ``make handoff`` ran no layout stage and wrote the 18 constraint files one session at a time on three cores, in 36 min over two runs (the first stopped on the shift mode's warning at the top, see below). A partition file takes about 10 s, a top file with the models 25 s in func and up to 2 min in shift, and a flat file 3 min in func and 7 min in shift, most of it in the helper's search for the reference registers among the 100,403 fab_clk clock pins. ``make -k handoff-sdc`` takes 10 to 40 s for each partition or top file, both sessions together, and about 30 s for each flat file, plus flat timing's own run (1.5 min in func, 5 min in shift) where its report is older than its inputs.

The first run of handoff-4 stopped at ``sar_top.shift.SS.sdc``: with the partitions as models, the shift mode's case analysis reaches their ``scan_en`` pins, and the timer warns that the models cannot follow it inside. The writer and the check now note that warning, as they note nets that the extraction left out. The nine files already written were kept.

A run of ``make handoff`` before these was given a smaller thread count on the command line, to share the machine. The thread count is part of every stage's stamp, so make found every stamp changed and synthesized the top again before it was stopped. The netlist came out equal to the build's, the stamps were restored from a copy, and the runs above kept the build's own thread count and were held to three cores by processor affinity instead.

On handoff-5, ``make handoff`` took 26 min 34 s at two threads: 7 min 24 s for the two GDS merges, 3 min 34 s for the partition's shift models, 8 min 14 s for the top's views, 4 min 56 s for its shift models and 2 min 26 s for the folder. ``make -k handoff-checks`` took 40 min at three threads, 35 min of it in the top's six model checks. Each flat run of the top took 5 to 7 minutes, longer than the 80 to 100 s of handoff-2, because the reset pins are read against every clock one at a time.

``make -k handoff-checks`` took 6 min 12 s on handoff-2, a new copy of the hand-off included, most of it in the top's three flat runs of 80 to 100 s each. On handoff-1, where the top's GDS had to be merged as well, ``make handoff`` took 6 min 42 s, 4 min 10 s of it in the merge.

A first ``make handoff`` on the copy of handoff-2 rebuilt the partition's repair, final stage and abstract, at the repair stage's eight threads, and then both GDS merges. Its stamps had been rewritten before by a make of the stamps alone from a tree without the uncommitted floorplan script. The rebuilt partition came out equal to the build's in its databases, netlist, DEF, SPEF, LEF and TT and FF models, while its SS model differed, as above. The copy was then restored from the build folder, compared file by file, and the run above was made on it.

Not run
-------

- A hand-off from a clean build started from an empty build folder; handoff-3 is from the main build folder, in which the layouts were built stage by stage over several commits.
- The models were compared at zero input slew and the constraints' 4 fF output load only, not over their whole tables.
- On handoff-4 only the constraint files and the manifest changed, and only ``make -k handoff-sdc`` was run. The abstract, GDS and model checks were not run again.
- The check reads the constraint files in the router's own timer. Only the partition's ``sar_port.func.FF.sdc`` was read once in OpenSTA 3.1 alone, with the hand-off's netlist and SPEF and the kit's FF libraries: it read without a warning on the constraints and gave the same worst hold (+10.4 ps), but a worst setup 14.3 ps higher (+227.3 against +213.0 ps). That difference between the two timers has not been traced.
- Flat timing has no limit at TT, so the flat files of TT are held to flat timing's TT run, which the ``flat-timing`` target does not run by itself.

- The models were compared at zero input slew and the constraints' 4 fF output load only, not over their whole tables. The folded reset arcs take the worst of each table point, interpolated onto the own clock's table, which the comparison checks at zero slew only.
- The notch route check routes every notch pin straight across an empty notch. The framer's own layout and the chip's pin order were not tried. The strip in front of the notch pins was compared with the wires of the routed DEF once, by a script outside the repository.
- The way from a reset pin to the synchronizers' release gates, which the constraints bound by one fab_clk period, has no arc in the models, and the model check cannot compare it.
