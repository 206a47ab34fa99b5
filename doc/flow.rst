Partition flow
==============

The partition ``sova_lane`` is taken from RTL to GDS by a small Tcl flow driven by make. Each layout stage is one session of the place-and-route tool and leaves a database, a DEF, a netlist and the SDC as read. The scripts use OpenROAD's commands and variables. The tools behind each step are listed in Tools, section Steps.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - output in ``build/``
     - what it does
   * - ``synth-lane``
     - ``tools/synth.tcl``
     - ``synth/sova_lane.v``
     - synthesis at SS against ``sdc/sova_lane.sdc``, with registers kept by name and stored in their own polarity
   * - ``floorplan-lane``
     - ``flow/sova_lane/floorplan.tcl``, ``pdn.tcl``
     - ``sova_lane/floorplan.odb``
     - outline, macro row, read bus strips, pins, taps, power grid, scan flop swap
   * - ``place-lane``
     - ``flow/sova_lane/place.tcl``
     - ``sova_lane/place.odb``, ``place.png``
     - placement, scan stitching, repair, placed timing and the stage checks
   * - ``abstract-lane``
     - ``flow/sova_lane/abstract.tcl``
     - ``sova_lane/abstract/``
     - abstract LEF and one timing view for each of SS, TT and FF
   * - ``equiv-lane``
     - the equivalence job in ``tools/``
     - ``sova_lane/equivalence/``
     - proof of the placed netlist against the RTL
   * - ``check-floorplan``
     - ``checks/floorplan_check.tcl``
     - ``sova_lane/floorplan_check.log``
     - the placed partition held to the floorplan and scan targets

``make lane`` runs the partition through its abstract. A stage runs again only when the content of its inputs or its command changes. The stamp is a sha256 over both, kept beside the output as ``OUTPUT.hash``, so touching a file alone redoes nothing. Synthesis and placement use six threads, and placement draws with seed 1. Two placements of the same inputs gave the same timing to the picosecond.

``flow/sova_lane/setup.tcl`` holds the settings by stage. ``flow/common/`` holds the procedures that every level repeats: reading views and constraints, cutting rows, the stage checks and the picture.

Outline
-------

The outline was first sized from the first synthesis of the partition RTL (``make synth-lane`` at commit be012d7, ``U = 16``): 20,850 cells of 2,874.40 um2 and four macros of 1,100.75 um2 gave a core of 123.66 x 61.83 um at 52.0%. At RTL freeze the outline was sized again from the floorplan of the frozen RTL (``U = 20``), counting what the floorplan holds before placement: the synthesized cells after the scan swap, the taps and the macros.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, scan flops, taps and macros at the floorplan (commit cf0e354)
     - 4,144.3 um2
   * - core at 52% utilization
     - 4,144.3 / 0.52 = 7,969.8 um2
   * - core, twice as wide as tall
     - 2,340 sites x 234 rows = 126.36 x 63.18 um (7,983.4 um2)
   * - die
     - 130.68 x 67.50 um (8,820.9 um2)

The core margin is 2.16 um on every side, which is a whole number of sites (40), rows (8) and M4 tracks (45). The top places the partition on a 2.16 um grid in y, so the pins stay on the top's M4 tracks in both orientations. The outline is fixed at freeze. The project's check of the top's floorplan figures holds the partition's floorplan to the outline's starting utilization, 52% on the released outline, and the flow's floorplan check holds the placed partition under the outline's ceiling, 65% there. Both read the figures from the outline's setting. In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) the floorplan held 4,145.9 um2, 51.9% of the core.

Macros and channels
-------------------

The four macros stand in one row on the west half, vertically centred, oriented MY, R0, MY, R0 from the west edge. Each macro has its pins on one long side, so the first two face a shared channel and so do the last two. The middle pair stand back to back, and the first macro stands against the core's west edge so that no short row is left behind it.

- Each channel is 10.26 um (19 sites) from pin edge to pin edge. It holds the read and write registers of two macros, about 290 flops of 0.36 um2, which fill a third of its 345 um2. The rest leaves room for the hold buffers that the macro inputs will need after the clock tree (50 ps at every corner). From release 1.2 the four write registers take 256 distinct nets from the row buffer's seven slots, 128 into each channel, where they took the same 64 nets before. The routed partition of 1.2 holds 401 and 440 flops in the two channels (219 and 266 um2 of cells of 347 um2), against 353 and 369 flops in 1.1, and routed with less congestion before repair than 1.1.
- Macros keep a halo of 0.54 um (two sites) against rows.
- Columns snap to 0.108 um (two sites, three M1 and M3 pitches) and the row to 0.048 um, which puts every macro pin on an M4 track.

The read buses (256 bits) leave the channels round both ends of the row. Above the macros only M5 is free, so they run on M2 and M4 in a strip above and a strip below the row, from the first channel to the east end of the row. Half of the bus, 128 wires, crosses each strip. M4 gives about 21 tracks per um, and M2 about 22 once the rails take theirs, so 128 wires fill 3 um. We keep the strips at 6.48 um (24 rows) to leave half for the write data and the channels' control. Rows are cut out of both strips and a placement blockage covers them.

Pins
----

Every signal pin is an M4 bar on the east edge, which faces the spine, 0.24 um (five tracks) apart. From north to south they follow the data flow: configuration and samples by the branch metrics, the clock, the decisions by the output stage, and scan at the south end, where the top's scan enters.

Power
-----

