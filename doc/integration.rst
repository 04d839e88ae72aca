Iris-VPU integration
====================

Iris-VPU is delivered as one hard block, ``iris_vpu``, built in ASAP7 for an
850 MHz core clock. It holds eight copies of the hardened lane ``iris_lane`` in
two rows of four, with the top's own logic in a band between the rows. The
block connects to one core, to that core's load/store unit and to the
configuration ring. It is supplied from bumps over its whole outline.

What is seen at the ports is specified in the Iris-VPU interface, and the
structure behind it in the Iris-VPU plan. Each measured figure below names the
run that made it, as listed in Runs.

This is release 1.4, commit 78ac78f, and both levels passed the whole
sign-off with its release bars in every mode from one clean build of that
commit (run RL5), in which both levels were laid out anew from the release 1.4
RTL and constraints. A figure that names an earlier run was measured on an
earlier layout and was not measured again. What remains open is listed at the
end.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 451.116 x 416.880 um, origin at the south-west corner
   * - core
     - 1.080 um inside the die on every side
   * - lanes
     - 100.764 x 159.840 um each, north row mirrored (MX), south row R0,
       6 um from the die edge and 11.988 um apart (run P4)
   * - signal routing
     - M2 to M7
   * - power
     - M7 to M9 straps over the whole die, M9 as the supply pins

The block occupies every layer up to M9 over its whole outline. The chip
connects to it only through the pins below and the bumps on the M9 straps. Pin
and strap coordinates are read from the top's final layout (run RL5). The
straps are those of TR11 and RL1.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - edge
     - layers
     - pins
     - position
   * - west
     - M4, M6
     - 1,520: dispatch, completion, load/store, ``clk``, ``rst_n``,
       ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - within the band, y = 166.38 to 250.51 um
   * - south
     - M5, M7
     - 20: ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - in the channel between lane columns 0 and 1, x = 112.81 to 117.78 um
   * - north, east
     - none
     -
     -

The clock pins stand together at the middle of the band on M4, 0.48 um apart
(``clk`` at y = 208.428 um), because the root multiplexers sit beside them.
The exact pin shapes are in the block's abstract (``iris_vpu.lef``). The
signal pins are two tracks apart, so the core's and the load/store unit's
wires must arrive at the west edge on M4 and M6 at that pitch.

Supply and bumps
----------------

The block has one supply, ``VDD`` at 0.63 V at the slow corner, and ground,
``VSS``. Its supply pins are the M9 straps, which run the full height of the
core (y = 1.071 to 415.809 um). The straps stand in groups of five, 2 um wide
on a 3 um pitch and 14 um across, one group under each column of bumps.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 22 20

   * - rail
     - strap centres of the first group
     - group pitch
     - bump rows
     - bumps
   * - ``VSS``
     - x = 7.28 to 19.28 um
     - 50 um, 9 groups
     - y = 8.44 + 50k um, 9 rows
     - 81
   * - ``VDD``
     - x = 32.28 to 44.28 um
     - 50 um, 9 groups
     - y = 33.44 + 50k um, 8 rows
     - 72

Each bump is a 16 um pad centred on the middle strap of its group, so every
bump lands on all five straps of its own rail. ``VDD`` bumps stand 25 um from
``VSS`` bumps in both directions. The 17 rows are centred on the die's height,
so every pad lies within the outline, 0.44 um from the south and north edges
at the outer ``VSS`` rows (pads from y = 0.44 to 416.44 um). The drop analysis
feeds each bump at 25 points, five on each strap under the pad at the middles
of five equal slices of it (3.2 um apart), and every point lies on a strap.
Inside the block, M8 straps 2 um wide every 6 um feed M7 straps 0.544 um wide
every 5.4 um, which cross every lane supply pin (M6).

The static IR drop limit is 3% of the supply per rail, shared as 1% for the top
(bumps to the lane pins and the top's cells) and 2% for the lane (lane pins to
its cells). Both modes were analysed at the slow corner at 1.25 times their
peak power.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - mode
     - rail
     - top
     - lane
     - sum
   * - func
     - ``VDD``
     - 3.92 mV (0.62%)
     - 5.78 mV (0.92%)
     - 9.70 mV (1.54%)
   * - func
     - ``VSS``
     - 3.98 mV (0.63%)
     - 4.81 mV (0.76%)
     - 8.79 mV (1.40%)
   * - shift
     - ``VDD``
     - 1.19 mV (0.19%)
     - 1.58 mV (0.25%)
     - 2.77 mV (0.44%)
   * - shift
     - ``VSS``
     - 1.17 mV (0.19%)
     - 1.43 mV (0.23%)
     - 2.60 mV (0.41%)

