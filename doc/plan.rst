Iris-VPU plan
=============

Iris-VPU is built as one top level, ``iris_vpu``, and eight copies of one
hardened lane partition, ``iris_lane`` (``u_lane0`` to ``u_lane7``). Every lane
holds a 64-bit slice of every segment of all 40 physical registers, so the
eight lanes together process one 512-bit segment a cycle, which is sixteen FP32
fused multiply-adds. The lanes run in lockstep. They receive the same issue
stream and the same load beats at the same time, and they make the same bank
decisions, so their write reports agree in every cycle.

Segment-level partial issue, the per-segment counters of pending load returns
and oldest-first selection follow Partial Instruction Execution on Long SIMD
Architectures, Section 3.

The ports, operations and ordering rules are given in the Iris-VPU interface
document. This document gives the structure behind them.

Floorplan
---------

Lane
~~~~

The lane is a portrait block, first estimated at 90 x 144 um. It is drawn with its ports on the
north edge, the short edge that faces the band. The outline follows from the
planned cell count, the five macros and a utilization of 54%. Utilization is
counted over the core with standard cells, tap cells and macros included, as
OpenROAD's floorplan and the sign-off placement figure count it.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - item
     - basis
     - area (um²)
   * - standard cells
     - 25,000 at a planned mean of 0.135 um²
     - 3,375
   * - tap and end cells
     - about 1% of the core
     - 125
   * - SRAM macros
     - five ``fakeram_256x64`` of 16.72 x 42 um
     - 3,511
   * - placed area
     -
     - 7,011
   * - core area at 54%
     -
     - 12,983

The mean cell area assumes that about a quarter of the cells are ``SDFHx1``
scan flops of 0.365 um² and that the rest average 0.058 um². At a width to
height ratio of 1 to 1.6 the core area gives 90.1 x 144.1 um, which is rounded
to 90 x 144 um (54.1%) and snapped to the site and row grid. Derived again in
the same way from the cell area of the first synthesis, with the taps that the
rows need, the outline is 100.764 x 159.840 um (1 to 1.586), which the flow
uses and run P3 places at 55.2%.

The specification's goal for the lane's outline is at most 16,500 um². It is
the placed area of the frozen design (8,551 um² at 55.0% in run LS4) at 54%
utilization, 15,835 um² of core, shaped 1 to 1.6 with the 1.08 um margins
around the core: 101.64 x 161.33 um, or 16,398 um². The outline in use has
16,106 um².

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - macro column
     - banks
     - orientation
     - extent from the south edge
   * - west
     - 0, 1, 2
     - MY
     - 0 to 126.96 um
   * - east
     - 3, 4
     - R0
     - 0 to 84.48 um

The macros stand in two columns against the long edges, stacked from the
south edge, away from the ports, with ten M4 tracks (0.48 um) between banks.
Abutted banks left the router no legal way to the upper bank's lowest pin
(``rd_out[0]``, 48 nm above its edge), as run LR1 showed. A macro has its pins on M4 along one
long edge. The west column is therefore mirrored, and every pin edge faces the
central channel, which is 56.6 um wide. The bank arbiter, operand queues,
compute write buffer, load beat buffer and write-back sit in that channel
against the pins.
The FMAs and the ALU sit between the channel and the port edge, mostly over the
column of two, and the port registers line the port edge. The 254 port pins,
``clk`` included, are on M5 two tracks apart and take about 25 um in the middle
of the north edge, with ``clk`` at the centre. The supply pins are on M6.

Top
~~~

The eight lanes stand in two rows of four, and the top's own logic fills the
band between the rows.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
   * - north (MX, ports south)
     - lane 0
     - lane 2
     - lane 4
     - lane 6
   * - south (R0, ports north)
     - lane 1
     - lane 3
     - lane 5
     - lane 7

Column ``g`` holds stagger group ``g``, and its two lanes present their port
edges and clock pins to each other across the band. Each lane is placed with a
6 um halo, which makes the channels between lanes 12 um and keeps every lane
6 um from the die edge.

The height of the band is set by the pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - west-edge pins
     - count
   * - dispatch and completion (``disp_``, ``cmpl_``)
     - 80
   * - load allocation (``lsu_alloc_``)
     - 238
   * - load data (``lsu_ld_``)
     - 587
   * - store data (``lsu_st_``)
     - 527
   * - ``clk``, ``rst_n``, ``scan_clk0`` to ``scan_clk3``
     - 6
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 82
   * - total
     - 1,520

With pins two tracks apart on M4 (0.096 um) and M6 (0.128 um), the edge holds
18.2 pins per um, and the 1,520 pins need 83.4 um. The band must also carry the
1,024 load and store data bits between its west end and the lanes. Half of the
M4 and M6 tracks, again 18.2 per um, carries them in 56 um. The pins therefore
decide, and the band is 84 um high.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - dimension
     - derivation
     - size (um)
   * - die width
     - 4 x 100.764 + 3 x 12 + 2 x 6, on the site grid
     - 451.116
   * - die height
     - 2 x 159.840 + 84.24 + 2 x 6, on the row grid
     - 416.880

The specification's goal for the top is at most 193,500 um², two rows of four
lane outlines at the lane's goal with the same channels, band and edges:
(4 x 101.64 + 3 x 12 + 2 x 6) x (2 x 161.33 + 84.24 + 2 x 6) um, or
190,416 um². The die in use has 188,061 um².