- M1 and M2 rails along the rows, 0.018 um.
- M5 straps of 0.12 um, VDD and VSS 1.08 um apart (2.16 um a pair). They are the partition's supply pins, and the top feeds them from M8 through M6 and M7.
- Over the macros the straps are widened to 0.312 um, since a macro draws its current along a span without rails. The macros' M4 supply bars join the straps by V4 vias.

Nothing of the partition lies above M5.

Taps and scan
-------------

Taps are placed at a distance of 25 um, against a rule of 30 um, and the floorplan check measures the reach along every row. The rows in the channels are 9.18 um long and get a tap of their own.

All flops are mapped to DFFHQNx1 to DFFHQNx3 in synthesis, so each has a scan twin. After the floorplan every flop becomes its SDFHx twin in place, with SE on ``scan_en``. After a first placement by wire length the scan flops are ordered in a serpentine of 16 horizontal bands from north to south, the first from east to west, and cut into four chains of equal length, one per ``scan_in``/``scan_out`` pair. Each chain covers about four bands and starts and ends near the east edge, where the scan pins are. The port buffer that the RTL puts behind the tied ``scan_out`` drives the port from the chain's last flop. Timing-driven placement then runs on the stitched netlist.

``scan_en`` is held low in the functional mode, so repair does not see its load. If placement leaves it unbuffered, the flow builds a tree by location with a fanout of at most 24. In the flow's runs the timing-driven placement buffered it first, so the tree was built only in a hand run on a plain placement, where 3,285 loads went behind 137 buffers and those behind 6.

Stage checks
------------

The placement stage fails on any of these, after writing its outputs:

- an unconstrained endpoint or port (``check_setup``)
- a warning while the constraints are read, which is most often a pattern that matches nothing
- a macro that is not fixed, in the wrong orientation, outside the core, off the manufacturing grid or overlapping
- a supply pin that is open, and a supply net that is not one connected grid
- a scan chain that forks, ends elsewhere than its ``scan_out`` or misses a scan flop
- an illegal placement

``make check-stage-bad`` breaks a copy of the placed partition in five ways (``tests/cases/stage_checks_bad.tcl``) and passes only if the constraint, macro, supply pin, chain and placement checks each fail. The grid check was not given a broken grid.

``make check-floorplan`` holds the placed DEF and the settings to the floorplan and scan targets: routing layers, pin layer and side, macro orientation and row, strips, utilization, tap distance and chains. ``make check-floorplan-bad`` applies ``tests/cases/floorplan_bad.tcl``, which turns a macro, moves a decision pin to the west edge and drops a cell into a strip. The target passes only if the check fails on all three.

Constraints
-----------

``sdc/sova_lane.sdc`` and ``sdc/sova_top.sdc`` take the mode from the Tcl or environment variable ``SIGNOFF_MODE`` (``func`` by default, or ``shift``), and are written in ps and fF.

.. list-table::
   :header-rows: 1

   * - mode
     - ``sym_clk``
     - ``fab_clk``
     - setup uncertainty
     - ``scan_en``
   * - ``func``
     - 1,250 ps
     - 2,500 ps
     - 30 ps (sym), 75 ps (fab)
     - 0
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 75 ps
     - 1

Hold uncertainty is 8 ps. Derates are 5% early and late on cells and nets, and 10% on the macro. Every port is driven by BUFx2_ASAP7_75t_R and every output loads 5 fF. The driver names the slow library, so the timing views are written with the Tcl variable ``sdc_port_drivers`` at 0, which leaves it out.

At the top, paths between the clocks are the synchronizer inputs and the held data of the two handshakes. Each direction keeps a bound of one period of the faster clock with ``-ignore_clock_latency``, and has no hold check. Which top chain holds which clock is fixed by the top's stitching, so each scan port gets an input or output delay on both clocks, and only the clock of its own chain finds paths. The scan ports leave 250 ps to the tester at speed and 2,000 ps in shift, in both speed grades (250 ps was a fifth of the 800 MHz period).

Port budgets
------------

Every partition pin is registered inside the partition, and each path across the pin runs between a spine register and a partition register:

- The spine's input station and configuration registers drive ``smp``, ``cfg`` and ``rst_n``.
- The spine's scaling registers capture ``det``.
- The spine's scan flops drive ``scan_in`` and capture ``scan_out``.

Of the 1,220 ps that a path has after the setup uncertainty, the spine keeps 750 ps: its register's clock-to-output, a buffer, and the wire from its place in the spine to the partition's pin edge. At SS that is about 50 ps for the register, 30 ps for the buffer and 40 ps for 100 um of M4, so the spine's share leaves room for a station placed far along the spine and for repeaters. The partition keeps 470 ps from the pin to its register, or from its register to the pin, which needs one buffer and a short wire since the port registers stand by the pins. Delays count from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - max
     - min
     - reason for the min
   * - inputs
     - 750 ps
     - 20 ps
     - below the fastest clock-to-output of a spine register at FF (24.8 ps, SLVT DFFHQNx1 at its lightest load)
   * - outputs
     - 750 ps
     - 0 ps
     - the hold of the spine's capture register is checked at the top

In the routed partition of the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), sign-off left at least +284.8 ps of the partition's share on every input (``rst_n``) and +229.7 ps on every output (``scan_out[3]``) at SS, and at least +11.5 ps of hold at FF. The spine did not keep to its 750 ps on the ``det`` pins, where the LLR scaling takes up to 989 ps, and the partition's slack closes those paths. Budgets, section Timing at the partition pins, gives both sides for every group of pins.

Results
-------

