# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

<img src="runs/sova_top_eco2_route.png" alt="Routed top of release 1.3, the delivered top with the bus error flag: four partitions around the spine" width="600">

**Release 1.3 is commit 0709707.** It places spare cells in the base layers of both levels, 47 groups of ten cells in the partition (470 cells, 50.7 um2, 1.6% of its cell area) and 17 groups at the top (170 cells, 18.3 um2, 1.5%), each group a scan flop, NAND2, NOR2, two inverters, AO21, OA21, XOR2 and tie cells, placed as fixed cells before the design's placement (Partition flow, section Spare cells, release 1.3). It then adds the bus error flag `STATUS[3]`, cleared by a write of 1 to `CONTROL[3]` (Interface, section Bus error flag), to the delivered top in metal alone: `make eco2` wires ten spare cells of two groups, changes 23 nets on M2 to M4 and V1 to V3, with M1's shapes unchanged, and adds, removes, resizes or moves no cell (run record Bus error flag by a metal-only ECO). `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top`, `sova_top_eco1` and `sova_top_eco2`, wrote the hand-off views of the delivered top and passed all 28 own checks, first with `--record` at commit 933b137 (09:16 to 11:15 UTC) and again with `--release` at 0709707 (12:07 to 14:05 UTC; run record Releases).

**Release 1.2 is commit 18d4144.** It re-implements the partition for power with its function and abstract as released in 1.1. Each survivor macro now holds one kind of field of a row, and a traceback job reads only the fields that a row offset uses, so a job reads 15 macro words where it read 27 (Implementation plan, section Detector pipeline; run record Power of the partition). The clock tree of the partition is built to a looser skew bound for fewer buffers. On the bench's workload at TT the partition takes 19.27 mW against 23.25 mW in 1.1 (goal 20.9 mW), and the delivered top 79.96 mW against 95.77 mW (goal 86.4 mW). The partition's ports, pins, pin order and outline equal those of the 1.1 partition, which `make lane-1.1` builds from the release commit, and the top and the 1.1 ECO run unchanged on the new partition. `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top` and `sova_top_eco1`, wrote the hand-off views and passed every own check of its commit, first with `--record` at commit 87c1c99 (01:52 to 03:06 UTC, 24 own checks) and again with `--release` at 18d4144 (03:23 to 04:34 UTC, 26 own checks with the window bench; run record Releases).

| release | commit | delivered databases | command |
|---|---|---|---|
| 1.0 | ce42a35 | `build/sova_lane/final.*`, `build/sova_top/final.*` | `git checkout ce42a35 && make signoff` |
| 1.1 | edb69ed | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout edb69ed && make signoff` |
| 1.2 | 18d4144 | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout 18d4144 && make signoff` |
| 1.3 | 0709707 | `build/sova_lane/final.*`, `build/sova_top_eco2/final.*` | `git checkout 0709707 && make signoff` |

Each release builds from its own commit. A sign-off run at an older release's commit compares today's locked files: at 1.0's its lock check fails on the two that release 1.1 added (the ECO's patch and limits), and at 1.2's on the limits of the second ECO that release 1.3 added (`signoff/sova_top_eco2.limits.toml`).

## Targets and results

