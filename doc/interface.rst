Interface
=========

Intarsia-SOVA is seen from outside as ``sova_top``: four sample inputs on the west edge, four soft-bit outputs on the east edge, an AHB-Lite slave and both clocks at the north end, and scan at the south end. This note gives what a user sees at those ports and registers, fully enough to verify the block from them. The detector's arithmetic is given in Detector algorithm.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``sym_clk``
     - in
     - symbol clock, 800 MHz; the detectors, the spine's data path and the counters
   * - ``fab_clk``
     - in
     - fabric clock, 400 MHz, asynchronous to ``sym_clk``; the AHB-Lite slave and its register file
   * - ``sym_rst_n``
     - in
     - reset of the ``sym_clk`` domain, active low, synchronous to ``sym_clk``
   * - ``fab_rst_n``
     - in
     - reset of the ``fab_clk`` domain, active low, synchronous to ``fab_clk``

Both resets are synchronous at the ports. The system asserts each for at least four cycles of its clock and releases it at a clock edge, and the block has no reset synchronizer. In scan shift (``scan_en`` high) both clocks run at 100 MHz.

At power-up both resets must be asserted together for at least eight ``fab_clk`` cycles. Resets that overlap by more than three ``fab_clk`` cycles, counted between the edges that assert and release them, count as together, and the committed configuration and the counter snapshots return to their reset values. Resets more than two ``fab_clk`` cycles apart count as separate and keep them, as a reset of one domain alone does. Each domain decides alone, from the other's reset passed through a register and a two-flop synchronizer, so between the two figures the committed configuration and the counter snapshots may each return or be kept.

The first cycle after a reset is the cycle that starts at the first clock edge at which the reset input is sampled high. After a sym reset that edge takes the first slot at the ``rx<p>`` ports, symbol 0. After a fab reset a transfer sampled at that edge (with ``hready`` high through another slave) is handled as in any other cycle.

