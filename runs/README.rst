Runs
====

The table lists every run of the flow or of the sign-off that decided
something, failed ones included, in the order they were made. Each has a short
record of its own beside this table with the lines from its reports, the
diagnosis, the fix that followed and its figures before and after. Timing is in
ps, setup at the slow corner and hold at the worse of the two corners, and area
is in um². A figure that rests on the lane's abstract or on the typical-only
SRAM model is marked as an estimate.

========== ======== ========= ================ ====== ======== ====== ======== ========= ======== ====== ====
run        commit   level     stage reached    WNS    TNS      hold   overflow DRC count area     cells  note
========== ======== ========= ================ ====== ======== ====== ======== ========= ======== ====== ====
S1         404619e  both      synthesis        --     --       --     --       --        --       44,615 top at ``LQ_ENTRIES`` 6
P1         b677698  iris_lane placement        +30    0        --     0        --        8,407    26,592 first lane placement
P2         61bb438  iris_vpu  placement        +55    0        -8.6   5        --        --       45,761 first top placement
B1         9525d32  both      bench            --     --       --     --       --        --       --     12 of 12 runs, op_cycles 32.00
M1         9525d32  iris_lane mutants          --     --       --     --       --        --       --     27 of 30, 16 of 20
P3         9525d32  iris_lane placement        +2.9   0        --     --       --        8,564    27,195 credit-loop fix costs 27 ps
P4         9525d32  iris_vpu  placement        +87    0        -7.7   --       --        --       46,220 
LR1        9525d32  iris_lane detailed route   +24    0        +11    0        5         8,878    --     router markers at the stacked banks
LR2        9525d32  iris_lane GDS              +27    0        +7.9   0        0         8,865    32,068 banks ten M4 tracks apart
LS1        9525d32  iris_lane sign-off         +34    0        +7.8   0        0         8,810    32,068 FAIL: structure, electrical, record
LR3        dbd2572  iris_lane GDS              +41    0        +8.6   0        0         8,870    32,218 scan outputs buffered
TR1        dbd2572  iris_vpu  global route     +93    0        +15    60       --        --       --     crosstalk buffers, clock on M4
TR2        dbd2572  iris_vpu  GDS              +112   0        -163   14       0         --       --     hold repaired in func only
TR3        8c703db  iris_vpu  GDS              +56    0        -35    16       0         9,543    63,930 hold repaired in every mode
TR4        8c703db  iris_vpu  GDS, sign-off    +38    0        -30    11       0         9,559    63,855 partial: slack fails in shift
LS2        8c703db  iris_lane sign-off         +44    0        +7.0   0        0         8,814    32,218 SIGNOFF PASS
M2         ce59aa9  both      mutants          --     --       --     --       --        --       --     lane 29/30, top 28/30; coverage 100%
LS3        1a6cb72  iris_lane sign-off         +44    0        +7.0   0        0         8,870    32,218 SIGNOFF PASS, rebuilt on a new machine
TR5        7c267a7  iris_vpu  GDS, timing      --     0        -9.1   --       0         --       --     scan budgets from the lane clock pin
TR6        7c267a7  iris_vpu  GDS              --     --       --     --       0         --       --     grid: M8 every 10.8 um, top drop 1.79%
TR7        7c267a7  iris_vpu  floorplan        --     --       --     --       --        --       --     grid: 4 um M8 refused (PDN-0107)
TR8        7c267a7  iris_vpu  GDS              --     --       --     --       153       --       --     grid: M8 every 5.4 um, spacing faults
TR9        7c267a7  iris_vpu  GDS              --     --       --     --       0         --       --     grid: M8 every 6 um, top drop 1.46%
TR10       9d94bd6  iris_vpu  GDS, checks      +47    0        +5.0   --       0         --       --     grid: M7 every 5.4 um, top drop 0.77%
LF1        5a90572  iris_lane function         --     --       --     --       --        --       --     29 of 30, 19 of 20 mutants
TS1        5a90572  iris_vpu  sign-off         +93    0        +7.8   --       --        --       --     FAIL: gatesim, drc (M9 width), ir sources
TS2        1c85c84  iris_vpu  function, ir     --     --       --     --       --        --       --     FAIL: gatesim from random starts
LS4        1c85c84  iris_lane sign-off         +44    0        +7.0   0        0         8,870    32,218 SIGNOFF PASS on the frozen RTL
TR11       7558350  iris_vpu  GDS, checks      +93    0        +8.0   --       --        --       --     M9 in 2 um straps, top drop 0.63%
M3         d307b47  iris_lane mutants          --     --       --     --       --        --       --     drain bound: 29 of 30, 20 of 20
TS3        428501e  iris_vpu  gatesim          --     --       --     --       --        --       --     24 of 24 runs from random starts
CR1        0c0b2d7  both      sign-off         +93    0        +8.0   0        0         --       --     clean make signoff: SIGNOFF PASS at both levels
LS5        79a2b09  iris_lane release          +44    0        +7.0   0        0         8,870    32,218 SIGNOFF PASS with --release
IR12       0861239  iris_vpu  drop             --     --       --     --       --        --       --     bump rows inside the die, sum 1.61%
RL1        a86b691  both      release build    +93    0        +8.0   0        0         --       --     release 1.0: SIGNOFF PASS with --release at both levels
M4         ff5b5b0  both      mutants          --     --       --     --       --        --       --     bound checks refused by the design check; two survivors stay
SP1        93a16bc  iris_lane sign-off         +44    0        +8.2   0        0         8,931    32,686 spares; FAIL: rebuilt only (views of RL1)
SP1        93a16bc  iris_vpu  sign-off         +170   0        +5.3   0        0         9,572    63,375 spares; FAIL: rebuilt, levels, record (excepted endpoints)
RL2        03f8246  iris_lane release build    +44    0        +8.2   0        0         8,931    32,686 release 1.1: SIGNOFF PASS with --release
RL2        03f8246  iris_vpu  release build    +170   0        +5.3   0        0         9,572    63,375 release 1.1: SIGNOFF PASS with --release
EC1        --       iris_vpu  change, checks   --     --       --     --       0         --       --     change: AO22 gives the 1.1 function again
EC2        --       iris_vpu  change, checks   +105   0        +38.5  --       0         --       --     change: one-cycle gap in the top's reset
EC3        56eaa70  iris_vpu  change, sign-off +86    0        +5.3   --       0         --       --     change: router moved an untouched net
EC4        08dd136  iris_vpu  change, checks   --     --       --     --       0         --       --     change: routes up to M7
EC5        dcff4dc  iris_vpu  change, checks   +58    0        +39    --       0         --       --     change: FAIL spare check (one OR2, AOI21)
EC6        5db292c  iris_vpu  change, checks   -231   --       +38    --       0         --       --     change: functional path from rst_n
EC7        dce948b  iris_vpu  change, checks   +107   0        +39    --       0         --       --     the release 1.2 change
RL3        cc1ea97  iris_lane release build    +44    0        +8.2   0        0         8,931    32,686 release 1.2: SIGNOFF PASS with --release, as RL2
RL3        cc1ea97  iris_vpu  release build    +143   0        +5.3   0        0         9,572    63,375 release 1.2: SIGNOFF PASS with --release, frozen passes
LS6        ab3f051  iris_lane sign-off         +32    0        +9.0   0        0         8,873    32,597 FAIL: record only (new figures), record in RL4
TS4        ab3f051  iris_vpu  sign-off, part   +109   0        +1.0   --       --        --       --     FAIL: crossings, electrical; record in RL4
TS5        142e6bc  iris_vpu  sign-off, part   +109   0        +1.0   --       --        9,467    --     15 checks pass; record in RL4
RL4        142e6bc  iris_lane release build    +32    0        +9.0   0        0         8,873    32,597 release 1.3: SIGNOFF PASS with --release (lock N/A, see RL4)
RL4        142e6bc  iris_vpu  release build    +109   0        +1.0   0        0         9,467    62,376 release 1.3: SIGNOFF PASS with --release
LS7        f170003  iris_lane sign-off, part   --     --       --     --       --        --       --     FAIL: electrical (scan_en pin buffer removed by repair)
LS8        92765e0  iris_lane sign-off         +34    0        +8.8   0        0         8,835    32,095 FAIL: record only (wire length 3.9% shorter)
LS9        92765e0  iris_lane sign-off         +34    0        +8.8   0        0         8,835    32,095 SIGNOFF PASS with --record
TS6        92765e0  iris_vpu  sign-off, part   --     --       --     --       --        --       --     FAIL: electrical (lsu_st_ready pin buffer removed)
TS7        678d5b6  iris_vpu  sign-off         +146   0        +8.9   0        0         9,640    63,206 SIGNOFF PASS with --record
RL5        78ac78f  iris_lane release build    +34    0        +8.8   0        0         8,835    32,095 release 1.4: SIGNOFF PASS with --release, lock included
RL5        78ac78f  iris_vpu  release build    +146   0        +8.9   0        0         9,640    63,206 release 1.4: SIGNOFF PASS with --release
========== ======== ========= ================ ====== ======== ====== ======== ========= ======== ====== ====
