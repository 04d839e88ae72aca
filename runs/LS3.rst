LS3: the lane rebuilt and signed off on the current bench
=========================================================

The lane's back end ran from synthesis to its abstract on a new machine
(``make lane-gds lane-abstract``, commit 1a6cb72, 3 minutes on 4 threads), and
the whole sign-off followed (``signoff run -j 4 signoff/iris_lane.toml
--record``, 88 minutes beside the top's runs). The layout came out as in LS2,
figure for figure, so the rebuild from committed files reproduces it. This run
replaces LS2's function and power results, which rested on an older bench.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      (all 28 of 30, control 19 of 20)
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS iris_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - LS2
     - LS3
   * - setup slack, func at SS
     - +44.0 ps
     - +44.0 ps
   * - hold slack at FF, every mode
     - +7.0 ps
     - +7.0 ps
   * - clock skew, clock slew at TT
     - 19 ps, 26 ps
     - 18.7 ps, 26.4 ps
   * - placed cells, utilization
     - 32,218
     - 32,218, 57.0%
   * - power of the workload at SS, leakage
     - 20.2 mW, 1.16 mW
     - 20.2 mW, 1.16 mW
   * - static drop of the workload
     - 0.45%
     - 0.45% (2.8 mV)
   * - mutants caught, all and control
     - not rerun
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - not rerun
     - 100%, 100%

Three mutants survived. The operand queue's oldest-slot pick with bit 0 of the
slot number inverted and the compute write buffer's drain pointer held still
both change only when reads and drains happen. In M2 each was caught only by a
side effect on a later event, and with this draw the bench passes on both. The
inverted clock at one load-buffer slot's clock gate survives as in M2. Each
needs a better test (runs M3).

The DRC deck ran on a draw of 36 of the die's windows of 10 um, as in LS2.

.. image:: ../doc/images/iris_lane_routed.png
   :alt: the routed lane, its five banks in columns of three and two, the ports on the north edge