The figures come from the 1.3 record run (`make signoff SIGNOFF_ARGS=--record` at commit 933b137, 09:16 to 11:15 UTC; `runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_eco2_signoff.txt`), and the release run at 0709707 gave the same setup, hold and power, with sign-off's extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF. The top's figures are the delivered top's, `sova_top_eco2`. Flat timing, scan shift, the reset check, the benches of the project's own, SLVT share, floorplan figures, IR sum, crossings and view accuracy come from the project's own checks (`make own-checks`) in the same run.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +52.2 ps (SS), hold +10.0 ps (FF); delivered top setup +65.8 ps (SS), hold +9.6 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | flat setup +386.9 ps (SS), hold +9.5 ps (FF) | met |
| scan shift | 100 MHz | setup +8.76 ns partition, +7.38 ns top; 4 chains in the partition and 8 at the top through the partitions' chains, all shifted | met |
| flat timing across both levels | clean | setup +52.2 ps, hold +9.5 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | pairs 0 to 3: 67, 67, 67, 67 cycles at `U = 16` (71 at the built `U = 20`), spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at every level; each side's slack in Budgets | met |
| partition starting utilization | 52% | 51.8% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 3.2% partition, 1.5% top, spare cells apart | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.104% VDD, 0.143% VSS; top 1.268%, 1.343%; sum 1.372%, 1.487% | met |
| DRC | no marker beyond a stock block's | none at any level on the deck's sampled windows; 40 further draws of the partition judged 84 of 98 windows, 4 of the top 223 of 450, with no marker (run record DRC windows of release 1.3); no supply via within 0.2 um of a macro pin edge | met on the windows judged |
| LVS | clean | passes at every level | met |
| crossing plan | every wire and via of each bus in the regions of its row and on their layers, `det`, `cfg` and `rst` in the spine, stations as planned, no feedthrough ports | every bus within its regions; 105 of 152 crossing bits over their partition on M6, 47 beside it (22 in a channel, 25 in an edge strip) on M4 or M6 (Crossing plan, section Results) | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100% at every level; partition 28 of 30 and 17 of 20 (27 of 30 without its own bench, as counted at a release), delivered top 29 of 30 and 18 of 20 | met |
| timing views | within a few ps of flat timing | largest register and port error 2.9 ps (partition), 0.9 ps (top); exceptions in Budgets | met |
| outline at freeze | partition 8,821 um2, top 42,451 um2 | 130.68 x 67.50 um (8,820.9 um2), 293.328 x 144.720 um (42,450.4 um2) | met |
| partition cells | 22,000 estimated, 44,000 limit | 19,967 synthesized at `U = 20`, 22,375 placed without the 470 spare cells | met |
| top's own cells | 7,500 (first estimate 12,000), 15,000 limit | 7,512 synthesized, 8,515 placed without the 170 spare cells | met |
| ECO 1: frozen layout | ports, pins, pin order, outline and placement of the top unchanged | 0 changes to each; 65 cells added (ceiling 120), 138 nets rerouted (ceiling 240), none removed, resized or moved | met |
| ECO 2: metal only | base layers, V4 to M9, ports, pins, pin order and outline of the 1.1 ECO top unchanged; no cell added, removed, resized or moved | 0 changes to each; 23 nets rerouted (ceiling 30) | met |
| ECO: function | equal to the patched RTL | sign-off's equivalence and RTL checks pass at both ECO tops; the bench's runs pass on RTL and netlists, and the bus error flag bench (20 cases, 253 reads predicted by its model) passes | met |

Release 1.3 against 1.2, both from their record runs (1.2 at commit 87c1c99, 1.3 at 933b137):

| figure | 1.2 | 1.3 | goal |
|---|---|---|---|
| partition power, workload at TT | 19.27 mW | 19.36 mW | at most 20.9 mW |
| delivered top power, workload at TT | 79.96 mW | 80.29 mW | at most 86.4 mW |
| partition setup (SS) and hold (FF) | +61.9 ps, +9.1 ps | +52.2 ps, +10.0 ps | both at least 0 |
| delivered top setup (SS) and hold (FF) | +117.5 ps, +12.9 ps | +65.8 ps, +9.6 ps | both at least 0 |
| SLVT share, partition and top | 3.0%, 9.9% | 3.2%, 1.5% (spares apart) | at most 32% |
| partition utilization at the floorplan | 51.8% | 51.8% (spares are placed after the floorplan) | 52% at the start |
| placed cell area with spares, partition and top | 3,202.0, 1,244.3 um2 | 3,233.8, 1,256.9 um2 (spares 50.7 and 18.3) | |
| IR drop summed, VDD and VSS | 1.346%, 1.457% | 1.372%, 1.487% | at most 3% |
| per-pin budgets | table of release 1.0 | derived from this run (`make pin-budgets`, Budgets) | |

