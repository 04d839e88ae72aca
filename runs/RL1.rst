RL1: the release build
======================

``make -j 2 signoff RELEASE=1 SIGNOFF_THREADS=11`` ran as one command on a
fresh clone of commit a86b691, with ``build`` a link to an empty folder, the
flow at its pinned 4 threads and each sign-off run at 11. Nothing was
committed to or changed in the clone during the run. Two earlier starts
stopped at once and were not used. The first, on commit 0861239, stopped on a
missing rule (the lane's final database, which no rule writes by name, was a
prerequisite of the views' stamp; fixed in a86b691). The second, on a86b691,
was stopped by hand after 30 seconds because its folder still held the empty
synthesis folder of the first, and the folder was emptied before this run.
For its first five minutes the machine also ran a CI trial and a drop check
of another folder.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS, then its views
     - 00:19:43
     - 00:22:32
   * - lane, sign-off with ``--release``
     - 00:22:33
     - 01:03:13 (41 minutes)
   * - top, synthesis on the lane's final views to GDS, beside the lane's sign-off
     - 00:22:31
     - 00:34:36
   * - top, views, then sign-off with ``--release``
     - 01:04:48
     - 02:51:36 (107 minutes)
   * - the project's checks on the final layouts
     - 02:51:36
     - 02:55:15
   * - ``make views`` (nothing to do: sign-off had built them)
     - 02:55:21
     - 02:55:27
   * - ``make views-check``, then its self-test
     - 02:55:27
     - 02:58:28
   * - ``make reports``, then its self-test
     - 02:58:28
     - 03:04:29
   * - pictures of both levels
     - 03:04:29
     - 03:05:09

The lane (``signoff run -j 11 signoff/iris_lane.toml --release``)::

   PASS  lock, rebuilt, placement, grid, macros, size, structure, design, lvs,
         parasitics, electrical, corners, slack, crossings, equiv, rtl,
         exceptions, constrained, clocks, sdc, coverage, bench, drc, routing,
         gatesim, mutants, power, ir, goals, record
   N/A   frozen, antenna, levels, faults
   rebuilt  8 of 8: views/iris_lane/iris_lane.lef equals build/views/iris_lane/iris_lane.lef,
            iris_lane_{SS,TT,FF}.lib 0 entries differ, each SDC and the chain map equal
   ir    drop/VDD 0.45048 % (at most 3), 2.84 mV; drop/VSS 0.40365 %, 2.54 mV
   figures: setup_slack_ns=0.043957 hold_slack_ns=0.007019 die_area_um2=16106
            power_mw=20.21 synth_cells=27190 bench_op_cycles=32
   SIGNOFF PASS iris_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The top (``signoff run -j 11 signoff/iris_vpu.toml -D build=build/iris_vpu_final --release``)::

   PASS  lock, rebuilt, size, design, placement, structure, grid, equiv,
         coverage, bench, macros, crossings, parasitics, electrical, slack,
         corners, lvs, rtl, power, gatesim, routing, ir, exceptions,
         constrained, clocks, sdc, mutants, drc, levels, goals, record
   N/A   frozen, antenna, faults
   rebuilt  8 of 8, as for the lane
   drc   note: the deck ran on 387 of the die's 1932 windows; --seed draws others
         note: 588830 markers lie in 14 rules that stock blocks break too, and are not judged
   ir    drop/VDD 0.76746 % (at most 3), 4.84 mV; drop/VSS 0.68111 %, 4.29 mV
         (1,800 VDD and 2,025 VSS points of the bump map)
   levels  build/signoff/iris_lane/report.json says PASS
   figures: setup_slack_ns=0.093209 hold_slack_ns=0.007963 die_area_um2=1.8806e+05
            power_mw=173.56 synth_cells=46144 bench_op_cycles=32
   SIGNOFF PASS iris_vpu: 31 passed; not applicable: frozen, antenna, faults

Mutants caught 28 of 30 and 20 of 20 at the top and 29 of 30 and 20 of 20 in
the lane. The survivors are the two that M3 explains (an inverted clock at a
load-buffer slot's clock gate, and the column-2 test clock select stuck at 1).
The top's equivalence proved every output, register and macro input. The
lane's rtl check is not a full proof: 203 of 21,020 compare points, at the
SRAM pins, rest on 20,000 random cycles in 64 runs without a difference.

The project's checks on the final layouts (the rest of ``make signoff``)::

   flat timing   func SS setup +46.7, FF hold +4.5; shift SS hold +11.2, FF +8.1;
                 capture FF hold +5.6, top to lanes +26.3, lanes to top +23.5 ps
   clock check   insertion 421.5 ps (600 max), skew 34.4 ps (100 max);
                 shift group edges at least 2,329.0 ps at SS, 2,360.6 ps at FF (2,000 min)
   SLVT share    lane 12.2%, top 0.8%, block 10.0% (35% max)
   drop          func VDD 3.93 + 6.20 mV = 1.61%, VSS 3.97 + 5.40 mV = 1.49%;
                 shift 0.43% and 0.39% (3% max)
   utilization   lane 16,106.1 um2, 57.0%; top 188,061.2 um2
   scan-sim      flush: 3432 periods, every chain filled and emptied
                 run scan chains 40 periods 6858 errors 0

``make views-check`` on the views of this build::

   fresh ok, timing ok (estimate), sdc ok, liberty_top ok (estimate),
   liberty_lane ok (estimate), lef_lane ok, lef_top ok, chains ok, scan ok
   timing: setup out of lanes at SS: views 241.1 ps, flat 241.8 ps, difference -0.7 ps against 6.0
   sdc: every mode of both levels at SS and FF, view against the project's
        constraints +0.000 ps at most, against 0.01 (253 lane ports, 1,536 to 1,538 top ports)
   ok all 9 view checks

and its self-test failed each check on its bad input (eight cases). ``make
reports`` gave the same table as CR1 and its self-test passed::

   level      func SS        func FF        shift SS         shift FF         capture SS       capture FF
   iris_lane  +42.7 / +28.6  +144.4 / +8.1  +6694.6 / +28.6  +6824.0 / +8.1   +6748.7 / +28.6  +6850.4 / +8.1
   iris_vpu   +79.1 / +29.8  +363.3 / +6.4  +1461.2 / +11.2  +1911.9 / +10.2  +5902.1 / +11.2  +6426.4 / +10.2
   flat       +46.7 / +25.3  +346.7 / +4.5  +1461.8 / +11.2  +1912.2 / +8.1   +5833.4 / +11.2  +6384.9 / +5.6
   Every timed path, port budget, clock figure and drop is within its limit.

The four-state reset check is not part of ``make signoff``. It runs in CI
(``make xcheck``) and passed in the CI trial of commit 921f8c6, whose RTL is
that of this run.

Views against flat timing
-------------------------

Before the views' SDCs were written out, views-check passed TR11 at -5.6 ps
against its 6 ps tolerance. That difference was not in a view. Both worst
paths ran from ``rst_n`` through ``input1043`` (BUFx2) and ``_13355_``
(INVx1) to ``u_clkrst.u_core_reset_sync.meta`` and reached no lane. Every
cell and wire delay, slew, load and the setup time agreed to 0.001 ps. The
input delay of ``rst_n``, like every budget on ``clk``, was set with the
sign-off helper's mean-arrival reference, which takes the register whose
clock arrival lies nearest the mean over the registers that a session sees.
On the lane's Liberty view those are the top's 12,189 registers. Flat timing
adds the lanes' 54,808, whose clocks arrive 6.1 ps earlier on average, so the
reference moved into ``u_lane6``.

.. list-table:: Worst path of the path delay group at SS, TR11 (ps)
   :header-rows: 1

   * - quantity
     - lane's views
     - flat
     - difference
   * - mean clock arrival of ``clk``
     - 379.24
     - 374.25
     - -4.99
   * - reference register
     - ``u_ldst.g_slot[6].data[449]``
     - ``u_lane6/u_compute_buffer.g_entry[13].row[1]``
     -
   * - its clock arrival, early and late
     - 349.47, 409.00
     - 345.04, 403.45
     - -5.56 (late)
   * - ``rst_n`` driving cell and the two gates
     - 146.48
     - 146.48
     - 0.00
   * - slack
     - 575.04
     - 580.60
     - -5.56

Given the top's reference register, the flat session reported 575.04 ps.
The +1.9 ps hold rows at FF had the same cause. The plain SDCs now name one
reference pin, so both sessions count from the same register and the
difference fell to -0.7 ps (setup out of the lanes), the only row that
depends on the lane's model arcs. The tolerance stays at 6 ps.

The view SDCs match the project's constraints timed with SS and FF loaded
together. Sign-off times one corner a session, where the helper can pick
another register at each corner. Against those pins the view SDCs differ by
up to -19.8 ps in the lane at SS (tighter), +5.4 ps in the lane at FF, and
+17.3 ps and +9.9 ps at the top's SS and FF in func (looser), mostly from the
clock reconvergence credit that each reference pin shares with the paths.
views-check reports these figures and sets no limit on them.

Checksums
---------

The final databases of both levels are bit for bit those of LS4 and TR11 in
the working folder (the GDS files differ only in their time stamps). Netlists,
extraction and GDS are not committed. SHA-256 of this build::

   a1a72e7c321bef2f54c1cab5e6b8de52b0adebb5ab764168304ee143a4c02e96  iris_lane 6_final.odb
   67e095b00fe093050d75c8bf4e46d42a1e55769945d0928ab60d31c30469c31f  iris_lane 6_final.def
   f8e237d7ad27ea43a0fbb585eb5b2ffec676707c118d87feb8232191329855be  iris_lane 6_final.gds
   9770317c149e5290619a05923a8c5aa4203d9fbb029d92dd711d5f85b05a27fe  iris_lane 6_final.v
   575df1331b62bb89e4aaf6a41e71049d480244d076bc2436253a2d8a123d580d  iris_lane 6_final.spef
   1abd15ddf1470b20c685278c60c2ad15b85482744f914e6dff7d22b53f3d39c9  iris_vpu  6_final.odb
   0ad918745716e137f63f083bb095cd1bf01e158f1181a7e04424c80e09f36b11  iris_vpu  6_final.def
   4bbb69c0ddddca4d57c20a5a31881d1a6947a3c9948c3a9f465607f98b692193  iris_vpu  6_final.gds
   6158fe76b3fad000c85e746cb5c211e8414e6896e4a2444bc14dc11b56201efb  iris_vpu  6_final.v
   45c9e285d53fe639d945126c28bb3cf87b2df3f1b7617d47f788846f797628de  iris_vpu  6_final.spef

and of every view in ``build/views``::

   f8e237d7ad27ea43a0fbb585eb5b2ffec676707c118d87feb8232191329855be  iris_lane/iris_lane.gds
   e07ac92f77038028847938472327ffcc0ffe610dce0c056d2eb6004de53dddc1  iris_lane/iris_lane.lef
   967667cca6825cad261d6aaadb28c6a8582f3d96aa3091722dd98f56c79d58ee  iris_lane/iris_lane_FF.lib
   a06af28e46784f3a1ed027b2d1dbb121012ea66f73913fc879f3e48ab9977efc  iris_lane/iris_lane_SS.lib
   8fc29d319576e829e38bcf4763f949592854e3c85c0f3ef1edfbde94f567b7de  iris_lane/iris_lane_TT.lib
   9770317c149e5290619a05923a8c5aa4203d9fbb029d92dd711d5f85b05a27fe  iris_lane/iris_lane.v
   575df1331b62bb89e4aaf6a41e71049d480244d076bc2436253a2d8a123d580d  iris_lane/iris_lane.spef
   fa7f7ba747ff9d00d78cce721ae553c87abf245940ba8692f746714ffbcfe266  iris_lane/iris_lane_capture.sdc
   433963993337a0090bffabf27546409c53660b3f9f7ea6f256b648eadafb5eb8  iris_lane/iris_lane_func.sdc
   fe1ac86a12d462c1b450b2543fc524532154b1f30e25bf7298c52ffeb7a2161e  iris_lane/iris_lane_shift.sdc
   b177b3951dc548c083a991efb66090e7b23804ffa1114f2d0d231d5582cb2ab7  iris_lane/iris_lane_scan_chains.txt
   4bbb69c0ddddca4d57c20a5a31881d1a6947a3c9948c3a9f465607f98b692193  iris_vpu/iris_vpu.gds
   f3987c40d64e81689211265758c489cff445f874c8f6b2850d355c883989a83e  iris_vpu/iris_vpu.lef
   3c4f9dc1a27a635ab13801c0d0e5692b077caf633a339f71a6879c9c0f0bd440  iris_vpu/iris_vpu_FF.lib
   e3fa9391ec6e832678ead9016062496551e996ef90decd1a032c860209710b72  iris_vpu/iris_vpu_SS.lib
   6058db3aa7605b22b70b22eba8d77e723d36bb7b65b3ca37ff08c1d5bc14dd33  iris_vpu/iris_vpu_TT.lib
   6158fe76b3fad000c85e746cb5c211e8414e6896e4a2444bc14dc11b56201efb  iris_vpu/iris_vpu.v
   45c9e285d53fe639d945126c28bb3cf87b2df3f1b7617d47f788846f797628de  iris_vpu/iris_vpu.spef
   a87ec64220498f8a11474005f2f12d3c45204313f9422913148afbcf6715b2bc  iris_vpu/iris_vpu_capture.sdc
   b826a8cfc472fec15e2ca2c56a97f5a71a0d82133de16d047856e613acc6b6a0  iris_vpu/iris_vpu_func.sdc
   a39a7339d39d3e375390c9641338566d4621c4f1972fc84965d4c0931d977168  iris_vpu/iris_vpu_shift.sdc
   70809d437db400a72e0bb3da255aba54d1519293b554ff3aa028da5a1ed9d31c  iris_vpu/iris_vpu_scan_chains.txt

The committed views under ``views/`` equal the built ones (sign-off's rebuilt
check at both levels).

Pictures
--------

The routed top and its mesh are drawn by ``make top-back-pictures``
(``doc/images/iris_vpu_routed.png`` and ``iris_vpu_grid.png``, byte for byte
those committed from TR11), and the routed lane by ``make lane-picture`` on
the final DEF (``doc/images/iris_lane_routed.png``, reduced to 650 pixels
wide and 256 colours).

Not run or not met
------------------

- Sign-off's DRC deck ran on 387 of the top's 1,932 windows and 36 of the
  lane's 176, as it draws them.
- The top's own logic is 46,144 cells against the planned 17,000 (design
  review, R15).
- Two mutants survive at the top and one in the lane (M3).
- Every arc through an SRAM rests on a typical-only model, and the drop and
  power figures on the SRAMs' fixed power.
- Flat hold at FF at the load data inputs is +4.5 ps with the project's
  constraints. With the view SDC's reference the worst hold of the ``clk``
  group is +6.5 ps.
- The lane's DRC takes the SRAM as a black box with its LEF pins.
- Test inputs that the project writes are in ``tests/cases``. No file has
  been taken from elsewhere, so ``tests/fixtures`` does not exist.
