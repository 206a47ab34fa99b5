Integration notes
=================

The chip places ``sova_top`` as one hard block. Inside it stand four copies of the hardened partition ``sova_lane`` (``u_lane0`` to ``u_lane3``) around the spine, and they come merged into the block's GDS, so the chip sees a single outline with pins on all four edges and a supply mesh on M8 and M9. These notes give what the chip team needs to place, connect, time and test the block. Ports and registers are specified in Interface, the arrangement inside the outline in Top-level floorplan.

Both levels are signed off in both speed grades. The block delivered from release 1.6 at 800 MHz is the top of its third ECO, ``sova_top_eco3`` (``build/sova_top_eco3/final.*``), the 1.3 top with the ERROR response that a fab reset cuts kept for after the reset, wired in metal alone on two more spare cells (run record Error response cut by a fab reset). From release 1.4 to 1.5 it was the top of its second ECO, ``sova_top_eco2``, and at 900 MHz the top ``sova_top_900`` (``build/sova_top_900/final.*``), on the same outline and pins (section Speed grades). The 800 MHz top is that of release 1.3, placed again with each sample and soft-bit port buffer held beside its pin, and in 1.5 with the edge strips closed to the spine's cells during placement. Release 1.3 places spare cells in the base layers of both levels and builds the partition, the top and the counter-clear ECO of release 1.1 again around them. It then adds the bus error flag ``STATUS[3]`` to that counter-clear top in metal alone, on ten of its spare cells, with wires on M2 to M4 and vias V1 to V3 (Bus error flag (release 1.3)). The outline, pins and ports are those of 1.1 and 1.2, and apart from ``STATUS[3]``, ``CONTROL[3]`` and the ERROR response after a fab reset that cuts it, the block behaves as in 1.2. On the bench's workload the delivered 800 MHz top takes 80.228 mW in the 1.5 record run, against 80.292 mW in 1.4, 80.286 mW in 1.3 and 79.96 mW in 1.2.

In the 1.6 record run (make signoff with ``--record`` at commit ccd676b, 23:16 to 01:07 UTC on 23 and 24 December) sign-off gave SIGNOFF PASS for the nine configurations, the second metal-only ECO's top ``sova_top_eco3`` among them, and the 900 MHz and compact tops were new layouts of the patched sources (Releases, section Release 1.6), and the release run at b8af5a5 passed the same with the release bars. In the 1.5 record run (make signoff with ``--record`` at commit c7aa148, 04:13 to 06:17 UTC on 23 December) sign-off gave SIGNOFF PASS for the partition, the top before either ECO, the counter-clear top and the delivered top of the 800 MHz grade, for the partition and top of the 900 MHz grade and for the partition and top of the compact outline, and every own check passed. In the 1.4 record run (make signoff with ``--record`` at commit 3e62da2, 23:21 to 01:03 UTC) the same held for the six configurations of the released outline. The release run (make signoff with ``--release`` at commit 9f8b014, 01:24 to 02:53 UTC) passed the same and gave the same setup, hold and power. Figures below come from the 1.4 record run unless they name another run, and the 1.3 figures beside them from the 1.3 record run (commit 933b137). The 800 MHz partitions of 1.4 and 1.5 are the same layout. Where the 1.5 top's figures differ from 1.4's, this section gives both.

Outline and pins
----------------

The outline is 293.328 um by 144.720 um (42,450.4 um2) and the partition's 130.68 um by 67.50 um, as placed and signed off in the 1.4 record run, the same as in 1.1 to 1.3 and at both grades. The ECO of 1.3 changed no port, pin, pin order or outline of the counter-clear top, as sign-off's frozen check found. The run record Outline at RTL freeze derives the partition's outline. Signal pins are short bars at the die edge, on M4 along the west and east edges and on M5 along the north and south edges. The abstract gives the exact place of each.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``rx0_*`` to ``rx3_*``
     - 48
     - M4
   * - east
     - ``dec0_*`` to ``dec3_*``
     - 104
     - M4
   * - north
     - AHB-Lite, both clocks and both resets, over the spine
     - 90
     - M5
   * - south
     - ``scan_in``, ``scan_en``, ``scan_out``, over the spine
     - 17
     - M5

