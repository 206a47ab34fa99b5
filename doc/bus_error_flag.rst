Bus error flag (release 1.3)
============================

Release 1.3 adds one sticky status bit. ``STATUS[3]`` reads 1 once the AHB-Lite slave has answered a transfer with ERROR, whatever the cause (Interface, section AHB-Lite slave), until firmware writes 1 to ``CONTROL[3]``. A fab reset clears it and a sym reset alone keeps it. Firmware can then poll one bit to learn that some access of a sequence went wrong, without watching ``hresp`` on every transfer. The change is made in metal alone, on spare cells that release 1.3 places in the base layers of the top (Partition flow, section Spare cells). Everything else behaves as in release 1.2.

What a user sees is specified in Interface, sections Register map and Bus error flag. This note gives the intent of the RTL change and the steps of the ECO.

Function
--------

The flag is set at the end of the first cycle of each ERROR response (``hresp`` high with ``hreadyout`` low). That cycle exists for every cause, including a transfer accepted during a fab reset, which is answered once the reset ends. A clearing write is a ``CONTROL`` write that completes with OKAY and has bit 3 set. It clears the flag at the end of its data phase. The other ``CONTROL`` bits act as before in the same write. ``CONTROL`` still reads 0.

A ``STATUS`` read returns the value that the flag takes at the end of the read's address phase, as ``STATUS[1:0]`` already show a request written in that cycle. The outcomes where the events meet:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``STATUS`` read accepted in the second cycle of an ERROR response (the earliest cycle in which the bus can present one)
     - reads 1
   * - ``STATUS`` read accepted in the data phase of a clearing write
     - reads 0, unless an ERROR response started in that cycle, which cannot happen since the clearing write completed with OKAY
   * - ERROR response to the transfer that directly follows a clearing write
     - its first cycle comes one cycle after the clear, so the flag is set again and a later read returns 1
   * - clearing write accepted in the second cycle of an ERROR response
     - the error came first, so the write clears it
   * - clearing write and the first cycle of an ERROR response in the same cycle
     - cannot occur on one slave: the first cycle of an ERROR holds ``hreadyout`` low, so no transfer completes with OKAY in it; were both present, the error would win
   * - erroneous ``CONTROL`` write with bit 3 set (wrong ``hsize``, misaligned)
     - answered with ERROR, clears nothing and sets the flag
   * - ``CONTROL`` write with bit 3 and bits 0, 1 or 2
     - each bit acts as alone
   * - fab reset alone
     - the flag reads 0 after it; a transfer accepted during the reset, or one whose ERROR response the reset cut in its first cycle, is answered with ERROR after it, which sets the flag
   * - access in the first cycle after a fab reset ends
     - accepted as in any other cycle; a ``STATUS`` read there returns 0 unless an error has started since
   * - sym reset alone
     - the flag is kept, and ``STATUS[2]`` reads 1 during the reset as before
   * - access in the first cycle after a sym reset ends
     - accepted as in any other cycle; the flag is unchanged

Every ERROR response that starts after a clearing write has been accepted therefore leaves the flag set. A clear removes every error before it, including those of transfers between the ``STATUS`` read and the clear, so firmware that must see every error issues the clearing write as the next transfer to this slave after the read that found the flag set.

RTL intent
----------

The change touches ``ahb_regs`` alone and adds one flip-flop, ``error_flag``, with a synchronous fab reset. Its next value is ``error_start`` or ``error_flag`` without ``flag_clear``, where ``error_start`` is the first cycle of an ERROR (``hresp`` and not ``hreadyout``, both registers) and ``flag_clear`` is the ``CONTROL`` write decode with ``hwdata[3]``. ``STATUS[3]`` reads that next value. The patch sits on the 1.1 copy, after the counter clear (``eco/counter_clear.patch``, then ``eco/bus_error_flag.patch``), together with the testbench's model of the bit.

Delivery as a metal-only ECO
----------------------------

``flow/sova_top/eco2.tcl`` starts from the final database of the counter-clear top of release 1.3 (``build/sova_top_eco1/final.odb``), fill included, as the base layers would be made. It adds, removes, resizes and moves no cell, and adds no tie cell. It does the following:

#. Finds by query the nets of the change: the first-cycle terms (the ``hresp`` register's complement and the level that drives the ``hreadyout`` port buffer), the ``CONTROL`` write decode (the other input of the 1.1 clear strobe, ``eco1_clear_strobe``), ``hwdata[3]`` and the fab reset level behind their port buffers, the next state of ``hrdata[3]``, and the ``STATUS`` read decode. The accepted, error-free read is the term that ``write_active`` takes with ``hwrite`` inverted, NORed with ``hwrite`` (a NOR2, or an OR2 and an inverter, as synthesis left it). The index ``haddr[6:2]`` = 1 is taken from two gates whose inputs carry ``haddr[4:2]`` = 1 and ``haddr[6:5]`` = 0, in whichever polarity synthesis left them. Where a signal stands behind buffers, the copy whose wire stays on M4 and below and lies nearest to the spares is taken.
#. Takes the nearest free spare of each kind to ``hrdata[3]``, and a flop whose clock is ``fab_clk``. An INV gives the flag's true level, a NOR2 ``error_start``, a NAND2 the clear's complement, an AO21 the next value, and an OA21 with its A2 left on the low tie gives the fab reset. For ``STATUS[3]`` a NAND2 of the read term and the low index, a NOR2 of that and the high index's complement, and an AO21 add the flag's next value to ``hrdata[3]``'s next state. A spare INV is taken where an index term has the other polarity.
#. Unties those inputs and wires them, leaving every input that the fix does not use on its tie.
#. Routes the changed nets alone, on M2 to M4. In a scratch copy of the layout every other wire becomes fixed shapes that the router cannot move. A new net, a net that lost a pin and a net whose wire stays on M4 and below are routed whole. A net that only gained a pin and has wire above M4 keeps its wire, and a branch is drawn from the new pin to its nearest segment of ten tracks or more on M2 to M4, which the branch lands on. Only the changed nets' wiring is put back into the layout, so no other wire or via moves. The router's report on the scratch copy counts as faults every violation but those that its cut segment makes at the landing.
#. Writes its own database, DEF, netlist, parasitics, GDS and ``reports/eco2.rpt``. The hand-off views of the delivered top are written from these.

The ceiling of ``nets_rerouted`` was set at 30 before the first run: nine new nets between the spares, ten existing nets that gain a load or lose one (the flop's output, the five sources of the flag, the three decode terms and the old next state of ``hrdata[3]``) and up to four tie nets that lose a load, 23 in all. The change is drawn on M2 to M4 with vias V1 to V3, which land inside the cells' M1 pins, so the masks of M2 to M4 and V1 to V3 change and M1 keeps its shapes. The ECO's sign-off configuration keeps the base layers, ports, pins, pin order and outline against the start database, and the layers V4 to M9. It does not hold M1, because sign-off's frozen check counts a via on the metal below it as well, so every new V1 via would read as an M1 change (run record Bus error flag by a metal-only ECO, section Masks).
