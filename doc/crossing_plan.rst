Crossing plan
=============

Every copy of ``sova_lane`` has its pins on the edge that faces the spine, so each pair takes the same path through the top: in at a west port, across the west partition of its row to the spine's input station, into the partition, back out to the spine's LLR scaling and output station, and across the east partition of its row to an east port. The two long buses of each pair therefore cross a partner partition, and everything else stays in the spine.

Partitions route on M1 to M5 and carry nothing above M5, which leaves M6 and M7 for the top over them. We keep M7 for the north-south wiring of the spine and give the crossings M6, which runs east-west. M8 and M9 carry the power mesh.

A crossing may also run its long leg beside the partition that it crosses, in the channel between the two partitions of its side or in the edge strip between its row and the die edge. The router of release 1.0 took part of the crossing bits there, and the top of release 1.2, routed again by the same scripts around the new partition, took about as many (section Results). A functional ECO routes only the nets that it changes, so these legs stay and are part of the plan. Beside a partition the top has every layer up to M7. A leg there runs east-west on M4 or M6 and changes track on M5 or M7. M1 to M3 are not allowed beside a partition, because a leg of 130 um without a repeater needs the lower resistance of M4 and above (M2 and M3 have 1.8 to 2.3 times the resistance per um of M4 in the platform's RC settings).

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from
     - to
     - route
     - layer over partitions
     - stations
   * - ``rx<p>``
     - 12
     - west port
     - spine input station
     - over or beside the west partition of the row (``u_lane0`` for pairs 0 and 1, ``u_lane2`` for pairs 2 and 3)
     - M6
     - one, in the spine
   * - ``dec<p>``
     - 26
     - spine output station
     - east port
     - over or beside the east partition of the row (``u_lane1`` for pairs 0 and 1, ``u_lane3`` for pairs 2 and 3)
     - M6
     - one, in the spine
   * - ``det`` of each partition
     - 31
     - partition pins
     - spine LLR scaling
     - spine only
     - none
     - none, registered at both ends
   * - configuration
     - 24 and reset
     - spine configuration registers
     - partition pins
     - spine only
     - none
     - none, registered at both ends

Each crossing is about 130 um of unrepeated wire, since neither the partitions nor the channels and edge strips have rows. The port buffer in the west strip drives a sample crossing, and a buffer after the output station drives a soft-bit crossing. Between the output station and the partition's ``det`` pins lies the LLR scaling register, so a soft-bit bus passes two registers on its way from the partition to the port, and a sample bus one. These registers are part of the latency budget in the implementation plan.

No bus passes through a partition, so the partition has no feedthrough ports. Its ports are those of Interface, section Partition ``sova_lane``, and each is registered inside the partition.

Regions
-------

The top divides into the regions below. Each is found from the top's DEF: the partitions' placement with the size of the partition's abstract, the die area, and the rows.

- The west strip runs from the die's west edge to the west partitions and holds the buffers of the sample ports. The east strip runs from the east partitions to the die's east edge and holds those of the soft-bit ports.
- The spine lies between the west and the east column of partitions.
- Over a partition means inside its outline.
- The channel of a side lies between the south and the north partition of that column, across the column's width.
- The north edge strip of a side lies between the north partition and the die's north edge, and the south edge strip between the south partition and the die's south edge, across the column's width.

Every row of the top must lie in a strip or in the spine. A region beside a partition reaches 1 um into the partition, so the wires to its pins, which are M4 bars on its edge, count as beside it.

A crossing bus may use its port strip, the partition that it crosses, the channel of that side, the edge strip that its row borders, and the spine. The spine nets of every bus, and the ``det``, configuration and reset nets of every partition, must stay in the spine.

.. list-table::
   :header-rows: 1

   * - bus
     - port strip
     - over
     - channel
     - edge strip
   * - ``rx0``, ``rx1``
     - west
     - ``u_lane0``
     - west
     - north, west
   * - ``rx2``, ``rx3``
     - west
     - ``u_lane2``
     - west
     - south, west
   * - ``dec0``, ``dec1``
     - east
     - ``u_lane1``
     - east
     - north, east
   * - ``dec2``, ``dec3``
     - east
     - ``u_lane3``
     - east
     - south, east
   * - ``det<p>``, ``cfg<p>``, ``rst<p>``
     - none
     - none
     - none
     - none

Check table
-----------

The crossing check reads the table below and holds the routed top to it. For each row it traces the top's netlist from every port bit that matches ``ports`` and counts the registers on the way to the partition pins. The crossing nets of a bus run from its port to the first register, and its spine nets from that register to the partition pins.

Every wire and via of a crossing net must lie in a region that the row allows, on a layer that the row gives for that region. The columns give the layers over the partition named in ``over`` (``layers over``), in the port strip, channel and edge strip beside that partition (``strip``, ``channel``, ``edge``) and in the spine (``spine``). A region marked ``none`` is not allowed. The spine nets, and the nets of rows without ports, must lie in the spine on the layers in ``spine``. A via is judged on both of its metal layers at its place. A fault names the net, the layer, the wire's end points or the via's place, and the region where it breaks the row.

The check also prints, for each bus, where each bit runs its longest straight wire, and for each channel and edge strip, how many tracks of each east-west layer that the table allows there the crossing bits and other wiring take. Finally it reads the partition's own DEF, where no input may reach an output through logic alone. It fails on a file that it cannot read, on a DEF section whose statement count is off, on a line or routing word that it does not know, and on a row of this table that it cannot read.

.. csv-table::
   :header: "bus", "ports", "partition pins", "registers", "over", "layers over", "strip", "channel", "edge", "spine", "feedthrough ports"

   "rx0", "rx0_*", "u_lane0/smp_*", "1", "u_lane0", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rx1", "rx1_*", "u_lane1/smp_*", "1", "u_lane0", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rx2", "rx2_*", "u_lane2/smp_*", "1", "u_lane2", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rx3", "rx3_*", "u_lane3/smp_*", "1", "u_lane2", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "dec0", "dec0_*", "u_lane0/det_*", "2", "u_lane1", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "dec1", "dec1_*", "u_lane1/det_*", "2", "u_lane1", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "dec2", "dec2_*", "u_lane2/det_*", "2", "u_lane3", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "dec3", "dec3_*", "u_lane3/det_*", "2", "u_lane3", "M6", "M1 M2 M3 M4 M5 M6 M7", "M4 M5 M6 M7", "M4 M5 M6 M7", "M1 M2 M3 M4 M5 M6 M7", "none"
   "det0", "", "u_lane0/det_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "det1", "", "u_lane1/det_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "det2", "", "u_lane2/det_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "det3", "", "u_lane3/det_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "cfg0", "", "u_lane0/cfg_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "cfg1", "", "u_lane1/cfg_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "cfg2", "", "u_lane2/cfg_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "cfg3", "", "u_lane3/cfg_*", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rst0", "", "u_lane0/rst_n", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rst1", "", "u_lane1/rst_n", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rst2", "", "u_lane2/rst_n", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"
   "rst3", "", "u_lane3/rst_n", "none", "none", "none", "none", "none", "none", "M1 M2 M3 M4 M5 M6 M7", "none"

Results
-------

We ran the crossing check of commit 30691fa (``make crossing-check``) on copies of the layouts of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC): the routed top ``final.def``, the routed partition ``final.def`` and the partition's abstract of that run's build. It passed every row. The check that ran inside that run, the version before commit 30691fa, judged only the wire over a partition and passed as well. On its broken case (``make crossing-check-bad``) the check of commit 30691fa failed on every item that the target expects.

