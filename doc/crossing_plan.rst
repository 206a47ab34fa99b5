Crossing plan
=============

Every copy of ``sova_lane`` has its pins on the edge that faces the spine, so each pair takes the same path through the top: in at a west port, across the west partition of its row to the spine's input station, into the partition, back out to the spine's LLR scaling and output station, and across the east partition of its row to an east port. The two long buses of each pair therefore cross a partner partition, and everything else stays in the spine.

Partitions route on M1 to M5 and carry nothing above M5, which leaves M6 and M7 for the top over them. We keep M7 for the north-south wiring of the spine and give the crossings M6, which runs east-west. M8 and M9 carry the power mesh.

A crossing may also run its long leg beside the partition that it crosses, in the channel between the two partitions of its side or in the edge strip between its row and the die edge. The router of release 1.0 took part of the crossing bits there (section Results). That top is frozen, and a later functional ECO routes only the nets that it changes, so these legs stay and are part of the plan. Beside a partition the top has every layer up to M7. A leg there runs east-west on M4 or M6 and changes track on M5 or M7. M1 to M3 are not allowed beside a partition, because a leg of 130 um without a repeater needs the lower resistance of M4 and above (M2 and M3 have 1.8 to 2.3 times the resistance per um of M4 in the platform's RC settings).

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

We ran the crossing check (``checks/crossing_check.py`` with the table above, as ``make crossing-check`` runs it) on copies of the layouts of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC): the routed top ``final.def`` and the routed partition ``final.def`` of that run's build. It passed every row, as it did inside that run. Alongside it, a probe with the check's own DEF reader (not committed) measured where each crossing bit runs its longest straight wire, which the check does not judge.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - crossed partition
     - layers over it
     - registers between port and pins
     - crossing and spine nets
     - bits whose long leg runs beside the partition
   * - ``rx0``
     - 12
     - ``u_lane0``
     - M6
     - ``pair[0].input_station``
     - 50, 24
     - 2 in the channel (1 on M6, 1 on M4)
   * - ``rx1``
     - 12
     - ``u_lane0``
     - M6
     - ``pair[1].input_station``
     - 48, 24
     - 4 north of the row (3 on M6, 1 on M4)
   * - ``rx2``
     - 12
     - ``u_lane2``
     - M6
     - ``pair[2].input_station``
     - 51, 24
     - 4 south of the row (2 on M6, 2 on M4), 1 in the channel on M6
   * - ``rx3``
     - 12
     - ``u_lane2``
     - M6
     - ``pair[3].input_station``
     - 48, 24
     - 6 in the channel (4 on M6, 2 on M4)
   * - ``dec0``
     - 26
     - ``u_lane1``
     - M6
     - ``pair[0].output_station``, ``pair[0].scaling``
     - 121, 711
     - 4 in the channel (3 on M6, 1 on M4)
   * - ``dec1``
     - 26
     - ``u_lane1``
     - M6
     - ``pair[1].output_station``, ``pair[1].scaling``
     - 106, 710
     - 8 north of the row (4 on M6, 4 on M4)
   * - ``dec2``
     - 26
     - ``u_lane3``
     - M6
     - ``pair[2].output_station``, ``pair[2].scaling``
     - 123, 701
     - 8 south of the row (5 on M6, 3 on M4)
   * - ``dec3``
     - 26
     - ``u_lane3``
     - M6
     - ``pair[3].output_station``, ``pair[3].scaling``
     - 115, 707
     - 5 in the channel (2 on M6, 3 on M4)

Every other row passed as planned:

- The ``det``, ``cfg`` and ``rst_n`` nets of all four partitions (31, 24 and 1 per partition) stay in the spine, and none runs over a partition.
- The partition has 78 ports in its routed DEF. No input reaches an output through logic alone, and every port is one that the plan names, so it has no feedthrough port.
- Over the partitions the crossings use M6 alone. The M7 jogs over the partitions that the layouts before commit b566586 had are gone, because M7 is blocked there.

Notes on these figures:

- A bus's crossing nets run from the port to the first register, and its spine nets from the last register to the partition's pins. The spine nets of a ``dec<p>`` bus hold the LLR scaling logic in front of the scaling register.
- 110 of the 152 crossing bits run their long leg over the crossed partition on M6, as planned. The other 42 run it beside the partition instead: 18 in the 3.78 um channel between the rows and 24 along the north or south edge of the core, outside the partition rows, 25 of them on M6 and 17 on M4. The check only judges wire over a partition, so it passes them. None of them runs over a partition on a layer other than M6.
- In the placed netlist every crossing net that the placement lists is driven by a buffer: a BUFx6f to BUFx12 on the 48 sample bits (BUFx10 on 46) and a BUFx3 to BUFx10 on the 104 soft-bit bits (BUFx10 on 90). The wire itself has no repeater.