The top's SLVT share fell from 9.9% to 1.5%: the tree stage's setup repair had swapped threshold on paths that met timing, and it now repairs only failing paths (run record SLVT share of the top). The top's setup margin fell from +117.5 to +65.8 ps. The 1.2 figure came from the same whole-spine sizing of the tree stage, which bought margin with SLVT on paths that had met. On like terms 1.3 is 13.9 ps better than 1.2, and the spare groups cost the worst paths nothing (run record Setup margin of the delivered top, release 1.2 against 1.3).

Release 1.2 against 1.1, both from their record runs (1.1 at commit 9c73272):

| figure | 1.1 | 1.2 | goal |
|---|---|---|---|
| partition power, workload at TT | 23.25 mW | 19.27 mW | at most 20.9 mW |
| delivered top power, workload at TT | 95.77 mW | 79.96 mW | at most 86.4 mW |
| partition setup (SS) and hold (FF) | +45.7 ps, +10.3 ps | +61.9 ps, +9.1 ps | both at least 0 |
| delivered top setup (SS) and hold (FF) | +85.2 ps, +10.5 ps | +117.5 ps, +12.9 ps | both at least 0 |
| SLVT share, partition and top | 6.2%, 3.7% | 3.0%, 9.9% | at most 32% |
| partition utilization at the floorplan, placed | 51.9%, 54.8% | 51.8%, 54.7% | 52% at the start |
| IR drop summed, VDD and VSS | 1.642%, 1.764% | 1.346%, 1.457% | at most 3% |

The outline is unchanged, so utilization follows the cell area. Synthesis of the partition gives 684 fewer cells than in 1.1, with 244 more registers among them (the row buffer's 224 and the delay line's 48, less the 32 of the waiting record, and the four lowest LLR bits), and 24.5 um2 less cell area (2,717.5 against 2,741.9 um2). The floorplan's area of cells, scan flops, taps and macros fell with it from 4,145.9 to 4,139.3 um2. The lower power took the IR drop down at both levels. The top was synthesized and repaired anew against the new partition views, with 7,511 cells against 7,475, and its SLVT share rose with that repair. Its cause was not traced.

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels, the self-checking testbench (locked since release 1.1) with the snapshot start bench of the ECO and the partition bench, constraints by mode, the flow of both levels to GDS with a post-route ECO stage, the counter clear of release 1.1 as a reviewed patch and a scripted ECO with its own sign-off configuration, the power re-implementation of the partition in 1.2 with its review (Design review, section Partition power) and power record (run record Power of the partition), the partition's stage power estimate (`make power-lane`), the hand-off views (`make handoff`: GDS, LEF, SS, TT and FF Liberty, netlists, SPEF, SDC of the partition and the delivered top) and the integration notes, the crossing plan and its check, the budgets, the project's own checks, CI with coverage (`make ci`), and in release 1.3 the spare cells of both levels with their check at every stage, the metal-only ECO of the bus error flag with its review (Design review), patch (`eco/bus_error_flag.patch`), bench and sign-off configuration, the window bench at every window from 12 to 24 on both seeds, the per-pin budget table from the 1.3 record run, and the cause of the top's SLVT share. CI (`make ci`, 14 steps) passed in 962 s from a clean clone at 0709707.

Open, and listed rather than signed off:

