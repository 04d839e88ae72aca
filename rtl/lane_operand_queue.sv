module lane_operand_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic [3:0]       issue_entry,
  input  logic [1:0]       issue_kind,
  input  logic [3:0]       issue_func,
  input  logic             issue_elem64,
  input  logic [2:0]       issue_src_used,
  input  logic [5:0]       issue_dst,
  input  logic [4:0]       issue_seg,
  input  logic [2:0][4:0]  issue_src_bank,
  input  logic [2:0][2:0]  issue_src_row_high,
  input  logic [2:0]       issue_forward,
  input  logic [2:0][4:0]  issue_forward_entry,
  input  logic             drain,
  input  logic [4:0]       drain_entry,
  output logic [2:0]       read_valid,
  output logic [2:0][4:0]  read_bank,
  output logic [2:0][7:0]  read_row,
  output logic [2:0][3:0]  read_rank,
  output logic [2:0]       read_forward,
  output logic [2:0][4:0]  read_forward_entry,
  output logic [4:0]       read_demand,
  input  logic [2:0]       read_grant,
  output logic [1:0]       forward_take,
  output logic [1:0][4:0]  forward_entry,
  output logic [2:0][4:0]  take_bank,
  output logic [1:0][2:0]  take_forward,
  input  logic [2:0][63:0] operand_word,
  output logic             fma_valid,
  output logic             alu_valid,
  output logic [3:0]       head_entry,
  output logic [3:0]       head_func,
  output logic             head_elem64,
  output logic [5:0]       head_dst,
  output logic [4:0]       head_seg,
  output logic [2:0][63:0] head_word,
  output logic             st_valid,
  output logic [3:0]       st_entry,
  output logic [4:0]       st_seg,
  output logic [63:0]      st_data,
  output logic             crd_opq
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][2:0]       slot_pending;
  logic [SLOTS-1:0][2:0]       slot_present;
  logic [SLOTS-1:0][3:0]       slot_entry;
  logic [SLOTS-1:0][1:0]       slot_kind;
  logic [SLOTS-1:0][3:0]       slot_func;
  logic [SLOTS-1:0]            slot_elem64;
  logic [SLOTS-1:0][5:0]       slot_dst;
  logic [SLOTS-1:0][4:0]       slot_seg;
  logic [SLOTS-1:0][2:0][4:0]  slot_bank;
  logic [SLOTS-1:0][2:0][2:0]  slot_row_high;
  logic [SLOTS-1:0][2:0]       slot_forward;
  logic [SLOTS-1:0][2:0][4:0]  slot_forward_entry;
  logic [SLOTS-1:0][2:0][63:0] slot_word;

  logic [2:0]       tail;
  logic [2:0]       head;
  logic [SLOTS-1:0] tail_select;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] from_head;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tail_select[s] = (tail == 3'(s));
      head_select[s] = (head == 3'(s));
      from_head[s] = (3'(s) >= head);
    end
  end

  // oldest pending read of each source position
  // a source position with no pending read takes the beat in the issue register, whose slot is
  // written at the same edge as the grant, so the read starts the cycle after the beat arrives

  logic [2:0][SLOTS-1:0] waiting;
  logic [2:0][SLOTS-1:0] upper;
  logic [2:0][SLOTS-1:0] oldest;
  logic [2:0]            fresh;
  logic [2:0]            fresh_grant;
  logic [2:0][2:0]       read_slot;
  logic [2:0][2:0]       read_row_high;
  logic [2:0][4:0]       read_seg;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        waiting[k][s] = slot_pending[s][k];
      end
      upper[k] = waiting[k] & from_head;
      if (upper[k] != '0) begin
        oldest[k] = upper[k] & (~upper[k] + 1'b1);
      end else begin
        oldest[k] = waiting[k] & (~waiting[k] + 1'b1);
      end
      fresh[k] = (waiting[k] == '0);
      read_valid[k] = (waiting[k] != '0) | (issue_valid & issue_src_used[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_slot[k] = '0;
      read_bank[k] = '0;
      read_row_high[k] = '0;
      read_seg[k] = '0;
      read_forward[k] = 1'b0;
      read_forward_entry[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        read_slot[k] = read_slot[k] | ({3{oldest[k][s]}} & 3'(s));
        read_bank[k] = read_bank[k] | ({5{oldest[k][s]}} & slot_bank[s][k]);
        read_row_high[k] = read_row_high[k] | ({3{oldest[k][s]}} & slot_row_high[s][k]);
        read_seg[k] = read_seg[k] | ({5{oldest[k][s]}} & slot_seg[s]);
        read_forward[k] = read_forward[k] | (oldest[k][s] & slot_forward[s][k]);
        read_forward_entry[k] = read_forward_entry[k] | ({5{oldest[k][s]}} & slot_forward_entry[s][k]);
      end
      read_row[k] = {read_row_high[k], read_seg[k]};
      read_rank[k] = {upper[k] == '0, read_slot[k]};
      if (fresh[k]) begin
        read_bank[k] = issue_src_bank[k];
        read_row[k] = {issue_src_row_high[k], issue_seg};
        read_rank[k] = {~from_head[tail], tail};
        read_forward[k] = issue_forward[k];
        read_forward_entry[k] = issue_forward_entry[k];
      end
    end
  end

  assign fresh_grant = read_grant & fresh;

  // banks that pending reads and the arriving beat still need
  always_comb begin
    read_demand = '0;
    for (int k = 0; k < 3; k++) begin
      read_demand = read_demand | ({5{issue_valid & issue_src_used[k]}} & issue_src_bank[k]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 3; k++) begin
        read_demand = read_demand | ({5{slot_pending[s][k] & ~slot_forward[s][k]}} & slot_bank[s][k]);
      end
    end
  end

  // granted reads, delivered next cycle; a forwarded word needs no bank

  // forwarded words go to the first port in source order, then the second

  logic [2:0]      forward_grant;
  logic [1:0][2:0] forward_port;

  always_comb begin
    forward_grant = read_grant & read_forward;
    forward_port[0] = forward_grant & (~forward_grant + 1'b1);
    forward_port[1] = forward_grant & ~forward_port[0];
    for (int p = 0; p < 2; p++) begin
      forward_take[p] = (forward_port[p] != 3'd0);
      forward_entry[p] = '0;
      for (int k = 0; k < 3; k++) begin
        forward_entry[p] = forward_entry[p] | ({5{forward_port[p][k]}} & read_forward_entry[k]);
      end
    end
  end

  logic [2:0][SLOTS-1:0] take_slot;
  logic [2:0]            take_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_bank <= '0;
      take_forward <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        take_bank[k] <= (read_grant[k] && !read_forward[k]) ? read_bank[k] : 5'd0;
      end
      take_forward <= forward_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      take_slot[k] <= fresh[k] ? tail_select : oldest[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      take_valid[k] = (take_bank[k] != 5'd0) | take_forward[0][k] | take_forward[1][k];
    end
  end

  // head slot

  logic       head_valid;
  logic [2:0] head_present;
  logic [1:0] head_kind;
  logic       leave;
  logic       store_leave;

  always_comb begin
    head_valid = 1'b0;
    head_present = '0;
    head_kind = '0;
    head_entry = '0;
    head_func = '0;
    head_elem64 = 1'b0;
    head_dst = '0;
    head_seg = '0;
    head_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_valid = head_valid | (head_select[s] & slot_valid[s]);
      head_present = head_present | ({3{head_select[s]}} & slot_present[s]);
      head_kind = head_kind | ({2{head_select[s]}} & slot_kind[s]);
      head_entry = head_entry | ({4{head_select[s]}} & slot_entry[s]);
      head_func = head_func | ({4{head_select[s]}} & slot_func[s]);
      head_elem64 = head_elem64 | (head_select[s] & slot_elem64[s]);
      head_dst = head_dst | ({6{head_select[s]}} & slot_dst[s]);
      head_seg = head_seg | ({5{head_select[s]}} & slot_seg[s]);
      head_word = head_word | ({192{head_select[s]}} & slot_word[s]);
    end
  end

  assign leave = head_valid & (&head_present);
  assign fma_valid = leave & ~head_kind[0];
  assign alu_valid = leave & (head_kind == 2'd1);
  assign store_leave = leave & (head_kind == 2'd3);

  // slot control

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (issue_valid) begin
        tail <= tail + 1'b1;
      end
      if (leave) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue_valid && tail_select[s]) begin
          slot_valid[s] <= 1'b1;
          slot_pending[s] <= issue_src_used & ~fresh_grant;
        end else begin
          if (leave && head_select[s]) begin
            slot_valid[s] <= 1'b0;
          end
          for (int k = 0; k < 3; k++) begin
            if (read_grant[k] && oldest[k][s]) begin
              slot_pending[s][k] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // a source found in the compute write buffer reads the bank instead once its entry has drained
  logic [2:0] issue_drained;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      issue_drained[k] = drain && (issue_forward_entry[k] == drain_entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_valid && tail_select[s]) begin
        slot_forward[s] <= issue_forward & ~issue_drained;
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (drain && (slot_forward_entry[s][k] == drain_entry)) begin
            slot_forward[s][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_valid && tail_select[s]) begin
        slot_present[s] <= ~issue_src_used;
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (take_valid[k] && take_slot[k][s]) begin
            slot_present[s][k] <= 1'b1;
          end
        end
      end
    end
  end

  // slot contents, clocked only when written

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            info_clk;
    logic [3:0]      entry;
    logic [1:0]      kind;
    logic [3:0]      func;
    logic            elem64;
    logic [5:0]      dst;
    logic [4:0]      seg;
    logic [2:0][4:0] bank;
    logic [2:0][2:0] row_high;
    logic [2:0][4:0] buffer_entry;

    iris_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (issue_valid & tail_select[s]),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      entry <= issue_entry;
      kind <= issue_kind;
      func <= issue_func;
      elem64 <= issue_elem64;
      dst <= issue_dst;
      seg <= issue_seg;
      bank <= issue_src_bank;
      row_high <= issue_src_row_high;
      buffer_entry <= issue_forward_entry;
    end

    assign slot_entry[s] = entry;
    assign slot_kind[s] = kind;
    assign slot_func[s] = func;
    assign slot_elem64[s] = elem64;
    assign slot_dst[s] = dst;
    assign slot_seg[s] = seg;
    assign slot_bank[s] = bank;
    assign slot_row_high[s] = row_high;
    assign slot_forward_entry[s] = buffer_entry;

    for (genvar k = 0; k < 3; k++) begin : g_word
      logic        word_clk;
      logic [63:0] word;

      iris_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take_valid[k] & take_slot[k][s]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= operand_word[k];
      end

      assign slot_word[s][k] = word;
    end
  end

  // store slice and credit

  logic store_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      crd_opq <= 1'b0;
    end else begin
      st_valid <= store_leave;
      crd_opq <= leave;
    end
  end

  iris_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_leave),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    st_entry <= head_entry;
    st_seg <= head_seg;
    st_data <= head_word[0];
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

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) issue_valid |-> !(&slot_valid));

  // a head slot with no read pending in the previous cycle has all its words
  for (genvar s = 0; s < SLOTS; s++) begin : g_quick
    a_quick_leave: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      $past(rst) == 1'b0 && $past(slot_valid[s] && slot_pending[s] == 3'd0) && head_select[s]
      |-> leave);
  end

endmodule