The port registers, the load path, the store queue and the load queue sit at
the west end of the band, next to the pins. The segment valid array, the buffer
with its wakeup and select, and the issue register sit in the middle of the
band between columns 1 and 2, so the issue beat reaches every lane's port
register in one cycle. The clock multiplexers sit at the west end at the height
of the clock pins. The ring node sits on the south side of the band above the
channel between columns 0 and 1, and its 20 pins are on the south edge in that
channel, on M5 and M7.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - item
     - value
     - note
   * - physical registers
     - 40
     - 6-bit tags
   * - segments per register
     - 32
     - 64 bits a lane
   * - banks per lane
     - 5
     - ``iris_sram_256x64``, register ``p`` in bank ``p mod 5`` at row
       ``(p div 5) * 32 + segment``
   * - partly issued operation buffer
     - 16 entries
     - oldest first, shared by arithmetic operations and stores
       (Partial Instruction Execution on Long SIMD Architectures, Section 3)
   * - dispatched loads awaiting allocation
     - 4
     - in dispatch order, see Buffer depths
   * - load queue
     - ``LQ_ENTRIES``, 6 to 12
     - 32 counters of 7 bits an entry, 0 to 64 returns each, see Cell counts
   * - segment valid array
     - 40 x 32
     - flops
   * - operand queue
     - 8 slots a lane
     - see Buffer depths
   * - compute write buffer
     - 24 entries a lane
     - see Buffer depths
   * - load beat buffer
     - 8 slots a lane
     - see Buffer depths
   * - store queue
     - 8 beats
     - in the top, see Buffer depths
   * - FMA latency
     - 4 cycles
     - the ALU result is delayed to match

Cell counts
~~~~~~~~~~~

The planned counts below were built up from each unit's storage before the
first synthesis. The measured counts are those of run P3 and P4 (commit
9525d32) after synthesis at the slow corner, with ``LQ_ENTRIES`` at 6.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - lane unit
     - flops
     - planned cells
     - measured cells
   * - ``lane_issue``
     - 50
     - 300
     - 45
   * - ``lane_regfile`` with the five SRAM wrappers
     - 370
     - 700
     - 2,132
   * - ``lane_compute_buffer``
     - 1,820
     - 6,000
     - 3,190
   * - ``lane_load_buffer``
     - 800
     - 1,500
     - 1,846
   * - ``lane_operand_queue``
     - 1,760
     - 5,000
     - 4,885
   * - ``lane_fma``, two instances
     - 1,400
     - 9,000
     - 9,366
   * - ``lane_alu``
     - 260
     - 1,500
     - 2,328
   * - ``lane_writeback``
     - 410
     - 1,000
     - 269
   * - arbiter and glue in ``iris_lane``
     -
     -
     - 3,134
   * - lane total
     - 6,870
     - 25,000
     - 27,195

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - top unit
     - flops
     - planned cells
     - measured cells
   * - ``iris_dispatch`` with the load records
     - 140
     - 500
     - 407
   * - ``iris_vsa``
     - 1,280
     - 3,800
     - 5,428
   * - ``iris_pib`` with wakeup and select
     - 3,530
     - 8,500
     - 16,248
   * - ``iris_lq`` at ``LQ_ENTRIES`` 6
     - 1,620
     - 2,900
     - 7,472
   * - ``iris_issue``
     - 350
     - 700
     - 3,481
   * - ``iris_ldst`` with the store queue
     - 5,400
     - 7,000
     - 8,397
   * - ``iris_cmpl``
     - 300
     - 700
     - 745
   * - ``iris_ring``
     - 130
     - 400
     - 326
   * - ``iris_clkrst`` and the wrappers
     - 10
     - 50
     - 43
   * - glue in ``iris_vpu``
     -
     -
     - 3,673
   * - top total
     - 12,760
     - 24,550
     - 46,220

At the first synthesis (run S1) the top's own logic counted 44,615 cells with
``LQ_ENTRIES`` at 6, 47,102 at 8 and 52,323 at 12, so a load-queue entry costs
about 1,250 cells. ``LQ_ENTRIES`` is 6, the legal value nearest the planned
17,000, and no function was added or removed to reach a size. The corrected
planned size of the top's own logic is 46,000 cells. The buffer of partly
issued operations, not the load queue, is the largest unit, and about one
inverter stands behind each of the 12,256 flops, because the scan flop has
only an inverted output. The requirement of about 17,000 cells is therefore
not met (design review, R15), while the size check's bar of 1.5 times the
34,000-cell ceiling holds. The lane's measured 27,195 cells are within its
50,000-cell ceiling.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - wakeup and select in the top, issue register
   * - 1
     - band transport, lane issue register, operand queue slot taken
   * - 2
     - bank arbitration, SRAM address and enable
   * - 3
     - SRAM read, word written into the operand queue slot
   * - 4
     - head slot complete, FMA and ALU operand register
   * - 5 to 8
     - FMA stages 1 to 4
   * - 9
     - SRAM write or entry into the compute write buffer, and lane write
       report register
   * - 10
     - band transport, top report register
   * - 11
     - AND across lanes, valid bit and source copies set

Issue to valid-bit set takes 12 cycles, against the bound of 14 cycles without
bank conflicts. The two spare cycles are kept for placement and would be spent
at the lane's write report register or the top's report register. A result that
waits in the compute write buffer is reported when it enters the buffer, so the
bound also holds under bank conflicts. A segment selected in cycle 0 can feed a
dependent segment selected in cycle 12.

Buffer depths
-------------

The queues between the top and the lanes are sized to their credit loops,
counted in the cycles of the pipeline above. A loop of ``n`` cycles keeps ``n``
credits in flight at one transfer a cycle. The compute write buffer is sized to
the overlap of one operation's writes with the next one's reads.

