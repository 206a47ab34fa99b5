# Intarsia-SOVA

Intarsia-SOVA is the soft-output sequence detector of an extended-reach 10-Gb/s twisted-pair Ethernet receiver, in ASAP7 at 800 MHz. Each of the four wire pairs delivers one equalized PAM-16 sample per cycle. One hardened partition, `sova_lane`, detects one pair with a 4-state reduced-state trellis, per-survivor cancellation of three postcursor taps, a 1,024-symbol circular survivor memory in four SRAM macros and a row-wise traceback with reliability update. Four copies of it sit around a spine, `sova_top`, which holds the AHB-Lite register block, the clock-domain crossings, the LLR scaling and saturation, the per-pair counters and the register stations. The LDPC decoder downstream receives four hard bits and four 5-bit LLRs per symbol and pair, aligned across the pairs.

<img src="runs/sova_top_eco3_route.png" alt="Routed delivered 800 MHz top of release 1.6, from its working build, whose layout the 1.6 record run rebuilt: four partitions around the spine" width="600">

The block comes in two speed grades on the same outline, pins and floorplan: 800 MHz, the delivered top of the specification, and 900 MHz, the same function built anew with `sym_clk` at 1.111 ns (Implementation plan, section 900 MHz grade). At 800 MHz it also comes on a compact outline with 20% less die area, the same function, ports and pin order (Implementation plan, section Compact outline).

**Release 1.6 is commit b8af5a5.** It mends the AHB-Lite slave: a fab reset sampled low at the edge that ends the first cycle of an ERROR response turned the response into a zero-wait OKAY after the reset, so the bus error flag stayed clear. Such a transfer is now answered with ERROR once the reset ends, as one accepted during the reset is (Interface, section AHB-Lite slave). The mend is a third patch, `eco/error_reset.patch`. The delivered 800 MHz top carries it as a second metal-only ECO, `sova_top_eco3` (`make eco3`), which wires a spare NOR2 and AO21 in front of `reset_transfer` with 7 nets on M2 to M4 and no cell added, removed, resized or moved. The 900 MHz and compact tops are synthesized from the copy with all three patches and placed and routed anew, and the compact top now has a clock buffer at each partition pin for its boundary skew (run record Error response cut by a fab reset). No ECO script or patch became unneeded: all three patches and both ECO chains build the delivered top. The bus error flag bench has a run of each cause of ERROR cut so, which fails on the 1.5 sources, and Interface settles five statements that it left open. `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for all nine configurations (the eight of 1.5 and `sova_top_eco3`), wrote the hand-off views of the three variants and passed the own checks, first with `--record` at commit ccd676b (23:16 to 01:07 UTC on 23 and 24 December, where the compact outline's top view check failed and was corrected, run record Releases, section Release 1.6) and again with `--release` at b8af5a5 (01:10 to 02:56 UTC on 24 December; run record Releases, section Release 1.6), with the same setup, hold, power and own checks (28, 30 and 28).

**Release 1.5 is commit 377988b.** It adds the compact outline: `make OUTLINE=compact` builds the function of release 1.3 at 800 MHz on a partition of 120.96 um by 58.32 um (7,054.4 um2) and a top of 273.888 um by 123.120 um (33,721.1 um2), with the same constraints and scripts, the outline being a setting of the partition's flow from which every other figure is derived (run record Compact outline). It also closes the top's rise in SLVT cells of release 1.4 (strip blockages during the timing-driven placement, run record SLVT share of the top in release 1.4), lets the metal-only ECO land a branch on a net without a long piece on M2 to M4, repairs the scan enable tree's slew with the case analysis lifted, and records the hold trial with a larger early derate on the survivor macro and the IR feed of both grades. `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for all eight configurations (`sova_lane`, `sova_top`, `sova_top_eco1`, `sova_top_eco2`, `sova_lane_900`, `sova_top_900`, `sova_lane_compact`, `sova_top_compact`), wrote the hand-off views of the three variants and passed all own checks (28, 30 and 28) first with `--record` at commit c7aa148 (04:13 to 06:17 UTC on 23 December) and again with `--release` at 377988b (06:18 to 08:21 UTC; run record Releases, section Release 1.5).

