`timescale 1ns / 1ps

module iris_vpu_tb;
  import iris_vpu_model::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int  TAGS = 256;
  localparam int  LQ_IDS = 16;

  // a younger operation may complete this many cycles after an older one is seen finished
  localparam int  ORDER_MARGIN = 6;

  // an entry freed by a completion may still be reported busy for a few cycles
  localparam int  LQ_FREE_MARGIN = 4;

  // a lane writes a buffered result of a bank that no operation reads at least once in five cycles,
  // and holds at most 24 results
  localparam int  QUIET_BANK_CYCLES = 5 * 24;

  // a return freed by the last buffered result of its row needs a few cycles to reach the bank
  localparam int  FREED_RETURN_MARGIN = 4;

  // a load completes at most this many cycles after its last return is taken
  localparam int  LOAD_WAIT_BOUND = 200;

  // the ring side needs a few of its cycles to carry a new configuration across
  localparam int  CONFIG_SETTLE_RING_CYCLES = 12;

  // the tester's shift period, with group g's pulse at g quarters and its scan_in change 0.75 of a
  // quarter later, while every test clock is low
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SHIFT_QUARTER_NS = 2.5;
  localparam real SHIFT_PULSE_NS = 1.25;
  localparam real SHIFT_CHANGE_NS = 1.875;

  // more shift periods than the longest chain has flops (1,712), so that in a netlist every scan flop
  // holds random data at the capture
  localparam int  SHIFT_PERIODS = 1800;

  // status copies are at most 32 ring cycles old
  localparam real STATUS_SETTLE_NS = 40 * RING_PERIOD_NS;

  // events that a queued operation can wait for
  localparam int  AFTER_COMPLETION = 0;
  localparam int  AFTER_LAST_RETURN = 1;
  localparam int  AFTER_DISPATCH = 2;

  typedef logic [511:0] register_image_t[SEGMENTS];

  // run settings
  string       test;
  int unsigned seed;
  real         period_ns;
  longint      cycle_limit;
  bit          trace;

  // random numbers, the same sequence in every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] start);
      state = start ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int below(int bound);
      if (bound <= 1)
        return 0;
      return int'(next() % 32'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      logic [31:0] high;
      high = next();
      return {high, next()};
    endfunction

    function logic [511:0] segment();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // an operation as the bench follows it through the block
  class flight;
    operation   op;
    longint     dispatched;
    bit         completed;
    longint     completed_at;
    flight      after;
    int         after_kind;
    int         after_delay;
    bit         measured;
    int         phase;

    int         alloc_delay;
    bit         allocated;
    longint     allocated_at;
    int         lqid;
    load_return_t pending[SEGMENTS][$];
    int         returns_left;
    longint     last_return;

    int         return_order[$];

    logic [31:0] beats_taken;
    longint     last_beat;
    bit         wait_reported;

    flight      producers[$];
    flight      watched[$];
    logic [31:0] observed;
    longint     finish_bound;
    operation   producer_op;

    function new(operation op);
      this.op = op;
      dispatched = -1;
      completed = 0;
      measured = 0;
      alloc_delay = 0;
      allocated = 0;
      lqid = -1;
      returns_left = 0;
      last_return = -1;
      beats_taken = 0;
      last_beat = -1;
      wait_reported = 0;
      observed = 0;
      finish_bound = -1;
      after = null;
      after_kind = AFTER_COMPLETION;
      after_delay = 0;
    endfunction
  endclass

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         disp_valid;
  logic         disp_ready;
  logic [63:0]  disp_op;
  logic         cmpl_valid;
  logic [7:0]   cmpl_tag;
  logic [4:0]   cmpl_flags;
  logic         lsu_alloc_valid;
  logic         lsu_alloc_ready;
  logic [3:0]   lsu_alloc_lqid;
  logic [7:0]   lsu_alloc_tag;
  logic [223:0] lsu_alloc_count;
  logic         lsu_ld_valid;
  logic         lsu_ld_ready;
  logic [3:0]   lsu_ld_lqid;
  logic [4:0]   lsu_ld_seg;
  logic [63:0]  lsu_ld_mask;
  logic [511:0] lsu_ld_data;
  logic         lsu_st_valid;
  logic         lsu_st_ready;
  logic [7:0]   lsu_st_tag;
  logic [4:0]   lsu_st_seg;
  logic [511:0] lsu_st_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic         scan_clk0;
  logic         scan_clk1;
  logic         scan_clk2;
  logic         scan_clk3;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  iris_vpu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_op         (disp_op),
    .cmpl_valid      (cmpl_valid),
    .cmpl_tag        (cmpl_tag),
    .cmpl_flags      (cmpl_flags),
    .lsu_alloc_valid (lsu_alloc_valid),
    .lsu_alloc_ready (lsu_alloc_ready),
    .lsu_alloc_lqid  (lsu_alloc_lqid),
    .lsu_alloc_tag   (lsu_alloc_tag),
    .lsu_alloc_count (lsu_alloc_count),
    .lsu_ld_valid    (lsu_ld_valid),
    .lsu_ld_ready    (lsu_ld_ready),
    .lsu_ld_lqid     (lsu_ld_lqid),
    .lsu_ld_seg      (lsu_ld_seg),
    .lsu_ld_mask     (lsu_ld_mask),
    .lsu_ld_data     (lsu_ld_data),
    .lsu_st_valid    (lsu_st_valid),
    .lsu_st_ready    (lsu_st_ready),
    .lsu_st_tag      (lsu_st_tag),
    .lsu_st_seg      (lsu_st_seg),
    .lsu_st_data     (lsu_st_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_clk0       (scan_clk0),
    .scan_clk1       (scan_clk1),
    .scan_clk2       (scan_clk2),
    .scan_clk3       (scan_clk3),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bench state
  vpu_model     model;
  random_source rng_test;
  random_source rng_core;
  random_source rng_lsu;
  random_source rng_ring;

  longint       cycle;
  int           errors;
  flight        flights[TAGS];
  flight        in_order[$];
  int           readers[REGISTERS];
  int           writers[REGISTERS];
  logic [REGISTERS-1:0] pinned;
  flight        queued[$];
  flight        on_event[$];
  flight        alloc_queue[$];
  flight        return_pool[$];
  flight        lq_owner[LQ_IDS];
  longint       lq_freed_at[LQ_IDS];

  flight        disp_offer;
  flight        alloc_offer;
  flight        return_offer;
  load_return_t return_beat;
  int           last_return_segment;
  flight        last_return_load;
  flight        script_loads[$];
  int           script_segments[$];

  // values of one draw
  logic [3:0]   drawn_func;
  int           drawn[3];
  int           drawn_last;
  bit           drawn_elem64;

  // traffic knobs
  int           traffic_left;
  int           weight_fp;
  int           weight_int;
  int           weight_load;
  int           weight_store;
  int           full_percent;
  int           short_max;
  int           reserved_percent;
  int           dependent_percent;
  int           disp_idle_percent;
  int           alloc_delay_max;
  int           ld_idle_percent;
  int           same_row_percent;
  int           st_ready_percent;
  int           st_stall_percent;
  int           st_stall_max;
  int           st_stall_left;
  int           zero_count_percent;
  int           gather_percent;
  int           split_percent;
  int           multi_percent;
  int           partial_percent;
  int           flavor;
  bit           fp_blocked;

  // statistics and status expectations
  longint       dispatches;
  longint       completions;
  int           flag_hits[5];
  longint       completions_since_reset;
  logic [4:0]   flags_since_reset;
  longint       beats;
  longint       returns_taken;
  longint       return_stalls;
  realtime      status_changed_at;
  longint       last_progress;
  longint       measured_first;
  longint       measured_last;
  int           measured_count;
  realtime      measured_start_ns;
  realtime      measured_end_ns;
  longint       phase_cycles[3][$];
  longint       disp_stalls;
  bit           load_wait_checked;
  longint       largest_load_wait;

  // reset bookkeeping
  int           core_reset_edges;
  int           core_quiet_edges;
  int           ring_reset_edges;

  // a domain holds shifted-in state from a scan test until its reset
  bit           core_scanned;
  bit           ring_scanned;

  // store port hold check
  bit           st_waiting;
  logic [7:0]   st_held_tag;
  logic [4:0]   st_held_seg;
  logic [511:0] st_held_data;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // clocks, each held low on request from its next falling edge on
  bit clocks_held = 0;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clocks_held)
        clk = ~clk;
    end
  end

  // in test mode the functional clock is applied on scan_clk0, the other test clocks stay low
  // unless the tester pulses them
  bit test_clocks = 0;
  logic [3:0] tester_clocks = 4'b0000;

  assign scan_clk0 = (clk & test_clocks) | tester_clocks[0];
  assign scan_clk1 = tester_clocks[1];
  assign scan_clk2 = tester_clocks[2];
  assign scan_clk3 = tester_clocks[3];

  initial begin
    ring_clk = 0;
    #(0.37);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clk || !clocks_held)
        ring_clk = ~ring_clk;
    end
  end

  // element values
  function automatic logic [31:0] float_element(int kind);
    logic [31:0] value;
    value = rng_test.next();
    case (kind)
      0: value[30:23] = 8'(rng_test.range(110, 145));
      1: ;
      2: begin
        case (rng_test.below(12))
          0: value = 32'h0000_0000;
          1: value = 32'h8000_0000;
          2: value = 32'h7f80_0000;
          3: value = 32'hff80_0000;
          4: value = 32'h7fc0_0000;
          5: value = {1'b0, 8'hff, 1'b0, 22'(rng_test.range(1, 4194303))};
          6: value = 32'h7f7f_ffff;
          7: value = 32'h0080_0000;
          8: value = 32'h0000_0001;
          9: value = 32'h3f80_0000;
          10: value = 32'hbf80_0000;
          default: value = 32'h807f_ffff;
        endcase
      end
      3: value[30:23] = 0;
      4: value[30:23] = rng_test.chance(50) ? 8'(rng_test.range(1, 24)) : 8'(rng_test.range(230, 254));
      5: begin
        value[30:23] = 8'(rng_test.range(120, 134));
        value[10:0] = 0;
      end
      6: value[30:23] = 8'(rng_test.range(122, 125));
      default: begin
        value[31] = rng_test.chance(50);
        value[30:23] = 8'(rng_test.range(126, 128));
      end
    endcase
    return value;
  endfunction

  // an integer of a few bits as FP32, so that sums and products stay exact
  function automatic logic [31:0] small_float(int number);
    int magnitude;
    int exponent;
    logic [31:0] value;
    if (number == 0)
      return 32'h0;
    magnitude = number < 0 ? -number : number;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0)
      exponent++;
    value = 0;
    value[31] = number < 0;
    value[30:23] = 8'(127 + exponent);
    value[22:0] = 23'((magnitude << (23 - exponent)) & 32'h7f_ffff);
    return value;
  endfunction

  // data of one segment for the current flavor
  function automatic logic [511:0] segment_data(int register_number);
    logic [511:0] value;
    int kind;
    for (int e = 0; e < 16; e++) begin
      case (flavor)
        0: begin
          case (rng_test.below(20))
            0, 1, 2, 3, 4, 5, 6, 7: kind = 0;
            8, 9, 10: kind = 1;
            11, 12: kind = 2;
            13, 14: kind = 3;
            15, 16: kind = 4;
            default: kind = 5;
          endcase
          value[32 * e +: 32] = float_element(kind);
        end
        1: value[32 * e +: 32] = register_number >= 35 ? float_element(6) : float_element(7);
        3: value[32 * e +: 32] = rng_test.chance(4) ? float_element(rng_test.range(2, 4)) : small_float(rng_test.range(-40, 40));
        default: begin
          value[32 * e +: 32] = rng_test.next();
          if (rng_test.chance(10))
            value[32 * e +: 32] = rng_test.chance(50) ? 32'(rng_test.below(70)) : {1'b1, 31'(rng_test.below(70))};
        end
      endcase
    end
    return value;
  endfunction

  // register fields given as -1 are ignored by the operation and get random values
  function automatic logic [63:0] encode(logic [1:0] kind, logic [3:0] func, bit elem64, int seg_last,
                                         int dst, int src0, int src1, int src2);
    logic [63:0] word;
    word = rng_test.word64();
    if (dst < 0)
      dst = any_register();
    if (src0 < 0)
      src0 = any_register();
    if (src1 < 0)
      src1 = any_register();
    if (src2 < 0)
      src2 = any_register();
    word[3:0] = func;
    word[5:4] = kind;
    word[6] = elem64;
    word[12:8] = 5'(seg_last);
    word[21:16] = 6'(dst);
    word[27:22] = 6'(src0);
    word[33:28] = 6'(src1);
    word[39:34] = 6'(src2);
    word[63:56] = 0;
    return word;
  endfunction

  // the constructor loses an argument that is itself a call in one simulator, so pass a variable
  function automatic operation build(logic [63:0] word);
    operation op;
    op = new(word);
    return op;
  endfunction

  // the built-in shuffle draws from each simulator's own generator
  function automatic void shuffle(ref int values[$]);
    int other;
    int value;
    for (int i = values.size() - 1; i > 0; i--) begin
      other = rng_test.below(i + 1);
      value = values[i];
      values[i] = values[other];
      values[other] = value;
    end
  endfunction

  function automatic int any_register();
    return rng_test.below(REGISTERS);
  endfunction

  // returns of one load, segment by segment
  function automatic void plan_load(operation op);
    load_return_t beat;
    int mode;
    int split;
    int number;
    logic [63:0] covered;
    op.returns.delete();
    for (int s = 0; s < SEGMENTS; s++) begin
      op.count[s] = 0;
      mode = rng_test.below(100);
      if (mode < zero_count_percent)
        continue;
      mode -= zero_count_percent;
      beat.segment = 5'(s);

      // single bytes, as a gather gives them
      if (mode < gather_percent) begin
        number = rng_test.chance(30) ? 64 : rng_test.range(1, 64);
        for (int i = 0; i < number; i++) begin
          beat.mask = 64'h1 << (number == 64 ? i : rng_test.below(64));
          beat.data = rng_test.segment();
          op.returns.push_back(beat);
        end
        op.count[s] = number;
        continue;
      end
      mode -= gather_percent;

      // an unaligned unit-stride access split in two
      if (mode < split_percent) begin
        split = rng_test.range(1, 63);
        if (rng_test.chance(80) && split % 8 == 0)
          split += 3;
        beat.mask = (64'h1 << split) - 1;
        beat.data = segment_data(op.dst);
        if (rng_test.chance(50))
          beat.mask = ~beat.mask;
        op.returns.push_back(beat);
        beat.mask = ~beat.mask;
        beat.data = segment_data(op.dst);
        op.returns.push_back(beat);
        op.count[s] = 2;
        continue;
      end
      mode -= split_percent;

      // several overlapping masks
      if (mode < multi_percent) begin
        number = rng_test.range(2, 5);
        covered = 0;
        for (int i = 0; i < number; i++) begin
          beat.mask = rng_test.word64();
          if (rng_test.chance(30))
            beat.mask |= ~covered;
          if (beat.mask == 0)
            beat.mask = 64'h1;
          covered |= beat.mask;
          beat.data = segment_data(op.dst);
          op.returns.push_back(beat);
        end
        op.count[s] = number;
        continue;
      end
      mode -= multi_percent;

      // part of the segment left as it was
      if (mode < partial_percent) begin
        beat.mask = rng_test.word64();
        if (beat.mask == 0)
          beat.mask = 64'h80;
        beat.data = segment_data(op.dst);
        op.returns.push_back(beat);
        op.count[s] = 1;
        continue;
      end

      beat.mask = '1;
      beat.data = segment_data(op.dst);
      op.returns.push_back(beat);
      op.count[s] = 1;
    end
  endfunction

  function automatic operation make_load(int dst);
    operation op;
    logic [3:0] func;
    bit elem64;
    int seg_last;
    func = 4'(rng_test.below(16));
    elem64 = rng_test.chance(50);
    seg_last = rng_test.below(32);
    op = build(encode(KIND_LOAD, func, elem64, seg_last, dst, -1, -1, -1));
    plan_load(op);
    return op;
  endfunction

  function automatic operation make_full_load(int dst);
    operation op;
    load_return_t beat;
    op = build(encode(KIND_LOAD, 0, 0, 31, dst, 0, 0, 0));
    for (int s = 0; s < SEGMENTS; s++) begin
      op.count[s] = 1;
      beat.segment = 5'(s);
      beat.mask = '1;
      beat.data = segment_data(dst);
      op.returns.push_back(beat);
    end
    return op;
  endfunction

  // a load of every segment with contents given by the test
  function automatic operation load_image(int dst, register_image_t image);
    operation op;
    load_return_t beat;
    op = build(encode(KIND_LOAD, 0, 0, 31, dst, 0, 0, 0));
    for (int s = 0; s < SEGMENTS; s++) begin
      op.count[s] = 1;
      beat.segment = 5'(s);
      beat.mask = '1;
      beat.data = image[s];
      op.returns.push_back(beat);
    end
    return op;
  endfunction

  // factors of a product at a random biased exponent, with random low significand bits cleared so
  // that the product's low half varies from dense to sparse. In the deep case one factor is 1 + 2^-23,
  // so the product below its top 24 bits is the other factor's fraction, which starts 0 to 22 places down
  task automatic cancel_factors(output logic [31:0] a, output logic [31:0] b, output bit deep);
    int product_exponent;
    int exponent_a;
    int top;
    case (rng_test.below(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9: product_exponent = rng_test.range(60, 200);
      10, 11, 12, 13, 14, 15, 16:   product_exponent = rng_test.range(1, 50);
      default:                      product_exponent = rng_test.range(-12, 0);
    endcase
    exponent_a = rng_test.range(100, 154);
    a = rng_test.next();
    b = rng_test.next();
    a[30:23] = 8'(exponent_a);
    b[30:23] = 8'(product_exponent + 127 - exponent_a);
    a[22:0] = a[22:0] & (23'h7f_ffff << rng_test.below(23));
    b[22:0] = b[22:0] & (23'h7f_ffff << rng_test.below(23));
    deep = rng_test.chance(40);
    if (deep) begin
      top = rng_test.below(23);
      a[22:0] = 23'h1;
      b[22:0] = (23'h1 << top) | (23'(rng_test.next()) & ((23'h1 << top) - 23'h1));
      if (rng_test.chance(50))
        {a, b} = {b, a};
    end
  endtask

  // an addend equal to the product cut to 1 to 24 bits, sometimes a few units away, so that the
  // sum cancels the product's leading bits
  function automatic logic [31:0] cancel_addend(logic [31:0] a, logic [31:0] b, bit same_sign, bit deep);
    logic [31:0] value;
    logic [4:0] flags;
    int kept;
    int step;
    value = iris_fp32::compute(4'd6, a, b, 32'h0, iris_fp32::RM_ZERO, flags);
    kept = deep ? 24 : rng_test.range(1, 24);
    value[22:0] = value[22:0] & (23'h7f_ffff << (24 - kept));
    if (!deep && rng_test.chance(30)) begin
      step = rng_test.range(1, 3);
      if (rng_test.chance(50) && value[30:0] > 31'(step))
        value[30:0] = value[30:0] - 31'(step);
      else
        value[30:0] = value[30:0] + 31'(step);
    end
    value[31] = a[31] ^ b[31] ^ !same_sign;
    return value;
  endfunction

  // an operation never reads its own destination, which dispatch marks invalid
  function automatic int not_destination(int source, int dst);
    return source == dst ? (source + 5) % REGISTERS : source;
  endfunction

  function automatic operation make_fp(logic [3:0] func, int dst, int src0, int src1, int src2, int seg_last);
    operation op;
    logic [2:0] used;
    bit elem64;
    used = iris_fp32::sources_used(func);
    elem64 = rng_test.chance(50);
    op = build(encode(KIND_FP, func, elem64, seg_last, dst, used[0] ? not_destination(src0, dst) : -1,
                      used[1] ? not_destination(src1, dst) : -1, used[2] ? not_destination(src2, dst) : -1));
    return op;
  endfunction

  function automatic operation make_int(logic [3:0] func, bit elem64, int dst, int src0, int src1, int seg_last);
    operation op;
    op = build(encode(KIND_INT, func, elem64, seg_last, dst, not_destination(src0, dst), not_destination(src1, dst), -1));
    return op;
  endfunction

  function automatic operation make_store(int src, int seg_last);
    operation op;
    logic [3:0] func;
    bit elem64;
    func = 4'(rng_test.below(16));
    elem64 = rng_test.chance(50);
    op = build(encode(KIND_STORE, func, elem64, seg_last, -1, src, -1, -1));
    return op;
  endfunction

  // registers
  function automatic bit names_register(operation op, int r);
    if (op.writes_register() && op.dst == r)
      return 1;
    for (int k = 0; k < 3; k++)
      if (op.used[k] && op.src[k] == r)
        return 1;
    return 0;
  endfunction

  // free now, and not named by an operation still waiting to be dispatched
  function automatic bit register_free(int r);
    if (readers[r] != 0 || writers[r] != 0 || pinned[r])
      return 0;
    foreach (queued[i])
      if (names_register(queued[i].op, r))
        return 0;
    foreach (on_event[i])
      if (names_register(on_event[i].op, r))
        return 0;
    return 1;
  endfunction

  function automatic int free_register(int bank, logic [REGISTERS-1:0] exclude);
    int choices[$];
    for (int r = 0; r < REGISTERS; r++)
      if (register_free(r) && !exclude[r] && (bank < 0 || r % 5 == bank))
        choices.push_back(r);
    if (choices.size() == 0)
      return -1;
    return choices[rng_test.below(choices.size())];
  endfunction

  // a free register, waiting for one if every candidate is busy
  task automatic take_register(int bank, output int r);
    longint start;
    start = cycle;
    r = free_register(bank, 0);
    while (r < 0) begin
      next_cycle();
      r = free_register(bank, 0);
      if (cycle - start > 20000) begin
        fail($sformatf("no free register in bank %0d for 20000 cycles", bank));
        r = bank < 0 ? 0 : bank;
        return;
      end
    end
  endtask

  function automatic int recent_destination();
    flight candidates[$];
    foreach (in_order[i])
      if (in_order[i].op.writes_register())
        candidates.push_back(in_order[i]);
    if (candidates.size() == 0)
      return any_register();
    return candidates[rng_test.below(candidates.size())].op.dst;
  endfunction

  function automatic int source_register();
    if (rng_test.chance(dependent_percent))
      return recent_destination();
    return any_register();
  endfunction

  function automatic int segment_last();
    if (rng_test.chance(full_percent))
      return 31;
    return rng_test.below(short_max + 1);
  endfunction

  // random traffic of the current mix
  function automatic operation random_operation();
    operation op;
    int pick;
    int dst;
    int src[3];
    logic [REGISTERS-1:0] exclude;
    bit reserved;
    logic [3:0] func;
    bit elem64;
    pick = rng_test.below(weight_fp + weight_int + weight_load + weight_store);
    if (fp_blocked && pick < weight_fp)
      pick = weight_fp + rng_test.below(weight_int + weight_load + weight_store);
    for (int i = 0; i < 3; i++)
      src[i] = source_register();
    exclude = 0;
    for (int i = 0; i < 3; i++)
      exclude[src[i]] = 1;

    if (pick >= weight_fp + weight_int + weight_load)
      return make_store(src[0], segment_last());

    dst = free_register(-1, exclude);
    if (dst < 0)
      return null;
    if (pick >= weight_fp + weight_int)
      return make_load(dst);
    reserved = rng_test.chance(reserved_percent);
    if (pick < weight_fp) begin
      func = reserved ? 4'(rng_test.range(7, 15)) : 4'(rng_test.below(7));
      return make_fp(func, dst, src[0], src[1], src[2], segment_last());
    end
    func = reserved ? 4'(rng_test.range(12, 15)) : 4'(rng_test.below(12));
    elem64 = rng_test.chance(50);
    return make_int(func, elem64, dst, src[0], src[1], segment_last());
  endfunction

  // the core's obligations for the operation at the head of the queue
  function automatic bit may_dispatch(operation op);
    if (op.kind == KIND_FP && fp_blocked)
      return 0;
    if (op.writes_register() && !(readers[op.dst] == 0 && writers[op.dst] == 0))
      return 0;
    return 1;
  endfunction

  function automatic int free_tag();
    int start;
    start = rng_core.below(TAGS);
    for (int i = 0; i < TAGS; i++)
      if (flights[(start + i) % TAGS] == null)
        return (start + i) % TAGS;
    return -1;
  endfunction

  // the event that an operation waits for has happened, and its delay has passed
  function automatic bit event_passed(flight item);
    longint at;
    if (item.after == null)
      return 1;
    case (item.after_kind)
      AFTER_DISPATCH:    at = item.after.dispatched;
      AFTER_LAST_RETURN: at = item.after.last_return;
      default:           at = item.after.completed ? item.after.completed_at : -1;
    endcase
    return at >= 0 && cycle >= at + item.after_delay;
  endfunction

  // operations waiting in on_event go ahead of the queue as soon as their event has passed
  function automatic flight next_dispatch();
    flight candidate;
    operation op;
    int tag;
    int waiting;
    candidate = null;
    waiting = -1;
    foreach (on_event[i])
      if (event_passed(on_event[i]) && may_dispatch(on_event[i].op)) begin
        waiting = i;
        break;
      end
    if (waiting >= 0) begin
      candidate = on_event[waiting];
    end else if (queued.size() != 0) begin
      if (!event_passed(queued[0]) || !may_dispatch(queued[0].op))
        return null;
      candidate = queued[0];
    end else if (traffic_left > 0) begin
      op = random_operation();
      if (op == null)
        return null;
      candidate = new(op);
      candidate.alloc_delay = rng_lsu.below(alloc_delay_max + 1);
    end else begin
      return null;
    end
    tag = free_tag();
    if (tag < 0)
      return null;
    if (waiting >= 0)
      on_event.delete(waiting);
    else if (queued.size() != 0)
      void'(queued.pop_front());
    else
      traffic_left--;
    candidate.op.set_tag(8'(tag));
    return candidate;
  endfunction

  // core-side drivers, on the falling edge
  // test threads step after the drivers, so that both simulators see one order
  event drivers_done;

  task automatic next_cycle();
    @(drivers_done);
  endtask

  always @(negedge clk) begin
    if (!rst_n || core_quiet_edges > 0 || core_scanned) begin
      disp_valid <= 0;
      lsu_alloc_valid <= 0;
      lsu_ld_valid <= 0;
      lsu_st_ready <= 0;
      disp_offer = null;
      alloc_offer = null;
      return_offer = null;
    end else begin
      drive_dispatch();
      drive_allocation();
      drive_return();
      drive_store_ready();
    end
    -> drivers_done;
  end

  function automatic bit offering_fp();
    if (disp_offer == null)
      return 0;
    return disp_offer.op.kind == KIND_FP;
  endfunction

  task automatic drive_dispatch();
    if (disp_offer != null)
      return;
    disp_valid <= 0;
    if (rng_core.chance(disp_idle_percent))
      return;
    disp_offer = next_dispatch();
    if (disp_offer != null) begin
      disp_valid <= 1;
      disp_op <= disp_offer.op.word;
    end
  endtask

  task automatic drive_allocation();
    if (alloc_offer != null)
      return;
    lsu_alloc_valid <= 0;
    if (alloc_queue.size() == 0)
      return;
    if (cycle < alloc_queue[0].dispatched + alloc_queue[0].alloc_delay)
      return;
    alloc_offer = alloc_queue[0];
    lsu_alloc_valid <= 1;
    lsu_alloc_tag <= alloc_offer.op.tag;
    lsu_alloc_count <= alloc_offer.op.count_field();
  endtask

  task automatic drive_return();
    flight load;
    int segments[$];
    int s;
    if (return_offer != null)
      return;
    lsu_ld_valid <= 0;
    if (return_pool.size() == 0 || rng_lsu.chance(ld_idle_percent))
      return;

    // returns in an order given by the test, waiting for each load's allocation
    load = null;
    if (script_loads.size() != 0) begin
      if (!script_loads[0].allocated)
        return;
      load = script_loads.pop_front();
      s = script_segments.pop_front();
    end

    // back-to-back returns to one row, or any pending segment of any load
    if (load == null && last_return_load != null)
      if (last_return_load.pending[last_return_segment].size() != 0 && rng_lsu.chance(same_row_percent)) begin
        load = last_return_load;
        s = last_return_segment;
      end
    if (load == null) begin
      load = return_pool[rng_lsu.below(return_pool.size())];
      foreach (load.return_order[i])
        if (load.pending[load.return_order[i]].size() != 0)
          segments.push_back(load.return_order[i]);
      if (segments.size() != 0) begin
        s = segments[0];
      end else begin
        for (int i = 0; i < SEGMENTS; i++)
          if (load.pending[i].size() != 0)
            segments.push_back(i);
        s = segments[rng_lsu.below(segments.size())];
      end
    end
    return_beat = load.pending[s].pop_front();
    return_offer = load;
    last_return_load = load;
    last_return_segment = s;
    lsu_ld_valid <= 1;
    lsu_ld_lqid <= 4'(load.lqid);
    lsu_ld_seg <= return_beat.segment;
    lsu_ld_mask <= return_beat.mask;
    lsu_ld_data <= return_beat.data;
  endtask

  task automatic drive_store_ready();
    if (st_stall_left > 0) begin
      st_stall_left--;
      lsu_st_ready <= 0;
      return;
    end
    if (rng_lsu.chance(st_stall_percent)) begin
      st_stall_left = rng_lsu.range(1, st_stall_max);
      lsu_st_ready <= 0;
      return;
    end
    lsu_st_ready <= rng_lsu.chance(st_ready_percent);
  endtask

  // ready and valid outputs come from registers, so they move only at a clock edge
  realtime clock_edge_at = -1.0;
  realtime ring_edge_at = -1.0;
  bit      checks_on = 0;

  always @(disp_ready or lsu_alloc_ready or lsu_ld_ready or lsu_st_valid or cmpl_valid)
    if (checks_on && rst_n === 1'b1 && core_reset_edges == 0 && $realtime != clock_edge_at)
      fail($sformatf("ready or valid output changed between clock edges (disp_ready %b lsu_alloc_ready %b lsu_ld_ready %b lsu_st_valid %b cmpl_valid %b)",
                     disp_ready, lsu_alloc_ready, lsu_ld_ready, lsu_st_valid, cmpl_valid));

  always @(ring_out_valid)
    if (checks_on && ring_rst_n === 1'b1 && ring_reset_edges == 0 && $realtime != ring_edge_at)
      fail("ring_out_valid changed between ring clock edges");

  // core-side monitor, on the rising edge
  always @(posedge clk) begin
    clock_edge_at = $realtime;
    cycle++;
    // transfers at the first four edges after the pin falls are void, whatever the pulse width
    if (!rst_n || core_quiet_edges > 0 || core_scanned) begin
      if (core_quiet_edges > 0)
        core_quiet_edges--;
      if (!rst_n)
        core_reset_edges++;
      if (!rst_n && core_reset_edges > 3) begin
        if (disp_ready || lsu_alloc_ready || lsu_ld_ready)
          fail($sformatf("ready output high during core reset (disp %b alloc %b ld %b)", disp_ready, lsu_alloc_ready, lsu_ld_ready));
        if (cmpl_valid || lsu_st_valid)
          fail($sformatf("valid output high during core reset (cmpl %b st %b)", cmpl_valid, lsu_st_valid));
      end
      st_waiting = 0;
    end else begin
      core_reset_edges = 0;
      if ($isunknown({disp_ready, lsu_alloc_ready, lsu_ld_ready, lsu_st_valid, cmpl_valid}))
        fail($sformatf("unknown ready or valid output (disp_ready %b lsu_alloc_ready %b lsu_ld_ready %b lsu_st_valid %b cmpl_valid %b)",
                       disp_ready, lsu_alloc_ready, lsu_ld_ready, lsu_st_valid, cmpl_valid));
      if (lsu_alloc_ready && alloc_queue.size() == 0)
        fail("lsu_alloc_ready high with no dispatched load waiting for its allocation");
      if (cmpl_valid)
        complete(cmpl_tag, cmpl_flags);
      if (disp_valid && disp_ready)
        dispatch(disp_offer);
      else if (disp_valid)
        disp_stalls++;
      if (lsu_alloc_valid && lsu_alloc_ready)
        allocate(lsu_alloc_lqid);
      if (lsu_ld_valid && lsu_ld_ready)
        take_return();
      else if (lsu_ld_valid)
        return_stalls++;
      check_store_port();
      if (load_wait_checked)
        check_load_waits();
      if (!scan_en && scan_out !== '0)
        fail($sformatf("scan_out %h while scan_en is low", scan_out));
      if (in_order.size() == 0)
        last_progress = cycle;
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no completion for 20000 cycles; oldest in flight %s", in_order[0].op.describe()));
        $display("BENCH FAIL hung");
        $finish;
      end
    end
  end

  function automatic void dispatch(flight item);
    operation op;
    logic [31:0] read_segments;
    op = item.op;
    disp_offer = null;
    item.dispatched = cycle;
    dispatches++;
    if (flights[op.tag] != null)
      fail($sformatf("bench reused tag %0d", op.tag));
    if (op.kind == KIND_STORE)
      item.producer_op = model.writer[op.src[0]];
    model.execute(op);
    if (trace)
      $display("%0d dispatch %s", cycle, op.describe());

    // producers whose every pending segment this operation reads
    read_segments = op.kind == KIND_LOAD ? 32'h0 : 32'hffff_ffff >> (31 - op.seg_last);
    foreach (in_order[i]) begin
      flight older;
      bit reads;
      older = in_order[i];
      if (!older.op.writes_register())
        continue;
      reads = 0;
      for (int k = 0; k < 3; k++)
        if (op.awaited_sources() & (3'b001 << k) && op.src[k] == older.op.dst)
          reads = 1;
      if (!reads)
        continue;
      if ((older.op.pending_segments() & ~read_segments) == 0)
        item.producers.push_back(older);
      if (op.kind == KIND_STORE)
        item.watched.push_back(older);
    end

    for (int k = 0; k < 3; k++)
      if (op.used[k])
        readers[op.src[k]]++;
    if (op.writes_register())
      writers[op.dst]++;
    flights[op.tag] = item;
    in_order.push_back(item);
    if (op.kind == KIND_LOAD)
      alloc_queue.push_back(item);
  endfunction

  function automatic void allocate(logic [3:0] lqid);
    flight load;
    load = alloc_offer;
    alloc_offer = null;
    void'(alloc_queue.pop_front());
    if (lq_owner[lqid] != null)
      fail($sformatf("lsu_alloc_lqid %0d granted to tag %0d while tag %0d still holds it", lqid, load.op.tag, lq_owner[lqid].op.tag));
    for (int j = 0; j < int'(lqid); j++)
      if (lq_owner[j] == null && cycle - lq_freed_at[j] > LQ_FREE_MARGIN)
        fail($sformatf("lsu_alloc_lqid %0d granted to tag %0d while lower entry %0d is free", lqid, load.op.tag, j));
    load.allocated = 1;
    load.allocated_at = cycle;
    load.lqid = int'(lqid);
    lq_owner[lqid] = load;
    foreach (load.op.returns[i])
      load.pending[load.op.returns[i].segment].push_back(load.op.returns[i]);
    load.returns_left = load.op.returns.size();
    if (load.returns_left != 0)
      return_pool.push_back(load);
  endfunction

  function automatic void take_return();
    flight load;
    load = return_offer;
    return_offer = null;
    returns_taken++;
    load.returns_left--;
    if (load.returns_left == 0) begin
      load.last_return = cycle;
      foreach (return_pool[i])
        if (return_pool[i] == load) begin
          return_pool.delete(i);
          break;
        end
    end
  endfunction

  // every load in flight against the bound from its last return
  function automatic void check_load_waits();
    foreach (in_order[i]) begin
      flight load;
      load = in_order[i];
      if (load.op.kind != KIND_LOAD || load.last_return < 0 || load.wait_reported)
        continue;
      if (cycle - load.last_return > LOAD_WAIT_BOUND) begin
        fail($sformatf("load wait: %s not complete %0d cycles after its last return was taken in cycle %0d, bound %0d",
                       load.op.describe(), cycle - load.last_return, load.last_return, LOAD_WAIT_BOUND));
        load.wait_reported = 1;
      end
    end
  endfunction

  function automatic void check_store_port();
    flight store;
    int s;
    logic [63:0] known;

    // a held beat may not change or vanish
    if (st_waiting && (lsu_st_valid !== 1'b1 || lsu_st_tag !== st_held_tag || lsu_st_seg !== st_held_seg || lsu_st_data !== st_held_data))
      fail($sformatf("store beat tag %0d segment %0d changed or withdrawn before it was taken", st_held_tag, st_held_seg));
    st_waiting = lsu_st_valid && !lsu_st_ready;
    st_held_tag = lsu_st_tag;
    st_held_seg = lsu_st_seg;
    st_held_data = lsu_st_data;
    if (!(lsu_st_valid && lsu_st_ready))
      return;

    beats++;
    store = flights[lsu_st_tag];
    s = int'(lsu_st_seg);
    if (store == null) begin
      fail($sformatf("store beat with tag %0d, which is not in flight", lsu_st_tag));
      return;
    end
    if (store.op.kind != KIND_STORE) begin
      fail($sformatf("store beat with tag %0d, which is no store (%s)", lsu_st_tag, store.op.describe()));
      return;
    end
    if (s > store.op.seg_last || store.beats_taken[s]) begin
      fail($sformatf("store beat segment %0d of %s: beyond seg_last or sent twice", s, store.op.describe()));
      return;
    end
    store.beats_taken[s] = 1;
    store.last_beat = cycle;
    known = store.op.store_known[s];
    for (int b = 0; b < 64; b++)
      if (known[b] && lsu_st_data[8 * b +: 8] !== store.op.store_data[s][8 * b +: 8]) begin
        operation origin;
        origin = byte_writer(store.producer_op, s, b);
        fail($sformatf("store data of %s, segment %0d, byte %0d: got %h expected %h (element %0d got %h expected %h); byte last written by %s%s",
                       store.op.describe(), s, b, lsu_st_data[8 * b +: 8], store.op.store_data[s][8 * b +: 8],
                       b / 4, lsu_st_data[32 * (b / 4) +: 32], store.op.store_data[s][32 * (b / 4) +: 32],
                       origin == null ? "nothing since the core reset" : origin.describe(),
                       origin == null ? "" : {", ", origin.element_inputs(s, b)}));
        break;
      end

    // a segment seen by a store shows its producer has written it
    foreach (store.watched[i]) begin
      flight older;
      older = store.watched[i];
      if (older.completed || older.finish_bound >= 0)
        continue;
      older.observed[s] = 1;
      if ((older.op.pending_segments() & ~older.observed) == 0)
        older.finish_bound = cycle;
    end
    if (store.beats_taken == 32'hffff_ffff >> (31 - store.op.seg_last))
      store.finish_bound = cycle;
  endfunction

  function automatic void complete(logic [7:0] tag, logic [4:0] flags);
    flight item;
    operation op;
    item = flights[tag];
    if (item == null) begin
      fail($sformatf("completion of tag %0d, which is not in flight", tag));
      return;
    end
    op = item.op;

    if (op.flags_known ? flags !== op.flags : (op.flags & ~flags) !== 5'h0)
      fail($sformatf("cmpl_flags %b of %s, expected %b%s", flags, op.describe(), op.flags, op.flags_known ? "" : " or more"));
    if (op.kind == KIND_STORE && item.beats_taken != 32'hffff_ffff >> (31 - op.seg_last))
      fail($sformatf("%s completed with segments %h of its beats taken", op.describe(), item.beats_taken));
    if (op.kind == KIND_LOAD && (!item.allocated || item.returns_left != 0))
      fail($sformatf("%s completed before its allocation and returns (%0d left)", op.describe(), item.returns_left));

    // oldest finished first
    foreach (item.producers[i])
      if (!item.producers[i].completed)
        fail($sformatf("%s completed before %s, whose result it reads", op.describe(), item.producers[i].op.describe()));
    foreach (in_order[i]) begin
      if (in_order[i] == item)
        break;
      if (in_order[i].finish_bound >= 0 && in_order[i].finish_bound + ORDER_MARGIN < cycle)
        fail($sformatf("%s completed while older %s had finished by cycle %0d", op.describe(),
                       in_order[i].op.describe(), in_order[i].finish_bound));
      else if (op.kind == KIND_STORE && in_order[i].finish_bound >= 0 && in_order[i].finish_bound <= item.finish_bound)
        fail($sformatf("%s, finished in cycle %0d, completed before older %s, finished by cycle %0d", op.describe(),
                       item.finish_bound, in_order[i].op.describe(), in_order[i].finish_bound));
    end

    if (trace)
      $display("%0d complete tag %0d flags %b", cycle, tag, flags);

    // retire
    item.completed = 1;
    item.completed_at = cycle;
    flights[tag] = null;
    foreach (in_order[i])
      if (in_order[i] == item) begin
        in_order.delete(i);
        break;
      end
    for (int k = 0; k < 3; k++)
      if (op.used[k])
        readers[op.src[k]]--;
    if (op.writes_register())
      writers[op.dst]--;
    if (op.kind == KIND_LOAD) begin
      lq_owner[item.lqid] = null;
      lq_freed_at[item.lqid] = cycle;
      if (load_wait_checked && item.last_return >= 0 && cycle - item.last_return > largest_load_wait)
        largest_load_wait = cycle - item.last_return;
    end
    completions++;
    for (int f = 0; f < 5; f++)
      if (flags[f])
        flag_hits[f]++;
    completions_since_reset++;
    flags_since_reset |= flags;
    status_changed_at = $realtime;
    last_progress = cycle;
    if (item.measured) begin
      if (measured_count == 0) begin
        measured_first = cycle;
        measured_start_ns = $realtime;
      end
      measured_last = cycle;
      measured_end_ns = $realtime;
      measured_count++;
      phase_cycles[item.phase].push_back(cycle);
    end
  endfunction

  // drop everything that a core reset drops
  function automatic void flush_core();
    foreach (flights[t])
      flights[t] = null;
    in_order.delete();
    on_event.delete();
    alloc_queue.delete();
    return_pool.delete();
    for (int r = 0; r < REGISTERS; r++) begin
      readers[r] = 0;
      writers[r] = 0;
    end
    for (int q = 0; q < LQ_IDS; q++) begin
      lq_owner[q] = null;
      lq_freed_at[q] = -1000;
    end
    disp_offer = null;
    alloc_offer = null;
    return_offer = null;
    last_return_load = null;
    script_loads.delete();
    script_segments.delete();
    traffic_left = 0;
    model.forget();
    completions_since_reset = 0;
    flags_since_reset = 0;
    status_changed_at = $realtime;
  endfunction

  // configuration ring
  logic [7:0]   ring_queue_data[$];
  bit           ring_queue_valid[$];
  logic [7:0]   ring_config;
  int           ring_beat_index;
  bit           ring_serving;
  bit           ring_write;
  logic [7:0]   ring_address;
  bit           ring_expect_valid;
  logic [7:0]   ring_expect_data;
  bit           ring_expect_exact;
  int           ring_expect_position;
  longint       ring_cycle;
  longint       ring_packets_out;
  logic [7:0]   ring_last_read;
  realtime      config_written_at;
  bit           ring_trace;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 0;
    end else if (ring_queue_valid.size() != 0) begin
      ring_in_valid <= ring_queue_valid.pop_front();
      ring_in_data <= ring_queue_data.pop_front();
    end else begin
      ring_in_valid <= 0;
    end
  end

  function automatic bit status_settled();
    return in_order.size() == 0 && queued.size() == 0 && on_event.size() == 0 && traffic_left == 0 &&
           $realtime - status_changed_at > STATUS_SETTLE_NS;
  endfunction

  function automatic logic [7:0] ring_register(logic [7:0] address, output bit exact);
    exact = 1;
    case (address)
      8'h00: return {6'h0, ring_config[1:0]};
      8'h01: begin
        exact = status_settled();
        return 8'h01;
      end
      8'h02: begin
        exact = status_settled();
        return 8'(completions_since_reset);
      end
      8'h03: begin
        exact = status_settled();
        return 8'(completions_since_reset >> 8);
      end
      8'h04: begin
        exact = status_settled();
        return {3'h0, flags_since_reset};
      end
      default: return 8'h00;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    bit exact;
    ring_edge_at = $realtime;
    ring_cycle++;
    if (ring_trace)
      $display("ring %0.1f ns: rst_n %b in %b %h out %b %h", $realtime, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges > 2 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      ring_config = 0;
      ring_beat_index = 0;
      ring_expect_valid = 0;
    end else if (!ring_scanned) begin
      ring_reset_edges = 0;

      // the hop's output is the previous cycle's beat
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
      else if (ring_expect_valid && ring_expect_exact && ring_out_data !== ring_expect_data)
        fail($sformatf("ring_out_data %h, expected %h (beat %0d of a packet)", ring_out_data, ring_expect_data, ring_expect_position));
      if (ring_out_valid && ring_expect_position == 2)
        ring_last_read = ring_out_data;

      ring_expect_valid = ring_in_valid;
      ring_expect_exact = 1;
      ring_expect_position = ring_beat_index;
      if (ring_in_valid) begin
        case (ring_beat_index)
          0: begin
            ring_serving = !ring_in_data[6] && ring_in_data[5:0] == 0;
            ring_write = !ring_in_data[7];
            if (ring_serving)
              ring_expect_data = {ring_in_data[7], 1'b1, ring_in_data[5:0]};
            else if (!ring_in_data[6])
              ring_expect_data = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
            else
              ring_expect_data = ring_in_data;
          end
          1: begin
            ring_address = ring_in_data;
            ring_expect_data = ring_in_data;
          end
          default: begin
            ring_expect_data = ring_in_data;
            if (ring_serving && ring_write && ring_address == 8'h00) begin
              ring_config = {6'h0, ring_in_data[1:0]};
              config_written_at = $realtime;
            end
            if (ring_serving && !ring_write) begin
              ring_expect_data = ring_register(ring_address, exact);
              ring_expect_exact = exact;
            end
            ring_packets_out++;
          end
        endcase
        ring_beat_index = ring_beat_index == 2 ? 0 : ring_beat_index + 1;
      end
    end
  end

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [7:0] data, int gap);
    ring_queue_valid.push_back(1);
    ring_queue_data.push_back(header);
    repeat (gap) begin
      ring_queue_valid.push_back(0);
      ring_queue_data.push_back(8'h00);
    end
    ring_queue_valid.push_back(1);
    ring_queue_data.push_back(address);
    repeat (gap) begin
      ring_queue_valid.push_back(0);
      ring_queue_data.push_back(8'h00);
    end
    ring_queue_valid.push_back(1);
    ring_queue_data.push_back(data);
  endtask

  task automatic ring_wait();
    while (ring_queue_valid.size() != 0)
      @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_send({1'b1, 1'b0, 6'd0}, address, rng_ring.next(), 0);
    ring_wait();
    value = ring_last_read;
  endtask

  // a new rounding mode, with no floating-point dispatch in the window where either mode may apply
  task automatic write_config(logic [7:0] value);
    fp_blocked = 1;
    while (offering_fp())
      next_cycle();
    ring_send({1'b0, 1'b0, 6'd0}, 8'h00, value, rng_ring.below(2));
    ring_wait();
    repeat (CONFIG_SETTLE_RING_CYCLES) @(posedge ring_clk);
    model.rounding = ring_config[1:0];
    status_changed_at = $realtime;
    fp_blocked = 0;
  endtask

  // waits
  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (queued.size() != 0 || on_event.size() != 0 || traffic_left > 0 || in_order.size() != 0 || disp_offer != null) begin
      next_cycle();
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d in flight, %0d to dispatch%s", limit, in_order.size(),
                       queued.size() + on_event.size(), in_order.size() != 0 ? {", oldest ", in_order[0].op.describe()} : ""));
        return;
      end
    end
  endtask

  task automatic wait_program(int limit);
    longint start;
    start = cycle;
    while (queued.size() != 0 || on_event.size() != 0 || disp_offer != null) begin
      next_cycle();
      if (cycle - start > limit) begin
        fail($sformatf("queued not dispatched after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_settled();
    wait_idle(40000);
    while (!status_settled())
      next_cycle();
  endtask

  function automatic flight push(operation op);
    flight item;
    item = new(op);
    item.alloc_delay = rng_lsu.below(alloc_delay_max + 1);
    queued.push_back(item);
    return item;
  endfunction

  // status registers against the counts since the core reset
  task automatic check_status();
    logic [7:0] value;
    wait_settled();
    ring_read(8'h01, value);
    ring_read(8'h02, value);
    ring_read(8'h03, value);
    ring_read(8'h04, value);
    ring_read(8'h00, value);
  endtask

  // every register loaded in full
  task automatic load_all_registers();
    for (int r = 0; r < REGISTERS; r++)
      void'(push(make_full_load(r)));
    wait_idle(20000);
  endtask

  task automatic store_registers(logic [REGISTERS-1:0] which);
    for (int r = 0; r < REGISTERS; r++)
      if (which[r])
        void'(push(make_store(r, 31)));
  endtask

  task automatic core_reset(int width, real offset);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 0;
    core_quiet_edges = 4;
    flush_core();
    repeat (width) @(posedge clk);
    #(offset * period_ns);
    rst_n = 1;
    status_changed_at = $realtime;
  endtask

  task automatic default_knobs();
    traffic_left = 0;
    weight_fp = 4;
    weight_int = 2;
    weight_load = 2;
    weight_store = 2;
    full_percent = 50;
    short_max = 31;
    reserved_percent = 3;
    dependent_percent = 40;
    disp_idle_percent = 0;
    alloc_delay_max = 4;
    ld_idle_percent = 10;
    same_row_percent = 30;
    st_ready_percent = 90;
    st_stall_percent = 0;
    st_stall_max = 1;
    zero_count_percent = 5;
    gather_percent = 2;
    split_percent = 5;
    multi_percent = 5;
    partial_percent = 5;
    flavor = 0;
    fp_blocked = 0;
  endtask

  // workload streams, each operation with its sources and destination in four banks
  int           stream_mode;
  int           stream_step;
  int           stream_last[5];
  int           stream_previous;

  function automatic operation stream_operation();
    operation op;
    int banks[$];
    int multiplier_bank;
    int x_bank;
    int y_bank;
    int dst_bank;
    int x;
    int y;
    int dst;
    logic [3:0] func;
    func = 4'(rng_test.below(4));

    // A reads banks 0, 1, 2 and writes 3, B reads 3, 0, 1 and writes 4, C reads 3, 4, 0 and writes 1
    if (stream_mode == 2) begin
      case (stream_step)
        0: begin
          dst = free_register(3, 0);
          if (dst < 0)
            return null;
          op = make_fp(func, dst, 35, stream_last[1], 5 * rng_test.below(7) + 2, 31);
        end
        1: begin
          dst = free_register(4, 0);
          if (dst < 0)
            return null;
          op = make_fp(func, dst, stream_last[3], 35, stream_last[1], 31);
        end
        default: begin
          dst = free_register(1, 0);
          if (dst < 0)
            return null;
          op = make_fp(func, dst, 35, stream_last[4], stream_last[3], 31);
        end
      endcase
      stream_last[dst % 5] = dst;
      stream_step = stream_step == 2 ? 0 : stream_step + 1;
      return op;
    end

    // random banks, often reading the previous destination or another register of its bank
    for (int b = 0; b < 5; b++)
      banks.push_back(b);
    shuffle(banks);
    x = -1;
    y = -1;
    if (stream_previous >= 0 && rng_test.chance(50)) begin
      x = stream_previous;
    end else if (stream_previous >= 0 && rng_test.chance(60)) begin
      y = 5 * rng_test.below(7) + stream_previous % 5;
      if (y == stream_previous)
        y = (y + 5) % 35;
    end
    for (int i = banks.size() - 1; i >= 0; i--)
      if ((x >= 0 && banks[i] == x % 5) || (y >= 0 && banks[i] == y % 5))
        banks.delete(i);
    if (x >= 0)
      x_bank = x % 5;
    if (y >= 0)
      y_bank = y % 5;
    if (x < 0) begin
      x_bank = banks.pop_front();
      x = 5 * rng_test.below(7) + x_bank;
    end
    if (y < 0) begin
      y_bank = banks.pop_front();
      y = 5 * rng_test.below(7) + y_bank;
    end
    multiplier_bank = banks.pop_front();
    dst_bank = banks.pop_front();
    dst = free_register(dst_bank, 0);
    if (dst < 0)
      return null;
    stream_previous = dst;
    return make_fp(func, dst, 35 + multiplier_bank, x, y, 31);
  endfunction

  task automatic test_workload();
    int count;
    real spacing;
    flavor = 1;
    st_ready_percent = 100;
    ld_idle_percent = 0;
    same_row_percent = 0;
    alloc_delay_max = 0;
    load_all_registers();

    // the multipliers in registers 35 to 39 are never overwritten
    pinned = {5'h1f, 35'h0};

    stream_previous = -1;
    stream_step = 0;
    stream_last[1] = 1;
    stream_last[3] = 3;
    stream_last[4] = 4;
    count = 0;
    for (int phase = 1; phase <= 2; phase++) begin
      stream_mode = phase;
      for (int i = 0; i < (phase == 1 ? 45 : 60); i++) begin
        operation op;
        flight item;
        op = null;
        while (op == null) begin
          op = stream_operation();
          if (op == null)
            next_cycle();
        end
        item = push(op);
        item.measured = 1;
        item.phase = phase;
        count++;
        while (queued.size() > 2)
          next_cycle();
      end
    end
    wait_idle(20000);
    if (measured_count != count)
      fail($sformatf("%0d of %0d stream operations completed", measured_count, count));
    else begin
      spacing = real'(measured_last - measured_first) / real'(measured_count - 1);
      $display("FIGURE op_cycles %0.2f", spacing);

      // one segment a cycle, so a full-length operation every 32 cycles
      if (spacing > 32.0)
        fail($sformatf("full-length operations complete every %0.2f cycles, more than 32", spacing));
    end
    for (int phase = 1; phase <= 2; phase++)
      if (phase_cycles[phase].size() > 1)
        $display("stream %0d: %0d operations, mean completion spacing %0.2f cycles", phase, phase_cycles[phase].size(),
                 real'(phase_cycles[phase][$] - phase_cycles[phase][0]) / real'(phase_cycles[phase].size() - 1));
    $display("dispatch held back by disp_ready in %0d cycles", disp_stalls);
    $display("FIGURE workload_start_ns %0.1f", measured_start_ns);
    $display("FIGURE workload_end_ns %0.1f", measured_end_ns);
    pinned = 0;
    store_registers({REGISTERS{1'b1}});
    wait_idle(20000);
  endtask

  task automatic test_fp();
    int modes[$];
    flavor = 0;
    load_all_registers();
    weight_fp = 10;
    weight_int = 1;
    weight_load = 2;
    weight_store = 4;
    dependent_percent = 50;
    reserved_percent = 5;
    modes = '{0, 1, 2, 3};
    shuffle(modes);
    foreach (modes[i]) begin

      // exact data in the second half, so that single elements decide the flags
      if (i == 2) begin
        flavor = 3;
        load_all_registers();
      end
      write_config({rng_ring.chance(50) ? 6'(rng_ring.next()) : 6'h0, 2'(modes[i])});
      traffic_left = 50;
      repeat (rng_test.range(100, 600)) next_cycle();

      // a new mode written while operations run
      write_config({6'h0, 2'(modes[(i + 1) % 4])});
      wait_idle(40000);
      store_registers({REGISTERS{1'b1}});
      wait_idle(40000);
    end

    // deep cancellation in every rounding mode
    foreach (modes[i]) begin
      write_config({6'h0, 2'(modes[i])});
      fp_cancellation(4);
    end
    check_status();
  endtask

  // every element of every segment is a*b + c with c close to -(a*b), or a + b with b close to -a,
  // which leaves from none to about 48 leading zeros in the sum and reaches subnormal results
  task automatic fp_cancellation(int rounds);
    register_image_t a_image;
    register_image_t b_image;
    register_image_t c_image;
    logic [31:0] a;
    logic [31:0] b;
    logic [3:0] func;
    bit same_sign;
    bit deep;
    int a_register;
    int b_register;
    int c_register;
    int dst;
    for (int round = 0; round < rounds; round++) begin
      func = 4'(rng_test.below(6));
      same_sign = func == 1 || func == 2 || func == 5;
      for (int s = 0; s < SEGMENTS; s++)
        for (int e = 0; e < 16; e++) begin
          cancel_factors(a, b, deep);
          if (func >= 4)
            b = 32'h3f80_0000;
          a_image[s][32 * e +: 32] = a;
          b_image[s][32 * e +: 32] = b;
          c_image[s][32 * e +: 32] = cancel_addend(a, b, same_sign, deep);
        end
      take_register(-1, a_register);
      pinned[a_register] = 1;
      take_register(-1, b_register);
      pinned[b_register] = 1;
      take_register(-1, c_register);
      pinned[c_register] = 1;
      take_register(-1, dst);
      void'(push(load_image(a_register, a_image)));
      void'(push(load_image(b_register, b_image)));
      void'(push(load_image(c_register, c_image)));
      if (func >= 4)
        void'(push(make_fp(func, dst, a_register, c_register, 0, 31)));
      else
        void'(push(make_fp(func, dst, a_register, b_register, c_register, 31)));
      void'(push(make_store(dst, 31)));
      pinned = 0;
      wait_program(4000);
    end
    wait_idle(20000);
  endtask

  task automatic test_int();
    flavor = 2;
    load_all_registers();
    weight_fp = 0;
    weight_int = 10;
    weight_load = 2;
    weight_store = 4;
    reserved_percent = 6;
    dependent_percent = 50;
    traffic_left = 220;
    wait_idle(60000);
    store_registers({REGISTERS{1'b1}});
    check_status();
  endtask

  task automatic test_loads();
    operation op;
    int dst;
    flavor = 0;
    load_all_registers();
    weight_fp = 2;
    weight_int = 2;
    weight_load = 6;
    weight_store = 5;
    full_percent = 30;
    dependent_percent = 60;
    zero_count_percent = 15;
    gather_percent = 6;
    split_percent = 15;
    multi_percent = 15;
    partial_percent = 15;
    same_row_percent = 50;
    ld_idle_percent = 5;
    alloc_delay_max = 12;
    traffic_left = 120;
    wait_idle(80000);

    // a load whose every segment has a count of zero, and one of 64 single bytes a segment
    take_register(-1, dst);
    op = make_load(dst);
    foreach (op.count[s])
      op.count[s] = 0;
    op.returns.delete();
    void'(push(op));
    void'(push(make_store(op.dst, 31)));
    zero_count_percent = 70;
    gather_percent = 30;
    split_percent = 0;
    multi_percent = 0;
    partial_percent = 0;
    same_row_percent = 90;
    take_register(-1, dst);
    op = make_load(dst);
    void'(push(op));
    take_register(-1, dst);
    void'(push(make_fp(0, dst, op.dst, op.dst, op.dst, segment_last())));
    void'(push(make_store(op.dst, 31)));
    wait_idle(40000);
    store_registers({REGISTERS{1'b1}});
    wait_idle(40000);
  endtask

  task automatic test_load_early();
    operation load;
    operation consumer;
    flight item;
    int dst;
    int other;
    flavor = 0;
    load_all_registers();
    zero_count_percent = 30;
    split_percent = 10;
    multi_percent = 10;
    partial_percent = 10;
    for (int i = 0; i < 10; i++) begin
      take_register(-1, dst);
      load = make_load(dst);

      // zero counts in the consumer's segments in half the cases
      if (i % 2 == 1) begin
        for (int s = 0; s < 4; s++)
          load.count[s] = 0;
        for (int k = load.returns.size() - 1; k >= 0; k--)
          if (load.returns[k].segment < 4)
            load.returns.delete(k);
      end
      item = push(load);
      item.alloc_delay = rng_lsu.range(40, 300);
      take_register(-1, other);
      draw(4, -1, -1, -1, -1, -1, -1);
      consumer = make_fp(drawn_func, other, dst, any_register(), dst, i % 2 == 1 ? 3 : drawn_last);
      void'(push(consumer));
      take_register(-1, other);
      draw(12, -1, -1, -1, -1, -1, -1);
      void'(push(make_int(drawn_func, drawn_elem64, other, dst, dst, drawn_last)));
      void'(push(make_store(consumer.dst, 31)));
      void'(push(make_store(dst, 31)));
      wait_program(2000);
      if (i % 3 == 2)
        wait_idle(20000);
    end
    wait_idle(40000);
  endtask

  task automatic test_completion();
    flavor = 0;
    load_all_registers();
    full_percent = 0;
    short_max = 0;
    weight_fp = 3;
    weight_int = 3;
    weight_load = 3;
    weight_store = 2;
    zero_count_percent = 96;
    gather_percent = 0;
    split_percent = 0;
    multi_percent = 0;
    partial_percent = 0;
    ld_idle_percent = 0;
    st_ready_percent = 100;
    alloc_delay_max = 0;
    traffic_left = 500;
    wait_idle(40000);

    // the same with a few long operations holding the select
    full_percent = 5;
    short_max = 2;
    zero_count_percent = 90;
    st_ready_percent = 70;
    traffic_left = 300;
    wait_idle(40000);
    store_registers({REGISTERS{1'b1}});
    check_status();
  endtask

  // the first operations after a core reset, offered in the first cycle after it
  task automatic after_core_reset_program();
    operation load[3];
    operation fma;
    for (int i = 0; i < 3; i++) begin
      load[i] = make_full_load(5 * i + i);
      void'(push(load[i]));
    end
    draw(4, -1, -1, -1, -1, -1, -1);
    fma = make_fp(drawn_func, 3, load[0].dst, load[1].dst, load[2].dst, 31);
    void'(push(fma));
    void'(push(make_store(fma.dst, 31)));
    void'(push(make_fp(4, 9, load[0].dst, load[2].dst, 0, 31)));
    void'(push(make_store(9, 31)));
  endtask

  task automatic test_reset_core();
    int widths[$];
    int writes[$];
    logic [7:0] mode;
    flavor = 0;
    widths = '{2, 3, 4, 2, 3, 4, 12};
    writes = '{1, 1, 2, 1, 3, 2, 1};
    load_all_registers();
    weight_fp = 4;
    alloc_delay_max = 10;
    for (int i = 0; i < widths.size(); i++) begin

      // odd and even counts of writes, ending on a mode other than the default
      for (int w = 0; w < writes[i]; w++) begin
        mode = 8'(rng_ring.range(1, 3));
        write_config(mode);
      end
      traffic_left = 1000;
      repeat (rng_test.range(60, 400)) next_cycle();
      if (in_order.size() == 0)
        fail("reset test found no operation in flight");
      $display("core reset of %0d cycles at %0.1f ns, %0d operations in flight, rounding mode %0d",
               widths[i], $realtime, in_order.size(), ring_config[1:0]);
      core_reset(widths[i], 0.05 + 0.1 * real'(i % 4));
      after_core_reset_program();
      wait_idle(40000);
      check_status();
      load_all_registers();
    end

    // the same in test mode, where the reset pin acts without its synchronizer
    traffic_left = 200;
    repeat (rng_test.range(60, 200)) next_cycle();
    set_test_mode(1);
    core_reset(5, 0.3);
    after_core_reset_program();
    wait_idle(40000);
    set_test_mode(0);
    check_status();
  endtask

  // every root multiplexer switches while both of its clocks are low
  task automatic set_test_mode(bit value);
    @(negedge ring_clk);
    @(negedge clk);
    #(0.1);
    test_clocks = value;
    test_mode = value;
  endtask

  // core resets of one to four cycles in test mode, in mid-traffic and at several points of the
  // clock cycle, each followed by the first program after a reset and the status
  task automatic test_reset_test_mode();
    real offsets[$];
    int width;
    real offset;
    flavor = 0;
    offsets = '{0.05, 0.3, 0.55, 0.8};
    load_all_registers();
    weight_fp = 4;
    alloc_delay_max = 10;
    for (int i = 0; i < 2 * offsets.size(); i++) begin
      width = i % 4 + 1;
      offset = offsets[(i / 4 + i) % offsets.size()];
      write_config(8'(rng_ring.range(1, 3)));

      // the test clocks take over in mid-traffic
      traffic_left = 1000;
      repeat (rng_test.range(60, 400)) next_cycle();
      set_test_mode(1);
      repeat (rng_test.range(1, 40)) next_cycle();
      if (in_order.size() == 0)
        fail("test-mode reset test found no operation in flight");
      $display("test-mode core reset of %0d cycles at %0.1f ns, offset %0.2f, %0d operations in flight, rounding mode %0d",
               width, $realtime, offset, in_order.size(), ring_config[1:0]);
      core_reset(width, offset);
      after_core_reset_program();
      wait_idle(40000);
      set_test_mode(0);
      check_status();
      load_all_registers();
    end
  endtask

  task automatic ring_reset(int width, bit mid_packet, bit first_cycle);
    fp_blocked = 1;
    while (offering_fp())
      next_cycle();
    if (mid_packet) begin
      ring_send({1'b1, 1'b0, 6'd0}, 8'h00, 8'h00, 3);
      repeat (3) @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 0;
    ring_queue_valid.delete();
    ring_queue_data.delete();
    repeat (width) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1;

    // an access in the first ring cycle after the reset ends, at the seventh edge after the release, or later
    repeat (first_cycle ? 6 : 14) @(posedge ring_clk);
    ring_send({1'b1, 1'b0, 6'd0}, 8'h00, 8'h5a, 0);
    ring_wait();
    repeat (CONFIG_SETTLE_RING_CYCLES + 8) @(posedge ring_clk);
    model.rounding = 0;
    status_changed_at = $realtime;
    fp_blocked = 0;
  endtask

  task automatic test_reset_ring();
    int writes[$];
    logic [7:0] value;
    flavor = 0;
    writes = '{1, 2, 1, 3, 2};
    load_all_registers();
    weight_fp = 6;
    alloc_delay_max = 10;
    for (int i = 0; i < writes.size(); i++) begin
      for (int w = 0; w < writes[i]; w++)
        write_config(8'(rng_ring.range(1, 3)));
      traffic_left = 120;
      repeat (rng_test.range(60, 300)) next_cycle();
      if (in_order.size() == 0)
        fail("ring reset test found no operation in flight");
      $display("ring reset at %0.1f ns, %0d operations in flight, rounding mode %0d before it", $realtime, in_order.size(), ring_config[1:0]);
      ring_reset(rng_ring.range(2, 5), i % 2 == 1, i == writes.size() - 1);
      ring_read(8'h00, value);
      wait_idle(40000);
      store_registers({REGISTERS{1'b1}});
      check_status();
    end
  endtask

  task automatic test_stress();
    int bank;
    int target;
    int dst;
    flight writer;
    flight load;
    flavor = 0;
    load_all_registers();
    disp_idle_percent = 30;
    alloc_delay_max = 40;
    ld_idle_percent = 40;
    same_row_percent = 40;
    st_ready_percent = 50;
    st_stall_percent = 2;
    st_stall_max = 300;
    split_percent = 10;
    multi_percent = 10;
    partial_percent = 10;
    zero_count_percent = 10;
    traffic_left = 90;
    wait_idle(80000);

    // a load into a register just freed by an older writer whose bank stays busy
    disp_idle_percent = 0;
    ld_idle_percent = 0;
    for (int i = 0; i < 8; i++) begin
      bank = rng_test.below(5);
      take_register(bank, target);
      pinned[target] = 1;
      for (int k = 0; k < 3; k++) begin
        take_register((bank + 1 + k) % 5, dst);
        draw(4, bank, target, (bank + 4) % 5, -1, bank, target);
        void'(push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], 31)));
      end
      draw(4, (bank + 1) % 5, -1, (bank + 2) % 5, -1, (bank + 3) % 5, -1);
      writer = push(make_fp(drawn_func, target, drawn[0], drawn[1], drawn[2], 31));

      // younger readers of the same bank push the writer's results into the buffer
      for (int k = 0; k < 2; k++) begin
        take_register((bank + 2) % 5, dst);
        draw(12, bank, target, bank, target, -1, -1);
        void'(push(make_int(drawn_func, 1, dst, drawn[0], drawn[1], 31)));
      end
      load = push(make_full_load(target));
      load.after = writer;
      load.alloc_delay = 0;
      void'(push(make_store(target, 31)));
      take_register((bank + 1) % 5, dst);
      void'(push(make_fp(0, dst, target, target, target, 31)));
      pinned = 0;
      wait_program(20000);
    end
    wait_idle(40000);

    // everything random again, with long store stalls
    disp_idle_percent = 20;
    st_stall_percent = 4;
    traffic_left = 60;
    wait_idle(80000);
    store_registers({REGISTERS{1'b1}});
    wait_idle(80000);
  endtask

  task automatic ring_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data, int gap);
    fp_blocked = 1;
    while (offering_fp())
      next_cycle();
    ring_send(header, address, data, gap);
    ring_wait();
    repeat (CONFIG_SETTLE_RING_CYCLES) @(posedge ring_clk);
    model.rounding = ring_config[1:0];
    status_changed_at = $realtime;
    fp_blocked = 0;
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] header;
    logic [7:0] data;
    flavor = 0;

    // every address read and written, served here or passed on
    for (int round = 0; round < 3; round++)
      for (int address = 0; address < 8; address++) begin
        data = 8'(rng_ring.next());
        ring_packet({1'b0, 1'b0, 6'd0}, 8'(address), data, rng_ring.below(3));
        ring_read(8'(address), value);
        header = 8'(rng_ring.next());
        data = 8'(rng_ring.next());
        ring_packet(header, 8'(address), data, rng_ring.below(3));
      end
    ring_packet({1'b1, 1'b0, 6'd0}, 8'hff, 8'h33, 2);
    ring_packet({1'b1, 1'b0, 6'd0}, 8'h80, 8'h33, 0);
    ring_packet({1'b0, 1'b0, 6'd5}, 8'h00, 8'h03, 1);
    ring_packet({1'b1, 1'b1, 6'd0}, 8'h00, 8'hc3, 0);
    ring_packet({1'b0, 1'b1, 6'd0}, 8'h00, 8'h02, 0);
    ring_packet({1'b1, 1'b0, 6'd63}, 8'h01, 8'h77, 4);
    ring_read(8'h00, value);

    // enough completions to carry into the high count byte
    load_all_registers();
    full_percent = 0;
    short_max = 1;
    weight_fp = 6;
    zero_count_percent = 90;
    traffic_left = 320;
    repeat (400) next_cycle();
    ring_packet({1'b0, 1'b0, 6'd0}, 8'h00, 8'h02, 1);
    wait_idle(40000);
    check_status();
    for (int address = 0; address < 6; address++) begin
      data = 8'(rng_ring.range(1, 255));
      ring_packet({1'b0, 1'b0, 6'd0}, 8'(address), data, rng_ring.below(3));
      ring_read(8'(address), value);
    end
    check_status();
  endtask

  function automatic int bank_register(int bank, int avoid);
    int r;
    r = 5 * rng_test.below(8) + bank;
    if (r == avoid)
      r = (r + 5) % REGISTERS;
    return r;
  endfunction

  // one statement draws a function, three sources and a segment count, in a fixed order
  task automatic draw(int functions, int bank0, int avoid0, int bank1, int avoid1, int bank2, int avoid2);
    drawn_func = 4'(rng_test.below(functions));
    drawn[0] = bank0 < 0 ? any_register() : bank_register(bank0, avoid0);
    drawn[1] = bank1 < 0 ? any_register() : bank_register(bank1, avoid1);
    drawn[2] = bank2 < 0 ? any_register() : bank_register(bank2, avoid2);
    drawn_last = segment_last();
    drawn_elem64 = rng_test.chance(50);
  endtask

  // seven full returns in random segments, one short of filling the load beat buffer
  function automatic operation seven_beat_load(int dst);
    operation op;
    int segments[$];
    op = make_full_load(dst);
    for (int s = 0; s < SEGMENTS; s++)
      segments.push_back(s);
    shuffle(segments);
    for (int i = 7; i < SEGMENTS; i++)
      op.count[segments[i]] = 0;
    for (int k = op.returns.size() - 1; k >= 0; k--)
      if (op.count[op.returns[k].segment] == 0)
        op.returns.delete(k);
    return op;
  endfunction

  // a stream in four banks beside seven beats of a load into one of its source banks. A load beat goes
  // ahead of the reads once the load beat buffer is full or its oldest beat has waited 15 cycles, so the
  // stream loses at most one cycle of that bank a beat, two for a read-modify-write
  task automatic stream_beside_load(int operations, int delay);
    int banks[$];
    int sources[3];
    int target;
    int dst;
    int allowance;
    longint span;
    longint bound;
    longint late;
    flight load;
    flight items[$];
    for (int b = 0; b < 5; b++)
      banks.push_back(b);
    shuffle(banks);
    for (int k = 0; k < 3; k++) begin
      take_register(banks[k], sources[k]);
      pinned[sources[k]] = 1;
    end
    take_register(banks[0], target);
    pinned[target] = 1;
    for (int i = 0; i < operations; i++) begin
      if (i == 3) begin
        load = push(seven_beat_load(target));
        load.alloc_delay = 0;
        load.after = items[0];
        load.after_kind = AFTER_DISPATCH;
        load.after_delay = delay;
      end
      take_register(banks[3], dst);
      pinned[dst] = 1;
      items.push_back(push(make_fp(4'(rng_test.below(4)), dst, sources[0], sources[1], sources[2], 31)));
    end
    void'(push(make_store(target, 31)));
    pinned = 0;
    wait_idle(20000);

    // wait_idle has already failed
    if (!load.completed || !items[$].completed)
      return;

    // one bank cycle for each plain write, two for a read-modify-write
    allowance = 0;
    foreach (load.op.returns[k])
      allowance += load.op.returns[k].mask == '1 ? 1 : 2;

    span = items[$].completed_at - items[0].completed_at;
    bound = 32 * (operations - 1) + allowance;
    late = load.completed_at - load.last_return;
    $display("stream beside a load into bank %0d: %0d cycles from first to last completion, bound %0d, load completed %0d cycles after its last return, in cycle %0d, stream ended in cycle %0d",
             banks[0], span, bound, late, load.completed_at, items[$].completed_at);
    if (span > bound)
      fail($sformatf("stream reading bank %0d took %0d cycles from first to last completion while %s waits, more than %0d with %0d lost to its writes",
                     banks[0], span, load.op.describe(), bound, allowance));
    if (load.completed_at > items[$].completed_at && late > 200)
      fail($sformatf("%s completed %0d cycles after its last return, after the stream reading bank %0d, more than 200",
                     load.op.describe(), late, banks[0]));
  endtask

  // operations that read one bank twice a segment and two others once
  // every other one reads its first source from another bank, so at each boundary the older operation's
  // last slot waits on the shared bank for a later source while the younger one's first slot waits on
  // it for its first source
  task automatic shared_bank_train(int operations);
    int banks[$];
    int shared[2];
    int single[2];
    int dst;
    logic [3:0] func;
    int seg_last;
    flight items[$];
    for (int b = 0; b < 5; b++)
      banks.push_back(b);
    shuffle(banks);
    for (int k = 0; k < 2; k++) begin
      take_register(banks[0], shared[k]);
      pinned[shared[k]] = 1;
      take_register(banks[1 + k], single[k]);
      pinned[single[k]] = 1;
    end
    for (int i = 0; i < operations; i++) begin
      take_register(banks[3], dst);
      pinned[dst] = 1;
      func = 4'(rng_test.below(4));
      seg_last = rng_test.range(15, 31);
      if (i % 2 == 0)
        items.push_back(push(make_fp(func, dst, single[0], shared[0], shared[1], seg_last)));
      else
        items.push_back(push(make_fp(func, dst, shared[1], shared[0], single[1], seg_last)));
    end
    pinned = 0;
    wait_idle(8000);

    // the shared bank gives one read a cycle, oldest slot first, and is read in every cycle, so each
    // operation's last read comes two cycles a segment after the previous one's, and the path from
    // there to the completion is the same for all
    for (int i = 1; i < operations; i++)
      if (items[i].completed_at - items[i - 1].completed_at != 2 * (items[i].op.seg_last + 1))
        fail($sformatf("%s completed %0d cycles after %s, expected %0d at two reads of bank %0d a segment",
                       items[i].op.describe(), items[i].completed_at - items[i - 1].completed_at,
                       items[i - 1].op.describe(), 2 * (items[i].op.seg_last + 1), banks[0]));
  endtask

  // a load of one segment, the other segments with no returns
  function automatic operation one_return_load(int dst, int segment);
    operation op;
    load_return_t beat;
    op = make_full_load(dst);
    beat = op.returns[segment];
    foreach (op.count[s])
      op.count[s] = s == segment ? 1 : 0;
    op.returns.delete();
    op.returns.push_back(beat);
    return op;
  endfunction

  // the target's last results wait in the held bank behind a reader of that bank, and a stream that
  // reads neither bank keeps results waiting in the bank below it. The target is loaded again at once.
  // Once the reader has completed, the held bank's results take turns with the stream's, so the load's
  // return waits for them no longer than the interface allows
  task automatic load_beside_refilled_bank(int stream_bank, int stream_length);
    int held_bank;
    int others[3];
    int target;
    int neighbour;
    int source;
    int dst;
    bit held_read;
    longint start;
    longint waited;
    longint unheld;
    flight writer;
    flight reader;
    flight load;
    flight reference;
    held_bank = (stream_bank + 1) % 5;
    for (int k = 0; k < 3; k++)
      others[k] = (stream_bank + 2 + k) % 5;
    take_register(held_bank, target);
    pinned[target] = 1;
    take_register(held_bank, neighbour);
    pinned[neighbour] = 1;
    take_register(stream_bank, source);
    pinned[source] = 1;

    draw(4, others[0], -1, others[1], -1, others[2], -1);
    writer = push(make_fp(drawn_func, target, drawn[0], drawn[1], drawn[2], 31));
    take_register(stream_bank, dst);
    draw(4, others[0], -1, others[1], -1, others[2], -1);
    reader = push(make_fp(drawn_func, dst, neighbour, source, drawn[2], 15));
    for (int i = 0; i < stream_length; i++) begin
      take_register(stream_bank, dst);
      draw(4, others[0], -1, others[1], -1, others[2], -1);
      void'(push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], 31)));
    end
    load = push(one_return_load(target, 31));
    load.after = writer;
    load.alloc_delay = 0;
    pinned = 0;

    held_read = 0;
    while (!load.completed) begin
      next_cycle();
      if (reader.completed)
        for (int r = held_bank; r < REGISTERS; r += 5)
          held_read |= readers[r] != 0;
    end
    wait_idle(8000);
    if (held_read)
      fail($sformatf("bank %0d was read after %s completed", held_bank, reader.op.describe()));

    // the same path with nothing buffered
    reference = push(one_return_load(neighbour, rng_test.below(SEGMENTS)));
    reference.alloc_delay = 0;
    wait_idle(4000);
    unheld = reference.completed_at - reference.last_return;

    start = load.last_return > reader.completed_at ? load.last_return : reader.completed_at;
    waited = load.completed_at - start;
    $display("load into bank %0d beside a stream into bank %0d: completed %0d cycles after its return and %0d after the last reader of its bank, %0d with nothing buffered",
             held_bank, stream_bank, load.completed_at - load.last_return, load.completed_at - reader.completed_at, unheld);
    if (waited - unheld > QUIET_BANK_CYCLES + FREED_RETURN_MARGIN)
      fail($sformatf("%s completed %0d cycles after %s, the last reader of bank %0d, and a return with nothing buffered takes %0d",
                     load.op.describe(), load.completed_at - reader.completed_at, reader.op.describe(), held_bank, unheld));
  endtask

  // sources sharing a bank, reads against a buffered write and loads into a busy bank
  task automatic test_banks();
    int bank;
    int dst;
    int other;
    flight writer;
    operation op;
    flavor = 0;
    load_all_registers();
    ld_idle_percent = 0;
    alloc_delay_max = 0;

    for (int i = 0; i < 30; i++) begin
      bank = rng_test.below(5);
      take_register((bank + rng_test.range(1, 4)) % 5, dst);
      if (rng_test.chance(60)) begin
        draw(7, bank, -1, bank, -1, bank, -1);
        op = make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], drawn_last);
      end else begin
        draw(12, bank, -1, bank, -1, -1, -1);
        op = make_int(drawn_func, drawn_elem64, dst, drawn[0], drawn[1], drawn_last);
      end
      void'(push(op));
      if (rng_test.chance(30))
        void'(push(make_store(dst, 31)));
      wait_program(4000);
    end

    for (int i = 0; i < 6; i++) begin
      bank = rng_test.below(5);
      take_register(bank, dst);
      draw(4, (bank + 1) % 5, -1, (bank + 2) % 5, -1, (bank + 3) % 5, -1);
      writer = push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], 31));
      for (int k = 0; k < 6; k++) begin
        take_register((bank + 1 + k % 4) % 5, other);
        draw(4, bank, dst, (bank + 1 + (k + 1) % 4) % 5, -1, bank, dst);
        void'(push(make_fp(drawn_func, other, drawn[0], drawn[1], drawn[2], 31)));
      end
      void'(push(make_store(dst, 31)));
      take_register((bank + 2) % 5, other);
      void'(push(make_fp(0, other, dst, dst, dst, 31)));
      wait_program(8000);
    end
    wait_idle(40000);

    split_percent = 40;
    partial_percent = 40;
    multi_percent = 20;
    zero_count_percent = 0;
    gather_percent = 0;
    same_row_percent = 60;
    for (int i = 0; i < 4; i++) begin
      bank = rng_test.below(5);
      take_register(bank, dst);
      draw(4, (bank + 1) % 5, -1, (bank + 2) % 5, -1, (bank + 3) % 5, -1);
      void'(push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], 31)));
      for (int k = 0; k < 3; k++) begin
        take_register(bank, other);
        op = make_load(other);
        void'(push(op));
        void'(push(make_store(op.dst, 31)));
      end
      void'(push(make_store(dst, 31)));
      wait_program(8000);
    end
    wait_idle(40000);

    // the returns arrive after the first operation has completed, so that each lost read shows
    st_ready_percent = 100;
    for (int i = 0; i < 3; i++)
      stream_beside_load(6, 50 + 20 * i);

    // from idle, so that no buffered write is left for the shared bank
    for (int i = 0; i < 6; i++) begin
      repeat (40)
        next_cycle();
      shared_bank_train(6);
    end
    wait_idle(8000);

    for (int bank = 0; bank < 5; bank++)
      load_beside_refilled_bank(bank, 6);
    store_registers({REGISTERS{1'b1}});
  endtask

  // a load of every segment with one return each, full or partial
  function automatic operation mixed_mask_load(int dst);
    operation op;
    op = make_full_load(dst);
    foreach (op.returns[i])
      if (rng_test.chance(50))
        op.returns[i].mask = rng_test.word64() | 64'h1;
    return op;
  endfunction

  // a load into bank 1 while every cycle's dispatch is an FADD that reads bank 1, and a second load into
  // bank 3 behind it. The last returns of the two loads alternate, so that in each lane the second load's
  // last beats queue behind beats of the first.
  // No FADD writes the bank that it or the next one reads, because results waiting for a bank in the
  // compute write buffer would cost cycles of issue and leave bank 1 unread in them.
  task automatic test_load_bank_reads();
    logic [REGISTERS-1:0] exclude;
    int first_order[$];
    int second_order[$];
    int source_bank;
    int next_bank;
    int dst;
    int fadds;
    operation op;
    flight first;
    flight second;
    longint start;
    longint idle_offers;
    flavor = 0;
    load_all_registers();
    ld_idle_percent = 0;
    alloc_delay_max = 0;
    st_ready_percent = 100;
    load_wait_checked = 1;
    for (int r = 2; r <= 6; r++)
      pinned[r] = 1;

    for (int s = 0; s < SEGMENTS; s++)
      first_order.push_back(s);
    second_order = first_order;
    shuffle(first_order);
    shuffle(second_order);
    first = push(mixed_mask_load(1));
    first.alloc_delay = 0;
    op = mixed_mask_load(8);
    second = new(op);
    second.alloc_delay = 0;
    for (int i = 0; i < SEGMENTS - 4; i++) begin
      script_loads.push_back(first);
      script_segments.push_back(first_order[i]);
    end
    for (int i = 0; i < SEGMENTS - 4; i++) begin
      script_loads.push_back(second);
      script_segments.push_back(second_order[i]);
    end
    for (int i = SEGMENTS - 4; i < SEGMENTS; i++) begin
      script_loads.push_back(first);
      script_segments.push_back(first_order[i]);
      script_loads.push_back(second);
      script_segments.push_back(second_order[i]);
    end

    start = cycle;
    idle_offers = 0;
    fadds = 0;
    source_bank = rng_test.range(2, 4);
    next_bank = rng_test.range(2, 4);
    while (cycle - start < 3000) begin
      if (cycle - start == 8) begin
        queued.push_back(second);
      end else if (queued.size() == 0) begin
        exclude = 0;
        for (int r = 0; r < REGISTERS; r++)
          if (r % 5 == 1 || r % 5 == source_bank || r % 5 == next_bank || r == second.op.dst)
            exclude[r] = 1;

        // the offer on the link is in neither the queue nor the register counts
        if (disp_offer != null)
          exclude[disp_offer.op.dst] = 1;
        dst = free_register(-1, exclude);
        if (dst >= 0) begin
          void'(push(make_fp(4, dst, 6, source_bank, 0, 31)));
          fadds++;
          source_bank = next_bank;
          next_bank = rng_test.range(2, 4);
        end
      end
      next_cycle();
      if (cycle - start > 1 && !disp_valid)
        idle_offers++;
    end
    pinned = 0;
    wait_idle(40000);
    $display("loads into banks 1 and 3 beside %0d FADDs reading bank 1: completed %0d and %0d cycles after their last returns, bound %0d, no offer in %0d cycles",
             fadds, first.completed_at - first.last_return, second.completed_at - second.last_return, LOAD_WAIT_BOUND, idle_offers);
    store_registers({REGISTERS{1'b1}});
  endtask

  // a load into p2 while its FADD's result waits in the compute write buffer, because a stream of
  // full-length operations reads p12 in bank 2 in every cycle. The stream writes bank 1 in every cycle,
  // and a short load into p36 in bank 1 leaves results of that bank waiting in the buffer as well.
  task automatic test_load_behind_result();
    logic [REGISTERS-1:0] exclude;
    logic [3:0] func;
    int source;
    int dst;
    int operations;
    int unread;
    bit partial;
    string mask_kind;
    longint start;
    longint stream_end;
    operation op;
    flight refill;
    flight writer;
    flight load;
    flavor = 0;
    load_all_registers();
    ld_idle_percent = 0;
    alloc_delay_max = 0;
    st_ready_percent = 100;
    load_wait_checked = 1;

    // p36, segments 0 to 3
    op = make_full_load(36);
    for (int s = 4; s < SEGMENTS; s++)
      op.count[s] = 0;
    for (int k = op.returns.size() - 1; k >= 0; k--)
      if (op.returns[k].segment >= 4)
        op.returns.delete(k);
    refill = new(op);
    refill.alloc_delay = 0;

    // through a variable, since the sign-off simulation hands new() a null for a call result
    op = make_fp(4, 2, 12, 8, 0, 0);
    writer = new(op);

    // p2 again in the cycle after the FADD completes
    op = one_return_load(2, 0);
    partial = rng_test.chance(50);
    mask_kind = "full";
    if (partial) begin
      op.returns[0].mask = (rng_test.word64() | 64'h1) & ~64'h2;
      mask_kind = "partial";
    end
    load = new(op);
    load.alloc_delay = 0;
    load.after = writer;

    start = cycle;
    stream_end = -1;
    operations = 0;
    unread = 0;
    while (stream_end < 0 || cycle < stream_end) begin
      if (cycle - start == 100) begin
        queued.push_back(refill);
        queued.push_back(writer);
        on_event.push_back(load);
      end else if (queued.size() == 0) begin
        exclude = 0;
        exclude[36] = 1;
        if (disp_offer != null)
          exclude[disp_offer.op.dst] = 1;
        dst = free_register(1, exclude);
        if (dst >= 0) begin
          func = 4'(rng_test.range(4, 6));
          source = bank_register(3, -1);
          void'(push(make_fp(func, dst, 12, source, 0, 31)));
          operations++;
        end
      end
      next_cycle();
      if (writer.completed && readers[12] == 0)
        unread++;
      if (stream_end < 0 && load.dispatched >= 0)
        stream_end = load.dispatched + 3000;
      if (stream_end < 0 && cycle - start > 8000) begin
        fail($sformatf("%s not dispatched %0d cycles into the stream", load.op.describe(), cycle - start));
        break;
      end
    end

    // the load must have been waiting on a result that the stream kept out of bank 2
    if (stream_end >= 0 && (load.last_return < 0 || load.last_return >= stream_end))
      fail($sformatf("%s had no return taken while the stream ran", load.op.describe()));
    if (unread != 0)
      fail($sformatf("no operation in flight read p12 in %0d cycles after %s completed", unread, writer.op.describe()));
    wait_idle(40000);

    $display("load into p2 behind its FADD result (%s mask): dispatched %0d cycles after the FADD completed, allocation and return taken %0d and %0d cycles after dispatch, completed %0d cycles after its return in cycle %0d, bound %0d",
             mask_kind, load.dispatched - writer.completed_at, load.allocated_at - load.dispatched,
             load.last_return - load.dispatched, load.completed_at - load.last_return, load.completed_at, LOAD_WAIT_BOUND);
    $display("FADD into p2 completed %0d cycles after its dispatch, load into p36 %0d cycles after its dispatch, %0d stream operations until cycle %0d",
             writer.completed_at - writer.dispatched, refill.completed_at - refill.dispatched, operations, stream_end);
    store_registers({REGISTERS{1'b1}});
  endtask

  // loads offered in consecutive cycles and allocated at the first chance
  // Only the last four have returns, because a load with returns holds its load-queue entry for many
  // cycles and the queue would then hold dispatch back rather than the load records.
  task automatic test_load_rate();
    flight items[$];
    operation op;
    longint stalls;
    longint taken;
    flavor = 0;
    load_all_registers();
    ld_idle_percent = 0;
    alloc_delay_max = 0;
    st_ready_percent = 100;
    for (int i = 0; i < 64; i++) begin
      op = make_load(i % REGISTERS);
      if (i < 60) begin
        foreach (op.count[s])
          op.count[s] = 0;
        op.returns.delete();
      end
      items.push_back(push(op));
      items[$].alloc_delay = 0;
    end
    stalls = disp_stalls;
    wait_program(4000);
    stalls = disp_stalls - stalls;
    taken = items[$].dispatched - items[0].dispatched + 1;
    $display("64 loads offered back to back were taken over %0d cycles, disp_ready low in %0d of them", taken, stalls);
    if (taken != 64)
      fail($sformatf("dispatch rate: 64 loads offered back to back were taken over %0d cycles, disp_ready low in %0d of them", taken, stalls));
    wait_idle(8000);
    store_registers({REGISTERS{1'b1}});
  endtask

  // a load has had some of its returns taken and waits for more
  function automatic bit load_partly_returned();
    foreach (return_pool[i])
      if (return_pool[i].returns_left > 0 && return_pool[i].returns_left < return_pool[i].op.returns.size())
        return 1;
    return 0;
  endfunction

  // first scan_in bit of a stagger group: group 0 holds the top's chains and those of lanes 0 and 1
  function automatic int group_first_chain(int group);
    return group == 0 ? 0 : 8 + 8 * group;
  endfunction

  // the tester's shift and capture, from a point where every clock is low
  task automatic scan_shift_capture(int periods);
    int low;
    int width;

    // a period without pulses
    #(SHIFT_CHANGE_NS);
    scan_en = 1;
    #(SHIFT_PERIOD_NS - SHIFT_CHANGE_NS);

    for (int p = 0; p < periods; p++) begin
      for (int g = 0; g < 4; g++) begin
        low = group_first_chain(g);
        width = g == 0 ? 16 : 8;
        tester_clocks[g] = 1;
        #(SHIFT_PULSE_NS);
        tester_clocks[g] = 0;
        #(SHIFT_CHANGE_NS - SHIFT_PULSE_NS);
        for (int b = low; b < low + width; b++)
          scan_in[b] = rng_test.chance(50);
        #(SHIFT_QUARTER_NS - SHIFT_CHANGE_NS);
      end
    end

    // capture on scan_clk0 alone, after a period without pulses
    #(SHIFT_CHANGE_NS);
    scan_en = 0;
    #(SHIFT_PERIOD_NS - SHIFT_CHANGE_NS);
    tester_clocks[0] = 1;
    #(SHIFT_PULSE_NS);
    tester_clocks[0] = 0;
    #(SHIFT_QUARTER_NS);
  endtask

  // the test sequence in mid-traffic with returns still in the lanes, then both resets, the
  // configuration and checked traffic
  task automatic test_shift_reset();
    longint taken;
    int run;
    int core_width;
    int ring_width;
    flavor = 0;
    load_all_registers();
    weight_fp = 3;
    weight_int = 2;
    weight_load = 6;
    weight_store = 2;
    ld_idle_percent = 0;
    alloc_delay_max = 2;
    partial_percent = 20;
    split_percent = 10;
    write_config(8'(rng_ring.range(1, 3)));
    traffic_left = 1000;
    repeat (rng_test.range(150, 400)) next_cycle();

    // dispatch stops, and the clocks stop once returns have been taken in three cycles in a row, the
    // last of them for a load with more to come, so that beats are on their way through the lanes
    traffic_left = 0;
    run = 0;
    while (run < 3 || !load_partly_returned()) begin
      taken = returns_taken;
      next_cycle();
      run = returns_taken != taken ? run + 1 : 0;
    end
    $display("clocks stopped at %0.1f ns, cycle %0d, %0d operations in flight, %0d loads with returns to come",
             $realtime, cycle, in_order.size(), return_pool.size());
    clocks_held = 1;
    checks_on = 0;
    core_scanned = 1;
    ring_scanned = 1;
    wait (clk === 1'b0 && ring_clk === 1'b0);
    disp_valid = 0;
    lsu_alloc_valid = 0;
    lsu_ld_valid = 0;
    lsu_st_ready = 0;
    ring_in_valid = 0;
    ring_queue_valid.delete();
    ring_queue_data.delete();
    flush_core();
    model.rounding = 0;

    // test mode while every clock is low
    #(2.0);
    test_mode = 1;
    scan_shift_capture(SHIFT_PERIODS);
    test_mode = 0;
    #(2.0);
    $display("shifted %0d periods and captured, functional clocks restart at %0.1f ns", SHIFT_PERIODS, $realtime);
    clocks_held = 0;

    // both resets, as after power-on
    core_width = rng_test.range(2, 6);
    ring_width = rng_test.range(2, 5);
    fork
      begin
        @(posedge ring_clk);
        #(1.0);
        ring_rst_n = 0;
        ring_scanned = 0;
        repeat (ring_width) @(posedge ring_clk);
        #(1.0);
        ring_rst_n = 1;
      end
      core_reset(core_width, 0.05 + 0.1 * real'(rng_test.below(8)));
    join
    core_scanned = 0;
    repeat (CONFIG_SETTLE_RING_CYCLES + 8) @(posedge ring_clk);
    status_changed_at = $realtime;
    checks_on = 1;

    // checked traffic from the configuration on
    write_config(8'(rng_ring.range(1, 3)));
    default_knobs();
    load_all_registers();
    traffic_left = 300;
    wait_idle(40000);
    store_registers({REGISTERS{1'b1}});
    check_status();
  endtask

  // tests named together, separated by commas, run one after another, each from the default knobs
  task automatic run_test();
    int start;
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        default_knobs();
        run_one(test.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic run_one(string name);
    case (name)
      "workload":           test_workload();
      "fp":                 test_fp();
      "int":                test_int();
      "loads":              test_loads();
      "load_early":         test_load_early();
      "completion":         test_completion();
      "reset_core":         test_reset_core();
      "reset_ring":         test_reset_ring();
      "reset_test_mode":    test_reset_test_mode();
      "stress":             test_stress();
      "ring":               test_ring();
      "cases":              test_cases();
      "banks":              test_banks();
      "load_bank_reads":    test_load_bank_reads();
      "load_behind_result": test_load_behind_result();
      "load_rate":          test_load_rate();
      "shift_reset":        test_shift_reset();
      default:              fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // segment-validity counterexamples, each swept over the timing that exposed it

  // a source copy loaded in the cycle that a load event sets its segment
  task automatic case_copy_at_load_event(int delay);
    int source;
    int first;
    int consumer;
    operation load;
    flight load_item;
    flight item;
    load_return_t beat;
    take_register(-1, source);
    pinned[source] = 1;
    take_register(-1, first);
    void'(push(make_int(0, 0, first, source, source, 1)));
    wait_idle(4000);
    load = make_full_load(source);
    for (int s = 1; s < SEGMENTS; s++)
      load.count[s] = 0;
    beat = load.returns[0];
    beat.mask = rng_test.chance(50) ? '1 : rng_test.word64() | 64'h1;
    load.returns.delete();
    load.returns.push_back(beat);
    load_item = push(load);
    load_item.alloc_delay = 0;
    take_register(-1, consumer);
    item = push(make_int(0, 0, consumer, source, source, 0));
    item.after = load_item;
    item.after_kind = AFTER_LAST_RETURN;
    item.after_delay = delay;
    void'(push(make_store(consumer, 0)));
    void'(push(make_store(source, 31)));
    pinned = 0;
    wait_idle(4000);
  endtask

  // readers of one bank, full length, two sources in the bank
  task automatic keep_bank_busy(int bank, int avoid, int count, int seg_last);
    int dst;
    for (int k = 0; k < count; k++) begin
      take_register((bank + 1 + k % 4) % 5, dst);
      draw(4, bank, avoid, (bank + 2) % 5, -1, bank, avoid);
      void'(push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], seg_last)));
    end
  endtask

  // an older result still in a lane's write buffer when a load into its freed register is written
  task automatic case_load_behind_buffered_result(int delay);
    int bank;
    int target;
    int source;
    operation load;
    flight load_item;
    flight writer;
    load_return_t beat;
    bank = rng_test.below(5);
    take_register(bank, target);
    pinned[target] = 1;
    take_register((bank + 1) % 5, source);
    pinned[source] = 1;

    // the source's segment 0 is set by the allocation, segment 1 by one partial return
    load = make_full_load(source);
    for (int s = 0; s < SEGMENTS; s++)
      load.count[s] = s == 1 ? 1 : 0;
    beat = load.returns[1];
    beat.mask = 64'hff << (8 * rng_test.below(8));
    load.returns.delete();
    load.returns.push_back(beat);
    load_item = push(load);
    load_item.alloc_delay = 6;
    writer = push(make_int(0, 0, target, source, source, 0));
    keep_bank_busy(bank, target, 2, 31);

    // the target again, as soon as its writer completes, with a read-modify-write return
    load = make_full_load(target);
    for (int s = 1; s < SEGMENTS; s++)
      load.count[s] = 0;
    beat = load.returns[0];
    beat.mask = rng_test.word64();
    beat.mask &= ~(64'hff << (8 * rng_test.below(8)));
    load.returns.delete();
    load.returns.push_back(beat);
    load_item = push(load);
    load_item.after = writer;
    load_item.after_delay = delay;
    load_item.alloc_delay = 0;
    void'(push(make_store(target, 0)));
    void'(push(make_store(source, 1)));
    pinned = 0;
    wait_idle(8000);
  endtask

  // a full-length writer's last results wait in the compute write buffer behind readers of its bank,
  // and its register is loaded again at once, the first return going to one of the buffered rows
  task automatic case_load_over_buffered_rows(int first_segment);
    int banks[$];
    int target;
    int second;
    int dst;
    operation load;
    flight writer;
    flight load_item;
    for (int b = 0; b < 5; b++)
      banks.push_back(b);
    shuffle(banks);
    take_register(banks[0], target);
    pinned[target] = 1;
    take_register(banks[1], second);
    pinned[second] = 1;

    // the target's writer, then a writer of the second bank that reads the first
    draw(4, banks[2], -1, banks[3], -1, banks[4], -1);
    writer = push(make_fp(drawn_func, target, drawn[0], drawn[1], drawn[2], 31));
    draw(4, banks[0], target, banks[2], -1, banks[3], -1);
    void'(push(make_fp(drawn_func, second, drawn[0], drawn[1], drawn[2], 31)));

    // readers of both banks hold the buffered results
    for (int k = 0; k < 2; k++) begin
      take_register(banks[2 + k], dst);
      draw(4, banks[0], target, banks[1], second, banks[4], -1);
      void'(push(make_fp(drawn_func, dst, drawn[0], drawn[1], drawn[2], rng_test.range(8, 31))));
    end

    load = make_full_load(target);
    foreach (load.returns[i])
      if (rng_test.chance(30))
        load.returns[i].mask = rng_test.word64() | 64'h1;
    load_item = push(load);
    load_item.after = writer;
    load_item.alloc_delay = 0;
    load_item.return_order.push_back(first_segment);
    void'(push(make_store(target, 31)));
    void'(push(make_store(second, 31)));
    pinned = 0;
    wait_idle(8000);
  endtask

  // a load's destination cleared at dispatch, while its allocation is held back
  task automatic case_load_cleared_at_dispatch(bit zero_counts);
    int dst;
    int consumer;
    operation load;
    flight item;
    take_register(-1, dst);
    load = make_full_load(dst);
    if (zero_counts) begin
      for (int s = 0; s < 8; s++)
        load.count[s] = 0;
      for (int k = load.returns.size() - 1; k >= 0; k--)
        if (load.returns[k].segment < 8)
          load.returns.delete(k);
    end
    item = push(load);
    item.alloc_delay = rng_lsu.range(100, 200);
    take_register(-1, consumer);
    void'(push(make_fp(0, consumer, dst, dst, dst, zero_counts ? 7 : 31)));
    void'(push(make_store(consumer, 31)));
    void'(push(make_store(dst, 31)));
    wait_idle(8000);
  endtask

  // two results for one row, the older still buffered when the younger arrives
  task automatic case_second_result_behind_first(int delay, int busy_segments);
    int bank;
    int target;
    int source;
    flight first;
    flight second;
    bank = rng_test.below(5);
    take_register(bank, target);
    pinned[target] = 1;
    take_register((bank + 2) % 5, source);
    pinned[source] = 1;
    first = push(make_int(0, 0, target, source, source, 0));
    keep_bank_busy(bank, target, 1, busy_segments);
    second = push(make_int(1, 0, target, source, (source + 5) % REGISTERS, 0));
    second.after = first;
    second.after_delay = delay;
    keep_bank_busy(bank, target, 1, 31 - busy_segments);
    void'(push(make_store(target, 0)));
    pinned = 0;
    wait_idle(8000);
  endtask

  // a consumer dispatched around the cycle in which its source's load is allocated
  task automatic case_consumer_at_allocation(int alloc_delay, bit zero_counts);
    int source;
    int consumer;
    operation load;
    flight item;
    take_register(-1, source);
    load = make_full_load(source);
    if (zero_counts) begin
      foreach (load.count[s])
        load.count[s] = 0;
      load.returns.delete();
    end
    item = push(load);
    item.alloc_delay = alloc_delay;
    take_register(-1, consumer);
    void'(push(make_int(0, 0, consumer, source, source, 1)));
    void'(push(make_store(consumer, 1)));
    wait_idle(4000);
  endtask

  // a consumer dispatched around the cycle in which its producer's result sets the valid bit
  task automatic case_consumer_at_set_event(int delay);
    int source;
    int middle;
    int consumer;
    flight producer;
    flight item;
    source = any_register();
    take_register(-1, middle);
    producer = push(make_int(0, 0, middle, source, source, 0));
    take_register(-1, consumer);
    item = push(make_int(4, 0, consumer, middle, middle, 0));
    item.after = producer;
    item.after_kind = AFTER_DISPATCH;
    item.after_delay = delay;
    void'(push(make_store(consumer, 0)));
    wait_idle(4000);
  endtask

  // an older operation with nothing ready must not hold back a younger one
  task automatic case_not_blocked_by_older();
    int waiting;
    int blocked;
    flight load;
    flight store;
    take_register(-1, waiting);
    load = push(make_full_load(waiting));
    load.alloc_delay = 300;
    take_register(-1, blocked);
    void'(push(make_fp(0, blocked, waiting, waiting, waiting, 31)));
    store = push(make_store(any_register(), 31));
    while (!load.allocated && !store.completed)
      next_cycle();
    if (!store.completed)
      fail($sformatf("%s with valid data waited for older %s", store.op.describe(), load.op.describe()));
    wait_idle(4000);
  endtask

  // a load's last return and another load's zero-count allocation setting valid bits together
  task automatic case_two_load_events(int alloc_delay);
    int first;
    int second;
    int consumer;
    operation load;
    flight item;
    take_register(-1, first);
    load = make_full_load(first);
    for (int s = 1; s < SEGMENTS; s++)
      load.count[s] = 0;
    while (load.returns.size() > 1)
      void'(load.returns.pop_back());
    void'(push(load));
    take_register(-1, second);
    load = make_full_load(second);
    foreach (load.count[s])
      load.count[s] = 0;
    load.returns.delete();
    item = push(load);
    item.alloc_delay = alloc_delay;
    take_register(-1, consumer);
    void'(push(make_fp(4, consumer, first, second, 0, 0)));
    void'(push(make_store(consumer, 0)));
    wait_idle(4000);
  endtask

  // three chained producers leave their last results in the compute write buffer, about 21 entries,
  // and consumers of all three read them back while they drain
  task automatic case_consumer_of_three_buffered();
    int banks[$];
    int results[3];
    int dst;
    operation op;
    for (int b = 0; b < 5; b++)
      banks.push_back(b);
    shuffle(banks);
    for (int k = 0; k < 3; k++) begin
      take_register(banks[k], results[k]);
      pinned[results[k]] = 1;
    end
    draw(4, banks[3], -1, banks[4], -1, banks[1], -1);
    void'(push(make_fp(drawn_func, results[0], drawn[0], drawn[1], drawn[2], 31)));
    draw(4, banks[3], -1, banks[4], -1, -1, -1);
    void'(push(make_fp(drawn_func, results[1], results[0], drawn[0], drawn[1], 31)));
    draw(4, banks[3], -1, -1, -1, -1, -1);
    void'(push(make_fp(drawn_func, results[2], results[0], results[1], drawn[0], 31)));

    // two consumers, whose own results often join the buffered ones and take the entries as they free
    for (int k = 0; k < 2; k++) begin
      take_register(rng_test.chance(70) ? banks[rng_test.below(3)] : banks[4], dst);
      draw(7, -1, -1, -1, -1, -1, -1);
      op = make_fp(drawn_func, dst, results[rng_test.below(3)], results[rng_test.below(3)], results[rng_test.below(3)], 31);
      if (rng_test.chance(50))
        op = make_fp(4'(rng_test.below(4)), dst, results[0], results[1], results[2], 31);
      void'(push(op));
      void'(push(make_store(dst, 31)));
    end
    pinned = 0;
    wait_program(4000);
  endtask

  // from idle, operations of every kind but loads are taken in consecutive cycles
  task automatic case_dispatch_every_cycle(int count);
    flight items[$];
    logic [REGISTERS-1:0] named;
    int dst;
    int sources[2];
    operation op;
    named = 0;
    for (int i = 0; i < count; i++) begin

      // no source is a destination of the group, which would hold its writer back
      foreach (sources[k]) begin
        sources[k] = any_register();
        while (named[sources[k]])
          sources[k] = (sources[k] + 1) % REGISTERS;
      end
      if (rng_test.chance(25)) begin
        op = make_store(sources[0], rng_test.below(4));
      end else begin
        take_register(-1, dst);
        named[dst] = 1;
        if (rng_test.chance(50))
          op = make_fp(4'(rng_test.below(7)), dst, sources[0], sources[1], sources[0], rng_test.below(4));
        else
          op = make_int(4'(rng_test.below(12)), rng_test.chance(50), dst, sources[0], sources[1], rng_test.below(4));
      end
      items.push_back(push(op));
    end
    wait_program(4000);
    if (items[$].dispatched - items[0].dispatched != count - 1)
      fail($sformatf("%0d operations offered back to back from idle were taken over %0d cycles", count,
                     items[$].dispatched - items[0].dispatched + 1));
    wait_idle(4000);
  endtask

  task automatic test_cases();
    flavor = 0;
    load_all_registers();
    alloc_delay_max = 0;
    ld_idle_percent = 0;
    st_ready_percent = 100;
    for (int delay = 0; delay < 16; delay++)
      case_copy_at_load_event(delay);
    for (int delay = 0; delay < 8; delay++)
      case_load_behind_buffered_result(delay);
    for (int segment = 31; segment >= 22; segment--)
      case_load_over_buffered_rows(segment);
    for (int i = 0; i < 4; i++)
      case_load_cleared_at_dispatch(i % 2);
    for (int delay = 0; delay < 16; delay++)
      case_second_result_behind_first(delay, rng_test.below(32));
    for (int delay = 0; delay < 6; delay++)
      for (int zero = 0; zero < 2; zero++)
        case_consumer_at_allocation(delay, zero);
    for (int delay = 8; delay < 20; delay++)
      case_consumer_at_set_event(delay);
    case_not_blocked_by_older();
    for (int count = 4; count <= 12; count += 4)
      case_dispatch_every_cycle(count);
    for (int i = 0; i < 12; i++)
      case_consumer_of_three_buffered();
    wait_idle(8000);
    for (int delay = 0; delay < 12; delay++)
      case_two_load_events(delay);
    store_registers({REGISTERS{1'b1}});
  endtask

  // run
  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    dispatches = 0;
    completions = 0;
    beats = 0;
    returns_taken = 0;
    return_stalls = 0;
    disp_stalls = 0;
    load_wait_checked = 0;
    largest_load_wait = 0;
    measured_count = 0;
    foreach (flag_hits[f])
      flag_hits[f] = 0;
    last_progress = 0;
    core_reset_edges = 0;
    core_quiet_edges = 0;
    ring_reset_edges = 0;
    core_scanned = 0;
    ring_scanned = 0;
    st_waiting = 0;
    st_stall_left = 0;
    ring_config = 0;
    ring_beat_index = 0;
    ring_expect_valid = 0;
    ring_expect_exact = 1;
    ring_packets_out = 0;
    ring_last_read = 0;
    pinned = 0;
    last_return_load = null;
    last_return_segment = 0;
    ring_trace = $test$plusargs("ring_trace");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test))
      test = "fp";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    rng_test = new({32'h7e57, seed});
    rng_core = new({32'hc0de, seed});
    rng_lsu = new({32'h1d57, seed});
    rng_ring = new({32'h4196, seed});
    flush_core();
    default_knobs();

    rst_n = 0;
    ring_rst_n = 0;
    disp_valid = 0;
    disp_op = 0;
    lsu_alloc_valid = 0;
    lsu_alloc_tag = 0;
    lsu_alloc_count = 0;
    lsu_ld_valid = 0;
    lsu_ld_lqid = 0;
    lsu_ld_seg = 0;
    lsu_ld_mask = 0;
    lsu_ld_data = 0;
    lsu_st_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    repeat (4) @(posedge ring_clk);
    #(0.3);
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);
    @(posedge clk);
    #(0.25 * period_ns);
    rst_n = 1;
    status_changed_at = $realtime;
    checks_on = 1;

    run_test();
    finish_run();
  end

  task automatic finish_run();
    wait_idle(40000);
    repeat (50) @(posedge clk);
    if (in_order.size() != 0)
      fail($sformatf("%0d operations never completed", in_order.size()));
    $display("run %s seed %0d: %0d cycles, %0d operations, %0d completions, %0d store beats, %0d load returns (%0d cycles held back), %0d ring packets, flags NV %0d OF %0d UF %0d NX %0d%s",
             test, seed, cycle, dispatches, completions, beats, returns_taken, return_stalls, ring_packets_out, flag_hits[4], flag_hits[2], flag_hits[1], flag_hits[0],
             load_wait_checked ? $sformatf(", largest load wait %0d cycles", largest_load_wait) : "");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 200000;
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