Operand queue
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - select spends an operand-queue credit
   * - 1
     - lane issue register, slot taken
   * - 4
     - slot leaves for the FMA operand register, or on ``st_`` for a store
   * - 5
     - ``crd_opq`` register
   * - 6
     - band transport, top credit register
   * - 7
     - counter incremented, credit usable by select

With seven credits in flight the queue needs 7 slots for one segment a cycle.
It has 8, and the spare slot covers the bubble of a bank conflict, in which two
sources in one bank take two read cycles.

Compute write buffer
~~~~~~~~~~~~~~~~~~~~

The banks are read for a segment in cycles 2 and 3 after its select and written
in cycle 9. An operation selected in cycles 0 to 31 writes its destination bank
in cycles 9 to 40, while the next operation reads its sources from cycle 34. If
the next operation reads that bank, the last 7 writes find it busy, and because
reads win they wait in the buffer until the bank is free of reads.

Three source banks can hold such writes at once, as in this stream.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - operation
     - reads banks
     - writes bank
   * - A
     - 0, 1, 2
     - 3
   * - B
     - 3, 0, 1
     - 4
   * - C
     - 3, 4, 0
     - 1

A's last 7 writes to bank 3 wait while B and C read it, B's last 7 writes to
bank 4 wait while C reads it, and C's last 7 writes to bank 1 wait while the
next A reads it. Up to 21 writes wait together, and the buffer has 24 entries,
the other 3 being a reserve. A full buffer makes its oldest write win over a
read, which costs a cycle of issue, and the reserve keeps this stream short of
that point.

Load beat buffer
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - beat taken into the west input register, credit spent
   * - 1
     - read-modify-write flag, slices and destination, band launch register
   * - 2
     - band transport, lane port register
   * - 3
     - slot in the load beat buffer, bank arbitration
   * - 4
     - bank write, slot freed
   * - 5
     - ``crd_ld`` register
   * - 6
     - band transport, top credit counter and ``lsu_ld_ready`` register
   * - 7
     - next beat taken on the returned credit

The top's credit counter is loaded directly from the band and sets the
``lsu_ld_ready`` register in the same cycle. A separate credit register there
would lengthen the loop to 8 and leave no spare slot. Seven beats are in
flight, and the buffer has 8 slots, one spare for a bank that is busy when a
beat arrives. Because a read-modify-write takes two bank cycles, a stream of
partial beats runs at half rate, held back by the credits.

Store queue
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - select spends a store-queue credit with its operand-queue credit
   * - 3
     - SRAM read of the store's source
   * - 4
     - slot leaves the operand queue
   * - 5
     - ``st_`` register
   * - 6
     - band transport, beat written into the top's store queue
   * - 7
     - ``lsu_st_valid`` high, beat taken
   * - 8
     - credit usable by select

The queue's head is the ``lsu_st_`` output register, and a beat written into an
empty queue goes straight into it. With eight credits in flight the queue holds
8 beats. Stores run at one beat a cycle only while ``lsu_st_ready`` stays high.
When the load/store unit holds back, the queue fills and select stops issuing
store segments.

Dispatched loads
~~~~~~~~~~~~~~~~

A dispatched load waits in a record for its allocation, in dispatch order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - load taken on the dispatch link, west input register
   * - 1
     - decode, record written, destination row cleared
   * - 2
     - ``lsu_alloc_ready`` register high, allocation taken
   * - 3
     - allocation register, record freed, ``disp_ready`` counts the free record
   * - 4
     - ``disp_ready`` high, next load taken into the record

Four records let a load be dispatched every cycle while the load/store unit
allocates each at the first chance. A later allocation holds dispatch back
through ``disp_ready``.

Lane ports
----------

Every lane input is registered at the lane's port, and every output comes
from a register. All are on the lane's ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock in ``func``, the group's test clock in ``shift`` and ``capture``
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``iss_valid``
     - in
     - 1
     - one segment issued
   * - ``iss_entry``
     - in
     - 4
     - buffer entry of the operation, returned in reports
   * - ``iss_kind``
     - in
     - 2
     - 0 floating point, 1 integer, 3 store
   * - ``iss_func``
     - in
     - 4
     - function, as in the operation field map
   * - ``iss_elem64``
     - in
     - 1
     - 64-bit integer elements
   * - ``iss_src_used``
     - in
     - 3
     - which of src0, src1, src2 are read
   * - ``iss_src0``, ``iss_src1``, ``iss_src2``
     - in
     - 6 each
     - source registers
   * - ``iss_dst``
     - in
     - 6
     - destination register
   * - ``iss_seg``
     - in
     - 5
     - segment
   * - ``ld_valid``
     - in
     - 1
     - one load return slice
   * - ``ld_lqid``
     - in
     - 4
     - load-queue entry, returned in the report
   * - ``ld_dst``
     - in
     - 6
     - destination register
   * - ``ld_seg``
     - in
     - 5
     - segment
   * - ``ld_rmw``
     - in
     - 1
     - read-modify-write, decided by the top from the whole 64-bit mask
   * - ``ld_mask``
     - in
     - 8
     - this lane's byte mask
   * - ``ld_data``
     - in
     - 64
     - this lane's slice of the return
   * - ``cfg_rm``
     - in
     - 2
     - rounding mode
   * - ``wb_cmp_valid``
     - out
     - 1
     - a result has been written or has entered the compute write buffer
   * - ``wb_cmp_entry``, ``wb_cmp_dst``, ``wb_cmp_seg``
     - out
     - 4, 6, 5
     - what the result was for
   * - ``wb_cmp_flags``
     - out
     - 5
     - OR of the two FMAs' flags for that segment
   * - ``wb_ld_valid``
     - out
     - 1
     - a load slice has been written into its bank
   * - ``wb_ld_lqid``, ``wb_ld_seg``
     - out
     - 4, 5
     - what the load write was for
   * - ``crd_opq``
     - out
     - 1
     - one operand queue slot freed
   * - ``crd_ld``
     - out
     - 1
     - one load beat buffer slot freed
   * - ``st_valid``
     - out
     - 1
     - one store slice
   * - ``st_entry``, ``st_seg``
     - out
     - 4, 5
     - buffer entry and segment of the store slice
   * - ``st_data``
     - out
     - 64
     - the slice
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the lane's four chains

