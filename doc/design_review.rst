Design review
=============

The plan was reviewed before design work by readers who had no part in it, working concrete cases through it. A second reading added four cases on resets and crossings. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A radix-4 merge keeps only the best-versus-second difference, so the record cannot say which loser is the competing path.
     - high
     - The three losers of a merge are followed as one set of states with the recorded difference, which bounds the others from below (Detector algorithm, section Traceback and reliabilities).
     - ``model/check_soft_output.py``: the model's reliability never exceeds an exhaustive per-loser reference; bench run ``test=workload`` compares every LLR with the model
   * - A2
     - The BMU's second stage is a one-cycle recurrence, and the second-tap symbol is not in a register when the branch metrics start.
     - high
     - Speculative BMU: stage 1 forms tap-2 and tap-3 terms for all 16 predecessor pairs, stage 2 selects by the older decision and slices 64 branches.
     - bench runs with non-zero taps on all three taps (``test=workload``, ``test=gaps``); placed timing report of the stage-2 loop at SS (``runs/``)
   * - A3
     - Without merges inside the decided row, seven of eight symbols miss their nearest merges.
     - high
     - Competing paths start at every merge within ``U`` above a decided symbol, 23 at ``U = 16``.
     - ``model/check_soft_output.py`` shows that a variant without those merges exceeds the reference; bench compares the LLRs of all eight row positions
   * - A4
     - Row-sized jobs give ``U = 12`` the latency of ``U = 16``.
     - medium
     - A job starts at symbol ``8R + 31 + U``, and its end is scheduled at a fixed offset plus ``U``.
     - bench figure ``latency_cycles`` at the built ``U``; model and exhaustive check at ``U`` = 12, 16 and 24
   * - B1
     - A synchronizer on the reset drops the first transfer after the reset but answers OKAY.
     - high
     - Both resets are synchronous at the ports and timed as inputs; the sym reset is pipelined with the data.
     - bench runs ``test=sym_reset`` and ``test=fab_reset``: an AHB write and read and a valid sample in the first cycle after each reset
   * - B2
     - Clock-gated registers miss a short synchronous reset, so a stale valid leaves the output ring.
     - high
     - Every clock-gate enable includes its domain's reset.
     - four-state simulation with no unknown control output after reset; bench checks ``dec_valid`` low until the first accepted symbol
   * - B3
     - A fab reset in mid-commit loads reset values into the running detector; the mirror case tears a snapshot.
     - high
     - Only a transfer writes held data and holding registers; four-phase handshakes; a side waits for a low acknowledge after its own reset.
     - bench runs ``test=fab_reset`` (fab reset during a commit) and ``test=commit`` (sym reset during a snapshot)
   * - B4
     - An ERROR for sym resources during a sym reset cannot be given in time.
     - medium
     - No ERROR: a commit or snapshot requested during a sym reset completes after it, and a status bit shows it busy.
     - bench run ``test=sym_reset``
   * - C1
     - Two stacked macros do not fit the 60 um partition height.
     - high
     - One row of four on the outer half, oriented MY, R0, MY, R0, with two shared channels; the read bus leaves round both ends of the row.
     - floorplan script and the floorplan check in CI; global-route congestion of the partition
   * - C2
     - The kit Liberty charges 1.345 pJ per macro clock edge, 4.3 mW per free-running macro.
     - high
     - Read and write clocks of each macro are gated by their enables.
     - partition power and IR checks of the sign-off run
   * - C3
     - The drop along partition M5 between top via stacks is measured at neither level.
     - medium
     - The partition's IR run is fed only at the top's M8 to M5 crossings; M8 pitch about 10 um per rail over the partitions.
     - partition IR check with those sources and the script that adds both levels' drops
   * - C4
     - The cell limits were read as twice the estimate where sign-off allows 1.5 times.
     - none
     - No change: the locked cell figure is the ceiling that the size check multiplies.
     - size check at every synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At power-up the held configuration has no reset, so the detectors run on undefined taps and scales until the first commit.
     - high
     - When each domain sees the other's reset during its own, the held data, the sym-side configuration, the holding registers and the counter copies take their reset values. Power-up asserts both resets together for eight ``fab_clk`` cycles.
     - bench run ``test=powerup`` (default taps and scale used without a commit, counters read zero) and the four-state simulation
   * - R2
     - The sym-side configuration reloads held data during a sym reset without the handshake, and can capture a value in transition.
     - high
     - The sym-side configuration is kept through a sym reset and loaded only by the synchronized handshake.
     - bench run ``test=sym_reset`` (configuration kept, commit during the reset lands after it)
   * - R3
     - ``hreadyout`` cannot reset both to 1 and to 0 without losing a write or refusing the first transfer after the reset.
     - medium
     - ``hreadyout`` resets to 0; a waiting transfer is accepted in the first cycle after the reset; an address phase accepted during the reset is answered with ERROR.
     - bench runs ``test=fab_reset`` and ``test=ahb``
   * - R4
     - A second commit, or a counter read, during a busy transfer has no defined outcome and can tear a value.
     - medium
     - A commit or snapshot written while one is busy is queued and started with the latest values; reads use ``fab_clk`` copies taken on the acknowledge.
     - bench run ``test=commit`` (second commit while busy, reads during a snapshot)

