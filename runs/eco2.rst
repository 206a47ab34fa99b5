Bus error flag by a metal-only ECO
==================================

Release 1.3 adds ``STATUS[3]``, the sticky bus error flag (Bus error flag (release 1.3)), to the delivered top in metal alone. ``make eco2`` runs ``flow/sova_top/eco2.tcl`` on the final database of the counter-clear top with its fill, routes the change in a scratch copy (``eco2_route.tcl``), splices the changed nets' wiring into the layout (``flow/common/splice_nets.py``) and writes the result (``eco2_finish.tcl``). From release 1.6 the two sessions are ``spare_route.tcl`` and ``spare_finish.tcl``, shared with that release's ECO, and rebuild the same layout. The figures below come from the working build of commit 76ef63a; where the 1.3 record run at 933b137, whose top was placed anew after commit 52f5cc8, gave other figures, they are given beside them. The record run chose the same ten spares and changed the same 23 nets.

Spares chosen
-------------

The script takes the nearest free spare of each kind to ``registers.hrdata[3]``, and for the flag a flop on ``fab_clk`` that already sits in the ``fab_clk`` chain. Two of the three groups by the register file's ``fab_clk`` flops served: group 1, 13.7 um from ``hrdata[3]``, for the flag, and group 5, 5.5 to 6.4 um from it, for the read term. Group 5 is one of the two groups by the sym sides of the crossings, and only its gates were used, so its flop's clock did not matter.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_01_flop`` (SDFHx1)
     - ``error_flag``, in the ``fab_clk`` chain as placed
     - D from ``spare_01_oa21``
   * - ``spare_01_inv0``
     - the flag's true level
     - the flop's QN
   * - ``spare_01_nor``
     - ``error_start``
     - the level at the ``hreadyout`` port buffer, ``hresp``'s QN
   * - ``spare_01_nand``
     - the clear's complement
     - the ``CONTROL`` write decode, ``hwdata[3]``
   * - ``spare_01_ao21``
     - ``error_flag_next``
     - flag, clear's complement, ``error_start``
   * - ``spare_01_oa21``
     - the fab reset of the next value
     - ``error_flag_next``, the fab reset level (A2 left on the low tie)
   * - ``spare_05_inv1``
     - complement of the high index term
     - ``haddr[6:5]`` = 0, which synthesis left true
   * - ``spare_05_nand``
     - accepted read and low index
     - the read term, ``haddr[4:2]`` = 1
   * - ``spare_05_nor``
     - the ``STATUS`` read select
     - the NAND, the high index's complement
   * - ``spare_05_ao21``
     - the term of ``STATUS[3]``
     - ``error_flag_next``, the read select, and the OR input of ``hrdata[3]``'s next state that it replaces

The term joins ``hrdata[3]``'s next state at input A of its final OR gate (``_08368_``), whose wire stays on M4 and below. In the first trial it joined at the flop's D pin, and the old next-state net that lost that pin had to be routed again whole. Its wire held a VIA45, which sign-off's frozen check found gone:

.. code-block:: text

   FAIL  frozen       13 of 15 items passed, 58 s
           fail layer/M5: 1 changes: _02030_ (VIA45 gone from 148.524 78.108)
           fail layer/V4: 1 changes: _02030_ (VIA45 gone from 148.524 78.108)

Joining at the OR input cuts a net that stays on M4 and below instead, and the frozen check then passed with 15 of 15 items.

Nets cut and made
-----------------

23 nets changed against the ceiling of 30 set before the first run, and no cell was added, removed, resized or moved.

- Nine new nets between the spares and to the OR input (``eco2_flag``, ``eco2_flag_clear_n``, ``eco2_error_start``, ``eco2_flag_next``, ``eco2_flag_d``, ``eco2_status_index_high_n``, ``eco2_status_low_n``, ``eco2_status_read``, ``eco2_hrdata3_term``), routed whole.
- Six existing nets that changed a pin and whose wire stays on M4 and below, routed whole: the ``hresp`` complement, the ``hreadyout`` level, the read term, the high index term, the OR input that the term replaces, and the spare flop's chain net.
- Four tie nets of the two groups that lost loads, routed whole.
- Four existing nets that gained a load and have wire above M4 (``hwdata[3]``, the fab reset level, the ``CONTROL`` write decode and the low index term) kept their wire, and a branch from the new pin lands on their nearest segment of ten tracks or more on M2 to M4.

The scratch copy held the wires of 9,151 other nets as fixed shapes. The router's report had no fault but those of the four landings, where the cut-out segment reads as shorts and end-of-line faults between a branch and its own net.

Masks
-----

The change is wired on M2 to M4 with vias V1 to V3, and nowhere else. The router is held to M2 to M4, so it draws no wire on M1, and M1 appears in the changed nets only as the lower layer of a VIA12 at a cell pin. The M1 enclosure of every VIA12 that the change adds or removes lies inside the M1 pin of its cell, so the M1 shapes stay as they were. The masks of V1, M2, V2, M3, V3 and M4 change, and those of M1, V4 to M9 and the base layers do not. For the working build of 76ef63a this record gave 42 VIA12, 102 VIA23 and 122 VIA34 added or removed. That build was not counted again.

Sign-off's frozen check holds V4 to M9 and the base layers. It cannot hold M1, because it reports a via on its metal layer too (the first trial's VIA45 failed on M5 as well as on V4), so it would count every VIA12 of the change as an M1 change.