Lane rules
----------

* The operand queue slot is taken in order when the issue beat is registered.
  The arbiter reads the pending sources of the slots, oldest first, one access
  per bank and cycle. The head slot leaves for the FMAs or the ALU once all its
  words are present, and a store slot leaves on ``st_``. ``crd_opq`` pulses
  once for each slot that leaves.
* Reads of a bank win over writes, unless the compute write buffer or the load
  beat buffer is full, or the load beat buffer's oldest beat has waited 15
  cycles, in which case that buffer's oldest write for the bank wins. A result
  in the compute write buffer that such a beat waits for is written first.
* Writes to one bank from the compute write buffer leave in the order in which
  they arrived. A new result goes straight into its bank only when the buffer
  holds nothing for that bank and the bank is not read in that cycle.
* A load write (or the read of a read-modify-write) to a row waits while the
  compute write buffer holds an entry for that row. A read-modify-write of a
  row finishes before the next load access to that row begins.
* Reads of a row held in the compute write buffer take the youngest entry for
  that row.
* A result is reported in the cycle after it is written or enters the buffer.

Clocks
------

``clk`` and the four test clocks enter on the west edge within the band. Five
clock multiplexers (``iris_clock_mux``) sit together at the root, one for the
top's own flops and one for each column, and each drives a balanced branch of
its own. A column's branch runs along the band to the clock pins of its two
lanes, which face each other across the band. The top's branch covers the flops
in the band.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - root
     - ``func``
     - ``shift``
     - ``capture``
     - clocks
   * - top
     - ``clk``
     - ``scan_clk0``
     - ``scan_clk0``
     - the top's own flops
   * - column ``g``
     - ``clk``
     - ``scan_clk<g>``
     - ``scan_clk0``
     - lanes ``2g`` and ``2g+1``

The mode is ``func`` while ``test_mode`` is low, ``shift`` while ``test_mode``
and ``scan_en`` are high, and ``capture`` while ``test_mode`` is high and
``scan_en`` low. Each root selects on ``scan_en`` first and on ``test_mode``
second. The top's root and column 0's root keep both levels with ``scan_clk0``
on both test inputs, which gives all five roots the same delay. Every group
captures on ``scan_clk0`` through the branches that carry ``clk``, so the skew
between the top and a lane in ``capture`` is the tree's own and the tester's
skew between channels does not enter.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clock budget
     - value
   * - block pin to a lane's clock pin
     - 300 ps
   * - lane clock pin to flop, from the lane's abstract
     - 250 ps
   * - block pin to any flop
     - 550 ps (limit 600 ps)
   * - skew over all flops of the block, measured flat
     - 100 ps
   * - spread of test-clock arrivals at the flops
     - 0.5 ns

The lane's internal insertion delay is taken from its abstract and balanced into
the top's branches. The 50 ps left under the limit covers the difference
between the abstract and the lane's routed tree.

In ``shift`` the tester drives group ``g``'s clock high for 1.25 ns from
2.5 ``g`` ns in the 10 ns period, which puts neighbouring groups 2.5 ns apart
at the pins, group 3 to the next period's group 0 included, and leaves all four
test clocks low for 1.25 ns before each rising edge. As long as every test-clock arrival at
the flops lies within the 0.5 ns window, the groups stay at least 2.0 ns apart
at the flops. Since the shift branches are the functional ones, the window is
the functional skew plus the spread between the test-clock pins and the roots.
Because ``scan_en`` changes only while all four test clocks are low, a root
switches between ``scan_clk<g>`` and ``scan_clk0`` without a glitch.

The scan ports of groups 1 to 3 reach no register of the top outside the
lanes, so the top has no mean arrival for their clocks. Their budgets in
``shift`` count from the clock pin of the group's first lane instead. That pin
is earlier than the mean arrival at the lanes' registers by the lane's own
tree, so the window is the specification's or tighter, and the hold padding on
these ports covers the lane's tree alone.

``ring_clk`` enters on the south edge and clocks the ring node only, through a
sixth multiplexer beside the node that selects ``scan_clk0`` in test mode. The
ring node is part of group 0.

Resets and crossings
--------------------

Each reset pin passes through a two-flop synchronizer (``iris_sync``) on its
own domain's clock in ``iris_clkrst``. Every flop uses a synchronous reset,
because the ASAP7 scan flop has no asynchronous one. The core domain's
synchronized reset resets the top's own flops and is registered once more for
the lanes, which register it again at their ``rst`` port. A reset pulse must
last at least two cycles of the domain's own clock, so that one clock edge is
sure to sample it cleanly.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``clk`` edge
     - after ``rst_n`` falls
   * - 1
     - first synchronizer flop samples the pin (edge 2 if it goes metastable)
   * - 2
     - synchronized reset asserted
   * - 3
     - the top's flops reset, every ready and valid output low, lane reset
       register set
   * - 4
     - the lanes' ``rst`` port registers set
   * - 5
     - the lanes' flops reset

