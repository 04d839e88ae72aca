RL3: the release 1.2 build
==========================

``make -j 2 signoff RELEASE=1 SIGNOFF_THREADS=12`` ran as one command on a
fresh clone of commit cc1ea97, with ``build`` a link to an empty folder, the
flow at its pinned 4 threads and each sign-off run at 12. Nothing was
committed to or changed in the clone during the run. For its first 27 minutes
the machine also ran a CI trial of the same commit in another clone, which
passed in 1,627 seconds. Each line of the command's output was stamped with the
time as it came.

The build made the lane, rebuilt the release 1.1 top as the base from
``flow/iris_vpu/base/``, checked the base against run RL2's sums, made the
metal-only change of release 1.2 on it (``flow/iris_vpu/eco_r16.tcl`` with
``flow/iris_vpu/eco_r16.txt``), synthesized the new RTL as the reference of the
top's equivalence checks, and ran both levels' sign-off and the project's
checks.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS, then its views
     - 21:13:22
     - 21:27:12
   * - lane, sign-off with ``--release``
     - 21:27:13
     - 22:20:34 (53 minutes)
   * - top base (release 1.1), synthesis to GDS beside the lane's sign-off, and
       its checksums against RL2's (``layout-sums: 5 of 5 files as recorded``)
     - 21:18:11
     - 21:36:15
   * - the change on the base, the flow's final report and GDS
     - 21:36:15
     - 21:38:32
   * - top, synthesis of the new RTL, views, then sign-off with ``--release``
     - 22:20:47
     - 23:57:17 (87 minutes of sign-off from 22:30:07)
   * - the project's checks on the final layouts, the mask comparison, the
       changed nets' paths and the reset test on the final top netlist
     - 23:57:42
     - 00:06:05
   * - ``make views`` (nothing to do: sign-off had built them)
     - 00:07:34
     - 00:07:43
   * - ``make views-check``, then its self-test
     - 00:07:43
     - 00:28:45 (19 minutes, then 2 for the self-test)
   * - ``make reports`` (failed, see below), ``make spare-cells-selftest``,
       ``make mask-compare-selftest``, ``make layout-sums-selftest``
     - 00:07:34
     - 00:07:55
   * - ``make change-drc`` as on the release commit (the deck's own mode,
       one layout after the other)
     - 00:07:55
     - the changed layout at 01:31:51 (84 minutes); the base's not finished when this
       record was written
   * - ``make change-drc`` at commit a6259e4 (tiles, both layouts side by
       side), in the same clone; not relied upon (below)
     - 01:29:36
     - 01:37:34
   * - ``make change-drc-selftest``, the reset tests on the RTL, on the
       release 1.1 reset unit and on the release 1.1 top netlist, and the
       pictures, beside ``make change-drc``
     - 00:28:50
     - 00:38:37
   * - ``make reports`` and its self-test again, at commit 00e428b in the
       same clone
     - 00:09:36
     - 00:14:13

