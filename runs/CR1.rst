CR1: make signoff from a clean checkout
=======================================

``make -j 2 signoff`` ran as one command, from 19:08 to 22:12 (183 minutes), on a fresh clone of commit 281767d
with an empty build folder, the flow at its pinned 4 threads and each whole
sign-off at 8 (``SIGNOFF_THREADS``). The first two attempts stopped at once
and were fixed at their cause before this run: the lane's final timing views
had no rule of their own (commit 1d09066), and the flow's own make took the
jobs of ``make -j 2`` and started fill beside detailed routing (commit
281767d, ``-j 1`` for the flow's make).

The clone was advanced to commit 0c0b2d7 at 19:27, 15 minutes into the lane's
sign-off, to take the removal of the two top pending rows that TR11 and TS3
had made stale. The commits between differ in the bench (the ``banks`` run of
M3), the documents and the pending list, and not in the RTL, constraints,
flow or sign-off configuration. The lane's design check had read the bench
of 281767d by then, and every later check, the lane's bench, coverage,
mutants and gate-level runs and all of the top's, read that of 0c0b2d7.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS
     - 19:08
     - 19:12
   * - lane, whole sign-off
     - 19:12
     - 20:06 (54 minutes)
   * - top, synthesis on the lane's final views to GDS, beside the lane's sign-off
     - 19:12
     - 19:26
   * - top, whole sign-off
     - 20:06
     - 22:09 (123 minutes, 122 of them in the DRC deck's 387 windows)
   * - the project's checks on the final layouts
     - 22:09
     - 22:12

The final databases of both levels came out bit for bit as those of LS4 (the
lane) and TR11 (the top), built in the working folder from the same inputs::

   6158fe76b3fa  iris_vpu 6_final.v     0ad918745716  iris_vpu 6_final.def
   45c9e285d53f  iris_vpu 6_final.spef  9770317c149e  iris_lane 6_final.v
   67e095b00fe0  iris_lane 6_final.def

The lane (``signoff run -j 8 signoff/iris_lane.toml``)::

   PASS  lock, placement, grid, size, design, structure, lvs, macros, crossings,
         parasitics, electrical, slack, corners, routing, equiv, exceptions,
         constrained, clocks, sdc, coverage, drc, bench, power, gatesim, rtl,
         mutants, ir, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   figures: setup_slack_ns=0.043957 hold_slack_ns=0.007019 die_area_um2=16106
            power_mw=20.21 synth_cells=27190 bench_op_cycles=32
   SIGNOFF PASS iris_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants caught 29 of 30 and 20 of 20, with the load-buffer clock gate's
inverted clock the only survivor (M3). The DRC deck ran on 36 of the lane's
176 windows of 10 um.

The top (``signoff run -j 8 signoff/iris_vpu.toml -D build=build/iris_vpu_final``)::

   PASS  lock, size, placement, design, structure, crossings, equiv, grid,
         parasitics, electrical, corners, slack, lvs, bench, macros, rtl,
         coverage, power, ir, gatesim, routing, exceptions, constrained,
         clocks, sdc, mutants, drc, levels, goals, record
   N/A   rebuilt, frozen, antenna, faults
   drc   note: the deck ran on 387 of the die's 1932 windows; --seed draws others
         note: 588830 markers lie in 14 rules that stock blocks break too, and are not judged
   ir    drop/VDD 0.76381 % (at most 3), 4.81 mV; drop/VSS 0.67397 %, 4.25 mV
   figures: setup_slack_ns=0.093209 hold_slack_ns=0.007963 die_area_um2=1.8806e+05
            power_mw=173.56 synth_cells=46144 bench_op_cycles=32
   SIGNOFF PASS iris_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Gate-level simulation passed all 24 runs, the DRC deck found no marker beyond
the rules that stock blocks break, and the levels check found the lane's run
of the same GDS and RTL passed. Mutants caught 28 of 30 and 20 of 20; the
survivors are the two that M3 explains.

The project's checks on the final layouts (the rest of ``make signoff``)::

   flat timing   func SS setup +46.7, FF hold +4.5; shift SS hold +11.2, FF +8.1;
                 capture FF hold +5.6, top to lanes +26.3, lanes to top +23.5 ps
   clock check   insertion 421.5 ps (600 max), skew 34.4 ps (100 max);
                 shift group edges at least 2,329.0 ps at SS, 2,360.6 ps at FF (2,000 min)
   SLVT share    lane 12.2%, top 0.8%, block 10.0% (35% max)
   drop          func VDD 3.85 + 6.20 mV = 1.60%, VSS 3.99 + 5.40 mV = 1.49%;
                 shift 0.43% and 0.39% (3% max)
   utilization   lane 16,106.1 um2, 57.0%; top 188,061.2 um2
   scan-sim      flush: 3432 periods, every chain filled and emptied
                 run scan chains 40 periods 6858 errors 0

The four-state reset check is not part of ``make signoff``; it runs in CI
(``make xcheck``) and passed in the CI trial of commit d307b47, whose RTL is
that of this run. ``make reports`` and ``make views-check`` ran on the
bit-identical layouts of the working folder (TR11), not inside this run.

``make reports`` and ``make reports-selftest`` then passed at commit 79a2b09
on the same layouts in the working folder::

   level      func SS        func FF        shift SS         shift FF         capture SS       capture FF
   iris_lane  +42.7 / +28.6  +144.4 / +8.1  +6694.6 / +28.6  +6824.0 / +8.1   +6748.7 / +28.6  +6850.4 / +8.1
   iris_vpu   +79.1 / +29.8  +363.3 / +6.4  +1461.2 / +11.2  +1911.9 / +10.2  +5902.1 / +11.2  +6426.4 / +10.2
   flat       +46.7 / +25.3  +346.7 / +4.5  +1461.8 / +11.2  +1912.2 / +8.1   +5833.4 / +11.2  +6384.9 / +5.6
   Every timed path, port budget, clock figure and drop is within its limit.

These are the router's own figures, setup WNS and hold WNS in ps, and differ
slightly from sign-off's (the lane's setup reads +42.7 here and +44.0 in
sign-off).
