Error response cut by a fab reset
=================================

Release 1.6 mends a fault of the AHB-Lite slave. A fab reset sampled low at the edge that ends the first cycle of an ERROR response turned the response into a zero-wait OKAY after the reset, and with it the bus error flag stayed clear. Interface, section AHB-Lite slave, now gives the rule: a transfer whose ERROR response the reset cuts in its first cycle is answered with ERROR once the reset ends, as a transfer accepted during the reset is. The fault was in every top built from the patched sources, so the mend is laid out three times: on the delivered 800 MHz top as a second metal-only ECO, and on the 900 MHz and compact tops as new runs of their whole flow.

Cause and mend
--------------

``reset_transfer`` records a transfer that waits through a fab reset, and the response block answers it with ERROR after the reset. It was loaded only with an address phase accepted while ``fab_rst_n`` was low. A transfer accepted before the reset left it at 0, the reset cleared ``hresp``, and after the reset the waiting data phase got the last branch of the response block, a zero-wait OKAY. ``eco/error_reset.patch`` also loads a 1 at a reset edge that ends the first ERROR cycle (``error_start``, the flag's own term) while the data phase waits:

.. code-block:: systemverilog

   if (hready)
     reset_transfer <= hsel && htrans[1] && !fab_rst_n;
   else if (!fab_rst_n && error_start)
     reset_transfer <= 1'b1;

The first version gave the new branch precedence over ``hready``. Its RTL passed every bench, but sign-off's gate-level runs of the top-level bench on the synthesized netlist failed in all twelve runs from seeds 1 and 2:

.. code-block:: text

   fail synth/test=ahb: fails from seed1, seed2: BENCH FAIL: 4 error(s), first: fab edge 14: hreadyout 0 hresp 1 hrdata 00000000 with no transfer, expected 1, 0 and zero

A trace of the netlist showed the cause. From those random starts ``hreadyout`` and ``hresp`` read 0 and 1 at the first edge of the power-up reset, which looks like a first ERROR cycle, so ``reset_transfer`` took a 1. The bench holds ``hready`` high at that edge alone, and with it low for the rest of the reset nothing cleared the register, so the slave answered ERROR with no transfer. A real cut always has its data phase waiting with ``hready`` low. With ``hready`` first, the power-up rule of Interface (``hready`` high at some edge inside the fab reset) clears the register as in release 1.3, and the gate-level runs passed 24 of 24 items.

The bus error flag bench has a new run, ``error_reset`` (Top-level testbench, section Bus error flag). On the copy without the third patch its four cut cases fail on the OKAY, and ``make bus-error-flag-bad`` holds that failure.

Delivered top: second metal-only ECO
------------------------------------

``make eco3`` runs ``flow/sova_top/eco3.tcl`` on the final database of the 1.3 top and then the route, splice and finish sessions that the 1.3 ECO uses. The term is ``error_start & !fab_rst_n & !hready``, added to the next state of ``reset_transfer`` by an AO21 in front of its D pin. ``error_start`` is the net that the 1.3 ECO made on a spare NOR2. The script takes the nearest free NOR2 and AO21 to the register, both of group 9, 7.7 and 7.0 um from it.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_09_nor`` (NOR2x1)
     - a fab reset with the data phase waiting
     - the fab reset level behind its port buffer (``net1``), ``hready`` behind its port buffer (``net14``)
   * - ``spare_09_ao21`` (AO21x1)
     - the new next state of ``reset_transfer``
     - ``eco2_error_start``, the NOR2, and the old next state (``net792``, the output of a hold buffer)

Seven nets change. ``net14`` has wire above M4, so it keeps its wire and a branch lands on its nearest M4 segment. The other six are routed whole on M2 to M4: the two new nets, ``eco2_error_start`` and ``net1`` with their new loads, ``net792`` that lost the D pin, and the tie net of group 9. The router reported one branch landing and no other violation.

.. code-block:: text

   ECO of sova_top_eco3

   cells added         0
   cells removed       0
   cells resized       0
   cells moved         0
   nets rerouted       7

   corner timing   setup_wns    setup_tns   hold_wns
   SS     before        59.7          0.0       33.0
   SS     after         59.8          0.0       32.9
   FF     before       452.4          0.0       10.4
   FF     after        452.4          0.0       10.4

The new paths start at ports: from ``fab_rst_n`` with 774.4 ps of setup slack at SS, and from ``hready`` with 26.3 ps of hold slack at FF. Sign-off's frozen check, against the 1.3 top's final DEF, passed 15 of 15 items (base layers, ports, pins, pin order, outline and the layers V4 to M9).

The scripts of the 1.3 ECO were made into procedures that both ECOs share (``flow/common/spare_eco.tcl``, ``spare_route.tcl``, ``spare_finish.tcl``). Rebuilt with them, the 1.3 top's final DEF, database and netlist are byte for byte those of before.

900 MHz and compact tops
------------------------

Both variants synthesize their top from the copy with all three patches, so their tops are placed and routed anew. The partitions are unchanged. The 900 MHz top closed with the unchanged scripts. The compact top's finish stage failed its boundary skew check:

.. code-block:: text

   CHECK boundary_skew  FAIL  30.5 ps between partition and spine registers, limit 30.0 ps

The spine's registers next to each partition sat 30.5 ps after the middle of that partition's registers at SS (22.8 ps on the 1.5 compact top, built again from its release commit for the comparison). The tree builder balances a partition's clock pin against the late end of the insertion delay in its view, and the check judges the spine's registers against the middle of both ends. The compact partition's view spans 48 ps at SS, against 39 ps on the released outline and 31 ps at 900 MHz, so the spine's registers start late by about half of it, and the new placement added 4.3 ps in routing where the 1.5 one had lost 3.0.

The top's clock tree stage now gives a partition whose boundary registers sit more than 22 ps after its middle at SS (the check's 30 ps less 8 ps for the shift from the tree to the routed layout) a BUFx2 at its ``sym_clk`` pin, and a second if need be. Each compact partition got one. The 800 MHz tops (19.5 ps) and the 900 MHz top (14.6 ps) got none, and the 1.0 top's layout is byte for byte as before.

