Partition from placement to GDS
===============================

The placed partition (``make place-lane``, +61.3 ps at SS) was taken through the clock tree, routing, fill, the GDS merge and its timing views, and signed off twice. The routed layout is ``sova_lane_route.png`` (``make picture-lane``, signal metal M2 to M5).

Flow
----

- Clock tree on LVT buffers (BUFx4 to BUFx12f) with clock wires estimated on M5, a skew limit of 25 ps and a slew aim of 45 ps. The tree builder drives each ICG early enough that the macro clock pins behind the read and write gates land on the flops' insertion delay. After routing every macro clock pin lies within 2.7 ps of the flops' mean (``build/sova_lane/reports/route_arrivals.rpt``).
- The SDC is read again with ``clock_tree_built`` set, so the port budgets count from the mean arrival at the registers. Setup and hold are repaired with SS and FF loaded together, with margins of 10 ps.
- Global and detailed routing on M2 to M5, then repair on extracted wires at both corners. The antenna check runs but the kit has no antenna rules.
- Fill cells of all three threshold voltages, a last pass of the router over the filled rows, final DEF, netlist and SPEF.
- GDS merged by KLayout with the kit's layer map, cells kept as instances. The memory macro has no layout and stays an empty cell.
- SS, TT and FF timing views, each in a session of its own from the final database and SPEF, without the port drivers.

At about 23,000 cells every stage is short. For the layout of sign-off run 2 the tree took 34 s, routing with its repair 60 s, fill 10 s and the GDS 36 s, on six threads.

.. list-table:: Clock tree (layout of sign-off run 2)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean insertion delay at the flops, routed
     - 217.1 ps
     - 126.7 ps
   * - spread of the flops' arrivals
     - 11.9 ps
     - 7.9 ps
   * - macro clock pins against the flops' mean
     - -2.0 to +1.6 ps
     - -2.7 to +0.2 ps

The tree has 306 buffers and 5.6 mm of wire. Hold repair added 669 buffers after the tree, 307 on global routes and 336 after the route. The 1,320 hold buffers of the final netlist end at 404 scan inputs (SI), 188 flop data inputs, 64 macro address and enable pins and 289 inverters.

Sign-off runs
-------------

Run 1 failed on port buffers, DRC, mutants and the missing record row. Timing, clocks, routing, LVS, power, IR drop and the equivalence proof passed. Run 2, on the layout with port buffers and with ``--record``, failed on DRC alone (``sova_lane_route_signoff.txt``), and the figures went into ``signoff.csv``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 302 s
           fail port_buffers: 13 ports meet logic with no buffer or pad between: rst_n, smp_data[0], ...
   FAIL  drc          3 of 4 items passed, 1265 s
           fail rule/M5.AUX.3: 30 of 'M5 may not bend' at (49.08, 16.27) in sova_lane, ...

- **Port buffers.** The placed netlist drove logic straight from 13 inputs. The clock tree stage now puts a BUFx2 next to the pin of every data input whose net reaches a cell other than a buffer (41 ports), before the tree is built.
- **M5 bends.** The floorplan widens each M5 strap to 0.312 um only where it crosses a macro, so every strap over a macro is one polygon that changes width at both macro edges. The technology LEF marks M5 as rectangles only, and the router reports the same places (124 markers in ``build/sova_lane/reports/final_drc.rpt``), although sign-off's routing check does not count them. The fix belongs in the power grid script. Widened over its whole length, each such strap is a rectangle. In a scratch copy of the flow with that change the router left no marker, and setup was +32.1 ps and hold +10.5 ps after the route. A KLayout script outside the repository that flags M5 polygons other than rectangles found 31 in the GDS of run 2 and none in the scratch GDS. The committed grid script is unchanged, so run 2 still fails on these markers.
- **Mutants.** Run 1 caught 24 of 30 mutants (80% against 85%). The testbench was extended before run 2, which caught 26 of 30 (86.7%, control 85%). Survivors remain in the traceback's weight and merge logic and in the reset terms of the clock-gate enables (``u_traceback.u_bank_gate``, the memory's read and write gates).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, func SS / FF
     - +39.1 / +336.4 ps
     - +47.7 / +338.6 ps
   * - hold WNS, func SS / FF
     - +37.8 / +13.2 ps
     - +37.7 / +13.3 ps
   * - setup WNS, shift SS
     - +8,744 ps
     - +8,753 ps
   * - hold WNS, shift SS / FF
     - +37.9 / +13.4 ps
     - +37.7 / +13.3 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock skew, latency, clock slew
     - 11.0 ps, 216.7 ps, 31.7 ps
     - 11.1 ps, 216.2 ps, 30.5 ps
   * - IR drop (limit 1.0%)
     - 0.161% (1.13 mV)
     - 0.162% (1.14 mV)
   * - power (TT, workload)
     - 23.2 mW, of which macros 14.7 mW
     - 23.2 mW, of which macros 14.7 mW
   * - DRC markers judged
     - 30 (M5.AUX.3)
     - 30 (M5.AUX.3)
   * - router violations
     - 0
     - 0
   * - placed cells, cell area
     - 23,398, 3,219.7 um2
     - 23,529, 3,223.6 um2
   * - utilization
     - 57.3%
     - 57.4%

Slack paths that touch the memory macro rest on its typical-only view and are estimates. The IR sources are the 342 VDD and 406 VSS points where the top's M8 straps cross the partition's M5 straps (``make power-sources-lane`` writes them into the sign-off configuration from the top's placed DEF, with ``u_lane0`` at (6.48, 71.28) in R0).

Not checked
-----------

- Shift timing in the flow leaves the registers behind clock gates untimed, since the kit's ICG passes no rising edge in OpenSTA while SE is held high. Only sign-off times them.
- The KLayout DRC deck ran on 36 of the die's 91 windows, so the count of M5 bends covers only those.
- The GDS has no layout for the memory macro, and the macro's timing and power are estimates from its typical view.
- This record does not cover the top with the routed views, nor flat timing across both levels.
- The timing views were written but not compared with the partition's own timing beyond the slack each session printed (setup +34.0 ps at SS, hold +37.8 ps at SS and +13.4 ps at FF, without the port drivers).
