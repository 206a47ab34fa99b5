Counter clear (release 1.1)
===========================

Release 1.1 adds one control bit to the counter snapshot. Writing 1 to ``CONTROL[2]`` takes a snapshot of all eight counters and clears them, in the ``sym_clk`` cycle in which they are copied. Firmware can then read each interval's counts directly instead of subtracting successive snapshots, and can restart a count that has stopped at 0xFFFFFFFF. Everything else behaves as in release 1.0. The change is made as an ECO on the released top's routed database, so the partitions and the 1.0 scripts stay as they are.

What a user sees is specified in Interface, sections Register map, Counter snapshot and Resets of one domain. This note gives the intent of the RTL change, the crossing that it adds and the steps of the ECO.

Function
--------

A clearing snapshot is a snapshot in every respect: it is queued behind a busy one, waits for a sym reset to end, sets ``STATUS[1]`` and updates ``ERRORS<p>`` and ``SATURATIONS<p>`` once the fab side has copied the holding registers. In the copy cycle the holding registers take the counters' values from before that cycle, and the counters restart from the events of that cycle alone (0 or 1). An event in the copy cycle is therefore in the next snapshot, never in this one and never in both. Over a sequence of clearing snapshots, each read out after ``STATUS[1]`` reads low and before the next request, the values read add up to the events counted, as long as no counter reached 0xFFFFFFFF and no reset came in between (Interface, section Counter snapshot).

The outcome where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - bits 1 and 2 in one write
     - one clearing snapshot
   * - plain and clearing snapshot queued together behind a busy one
     - one snapshot, which clears: queued requests merge, and the clear is kept
   * - clearing snapshot queued behind a busy plain one, or plain behind clearing
     - two snapshots in order, each as written; the second replaces the registers of the first when it completes
   * - write in the cycle in which a queued snapshot starts
     - queued behind it, with its own clear bit
   * - commit and clearing snapshot in one write
     - independent transfers, order free
   * - clearing snapshot written while the sym domain is in reset
     - completes after the reset ends, copying and clearing the counters from the restart
   * - sym reset alone while a clearing snapshot is in flight
     - the handshake keeps its state through the reset, so if the copy cycle came before the reset the snapshot is delivered with the counts from before it; otherwise the copy waits for the reset to end, as above
   * - fab reset alone with a clearing snapshot queued
     - the queued request is dropped: no copy, no clear
   * - fab reset alone with a clearing snapshot already requested
     - the sym side may still take it, so the counters may be cleared while ``ERRORS<p>`` and ``SATURATIONS<p>`` keep the previous snapshot; the counts of that interval are then lost to firmware
   * - counter at 0xFFFFFFFF
     - the snapshot reads 0xFFFFFFFF and the counter restarts from the copy cycle's event
   * - ``CONTROL`` write in the first cycle after a fab reset
     - accepted; the request starts once the acknowledge of any transfer cut by the reset reads low
   * - ``CONTROL`` write in the first cycle after a sym reset
     - accepted as in any other cycle; the sym side takes the request as soon as it arrives

RTL intent
----------

The change touches three modules of the spine and adds two flip-flops.

- ``ahb_regs`` decodes ``CONTROL[2]`` as ``clear_strobe`` and widens ``snapshot_strobe`` to bits 1 or 2, so that ``STATUS[1]`` reads high in the cycle of the write as for bit 1.
- ``snapshot_crossing`` keeps ``clear_pending`` beside ``snapshot_pending``, with the same priority: its next value is ``clear_strobe`` or ``clear_pending`` without a start, and a fab reset clears it. Several queued requests therefore merge with the clear kept, and a write in the cycle of a start is queued behind it. At the start of a request ``held_clear`` takes ``clear_pending``. ``held_clear`` is held data like the configuration's: no reset of one domain alone touches it, and both resets together clear it. The sym side forms ``counter_clear`` as ``held_clear`` in the cycle that loads the holding registers (synchronized request high, acknowledge low, ``sym_rst_n`` high).
- ``pair_counters`` takes ``counter_clear``. Its reset still comes first. On a clear, the low byte of each counter takes the cycle's event and the other bytes and the all-ones flags take zero.

Crossing
--------

``held_clear`` is the only new signal between the clocks. It is written at the start of a request, in the same ``fab_clk`` cycle in which ``request`` rises, and not again until the request has fallen after the acknowledge. The sym side reads it only while the synchronized request is high and the acknowledge low, at least two ``sym_clk`` edges after it was written. It is listed as qualified held data into the counters, and the existing bound of one ``sym_clk`` period on fab to sym paths covers its wire. The request and acknowledge synchronizers are unchanged.

Delivery as an ECO
------------------

The RTL, model and testbench changes stand as one patch in ``eco/``. ``make`` applies it to a copy under ``build/`` and synthesizes the copy, and that netlist is what sign-off's equivalence check compares the ECO's layout with.

``flow/sova_top/eco1.tcl`` starts from the released top's routed database, the output of its post-route ECO stage, and does the following:

#. Finds by query the snapshot strobe (the gate that combines ``hwdata[1]`` with the ``CONTROL`` write decode in the fan-in of ``snapshot_pending``, which must also reach ``hrdata[1]`` for the ``STATUS`` read), the handshake registers, the sym reset flag's synchronizer, the 288 counter registers, the per-pair reset registers and the scaled valid, revised and saturated registers. The top has no clock gate, and the script stops if a counter register or a new flip-flop's clock passes through one.
#. Widens the strobe with an OR of ``hwdata[1]`` and ``hwdata[2]`` at the strobe gate's input, and adds the clear strobe, ``clear_pending`` and ``held_clear`` as scan flip-flops with their next-state gates (including the clear of ``held_clear`` when both resets are seen), and the ``counter_clear`` gate.
#. Clears the counters through their own reset logic. Every counter register has the pair's synchronous reset in its next-state logic, which synthesis spreads over a tree of buffers and inverters. The script walks that tree from the pair's reset register and takes the gate inputs at its ends whose outputs reach only that pair's counter registers. Each tree net that feeds such inputs gets one new gate (an OR with ``counter_clear`` where the net carries the reset, an AND with its complement where it carries the run level), and those inputs move to it, so a clear acts on the counters as their reset does. A gate whose output reaches both counters and other registers is cloned for the counters. Bit 0 of each counter's low byte then gets an OR with the copy cycle's event.
#. Places only the new cells, in free sites next to the cells that they serve, with every other cell locked.
#. Stitches each new flip-flop into the ``fab_clk`` chain of the top, next to its nearest member.
#. Routes only the new and changed nets, repairs the slack and limits that the change broke, adds fill, and writes its own database, DEF, netlist, parasitics and GDS. The hand-off views of the delivered top are written from these.

The ECO's sign-off configuration holds the top's limits unchanged and freezes ports, pins, pin order, outline and placement against the start database. Its ceilings on cells added and nets rerouted are set from the synthesized difference, with the derivation in the run record.
