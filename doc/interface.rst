Iris-VPU interface
==================

Iris-VPU executes long-vector operations for one core. A vector register holds
16 kbit in 32 segments of 512 bits. The core dispatches decoded operations in
program order over the dispatch link. The block issues an operation one segment
at a time, as soon as that segment is valid in all of its sources, and reports
each operation on the completion link when all of its segments are finished.
Loads and stores are dispatched like other operations, and their data moves
over the load/store unit's links. A configuration ring on its own clock sets the
rounding mode and reads status.

This document states what is seen at the ports and in the ring registers. The
plan gives the structure, pipeline and sizes behind it.

Conventions
-----------

Every functional port is sampled or driven on the rising edge of ``clk``,
except the ring ports, which use ``ring_clk``. A transfer on a valid/ready link
takes place in a cycle in which both valid and ready are high. A sender keeps
valid and the payload unchanged until the transfer, and may raise valid
regardless of ready. Every ready and valid output of the block comes straight
from a register.

Element and byte order follow the segment: byte ``k`` of a segment is bits
``8k+7:8k`` of a 512-bit data port and is covered by mask bit ``k``. A segment
holds sixteen FP32 elements (element ``e`` in bits ``32e+31:32e``) or eight
64-bit elements.

Ports of ``iris_vpu``
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring-domain reset, active low, asynchronous at the pin
   * - ``disp_valid``
     - in
     - 1
     - an operation is offered
   * - ``disp_ready``
     - out
     - 1
     - the block takes an operation
   * - ``disp_op``
     - in
     - 64
     - decoded operation, field map below
   * - ``cmpl_valid``
     - out
     - 1
     - one operation has completed (never refused)
   * - ``cmpl_tag``
     - out
     - 8
     - tag of the completed operation
   * - ``cmpl_flags``
     - out
     - 5
     - FP32 exception flags of the operation ``{NV, DZ, OF, UF, NX}``
   * - ``lsu_alloc_valid``
     - in
     - 1
     - load allocation offered
   * - ``lsu_alloc_ready``
     - out
     - 1
     - allocation taken
   * - ``lsu_alloc_lqid``
     - out
     - 4
     - load-queue entry granted to the allocation taken in this cycle
   * - ``lsu_alloc_tag``
     - in
     - 8
     - tag of the load being allocated
   * - ``lsu_alloc_count``
     - in
     - 224
     - returns expected per segment, 7 bits each, segment ``s`` in bits ``7s+6:7s``
   * - ``lsu_ld_valid``
     - in
     - 1
     - load return offered
   * - ``lsu_ld_ready``
     - out
     - 1
     - return taken
   * - ``lsu_ld_lqid``
     - in
     - 4
     - load-queue entry of the return
   * - ``lsu_ld_seg``
     - in
     - 5
     - segment of the return
   * - ``lsu_ld_mask``
     - in
     - 64
     - bytes written by the return
   * - ``lsu_ld_data``
     - in
     - 512
     - return data, in segment byte order
   * - ``lsu_st_valid``
     - out
     - 1
     - store beat offered
   * - ``lsu_st_ready``
     - in
     - 1
     - store beat taken
   * - ``lsu_st_tag``
     - out
     - 8
     - tag of the store
   * - ``lsu_st_seg``
     - out
     - 5
     - segment of the store beat
   * - ``lsu_st_data``
     - out
     - 512
     - the segment's data
   * - ``ring_in_valid``
     - in
     - 1
     - ring beat from the previous hop
   * - ``ring_in_data``
     - in
     - 8
     - ring byte from the previous hop
   * - ``ring_out_valid``
     - out
     - 1
     - ring beat to the next hop
   * - ``ring_out_data``
     - out
     - 8
     - ring byte to the next hop
   * - ``test_mode``
     - in
     - 1
     - selects the test clocks, and lets the reset pins assert their resets at
       once (see Resets)
   * - ``scan_en``
     - in
     - 1
     - shift when high, capture when low (in test mode)
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - test clocks of stagger groups 0 to 3
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs, low while ``scan_en`` is low

Operation field map
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - ``3:0``
     - ``func``
     - function within the kind, tables below
   * - ``5:4``
     - ``kind``
     - 0 floating point, 1 integer, 2 load, 3 store
   * - ``6``
     - ``elem64``
     - 64-bit elements when set, else 32-bit, for integer operations only and
       ignored by other kinds
   * - ``7``
     - reserved
     - ignored
   * - ``12:8``
     - ``seg_last``
     - segment count minus one (1 to 32 segments)
   * - ``15:13``
     - reserved
     - ignored
   * - ``21:16``
     - ``dst``
     - destination physical register (0 to 39)
   * - ``27:22``
     - ``src0``
     - first source physical register
   * - ``33:28``
     - ``src1``
     - second source physical register
   * - ``39:34``
     - ``src2``
     - third source physical register
   * - ``55:40``
     - reserved
     - ignored
   * - ``63:56``
     - ``tag``
     - operation tag, returned on completion