In the 1.1 record run (make signoff with ``--record`` at commit 9c73272, 21:06 to 22:14 UTC) the same check ran inside ``make own-checks`` on the delivered top, the layout of the counter clear ECO, and passed every row with the figures below. The ECO routed only the nets that it changed in the spine and moved no crossing net, so every row reads as on release 1.0.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - regions of its crossing nets
     - registers between port and pins
     - crossing and spine nets
     - bits whose long leg runs beside the partition
   * - ``rx0``
     - 12
     - west strip, over ``u_lane0``, west channel, spine
     - ``pair[0].input_station``
     - 50, 24
     - 2 in the west channel (1 on M6, 1 on M4)
   * - ``rx1``
     - 12
     - west strip, over ``u_lane0``, west north edge strip, spine
     - ``pair[1].input_station``
     - 48, 24
     - 4 in the west north edge strip (3 on M6, 1 on M4)
   * - ``rx2``
     - 12
     - west strip, over ``u_lane2``, west channel, west south edge strip, spine
     - ``pair[2].input_station``
     - 51, 24
     - 4 in the west south edge strip (2 on M6, 2 on M4), 1 in the west channel on M6
   * - ``rx3``
     - 12
     - west strip, over ``u_lane2``, west channel, spine
     - ``pair[3].input_station``
     - 48, 24
     - 6 in the west channel (4 on M6, 2 on M4)
   * - ``dec0``
     - 26
     - spine, over ``u_lane1``, east channel, east strip
     - ``pair[0].output_station``, ``pair[0].scaling``
     - 121, 764
     - 4 in the east channel (3 on M6, 1 on M4)
   * - ``dec1``
     - 26
     - spine, over ``u_lane1``, east north edge strip, east strip
     - ``pair[1].output_station``, ``pair[1].scaling``
     - 106, 766
     - 8 in the east north edge strip (4 on M6, 4 on M4)
   * - ``dec2``
     - 26
     - spine, over ``u_lane3``, east south edge strip, east strip
     - ``pair[2].output_station``, ``pair[2].scaling``
     - 123, 757
     - 8 in the east south edge strip (5 on M6, 3 on M4)
   * - ``dec3``
     - 26
     - spine, over ``u_lane3``, east channel, east strip
     - ``pair[3].output_station``, ``pair[3].scaling``
     - 115, 763
     - 5 in the east channel (2 on M6, 3 on M4)

