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

Sign-off
--------

The first whole run on the freeze outline failed only because the DRC row of the old outline was still in the list of open items, with nothing failing under it. With the row removed, the partition's run at commit b566586 (IR feed points for the top's denser M8) gave SIGNOFF PASS, 27 checks passed (``sova_lane_signoff.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1270 s
   SIGNOFF PASS sova_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-lane-2 (first outline)
     - freeze outline, SIGNOFF PASS
   * - setup WNS, func, SS / FF
     - +47.7 / +338.6 ps
     - +60.5 / +356.0 ps
   * - hold WNS, func, SS / FF
     - +37.7 / +13.3 ps
     - +21.9 / +10.5 ps
   * - setup WNS, shift, SS
     - +8,753 ps
     - +8,766 ps
   * - clock skew / latency / clock slew
     - 11.1 ps / 216 ps / 30.5 ps
     - 13.0 ps / 218 ps / 28.5 ps
   * - IR drop
     - 0.162%
     - 0.155%
   * - power
     - 23.2 mW
     - 23.2 mW
   * - DRC rules failing
     - M5.AUX.3 (30)
     - none
   * - die
     - 127.98 x 66.15 um
     - 130.68 x 67.50 um (8,820.9 um2)

