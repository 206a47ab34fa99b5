ECO 1: counter clear on the released top
========================================

Release 1.1 adds the clearing counter snapshot (Counter clear) as an ECO on the released top. The change is ``eco/counter_clear.patch`` on a copy of the 1.0 sources, and ``flow/sova_top/eco1.tcl`` edits the database of the 1.0 post-route ECO stage (``build/sova_top/eco.odb``, commit ce42a35's layout). The partitions are not touched.

Synthesized difference
----------------------

``make synth-eco1`` synthesizes the patched spine with the 1.0 script and settings. The patch as first written, with ``sym_rst_n`` in ``counter_clear``, synthesized to 60 more cells than 1.0. The patch as released, without it (What failed on the way, run 5), synthesizes to 10 more, two of them the new registers ``snapshot.clear_pending`` and ``snapshot.held_clear``:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - RVT
     - LVT
     - SLVT
     - cell area (um2)
   * - 1.0 (``synth-top``)
     - 7,465
     - 1,515
     - 6,664
     - 566
     - 235
     - 1,009.52
   * - patch as first written
     - 7,525
     - 1,517
     - 6,524
     - 752
     - 249
     - 1,011.75
   * - patch as released (``synth-eco1``)
     - 7,475
     - 1,517
     - 6,552
     - 708
     - 215
     - 1,010.04

Synthesis folds the clear into each counter byte's reset gating, rebuilding those gates, so the count moves little. The threshold mix moves by some hundred cells because each run maps the whole spine afresh, which an ECO does not do.

Ceilings
--------

The ceilings in ``signoff/sova_top_eco1.toml`` come from the difference of the patch as first written, 60 cells. They were written into the configuration while the script was being developed, after its first complete runs (What failed on the way):

- ``cells_added`` at most 120, twice the difference. An ECO cannot fold the clear into the existing gates the way synthesis does without removing cells, which the frozen placement forbids, so it may need more gates, and the repair may buffer the new nets.
- ``nets_rerouted`` at most 240, four nets per cell of the difference: the new net that each added cell drives, and up to three existing nets whose pins change because a new cell reads them or takes one of their loads.

They were not changed after those runs. The released patch's difference of 10 cells would give 20 and 40, which an additive ECO of this change cannot meet: it needs one gate for each of the 25 reset nets that reach the counters, besides the new registers and their logic.

What the ECO did
----------------

The script found the snapshot strobe as the one gate in the fan-in of ``snapshot.snapshot_pending`` with an input on ``hwdata[1]`` (``_08344_``, an AND2 with the ``CONTROL`` write decode), checked that it also reaches ``registers.hrdata[1]``, and widened it with an OR of ``hwdata[1]`` and ``hwdata[2]`` at that input. It walked each pair's reset tree from ``pair[p].delayed_reset_n`` and moved 336 gate inputs (82, 85, 85 and 84 in pairs 0 to 3) that reach only that pair's counters onto 25 new nets, one per tree net. One gate of pair 3 (the AND of ``valid`` and the reset feeding both the output station's valid bit and a counter) was cloned for the counters.

.. list-table::
   :header-rows: 1

   * - part
     - cells added
   * - clear strobe, widened snapshot strobe, ``clear_pending`` and ``held_clear`` with their next-state logic
     - 14 (2 of them scan flip-flops)
   * - ``counter_clear`` and its complement
     - 3
   * - reset tree nets of the counters (9 with the reset level, 16 with the run level)
     - 25
   * - cloned reset gate
     - 1
   * - copy-cycle event into bit 0 of each counter's low byte (restart, event and OR)
     - 20
   * - buffers added by the repair
     - 2
   * - total
     - 65

No released cell was removed, resized or moved. The two new flip-flops joined the ``fab_clk`` chain after ``commit.held_taps[24]``, whose chain grew from 566 to 568 flops, and take their clock from ``clknet_leaf_10_fab_clk``. The other seven chains kept their lengths (2,469, 2,469, 1,836, 1,836, 1,836, 1,836 and 1,835). The stage's own report (``build/sova_top_eco1/reports/eco1.rpt``):

.. code-block:: text

   cells added        65
   cells removed       0
   cells resized       0
   cells moved         0
   nets rerouted     127

   corner timing   setup_wns    setup_tns   hold_wns
   SS     before        70.9          0.0       42.8
   SS     after         71.5          0.0       26.9
   FF     before       458.5          0.0       14.6
   FF     after        457.6          0.0       11.6

   pins over a slew, capacitance or fanout limit: 0 before, 0 after
   router violations after the ECO: 0

The stage's timing uses the router's extraction, which reads about 15% more capacitance than sign-off's (tools/README.rst). Its worst setup path at SS is the 1.0 one, ``u_lane0/det_llr[23]`` into ``pair[0].scaling.llr[16]``. Its worst hold path at FF is new: ``fab_rst_n`` into the D pin of ``snapshot.clear_pending`` at +11.6 ps.

Sign-off
--------

In the 1.1 record run (make signoff with ``--record`` at commit 9c73272, 21:06 to 22:14 UTC, from a clean clone) the ECO ran on that run's own rebuild of the 1.0 top and gave the figures above to the last digit. Sign-off of ``signoff/sova_top_eco1.toml`` then passed 30 checks (``runs/sova_top_eco1_signoff.txt``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  crossings    9 of 9 items passed, 78 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sova_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top (``sova_top``)
     - ECO top (``sova_top_eco1``)
   * - setup WNS, functional, SS
     - +84.8 ps
     - +85.2 ps
   * - hold WNS, functional, FF
     - +13.4 ps
     - +10.5 ps (``fab_rst_n`` to ``snapshot.clear_pending``)
   * - setup WNS, shift, SS
     - +7.40 ns
     - +7.40 ns
   * - synthesized, placed cells
     - 7,465, 8,340
     - 7,475, 8,405
   * - cell area
     - 1,221.4 um2
     - 1,228.1 um2
   * - power (workload run)
     - 95.76 mW
     - 95.77 mW
   * - static IR drop, VDD and VSS
     - 1.518%, 1.609%
     - 1.518%, 1.609%
   * - frozen: ports, pins, pin order, outline, placement
     -
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 65, 0, 0, 0 (ceiling 120 added)
   * - nets rerouted
     -
     - 138 (ceiling 240)
   * - mutants caught, all, control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (510 of 510), 100% (189 of 189)

Sign-off counts 138 nets rerouted where the stage counts 127. The stage counts the nets whose pins changed or whose cells were added, and sign-off compares the wires with the start database; the eleven nets between the two counts were not traced. The new worst hold path at FF is the fab reset port into the new ``clear_pending`` register, 10.5 ps above zero, against the 8 ps of hold uncertainty already in the figure. Its crossing entry held the new ``held_clear`` bit as qualified data into 288 counter registers, and the frozen check found no released cell moved or removed. The mutant draw of the patched RTL holds no mutant in the clearing logic (``tb/README.rst``).

The own checks of the same run passed 20 of 20 on the partition and the delivered top, among them scan shift through all eight chains (chain 0 with 568 flops), flat timing (setup +44.6 ps, hold +10.3 ps at FF, ``fab_clk`` hold +10.8 ps at FF), the four-state reset check on the patched RTL, the crossing check and the counter unit bench.

What failed on the way
----------------------

The script's first runs on the same start database, before the commit that added it, each changed the script.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - 1
     - stopped at the strobe query
     - The database keeps the escapes of bus indices in names (``registers.hrdata\[1\]``), so the query for ``hrdata[1]`` found nothing. The queries now compare names with the escapes removed.
   * - 2
     - stopped at placement
     - ``clear_pending`` connects only to other new cells, so it had no placed neighbour to start from. New cells are now placed in passes.
   * - 3
     - 73 cells added, 88 removed, 967 resized, 11 moved, 2,322 nets rerouted, setup +66.7 ps, one fanout of 26
     - The repair ran on estimated parasitics for every net, read 118 setup violations that the extracted layout does not have, and rebuilt buffer chains across the spine. The released nets now keep their extracted parasitics, and every released cell is held from the repair. The new flip-flops had joined a clock leaf of 24 loads; they now go on the nearest leaf with room.
   * - 4
     - stopped at the first edit
     - Holding the released cells through the timer before the edits also locked their pins against the edits. They are now held in the database after the edits, for the repair alone.
   * - 5
     - 64 cells added, none removed, setup -167.9 ps at SS
     - The clear took ``sym_rst_n`` from its port (500 ps input delay) into every counter's reset logic. The patch now leaves the sym reset out of ``counter_clear``: a clear in the first reset cycle is followed by the counters' own reset one station later, before any copy, so no read can tell the difference.
   * - 6
     - 65 cells added, every check of the stage passed
     - none
   * - first sign-off of run 6
     - 25 checks passed; bench, coverage, mutants and gatesim failed, and levels
     - The patch held the RTL alone, and the 1.0 bench writes ``CONTROL[2]`` as a reserved bit and expects no snapshot. The patch now holds the 1.1 bench. The levels check failed because that working build's partition run was older than its partition GDS; a clean build runs the partition first.

A netlist written from run 6 could not be read by sign-off's tools, because each new cell and its output net had the same name. Nets of new cells now end in ``_out``, which changed no cell or wire.

On the top of release 1.2
-------------------------

Release 1.2 rebuilt the top by its unchanged scripts around the new partition, and ``make eco1`` ran the unchanged ECO script on that top's post-route ECO database. In the 1.2 record run (make signoff with ``--record`` at commit 87c1c99) its report read as follows, and the ECO's sign-off passed with the same ceilings and ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - figure
     - on the 1.1 top
     - on the 1.2 top
   * - cells added, removed, resized, moved (sign-off)
     - 65, 0, 0, 0
     - 68, 0, 0, 0
   * - nets rerouted, stage report and sign-off
     - 127, 138
     - 131, 142
   * - setup at SS before and after the ECO (stage report)
     - +70.9 ps, +71.5 ps
     - +131.9 ps, +75.8 ps
   * - hold at FF before and after the ECO (stage report)
     - +14.6 ps, +11.6 ps
     - +13.8 ps, +14.1 ps
   * - setup at SS and hold at FF in the ECO's sign-off
     - +85.2 ps, +10.5 ps
     - +117.5 ps, +12.9 ps

Three more cells went in on the 1.2 top than on the 1.1 top, since the counters' reset tree that the clear takes over came out of the top's new synthesis and placement a little different. The ECO's new paths into the counters' clear are now the top's worst setup paths: the stage's own timing reads them at +75.8 ps on estimated parasitics of the new nets, and sign-off at +117.5 ps on the extraction.
