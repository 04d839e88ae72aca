TS1 and TS2: the top's whole sign-off
=====================================

The top of TR10 was judged by the whole sign-off (``signoff run -j 6
signoff/iris_vpu.toml -D build=build/iris_vpu_final --record``), with the
bench of commit 5a90572 and the constraints and configuration of commit
4dd9934. TS1 ran for 187 minutes beside the lane's runs and a CI trial.
The rebuilt lane's RTL changed under it by commit 1c85c84, an assertion guard
that leaves both netlists bit for bit as they were. TS2 then ran the function
group and the drop check on the committed configuration
(``--only function,ir``, commit 1c85c84).

.. code-block:: text

   TS1  PASS  size, placement, structure, design, crossings, equiv, grid, macros, lvs,
              electrical, parasitics, corners, bench, coverage, power, rtl, routing,
              exceptions, constrained, clocks, sdc, mutants
        FAIL  slack        54 of 55: the pending row for shift hold at FF had nothing left under it
        ERROR ir           drop/VSS: power.sources: ['M9', 13.28, 5.28] lies on no wire of VSS
        FAIL  gatesim      0 of 24: lane_regfile.sv:69: Assertion failed ... a_read_taken
        FAIL  drc          3 of 4: rule/M9.W.5: 17 of 'Max. width of M9 : 2000nm' at (231.08, 208.44) and 16 more
        FAIL  levels       the lane's report changed since: rtl/iris_lane.sv, rtl/lane_regfile.sv
        SIGNOFF FAIL iris_vpu (not signed off): 24 passed; failed: gatesim, ir, drc, slack, levels
   TS2  PASS  design, bench, coverage, mutants, ir
        FAIL  gatesim      0 of 24: lane_regfile.sv:70: Assertion failed ... a_read_taken, from seed1, seed2, seed3

.. list-table::
   :header-rows: 1

   * - figure, top on the lane's views
     - SS
     - TT
     - FF
   * - setup slack, func
     - +93.0 ps
     - +284.7 ps
     - +366.4 ps
   * - hold slack, func
     - +33.1 ps
     - +19.6 ps
     - +7.8 ps
   * - hold slack, shift
     - +18.3 ps
     - +19.6 ps
     - +9.9 ps
   * - hold slack, capture
     - +18.3 ps
     - +19.6 ps
     - +9.9 ps

Every timing item passed in all three modes at all three corners, so the
pending row for shift hold (TR4) was removed. The workload's drop by sign-off
is 5.0 mV (0.79%) with the bumps centred on their straps (TS2). Mutants caught
28 of 30 and 20 of 20, with the two survivors of M2 (the inverted clock at a
load-buffer slot's clock gate inside a lane, and the column-2 test clock
select stuck, which only shift shows). Lines and branches are covered in full.

The drop check stopped in TS1 because the west column of VSS bump points stood
on no VSS wire: the first VSS M9 strap would lie outside the core, and the
widened straps no longer reached those points (TR10). The project's own drop
check had taken the same points to the nearest node without a word. The bump
map now centres each bump on its rail's strap, eight columns for VSS and nine
for VDD, and the project's check fails on a point off its net's M9 wires.

The DRC deck ran on 387 windows of 10 um, over three hours, and found 17
markers of M9.W.5, the deck's 2 um maximum width of M9, all on the 16 um M9
straps of TR10. The technology LEF gives M9 no maximum width, so neither the
flow nor the router objected. The straps under each line of bumps must become
several straps of at most 2 um, at least 1 um apart, and the drop checks must
be repeated; this is listed in ``signoff/pending``.

The ``levels`` check failed because the lane's RTL changed during the run
(commit 1c85c84) while the lane's own whole run was being repeated (LS4).
Against LS4 it passed (``--only levels``).

Gate-level simulation runs the lanes from their RTL inside the top's netlist.
From every random start, and in TS1 also from all ones, the register file's
read assertion fired at the first clock edge, because the lane's flops start
random and the core reset takes several edges to reach the lane's reset
register. The reset guard of commit 1c85c84 cured the all-ones start only. The
assertion needs a guard that holds until the reset has been seen; this is
listed in ``signoff/pending`` and has not been made.

.. image:: ../doc/images/iris_vpu_routed.png
   :alt: the routed top, eight lanes in two rows with the band between them
