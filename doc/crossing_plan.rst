Crossing plan
=============

Every copy of ``sova_lane`` has its pins on the edge that faces the spine, so each pair takes the same path through the top: in at a west port, over the west partition of its row to the spine's input station, into the partition, back out to the spine's LLR scaling and output station, and over the east partition of its row to an east port. The two long buses of each pair therefore cross a partner partition, and everything else stays in the spine.

Partitions route on M1 to M5 and carry nothing above M5, which leaves M6 and M7 for the top over them. We keep M7 for the north-south wiring of the spine and give the crossings M6, which runs east-west. M8 and M9 carry the power mesh.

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
     - over the west partition of the row (``u_lane0`` for pairs 0 and 1, ``u_lane2`` for pairs 2 and 3)
     - M6
     - one, in the spine
   * - ``dec<p>``
     - 26
     - spine output station
     - east port
     - over the east partition of the row (``u_lane1`` for pairs 0 and 1, ``u_lane3`` for pairs 2 and 3)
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

Each crossing is about 130 um of unrepeated wire, since the partitions leave no rows under it. The port buffer in the west strip drives a sample crossing, and a buffer after the output station drives a soft-bit crossing. Between the output station and the partition's ``det`` pins lies the LLR scaling register, so a soft-bit bus passes two registers on its way from the partition to the port, and a sample bus one. These registers are part of the latency budget in the implementation plan.

No bus passes through a partition, so the partition has no feedthrough ports. Its ports are those of Interface, section Partition ``sova_lane``, and each is registered inside the partition.

Check table
-----------

The crossing check reads the table below and holds the routed top to it. For each row it traces the top's netlist from every port bit that matches ``ports`` and counts the registers on the way to the partition pins. It then looks at every wire and via of the nets between the port and the nearest register that lies over a partition (more than 1 um inside its edge): such a wire must lie over the partition named in ``over`` and on the ``layers`` given. Nets on the spine side of the registers, and the nets of rows without ports, must not run over any partition. Finally it reads the partition's own DEF, where no input may reach an output through logic alone.

.. csv-table::
   :header: "bus", "ports", "partition pins", "over", "layers", "registers", "feedthrough ports"

   "rx0", "rx0_*", "u_lane0/smp_*", "u_lane0", "M6", "1", "none"
   "rx1", "rx1_*", "u_lane1/smp_*", "u_lane0", "M6", "1", "none"
   "rx2", "rx2_*", "u_lane2/smp_*", "u_lane2", "M6", "1", "none"
   "rx3", "rx3_*", "u_lane3/smp_*", "u_lane2", "M6", "1", "none"
   "dec0", "dec0_*", "u_lane0/det_*", "u_lane1", "M6", "2", "none"
   "dec1", "dec1_*", "u_lane1/det_*", "u_lane1", "M6", "2", "none"
   "dec2", "dec2_*", "u_lane2/det_*", "u_lane3", "M6", "2", "none"
   "dec3", "dec3_*", "u_lane3/det_*", "u_lane3", "M6", "2", "none"
   "det0", "", "u_lane0/det_*", "none", "none", "none", "none"
   "det1", "", "u_lane1/det_*", "none", "none", "none", "none"
   "det2", "", "u_lane2/det_*", "none", "none", "none", "none"
   "det3", "", "u_lane3/det_*", "none", "none", "none", "none"
   "cfg0", "", "u_lane0/cfg_*", "none", "none", "none", "none"
   "cfg1", "", "u_lane1/cfg_*", "none", "none", "none", "none"
   "cfg2", "", "u_lane2/cfg_*", "none", "none", "none", "none"
   "cfg3", "", "u_lane3/cfg_*", "none", "none", "none", "none"
   "rst0", "", "u_lane0/rst_n", "none", "none", "none", "none"
   "rst1", "", "u_lane1/rst_n", "none", "none", "none", "none"
   "rst2", "", "u_lane2/rst_n", "none", "none", "none", "none"
   "rst3", "", "u_lane3/rst_n", "none", "none", "none", "none"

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