The lane (``signoff run -j 12 signoff/iris_lane.toml --release``)::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir, drc,
         lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
         exceptions, rebuilt, goals, record
   N/A   frozen, antenna, levels, faults
   rebuilt  15 of 15 (the lane's committed views, unchanged since release 1.1)
   ir    drop/VDD 0.5119 % (at most 3), 3.23 mV; drop/VSS 0.51587 %, 3.25 mV
   rtl   note: not a full proof: 199 of 21020 compare points rest on 20000 random cycles
   figures: setup_slack_ns=0.044055 hold_slack_ns=0.008194 die_area_um2=16106
            power_mw=20.031 synth_cells=27190 bench_op_cycles=32
   SIGNOFF PASS iris_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The lane does not take part in the change, so its ``frozen`` check has nothing
to compare and stays not applicable.

The top (``signoff run -j 12 signoff/iris_vpu.toml -D build=build/iris_vpu_final --release``)::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing, power,
         ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
         constrained, exceptions, rebuilt, levels, goals, record
   N/A   antenna, faults
   frozen   15 of 15 items passed: base_layers, placement, ports, pins,
            pin_order, outline and clock_tree 0 changes; layers V6, M7, V7, M8,
            V8, M9, V9 and Pad 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 12
   equiv    556 of 556 outputs, 12256 of 12256 registers (next state, clock,
            reset), 1144 of 1144 macro inputs proved equal to the synthesized
            new RTL
   rtl      the same counts, proved equal to the RTL
   bench    16 of 16 items (the new reset_test_mode run among them)
   rebuilt  15 of 15: the LEF, iris_vpu_{SS,TT,FF}.lib (0 entries differ), the
            nine SDCs of mode and corner, the chain map and the spare-cell map
   drc   note: the deck ran on 387 of the die's 1932 windows; --seed draws others
         note: 587493 markers lie in 15 rules that stock blocks break too, and are not judged
   ir    drop/VDD 0.78857 % (at most 3), 4.97 mV; drop/VSS 0.6881 %, 4.33 mV
         (1,800 VDD and 2,025 VSS points of the bump map)
   levels  build/signoff/iris_lane/report.json says PASS
   record  18 of 18 items passed (as renewed in commits 6c39878 and 33c36ee)
   figures: setup_slack_ns=0.142578 hold_slack_ns=0.005328 die_area_um2=1.8806e+05
            power_mw=172.32 synth_cells=45201 bench_op_cycles=32
   SIGNOFF PASS iris_vpu: 32 passed; not applicable: antenna, faults

Every recorded figure of both levels was met within its tolerance, so
``runs/signoff.csv`` is not renewed. The top's figures had been renewed from
the change trials EC3 and EC7 before the run; this run's equal them (the wire
length is 719,746 um against 719,560 um recorded).

The project's checks on the final layouts (the rest of ``make signoff``)::

   flat timing   func SS setup +38.6, FF hold +5.3; shift SS hold +29.1, FF +5.3;
                 capture FF hold +3.4, top to lanes +23.2, lanes to top +23.4 ps
   clock check   insertion 412.2 ps (600 max), skew 51.2 ps (100 max);
                 shift group edges at least 2,315.4 ps at SS, 2,351.4 ps at FF (2,000 min)
   SLVT share    lane 7.7%, top 0.8%, block 6.3% (35% max)
   drop          func VDD 3.93 + 4.64 mV = 1.36%, VSS 3.97 + 4.42 mV = 1.33%;
                 shift 0.42% and 0.37% (3% max)
   utilization   lane 16,106.1 um2, 57.4%; top 188,061.2 um2, 74.4%
   spare cells   iris_lane: 448 of 448 spares in 14 islands, 14 whole; farthest
                 placeable point 22.55 um from an island
                 iris_vpu: 700 of 700 spares in 28 islands, 28 whole, 4 taken;
                 farthest placeable point 23.98 um from an island
                 taken by flow/iris_vpu/eco_r16.txt: spare_c4r0_00 spare_c4r0_07
                 spare_c4r0_09 spare_c4r0_11; farthest placeable point 23.98 um
                 from an untaken AND2x2, INVx1, NAND2x1 and NOR2x1
                 ok at both levels: every spare present, at its island, fixed and
                 outside the chains; 696 of the top's tied and unloaded, 4 taken
                 and in use; within 25.0 um of every placeable point, as is an
                 untaken spare of each taken cell
   scan-sim      flush: 3432 periods, every chain filled and emptied
                 run scan chains 40 periods 6858 errors 0
   reset test    reset-test-gates: pass (seeds 1 2 3 4 5 6 7 8 9), on the final
                 top netlist with the lanes as RTL

