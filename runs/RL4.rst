RL4: the release 1.3 build
==========================

``make -j 2 signoff RELEASE=1 SIGNOFF_THREADS=12`` ran as one command on a
fresh clone of commit 142e6bc, with ``build`` a link to an empty folder, the
flow at its pinned 4 threads and each sign-off run at 12. Nothing was
committed to or changed in the clone during the run. For its first 15 minutes
the machine also ran a CI trial of the same commit in another clone, which
passed in 872 seconds. Each line of the command's output was stamped with the
time as it came.

Both levels were laid out anew from the release 1.3 RTL and constraints: the
bounded wait of a load beat at the head of the lane's load beat buffer, the
load record freed in the cycle it is taken, the assertions quiet from a shift
until the next core reset, the tester's 1.25 ns test-clock pulses, and
``scan_en`` timed in capture with its pin buffered at both levels (Iris-VPU
design review, R17 to R20).

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS, then its views
     - 01:09:04
     - 01:13:21
   * - lane, sign-off with ``--release``
     - 01:13:21
     - 01:34:42 (21 minutes)
   * - top, synthesis on the lane's final views to GDS, beside the lane's sign-off
     - 01:13:30
     - 01:15:48
   * - top, views, then sign-off with ``--release``
     - 01:34:45
     - 02:20:31 (42 minutes of sign-off from 01:39:03)
   * - the project's checks on the final layouts, the scan shift simulation and the reset test on the final top netlist
     - 02:20:45
     - 02:24:24

The lane (``signoff run -j 12 signoff/iris_lane.toml --release``)::

   SIGNOFF PASS iris_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: setup_slack_ns=0.032231 hold_slack_ns=0.008988 die_area_um2=16106
            power_mw=20.125 synth_cells=27043 bench_op_cycles=32
   rtl   note: not a full proof: 200 of 21032 compare points rest on 20000 random cycles
   mutants  survivor 10 (inverted clock at a load-buffer clock gate),
            survivor 109 (compute buffer drain pointer held still)

The lane's lock check was not applicable: the locked copy of the limits was
not found from the clone's folder. Once it was, ``signoff run
signoff/iris_lane.toml --only lock`` in the same clone passed (2 of 2), and the
top's run in the same clone passed it too.

The top (``signoff run -j 12 signoff/iris_vpu.toml -D build=build/iris_vpu_final --release``)::

   SIGNOFF PASS iris_vpu: 31 passed; not applicable: frozen, antenna, faults
   figures: synth_cells=45002 die_area_um2=1.8806e+05 cell_area_um2=9466.6
            power_mw=173.04 setup_slack_ns=0.10923 hold_slack_ns=0.001016
            timed_endpoints=90967 exceptions=13 excepted_endpoints=166
   mutants  survivor 8 (inverted clock at a load-buffer clock gate),
            survivor 24 (column-2 test clock select)

The record check passed at both levels against ``runs/signoff.csv``, whose
figures were taken from the development sign-off runs of the same layouts.

The project's checks (the rest of ``make signoff``)::

   clock-check   func SS insertion 434.2 ps, skew 63.3 ps; shift group edges
                 2329.6 ps (SS), 2369.1 ps (FF); shift hold +24.0 (SS), +1.8 (FF)
   flat-timing   func SS setup +28.6, FF hold +1.8; capture FF hold +1.8,
                 top to lanes +34.5, lanes to top +24.4
   slvt-share    lane 8.1%, top 0.9%, block 6.7%
   ir-drop       func VDD 8.38 mV (1.33%): top 0.63%, lane 0.70%; worst lane rail 0.72%
   utilization   lane 57.4%, top 74.3%
   spare-cells   lane 22.55 um, top 23.98 um from the nearest island
   scan-sim      40 chains, 6864 periods, 0 errors
   reset-test-gates  seeds 1 to 9 pass

After the run, in the same clone: ``make spare-cells-selftest`` and ``make
scan-sim-selftest`` passed (the latter now also fails a scan enable changed in
a shift period), and ``make top-back-pictures spare-pictures`` drew the
pictures in ``doc/images``.

On a development build of the same commit, whose final databases, DEF,
netlists and extraction of both levels have the same SHA-256 as this run's
(the GDS files were not compared, and their sums differ), ``make
bench-release-1-2``, ``make reset-test``, ``make reset-test-base``, ``make
reports`` and its self-test passed at commit 142e6bc, and ``make views-check``
and its self-test at commit 5a5dd37. At 142e6bc the views check failed 2 of 9:
its chain tracer stopped at a ``CKINVDCx20`` that synthesis placed on lane
chain 1, which it did not take for an inverter. Commit 5a5dd37 changes only the
check, after which all nine passed, the largest difference between the views
and flat timing being -0.5 ps.

Development runs before the release
-----------------------------------

The lane's first sign-off on the new layout failed electrical: ``scan_en``
met a scan output gate with no buffer between, once it switches in the test
modes, and the top's did the same. Both levels now buffer the pin after the
tree. With ``scan_en`` timed in the top's shift mode as well, the crossings
search found 4,740 unlisted paths between the top and the lanes of groups 1 to
3, and the sdc check put the group 1 scan ports 148 ps off the mean arrival at
SS. Capture already times every change of ``scan_en`` (it changes only in a
period in which groups 1 to 3 do not pulse), so the top's shift mode holds it
again. The function checks with the three new tests killed the lane mutant of
the new wait counter (``head_wait == 15`` held at 0), which the bench without
them had left alive.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - RL3 (release 1.2)
     - RL4 (release 1.3)
   * - lane setup, hold (sign-off)
     - +44.1, +8.2 ps
     - +32.2, +9.0 ps
   * - top setup, hold (sign-off)
     - +142.6, +5.3 ps
     - +109.2, +1.0 ps
   * - flat capture hold at FF
     - +3.36 ps
     - +1.8 ps
   * - insertion delay, skew
     - 412.2, 51.2 ps
     - 434.2, 63.3 ps
   * - drop at 1.25 times the peak, worst sum
     - 1.36%
     - 1.33%
   * - top's own cells after synthesis
     - 45,201
     - 45,002

Checksums
---------

SHA-256, first 16 digits, of this run's final files::

   iris_lane 6_final.odb 7a0d4e36d08109bd  .def 505164e1b467d651  .gds 3fc53acc3456919c
             6_final.v   5161cf64881635c8  .spef ee670f52b3ad782d
   iris_vpu  6_final.odb ade64d8ad236e26a  .def 543b0b2661d9277a  .gds 9374a1d4cc891201
             6_final.v   65841cecf17b07d9  .spef ac9ee85552508d6b

Not run or not met
------------------

- Hold at FF is met with little margin: +1.0 ps at the top by sign-off and
  +1.8 ps flat, on a chain hop between two ``u_lq.row_mask`` flops.
- The views check and the reports ran on the development build, not in the
  release clone.
- The change-stage checks of release 1.2 (mask comparison, change paths and
  DRC window) were not run: the new layout has no base to compare with.