The sample and soft-bit pins of pairs 0 and 1 spread over the north row of partitions and those of pairs 2 and 3 over the south row, each row's pins in pair and bit order from south to north, so each pair enters and leaves beside its own row. ``sym_clk`` and ``fab_clk`` sit side by side near the middle of the north end. A slot takes 71 ``sym_clk`` cycles from the ``rx<p>`` pins to the ``dec<p>`` pins at the built window ``U = 20``, the same for every pair and symbol at both grades (sign-off's bench check in the 1.4 record run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty, functional and shift
     - hold uncertainty
   * - ``sym_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 30 ps, 75 ps
     - 8 ps
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 75 ps
     - 8 ps

The two clocks are asynchronous in both modes. Every path between them inside the block is a synchronizer input or data held behind a four-phase handshake, and each keeps a bound of one period of the faster clock without clock latency, with no hold check. The chip can therefore treat the two clocks as unrelated at the block's pins.

Both trees start at the block's clock pins on the north edge. The ``sym_clk`` tree drives the spine's registers and the ``sym_clk`` pin of each partition, which it reaches early by the partition's own insertion delay, so that the partition's registers see the clock together with the spine's. Each partition's tree starts at that pin on its spine edge. The ``fab_clk`` tree drives spine registers only. The chip's tree ends at the block's pins, and it balances its own registers that talk to the block against the insertion delay that the top's timing views give for each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path`` by input slew). The delays of the 1.6 views are given in section Speed grades for each grade and in section Compact outline. The tops of both variants were placed again in 1.6, so the delays of their earlier views no longer hold. On the compact outline the top puts a clock buffer at each partition's ``sym_clk`` pin, so that the spine's registers meet the middle of the partition's own.

Resets
------

``sym_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks. The block has no reset synchronizer, so the chip must assert and release each at an edge of its clock, and hold it for at least four cycles of that clock.

- At power-up both resets must be asserted together for at least eight ``fab_clk`` cycles, and ``hready`` must be high at some ``fab_clk`` edge inside the fab reset. The committed configuration (taps 0, scale 16) and the counter snapshots return to their reset values when the two resets count as together, and may when they overlap less (Interface, section Clocks and resets).
- A reset of one domain alone clears that domain and leaves the other running. A sym reset clears the detectors, stations and counters and keeps the committed configuration. A fab reset clears the staging registers, ``CONTROL``, any queued request and the bus error flag, and keeps ``ERRORS<p>`` and ``SATURATIONS<p>``.
- The first edge that samples ``sym_rst_n`` high takes slot 0 (Interface, section Clocks and resets), and slots presented during the sym reset are dropped.
- A commit or snapshot written while the sym domain is in reset waits for the end of that reset, and the first symbols after it use the previous configuration until the commit lands.

Interface, section Resets of one domain, gives the full table.

AHB-Lite slave
--------------

The slave runs on ``fab_clk`` and takes single 32-bit words only (``hsize`` = 2, ``haddr[1:0]`` = 0). Its register map is in Interface, section Register map.

- IDLE and BUSY get a zero-wait OKAY.
- An accepted NONSEQ or SEQ transfer (``hsel``, ``htrans[1]`` and ``hready`` high at an edge) completes with zero wait states and OKAY.
- An unmapped or unaligned address, an ``hsize`` other than 2 and a write to a read-only register get the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both high). An erroneous write changes no register, although its ERROR sets the bus error flag.
- Read data are registered in the address phase, so a read right after a write to the same register returns the new value. ``hrdata``, ``hreadyout`` and ``hresp`` come straight from registers.
- During a fab reset ``hreadyout`` and ``hresp`` are low, so the bus waits, and a transfer presented at the end of the reset is accepted in the first cycle after it. A transfer that the bus accepts during the reset through another slave's ``hready`` gets ERROR once the reset ends, and so does one whose ERROR response the reset cuts in its first cycle.
- ``htrans[0]`` and ``hwdata[31:24]`` are not read.

A commit or snapshot written to ``CONTROL`` completes within 16 ``fab_clk`` cycles of its write while the sym domain runs, or of the completion of the busy one that it was queued behind (Interface, section Configuration commit), and ``STATUS`` shows it busy until then.

