module lane_load_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [3:0]  ld_lqid,
  input  logic [5:0]  ld_dst,
  input  logic [4:0]  ld_seg,
  input  logic        ld_rmw,
  input  logic [7:0]  ld_mask,
  input  logic [63:0] ld_data,
  output logic        load_pending,
  output logic        load_read,
  output logic        load_urgent,
  output logic        load_blocked,
  output logic [4:0]  load_bank,
  output logic [7:0]  load_row,
  output logic [4:0]  next_bank,
  output logic [7:0]  next_row,
  input  logic        head_match,
  input  logic        next_match,
  input  logic        load_grant,
  output logic [63:0] load_data,
  output logic [4:0]  merge_bank,
  input  logic [63:0] merge_word,
  output logic        wb_ld_valid,
  output logic [3:0]  wb_ld_lqid,
  output logic [4:0]  wb_ld_seg,
  output logic        crd_ld
);

  localparam int SLOTS = 8;

  // port register

  logic        beat_valid;
  logic [3:0]  beat_lqid;
  logic [5:0]  beat_dst;
  logic [4:0]  beat_seg;
  logic        beat_rmw;
  logic [7:0]  beat_mask;
  logic [63:0] beat_data;
  logic [4:0]  beat_bank;
  logic [2:0]  beat_row_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_lqid <= ld_lqid;
    beat_dst <= ld_dst;
    beat_seg <= ld_seg;
    beat_rmw <= ld_rmw;
    beat_mask <= ld_mask;
    beat_data <= ld_data;
  end

  lane_bank_map u_map (
    .register (beat_dst),
    .bank     (beat_bank),
    .row_high (beat_row_high)
  );

  // slots, in arrival order

  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][3:0]   slot_lqid;
  logic [SLOTS-1:0][4:0]   slot_bank;
  logic [SLOTS-1:0][2:0]   slot_row_high;
  logic [SLOTS-1:0][4:0]   slot_seg;
  logic [SLOTS-1:0]        slot_rmw;
  logic [SLOTS-1:0][7:0]   slot_mask;
  logic [SLOTS-1:0][63:0]  slot_data;
  logic [2:0]              tail;
  logic [2:0]              head;
  logic [2:0]              second;
  logic [SLOTS-1:0]        tail_select;
  logic [SLOTS-1:0]        head_select;
  logic [SLOTS-1:0]        second_select;

  assign second = head + 1'b1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tail_select[s] = (tail == 3'(s));
      head_select[s] = (head == 3'(s));
      second_select[s] = (second == 3'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [3:0]  lqid;
    logic [4:0]  bank;
    logic [2:0]  row_high;
    logic [4:0]  seg;
    logic        rmw;
    logic [7:0]  mask;
    logic [63:0] data;

    iris_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & tail_select[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      lqid <= beat_lqid;
      bank <= beat_bank;
      row_high <= beat_row_high;
      seg <= beat_seg;
      rmw <= beat_rmw;
      mask <= beat_mask;
      data <= beat_data;
    end

    assign slot_lqid[s] = lqid;
    assign slot_bank[s] = bank;
    assign slot_row_high[s] = row_high;
    assign slot_seg[s] = seg;
    assign slot_rmw[s] = rmw;
    assign slot_mask[s] = mask;
    assign slot_data[s] = data;
  end

  // head beat contents

  logic [3:0]  head_lqid;
  logic [4:0]  head_seg;
  logic [7:0]  head_mask;
  logic [63:0] head_data;

  always_comb begin
    head_lqid = '0;
    head_seg = '0;
    head_mask = '0;
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_lqid = head_lqid | ({4{head_select[s]}} & slot_lqid[s]);
      head_seg = head_seg | ({5{head_select[s]}} & slot_seg[s]);
      head_mask = head_mask | ({8{head_select[s]}} & slot_mask[s]);
      head_data = head_data | ({64{head_select[s]}} & slot_data[s]);
    end
  end

  // next head, from the following slot or the arriving beat

  logic       second_stored;
  logic       next_valid;
  logic       next_rmw;
  logic [4:0] stored_bank;
  logic [2:0] stored_row_high;
  logic [4:0] stored_seg;
  logic       stored_rmw;

  always_comb begin
    second_stored = 1'b0;
    stored_bank = '0;
    stored_row_high = '0;
    stored_seg = '0;
    stored_rmw = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      second_stored = second_stored | (second_select[s] & slot_valid[s]);
      stored_bank = stored_bank | ({5{second_select[s]}} & slot_bank[s]);
      stored_row_high = stored_row_high | ({3{second_select[s]}} & slot_row_high[s]);
      stored_seg = stored_seg | ({5{second_select[s]}} & slot_seg[s]);
      stored_rmw = stored_rmw | (second_select[s] & slot_rmw[s]);
    end
  end

  always_comb begin
    if (load_pending && second_stored) begin
      next_valid = 1'b1;
      next_bank = stored_bank;
      next_row = {stored_row_high, stored_seg};
      next_rmw = stored_rmw;
    end else begin
      next_valid = beat_valid;
      next_bank = beat_bank;
      next_row = {beat_row_high, beat_seg};
      next_rmw = beat_rmw;
    end
  end

  // head control is kept in registers so that bank arbitration starts from flops
  // a blocked flag one cycle old is safe, because a compute buffer entry for the row can only leave
  // while the beat waits

  logic pop;
  logic advance;
  logic head_rmw;

  assign advance = pop | ~load_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (advance) begin
      load_pending <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      load_bank <= next_bank;
      load_row <= next_row;
      head_rmw <= next_rmw;
      load_blocked <= next_match;
    end else begin
      load_blocked <= head_match;
    end
  end

  logic load_full;

  assign load_full = &slot_valid;

  // head beat wait
  // Reads of a bank win over a load write unless the load must go first. A head beat that has
  // waited WAIT_LIMIT cycles goes first as a full buffer's does, so that a load completes in
  // bounded time while other operations read its bank.
  localparam int WAIT_LIMIT = 15;

  logic [3:0] head_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_wait <= 4'd0;
    end else if (advance) begin
      head_wait <= 4'd0;
    end else if (head_wait != 4'(WAIT_LIMIT)) begin
      head_wait <= head_wait + 4'd1;
    end
  end

  assign load_urgent = load_full | (head_wait == 4'(WAIT_LIMIT));

  // the word read for a read-modify-write arrives the cycle after the read and is kept until the write

  logic        read_done;
  logic        merge_held;
  logic        merge_clk;
  logic        capture;
  logic [63:0] merge_kept;
  logic [63:0] old_word;

  assign load_read = head_rmw & ~read_done;
  assign capture = read_done & ~merge_held;
  assign merge_bank = {5{capture}} & load_bank;
  assign old_word = merge_held ? merge_kept : merge_word;
  assign pop = load_grant & ~load_read;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_data[8*i +: 8] = (head_rmw & ~head_mask[i]) ? old_word[8*i +: 8] : head_data[8*i +: 8];
    end
  end

  iris_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_kept <= merge_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      merge_held <= 1'b0;
    end else if (pop) begin
      read_done <= 1'b0;
      merge_held <= 1'b0;
    end else begin
      if (load_grant) begin
        read_done <= 1'b1;
      end
      if (capture) begin
        merge_held <= 1'b1;
      end
    end
  end

  // slot control

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      slot_valid <= '0;
    end else begin
      if (beat_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      slot_valid <= (slot_valid & ~({SLOTS{pop}} & head_select)) | ({SLOTS{beat_valid}} & tail_select);
    end
  end

  // write report and credit

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ld_valid <= 1'b0;
      crd_ld <= 1'b0;
    end else begin
      wb_ld_valid <= pop;
      crd_ld <= pop;
    end
  end

  always_ff @(posedge clk) begin
    wb_ld_lqid <= head_lqid;
    wb_ld_seg <= head_seg;
  end

  // The assertions judge nothing until a core reset has been seen, and nothing from a shift until
  // the next one: from a random start the reset register can read low before the core reset has
  // reached it, and a shift loads every register with scan data.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      reset_seen <= 1'b0;
    end else if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid |-> !load_full);
  a_head_copy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    load_pending == |(slot_valid & head_select)
    && (!load_pending
        || (load_bank == slot_bank[head] && load_row == {slot_row_high[head], slot_seg[head]})));

endmodule
