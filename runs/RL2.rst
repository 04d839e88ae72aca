RL2: the release 1.1 build
==========================

``make -j 2 signoff RELEASE=1 SIGNOFF_THREADS=12`` ran as one command on a
fresh clone of commit 03f8246, with ``build`` a link to an empty folder, the
flow at its pinned 4 threads and each sign-off run at 12. Nothing was
committed to or changed in the clone during the run. For its first 21 minutes
the machine also ran a CI trial of the same commit in another clone, which
passed in 1,261 seconds. Each line of the command's output was stamped with the
time as it came.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS, then its views
     - 12:13:03
     - 12:23:31
   * - lane, sign-off with ``--release``
     - 12:23:31
     - 13:15:22 (52 minutes)
   * - top, synthesis on the lane's final views to GDS, beside the lane's sign-off
     - 12:16:36
     - 12:31:26
   * - top, views, then sign-off with ``--release``
     - 13:15:39
     - 15:01:52 (95 minutes of sign-off from 13:26:24)
   * - the project's checks on the final layouts
     - 15:02:14
     - 15:05:17
   * - ``make views`` (nothing to do: sign-off had built them)
     - 15:05:29
     - 15:05:36
   * - ``make views-check``, then its self-test
     - 15:05:36
     - 15:37:02
   * - ``make reports``, then its self-test, beside the views' checks
     - 15:05:29
     - 15:16:08
   * - ``make spare-cells-selftest``, then pictures of both levels (the
       spare pictures again at 15:18:06 with the final top, see Pictures)
     - 15:16:08
     - 15:18:26

The lane (``signoff run -j 12 signoff/iris_lane.toml --release``)::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir, drc,
         lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
         exceptions, rebuilt, goals, record
   N/A   frozen, antenna, levels, faults
   rebuilt  15 of 15: the LEF, iris_lane_{SS,TT,FF}.lib (0 entries differ), the
            nine SDCs of mode and corner, the chain map and the spare-cell map
   ir    drop/VDD 0.5119 % (at most 3), 3.23 mV; drop/VSS 0.51587 %, 3.25 mV
   rtl   note: not a full proof: 199 of 21020 compare points rest on 20000 random cycles
   figures: setup_slack_ns=0.044055 hold_slack_ns=0.008194 die_area_um2=16106
            power_mw=20.031 synth_cells=27190 bench_op_cycles=32
   SIGNOFF PASS iris_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The top (``signoff run -j 12 signoff/iris_vpu.toml -D build=build/iris_vpu_final --release``)::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir, drc,
         lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
         exceptions, rebuilt, levels, goals, record
   N/A   frozen, antenna, faults
   rebuilt  15 of 15, as for the lane
   drc   note: the deck ran on 387 of the die's 1932 windows; --seed draws others
         note: 587482 markers lie in 15 rules that stock blocks break too, and are not judged
   ir    drop/VDD 0.78857 % (at most 3), 4.97 mV; drop/VSS 0.6881 %, 4.33 mV
         (1,800 VDD and 2,025 VSS points of the bump map)
   levels  build/signoff/iris_lane/report.json says PASS
   record  18 of 18 items passed (excepted_endpoints 128, as renewed in commit 03f8246)
   figures: setup_slack_ns=0.17026 hold_slack_ns=0.005328 die_area_um2=1.8806e+05
            power_mw=172.32 synth_cells=46130 bench_op_cycles=32
   SIGNOFF PASS iris_vpu: 31 passed; not applicable: frozen, antenna, faults

The top's recorded figures had been renewed from SP1's layouts before the
run (commit 03f8246), and this run's equal them. The lane's moved within the
record's 2% (cell area 5,303.2 to 5,364.9 um2 with the spares, hold +7.0 to
+8.2 ps, power 20.21 to 20.03 mW); they were renewed after the run from this
build's layouts, with ``--record`` on the placement, slack, power and routing
checks and their own ``--out`` folder, in commit 27c54c1.

Mutants caught 29 of 30 and 20 of 20 in the lane and 28 of 30 and 20 of 20 at
the top. The survivors are those of M3 and M4: the inverted clock at load-buffer
slot 4's clock gate (lane draw 10, top draw 8) and the column-2 test clock
select stuck at 1 (top draw 24). The top's equivalence proved every output,
register and macro input. The lane's rtl check is not a full proof: 199 of
21,020 compare points, at the SRAM pins and the FMA's first stage, rest on
20,000 random cycles in 64 runs without a difference (203 in RL1).