- The DRC deck judges a sample of windows at each level. After 40 draws of the partition 14 of its 98 windows were never judged, and after 4 draws of the delivered top 227 of 450; 40 draws of the top were not reached in the time available (run record DRC windows of release 1.3).
- The bus error flag bench cannot see the `hreadyout` term of the flag's set condition, since a flag set by `hresp` alone passes it; the case where a clear and a new error meet so that the clear would win cannot be reached at the ports (Top-level testbench).
- The second ECO script repeats the view set-up of the first and of the top's back-end scripts, which stay as released (`duplicates`).
- The survivor memory's timing view is typical only and its layout is empty, so its figures (power, IR, macro timing) are estimates.
- Mutant survivors that no test at the ports can see are listed with their reasons in Top-level testbench. Sign-off counts the partition bench in its mutant check but not at a release, so the partition's figure at a release is 27 of 30.
- The survivor memory change of 1.2 was compared with 1.1 at every update window from 12 to 24 in a side-by-side simulation that is not in the repository. The window bench (`make lane-windows`) now runs the partition against the reference model at every window from 12 to 24 on two seeds, and all 26 runs passed at commit 242a0f4. It catches a delay line one cycle short at every window, but each time in the same edge block, and no other stream was seen to catch it (Top-level testbench, section Window bench). Resets with symbols in flight, tap changes within a stream and the memory's fields and reads inside the traceback are still compared only by that simulation (Design review, section Partition power).
- A memory word now holds one kind of field of eight symbols, where the specification speaks of two symbols per word. Capacity and ports are unchanged (Implementation plan, section Detector pipeline).
- The stage power estimate prices clock, sequential and macro power within about 1% of sign-off, but its logic power is ten times too high, so it compares only layouts of one netlist (run record Power estimate and clock tree settings).
- Some outcomes of the clearing snapshot cannot be told apart at the ports; Top-level testbench lists them. The interface gives the outcome of a write in the start cycle of a queued snapshot but not where that cycle lies, so the snapshot start bench measures it.
- The 1.1 ECO adds 65 cells where synthesis of the patch adds about 10, because an ECO that keeps every placed cell cannot fold the clear into the counters' existing gates (run record ECO 1).
- `config_crossing` and `snapshot_crossing` share the same handshake code, and the ECO script repeats the view set-up of the top's back-end scripts. The top's scripts and the ECO stay as released, so both stay as they are.
- The top's abstract has its supply pins on M9 only, with M8 under the obstruction.
- `signoff/pending` holds nothing.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | implementation plan, detector algorithm, interface, design review, flow, top floorplan, budgets, crossing plan and integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the memory macro and the clock-gate cell |
| `model/` | reference model, vector generator and soft-output check |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated test vectors and the checks' broken inputs |
| `sdc/` | constraints of both levels, functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts by level |
| `eco/` | the RTL and bench changes of release 1.1 (`counter_clear.patch`, on the 1.0 sources) and release 1.3 (`bus_error_flag.patch`, on the 1.1 patched copy) |
| `tools/` | the tool set-up: which tool runs each step, and their scripts and options |
| `signoff/` | sign-off configuration and locked limits of each level |
| `designs/` | design descriptions for the sign-off command |
| `checks/` | the project's own checks |
| `runs/` | table of runs, run records, sign-off excerpts and layout pictures |

## Tools

The project needs the installed synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, KLayout, Verilator, Python 3.11 and the sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.

## Building and testing

```sh
make lane              # partition: synthesis to the routed abstract and timing views
make top               # top: synthesis, floorplan, placement
make signoff-lane      # partition to GDS (post-route ECO included) and its whole sign-off run
make lane-1.1          # the partition of release 1.1 from its release commit, which the partition's abstract is held to
make power-lane        # power of a partition stage (STAGE=place or cts) on the workload's activity, by group
make signoff-top       # the top before the ECO to GDS and its whole sign-off run
make eco1-source       # the patched copy of release 1.1 under build/sova_top_eco1/source/
make signoff-eco1      # the 1.1 ECO on that top's routed database, its GDS and its whole sign-off run
make eco2-source       # the 1.3 patched copy under build/sova_top_eco2/source/
make signoff-eco2      # the metal-only ECO on the 1.1 ECO top's final database, its GDS and its whole sign-off run
make bus-error-flag    # the bus error flag bench on the patched copy, and its failing case
make pin-budgets       # per-pin budget rows from a run's build folder (PIN_BUDGETS_RUN)
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC of the partition and the delivered top in build/handoff/
make own-checks        # flat timing, scan shift, reset check, counter unit bench, snapshot start bench, partition
                       # bench, window bench, SLVT, floorplan figures, IR sum, crossings, view accuracy, on the
                       # partition and the delivered top
make signoff           # all of the above from a clean checkout; SIGNOFF_ARGS=--release for the release bars
make ci                # the test command: model, vectors, bench and coverage, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
