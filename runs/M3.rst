M3: a bound on buffered writes, and the last survivors
=====================================================

The compute write buffer's drain pointer held still survived every earlier run
(M2, LF1, LS4), because neither the interface nor the plan said which bank
drains first or how long a buffered write may wait. The interface now states
the limit (Iris-VPU interface, Where requests meet): while no operation in
flight reads a register of a bank and fewer than eight load returns wait in
the lane, one of that bank's buffered results is written in at least one of
any five consecutive cycles, so a result of that bank waits at most 120 cycles
(five cycles for each of the 24 entries). The round-robin pointer gives this,
since it passes every bank with no read demand within five cycles.

The ``banks`` run gained a load into a bank that nothing reads, beside a
stream that keeps the bank below it buffered, once for each pair of banks. The
load's completion, counted from its return or from the last reader of its bank
(whichever is later), may exceed a return into the same bank with nothing
buffered by 120 cycles plus 4 for the freed return to reach the bank. The run
grows from 12,942 to 14,287 cycles.

.. list-table::
   :header-rows: 1

   * - design
     - load into the held bank, after the last reader
     - with nothing buffered
   * - the RTL
     - 10 cycles
     - 8 cycles
   * - drain pointer held still
     - 203 cycles over the reference, in 4 of 5 pairs
     - 8 cycles

In the fifth pair the held bank is the one that the stuck pointer always
offers first, so that pair can't show it. Sign-off's mutant run on the new
bench (``signoff run -j 3 signoff/iris_lane.toml --only bench,mutants``, 17
minutes, on the RTL of commit 1c85c84 with the bench of this change) caught
29 of 30 and 20 of 20 (19 of 20 before): the drain mutant fails ``banks``. The
top's bench and coverage passed on the new bench (16 of 16 items, lines and
branches in full). The mutant was also applied by hand, both as drawn and as a
pointer held at its reset value, and the four-state simulator failed ``banks``
with four errors each time.

Weaknesses: no bound is stated while the bank is still being read, and from
the RTL the pointer can fall into step with a bank that is read every other
cycle. The condition on waiting load returns exposes a lane detail at the
ports, and the 4-cycle margin is the bench's, not the interface's. The bench
runs take about 38 s together on a loaded machine, close to the 40 s that
sign-off's bench rules ask for.

Two survivors remain, and no port-level test can see either:

* The inverted clock at one load-buffer slot's clock gate (lane survivor 10,
  and the same mutant at the top). The slot then takes its beat half a cycle
  early, on the falling edge. Its data and enable come from flops that change
  only at rising edges, so it captures the same values, and the slot is free
  while it is written and read only after the next rising edge. No port
  changes in any cycle. It would show only in shift or in timing, which the
  RTL bench does not run.
* The column-2 test clock select stuck (top survivor 24, ``select_n`` stuck at
  1 at the mux of ``g_column_test[2]``). Column 2's test clock becomes
  ``scan_clk0`` or ``scan_clk2`` while ``scan_en`` is high. In functional mode
  the column takes ``clk``, and in capture it takes ``scan_clk0`` as the
  interface requires, so only shift differs. The RTL has no scan chains (they
  are stitched after placement and ``scan_out`` is tied low in the RTL), so no
  RTL port can show it. The scan shift simulation of the netlists checks each
  group's clocking.