The partition's synthesis and placement in the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC), at SS with 5% derates, 10% on the macro, the uncertainties and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - cells
     - 20,651
     - 21,902
   * - cell area
     - 2,741.94 um2
     - 3,066.96 um2
   * - SLVT share
     - 9.4%
     - 7.6%
   * - utilization
     - 48.1% (cells and macros)
     - 53.0% (cells, macros and taps)
   * - sym_clk setup WNS / TNS
     -
     - +26.4 ps / 0 ps
   * - sym_clk hold WNS
     -
     - +22.4 ps

The worst setup endpoints are the branch metric registers ``u_bmu.metric[*]``, fed from the BMU's point registers (``u_bmu.point[65]`` at +26.4 ps) and the ACS decisions. Stage times in that run were 10 s for synthesis, 2 s for the floorplan, 13 s for placement with its picture and 10 s for the abstract and the three timing views. The closing runs do not run the flow's equivalence proof of the placed netlist, and sign-off's equivalence check of the routed netlist passed in it. In the first run of ``make lane`` (08:18 UTC, at ``U = 16`` on the code of commit 4b02e33) that proof took 20 s and passed, and a copy of the candidate with one inverter turned into a buffer was found not equivalent in a hand run.

Back end
--------

After placement the partition goes through ``cts-lane``, ``route-lane``, ``eco-lane``, ``finish-lane`` and ``gds-lane`` (``flow/sova_lane/cts.tcl``, ``route.tcl``, ``eco.tcl``, ``finish.tcl``). ``extract-lane`` extracts the final DEF with the kit's rules and via resistances, as sign-off does, and ``views-lane`` writes the abstract and the SS, TT and FF timing views from the routed database with those parasitics, one corner a session (since commit 6cd12d8, before which the views read the router's extraction). The run record Partition from placement to GDS gives the clock tree, the repair and the sign-off figures.

- A buffer stands at every data input whose net reaches logic, so each port that switches has one.
- The clock tree is built on LVT buffers with clock wires estimated on M5. Each macro's read and write clock pins sit behind their ICGs. In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) they land 0.1 ps to 7.5 ps after the flops' mean insertion delay at SS (235.2 ps), and -0.1 ps to 7.0 ps from it at FF.
- The constraints are read again once the tree is built, so the port budgets count from the mean clock arrival. Setup and hold are repaired at SS and FF together.
- Routing uses M2 to M5. The GDS is merged with the kit's layer map, and the macro, which has no layout in the kit, stays a black box.
- The IR run is fed only where the top's M8 straps cross the partition's M5 straps (``flow/sova_lane/ir_sources.py`` writes the points into the sign-off configuration).

Power estimate
--------------

Sign-off measures power only on the routed partition. To judge flow settings before routing, we price any stage's database with one fixed activity, so that two layouts differ only by what the flow did to them.

- ``make power-activity`` runs the workload test of the top-level testbench on the RTL in the simulator, inside ``tb/lane_activity_tb.sv``, which dumps ``u_lane0``. ``flow/common/vcd_activity.py`` turns the dump into ``build/power/sova_lane_activity.tcl``, with the toggle rate per ns and the duty from the last release of ``rst_n`` to the end of the run. It covers every register at its QN and at its D pin, the read data of the macros, the gated clock of every ICG and every input port but ``sym_clk``, under the names of the placed netlist. It fails on a register or port that it cannot find in the dump.
- ``make power-lane STAGE=cts`` reads ``build/sova_lane/cts.odb`` (or the database of ``place``, ``route``, ``eco`` or ``final``, or ``POWER_DB``) with the TT Liberty, the macro's view and the partition's constraints. Wires are estimated from the placement as in the flow's stages, unless ``POWER_SPEF`` names an extraction. ``flow/common/stage_power.tcl`` applies the activity, fails when a line of it finds no pin, and writes the power by group to ``build/power/sova_lane_STAGE.rpt``, with sign-off's 1.5 mW added for each survivor macro.

The clock and the logic take their activity from the constraints and from propagation. Two places are taken from the dump instead, because propagation misses there:

- A flop's data input takes each next state once in a simulation without glitches, so it has the register's own rate and duty. Propagated through the logic it doubled the sequential power.
- The timer passes half of a clock gate enable's transitions on to the gated clock, which the gate's latch blocks. That read the macros 7% high.

On the release 1.1 layout the clock, sequential and macro groups agree with sign-off to 1% on sign-off's parasitics, and the clock reads 3.7% high on estimated wires (run record Power estimate and clock tree settings). The combinational group reads ten times sign-off's, because propagated transition density counts every input transition that can flip a gate's output. That group, and the total with it, serves only to compare layouts of the same netlist.

Post-route ECO
--------------

The ECO stage sits between the route and the finish stage at both levels (``eco-lane`` and ``eco-top``, with ``flow/sova_lane/eco.tcl``, ``flow/sova_top/eco.tcl`` and the procedures in ``flow/common/eco.tcl``). It reads ``route.odb``, extracts parasitics and times SS and FF in one session. The route stage itself ends with its extraction and reports and repairs nothing after the detailed route.

- Slew, capacitance and fanout are repaired first, then setup and hold with the level's margins (10 ps and 10 ps in the partition, 5 ps and 10 ps at the top).
- Only the cells that the repair added, resized or moved are legalized. Every other placed cell is locked for the legalizer and placed again afterwards.
- The nets of those cells, and every net whose pins changed, lose their wires and are routed again by an incremental global route and the detailed router.
- The stage writes ``eco.odb`` with its DEF, netlist, SDC and SPEF, and the finish stage reads it.