Sample inputs (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``rx<p>_data``
     - 10
     - equalized sample of pair ``p`` (0 to 3), two's complement; a symbol of amplitude ``a`` ideally reads ``8a``
   * - ``rx<p>_valid``
     - 1
     - the slot carries a sample
   * - ``rx<p>_frame``
     - 1
     - frame marker, passed through with the symbol

The detector never stalls: every ``sym_clk`` cycle outside ``sym_rst_n`` is a symbol slot of every pair. A slot with ``rx<p>_valid`` low is detected like any other with its sample replaced by zero, so ``rx<p>_data`` may be unknown in such a slot. Slots presented while ``sym_rst_n`` is low are dropped.

Soft-bit outputs (east edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``dec<p>_hard``
     - 4
     - hard bits of the decided symbol, its index ``n``
   * - ``dec<p>_llr``
     - 20
     - four 5-bit two's complement LLRs, bit ``i`` of ``dec<p>_hard`` in ``[5i+4:5i]``; positive for a 1
   * - ``dec<p>_valid``
     - 1
     - the symbol came from a valid slot
   * - ``dec<p>_frame``
     - 1
     - the symbol's frame marker

Every slot comes out once, in order, exactly ``latency`` cycles after it entered. The latency is the number of ``sym_clk`` edges from the edge that samples a slot at the ``rx<p>`` ports to the edge that launches it at the ``dec<p>`` ports, the same for every pair and symbol (``L0 + U`` plus the spine's stations). All ``dec<p>`` outputs are zero in a cycle where ``dec<p>_valid`` is low, and zero from the second cycle of a sym reset until the first accepted slot arrives. The symbol due in the reset's first cycle, which starts at the first edge that samples ``sym_rst_n`` low, still leaves, since the output registers take the reset one station later. The throughput is one symbol per pair per cycle, 3.2 Gsym/s over the four pairs at 800 MHz.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite inputs on ``fab_clk``
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - 32, 1, 1
     - outputs, each straight from a register

Transfers are single 32-bit words (``hsize`` = 2, ``haddr[1:0]`` = 0). IDLE and BUSY get a zero-wait OKAY. A NONSEQ or SEQ transfer that is accepted (``hsel``, ``htrans[1]`` and ``hready`` high at a clock edge) completes with zero wait states and OKAY, or with the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both high) when any of these holds:

- the address is not in the register map, or ``haddr[1:0]`` is not zero
- ``hsize`` is not 2
- it writes a read-only register

An erroneous write changes nothing. Read data are registered in the address phase, so a read that directly follows a write to the same register returns the value just written.

During a fab reset ``hreadyout`` and ``hresp`` are low, so the bus waits and a transfer presented at the end of the reset is accepted in the first cycle after it. A transfer that the bus accepts during the reset (with ``hready`` driven high by another slave) is answered with ERROR once the reset ends, and so is a transfer whose ERROR response the reset cuts in its first cycle. At power-up ``hready`` must be high at some clock edge inside the fab reset.

Register map
------------

Offsets are byte addresses on ``haddr``. Pair ``p`` has the block at ``0x10 + 0x10p``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534F5641
     - identification ("SOVA")
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0
     - [0] commit busy, [1] snapshot busy, [2] sym domain in reset, [3] bus error flag (new in 1.3)
   * - 0x008
     - ``PARAM``
     - RO
     - U
     - [7:0] update window ``U`` of the partitions
   * - 0x00C
     - ``CONTROL``
     - WO, reads 0
     - 0x0
     - write 1 to [0] to commit the configuration, 1 to [1] to take a counter snapshot, 1 to [2] to take a counter snapshot and clear the counters (new in 1.1), 1 to [3] to clear the bus error flag (new in 1.3)
   * - 0x010 + 0x10p
     - ``TAPS<p>``
     - RW
     - 0x0
     - [7:0] first tap, [15:8] second, [23:16] third, signed, in units of 1/128; [31:24] read 0
   * - 0x014 + 0x10p
     - ``SCALE<p>``
     - RW
     - 0x10
     - [7:0] LLR scale, unsigned, 16 is unity; [31:8] read 0
   * - 0x018 + 0x10p
     - ``ERRORS<p>``
     - RO
     - 0x0
     - revised decisions of pair ``p`` at the last snapshot
   * - 0x01C + 0x10p
     - ``SATURATIONS<p>``
     - RO
     - 0x0
     - symbols of pair ``p`` with a saturated LLR at the last snapshot

Reserved bits of a writable register are ignored on writes. Writing 0 to a ``CONTROL`` bit does nothing. The ``STATUS`` bits read high from the write that starts a transfer until the transfer has completed on both sides.

Configuration commit
--------------------

``TAPS<p>`` and ``SCALE<p>`` are a staging copy. The detectors run on the last committed configuration, which changes only by a commit. A commit copies all twelve taps and four scales into held registers and passes them to ``sym_clk`` by a four-phase request and acknowledge, so that all of them change in the same ``sym_clk`` cycle. The first symbol that uses the new taps is fixed in Detector algorithm, section Configuration changes. When the sym domain is running, a commit or a snapshot completes within 16 ``fab_clk`` cycles of the write to ``CONTROL``, or, when queued behind a busy one, of that one's completion, and usually within ten.

Requests can meet as follows:

- A commit written while another is busy is queued. When the busy one completes, a new one starts with the staging values of that moment, so the last values committed always reach the detectors. Several commits queued together count as one.
- A commit written while the sym domain is in reset completes after that reset ends, and ``STATUS[0]`` stays high until then. The first symbols after that reset use the previous configuration until the commit lands.
- A fab reset drops a queued commit. A commit already requested may still land with the values that it carried.
- A write to ``TAPS<p>`` or ``SCALE<p>`` while a commit is busy changes only the staging copy.

Counter snapshot
----------------

Each pair has a 32-bit error counter (valid symbols with a revised decision) and a 32-bit saturation counter (valid symbols in which any LLR saturated to the decoder's 5-bit range). Both stop at 0xFFFFFFFF. A snapshot copies all eight counters in one ``sym_clk`` cycle, the copy cycle, into holding registers, and then into the ``ERRORS<p>`` and ``SATURATIONS<p>`` registers on ``fab_clk``. The copy holds the events of the cycles before the copy cycle. A read of those registers never sees a partly updated value. Snapshots queue and wait for a sym reset as commits do. ``ERRORS<p>`` and ``SATURATIONS<p>`` keep their values through a reset of either domain alone.

A plain snapshot (``CONTROL[1]``) leaves the counters running. A clearing snapshot (``CONTROL[2]``) also clears all eight counters in the copy cycle: each counter restarts from the event of the copy cycle alone, so it reads 0 or 1 after that cycle, and that event is in the next snapshot. A counter that has stopped at 0xFFFFFFFF is copied as 0xFFFFFFFF and counts again from its clear. Only a clearing snapshot and a sym reset clear the counters.

Each clearing snapshot holds the events from the previous clear (the previous clearing copy cycle, inclusive, or the end of the last sym reset) to the cycle before its own copy cycle. So the values read add up to exactly the events counted, none lost and none counted twice, when firmware reads all eight registers after ``STATUS[1]`` reads low and before it writes the next snapshot request. The sum does not hold over a counter that reached 0xFFFFFFFF, over a sym reset, over a fab reset while ``STATUS[1]`` is high, or where a snapshot queued behind a busy one overwrote the registers before they were read.

Snapshot requests can meet as follows:

- Bits 1 and 2 in one write make one clearing snapshot.
- A snapshot written while another is busy is queued, and several queued together make one snapshot, which clears if any of them asked to clear. A clearing snapshot queued behind a busy plain one, or a plain one behind a busy clearing one, runs after it as written, and its values replace those of the first when it completes.
- A write in the cycle in which a queued snapshot starts is queued behind that snapshot, with its own clear bit.
- A commit and a snapshot in one write (bits 0 and 2, say) run independently, and their order is free: the symbols counted in the interval around the copy cycle may have been decided with either configuration.
- A clearing snapshot written while the sym domain is in reset completes after the reset ends, and copies and clears the counters from their restart.
- A sym reset alone that meets a clearing snapshot in flight clears the counters. The handshake keeps its state through a sym reset alone, so if the copy cycle came before the reset, the snapshot completes with the counts from before the reset; otherwise it waits for the reset to end as above.
- A fab reset drops a queued snapshot, which then neither copies nor clears. A snapshot already requested may still be taken by the sym side: a clearing one then clears the counters while ``ERRORS<p>`` and ``SATURATIONS<p>`` keep the previous snapshot, so the counts of that interval are lost. Firmware that needs exact totals does not reset the fab domain while ``STATUS[1]`` is high.
- A ``CONTROL`` write in the first cycle after either reset is accepted and handled as in any other cycle.

Bus error flag
--------------

From release 1.3 ``STATUS[3]`` keeps a record of ERROR responses. The first cycle of every ERROR response (``hresp`` high with ``hreadyout`` low) sets it, whatever the cause, including a transfer accepted during a fab reset. A ``CONTROL`` write with bit 3 that completes with OKAY clears it at the end of its data phase, and the other bits of that write act as they would alone. A fab reset clears the flag, and a sym reset alone keeps it. A ``STATUS`` read returns the value that the flag takes at the end of the read's address phase, in the way ``STATUS[1:0]`` show a request written in that cycle.

Events meet as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``STATUS`` read accepted in the second cycle of an ERROR response, the earliest cycle in which the bus can present one
     - reads 1
   * - ``STATUS`` read accepted in the data phase of a clearing write
     - reads 0
   * - ERROR response to the transfer directly behind a clearing write
     - its first cycle comes one cycle after the clear, so the flag is set again and a later read returns 1
   * - clearing write accepted in the second cycle of an ERROR response
     - clears the flag, since the error came first
   * - erroneous ``CONTROL`` write with bit 3 (wrong ``hsize``, misaligned)
     - answered with ERROR, clears nothing and sets the flag
   * - ``CONTROL`` write with bit 3 and bits 0, 1 or 2
     - each bit acts as alone
   * - fab reset alone
     - the flag reads 0 after it, unless a transfer accepted during the reset, or one whose ERROR response the reset cut in its first cycle, is answered with ERROR after it, which sets the flag
   * - access in the first cycle after a fab reset
     - accepted as in any other cycle, and a ``STATUS`` read there returns 0 unless an error has started since
   * - sym reset alone
     - the flag is kept, and ``STATUS[2]`` reads 1 during the reset as before
   * - access in the first cycle after a sym reset
     - accepted as in any other cycle, with the flag unchanged

A clearing write and the first cycle of an ERROR response never fall in the same cycle, because no transfer completes with OKAY while ``hreadyout`` is low. Every ERROR response that starts after a clearing write has been accepted therefore leaves the flag set. A clear removes every error before it, including those of transfers between the ``STATUS`` read and the clear, so firmware that must see every error issues the clearing write as the next transfer to this slave after the read that found the flag set. Before release 1.3 ``CONTROL[3]`` was a reserved bit and was ignored.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - event
     - sym domain
     - fab domain
   * - ``sym_rst_n`` alone
     - detectors, stations and counters cleared; committed configuration, holding registers and the state of both handshakes kept; input slots dropped during the reset; a snapshot or commit requested during the reset completes after it
     - unaffected; ``STATUS[2]`` reads high while the reset is seen
   * - ``fab_rst_n`` alone
     - unaffected; detectors keep the committed configuration
     - ``TAPS<p>``, ``SCALE<p>``, ``CONTROL`` state, queued requests, plain and clearing, and the bus error flag return to reset values; ``ERRORS<p>`` and ``SATURATIONS<p>`` kept; AHB as above
   * - both together
     - as above, and the committed configuration returns to taps 0 and scale 16
     - as above, and ``ERRORS<p>`` and ``SATURATIONS<p>`` read 0

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - shift enable; low in functional mode
   * - ``scan_in``
     - 8
     - chain inputs
   * - ``scan_out``
     - 8
     - chain outputs

No chain mixes the two clocks. Clock gates pass the clock while ``scan_en`` is high. Shifting loads every register, so both resets must be asserted, as at power-up, before functional use after scan.

Partition ``sova_lane``
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``sym_clk``, ``rst_n``
     - 1, 1
     - clock, and the synchronous reset one station behind ``sym_rst_n``
   * - ``smp_data``, ``smp_valid``, ``smp_frame``
     - 10, 1, 1
     - slot from the spine's input station, data already zero when not valid
   * - ``cfg_tap1``, ``cfg_tap2``, ``cfg_tap3``
     - 8 each
     - committed taps, static between commits
   * - ``det_hard``, ``det_llr``, ``det_valid``, ``det_frame``, ``det_revised``
     - 4, 24, 1, 1, 1
     - decided symbol; four 6-bit LLRs, bit ``i`` in ``[6i+5:6i]``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - scan, stitched by the flow

Every input and output is registered at the partition's pins. The ``det`` outputs meet a reset on ``rst_n`` as section Soft-bit outputs (east edge) gives for the ``dec<p>`` outputs and a sym reset.