Counter clear (release 1.1)
---------------------------

The clearing snapshot of release 1.1 (Counter clear) adds a request bit to the snapshot crossing, so its plan was read in the same way before the RTL change was written, against the requirements, Interface and the change's plan alone. The cases were worked cycle by cycle through the crossing, the collisions of requests and the resets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A second snapshot queued behind a clearing one overwrites ``ERRORS<p>`` before firmware can read it, so the claimed sum over any sequence of clearing snapshots does not hold.
     - high
     - The sum is stated with its conditions: each snapshot is read after ``STATUS[1]`` reads low and before the next request, with no counter at 0xFFFFFFFF and no reset in between. The overwrite is given as the outcome of a queued snapshot.
     - bench run ``test=clear`` (sums over 30 back-to-back and 16 spaced clearing snapshots against the model's totals, and the readings of a clearing snapshot queued behind a plain one and of a plain one behind a clearing one)
   * - E2
     - If a counter byte were clock-gated on its increment, a clear in a cycle without an event would not reach it, and the counts would be reported twice.
     - high
     - None needed in the RTL: the top has no clock gate, and its counters hold by a multiplexer. The ECO script stops if a counter register or a new flip-flop is clocked through a gate.
     - the ECO script's clock check, and sign-off's equivalence check of the ECO's layout
   * - E3
     - If the acknowledge fell with a sym reset just after the copy cycle, the fab side could miss it and take a second copy of the restarted counters.
     - medium
     - None needed: both handshakes keep their state through a sym reset alone. Interface now says so, in sections Counter snapshot and Resets of one domain.
     - bench runs ``test=clear`` (sym resets 2, 4, 6 and 8 cycles after a clearing write, the copy landing before the reset in three of them) and ``test=sym_reset``
   * - E4
     - A write in the cycle in which a queued snapshot starts could lose its clear or leave a stale one, depending on which update wins.
     - medium
     - ``clear_pending`` has the priority of ``snapshot_pending``, so such a write is queued behind the starting snapshot with its own clear bit.
     - the ECO's extra bench ``snapshot_start_tb`` (``make snapshot-start``), which aims plain and clearing writes at the start cycle of a queued plain and of a queued clearing snapshot and at the cycles beside it, and fails on a copy in which such a write loses its clear (``make snapshot-start-bad``), and sign-off's equivalence of the ECO's layout with the patched RTL
   * - E5
     - The ECO steps did not name the clear of ``held_clear`` when both resets are seen, the source of bit 0's event, the ``STATUS[1]`` read path, or the netlist and views of the result.
     - low
     - Added to the ECO steps in Counter clear.
     - sign-off's equivalence and netlist simulation of the ECO's top, and ``make handoff``
   * - E6
     - A commit and a clearing snapshot in one write have no stated order, so the configuration of the symbols around the copy cycle is open.
     - low
     - Interface states that the two run independently and their order is free.
     - none needed; the bench accepts either order

Partition power (release 1.2)
-----------------------------

Release 1.2 changes the survivor memory for power (Implementation plan, section Detector pipeline): each macro holds one kind of field of a row, a row is written whole from seven gated slots, a job reads only the fields that a row offset uses, and the newest row's predecessors come from a delay line of the record stream. The four lowest LLR bits get registers of their own. The change was read twice before it landed, by readers who had no part in it. The first reading took an earlier form, which opened only the entry macro for a job's first read and clock-gated the tap registers and the first-tap table. The tap gating was dropped after it (P5), and the partial read gave way to the field layout, which the second reading took. Both readings compared the 1.1 and the changed partition side by side in simulation at every ``U`` from 12 to 24 with ``scan_en`` low (the second 130 runs of 400,000 cycles, with random samples, gaps, frames, tap changes and 96,941 resets), checked the fields that each row offset uses inside the traceback, and saw each comparison fail on faults put into the change. Those benches are scratch work and are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Port function at every ``U``, including the first jobs after a reset, resets of one to six cycles in mid-traffic, gaps, frames and tap changes. No output differed in 52,000,000 compared cycles, and no used field, exit state, merge slot or bank register differed in 37,850,173 rows.
     - none
     - None needed.
     - the side-by-side simulation; the bench's 14 items at ``U = 20``; sign-off's equivalence and RTL checks of the routed partition
   * - M2
     - Age of the delay line. The launch comes with record ``8R + LAUNCH`` and the newest row reaches the row registers four cycles later, so position ``p`` of row ``R + NEWEST`` sits at index ``RECENT_LAST - p`` with ``RECENT_LAST = LAUNCH - 8 * NEWEST + 3`` (5 at ``U = 20``, 4 to 12 over the range). Every cycle from the first record to the use is a slot.
     - none
     - None needed.
     - the side-by-side simulation, which failed on a line one longer and one shorter at ``U`` = 12, 17, 19, 20 and 24; the bench, which fails on a line one shorter in ``test=window_edge`` and ``test=reliability_edge``
   * - M3
     - The ports are a weak guard for the delay line and the field decode: with the line one off, 50,000 random cycles changed about 6,000 newest-row predecessors and no output. The bench runs only at ``U = 20``, and the RTL stated none of the conditions that the change rests on.
     - low
     - Elaboration checks in the traceback: the line reaches the entry, a row is written before it is read, and the newest row lies above every merge. Each was seen to fail once on a forced bad value. The window bench runs the partition against the model at every ``U`` from 12 to 24.
     - the elaboration checks; ``make lane-windows`` at every ``U`` from 12 to 24 on two seeds, 26 runs passed at commit 242a0f4, and its failing case, a line one shorter, which failed at every window, each run first in edge block 233 (Top-level testbench, section Window bench); resets with symbols in flight and tap changes within a stream rest on the side-by-side simulation
   * - M4
     - Unread and held fields. Points are used only by the decided row (offset 0), differences only at offsets 0 to ``(U + 7) / 8`` (at most 3), predecessors everywhere. A held macro's word enters the read data register at the other offsets and in the newest row (offset 5 or 6), and no register that a later row or the bank uses takes it.
     - none
     - None needed.
     - the side-by-side simulation with the field comparison by offset, which failed on a decided row read without points and on merge rows read without differences
   * - M5
     - Order of writes and reads. A row is written two edges after its last record and first read ``RECENT_LAST`` edges later (4 at ``U = 19``), it is overwritten 1,024 records later, and a row cut short by a reset is never written or read.
     - none
     - None needed. The read collision rule of 1.1 is removed.
     - the side-by-side simulation's read check (80,304,847 macro reads)
   * - M6
     - Clock-gate enables. The seven slot gates and every other gate of the memory include ``~reset_n``. The delay line has no gate and no reset and is full after 13 cycles, long before the first launch.
     - none
     - None needed.
     - the four-state reset check
   * - M7
     - New mutant survivor: ``llr_lowest[0]`` stuck at 1 changes ``det_llr[0]`` only while ``det_valid`` is low, and the spine clears its outputs then, so no top-level run can see it.
     - low
     - A bench of the partition alone checks at its pins what Detector algorithm, section Outputs, states for cycles without a valid symbol.
     - the partition bench ``tb/lane_outputs_tb.sv`` in the partition's sign-off, and its failing case
   * - M8
     - Budgets, section Timing views, still described the shared port net of ``det_llr[0]``.
     - low
     - Rewritten with the view accuracy of the five pins before and after.
     - ``make view-accuracy``
   * - M9
     - The plan did not state the held words, why they are safe, the reads at other windows or the write-to-read margin.
     - medium
     - Implementation plan, sections Detector pipeline and Scan and clock gating. Detector algorithm now says that a job takes its newest row from the record stream.
     - this reading of the plan against the RTL
   * - M10
     - The specification's survivor memory holds two symbols per word. A word now holds one field of eight symbols (or the differences of four).
     - medium
     - Implementation plan, section Detector pipeline, states the departure and its reason (read energy). Capacity, fields and the four 1R1W macros are unchanged, and nothing at the ports depends on the word format.
     - this reading of the plan against the specification
   * - M11
     - The channels' derivation assumed 64 write nets shared by the four write registers. They now take 256 distinct nets from the slots.
     - low
     - Partition flow, section Macros and channels, gives the new contents (401 and 440 flops against 353 and 369). The layout routed with less congestion than 1.1.
     - the floorplan check and the partition's routing check
   * - M12
     - Planned hazards. The write and read registers still drive the macro pins directly, the read data register still takes the macro outputs through wiring, and the new predecessor select did not lengthen the path from it (+224.4 ps against +199.1 ps with ideal clocks).
     - none
     - None needed.
     - the partition's sign-off timing
   * - M13
     - All four macros now write at the same edge, with up to three reads, so 7 macro clock edges can fall in one cycle against 5. No target limits the peak, and static IR is averaged.
     - none
     - None needed.
     - the partition's power and IR checks
   * - M14
     - Three comments were wrong: the delay line's age, the reason why no read meets a write, and the read data port's description.
     - low
     - Corrected.
     - this reading
   * - P1
     - ``scan_en`` high for a cycle in mid-traffic changes later outputs of the first form against 1.1.
     - low
     - None in the RTL: shifting loads every register in both. Interface, section Scan, now requires both resets before functional use after scan.
     - none needed
   * - P5
     - The tap gating of the first form put a 24-bit compare between the ``cfg_tap`` pins and the gate's enable, so those pins were no longer registered at the pin.
     - low
     - The tap gating was dropped (0.13 mW, run record Power of the partition).
     - the partition's ``sdc`` and port budget checks

Spare cells and bus error flag (release 1.3)
--------------------------------------------

Release 1.3 places spare cells in the base layers of both levels and then adds the sticky bus error flag to the delivered top in metal alone (Partition flow, section Spare cells, release 1.3, and Bus error flag (release 1.3)). The plan was read before any of it was built, against the requirements, Interface (sections AHB-Lite slave, Register map and Resets of one domain), the RTL of the register block with the counter clear patch, and the release run of 1.2 at 18d4144 (its routed netlists, its placed partition and its sign-off reports). The bus cases were worked cycle by cycle through the response logic of ``ahb_regs``, and each gate of the ECO was traced to the nets that it would take in the 1.2 netlist of the counter-clear top. The partition's bins were counted on the placed partition of that run, which stands in for the first placement by wire length, and every size was recomputed from the cells' LEF widths and the sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partition's count has two rules that disagree. On the placed 1.2 partition 48 bins hold design cells on at least a quarter of their free area, against the 44 groups of the 1.5% rule and the "about 45" of the plan, and nothing says which bins go without. Read literally, "their bins get no group" drops every bin that touches the macro row, its halo or the strips, which leaves the 24 bins east of x = 67 um and puts the first channel more than 45 um and the second more than 19 um from any group, though the two hold 401 and 440 flops. Even with a group at the nearest free run to the centre of each of the 48 bins, a write address register of the second macro (at 19.2, 57.2 um) is 17.5 um from a group, against "at most 13 um". The 10 by 6 bins (129.6 by 64.8 um) overrun the 126.36 by 63.18 um core, the partition has no band along its pin edge (4.32 um is the width of the top's port strips), and 130 um2 is the area of a bin, not the logic per group (3,202.0 um2 over 44 groups is 73 um2).
     - medium
     - One rule sets the count. A bin's free area is its part of the core outside the macros with their halo and the strips, channel bins included, and every bin whose free area the first placement covers to a quarter gets a group. The count is what the rule gives (48 groups, 51.8 um2 or 1.6% of the cell area, on the 1.2 placement), and the 1.5% is given as the expected result. The last column (9.72 um) and row (9.18 um) are stated as partial, the pin-edge band is dropped, and the distance claim is replaced by the largest distance that the placement script prints.
     - the placement log of each level (each group with its point and clock, the count, and the largest distance from a design cell to a spare flop) and the run record Bus error flag by a metal-only ECO; the broken floorplan case with a qualifying bin left empty was not built
   * - S2
     - The stage check fails the flag's ECO by construction. It fails when a spare has lost a tie, and the ECO unties 19 inputs of ten spares (seven of the first group, and the NAND2, NOR2 and AO21 of the second). The spare flop, left without don't-touch for the tree builder, also stays open to the sizing of the repair in the clock tree, route and post-route ECO stages, which the check would only report afterwards.
     - medium
     - The ECO script writes the list of spares that it uses, and the stage check holds those to their places and masters only, and every other spare to its ties as well. The spare flops are set don't-touch as soon as the clock tree is built.
     - ``make check-stage-bad``, whose broken placement now also moves a spare, resizes a spare flop and unties an input of a spare gate, so that the spare check fails with three faults; the ECO's own stage check with its list of used spares
   * - S3
     - At the top, every group by the AHB-Lite register block takes ``fab_clk``, but that unit with its crossings and reset synchronizers holds 567 flops on ``fab_clk`` and 392 on ``sym_clk`` in the 1.2 netlist (the sym sides of the commit and snapshot crossings, 131 and 259, and the fab reset synchronizer). A fix on the sym side of a crossing, where the copy-cycle clear of release 1.1 sits, finds no spare register of its clock in that unit.
     - low
     - Two of the five groups take ``sym_clk`` and stand by the sym sides of the two crossings, and three take ``fab_clk`` by the register file. The placement log lists each group with its clock.
     - the top's placement log (groups 3 and 4 on ``sym_clk``) and the top's chain clock check, which passes with every spare flop in a chain of its own clock
   * - F1
     - "No error is lost between a read and the clear that follows it" does not hold when another transfer to the slave lies between them. A ``STATUS`` read returns 1, the next transfer writes ``TAPS0`` with ``hsize`` = 1 and its ERROR sets the flag in its first cycle, and a ``CONTROL`` write of 0x8 accepted in the ERROR's second cycle clears it at the end of its data phase. A later ``STATUS`` read returns 0, and that error was never seen in the flag.
     - medium
     - Bus error flag and Interface state that the clear removes every error so far, including those of transfers between the read and the clear. Firmware that must keep them issues the clearing write as the next transfer to this slave after the read. Only then does every error that it has not read stay in the flag.
     - the flag's directed bench (Top-level testbench, section Bus error flag), whose clear and meeting cases read the flag after a clear with and without a later error
   * - F2
     - The plan sends users to Interface, sections Register map and Bus error flag, but Interface has no such section, its register map still gives ``STATUS`` and ``CONTROL`` as bits 2 to 0, and it says that reserved bits of a writable register are ignored on writes. A bench written from Interface would expect ``STATUS[3]`` to read 0 after every ERROR, and firmware of 1.2 that writes ``CONTROL`` with bit 3 set now clears the flag.
     - medium
     - Interface gets the two fields (``STATUS[3]`` error flag, RO, reset 0, and ``CONTROL[3]`` write 1 to clear), a section Bus error flag with the outcome table, and a note that ``CONTROL[3]`` was ignored before 1.3. The change's note keeps only the RTL intent and the ECO steps.
     - the top bench on the patched copy, and the flag's directed bench
   * - F3
     - The 1.2 bench reads exact ``STATUS`` words after ERROR responses. ``test=ahb`` expects 0x0 after erroneous writes to ``CONTROL`` and to the read-only registers ("STATUS after ERROR writes to CONTROL"), and ``test=fab_reset`` answers a transfer accepted in the reset with ERROR. With the flag these reads give 0x8, and no run of the plan aims at the cases of the outcome table.
     - low
     - The patch makes those expectations follow the model of the bit, and the ECO's sign-off configuration takes a directed bench of the flag as an extra bench. It covers every cause of ERROR, a read and a clear in the second ERROR cycle, an ERROR directly after a clear, an erroneous ``CONTROL`` write with bit 3, a transfer accepted in a fab reset, an access in the first cycle after each reset, and a reset of each domain alone in mid-traffic. Its failing case is a copy in which ``STATUS[3]`` reads the flag register instead of its next value, so that a read in the data phase of a clearing write returns 1.
     - the ECO's bench step in CI and the bench, coverage and mutant checks of the ECO's sign-off run
   * - F4
     - The ECO starts from "the delivered 1.1 ECO top's final database", but the delivered top of release 1.2 holds no spare cell (no instance named ``spare_`` in its DEF), so step 2 finds none. The spares exist only in the 1.3 build of the counter-clear top.
     - low
     - The ECO starts from the final DEF of the counter-clear top built in release 1.3, with its spares and fill, and the ECO's ``[frozen]`` start names that DEF. The script stops when a kind of spare that it needs is missing from the groups by the register block.
     - the ECO's sign-off frozen check, which holds V4 to M9; its first check in a working build failed on a VIA45 of a cut net, after which the term joins below M4 (run record Bus error flag by a metal-only ECO) against that DEF, and the script's stop (``no free spare``) when a kind is missing
   * - F5
     - The configuration holds "the routing layers that the change leaves alone", which the run record names after routing. If the router took M5 or M6 for one of the 23 nets, that layer would be named as changed and the frozen check would still pass, so nothing bounds the masks of the ECO.
     - low
     - The layers that may change are set before the run (M2 to M4 and the vias V1 to V3, from the places of the two groups and the nets they reach), and the configuration holds M5 to M9 and the vias V4 to V8. M1 is not held. The change draws no wire on M1, but it adds and removes VIA12s at cell pins, and the frozen check reports a via on its metal layer as well (it reported the first trial's VIA45 on M5 and V4), so a held M1 would fail. The M1 enclosure of each of these VIA12s lies inside the cell's M1 pin, so the M1 shapes do not change.
     - the ECO's sign-off frozen check, which holds V4 to M9; its first check in a working build failed on a VIA45 of a cut net, after which the term joins below M4. The changed nets' wires and vias counted by layer in the start and the ECO's DEF, and M1 compared with the cells' pins (run record Bus error flag by a metal-only ECO, section Masks)

Worked and held: the group of 3.996 um (1.079 um2) and the 44 and 17 groups at 1.48% of 3,202.0 and 1,237.3 um2, the nets that step 1 queries (all present in the 1.2 netlist, with the read term and the index terms for ``haddr[4:2]`` = 1 and ``haddr[6:5]`` = 0), both gate sets against the RTL intent with only the OA21's A2 left on its low tie, the count of 23 changed nets (9 new, 10 existing, 4 tie nets) under the ceiling of 30, every row of the outcome table cycle by cycle including ``hready`` held low by another slave, and timing at 400 MHz as an estimate from the 1.2 sign-off (0.51 ns of setup slack at SS from ``haddr`` to ``hrdata`` and 0.84 ns from ``hwdata`` to the staging registers, against about five added gates, and +24 ps of hold slack at FF on the one-gate path from ``fab_rst_n`` to ``clear_pending``, which has the shape of the new reset input).

900 MHz grade (release 1.4)
---------------------------

The grade's plan (Implementation plan, section 900 MHz grade) was read before the grade's closure work, against the requirements, the rest of the plan, Interface, Budgets, Crossing plan, Partition flow, Detector algorithm, the RTL, the constraints and the run records of release 1.3. The reading recomputed every budget at 1.111 ns from the 1.3 record figures and worked the loops, the memory read, the crossing legs, the port paths, the clock gate enables, scan, hold and the crossing bounds through it. The build folders of the grade were not read. Cases that held are listed below the table. The last column gives the grade's working runs (run record 900 MHz grade). The 1.4 record run at commit 3e62da2 passed every sign-off item and own check named there (Releases, section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan leaves the ACS loop and the BMU's first-tap recurrence to synthesis and repair at 1.111 ns with no case that shows they close. Both are one-cycle recurrences that no station can cut. The partition's worst path had +52.2 ps at 1.25 ns in the 1.3 record run, so the same netlist reads -86.8 ps at 1.111 ns, and the cells must make the loops about 97 ps faster with the repair's 10 ps margin.
     - high
     - The partition is synthesized and placed at 1.111 ns before anything else, and its loop slack, SLVT share and area are recorded at placement, after the tree and after routing. The plan names the fallback that keeps function and latency (copies of the ACS decision registers by each quarter of the branch-metric registers).
     - ``make GRADE=900 path-groups``: the ACS loop and the recurrence at +26.4 and +4.8 ps placed, +44.0 and +42.2 ps after the tree; the partition's sign-off +37.2 ps at SS. The fallback was not needed.
   * - G2
     - The outline is fixed, and a netlist synthesized for a tighter clock is larger. The 1.3 partition's floorplan stood at 51.8% (4,139.3 of 7,983.4 um2), so 52% leaves 12.1 um2, about 100 cells.
     - high
     - Utilization at the floorplan is measured on the grade's partition. Should it pass 52%, synthesis is held to the 1.3 area and threshold swaps, which keep the footprint, close the rest.
     - ``make GRADE=900 top-floorplan-figures``: 51.9% (4,142.3 um2). Synthesis at 1.111 ns gave 19,869 cells against 19,967 at 1.25 ns.
   * - G3
     - The ``det`` leg into the LLR scaling cannot keep the 667 ps share. In the 1.3 record run it took up to 1,013 ps behind ``u_lane3/det_llr[11]`` with +60.9 ps flat at 1.25 ns, which is -78.1 ps at 1.111 ns, and the partition's own sign-off would pass a partition that spends its whole 414 ps on ``det``.
     - medium
     - The plan says that flat timing judges the leg, and names the fallbacks: a per-pair table of scaled magnitudes written at each commit, which takes the multiplier off the leg, or a ``det`` station on every pair (68 cycles).
     - The top synthesized at the grade's periods: the leg at +46.4 ps in the routed top's own timing (``make GRADE=900 path-groups``, 844.8 ps of cells), the top's sign-off and ``make GRADE=900 flat-timing``.
   * - G4
     - The plan gives the memory read into the reliability update +52 ps, but that is the partition's worst path, no record holds the read path's own slack, and paths through the survivor macro rest on its typical-only view.
     - medium
     - The plan marks these paths as estimates. The read path's slack is reported by group at every stage.
     - ``make path-groups``: +102.4 ps at 1.25 ns and +85.1 ps at 1.111 ns in the routed partitions' own timing. The macros' own paths end and start at registers beside them, and with the macro's late derate raised from 1.10 to 1.5 the routed 900 MHz partition keeps +684.6 ps on its reads and +562.9 ps at its inputs (``PATH_MACRO_DERATE=1.5``, run record 900 MHz grade). Hold with a larger early derate was not run.
   * - G5
     - The plan lets repair use SLVT "where a path needs it", but the partition's setup repairs run without the option that limits them to failing paths, whose last pass at the 1.2 top's tree stage moved 923 cells to another threshold for one endpoint 3.75 ps short.
     - medium
     - The SLVT share is counted at every stage of the grade. A trial gave the partition's repairs the limiting option.
     - The grade's SLVT comes from synthesis (2,451 SLVT cells in the 1.111 ns netlist against 1,822 at 1.25 ns), and the route stage's power recovery brings the routed partition to 8.8%. With the limiting option the routed partition held 10.6% at +35.9 ps against 8.8% at +29.0 ps in the flow's own timing, so the option was not adopted. ``make GRADE=900 slvt-share``.
   * - G6
     - Both constraint files fall back to 1.25 ns when the grade's period is not set, and nothing shows which period a session timed. A grade session without it would pass any miss down to -139 ps.
     - medium
     - The constraints print the periods that they apply and stop when a grade is named without its period. The stage stamps include the periods, so a stage built at another period is built again.
     - Every stage log of the grade (``sym_clk functional period 1111 ps``); the own checks run under ``make GRADE=900``, which sets the period from the configurations.
   * - G7
     - The scan port budget at speed is a fifth of the period in Partition flow, but 250 ps in the top's constraints. At 1.111 ns a fifth is 222 ps, below the 250 ps that sign-off holds the top's scan ports to.
     - low
     - 250 ps at speed and 2 ns in shift in both grades, stated in the plan, Partition flow and the constraints.
     - The top's ``sdc`` check in the grade's sign-off.
   * - G8
     - The plan's IR sum adds the partition's VSS drop to the top's VDD drop and leaves out the worse rail. Scaled by 900/800 the VSS sum is 1.67%, not 1.54%.
     - low
     - The plan gives both rails, VSS as the worse.
     - ``make GRADE=900 ir-sum``.
   * - G9
     - Found by the grade's first sign-off run of the top, not by the reading. The plan keeps ``fab_clk`` at 2.5 ns, but the testbench, which is locked, runs it at twice the ``sym_clk`` period, 2.222 ns at the grade. Sign-off's bench check then fails on ``fab_clk`` (the runs apply 2.222 ns), and its power check cannot price the workload, which leaves the power, IR and power goal items without a figure.
     - high
     - The grade's configuration times ``fab_clk`` at 2.222 ns (a variable of its modes, which the constraints read), so the bench, the workload and timing agree. This is shorter than the specification's period, so every ``fab_clk`` figure of the grade is conservative.
     - the bench, power, ir and goals items of the grade's top sign-off

Cases worked that held: every pin group but ``det`` keeps at least +142 ps on the partition's side and +305 ps on the spine's at 414 and 667 ps; the ``rx`` and ``dec`` legs need about 130 to 150 ps of their 581 and 521 ps; the crossing bound of 1.111 ns leaves the scan rows and the held clear bit positive on the 1.2 figures; every clock gate enable is a register or a short decode with the reset; nothing in hold depends on the period; power scales to about 21.8 and 90.3 mW against 23.5 and 97.2 mW; shift at 10 ns is unchanged; latency in cycles and the throughput arithmetic hold. Not worked: whether the testbench runs at 1.111 ns, the macro's own minimum period and pulse width, the fanout of ``sym_rst_n`` and the tap table into the BMU's first stage.

Compact outline (release 1.5)
-----------------------------

The compact outline's plan (Implementation plan, section Compact outline) was read against the requirements, the rest of the plan, Partition flow, Top-level floorplan, Crossing plan, Budgets, the flow settings and scripts of both levels, the kit's technology, cell and macro LEF, and the run records of release 1.4. Every size in the section was recomputed from the rules of the floorplan scripts. The compact partition's rows were computed with the floorplan's own strip and halo cuts, which give the released partition's 6,130.6 um2 of rows exactly. Densities, wiring, congestion, hold paths and the supply grid were measured on the released outline's databases (the partition's floorplan, placement and routing DEF with their logs and reports, and the top's placement and final DEF) and scaled to the compact outline. The compact build folders were not read, apart from two size lines of the compact top's floorplan log that a search over the build folders printed. They agree with the sizes derived here, and no row rests on them. Cases that held are listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan puts the same routing demand on "about 21% fewer tracks", the ratio of the whole cores. The macros (M1 to M4 blocked), their channels and the strips keep their size, so the whole loss falls on the rows of the logic, 5,512.4 um2 on the released outline and 3,827.5 um2 on the compact one, 31% less. The released routed partition fills those rows to 50.7% (2,793.0 um2 of cells, spares and taps), so the compact one fills them to about 73%, and the rows east of the macro row alone go from 56.1% to as much as 75.9%. The released global route began with 7,075 tracks of overflow on 4,436 gcell edges, needed seven extra passes and left 9 edges over the adjusted capacity, all at the east mouth of the south read bus strip (x 55.9 to 58.1 um, y 12.5 to 17.1 um). Its tightest window stood at 105% of what detailed routing can fill. Squeezed onto the compact logic, by 1.17 for the outline's shrink in y up to 1.35 for the east rows' density, that window reaches 123% to 142%. In the released routed wiring the busiest 2.7 um windows east of the macro row use 68% of the M4 and 66% of the M3 track length, and at the same factors 3 to 24 of the 575 windows pass the 75% that the layer adjustment leaves on M4, and 1 to 9 on M3. The outline has no room to grow (row K5).
     - high
     - The density of the logic's rows (about 73% routed against 50.7%) now stands in the plan in place of the 21%. The global route of the first compact build is the gate, held to the released run's 9 edges after the extra passes and 105% at the tightest window, before its detailed route is trusted. Should it fail, the compact outline's die area is listed as a miss with the global route's figures, since neither the outline nor the strips, which carry the read bus and the write data, can give more tracks.
     - ``make OUTLINE=compact route-lane`` (overflow by pass, the edges left and the tightest window in its log, and its congestion reports), and the routing and drc items of the compact partition's sign-off. First compact build: 10,869 tracks of overflow on 5,536 edges at the first routes (7,075 on 4,436 released), 6 edges left at the adjusted capacity after the passes and 100% at the tightest window, M4 at 51.3%, no violation after detailed routing (run record Compact outline).
   * - K2
     - The plan gives the placer's minimum density as 0.70 against 0.49 on the released outline, and the 0.70 as the flow's setting. The two figures come from different placements, and the setting leaves no margin. The compact partition has about 4,410 um2 of free rows (4,445.8 um2 of rows less about 1,230 taps), where the 2,975.3 um2 of movable cells need 0.675 at the first placement (0.489 released). With at most 45 spare groups (48.6 um2) fixed, the released run's timing-driven placement, whose first repair took the cells to 3,049.7 um2, needs 0.699 against the target of 0.70 (0.504 released), 3.3 um2 of headroom. The placer must then fill every bin to 70%, the 13-row slivers above and below the strips as well, which the released layout filled to 26%. A repair 3.3 um2 (0.1% of the cells) larger than the released one passes the target.
     - medium
     - The plan now gives both minima. The placement density stays 0.70 for both outlines, because the timing-driven placement raises its target to the minimum it finds. Should a compact placement stop on its density, the outline's setting gets a placement density of its own with a stated margin.
     - ``make OUTLINE=compact place-lane`` (the minimum feasible density after each placement in its log). First compact build: minima 0.675 and 0.701, the timing-driven placement raised its target from 0.700 to 0.710 and ended at an overflow of 0.0999 with every cell legal, 68.1% placed.
   * - K3
     - The bumps keep their grid and move 10 um west, which keeps each bump on two M9 straps of its rail (10 um per rail) and centres the array in x (138.58 um against the die's 136.94 um). The rows stay at y = 20, 70 and 120 um, which were set for a die 144.72 um tall. The compact die is 123.12 um tall, so the north row's 16 um bumps reach y = 128.0 um, 4.88 um past the die's edge, and the array's centre lies 8.44 um north of the die's.
     - medium
     - The rows move to y = 11.56, 61.56 and 111.56 um, centred on the die with 3.56 um from each edge to a bump's rim. M9 runs north-south, so every bump keeps its two feed points on its rail's straps. The compact top's bump table was written so, and the plan now gives the rows.
     - the ir item of the compact top's sign-off, fed at the moved points, and ``make OUTLINE=compact ir-sum``. No check holds a bump inside the die, since sign-off takes the bumps as points. 1.5 record run: top 1.681% (VDD) and 1.604% (VSS), sums 1.787% and 1.713%.
   * - K4
     - The specification's starting utilization of the partition is 52%. The compact die limit of 7,057 um2 holds the core, inside its margins of 2.16 um, to about 6,300 um2 (116.64 by 54.00 um in the plan), where the frozen RTL's 4,139.3 um2 starts at 65.7%. 52% would need a core of 7,960 um2. The plan sets 66% as a setting of the outline, and the project's check of the top floorplan figures now reads its bound from that setting, so the target is relaxed in the check and not written down as unmet.
     - medium
     - The plan states that the compact outline departs from the specification's 52% and why: its locked die limit sets 65.7%, and the compact outline's own figure is the plan's derivation, which its check holds at 66%. The released outline keeps 52% in its check. The README's table of compact targets gives both figures.
     - ``make OUTLINE=compact top-floorplan-figures`` and ``make top-floorplan-figures``. 1.5 record run: 65.6% against at most 66% (the compact synthesis with its own taps, 4,134.4 um2), and 51.8% against at most 52%.
   * - K5
     - The plan says that the top's 3.4% margin is about one partition grid step in each direction. A partition one step wider (0.432 um) gives a top of 274.752 by 123.12 um (33,827.5 um2). A partition one row (0.27 um) or one 2.16 um step taller moves the north row up by 2.16 um and the die's height to 127.44 um, 34,904.3 um2 against 34,900 um2. The partition is 2.6 um2 under its own limit, less than one column of site pairs (6.3 um2).
     - low
     - Corrected in the plan: room for one step in x, none in y and none at the partition.
     - the goals item (die area) of the compact partition's and the compact top's sign-off. 1.5 record run: 7,054.4 and 33,721.1 um2, both passed.
   * - K6
     - Sizes that do not add up. The strips start at the macros' edges, so the halos lie inside them and the height bound is 46.56 um, not 47.64 um (the table's 3.72 um follows from 46.56). The height lost on each side of the macro half is 4.59 um (17 of 30 rows), not "4.8 points", and the 3.72 um gap holds 13 whole rows (3.51 um). The east rows start at 56.862 um, so the logic east of the row is 71.66 and 61.94 um wide (26% still holds). The 55.1% routed includes the 50.7 um2 of spare cells against a 51.8% without them, so cells grow by 5.0% (to 54.5%), and the compact partition ends near 69.0% without its spares and 69.8% with 45 groups. The compact core is exactly 9 by 5 spare bins, so it gets at most 45 groups against 47, not fewer in proportion to its area.
     - low
     - Corrected in the plan.
     - ``make OUTLINE=compact check-floorplan`` and ``make OUTLINE=compact top-floorplan-figures``, which print the core and the utilization at the floorplan and at placement. CI run I: every item passed, 67.1% placed without the spare cells.

Cases worked that held: the compact core (200 rows of 2,160 sites), its die of 7,054.4 um2 at 2.07 times as wide as tall, and 65.7% at the floorplan; the top's outline by the top floorplan script's own rules (north row at 62.64 um, channel 2.16 um, spine 17.28 um since the area rule gives about 16.77 um, die 273.888 by 123.120 um and 33,721.1 um2); the macro row, whose columns, strap offsets (0.54 um from the core edge) and supply bars keep their places relative to one another, so the same 88 supply vias at the pin edges are removed and the same 31 straps widened, and whose row at 12.384 um is a multiple of 0.048 um, so every macro pin stays on an M4 track; the strips, which cut 174 rows in both outlines; the partition's 78 pins (18.72 um centred on 58.32 um) on top M4 tracks, with both partition rows at multiples of 2.16 um; taps at 25 um, with rows no longer than 116.64 um and channel rows of 9.18 um; the spine, whose routed cells, spares and taps of release 1.4 (about 1,287 um2) fill 62% of its 2,090 um2 of rows and need 0.55 at its first placement; the 90 north pins on every fourth M5 track, 1.0 um (2.6 um released) from the die's edge to the ends of the spine's M5 straps; the channels and north edge strips of 2.16 um, with 45 M4 and 34 M6 tracks each against at most 9 crossing legs in any such region in release 1.2, and no supply wire running east-west on M4 or M6 there; hold at FF, whose worst paths at both levels are scan hops with 0.1 to 0.2 ps of wire (+8.5 ps in the released partition after routing, +15.2 ps at the released top's tree stage), which shorter wires do not make faster; the partition's feed points, every 4 um per rail as before, at 1.44 + 4k um (VDD) in the north row and 1.92 + 4k um in the south row; static IR within the shares even at the logic rows' 1.44 times the cell density (partition 0.143% to 0.21% and top 1.344% to 1.94% on VSS, 2.14% in all against 3%), although the partition's worst drop lies on the rail stubs beside ``g_macro[3]`` (run record Power of the partition) and the top draws each partition at one node, so neither follows the die's area; the released placement's 4,216.2 um2 at 66.9% of the compact core under the ceiling of 70%; the starting bound of 66%, 17.8 um2 above the 1.3 floorplan; and the crossings, 9.72 um shorter each, with the latency unchanged. Not worked: timing of the loops and of the memory read at the compact density, the clock tree's insertion delay and skew over the denser sinks, the SLVT share and power, the top's own congestion in the spine, the M6 tracks of the crossings over the partitions beside the via stacks, antennas and DRC windows, and the compact sign-off configurations and bump file. The compact tap count was taken from the released partition's tap density, not counted.