**Release 1.4 is commit 9f8b014.** It adds the 900 MHz grade. `make GRADE=900` builds the function of release 1.3 (the 1.0 sources with both patches) with the same constraints and scripts in folders of its own, the period coming from each level's grade configuration, and holds the grade's partition to the ports, pins, pin order and outline of the 800 MHz partition of the same run. The grade closed without a change to the RTL or to any path. Synthesis at 1.111 ns took the 139 ps that the clock took, and every change was to the grade's set-up (run record 900 MHz grade). The 800 MHz top now holds each sample and soft-bit port buffer beside its pin through placement, which put every crossing bit over its partition on M6 and raised the delivered top's setup margin from +65.8 to +112.8 ps, and the metal-only ECO's splice leaves out branch wires that lie on their terminal segment (run record Bus error flag by a metal-only ECO, section Branch landings in release 1.4). `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top`, `sova_top_eco1`, `sova_top_eco2`, `sova_lane_900` and `sova_top_900`, wrote the hand-off views of both grades and passed all own checks (28 at 800 MHz, 30 at 900 MHz), first with `--record` at commit 3e62da2 (23:21 to 01:03 UTC) and again with `--release` at 9f8b014 (01:24 to 02:53 UTC; run record Releases).

**Release 1.3 is commit 0709707.** It places spare cells in the base layers of both levels, 47 groups of ten cells in the partition (470 cells, 50.7 um2, 1.6% of its cell area) and 17 groups at the top (170 cells, 18.3 um2, 1.5%), each group a scan flop, NAND2, NOR2, two inverters, AO21, OA21, XOR2 and tie cells, placed as fixed cells before the design's placement (Partition flow, section Spare cells, release 1.3). It then adds the bus error flag `STATUS[3]`, cleared by a write of 1 to `CONTROL[3]` (Interface, section Bus error flag), to the delivered top in metal alone: `make eco2` wires ten spare cells of two groups, changes 23 nets on M2 to M4 and V1 to V3, with M1's shapes unchanged, and adds, removes, resizes or moves no cell (run record Bus error flag by a metal-only ECO). `make signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS for `sova_lane`, `sova_top`, `sova_top_eco1` and `sova_top_eco2`, wrote the hand-off views of the delivered top and passed all 28 own checks, first with `--record` at commit 933b137 (09:16 to 11:15 UTC) and again with `--release` at 0709707 (12:07 to 14:05 UTC; run record Releases).

| release | commit | delivered databases | command |
|---|---|---|---|
| 1.0 | ce42a35 | `build/sova_lane/final.*`, `build/sova_top/final.*` | `git checkout ce42a35 && make signoff` |
| 1.1 | edb69ed | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout edb69ed && make signoff` |
| 1.2 | 18d4144 | `build/sova_lane/final.*`, `build/sova_top_eco1/final.*` | `git checkout 18d4144 && make signoff` |
| 1.3 | 0709707 | `build/sova_lane/final.*`, `build/sova_top_eco2/final.*` | `git checkout 0709707 && make signoff` |
| 1.4 | 9f8b014 | 800 MHz: `build/sova_lane/final.*`, `build/sova_top_eco2/final.*`; 900 MHz: `build/sova_lane_900/final.*`, `build/sova_top_900/final.*` | `git checkout 9f8b014 && make signoff` |
| 1.5 | 377988b | 800 MHz: `build/sova_lane/final.*`, `build/sova_top_eco2/final.*`; 900 MHz: `build/sova_lane_900/final.*`, `build/sova_top_900/final.*`; compact outline: `build/sova_lane_compact/final.*`, `build/sova_top_compact/final.*` | `git checkout 377988b && make signoff` |
| 1.6 | b8af5a5 | 800 MHz: `build/sova_lane/final.*`, `build/sova_top_eco3/final.*`; 900 MHz: `build/sova_lane_900/final.*`, `build/sova_top_900/final.*`; compact outline: `build/sova_lane_compact/final.*`, `build/sova_top_compact/final.*` | `git checkout b8af5a5 && make signoff` |