The stage fails when setup or hold is negative at SS or FF after the ECO, when the router leaves a violation, when a cell that the repair did not change has moved, or when the placement is not legal. It writes two reports in ``build/LEVEL/reports/``. ``eco.rpt`` lists the cells added, removed, resized and moved, the nets routed again, setup WNS and TNS and the worst hold slack at SS and FF before and after, and the router's violation count, and says so plainly when nothing was changed. ``eco_paths.rpt`` gives the five worst setup paths at SS and the five worst hold paths at FF by start and end pin, with the units of the detector that each path crosses. A unit is read from the instance path at the front of a register's name (``u_bmu`` to ``u_output_stage`` in the partition, and ``u_lane0`` to ``u_lane3``, ``pair[N].input_station``, ``pair[N].scaling``, ``pair[N].output_station``, ``pair[N].counters``, ``registers``, ``commit`` and ``snapshot`` at the top). A register outside every unit belongs to the level itself.

In the second closing run (make signoff at commit 6cd12d8, 16:56 to 17:57 UTC) the route left one hold endpoint of the partition under the margin at FF, the scan input of ``u_bmu.point[65]`` at +9.3 ps. The ECO added one buffer in front of it, and the worst hold path is then the one from the port ``cfg_tap1[1]`` to ``tap1[1]``. At the top it found nothing to change. In the first closing run (make signoff at commit a9a626a) it had buffered three spine nets of the top and resized three drivers, with timing unchanged to 0.1 ps. The stage's first runs, at 14:25 and 14:29 UTC on the code of commit d1d14f3, gave the partition's figures above.

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - cells resized
     - nets routed again
     - setup WNS at SS
     - hold WNS at FF
     - router violations
   * - ``sova_lane``
     - 1
     - 0
     - 2
     - +37.7 ps before and after
     - +9.3 ps before, +10.5 ps after
     - 0
   * - ``sova_top``
     - 0
     - 0
     - 0
     - +70.9 ps before and after
     - +14.6 ps before and after
     - 0

In the second closing run sign-off's worst setup path at SS is the stage's worst at both levels, at +45.7 ps in the partition and +84.8 ps at the top (``u_lane0/det_llr[23]`` into ``pair[0].scaling.llr[16]``), 8.0 ps and 13.9 ps above the stage. Its worst hold path at FF at the top, +13.4 ps from ``scan_in[6]``, is among the stage's five worst, at +14.8 ps, and the stage's worst reads +14.6 ps. In the partition sign-off's worst hold is +10.3 ps, from ``u_bmu.point[23]`` to the SI pin of ``u_bmu.point[22]``, which is not among the stage's five worst (+10.5 ps to +11.0 ps). Sign-off's timing check on the layouts of the stage's first runs (``--only timing`` at 14:41 and 14:45 UTC) gave the same slacks, and there the stage read that path at +11.0 ps, mainly because the launching flop's clock-to-output is 0.6 ps shorter in sign-off. The stage's hold margin of 10 ps covers that. In the partition three of the five worst hold paths at FF end on a scan input (SI) and two start at an input port. At the top all five end on a scan input, three of them from a ``scan_in`` port.

Two targets exercise the stage on the partition:

- ``make check-eco-repair`` runs it with a hold margin of 16 ps (``tests/cases/eco/hold_margin.tcl``) and writes ``eco_case.*``. It must add cells and route them without a router violation. On the layout of the stage's first run (14:30 UTC, code of commit d1d14f3) it added 138 buffers, resized 6 cells, moved 12 neighbours to make room and routed 322 nets again. Hold at FF went from +9.3 to +16.0 ps, and setup at SS from +37.7 to +37.6 ps. The router started from 10 violations and ended with none.
- ``make check-eco-bad`` breaks a copy of ``eco.odb`` (``tests/cases/eco_checks_bad.tcl``) with 200 ps more setup and 30 ps more hold uncertainty and a cell laid over another. It passes only if the slack checks at both corners, the routing check and the kept cell check all fail, which they did on the same layout (6 shorts on M1). Neither target is part of the closing runs.

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the clearing counter snapshot (Counter clear) to the released top without running its flow again. The top's sources and scripts stay as they were in 1.0, so ``make`` builds the top before the ECO with them, and release 1.2 runs the same ECO on the top that they build around its new partition.

- ``make eco1-source`` applies ``eco/counter_clear.patch`` to a copy of the RTL, the bench and the design description under ``build/sova_top_eco1/source/``. The copy's description (``build/sova_top_eco1/sova_top.json``) points at the patched files.
- ``make synth-eco1`` synthesizes the patched spine as ``synth-top`` does. Its netlist is the reference of sign-off's equivalence check for the ECO's layout.
- ``make eco1`` runs ``flow/sova_top/eco1.tcl`` on ``build/sova_top/eco.odb``, the output of the 1.0 post-route ECO stage, and writes ``build/sova_top_eco1/final.*`` with fill, netlist and parasitics. ``make gds-eco1`` merges its GDS with the partition's.
- ``make signoff-eco1`` runs sign-off on ``signoff/sova_top_eco1.toml``, which holds the top's limits, freezes ports, pins, pin order, outline and placement against ``build/sova_top/eco.def``, and bounds the cells added and nets routed again.

