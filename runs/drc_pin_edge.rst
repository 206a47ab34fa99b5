M4 spacing at the macro pin edge
================================

The top's whole sign-off run on the layouts of commit b566586 failed DRC on 12 markers of rule M4.S.2 (40 nm between M4 shapes on one track), all inside ``u_lane0`` and ``u_lane2``:

.. code-block:: text

   M4.S.2 54.456 26.064 54.456 26.076
   M4.S.2 54.488 26.064 54.488 26.076
   M4.S.2 54.488 95.04 54.488 95.052
   M4.S.2 54.456 95.04 54.456 95.052

Cause
-----

Each marker pair is two facing edges 32 nm apart with 12 nm of overlap. In the partition's frame (``u_lane2`` sits at 6.48, 2.16 um) they lie at x = 47.976 and 48.008 um, on the west edge of the fourth macro (R0 at 47.952 um). We read the partition's GDS there with KLayout:

- x = 47.409 to 47.976 um: a routed signal wire that ends on the macro's pin (the pin is 24 nm square at the macro's edge).
- x = 48.008 to 48.112 um: the M4 pad of a via from an M5 supply strap down to the macro's supply bar. The bar itself starts 48 nm inside the macro and, like the rest of the macro, is not in the GDS.

The strap above that edge came from the strap pitch (1.08 um from strap to strap), not from the macro, so only this macro had one so close. The router passes the pair because its rules hold 24 nm on M4. The macro's own view puts every pin 24 nm from the nearest bar, so a via pad on the bar near the edge breaks the deck's rule wherever a pin shares its track.

The partition's own run never saw it: its deck judged 36 of 98 windows, and the top's 90 of 450. Only the top's draw fell on this edge.

First attempt: macros between the straps
----------------------------------------

We first moved each macro so that its pin edge stood midway between two straps, and widened the channels to 10.80 um, ten strap periods. That left the router with 11 violations that it could not clear, shorts and spacing on M4 between wires to the lowest pins of the R0 macros and their supply bars, and extraction then refused the layout (RCX-0577). The old columns had routed clean, so we kept them.

Fix
---

The partition's grid script now removes every strap-to-bar via whose pad lies within 0.2 um of a macro's pin edge, on all four macros. That took 88 vias on two straps (the second and the fourth macro). Each bar keeps the vias of the six or so other straps that cross it. The macros, the straps and the rest of the layout stay where they were.

The floorplan check has a new item, ``pin_edges``, that measures the nearest supply via to every macro's pin edge, and its failing case puts one back:

.. code-block:: text

   CHECK pin_edges      FAIL  88 vias, first: VDD via at 0.156 um from the pin edge of u_survivor_mem.g_macro\[1\].u_sram.u_macro
   (the routed DEF of b566586)
   CHECK pin_edges      PASS  nearest supply via 0.200 um from a pin edge
   (the placed and the routed DEF of 24b99dd)
   CHECK pin_edges      FAIL  1 vias, first: VSS via at 0.020 um from the pin edge of u_survivor_mem.g_macro\[3\].u_sram.u_macro
   (the failing case)

On the routed DEF no supply pad stands within 0.2 um of any pin edge of any macro, so no pin end of the partition keeps the pattern, sampled or not.

Results
-------

Both levels were rebuilt from commit 24b99dd and given a whole sign-off run each (``--record``), the top's on the rebuilt partition.

.. list-table::
   :header-rows: 1

   * - figure
     - b566586
     - 24b99dd
   * - router violations, partition
     - 0
     - 0
   * - partition, sign-off
     - PASS
     - PASS (28 checks)
   * - partition setup / hold (SS / FF)
     - +60.5 / +10.5 ps
     - +45.7 / +11.2 ps
   * - top, sign-off
     - FAIL (drc, 12 M4.S.2)
     - PASS (29 checks, drc on 90 of 450 windows)
   * - top setup / hold (SS / FF)
     - +116.7 / +12.7 ps
     - +76.4 / +13.0 ps
   * - flat timing, func, setup SS / hold FF
     - +56.2 / +10.5 ps
     - +44.6 / +11.3 ps

The partition's worst setup path is still the branch-metric loop (``u_acs.decision[6]`` to ``u_bmu.metric[390]``). The macros and straps stayed where they were, and the slack moved with the routes that the freed pads allowed. The top's worst path runs from the decision outputs of ``u_lane2`` to the LLR scaling registers (``pair[2].scaling.llr[13]``), so its slack follows the clock-to-output in the partition's timing view, which the partition's new routes changed.

One more draw of the partition's deck windows (``signoff run --only drc --seed 1``, another 36 windows) passed as well. It adds samples but, like every draw, does not cover the die. Draws 2 and 3 were stopped unfinished when the flow moved on to the ECO stage.
