RL5: the release 1.4 build
==========================

``make -j 2 signoff RELEASE=1 SIGNOFF_THREADS=12`` ran as one command on a
fresh clone of commit 78ac78f, with ``build`` a link to an empty folder, the
flow at its pinned 4 threads and each sign-off run at 12. Nothing was
committed to the clone during the run, and its sources did not change; the
bench runs listed below ran in it beside the sign-off runs, in build folders of
their own. From 07:16 the machine also ran a CI trial of the same commit in
another clone, which passed in 1,048 seconds. Each line of the command's output was stamped with
the time as it came.

Both levels were laid out anew from the release 1.4 RTL: a head beat of the
lane's load beat buffer that has waited 15 cycles for a buffered result of its
bank makes that bank the compute write buffer's drain candidate (Iris-VPU
design review, R21). The flow keeps the ``scan_en`` pin buffer of both levels
and every signal pin buffer of the top through timing repair.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - lane, synthesis to GDS, then its views
     - 07:15:30
     - 07:20:45
   * - lane, sign-off with ``--release``
     - 07:20:45
     - 07:49:26 (29 minutes)
   * - top, synthesis on the lane's final views to GDS, beside the lane's sign-off
     - 07:17:31
     - 07:24:18
   * - top, views, then sign-off with ``--release``
     - 07:49:30
     - 08:39:29 (45 minutes of sign-off from 07:54:26)
   * - the project's checks on the final layouts, the scan shift simulation and the reset test on the final top netlist
     - 08:39:44
     - 08:42:25

The lane (``signoff run -j 12 signoff/iris_lane.toml --release``)::

   SIGNOFF PASS iris_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: setup_slack_ns=0.033989 hold_slack_ns=0.008808 die_area_um2=16106
            power_mw=19.875 synth_cells=27110 bench_op_cycles=32
   rtl   note: not a full proof: 192 of 21032 compare points rest on 20000 random cycles
   mutants  survivor 10 (inverted clock at a load-buffer clock gate),
            survivor 109 (compute buffer drain pointer held still)

The lock check ran and passed at the lane (2 of 2).

The top (``signoff run -j 12 signoff/iris_vpu.toml -D build=build/iris_vpu_final --release``)::

   SIGNOFF PASS iris_vpu: 31 passed; not applicable: frozen, antenna, faults
   figures: synth_cells=45037 die_area_um2=1.8806e+05 cell_area_um2=9639.9
            power_mw=171.39 setup_slack_ns=0.14608 hold_slack_ns=0.008946
            timed_endpoints=90967 exceptions=13 excepted_endpoints=156
   mutants  survivor 8 (inverted clock at a load-buffer clock gate),
            survivor 24 (column-2 test clock select)

The top's least hold slack is +8.9 ps at FF in shift, on a scan chain hop
between two flops of the load/store slots (``u_ldst.g_slot``).

The record check passed at both levels against ``runs/signoff.csv``, whose
figures were written by the development sign-off runs LS9 and TS7 of the same
layouts.

The project's checks (the rest of ``make signoff``)::

   clock-check   func SS insertion 403.0 ps, skew 47.9 ps; shift group edges
                 2309.8 ps (SS), 2364.2 ps (FF); shift hold +22.5 (SS), +9.1 (FF)
   flat-timing   func SS setup +28.2, FF hold +9.1; capture FF hold +7.7
                 (lsu_st_data), top to lanes +23.2, lanes to top +26.7
   slvt-share    lane 6.6%, top 2.4%, block 5.8%
   ir-drop       func VDD 9.70 mV (1.54%): top 0.62%, lane 0.92%
   utilization   lane 57.2%, top 74.4%
   spare-cells   lane 22.55 um, top 23.98 um from the nearest island
   scan-sim      40 chains, 6864 periods, 0 errors
   reset-test-gates  seeds 1 to 9 pass

