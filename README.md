# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

<img src="runs/sova_top_route.png" alt="Routed top: four partitions around the spine" width="600">

**Release 1.0 is commit ce42a35.** Both levels are signed off: `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane` and `sova_top` (29 and 30 checks in the release run, the record check among them), wrote the hand-off views and passed all 18 of the project's own checks, first with `--record` at commit 6cd12d8 (the second closing run, `runs/closure.rst`) and again with `--release` at ce42a35, which holds that run's figures, from 17:53 to 18:45 UTC (`runs/release.rst`). The RTL is frozen as of commit 4760820.

## Targets and results

The figures come from the second closing run (`make signoff` at commit 6cd12d8, 16:56 to 17:57 UTC; `runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_signoff.txt`), with sign-off's extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF. Flat timing, scan shift, the reset check, SLVT share, floorplan figures, IR sum, crossings and view accuracy come from the project's own checks (`make own-checks`) in the same run. The release run repeated it at commit ce42a35.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +45.7 ps (SS), hold +10.3 ps (FF); top setup +84.8 ps (SS), hold +13.4 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | flat setup +580.9 ps (SS), hold +14.5 ps (FF) | met |
| scan shift | 100 MHz | setup +8.75 ns partition, +7.40 ns top; 4 chains of 823 flops in the partition, 8 at the top with 14,683 flops, all shifted | met |
| flat timing across both levels | clean | setup +44.6 ps, hold +10.3 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | pairs 0 to 3: 67, 67, 67, 67 cycles at `U = 16` (71 at the built `U = 20`), spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at both levels; each side's slack in `doc/budgets.rst` | met |
| partition starting utilization | 52% | 51.9% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 6.2% partition, 3.7% top | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.124% VDD, 0.155% VSS; top 1.518%, 1.609%; sum 1.642%, 1.764% | met |
| DRC | no marker beyond a stock block's | none at either level, on the deck's sampled windows (36 of 98, 90 of 450); no supply via within 0.2 um of a macro pin edge | met |
| LVS | clean | passes at both levels | met |
| crossing plan | buses on M6 over the partitions, stations as planned, no feedthrough ports | every bus matches (`doc/crossing_plan.rst`) | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100% at both levels; partition 28 of 30 and 17 of 20, top 29 of 30 and 17 of 20 | met |
| timing views | within a few ps of flat timing | largest register and port error 1.6 ps (partition), 0.9 ps (top); exceptions in `doc/budgets.rst` | met |
| outline at freeze | partition 8,821 um2, top 42,451 um2 | 130.68 x 67.50 um (8,820.9 um2), 293.328 x 144.720 um (42,450.4 um2) | met |
| partition cells | 22,000 estimated, 44,000 limit | 20,651 synthesized at `U = 20`, 23,427 placed | met |
| top's own cells | 7,500 (first estimate 12,000), 15,000 limit | 7,465 synthesized, 8,340 placed | met |

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels (frozen), the self-checking testbench (eleven runs, latency of every pair), constraints by mode, the flow of both levels to GDS with a post-route ECO stage, the hand-off views (`make handoff`: GDS, LEF, SS, TT and FF Liberty, netlists, SPEF, SDC of both levels) and the integration notes (`doc/integration.rst`), the crossing plan and the budgets, the project's own checks, and CI with coverage (`make ci`, 12 steps; 10 minutes from a clean clone at commit 5feb93b, 14 minutes at a9a626a with a whole sign-off run beside it).

Open, and listed rather than signed off:

- The DRC deck judges a sample of windows at each level. A clean run does not cover the whole die. The M4 spacing class found at the macros' pin edges was fixed at its cause for every pin (`runs/drc_pin_edge.rst`).
- The survivor memory's timing view is typical only and its layout is empty, so its figures (IR, macro timing) are estimates.
- Mutant survivors that no test at the ports can see are listed with their reasons in `tb/README.rst`.
- `config_crossing` and `snapshot_crossing` share the same handshake code, which could become one module. The RTL is frozen, so it stays as it is.
- In the released top, 42 of the 152 crossing bits run beside their partition (in the channel or along the core edge, partly on M4) rather than over it. The crossing check does not judge that leg (`doc/crossing_plan.rst`).
- The top's abstract has its supply pins on M9 only, with M8 under the obstruction.
- The partition drives four LLR bits and `det_valid` from one port net, which makes those arcs of its timing view pessimistic (`doc/budgets.rst`, section Timing views).
- The two ECO scripts share about 30 lines that could move into the common ECO library.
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
make signoff-top       # top to GDS and its whole sign-off run
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff/
make own-checks        # flat timing, scan shift, reset check, SLVT, floorplan figures, IR sum, crossings, view accuracy
make signoff           # all of the above from a clean checkout; SIGNOFF_ARGS=--release for the release bars
make ci                # the test command: model, vectors, bench and coverage, mutants, flow, equivalence, early sign-off
```

The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