Each release builds from its own commit. A sign-off run at an older release's commit compares today's locked files: at 1.0's its lock check fails on the two that release 1.1 added (the ECO's patch and limits), at 1.2's on the limits of the second ECO that release 1.3 added (`signoff/sova_top_eco2.limits.toml`), at 1.3's on the two limits files of the 900 MHz grade that release 1.4 added (`signoff/sova_lane_900.limits.toml`, `signoff/sova_top_900.limits.toml`), and at 1.4's on the two limits files of the compact outline that release 1.5 added (`signoff/sova_lane_compact.limits.toml`, `signoff/sova_top_compact.limits.toml`). Release 1.6 adds no locked file, so at 1.5's commit the lock check passes.

## Targets and results

The figures come from the 1.6 record run (`make signoff SIGNOFF_ARGS=--record` at commit ccd676b, 23:16 to 01:07 UTC on 23 and 24 December; `runs/signoff.csv`, `runs/sova_lane_signoff.txt`, `runs/sova_top_eco3_signoff.txt`), with sign-off's extracted parasitics, 5% on-chip variation and the specification's uncertainties at SS, TT and FF, and the release run at b8af5a5 gave the same figures. The top's figures are the delivered top's, `sova_top_eco3`. The 800 MHz partition and the tops of 1.0, 1.1 and 1.3 are the layouts of release 1.5, and their sign-off figures are those of the 1.5 record run. Flat timing, scan shift, the reset check, the benches of the project's own, SLVT share, floorplan figures, IR sum, crossings and view accuracy come from the project's own checks (`make own-checks`) in the same run.

| target | specification | measured | state |
|---|---|---|---|
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +52.2 ps (SS), hold +10.0 ps (FF); delivered top setup +79.4 ps (SS), hold +13.8 ps (FF) | met |
| `fab_clk` | 400 MHz, asynchronous, uncertainty 75 / 8 ps | flat setup +403.9 ps (SS), hold +14.3 ps (FF) | met |
| scan shift | 100 MHz | setup +8.76 ns partition, +7.38 ns top; 4 chains in the partition and 8 at the top through the partitions' chains, all shifted | met |
| flat timing across both levels | clean | setup +52.2 ps, hold +10.0 ps (FF), both modes | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s (bench, workload run) | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | pairs 0 to 3: 67, 67, 67, 67 cycles at `U = 16` (71 at the built `U = 20`), spread 0 over every symbol of every pair | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at every level; each side's slack in Budgets | met |
| partition starting utilization | 52% | 51.8% of the floorplan (cells, scan flops, taps, macros) | met |
| channels between partitions | at most 10 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 3.2% partition, 1.4% top, spare cells apart | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.104% VDD, 0.143% VSS; top 1.268%, 1.343%; sum 1.372%, 1.486% | met |
| DRC | no marker beyond a stock block's | none at any level on the deck's sampled windows; no supply via within 0.2 um of a macro pin edge; 37 draws of the 1.5 delivered top judged all its 450 windows with no marker (run record DRC windows of release 1.3, section Tops of release 1.5), and the 1.6 top differs from it by 7 nets on M2 to M4 | met on the windows judged |
| LVS | clean | passes at every level | met |
| crossing plan | every wire and via of each bus in the regions of its row and on their layers, `det`, `cfg` and `rst` in the spine, stations as planned, no feedthrough ports | every bus within its regions (crossing check) | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100% at every level; partition 29 of 30 and 17 of 20, delivered top 29 of 30 and 18 of 20 | met |
| timing views | within a few ps of flat timing | largest register and port error 1.3 ps (partition), 0.8 ps (top); insertion delay within 1.7 ps; exceptions in Budgets | met |
| outline at freeze | partition 8,821 um2, top 42,451 um2 | 130.68 x 67.50 um (8,820.9 um2), 293.328 x 144.720 um (42,450.4 um2) | met |
| partition cells | 22,000 estimated, 44,000 limit | 19,967 synthesized at `U = 20`, 22,375 placed without the 470 spare cells | met |
| top's own cells | 7,500 (first estimate 12,000), 15,000 limit | 7,513 synthesized, 8,486 placed without the 170 spare cells | met |
| power (goals of release 1.2) | partition 20.9 mW, top 86.4 mW | 19.364 mW, 80.228 mW on the bench's workload at TT | met |
| ECO 1: frozen layout | ports, pins, pin order, outline and placement of the top unchanged | 0 changes to each; 65 cells added (ceiling 120), 135 nets rerouted (ceiling 240), none removed, resized or moved | met |
| ECO 2: metal only | base layers, V4 to M9, ports, pins, pin order and outline of the 1.1 ECO top unchanged; no cell added, removed, resized or moved | 0 changes to each; 23 nets rerouted (ceiling 30) | met |
| ECO 3: metal only | base layers, V4 to M9, ports, pins, pin order and outline of the 1.3 top unchanged; no cell added, removed, resized or moved | 0 changes to each; 7 nets rerouted (ceiling 12) | met |
| ECO: function | equal to the patched RTL | sign-off's equivalence and RTL checks pass at the three ECO tops; the bench's runs pass on RTL and netlists, and both runs of the bus error flag bench pass | met |

