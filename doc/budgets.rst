Budgets
=======

The specification sets its targets for the block as a whole. Here we share them out between the hardened partition ``sova_lane`` and the top ``sova_top``, and say where each share comes from and which check holds it. The checks named ``make ...`` are the project's own, for what the sign-off command does not measure across the two levels. Each prints one PASS or FAIL line per item, and each has a target ``CHECK-bad`` that passes only when the check fails on its broken case in ``tests/cases/``.

Timing at the partition pins
----------------------------

Every partition pin is registered inside the partition, so each path across a pin runs from a spine register to a partition register or back. Of the 1,220 ps that a ``sym_clk`` path has after the setup uncertainty, the spine keeps 750 ps and the partition 470 ps. Partition flow, section Port budgets, derives the split. The partition's sign-off holds its own side through these port delays, counted from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input or output delay, max
     - min
   * - ``smp_*``, ``cfg_*``, ``rst_n``, ``scan_in``
     - 750 ps
     - 20 ps
   * - ``det_*``, ``scan_out``
     - 750 ps
     - 0 ps

The top's sign-off times the partitions by their Liberty view, which leaves out the paths inside them and the way the two clock trees meet at the pins. ``make flat-timing`` closes that gap. It links the top's netlist with the partition's netlist in each of the four instances, reads each level's extracted parasitics (the partition's once per instance), and reports setup at SS and hold at SS and FF for both clocks in the functional and the shift mode. Any negative slack fails it. Until a level is routed it takes the placed netlist with wires estimated from the placement and ideal clocks, and says so.

Latency
-------

The specification allows 84 ``sym_clk`` cycles from the west ports to the east ports at the planned window ``U = 16``, the same for every pair. The levels share it as follows (the implementation plan, section Latency and throughput):

.. list-table::
   :header-rows: 1

   * - level
     - registers on the path
     - cycles
   * - top, input side
     - input station
     - 1
   * - partition
     - input register to output register
     - ``48 + U``
   * - top, output side
     - LLR scaling register and output station
     - 2
   * - total
     -
     - ``51 + U``, 67 at ``U = 16``

The remaining 17 cycles at ``U = 16`` are kept for stations that closure may add, always to all four pairs. The testbench measures the total for every symbol of every pair (sign-off's bench check). ``make crossing-check`` counts the registers between each port and the partition pins in the routed top, one for ``rx<p>`` and two for ``dec<p>``, against the table of the Crossing plan.

Static IR drop
--------------

The 3% per rail is shared as 1.0% in the partition and 2.0% at the top (the implementation plan, section Power). Each share stands as ``ir_drop_pct`` in the level's limits file, so each level's sign-off holds its own. The partition's run is fed only where the top's M8 straps cross its M5 supply pins, so the drop along M5 between the via stacks is in the partition's share. The drops of the two levels add, so ``make ir-sum`` reads the drop per rail from both sign-off reports (``build/signoff/sova_lane/report.json`` and ``build/signoff/sova_top/report.json``) and holds their sum per rail to 3%. A missing report, check or rail fails it.

Cells and threshold voltages
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top's own cells
     - held by
   * - cells
     - 22,000 estimated, 44,000 in the limits file
     - 7,500 (first estimate 12,000, corrected after the first synthesis gave 7,476), 15,000 in the limits
       file
     - sign-off's size check, on the synthesized netlist
   * - SLVT share
     - at most 32% of cells
     - at most 32% of cells
     - ``make slvt-share``, on each level's routed netlist, or the placed one before routing

The limits files hold twice the estimate because synthesis settings alone move the count by half (Design review, C4). ``make slvt-share`` counts standard cells by their name's threshold suffix and leaves out taps, filler and decap cells, which carry no logic. The top's count is its own cells, without the partitions.

Floorplan
---------

The partition starts at 52% utilization and the channel between the two partitions of one side is at most 10 um. ``make top-floorplan-figures`` measures both from the DEF files: the partition's cells, taps and macros over the extent of its rows in the floorplan DEF (at most 52%), its present figure from the routed or placed DEF (reported only), and the gap between the two partitions of each side in the top's DEF, from their placement and the size in the partition's abstract.

Results
-------

The figures below come from ``make own-checks`` at 10:26 UTC on the routed data of both levels (the top's ``final.v`` and ``final.def`` of 10:08 UTC, the partition's of 09:37 UTC). The partition's parasitics come from its sign-off run of 10:04 UTC and the top's from the flow's ``final.spef``. The drops come from the partition's sign-off report of 10:26 UTC and the top's of 10:04 UTC.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - state
   * - flat setup WNS at SS, ``sym_clk``
     - 46.3 ps over both levels
     -
     - met
   * - flat hold WNS at SS and FF, ``sym_clk`` (func and shift)
     - 33.1 ps and 13.3 ps over both levels
     -
     - met
   * - flat setup and hold WNS, ``fab_clk``
     -
     - 478.4 ps, 35.6 ps (SS), 12.5 ps (FF)
     - met
   * - SLVT share
     - 4.6% (1,071 of 23,529 cells)
     - 2.1% (173 of 8,382 cells)
     - met
   * - utilization at the floorplan, now
     - 54.2%, 57.4%
     -
     - missed at the floorplan
   * - channels
     -
     - 2.970 um on both sides
     - met
   * - static IR drop, VDD and VSS
     - 0.141%, 0.162%
     - 1.551%, 1.849%
     - met, 1.692% and 2.011% together

Notes on these figures:

- The partition's floorplan starts at 54.2% because the outline was fixed at 52% from the first synthesis at ``U = 16``. The present RTL at ``U = 20``, the scan flops swapped in after the floorplan and the taps fill the 7,645.9 um2 core to 54.2%.
- In the flat run the port delays of the top count from the mean clock arrival over the registers of both levels, most of them in the partitions. The top's sign-off counts its own registers alone, so the two runs give the ports slightly different references.
- The top's parasitics are the flow's single extraction, read at both SS and FF, because the top's sign-off files were older than its last route.
- The top's drop was measured on its layout before the route of 10:08 UTC, and the partition's on its layout of 09:37 UTC.
