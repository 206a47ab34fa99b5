DRC windows of release 1.3
==========================

The DRC check of sign-off does not run the deck on the whole die. It runs the flow's KLayout deck on a draw of windows of about 10 um, and ``--seed`` draws others. We drew it repeatedly on the two layouts that release 1.3 delivers, the partition ``sova_lane`` and the metal-only ECO top ``sova_top_eco2``, both built from commit b15242b. Every run was ``signoff run <level> --only drc --seed N -j 2``, outside the release runs, with its own output folder, so each ended as SIGNOFF PARTIAL with the drc check alone. Three runs went side by side at a time, in the order partition seeds 1 to 6, top seeds 1 to 6, partition seeds 7 to 9.

How a draw is chosen
--------------------

Sign-off's help gives the count only: a die of more than 36 windows is checked on 36 of them or a fifth, whichever is more. Each run's report gives the figure in a note:

.. code-block:: text

   note: the deck ran on 36 of the die's 98 windows; --seed draws others
   note: the deck ran on 90 of the die's 450 windows; --seed draws others

The run's drc folder holds a cut of the GDS for every window judged (``windowN.gds``, with its marker database and log). The number gives the order within the draw and not the place, so we read the place from each cut's extent. The vias of each cut lie in one tile of the die divided evenly, or less than 0.65 um outside it, which is the cut's halo:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - windows
     - window (um)
   * - ``sova_lane``
     - 130.680 x 67.500
     - 14 x 7 = 98
     - 9.334 x 9.643
   * - ``sova_top_eco2``
     - 293.328 x 144.720
     - 30 x 15 = 450
     - 9.778 x 9.648

Every cut of every run fell into exactly one tile, and no run judged a tile twice. A window is named cCrR below, with the column counted from the west edge and the row from the south edge, both from 0.

The draw is not uniform. At the partition, the windows of the standard-cell field east of the macros came up in most draws, while the west column beside and over the first macro (c0) never came up, and the other macro columns (c2, c3 and c5) and the east column (c13) rarely did. At the top, rows r2 to r12 of the spine's two columns (c14 and c15) were judged in every draw. The help does not say how windows are weighted, so we cannot tell whether a window that was never drawn can be drawn at all. Times each window was drawn, partition, seeds 1 to 9:

.. code-block:: text

   r6    .  .  .  .  1  .  5  5  7  6  5  4  .  .
   r5    .  .  .  .  1  .  6  8  7  6  7  5  3  .
   r4    .  8  1  .  5  1  3  7  4  3  5  5  7  .
   r3    .  3  2  .  5  .  3  5  6  3  7  3  6  4
   r2    .  5  1  .  5  .  3  5  5  5  7  6  9  3
   r1    .  1  .  1  2  4  8  6  7  7  4  1  4  .
   r0    .  4  4  7  7  7  4  4  3  7  6  .  .  .
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

Runs
----

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - start (UTC)
     - time (s)
     - windows judged first
     - judged so far
     - ``drc_violations``
     - stock markers, not judged
   * - ``sova_lane``
     - 1
     - 05:49:03
     - 1,210
     - 36
     - 36 of 98
     - 0
     - 20,598
   * - ``sova_lane``
     - 2
     - 05:49:03
     - 1,252
     - 15
     - 51 of 98
     - 0
     - 21,366
   * - ``sova_lane``
     - 3
     - 05:49:03
     - 1,301
     - 6
     - 57 of 98
     - 0
     - 21,043
   * - ``sova_lane``
     - 4
     - 06:13:14
     - 1,205
     - 4
     - 61 of 98
     - 0
     - 20,327
   * - ``sova_lane``
     - 5
     - 06:13:14
     - 1,253
     - 4
     - 65 of 98
     - 0
     - 20,252
   * - ``sova_lane``
     - 6
     - 06:13:14
     - 1,262
     - 0
     - 65 of 98
     - 0
     - 20,314
   * - ``sova_lane``
     - 7
     - 08:02:03
     - 1,230
     - 2
     - 67 of 98
     - 0
     - 20,910
   * - ``sova_lane``
     - 8
     - 08:02:03
     - 1,251
     - 1
     - 68 of 98
     - 0
     - 21,109
   * - ``sova_lane``
     - 9
     - 08:02:03
     - 1,259
     - 1
     - 69 of 98
     - 0
     - 20,787
   * - ``sova_top_eco2``
     - 1
     - 06:34:25
     - 2,503
     - 90
     - 90 of 450
     - 0
     - 67,944
   * - ``sova_top_eco2``
     - 2
     - 06:34:25
     - 2,554
     - 52
     - 142 of 450
     - 0
     - 69,245
   * - ``sova_top_eco2``
     - 3
     - 06:34:25
     - 2,590
     - 40
     - 182 of 450
     - 0
     - 70,323
   * - ``sova_top_eco2``
     - 4
     - 07:17:49
     - 2,648
     - 41
     - 223 of 450
     - 0
     - 74,983
   * - ``sova_top_eco2``
     - 5
     - 07:17:49
     - 2,603
     - 32
     - 255 of 450
     - 0
     - 73,041
   * - ``sova_top_eco2``
     - 6
     - 07:17:49
     - 2,573
     - 26
     - 281 of 450
     - 0
     - 72,407

The drc check passed in every run with its three items (``gds/wires``, ``gds/cells`` and ``deck``). Times are wall clock for the whole run, with three runs sharing the machine.

Coverage
--------

Each window shows the seed of the draw that first judged it, and a dot marks a window that no draw judged.

``sova_lane``, seeds 1 to 9:

.. code-block:: text

   r6    .  .  .  .  9  .  1  5  1  1  3  2  .  .
   r5    .  .  .  .  5  .  1  1  1  1  2  2  1  .
   r4    .  1  7  .  2  2  1  1  1  1  2  1  2  .
   r3    .  3  1  .  2  .  5  1  1  3  1  2  1  5
   r2    .  1  4  .  1  .  3  2  3  1  1  1  1  2
   r1    .  4  .  4  7  1  1  1  1  1  3  8  1  .
   r0    .  2  2  2  2  1  1  4  1  1  1  .  .  .
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

``sova_top_eco2``, seeds 1 to 6:

.. code-block:: text

   r14   1  2  2  .  .  .  .  6  2  .  .  2  4  .  1  1  2  .  .  2  5  1  6  .  .  1  6  6  1  1
   r13   3  .  3  .  1  3  1  1  .  .  2  2  .  .  2  1  .  .  2  6  .  5  .  2  2  .  .  1  .  1
   r12   .  .  4  4  .  3  1  4  .  .  5  .  2  1  1  1  .  1  .  3  .  2  5  2  5  3  1  2  3  4
   r11   1  .  .  5  6  1  1  .  .  4  .  1  .  4  1  1  .  .  .  .  .  .  .  .  2  2  3  3  .  4
   r10   4  3  .  1  .  3  1  .  .  3  .  6  .  1  1  1  .  .  1  .  2  2  .  2  2  2  3  4  4  1
   r9    4  1  .  4  3  .  .  2  3  .  4  .  .  1  1  1  .  6  .  3  5  .  5  1  5  .  6  1  1  3
   r8    1  4  1  3  5  .  4  5  .  3  .  .  1  1  1  1  2  4  .  .  .  2  4  .  5  2  5  1  4  6
   r7    5  .  .  2  5  .  .  1  2  .  .  .  .  1  1  1  4  3  2  3  1  .  4  3  .  .  3  1  6  1
   r6    3  6  2  .  5  5  3  3  .  4  1  4  .  .  1  1  .  1  .  4  3  3  .  4  .  6  1  2  2  .
   r5    3  3  3  .  .  .  6  1  1  .  .  .  1  6  1  1  5  6  1  2  .  3  .  5  1  .  .  1  6  2
   r4    .  5  4  .  2  .  5  4  .  .  4  .  5  .  1  1  .  6  6  2  5  4  1  .  .  2  .  4  .  .
   r3    .  .  1  .  1  .  2  3  .  6  4  .  2  .  1  1  .  .  .  3  3  .  .  .  .  4  5  .  .  .
   r2    .  .  1  .  .  .  3  5  .  1  .  .  4  5  1  1  3  3  .  4  .  1  .  4  .  .  .  4  .  .
   r1    2  4  .  4  1  .  2  6  5  .  .  5  .  6  1  2  .  6  1  6  5  3  4  2  5  .  .  .  2  1
   r0    1  2  3  2  2  6  .  .  .  1  5  6  1  2  1  1  2  4  1  .  .  .  .  5  1  4  2  .  2  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

