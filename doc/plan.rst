Intarsia-SOVA implementation plan
=================================

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver. Each of the four wire pairs delivers one equalized PAM-16 sample per ``sym_clk`` cycle, and the detector hands the LDPC decoder four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs. The kit is ASAP7 and the clock 800 MHz.

The design has two levels:

- ``sova_lane``, a hardened partition that detects one pair. One master is placed four times, as ``u_lane0`` to ``u_lane3``.
- ``sova_top``, the top level. Its own logic, the spine, holds the AHB-Lite register block, the two clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations.

Ports, registers and resets are specified in Interface, and the detector's arithmetic in Detector algorithm. The faults found in this plan and their fixes are listed in Design review.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup / hold)
     - domain
   * - ``sym_clk``
     - 1.25 ns
     - 30 / 8 ps
     - partitions, spine data path, counters, sym side of the crossings
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``sym_clk``
     - 75 / 8 ps
     - AHB-Lite slave and register file, fab side of the crossings

The functional mode (``func``) holds ``scan_en`` low. In scan shift (``shift``) it is high and both clocks run at 10 ns, still asynchronous to each other. Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% on-chip variation on cells and wires and 10% on the memory macro, whose view is typical only.

ASAP7 scan flops have no asynchronous reset, so every register has a synchronous reset. Both reset ports are synchronous to their clocks and timed as inputs (``sym_rst_n`` with the 500 ps of the samples, ``fab_rst_n`` with the AHB budget). The sym reset travels one station behind the samples into each partition, so every stage leaves reset in the cycle in which the first accepted sample reaches it.

Detector pipeline
-----------------

Each partition runs the following stages for its pair. The cycle counts are those of ``U = 16``.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - input register at the pins
     - ``sova_lane``
     - 1
   * - branch metrics, two stages, speculative over the 16 predecessor pairs
     - ``bmu``
     - 2
   * - add-compare-select with modulo metrics
     - ``acs``
     - 1
   * - record, memory write, read register, six-row traceback, output ordering
     - ``survivor_mem``, ``traceback``, ``output_stage``
     - 58
   * - output stage and output register at the pins
     - ``output_stage``, ``sova_lane``
     - 2

The two loops that set the clock are the ACS (branch-metric select, add, four-way wrapped compare, survivor select) and the BMU's second stage (first-tap select, subtract, slice). Everything else is off these loops.

The survivor memory is four ``fakeregfile_128x64`` macros behind the wrapper ``sram_1r1w_128x64``. One address across the four macros is a row of eight symbols, so the 128 rows form a circular buffer of 1,024 symbols. The traceback takes one row per cycle and decides one row per job, so a job at ``U = 16`` takes six rows in each eight-cycle period and one engine keeps up.

From release 1.2 each macro holds one kind of field of a row: macro 0 the predecessors of its eight symbols, macro 1 their points, macros 2 and 3 the metric differences of positions 0 to 3 and 4 to 7. This departs from the specification's two symbols per word, where a word held two whole records, because a job then read every field of every row. Capacity, fields and the four 1R1W macros are unchanged, and nothing at the ports depends on the word format. A row is written whole to all four macros at the edge after its last record, and its first seven records wait in seven gated slots until then.

A job reads only the fields that a row offset uses. Points are used only in the decided row (offset 0), for its hard bits and disputes, and differences only at offsets 0 to ``(U + 7) / 8``, where the merges lie. So the decided row reads all four macros, the rows with merges read the predecessors and differences, and the rows above them only the predecessors. The newest row (offset ``NEWEST``, at least 5 for every ``U``) is not read at all: its predecessors up to the entry symbol come from a short delay line of the record stream, and above the entry the path is straight as before. A macro left out of a read keeps its last word, which enters the read data register with the fields that were read, and nothing at that offset uses it. A row is written at least four edges before a job first reads it (4 at ``U = 19``, up to 12 at ``U = 18``), so no read meets a write of the same row, and the read collision rule of release 1.1 is gone.

A job reads 12 macro words where release 1.1 read 23 or 24 for ``U`` from 12 to 16, 14 against 24 for 17 and 18, and 15 against 27 or 28 for 19 to 24, and the four writes per row are unchanged. Each read costs about 2.7 pJ of clock-pin energy, so at the built ``U = 20`` the memory's read clocks fall from 7.0 to 3.9 mW (run record Power of the partition).

Latency and throughput
----------------------

The latency is counted in ``sym_clk`` edges from the edge that samples a slot at the ``rx<p>`` ports to the edge that launches it at the ``dec<p>`` ports.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - spine input station
     - 1
   * - partition (input register to output register)
     - 64
   * - LLR scaling and saturation, spine output station
     - 2
   * - total at ``U = 16``
     - 67

