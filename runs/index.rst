Runs
====

Each row is one run of the flow from committed files. Slack is at SS (0.63 V, 100 C) with 5% on-chip variation, the specification's uncertainties and ideal clocks until a tree is built. Overflow and DRC counts exist only from global routing on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-u16
     - 4b02e33
     - ``sova_lane``
     - global placement and repair
     - +30.2
     - 0
     - +14.9
     - not routed
     - not routed
     - 2,972.6
   * - place-u16
     - 4b02e33
     - ``sova_top``
     - global placement and repair
     - +44.1 (sym), +535.2 (fab)
     - 0
     - +53.4
     - not routed
     - not routed
     - 1,207.9
   * - place-u20
     - 4760820
     - ``sova_lane``
     - global placement and repair
     - +61.3
     - 0
     - +18.1
     - not routed
     - not routed
     - 3,065.9
   * - place-u20
     - 4760820
     - ``sova_top``
     - global placement and repair
     - +72.9 (sym), +439.1 (fab)
     - 0
     - +51.1
     - not routed
     - not routed
     - 1,207.9
   * - route-top
     - 95175ec
     - ``sova_top``
     - GDS (10:08 UTC), sign-off run 2 FAIL (drc, levels)
     - +72.9 (sym), +477.8 (fab)
     - 0
     - +36.0, +12.5 at FF
     - 0
     - 0 (router)
     - 1,226.3
   * - route-lane-1
     - 94d03bb, before the input buffers
     - ``sova_lane``
     - GDS, sign-off run 1
     - +39.1
     - 0
     - +37.8, +13.2 at FF
     - 8 tracks on 6 edges
     - 30 (deck, M5.AUX.3)
     - 3,219.7
   * - route-lane-2
     - 94d03bb
     - ``sova_lane``
     - GDS, sign-off run 2 (10:28 UTC)
     - +47.7
     - 0
     - +37.7, +13.3 at FF
     - 6 tracks on 5 edges
     - 30 (deck, M5.AUX.3)
     - 3,223.6
   * - route-lane-freeze
     - b566586
     - ``sova_lane``
     - GDS, freeze outline, SIGNOFF PASS
     - +60.5
     - 0
     - +21.9, +10.5 at FF
     - not read
     - 0
     - 3,213.0
   * - route-top-final
     - b566586
     - ``sova_top``
     - GDS, sign-off FAIL (drc: M4.S.2 inside the partitions)
     - +116.7
     - 0
     - +12.7 at FF
     - 0
     - 12 (deck, M4.S.2)
     - 1,235.5
   * - pin-edge-vias
     - 24b99dd
     - ``sova_lane``
     - GDS, SIGNOFF PASS (28 checks)
     - +45.7
     - 0
     - +11.2 at FF
     - not read
     - 0
     - 3,239.4
   * - pin-edge-vias
     - 24b99dd
     - ``sova_top``
     - GDS, SIGNOFF PASS (29 checks)
     - +76.4
     - 0
     - +13.0 at FF
     - 0
     - 0
     - 1,224.1
   * - closing-1
     - a9a626a
     - ``sova_lane``, ``sova_top``
     - GDS, SIGNOFF PASS at both; own checks 14 passed, 4 failed (timing views)
     - +45.7, +118.2
     - 0
     - +10.3, +13.1 at FF
     - not read
     - 0
     - 3,213.2, 1,228.7
   * - closing-2
     - 6cd12d8
     - ``sova_lane``, ``sova_top``
     - GDS, SIGNOFF PASS at both, hand-off views, own checks 18 passed
     - +45.7, +84.8
     - 0
     - +10.3, +13.4 at FF
     - not read
     - 0
     - 3,213.2, 1,221.4
   * - release-1.0
     - ce42a35
     - ``sova_lane``, ``sova_top``
     - GDS, SIGNOFF PASS at both with ``--release``, hand-off views, own checks 18 passed
     - +45.7, +84.8
     - 0
     - +10.3, +13.4 at FF
     - not read
     - 0
     - 3,213.2, 1,221.4
   * - eco1-first
     - 1368f4b
     - ``sova_top_eco1``
     - ECO, GDS, whole sign-off: 25 passed; bench, coverage, mutants and gatesim failed on the 1.0 bench's reserved-bit step, levels on an older partition run
     - +85.2
     - 0
     - +10.5 at FF
     - not read
     - 0
     - 1,228.1
   * - record-1.1
     - 9c73272
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``
     - GDS, SIGNOFF PASS at all three with ``--record``, hand-off views, own checks 20 passed
     - +45.7, +84.8, +85.2
     - 0
     - +10.3, +13.4, +10.5 at FF
     - not read
     - 0
     - 3,213.2, 1,221.4, 1,228.1
   * - release-1.1
     - edb69ed
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``
     - GDS, SIGNOFF PASS at all three with ``--release``, hand-off views, own checks 20 passed
     - +45.7, +84.8, +85.2
     - 0
     - +10.3, +13.4, +10.5 at FF
     - not read
     - 0
     - 3,213.2, 1,221.4, 1,228.1
   * - cts-power-released
     - cedcebc
     - ``sova_lane``
     - clock tree and repair, power estimate
     - +45.7
     - 0
     - +10.0, worst of SS and FF
     - not routed
     - not routed
     - 3,179.5
   * - cts-power-skew50
     - cedcebc
     - ``sova_lane``
     - clock tree and repair, power estimate
     - +42.4
     - 0
     - +10.1, worst of SS and FF
     - not routed
     - not routed
     - 3,171.9
   * - cts-power-skew50-slew60
     - cedcebc
     - ``sova_lane``
     - clock tree and repair, power estimate
     - +37.9
     - 0
     - +10.0, worst of SS and FF
     - not routed
     - not routed
     - 3,161.6
   * - power-first-read
     - uncommitted, on 8b8b6f8
     - ``sova_lane``
     - GDS, the flow's own timing and sign-off's power alone (22.501 mW; first form of the change: entry macro alone in a job's first read, gated taps)
     - +43.5
     - 0
     - +10.2 at FF
     - not read
     - 0
     - not read
   * - power-field-layout
     - 2f4955c
     - ``sova_lane``
     - GDS, whole sign-off, all passed but the record (19.474 mW)
     - +53.4
     - 0
     - +9.9 at FF
     - not read
     - 0
     - 3,210.0
   * - power-clock-tree
     - 0f869f6
     - ``sova_lane``
     - GDS, whole sign-off, all passed but the record (19.274 mW)
     - +61.9
     - 0
     - +9.1 at FF
     - not read
     - 0
     - 3,202.0
   * - record-1.2
     - 87c1c99
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``
     - GDS, SIGNOFF PASS at all three with ``--record``, hand-off views, own checks 24 passed
     - +61.9, +141.7, +117.5
     - 0
     - +9.1, +13.0, +12.9 at FF
     - not read
     - 0
     - 3,202.0, 1,237.3, 1,244.3
   * - release-1.2
     - 18d4144
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``
     - GDS, SIGNOFF PASS at all three with ``--release``, hand-off views, own checks 26 passed
     - +61.9, +141.7, +117.5
     - 0
     - +9.1, +13.0, +12.9 at FF
     - not read
     - 0
     - 3,202.0, 1,237.3, 1,244.3
   * - slvt-top-1.1
     - edb69ed
     - ``sova_top``, ``sova_top_eco1``
     - final and ECO 1 databases rebuilt for their stage netlists, no sign-off (flow's own timing, router's extraction)
     - +71.0, +71.5
     - 0
     - +13.9, +11.6 at FF
     - not read
     - 0 (router)
     - 1,221.4, 1,228.1
   * - slvt-top-repair
     - 93a9b14
     - ``sova_top``, ``sova_top_eco1``
     - final and ECO 1 databases, sign-off slack and electrical passed at both (PARTIAL), own SLVT and flat timing checks passed
     - +51.2, +51.9
     - 0
     - +11.4, +12.1 at FF
     - not read
     - 0 (router)
     - 1,235.6, 1,242.5
   * - eco2-first-trial
     - not recorded, before 76ef63a
     - ``sova_top_eco2``
     - metal-only ECO with the ``STATUS[3]`` term at the D pin of ``hrdata[3]``, sign-off's frozen check FAIL (13 of 15 items: a VIA45 of ``_02030_`` gone on M5 and V4)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - eco2-working
     - 76ef63a
     - ``sova_top_eco2``
     - metal-only ECO with the term at an OR input, 0 cells changed, 23 nets rerouted, frozen 15 of 15 items and equivalence passed
     - +55.4 (ECO report, flow's extraction)
     - 0
     - +10.7 at FF (ECO report, flow's extraction)
     - not recorded
     - 0 (router, besides the four branch landings)
     - not recorded
   * - drc-windows-1.3
     - b15242b
     - ``sova_lane``, ``sova_top_eco2``
     - GDS, sign-off's drc alone (``--only drc``) on seeds 1 to 9 and 1 to 6, 69 of 98 and 281 of 450 windows judged (PARTIAL)
     - not read
     - not read
     - not read
     - not read
     - 0 (deck)
     - not read
   * - record-1.3-first
     - not recorded, before 52f5cc8
     - ``sova_top``, others not recorded
     - sign-off's port buffer item FAIL at the top on ``sym_rst_n``, run stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - record-1.3-second
     - 52f5cc8
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``
     - sign-off passed at the first three configurations, then the machine was replaced and the results were lost
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - record-1.3
     - 933b137
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``
     - GDS, SIGNOFF PASS at all four with ``--record``, hand-off views, own checks 28 passed
     - +52.2, +64.5, +63.8, +65.8
     - 0
     - +10.0, +13.8, +9.6, +9.6 at FF
     - not recorded
     - 0 (deck)
     - 3,233.8, 1,250.2, 1,256.9, 1,256.9 with the spare cells
   * - drc-windows-1.3-record
     - 933b137
     - ``sova_lane``, ``sova_top_eco2``
     - the 1.3 record run's GDS, sign-off's drc alone (``--only drc``) on seeds 10 to 40 and 1 to 4, 84 of 98 windows judged with seeds 1 to 9 above, and 223 of 450 (PARTIAL), with top seeds 5 and 6 stopped unfinished and not counted
     - not read
     - not read
     - not read
     - not read
     - 0 (deck)
     - not read
   * - release-1.3
     - 0709707
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``
     - GDS, SIGNOFF PASS at all four with ``--release``, hand-off views, own checks 28 passed
     - +52.2, +64.5, +63.8, +65.8
     - 0
     - +10.0, +13.8, +9.6, +9.6 at FF
     - not recorded
     - 0 (deck)
     - not listed, record check passed
   * - grade-900-first
     - 177f836
     - ``sova_lane_900``, ``sova_top_900``
     - GDS; whole sign-off of each: partition all checks but record, top FAIL (bench on ``fab_clk``, power, IR, goals, coverage and mutants on the snapshot start bench, levels)
     - +37.2, +130.3
     - 0
     - +9.7, +12.3
     - not recorded
     - 0 (deck)
     - 3,274.5, 1,263.3
   * - grade-900-second
     - 0f0ed8c
     - ``sova_lane_900``, ``sova_top_900``
     - GDS, SIGNOFF PASS at both with ``--record`` (working build), ``fab_clk`` at 2.222 ns
     - +37.2, +53.7
     - 0
     - +9.7, +14.1
     - not recorded
     - 0 (deck)
     - 3,274.5, 1,249.9
   * - grade-900-own-checks
     - 18df1c9
     - 900 MHz grade
     - own checks: 28 passed, 2 failed (crossing check on ``rx3_frame`` over ``u_lane0``, the slow-view case of the view check reading the 800 MHz view)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - port-buffers-held
     - 904cf20
     - ``sova_top``, ``sova_top_900`` and both ECOs
     - GDS, flow's own timing; crossing check passes at both grades
     - +99.4, +93.0 (flow, post-route ECO)
     - 0
     - +10.4, +14.2 at FF (flow)
     - not recorded
     - not run
     - not listed
   * - drc-windows-1.3-top-more
     - 0709707
     - ``sova_top_eco2``
     - the 1.3 delivered top rebuilt from its commit, DRC only (``--only drc --seed N -j 2``), seeds 5 to 40, all 450 windows judged after 40 draws
     - not run
     - not run
     - not run
     - not run
     - 0 judged in every draw
     - not listed
   * - record-1.4-attempt-1
     - 904cf20
     - all six
     - stopped at its start, lock not applicable in that clone
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - record-1.4-attempt-2
     - 8558f4d
     - all six
     - SIGNOFF PASS at ``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_lane_900``; ``sova_top_eco2`` FAIL (parasitics on ``net37``); 800 MHz own checks 28 passed; machine replaced during ``sova_top_900``
     - +52.2, +112.6, +112.5
     - 0
     - +10.0, +12.2, +8.6 at FF
     - not recorded
     - 0 (deck)
     - not listed
   * - eco2-branch-splice
     - 152b558
     - ``sova_top_eco2``
     - working build; sign-off parasitics, LVS, routing and frozen items only
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not listed
   * - macro-derate-trial
     - 8bbc4f8
     - ``sova_lane``, ``sova_lane_900``
     - worst paths by group on the routed partitions with the macro late derate at 1.5
     - +684.6 and +562.9 at 900 MHz (macro reads, inputs)
     - not read
     - not run
     - not applicable
     - not run
     - not listed
   * - record-1.4-attempt-3
     - 152b558
     - all six
     - GDS, SIGNOFF PASS at all six with ``--record``; own checks 28 passed at 800 MHz, 26 of 30 at 900 MHz (grade built on the 800 MHz partition view)
     - +52.2, +112.6, +112.5, +112.8, +37.2, +99.1 (grade not kept)
     - 0
     - +10.0, +12.2, +8.6, +12.9 at FF
     - not recorded
     - 0 (deck)
     - not listed
   * - record-1.4
     - 3e62da2
     - ``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``, ``sova_lane_900``, ``sova_top_900``
     - GDS, SIGNOFF PASS at all six with ``--record``, hand-off views of both grades, own checks 28 and 30 passed
     - +52.2, +112.6, +112.5, +112.8, +37.2, +99.1
     - 0
     - +10.0, +12.2, +8.6, +12.9, +10.4, +13.8 at FF
     - not recorded
     - 0 (deck)
     - 3,233.8, 1,270.2, 1,276.7, 1,276.7, 3,274.5, 1,290.7 with the spare cells
   * - release-1.4
     - 9f8b014
     - all six
     - GDS, SIGNOFF PASS at all six with ``--release``, hand-off views of both grades, own checks 28 and 30 passed
     - +52.2, +112.6, +112.5, +112.8, +37.2, +99.1
     - 0
     - +10.0, +12.2, +8.6, +12.9, +10.4, +13.8 at FF
     - not recorded
     - 0 (deck)
     - not listed, record check passed
   * - drc-windows-1.4-grade
     - 3e62da2 (layouts equal to the record run's)
     - ``sova_lane_900``, ``sova_top_900``
     - DRC only, seeds 1 to 8 of each, 70 of 98 and 322 of 450 windows judged
     - not run
     - not run
     - not run
     - not run
     - 0 judged in every draw
     - not listed
   * - compact-first
     - 3e80517
     - ``sova_lane_compact``, ``sova_top_compact``
     - GDS of both levels; partition sign-off FAIL (electrical, 25 pins of the scan enable tree at up to 339.8 ps, record not yet written)
     - +64.0 partition; +55.9 top (flow)
     - 0
     - +9.8 partition; +10.4 top (flow) at FF
     - 6 gcell edges at capacity after the passes (partition), 0 (top)
     - 0 (deck)
     - 3,270.6 partition
   * - compact-scan-enable
     - 80e7473
     - ``sova_lane_compact``, ``sova_top_compact``
     - GDS, SIGNOFF PASS at both levels with ``--record`` (top placed with the strips open)
     - +64.0, +70.3
     - 0
     - +9.8, +11.1 at FF
     - 6 (partition), 0 (top)
     - 0 (deck)
     - 3,270.6, 1,281.6
   * - top-strips-closed
     - 3e7017c
     - ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``, ``sova_top_compact``
     - working build to GDS, flow checks only; SLVT 1.4% delivered 800 MHz top, 2.2% compact top
     - +59.7 delivered 800 MHz top, +74.8 compact top (flow)
     - 0
     - +10.4, +14.1 at FF (flow)
     - 0
     - 0 (router)
     - not listed
   * - macro-hold-trial
     - e73de9c
     - ``sova_lane``, ``sova_lane_900``, ``sova_lane_compact``
     - worst hold paths by group at FF on the routed partitions, macro early derate 0.90, 0.7 and 0.6
     - not run
     - not run
     - +10.2, +10.1, +10.2 at 0.90; down to -19.3, -17.3, -11.9 at 0.6 (macro inputs)
     - not applicable
     - not run
     - not listed
   * - ir-grade-trace
     - 9f8b014
     - ``sova_lane_900``
     - sign-off power and ir items only, in the clean clone of the 1.4 release run
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - ci-run-i
     - c7aa148
     - CI, twenty steps
     - 20 of 20 passed in 949 s from a clean clone, beside the 1.5 record run
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - record-1.5
     - c7aa148
     - all eight (``sova_lane``, ``sova_top``, ``sova_top_eco1``, ``sova_top_eco2``, ``sova_lane_900``, ``sova_top_900``, ``sova_lane_compact``, ``sova_top_compact``)
     - GDS, SIGNOFF PASS at all eight with ``--record``, hand-off views of three variants, own checks 28, 30 and 28 passed
     - +52.2, +76.8, +79.4, +79.4, +37.2, +53.5, +64.0, +83.4
     - 0
     - +10.0, +13.3, +13.8, +13.8, +10.4, +12.0, +9.8, +13.6 at FF
     - not recorded
     - 0 (deck)
     - 3,233.8, 1,248.5, 1,255.1, 1,255.1, 3,274.5, 1,252.7, 3,270.6, 1,251.5 with the spare cells
   * - ci-run-j
     - 19dfa50
     - CI, twenty steps
     - 20 of 20 passed in 848 s from a clean clone, beside the 1.5 release run
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - release-1.5
     - 377988b
     - all eight
     - GDS, SIGNOFF PASS at all eight with ``--release``, hand-off views of three variants, own checks 28, 30 and 28 passed
     - +52.2, +76.8, +79.4, +79.4, +37.2, +53.5, +64.0, +83.4
     - 0
     - +10.0, +13.3, +13.8, +13.8, +10.4, +12.0, +9.8, +13.6 at FF
     - not recorded
     - 0 (deck)
     - not listed, record check passed
   * - drc-windows-1.5-compact
     - 3e7017c (partition), c7aa148 (top), layouts equal to the record run's
     - ``sova_lane_compact``, ``sova_top_compact``
     - DRC only, 40 draws of each level, 74 of 78 and 363 of 364 windows judged
     - not run
     - not run
     - not run
     - not run
     - 0 judged in every draw
     - not listed
   * - drc-windows-1.5-delivered
     - 377988b (release run's layout, DEF equal to the record run's)
     - ``sova_top_eco2``
     - DRC only, 37 draws, all 450 windows judged
     - not run
     - not run
     - not run
     - not run
     - 0 judged in every draw
     - not listed
   * - drc-windows-1.5-900
     - 377988b (release run's layout, DEF equal to the record run's)
     - ``sova_top_900``
     - DRC only, 12 draws counted (4 stopped), 381 of 450 windows judged
     - not run
     - not run
     - not run
     - not run
     - 0 judged in every draw
     - not listed
   * - ir-trial-1.5-compact-rows
     - 377988b (release run's layout)
     - ``sova_top_compact``
     - static IR drop only, bump rows moved to the partitions' centre heights (trial): VDD 0.633%, VSS 1.128%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not listed
   * - ci-run-k
     - ce80653
     - CI
     - 20 of 20 passed in 617 s from a clean clone, beside DRC draws
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - ci-run-l
     - e831c27
     - CI
     - 20 of 20 passed in 615 s from a clean clone, beside DRC draws
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - eco3-trial-1
     - 787375b
     - ``sova_top_eco3``
     - whole sign-off run in a working build, stopped after the gate-level runs: the first patch's cut ERROR before ``hready`` failed every run of the top-level bench on the synthesized netlist from seeds 1 and 2 (run record Error response cut by a fab reset)
     - +59.7 (ECO stage)
     - 0
     - +10.4 at FF (ECO stage)
     - not applicable
     - not run
     - not listed
   * - compact-top-1.6-first
     - ccd8b4d
     - ``sova_top_compact``
     - finish stage failed: boundary skew 30.5 ps against 30 ps at SS
     - not kept
     - not kept
     - not kept
     - not recorded
     - not run
     - not listed
   * - eco3-trial-2
     - ccd8b4d
     - ``sova_top_eco3``
     - whole sign-off run in a working build: 26 checks passed, power, IR, levels, goals and record failed for want of the partition's own run and of a recorded row; frozen 15 of 15, gatesim 24 of 24, mutants 29 of 30 and 18 of 20
     - +59.8 (ECO stage)
     - 0
     - +10.4 at FF (ECO stage)
     - not applicable
     - 0 (deck, 90 of 450 windows)
     - not listed
   * - ci-run-m
     - d073886
     - CI
     - 20 of 20 passed in 604 s from a clean clone
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - ci-run-n
     - 49b4352
     - CI, twenty-one steps (``bench-eco3`` added)
     - 21 of 21 passed in 918 s from a clean clone
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - record-1.6
     - ccd676b
     - all nine (the eight of 1.5 and ``sova_top_eco3``)
     - GDS, SIGNOFF PASS at all nine with ``--record``, hand-off views of three variants, own checks 28 and 30 passed and 27 of 28 on the compact outline (its top view check, corrected in b0bf888)
     - +52.2, +76.8, +79.4, +79.4, +79.4, +37.2, +79.0, +64.0, +71.2
     - 0
     - +10.0, +13.3, +13.8, +13.8, +13.8, +10.4, +13.1, +9.8, +14.2 at FF
     - not recorded
     - 0 (deck)
     - 3,233.8, 1,248.5, 1,255.1, 1,255.1, 1,255.1, 3,274.5, 1,252.6, 3,270.6, 1,254.1 with the spare cells
   * - release-1.6
     - b8af5a5
     - all nine
     - GDS, SIGNOFF PASS at all nine with ``--release``, hand-off views of three variants, own checks 28, 30 and 28 passed
     - +52.2, +76.8, +79.4, +79.4, +79.4, +37.2, +79.0, +64.0, +71.2
     - 0
     - +10.0, +13.3, +13.8, +13.8, +13.8, +10.4, +13.1, +9.8, +14.2 at FF
     - not recorded
     - 0 (deck)
     - not listed, record check passed
   * - ci-run-o
     - 1de5f05
     - CI, twenty-one steps
     - 21 of 21 passed in 884 s from a clean clone, beside the end of the 1.6 release run
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed
   * - ci-run-p
     - 31b4aaa
     - CI, twenty-one steps
     - 21 of 21 passed in 990 s from a clean clone
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not listed

Records of the runs that decided something:

- ``update_window.rst``: the choice of ``U``
- ``placement.rst``: both levels through placement
- ``sova_top_route.rst``: the top from placement to GDS and its first sign-off runs
- ``sova_lane_route.rst``: the partition from placement to GDS and its first sign-off runs
- ``freeze.rst``: the partition's outline at RTL freeze and the M5 straps over the macros
- ``drc_pin_edge.rst``: the M4 spacing at the macros' pin edges, and both levels' first SIGNOFF PASS
- ``closure.rst``: the two closing runs of ``make signoff``, the post-route ECO, the worst paths of each level and of flat timing
- ``release.rst``: the release runs of 1.0 to 1.4, the earlier record attempts of 1.3 and 1.4, and the record and release runs of 1.5 and 1.6
- ``eco1.rst``: the counter clear ECO of release 1.1 on the released top
- ``power_estimate.rst``: the power estimate against sign-off on the 1.1 layout, and clock tree settings judged with it
- ``power.rst``: the partition's power by group, kind and unit in 1.1 and 1.2, and each idea of release 1.2 with the figure that judged it
- ``slvt_top.rst``: the top's SLVT share by stage in 1.1 and 1.2, the tree stage's setup repair that raised it, and the setting that keeps that repair to failing paths
- ``eco2.rst``: the metal-only ECO of release 1.3, its first trial, the layers that its wires and vias take, and the open branch of the first 1.4 record attempts
- ``grade_900.rst``: the 900 MHz grade's worst paths by group at both clocks, the set-up faults of its first runs and their fixes, SLVT and power
- ``top_margin.rst``: the delivered top's setup margin of release 1.2 against 1.3, traced to the tree stage's repair
- ``compact.rst``: the compact outline judged at placement and global route on both levels, its top with the strips open and closed, and the scan enable slew of its first sign-off run
- ``slvt_top_1_4.rst``: the top's SLVT share of release 1.4 traced to the placement's sizing pass with open strips, and the strip blockages that bring it back to 1.4%
- ``eco3.rst``: the ERROR response cut by a fab reset, the first patch's gate-level failure, the second metal-only ECO of release 1.6 and the compact top's clock buffers
- ``drc.rst``: repeated draws of the DRC windows of the 1.3 partition and second ECO top, on the layouts of b15242b, of the 1.3 record run and of the 1.3 commit, of the 900 MHz layouts of 1.4, of the compact levels and the 800 and 900 MHz tops of 1.5, and the windows that no draw judged
