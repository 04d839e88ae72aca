# Iris-VPU

Iris-VPU is the long-vector execution unit that sits beside each core of a server CPU, built in ASAP7 for 850 MHz. It issues every 512-bit segment of a 16-kbit vector operation as soon as that segment is valid in all its sources, and computes one segment, sixteen FP32 fused multiply-adds, a cycle. The block is one top level holding the segment valid array, the partly issued operation buffer and the load queue, and eight copies of a hardened lane with five 256x64 SRAM banks, two FMAs and an integer ALU.

![The top routed, release 1.4 (run RL5, commit 78ac78f): eight lanes in two rows, the band between them](doc/images/iris_vpu_routed.png)

![The top's spare islands in run RL5: 28 islands of 25 cells in two rows over the band, marked in green](doc/images/iris_vpu_spares.png)

![The lane's spare islands in run RL5: 14 islands of 32 cells beside the five SRAM banks, marked in green](doc/images/iris_lane_spares.png)

![The top's supply mesh over its south-west corner in run RL5: groups of five 2 um M9 straps under each line of bumps, M8 straps every 6 um](doc/images/iris_vpu_grid.png)

## Targets and results

Figures come from the runs listed in `runs/`. The table gives release 1.4, the clean build of commit 78ac78f (run RL5): one `make -j 2 signoff RELEASE=1` from a fresh clone laid both levels out from the RTL and gave SIGNOFF PASS with `--release` at both levels in func, shift and capture, and the project's checks passed on its layouts. `make views-check` and `make reports` with their self-tests passed in the same clone after the run. The record of run RL5 in `runs/` sets each figure beside that of release 1.3 (run RL4).

| target | measured | run | commit |
|---|---|---|---|
| clock 850 MHz (1.176 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF | lane: setup +34.0 ps, hold +8.8 ps (FF); top, on the lane's views: setup +146.1 ps, hold +8.9 ps (FF); flat: setup +28.2 ps, hold +9.1 ps (FF) | RL5 | 78ac78f |
| uncertainty 35 ps setup and 10 ps hold | in every mode's SDC, held by sign-off's sdc check | RL5 | 78ac78f |
| port budgets of 470 ps (load/store), 590 ps (dispatch and completion) and 2.25 ns (ring); 3 ns in the test modes, `scan_en` and every group's `scan_in` included | in the SDCs, held by sign-off's sdc check; `scan_en` timed in capture, held in the top's shift | RL5 | 78ac78f |
| insertion delay at most 600 ps from the clock pin to any flop in functional mode | 403.0 ps flat (`clock-check`, final layouts) | RL5 | 78ac78f |
| clock skew at most 100 ps | 47.9 ps flat | RL5 | 78ac78f |
| shift group edges at least 2 ns apart at the flops | 2,309.8 ps smallest spacing at SS, 2,364.2 ps at FF (`clock-check`, final layouts) | RL5 | 78ac78f |
| no hold violation in shift at SS or FF | every mode passes sign-off's slack at both levels; flat: +22.5 ps (SS), +9.1 ps (FF) | RL5 | 78ac78f |
| SLVT at most 35% of cells | lane 6.6%, top's own 2.4%, block 5.8% | RL5 | 78ac78f |
| lane utilization 54% | 55.0% placed without spares (LS4); 57.2% final with the spares counted | LS4, RL5 | 1c85c84, 78ac78f |
| lane aspect about 1:1.6 | 100.764 x 159.840 um, 1:1.586 | RL5 | 78ac78f |
| lane outline at most 16,500 um², top at most 193,500 um² (goals) | lane 16,106 um², top 451.116 x 416.880 um = 188,061 um², by sign-off's goals check | RL5 | 78ac78f |
| channels between lanes at most 12 um | 11.988 um | P4 | 9525d32 |
| lanes route to M6, the top to M7 | both, by sign-off's routing check | RL5 | 78ac78f |
| no DRC marker in the GDS | none beyond the rules that stock blocks break, in sign-off's windows of both levels; the top's 17 markers of M9.W.5 on 16 um straps (TS1) were cured by 2 um straps (TR11) | RL5 | 78ac78f |
| static IR drop at most 3% per rail, functional and shift | at 1.25 times the peak, both levels added: 1.54% worst (func, VDD), the top 0.63% and the lane 0.92% of their 1% and 2% shares (`ir-drop`) | RL5 | 78ac78f |
| every bump pad within the die | 153 pads of 16 um, 0.44 um inside the south and north edges (`bump-map-check`) | IR12, RL5 | 0861239, 78ac78f |
| `op_cycles` at most 32 | 32.00 | RL5 | 78ac78f |
| lane cells about 25,000 (limit 50,000) | 27,110 after synthesis, 32,095 in the final netlist with 448 spares | RL5 | 78ac78f |
| top's own cells about 17,000 (ceiling 34,000) | 45,037 after synthesis at `LQ_ENTRIES` 6: missed, see the design review, R15 (sign-off's size bar of 51,000 holds) | RL5 | 78ac78f |
| 40 SRAM macros | 40 (five in each of eight lanes) | RL5 | 78ac78f |
| spare cells for metal-only changes, no placeable point farther than 25 um from an island | lane 448 in 14 islands, 22.55 um; top 700 in 28 islands, 23.98 um (`spare-cells`); the spare flops' clock pins toggle (below) | RL5 | 78ac78f |
| mutants and coverage | lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20; 100% of lines and branches; the survivors are listed below | RL5 | 78ac78f |

## Build and test

The specification is in `doc/`, the record of runs in `runs/`, and the sign-off configuration in `signoff/`.

| command | what it does |
|---|---|
| `make ci` | the test command, as run on every landing; `.ci/run` runs it as `make -j 6`, and a trial on a clean clone of commit 78ac78f with an empty `HOME` took 1,048 seconds beside that commit's release build (run RL5) |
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
| `make bench-release-1-2` | the three tests of release 1.3's fixes (`load_bank_reads`, `load_rate`, `shift_reset`) on the release 1.2 RTL, taken from commit cc1ea97, where each must fail with its own cause |
| `make bench-release-1-3` | the test of this release's fix (`load_behind_result`) on the release 1.3 RTL, taken from commit 142e6bc, where it must fail on the load's wait bound |
| `make top-back-pictures` | pictures of the routed top and of its supply mesh |

## Tools

The installed command `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS at every level counts as signed off. The flow runs on OpenROAD-flow-scripts with its ASAP7 platform, and the protocol models need Rumur. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`.

## Release 1.4

Release 1.4 is commit 78ac78f. It mends one defect of the release 1.3 RTL (Iris-VPU design review, R21) and lays both levels out anew:

- A head beat of a lane's load beat buffer that has waited 15 cycles and waits for an older result of its register in the compute write buffer makes that result's bank the buffer's drain candidate, ahead of the preference for banks that no operation reads. The result is then written at once, so a load behind it completes within its bound while other operations read the bank (the bench's `load_behind_result`: 25 or 26 cycles after its return). The interface's rule that an unread bank gets a write in one of any five cycles names that case among its conditions.
- The flow keeps the `scan_en` pin buffer of both levels, and the buffer on every signal pin of the top, through timing repair, as sign-off's electrical check requires (runs LS7 and TS6).

`load_behind_result` fails on the release 1.3 RTL on the load's wait bound and passes on release 1.4 (`make bench-release-1-3`); the tests of release 1.3 still fail on the release 1.2 RTL (`make bench-release-1-2`). The release 1.2 top was the release 1.1 top with a change in metal; its scripts (`flow/iris_vpu/eco_r16.tcl` and `eco_r16.txt`, the release 1.1 reset unit and checksums in `flow/iris_vpu/base/`, `checks/mask_compare.py`, `checks/change_paths.tcl`, `checks/layout_sums.py`, `flow/iris_vpu/picture_change.tcl`, `tests/cases/mask_cases.py`) stay in the tree and run with the Makefile of commit cc1ea97 (`make top-base-gds`, `top-change`, `change-paths`, `change-drc`, `mask-compare`, `layout-sums-selftest`, `reset-test-gates-base`); the new layout does not use them.

Its clean build (run RL5: a fresh clone with an empty build folder, the flow at 4 threads and sign-off at 12) gave SIGNOFF PASS with `--release` at `iris_lane` (29 minutes) and at `iris_vpu` (45 minutes), every check of both levels run, the lock check included, and sign-off found the committed views equal to the built ones at both levels. On the same build the scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share, utilization, the spare-cell check and the reset test on the final top netlist passed, and in the same clone `make bench-sim`, `bench-release-1-3`, `bench-release-1-2` and `reset-test` passed beside the sign-off runs. After the run, in the same clone, `make views-check` (9 of 9), `make reports` and the self-tests of both, of the spare-cell check and of the scan simulation passed. `signoff/pending` holds no item.

| figure | RL4 (release 1.3) | RL5 (release 1.4) |
|---|---|---|
| lane setup, hold (sign-off) | +32.2, +9.0 ps | +34.0, +8.8 ps |
| top setup, hold (sign-off) | +109.2, +1.0 ps | +146.1, +8.9 ps |
| flat func setup at SS, hold at FF | +28.6, +1.8 ps | +28.2, +9.1 ps |
| flat capture hold at FF | +1.8 ps (a load-queue chain hop) | +7.7 ps (`lsu_st_data` against its budget) |
| insertion delay, skew | 434.2, 63.3 ps | 403.0, 47.9 ps |
| drop at 1.25 times the peak, worst sum | 1.33% | 1.54% |
| lane cells after synthesis, final | 27,043, 32,597 | 27,110, 32,095 |
| top's own cells after synthesis | 45,002 | 45,037 |
| top's exceptions, endpoints under them | 13, 166 | 13, 156 |
| a load behind a buffered result, reads on its bank | not complete while the reads go on (3,193 cycles seen) | 25 to 26 cycles after its return (`load_behind_result`, limit 200) |

The following are not met or rest on an estimate:

- Hold at FF is met with margins of 7.7 to 9.1 ps: +8.8 ps in the lane and +8.9 ps at the top by sign-off (a scan chain hop between two load/store slot flops in shift), +9.1 ps flat in func and shift, and +7.7 ps flat in capture.
- Two mutants survive at each level that no port-level test can see: an inverted clock at one load-buffer slot's clock gate (both levels), the column-2 test clock select (top), and the compute write buffer's drain pointer held still (lane), which only changes the order between banks that the interface leaves free (runs M3, M4 and RL5).
- The spare flops take their clock from the level's tree, so their clock pins toggle (28 in each lane, 56 at the top), where the plan meant every spare pin to be still (run SP1).
- The top's own logic is 45,037 cells after synthesis against the planned 17,000 (design review, R15). Sign-off's size bar of 51,000 holds, the requirement does not.
- The SRAM has a typical model only, so every arc through an SRAM, at every corner and in both levels' timing views, is an estimate, as are the power and drop figures that rest on its fixed power.
- The lane's equivalence check is not a full proof: 192 of 21,032 compare points, at the SRAM pins, the FMA's first stage and the compute write buffer's drain order, rest on 20,000 random cycles.
- Sign-off's DRC deck ran on the windows it draws, and takes the SRAM as a black box.
- `load_bank_reads` bounds a load's wait only from its last return taken, with FADDs reading the bank; stores reading it are not covered, and the 15-cycle limit of a head beat is not checked on its own. `load_behind_result` covers one timing point: one return, the stream's sources in banks 2 and 3, `LQ_ENTRIES` 6, with the seed choosing the data, functions and mask. Whether the buffered result is still in the compute write buffer when the load arrives is not seen at the ports; the test only checks that an operation in flight reads its bank.
- While a head beat that has waited 15 cycles drains its own bank of buffered results, an unread bank waits for its turn for as many cycles as the draining bank holds results ahead of the awaited one (up to 24). No test measures that case.

## Earlier releases

Release 1.3 is commit 142e6bc (run RL4): a bound on a load's wait against reads of its bank, one load dispatched a cycle, assertions quiet in shift and `scan_en` timed in capture (design review, R17 to R20), with both levels laid out anew. Release 1.2 is commit cc1ea97 (run RL3): the test-mode core reset fix of design review R16, made in metal only on the routed release 1.1 top with four spares. Release 1.1 is commit 03f8246 (run RL2), which added the spare cells, and release 1.0 is commit a86b691 (run RL1). Each run's record in `runs/` gives its figures, checksums and misses.

The RTL was frozen at commit 1c85c84. A later change to `rtl/` needs a reason from a sign-off or project report, a review item or a failing test, named in its commit message: commit 428501e (assertion guards after runs TS1 and TS2), the release 1.2 reset unit (R16), commit 8d8006c of release 1.3 (R17 to R19) and commit e01efb7 of release 1.4 (R21).