The bound is 84 cycles at ``U = 16``, so 17 cycles remain for stations that closure may need. The design is built with ``U = 20``, the value whose first synthesis came nearest the partition's cell estimate, and its latency is 71 cycles, 67 at the planned window. A station is added to all four pairs alike, so the latency stays the same for every pair and symbol. The latency moves by exactly one cycle per symbol of ``U``. The throughput is one symbol per pair and cycle, 3.2 Gsym/s at 800 MHz.

Floorplan
---------

The partitions sit in two rows on either side of a north-south spine: ``u_lane0`` north-west, ``u_lane1`` north-east, ``u_lane2`` south-west and ``u_lane3`` south-east. The west ones are placed R0 and the east ones MY, so every partition's pin edge faces the spine. The channel between the two partitions of a side is at most 10 um. Narrow rows along the west and east die edges hold the port buffers. AHB-Lite, both clocks and both resets enter at the north end of the spine, and scan at the south end.

Each partition is drawn for its west placement: every signal pin is on its east edge. Its four macros (8.36 um by 33.6 um each) stand in one row on the outer half, vertically centred and oriented MY, R0, MY, R0 from the outer edge, so that the pins of each pair face a shared channel of about 10 um that holds the memory's read and write registers. The read bus (256 bits) leaves the channels round both ends of the row on M2 and M4, which the strips above and below the row are kept for. The traceback lies between the macro row and the ACS, and the BMU and the port registers lie along the inner edge.

The first estimate of the partition is 22,000 cells of about 0.12 um2 (2,640 um2) and four macros of 281 um2 (1,124 um2). At 52% utilization that needs 7,240 um2 of core, about 120 um by 60 um. The outline was first fixed from the first synthesis' area, and again at RTL freeze from the floorplan of the frozen RTL, where cells, scan flops, taps and macros take 4,144 um2: the core is 126.36 um by 63.18 um and the die 130.68 um by 67.50 um (8,821 um2), as the flow notes derive it.

Routing layers are M1 to M5 in the partitions and M1 to M7 at the top. M8 and M9 carry the top's power mesh.

Crossings
---------

Every partition has its pins on the spine side, so the path of every pair is the same: the west port, over the west partition of its row on M6, the spine's input station, the partition, the spine's scaling and output station, then over the east partition of its row on M6 to the east port. Each crossing is about 130 um long with no repeater and no feedthrough port, driven by an edge-strip buffer or a spine station with a buffer after it. North-south buses in the spine use M7. The configuration goes from the spine's sym-side registers straight to the partitions' ``cfg`` pins, which register it.

Power
-----

The partitions use M1 and M2 followpins and M5 straps, widened over the macros, and offer M5 as their supply pins. The top adds M5 straps in the spine and the edge strips and an M8 and M9 mesh, joined to the partitions' M5 by via stacks through M6 and M7, which carry no straps and stay free for the crossings. Over the partitions the M8 pitch is about 10 um per rail.

The static IR-drop limit of 3% per rail is shared as 1.0% inside the partition and 2.0% at the top. The partition's own IR run is fed only where the top's M8 straps cross its M5 pins, so the drop along M5 between via stacks counts in the partition's share. Each macro counts 1.5 mW on top of the clock-pin energy of its Liberty, so the memory figures are conservative. Gating the macro clocks keeps that energy to the cycles that use it.

Scan and clock gating
---------------------

Every register is on a scan chain: four chains in each partition and eight at the top, and no chain mixes ``sym_clk`` and ``fab_clk``. Clock gates are ASAP7 ICG cells behind the wrapper ``clock_gate``, with the test enable tied to ``scan_en``. They gate the memory's read and write clocks, the memory's row buffer slot by slot, the traceback engine in its idle cycles and the output ring. Every gate's enable includes its domain's reset.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - partition cells
     - 22,000 estimated, 44,000 limit
   * - top's own cells
     - 7,500, corrected from the first estimate of 12,000 because the first synthesis gave 7,476 cells with
       every spine unit present; 15,000 limit
   * - SLVT share
     - at most 32% of cells at each level
   * - partition utilization
     - 52% at the start
   * - static IR drop
     - 1.0% partition plus 2.0% top
   * - latency
     - at most 84 cycles at ``U = 16``, identical for all pairs
   * - throughput
     - 3.2 Gsym/s

The update window ``U`` is the sizing parameter: planned at 16 and accepted from 12 to 24. The traceback's reliability logic grows linearly with it. First syntheses gave 19,676 cells at ``U = 12``, 19,890 at 16, 20,655 at 20 and 20,568 at 24, so no value reaches 22,000 and ``U = 20`` is built.

