module lane_compute_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enter,
  input  logic [4:0]       enter_bank,
  input  logic [7:0]       enter_row,
  input  logic [63:0]      enter_data,
  output logic [4:0]       drain_bank,
  output logic [7:0]       drain_row,
  output logic [63:0]      drain_data,
  input  logic             drain,
  output logic             full,
  output logic [4:0]       pending_bank,
  input  logic [4:0]       read_demand,
  input  logic             issue_valid,
  input  logic [2:0][4:0]  issue_src_bank,
  input  logic [2:0][2:0]  issue_src_row_high,
  input  logic [4:0]       issue_seg,
  output logic [2:0]       issue_forward,
  output logic [2:0][4:0]  issue_forward_entry,
  output logic [4:0]       drain_entry,
  input  logic [1:0]       forward_take,
  input  logic [1:0][4:0]  forward_entry,
  output logic [1:0][63:0] forward_data,
  input  logic             load_pending,
  input  logic             load_urgent,
  input  logic             load_blocked,
  input  logic [4:0]       load_bank,
  input  logic [7:0]       load_row,
  input  logic [4:0]       next_bank,
  input  logic [7:0]       next_row,
  output logic             head_match,
  output logic             next_match
);

  localparam int ENTRIES = 24;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_oldest;
  logic [ENTRIES-1:0]        entry_superseded;
  logic [ENTRIES-1:0][4:0]   entry_order;
  logic [ENTRIES-1:0][4:0]   entry_bank;
  logic [ENTRIES-1:0][7:0]   entry_row;
  logic [ENTRIES-1:0][63:0]  entry_data;
  logic [4:0][4:0]           bank_count;

  assign full = &entry_valid;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      pending_bank[b] = (bank_count[b] != 5'd0);
    end
  end

  // drain candidate, one bank in turn, preferring banks that no pending read needs
  // the candidate comes from flops alone, because its write data goes straight to the bank pins.
  // A load beat that must go first and waits for a result here takes the candidate for its own bank
  // even while that bank is read, since the preference for unread banks would otherwise hold it.

  logic [4:0] drain_pointer;
  logic [4:0] urgent_bank;
  logic [4:0] quiet_bank;
  logic [4:0] choice_bank;
  logic [4:0] upper_bank;

  assign urgent_bank = {5{load_urgent & load_pending & load_blocked}} & load_bank & pending_bank;
  assign quiet_bank = pending_bank & ~read_demand;
  assign choice_bank = (urgent_bank != 5'd0) ? urgent_bank
                     : (quiet_bank != 5'd0) ? quiet_bank : pending_bank;
  assign upper_bank = choice_bank & ~(drain_pointer - 5'd1);
  assign drain_bank = (upper_bank != 5'd0) ? (upper_bank & (~upper_bank + 5'd1))
                                           : (choice_bank & (~choice_bank + 5'd1));

  // the turn stays on an urgent load's bank
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pointer <= 5'b00001;
    end else if (load_urgent && load_pending && load_blocked) begin
      drain_pointer <= load_bank;
    end else if (drain_bank != 5'd0) begin
      drain_pointer <= {drain_bank[3:0], drain_bank[4]};
    end
  end

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] drain_select;

  always_comb begin
    drain_entry = '0;
    drain_row = '0;
    drain_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = entry_oldest[e] && ((entry_bank[e] & drain_bank) != 5'd0);
      drain_entry = drain_entry | ({5{candidate[e]}} & 5'(e));
      drain_row = drain_row | ({8{candidate[e]}} & entry_row[e]);
      drain_data = drain_data | ({64{candidate[e]}} & entry_data[e]);
    end
  end

  assign drain_select = {ENTRIES{drain}} & candidate;

  // a full buffer always drains an entry, which the new result then takes

  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] enter_select;
  logic [4:0]         enter_count;
  logic               enter_drained;
  logic [4:0]         enter_order;

  assign free_entry = full ? drain_select : ~entry_valid;
  assign enter_select = {ENTRIES{enter}} & free_entry & (~free_entry + 1'b1);

  always_comb begin
    enter_count = '0;
    for (int b = 0; b < 5; b++) begin
      enter_count = enter_count | ({5{enter_bank[b]}} & bank_count[b]);
    end
  end

  assign enter_drained = drain && ((enter_bank & drain_bank) != 5'd0);
  assign enter_order = enter_count - {4'd0, enter_drained};

  // row matches
  // a source row found at issue stays in the buffer until its entry drains, because no newer write
  // to that row can arrive while the source waits. An entry draining in the issue cycle still
  // matches, since its word is read at once or the operand queue drops the match

  logic [ENTRIES-1:0]      same_row;
  logic [ENTRIES-1:0]      head_row;
  logic [ENTRIES-1:0]      next_head_row;
  logic [2:0][ENTRIES-1:0] issue_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_row[e] = entry_valid[e] && ((entry_bank[e] & enter_bank) != 5'd0) && (entry_row[e] == enter_row);
      head_row[e] = entry_valid[e] && ((entry_bank[e] & load_bank) != 5'd0) && (entry_row[e] == load_row);
      next_head_row[e] = entry_valid[e] && ((entry_bank[e] & next_bank) != 5'd0)
                         && (entry_row[e] == next_row);
      for (int k = 0; k < 3; k++) begin
        issue_match[k][e] = entry_valid[e] && !entry_superseded[e]
                            && ((entry_bank[e] & issue_src_bank[k]) != 5'd0)
                            && (entry_row[e] == {issue_src_row_high[k], issue_seg});
      end
    end
  end

  assign head_match = (head_row != '0);
  assign next_match = (next_head_row != '0);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      issue_forward[k] = issue_valid && (issue_match[k] != '0);
      issue_forward_entry[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        issue_forward_entry[k] = issue_forward_entry[k] | ({5{issue_match[k][e]}} & 5'(e));
      end
    end
  end

  // forwarded words, taken the cycle after their reads are granted

  logic [1:0][4:0] forward_kept;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (forward_take[p]) begin
        forward_kept[p] <= forward_entry[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      forward_data[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        forward_data[p] = forward_data[p] | ({64{forward_kept[p] == 5'(e)}} & entry_data[e]);
      end
    end
  end

  // entry state

  logic [ENTRIES-1:0]      valid_next;
  logic [ENTRIES-1:0][4:0] order_next;

  always_comb begin
    valid_next = (entry_valid & ~drain_select) | enter_select;
    for (int e = 0; e < ENTRIES; e++) begin
      if (enter_select[e]) begin
        order_next[e] = enter_order;
      end else if (drain && ((entry_bank[e] & drain_bank) != 5'd0)) begin
        order_next[e] = entry_order[e] - 1'b1;
      end else begin
        order_next[e] = entry_order[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_oldest <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_oldest[e] <= valid_next[e] && (order_next[e] == 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_order <= order_next;
    for (int e = 0; e < ENTRIES; e++) begin
      if (enter_select[e]) begin
        entry_superseded[e] <= 1'b0;
      end else if (enter && same_row[e]) begin
        entry_superseded[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_count <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        bank_count[b] <= bank_count[b] + {4'd0, enter & enter_bank[b]} - {4'd0, drain & drain_bank[b]};
      end
    end
  end

  // entry contents, clocked only when written

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [4:0]  bank;
    logic [7:0]  row;
    logic [63:0] data;

    iris_clock_gate u_gate (
      .clk         (clk),
      .enable      (enter_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= enter_bank;
      row <= enter_row;
      data <= enter_data;
    end

    assign entry_bank[e] = bank;
    assign entry_row[e] = row;
    assign entry_data[e] = data;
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

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) enter |-> (enter_select != '0));
  a_candidate: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (drain_bank != 5'd0) |-> $onehot(candidate));

endmodule