Every crossing net keeps to the regions of its bus and to their layers. 110 of the 152 crossing bits run their long leg over the crossed partition on M6. The other 42 run it beside the partition, 18 in a channel and 24 in an edge strip, 25 of them on M6 and 17 on M4. No crossing net runs over a partition on a layer other than M6, over a partition that it does not cross, or on M1 to M3 beside a partition.

In the 1.2 record run (make signoff with ``--record`` at commit 87c1c99) the check ran on the delivered top of release 1.2, which was placed and routed again by the same scripts around the new partition, and passed every row. Its long legs:

.. list-table::
   :header-rows: 1

   * - bus
     - over the crossed partition, on M6
     - beside the partition
   * - ``rx0``
     - 8
     - 4 in the west channel (3 on M6, 1 on M4)
   * - ``rx1``
     - 8
     - 4 in the west north edge strip (3 on M6, 1 on M4)
   * - ``rx2``
     - 11
     - 1 in the west channel on M6
   * - ``rx3``
     - 2
     - 6 in the west south edge strip (2 on M6, 4 on M4), 4 in the west channel (3 on M6, 1 on M4)
   * - ``dec0``
     - 22
     - 4 in the east channel (3 on M6, 1 on M4)
   * - ``dec1``
     - 19
     - 7 in the east north edge strip (4 on M6, 3 on M4)
   * - ``dec2``
     - 18
     - 8 in the east south edge strip (4 on M6, 4 on M4)
   * - ``dec3``
     - 17
     - 9 in the east channel (6 on M6, 3 on M4)

105 of the 152 bits run their long leg over the crossed partition and 47 beside it (22 in a channel, 25 in an edge strip, 29 on M6 and 18 on M4), against 110 and 42 in 1.1. ``rx3`` now runs ten of its twelve bits beside ``u_lane2``, which the plan allows. The track counts below are those of 1.1 and were not counted again.

The channels and edge strips keep most of their tracks free. The table counts the tracks of each layer whose centre line lies between the outlines, from the top's TRACKS, and a track as taken when a wire of that layer runs east-west along it there. No other signal or supply wire runs east-west on M4 or M6 in these regions, so every track that the crossing bits leave is free.

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - M4 tracks
     - M4 tracks taken
     - M6 tracks
     - M6 tracks taken
   * - west channel
     - 3.78
     - 78
     - 5
     - 59
     - 6
   * - west north edge strip
     - 3.78
     - 78
     - 2
     - 59
     - 3
   * - west south edge strip
     - 2.16
     - 45
     - 2
     - 34
     - 2
   * - east channel
     - 3.78
     - 78
     - 4
     - 59
     - 5
   * - east north edge strip
     - 3.78
     - 78
     - 4
     - 59
     - 5
   * - east south edge strip
     - 2.16
     - 45
     - 6
     - 34
     - 6

Every other row passed as planned:

- The ``det``, ``cfg`` and ``rst_n`` nets of all four partitions (31, 24 and 1 per partition) stay in the spine.
- The partition has 78 ports in its routed DEF. No input reaches an output through logic alone, and every port is one that the plan names, so it has no feedthrough port.
- The M7 jogs over the partitions that the layouts before commit b566586 had are gone, because M7 is blocked there.

Notes on these figures:

- A bus's crossing nets run from the port to the first register, and its spine nets from that register to the partition's pins. The spine nets of a ``dec<p>`` bus hold the LLR scaling logic and, since commit 30691fa, the nets between the output station and the scaling register, which the earlier check did not judge.
- Beside a partition M5 and M7 carry only short track changes of these legs. A probe with the check's own DEF reader on the same layouts (not committed) found none longer than 0.3 um, M7 on three ``dec1`` and ``dec2`` bits in the east edge strips and M5 on ``rx1``, ``rx3``, ``dec1`` and ``dec2`` bits.
- In the placed netlist every crossing net that the placement lists is driven by a buffer: a BUFx6f to BUFx12 on the 48 sample bits (BUFx10 on 46) and a BUFx3 to BUFx10 on the 104 soft-bit bits (BUFx10 on 90). The wire itself has no repeater.

What the check does not judge:

- Wires are judged by their centre lines and patches, not by their drawn width, and a wire up to 1 um inside a partition counts as beside it.
- The regions assume two columns of two partitions. Another floorplan makes the check fail rather than be judged.
- The tracks are counted on M4 and M6 alone. M5 and M7 run north-south across the channels and edge strips and are not counted there.
