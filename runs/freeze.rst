Outline at RTL freeze
=====================

The project's floorplan check of the top read the partition's floorplan at 54.2% against the starting utilization of 52%:

.. code-block:: text

   FAIL partition utilization at the floorplan: 54.2% (4144.3 of 7645.9 um2, at most 52%), build/sova_lane/floorplan.def

The first outline was sized from the first synthesis at ``U = 16`` (cells and macros only). Two things grew the floorplan since: ``U = 20`` added about 770 cells, and the floorplan holds the scan flops, which are larger than the plain flops, and the taps. At freeze we sized the core from what the floorplan holds: 4,144.3 um2 / 0.52 = 7,969.8 um2, twice as wide as tall, in whole sites and rows, gives 126.36 x 63.18 um (51.9%).

The same run carried the fix of the partition's DRC miss (rule M5.AUX.3, 30 markers in sign-off, 124 in the router's check). Each M5 supply strap was widened to 0.312 um only across a macro, so it changed width at both macro edges, and M5 takes rectangles only. The wide box now covers the strap's whole length.

The new outline placed the scan flops in another order, and the placement stage's chain check then stopped after 139 flops of chain 0. A trace of the DEF showed the chain intact: repair had put a clock inverter (CKINVDCx20) on a chain net as a rebuffer, and the check followed only cells named BUF and INV. The check now follows clock inverters and hold buffers too.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS)
     - first outline, route-lane-2
     - freeze outline
   * - core
     - 123.66 x 61.83 um
     - 126.36 x 63.18 um
   * - utilization at the floorplan
     - 54.2%
     - 51.9%
   * - setup WNS after the route, extracted
     - +34.5 ps
     - +44.3 ps
   * - hold WNS, final
     - +13.4 ps
     - +24.0 ps
   * - router's DRC markers
     - 124
     - 0

Not done in this run: the partition's whole sign-off on the new outline, the top re-placed and routed around it, and the top's own DRC fix at the via stacks.
