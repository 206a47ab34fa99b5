# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

<img src="runs/sova_top_eco1_route.png" alt="Routed top of release 1.2: four partitions around the spine" width="600">

**Release 1.2 is commit 18d4144.** It re-implements the partition for power with its function and abstract as released in 1.1. Each survivor macro now holds one kind of field of a row, and a traceback job reads only the fields that a row offset uses, so a job reads 15 macro words where it read 27 (Implementation plan, section Detector pipeline; run record Power of the partition). The clock tree of the partition is built to a looser skew bound for fewer buffers. On the bench's workload at TT the partition takes 19.27 mW against 23.25 mW in 1.1 (goal 20.9 mW), and the delivered top 79.96 mW against 95.77 mW (goal 86.4 mW). The partition's ports, pins, pin order and outline equal those of the 1.1 partition, which `make lane-1.1` builds from the release commit, and the top and the 1.1 ECO run unchanged on the new partition. `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top` and `sova_top_eco1`, wrote the hand-off views and passed every own check of its commit, first with `--record` at commit 87c1c99 (01:52 to 03:06 UTC, 24 own checks) and again with `--release` at 18d4144 (03:23 to 04:34 UTC, 26 own checks with the window bench; run record Releases).

| release | commit | delivered databases | command |
|---|---|---|---|
| 1.0 | ce42a35 | `build/sova_lane/final.*`, `build/sova_top/final.*` | `git checkout ce42a35 && make signoff` |
| 1.1 | edb69ed | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout edb69ed && make signoff` |
| 1.2 | 18d4144 | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout 18d4144 && make signoff` |

Each release builds from its own commit. A sign-off run at 1.0's commit compares today's locked files, and its lock check fails on the two that release 1.1 added (the ECO's patch and limits).

## Targets and results

The figures come from the 1.2 record run (`make signoff SIGNOFF_ARGS=--record` at commit 87c1c99, 01:52 to 03:06 UTC; `runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_eco1_signoff.txt`), with sign-off's extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF. The top's figures are the delivered ECO top's. Flat timing, scan shift, the reset check, the benches of the project's own, SLVT share, floorplan figures, IR sum, crossings and view accuracy come from the project's own checks (`make own-checks`) in the same run.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +61.9 ps (SS), hold +9.1 ps (FF); delivered top setup +117.5 ps (SS), hold +12.9 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | flat setup +509.8 ps (SS), hold +14.2 ps (FF) | met |
| scan shift | 100 MHz | setup +8.77 ns partition, +7.36 ns top; 4 chains of 884 flops in the partition, 8 at the top with 15,661 flops, all shifted | met |
| flat timing across both levels | clean | setup +61.1 ps, hold +9.8 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | pairs 0 to 3: 67, 67, 67, 67 cycles at `U = 16` (71 at the built `U = 20`), spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at every level; each side's slack in Budgets | met |
| partition starting utilization | 52% | 51.8% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 3.0% partition, 9.9% top | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.084% VDD, 0.120% VSS; top 1.262%, 1.337%; sum 1.346%, 1.457% | met |
| DRC | no marker beyond a stock block's | none at any level, on the deck's sampled windows; no supply via within 0.2 um of a macro pin edge | met |
| LVS | clean | passes at every level | met |
| crossing plan | every wire and via of each bus in the regions of its row and on their layers, `det`, `cfg` and `rst` in the spine, stations as planned, no feedthrough ports | every bus within its regions; 105 of 152 crossing bits over their partition on M6, 47 beside it (22 in a channel, 25 in an edge strip) on M4 or M6 (Crossing plan, section Results) | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100% at every level; partition 28 of 30 and 17 of 20 (27 of 30 without its own bench, as counted at a release), delivered top 29 of 30 and 18 of 20 | met |
| timing views | within a few ps of flat timing | largest register and port error 2.9 ps (partition), 0.9 ps (top); exceptions in Budgets | met |
| outline at freeze | partition 8,821 um2, top 42,451 um2 | 130.68 x 67.50 um (8,820.9 um2), 293.328 x 144.720 um (42,450.4 um2) | met |
| partition cells | 22,000 estimated, 44,000 limit | 19,967 synthesized at `U = 20`, 22,615 placed | met |
| top's own cells | 7,500 (first estimate 12,000), 15,000 limit | 7,511 synthesized, 8,540 placed | met |
| ECO: frozen layout | ports, pins, pin order, outline and placement of the top unchanged | 0 changes to each; 68 cells added (ceiling 120), 142 nets rerouted (ceiling 240), none removed, resized or moved | met |
| ECO: function | equal to the patched RTL | sign-off's equivalence and RTL checks pass; the bench's twelve runs pass on RTL and netlists | met |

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

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels, the self-checking testbench (locked since release 1.1) with the snapshot start bench of the ECO and the partition bench, constraints by mode, the flow of both levels to GDS with a post-route ECO stage, the counter clear of release 1.1 as a reviewed patch and a scripted ECO with its own sign-off configuration, the power re-implementation of the partition in 1.2 with its review (Design review, section Partition power) and power record (run record Power of the partition), the partition's stage power estimate (`make power-lane`), the hand-off views (`make handoff`: GDS, LEF, SS, TT and FF Liberty, netlists, SPEF, SDC of the partition and the delivered top) and the integration notes, the crossing plan and its check, the budgets, the project's own checks, and CI with coverage (`make ci`, 13 steps, 763 s from a clean clone at 18d4144).

Open, and listed rather than signed off:

- The DRC deck judges a sample of windows at each level. A clean run does not cover the whole die.
- The survivor memory's timing view is typical only and its layout is empty, so its figures (power, IR, macro timing) are estimates.
- Mutant survivors that no test at the ports can see are listed with their reasons in Top-level testbench. Sign-off counts the partition bench in its mutant check but not at a release, so the partition's figure at a release is 27 of 30.
- The survivor memory change of 1.2 was compared with 1.1 at every update window from 12 to 24 in a side-by-side simulation that is not in the repository. The window bench (`make lane-windows`) now runs the partition against the reference model at every window from 12 to 24 on two seeds, and all 26 runs passed at commit 242a0f4. It catches a delay line one cycle short at every window, but each time in the same edge block, and no other stream was seen to catch it (Top-level testbench, section Window bench). Resets with symbols in flight, tap changes within a stream and the memory's fields and reads inside the traceback are still compared only by that simulation (Design review, section Partition power).
- A memory word now holds one kind of field of eight symbols, where the specification speaks of two symbols per word. Capacity and ports are unchanged (Implementation plan, section Detector pipeline).
- The stage power estimate prices clock, sequential and macro power within about 1% of sign-off, but its logic power is ten times too high, so it compares only layouts of one netlist (run record Power estimate and clock tree settings).
- Some outcomes of the clearing snapshot cannot be told apart at the ports; Top-level testbench lists them. The interface gives the outcome of a write in the start cycle of a queued snapshot but not where that cycle lies, so the snapshot start bench measures it.
- The ECO adds 68 cells where synthesis of the patch adds about 10, because an ECO that keeps every placed cell cannot fold the clear into the counters' existing gates (run record ECO 1).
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
| `eco/` | the RTL and bench change of release 1.1, as a patch on the 1.0 sources |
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
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC of the partition and the delivered top in build/handoff/
make own-checks        # flat timing, scan shift, reset check, counter unit bench, snapshot start bench, partition
                       # bench, window bench, SLVT, floorplan figures, IR sum, crossings, view accuracy, on the
                       # partition and the delivered top
make signoff           # all of the above from a clean checkout; SIGNOFF_ARGS=--release for the release bars
make ci                # the test command: model, vectors, bench and coverage, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
