Both levels through placement
=============================

The partition was synthesized at SS with RVT, LVT and SLVT cells, floorplanned from its first synthesis (20,850 cells, 2,874 um2) at 52% utilization and placed. The top was synthesized with the partition as a black box from its placed timing view, and placed around four copies of its abstract.

Partition
---------

The first placement at ``U = 16`` met timing with +30.2 ps at SS. The worst paths run from the ACS decision registers into the branch-metric registers of the BMU's second stage, the loop that the plan names as critical next to the ACS:

.. code-block:: text

   Startpoint: u_acs.decision[2]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by sym_clk)
   Endpoint: u_bmu.metric[166]$_DFF_P_ (rising edge-triggered flip-flop clocked by sym_clk)

Setting ``U = 20`` (``update_window.rst``) moved the worst slack to +61.3 ps with a different draw of placement, and the utilization to 55%. SLVT cells are 8.4% of the placed partition.

Top
---

The spine is 17.6 um wide, set by the 90 pins at its north end, and the channels between the partitions of a side are 2.97 um. The spine's rows are 50% full. The worst sym_clk path runs from a partition's ``det_llr`` pin into the scaling register of its pair, and the worst fab_clk path from ``haddr`` into the read data register.

.. list-table::
   :header-rows: 1

   * - figure
     - ``U = 16``
     - ``U = 20``
   * - partition WNS, sym_clk
     - +30.2 ps
     - +61.3 ps
   * - top WNS, sym_clk
     - +44.1 ps
     - +72.9 ps
   * - top WNS, fab_clk
     - +535.2 ps
     - +439.1 ps
   * - partition cells placed
     - 21,098
     - 21,889
   * - top cells placed
     - 8,304
     - 8,302

What was not checked at this stage: clock trees (all figures use ideal clocks), routing and its congestion, hold at the macro inputs after the tree, shift-mode timing inside the flow, and the crossings' layers, which only routing fixes. The placed top's crossing nets are listed in ``build/sova_top/reports/place_crossing_nets.txt``.