The project's checks on the final layouts (the rest of ``make signoff``)::

   flat timing   func SS setup +38.6, FF hold +5.3; shift SS hold +29.1, FF +5.3;
                 capture FF hold +0.1, top to lanes +23.2, lanes to top +23.4 ps
   clock check   insertion 412.2 ps (600 max), skew 51.2 ps (100 max);
                 shift group edges at least 2,315.4 ps at SS, 2,349.5 ps at FF (2,000 min)
   SLVT share    lane 7.7%, top 0.8%, block 6.3% (35% max)
   drop          func VDD 3.93 + 4.64 mV = 1.36%, VSS 3.97 + 4.42 mV = 1.33%;
                 shift 0.42% and 0.37% (3% max)
   utilization   lane 16,106.1 um2, 57.4%; top 188,061.2 um2, 74.4%
   spare cells   iris_lane: 448 of 448 spares in 14 islands, 14 whole; farthest
                 placeable point 22.55 um from an island
                 iris_vpu: 700 of 700 spares in 28 islands, 28 whole; farthest
                 placeable point 23.98 um from an island
                 ok at both levels: every spare present, at its island, fixed,
                 tied, unloaded and outside the chains
   scan-sim      flush: 3432 periods, every chain filled and emptied
                 run scan chains 40 periods 6858 errors 0

``make views-check`` on the views of this build::

   fresh ok, timing ok (estimate), sdc ok, liberty_top ok (estimate),
   liberty_lane ok (estimate), lef_lane ok, lef_top ok, chains ok, scan ok
   timing: setup out of lanes at SS: views 263.9 ps, flat 264.9 ps, difference -1.0 ps against 6.0
           (every other clock group within 0.3 ps)
   sdc: every mode of both levels at SS and FF, each view SDC of its corner against
        the project's constraints with that corner alone, +0.000 ps at most, against 0.01
        (253 lane ports, 1,536 to 1,538 top ports)
   ok all 9 view checks

and its self-test failed each check on its bad input (nine cases), among them
the lane's func SDC of FF timed at SS in place of its own::

   sdc: FAIL iris_lane func SS setup: 253 ports, view against the project's constraints
        at SS alone +9.945 ps at most (scan_in[3]), against 0.01

``make reports`` on the layouts of this build::

   level      func SS         func FF        shift SS         shift FF        capture SS       capture FF
   iris_lane  +38.6 / +29.1   +145.1 / +9.4  +6702.8 / +29.1  +6831.7 / +9.4  +6754.5 / +29.1  +6851.1 / +9.4
   iris_vpu   +166.9 / +33.9  +363.5 / +5.3  +1539.2 / +33.9  +1933.4 / +5.3  +5949.2 / +33.9  +6450.3 / +5.3
   flat       +38.6 / +29.1   +357.1 / +5.3  +1540.2 / +29.1  +1933.8 / +5.3  +5890.0 / +29.1  +6410.0 / +0.1
   Every timed path, port budget, clock figure and drop is within its limit.

and its self-test passed (the measured reports passed, and the reports failed
on all six bad inputs). ``make spare-cells-selftest`` failed the check on the
lane with island c2r2 removed and on ``spare_c1r0_06/A`` left floating, and
passed.

The four-state reset check is not part of ``make signoff``. It ran in the CI
trial of commit 03f8246 (``make xcheck``) and passed.

Against release 1.0
-------------------

Every target of release 1.0 is met again. Setup and hold are the worst of each
level's sign-off and of ``make reports`` in every mode at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - RL1
     - RL2
   * - lane setup at SS, hold at FF (sign-off, every mode)
     - +44.0, +7.0 ps
     - +44.1, +8.2 ps
   * - top setup at SS, hold at FF (sign-off on the lane's views)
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
     - +0.1 ps (``ring_out_data[7]``, +0.15)
   * - insertion delay, skew (func, SS, flat)
     - 421.5, 34.4 ps
     - 412.2, 51.2 ps
   * - shift group edge spacing, least at SS and FF
     - 2,329, 2,361 ps
     - 2,315, 2,350 ps
   * - SLVT share: lane, top, block
     - 12.2%, 0.8%, 10.0%
     - 7.7%, 0.8%, 6.3%
   * - drop at 1.25 times the peak, worst sum (func VDD)
     - 1.61% (lane 0.98%, top 0.63%)
     - 1.36% (lane 0.74%, top 0.62%)
   * - drop of the sign-off workload: lane, top
     - 0.45%, 0.77%
     - 0.51%, 0.79%
   * - power (sign-off workload): lane, top
     - 20.21, 173.56 mW
     - 20.03, 172.32 mW
   * - outline: lane, top
     - 16,106 um2, 188,061 um2
     - 16,106 um2, 188,061 um2
   * - utilization, spares counted: lane, top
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
   * - endpoints under the top's exceptions
     - 152
     - 128
   * - mutants caught: lane, top
     - 29 of 30, 28 of 30
     - 29 of 30, 28 of 30

The figures that moved beyond run-to-run noise are those of SP1, whose
layouts these are bit for bit (below), and ``runs/SP1.rst`` traces them. In
short: the top's worst setup path is the same as in RL1 (``lsu_ld_valid`` to
``u_ldst.lsu_ld_ready``) with 413 ps of data against 477 ps after the repair
buffered it differently; the flat setup path moved to the FMA's second stage
in every lane; skew grew because the latest flop is now the top's
``u_ldst.g_slot[2].data[503]`` (412.2 ps) and the earliest
``u_lane4/u_load_buffer.head[2]`` (361.0 ps); the flat capture hold at FF is
thin at the ring outputs, whose repair now aims 45 ps beyond their budget; and
the lane's SLVT share follows the swaps of the timing repair after the clock
tree.