Register numbers above 39 are not allowed in the fields that the operation
uses, and the others may hold any value. A load uses only ``dst`` and
``tag``; its segment
count is set by the load/store unit's counts. A store uses ``src0`` as its data
and has no destination.

Floating-point functions (``kind`` 0) work on sixteen FP32 elements a segment.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - ``func``
     - name
     - sources
     - result per element
   * - 0
     - FMADD
     - src0, src1, src2
     - ``a*b + c``
   * - 1
     - FMSUB
     - src0, src1, src2
     - ``a*b - c``
   * - 2
     - FNMSUB
     - src0, src1, src2
     - ``-(a*b) + c``
   * - 3
     - FNMADD
     - src0, src1, src2
     - ``-(a*b) - c``
   * - 4
     - FADD
     - src0, src1
     - ``a + b``, computed as ``a*1.0 + b``
   * - 5
     - FSUB
     - src0, src1
     - ``a - b``, computed as ``a*1.0 - b``
   * - 6
     - FMUL
     - src0, src1
     - ``a*b``, computed as ``a*b`` plus a zero of the sign that leaves every
       product unchanged (``-0.0``, or ``+0.0`` when rounding down)
   * - 7 to 15
     - reserved
     - none
     - ``+0.0`` and no flags

Here ``a``, ``b`` and ``c`` are the elements of src0, src1 and src2. Each
result is the IEEE 754 binary32 fused multiply-add, rounded once, with
subnormal inputs and outputs kept (no flushing). Rounding follows the
configuration register (round to nearest even, toward zero, down or up). A NaN
result is the canonical NaN ``0x7fc00000``. An exact zero sum of operands of
opposite sign is ``+0`` in every mode but round down, where it is ``-0``.

Flags follow RISC-V: NV for a signaling NaN input, for ``inf * 0`` whatever
the addend, and for the sum of opposite infinities; OF and NX on overflow; UF
when the result is tiny after rounding and inexact; NX when inexact. DZ is
never set. ``cmpl_flags`` is the OR of the flags of every element of every
segment of the operation. Integer, load and store operations complete with
flags zero.