We measured the layers on ``build/sova_top_eco1/final.def`` and ``build/sova_top_eco2/final.def`` of a later build in the build folder, whose commit was not recorded, and not on the record run's files. That build chose the same ten spares and changed the same 23 nets as the record run, and its ECO report reads the record run's timing before and after (setup +55.1 and +56.8 ps at SS, hold +10.5 ps at FF). The two DEF files are equal outside the NETS section, and inside it they differ in those 23 nets alone. A short script, scratch work that is not in the repository, split each changed net's ``ROUTED`` wiring in both files into wire segments, vias and patches (``RECT``) by layer, and compared them net by net:

.. list-table::
   :header-rows: 1

   * - layer
     - start DEF
     - ECO's DEF
     - added
     - removed
   * - M1 wires and patches
     - 0
     - 0
     - 0
     - 0
   * - VIA12
     - 88
     - 97
     - 38
     - 29
   * - M2 wires, patches
     - 85, 15
     - 136, 26
     - 85, 11
     - 34, 0
   * - VIA23
     - 75
     - 187
     - 127
     - 15
   * - M3 wires, patches
     - 67, 3
     - 165, 7
     - 112, 4
     - 14, 0
   * - VIA34
     - 42
     - 120
     - 82
     - 4
   * - M4 wires, patches
     - 33, 3
     - 73, 6
     - 42, 3
     - 2, 0
   * - VIA45, VIA56, VIA67
     - 19, 10, 20
     - 19, 10, 20
     - 0
     - 0
   * - M5 wires, patches
     - 15, 12
     - 15, 12
     - 0
     - 0
   * - M6 wires, patches
     - 15, 2
     - 15, 2
     - 0
     - 0
   * - M7 wires
     - 11
     - 11
     - 0
     - 0

Every M1 statement of these nets (88 in the start DEF, 97 in the ECO's) is a VIA12 at a point. The wiring on M5 to M7 belongs to the four nets that kept their wire and gained a branch, and is the same in both files. No changed net reaches M8 or M9.

We then read both DEF files into KLayout with the technology LEF and the cell LEFs, cell pins and obstructions included, and took the XOR of each layer after merging. It was empty on M1 and on every layer from V4 up, and held 57 polygons on V1, 88 on M2, 138 on V2, 107 on M3, 84 on V3 and 42 on M4. Without the cells' shapes the M1 XOR held 57 polygons of 0.0226 um2 together, the size of 57 VIA12 enclosures. A second pass of the script found the M1 enclosure (18 by 22 nm) of each of the 38 added and 29 removed VIA12s inside one M1 pin rectangle of a cell on its net. The cells' GDS was not compared, so the M1 result rests on their LEF pins matching their drawn M1.

New paths
---------

.. list-table::
   :header-rows: 1

   * - path
     - placed, estimated wires
     - routed, extracted
   * - worst setup at SS through the new cells (``haddr[5]`` to ``registers.hrdata[3]``)
     - +398.3 ps
     - +374.1 ps (record run: +371.7 ps)
   * - worst hold at FF through the new cells (into ``spare_01_flop``)
     - +57.6 ps (from ``fab_rst_n``)
     - +53.2 ps from ``hwdata[3]`` (record run: +53.3 ps)

The ECO's own report read setup +53.7 ps and hold +10.8 ps over the whole top before the change and +55.4 ps and +10.7 ps after it, on the flow's extraction (record run: SS setup +55.1 ps before and +56.8 ps after, FF hold +10.5 ps both). The new paths are on ``fab_clk`` and far from the worst.

Sign-off
--------

In the 1.3 record run (commit 933b137) and the release run (0709707), ``signoff run signoff/sova_top_eco2.toml`` gave SIGNOFF PASS: frozen 15 of 15 items (base layers, V4 to M9, ports, pins, pin order, outline), goals 10 of 10 with cells added, removed, resized and moved 0 and nets rerouted 23 (ceiling 30), power 80.286 mW (goal 86.4 mW), setup +65.8 ps at SS, hold +9.6 ps at FF, IR 1.343%, equivalence and RTL checks, the bench and the bus error flag bench (``runs/sova_top_eco2_signoff.txt``).

Branch landings in release 1.4
------------------------------

Release 1.4 places the top again (its port buffers are held beside their pins, run record 900 MHz grade), so the ECO meets another routed top. It chose the same ten spares and changed 23 nets, three of them by a branch onto a net that keeps its wire (``hwdata[3]``'s buffered net ``net37``, the ``hreadyout`` level and the low index term). In the first 1.4 record attempt, at commit 8558f4d, the ECO's sign-off failed one check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 9418 loaded nets have no or partial parasitics (unrouted or open?): net37

The router had drawn ``net37``'s branch from ``spare_01_nand/B`` up to its terminal, an M4 segment of the old wire, and then along the segment, with one wire from the segment's west end to the landing via and one from that via to its east end. Both lie on metal that the old wire has already. The extraction of that DEF gave the net two separate resistor networks, one with the spare's pin (16 nodes) and one with the driver and the eight old loads (38 nodes). We extracted edited copies of the DEF in the open extractor: with the wire from the west end taken out the net was one network, and with both wires taken out it was one network as well, the via landing inside the segment.

From commit 152b558 the splice (``flow/common/splice_nets.py``) leaves out every wire of a branch that lies wholly on its terminal segment, on the segment's layer, and the route step writes the terminals to ``eco2_joins.txt`` for it. The wires left out lie inside the old wire's shapes, so the metal is the same. In the working build the splice left out four such wires of the three branches, each of the three nets extracted as one network, and sign-off's parasitics, LVS, routing and frozen items of the ECO passed.