The excepted endpoints fell from 152 to 128 with the same 13 exceptions and
reasons. Sign-off's audit of the top's func mode at SS (``timing/func/SS``)
counts 128 endpoints under them: 2, 2 and 4 under the reset bounds, and 40, 20,
40 and 20 under the core-to-ring and ring-to-core bounds and false hold paths.
Of the crossings' 60 endpoints, 28 are scan inputs: the chains are stitched by
location, so a flop of one clock domain that follows one of the other in a
chain puts its scan input into the crossing. ``make top-back-chain-crossings``
counts these links in each chain map::

   release 1.0 chain map: 8 chains of the top, 12256 flops, crossing links:
     clk to ring_clk 20, ring_clk to clk 20; 40 in all, 80 excepted scan-input endpoints
   this build's chain map: 8 chains of the top, 12256 flops, crossing links:
     clk to ring_clk 14, ring_clk to clk 14; 28 in all, 56 excepted scan-input endpoints

The 12 links fewer, each covered by a maximum delay and a false hold path, are
the 24 endpoints of the difference. The spares moved the flops, and the
stitching followed them.

Checksums
---------

The final databases, netlists and extraction of both levels are bit for bit
those of a development build of commit 7d53aa1 (the same RTL, constraints and
flow as 03f8246) made on this machine before the run, whose recorded sign-off
figures (placement, slack, routing and exceptions) equalled SP1's. Netlists,
extraction and GDS are not committed. SHA-256 of this build::

   68a0a6008d8b8f0cd2551954f0314281dedfafc864cbba5888cbc396122e1f79  iris_lane 6_final.odb
   7d96a9c13b9c08ee29bd050d8b0d7a84bfbc3f7bc5fb05dee812dc715393a8df  iris_lane 6_final.def
   66a0ca9905a1d8353403821778857bf37b58ba8114e2427c92526c44a511257f  iris_lane 6_final.gds
   1730c14651979dd2b42c857032d68b6c1d577dd3f27e9f84392be3c10c723bcc  iris_lane 6_final.v
   7bfead5ee98ec4daadd5b3c8a3e0c1e3641567583980f49bce718c304178154a  iris_lane 6_final.spef
   7734231beb472eb6fdf476e076f26cb1fe34b75a8446fd407d74a7df9e6a3bb9  iris_vpu  6_final.odb
   c82428e05c8bd0e608cfaab1b623d4bb7a1a7f76b9e4c117fb4036541962971f  iris_vpu  6_final.def
   2f2102cd6791a66e52b75320bb8c359256110f2c754895013294945f107876af  iris_vpu  6_final.gds
   93cc840b81fff7ed40c5d429687c703d08d98056f2bf3f9506d81246770b2dbf  iris_vpu  6_final.v
   49898299a48c1b69df08ce540dde2033472f42fe06547d3c86edae26da90a671  iris_vpu  6_final.spef

