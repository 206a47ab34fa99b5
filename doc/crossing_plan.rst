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

``make crossing-check`` at 10:26 UTC on the routed top (``build/sova_top/final.def`` of 10:08 UTC) and the routed partition (``build/sova_lane/final.def`` of 09:37 UTC):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - registers, ``rx<p>``
     - every one of the 48 sample ports reaches its partition's ``smp`` pins through exactly one register
   * - registers, ``dec<p>``
     - every one of the 104 soft-bit ports goes back to its partition's ``det`` pins through exactly two registers
   * - ``det``, ``cfg`` and ``rst_n`` nets
     - none runs over a partition
   * - feedthrough ports
     - none among the 78 ports of the partition
   * - layers over the crossed partition
     - missed: 13 crossing nets of ``rx0``, ``rx1`` and ``dec0`` to ``dec3`` have a piece of M7 over the partition, the rest of their wiring there is on M6

Each of the 13 M7 pieces is a vertical jog of 0.1 um to 1 um, where the router moves a crossing from one M6 track to another. Twelve lie within 3.7 um of the partition edge at which the crossing enters or leaves it, and one (on ``dec1``) 15 um inside ``u_lane1``. M7 carries nothing of the partitions, so the jogs short nothing, but the route differs from the plan. Either the routing stage keeps the crossing nets' jogs off the partitions or the plan allows M7 there. Until then the check fails on them.