Markers
-------

None. No run reported a ``drc_violations`` figure above 0 or a failed item. The markers in each run's ``violations.txt`` all lie in rules that stock blocks break too, which sign-off counts as ``drc_stock_markers`` and does not judge: 9 rules at the partition (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, V0.S.1, V2.M3.AUX.2 and V4.M5.AUX.2) and 12 at the top (those, M5.S.5, V5.M6.AUX.2 and V7.M8.AUX.2).

Not judged
----------

We stopped before 40 draws of either level to keep within the time available, so neither die was covered. The partition stopped after 9 draws, of which the last four added 4 windows between them, and the top after 6 draws, whose last one still added 26.

- ``sova_lane``: 29 of 98 windows were not judged. They are c0r0, c0r1, c0r2, c0r3, c0r4, c0r5, c0r6, c1r5, c1r6, c2r1, c2r5, c2r6, c3r2, c3r3, c3r4, c3r5, c3r6, c5r2, c5r3, c5r5, c5r6, c11r0, c12r0, c12r6, c13r0, c13r1, c13r4, c13r5, c13r6.
- ``sova_top_eco2``: 169 of 450 windows were not judged, listed below by column.
- The top's windows over the four partition instances also judge the partition's layout in the top's context. We did not map them onto the partition's own windows, and the partition's unjudged windows count as unjudged.
- The SRAM macros have no layout in either GDS. The deck sees their LEF pins only.

.. code-block:: text

   c0   r2 r3 r4 r12
   c1   r2 r3 r7 r11 r12 r13
   c2   r1 r7 r9 r10 r11
   c3   r2 r3 r4 r5 r6 r13 r14
   c4   r2 r5 r10 r12 r14
   c5   r1 r2 r3 r4 r5 r7 r8 r9 r14
   c6   r0 r7 r9 r14
   c7   r0 r10 r11
   c8   r0 r2 r3 r4 r6 r8 r10 r11 r12 r13
   c9   r1 r4 r5 r7 r9 r12 r13 r14
   c10  r1 r2 r5 r7 r8 r10 r11 r14
   c11  r2 r3 r4 r5 r7 r8 r9 r12
   c12  r1 r6 r7 r9 r10 r11 r13
   c13  r3 r4 r6 r13 r14
   c16  r1 r3 r4 r6 r9 r10 r11 r12 r13
   c17  r3 r10 r11 r13 r14
   c18  r2 r3 r6 r8 r9 r11 r12 r14
   c19  r0 r8 r10 r11
   c20  r0 r2 r5 r8 r11 r12 r13
   c21  r0 r3 r7 r9 r11
   c22  r0 r2 r3 r5 r6 r10 r11 r13
   c23  r3 r4 r8 r11 r14
   c24  r2 r3 r4 r6 r7 r14
   c25  r1 r2 r5 r7 r9 r13
   c26  r1 r2 r4 r5 r13
   c27  r0 r1 r3
   c28  r2 r3 r4 r11 r13
   c29  r2 r3 r4 r6

Further draws on the 1.3 record layouts
---------------------------------------