On release the synchronizer lets go at the second edge, and a three-flop
shift register holds the reset for three edges more, so the top leaves reset
after the fifth edge that follows the rise of ``rst_n`` and the lanes two edges
later. The hold gives every flop a reset of at least four cycles, whatever the
pulse at the pin. Nothing reaches a lane before it leaves reset, because
dispatch stays closed after a core reset until the configuration has been
applied. The ring reset takes the same steps on ``ring_clk``, so the ring hop
takes beats from the seventh edge after ``ring_rst_n`` rises, which leaves one
edge for the asynchronous release. In test mode the ring reset is taken
straight from ``ring_rst_n``. The core reset there is the pin or the
synchronizer or the hold, so the pin asserts it at once, the synchronizer and
hold stretch it as in functional mode, and in capture it depends on the scan
state of those flops.

.. list-table::
   :header-rows: 1
   :widths: 26 16 28 30

   * - crossing
     - direction
     - method
     - data
   * - core reset indication
     - core to ring
     - four-phase request and acknowledge
     - none
   * - ring reset indication
     - ring to core
     - four-phase request and acknowledge
     - none
   * - configuration
     - ring to core
     - toggle with held data
     - rounding mode, 2 bits
   * - status
     - core to ring
     - toggle with held data
     - applied flag, completion count and flags, 22 bits

Every request, acknowledge and toggle crosses through an ``iris_sync``. The
sender loads a hold register only while its toggle equals the returned
acknowledge, and the receiver takes the held data only after it has seen the
toggle change. Held data is therefore stable whenever it is sampled. Each path
from a hold register to its receiving register is constrained to one period of
the receiving clock, with a data-path-only maximum delay, which lets the data
settle before the synchronized toggle arrives.

A domain's reset sets its reset indication, a request flop that stays set after
the reset ends until the other domain's acknowledge is seen. The other domain
sets its acknowledge to the synchronized request, and while the request is high
it holds its own end of both data crossings at their reset values. The request
then falls, and the acknowledge follows it. No configuration or status transfer
starts, and none is taken, while a request or an acknowledge is high in either
direction. A reset of the minimum length is therefore always seen by the other
domain, and a second reset during the handshake finds the far end already
cleared.

The ring side sends its configuration after a write to ``CONFIG`` and again
after every reset handshake, of either domain, has completed. After any reset
the core therefore receives the whole configuration again. A write that arrives
while a transfer is still unacknowledged is sent when that transfer ends. On
the core side a toggle change marks the configuration pending, which clears the
applied flag and holds ``disp_ready`` low. Once every dispatched operation has
completed (the buffer, the load records and the load queue are empty), the core
takes the held data into its configuration register, sets the applied flag and
returns the toggle. After a core reset the applied flag is clear, and
``disp_ready`` stays low until a configuration has been applied. The new
rounding mode reaches the lanes' ``cfg_rm`` port register two cycles after it
is applied, before any operation dispatched after it can reach an FMA.

The core copies the applied flag, the completion count and the flags into the
status hold register and sends them whenever the previous copy has been
acknowledged. A copy makes the round trip in about four ``ring_clk`` cycles,
well inside the 32 cycles of the Iris-VPU interface, Configuration ring.

Power
-----

The lanes carry their grid on M1 and M2 rails with M5 and M6 straps, and
present their supply pins on M6. The top routes signals up to M7, runs M7
straps over everything, and is fed by an M8 and M9 mesh from bumps on a 50 um
pitch over the outline, with the VDD and VSS bumps offset by 25 um in both
directions. VSS and VDD each have nine columns of bumps, VSS nine rows and VDD
eight.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - layer
     - width
     - pitch per rail
     - role
   * - M7
     - 0.544 um
     - 5.4 um
     - crosses every lane supply pin and the band's M6 straps
   * - M8
     - 2.0 um
     - 6.0 um
     - feeds the M7 straps, at the layer's largest width
   * - M9
     - 5 x 2.0 um, 3 um apart
     - 50.0 um per group
     - one group under each line of bumps, 14 um across

The DRC deck allows M8 and M9 at most 2 um wide (M8.W.5, M9.W.5) and wants
such straps 1 um apart (M8.S.8, M9.S.8), and the technology LEF gives no
maximum width, so the floorplan check holds every supply wire to these rules.
A bump is a 16 um pad, and five straps at the smallest legal pitch of 3 um fit
under it. The group's size follows from the bump current and the top's share of
the drop. At 1.25 times the functional peak the block draws 302.5 mW, or 480 mA
on each rail, so a VDD bump carries 6.7 mA and a VSS bump 5.9 mA. Each strap
of a group carries a fifth of it, 1.3 mA, and feeds the M8 straps that it
crosses along the 50 um to the next bump of its line. Fed from both ends and
drawn evenly, a strap loses I x R / 8 at mid-span. At 0.4 ohm a square, the
M9 sheet resistance of sign-off's drop analysis, a 2 um strap has 10 ohm over 50 um, which gives 1.7 mV, about a
quarter of the top's 6.3 mV share, and leaves the rest to M8 and M7. Three straps
would take 2.8 mV, and one 16 um strap, which the deck forbids, 1.0 mV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - static IR drop, per rail
     - share
     - at 0.63 V
   * - bumps to the lane pins and the top's cells
     - 1.0%
     - 6.3 mV
   * - lane pins to the lane's cells
     - 2.0%
     - 12.6 mV
   * - total
     - 3.0%
     - 18.9 mV

