TS3: the top's gate-level simulation from random starts
=======================================================

TS1 and TS2 failed gate-level simulation at the top in all 24 runs: the lanes
run as RTL inside the top's netlist, and from a random start the lane's reset
register can read low before the core reset has reached it, so an assertion
guarded only by ``disable iff (rst !== 1'b0)`` judged a random state at the
first edge. Guarding the register file's assertion alone moved the failure to
the compute buffer's ``a_candidate`` (``--only gatesim``, 0 of 24), and then
to the load buffer's ``a_head_copy``. Commit 428501e gives every lane module
with assertions a ``reset_seen`` bit, clear at the start and set by the reset,
and every assertion waits for it.

Synthesis of both levels gave the netlists bit for bit as before (lane
sha256 6bae88f2..., top b59b76f3...), so the layouts of LS4 and TR11 stand.
The lane's design check passed. The top's gate-level check then ran on the
final top of TR11 (``signoff run -j 4 signoff/iris_vpu.toml --only gatesim -D
build=build/iris_vpu_final``, commit 428501e, 25 minutes)::

   FAIL  gatesim      24 of 25 items passed, 1474 s
           fail pending/*: nothing fails under the pending row iris_vpu:gatesim: remove the row

All 24 runs passed on the synthesized and on the final netlist, from three
random starts and from all ones. The pending row was removed (commit 0c0b2d7).
