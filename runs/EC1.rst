EC1 to EC7: the metal-only change of release 1.2
===============================================

These runs made the test-mode reset fix of design review R16 on the rebuilt
release 1.1 top, in the development build folder, before the release build.
The base rebuilt from the release 1.1 reset unit matched run RL2's checksums
in all five files (``layout-sums: 5 of 5 files as recorded``), so every trial
started from the release 1.1 database.

EC1 took one spare AO22 for ``test_mode & ~rst_n | (test_mode | sync | hold)
& ~test_mode``. That is the release 1.1 function again, since the second term
is zero whenever test mode is on. The timing of the changed nets showed it
first: in ``shift`` and ``capture`` no path ran from the synchronizer or hold
through the AO22 (``no path`` rows in ``make change-paths``). Sign-off's
``frozen`` stopped on its start database, which its own timer could not read
(``incompatible database schema revision 0.139 > 0.129``), so the start is
now the base's DEF.

EC2 replaced the AO22 with a NAND2 (synchronizer or hold, from the flops'
inverted outputs) and an OR2 onto the core reset's net, for the RTL
``test_mode & ~rst_n | sync | hold[2]``. ``equiv``, ``rtl``, ``structure`` and
``crossings`` passed. ``frozen`` failed 11 of 20 items, because its
``layers`` list names layers that must stay unchanged and had been given the
ones the change uses; it now names V6 and every layer above. The bench's new
test then failed in sign-off's simulator on every seed at one assertion::

   rtl/iris_issue.sv:152  compute_valid == $past(&wb_cmp_valid)

With a one-cycle pin pulse the pin covers the first edge and the synchronizer
only the third, so the top ran one cycle out of reset at the second edge while
the lanes were still working. The RTL now loads the hold from the pin in test
mode as well.

EC3 added an AOI21 and an inverter for the hold's load and its inverse.
``frozen`` passed 15 of 15 with 13 nets rerouted, but the DEFs differed in 13
nets where 12 had pins that changed: the router had moved part of ``net4390``
to make room. A first ``equiv`` on it failed on a synthesized netlist of EC2's
RTL (10,634 registers' next states differ), and passed 6 of 6 once the new RTL
was synthesized again. Sign-off's ``size`` and ``slack`` on EC3 renewed the
top's recorded figures: setup +85.7 ps, hold +5.3 ps, 45,201 cells after
synthesis.

EC4 held every other routed net as fixed during the detailed route. Only the
12 changed nets then differed from the base, but the router took them up to M7
in four places (four V6 and six M7 shapes in the mask comparison). EC5 routes
the change on M2 to M6 only.

EC5 failed the spare-cell check: the island held only one OR2 and one AOI21,
so with both taken a row point lay 36.52 um from an untaken spare of either
kind. EC6 took only cells that stand twice in each island. The reset kept its
own AND2 as driver, with the OR2 ``_13311_`` at its input rewired to ``~rst_n |
synchronizer | hold``, but that opened a path from ``rst_n`` to every reset
flop in functional mode, which the function never uses (-230.9 ps at SS in
``make change-paths``). EC7 feeds the OR2 with the spare AND2's ``test_mode &
~rst_n`` instead, as the hold's load does, and is the release 1.2 change.

.. list-table::
   :header-rows: 1

   * - run
     - spares
     - nets differing from the base
     - masks that differ
     - worst setup, hold through the changed nets
     - result
   * - EC1
     - AO22
     - 6
     - M1 to M7, V1 to V6
     - not timed in test modes
     - the release 1.1 function
   * - EC2
     - NAND2, OR2
     - 6
     - M1 to M6, V1 to V5
     - +105.0, +38.5 ps
     - a one-cycle gap in the top's reset
   * - EC3
     - NAND2, OR2, AOI21, INV
     - 13
     - M1 to M6, V1 to V5
     - +54.5, +38.4 ps
     - one untouched net moved
   * - EC4
     - the same
     - 12
     - M1 to M7, V1 to V6
     - as EC5
     - M7 used
   * - EC5
     - the same
     - 12
     - M1 to M6, V1 to V5
     - +57.6, +39.2 ps
     - the only OR2 and AOI21 of the island taken
   * - EC6
     - NAND2, AND2, NOR2, INV
     - 12
     - M1 to M6, V1 to V5
     - -230.9, +38.4 ps
     - a functional path from ``rst_n``
   * - EC7
     - the same
     - 12
     - M1 to M6, V1 to V5
     - +106.8, +38.6 ps
     - the release 1.2 change

The change's DRC windows were first run on every layer. A window around one
net held 2,202 of the deck's markers in both layouts and 23 in the changed one
only, all of rules that the same window of the base breaks (M2.A.1, M4.S.3,
M4.S.4, M5.S.2, M5.S.5, M5.W.5), at via landings and wire ends of the new
routes. One window over all the changed nets took over fifteen minutes to
flatten and check on each layout, so ``make change-drc`` keeps V0 to M7; the
base layers are shown unchanged by the mask comparison.

The reset test (``make reset-test``) passed on the final RTL with seeds 1 to
9, and ``make reset-test-base`` failed on the release 1.1 reset unit with all
nine, on top and lane assertions. At gate level, with the lanes as RTL,
``reset-test-gates`` passed all nine seeds on EC3's netlist and
``reset-test-gates-base`` failed all nine on run RL2's top netlist, through the
lanes' overflow assertions and the bench's store check. The release build
runs the gate-level test again on EC7's netlist.
