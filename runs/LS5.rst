LS5: the lane's release run
===========================

The lane's final layout of CR1 (bit for bit that of LS4, in the working
folder) ran through the release bars (``signoff run -j 8
signoff/iris_lane.toml --release``, commit 79a2b09, 43 minutes on an
otherwise idle machine)::

   PASS  lock, placement, grid, size, structure, design, lvs, parasitics,
         electrical, slack, corners, crossings, equiv, rtl, coverage, macros,
         bench, exceptions, constrained, clocks, sdc, routing, drc, gatesim,
         power, ir, mutants, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS iris_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal CR1's. The equivalence check notes that it is not a full
proof: 203 of 21,020 compare points, at the SRAM pins, rest on 20,000 random
cycles. The top's release run has not been made, so no release is declared.
