# Iris-VPU

Iris-VPU is the long-vector execution unit that sits beside each core of a server CPU, built in ASAP7 for 850 MHz. It issues every 512-bit segment of a 16-kbit vector operation as soon as that segment is valid in all its sources, and computes one segment, sixteen FP32 fused multiply-adds, a cycle. The block is one top level holding the segment valid array, the partly issued operation buffer and the load queue, and eight copies of a hardened lane with five 256x64 SRAM banks, two FMAs and an integer ALU.

![The top routed, release 1.2 (run RL3, commit cc1ea97): eight lanes in two rows, the band between them](doc/images/iris_vpu_routed.png)

![The 12 nets of the release 1.2 change over the top, drawn alone in run RL3: in the band's west half, between the reset logic and spare island c4r0](doc/images/iris_vpu_change.png)

![The top's spare islands in runs RL2 and RL3: 28 islands of 25 cells in two rows over the band, marked in green](doc/images/iris_vpu_spares.png)

![The lane's spare islands in runs RL2 and RL3: 14 islands of 32 cells beside the five SRAM banks, marked in green](doc/images/iris_lane_spares.png)

![The top's supply mesh over its south-west corner, drawn in runs RL2 and RL3 and byte for byte as in TR11: groups of five 2 um M9 straps under each line of bumps, M8 straps every 6 um](doc/images/iris_vpu_grid.png)

## Targets and results

Figures come from the runs listed in `runs/`. The table gives release 1.2, the clean build of commit cc1ea97 (run RL3): one `make -j 2 signoff RELEASE=1` from a fresh clone gave SIGNOFF PASS with `--release` at both levels in func, shift and capture, with sign-off's `frozen` check passing at the top against the rebuilt release 1.1 top, and the project's checks and the view checks passed on its layouts; `make reports` passed at commit 00e428b (below). The lane's layout is bit for bit that of release 1.1 (run RL2); the top's is release 1.1's with the metal-only change of release 1.2. The record of run RL3 in `runs/` sets each figure beside that of release 1.1 (commit 03f8246, run RL2).

| target | measured | run | commit |
|---|---|---|---|
| clock 850 MHz (1.176 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF | lane: setup +44.1 ps, hold +8.2 ps (FF); top, on the lane's views: setup +142.6 ps, hold +5.3 ps (FF); flat: setup +38.6 ps, hold +5.3 ps (FF) | RL3 | cc1ea97 |
| uncertainty 35 ps setup and 10 ps hold | in every mode's SDC, held by sign-off's sdc check | RL3 | cc1ea97 |
| port budgets of 470 ps (load/store), 590 ps (dispatch and completion) and 2.25 ns (ring) | in the top's SDC, held by sign-off's sdc check | RL3 | cc1ea97 |
| insertion delay at most 600 ps from the clock pin to any flop in functional mode | 412.2 ps flat (`clock-check`, final layouts) | RL3 | cc1ea97 |
| clock skew at most 100 ps | 51.2 ps flat | RL3 | cc1ea97 |
| shift group edges at least 2 ns apart at the flops | 2,315 ps smallest spacing at SS, 2,351 ps at FF (`clock-check`, final layouts) | RL3 | cc1ea97 |
| no hold violation in shift at SS or FF | every mode passes sign-off's slack at both levels; top alone on the lane's views (`make reports`): +33.9 ps (SS), +5.3 ps (FF); flat: +29.1 ps (SS), +5.3 ps (FF) | RL3 | cc1ea97 |
| SLVT at most 35% of cells | lane 7.7%, top's own 0.8%, block 6.3% | RL3 | cc1ea97 |
| lane utilization 54% | 55.0% placed without spares (LS4); 57.4% final with the spares counted (57.0% in RL1, 57.4% in RL2) | LS4, RL3 | 1c85c84, cc1ea97 |
| lane aspect about 1:1.6 | 100.764 x 159.840 um, 1:1.586 | LS4, RL3 | 1c85c84, cc1ea97 |
| lane outline at most 16,500 um², top at most 193,500 um² (goals) | lane 16,106 um², top 451.116 x 416.880 um = 188,061 um², by sign-off's goals check | RL3 | cc1ea97 |
| channels between lanes at most 12 um | 11.988 um | P4 | 9525d32 |
| lanes route to M6, the top to M7 | both, by sign-off's routing check | RL3 | cc1ea97 |
| no DRC marker in the GDS | none beyond the rules that stock blocks break, in sign-off's 36 windows of the lane and 387 of the top; the top's 17 markers of M9.W.5 on 16 um straps (TS1) were cured by 2 um straps (TR11) | RL3 | cc1ea97 |
| static IR drop at most 3% per rail, functional and shift | at 1.25 times the peak, both levels added: 1.36% worst (func, VDD), the top 0.62% and the lane 0.74% of their 1% and 2% shares (`ir-drop`); the workload at 1x by sign-off: lane 0.51%, top 0.79% | RL3 | cc1ea97 |
| every bump pad within the die | 153 pads of 16 um, 0.44 um inside the south and north edges (`bump-map-check`) | IR12, RL3 | 0861239, cc1ea97 |
| `op_cycles` at most 32 | 32.00 | RL3 | cc1ea97 |
| lane cells about 25,000 (limit 50,000) | 27,190 after synthesis, 32,686 in the final netlist with 448 spares | RL3 | cc1ea97 |
| top's own cells about 17,000 (ceiling 34,000) | 45,201 after synthesis of the release 1.2 RTL at `LQ_ENTRIES` 6 (46,130 in RL2): missed, see the design review, R15 (sign-off's size bar of 51,000 holds) | RL3 | cc1ea97 |
| 40 SRAM macros | 40 (five in each of eight lanes) | RL3 | cc1ea97 |
| spare cells for metal-only changes, no placeable point farther than 25 um from an island | lane 448 in 14 islands, 22.55 um; top 700 in 28 islands, 23.98 um (`spare-cells`), 4 of them taken by the release 1.2 change, and every row point within 23.98 um of an untaken spare of each taken kind; the spare flops' clock pins toggle (below) | RL3 | cc1ea97 |
| mutants and coverage | lane 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20; 100% of lines and branches at both levels; the survivors are explained in runs M3 and M4 | RL3, M3, M4 | cc1ea97, d307b47, ff5b5b0 |

## Build and test

The specification is in `doc/`, the record of runs in `runs/`, and the sign-off configuration in `signoff/`.

| command | what it does |
|---|---|
| `make ci` | the test command, as run on every landing; `.ci/run` runs it as `make -j 6`, and a trial on a clean clone of commit 3abc68b took 18 minutes, its first six beside a sign-off run (21 minutes for commit 03f8246 and 27 minutes for commit cc1ea97, each beside its release build) |
| `make model` | the protocol models, outside CI |
| `make -j 2 signoff` | every level to GDS, its hand-off views, the sign-off command at each level (the lane's beside the top's back end, the top's once the lane's has passed), the project's checks on the final layouts and the reset test on the final top netlist, outside CI; `RELEASE=1` applies the release bars |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for each corner, netlist, extraction, plain SDC of each mode and corner, chain maps and spare-cell maps |
| `make views-commit` | copies the small views (LEF, Liberty, SDC, chain maps, spare-cell maps) into `views/`, which sign-off compares with the build |
| `make bench-sim`, `make xcheck` | the bench's runs and the four-state reset check in the project's simulator |
| `make scan-sim` | the shift simulation through all 40 chains |
| `make flat-timing`, `make clock-check`, `make slvt-share` | timing, clock figures and SLVT share across the hierarchy |
| `make ir-drop`, `make utilization` | static drop at 1.25 times each mode's peak with both levels added, and each level's outline and utilization |
| `make spare-cells`, `make spare-cells-selftest`, `make spare-pictures` | each final layout's spare cells against its plan (present, at their islands, fixed, tied, unloaded, outside the chains, every row point within 25 um of an island), and the spares that a change file names in use instead, the check seen failing on a removed island, a floating input, a taken spare left tied, taken spares too far from an untaken one and an unreadable change file, and passing on a spare in use, and pictures with the islands marked |
| `make views-check` | each hand-off view checked as integration would use it: the top on the lane's Liberty against flat timing, every port of each view SDC timed without the sign-off helper against the project's constraints in a session of its corner alone, both LEFs against the routed pins and straps, the chain map against both netlists and the shift simulation |
| `make reports` | timing of each level and of the flat block in every mode at SS and FF, and the drop, with a summary, in `build/reports/` |
| `make top-back-chain-crossings` | the final top's scan links between the core and ring clock domains, each of which puts a scan input into a clock crossing and adds two endpoints to those that sign-off's exceptions check counts; `TOP_CHAIN_MAPS` takes other chain maps to compare |
| `make drc-windows` | the kit's DRC deck on three windows of the top's supply mesh, ahead of sign-off's full run |
| `make reset-test`, `make reset-test-base`, `make reset-test-gates` | the bench's test of test-mode core resets of one to four cycles in traffic with seeds 1 to 9, on the RTL, on the release 1.1 reset unit (must fail), and on the final top netlist with the lanes from their RTL |
| `make bench-release-1-2` | the three tests of this release's fixes (`load_bank_reads`, `load_rate`, `shift_reset`) on the release 1.2 RTL, taken from commit cc1ea97, where each must fail with its own cause |
| `make top-back-pictures` | pictures of the routed top and of its supply mesh |

## Tools

The installed command `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS at every level counts as signed off. The flow runs on OpenROAD-flow-scripts with its ASAP7 platform, and the protocol models need Rumur. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`.

## Release 1.2

Release 1.2 is commit cc1ea97: the test-mode core reset fix of design review R16, made in metal only on the routed top of release 1.1 with four of its spares. Its clean build (run RL3, a fresh clone with an empty build folder, the flow at 4 threads and sign-off at 12) rebuilt the release 1.1 top from the committed release 1.1 reset unit, found its database, DEF, netlist, extraction and GDS equal to run RL2's, made the change on it as one scripted stage, and gave SIGNOFF PASS with `--release` at `iris_lane` (53 minutes) and at `iris_vpu` (87 minutes). At the top, sign-off's `frozen` check passed against the rebuilt release 1.1 database: cells added, removed, resized and moved 0, nets rerouted 12, no change to the base layers, placement, ports, pins, pin order, outline, clock tree or the layers V6 to Pad. The lane did not take part; its layout and views are those of release 1.1. `signoff/pending` holds no item.

On the same build, the scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share, utilization and the spare-cell check passed; the mask comparison found 11 masks changed (M1 to M6 and V1 to V5: 610 shapes of the base replaced by 1,335) and no base layer; the paths through the changed nets are closed in every mode at SS and FF (worst setup +106.8 ps, worst hold +38.6 ps); the reset test passed on the final top netlist and the RTL and failed on the release 1.1 RTL and top netlist; `make views` and `make views-check` passed, and sign-off found the committed views equal to the built ones. The record of run RL3 gives the step times, both levels' report lines, the checksum of each database and view, and each figure beside its release 1.1 figure, and the integration notes describe the change (Iris-VPU integration, The release 1.2 change).

| figure | RL2 (release 1.1) | RL3 (release 1.2) |
|---|---|---|
| top setup, hold (sign-off) | +170.3, +5.3 ps | +142.6, +5.3 ps |
| top alone, func setup at SS (`make reports`) | +166.9 ps | +106.8 ps (the changed reset path) |
| flat capture hold at FF | +0.15 ps (ring outputs) | +3.36 ps (ring outputs) |
| frozen: cells added, removed, resized, moved; nets rerouted | not applicable | 0, 0, 0, 0; 12 |
| masks changed | -- | M1 to M6, V1 to V5 |
| spares taken (top) | none | 4 of 700, in island c4r0 |
| test-mode core reset | at least five `scan_clk0` cycles | any length from one cycle |

The following are not met or rest on an estimate:

- `make reports` stopped on the release commit's clean build at its input check, because it looked for the top's `final.inputs`, which only a build before the change stage writes (the development folder still had one). Commit 00e428b, which changes only `reports.mk`, makes it read the change stage's stamp; at that commit, on the same build, `make reports` and its self-test passed. No clean `make signoff RELEASE=1` has been run on commit 00e428b or on any later commit.
- The top's sign-off setup fell from +170.3 to +142.6 ps, and the top's own func setup in `make reports` from +166.9 to +106.8 ps, on the new reset path through the spares. Both are met.
- Flat capture hold at FF at the ring outputs is +3.36 ps (+0.15 ps in release 1.1, with the same cells on the path): met, with little margin.
- The change's own DRC run (`make change-drc`) covers one window over all changed nets on V0 to M7 only, and judges only markers of rules that the same window of the base does not break; the base layers rest on the mask comparison. The deck runs on one core, over 80 minutes a layout; on the RL3 build it finished the changed layout in 84 minutes and had not finished the base's when the record was written, so the change has no DRC verdict of its own yet; each of the 14 rules that the changed layout breaks there is also broken in the base's window of the tiled run, which points to a pass and is not one. A run in flat tiles gave a pass in 8 minutes but lost 8 markers that the deck finds (M4.S.4, M6.S.4), so it is not relied upon (run RL3).
- The mask comparison's self-test cases, a GDS with one cell moved among them, are written by `tests/cases/mask_cases.py` each time the self-test runs, since the project commits no GDS; the generator is committed, the GDS files are not.
- The spare flops take their clock from the level's tree, so their clock pins toggle (28 in each lane, 56 at the top), where the plan meant every spare pin to be still (run SP1).
- Two mutants survive at the top and one of them in the lane, which no port-level test can see (runs M3 and M4).
- The top's own logic is 45,201 cells after synthesis of the release 1.2 RTL against the planned 17,000 (design review, R15). Sign-off's size bar of 51,000 holds, the requirement does not.
- The SRAM has a typical model only, so every arc through an SRAM, at every corner and in both levels' timing views, is an estimate, as are the power and drop figures that rest on its fixed power.
- The lane's equivalence check is not a full proof: 199 of 21,020 compare points rest on 20,000 random cycles (64 runs without a difference).
- Sign-off's DRC deck ran on the windows it draws (387 of 1,932 at the top, 36 of 176 in the lane), and takes the SRAM as a black box.

## Release 1.1

Release 1.1 is commit 03f8246. Its clean build (run RL2, a fresh clone with an empty build folder, the flow at 4 threads and sign-off at 12) gave SIGNOFF PASS with `--release` at `iris_lane` (52 minutes) and at `iris_vpu` (95 minutes), and sign-off found the committed views equal to the built ones at both levels. The scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share, utilization and the spare-cell check passed on its layouts, and `make views-check` (with every port of the view SDCs within 0.01 ps of sign-off's one-corner sessions) and `make reports` passed on them. `signoff/pending` holds no item. The RTL and the function are those of release 1.0. The record of run RL2 gives the checksum of each database and view, and each figure beside its release 1.0 figure.

Against release 1.0 it adds:

- Spare cells for metal-only changes: 14 islands of 32 cells in each lane and 28 islands of 25 cells over the top's band, placed fixed before global placement, on grids that leave no row point farther than 25 um from an island (22.55 um in the lane, 23.98 um at the top, `make spare-cells`). The plan gives the grids and the mix (Iris-VPU plan, Spare cells), the integration notes how a change takes a spare, and `views/` holds each level's spare-cell map.
- One view SDC for each mode and corner, whose reference registers are those that sign-off picks with that corner alone (Iris-VPU integration, Port budgets).
- A test-mode hold repair of the top's ring outputs, 45 ps beyond their budget, which the spares' new placement needed in flat capture timing at FF.

| figure | RL1 (release 1.0) | RL2 (release 1.1) |
|---|---|---|
| lane setup, hold (sign-off) | +44.0, +7.0 ps | +44.1, +8.2 ps |
| top setup, hold (sign-off) | +93.2, +8.0 ps | +170.3, +5.3 ps |
| flat func setup at SS, hold at FF | +46.7, +4.5 ps | +38.6, +5.3 ps |
| flat capture hold at FF | +5.6 ps | +0.15 ps (ring outputs) |
| insertion delay, skew | 421.5, 34.4 ps | 412.2, 51.2 ps |
| SLVT share, block | 10.0% | 6.3% |
| drop at 1.25 times the peak, worst sum | 1.61% | 1.36% |
| utilization, final: lane, top | 57.0%, 74.3% | 57.4%, 74.4% (spares counted) |
| endpoints under the top's exceptions | 152 | 128 (fewer scan links across the clock domains, `make top-back-chain-crossings`) |

The following are not met or rest on an estimate:

- The spare flops take their clock from the level's tree, so their clock pins toggle (28 in each lane, 56 at the top), where the plan meant every spare pin to be still: sign-off accepts no unclocked register, and a tied clock, or a clock gate held off by a tie cell, leaves the timer with one (run SP1). Their data and scan pins are tied.
- Two mutants survive at the top and one of them in the lane, which no port-level test can see: an inverted clock at one load-buffer slot's clock gate, and the column-2 test clock select (run M3). Checks bound to the clock gates catch the first, but sign-off's design check refuses a bench that binds into the design, so the bench is unchanged (run M4).
- Flat capture hold at FF at the ring outputs is +0.15 ps (`ring_out_data[7]`): met, with almost no margin.
- The top's own logic is 46,130 cells after synthesis against the planned 17,000 (design review, R15). Sign-off's size bar of 51,000 holds, the requirement does not.
- The SRAM has a typical model only, so every arc through an SRAM, at every corner and in both levels' timing views, is an estimate, as are the power and drop figures that rest on its fixed power.
- The lane's equivalence check is not a full proof: 199 of 21,020 compare points, at the SRAM pins and the FMA's first stage, rest on 20,000 random cycles (64 runs without a difference).
- Sign-off's DRC deck ran on the windows it draws (387 of 1,932 at the top, 36 of 176 in the lane), and takes the SRAM as a black box.
- On the release commit, `make spare-pictures` read the top's CI folder and stopped; it was run with `TOP_BUILD=build/iris_vpu_final`, and commit 6727381 makes that its default. `make views` from nothing takes about 16 minutes and `make views-check` about 29 minutes.

## Release 1.0

Release 1.0 is commit a86b691. Its clean build (run RL1, a fresh clone with an empty build folder, the flow at 4 threads and sign-off at 11) gave SIGNOFF PASS with `--release` at `iris_lane` (41 minutes) and at `iris_vpu` (107 minutes), and sign-off found the committed views equal to the built ones at both levels. The scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share and utilization passed on its layouts, and `make views-check` and `make reports` passed on them. `signoff/pending` holds no item. The hand-off views are in `views/`; the netlists, extraction and GDS are built by `make views`, and the record of run RL1 gives the checksum of each.

The following are not met or rest on an estimate:

- The top's own logic is 46,144 cells after synthesis against the planned 17,000 (design review, R15). Sign-off's size bar of 51,000 holds, the requirement does not.
- Two mutants survive at the top and one of them in the lane, which no port-level test can see: an inverted clock at one load-buffer slot's clock gate, and the column-2 test clock select (run M3).
- The SRAM has a typical model only, so every arc through an SRAM, at every corner and in both levels' timing views, is an estimate, as are the power and drop figures that rest on its fixed power.
- The lane's equivalence check is not a full proof: 203 of 21,020 compare points, at the SRAM pins, rest on 20,000 random cycles (64 runs without a difference).
- Sign-off's DRC deck ran on the windows it draws (387 of 1,932 at the top, 36 of 176 in the lane), and takes the SRAM as a black box.
- Flat hold at FF is thin at the load data inputs (+4.5 ps), and the view SDC's reference pins differ from those that sign-off picks one corner at a time (Iris-VPU integration, Port budgets).

The RTL is frozen at commit 1c85c84. A later change to `rtl/` needs a reason from a sign-off or project report, a review item or a failing test, named in its commit message. The one change since, commit 428501e, guards the lanes' assertions after the failing gate-level runs TS1 and TS2, and leaves both netlists as they were.
