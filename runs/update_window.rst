Choice of the update window
===========================

The plan sizes the partition at 22,000 cells with ``U = 16`` and accepts ``U`` from 12 to 24. We synthesized ``sova_lane`` at SS with the committed synthesis script at four values of ``U``, changing only the default of ``UPDATE_WINDOW`` in a scratch copy of the RTL at commit 4b02e33.

.. list-table::
   :header-rows: 1

   * - ``U``
     - cells
     - registers
     - area with macros (um2)
     - slack by the synthesis estimate (ps)
   * - 12
     - 19,676
     - 3,180
     - 3,721.8
     - +8
   * - 16
     - 19,890
     - 3,260
     - 3,755.2
     - +5
   * - 20
     - 20,655
     - 3,292
     - 3,842.7
     - +2
   * - 24
     - 20,568
     - 3,374
     - 3,869.2
     - +3

No value reaches 22,000. ``U = 20`` comes nearest, and it is the built value from commit 4760820 on. Note that ``U = 24`` has more registers and area but 87 fewer cells, which is within the spread that synthesis gives for small changes, so the two are practically tied. The reliability logic grows by about 100 cells per symbol of window, while the branch-metric unit and the ACS (about 11,000 cells) do not change with ``U``.

The latency moved from 67 to 71 cycles, exactly one cycle per symbol of window, which is 67 at the planned window. The bench passed at both values with a latency spread of 0.