.. list-table::
   :header-rows: 1

   * - compact top, finish stage
     - boundary skew SS
     - boundary skew FF
     - setup SS
     - hold FF
   * - 1.5 (release commit, built again)
     - 22.8 ps
     - 10.3 ps
     - +74.7 ps
     - +14.2 ps
   * - 1.6 without the clock buffers
     - 30.5 ps
     - 7.9 ps
     - not kept
     - not kept
   * - 1.6
     - 6.5 ps
     - 22.9 ps
     - +64.8 ps
     - +12.8 ps

The buffer moves the partitions' registers by about 28 ps at SS and 14 ps at FF, so the worst boundary is now at FF. The 1.6 top keeps 9.9 ps less setup margin than the 1.5 one in the finish stage's own timing. The run without the buffers was not kept, so the share of that which the later launch of the partitions' registers costs was not measured. A delay cell of about half the buffer's delay at SS would balance both corners, and was not tried.

The clock buffers also made the partitions' latest registers later than the spine's, which no earlier top had. The 1.6 record run's own check of the compact top's views then failed on the ``sym_clk`` insertion delay at SS, view 362.9 ps against 337.7 ps, because the view counts each partition's registers through the partition's own view and the check's own side took the spine's registers alone. The check now counts them the same way, and on that run's build it read 362.9 against 362.6 ps, with the figures of before at the 800 and 900 MHz tops (Releases, section Release 1.6).

Sign-off
--------

In the 1.6 record run (commit ccd676b) every configuration gave SIGNOFF PASS. The three changed tops:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS, hold FF
     - power
     - IR drop, VDD and VSS
     - notes
   * - ``sova_top_eco3``
     - +79.4 ps, +13.8 ps
     - 80.228 mW
     - 1.268%, 1.343%
     - frozen 15 of 15, goals with 0 cells changed and 7 nets rerouted, mutants 29 of 30 and 18 of 20 (survivors 3, 91, 110, as for the 1.3 top)
   * - ``sova_top_900``
     - +79.0 ps, +13.1 ps
     - 90.929 mW
     - 1.437%, 1.521%
     - against +53.5 ps and +12.0 ps in 1.5; the rise was not traced; mutants 29 of 30 and 19 of 20
   * - ``sova_top_compact``
     - +71.2 ps, +14.2 ps
     - 80.609 mW
     - 1.682%, 1.605%
     - against +83.4 ps and +13.6 ps in 1.5, with the clock buffers

No mutant of the draw falls in the third patch's lines, so the mutant check says nothing of the mend. The bus error flag bench's ``error_reset`` run is what shows it, failing on the copy without the patch.

What was not checked
--------------------

- The bench does not run a fab reset at the end of an OKAY data phase, a reset longer than four cycles, or a second reset that cuts the ERROR response after a first one (Top-level testbench, section Bus error flag).
- The DRC deck judged the sampled windows of each new layout's sign-off draw only.
- The 900 MHz top's rise in setup margin from +53.5 to +79.0 ps was not traced.
