# Iris-VPU

Iris-VPU is the long-vector execution unit that sits beside each core of a server CPU, built in ASAP7 for 850 MHz. It issues every 512-bit segment of a 16-kbit vector operation as soon as that segment is valid in all its sources, and computes one segment, sixteen FP32 fused multiply-adds, a cycle. The block is one top level holding the segment valid array, the partly issued operation buffer and the load queue, and eight copies of a hardened lane with five 256x64 SRAM banks, two FMAs and an integer ALU.

![The top routed, release 1.3 (run RL4, commit 142e6bc): eight lanes in two rows, the band between them](doc/images/iris_vpu_routed.png)

![The top's spare islands in run RL4: 28 islands of 25 cells in two rows over the band, marked in green](doc/images/iris_vpu_spares.png)

![The lane's spare islands in run RL4: 14 islands of 32 cells beside the five SRAM banks, marked in green](doc/images/iris_lane_spares.png)

![The top's supply mesh over its south-west corner in run RL4: groups of five 2 um M9 straps under each line of bumps, M8 straps every 6 um](doc/images/iris_vpu_grid.png)

## Targets and results

Figures come from the runs listed in `runs/`. The table gives release 1.3, the clean build of commit 142e6bc (run RL4): one `make -j 2 signoff RELEASE=1` from a fresh clone laid both levels out from the RTL and gave SIGNOFF PASS with `--release` at both levels in func, shift and capture, and the project's checks passed on its layouts. `make reports` and `make views-check` ran on a development build of the same commit whose final databases, netlists, DEF and extraction equal RL4's byte for byte (the GDS files were not compared; the views check at commit 5a5dd37, which changes only the check). The record of run RL4 in `runs/` sets each figure beside that of release 1.2 (run RL3).

| target | measured | run | commit |
|---|---|---|---|
| clock 850 MHz (1.176 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF | lane: setup +32.2 ps, hold +9.0 ps (FF); top, on the lane's views: setup +109.2 ps, hold +1.0 ps (FF); flat: setup +28.6 ps, hold +1.8 ps (FF) | RL4 | 142e6bc |
| uncertainty 35 ps setup and 10 ps hold | in every mode's SDC, held by sign-off's sdc check | RL4 | 142e6bc |
| port budgets of 470 ps (load/store), 590 ps (dispatch and completion) and 2.25 ns (ring); 3 ns in the test modes, `scan_en` and every group's `scan_in` included | in the SDCs, held by sign-off's sdc check; `scan_en` timed in capture, held in the top's shift | RL4 | 142e6bc |
| insertion delay at most 600 ps from the clock pin to any flop in functional mode | 434.2 ps flat (`clock-check`, final layouts) | RL4 | 142e6bc |
| clock skew at most 100 ps | 63.3 ps flat | RL4 | 142e6bc |
| shift group edges at least 2 ns apart at the flops | 2,329.6 ps smallest spacing at SS, 2,369.1 ps at FF (`clock-check`, final layouts) | RL4 | 142e6bc |
| no hold violation in shift at SS or FF | every mode passes sign-off's slack at both levels; flat: +24.0 ps (SS), +1.8 ps (FF) | RL4 | 142e6bc |
| SLVT at most 35% of cells | lane 8.1%, top's own 0.9%, block 6.7% | RL4 | 142e6bc |
| lane utilization 54% | 55.0% placed without spares (LS4); 57.4% final with the spares counted | LS4, RL4 | 1c85c84, 142e6bc |
| lane aspect about 1:1.6 | 100.764 x 159.840 um, 1:1.586 | RL4 | 142e6bc |
| lane outline at most 16,500 um², top at most 193,500 um² (goals) | lane 16,106 um², top 451.116 x 416.880 um = 188,061 um², by sign-off's goals check | RL4 | 142e6bc |
| channels between lanes at most 12 um | 11.988 um | P4 | 9525d32 |
| lanes route to M6, the top to M7 | both, by sign-off's routing check | RL4 | 142e6bc |
| no DRC marker in the GDS | none beyond the rules that stock blocks break, in sign-off's windows of both levels; the top's 17 markers of M9.W.5 on 16 um straps (TS1) were cured by 2 um straps (TR11) | RL4 | 142e6bc |
| static IR drop at most 3% per rail, functional and shift | at 1.25 times the peak, both levels added: 1.33% worst (func, VDD), the top 0.63% and the lane 0.72% of their 1% and 2% shares (`ir-drop`) | RL4 | 142e6bc |
| every bump pad within the die | 153 pads of 16 um, 0.44 um inside the south and north edges (`bump-map-check`) | IR12, RL4 | 0861239, 142e6bc |
| `op_cycles` at most 32 | 32.00 | RL4 | 142e6bc |
| lane cells about 25,000 (limit 50,000) | 27,043 after synthesis, 32,597 in the final netlist with 448 spares | RL4 | 142e6bc |
| top's own cells about 17,000 (ceiling 34,000) | 45,002 after synthesis at `LQ_ENTRIES` 6: missed, see the design review, R15 (sign-off's size bar of 51,000 holds) | RL4 | 142e6bc |
| 40 SRAM macros | 40 (five in each of eight lanes) | RL4 | 142e6bc |
| spare cells for metal-only changes, no placeable point farther than 25 um from an island | lane 448 in 14 islands, 22.55 um; top 700 in 28 islands, 23.98 um (`spare-cells`); the spare flops' clock pins toggle (below) | RL4 | 142e6bc |
| mutants and coverage | lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20; 100% of lines and branches; the survivors are listed below | RL4 | 142e6bc |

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

## Release 1.3

Release 1.3 is commit 142e6bc. It mends three defects of the release 1.2 RTL and two gaps in the test-mode constraints (Iris-VPU design review, R17 to R20), and lays both levels out anew from the fixed RTL and constraints:

- A beat at the head of a lane's load beat buffer goes ahead of reads of its bank once it has waited 15 cycles, so a load completes at most 200 cycles after its last return while other operations read its bank (R17; the bench's `load_bank_reads`).
- A load record that the load queue takes in a cycle counts as free for that cycle's `disp_ready`, so loads allocated at the first chance dispatch one a cycle (R18; `load_rate`).
- Every assertion of both levels judges nothing from a shift until the next core reset, so the documented test sequence runs in RTL simulation with the assertions on (R19; `shift_reset`).
- The constraints and the hand-off SDCs declare the tester's 1.25 ns test-clock pulses, `scan_en` is timed in capture against `scan_clk0` (at the top with only the column test-clock multiplexers held), and the test sequence changes each group's `scan_in` within its budget and `scan_en` only where capture's timing covers it (R20; Iris-VPU integration, Test).

Each of the three new tests fails on the release 1.2 RTL with its own cause and passes on release 1.3 (`make bench-release-1-2`). The release 1.2 top was the release 1.1 top with a change in metal; its scripts (`flow/iris_vpu/eco_r16.tcl` and `eco_r16.txt`, the release 1.1 reset unit and checksums in `flow/iris_vpu/base/`, `checks/mask_compare.py`, `checks/change_paths.tcl`, `checks/layout_sums.py`, `flow/iris_vpu/picture_change.tcl`, `tests/cases/mask_cases.py`) stay in the tree and run with the Makefile of commit cc1ea97 (`make top-base-gds`, `top-change`, `change-paths`, `change-drc`, `mask-compare`, `layout-sums-selftest`, `reset-test-gates-base`); the new layout does not use them.

Its clean build (run RL4: a fresh clone with an empty build folder, the flow at 4 threads and sign-off at 12) gave SIGNOFF PASS with `--release` at `iris_lane` (21 minutes) and at `iris_vpu` (42 minutes), and sign-off found the committed views equal to the built ones at both levels. On the same build the scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share, utilization, the spare-cell check and the reset test on the final top netlist passed. `signoff/pending` holds no item.

| figure | RL3 (release 1.2) | RL4 (release 1.3) |
|---|---|---|
| lane setup, hold (sign-off) | +44.1, +8.2 ps | +32.2, +9.0 ps |
| top setup, hold (sign-off) | +142.6, +5.3 ps | +109.2, +1.0 ps |
| flat func setup at SS, hold at FF | +38.6, +5.3 ps | +28.6, +1.8 ps |
| flat capture hold at FF | +3.36 ps (ring outputs) | +1.8 ps (a load-queue chain hop) |
| insertion delay, skew | 412.2, 51.2 ps | 434.2, 63.3 ps |
| drop at 1.25 times the peak, worst sum | 1.36% | 1.33% |
| top's own cells after synthesis | 45,201 | 45,002 |
| top's exceptions, endpoints under them | 13, 128 | 13, 166 |
| longest wait of a load after its last return, reads on its bank | unbounded (30,000 cycles seen) | 83 cycles (`load_bank_reads`, limit 200) |
| 64 back-to-back loads | 79 cycles | 64 cycles (`load_rate`) |

The following are not met or rest on an estimate:

- Hold at FF is met with little margin: +1.0 ps at the top by sign-off and +1.8 ps flat, on a scan chain hop between two load-queue flops that every mode times, and +3.9 ps flat at the load data inputs.
- The lane's sign-off in RL4 found the lock check not applicable, because the locked copy of the limits was not found from the clone's folder; the top's run, with it found, passed it, and the lane's passed it in the development run of the same commit. After the run, `signoff run signoff/iris_lane.toml --only lock` in the same clone passed.
- Two mutants survive at each level that no port-level test can see: an inverted clock at one load-buffer slot's clock gate (both levels), the column-2 test clock select (top), and the compute write buffer's drain pointer held still (lane), which only changes the order between banks that the interface leaves free (runs M3, M4 and RL4).
- The spare flops take their clock from the level's tree, so their clock pins toggle (28 in each lane, 56 at the top), where the plan meant every spare pin to be still (run SP1).
- The top's own logic is 45,002 cells after synthesis against the planned 17,000 (design review, R15). Sign-off's size bar of 51,000 holds, the requirement does not.
- The SRAM has a typical model only, so every arc through an SRAM, at every corner and in both levels' timing views, is an estimate, as are the power and drop figures that rest on its fixed power.
- The lane's equivalence check is not a full proof: 200 of 21,032 compare points, at the SRAM pins and the FMA's first stage, rest on 20,000 random cycles.
- Sign-off's DRC deck ran on the windows it draws, and takes the SRAM as a black box.
- `load_bank_reads` bounds a load's wait only from its last return taken, with FADDs reading the bank; stores reading it and results waiting for it are not covered, and the 15-cycle limit of a head beat is not checked on its own.

## Earlier releases

Release 1.2 is commit cc1ea97 (run RL3): the test-mode core reset fix of design review R16, made in metal only on the routed release 1.1 top with four spares. Release 1.1 is commit 03f8246 (run RL2), which added the spare cells, and release 1.0 is commit a86b691 (run RL1). Each run's record in `runs/` gives its figures, checksums and misses.

The RTL was frozen at commit 1c85c84. A later change to `rtl/` needs a reason from a sign-off or project report, a review item or a failing test, named in its commit message: commit 428501e (assertion guards after runs TS1 and TS2), the release 1.2 reset unit (R16) and commit 8d8006c of release 1.3 (R17 to R19).