The mask comparison (``make mask-compare``, the final GDS against the base's)::

   layer       number    class      in base       in new
   M1 drawing  19/0      metal           48           56
   M2 drawing  20/0      metal          146          182
   V1 drawing  21/0      metal           48           56
   V2 drawing  25/0      metal           54           76
   M3 drawing  30/0      metal          101          215
   V3 drawing  35/0      metal           22           92
   M4 drawing  40/0      metal           63          266
   V4 drawing  45/0      metal           28          116
   M5 drawing  50/0      metal           64          204
   V5 drawing  55/0      metal           16           32
   M6 drawing  60/0      metal           20           40
   total       11                       610        1,335
   layers that differ: 11 metal, 0 base
   cells with differences: iris_vpu 1,945; cells only in base: none; only in new: none
   base layers compared and unchanged (17)
   PASS: no base layer differs, the metal set differs on 11 layers

The counts are the shapes of the top cell's own definition that stand in one
layout and not the other: 610 shapes of the base were replaced by 1,335 new
ones on these eleven layers. These eleven masks are what the change costs.

The paths through the changed nets (``make change-paths``), worst of each
check in every mode at SS and FF, on the top with the lane's views, in ps::

   mode     corner  worst setup                                      worst hold
   func     SS      +106.8  _08095_, reset sync q to u_vsa.valid_bits[714]/D   +98.0  _08093_, hold[2] to hold[0]/SI
   func     FF      +622.1  the same path                                   +38.6  the same path
   shift    SS      +5827.2 _09726_, rst_n to u_ring.status_hold[20]/D         +98.0
   shift    FF      +6389.0 _09726_, rst_n to u_vsa.valid_bits[714]/D          +38.6
   capture  SS      +5827.2 as in shift                                     +98.0
   capture  FF      +6389.0 as in shift                                     +38.6
   ok all 144 rows within their limits

The 144 rows are the worst setup and hold path through each of the 12
changed nets and the spares' tie net in each mode and corner. Rows without a
path are those of nets that the mode's case analysis holds constant: the
buffered ``test_mode`` (``net15236``), the spares' tie net, the old OR2 input
``_09725_`` that the change left without a load, and in ``func`` the pin's
new AND2 output ``r16_reset_pin`` and ``_09726_`` for hold.

``make change-drc`` runs the kit's deck on the changed nets' common extent with
3 um around it, on V0 to M7, in both layouts, and judges only markers of rules
that the base's same window does not break. As the release commit has it, the
deck runs in its own hierarchical mode on the flat window, one layout after the
other, on one core: started at 00:07:55, it finished the changed layout's
window at 01:31:51 (84 minutes), with 22,145 markers away from the window's
edge, and was still checking the base's at the time of this record
(started at 01:32:10).

To have a verdict sooner, commit a6259e4 ran each layout's deck in flat tiles
of 10 um with a 1 um border on six threads, from a run-time copy of the deck,
both layouts side by side (commit 8d76108). On an 8 by 8 um window of the
change, tiles of 3 um had given the same verdict and judged markers as the
deck as it is. On the whole window, in the same clone (01:29:36 to
01:37:34), it gave::

   ok   window 48.94,169.02,157.59,207.22 um: 0 markers of rules that the base's
        window does not break; 100 new of rules that it breaks (M2.A.1 2 (base 3260),
        M2.S.6 5 (base 2891), M3.A.1 1 (base 720), M4.S.4 2 (base 147),
        M4.S.5 2 (base 338), M5.S.2 32 (base 5846), M5.S.5 24 (base 1972),
        M5.W.5 32 (base 6177)), 45 only in the base's; 25661 more within 2.0 um
        of the edge, 520231 shapes

Set against the untiled run on the changed layout, the tiled run had split
markers at tile lines and lost 8: 6 of M4.S.4 and 2 of M6.S.4, tip-to-tip rules
that the deck checks with a notch after a sizing, at points away from any tile
line (for example 123.213, 180.384 um). A tiled verdict can thus pass what the
deck fails, so it is not taken as the change's DRC result, and commit 712d188
returns ``make change-drc`` to the deck's own mode, keeping the two layouts side
by side.

What can be read off the finished parts, short of the run's own verdict: every
tiled marker of the changed layout touches an untiled one of its rule, so the
tiled run lost markers but made none up; the changed layout's untiled markers
fall in 14 rules (M2.A.1, M2.S.2, M2.S.6, M2.W.1, M3.A.1, M3.S.6, M4.S.3,
M4.S.4, M4.S.5, M5.S.2, M5.S.5, M5.W.5, M6.S.3, M6.S.4), and the base's tiled
window holds markers of each of them. By the check's rule, which judges only
rules that the base's window does not break, that points to a pass; it is an
inference from the tiled base and not a result of ``make change-drc``.

The reset tests
---------------

On the same build, beside the views' checks (``make reset-test``,
``make reset-test-base``, ``make reset-test-gates-base``; the gate-level test
of the final netlist ran inside ``make signoff``, above)::

   reset-test: pass (seeds 1 2 3 4 5 6 7 8 9)                        the release 1.2 RTL
   reset-test-base: pass (seeds 1 2 3 4 5 6 7 8 9 failed on the faulty design)
       release 1.1 reset unit: iris_issue.sv:152 (seeds 1, 9), :154 (4 to 7),
       iris_vsa.sv:55 (2, 3, 8)
   reset-test-gates: pass (seeds 1 2 3 4 5 6 7 8 9)                  the final top netlist
   reset-test-gates-base: pass (seeds 1 2 3 4 5 6 7 8 9 failed on the faulty design)
       RL2's top netlist: lane_load_buffer.sv:311 (seeds 1, 3),
       lane_operand_queue.sv:403 (2), the bench's store check (4 to 9)