The lane takes the larger share because its current flows through the thin M1
and M2 rails, while the top's path from the bumps to the lane pins is on the
thick upper layers. Both modes are analysed at the slow corner at 1.25 times
their peak power. The functional peak is back-to-back FMAs in every lane with
every SRAM at 3 mW, and the shift peak is every chain shifting random data with
every SRAM at 0.3 mW. The SRAM model is typical only, so IR and timing figures
that rest on it are estimates.

Test
----

Full scan uses mux-D flops (``SDFH``). They have only a QN output, so the data
inverts at every flop of a chain, and the chain map records each chain's
polarity.
Clock gates (``iris_clock_gate``) are scanned through their enable flops, and
their test enables follow ``scan_en``, which keeps every gated clock running
during shift.

The top's flops form 8 chains on scan ports 0 to 7, and each lane forms 4
chains on ports ``8+4i`` to ``11+4i``. The chains are stitched by location
inside their own partition, and no chain crosses a partition or a stagger group,
so no shift path crosses between groups. Every lane input is registered at the
lane's port, and no path from another group reaches an SRAM pin or a clock-gate
enable without a register. Each chain's last flop is ANDed with ``scan_en`` at
the west edge of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition
     - chains
     - flops, planned
     - chain length, planned
   * - top
     - 8
     - 13,300
     - 1,660
   * - each lane
     - 4
     - 6,870
     - 1,720

At the planned lengths one load of the chains takes about 1,720 shift cycles,
17 us at 100 MHz.

Spare cells
-----------

Both levels carry spare cells for metal-only logic changes. They stand in
islands on a regular grid over the standard-cell rows, so that a fix finds a
spare within 25 um of any gate. Each island is a cluster about 7 um wide over three to four
rows, with one tie-low and one tie-high cell of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - level
     - grid
     - islands
     - spares
     - farthest row point from an island
   * - lane
     - 32 um by 32 um, from x 1.08 and y 17.08
     - 14
     - 448
     - 22.6 um
   * - top
     - 32.07 um by 35.91 um over the band
     - 28
     - 700
     - 24.0 um

In the lane a 32 um grid is the widest square grid whose farthest row point
stays within 25 um once the grid points that fall on a bank are dropped. The
points over the two lower right banks are dropped, and the one at x 97.08, y
81.08 moves north to the first row above the bank's halo (y 88.0). The top's
rows fill only the band, 71.8 um high, so two rows of islands at a quarter and
three quarters of its height leave at most 18 um to the band's edges, and 14
columns then keep every point within 24 um. A coarser top grid of 13 columns
would reach 24.8 um, too close to the bound for cells that sit off the
island's centre.

The mix follows the cells that each level's final netlist uses most, all in
RVT, the flavour of most of the logic, so that the spares add little leakage
and none to the SLVT share. The library has no 2:1 multiplexer, so AO22 with
an inverter on the select stands in for one. The flops are ``SDFHx1``, the
level's register cell, with D, SI and SE tied low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - cell
     - each lane island
     - each top island
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each
   * - ``INVx1``, ``INVx2``
     - 3, 2
     - 2, 1
   * - ``BUFx2``, ``BUFx4``
     - 3, 2
     - 2, 2
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 2 each
     - 2 each
   * - ``OR2x2``
     - 2
     - 1
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
   * - ``XOR2x2``
     - 2
     - 1
   * - ``AO22x1``
     - 2
     - 2
   * - ``AO21x1``
     - 2
     - none
   * - ``SDFHx1``
     - 2
     - 2
   * - all
     - 32
     - 25

Every input of a spare is tied to its island's tie-low net and no output has a
load, so no spare output switches. The flops' clocks are the one exception.
They hang on the net that clocks most of the level's registers and become
leaves of its clock tree, because the timer counts a flop whose clock is tied,
or gated off by a tied clock gate, as unclocked, and sign-off's timing checks
accept no unclocked register. Their clock pins therefore toggle, 28 flops in a
lane and 56 at the top, while their data never changes. The spares are placed
and fixed before global placement (instances ``spare_<island>_<n>``,
``spare_<island>_tielo`` and ``_tiehi``). Repair and buffer removal leave the
combinational spares and the tie nets alone because both are marked
do-not-touch. The flops carry no such mark, because the clock tree builder
stops on a marked flop, and their fixed placement keeps them in their islands.
The chain stitcher skips every ``spare_`` flop.

Verification
------------

The Iris-VPU interface, this plan and a SystemVerilog reference model come
before the RTL. The reference model works at the block's ports. From the
dispatched operations, allocations and load returns it predicts every
completion with its flags, every store beat and every register's contents, and
it accepts any order that the interface leaves free.

