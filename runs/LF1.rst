LF1: trains on a shared bank, and the lane's function checks again
==================================================================

LS3 left three lane mutants alive. The bench's ``banks`` run gained six trains
of six operations that read one bank twice a segment, every other one with its
first source in another bank, so that at each operation boundary an older and a
younger slot both wait on the shared bank. With reads oldest first, one access
per bank and cycle (plan, Lane rules), completions of a train come exactly two
cycles a segment apart (commit 5a90572). Each mutant was copied into a scratch
tree by hand and the bench run against it:

.. list-table::
   :header-rows: 1

   * - design
     - ``make bench-sim``
   * - the RTL
     - 12 of 12 runs pass; ``banks`` takes 12,942 cycles (10,896 before)
   * - operand queue, bit 0 of the read slot inverted
     - ``banks`` fails: "completed 47 cycles after ..., expected 48 at two
       reads of bank 0"; it also failed on 16 further seeds
   * - compute write buffer, drain pointer held still
     - 12 of 12 pass
   * - one load-buffer slot's clock gate on the inverted clock
     - 12 of 12 pass, every cycle count equal to the RTL's

The lane's function checks then ran on the new bench (``signoff run -j 4
signoff/iris_lane.toml --only function``, 46 minutes beside other runs)::

   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all 29 of 30 caught, control 19 of 20 caught

Two mutants survive, and no test was found for either.

* The drain pointer held still (``lane_compute_buffer.sv``, line 76) makes the
  compute write buffer always drain the lowest-numbered bank that holds
  writes. Every stated rule still holds: order within a bank, reads winning
  unless a buffer is full, the oldest write winning when full, the direct
  write, loads waiting on a buffered row, reads taking the youngest entry and
  reporting on entry. Neither the interface nor the plan says which bank
  drains first when several hold writes. Only timing moves, in both
  directions (in ``fp`` one completion comes 4 cycles earlier and another
  2 later), and 40 random four-bank streams kept 32.00 cycles an operation
  with and without it.
* The inverted clock at one load-buffer slot's clock gate makes the slot take
  the same beat half a cycle early. Its inputs come from flops that change only
  at rising edges, the slot is free while it is written, and it is read only
  after the next rising edge, so nothing at a port changes. It would show in
  shift, which the RTL bench does not run.

The new check depends on the operand queue's slot alignment, which the bench
can't see: about three in eight of the 18 boundaries in a run expose a wrong
pick. The 40 idle cycles before each train assume that buffered writes have
drained, for which the plan gives no rate.