From release 1.1 a write of 1 to ``CONTROL[2]`` takes a snapshot that also clears the eight counters in the cycle in which they are copied (Interface, section Counter snapshot). Firmware that adds up clearing snapshots reads all eight ``ERRORS<p>`` and ``SATURATIONS<p>`` registers after ``STATUS[1]`` reads low and before it writes the next request, and does not reset the fab domain while ``STATUS[1]`` is high, or the counts of that interval can be lost. Release 1.0 ignores the bit.

From release 1.3 the slave keeps a sticky bus error flag (Interface, sections Register map and Bus error flag):

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - access, reset
     - function
   * - ``STATUS`` (0x004)
     - [3]
     - RO, 0
     - bus error flag, set by the first cycle of every ERROR response whatever the cause, kept by a sym reset alone and cleared by a fab reset
   * - ``CONTROL`` (0x00C)
     - [3]
     - WO, reads 0
     - a write of 1 that completes with OKAY clears the flag at the end of its data phase, and the other bits of that write act as they would alone

A ``STATUS`` read returns the value that the flag takes at the end of the read's address phase. A clear removes every error before it, including those of transfers between the read and the clear, so firmware that must see every error issues the clearing write as the next transfer to this slave after the read that found the flag set. Before 1.3 ``CONTROL[3]`` was reserved and ignored, so firmware of 1.2 that writes it as 1 now clears the flag.

Port budgets
------------

Each budget is the largest part of the period that the chip may use outside the pin, counted from the mean clock arrival at the top's registers. The block's constraints hold every port to it with a BUFx2_ASAP7_75t_R driving each input and 5 fF on each output, and the minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``rx<p>_*``, ``sym_rst_n``
     - ``sym_clk``
     - 500 ps
     -
   * - ``dec<p>_*``
     - ``sym_clk``
     -
     - 560 ps
   * - AHB-Lite inputs, ``fab_rst_n``
     - ``fab_clk``
     - 1,250 ps
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``fab_clk``
     -
     - 1,250 ps
   * - ``scan_in``, ``scan_out``
     - both
     - a fifth of the ``sym_clk`` period, 250 ps functional and 2,000 ps in shift
     - the same

The AHB-Lite budgets also hold in shift, and so do those of the sample and soft-bit ports. Every data input has a buffer next to its pin, so the chip sees one known load on each. A scan port carries both clocks, and only the clock of its own chain finds paths.

Scan
----