900 MHz grade
-------------

The 900 MHz grade is the delivered function of release 1.3 with ``sym_clk`` at 1.111 ns, on the outlines, pins and floorplan of the 800 MHz build, so that chip integration can take either grade into the same place. Its sources are the 1.0 sources with the counter clear and the bus error flag patches applied (``make eco2-source``). It is a new full-mask build, so both changes enter by synthesis, and both levels carry spare groups placed as in release 1.3. The same constraints and scripts build it: ``make GRADE=900 ...`` reads the grade's period from the functional mode of ``signoff/sova_lane_900.toml`` and ``signoff/sova_top_900.toml`` and builds in folders of its own (``build/sova_lane_900``, ``build/sova_top_900``). The constraints print the period that they apply, and stop when a grade is named without its period, so that no session of the grade times 1.25 ns unseen. The scan ports keep 250 ps at speed and 2 ns in shift in both grades.

What changes with the clock:

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz
     - 900 MHz
   * - ``sym_clk`` period
     - 1.25 ns
     - 1.111 ns
   * - setup uncertainty, hold uncertainty
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - path time after uncertainty
     - 1,220 ps
     - 1,081 ps
   * - spine's share of a path across a partition pin (60% of the period)
     - 750 ps
     - 667 ps
   * - partition's share
     - 470 ps
     - 414 ps
   * - west input leg after the 500 ps outside (port buffer, crossing, station)
     - 720 ps
     - 581 ps
   * - east output leg before the 560 ps outside (station, buffer, crossing)
     - 660 ps
     - 521 ps
   * - ``fab_clk`` period in timing and power
     - 2.5 ns
     - 2.222 ns, twice the ``sym_clk`` period
   * - crossing bound between the clocks (one period of the faster clock)
     - 1,250 ps
     - 1,111 ps
   * - survivor macro power at full rate
     - 1.5 mW
     - 1.6875 mW
   * - throughput, four pairs
     - 3.2 Gsym/s
     - 3.6 Gsym/s
   * - power goal, partition and top
     - 20.9 mW, 86.4 mW
     - 23.5 mW, 97.2 mW

The port budgets of the partition follow from the same rule as at 800 MHz: every pin is registered inside the partition, the spine keeps 60% of the period and the partition the rest after the uncertainty. In the 1.3 record run the partition used at most 272 ps of its 470 ps (``scan_out[3]``, +198.3 ps), so 414 ps leaves it about 140 ps. The spine's side is what it was at 800 MHz less 139 ps. Its longest leg is the LLR scaling behind the ``det`` pins, which took up to 1,013 ps of the 800 MHz path in the 1.3 record run (Budgets, section Timing at the partition pins), 263 ps more than its share, and closed only because the partition left 318 ps. At 1.111 ns the same netlist would miss by about 80 ps flat, so the scaling must be synthesized and placed for the grade's clock. Synthesis at 1.111 ns gives the spine a netlist of its own, so that leg is judged on the grade's layout by flat timing, since the partition's own sign-off holds only its 414 ps. Should it not close, the fallback without a station is a per-pair table of the scaled magnitudes, written at each commit in place of the scale, which takes the multiplier off the leg. A station on the ``det`` bus of every pair would also serve, at 68 cycles.

The crossings keep their stations: one spine register on each ``rx<p>`` bus and two (scaling and output station) on each ``dec<p>`` bus, with no repeater over the crossed partition. The west leg keeps 581 ps for a port buffer, about 130 um of M6 and the station's setup, and the east leg 521 ps for the station's clock-to-output, its buffer and the same wire. No station is added, so the latency stays 67 cycles for every pair at ``U = 16`` (71 at the built ``U = 20``) with no spread, and 3.6 Gsym/s is one symbol per pair and cycle.

The clock trees keep their targets: the partition's tree is built to a skew bound of 50 ps and a slew aim of 60 ps on LVT buffers with M5 wires, and the top's tree balances the partitions' ``sym_clk`` pins against the spine's registers by the insertion delay of the partition's view. The insertion delay (about 235 ps at SS in the partition) does not depend on the period. The skew of 50 ps is 4.5% of the grade's period. Sign-off holds registers on port paths within 5% of the period of the mean arrival (55 ps), which the 800 MHz trees met.