The gate-level runs take the lanes from their RTL. Sign-off's bench check ran
the new test too (``+test=reset_test_mode,reset_core +seed=7``), and its
gatesim check ran its 24 runs on the final top netlist.

``make views-check`` on the views of this build::

   fresh ok, timing ok (estimate), sdc ok, liberty_top ok (estimate),
   liberty_lane ok (estimate), lef_lane ok, lef_top ok, chains ok, scan ok
   timing: setup clk at SS: views 106.8 ps, flat 106.8 ps, difference +0.0 ps against 6.0
           setup out of lanes at SS: views 263.9 ps, flat 264.9 ps, difference -1.0 ps
           (every other clock group within 0.3 ps)
   sdc: every mode of both levels at SS and FF, each view SDC of its corner against
        the project's constraints with that corner alone, +0.000 ps at most, against 0.01
        (253 lane ports, 1,536 to 1,538 top ports)
   chain map: 40 chains traced through the netlists, 67024 flops
   ok all 9 view checks

and its self-test failed each check on its bad input (nine cases).

``make reports`` failed on the release commit at its input check::

   FAIL build/iris_vpu_final/final.inputs is missing

On a clean build the final top is made by the change stage, whose stamp is
``change.inputs``; the development build folder had kept a ``final.inputs``
from before the change stage, which hid the fault. Commit 00e428b makes the
reports read the change stage's stamp for the final top and changes nothing
else. With the clone checked out at 00e428b after the run, on the same build,
``make reports`` passed and so did its self-test (the measured reports passed,
and the reports failed on all six bad inputs)::

   level      func SS         func FF        shift SS         shift FF        capture SS       capture FF
   iris_lane  +38.6 / +29.1   +145.1 / +9.4  +6702.8 / +29.1  +6831.7 / +9.4  +6754.5 / +29.1  +6851.1 / +9.4
   iris_vpu   +106.8 / +33.9  +363.5 / +5.3  +1539.2 / +33.9  +1933.4 / +5.3  +5827.2 / +33.9  +6389.0 / +5.3
   flat       +38.6 / +29.1   +356.9 / +5.3  +1540.2 / +29.1  +1933.8 / +5.3  +5768.5 / +29.1  +6350.1 / +3.4
   Every timed path, port budget, clock figure and drop is within its limit.

