# Iris-VPU

Iris-VPU is the long-vector execution unit that sits beside each core of a server CPU, built in ASAP7 for 850 MHz. It issues every 512-bit segment of a 16-kbit vector operation as soon as that segment is valid in all its sources, and computes one segment, sixteen FP32 fused multiply-adds, a cycle. The block is one top level holding the segment valid array, the partly issued operation buffer and the load queue, and eight copies of a hardened lane with five 256x64 SRAM banks, two FMAs and an integer ALU.

![The top routed at commit 9d94bd6: eight lanes in two rows, the band between them](doc/images/iris_vpu_routed.png)

## Targets and results

Figures come from the runs listed in `runs/`. The lane is signed off (run LS4). The top reaches GDS and has had its whole sign-off run (TS1); flat figures come from the project's own checks on the final layouts of both levels (TR10).

| target | measured | run | commit |
|---|---|---|---|
| clock 850 MHz (1.176 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF | lane: setup +44.0 ps, hold +7.0 ps (FF); top, on the lane's views: setup +93.0 ps, hold +7.8 ps (FF); flat: setup +46.7 ps, hold +5.0 ps (FF) | LS3, TS1, TR10 | 1a6cb72, 5a90572, 9d94bd6 |
| uncertainty 35 ps setup and 10 ps hold | in every mode's SDC, held by sign-off's sdc check | LS3, TS1 | 1a6cb72, 5a90572 |
| port budgets of 470 ps (load/store), 590 ps (dispatch and completion) and 2.25 ns (ring) | in the top's SDC, held by sign-off's sdc check | TS1 | 5a90572 |
| insertion delay at most 600 ps from the clock pin to any flop in functional mode | 421.4 ps flat (`clock-check`, final layouts) | TR10 | 9d94bd6 |
| clock skew at most 100 ps | 34.4 ps flat | TR10 | 9d94bd6 |
| shift group edges at least 2 ns apart at the flops | 2,329 ps smallest spacing (`clock-check`, final layouts) | TR10 | 9d94bd6 |
| no hold violation in shift at SS or FF | top, on the lane's views: +18.3 ps (SS), +9.9 ps (FF); flat: +11.2 ps (SS), +8.1 ps (FF); lane +7.0 ps (FF) | TS1, TR10, LS3 | 5a90572, 9d94bd6, 1a6cb72 |
| SLVT at most 35% of cells | lane 12.2%, top's own 0.8%, block 10.0% | TR10 | 9d94bd6 |
| lane utilization 54% | 55.0% placed, 57.0% final | LS3 | 1a6cb72 |
| lane aspect about 1:1.6 | 100.764 x 159.840 um (16,106 um²), 1:1.586 | LS3 | 1a6cb72 |
| channels between lanes at most 12 um | 11.988 um | P4 | 9525d32 |
| lanes route to M6, the top to M7 | both, by sign-off's routing check | LS3, TS1 | 1a6cb72, 5a90572 |
| no DRC marker in the GDS | lane: none in its drawn windows; top: 17 markers of the 2 um maximum width of M9 on the 16 um M9 straps, missed (listed in `signoff/pending`) | LS4, TS1 | 1c85c84, 5a90572 |
| static IR drop at most 3% per rail, functional and shift | at 1.25 times the peak, both levels added: 1.62% worst (func, VSS), the top 0.77% and the lane 0.98% of their 1% and 2% shares (`ir-drop`); the workload at 1x by sign-off: lane 0.45%, top 0.79% | TR10, LS3, TS2 | 7f6028f, 1a6cb72, 1c85c84 |
| `op_cycles` at most 32 | 32.00 | LS4, TS1 | 1c85c84, 5a90572 |
| lane cells about 25,000 (limit 50,000) | 27,190 after synthesis, 32,218 placed | LS3 | 1a6cb72 |
| top's own cells about 17,000 (ceiling 34,000) | 46,204 after synthesis at `LQ_ENTRIES` 6: missed, see the design review, R15 | TR10 | 9d94bd6 |
| 40 SRAM macros | 40 (five in each of eight lanes) | TS1 | 5a90572 |
| mutants and coverage | lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20; 100% of lines and branches at both levels | LS4, TS2 | 1c85c84 |

## Build and test

The specification is in `doc/`, the record of runs in `runs/`, and the sign-off configuration in `signoff/`.

| command | what it does |
|---|---|
| `make ci` | the test command, as run on every landing |
| `make model` | the protocol models, outside CI |
| `make signoff` | every level to GDS, the sign-off command at each level and the project's checks on the final layouts, outside CI (its parts have been run one by one, not yet as one command) |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty for each corner, netlist, extraction, constraints and chain maps |
| `make bench-sim`, `make xcheck` | the bench's runs and the four-state reset check in the project's simulator |
| `make scan-sim` | the shift simulation through all 40 chains |
| `make flat-timing`, `make clock-check`, `make slvt-share` | timing, clock figures and SLVT share across the hierarchy |
| `make ir-drop`, `make utilization` | static drop at 1.25 times each mode's peak with both levels added, and each level's outline and utilization |

## Tools

The installed command `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS at every level counts as signed off. The flow runs on OpenROAD-flow-scripts with its ASAP7 platform, and the protocol models need Rumur. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`.

## Status

Iris-VPU is not signed off. The lane partition passed its whole sign-off on the frozen RTL and the current bench (run LS4). The top's whole sign-off (TS1) is summarized in `runs/TS1.rst`, and the two misses that remain are listed in `signoff/pending`: the M9 straps are wider than the DRC deck allows, and the gate-level simulation stops at a lane assertion from a random start. The top's own logic is far above its planned size (design review, R15).

The RTL is frozen at commit 1c85c84. A later change to `rtl/` needs a reason from a sign-off or project report, a review item or a failing test, named in its commit message.
