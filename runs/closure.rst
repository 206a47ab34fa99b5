Closing runs
============

Each closing run is ``make signoff`` from a clean clone with an empty build folder: both levels from the RTL to GDS with the post-route ECO, the whole sign-off run of each (``--record``), the hand-off views and the project's own checks.

First closing run (a9a626a)
---------------------------

Run from 15:59:48 to 16:53:30 UTC. Both levels gave SIGNOFF PASS, and the hand-off views were written. ``make signoff`` still failed, because two of the own checks failed, and with them their failing cases, which expect the real run's setup rows to pass:

.. code-block:: text

   SIGNOFF PASS sova_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL view accuracy sova_lane: 3 items
   FAIL view accuracy sova_top: 7 items
   14 passed, 4 failed

The view checks compare each level's timing view against flat timing, or the top's own timing, at its pins. In this run the flat side read sign-off's parasitics, which earlier trial runs had not had, and the views came from the router's extraction. The two extractions disagree: over the partition's 19,825 loaded nets sign-off's capacitance is 0.87 of the router's on average (0.47 to 1.10), and its resistance 2% higher. The views were therefore up to 7.8 ps pessimistic at the partition's pins and up to 16.7 ps off either way at the top's ports (``rx0_frame``, ``dec2_llr[15]``), which the checks' bound of 5 ps does not allow.

OpenROAD's extraction of the final DEF with the kit's rules and via resistances gave sign-off's SPEF, equal apart from its header. A new stage at each level (``extract-lane``, ``extract-top``) now writes the views' and the hand-off's parasitics that way. The router's own stages keep their extraction, which is pessimistic for setup, and sign-off judges with its own. Both view checks then passed on a rebuilt layout, with no register or port error above 1.3 ps.

The list of worst flat paths that this run left was written by the flat timing check's failing case, which ran last, so it shows that case's slack. The check now leaves the file to real runs.

Second closing run (6cd12d8)
----------------------------

Run from 16:56:18 UTC, in a clean clone beside the locked limits, so the lock check ran too. Both levels gave SIGNOFF PASS and recorded their figures in ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout is the one of the first run, since nothing of its flow changed. The top was built again, because its synthesis and layout read the partition's views, which now come from the new extraction.

The run ended at 17:57:01 UTC with ``make signoff`` passing as a whole: both sign-off runs, the hand-off views and the own checks (``18 passed, 0 failed``). The sign-off excerpts of this run are ``sova_lane_signoff.txt`` and ``sova_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (a9a626a)
     - second run (6cd12d8)
   * - partition setup / hold, sign-off (SS / FF)
     - +45.7 / +10.3 ps
     - +45.7 / +10.3 ps
   * - top setup / hold, sign-off (SS / FF)
     - +118.2 / +13.1 ps
     - +84.8 / +13.4 ps
   * - flat timing, func, setup SS / hold FF
     - +44.6 / +10.3 ps
     - +44.6 / +10.3 ps
   * - static IR drop, VDD / VSS, partition + top
     - 0.124 + 1.518%, 0.155 + 1.609%
     - 0.124 + 1.518%, 0.155 + 1.609%
   * - top's synthesized cells
     - 7,566
     - 7,465
   * - mutants caught, partition / top (all, control)
     - 28 of 30, 17 of 20 / 29 of 30, 17 of 20
     - 28 of 30, 17 of 20 / 29 of 30, 17 of 20
   * - own checks
     - 14 passed, 4 failed (both view checks and their cases)
     - 18 passed

Post-route ECO
--------------

