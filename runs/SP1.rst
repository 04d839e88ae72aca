SP1: spare cells in both levels
===============================

Both levels were laid out again with the spare islands of the plan (Iris-VPU
plan, Spare cells): 14 islands of 32 cells in the lane and 28 of 25 cells over
the top's band, placed fixed before global placement. The build ran in a
development folder at the flow's pinned 4 threads, on the commits named below.
It is no release build.

Spare flops and the timer
-------------------------

The first layouts (commit 927b225) were meant to tie every spare input low, the
flops' clocks included. The insertion skipped pins of the clock type, so the
flops' clock pins were left open, and sign-off's structure check failed on
them::

   FAIL  structure    6 of 7 items passed
         fail undriven: 28 undriven nets and pins not listed under [[allow]]
         what = "undriven": spare_c0r4_28.CLK, spare_c0r4_29.CLK, ...

The spare-cell check had read only signal pins and passed. It now reads clock
pins too, and it failed on the first top layout's 56 open clock pins. With the
clock pins tied low, sign-off's early constraint check failed instead::

   FAIL  constrained  22 of 26 items passed
         fail clock/func: 28 register clock pins have no clock: spare_c0r4_28/CLK, ...
         fail registers: 28 registers are clocked in no mode: spare_c0r4_28/CLK, ...

Listing the clock pins as held at 0 under ``[[inserted]]`` changed nothing in
that check, and a spare clock gate per island with its enables tied low left
the same 28 pins unclocked in the flow's own constraint check, because the
timer carries the tie cell's constant through the gate. Sign-off has no entry
that accepts an unclocked register, so the spare flops now hang on the net that
clocks most of the level's registers (commit b14ab1b) and become leaves of its
tree, with D, SI and SE tied low. Their clock pins toggle, which the plan had
meant to avoid. The cost is 28 more clock sinks in a lane of 6,846 flops and 56
at the top among 12,256.

Flat hold at the ring outputs
-----------------------------

The first top layout with clocked spare flops (commit b14ab1b) met the top's
own constraints, but flat timing found five ring outputs short of hold in
``capture`` at FF::

   capture  FF      hold               -20.6     -69.8     5        FAIL
   ring_out_data[4] (output)             255.43  234.87  -20.56 (VIOLATED)

Flat timing counts the test budgets from the register nearest the mean arrival
over all registers, which lies in a lane (``u_lane3``, 248.4 ps), later than
the top's own. The ring's output registers are clocked at about 139 ps,
against 157 ps in RL1, and their output paths came out shorter.
The test-mode repair of the top now sets the ring outputs 30 ps, then 45 ps
beyond their budget (commit 93a16bc). With 30 ps one output stayed 0.9 ps
short, and with 45 ps the worst, ``ring_out_data[7]``, is +0.15 ps. Its long
wire to the port (44.8 ps) leaves the repair little to work on.

Figures
-------

The layouts are those of commit 93a16bc. Sign-off ran with ``-j 5`` (the lane,
69 minutes) and ``-j 6`` (the top) beside other work. The lane's run failed
only ``rebuilt``, because the committed views were still those of RL1 when it
compared them. Once the views of these layouts were committed (commit b83de7b),
``--only rebuilt`` passed 15 of 15 items at both levels. The top's run
(``-j 6``, 158 minutes) passed 28 checks and failed ``rebuilt`` for the same
reason, ``levels`` because the lane's report it read was that failed run, and
``record`` on one figure::

   FAIL  record       17 of 18 items passed
         fail excepted_endpoints: 128, recorded as 152 (within 0.02)
   figures: synth_cells=46130 cell_area_um2=9572.4 power_mw=172.32
            setup_slack_ns=0.17026 hold_slack_ns=0.005328 excepted_endpoints=128