The top's layout changed after the draws above: commit 52f5cc8 gives a port its buffer back after placement, so the top draws above judged a layout that is not delivered. The partition's flow inputs are the same at b15242b and at the record commit 933b137, and its draws above stand. The further draws ran on the layouts of the 1.3 record run (commit 933b137), copied from that run's build folder into a folder of their own: the partition's GDS has SHA-256 aea6c1a2...066b and the second ECO top's 721ff789...fb3e. Each was again ``signoff run <level> --only drc --seed N -j 2`` with its own output folder, three partition draws and two top draws at a time beside the record and release runs, at a lower priority. ``runs/drc_windows.py`` reads each draw's cuts and writes the maps below (window place from the bounding box of the cut's vias); it stopped with an error on its first version, which took the bounding box of the whole cut and so put two windows of one draw on the same place.

- ``sova_lane``: seeds 10 to 40, 31 draws, 22 to 28 minutes each; with seeds 1 to 9 above, 40 draws in all. Every drc item passed in every draw, with no marker judged. 84 of 98 windows were judged; the first map counts seeds 1 to 9 from the map above.
- ``sova_top_eco2``: seeds 1 to 4 on the record layout, 47 to 51 minutes each, 223 of 450 windows judged, every drc item passed and no marker judged. Seeds 5 and 6 were stopped unfinished to leave the machine to the release run and CI, and are not counted. We did not reach 40 draws at the top in the time available; 227 windows were not judged.

``sova_lane``, seeds 1 to 40 (``python3 runs/drc_windows.py --def build/sova_lane/final.def --earlier MAP DRAWS``; counts from seeds 1 to 9 are given as 1):

.. code-block:: text

   seed of the draw that first judged each window ('.' none):
   r6   24 22 28  .  9  .  1  5  1  1  3  2 13  .
   r5    .  . 24  .  5 14  1  1  1  1  2  2  1  .
   r4   14  1  7  .  2  2  1  1  1  1  2  1  2 30
   r3    .  3  1 22  2 38  5  1  1  3  1  2  1  5
   r2    .  1  4  .  1 13  3  2  3  1  1  1  1  2
   r1    .  4 21  4  7  1  1  1  1  1  3  8  1 13
   r0   35  2  2  2  2  1  1  4  1  1  1  .  . 29
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

   times each window was judged:
   r6    2  1  2  .  4  . 11 15 18  8 14 14  2  .
   r5    .  .  3  . 14  1 12 17 20 21 24 22 11  .
   r4    2 13  6  . 18  6 15 23 19 27 17 16 24  3
   r3    . 18  8  1 20  1 12 20 19 26 27 18 22  5
   r2    . 12  4  . 17  1 16 19 17 27 16 18 23 10
   r1    .  9  1  2 13 10 28 15 23 27 27 12 18  3
   r0    1  9 22 23 22 22 17 18 12 25 23  .  .  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

Not judged after 40 draws of the partition, 14 of 98 windows: c0r1, c0r2, c0r3, c0r5, c1r5, c3r2, c3r4, c3r5, c3r6, c5r6, c11r0, c12r0, c13r5, c13r6. Seeds 23 to 40 added 6 windows, and most of the windows left lie over or beside the macros of the west columns (c0, c3, c5) and at the east edge, which the draw weights least.

``sova_top_eco2`` (record layout), seeds 1 to 4:

.. code-block:: text

   seed of the draw that first judged each window ('.' none):
   r14   1  2  2  .  .  .  .  .  2  .  .  2  4  .  1  1  2  .  .  2  .  1  .  .  .  1  .  .  1  1
   r13   3  .  3  .  1  3  1  1  .  .  2  2  .  .  2  1  .  .  2  .  .  .  .  2  2  .  .  1  .  1
   r12   .  .  4  4  .  3  1  4  .  .  .  .  2  1  1  1  .  1  .  3  .  2  .  2  .  3  1  2  3  4
   r11   1  .  .  .  .  1  1  .  .  4  .  1  .  4  1  1  .  .  .  .  .  .  .  .  2  2  3  3  .  4
   r10   4  3  .  1  .  3  1  .  .  3  .  .  .  1  1  1  .  .  1  .  2  2  .  2  2  2  3  4  4  1
   r9    4  1  .  4  3  .  .  2  3  .  4  .  .  1  1  1  .  .  .  3  .  .  .  1  .  .  .  1  1  3
   r8    1  4  1  3  .  .  4  .  .  3  .  .  1  1  1  1  2  4  .  .  .  2  4  .  .  2  .  1  4  .
   r7    .  .  .  2  .  .  .  1  2  .  .  .  .  1  1  1  4  3  2  3  1  .  4  3  .  .  3  1  .  1
   r6    3  .  2  .  .  .  3  3  .  4  1  4  .  .  1  1  .  1  .  4  3  3  .  4  .  .  1  2  2  .
   r5    3  3  3  .  .  .  .  1  1  .  .  .  1  .  1  1  .  .  1  2  .  3  .  .  1  .  .  1  .  2
   r4    .  .  4  .  2  .  .  4  .  .  4  .  .  .  1  1  .  .  .  2  .  4  1  .  .  2  .  4  .  .
   r3    .  .  1  .  1  .  2  3  .  .  4  .  2  .  1  1  .  .  .  3  3  .  .  .  .  4  .  .  .  .
   r2    .  .  1  .  .  .  3  .  .  1  .  .  4  .  1  1  3  3  .  4  .  1  .  4  .  .  .  4  .  .
   r1    2  4  .  4  1  .  2  .  .  .  .  .  .  .  1  2  .  .  1  .  .  3  4  2  .  .  .  .  2  1
   r0    1  2  3  2  2  .  .  .  .  1  .  .  1  2  1  1  2  4  1  .  .  .  .  .  1  4  2  .  2  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   times each window was judged:
   r14   3  1  1  .  .  .  .  .  2  .  .  1  1  .  4  3  1  .  .  1  .  1  .  .  .  1  .  .  1  2
   r13   2  .  1  .  1  1  1  2  .  .  1  1  .  .  2  4  .  .  1  .  .  .  .  2  1  .  .  2  .  1
   r12   .  .  1  1  .  1  1  1  .  .  .  .  1  1  4  4  .  2  .  1  .  2  .  1  .  1  1  1  1  1
   r11   1  .  .  .  .  1  2  .  .  1  .  2  .  1  4  4  .  .  .  .  .  .  .  .  1  2  1  1  .  1
   r10   1  1  .  1  .  1  2  .  .  1  .  .  .  1  4  4  .  .  2  .  1  1  .  1  1  2  1  1  1  1
   r9    1  1  .  1  2  .  .  1  2  .  1  .  .  1  4  4  .  .  .  1  .  .  .  1  .  .  .  2  1  1
   r8    3  1  1  1  .  .  1  .  .  1  .  .  1  2  4  4  3  1  .  .  .  2  1  .  .  1  .  1  1  .
   r7    .  .  .  1  .  .  .  2  2  .  .  .  .  1  4  4  1  1  2  1  2  .  1  2  .  .  1  1  .  2
   r6    2  .  2  .  .  .  1  1  .  1  1  1  .  .  4  4  .  2  .  1  1  1  .  1  .  .  3  1  2  .
   r5    1  1  1  .  .  .  .  1  2  .  .  .  2  .  4  4  .  .  1  1  .  1  .  .  2  .  .  1  .  2
   r4    .  .  1  .  2  .  .  1  .  .  1  .  .  .  4  4  .  .  .  2  .  1  1  .  .  1  .  1  .  .
   r3    .  .  1  .  2  .  1  1  .  .  1  .  1  .  4  4  .  .  .  1  1  .  .  .  .  1  .  .  .  .
   r2    .  .  1  .  .  .  2  .  .  1  .  .  1  .  4  4  1  1  .  1  .  1  .  1  .  .  .  1  .  .
   r1    2  1  .  1  1  .  1  .  .  .  .  .  .  .  3  3  .  .  2  .  .  1  1  3  .  .  .  .  1  2
   r0    2  2  1  1  1  .  .  .  .  1  .  .  2  2  3  1  1  1  1  .  .  .  .  .  2  1  1  .  1  2
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

Not judged after 4 draws of the top, 227 of 450 windows:

.. code-block:: text

   not judged: 227 of 450
   c0   r2 r3 r4 r7 r12
   c1   r2 r3 r4 r6 r7 r11 r12 r13
   c2   r1 r7 r9 r10 r11
   c3   r2 r3 r4 r5 r6 r11 r13 r14
   c4   r2 r5 r6 r7 r8 r10 r11 r12 r14
   c5   r0 r1 r2 r3 r4 r5 r6 r7 r8 r9 r14
   c6   r0 r4 r5 r7 r9 r14
   c7   r0 r1 r2 r8 r10 r11 r14
   c8   r0 r1 r2 r3 r4 r6 r8 r10 r11 r12 r13
   c9   r1 r3 r4 r5 r7 r9 r12 r13 r14
   c10  r0 r1 r2 r5 r7 r8 r10 r11 r12 r14
   c11  r0 r1 r2 r3 r4 r5 r7 r8 r9 r10 r12
   c12  r1 r4 r6 r7 r9 r10 r11 r13
   c13  r1 r2 r3 r4 r5 r6 r13 r14
   c16  r1 r3 r4 r5 r6 r9 r10 r11 r12 r13
   c17  r1 r3 r4 r5 r9 r10 r11 r13 r14
   c18  r2 r3 r4 r6 r8 r9 r11 r12 r14
   c19  r0 r1 r8 r10 r11 r13
   c20  r0 r1 r2 r4 r5 r8 r9 r11 r12 r13 r14
   c21  r0 r3 r7 r9 r11 r13
   c22  r0 r2 r3 r5 r6 r9 r10 r11 r12 r13 r14
   c23  r0 r3 r4 r5 r8 r11 r14
   c24  r1 r2 r3 r4 r6 r7 r8 r9 r12 r14
   c25  r1 r2 r5 r6 r7 r9 r13
   c26  r1 r2 r3 r4 r5 r8 r9 r13 r14
   c27  r0 r1 r3 r14
   c28  r2 r3 r4 r5 r7 r11 r13
   c29  r2 r3 r4 r6 r8


Further draws on the 1.3 delivered top
--------------------------------------

The top's draws went on from seed 5 on the second ECO top built from commit 0709707, the release commit of 1.3, in a folder of its own with its own build folder, since the record run's files were no longer at hand. Each draw was again ``signoff run signoff/sova_top_eco2.toml --only drc --seed N -j 2`` with its own output folder, at a lower priority beside the 1.4 runs. Seeds 5 to 16 ran on 22 December, 17 to 27 minutes each. Their folders were lost with the machine before their map was written, and what is left of them is the list of windows that none of seeds 1 to 16 had judged, taken when seed 16 had finished (42 windows). Seeds 17 to 40 ran on 22 and 23 December on a new build of the same commit (final DEF SHA-256 2d70f5cb...), 18 to 24 minutes each. Every drc item passed in every draw, and no marker was judged.

The earlier map for seeds 17 to 40 is the map of seeds 1 to 4 above, with ``+`` in each window that seeds 5 to 16 judged first:

.. code-block:: text

   r14   1  2  2  +  +  +  +  +  2  +  +  2  4  +  1  1  2  .  +  2  +  1  +  .  +  1  +  +  1  1
   r13   3  +  3  +  1  3  1  1  +  +  2  2  +  .  2  1  .  +  2  +  +  +  .  2  2  +  +  1  +  1
   r12   +  +  4  4  +  3  1  4  +  +  +  .  2  1  1  1  +  1  +  3  +  2  +  2  +  3  1  2  3  4
   r11   1  +  +  +  +  1  1  +  +  4  +  1  .  4  1  1  +  +  +  +  +  +  +  +  2  2  3  3  +  4
   r10   4  3  +  1  .  3  1  .  +  3  +  +  +  1  1  1  +  +  1  .  2  2  +  2  2  2  3  4  4  1
   r9    4  1  +  4  3  +  .  2  3  .  4  +  .  1  1  1  +  +  +  3  +  +  +  1  +  +  +  1  1  3
   r8    1  4  1  3  +  +  4  +  +  3  +  +  1  1  1  1  2  4  .  +  .  2  4  +  +  2  +  1  4  +
   r7    +  +  +  2  +  +  +  1  2  +  +  +  .  1  1  1  4  3  2  3  1  +  4  3  +  +  3  1  +  1
   r6    3  +  2  +  +  +  3  3  +  4  1  4  +  .  1  1  +  1  .  4  3  3  .  4  +  +  1  2  2  +
   r5    3  3  3  +  .  +  +  1  1  .  +  +  1  +  1  1  +  +  1  2  +  3  +  +  1  .  +  1  +  2
   r4    +  +  4  .  2  +  +  4  .  .  4  +  +  .  1  1  +  +  +  2  +  4  1  +  +  2  +  4  +  .
   r3    +  +  1  +  1  +  2  3  +  +  4  .  2  +  1  1  +  +  +  3  3  .  .  +  +  4  +  .  +  +
   r2    +  .  1  .  .  .  3  +  +  1  +  .  4  +  1  1  3  3  .  4  +  1  +  4  +  +  +  4  +  +
   r1    2  4  +  4  1  .  2  +  +  +  +  +  +  +  1  2  +  +  1  +  +  3  4  2  +  .  +  .  2  1
   r0    1  2  3  2  2  +  .  +  +  1  +  +  1  2  1  1  2  4  1  +  +  +  +  +  1  4  2  .  2  1

``sova_top_eco2`` of commit 0709707, seeds 1 to 40 (``python3 runs/drc_windows.py --def build/sova_top_eco2/final.def --earlier MAP DRAWS``; the earlier map's windows are counted once):

.. code-block:: text

   seed of the draw that first judged each window ('.' none):
   r14   1  2  2  +  +  +  +  +  2  +  +  2  4  +  1  1  2 21  +  2  +  1  + 17  +  1  +  +  1  1
   r13   3  +  3  +  1  3  1  1  +  +  2  2  + 18  2  1 17  +  2  +  +  + 21  2  2  +  +  1  +  1
   r12   +  +  4  4  +  3  1  4  +  +  + 20  2  1  1  1  +  1  +  3  +  2  +  2  +  3  1  2  3  4
   r11   1  +  +  +  +  1  1  +  +  4  +  1 17  4  1  1  +  +  +  +  +  +  +  +  2  2  3  3  +  4
   r10   4  3  +  1 19  3  1 23  +  3  +  +  +  1  1  1  +  +  1 21  2  2  +  2  2  2  3  4  4  1
   r9    4  1  +  4  3  + 32  2  3 19  4  + 35  1  1  1  +  +  +  3  +  +  +  1  +  +  +  1  1  3
   r8    1  4  1  3  +  +  4  +  +  3  +  +  1  1  1  1  2  4 18  + 20  2  4  +  +  2  +  1  4  +
   r7    +  +  +  2  +  +  +  1  2  +  +  + 25  1  1  1  4  3  2  3  1  +  4  3  +  +  3  1  +  1
   r6    3  +  2  +  +  +  3  3  +  4  1  4  + 21  1  1  +  1 20  4  3  3 25  4  +  +  1  2  2  +
   r5    3  3  3  + 17  +  +  1  1 19  +  +  1  +  1  1  +  +  1  2  +  3  +  +  1 18  +  1  +  2
   r4    +  +  4 23  2  +  +  4 18 21  4  +  + 30  1  1  +  +  +  2  +  4  1  +  +  2  +  4  + 18
   r3    +  +  1  +  1  +  2  3  +  +  4 18  2  +  1  1  +  +  +  3  3 24 18  +  +  4  + 19  +  +
   r2    + 17  1 27 17 25  3  +  +  1  + 33  4  +  1  1  3  3 25  4  +  1  +  4  +  +  +  4  +  +
   r1    2  4  +  4  1 23  2  +  +  +  +  +  +  +  1  2  +  +  1  +  +  3  4  2  + 21  + 31  2  1
   r0    1  2  3  2  2  + 24  +  +  1  +  +  1  2  1  1  2  4  1  +  +  +  +  +  1  4  2 19  2  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   times each window was judged:
   r14  10  2  7  8  3  6  5  6  6  4  5  1  4  4 18 17  6  3  5  5  5  3  3  8  7  3  5 10  5 14
   r13   9  1  6  2  4  7  5  4  4  2  6  5  1  6 20 23  8  4  4  3  3  2  6  7  4  3  6  4  3  6
   r12   5  4  6  2  5  7  4  5  6  3  2  2  5  5 25 25  3  3  3  4  3  5  5  3  5  7  2  4  3  4
   r11   5  4  4  9  4  6  4  3  2  5  7  4  3  2 25 25  4  6  7  5  8  3  3  4  6  3  6  4  5  4
   r10   5  4  3  4  2  2  4  5  6  2  5  2  5  6 25 25  3  5  4  4  5  2  6  7  2  6  3  2  5  6
   r9   13  5  4  2  4  4  2  3  2  3  4  4  2  6 25 25  2  2  5  6  3  4  4  4  4  4  5  5  3  9
   r8    8  4  4  4  2  3  6  9  3  6  4  4  8  2 25 25  2  5  5  2  4  4  5  3  3  3  4  4  7  9
   r7    6  7  4  3  3  2  6  3  5  2  5  7  3  5 25 25  6  2  4  4  2  5  6  4  2  4  4  6  5 20
   r6    8  5  5  6  5  5  5  4  4  5  2  5  4  3 25 25  6  5  2  2  7  1  4  6  6  3  2  7  2  8
   r5    2  4  3  6  1  6  4  5  9  2  3  6  6  7 25 25  6  1  3  3  6  6  7  5  5  4  4  6  7  4
   r4    8  5  5  4  4  5  6  4  3  5  4  5  5  2 25 25  2  5  5  5  5  3  5  7  2  1  3  5  3  4
   r3    4  4  5  4  3  6  6  2  4  5  5  4  4  2 25 25  5  4  3  7  6  2  7  4  7  5  6  3  3  6
   r2    8  5  4  5  5  3  4  3  5  4  4  2  7  6 25 25  3  2  1  6  4  4  3  4  5  3  5  7  4  6
   r1    9  3  8  5  5  3  6  5  5  4  2  6  2  3  9 21  3  5  2  4  4  4  4  5  5  2  5  3  2  4
   r0   13  3  4  3  2  1  3  4  3  4  5  5  4  3 10 17  3  6  2  3  4  2  1  5  3  4  5  2  8 16

After 40 draws every one of the 450 windows of the 1.3 delivered top has been judged at least once. Seed 35 judged the last window, ``c12r9``. The draws judged windows, not the whole layout: a window's rules are read only within the cut that the deck takes of it.


Draws on the 900 MHz layouts of 1.4
-----------------------------------

The 900 MHz partition and top got eight draws each beside their sign-off runs' own draws, seeds 1 to 8 with ``--only drc --seed N -j 2``, at a lower priority beside the 1.4 runs. They ran on a build of ``make GRADE=900`` in a folder of its own whose final DEF files equal those of the 1.4 record run byte for byte (SHA-256 44055975... for the partition, 3ac47e9b... for the top). Each partition draw took 9 to 11 minutes and each top draw 19 to 22. Every drc item passed in every draw, and no marker was judged. The draws were stopped after seed 8 to leave the machine to the release run. 70 of the partition's 98 windows and 322 of the top's 450 were judged.

``sova_top_900``, seeds 1 to 8:

.. code-block:: text

   seed of the draw that first judged each window ('.' none):
   r14   5  2  2  .  7  .  .  6  2  .  8  2  4  .  1  1  2  .  .  2  5  1  6  .  .  1  6  6  1  .
   r13   3  .  3  .  1  3  1  1  .  .  2  2  .  .  2  2  .  .  2  6  .  2  .  2  2  .  7  1  .  1
   r12   7  7  4  4  7  3  1  4  6  .  5  .  2  1  1  1  7  1  .  3  .  2  5  2  5  3  1  2  3  4
   r11   1  .  7  5  6  1  1  .  .  4  7  1  .  4  1  1  8  .  .  .  .  7  2  .  2  2  3  3  .  4
   r10   4  3  .  1  .  3  1  .  7  3  .  6  .  1  1  1  .  1  1  .  2  2  7  2  2  2  3  4  4  1
   r9    .  1  .  1  3  .  .  2  3  .  4  7  .  1  1  1  .  6  .  3  5  .  5  1  5  7  6  1  1  3
   r8    1  4  1  3  5  .  4  5  .  3  .  .  1  1  1  1  2  4  .  .  .  2  4  .  5  2  5  1  4  2
   r7    5  .  .  2  5  .  8  1  2  .  .  7  .  1  1  1  4  3  2  3  1  .  4  3  .  8  3  1  6  1
   r6    3  6  2  .  5  5  3  3  .  4  1  4  .  .  1  1  .  1  .  4  3  3  .  4  .  6  1  2  2  7
   r5    3  3  3  .  .  .  6  1  1  .  8  .  1  6  1  1  5  6  1  2  .  3  .  5  1  .  .  1  6  2
   r4    1  5  4  .  2  8  5  4  .  .  4  .  5  .  1  1  1  6  6  2  5  4  1  8  7  2  .  4  7  3
   r3    4  7  1  7  1  7  2  3  8  6  4  .  2  .  1  1  .  .  .  3  3  .  .  3  .  4  5  .  .  1
   r2    3  .  1  .  .  .  3  5  8  1  .  .  4  5  1  1  3  3  .  4  .  1  .  4  .  .  8  4  .  .
   r1    2  4  .  4  1  2  2  6  5  .  .  5  .  6  1  2  .  6  1  6  5  3  4  2  5  .  .  5  2  1
   r0    2  2  3  2  2  6  .  .  .  1  5  6  1  2  .  1  2  4  1  8  5  .  .  5  1  4  2  .  2  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   times each window was judged:
   r14   3  1  1  .  1  .  .  2  2  .  1  1  2  .  6  6  2  .  .  2  2  3  1  .  .  1  2  2  2  .
   r13   2  .  1  .  1  2  2  2  .  .  1  2  .  .  6  7  .  .  2  1  .  2  .  4  1  .  1  2  .  1
   r12   1  1  2  1  1  1  1  1  2  .  1  .  1  2  8  8  1  2  .  2  .  2  2  1  2  3  1  1  1  2
   r11   2  .  1  2  1  1  3  .  .  2  1  3  .  1  8  8  1  .  .  .  .  2  2  .  2  3  2  1  .  3
   r10   3  3  .  2  .  2  3  .  1  2  .  2  .  1  8  8  .  1  4  .  1  1  1  2  2  3  2  1  1  1
   r9    .  1  .  2  3  .  .  3  4  .  1  2  .  1  8  8  .  1  .  1  1  .  1  1  1  1  1  2  1  3
   r8    5  3  1  3  1  .  2  2  .  2  .  .  1  3  8  8  3  1  .  .  .  2  1  .  1  1  1  2  1  3
   r7    1  .  .  2  1  .  1  3  2  .  .  1  .  1  8  8  1  1  2  2  3  .  2  2  .  1  1  2  1  3
   r6    2  1  2  .  1  4  2  2  .  2  2  1  .  .  8  8  .  2  .  1  2  1  .  1  .  1  4  2  3  2
   r5    2  1  3  .  .  .  1  2  2  .  1  .  3  1  8  8  1  1  1  2  .  2  .  1  4  .  .  1  1  3
   r4    2  1  2  .  3  1  2  1  .  .  1  .  1  .  8  8  1  1  3  2  2  1  1  1  1  1  .  3  1  2
   r3    1  1  3  1  5  2  4  2  1  1  1  .  1  .  8  8  .  .  .  1  3  .  .  2  .  1  2  .  .  1
   r2    3  .  1  .  .  .  3  1  1  2  .  .  1  1  8  8  1  2  .  2  .  1  .  2  .  .  1  2  .  .
   r1    3  2  .  2  1  1  3  1  1  .  .  1  .  1  4  2  .  1  3  1  2  2  2  5  2  .  .  1  3  4
   r0    1  3  3  2  1  1  .  .  .  1  1  1  3  2  .  4  1  2  2  1  2  .  .  2  2  2  1  .  1  2
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   not judged: 128 of 450
   c0   r9
   c1   r2 r7 r11 r13
   c2   r1 r7 r9 r10
   c3   r2 r4 r5 r6 r13 r14
   c4   r2 r5 r10
   c5   r2 r5 r7 r8 r9 r14
   c6   r0 r9 r14
   c7   r0 r10 r11
   c8   r0 r4 r6 r8 r11 r13
   c9   r1 r4 r5 r7 r9 r12 r13 r14
   c10  r1 r2 r7 r8 r10
   c11  r2 r3 r4 r5 r8 r12
   c12  r1 r6 r7 r9 r10 r11 r13
   c13  r3 r4 r6 r13 r14
   c14  r0
   c16  r1 r3 r6 r9 r10 r13
   c17  r3 r11 r13 r14
   c18  r2 r3 r6 r8 r9 r11 r12 r14
   c19  r8 r10 r11
   c20  r2 r5 r8 r11 r12 r13
   c21  r0 r3 r7 r9
   c22  r0 r2 r3 r5 r6 r13
   c23  r8 r11 r14
   c24  r2 r3 r6 r7 r14
   c25  r1 r2 r5 r13
   c26  r1 r4 r5
   c27  r0 r3
   c28  r2 r3 r11 r13
   c29  r2 r14

``sova_lane_900``, seeds 1 to 8:

.. code-block:: text

   seed of the draw that first judged each window ('.' none):
   r6    .  .  .  .  5  .  1  5  1  1  3  2  .  .
   r5    .  .  .  .  5  .  1  1  1  1  2  2  3  .
   r4    .  1  7  .  2  2  1  1  1  1  2  1  2  .
   r3    .  1  1  .  2  .  1  1  1  3  1  2  3  5
   r2    .  1  4  .  1  .  2  2  1  2  1  1  1  .
   r1    .  4  .  4  7  1  1  1  1  1  3  3  1  .
   r0    .  2  2  2  2  1  1  4  1  1  3  1  6  .
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

   times each window was judged:
   r6    .  .  .  .  2  .  4  4  6  5  4  4  .  .
   r5    .  .  .  .  1  .  5  7  6  6  7  4  1  .
   r4    .  6  1  .  4  1  2  7  5  2  3  4  7  .
   r3    .  4  2  .  5  .  4  4  5  2  6  3  3  3
   r2    .  5  2  .  4  .  4  4  6  3  7  5  8  .
   r1    .  1  .  1  2  2  7  7  6  6  3  5  5  .
   r0    .  3  2  6  6  6  5  4  3  5  2  3  1  .
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13

   not judged: 28 of 98
   c0   r0 r1 r2 r3 r4 r5 r6
   c1   r5 r6
   c2   r1 r5 r6
   c3   r2 r3 r4 r5 r6
   c5   r2 r3 r5 r6
   c12  r6
   c13  r0 r1 r2 r4 r5 r6


Compact outline (release 1.5)
-----------------------------

The compact partition and top of release 1.5 were drawn on a clean clone, the partition at commit 3e7017c and the top at commit c7aa148. The layouts were built there with ``make OUTLINE=compact gds-lane`` and ``make OUTLINE=compact gds-top``. Sign-off also reads each variant's design description, which neither target makes, so ``build/sova_lane_compact/sova_lane.json`` and ``build/sova_top_compact/sova_top.json`` were made by their own targets before the draws. The partition's flow inputs are the same at both commits, and the top's build found the drawn partition GDS up to date and unchanged byte for byte. Each draw was ``signoff run signoff/<level>.toml --only drc --seed N -j 2`` with its own output folder, two at a time at a lower priority beside other runs. Top seeds 9 to 40 ran later in the same folder on the same layout, four at a time, beside the draws of the delivered top below.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - GDS SHA-256
     - die (um)
     - windows
     - window (um)
     - judged per draw
   * - ``sova_lane_compact``
     - 3e7017c
     - 04b3e4ed...5983b8
     - 120.960 x 58.320
     - 13 x 6 = 78
     - 9.305 x 9.720
     - 36
   * - ``sova_top_compact``
     - c7aa148
     - b413fb37...ba8a7c
     - 273.888 x 123.120
     - 28 x 13 = 364
     - 9.782 x 9.471
     - 73

``runs/drc_windows.py`` places the cuts of both dies without change, and its grid gives the window counts of sign-off's notes. In the partition's 40 draws and the top's first 8 the V1 to V8 vias of every cut lie within 0.64 um of one tile, as on the earlier layouts, but V0 reaches up to 7.4 um outside it at the partition and 5.7 um at the top, which moves the centre of the via box towards a tile edge. We therefore also placed every cut by its V1 to V8 vias alone, and all 4,360 cuts (1,440 of the partition and 2,920 of the top) fell in the same window as the script put them.

Every drc item (``gds/wires``, ``gds/cells`` and ``deck``) passed in every counted draw, with ``drc_violations`` at 0, so no marker was judged. The first start of partition seeds 1 and 2 stopped with SIGNOFF FAIL before the deck ran, because the design description was not yet made (``there is no file build/sova_lane_compact/sova_lane.json``). Both seeds were run again after it was made, and only those runs are counted.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - time per draw (min)
     - stock markers, not judged
     - windows judged
   * - ``sova_lane_compact``
     - seeds 1 to 40
     - 8 to 12
     - 17,782 to 21,454
     - 74 of 78
   * - ``sova_top_compact``
     - seeds 1 to 40
     - 14 to 17
     - 54,957 to 61,094
     - 363 of 364

Every draw of a level gave the same notes, with its own marker count. Seed 1 of the partition:

.. code-block:: text

   note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   note: the deck ran on 36 of the die's 78 windows; --seed draws others
   note: 19828 markers lie in 10 rules that stock blocks break too, and are not judged

Seed 1 of the top:

.. code-block:: text

   note: the deck ran on 73 of the die's 364 windows; --seed draws others
   note: 57542 markers lie in 13 rules that stock blocks break too, and are not judged

The stock rules are those of the 1.3 levels and GATE.S.1, which the rule lists of release 1.3 above do not hold. The windows of partition seeds 11 and 15 hold no GATE.S.1 marker, and their notes give 9 rules.

``sova_lane_compact``, seeds 1 to 40 (``python3 runs/drc_windows.py --def build/sova_lane_compact/final.def DRAWS``):

.. code-block:: text

   seed 1: 36 windows, 36 first judged, 36 of 78 so far
   seed 2: 36 windows, 15 first judged, 51 of 78 so far
   seed 3: 36 windows, 7 first judged, 58 of 78 so far
   seed 4: 36 windows, 5 first judged, 63 of 78 so far
   seed 5: 36 windows, 1 first judged, 64 of 78 so far
   seed 6: 36 windows, 2 first judged, 66 of 78 so far
   seed 7: 36 windows, 2 first judged, 68 of 78 so far
   seed 8: 36 windows, 0 first judged, 68 of 78 so far
   seed 9: 36 windows, 1 first judged, 69 of 78 so far
   seed 10: 36 windows, 0 first judged, 69 of 78 so far
   seed 11: 36 windows, 1 first judged, 70 of 78 so far
   seed 12: 36 windows, 0 first judged, 70 of 78 so far
   seed 13: 36 windows, 1 first judged, 71 of 78 so far
   seed 14: 36 windows, 0 first judged, 71 of 78 so far
   seed 15: 36 windows, 0 first judged, 71 of 78 so far
   seed 16: 36 windows, 1 first judged, 72 of 78 so far
   seed 17: 36 windows, 0 first judged, 72 of 78 so far
   seed 18: 36 windows, 0 first judged, 72 of 78 so far
   seed 19: 36 windows, 0 first judged, 72 of 78 so far
   seed 20: 36 windows, 0 first judged, 72 of 78 so far
   seed 21: 36 windows, 0 first judged, 72 of 78 so far
   seed 22: 36 windows, 1 first judged, 73 of 78 so far
   seed 23: 36 windows, 0 first judged, 73 of 78 so far
   seed 24: 36 windows, 0 first judged, 73 of 78 so far
   seed 25: 36 windows, 0 first judged, 73 of 78 so far
   seed 26: 36 windows, 0 first judged, 73 of 78 so far
   seed 27: 36 windows, 0 first judged, 73 of 78 so far
   seed 28: 36 windows, 0 first judged, 73 of 78 so far
   seed 29: 36 windows, 0 first judged, 73 of 78 so far
   seed 30: 36 windows, 0 first judged, 73 of 78 so far
   seed 31: 36 windows, 0 first judged, 73 of 78 so far
   seed 32: 36 windows, 0 first judged, 73 of 78 so far
   seed 33: 36 windows, 1 first judged, 74 of 78 so far
   seed 34: 36 windows, 0 first judged, 74 of 78 so far
   seed 35: 36 windows, 0 first judged, 74 of 78 so far
   seed 36: 36 windows, 0 first judged, 74 of 78 so far
   seed 37: 36 windows, 0 first judged, 74 of 78 so far
   seed 38: 36 windows, 0 first judged, 74 of 78 so far
   seed 39: 36 windows, 0 first judged, 74 of 78 so far
   seed 40: 36 windows, 0 first judged, 74 of 78 so far

   seed of the draw that first judged each window ('.' none):
   r5    2  2  7  3  5 11  1  1  1  1  3  2  1
   r4    4  1  7  .  2  2  1  1  1  1  2  1  2
   r3    .  1  1 22  2  6  1  1  1  3  1  2  3
   r2    .  1  4  .  1 13  2  2  3  2  1  1  1
   r1    9  4 16 33  1  1  1  1  1  1  3  3  1
   r0    1  1  2  2  2  1  1  4  1  4  1  1  6
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12

   times each window was judged:
   r5   16 15 10 14 18  8 16 20 23 23 23 23 15
   r4    8 20  5  . 23  5 21 26 26 30 26 22 27
   r3    . 26 11  1 28  4 24 25 21 25 30 27 22
   r2    . 32  7  . 28  2 21 26 25 28 23 27 16
   r1    7 21  3  1 29  5 35 20 30 30 26 26 20
   r0   10 17 19 11 19 15 20 21 25 29 21 25 13
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12

   not judged: 4 of 78
   c0   r2 r3
   c3   r2 r4

The four windows that no partition draw judged lie wholly over the first and third survivor macros (x 2.16 to 10.52 um and 29.27 to 37.63 um, y 12.38 to 45.98 um). The window c3r3 between c3r2 and c3r4 came up once, in seed 22, and seeds 23 to 40 added one window.

``sova_top_compact``, seeds 1 to 40 (``python3 runs/drc_windows.py --def build/sova_top_compact/final.def DRAWS``):

.. code-block:: text

   die 273.888 x 123.120 um, 28 x 13 = 364 windows
   seed 1: 73 windows, 73 first judged, 73 of 364 so far
   seed 2: 73 windows, 41 first judged, 114 of 364 so far
   seed 3: 73 windows, 32 first judged, 146 of 364 so far
   seed 4: 73 windows, 30 first judged, 176 of 364 so far
   seed 5: 73 windows, 29 first judged, 205 of 364 so far
   seed 6: 73 windows, 20 first judged, 225 of 364 so far
   seed 7: 73 windows, 19 first judged, 244 of 364 so far
   seed 8: 73 windows, 10 first judged, 254 of 364 so far
   seed 9: 73 windows, 11 first judged, 265 of 364 so far
   seed 10: 73 windows, 13 first judged, 278 of 364 so far
   seed 11: 73 windows, 11 first judged, 289 of 364 so far
   seed 12: 73 windows, 10 first judged, 299 of 364 so far
   seed 13: 73 windows, 10 first judged, 309 of 364 so far
   seed 14: 73 windows, 6 first judged, 315 of 364 so far
   seed 15: 73 windows, 5 first judged, 320 of 364 so far
   seed 16: 73 windows, 5 first judged, 325 of 364 so far
   seed 17: 73 windows, 6 first judged, 331 of 364 so far
   seed 18: 73 windows, 3 first judged, 334 of 364 so far
   seed 19: 73 windows, 4 first judged, 338 of 364 so far
   seed 20: 73 windows, 4 first judged, 342 of 364 so far
   seed 21: 73 windows, 5 first judged, 347 of 364 so far
   seed 22: 73 windows, 2 first judged, 349 of 364 so far
   seed 23: 73 windows, 2 first judged, 351 of 364 so far
   seed 24: 73 windows, 3 first judged, 354 of 364 so far
   seed 25: 73 windows, 3 first judged, 357 of 364 so far
   seed 26: 73 windows, 0 first judged, 357 of 364 so far
   seed 27: 73 windows, 1 first judged, 358 of 364 so far
   seed 28: 73 windows, 2 first judged, 360 of 364 so far
   seed 29: 73 windows, 0 first judged, 360 of 364 so far
   seed 30: 73 windows, 0 first judged, 360 of 364 so far
   seed 31: 73 windows, 0 first judged, 360 of 364 so far
   seed 32: 73 windows, 1 first judged, 361 of 364 so far
   seed 33: 73 windows, 1 first judged, 362 of 364 so far
   seed 34: 73 windows, 0 first judged, 362 of 364 so far
   seed 35: 73 windows, 1 first judged, 363 of 364 so far
   seed 36: 73 windows, 0 first judged, 363 of 364 so far
   seed 37: 73 windows, 0 first judged, 363 of 364 so far
   seed 38: 73 windows, 0 first judged, 363 of 364 so far
   seed 39: 73 windows, 0 first judged, 363 of 364 so far
   seed 40: 73 windows, 0 first judged, 363 of 364 so far

   seed of the draw that first judged each window ('.' none):
   r12   7  7  4  4  7 10  1  4  6 15  5 20  2  1  1 16  7  1 10  3 12  2  5  2  5  3  1  2
   r11   1 15  7  6  6  1  1  9 16  4  7  1 17  1  1 21  8 10 10 19 12  7  2 13  2  2  3  3
   r10   4  3 12  1 19  3  1 23  7  3  9  6 13  1  1  2  9  1  1 21  2  2  7  2  2  2  3  4
   r9   17  1 16  1  3 13 32  2  3 19  4  7 35  1  1 10 13  6 20  3  5  9  5  1  5  7  6  1
   r8    1  4  1  3  5  9  4  5 11  7 14 11  1  1  1 13  2  4 18  9 20  2 22 10  5  2  5  1
   r7    5 10 11  2  5 12  8  1  2 10 12  7 25  1  1  4  2  3  2  3  1 13  4  3 13  8 11  1
   r6    3  6  2 14  5  5  8  3 11  4  1  4 10  1  1 17 11  1 20 24  3  3 25  4 11  6  1  2
   r5    3  3  5 10 17 16  6  1  1 19  8 14  1  1  1  3  5  6  1  2 11  3 13  5  1 22 13  1
   r4    1  5  4 23  2  8  5  4 18 21  4  9  5  1  1  6  1  6  6  2  5  4  1  8  7  2 12  4
   r3    9 14  1  7  1  7  2  3  8  6  4 28  2  1  1  4 16 11 15  3  3 24 18  7 10  4  5  5
   r2    7 17  1 27 17 11  3  5 28  1 12 33  4  1  1  1  3  3 25  4 21  1 14  4 10 15  8  1
   r1    2  4 11  4  1  2  2  6  5 12 12  2  9  1  1  9 13  6  1  6  8  3  4  2  5 21 14  5
   r0    2  2  3  2  2  6 24  9 12  1  5  6  1  2  1  1  2  4  1  6  7 10  .  5  1 15  2  3
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27

   times each window was judged:
   r12   7  7  8  2  7  9  5  8  7  3  3  2  6 39 37  3  3  5  5  6  3  5  7  4  7  7  3  8
   r11   9  4  5 10  5  6  6  5  2  7  7  9  3 40 40  2  3  8  8  4  9  5  5  4  7  5  9  9
   r10   9  7  3  5  4  5  5  5  7  4  5  2  4 40 40  2  3  6  8  4  7  2  8  8  4  8  7 11
   r9    4  6  4  3  6  5  2  5  7  4  5  7  2 40 40  2  2  2  4  7  4  6  6  5  4  5  5 17
   r8   13  7  6  7  2  4  6 10  3  8  4  4  9 40 40  8  3  5  5  2  3  6  4  4  4  4  5 12
   r7   11  7  4  7  3  3  9  6  6  2  5  8  3 40 40  9  8  2  7  5  7  6  7  5  2  5  4 14
   r6   12  6  6  6  5 10  6  5  7  9  2  4  4 40 40  5  6  6  2  1  9  2  4  9  7  6  8 12
   r5    3  5  4  6  1  6  4  6 11  2  4  7  7 40 40  6  7  2  3  4  6 10  6  8  9  3  4 11
   r4   10  7  7  4  5  7  9  4  3  5  9  6  6 40 40  4  4  6  7  6  8  4  7  7  2  2  4 14
   r3    5  5  8  4  8  9 13  4  6  8  6  2  6 40 40  4  5  4  3  7  9  2  7  6  7  7 11 10
   r2   12  5  4  5  4  4  8  5  4  8  4  2  7 40 40  8  5  4  1  7  3  6  3  5  7  3  6 19
   r1   13  4  9  7  5  4 12  6  8  4  2  8  3 40 40  3  3  8  4  4  4  5  8  8  6  1  6  6
   r0    8  5  8  5  3  1  3  5  3  5  7  5  7 11 22 12  3  7  5  5  6  4  .  7  5  5  5  4
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27

   not judged: 1 of 364
   c22  r0

Forty draws of the top judged 363 of its 364 windows. The one never judged, c22r0 (x 215.2 to 225.0 um, y 0 to 9.47 um), holds the south edge of ``u_lane3`` and the top's rows below it. In the partition's own frame it lies at x 42.4 to 52.2 um and y 0 to 7.3 um, below the macro row, whose partition windows the partition's draws judged. Seeds 26 to 40 added three windows. As at 1.3, the spine's two columns (c13 and c14) were judged in every draw at rows r1 to r11. The top's windows over the four partition instances were not mapped onto the partition's own windows.

Delivered top of release 1.5
----------------------------

The delivered 800 MHz top of release 1.5 (``sova_top_eco2``) has a new placement, with the edge strips closed during the timing-driven placement, so the 40 draws of the 1.3 delivered top above judged another layout. We drew the 1.5 layout in the build folder of the release run (clean clone of commit 377988b), whose final DEF equals that of the record run at c7aa148 byte for byte. Its GDS has SHA-256 eea6b6d9...bc00a8. Each draw was ``signoff run signoff/sova_top_eco2.toml --only drc --seed N -j 2`` with its own output folder, three or four at a time at a lower priority beside the compact top's draws, 15 to 20 minutes each. The die is 293.328 x 144.720 um, 30 x 15 = 450 windows, and each draw judged 90. Every drc item passed in every draw, with ``drc_violations`` at 0 and 67,187 to 76,490 markers in 12 stock rules, which are not judged. Seed 37 judged the last window, and the draws stopped there. Placed by their V1 to V8 vias alone, all 3,330 cuts fell in the same window as the script put them.

``sova_top_eco2`` of release 1.5, seeds 1 to 37 (``python3 runs/drc_windows.py --def build/sova_top_eco2/final.def DRAWS``):

.. code-block:: text

   die 293.328 x 144.720 um, 30 x 15 = 450 windows
   seed 1: 90 windows, 90 first judged, 90 of 450 so far
   seed 2: 90 windows, 56 first judged, 146 of 450 so far
   seed 3: 90 windows, 43 first judged, 189 of 450 so far
   seed 4: 90 windows, 40 first judged, 229 of 450 so far
   seed 5: 90 windows, 33 first judged, 262 of 450 so far
   seed 6: 90 windows, 26 first judged, 288 of 450 so far
   seed 7: 90 windows, 21 first judged, 309 of 450 so far
   seed 8: 90 windows, 11 first judged, 320 of 450 so far
   seed 9: 90 windows, 17 first judged, 337 of 450 so far
   seed 10: 90 windows, 16 first judged, 353 of 450 so far
   seed 11: 90 windows, 12 first judged, 365 of 450 so far
   seed 12: 90 windows, 15 first judged, 380 of 450 so far
   seed 13: 90 windows, 13 first judged, 393 of 450 so far
   seed 14: 90 windows, 8 first judged, 401 of 450 so far
   seed 15: 90 windows, 4 first judged, 405 of 450 so far
   seed 16: 90 windows, 5 first judged, 410 of 450 so far
   seed 17: 90 windows, 7 first judged, 417 of 450 so far
   seed 18: 90 windows, 6 first judged, 423 of 450 so far
   seed 19: 90 windows, 5 first judged, 428 of 450 so far
   seed 20: 90 windows, 3 first judged, 431 of 450 so far
   seed 21: 90 windows, 6 first judged, 437 of 450 so far
   seed 22: 90 windows, 1 first judged, 438 of 450 so far
   seed 23: 90 windows, 2 first judged, 440 of 450 so far
   seed 24: 90 windows, 2 first judged, 442 of 450 so far
   seed 25: 90 windows, 3 first judged, 445 of 450 so far
   seed 26: 90 windows, 0 first judged, 445 of 450 so far
   seed 27: 90 windows, 1 first judged, 446 of 450 so far
   seed 28: 90 windows, 0 first judged, 446 of 450 so far
   seed 29: 90 windows, 0 first judged, 446 of 450 so far
   seed 30: 90 windows, 1 first judged, 447 of 450 so far
   seed 31: 90 windows, 0 first judged, 447 of 450 so far
   seed 32: 90 windows, 1 first judged, 448 of 450 so far
   seed 33: 90 windows, 1 first judged, 449 of 450 so far
   seed 34: 90 windows, 0 first judged, 449 of 450 so far
   seed 35: 90 windows, 1 first judged, 450 of 450 so far
   seed 36: 90 windows, 0 first judged, 450 of 450 so far
   seed 37: 90 windows, 0 first judged, 450 of 450 so far

   seed of the draw that first judged each window ('.' none):
   r14   2  2  2 13  7 10  9  6  2 10  8  2  4  9  1  1  2 21 12  2  5  1  6 17 11  1  6  6  1 11
   r13   3 11  3  9  1  3  1  1  9 10  2  2 13 18  1  1 17  9  2  6 11  2 21  2  2 12  7  1 12  1
   r12   7  7  4  4  7  3  1  4  6 15  5 20  2  1  1  1  7  1 10  3 12  2  5  2  5  3  1  2  3  4
   r11   1 15  7  5  6  1  1  9 16  4  7  1 17  4  1  1  8 10 10 14 12  7  7 13  2  2  3  3 16  4
   r10   4  3 12  1 19  3  1 23  7  3  9  6 13  1  1  1  9  1  1 21  2  2  7  2  2  2  3  4  4  1
   r9   17  1 16  4  3 13 32  2  3 19  4  7 35  1  1  1 13  6 12  3  5  9  5  1  5  7  6  1  1  3
   r8    1  4  1  3  5  9  4  5 11  3 14 10  1  1  1  1  2  4 18  9 20  2  4 10  5  2  5  1  4  2
   r7    5 10 11  2  5 12  8  1  2 10 12  7 25  1  1  1  4  3  2  3  1 13  4  3 13  8  3  1  6  1
   r6    3  6  2 14  5  5  3  3 11  4  1  4 10 21  1  1 11  1 20  4  3  3 22  4 11  6  1  2  2  7
   r5    3  3  3 10 17 16  6  1  1 19  8 14  1  6  1  1  5  6  1  2 11  3 13  5  1 18 13  1  6  2
   r4    1  5  4 23  2  8  5  4 18 21  4  9  5 30  1  1 14  6  6  2  5  4  1  8  7  2 12  4  7  3
   r3    9  7  1  7  1  7  2  3  8  6  4 18  2 10  1  1 16 11 15  3  3 24 18  3  9  4  5 19 13  1
   r2    3 17  1 27 17 25  3  5  8  1 12 33  4  5  1  1  3  3 25  4 10  1 14  4 10 15  8  4 14 13
   r1    2  4 11  4  1  2  2  6  5 12 12  5  9  6  1  2 13  6  1  6  5  3  4  2  5 21 14  5  2  1
   r0    2  2  3  2  2  6 24  9 12  1  5  6  1  2  9  1  2  4  1  8  5 10 12  5  1  4  2 19  2  1
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   times each window was judged:
   r14   8  3  8  9  5  8  5  8  6  5  5  3  6  3 22 20  7  2  5  8  6  4  3  7  6  2  7 11  7  8
   r13   8  3  9  3  5  8  9  5  4  3  5  9  1  4 35 34  8  5  5  3  3  5  5  9  4  3  9  4  4 12
   r12   6  6  8  2  7 11  5  7  6  3  3  2  6  5 37 37  4  6  5  5  3  5  7  3  7 10  3  4  3  6
   r11   7  4  4 10  5  4  7  4  1  6  7  9  3  1 37 37  4  8  8  5  8  5  7  4  6  5  9  3  5 14
   r10   9  7  2  6  3  5  6  4  7  4  5  3  5  7 37 37  3  6  8  4  7  2  7  9  4  9  6  5  6  7
   r9    5  7  4  3  5  5  2  5  7  4  4  7  2  7 37 37  2  3  5  7  2  5  6  4  4  5  5  7  4 14
   r8   11  7  7  8  2  4  6  8  3  7  4  4  9  6 37 37  4  5  4  1  4  6  3  4  4  6  5  5  8 15
   r7    8  6  3  7  2  3  9  5  5  3  4  7  2  6 37 37  5  2  7  5  6  6  7  7  2  5  5  7  7 13
   r6   12  5  6  6  5 10  7  5  7  8  3  4  4  2 37 37  5  5  2  3  9  2  5  8  7  6  7  7  4 12
   r5    5  4  4  5  1  6  4  6 11  2  4  6  7  8 37 37  6  1  3  3  5 10  8  7  9  3  4  8  7  9
   r4    9  7  7  4  8  6  8  4  3  4  9  7  5  2 37 37  3  4  8  6  7  5  7  7  3  2  5  9  4 10
   r3    5  7  7  4  9  8 12  4  6  8  6  4  5  2 37 37  5  5  3  7  9  2  7  7  9  6  9  2  3  8
   r2   11  5  4  5  4  3  7  5  4  9  3  1  7  7 37 37  5  4  1  7  4  6  2  4  7  3  7  8  4  8
   r1   11  4  9  8  5  3 12  5  6  4  2  7  3  2 16 18  2  7  4  4  6  5  8  8  6  2  7  4  5 14
   r0    8  5  7  6  2  1  2  6  4  5  7  5  9  6  8 15  3  7  5  4  6  3  1  7  6  6  5  2  8  9
        c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29

   not judged: 0 of 450

Every window of the 1.5 delivered top was judged, with no marker. The 1.5 partitions of both grades and the 900 MHz top of 1.5 got only the draws of their sign-off runs.

