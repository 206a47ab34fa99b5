# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

<img src="runs/sova_top_eco1_route.png" alt="Routed top of release 1.1: four partitions around the spine" width="600">

**Release 1.1 is commit edb69ed.** It adds the clearing counter snapshot (`CONTROL[2]`, `doc/counter_clear.rst`) to release 1.0 as an ECO on the released top's routed database: the RTL and bench change is `eco/counter_clear.patch`, applied to a copy under `build/`, and `flow/sova_top/eco1.tcl` edits the 1.0 top's post-route ECO database by query (`runs/eco1.rst`). The delivered top is the ECO's, `build/sova_top_eco1/final.*`, signed off as `sova_top_eco1`. `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top` (1.0) and `sova_top_eco1`, wrote the hand-off views of the partition and the ECO's top, and passed all 20 of the project's own checks, first with `--record` at commit 9c73272 (21:06 to 22:14 UTC) and again with `--release` at edb69ed (22:17 to 23:26 UTC, `runs/release.rst`).

Release 1.0 is commit ce42a35 and stays buildable from the same checkout: its RTL, bench and flow scripts are unchanged, `make signoff-top` builds and signs off its top, and `make handoff DELIVERED_TOP=sova_top` writes its views.

## Targets and results

The figures come from the 1.1 record run (`make signoff SIGNOFF_ARGS=--record` at commit 9c73272, 21:06 to 22:14 UTC; `runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_eco1_signoff.txt`), with sign-off's extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF. The top's figures are the delivered ECO top's. Flat timing, scan shift, the reset check, the counter unit bench, SLVT share, floorplan figures, IR sum, crossings and view accuracy come from the project's own checks (`make own-checks`) in the same run, on the partition and the delivered top.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +45.7 ps (SS), hold +10.3 ps (FF); delivered top setup +85.2 ps (SS), hold +10.5 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | flat setup +579.6 ps (SS), hold +10.8 ps (FF) | met |
| scan shift | 100 MHz | setup +8.75 ns partition, +7.40 ns top; 4 chains of 823 flops in the partition, 8 at the top with 14,685 flops, all shifted | met |
| flat timing across both levels | clean | setup +44.6 ps, hold +10.3 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | pairs 0 to 3: 67, 67, 67, 67 cycles at `U = 16` (71 at the built `U = 20`), spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at every level; each side's slack in `doc/budgets.rst` | met |
| partition starting utilization | 52% | 51.9% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 6.2% partition, 3.7% top | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.124% VDD, 0.155% VSS; top 1.518%, 1.609%; sum 1.642%, 1.764% | met |
| DRC | no marker beyond a stock block's | none at any level, on the deck's sampled windows (36 of 98, 90 of 450); no supply via within 0.2 um of a macro pin edge | met |
| LVS | clean | passes at every level | met |
| crossing plan | every wire and via of each bus in the regions of its row and on their layers (M6 alone over a partition, M4 to M7 in its channel and edge strip), `det`, `cfg` and `rst` in the spine, stations as planned, no feedthrough ports | every bus within its regions; 110 of 152 crossing bits over their partition on M6, 42 beside it (18 in a channel, 24 in an edge strip) on M4 or M6 (`doc/crossing_plan.rst`, section Results) | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100% at every level; partition 28 of 30 and 17 of 20, delivered top 29 of 30 and 17 of 20 | met |
| timing views | within a few ps of flat timing | largest register and port error 1.6 ps (partition), 0.9 ps (top); exceptions in `doc/budgets.rst` | met |
| outline at freeze | partition 8,821 um2, top 42,451 um2 | 130.68 x 67.50 um (8,820.9 um2), 293.328 x 144.720 um (42,450.4 um2) | met |
| partition cells | 22,000 estimated, 44,000 limit | 20,651 synthesized at `U = 20`, 23,427 placed | met |
| top's own cells | 7,500 (first estimate 12,000), 15,000 limit | 7,475 synthesized (7,465 in 1.0), 8,405 placed | met |
| ECO: frozen layout | ports, pins, pin order, outline and placement of the released top unchanged | 0 changes to each; 65 cells added (ceiling 120), 138 nets rerouted (ceiling 240), none removed, resized or moved | met |
| ECO: function | equal to the patched RTL | equivalence and RTL checks prove all 1,517 registers and 138 outputs; the bench's twelve runs pass on RTL and netlists | met |

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels (frozen at 1.0), the self-checking testbench (eleven runs in 1.0, twelve with the patch, latency of every pair), constraints by mode, the flow of both levels to GDS with a post-route ECO stage, the counter clear of release 1.1 as a reviewed patch (`doc/design_review.rst`, section Counter clear) and a scripted ECO with its own sign-off configuration, the hand-off views (`make handoff`: GDS, LEF, SS, TT and FF Liberty, netlists, SPEF, SDC of the partition and the delivered top) and the integration notes (`doc/integration.rst`), the crossing plan, whose check now judges every wire of every bus against the regions and layers of its row, the budgets, the project's own checks, and CI with coverage (`make ci`, 13 steps, 696 s from a clean clone at commit 097eb60 beside a whole sign-off run).

Open, and listed rather than signed off:

- The DRC deck judges a sample of windows at each level. A clean run does not cover the whole die. The M4 spacing class found at the macros' pin edges was fixed at its cause for every pin (`runs/drc_pin_edge.rst`).
- The survivor memory's timing view is typical only and its layout is empty, so its figures (IR, macro timing) are estimates.
- Mutant survivors that no test at the ports can see are listed with their reasons in `tb/README.rst`. No mutant of the draw falls in the clearing logic of 1.1; two faults put into it by hand were caught by the clear run.
- Some outcomes of the clearing snapshot cannot be told apart at the ports (the copy cycle's event in this snapshot or the next, a clear right after a sym reset, a fab reset with a clearing snapshot already requested); `tb/README.rst` lists them, and the counter unit bench checks the counters' part.
- The ECO added 65 cells where synthesis of the released patch adds 10, because an ECO that keeps every placed cell cannot fold the clear into the counters' existing gates. The ceilings (120 cells, 240 nets) come from the patch as first written (`runs/eco1.rst`).
- 42 of the 152 crossing bits run their long leg in the channel or the edge strip of their row, on M4 or M6, which the crossing plan allows and its check judges (`doc/crossing_plan.rst`). The released routes could not be moved over the partitions without routing the top again.
- `config_crossing` and `snapshot_crossing` share the same handshake code, which could become one module, and the ECO script repeats the view set-up of the 1.0 top's back-end scripts. The 1.0 sources and scripts are frozen, so both stay as they are.
- The top's abstract has its supply pins on M9 only, with M8 under the obstruction.
- The partition drives four LLR bits and `det_valid` from one port net, which makes those arcs of its timing view pessimistic (`doc/budgets.rst`, section Timing views).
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
make signoff-top       # the 1.0 top to GDS and its whole sign-off run
make eco1-source       # the patched copy of release 1.1 under build/sova_top_eco1/source/
make signoff-eco1      # the 1.1 ECO on the 1.0 top's routed database, its GDS and its whole sign-off run
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC of the partition and the delivered top in build/handoff/
make own-checks        # flat timing, scan shift, reset check, counter unit bench, snapshot start bench, partition
                       # bench, SLVT, floorplan figures, IR sum, crossings, view accuracy, on the partition and the
                       # delivered top
make signoff           # all of the above from a clean checkout; SIGNOFF_ARGS=--release for the release bars
make ci                # the test command: model, vectors, bench and coverage, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