Integer functions (``kind`` 1) work on 32-bit or 64-bit elements as
``elem64`` selects, with sources src0 (``a``) and src1 (``b``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``func``
     - name
     - result per element
   * - 0
     - ADD
     - ``a + b``, wrapping
   * - 1
     - SUB
     - ``a - b``, wrapping
   * - 2
     - AND
     - ``a & b``
   * - 3
     - OR
     - ``a | b``
   * - 4
     - XOR
     - ``a ^ b``
   * - 5
     - SLL
     - ``a`` shifted left by ``b`` modulo the element width
   * - 6
     - SRL
     - ``a`` shifted right, zero fill, by ``b`` modulo the element width
   * - 7
     - SRA
     - ``a`` shifted right, sign fill, by ``b`` modulo the element width
   * - 8
     - MIN
     - signed minimum
   * - 9
     - MAX
     - signed maximum
   * - 10
     - MINU
     - unsigned minimum
   * - 11
     - MAXU
     - unsigned maximum
   * - 12 to 15
     - reserved
     - zero, and no source is read

An arithmetic operation writes segments ``0`` to ``seg_last`` of ``dst``. The
segments beyond ``seg_last`` keep their contents and count as valid from
dispatch on.

Obligations of the core and the load/store unit
-----------------------------------------------

The block relies on the following rules. Behaviour after a breach is not
specified, and the testbench never breaks them.

* A tag is not dispatched again until its completion has been seen.
* A register is named as a destination only when no operation in flight reads
  or writes it. The core's renaming gives this, because a register is freed
  only after its last reader and its writer have completed. An operation may
  name its destination as a source, and then reads the old value.
* Loads are allocated on ``lsu_alloc`` in the order in which they were
  dispatched, each exactly once, with the load's tag.
* A segment's count is at most 64. For each allocated load, exactly
  ``count[s]`` returns arrive for segment ``s``, each with the ``lsu_alloc_lqid``
  given at its allocation. Returns of different loads and segments may arrive
  in any order and interleave.
* The core and the load/store unit are reset together with the core domain
  (``rst_n``), so that nothing belonging to an operation from before a reset is
  sent after it.

Normal operation
----------------

Dispatch
   An operation is taken when ``disp_valid`` and ``disp_ready`` are high.
   ``disp_ready`` is high only while the block can hold one more operation of
   any kind. An operation may be dispatched in every cycle.

Valid segments
   Each register has one valid bit per segment. Dispatch clears the bits of
   the destination, in program order, so that a later reader waits for the new
   value. An arithmetic operation marks the segments beyond ``seg_last`` of
   its destination valid at dispatch. A load marks its zero-count segments
   valid at allocation, and they keep their contents. Every other segment
   becomes valid when all eight lanes
   have written it. After a reset every segment of every register is valid and
   its contents are undefined.

Issue
   A segment of an arithmetic operation or store is issued once that segment
   is valid in every source the operation uses. Among operations with a ready
   segment, the oldest goes first and issues its lowest ready segment. A
   segment whose last source becomes valid in one cycle can issue in the next.

Loads
   A load allocation is taken when ``lsu_alloc_valid`` and ``lsu_alloc_ready``
   are high, and ``lsu_alloc_lqid`` in that cycle names the entry granted,
   which is the lowest free one. An entry is free again from the cycle in
   which its load completes. ``lsu_alloc_ready`` is high only while a
   dispatched load waits for its allocation and an entry is free. Each return
   writes the bytes that its mask selects into the segment and leaves the
   others unchanged. The segment becomes valid when its last return has been
   written. The load completes when every segment is valid.

Stores
   A store issues its segments as they become valid. Each beat carries the
   store's tag, the segment number and the data that a program-order reading
   of the register gives. The store completes when all its segments, ``0`` to
   ``seg_last``, have been taken by the load/store unit. Beats of one store
   leave in the order in which they were issued, which need not be segment
   order.

Completion
   Each operation completes exactly once, with its tag and its flags, at most
   one a cycle. When several operations have finished, the one dispatched
   first completes first. The completion link is never refused.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two returns to one segment
     - both are written, in the order taken; bytes in both masks hold the later
       return's data. The segment becomes valid after the last of its
       ``count`` returns.
   * - a return and a compute write to one bank
     - both are written; the order between them is free, since they cannot
       name the same register.
   * - a load into a register that still has an older result waiting in a
       lane's compute write buffer
     - the older result is written first, so the load data stays. The return
       waits in the lane until then.
   * - a return and reads of its bank
     - the reads go first, but a return that heads a lane's load beat buffer
       goes ahead of them once it has waited 15 cycles. While the other
       operations only read its bank, a load therefore completes at most 200
       cycles after its last return is taken, and a load behind it is held no
       longer by it.
   * - results for several banks waiting in one lane's compute write buffer
     - the order between banks is free, within one limit. Register ``p`` lies
       in bank ``p mod 5``, and the buffer holds up to 24 results. While no
       operation in flight reads a register of a bank, fewer than eight load
       returns wait in the lane, and the return that heads the lane's load
       beat buffer has not waited 15 cycles for a buffered result of another
       bank, the lane writes one of that bank's results in at least one of
       any five consecutive cycles. Once this
       holds, and while it lasts, a result of that bank waits at most 120
       more cycles.
   * - a store reading a segment being written
     - the store waits for the segment's valid bit and reads the new value.
   * - a register freed and dispatched again as a destination
     - readers dispatched later see only the new writer's values; a reader
       dispatched earlier has completed, by the core's obligation.
   * - completions finishing together
     - the one dispatched first is sent first, the others one a cycle after.
   * - configuration written while operations run
     - dispatch stops (``disp_ready`` low) while a new configuration is
       pending. The configuration is applied once every operation in flight
       has completed, and dispatch resumes. Operations dispatched before the
       write use the old configuration, those dispatched after dispatch
       resumes the new one, and those in between either.
   * - a segment issued and its source turning valid in the same cycle
     - the issue uses the state before the edge; the newly valid segment can
       issue in the next cycle.
   * - allocation and returns of one load
     - returns can arrive in the first cycle after the allocation is taken.

Configuration ring
------------------

The ring moves one byte a cycle of ``ring_clk`` from hop to hop. The block is
one hop with one register stage: a beat taken on ``ring_in`` leaves on
``ring_out`` one cycle later, changed only as stated here. A packet is three
beats with valid high: a header, an address and a data byte. Beats are counted
from the first valid beat after the ring reset, and idle cycles between beats
are allowed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - header bit
     - meaning
   * - ``7``
     - read when set, write when clear
   * - ``6``
     - done: set by the hop that served the packet
   * - ``5:0``
     - hops to go

A hop that receives a header with done clear and hops to go zero serves the
packet: it writes the data byte into the addressed register, or replaces the
data byte with the register's value on a read, and sets done. A hop that
receives a header with done clear and hops to go above zero passes the packet
on with hops to go reduced by one. A packet with done set passes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - register
     - reset
     - content
   * - ``0x00``
     - ``CONFIG``
     - ``0x00``
     - bits ``1:0`` rounding mode: 0 nearest even, 1 toward zero, 2 down,
       3 up; bits ``7:2`` read as zero
   * - ``0x01``
     - ``STATUS``
     - ``0x00``
     - bit 0 set when the core domain has applied the current configuration,
       clear while one is pending; bits ``7:1`` zero. After a ``CONFIG``
       write, bit 0 can show the previous state for 32 ``ring_clk`` cycles,
       so poll it only after that.
   * - ``0x02``
     - ``CMPL_LO``
     - ``0x00``
     - completions since the core reset, bits ``7:0``
   * - ``0x03``
     - ``CMPL_HI``
     - ``0x00``
     - completions since the core reset, bits ``15:8``. Read ``CMPL_HI``,
       ``CMPL_LO`` and ``CMPL_HI`` again, and repeat while the two
       ``CMPL_HI`` differ.
   * - ``0x04``
     - ``FLAGS``
     - ``0x00``
     - OR of ``cmpl_flags`` since the core reset, in bits ``4:0``

Writes to addresses other than ``CONFIG`` are ignored, and reads of unused
addresses return zero. The status registers are copies, taken in the core
domain and carried across, and are at most 32 ``ring_clk`` cycles old. After
a ring reset they read zero until the first copy arrives, at most 32
``ring_clk`` cycles after ``ring_rst_n`` rises.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. A reset must
be held low for at least two cycles of its own clock, with the clock running.
No port takes a transfer while the logic behind it is in reset: every ready
and valid output is low then. Because the pin reset passes a synchronizer
first, these outputs fall by the fourth rising edge of the domain's clock after
the pin is asserted. A handshake at those four edges is void, and the other
side, which is reset by the same pin, must neither offer nor take a transfer
there, even when the pulse is shorter. The internal reset also lasts a few
cycles longer than the pin. The valid/ready ports show its end by their ready
and valid outputs. The ring has no ready. The hop takes every beat from the
seventh rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and the
previous hop must offer none from the fall of ``ring_rst_n`` until then.

Core reset alone (``rst_n``)
   Every operation in flight is dropped without completion, and the lanes are
   reset. Register contents become undefined and every segment is valid.
   ``disp_ready``, ``lsu_alloc_ready`` and ``lsu_ld_ready`` are low during the
   reset. The reset is made known to the ring domain, and held there until
   that side has seen it, however short the pulse. The ring side then sends its
   whole configuration again. ``lsu_alloc_ready`` and ``lsu_ld_ready`` may rise
   in the first cycles after the reset; ``disp_ready`` stays low until the
   configuration has arrived and been applied. The ring registers keep their
   values, and the status copies restart from zero.

Ring reset alone (``ring_rst_n``)
   The ring registers return to their reset values and ``ring_out_valid`` is
   low during the reset. The reset is made known to the core domain and held
   until seen. Dispatch stops once the core domain has seen the reset, and
   operations dispatched before then use the old configuration. The ring side
   then sends its configuration (now the reset value) again, and the core
   treats it as a new configuration: dispatch stays stopped until the
   operations in flight have completed and it has been applied. Operations in
   flight are not disturbed.

Test mode
   With ``test_mode`` high the reset pins act directly, without waiting for
   their synchronizers, and the clocks come from the test clocks. The core
   reset is still held inside after ``rst_n`` rises, by its synchronizer and
   hold on ``scan_clk0``, until the lanes, which see it two cycles after the
   top, are in reset and their last credits have arrived. A core reset of any length from one ``scan_clk0``
   cycle up, during traffic, therefore leaves every credit count right, and
   the sequence after it is the one given above for the core reset alone.

Test
----

Full scan runs in four stagger groups. Group 0 holds the top's own registers
and lanes 0 and 1, group ``g`` holds lanes ``2g`` and ``2g+1``. With
``test_mode`` high and ``scan_en`` high (shift), group ``g`` shifts on
``scan_clk<g>``. With ``scan_en`` low (capture), every group is clocked by
``scan_clk0``, so that paths between groups see only the skew of the block's
own tree. Each test clock is a pulse 1.25 ns wide, and group ``g``'s rises at
2.5 ``g`` ns of the 10 ns period (at 0 ns for all four in capture).
``scan_in`` of group ``g`` changes 0 to 3 ns after its group's rising edge,
and ``scan_en`` 0 to 3 ns after that of ``scan_clk0``, both only while all
four test clocks are low. ``scan_en`` changes only in a period in which
groups 1 to 3 do not pulse, such as the period after the last shift or the
period of the capture pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - chains
     - group
     - registers
   * - ``0`` to ``7``
     - 0
     - the top's own
   * - ``8+4i`` to ``11+4i``
     - ``i div 2``
     - lane ``i``

Each chain's output is its last register ANDed with ``scan_en``. The chain map
(each chain's group, ports, length and registers in order) is written by the
flow and shipped with the hand-off views.