and of every view in ``build/views``::

   66a0ca9905a1d8353403821778857bf37b58ba8114e2427c92526c44a511257f  iris_lane/iris_lane.gds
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
   1725e8bc7e58dfaa9ae0c4e1e3bd92c7e9b294c9258673e2e9ccff7e9afdd8a0  iris_lane/sources.sha256
   2f2102cd6791a66e52b75320bb8c359256110f2c754895013294945f107876af  iris_vpu/iris_vpu.gds
   958642251517542e6a0d5ac2519d66e8b17ad75644864601aa62d29138491117  iris_vpu/iris_vpu.lef
   49898299a48c1b69df08ce540dde2033472f42fe06547d3c86edae26da90a671  iris_vpu/iris_vpu.spef
   93cc840b81fff7ed40c5d429687c703d08d98056f2bf3f9506d81246770b2dbf  iris_vpu/iris_vpu.v
   4c109691c56ff6acf5185fc249582477a1f323846b47dcc27489c5b794e2731a  iris_vpu/iris_vpu_FF.lib
   675ff3d90a3486e1bceae870a1abc0d9c26ce365e7f143b823e5d553d6c711f7  iris_vpu/iris_vpu_SS.lib
   3dd7413e88ce55604f05cc89cb453f4468c2da5d4350638e314c1ae55bffc66e  iris_vpu/iris_vpu_TT.lib
   c168793e912de957767aee3afdf14309755ca7d6b85766a5d6d0243445ec9e4e  iris_vpu/iris_vpu_capture_FF.sdc
   f472428f321b9cf973d312096c0c4812a2fba736a4eb218f47feb599f128bc44  iris_vpu/iris_vpu_capture_SS.sdc
   14e68fca5243b25cc508bacb27b39c301c08fe15926c4c2a6792210a29001bc9  iris_vpu/iris_vpu_capture_TT.sdc
   42d2f111e55c4105948927982addf8209d0024ebf43aed3d5da29fd0f0bf8add  iris_vpu/iris_vpu_func_FF.sdc
   b45945886f8afdfdd547c80e51c5395bf4ee3585578a9e6a29fa2279121cb91e  iris_vpu/iris_vpu_func_SS.sdc
   58ce621320d16045d375f6a307d8ac51fa24a83cbde035e212104e853afe79c3  iris_vpu/iris_vpu_func_TT.sdc
   a1d6c2e11e0fcc66de75df68a978d31be8e7e8e7947f87834225b275d1fe9fa6  iris_vpu/iris_vpu_scan_chains.txt
   ccd24ab37ac6d60acb6885eafaf2b3fe6bccdb183a33a0042ef934dc45e94258  iris_vpu/iris_vpu_shift_FF.sdc
   d6cb6eb12804e6601459cbb54bf14f5c874f63bf95a6ab16d8cf25a482a109b9  iris_vpu/iris_vpu_shift_SS.sdc
   9c88064b4136a69fd03fad90bde246cbbd31be0ff6283afc4308bcbc9a7a68e4  iris_vpu/iris_vpu_shift_TT.sdc
   2ebd790de887cd74f0c36e27b93b2002f1e8e921e72417ea1688e4bd174bf89d  iris_vpu/iris_vpu_spares.txt
   ba93305d74476b0b587fce7b6090da0b53ea4bcfe8c31ba10554f033134cceb7  iris_vpu/sources.sha256

The 30 committed files under ``views/`` equal the built ones byte for byte
(and sign-off's rebuilt check passed at both levels).

Pictures
--------

``make spare-pictures`` drew both levels with the spare islands marked in
green (``doc/images/iris_lane_spares.png`` and ``iris_vpu_spares.png``, byte
for byte those committed from SP1). On the release commit it read the top's
CI folder, which a release build leaves empty, and stopped; it was run again
with ``TOP_BUILD=build/iris_vpu_final``, and commit 6727381 makes the final
folder its default. ``make top-back-pictures`` drew the routed top
(``doc/images/iris_vpu_routed.png``, committed from this run) and its mesh
(``iris_vpu_grid.png``, byte for byte that of TR11, since the grid did not
change).

Not run or not met
------------------

- The spare flops take their clock from the level's tree, so their clock pins
  toggle (28 in each lane, 56 at the top). The plan meant them to be still:
  sign-off accepts no unclocked register, and a tied clock, or a clock gate
  held off by a tie cell, leaves the timer with one (SP1).
- The two surviving mutants stay: sign-off's design check refuses a bound
  checker, and no port of the RTL shows either (M4).
- Flat capture hold at FF at the ring outputs is +0.15 ps.
- Sign-off's DRC deck ran on 387 of the top's 1,932 windows and 36 of the
  lane's 176, as it draws them, and takes the SRAM as a black box.
- The top's own logic is 46,130 cells against the planned 17,000 (design
  review, R15).
- Every arc through an SRAM rests on a typical-only model, and the drop and
  power figures on the SRAMs' fixed power.
- ``make views`` took no time here because sign-off had built the views;
  built from nothing they take about 16 minutes, and ``make views-check``
  about 29 minutes (15:05:36 to 15:34:48 here, beside ``make reports``).