The two loops that set the partition's clock, the ACS and the BMU's second stage, and the path from a macro read into the reliability update lose 139 ps each. In the 1.3 record run the partition's worst path had +52 ps at SS, so the same netlist would miss by about 87 ps. They are closed by synthesis at the grade's period and by the flow's repair, which may use SLVT cells where a path needs them, within 32% of the cells at each level and the power goals. The loops are one-cycle recurrences that no station can cut. Should synthesis and repair not close them, the fallback that keeps the function and the latency is a copy of the ACS decision registers beside each quarter of the branch-metric registers. Paths through the survivor macro rest on its typical-only view with a 10% derate, so their slack is an estimate at both grades. Hold depends on the clock tree and the corner and not on the period, so the hold margins at FF are expected as at 800 MHz.

Power rises with the clock. The partition's 19.36 mW of the 1.3 record run scales to about 21.8 mW, below its goal of 23.5 mW, before any cell that the tighter clock adds. The static IR drop scales with the current. In the 1.3 record run the partition dropped 0.104% on VDD and 0.143% on VSS and the top 1.268% and 1.343%, summed 1.372% and 1.487%. Scaled by 900/800 the sums become about 1.54% on VDD and 1.67% on VSS, VSS being the worse rail, and the top's VSS share about 1.51% of its 2.0%. The grid, its straps and the feed points of the partition's run are those of the 800 MHz build.

The testbench runs ``fab_clk`` at twice the ``sym_clk`` period, so at 1.111 ns it runs the register block at 2.222 ns (450 MHz). Sign-off holds the bench's clocks to those of timing and power, so the grade times ``fab_clk`` at 2.222 ns, shorter than the specification's 2.5 ns. Every ``fab_clk`` figure of the grade is therefore conservative for a system that runs the register block at 400 MHz, its power included. The AHB-Lite port delays stay 1.25 ns, which leaves 897 ps in and out of the register block after the 75 ps uncertainty.

What stays as at 800 MHz: the RTL of the 1.3 function at ``U = 20``, the outlines (130.68 um by 67.50 um and 293.328 um by 144.720 um), the pins and their order, which the grade's sign-off compares with the 800 MHz partition and top of the same checkout, the macro row, the grid, the floorplan and crossing plan, the scan chains and the 100 MHz shift, and the port delays outside in ns (500 ps, 560 ps, 1.25 ns).

Compact outline
---------------

The compact outline is area recovery on the delivered function of release 1.3 at 800 MHz: the same partition and top on a die 20% smaller, beside the released outline, which stays as it is. Like the 900 MHz grade it is a new full-mask build from the 1.0 sources with both patches (``make eco2-source``), with spare groups at both levels, and the same constraints and scripts build it. ``make OUTLINE=compact ...`` builds in ``build/sova_lane_compact`` and ``build/sova_top_compact``. The partition's outline is the only new setting. It stands in the partition's flow settings beside the released one, with its starting utilization and the ceiling of its placed utilization, and the top derives its own outline from the partition's abstract and the area of its own cells, as it does on the released outline. The limits are the 800 MHz limits of both levels with die areas of at most 7,057 um2 and 34,900 um2 and the power goals of release 1.2 (20.9 mW and 86.4 mW).

The specification's starting utilization of 52% is the released outline's. The compact limits fix the die at 7,057 um2 at most, which leaves a core of about 6,300 um2 inside the 2.16 um margins, so the frozen RTL starts at 65.7% there, and that figure, set at 66%, is the compact outline's own target. The partition is sized from the floorplan of the frozen RTL, where cells, scan flops and taps take 3,015.7 um2 and the four macros 1,123.6 um2 (4,139.3 um2 in all). Its height is bounded from below by the macro row and its bus strips: 33.6 um of macro and two read bus strips of 6.48 um need 46.56 um of core. The strips start at the macros' edges, so the halos of 0.54 um lie inside them. The core margin stays 2.16 um, the core a whole number of rows and of site pairs.

.. list-table::
   :header-rows: 1

   * - item
     - released
     - compact
   * - core
     - 126.36 um by 63.18 um (7,983.4 um2)
     - 116.64 um by 54.00 um (6,298.6 um2)
   * - die
     - 130.68 um by 67.50 um (8,820.9 um2)
     - 120.96 um by 58.32 um (7,054.4 um2), 2.07 times as wide as tall
   * - starting utilization (cells, taps and macros over the core)
     - 51.8%
     - 65.7%, set at 66%; placed utilization held to 70%
   * - rows above and below the strips on the macro half
     - 8.31 um (30 rows)
     - 3.72 um (13 rows)
   * - logic east of the macro row
     - 71.66 um by 63.18 um
     - 61.94 um by 54.00 um, 26% less
   * - signal pins, 78 at 0.24 um on M4
     - east edge, centred on 67.50 um
     - east edge, centred on 58.32 um, same order
   * - top die
     - 293.328 um by 144.720 um (42,450.4 um2)
     - 273.888 um by 123.120 um (33,721.1 um2)
   * - channel between the rows of a side
     - 3.78 um
     - 2.16 um
   * - spine, width and starting utilization
     - 17.496 um, 41.1%
     - 17.280 um, 48.4%
   * - crossing over a partition on M6
     - about 131 um
     - about 121 um
   * - top bumps, per rail on a 50 um grid in three rows
     - 36 VDD and 30 VSS feed points
     - 36 VDD and 30 VSS, centred on the smaller die

