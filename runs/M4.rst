M4: bound checks and port tests for the last two survivors
==========================================================

M3 left two survivors. The first is the inverted clock at the clock gate of
load-buffer slot 4 (lane draw 10, top draw 8 in ``u_lane7``). The second is
``select_n`` stuck at 1 in the test clock multiplexer of column 2 (top draw
24). Both were tried again, with checks bound into the design and with tests
at the ports. Neither can be caught by a bench that sign-off counts, and the
bench is unchanged.

How a mutant is simulated
-------------------------

Sign-off reads the RTL without assertions and flattens it into one module
with the name of the level's top (``mutated.v`` in its mutant folder). Every
drawn mutant is compiled into that module and chosen by a plusarg. The only
instances left inside are kit cells and macros. The lane keeps 66 clock gate
cells and 5 SRAM macros. The top keeps 535 clock gate cells, the 9 AO22 and 9
inverter cells of its clock multiplexers, and 40 macros. The Verilator build
of the mutant bench also compiles the RTL files, with the level's own top
file renamed so that it does not clash. Nothing under ``dut`` instantiates
``lane_load_buffer``, ``iris_clock_gate`` or ``iris_clock_mux`` there, so an
assertion in the RTL or a check bound to an RTL module never sees a mutant.
Only a check bound to a kit cell type, or to the top module, is attached to
the mutated logic.

Bound checks
------------

A small checker was bound to every clock gate. At each rising edge of the
gate's clock input in functional mode, ``clk`` must be high. It was bound
once to the wrapper ``iris_clock_gate`` and once to the kit cell behind it.
The lane's mutant bench was rebuilt by hand from sign-off's own Verilator
command, with the checker added. Since that mutant run the RTL has changed
only in its assertions and the flags that hold them off until reset, which
the mutant netlist leaves out.

.. list-table::
   :header-rows: 1

   * - check and design
     - result
   * - bound to the wrapper, RTL, ``loads`` run in the four-state simulator
     - pass
   * - bound to the wrapper, hand copy with slot 4's gate clock inverted
     - fails from the first cycle, at slot 4 of every lane, while the
       bench's own checks pass
   * - bound to the wrapper, mutant bench, draw 10 on (``loads``, ``workload``)
     - pass, because only the top's own gates in ``u_ldst`` carry the checker
   * - bound to the kit cell, mutant bench, draw 10 on (``loads``, ``workload``)
     - fails in the first cycle at ``u_load_buffer.g_slot[4]``
   * - bound to the kit cell, mutant bench, no mutant
     - pass
   * - bound to the kit cell, sign-off's ``bench`` check on the RTL
     - 15 of 15 items, the runs take 44 s together
   * - either bind, sign-off's ``design`` check (lane and top)
     - fails ``bench/inside`` at the ``bind`` line

The design check counts a ``bind`` as the bench reaching inside the design,
whichever module it names, so the checker cannot join the bench. An
``[[extra_bench]]`` would carry the same bind and does not count at a release.
Sign-off's own mutant check was therefore not run with it.

Port-level tests
----------------

Both survivors were applied by hand to copies of the RTL (slot 4's gate clock
inverted in every lane, and the column-2 multiplexer replaced by the AO22 cell
with its clock-0 select tied high). All twelve bench runs pass on each copy,
with the same cycle, operation and beat counts as on the RTL.

For the first survivor, every output of the top was recorded in each of the
15,534 cycles of the ``loads`` run, on the RTL and on the copy. The two
records are identical. Lane 0's ``wb_ld_lqid`` and ``wb_ld_seg`` differ in 8
cycles, each with ``wb_ld_valid`` low. The lane loads these report fields from
the head slot in every cycle. When the buffer is empty with its head at slot
4, a beat arriving there reaches them half a cycle early. The issue unit takes
lane 0's fields into its report registers in every cycle, and the load queue
registers them again, but each use further on is qualified by the report's
valid. Any other read of the slot waits for the rising edge that sets its
valid bit, so it sees the same value in both designs.

The second survivor changes column 2's clock only while ``scan_en`` is high
(Iris-VPU interface, Test). The RTL has no chains and ties ``scan_out`` low,
so the interface's shift behaviour cannot be seen at the RTL ports. Lanes 4
and 5 would take extra edges in shift, but that only changes their state
while their flops' next values differ from the present ones, that is, with
traffic in flight. In the final netlist every register takes its chain
predecessor in shift, so the functional outputs during and after a shift
depend on the chain contents, which the RTL does not model. A core reset
after the shift leaves the register contents undefined (Iris-VPU interface,
Resets). No shift test can therefore pass on the RTL and on both netlists
and still tell the mutant apart. Shift tests were reasoned about, not
simulated.

Outcome
-------

Both mutants stay survivors. The lane keeps 29 of 30 and 20 of 20, and the
top 28 of 30 and 20 of 20, within the bars. The scan shift simulation of the
netlists still covers each group's shift clock.

Weaknesses: the hand copy of the first survivor inverts slot 4 in every lane
where the draw changes one, and the port record covers a single run and seed.
The bound checks were run through the mutant bench for draw 10 only, with two
runs, and only at the lane level.