In the same clone, beside the sign-off runs: ``make bench-sim`` passed 16 of
16 runs, ``load_behind_result`` among them (the load into p2 completed 26
cycles after its return, with a partial mask, seed 16). ``make
bench-release-1-3`` passed, the test failing on the release 1.3 RTL as it
must::

   load_behind_result fails as expected  BENCH FAIL at 2399.6 ns, cycle 2041:
     load wait: tag 149 (load p2, 1 returns, op 9554fd0000021f20) not complete
     201 cycles after its last return was taken in cycle 1840, bound 200

``make bench-release-1-2`` (its three tests each failing on the release 1.2
RTL with its own cause) and ``make reset-test`` (seeds 1 to 9) passed too.

After the run, in the same clone (08:45 to 08:59): ``make views-check``
passed 9 of 9, the largest difference between the views and flat timing being
-1.2 ps (setup out of the lanes at SS, tolerance 6 ps), and ``make reports``
passed, every timed path, port budget, clock figure and drop within its limit.
The self-tests of the views check, the reports, the spare-cell check and the
scan simulation each failed their planted cases and passed. ``make
top-back-pictures spare-pictures`` on the development build of the same
layouts drew the pictures in ``doc/images``.

Development runs before the release
-----------------------------------

The lane's first sign-off on the new RTL (LS7) failed electrical:
``port_buffers`` found ``scan_en`` meeting a scan output gate with no buffer.
Timing repair after the clock tree had removed the pin buffer inserted just
before it and driven the gate from the pin. The buffer and the pin's net are
now dont_touch at both levels. The next lane run (LS8) failed only the record
check, the wire length being 3.9% under release 1.3's, and LS9 wrote the new
figures with ``--record``.

The top's first sign-off (TS6) failed electrical the same way on
``lsu_st_ready``, whose buffer repair had removed, leaving an OR2 and an AND3
of the store path on the pin. Every signal pin's net that reaches a single
buffer or inverter is now dont_touch before repair at the top. The lane,
which passed that check, was not laid out again for it. TS7 passed with
``--record``. In the top's new layout every input pin with loads but
``test_mode`` (held in every mode) reaches one buffer or inverter.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - RL4 (release 1.3)
     - RL5 (release 1.4)
   * - lane setup, hold (sign-off)
     - +32.2, +9.0 ps
     - +34.0, +8.8 ps
   * - top setup, hold (sign-off)
     - +109.2, +1.0 ps
     - +146.1, +8.9 ps
   * - flat func setup at SS, hold at FF
     - +28.6, +1.8 ps
     - +28.2, +9.1 ps
   * - flat capture hold at FF
     - +1.8 ps
     - +7.7 ps (``lsu_st_data`` against its budget)
   * - insertion delay, skew
     - 434.2, 63.3 ps
     - 403.0, 47.9 ps
   * - drop at 1.25 times the peak, worst sum
     - 1.33%
     - 1.54% (the lane's share 0.92%)
   * - top's own cells after synthesis
     - 45,002
     - 45,037
   * - load behind a buffered result while its bank is read
     - not complete while the reads go on (3,193 cycles)
     - 25 to 26 cycles after its return

Checksums
---------

SHA-256, first 16 digits, of this run's final files::

   iris_lane 6_final.odb 244cb35fdc9fedb0  .def 20a2344d45e35b72  .gds aaf9f9097c9335b1
             6_final.v   cb51f7aac94c27bb  .spef 20c073e7194513a0
   iris_vpu  6_final.odb cfcc7ca4d96b7927  .def 1cec6c8642cf7bb6  .gds a1debf53bb363b5f
             6_final.v   54a114ff94931c8a  .spef 8ea0e5c9b7a61f14

The odb, DEF, netlist and extraction of both levels equal those of the
development build of runs LS9 and TS7 byte for byte; the GDS sums differ.

Not run or not met
------------------

- Hold at FF is met with 7.7 to 9.1 ps of margin, the least at
  ``lsu_st_data`` in capture (flat).
- The lane was not laid out again with the top's rule that keeps every pin
  buffer. Its pins passed the electrical check without it.
- An unread bank can wait up to as many cycles as the draining bank holds
  results ahead of the awaited one (at most 24) while a waiting load beat
  drains its own bank; no test measures that case.
- The change-stage checks of release 1.2 (mask comparison, change paths and
  DRC window) were not run: the new layout has no base to compare with.