The script finds every object by query and builds the change from the synthesized 1.0 logic (Counter clear, section Delivery as an ECO). It clears the counters through their own reset logic, so the change costs a gate per reset net rather than one per counter register. Only the new cells are placed, next to the cells that they connect, and every released cell is locked for the legalizer and kept from the repair, which may add buffers and size new cells only. The two new flip-flops join the ``fab_clk`` chain after its nearest member and take their clock from the nearest ``fab_clk`` leaf buffer with room. The stage writes ``reports/eco1.rpt`` and ``eco1_paths.rpt`` as the post-route ECO does, and checks the scan chains as the top's placement does. It fails on negative slack at SS or FF, a router violation, a released cell that changed, an illegal placement, or a chain that is broken or mixes clocks. ``runs/eco1.rst`` gives its figures.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 adds the bus error flag (Bus error flag (release 1.3)) to the delivered top on spare cells, so that only metal changes.

- ``make eco2-source`` applies ``eco/counter_clear.patch`` and then ``eco/bus_error_flag.patch`` to a copy under ``build/sova_top_eco2/source/``, and ``make synth-eco2`` synthesizes it as the reference of sign-off's equivalence check.
- ``make eco2`` runs three sessions on ``build/sova_top_eco1/final.odb``. ``flow/sova_top/eco2.tcl`` finds the nets and the spares and rewires them, ``flow/sova_top/spare_route.tcl`` routes the changed nets alone in a scratch copy with every other wire held, ``flow/common/splice_nets.py`` puts their wiring into the layout, and ``flow/sova_top/spare_finish.tcl`` writes ``build/sova_top_eco2/final.*`` with parasitics and ``reports/eco2.rpt``. ``make gds-eco2`` merges its GDS with the partition's. The queries, the spare wiring and the first and last steps of ``eco2.tcl`` are procedures of ``flow/common/spare_eco.tcl``, which release 1.6's ECO shares.
- ``make signoff-eco2`` runs sign-off on ``signoff/sova_top_eco2.toml``, which holds the top's limits, freezes the base layers, ports, pins, pin order, outline and the layers V4 to M9 against the 1.1 ECO's final DEF, and holds cells added, removed, resized and moved to 0 and nets rerouted to 30.

The first session fails when a cell was added, removed, resized or moved, when more than 30 nets changed or when a spare that it did not use has left its place or its tie. The last fails on a router fault other than those of the branch landings, on negative slack at SS or FF, an illegal placement or an open supply. ``runs/eco2.rst`` gives its figures.

Metal-only ECO of release 1.6
-----------------------------

Release 1.6 keeps the ERROR response that a fab reset cuts in its first cycle (Interface, section AHB-Lite slave). On the delivered top this is a second metal-only ECO, on the final database of the 1.3 top.

- ``make eco3-source`` applies ``eco/error_reset.patch`` after the other two patches to a copy under ``build/sova_top_eco3/source/``, and ``make synth-eco3`` synthesizes it. The 900 MHz and compact tops are synthesized from this copy.
- ``make eco3`` runs ``flow/sova_top/eco3.tcl`` on ``build/sova_top_eco2/final.odb``, then the same route, splice and finish steps as ``make eco2``, and writes ``build/sova_top_eco3/final.*`` and ``reports/eco3.rpt``. It wires a spare NOR2 of the fab reset level and ``hready`` and a spare AO21, which adds ``error_start`` during a reset with the data phase waiting to the next state of ``reset_transfer``, in front of its D pin. ``error_start`` is the net that the 1.3 ECO made.
- ``make signoff-eco3`` runs sign-off on ``signoff/sova_top_eco3.toml``, which holds the delivered top's limits, freezes the base layers, ports, pins, pin order, outline and the layers V4 to M9 against the 1.3 top's final DEF, and holds cells added, removed, resized and moved to 0 and nets rerouted to 12.

The first session checks the spares of both ECOs against their places and ties, and fails on the same faults as that of release 1.3 with a ceiling of 10 changed nets. ``runs/eco3.rst`` gives its figures.

Partition for power, release 1.2
--------------------------------

Release 1.2 places and routes the partition anew for power, with the RTL change of Design review, section Partition power, and one flow setting: the partition's clock tree is built to a skew bound of 50 ps and a slew aim of 60 ps (25 and 45 ps before). At 25 ps the tree builder's own reserve for what legalizing and routing add took the whole bound, and the 45 ps aim stopped the leaves at a median of 13 sinks. The looser pair gives 259 buffers against 295 on a balanced tree, and 0.17 mW less clock power (run record Power of the partition). The floorplan, pins, grid and every other setting are those of 1.1.

``make lane-1.1`` builds the partition of release 1.1 from the release commit's own files (``git archive`` into ``build/release_1.1/``), and the partition's sign-off keeps its ports, pins, pin order and outline against that layout (``[frozen]`` in ``signoff/sova_lane.toml``), so the abstract that the top reads stays as released. The top and the ECO then run their unchanged scripts on the new partition's views.

Spare cells, release 1.3
------------------------

From release 1.3 both levels carry spare cells in their base layers, so that a fix found after the masks are made can be wired in metal alone. They are not design cells, and no size figure of the project counts them (cells, area and utilization are given without them, with the spares beside).

Contents of a group
~~~~~~~~~~~~~~~~~~~

A group holds what a small metal fix usually needs, in RVT, side by side in one row (74 sites, 4.00 um):

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - use in a fix
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1.350
     - a new register, with scan
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - 0.324 each
     - decode and gating
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.162 each
     - polarity, a flop's true output
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 1 each
     - 0.324, 0.378
     - set and clear terms of a flag, a term added to a mux
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.648
     - compare, parity, a 2:1 select with the NAND
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 0.162 each
     - the group's constants, now and after a fix

