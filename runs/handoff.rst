Hand-off views
==============

``make handoff`` collects in ``build/handoff`` what chip integration takes from both levels, and ``make -k handoff-checks`` reads it back. We ran both on one trial build (handoff-1), because no top of the current flow reached GDS while the hand-off was written. The partition of handoff-1 is the one built at commit 40547f1. Its top is the detailed route of the top at commit 848726e, whose routed repair was stopped when the partition changed, taken through the final stage by hand at four threads. The top's layout therefore has no routed repair and was placed against the partition's earlier abstract, whose pins are the same. Make was told to take every layout stage as done (``-o`` on each stage's database), so that it wrote the stage stamps and ran only the GDS merge and the hand-off rules.

What the hand-off holds
-----------------------

==================  ===============================================  ==============
Folder              Files                                            handoff-1
==================  ===============================================  ==============
``gds``             ``sar_top.gds`` (partitions merged in),          315 MB, 87 MB
                    ``sar_port.gds``
``lef``             ``sar_top.lef``, ``sar_port.lef``                399 kB, 135 kB
``lib``             ``sar_top_{SS,TT,FF}.lib``, ``sar_port_*.lib``   6.5 MB, 2.3 MB each
``netlist``         routed netlists of both levels                   36 MB, 11 MB
``spef``            each level at each corner                        242 MB, 77 MB each
``sdc``             functional, shift and interface constraints      6 files
``pins``            ``sar_top.csv``, ``sar_port.csv``                2,391 and 869 pins
``MANIFEST.txt``    each file's size and sha256, the commit and      54 lines
                    whether the tree was clean, the stamps and logs
==================  ===============================================  ==============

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
``handoff-gds``              pass      30 s   4 instances of sar_port in the GDS, 4 in the DEF, 4 planned;
                                              247 cells under sar_top, 3 empty memories
``handoff-timing-port``      pass      20 s   825 ports a corner, within 0.3 ps
``handoff-timing-top``       pass      3.5 m  2,207 ports a corner, within 1.2 ps
===========================  ========  =====  ======================================================================

The abstracts are read by OpenROAD beside the kit's LEF and compared with the routed DEF: pin names, count, directions and every signal pin's shapes, the size against the die's box, and every pin shape and obstruction against the die's outline by the area that each keeps inside it. The GDS check matches each partition instance's box and orientation with the DEF's placement, and the partition's cell with the partition's own GDS, layer by layer.

The timing check times each level flat, with its own netlist and parasitics and, at the top, the four partition netlists with theirs, from the constraints that the model was written from. Every compared input is then launched at its clock's port edge and every output is read as an arrival, so that setup and hold become the complements of the port slacks. The model is read into a wrapper with the same clocks, output load and derates, and timed the same way. Reset, scan and mode pins are left out, because they end at path bounds or case analysis, not at register checks: 44 of the partition's signal pins and 184 of the top's. The clock uncertainty is left out on both sides, since the models hold none. A difference of more than 10 ps on any arc fails, and so does a port that the level's constraints time and the model has no arc for.

=====  ========  ============================================  ==============================================
Level  Corner    Worst setup and hold difference               Worst output difference (late, early)
=====  ========  ============================================  ==============================================
port   SS        +0.0 ps (``egress_sync``), -0.0 ps            +0.3 ps (``map_data[28]``), -0.0 ps
port   TT        +0.0 ps, +0.0 ps                              +0.2 ps, -0.1 ps
port   FF        +0.0 ps, -0.0 ps                              +0.2 ps, -0.1 ps
top    SS        -0.3 ps (``demap1_data[119]``), +0.4 ps       +1.1 ps (``map1_data[8]``), -0.6 ps
top    TT        -0.3 ps, +0.4 ps                              +1.2 ps (``map1_data[56]``), -0.5 ps
top    FF        -0.3 ps (``demap3_valid``), +0.4 ps           +0.9 ps, +0.4 ps
=====  ========  ============================================  ==============================================

The models hold their clock-to-output arcs without the derates and their setup and hold arcs with them. Read without derates, the partition's SS model gave outputs up to 21.0 ps early (``rreq_addr[2]``, 423.7 against 444.7 ps flat), which is the 5% late derate. The check therefore reads the models under the level's own derates (0.95 early, 1.05 late), and chip integration must do the same.

Times
-----

``make handoff`` took 6 min 42 s on handoff-1: 4 min 10 s of GDS merge for the top, 2 min 25 s for the top's three view runs (23 to 71 s each) and the rest for the copies, pin orders and the manifest's hashes of 1.4 GB. ``make -k handoff-checks`` took 5 min 0 s, a new copy of the hand-off included, most of it in the top's three flat runs of about 70 s each.

Not run
-------

- ``make handoff`` on a complete build of the current flow. The top's detailed route at commit 40547f1 stopped with 385 markers, and the flow has moved on since.
- The test that ``make handoff`` starts no layout stage on an up-to-date build was made for the partition alone: make of its abstract and GDS on the copied partition printed nothing. The top's stamps in handoff-1 were written by make itself under ``-o``.
- The models were compared at zero input slew and the constraints' 4 fF output load only, not over their whole tables.
