Iris-VPU design review
======================

The plan was reviewed against the requirements before design work began, and
again later for the cases R10 to R21. Each finding below was shown with a
concrete case. The plan and the specification were changed as stated, and no
requirement was eased. The last column names the testbench run (``+test=``),
assertion or script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With four operand-queue credits, select spends a credit in cycle 0 and
       gets it back in cycle 6 to 8, so a full-length FMA takes 48 to 64
       cycles against 32.
     - The operand queue has 8 slots a lane, one more than the credit loop of
       the final pipeline (Iris-VPU plan, Buffer depths).
     - ``workload`` (``FIGURE op_cycles``, limit 32)
   * - R2
     - high
     - A return with a partial mask gives one lane a read-modify-write and the
       others a plain write. That lane falls a cycle behind, the AND of the
       write reports never sees all eight, and the load never completes.
     - The top decides the read-modify-write once per beat from the whole mask
       and sends the flag to every lane. A lane with an empty slice writes
       back what it read.
     - ``loads``, lockstep assertion in the top
   * - R3
     - high
     - A load into p9 followed by an FMA reading p9. With the row cleared only
       at allocation, the FMA copies p9's old row and reads stale data.
     - Loads are dispatched in program order and clear the destination row at
       dispatch. An allocation is taken only for a dispatched load. Zero-count
       segments are set by a row-mask event that buffer entries follow.
     - ``load_early``, protocol model
   * - R4
     - medium
     - With writes ahead of reads, an operation that reads the bank the
       previous one writes loses 6 to 9 cycles.
     - Reads go first. Displaced results wait in a compute write buffer,
       reported on entry and forwarded to reads of the same row.
     - ``workload``
   * - R5
     - high
     - Load beats sent to the lanes without flow control are overwritten when
       their bank is busy, and the load never completes.
     - A load beat buffer in each lane with a credit to the top, which holds
       ``lsu_ld_ready`` low when the lanes are out of credits.
     - ``loads``, ``stress``
   * - R6
     - high
     - One-segment loads and FMAs finish about two a cycle and completions
       leave one a cycle, so a completion queue overflows and loses a tag.
     - Buffer and load-queue entries are held until their completion is sent.
       ``disp_ready`` and ``lsu_alloc_ready`` hold the sources back.
     - ``completion``
   * - R7
     - medium
     - A reset of one domain leaves the toggle handshake of the ring crossing
       out of step, so the core loads defaults or keeps an old value.
     - Either reset clears the handshake state at both ends, and the ring side
       then sends its whole configuration again. The outcome of each reset
       alone is specified.
     - ``reset_core``, ``reset_ring``
   * - R8
     - medium
     - Test clocks that enter at column multiplexers skip the trunk, so about
       1,600 paths between the top and the lanes see up to 0.5 ns of skew in
       capture.
     - Five clock multiplexers at the root, each driving its own balanced
       branch.
     - flat timing in ``capture`` at SS and FF
   * - R9
     - medium
     - The top's stated structures hold about 8,900 flops, so its own logic
       lands well above the planned 17,000 cells.
     - No change of function. The cells are counted at the first synthesis
       and ``LQ_ENTRIES`` is set within 6 to 12.
     - first synthesis, recorded in the plan
   * - R10
     - high
     - An FMA result for p0 segment 31 waits in the compute write buffer after
       its operation completed. p0 is freed and a load writes it. The load
       write goes first, and the old result later overwrites the load data and
       is forwarded to readers.
     - A load write to a row waits while the compute write buffer holds an
       entry for that row, writes to one bank leave the buffer in order, and
       forwarding takes the youngest entry.
     - ``stress``, protocol model
   * - R11
     - medium
     - After a core reset alone, dispatch opens before the ring's
       configuration arrives, so the first operations round in the default
       mode. Under a sustained stream the buffer never drains, so the
       configuration is never applied.
     - After a core reset ``disp_ready`` stays low until the configuration is
       received and applied. A pending configuration stops dispatch until the
       operations in flight have completed.
     - ``reset_core``
   * - R12
     - high
     - In capture, the four test clocks come from separate tester channels and
       are not aligned at the pins, so a hold path between group 0 and a lane
       of another group that passes by 50 ps fails on the tester.
     - In capture every branch is fed from ``scan_clk0`` at the root
       multiplexers. ``scan_en`` changes only while all test clocks are low.
     - flat timing in ``capture``
   * - R13
     - medium
     - Three operations each using four banks (A reads 0, 1, 2 and writes 3,
       B reads 3, 0, 1 and writes 4, C reads 3, 4, 0 and writes 1) leave 14
       results waiting against an 8-entry compute write buffer, so C takes
       about 38 cycles.
     - The compute write buffer has 24 entries: three source banks with 7
       waiting writes each, and a reserve.
     - ``workload`` (the three-operation stream)
   * - R14
     - medium
     - A core reset shorter than one ring period can fall between two ring
       edges, so the ring side neither clears its end of the handshake nor
       resends the configuration.
     - Each domain's reset indication to the other is held until the other
       side acknowledges it.
     - ``reset_core`` (short pulses at several phases)
   * - R15
     - medium
     - At the first synthesis the top's own logic counted 44,615 cells with
       ``LQ_ENTRIES`` at 6 and 47,102 at 8, against the planned 17,000 and
       R9's estimate of 22,000 to 25,000. The buffer of partly issued
       operations (about 17,000 cells), the load queue (about 1,250 cells an
       entry) and the store queue's 4,096 data flops lead, and about one
       inverter stands behind each of the 12,000 flops, because the scan flop
       has only an inverted output.
     - No change of function. ``LQ_ENTRIES`` is 6, the legal value nearest
       17,000, and the plan states the corrected size. The size check's bar
       (1.5 times the 34,000 ceiling) holds it, but the requirement of about
       17,000 cells is not met and is listed as a miss.
     - first synthesis, runs S1 and P2
   * - R16
     - low
     - In test mode the core reset comes straight from the pin, while the
       lanes see it two cycles later. A reset of three cycles during traffic
       ends in the top before the lanes' last operand-queue credits arrive, so
       the top counts more than 8 credits (the credit assertion fires in the
       bench with seeds 4 and 5).
     - Resolved in release 1.2. In test mode the pin asserts the core reset
       at once and loads its hold, and the synchronizer and hold stretch it
       as in functional mode, so that the top stays in reset until the
       lanes' last credits have arrived. The RTL change is made on the
       routed release 1.1 top in metal, with four spare cells, and the
       interface's minimum of five cycles is withdrawn.
     - ``reset_test_mode`` (test-mode resets of 1 to 4 cycles during traffic,
       seeds 1 to 9, ``make reset-test``), which fails on the release 1.1 RTL
       and top netlist and passes on release 1.2's; run RL3
   * - R17
     - high
     - A load into p1 while independent FADDs read p6, also in bank 1, every
       cycle. A load write won over reads only while the lane's load beat
       buffer was full, which it never is once the last returns have been
       sent, so the load did not complete for as long as the stream ran
       (30,000 cycles seen), and the loads behind it waited too.
     - A beat at the head of the load beat buffer goes ahead of reads once it
       has waited 15 cycles, and a compute-buffer result that it waits for is
       written first. The interface bounds a load's completion at 200 cycles
       after its last return while other operations read its bank.
     - ``load_bank_reads`` (fails on the release 1.2 RTL, ``make
       bench-release-1-2``), ``banks``
   * - R18
     - medium
     - 64 loads offered back to back, each allocated at the first chance,
       took 79 cycles: a load record was counted free three cycles after its
       allocation, so four records served only four loads in five cycles.
     - The record that the load queue takes in a cycle counts as free for
       that cycle's ``disp_ready``, which gives one load a cycle.
     - ``load_rate`` (fails on the release 1.2 RTL)
   * - R19
     - medium
     - A scan shift with load returns still in the lanes. Every clock gate is
       enabled in shift, so a lane assertion compared a load beat buffer slot
       overwritten by scan data and stopped every RTL simulation of the
       documented test sequence.
     - Every assertion of both levels judges nothing from a shift until the
       next core reset. The netlists are unchanged by it.
     - ``shift_reset`` (fails on the release 1.2 RTL)
   * - R20
     - medium
     - ``scan_en`` reaches every scan flop, clock gate and scan output, but
       every mode held it by case analysis, so it was timed nowhere. The shift
       constraints declared 50% duty cycles, on which two test clocks are
       always high, against a sequence that changes ``scan_en`` and
       ``scan_in`` while all test clocks are low, and ``scan_in`` changed
       outside its group's 3 ns budget.
     - The test clocks are 1.25 ns pulses in the constraints and the hand-off
       SDCs. ``scan_en`` changes only in a period in which groups 1 to 3 do
       not pulse, and is timed 0 to 3 ns after ``scan_clk0`` in capture, with
       only the column test clock multiplexers held, which covers both its
       rise and its fall. Each group's ``scan_in`` changes 1.875 ns after its
       own edge.
     - sign-off's slack and sdc checks in ``capture`` at both levels and in
       ``shift`` in the lane, ``make scan-sim`` and its self-test
   * - R21
     - high
     - A load into p2 in the cycle after an FADD into p2 completed with its
       segment-0 result still in the lane's compute write buffer, while
       independent operations read bank 2 and wrote bank 1 every cycle and an
       earlier load into p36 had left results for bank 1 in that buffer. The
       load's beat waited for the buffered result, but the buffer chose the
       bank to drain among the banks that no read needed whenever one held a
       result, so bank 2 was never chosen and the load did not complete while
       the stream ran (3,000 cycles seen).
     - A head beat of the load beat buffer that must go first and waits for a
       buffered result of its bank makes that bank the buffer's drain
       candidate, ahead of the preference for unread banks, so the result is
       written first as the plan states. The interface's rule that an unread
       bank is written in one of any five cycles excludes that case, since
       the beat's bank then drains in every cycle.
     - ``load_behind_result`` (fails on the release 1.3 RTL, ``make
       bench-release-1-3``)