### 900 MHz grade

The grade's targets are the 800 MHz ones with `sym_clk` at 1.111 ns, the survivor macro at 1.6875 mW, throughput 3.6 Gsym/s and power goals scaled by 900/800. The figures come from the same record run at commit ccd676b (`runs/signoff.csv`, `runs/sova_lane_900_signoff.txt`, `runs/sova_top_900_signoff.txt`, and the own checks under `make GRADE=900`), beside the 800 MHz figure of the same run.

| target | specification at 900 MHz | 900 MHz | 800 MHz | state |
|---|---|---|---|---|
| `sym_clk` | 1.111 ns, uncertainty 30 / 8 ps | partition setup +37.2 ps (SS), hold +10.4 ps (FF); top setup +79.0 ps, hold +13.1 ps | +52.2, +10.0 ps; +79.4, +13.8 ps | met |
| `fab_clk` | 2.5 ns, uncertainty 75 / 8 ps (timed at 2.222 ns, the bench's period) | flat setup +179.7 ps (SS), hold +13.6 ps (FF) | +403.9, +14.3 ps | met |
| scan shift | 100 MHz | setup +8.88 ns partition, +7.40 ns top; all 4 and 8 chains shifted | +8.76, +7.38 ns | met |
| flat timing across both levels | clean | setup +35.9 ps, hold +10.5 ps (FF), both modes | +52.2, +10.0 ps | met |
| throughput | 3.6 Gsym/s | 3.6004 Gsym/s (bench at 1.111 ns) | 3.2 Gsym/s | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | 67, 67, 67, 67 cycles at `U = 16`, spread 0 | the same | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at both levels | the same | met |
| pins and outline | those of the 800 MHz partition | frozen check passes (ports, pins, pin order, outline); abstracts equal to the 800 MHz ones | | met |
| partition starting utilization | 52% on the same outline | 51.9% | 51.8% | met |
| channels between partitions | at most 10 um | 3.78 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 9.0% partition, 2.9% top, spare cells apart | 3.2%, 1.4% | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.094% VDD, 0.112% VSS; top 1.437%, 1.521%; sum 1.530%, 1.633% | sum 1.372%, 1.486% | met |
| power | partition 23.5 mW, top 97.2 mW | 21.939 mW, 90.929 mW on the bench's workload at TT | 19.364, 80.228 mW | met |
| crossing plan | as at 800 MHz | every bus within its regions (crossing check) | the same | met |
| timing views | within a few ps of flat timing | largest register and port error 1.3 ps (partition, 1.5 record run), 1.1 ps (top); insertion delay within 0.9 ps | 1.3, 0.8 ps | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; partition 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | partition 29 and 17, top 29 and 18 | met |
| DRC, LVS | as at 800 MHz | no marker on the sampled windows of the sign-off draw; on the 1.4 layouts 8 further draws of each level judged 70 of 98 and 322 of 450 windows, and on the 1.5 top 12 draws 381 of 450, with no marker; the 1.6 top only on its sign-off draw; LVS passes | | met on the windows judged |
| cells | 44,000 and 15,000 limits | 19,869 and 7,552 synthesized; 22,820 and 8,518 placed without the 450 and 170 spare cells | 19,967 and 7,513 | met |

### Compact outline

The compact outline's targets are the 800 MHz ones with die areas of at most 7,057 and 34,900 um2 and the power goals of release 1.2. The figures come from the same record run at commit ccd676b (`runs/signoff.csv`, `runs/sova_lane_compact_signoff.txt`, `runs/sova_top_compact_signoff.txt`, and the own checks under `make OUTLINE=compact`), beside the released outline's figures of the same run, the top's being the delivered top's.

| target | specification | compact | released | state |
|---|---|---|---|---|
| die area | partition 7,057 um2, top 34,900 um2 | 120.96 x 58.32 um (7,054.4 um2), 273.888 x 123.120 um (33,721.1 um2) | 8,820.9 um2, 42,450.4 um2 | met; 1,766.5 um2 (20.0%) and 8,729.3 um2 (20.6%) recovered |
| `sym_clk` | 800 MHz, uncertainty 30 / 8 ps | partition setup +64.0 ps (SS), hold +9.8 ps (FF); top setup +71.2 ps, hold +14.2 ps | +52.2, +10.0 ps; +79.4, +13.8 ps | met |
| `fab_clk` | 400 MHz, uncertainty 75 / 8 ps | flat setup +547.3 ps (SS), hold +14.2 ps (FF) | +403.9, +14.3 ps | met |
| scan shift | 100 MHz | setup +8.77 ns partition, +7.36 ns top; all 4 and 8 chains shifted | +8.76, +7.38 ns | met |
| flat timing across both levels | clean | setup +64.0 ps, hold +9.9 ps (FF), both modes | +52.2, +10.0 ps | met |
| throughput | 3.2 Gsym/s | 3.2 Gsym/s | the same | met |
| latency at the planned window | at most 84 cycles, equal for all pairs | 67, 67, 67, 67 cycles at `U = 16`, spread 0 | the same | met |
| port budgets | 500 ps in, 560 ps out, AHB-Lite 1.25 ns | sign-off's `sdc` check passes at both levels | the same | met |
| ports and pin order | those of the released levels | frozen check passes (ports, pin order) at both levels | | met |
| partition starting utilization | 52% on the released outline; the compact limits' die area sets the plan's 65.7% | 65.6% (4,134.4 of 6,298.6 um2, at most 66%) | 51.8% | met at the compact outline's own figure; the specification's 52% is not met on this outline |
| channels between partitions | at most 10 um | 2.16 um | 3.78 um | met |
| SLVT share | at most 32% of cells | 4.4% partition, 2.8% top, spare cells apart | 3.2%, 1.4% | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.106% VDD, 0.109% VSS; top 1.682%, 1.605%; sum 1.788%, 1.714% | sum 1.372%, 1.486% | met |
| power | partition 20.9 mW, top 86.4 mW | 19.454 mW, 80.609 mW on the bench's workload at TT | 19.364, 80.228 mW | met |
| crossing plan | as on the released outline | every bus within its regions (crossing check) | the same | met |
| timing views | within a few ps of flat timing | largest register and port error 2.9 ps (partition, 1.5 record run), 0.8 ps (top); insertion delay within 0.3 ps at the top, the partitions' registers counted by their views | 1.3, 0.8 ps | met |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; partition 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | partition 29 and 17, top 29 and 18 | met |
| DRC, LVS | as on the released outline | no marker on the sampled windows of the sign-off draws (36 of the partition's 78 windows, 73 of the top's 364), nor in 40 further draws of the 1.5 levels, which judged 74 of 78 and 363 of 364 windows; the 1.6 top only on its sign-off draw; LVS passes | | met on the windows judged |
| cells | 44,000 and 15,000 limits | 19,967 and 7,500 synthesized; 22,894 and 8,508 placed without the 450 and 170 spare cells | 19,967 and 7,513; 22,375 and 8,486 | met |

Release 1.6 against 1.5, both from their record runs (1.5 at commit c7aa148, 1.6 at ccd676b). The 800 MHz partition and the partitions of both variants are the layouts of 1.5, and the delivered top differs from 1.5's by the ECO's 7 nets.

| figure | 1.5 | 1.6 | goal |
|---|---|---|---|
| delivered top setup (SS) and hold (FF) | +79.4 ps, +13.8 ps | +79.4 ps, +13.8 ps | both at least 0 |
| delivered top power, workload at TT | 80.228 mW | 80.228 mW | at most 86.4 mW |
| 900 MHz top setup (SS) and hold (FF) | +53.5 ps, +12.0 ps | +79.0 ps, +13.1 ps | both at least 0 |
| 900 MHz top power, SLVT share | 90.938 mW, 2.4% | 90.929 mW, 2.9% | at most 97.2 mW, 32% |
| compact top setup (SS) and hold (FF) | +83.4 ps, +13.6 ps | +71.2 ps, +14.2 ps | both at least 0 |
| compact top power, SLVT share | 80.592 mW, 2.2% | 80.609 mW, 2.8% | at most 86.4 mW, 32% |
| IR drop summed, VDD and VSS: 800 MHz, 900 MHz, compact | 1.372%, 1.486%; 1.531%, 1.634%; 1.787%, 1.713% | 1.372%, 1.486%; 1.530%, 1.633%; 1.788%, 1.714% | at most 3% |

The 900 MHz and compact tops were placed and routed anew from a netlist with the mend's two gates, so their margins moved as a new placement moves them. The 900 MHz top's setup margin rose by 25.5 ps and its SLVT cells by 0.5 points of the share; neither was traced. The compact top loses setup margin to the clock buffers, which delay its partitions' registers.

## Closed and open

Closed: the specification and interface notes, the bit-accurate reference model and its soft-output bound check, the RTL of both levels, the self-checking testbench (locked since release 1.1) with the project's own benches, constraints by mode, the flow of both levels to GDS with a post-route ECO stage, the counter clear of release 1.1 and the bus error flag of release 1.3 as reviewed patches and scripted ECOs with their own sign-off configurations, the power re-implementation of the partition in 1.2, the spare cells of 1.3, the hand-off views of both grades and both outlines (`make handoff`, `make GRADE=900 handoff`, `make OUTLINE=compact handoff`: GDS, LEF, SS, TT and FF Liberty, netlists, SPEF, SDC) and the integration notes, the crossing plan and its check, the budgets of both grades, the project's own checks at both grades and both outlines, and CI (`make ci`, 21 steps, with the early sign-off of every level of both grades and both outlines). In release 1.4: the 900 MHz grade with its plan and review (Design review, section 900 MHz grade), its closing record with the worst paths by group (`make path-groups`), the check that both grades' abstracts are equal, the 1.3 review items (integration notes and the table of runs brought to 1.3 and 1.4, the top's setup margin of 1.2 against 1.3 traced, the 1.3 review rows renamed F1 to F5, the metal-only ECO's masks stated alike in the review, configuration and records), and DRC draws of the 1.3 delivered top until each of its 450 windows was judged. In release 1.5: the compact outline with its plan and review (Design review, section Compact outline (release 1.5)), the outline as a setting of the same flow with the floorplan checks reading it and a failing case on the released outline, its closing record (run record Compact outline), the top's SLVT rise of 1.4 traced and fixed, the metal-only ECO's landing on a net without a long piece on M2 to M4, the scan enable's slew repair, the IR feed of both grades traced (each run takes its own grade's power), and the hold trial with a larger early derate on the survivor macro. In release 1.6: the ERROR response that a fab reset cuts in its first cycle, as a third patch on the delivered top by a second metal-only ECO and as new runs of the 900 MHz and compact tops, with the bus error flag bench's run of each cause of ERROR cut so, which fails on the 1.5 sources, the compact top's clock buffers at its partitions' pins, and five statements of Interface settled (the outputs in the first cycle of a sym reset, resets together, the completion of a queued request, the first edge after a reset, and the cut ERROR). CI passed 20 of 20 steps in 949 s from a clean clone at c7aa148 and in 617 s at ce80653, and 21 of 21 (with the bench of the third patch) in 918 s at 49b4352 and in 884 s at 1de5f05.

Open, and listed rather than signed off:

- The DRC deck judges a sample of windows at each level. After 40 draws of the 1.3 partition 14 of its 98 windows were never judged, and 40 draws of the 1.3 delivered top judged every one of its 450 windows (run record DRC windows of release 1.3). The 900 MHz layouts of 1.4 were judged on 8 further draws each, which judged 70 of the partition's 98 windows and 322 of the top's 450. 37 draws of the 1.5 delivered top judged all its 450 windows with no marker, and 12 draws of the 1.5 900 MHz top 381 of its 450. The 1.5 partitions of both grades were judged only on their sign-off runs' draws. Forty further draws of the compact partition judged 74 of its 78 windows (the four never judged lie wholly over the first and third macros) and forty of the compact top 363 of its 364 (c22r0, at the south edge of `u_lane3`, never judged), with no marker (same record, sections Compact outline (release 1.5) and Tops of release 1.5). The 1.6 layouts (the second metal-only ECO's top and the new 900 MHz and compact tops) were judged only on their sign-off runs' draws.
- The bus error flag bench cannot see the `hreadyout` term of the flag's set condition, since a flag set by `hresp` alone passes it; the case where a clear and a new error meet so that the clear would win cannot be reached at the ports (Top-level testbench). A fab reset meets a data phase of the slave only at the end of the first or the second ERROR cycle, for four cycles and with the slave driving `hready`; a reset at the end of an OKAY data phase, a longer one and a second reset that cuts the ERROR after a first are not run, and the mutant draws of the 1.6 configurations hold no mutant in the third patch's lines.
- The survivor memory's timing view is typical only and its layout is empty, so its figures (power, IR, macro timing) are estimates at both grades. With its late derate raised from 1.10 to 1.5 its own paths keep more than 560 ps at 900 MHz. With its early derate lowered from 0.90 to 0.7 and its hold check grown to 71.4 ps, its input pins miss hold at FF by up to 7.4 ps in the 800 MHz partition and 5.4 ps at 900 MHz, and meet at +0.0 ps on the compact outline, and at 0.6 (83.3 ps) all three miss by 11.9 to 19.3 ps. Sign-off times the macro with the constraints' derate, under which they keep +14.0, +16.0 and +21.5 ps, and the trial's larger check was not put into the constraints (run record 900 MHz grade).
- Mutant survivors that no test at the ports can see are listed with their reasons in Top-level testbench. Sign-off counts the partition bench in its mutant check but not at a release, so the partition's figure at a release is one lower.
- Resets with symbols in flight, tap changes within a stream and the memory's fields and reads inside the traceback are compared against 1.1 only by a side-by-side simulation of 1.2 that is not in the repository (Design review, section Partition power). A memory word holds one kind of field of eight symbols, where the specification speaks of two symbols per word; capacity and ports are unchanged.
- The stage power estimate prices clock, sequential and macro power within about 1% of sign-off, but its logic power is ten times too high, so it compares only layouts of one netlist.
- Some outcomes of the clearing snapshot cannot be told apart at the ports; Top-level testbench lists them.
- The 1.1 ECO adds 65 cells where synthesis of the patch adds about 10, because an ECO that keeps every placed cell cannot fold the clear into the counters' existing gates (run record ECO 1).
- `config_crossing` and `snapshot_crossing` share the same handshake code, and the ECO scripts repeat the view set-up of the top's back-end scripts. The 1.0 sources and the ECOs stay as released, so both stay as they are. `checks/abstracts_equal.py` and `checks/slvt_share.py` share the shape of their argument parsing (`duplicates`). The shared procedures of the metal-only ECOs (`flow/common/spare_eco.tcl`) repeat the view set-up and some netlist queries of the frozen back-end and 1.1 ECO scripts, and the two case tasks of the `error_reset` run share their shape.
- The compact top's static drop is 1.681% on VDD against 1.343% on the released top's worse rail, with the same bump count and pitch and the same power. Its worst point is the centre of a south partition, where the top's run takes that partition's whole current, 19.8 um from the nearest bump row against 12.8 um on the released top. A trial run with the bump rows moved to the partitions' centre heights, off the package grid, gave 0.633% on VDD and 1.128% on VSS, which bears that reading out (run record Compact outline). The compact outline holds the specification's 52% starting utilization only on the released outline: its locked die area sets 65.6%.
- The compact top's clock buffer at each partition pin delays the partition's registers by about 28 ps at SS and 14 ps at FF, so its worst boundary skew moved from SS to FF (22.9 ps against the limit of 30 ps in the finish stage). A smaller delay that balances both corners was not tried (run record Error response cut by a fab reset).
- The 900 MHz grade's route stage in 1.4 and its 45 more SLVT cells at placement in 1.5 were not traced (run record SLVT share of the top in release 1.4).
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
| `eco/` | the RTL and bench changes of release 1.1 (`counter_clear.patch`, on the 1.0 sources), release 1.3 (`bus_error_flag.patch`, on the 1.1 patched copy) and release 1.6 (`error_reset.patch`, on the 1.3 patched copy) |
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
make eco3-source       # the 1.6 patched copy under build/sova_top_eco3/source/
make signoff-eco3      # the second metal-only ECO on the 1.3 top's final database, its GDS and its whole sign-off run
make bus-error-flag    # both runs of the bus error flag bench on the 1.6 patched copy, and their failing cases
make pin-budgets       # per-pin budget rows from a run's build folder (PIN_BUDGETS_RUN)
make path-groups       # worst path by group of a level and stage (PATH_LEVEL, PATH_STAGE, PATH_CHECK=setup or hold;
                       # PATH_MACRO_DERATE, PATH_MACRO_EARLY_DERATE)
make GRADE=900 signoff-variant      # the 900 MHz grade: both levels to GDS, sign-off, hand-off views in build/handoff_900/, own checks
make OUTLINE=compact signoff-variant  # the compact outline at 800 MHz, the same in build/*_compact/ and build/handoff_compact/
make abstracts-equal   # with GRADE=900: the grade's abstracts against the 800 MHz hand-off's, pin for pin
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC of the partition and the delivered top in build/handoff/
make own-checks        # flat timing, scan shift, reset check, counter unit bench, snapshot start bench, partition
                       # bench, window bench, SLVT, floorplan figures, IR sum, crossings, view accuracy, on the
                       # partition and the delivered top
make signoff           # all of the above from a clean checkout, both grades and both outlines; SIGNOFF_ARGS=--release for the release bars
make ci                # the test command: model, vectors, bench and coverage, mutants, flow, equivalence, early sign-off
```

Every target takes `GRADE=900` and then builds and checks the 900 MHz grade in folders of its own (`build/sova_lane_900/`, `build/sova_top_900/`, `build/checks_900/`), or `OUTLINE=compact` for the compact outline (`build/sova_lane_compact/`, `build/sova_top_compact/`, `build/checks_compact/`). The test command is `make ci`, which `.ci/run` calls. Build results go to `build/`.
