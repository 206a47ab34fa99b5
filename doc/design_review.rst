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