The ECO stage (``eco-lane``, ``eco-top``) runs between the route and the finish at each level. In the second closing run it changed the following (``build/<level>/reports/eco.rpt``, the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - level
     - cells added, resized
     - nets routed again
     - setup SS, before and after
     - hold FF, before and after
   * - ``sova_lane``
     - 1 (``hold3331``), 0
     - 2
     - +37.7, +37.7 ps
     - +9.3, +10.5 ps
   * - ``sova_top``
     - 0, 0
     - 0
     - +70.9, +70.9 ps
     - +14.6, +14.6 ps

At the top the stage found nothing to change and says so in its report. In the partition the route left the scan input of one branch-metric register 0.7 ps under the 10 ps hold margin, and the ECO buffered it. The router's own check had no violation after either stage.

Worst paths
-----------

Sign-off's five worst setup paths at SS and hold paths at FF in the functional mode of the second run, and flat timing's over both levels (``build/checks/spef/worst_paths_func.txt``, written again by ``make flat-timing`` on the same layouts after the run, since the failing case had overwritten it). Hold endpoints marked SI are scan inputs, which are timed in the functional mode too.

.. list-table::
   :header-rows: 1

   * - level, check
     - slack (ps)
     - start, end
     - units crossed
   * - partition, setup
     - +45.7, +48.5, +48.6, +48.7, +49.4
     - ``u_acs.decision[6]``, ``[7]``, ``[3]`` to ``u_bmu.metric[390]``, ``[383]``, ``[341]``, ``[117]``, ``[342]``
     - ``acs`` to ``bmu``, the branch-metric loop
   * - partition, hold
     - +10.3, +10.7, +10.7, +10.8, +10.9
     - ``u_bmu.point[23]`` to ``u_bmu.point[22]`` (SI), ``point[21]``, ``[35]``, ``[86]`` to ``tap1_table`` and ``metric`` (SI), ``u_survivor_mem.g_macro[0].write_data[5]`` to ``row_data[119]``
     - ``bmu`` scan chain, ``survivor_mem``
   * - top, setup
     - +84.8, +92.1, +94.8, +98.7, +100.1
     - ``u_lane0``, ``u_lane3``, ``u_lane1`` decision outputs to ``pair[p].scaling.llr``
     - partition to ``llr_scale``
   * - top, hold
     - +13.4, +13.6, +14.2, +14.5, +14.6
     - ``scan_in[6]``, ``[7]``, ``[5]`` to the snapshot holding registers (SI), ``commit.held_taps[50]`` to ``held_scales[17]`` (SI), ``snapshot.error_copies[87]`` to ``saturation_copies[72]`` (SI)
     - scan ports and chains of ``snapshot_crossing`` and ``config_crossing``
   * - flat, setup
     - +44.6 (four lanes alike), +47.7
     - ``u_lane<p>/u_acs.decision[6]`` to ``u_lane<p>/u_bmu.metric[390]``, ``[383]``
     - ``acs`` to ``bmu``
   * - flat, hold
     - +10.3 (four lanes alike), +10.7
     - ``u_lane<p>/u_bmu.point[23]`` to ``point[22]`` (SI), ``point[21]`` to ``tap1_table[134]`` (SI)
     - ``bmu`` scan chain

What we would try next on each:

- Branch-metric loop: the decision registers fan out to all 64 metrics. Copies of ``u_acs.decision`` next to each quarter of the branch-metric registers, or SLVT cells on the select and subtract (the SLVT share is 6.2% of the 32% allowed), would take the loop's slack up without moving the outline.
- Partition hold on scan inputs: the ECO's hold margin can be raised to 15 ps for SI endpoints only, which costs buffers in shift paths alone.
- Top setup into the LLR scaling: the decision outputs of the partition are driven by one net for four LLR bits and ``det_valid`` (Timing views in the budgets). Giving each output its own driver in the partition and placing the scaling registers at the pin edge would add slack and make the view exact there.
- Top hold on scan: the scan ports have no input buffer near them. A delay cell at each ``scan_in`` port, or a larger hold margin on the top's ECO, would lift these paths; they are shift-mode paths that the functional mode times because case analysis does not cut SI.

Margins
-------

No change took a margin below zero. The partition's setup went from +60.5 ps (b566586) to +45.7 ps with the routes that the removed pin-edge vias allowed (``drc_pin_edge.rst``), and its hold from +10.5 to +10.3 ps when the post-route repair moved from the route stage to the ECO, which pads only endpoints under the margin. The top's setup went from +116.7 ps to +84.8 ps through the partition's decision outputs, and its hold from +12.7 to +13.4 ps.