The macros keep their row of four on the west half, vertically centred, MY, R0, MY, R0 from the outer edge, with channels of 10.26 um, halos of 0.54 um and the read bus strips of 6.48 um, because the memory's register groups and the read bus are the same. The 4.59 um of height lost above and below the strips on the macro half take 17 of the 30 rows on each side, so the cells there move east. The logic east of the row loses about a quarter of its area. The macros, their channels and the strips keep their size, so the whole loss falls on the rows of the logic, which shrink by 31% (5,512 to 3,828 um2). The same cells fill those rows to about 73% after routing, against 50.7% on the released outline, and the routing demand of the same netlist falls on about 31% fewer tracks of M2 to M5 there. The placer's minimum density (placed cell area over free rows) becomes 0.675 at the first placement and about 0.70 at the end of the timing-driven placement, once the spare groups are fixed (0.489 and 0.504 on the released outline), so the placement density of 0.70 that the flow sets leaves almost no room. Cells grow by about 5% through the tree and repair on the released outline (51.8% at the floorplan to 54.5% routed, both without the spare cells), so the compact partition should end near 69%, and near 70% with its spare groups. Design review, section Compact outline (release 1.5), gives the cases behind these figures.

The partition's pins keep their side, groups and order and move with the centre of the east edge. In the top each partition's corner snaps to 0.432 um in x and 2.16 um in y, so every pin stays on a top M4 track in both orientations. The top keeps its strips (4.32 um), halos (0.864 um), edge margins and spine rule: the spine is 50% utilized by its own cells or 17.28 um wide for its 90 north pins, whichever is wider. At the lower height the area rule gives 16.77 um, so the pin rule sets the spine at 17.28 um. The rows of a side stand 2.16 um apart, the nearest 2.16 um step above the partition height. The top's die, 33,721.1 um2, leaves 3.4% of its limit. That is room for a partition one grid step wider (0.432 um, a top of 33,827.5 um2) but not for one that is taller. A partition one row or one 2.16 um step taller moves the north row up by 2.16 um and the die's height to 127.44 um, 34,904.3 um2. The partition itself is 2.6 um2 under its own limit, less than one column of site pairs (6.3 um2).

The power grid keeps its layers, widths and pitches: M1 and M2 rails, M5 straps of 0.12 um every 2.16 um, widened to 0.312 um over the macros, in the partition, and M5 straps in the spine and strips with an M8 mesh of 0.64 um every 4 um per rail and an M9 mesh of 1.6 um every 10 um per rail at the top. The partition's IR run is fed where the compact top's M8 straps cross its M5 straps (``make OUTLINE=compact power-sources-lane``), and the top's bumps keep their grid, moved 10 um west and to rows at y = 11.56, 61.56 and 111.56 um, so that the array is centred on the smaller die and every bump lies inside it. The drop of each level depends on the feed pitch, which is unchanged, and on the current density, which rises with the density of cells. At the same power on 20% less area we expect each level's drop to rise by up to a quarter, about 0.18% in the partition and 1.7% at the top on the worse rail, within the 1.0% and 2.0% shares.

The clock trees keep their targets (skew bound 50 ps and slew aim 60 ps in the partition, the top balanced by the partition view's insertion delay). Shorter wires over denser sinks should lower the partition's insertion delay a little, which the top's tree takes from the view. Taps keep their 25 um distance and the spare groups their bins of 12.96 um by 10.80 um. The compact core holds exactly 9 by 5 bins, so the partition has at most 45 groups, against 47 of 60 bins on the released outline. Scan keeps four chains in each partition and eight at the top, stitched by location. The crossings keep their routes and stations, each about 10 um shorter, so the latency stays 67 cycles for every pair at ``U = 16`` (71 at the built ``U = 20``) with no spread.

What stays as on the released outline: the RTL of the 1.3 function at ``U = 20``, the ports, pin sides and pin order of both levels, which the compact sign-off compares with the released partition and top of the same checkout, the constraints and port budgets, the macro row and its channels and strips, the grid, the routing layers, the crossing plan, the scan chains and the 100 MHz shift.