A group is 1.079 um2. The NAND inputs and the XOR inputs are tied high and every other input low, so each tie cell has loads and every output sits at a known level. Outputs stay open. The cells are not from the repair's don't-use list (the ``xp`` sizes), and all are RVT because a spare leaks for the whole life of the part while a fix that needs speed can take the nearest group.

Scan and clock of the spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flop sits in a scan chain, with its data input tied low and its enable on ``scan_en``. A fix that uses it then keeps full scan without a change to the chains, which a metal fix could not stitch cleanly, and the flop costs no more than one chain position. Its clock pin is on the tree of the clock of the logic around it, so the tree builder balances it with its neighbours. A fix then needs no clock wire and sees the same skew as the design's own registers. A tied clock would save about 1 uW a flop but would leave a later fix with an unbalanced clock and a route into the tree. In the partition that clock is ``sym_clk``. At the top each group takes the clock of the flops that it stands by: ``fab_clk`` by the register file and ``sym_clk`` by the sym sides of the crossings, the counters and the stations.

Count, pitch and places
~~~~~~~~~~~~~~~~~~~~~~~

The places follow where the logic lies after the first placement by wire length, which the flow already runs to cut the scan chains, and the count follows from the places. Both were sized to give about 1.5% of each level's cell area.

- Partition. The core is cut into bins of 12.96 um (240 sites) by 10.80 um (40 rows), 10 columns by 6 rows, with the last column 9.72 um and the last row 9.18 um wide. A bin's free area is its row area outside the macros with their halo, the read-bus strips and a band of 4.32 um along the pin edge, which the port registers and the pin access need. Every bin whose free area the first placement covers to at least a quarter with design cells gets one group, at the centre of those cells, so the channels between the macros get groups as well. On release 1.2's 22,615 cells of 3,202.0 um2 a group every 73 um2 of cells is 1.5%.
- Top. The top's own cells of release 1.2 (8,472 cells, 1,237.3 um2) give 17 groups at 1.5%. They go where a fix is most likely: three by the ``fab_clk`` flops of the AHB-Lite register block with its crossings and reset synchronizers (``registers``, ``commit``, ``snapshot`` and ``*_reset_sync``), two by the ``sym_clk`` flops of the sym sides of its two crossings, and one by each pair's counters, each pair's input station and each pair's output station with its scaling. A unit with several groups has them at the centres of bands of equal cell count along the spine.

Each group goes to the nearest run of 74 free sites in the rows around its point, clear of taps, macros, blockages, fences and other groups. The script (``flow/common/spare_cells.tcl``) places the groups after the first placement and before the scan chains are cut, so the spare flops join the chains by location, and marks every spare cell FIXED and every spare cell but the flop, and every tie net, don't-touch, so the timing-driven placement, the repair, the clock tree and the fill leave them alone. The spare flops are left free of don't-touch until the clock tree is built, because the tree builder stops on a don't-touch sink, and are held from then on. The spare cells are named ``spare_<group>_<cell>``. The placement writes their list, and a check at the end of every later stage fails if any of them has moved, changed its master or lost a tie. The metal-only ECO passes the spares that it uses to that check, which then holds those to their places and masters only.

The build of commit 0c2e2b6 (``make eco2`` from a copy of the 1.2 build) gave:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare area
     - design cells (1.2)
     - share
     - utilization (1.2)
     - farthest design cell
   * - ``sova_lane``
     - 47
     - 470
     - 50.7 um2
     - 22,375 cells, 3,183.0 um2 (22,615, 3,202.0)
     - 1.59%
     - 51.8% at the floorplan (51.8%), 52.8% placed and 54.5% routed without the spares
     - 24.2 um
   * - ``sova_top``
     - 17
     - 170
     - 18.3 um2
     - 8,438 cells, 1,226.9 um2 (8,472, 1,237.3)
     - 1.49%
     - not held; the spine's rows are about half filled
     - 165.5 um (a port buffer in the east strip)

In the partition the farthest design cell from a spare flop, a repair buffer (``rebuffer83``), is 24.2 um away, as the placement log measures it. At the top the strips hold only the port buffers, which no fix on spares would rewire, and every spine cell lies closer. Utilization and the cell counts of the documents leave the spare cells out, as does the SLVT share. Sign-off's own cell count and area include them. Sign-off needed no entry for the spares at either level: its structure check takes their open outputs and tied inputs as they are, and the scan chains and clock trees hold them as any other flop.

Not done
--------

- The shift mode is not timed in the flow. An ICG whose SE is held high passes no edge in OpenSTA, so shift is left to sign-off.
- The macro has a typical view only, so every path through it is an estimate.


Speed grades
------------

``make GRADE=900 <target>`` builds and checks the 900 MHz grade with the same scripts and constraints, in folders of its own (``build/synth_900``, ``build/sova_lane_900``, ``build/sova_top_900``, ``build/checks_900``, ``build/handoff_900``). The grade's periods are variables of the functional mode in ``signoff/sova_lane_900.toml`` and ``signoff/sova_top_900.toml`` (``SYM_PERIOD_NS`` and, at the top, ``FAB_PERIOD_NS``). Make reads them from there and passes them to every session, and sign-off passes them to the constraints. The two levels must give the same ``sym_clk`` period, or make stops. The constraints print the periods that they apply, and stop when ``GRADE`` is set without a period. The periods are part of every stage stamp, so a stage built at another period is built again. A build of the 800 MHz levels clears them, also inside a grade's make, where ``lane-released`` builds the 800 MHz partition that the grade's frozen check reads.