The block has eight chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` high for shift. No chain mixes the clocks and none has a lockup latch. The clock gates pass the clock while ``scan_en`` is high. In shift both clocks run at 10 ns, and the tester keeps a fifth of that period (2 ns) on each side of the scan ports. The longest chain sets the length of the shift.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - at ``scan_out``
   * - 0
     - ``fab_clk``
     - 571
     - inverted
   * - 1
     - ``sym_clk``
     - 2,688
     - upright
   * - 2
     - ``sym_clk``
     - 2,687
     - inverted
   * - 3 to 7
     - ``sym_clk``
     - 1,984 each
     - upright

The table gives the delivered 800 MHz top of the 1.4 record run, where ``make scan-shift`` shifted all eight chains (15,866 flops) on the routed netlists, and the partition's 4 chains (896, 896, 896 and 895 flops). The scan flops have only an inverted output, so the polarity of a chain follows from its stitching and changes with a new layout. The 900 MHz top has chains of its own, so the chip's test program must take lengths and polarities from the netlist of the grade that it places. Chains 1 to 7 pass through the partitions' own chains, which Top-level floorplan, section Scan, lists. Sign-off timed the shift mode at SS with +7.39 ns of setup slack at the delivered top and +8.76 ns in the partition. The records give no hold figure for the shift mode alone.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V at TT. Its supply pins are the M9 straps of the mesh. The chip's bumps or grid connect to them from above, and nothing of the block reaches the chip below M9.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
     - use
   * - M9
     - vertical, full height
     - 1.6 um
     - 10 um
     - the block's supply pins, 29 straps per rail, VDD and VSS 5 um apart
   * - M8
     - horizontal
     - 0.64 um
     - 4 um
     - mesh under M9
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - straps of the spine and the edge strips, and the partitions' own supply pins
   * - M1, M2
     - along the rows
     - 0.018 um
     - row
     - rails

M6 and M7 carry no supply and stay free for the crossing buses. Via stacks join M5 to M8 wherever they cross, with eight cut rows, and the partitions' M5 straps are fed the same way. Top-level floorplan, section Power, derives the grid.

The drop was measured with the block fed at the bumps that we planned: 16 um flip-chip bumps, each rail on a 50 um grid in three rows at y = 20, 70 and 120 um, the two rails 25 um apart in x. VDD bumps stand at x = 23.58 um and every 50 um after it (six a row), VSS bumps at x = 48.58 um and every 50 um after it (five a row), and each feeds the two M9 straps of its rail beneath it. No package drawing stands behind this plan. The chip's bumps or grid must reach the M9 straps at least this densely, because the drop below is valid only for it.

The specification allows 3% of static drop per rail. We share it as 1.0% inside the partition, from the crossings of the top's M8 straps with its M5 supply pins down to its cells, and 2.0% at the top, from the bumps down to the spine's cells and the partitions' pins. Each level's sign-off holds its own share, and the project's ``make ir-sum`` holds their sum per rail. The drop is measured from ideal supplies at the bumps, so whatever drops ahead of the bumps is outside the block's 3%.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop, VDD and VSS
     - power (TT, workload)
   * - ``sova_lane``
     - 1.0%
     - 0.104%, 0.143% (0.104%, 0.143% in 1.3)
     - 19.364 mW (19.364 mW)
   * - ``sova_top``
     - 2.0%
     - 1.270%, 1.344% (1.268%, 1.343%); 1.268%, 1.343% in 1.5
     - 80.292 mW, each partition counted with the 19.36 mW of its own run (80.286 mW); 80.228 mW in 1.5
   * - sum per rail
     - 3.0%
     - 1.373%, 1.487% (1.372%, 1.487%); 1.372%, 1.486% in 1.5
     -

The level figures come from the sign-off runs of the 800 MHz partition and delivered top in the 1.4 record run, and the sums from ``make ir-sum`` on their reports in the same run. The 900 MHz figures are in section Speed grades.

Keep-outs
---------

The abstract blocks M1 to M9 and the threshold-voltage implant layers over the whole outline, so the chip routes nothing over the block and places nothing inside it. The M9 obstruction also covers the supply pins, which the chip reaches from the bump layer above, and the signal pins are reached from outside the outline. The outline holds a margin of 1.08 um between its edge and the block's rows, which carries only the pins and the ends of the supply mesh. The abstract gives no halo of its own, so the chip's rules for spacing to a hard block apply.

Inside the block, M7 is blocked over the partitions so that the crossings stay on M6, and the partitions carry nothing above M5.

Spare cells
-----------

From release 1.3 both levels hold spare cells in their base layers, so that a later fix can be made in metal alone (Partition flow, section Spare cells, release 1.3). A group is ten RVT cells side by side in one row: a scan flop, a NAND2, a NOR2, two inverters, an AO21, an OA21, an XOR2 and a high and a low tie.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - area
     - places
   * - ``sova_lane``, in each instance
     - 47
     - 470
     - 50.7 um2
     - one group in every bin whose free area the first placement covers to a quarter with design cells
   * - ``sova_top``, in the spine
     - 17
     - 170
     - 18.3 um2
     - three by the ``fab_clk`` flops of the register block, two by the sym sides of the crossings, and one by each pair's counters, input station and output station

The spares are named ``spare_<group>_<cell>`` in the netlists. An unused spare has every input on a tie of its group and its output open. The bus error flag uses ten of them at the top, six of group 1 and four of group 5 (run record Bus error flag by a metal-only ECO). Every spare flop is clocked by the clock of the logic around it and sits in a scan chain of that clock, so a fix that uses one keeps full scan. A chip-level check of the netlist will see the unused spares as cells with tied inputs and open outputs. Sign-off's cell count and area include them, and so do the areas of the 1.4 record run (3,233.8 um2 in the partition with 50.7 um2 of spares, 1,276.7 um2 at the delivered top with 18.3 um2).

Budgets and crossings inside the block
--------------------------------------

The chip does not need these to place the block, but they tie the block's figures to their sources:

- The split of each ``sym_clk`` path across a partition pin (750 ps in the spine, 470 ps in the partition) is derived in Partition flow, section Port budgets, and held as described in Budgets, section Timing at the partition pins.
- The latency, IR, cell and threshold-voltage shares are in Budgets, sections Latency, Static IR drop and Cells and threshold voltages.
- The sample and soft-bit buses cross the partner partition of their row on M6 with one station each in the spine, as Crossing plan, section Buses, gives. No bus passes through a partition. The plan also allows a long leg beside the partition, in the channel or the edge strip of its row on M4 or M6 (Crossing plan, sections Regions and Results). In the 1.4 record run the crossing check passed every row at both grades, and at 800 MHz all 152 crossing bits ran their long leg over their partition on M6, where 47 had run beside it in 1.2.

Hand-off views
--------------

``make handoff`` builds both levels where needed and writes every view into ``build/handoff/``, with a ``SHA256SUMS`` of the folder. It holds the partition and the delivered top, ``sova_top_eco3``. ``make GRADE=900 handoff`` writes the 900 MHz partition and top into ``build/handoff_900/`` in the same way. ``make signoff`` runs both after the sign-off runs of each grade. The folder is filled under another name and renamed at the end, so a failed run leaves none. Nothing of it is committed. In the 1.4 record run both folders were written after their grade's sign-off runs had passed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``sova_top.gds``
     - the delivered top with the four partition instances merged from the partition's GDS
     - ``gds-eco3``
   * - ``sova_lane.gds``
     - the routed partition alone
     - ``gds-lane``
   * - ``sova_top.lef``
     - the top's abstract: pins by edge, the M9 supply pins, M1 to M9 blocked over the outline
     - ``views-top``
   * - ``sova_lane.lef``
     - the partition's abstract: signal pins on M4 along its spine edge, M5 supply pins, M1 to M5 blocked
     - ``views-lane``
   * - ``sova_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the top's timing views: its ports against ``sym_clk`` and ``fab_clk``, with the partitions timed by their own view of the same corner
     - ``views-top``
   * - ``sova_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the partition's timing views
     - ``views-lane``
   * - ``sova_top.v``
     - the delivered top's netlist, with the partitions as instances of ``sova_lane``
     - ``eco3``
   * - ``sova_lane.v``
     - the partition's routed netlist
     - ``finish-lane``
   * - ``sova_top_SS.spef`` and the others
     - each level's parasitics, one file for each corner that sign-off times
     - ``extract-top``, ``extract-lane``
   * - ``sova_top_func.sdc``, ``_shift.sdc`` and the partition's
     - each level's constraints in each mode, written out by the timer
     - ``sdc-top``, ``sdc-lane``

Notes on the views:

- Each timing view is written in a session of its own with one corner loaded, from constraints without the port drivers, which name the slow library. The views hold the functional mode only. ``scan_en`` has no arcs because case analysis holds it, and the unread ``htrans[0]`` and ``hwdata[31:24]`` have none either.
- The timer warns that the model leaves out exceptions with ``-through`` or ``-to``. At the top those are the bounds between the two clocks. In the written views every port relates to one clock (``scan_in[0]`` and ``scan_out[0]`` to ``fab_clk``, the other scan ports to ``sym_clk``), so no crossing is timed through a view.
- The kit has one set of extraction rules, so the three SPEF files of a level hold the same parasitics. Since commit 6cd12d8 they are OpenROAD's extraction of the final DEF with the kit's rules and via resistances, as sign-off's are, and the timing views are written from the same files. Before it they were the router's extraction. In the first closing run (make signoff at commit a9a626a) the router's files held 10.3% more net capacitance than sign-off's in the partition (22.70 pF against 20.58 pF) and 8.0% more at the top (10.11 pF against 9.36 pF), summed over every net, so timing with them read paths slower than sign-off does, which is pessimistic for setup and optimistic for hold.
- The first closing run's timing views were written from the router's extraction, and the project's view check found them off the timing that they stand for, on sign-off's parasitics, by 5.3 ps to 16.7 ps on 3 rows of the partition's view and 7 rows of the top's. The second closing run wrote them from the new extraction, and no register or port row was off by more than 1.6 ps (Budgets, section Timing views).
- The SDC files are in ps and fF, with propagated clocks, and need no other file. Each port delay counts from one register clock pin that the constraints choose, in one session with all three corners loaded, for its nearness to the mean arrival at every corner. Sign-off reads the source constraints once per corner and may choose another pin at each. In a hand run of OpenSTA at SS on the layouts of commit 24b99dd, both readings gave the same worst setup and hold slack in the partition in both modes, and the same setup slack at the top. The top's worst hold read +37.3 ps from the written file against +36.4 ps from the source constraints. On the layouts of commit d40843e the partition's worst hold in shift had differed more, +32.6 ps against +21.2 ps on the port path from ``cfg_tap1[4]``.

Speed grades
------------

From release 1.4 the block comes in two speed grades on the same outline and pins, so that the chip can take either into the same place. The 800 MHz grade is the delivered top described above. The 900 MHz grade is the same function (release 1.3 with the counter clear and the bus error flag), built anew with ``sym_clk`` at 1.111 ns, both changes entering by synthesis and spare groups at both levels (Implementation plan, section 900 MHz grade). ``make handoff`` writes the 800 MHz views to ``build/handoff`` and ``make GRADE=900 handoff`` the 900 MHz views to ``build/handoff_900``, each with the same file names.

The abstracts of the two grades are equal. Both levels' LEF files hold the same pins, shapes and obstructions, line for line once sorted. The partition's files are equal byte for byte, and the top's list the two supply pins at another place in the file. What differs is timing and power:

- The timing views. Each grade's Liberty holds its own arcs, and its constraints (``sova_top_func.sdc``) its own periods. The 900 MHz grade times ``fab_clk`` at 2.222 ns, the period at which the testbench runs it, which is shorter than the 2.5 ns of the specification, so its ``fab_clk`` figures are conservative.
- The insertion delays of the clock pins, which the chip's tree must balance against (below, from the SS and FF views of the 1.6 record run, rising edge at an input slew of 20 ps, without derates; the 800 MHz top's are those of 1.5).
- The power and the IR drop, which rise with the clock (Budgets, section Static IR drop, and the README's targets of each grade).

.. list-table::
   :header-rows: 1

   * - clock pin
     - 800 MHz, SS
     - 800 MHz, FF
     - 900 MHz, SS
     - 900 MHz, FF
   * - ``sym_clk``, latest
     - 346.5 ps
     - 202.2 ps
     - 363.3 ps
     - 219.4 ps
   * - ``sym_clk``, earliest
     - 294.7 ps
     - 174.9 ps
     - 325.4 ps
     - 189.1 ps
   * - ``fab_clk``, latest
     - 150.9 ps
     - 89.3 ps
     - 150.4 ps
     - 89.7 ps
   * - ``fab_clk``, earliest
     - 138.3 ps
     - 80.6 ps
     - 138.3 ps
     - 80.9 ps

The chip must take the delays from the views of the grade that it places, since the two ``sym_clk`` trees differ by up to 31 ps. In 1.4 the 800 MHz top's ``sym_clk`` pin read 335.5 and 287.5 ps at SS and 200.1 and 169.6 ps at FF.

Compact outline
---------------

From release 1.5 the 800 MHz block also comes on a compact outline, 273.888 um by 123.120 um (33,721.1 um2, 20.6% less than 42,450.4 um2), with each partition 120.96 um by 58.32 um (7,054.4 um2). It is the function of release 1.3 built anew at 800 MHz, both changes entering by synthesis and spare groups at both levels, like the 900 MHz grade (Implementation plan, section Compact outline). ``make OUTLINE=compact handoff`` writes its views to ``build/handoff_compact`` with the same file names as ``build/handoff``.

What is equal on both outlines:

- The ports of both levels, their edges and their order along each edge, which the compact sign-off compares with the released partition and top of the same checkout (its ``[frozen]`` check of ports and pin order).
- The function, which the bench, equivalence and RTL checks judge on the same patched sources at both outlines.
- The constraints and the port budgets. The same SDC files serve both outlines, so ``sova_top_func.sdc`` and ``sova_top_shift.sdc`` of the two folders differ only where the netlists differ.
- The layers: pins on M4 along the west and east edges and on M5 at the north and south ends, a supply mesh on M8 and M9 with the M9 straps as the supply pins, at the same pitches, and M6 and M7 free of supply over the partitions.

What differs:

- The outline and the pin positions. Each sample and soft-bit pin keeps its pair's row and spreads over that row's partition, which is 9.18 um lower, and the north row stands 10.80 um further south (``rx0_data[0]`` at y = 63.852 um against 74.844 um, ``rx2_data[0]`` at 3.372 um against 3.564 um). The north and south pins keep their order over a spine of 17.280 um (17.496 um on the released outline), ``hwdata[0]`` at x = 128.412 um against 138.108 um. The abstract gives the exact place of each pin.
- The bumps of the IR analysis. The compact die was judged with the same bump grid, each rail on 50 um in three rows, moved to rows at y = 11.56, 61.56 and 111.56 um, VDD bumps at x = 13.58 um and every 50 um after it (six a row) and VSS bumps at x = 38.58 um and every 50 um after it (five a row), so that every bump lies inside the smaller die. The chip's bumps must reach the M9 straps at least this densely.
- The timing views, power and IR drop, which the README's targets of the compact outline give beside the released outline's figures of the same run, and the insertion delays of the clock pins (from the SS and FF views of the 1.6 record run, rising edge at an input slew of 20 ps, without derates):

.. list-table::
   :header-rows: 1

   * - clock pin
     - released, SS
     - released, FF
     - compact, SS
     - compact, FF
   * - ``sym_clk``, latest
     - 346.5 ps
     - 202.2 ps
     - 361.8 ps
     - 211.1 ps
   * - ``sym_clk``, earliest
     - 294.7 ps
     - 174.9 ps
     - 303.9 ps
     - 171.9 ps
   * - ``fab_clk``, latest
     - 150.9 ps
     - 89.3 ps
     - 156.7 ps
     - 91.2 ps
   * - ``fab_clk``, earliest
     - 138.3 ps
     - 80.6 ps
     - 146.1 ps
     - 84.7 ps

On the compact outline the latest ``sym_clk`` registers are the partitions' own, behind the clock buffer that the top puts at each partition pin, about 25 ps after the spine's latest at SS. The chip's registers that exchange data with the block's ports meet the spine's registers, so a tree balanced to the latest delay of the view leaves them about that much late at SS, which the view's port arcs account for.

What rests on estimates
-----------------------

- The survivor memory ``fakeregfile_128x64`` has only a typical view, which every corner uses with a 10% derate on its delays, so every path through it and its power are estimates. The kit has no layout for it: each of the 16 instances is an empty cell in the GDS, which DRC and LVS treat as a black box.
- The partition's drop is measured with ideal supplies at the crossings of the top's M8 straps with its M5 pins, and the top's with ideal supplies at the planned bumps. At the top each partition counts with its own run's power, and how that current spreads over the partition's pins was not checked.
- The bumps are our own plan, as above.
- Power and drop are static, at TT, on the workload's activity. Glitches and dynamic drop are not counted, and the kit sets no current-density limit, so none was judged.

What the checks did not cover
-----------------------------

- The DRC deck reads sampled windows of 10 um, not the whole die. In each sign-off run it reads 90 of the delivered top's 450 windows and 36 of the partition's 98, and in the 1.4 record run it found no violation at any level. Further draws, 40 of the partition and 40 of the delivered top, judged 84 of the 98 and all 450 windows with no marker (run record DRC windows of release 1.3). The other 14 windows of the partition were never judged. The layouts of 1.4 were judged on the draws of their sign-off runs, and the 900 MHz layouts on eight further draws each, which judged 70 of 98 and 322 of 450 windows (same record). The layouts of 1.5 were judged on the draws of their sign-off runs. The delivered top of 1.5 got 37 further draws, which judged all its 450 windows, the 900 MHz top of 1.5 twelve, which judged 381, and the compact levels 40 each, which judged 74 of the partition's 78 windows and 363 of the top's 364, all with no marker (same record, sections Compact outline (release 1.5) and Tops of release 1.5). Markers of the rules that stock blocks break too (19,374 in the partition and 70,705 at the delivered top in the 1.4 record run) are not judged. The M4 spacing markers at the macros' pin edges that earlier runs found are gone since commit 24b99dd (run record M4 spacing at the macro pin edge).
- The kit's technology LEF has no antenna rules, so the antenna checks found nothing to judge, and neither abstract carries antenna data. The chip's nets into the block's pins are not checked for antennas.
- Flat timing across both levels is the project's own check (``make flat-timing``), not sign-off's.
- The bus error flag bench cannot see the ``hreadyout`` term of the flag's set condition, since a flag set by ``hresp`` alone also passes it (Top-level testbench).