The top's 13 exceptions and their reasons are unchanged, and they now cover
128 endpoints against 152. The difference was not traced to its endpoints. The
top's synthesis reads the lane's placed views, which changed with the lane's
islands, and gave 46,130 cells against 46,144. ``runs/signoff.csv`` was renewed
from runs with ``--record`` on the checks whose figures moved (slack, power,
placement and routing, then exceptions), in a commit of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - RL1
     - SP1
   * - lane setup, hold (sign-off, FF hold)
     - +44.0, +7.0 ps
     - +44.1, +8.2 ps
   * - power (sign-off workload): lane, top
     - 20.21, 173.56 mW
     - 20.03, 172.32 mW
   * - lane drop (sign-off workload)
     - 0.45%
     - 0.52%
   * - top setup, hold (sign-off)
     - +93.2, +8.0 ps
     - +170.3, +5.3 ps
   * - flat func setup at SS, hold at FF
     - +46.7, +4.5 ps
     - +38.6, +5.3 ps
   * - flat shift hold at SS, FF
     - +11.2, +8.1 ps
     - +29.1, +5.3 ps
   * - flat capture hold at FF
     - +5.6 ps
     - +0.15 ps
   * - insertion delay, skew (func, SS)
     - 421.5, 34.4 ps
     - 412.2, 51.2 ps
   * - shift group edge spacing, least at SS and FF
     - 2,329, 2,361 ps
     - 2,315, 2,349 ps
   * - SLVT share: lane, top, block
     - 12.2%, 0.8%, 10.0%
     - 7.7%, 0.8%, 6.3%
   * - drop at 1.25 times the peak, worst sum (func VDD)
     - 1.61% (lane 0.98%, top 0.63%)
     - 1.36% (lane 0.74%, top 0.62%)
   * - utilization with the spares counted: lane, top
     - 57.0%, 74.3%
     - 57.4%, 74.4%
   * - cells after synthesis: lane, top (unchanged RTL)
     - 27,190, 46,144
     - 27,190, 46,130
   * - cells in the final netlists: lane, top
     - 32,218, 62,644
     - 32,686, 63,375
   * - spares: lane, top
     - none
     - 448 in 14 islands, 700 in 28
   * - farthest row point from an island: lane, top
     - --
     - 22.55 um, 23.98 um

The top's worst setup path is the same as in RL1, from ``lsu_ld_valid`` to
``u_ldst.lsu_ld_ready``, but its data now takes 413 ps from the port against
477 ps, after the repair buffered it differently. Its worst hold is at FF in
every mode (+5.3 ps, against +8.0). The flat setup path is the same FMA stage in every lane
(``g_fma[0].u_fma.stage2_product[45]``, +38.6 ps), where RL1's was the FMA's
leading-zero stage (+46.7 ps). The lane's own sign-off finds +44.1 ps, as in
RL1, because it times with its own extraction. Skew grew because the latest flop
is now the top's ``u_ldst.g_slot[2].data[503]`` (412.2 ps) and the earliest
``u_lane4/u_load_buffer.head[2]`` (361.0 ps); in RL1 both ends lay in lanes.
The lane's SLVT share follows the timing repair after the clock tree, which
swaps cells to SLVT on the paths it mends. The first spare layout of the lane
(commit 927b225) gave 14.6%, this one 7.7%, so the share moves with small
changes of placement. The lane's worst drop stays at the same FMA cluster (x
80, y 22) and fell there by 1.6 mV, which was not analysed further.

Checks
------

``make spare-cells``::

   iris_lane: 448 of 448 spares in 14 islands, 14 whole; farthest placeable point 22.55 um from an island (at 48.98 33.08, 85816 points)
   ok iris_lane: every spare present, at its island, fixed, tied, unloaded and outside the chains, within 25.0 um of every placeable point
   iris_vpu: 700 of 700 spares in 28 islands, 28 whole; farthest placeable point 23.98 um from an island (at 450.04 172.66, 239134 points)
   ok iris_vpu: every spare present, at its island, fixed, tied, unloaded and outside the chains, within 25.0 um of every placeable point

``make spare-cells-selftest`` failed the check on the lane with island c2r2
removed (every cell of the island missing, and the point at 65.48, 81.14 then
31.95 um from the nearest whole island) and on ``spare_c1r0_06/A`` left
floating. The scan shift simulation passed on the final netlists (40 chains,
6,858 periods, no error), and the clock check, the drop check, SLVT share and
utilization passed.

Not run: the top's sign-off on these layouts had not finished when this record
was written (see the runs table), and no release build has been made with the
spares.