These figures are from the layouts of run RL5 (``make reports``), with the bumps
above. The lane's figures were solved on the lane's final layout of the same
run and do not change with the top's grid or bumps. The functional peak takes flop
toggle rates from the workload's FMA stream and every SRAM at 3 mW, and shift
toggles every flop with probability 0.5 a cycle and every SRAM at 0.3 mW. The
SRAM power is a fixed figure and not a model, so the drop figures are
estimates. At 1.25 times the functional peak the block draws 298.75 mW, or
474 mA on each rail, and 64.75 mW in shift (run RL5).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - pin
     - frequency
     - use
   * - ``clk``
     - 850 MHz
     - core clock, functional mode
   * - ``ring_clk``
     - 200 MHz
     - configuration ring, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 100 MHz
     - test clocks of stagger groups 0 to 3

``ring_clk`` may stop between packets. The core domain works on, dispatch
reopens after a core reset only once ``ring_clk`` runs again, and for 32
``ring_clk`` cycles after a restart the status registers can show values from
before the stop.

The insertion delay from ``clk`` to any flop of the block, which the core's
neighbours balance their trees against, must be at most 600 ps in functional
mode. It was measured on the flat block (the top's netlist with every lane's
netlist and both levels' extraction) at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, func at SS
     - measured
     - run
   * - latest arrival at any flop (insertion delay)
     - 403.0 ps
     - RL5
   * - spread of arrivals over all flops (skew)
     - 47.9 ps
     - RL5
   * - latest arrival at any flop at FF
     - 267.1 ps
     - RL5
   * - lane clock pin to the lane's flops, early to late, lane alone
     - 138.4 to 202.8 ps
     - RL5

The earliest late arrival at a flop is therefore 355.1 ps after the ``clk``
edge. The spare flops are leaves of the same tree and are counted. The ring node's flops on ``ring_clk`` are not part of these figures, and
the insertion delay of ``ring_clk`` has not been recorded in a run. The block's
Liberty views time every arc from the clock pin and carry no source latency,
so its own tree is included in them.

Port budgets
------------

Each budget is the time left to the outside of the block, counted from the
mean clock arrival at the block's registers of that clock domain, not from the
clock pin. Every minimum delay is 0. Each input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and each output to drive 10 fF. The uncertainty is 35 ps
for setup and 10 ps for hold, and 5% on-chip variation is applied to cells
and wires.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - interface
     - ports
     - ``func``
     - ``shift``
     - ``capture``
   * - dispatch and completion
     - ``disp_*``, ``cmpl_*``
     - 590 ps
     - 3.0 ns
     - 3.0 ns
   * - load/store unit
     - ``lsu_*``
     - 470 ps
     - 3.0 ns
     - 3.0 ns
   * - configuration ring, on ``ring_clk``
     - ``ring_in_*``, ``ring_out_*``
     - 2.25 ns
     - 3.0 ns
     - 3.0 ns
   * - scan data
     - ``scan_in``, ``scan_out``
     - 353 ps
     - 3.0 ns, own group's clock
     - 3.0 ns
   * - core reset
     - ``rst_n``
     - one ``clk`` period from the pin
     - 3.0 ns
     - 3.0 ns
   * - ring reset
     - ``ring_rst_n``
     - one ``ring_clk`` period from the pin
     - 3.0 ns
     - 3.0 ns
   * - scan enable
     - ``scan_en``
     - held at 0
     - held at 1
     - 3.0 ns
   * - test mode
     - ``test_mode``
     - held at 0
     - held at 1
     - held at 1

In ``shift`` and ``capture`` every budget is against ``scan_clk0`` except the
scan ports of groups 1 to 3 in ``shift``, which are against their own group's
clock. In ``shift`` those budgets count from the clock pin of the group's first
lane, because those clocks reach no register of the top outside the lanes. The
resets are asynchronous at the pins and have no hold check in ``func``.

Sign-off timed the top on the lane's views within these budgets in all three
modes at SS, TT and FF without a failing path (run RL5). The flat block's
worst slack at each interface in ``func``, setup at SS and hold at SS or FF, was as
follows (``make reports`` on the layouts of run RL5).

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - interface
     - direction
     - budget
     - setup slack
     - hold slack
   * - dispatch
     - in
     - 590 ps
     - +161.2 ps
     - +16.9 ps
   * - dispatch
     - out
     - 590 ps
     - +226.7 ps
     - +78.5 ps
   * - completion
     - out
     - 590 ps
     - +153.4 ps
     - +70.0 ps
   * - load/store
     - in
     - 470 ps
     - +151.4 ps
     - +16.6 ps
   * - load/store
     - out
     - 470 ps
     - +148.5 ps
     - +42.4 ps
   * - ring
     - in
     - 2,250 ps
     - +2,089.1 ps
     - +66.4 ps
   * - ring
     - out
     - 2,250 ps
     - +2,304.3 ps
     - +103.4 ps

The load data inputs have the least hold margin. A neighbour that drives them
must hold them at least as long as the budget assumes.

The hand-off views carry the constraints of each mode as plain SDC, which any
timing tool can read, in one file for each corner. ``make views`` writes them
from the project's constraints and the final layout of each level. Each mean
clock arrival is written out as ``-clock`` with ``-reference_pin`` on the
register clock pin that is nearest the mean in a session with that corner
alone loaded, as sign-off loads it. That session reads the kit's Liberty of the
corner, at the top the lane's Liberty view of the same corner, and an
extraction with the kit's via resistances. Every variable and loop is expanded,
and the first line of each file names its generator and its corner.

Each SDC must be timed with the Liberty of its own corner, because each budget
counts from the register nearest the mean clock arrival at that corner, and
that register moves from corner to corner.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - corner
     - Liberty
     - SDC
   * - SS
     - the kit's SS cells, ``iris_lane_SS.lib``, ``iris_vpu_SS.lib``
     - ``iris_lane_MODE_SS.sdc``, ``iris_vpu_MODE_SS.sdc``
   * - TT
     - the kit's TT cells, ``iris_lane_TT.lib``, ``iris_vpu_TT.lib``
     - ``iris_lane_MODE_TT.sdc``, ``iris_vpu_MODE_TT.sdc``
   * - FF
     - the kit's FF cells, ``iris_lane_FF.lib``, ``iris_vpu_FF.lib``
     - ``iris_lane_MODE_FF.sdc``, ``iris_vpu_MODE_FF.sdc``

``make views-check`` times every port of each view SDC in a session of its
corner alone, at SS and FF (TT on request), and compares the worst setup and hold slack of
each port with the project's constraints timed in a session loaded the same
way. The two must agree within 0.01 ps. The check also fails on a view SDC that
still names ``source`` or the mean arrival commands, or whose first line does
not name its corner. These sessions and their extraction run in OpenROAD,
which sign-off runs, because the router's timer picked other registers than
sign-off on the same layout and parasitics. A single file whose registers were
picked with SS and FF loaded together missed these sessions by up to 2.5 ps in
the lane's ``func`` mode at SS.

Resets
------

Each domain has its own reset pin, asynchronous at the pin, active low, and
synchronized inside on the domain's own clock. The sequences and the rules for
transfers around them are given in the Iris-VPU interface, Resets. The chip
must keep to the following.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - reset
     - shortest legal pulse
     - first transfer after the pin rises
   * - ``rst_n``
     - 2 ``clk`` cycles, ``clk`` running
     - the top leaves reset after the fifth ``clk`` edge, the lanes two edges
       later. ``lsu_alloc_ready`` and ``lsu_ld_ready`` may rise once the top
       has left reset.
       ``disp_ready`` stays low until the ring side has sent its
       configuration again and the core has applied it.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles, ``ring_clk`` running
     - the hop takes every beat from the seventh ``ring_clk`` edge, and the
       previous hop must offer none from the fall of ``ring_rst_n`` until then
   * - ``rst_n`` in test mode
     - 1 ``scan_clk0`` cycle
     - the pin asserts the reset at once, and the synchronizer and hold keep
       it, as after ``rst_n`` in functional mode, until the lanes' last
       credits have arrived. The lanes leave reset two edges after the top.

Every ready and valid output of a domain is low by the fourth rising edge of
its clock after its reset pin falls. The core and the load/store unit are reset
by the same ``rst_n`` and must neither offer nor take a transfer at those four
edges, even for a shorter pulse.

Either reset is passed to the other domain by a handshake, after which the ring
side sends its whole configuration to the core. ``ring_clk`` must therefore
run, and the ring must be out of reset, for dispatch to reopen after a core
reset. A core reset drops every operation in flight without completion and
keeps the ring registers. A ring reset returns the ring registers to their
reset values and stops dispatch until the operations in flight have completed
and the reset configuration has been applied.

Configuration ring
------------------

The block is one hop of the ring, with one register stage on ``ring_clk``. A
beat taken on ``ring_in_valid`` and ``ring_in_data`` leaves on
``ring_out_valid`` and ``ring_out_data`` one ``ring_clk`` cycle later. The
ring carries 8 bits a beat and has no ready, so every hop must take a beat in
every cycle. ``ring_in_*`` connects to the previous hop's ``ring_out_*``, and
all the ring pins, ``ring_clk`` and ``ring_rst_n`` included, are on the south
edge. The packet format, the hop count in the header and the registers
(``CONFIG``, ``STATUS``, ``CMPL_LO``, ``CMPL_HI``, ``FLAGS``) are given in the
Iris-VPU interface, Configuration ring. After every reset the ring side sends
its configuration to the core by itself, so dispatch opens without a ring
write. A write to ``CONFIG`` is needed only for a rounding mode other than
round to nearest even.

Test
----

Scan is full, with mux-D flops and the clock gates' enable flops included. The
flops form 40 chains in four stagger groups.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - scan ports
     - group
     - registers
     - test clock in ``shift``
   * - ``0`` to ``7``
     - 0
     - the top's own
     - ``scan_clk0``
   * - ``8+4i`` to ``11+4i``
     - ``i div 2``
     - lane ``i`` (``u_lane<i>``)
     - ``scan_clk<i div 2>``

No chain crosses a lane or a group. Each lane chain holds 1,712 or 1,713
flops in the lane's final layout, and each of the top's eight chains 1,532
flops (run RL5). The spare flops stand outside every chain.

The test sequence is as follows.

1. Raise ``test_mode`` while ``clk``, ``ring_clk`` and the four test clocks
   are low, because the root multiplexers switch on it. Every group then runs
   on a test clock.
2. Drive each test clock as a pulse 1.25 ns wide in a 10 ns period, group
   ``g``'s rising at 2.5 ``g`` ns, so that all four are low for 1.25 ns
   before each rising edge. Change the ``scan_in`` ports of group ``g`` at
   2.5 ``g`` + 1.875 ns, 1.875 ns after their group's edge and within its
   3 ns budget. The scan simulation does exactly this.
3. Raise ``scan_en`` at 1.875 ns of a period in which no test clock pulses,
   then shift with ``scan_en`` high. Group ``g`` shifts on ``scan_clk<g>``, so
   that the groups' supply currents do not coincide.
4. Lower ``scan_en`` at 1.875 ns of the period after the last shift, in which
   no test clock pulses, and capture in the next period by one pulse of
   ``scan_clk0`` from 0 ns. Every group then takes ``scan_clk0`` through the
   functional branches, so paths between groups see only the block's own
   skew. The other test clocks are not used in capture. Raise ``scan_en``
   again at 1.875 ns of the capture period to shift the result out.

   ``scan_en`` is held high in ``shift`` and timed in ``capture``, 0 to 3 ns
   after the edge of ``scan_clk0``, with the column test clock multiplexers
   held on ``scan_clk0``. Every group's first edge after a change comes at
   least 10 ns after the start of the period of the change, which is the
   relation that ``capture`` times. So ``scan_en`` must change only while all
   four test clocks are low, which the 1.875 ns point gives, and only in a
   period in which groups 1 to 3 do not pulse.
   In capture the core reset is asserted by ``rst_n``, and also by its
   synchronizer and hold flops, as in functional mode, so a pattern that
   captures with ``rst_n`` high must load those flops with zeros, as the
   chain map allows.
5. ``scan_out`` is low while ``scan_en`` is low. In ``shift`` the output of a
   chain of group ``g`` changes after the edge of ``scan_clk<g>``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, flat block
     - measured
     - run
   * - group edges at the flops, smallest spacing (at least 2 ns)
     - 2,309.8 ps
     - RL5
   * - hold slack in ``shift`` at SS and FF
     - +22.5 ps, +9.1 ps
     - RL5
   * - hold slack in ``capture`` at FF
     - +7.7 ps (``lsu_st_data`` against its budget)
     - RL5

The chain map (``iris_vpu_scan_chains.txt``) is written from the final layouts
of both levels and opens with two comment lines. Each chain then has a line of
the form

.. code-block:: text

   chain 9 group 0 u_lane0 scan_in[9] scan_out[9] 1713 inverting

giving the chain, its group, the partition, its ports, its length and its
polarity, followed by its flops one to a line, indented, from ``scan_in`` to
``scan_out``. Lane flops carry their lane's instance name (``u_lane0/...``).
The scan flops have only an inverting output, so the data inverts at every
flop, and a chain of odd length delivers at ``scan_out`` the complement of the
bit shifted in at ``scan_in``.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, in islands on a regular
grid over their standard-cell rows: 14 islands of 32 cells in each lane (448)
and 28 islands of 25 cells over the top's band (700). No row point of either
level lies farther than 25 um from an island. The grids and the mix are
derived in the Iris-VPU plan (Spare cells). The spare-cell map of each level
(``views/iris_lane/iris_lane_spares.txt``, ``views/iris_vpu/iris_vpu_spares.txt``)
lists every spare with its cell, the lower-left corner of its placement in um,
its orientation and its island. No spare is taken. Once a metal-only change
has taken spares, the map written with its change file has a last column,
``state``, which reads ``taken`` or ``spare``.

Every input of a spare is tied to its island's tie-low net
(``spare_<island>_low``, driven by ``spare_<island>_tielo``), and no output has
a load. The tie-high cell (``spare_<island>_tiehi``) has its output open, for a
change that needs a constant one. The spare flops (``SDFHx1``) take their clock
from a leaf of the level's clock tree, with D, SI and SE tied low, and stand
outside the scan chains. Every spare is placed fixed, and the combinational
spares and the tie nets are marked do-not-touch.

.. figure:: images/iris_lane_spares.png
   :width: 50%

   The lane's final layout in run RL5, cells in grey, the five SRAM banks at
   the sides and the 14 spare islands marked in green (``make spare-pictures``
   also draws the top's 28).

A metal-only change takes a spare as follows.

1. Pick the nearest island that holds the cell as ``spare``, from the map, and
   name it on a ``take`` line of the change file.
2. Clear the do-not-touch mark of the spare and of its island's tie net, move
   the spare's inputs from the tie net to the nets of the fix, and connect its
   output to the new load. Every input must leave the tie net, because the
   spare-cell check fails a taken spare with an input still tied.
3. Route only the nets whose pins changed: start an incremental global route,
   destroy the wires of each touched net, end the incremental route, then run
   detailed routing and fill. The base layers stay as they are.
4. A spare flop already has its clock. Its data input, scan input and scan
   enable move off the tie net, and the change is timed in every mode.
5. Sign the level off again, with its ``[frozen]`` check keeping the base
   layers of the released layout.

A change file holds one action a line, ``take``, ``net`` (a new net),
``connect`` or ``disconnect``, and ``#`` comments. The spare check and the map
read it from the ``CHANGE`` variable of their scripts and take only the
``take`` lines, and any other line stops both. Neither level of this release
has a change.

``make spare-cells`` checks each final layout against its plan: every spare is
present, within 10 um of its island's centre, fixed, tied and unloaded, each
flop clocked from the tree and outside the chains, and every row point lies
within 25 um of a whole island. A spare that a change takes must instead be
in use, with every input on a net driven by other than its island's tie cells
and a load on its output. An island stays whole while it holds all its untaken
spares. For each cell of which the change takes a spare, every row point must
also lie within 25 um of an island that still holds an untaken spare of that
cell, and the check reports that distance.
``make spare-cells-selftest`` shows it failing on a lane with one island
removed, on a spare with one input left floating, on a spare listed as taken
but left tied, on four taken AOI21 spares that leave a row point 81 um from
the nearest untaken one, and on a change file with an unknown action. It
passes on a copy of the top in which one spare has taken over the nets of a
gate.

Hand-off views
--------------

``make views`` writes the views of both levels from their final layouts into
``build/views/iris_vpu`` and ``build/views/iris_lane``. The abstracts, the
timing views, the constraints, the chain maps and the spare-cell maps of both levels are also kept
in the repository under ``views/``, each opening with a line that names the
script that wrote it. Both levels' sign-off compares these copies with the
views just built (Liberty figures within 1% or 0.5 ps, every other file
exactly), so the committed views are those of the signed-off layouts.
``make views-commit`` copies a new build into ``views/``. The netlists, the
extraction and the GDS are build products and are not committed. The release
record gives the checksum of each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``iris_vpu.gds``
     - layout, with the lanes' layouts merged
   * - ``iris_vpu.lef``
     - abstract: outline, pins and blockages
   * - ``iris_vpu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner each, from the extracted layout
   * - ``iris_vpu.v``
     - netlist, the lanes as instances of ``iris_lane``
   * - ``iris_vpu.spef``
     - extraction of the top's own wires
   * - ``iris_vpu_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``, and alike for
       ``shift`` and ``capture``
     - constraints of each mode, one file for each corner
   * - ``iris_vpu_rcx.spef``
     - extraction with the kit's via resistances, on which the registers of
       the SDCs were picked (build product only)
   * - ``iris_vpu_scan_chains.txt``
     - chain map of the whole block
   * - ``iris_vpu_spares.txt``
     - spare-cell map: instance, cell, place and island

The lane's folder holds the same views of ``iris_lane``, which the top's
netlist and extraction need for flat analysis. ``make views-check`` checks each view
once as integration would use it: the top timed on the lane's Liberty agrees
with flat timing within 6 ps in every clock group (setup at SS, hold at FF),
every clock-to-output arc falls from SS to FF, both abstracts' pins and supply
pins match the routed layouts, and the chain map matches both netlists and
the shift simulation. Both timing sessions read the view SDC of their corner,
so both count every budget from the same register, and on the views of run RL5 the
largest difference was -1.2 ps (setup out of the lanes at SS). With the
helper-based constraints it had been -5.6 ps on the ``rst_n`` paths: the
helper takes the register nearest the mean arrival of the registers that a
session sees, which on the lane's views are the top's alone and in flat
timing include the lanes', whose clocks arrive 6.1 ps earlier on average, so
the reference moved into ``u_lane6`` (run RL1 records the paths). ``make reports`` writes the
timing of each level and of the flat block in every mode at SS and FF, and the
drop of both levels, into ``build/reports``, with a short summary.

Each views folder keeps the SHA-256 of every source it was written from
(``sources.sha256``). ``make views`` writes a level's views again when the
content of one of its sources changes, and ``make views-check`` fails on views
whose sources have changed since. The views check and the reports run again
when the content of a layout, view, constraint or script that they read
changes, and not otherwise. File dates play no part.

The SRAM (``fakeram_256x64``) has a typical view only. It is timed with 10%
on-chip variation instead of 5%, and every arc or path through an SRAM, in the
lane's views and in the top's, is an estimate. The top's timing views and its
sign-off rest on the lane's views, and the flat figures rest on the lane's
netlist and extraction. The drop figures rest on the SRAMs' fixed power.

Open items
----------

The sign-off's pending list holds no item, and both levels passed their
release runs (RL5). The following are not met or rest on an estimate.

- The top's own logic is 45,037 cells after synthesis (run RL5) against its
  planned 17,000, as the Iris-VPU design review records (R15).
- Two mutants survive at each level that no port-level test can see: an
  inverted clock at one load-buffer slot's clock gate (both levels), the
  column-2 test clock select, which only shift shows (top), and the compute
  write buffer's drain pointer held still (lane), which changes only the
  order between banks that the interface leaves free. A checker bound to the
  clock gate cells catches the first, but sign-off's design check refuses a
  bind in the bench (run M4).
- The spare flops take their clock from the tree, so their clock pins
  toggle, because sign-off accepts no unclocked register.
- Every arc through an SRAM rests on the typical-only model, and the power
  and drop figures on the SRAMs' fixed power.
- The lane's equivalence check leaves 192 of 21,032 compare points, at the
  SRAM pins, the FMA's first stage and the compute write buffer's drain
  pointer and entry order, to 20,000 random cycles (run RL5).
- Hold at FF is met with margins of 7.7 to 9.1 ps: +8.9 ps at the top by
  sign-off and +9.1 ps flat in ``func`` and ``shift``, both on a scan chain hop
  between two load/store slot flops (``u_ldst.g_slot``), which every mode
  times, and +7.7 ps flat at ``lsu_st_data`` in ``capture`` (run RL5).
- The outer ``VSS`` bump pads stand 0.44 um inside the die's edges.