The self-checking top-level testbench is written from the specification by
someone other than the RTL's author, and it checks the block against the
reference model in every run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - case
   * - ``workload``
     - sustained back-to-back full-length FMAs with sources and destination in
       four banks, including the three-operation stream above and dependent
       pairs. It prints ``FIGURE op_cycles N``, the mean spacing of
       completions, with a limit of 32, and gives the activity for power.
   * - ``loads``
     - returns with single-byte masks, unaligned returns split across lanes,
       back-to-back returns to one row
   * - ``load_early``
     - a load and a dependent FMA dispatched long before the allocation, and
       zero-count segments with a consumer waiting
   * - ``stress``
     - load beats into busy banks with ``lsu_ld_ready`` low, a full compute
       write buffer, a freed register reloaded while old results wait
   * - ``completion``
     - one-segment operations and loads finishing together
   * - ``reset_core``
     - core reset alone in mid-traffic, after odd and even numbers of
       configuration writes, with short pulses at several phases of
       ``ring_clk``
   * - ``reset_ring``
     - ring reset alone in mid-traffic, after odd and even numbers of
       configuration writes
   * - ``fp``
     - mixed floating-point traffic in all four rounding modes, with exact
       data where single elements decide the flags
   * - ``int``
     - mixed integer traffic on 32-bit and 64-bit elements
   * - ``ring``
     - every ring address read and written, packets passed on, and the
       status registers
   * - ``cases``
     - directed cases swept over their delays: a copy at a load event, loads
       behind and over buffered results, a consumer at its allocation or set
       event, a second result behind the first, back-to-back dispatch and two
       load events together
   * - ``banks``
     - sources sharing a bank, reads against a buffered write, loads into a
       busy bank, trains that read one bank twice a segment, whose
       completions must come two cycles a segment apart, and a load into a
       bank that nothing reads beside a stream that keeps the bank below it
       buffered, which must complete within the interface's limit for
       buffered results

Every reset run makes an access in the first cycle after the reset ends. The
project's own scripts add a shift simulation through all 40 chains with
staggered edges, a four-state simulation in which no control output is unknown
after reset, flat timing of the whole block in every mode at both corners, and
the checks of insertion delay, skew, group edge spacing, SLVT share,
utilization and the IR drop of both levels added together.

Protocol models
~~~~~~~~~~~~~~~

The segment-validity protocol and the wakeup and select pipeline were
model-checked in Murphi before the RTL of the buffer, the valid array and the
load queue was written (``make model``, outside CI).

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - model
     - size
     - states
     - time
   * - protocol, as messages
     - 2 registers of 2 segments, 2 lanes with byte masks, 1 buffer entry,
       2 loads awaiting allocation, 1 load-queue entry, 0 to 2 returns a
       segment, a 2-entry compute write buffer, every register in one bank
     - 3,718,434
     - 161 s
   * - select pipeline, cycle by cycle
     - 3 registers of 2 segments, 2 entries with 2 sources, 2 loads
       awaiting allocation, 1 load-queue entry, 0 to 2 returns a segment,
       2 credits, report latency 2 cycles in place of 12
     - 162,020
     - 44 s

The protocol model checks that every operand and store read returns the value
of its producer in program order, that no valid bit is set before the data is
readable, that source copies follow the valid array, that counters never
underflow and that every operation completes. It leaves out the second and
third sources, timing, flags and resets, and its queues are one deep, because
two buffer entries ran past ten minutes. The select model checks that a ready
segment is never missed, that no segment issues twice or before its sources
are valid, and that each operation completes once. It leaves out stores, data
and banks.

The models settled these rules, which the RTL follows:

* Dispatch clears the destination row in the dispatch cycle, all 32 segments
  for a load and segments 0 to ``seg_last`` for an arithmetic operation.
  Nothing is cleared at allocation.
* A new entry's source copies are the valid array before the edge ORed with
  every set event of that edge: the compute event, the load event and the row
  mask of an allocation.
* In a lane, a load write, or the read of a read-modify-write, waits while the
  compute write buffer holds its row. A result goes straight into its bank
  only when the buffer holds nothing for that bank, and reads of a buffered
  row take the youngest entry.
* A set event on a segment that is already valid is an error, checked by an
  assertion.
* Buffer and load-queue entries are freed only when their completion is sent.
  When a completion frees an entry on the edge at which a dispatch takes it,
  the allocation wins.
* Select reads only the source copies, and takes the oldest entry with any
  ready segment.
* ``disp_ready`` needs a free buffer entry and a free load record whatever the
  next operation is, so a dependent operation can be dispatched while a load
  waits for its allocation only if more than one load record exists.

Every counterexample came from a fault planted in a scratch copy, and each is
a testbench case: a same-cycle set event at allocation, an old result in the
compute write buffer when its register is loaded again, a load with its
consumer dispatched before the allocation, and a result written past a
buffered one.

Lane port budgets
-----------------

A band path runs from a register in the top to a boundary register in the lane,
or back, in one cycle of 1,176 ps, less the 35 ps of setup uncertainty. The
lane's part of that cycle is short, because every input is registered at the
port and every output comes from a register beside it: an input buffer, a few
microns of wire and the setup time, or the clock-to-output time and an output
buffer, about 100 ps at the slow corner. The top's part holds the clock-to-output
time of its issue or report register and a buffered wire along the band to the
farthest lane, up to about 250 um, about 300 ps at the slow corner. The lane is
given 25% of the period and the top 75%, so that the larger margin stays where
the wires are longest and least known.

Delays count from the mean clock arrival at the lane's registers. Every minimum
delay is 0. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output
drives 10 fF. In ``shift`` and ``capture`` the lane takes the tester's budgets
of the top, against its own 10 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - ``func``
     - ``shift``, ``capture``
     - lane's part in ``func``
   * - ``iss_*``, ``ld_*``, ``rst``, ``cfg_rm`` (inputs)
     - 882 ps
     - 3.0 ns
     - 294 ps
   * - ``wb_*``, ``crd_*``, ``st_*`` (outputs)
     - 882 ps
     - 3.0 ns
     - 294 ps
   * - ``scan_in``, ``scan_out``
     - 353 ps (30%)
     - 3.0 ns (30%)
     - 823 ps
   * - ``scan_en``
     - held at 0
     - held at 1 in ``shift``, 3.0 ns in ``capture``
     - none
   * - ``test_mode``
     - held at 0
     - held at 1
     - none