The top's own func SS setup in these reports, +106.8 ps, is the reset path from
the synchronizer through the new NAND2 to ``u_vsa.valid_bits[714]`` that
``make change-paths`` shows; sign-off's slack check gives the top +142.6 ps,
as recorded.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - RL2
     - RL3
   * - lane setup at SS, hold at FF (sign-off, every mode)
     - +44.1, +8.2 ps
     - +44.1, +8.2 ps
   * - top setup at SS, hold at FF (sign-off on the lane's views)
     - +170.3, +5.3 ps
     - +142.6, +5.3 ps
   * - top alone, func setup at SS (``make reports``)
     - +166.9 ps
     - +106.8 ps (the changed reset path)
   * - flat func setup at SS, hold at FF
     - +38.6, +5.3 ps
     - +38.6, +5.3 ps
   * - flat shift hold at SS, FF
     - +29.1, +5.3 ps
     - +29.1, +5.3 ps
   * - flat capture setup at SS
     - +5,890.0 ps
     - +5,768.5 ps
   * - flat capture hold at FF
     - +0.1 ps (``ring_out_data[7]``, +0.15)
     - +3.4 ps (``ring_out_data[7]``, +3.36)
   * - insertion delay, skew (func, SS, flat)
     - 412.2, 51.2 ps
     - 412.2, 51.2 ps
   * - shift group edge spacing, least at SS and FF
     - 2,315, 2,350 ps
     - 2,315, 2,351 ps
   * - SLVT share: lane, top, block
     - 7.7%, 0.8%, 6.3%
     - 7.7%, 0.8%, 6.3%
   * - drop at 1.25 times the peak, worst sum (func VDD)
     - 1.36% (lane 0.74%, top 0.62%)
     - 1.36% (lane 0.74%, top 0.62%)
   * - drop of the sign-off workload: lane, top
     - 0.51%, 0.79%
     - 0.51%, 0.79%
   * - power (sign-off workload): lane, top
     - 20.03, 172.32 mW
     - 20.03, 172.32 mW
   * - outline: lane, top
     - 16,106 um2, 188,061 um2
     - 16,106 um2, 188,061 um2
   * - utilization, spares counted: lane, top
     - 57.4%, 74.4%
     - 57.4%, 74.4%
   * - cells after synthesis: lane, top
     - 27,190, 46,130
     - 27,190, 45,201 (the new RTL)
   * - cells in the final netlists: lane, top
     - 32,686, 63,375
     - 32,686, 63,375
   * - spares: lane, top
     - 448 in 14 islands, 700 in 28
     - the same, 4 of the top's taken
   * - farthest row point from an island: lane, top
     - 22.55 um, 23.98 um
     - 22.55 um, 23.98 um (also from an untaken spare of each taken kind)
   * - endpoints under the top's exceptions
     - 128
     - 128
   * - mutants caught: lane, top
     - 29 of 30, 28 of 30
     - 29 of 30, 28 of 30
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 12

The top's sign-off setup fell from +170.3 to +142.6 ps and its own setup in
``make reports`` from +166.9 to +106.8 ps: the reset from the synchronizer and
hold now passes the new NAND2 and the OR2 ``_13311_`` on its way to the reset
AND2, where it passed one gate before, and the new wires run to island c4r0,
about 14 um away. The synthesized netlist is smaller (45,201 cells against
46,130) because the new RTL was synthesized afresh; it is the reference of the
equivalence checks, not the layout's netlist, whose 63,375 cells are the base's.

The flat capture hold at FF at ``ring_out_data[7]`` rose from +0.15 to +3.36
ps with the same path of the same cells, as flat timing of the base and of the
final top, run one after the other on this build with a copy of
``checks/flat_timing.tcl`` and ``report_checks -to ring_out_data[7]``, shows:
the launching flop ``u_ring.ring_out_data[7]`` is clocked 1.9 ps later
(143.32 to 145.19 ps) in the extraction of the changed layout, and the capture
constraints' reference flop, chosen among the lanes' registers by mean arrival,
moved from ``u_lane3/u_operand_queue.g_slot[3].g_word[0].word[33]`` to
``u_lane2/u_operand_queue.g_slot[2].func[1]``, 1.3 ps earlier. The cause of the
1.9 ps on an unchanged clock tree was not traced further; the 12 changed nets
run near the reset logic and change the coupling that the extraction gives.

Checksums
---------

The lane's final database, DEF, netlist and extraction are bit for bit those
of RL2. Its GDS carries the time it was written, so its plain sum differs from
RL2's; its sum with the dates set to zero is given. The base rebuilt in this
run matched RL2's top in all five files, the GDS by its date-free sum
(``flow/iris_vpu/base/release_1_1.sha256``). SHA-256 of this build::

   68a0a6008d8b8f0cd2551954f0314281dedfafc864cbba5888cbc396122e1f79  iris_lane 6_final.odb   (RL2's)
   7d96a9c13b9c08ee29bd050d8b0d7a84bfbc3f7bc5fb05dee812dc715393a8df  iris_lane 6_final.def   (RL2's)
   4750e4eb41de6df22364c805add28bb6ae3161a2b2e1c7c5b8a5f6321231d4bb  iris_lane 6_final.gds
   8ff8ff21b1cca834c28db838258cbe32e431586938fb789604b10769c3dd1b28  iris_lane 6_final.gds, dates set to zero
   1730c14651979dd2b42c857032d68b6c1d577dd3f27e9f84392be3c10c723bcc  iris_lane 6_final.v     (RL2's)
   7bfead5ee98ec4daadd5b3c8a3e0c1e3641567583980f49bce718c304178154a  iris_lane 6_final.spef  (RL2's)
   7734231beb472eb6fdf476e076f26cb1fe34b75a8446fd407d74a7df9e6a3bb9  base      6_final.odb   (RL2's top)
   c82428e05c8bd0e608cfaab1b623d4bb7a1a7f76b9e4c117fb4036541962971f  base      6_final.def   (RL2's top)
   fa191dfcafeb03f039aeaedac6ea7c42805068a863c0cecd8ee765e8959b9369  base      6_final.gds
   7d614419c6efc49258ceb9455105bdb5bbfd8b11010c8f460d569d20e94a068c  base      6_final.gds, dates set to zero (as recorded)
   93cc840b81fff7ed40c5d429687c703d08d98056f2bf3f9506d81246770b2dbf  base      6_final.v     (RL2's top)
   49898299a48c1b69df08ce540dde2033472f42fe06547d3c86edae26da90a671  base      6_final.spef  (RL2's top)
   2b5fb084fe8f6ba166ab9a8fb262088d5378a264e3191423ef4c938b2d745141  iris_vpu  6_final.odb
   0998bde5315345207db7d20fad0eb47f56962d8a280858cfc0ee3f0e82567ecd  iris_vpu  6_final.def
   6165713cb7a98b56b67551b120955dc6cf458423d349eaf3bf45dce71b93d016  iris_vpu  6_final.gds
   b5a3ce8326364c382c1619162e15dbbb8a29d924e3d3e09ae66965a0e01964ba  iris_vpu  6_final.gds, dates set to zero
   170698eb96dba0d0c05a49af8b33023fa5a41cc913f74549ea62783f9ff02115  iris_vpu  6_final.v
   f920fb9cddbae47848a76cf21d2d998a0e59ae7ba5b0ffaa218c02b85dd72e84  iris_vpu  6_final.spef

and of every view in ``build/views``; each of the lane's equals RL2's but its
GDS (dates) and ``sources.sha256``, which lists that GDS's plain sum and the
spare-map scripts, changed since release 1.1 to mark taken spares::

   4750e4eb41de6df22364c805add28bb6ae3161a2b2e1c7c5b8a5f6321231d4bb  iris_lane/iris_lane.gds
   8838bd00c98dbb04532d9233ef52897e346a8f1429fd226ad1749add65fdbecc  iris_lane/iris_lane.lef
   7bfead5ee98ec4daadd5b3c8a3e0c1e3641567583980f49bce718c304178154a  iris_lane/iris_lane.spef
   1730c14651979dd2b42c857032d68b6c1d577dd3f27e9f84392be3c10c723bcc  iris_lane/iris_lane.v
   eeafeac5aa2b37b69aff82c4f181f5ec9997f1da8dc6d223a6af1a4d50c89778  iris_lane/iris_lane_FF.lib
   a046403283d83a2426b289ad7e6b5b2fb34c7e7fa64d8132960ff25fd616af11  iris_lane/iris_lane_SS.lib
   360ca384e6e8aaf04578857e874413fd7a8c0993a1e2e5d431388f4799c4e6e6  iris_lane/iris_lane_TT.lib
   3057e820a6db39d4418e4214825a5bcadc8a481fcb1ae6825184098ab360b886  iris_lane/iris_lane_capture_FF.sdc
   73040224c5c3bc1ad8369e40b7a73b70949ba8119ab0252195e9696e9a3b615a  iris_lane/iris_lane_capture_SS.sdc
   b38d4c2cbf9de337ef9758c51ee2478fbabe0dd133c79fe9e9b8214e55974f3d  iris_lane/iris_lane_capture_TT.sdc
   7ed51b712911635e58fbc939bf2969f0d962208f3822e5d89eea0058b51e5d3e  iris_lane/iris_lane_func_FF.sdc
   bfdf2f06deb505350e0737ce33de28edc21d4e57b17830ae0e9a633ce4d95641  iris_lane/iris_lane_func_SS.sdc
   2ad6de1d7f86661b5553a0489a46c149ac21899a6f87816c2a5b656edf7aa120  iris_lane/iris_lane_func_TT.sdc
   6de2e1e990c3879d036b8381045eb5aef5378e44296ca057d7585497cdeeb3c6  iris_lane/iris_lane_scan_chains.txt
   fe72ca1be8f869c655311fbae4c5c1a49c9ded798b53f95aa29d5ed2cc24ec30  iris_lane/iris_lane_shift_FF.sdc
   fb147bde41431a1c6ff769a45a734ccf60c8b86ffa49f9673178cd56f1a18e75  iris_lane/iris_lane_shift_SS.sdc
   8fd5ebe100bca2834234347d93334dc91a9e9ea584175483daa4bcc71dc51039  iris_lane/iris_lane_shift_TT.sdc
   463935d0c1fbe88c4ad8eae1781eb9df04a1128a0f03dc149a8465cd2c8a100d  iris_lane/iris_lane_spares.txt
   09efbe8c1c79d6ba41a7a6ce0889d42b1ed83ca271fa878bece19dc32eed2ff1  iris_lane/sources.sha256
   6165713cb7a98b56b67551b120955dc6cf458423d349eaf3bf45dce71b93d016  iris_vpu/iris_vpu.gds
   958642251517542e6a0d5ac2519d66e8b17ad75644864601aa62d29138491117  iris_vpu/iris_vpu.lef              (RL2's)
   f920fb9cddbae47848a76cf21d2d998a0e59ae7ba5b0ffaa218c02b85dd72e84  iris_vpu/iris_vpu.spef
   170698eb96dba0d0c05a49af8b33023fa5a41cc913f74549ea62783f9ff02115  iris_vpu/iris_vpu.v
   685dc4da404f869f91556c5eec0fdcb5cf0708a59902e64e4f12b351faa3cebc  iris_vpu/iris_vpu_FF.lib
   dc0ee4ce04d66fe6c14b606b9e04ff94d3fe5e031345ad5ac1a41c33534caf73  iris_vpu/iris_vpu_SS.lib
   a417a9cbf904bba8a414abd81eea2dd578311d684e8bbc0aec76da31d3e97dda  iris_vpu/iris_vpu_TT.lib
   bb94553fcb37ec56636c340aaef26ee925be3e9f05f6ce3ccbf31793ca6ff5e3  iris_vpu/iris_vpu_capture_FF.sdc
   206c7dd3846e6190f00efb330fe5af2685803005bc67b558af6331cde09b1471  iris_vpu/iris_vpu_capture_SS.sdc
   50974018b00c174f94cd9e583e267f70ce8581f42a9b0fe8948357ca5b876762  iris_vpu/iris_vpu_capture_TT.sdc
   41400907fb4681f1c72987c2ce8beb8e1083ccf77142678279bd411ea5777329  iris_vpu/iris_vpu_func_FF.sdc
   ae9c48162ea75a2f3ce9ae5dc220b79aa13eeededebcc2340e9013254310bab5  iris_vpu/iris_vpu_func_SS.sdc
   f0a374c13c5c27500e8222b3e90815d83793e2dea62aea61a8ecdce53643db75  iris_vpu/iris_vpu_func_TT.sdc
   a1d6c2e11e0fcc66de75df68a978d31be8e7e8e7947f87834225b275d1fe9fa6  iris_vpu/iris_vpu_scan_chains.txt  (RL2's)
   5618a650c23b0d72b97e415244ab5a1cfae404a8ab67d43935da4aea23955a68  iris_vpu/iris_vpu_shift_FF.sdc
   94d4631155e63f615ce3dd7a1f5678a2f40d2f9aab63f7808511ad3c874c308f  iris_vpu/iris_vpu_shift_SS.sdc
   fb7ba56d4994ffc9979ad12512d6b5e06a6aa4d4e52fbb1c92e746fad347e7b4  iris_vpu/iris_vpu_shift_TT.sdc
   2cb3bc5693895c25d22ae3f184a323c7b1e86bc0acbbff4e828e3b2a569d9e8e  iris_vpu/iris_vpu_spares.txt
   c605741dba62f98beb09887926531a9ae61f9e2a87619e4cf7f5928e273d1fa9  iris_vpu/sources.sha256

The 30 committed files under ``views/`` equal the built ones byte for byte
(and sign-off's rebuilt check passed at both levels).

Pictures
--------

``make change-picture`` drew the top with only the changed nets' wires over
its cells (``doc/images/iris_vpu_change.png``, committed from this run): the
12 nets run in the band's west half, between the reset logic and island c4r0.
Its close-up of the changed nets' area (``build/change/iris_vpu_change.png``,
5,532 by 2,009 pixels) is built and not committed. ``make top-back-pictures``
drew the routed top (``doc/images/iris_vpu_routed.png``, committed from this
run) and its mesh (``iris_vpu_grid.png``, byte for byte that of RL2).
``make spare-pictures`` drew both levels byte for byte as in RL2; the picture
does not mark the taken spares, which the top's spare-cell map view does.

Not run or not met
------------------

- ``make reports`` failed on the release commit, as above; it passed at commit
  00e428b, which changes only ``reports.mk``, on the same build.
- ``make change-drc`` as the release commit has it had not given a verdict when
  this record was written (started at 01:32:10); the tiled run's pass is not relied
  upon, since tiles lost 8 markers that the deck finds.
- The spare flops take their clock from the level's tree, so their clock pins
  toggle (28 in each lane, 56 at the top), as in release 1.1. None was taken.
- The two surviving mutants stay (run M4).
- Sign-off's DRC deck ran on 387 of the top's 1,932 windows and 36 of the
  lane's 176, as it draws them, and takes the SRAM as a black box;
  ``make change-drc`` ran the deck on the changed nets' window on V0 to M7 only
  and judges only markers of rules that the base's same window does not break.
- The cases of the mask comparison's self-test (a GDS with one cell moved among
  them) are written by ``tests/cases/mask_cases.py`` when the self-test runs,
  and the GDS files themselves are not committed.
- The top's own logic is 45,201 cells after synthesis of the new RTL against
  the planned 17,000 (design review, R15).
- Every arc through an SRAM rests on a typical-only model, and the drop and
  power figures on the SRAMs' fixed power.
- The lane's rtl check is not a full proof: 199 of 21,020 compare points rest
  on 20,000 random cycles.
- The four-state reset check is not part of ``make signoff``; it ran in the CI
  trial of commit cc1ea97 (``make xcheck``) and passed.