The grade's top is synthesized from the copy with both ECO patches (``eco2-source``). ``make signoff`` runs ``signoff-variant`` for every grade after the 800 MHz levels: both levels to GDS, their sign-off runs, the hand-off views and the own checks, which at a grade also compare its abstracts with the 800 MHz hand-off's (``make abstracts-equal``). ``make path-groups PATH_LEVEL=<level> PATH_STAGE=<stage>`` reports the worst setup path of each group of paths in a stage, for either grade (run record 900 MHz grade).

``make OUTLINE=compact <target>`` builds and checks the compact outline in the same way, at 800 MHz, in folders of its own (``build/synth_compact``, ``build/sova_lane_compact``, ``build/sova_top_compact``, ``build/checks_compact``, ``build/handoff_compact``). The partition's outline is the only new setting: ``flow/sova_lane/setup.tcl`` holds each outline's core, starting utilization and placed ceiling (released 126.36 by 63.18 um, 52% and 65%; compact 116.64 by 54.00 um, 66% and 70%), and every other figure of the floorplan, the grid, the taps, the spare bins and the pins is derived from the core or found by query, as on the released outline. The top derives its outline from the partition's abstract. The IR feed points of each outline's partition and the bumps of each outline's top stand in files of their own (``signoff/sova_lane_sources.toml`` and ``signoff/sova_lane_compact_sources.toml``, ``signoff/sova_top_bumps.toml`` and ``signoff/sova_top_compact_bumps.toml``), and ``make OUTLINE=compact power-sources-lane`` writes the compact points from the compact top's placement. ``GRADE`` and ``OUTLINE`` select one variant each and cannot be given together. ``make signoff`` runs ``signoff-variant`` for the 900 MHz grade and then for the compact outline, whose own checks are those of the 800 MHz levels.

Two changes of release 1.5 came from the compact outline and serve both. The partition's post-route ECO stage runs its electrical repair with ``scan_en`` free of its case analysis, since sign-off holds the scan enable's tree to the slew limit in both modes (run record Compact outline, section Scan enable slew). The top's placement closes both edge strips with placement blockages until the held port buffers are back in their regions (run record SLVT share of the top in release 1.4).

CI
--

``.ci/run`` installs the plain commands that the steps use from their Debian packages and calls ``make ci``. The design tools and the sign-off command come with the machine, so a missing one is named and every step that needs it fails. ``make ci`` runs twenty steps in two chains side by side, which hold the machine's 15 cores between them:

- the mutant check at the top (``mutants-top``), on nine cores (``CI_MUTANT_CORES``)
- the other nineteen steps one after another, on six cores (``CI_CORES``)