``scan_en`` is timed in ``capture`` like the other inputs, since it reaches
every scan flop and clock gate, and the column test clock multiplexers that it
selects are held on ``scan_clk0`` by case analysis instead of the port. It
changes only in a period in which groups 1 to 3 do not pulse, so every group's
next edge comes at least 10 ns after the start of that period, and the capture
relation covers its rise before shift as well as its fall before capture. The
lane times it in both test modes against its own clock.

Project checks
--------------

Sign-off times each level alone, the top by the lane's abstract, so the
project's own checks measure the targets that need the whole block.
Each prints one table, and it fails when a row misses its limit or when an
input can't be read.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - make target
     - measure
     - limit
   * - ``flat-timing``
     - setup and hold of the whole block in ``func``, ``shift`` and
       ``capture`` at SS and FF, and in ``capture`` hold on the paths from the
       top's registers to the lanes' and back
     - worst slack of every row at least 0
   * - ``clock-check``
     - in ``func`` at SS, the latest clock arrival at any flop after the edge
       at ``clk`` (insertion delay) and the latest less the earliest arrival
       over all flops of the block (skew)
     - 600 ps and 100 ps
   * - ``clock-check``
     - in ``shift`` at SS and FF, the time from the latest edge of each group
       at its flops to the earliest edge of the next group, and shift hold
     - 2.0 ns, and worst hold slack at least 0
   * - ``slvt-share``
     - SLVT standard cells among all standard cells of the lane, of the top's
       own logic and of the block with its eight lanes
     - 35%
   * - ``ir-drop``
     - static drop of each rail at SS at 1.25 times the peak power of
       ``func`` and of ``shift``, for each level and added across levels
     - 1% top, 2% lane, 3% added
   * - ``utilization``
     - outline, die area and utilization of each level's final layout
     - none, recorded for the outline goal

The drop analysis runs the router's static power-grid solver on each level's
final database. The lane is fed at its M6 supply pins, the top at the bump
footprints of the sign-off configuration. The functional peak takes the flop
toggle rates of the 32-cycle window of the ``workload`` run's FMA stream that
toggles the most flops, measured per unit from a dump of every register
(``make ir-activity``, which writes the committed table of rates), at
850 MHz. The shift peak toggles every flop and input with probability 0.5 in
each 10 ns test cycle. The logic takes its activity from the flops through the
cells' functions, without glitches. Each SRAM is set to its mode's fixed power.
The grid is linear and every cell draws a fixed current, so each figure is
solved at the peak and then scaled by 1.25. At the top the lanes draw no power
of their own. Instead, the current that the lane's session measures flowing
into the lane at each point of its M6 pins is drawn at the same point of every
lane instance, so that the top's drop ends at the lane pins and the lane's own
drop adds to it. The lane's M5 straps, a parallel path under its pins, are left
out of the top's solve, which makes the top's figure a little pessimistic.

The utilization counts logic cells, taps and macros over the core area. Fill
and decap cells are left out.

The timing checks link the top's netlist with all eight lanes on the lane's
netlist and read each level's parasitics, the lane's once for every instance.
A level is read at its final stage, with the extraction of the router, once
that exists. Before that, its netlist is written from the placed database and
its wires are estimated from the placement. ``FLAT_STAGE=place``, ``cts`` or
``final`` selects the stage of both levels, where ``cts`` reads the clock tree
database in the same way, and the table names the source of each level. The
checks only read these files and never start a stage of the flow.

Every session loads one corner and one mode's constraints, which carry the 5%
derates, and the SRAM's typical-only view gets 10%. Figures that pass through
the SRAMs are therefore estimates. A cell without a timing view fails the
session unless it is a tap, filler or decap, and so does a net without
parasitics unless a tie cell drives it or it has no load.

Clocks are propagated when both levels are read from ``cts`` or ``final``.
With ideal clocks every arrival is 0, so the clock check reports that it
measured ideal clocks and fails. ``IDEAL_CLOCKS=accept`` lifts that failure and
serves only to test the check itself.

Arrivals are taken at the clock pins of flops, after the source edge of their
clock. SRAM clock pins and clock gates are not sinks of the tree and are left
out, and so are the ring node's flops, which are on ``ring_clk``. Insertion
delay and skew use the late arrival with its derate. For shift, group ``g`` is
the top with lanes 0 and 1 for ``g`` = 0, and lanes ``2g`` and ``2g+1``
otherwise, and every flop must be reached by its own group's clock alone. The
spacing from group ``g`` to the next group is the next group's source offset
plus its earliest arrival, less group ``g``'s offset and its latest arrival,
with group 3 followed by group 0 of the next period. Because the offsets are
2.5 ns apart, a spacing of 2.0 ns allows 0.5 ns between one group's latest
arrival and the next group's earliest.

The SLVT share counts the cells of the final netlist of each level, or of the
placed netlist while there is none. SRAMs, lane instances, taps, fillers and
decaps are not counted.

RTL freeze
----------

The RTL of both levels is frozen at commit 1c85c84, after the first full pass
of both levels to GDS and through their sign-off. A later change to the RTL
needs a reason from a sign-off or project report, a review item or a failing
test, and names it in its commit message. The bench, the constraints and the
flow can still change.
