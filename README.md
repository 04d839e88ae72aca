# Iris-VPU

Iris-VPU is the long-vector execution unit that sits beside each core of a server CPU, built in ASAP7 for 850 MHz. It issues every 512-bit segment of a 16-kbit vector operation as soon as that segment is valid in all its sources, and computes one segment, sixteen FP32 fused multiply-adds, a cycle. The block is one top level holding the segment valid array, the partly issued operation buffer and the load queue, and eight copies of a hardened lane with five 256x64 SRAM banks, two FMAs and an integer ALU.

![The top routed at commit 7558350: eight lanes in two rows, the band between them](doc/images/iris_vpu_routed.png)

![The top's supply mesh over its south-west corner: groups of five 2 um M9 straps under each line of bumps, M8 straps every 6 um](doc/images/iris_vpu_grid.png)

## Targets and results

Figures come from the runs listed in `runs/`. One `make -j 2 signoff` from a clean checkout (run CR1) gave SIGNOFF PASS at both levels in func, shift and capture, and the project's checks on its final layouts passed. Its layouts are bit for bit those of LS4 (the lane) and TR11 (the top), where the reports and view checks ran.

| target | measured | run | commit |
|---|---|---|---|
| clock 850 MHz (1.176 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF | lane: setup +44.0 ps, hold +7.0 ps (FF); top, on the lane's views: setup +93.2 ps, hold +8.0 ps (FF); flat: setup +46.7 ps, hold +4.5 ps (FF) | CR1 | 0c0b2d7 |
| uncertainty 35 ps setup and 10 ps hold | in every mode's SDC, held by sign-off's sdc check | CR1 | 0c0b2d7 |
| port budgets of 470 ps (load/store), 590 ps (dispatch and completion) and 2.25 ns (ring) | in the top's SDC, held by sign-off's sdc check | CR1 | 0c0b2d7 |
| insertion delay at most 600 ps from the clock pin to any flop in functional mode | 421.5 ps flat (`clock-check`, final layouts) | CR1 | 0c0b2d7 |
| clock skew at most 100 ps | 34.4 ps flat | CR1 | 0c0b2d7 |
| shift group edges at least 2 ns apart at the flops | 2,329 ps smallest spacing at SS, 2,361 ps at FF (`clock-check`, final layouts) | CR1 | 0c0b2d7 |
| no hold violation in shift at SS or FF | every mode passes sign-off's slack at both levels; top alone on the lane's views (`make reports`): +11.2 ps (SS), +10.2 ps (FF); flat: +11.2 ps (SS), +8.1 ps (FF) | CR1, TR11 | 0c0b2d7, 7558350 |
| SLVT at most 35% of cells | lane 12.2%, top's own 0.8%, block 10.0% | CR1 | 0c0b2d7 |
| lane utilization 54% | 55.0% placed, 57.0% final | LS4, CR1 | 1c85c84, 0c0b2d7 |
| lane aspect about 1:1.6 | 100.764 x 159.840 um, 1:1.586 | LS4 | 1c85c84 |
| lane outline at most 16,500 um², top at most 193,500 um² (goals) | lane 16,106 um², top 451.116 x 416.880 um = 188,061 um², by sign-off's goals check | CR1 | 0c0b2d7 |
| channels between lanes at most 12 um | 11.988 um | P4 | 9525d32 |
| lanes route to M6, the top to M7 | both, by sign-off's routing check | CR1 | 0c0b2d7 |
| no DRC marker in the GDS | none beyond the rules that stock blocks break, in sign-off's 36 windows of the lane and 387 of the top; the top's 17 markers of M9.W.5 on 16 um straps (TS1) were cured by 2 um straps (TR11) | CR1 | 0c0b2d7 |
| static IR drop at most 3% per rail, functional and shift | at 1.25 times the peak, both levels added: 1.60% worst (func, VDD), the top 0.63% and the lane 0.98% of their 1% and 2% shares (`ir-drop`); the workload at 1x by sign-off: lane 0.45%, top 0.76% | CR1 | 0c0b2d7 |
| `op_cycles` at most 32 | 32.00 | CR1 | 0c0b2d7 |
| lane cells about 25,000 (limit 50,000) | 27,190 after synthesis, 32,218 placed | CR1 | 0c0b2d7 |
| top's own cells about 17,000 (ceiling 34,000) | 46,144 after synthesis at `LQ_ENTRIES` 6: missed, see the design review, R15 (sign-off's size bar of 51,000 holds) | CR1 | 0c0b2d7 |
| 40 SRAM macros | 40 (five in each of eight lanes) | CR1 | 0c0b2d7 |
| mutants and coverage | lane 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20; 100% of lines and branches at both levels; the survivors are explained in `runs/M3.rst` | CR1, M3 | 0c0b2d7, d307b47 |

## Build and test

The specification is in `doc/`, the record of runs in `runs/`, and the sign-off configuration in `signoff/`.

| command | what it does |
|---|---|
| `make ci` | the test command, as run on every landing; `.ci/run` runs it as `make -j 6`, and a trial on a clean clone of commit 7453756 took 16 minutes on an otherwise idle machine (35 minutes beside other runs; 69 minutes one part after another before) |
| `make model` | the protocol models, outside CI |
| `make -j 2 signoff` | every level to GDS, the sign-off command at each level (the lane's beside the top's back end, the top's once the lane's has passed) and the project's checks on the final layouts, outside CI |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for each corner, netlist, extraction, constraints and chain maps |
| `make bench-sim`, `make xcheck` | the bench's runs and the four-state reset check in the project's simulator |
| `make scan-sim` | the shift simulation through all 40 chains |
| `make flat-timing`, `make clock-check`, `make slvt-share` | timing, clock figures and SLVT share across the hierarchy |
| `make ir-drop`, `make utilization` | static drop at 1.25 times each mode's peak with both levels added, and each level's outline and utilization |
| `make views-check` | each hand-off view checked as integration would use it: the top on the lane's Liberty against flat timing, both LEFs against the routed pins and straps, the chain map against both netlists and the shift simulation |
| `make reports` | timing of each level and of the flat block in every mode at SS and FF, and the drop, with a summary, in `build/reports/` |
| `make drc-windows` | the kit's DRC deck on three windows of the top's supply mesh, ahead of sign-off's full run |
| `make top-back-pictures` | pictures of the routed top and of its supply mesh |

## Tools

The installed command `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS at every level counts as signed off. The flow runs on OpenROAD-flow-scripts with its ASAP7 platform, and the protocol models need Rumur. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`.

## Status

Both levels are signed off: one `make -j 2 signoff` from a clean checkout (run CR1) gave SIGNOFF PASS at `iris_lane` and at `iris_vpu` in every mode, and the scan shift simulation of all 40 chains, flat timing, the clock check, the drop check, SLVT share and utilization passed on its layouts. `signoff/pending` holds no item. Two requirements are still missed and are written down: the top's own logic is far above its planned size (design review, R15), and two mutants survive that no port-level test can see, one of them at both levels (`runs/M3.rst`). The lane's release run (`signoff run --release`) passed on the same layout (run LS5); the top's has not been made, so no release has been declared.

The RTL is frozen at commit 1c85c84. A later change to `rtl/` needs a reason from a sign-off or project report, a review item or a failing test, named in its commit message. The one change since, commit 428501e, guards the lanes' assertions after the failing gate-level runs TS1 and TS2, and leaves both netlists as they were.