The second chain takes the model and vector checks, then the partition through placement and the steps that read its placed database (the floorplan check and its broken case, the same check and case on the compact partition's placement, the compact outline's check on the released placement, which must fail on its core alone, the stage checks' broken case, the equivalence proof and the early sign-off run), then the early run of the top on its synthesized netlist, the same two early runs of the 900 MHz grade (``early-lane-900`` and ``early-top-900``) and of the compact outline (``early-lane-compact`` and ``early-top-compact``), each on its own partition placement and top netlist, in a sign-off folder of its own, and last the bench of each level and of the ECO's top. The layout stages keep the thread counts that the flow pins, six at most, so CI runs them with the same commands as ``make lane``.

The bench and its coverage share one sign-off run at each level (``bench-top``, ``bench-lane``, ``--only lock,design,bench,coverage``). ``bench-eco1`` does the same for the ECO's configuration on the patched copy, which it makes first, so it judges the 1.1 RTL with the clear run. The run reads the design once and takes both checks side by side. Coverage is held at both levels, as in the whole runs, from RTL freeze on.

Each step leaves its log, exit status and seconds in ``build/ci/``. When both chains have ended, the logs are printed in order, followed by a table of step times, the failed steps and the line ``N passed, M failed``. A step that left no status counts as failed, and ``make ci`` fails if any step failed.

Step times
~~~~~~~~~~

The runs below were made on a machine shared with other runs (load average 3 to 23). Runs A, B and C started from an empty build folder and an empty home folder. The whole CI runs were held to six of the 15 cores (``taskset -c 0-5``), so both chains shared those six.

- Run A: each step of the former ``make ci`` alone, one after another, at six cores (``SIGNOFF_CORES=6``), on commit d40843e, from 13:33 UTC.
- Run B: the former ``.ci/run`` whole, on commit d40843e, from 14:26 UTC. It passed 12 of 12 steps in 887 s.
- Run C: the new ``.ci/run`` whole, on the commit "Run CI in two chains, the mutant check on nine cores beside the rest on six" on top of a383c80, from 15:16 UTC. It passed 12 of 12 steps in 832 s, with 4,125 s of user time and 183 s of system time. Two earlier runs of it, on top of d40843e and 24b99dd, also passed 12 of 12, in 940 s and 881 s.
- Run D: sign-off runs alone at six cores, on commit d40843e, from 13:57 UTC. Coverage took 108 s at the top and 103 s at the partition, and the bench of the top with its coverage in one run took 107 s.
- Run E: sign-off runs alone at six cores, on top of 24b99dd, from 15:01 UTC (load average 3 to 8). The bench of the partition with its coverage took 98 s, and the mutant check at the top took 665 s.
- Run F: ``.ci/run``'s ``make ci`` whole with the ECO's bench, from a clean clone of commit 097eb60 on all 15 cores beside a whole ``make signoff`` run, from 21:06 UTC. It passed 13 of 13 steps in 696 s. ``bench-eco1`` took 72 s, ``bench-top`` 84 s, ``bench-lane`` 73 s and ``mutants-top`` 544 s.
- Run G: ``.ci/run`` whole from a clean clone of commit 18d4144 (release 1.2, with the partition bench in the partition's coverage and the snapshot start bench in the ECO's) and an empty home folder, on all 15 cores and alone on the machine, from 03:10 UTC. It passed 13 of 13 steps in 763 s. ``vectors-check`` took 159 s beside the mutant check, ``early-top`` 132 s, ``bench-eco1`` 114 s, ``bench-lane`` 105 s, ``bench-top`` 91 s and ``mutants-top`` 493 s.
- Run H: ``.ci/run`` whole from a clean clone of commit 55befc5 (release 1.4's code, sixteen steps with the early runs of the 900 MHz grade) and an empty home folder, on all 15 cores beside a whole ``make signoff`` run and DRC draws, from 01:33 UTC on 23 December. It passed 16 of 16 steps in 738 s. ``early-lane-900`` took 122 s, ``early-top-900`` 85 s, ``bench-eco2`` 80 s and ``mutants-top`` 522 s.
- Run I: ``.ci/run`` whole from a clean clone of commit c7aa148 (twenty steps with the compact outline's floorplan checks and early runs) and an empty home folder, on all 15 cores beside a whole ``make signoff`` run and DRC draws, from 04:13 UTC on 23 December. It passed 20 of 20 steps in 949 s. ``check-floorplan-compact`` took 20 s, ``check-floorplan-outline-bad`` 4 s, ``early-lane-compact`` 56 s, ``early-top-compact`` 82 s and ``mutants-top`` 516 s.
- Run J: ``.ci/run`` whole from a clean clone of commit 19dfa50 (release 1.5's code and its records) and an empty home folder, beside the 1.5 release run and DRC draws, from 07:12 UTC on 23 December. It passed 20 of 20 steps in 848 s.
- Run K: ``.ci/run`` whole from a clean clone of commit ce80653 and an empty home folder, beside DRC draws, from 08:34 UTC on 23 December. It passed 20 of 20 steps in 617 s. The run before it on the same commit had failed after 79 s because the disk was full (``No space left on device`` from ``place-lane`` on), with build folders of earlier runs filling it, and those folders were removed before run K. The steps need about 3 GB of free disk.
- Run L: ``.ci/run`` whole from a clean clone of commit e831c27 and an empty home folder, beside DRC draws, from 12:35 UTC on 23 December. It passed 20 of 20 steps in 615 s.
- Run M: ``.ci/run`` whole from a clean clone of commit d073886 (the last records of release 1.5) and an empty home folder. It passed 20 of 20 steps in 604 s.
- Run N: ``.ci/run`` whole from a clean clone of commit 49b4352 (release 1.6's code with ``bench-eco3``, 21 steps) and an empty home folder, alone on the machine, from about 22:53 UTC on 23 December. It passed 21 of 21 steps in 918 s, the mutant check taking 422 s beside the rest.
- Run O: ``.ci/run`` whole from a clean clone of commit 1de5f05 (release 1.6 and its first records) and an empty home folder, beside the last ten minutes of the 1.6 release run, from 02:55 UTC on 24 December. It passed 21 of 21 steps in 884 s.
- Run P: ``.ci/run`` whole from a clean clone of commit 31b4aaa (release 1.6 with the reset figures of Interface corrected, documents only) and an empty home folder, alone on the machine, from 03:46 UTC on 24 December. It passed 21 of 21 steps in 990 s, the mutant check of the top taking 456 s beside the rest.

.. list-table::
   :header-rows: 1

   * - step
     - run A (s)
     - run C (s)
   * - ``model-check``
     - 9
     - 10
   * - ``vectors-check``
     - 17
     - 18
   * - ``place-lane``
     - 29
     - 35
   * - ``check-floorplan``
     - 5
     - 7
   * - ``check-floorplan-bad``
     - 5
     - 6
   * - ``check-stage-bad``
     - 3
     - 4
   * - ``equiv-lane``
     - 16
     - 27
   * - ``early-lane``
     - 100
     - 112
   * - ``early-top``
     - 108
     - 186
   * - ``bench-top``
     - 59 (without coverage)
     - 223
   * - ``bench-lane``
     - 63 (without coverage)
     - 159
   * - ``mutants-top``
     - 761
     - 832

``early-top`` includes the partition's clock tree, route, ECO and views and the top's synthesis, which it needs for the top's netlist. The ECO stage came in after run A and took 14 s in run C. Runs B and C took about as long because both chains shared six cores, and run C measured coverage at both levels, which run B did not.

The mutant check is the longest step. In run E it spent 268 s in preparation on one to three cores (reading and mutating the RTL, the proof model and the bench build), 374 s on the mutants' runs and proofs on all six cores, and 20 s at the end. With nine cores the middle part shrinks by a third, which gives about 540 s for the check. The other chain takes about 510 s at six cores by runs A, C, D and E. On an idle machine with all 15 cores we therefore expect about 9 min for the whole CI. This is an estimate, since the whole CI has not been run on 15 free cores.

Note that the partition has its own mutant draw, which runs only in its whole sign-off run. The mutant check in CI draws over the RTL of every module at the top, the partition's included.
