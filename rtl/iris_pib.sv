module iris_pib (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             allocate,
  input  logic [15:0]      allocate_entry,
  input  logic [1:0]       op_kind,
  input  logic [3:0]       op_func,
  input  logic             op_elem64,
  input  logic [2:0]       op_used,
  input  logic [5:0]       op_src0,
  input  logic [5:0]       op_src1,
  input  logic [5:0]       op_src2,
  input  logic [5:0]       op_dst,
  input  logic [7:0]       op_tag,
  input  logic [31:0]      op_tail,
  input  logic [2:0][31:0] source_row,
  input  logic             compute_valid,
  input  logic [3:0]       compute_entry,
  input  logic [5:0]       compute_dst,
  input  logic [4:0]       compute_seg,
  input  logic [4:0]       compute_flags,
  input  logic             load_event_valid,
  input  logic [5:0]       load_event_register,
  input  logic [31:0]      load_event_mask,
  input  logic             store_taken,
  input  logic [3:0]       store_taken_entry,
  input  logic [4:0]       store_taken_seg,
  input  logic             operand_credit,
  input  logic             store_credit,
  input  logic             issue_valid,
  input  logic [3:0]       issue_entry,
  input  logic [4:0]       issue_seg,
  output logic             select_valid,
  output logic [3:0]       select_entry,
  output logic [1:0]       select_kind,
  output logic [3:0]       select_func,
  output logic             select_elem64,
  output logic [2:0]       select_used,
  output logic [5:0]       select_src0,
  output logic [5:0]       select_src1,
  output logic [5:0]       select_src2,
  output logic [5:0]       select_dst,
  output logic [4:0]       select_seg,
  input  logic [15:0]      entry_release,
  output logic [15:0]      entry_valid,
  output logic [15:0]      entry_finished,
  output logic [15:0][7:0] entry_tag,
  output logic [15:0][4:0] entry_flags,
  output logic [15:0][15:0] entry_older
);

  localparam int Entries = 16;
  localparam logic [1:0] KindStore = 2'd3;

  logic [1:0]       kind [Entries];
  logic [3:0]       func [Entries];
  logic             elem64 [Entries];
  logic [2:0]       used [Entries];
  logic [2:0][5:0]  source [Entries];
  logic [5:0]       dst [Entries];
  logic [2:0][31:0] copy [Entries];
  logic [Entries-1:0][31:0] issued;
  logic [Entries-1:0][31:0] done;

  logic [31:0]      ready [Entries];
  logic [31:0]      in_flight [Entries];
  logic [31:0]      issue_mask;
  logic [31:0]      lowest [Entries];
  logic [4:0]       lowest_seg [Entries];
  logic [Entries-1:0] store_entry;
  logic [Entries-1:0] eligible;
  logic [Entries-1:0] win;
  logic [31:0]      compute_mask;
  logic [31:0]      store_mask;
  logic [2:0][5:0]  op_source;

  assign compute_mask = 32'd1 << compute_seg;
  assign issue_mask = 32'd1 << issue_seg;
  assign store_mask = 32'd1 << store_taken_seg;
  assign op_source = {op_src2, op_src1, op_src0};

  // wakeup, all entries in parallel. The issued mask is updated from the issue
  // register a cycle after select, to keep the fanout of the select result
  // low, and the segment held in that register is masked out of ready
  for (genvar entry = 0; entry < Entries; entry++) begin : g_wakeup
    logic [31:0] below;

    assign in_flight[entry] = (issue_valid && issue_entry == entry) ? issue_mask : 32'd0;
    assign ready[entry] = copy[entry][0] & copy[entry][1] & copy[entry][2] & ~issued[entry] & ~in_flight[entry];
    assign store_entry[entry] = kind[entry] == KindStore;
    assign eligible[entry] = entry_valid[entry] & (|ready[entry]) & (~store_entry[entry] | store_credit);

    // lowest ready segment by a log-depth prefix OR, not a carry chain
    always_comb begin
      below = ready[entry];
      for (int step = 1; step < 32; step = step * 2) begin
        below = below | (below << step);
      end
    end

    assign lowest[entry] = ready[entry] & ~(below << 1);

    always_comb begin
      lowest_seg[entry] = 5'd0;
      for (int seg = 0; seg < 32; seg++) begin
        lowest_seg[entry] = lowest_seg[entry] | (lowest[entry][seg] ? 5'(seg) : 5'd0);
      end
    end
  end

  // an entry wins when no older entry can issue
  for (genvar entry = 0; entry < Entries; entry++) begin : g_select
    assign win[entry] = operand_credit & eligible[entry] & ~|(entry_older[entry] & eligible);
  end

  assign select_valid = |win;

  always_comb begin
    select_entry = 4'd0;
    select_kind = 2'd0;
    select_func = 4'd0;
    select_elem64 = 1'b0;
    select_used = 3'd0;
    select_src0 = 6'd0;
    select_src1 = 6'd0;
    select_src2 = 6'd0;
    select_dst = 6'd0;
    select_seg = 5'd0;
    for (int entry = 0; entry < Entries; entry++) begin
      if (win[entry]) begin
        select_entry = select_entry | 4'(entry);
        select_kind = select_kind | kind[entry];
        select_func = select_func | func[entry];
        select_elem64 = select_elem64 | elem64[entry];
        select_used = select_used | used[entry];
        select_src0 = select_src0 | source[entry][0];
        select_src1 = select_src1 | source[entry][1];
        select_src2 = select_src2 | source[entry][2];
        select_dst = select_dst | dst[entry];
        select_seg = select_seg | lowest_seg[entry];
      end
    end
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

  // entry state
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic new_entry;
    logic compute_hit;
    logic store_hit;

    assign new_entry = allocate & allocate_entry[entry];
    assign compute_hit = compute_valid & (compute_entry == entry);
    assign store_hit = store_taken & (store_taken_entry == entry);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else if (new_entry) begin
        entry_valid[entry] <= 1'b1;
      end else if (entry_release[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (new_entry) begin
        kind[entry] <= op_kind;
        func[entry] <= op_func;
        elem64[entry] <= op_elem64;
        used[entry] <= op_used;
        source[entry] <= op_source;
        dst[entry] <= op_dst;
        entry_tag[entry] <= op_tag;
      end
    end

    // source copies follow every set event naming their register
    for (genvar slot = 0; slot < 3; slot++) begin : g_copy
      always_ff @(posedge clk) begin
        if (new_entry) begin
          copy[entry][slot] <= op_used[slot] ? source_row[slot] : '1;
        end else begin
          copy[entry][slot] <= copy[entry][slot]
                             | ((compute_valid && compute_dst == source[entry][slot]) ? compute_mask : 32'd0)
                             | ((load_event_valid && load_event_register == source[entry][slot]) ? load_event_mask : 32'd0);
        end
      end
    end

    // segments beyond seg_last start issued and done
    always_ff @(posedge clk) begin
      if (new_entry) begin
        issued[entry] <= op_tail;
        done[entry] <= op_tail;
        entry_flags[entry] <= 5'd0;
      end else begin
        issued[entry] <= issued[entry] | in_flight[entry];
        done[entry] <= done[entry] | (compute_hit ? compute_mask : 32'd0) | (store_hit ? store_mask : 32'd0);
        entry_flags[entry] <= entry_flags[entry] | (compute_hit ? compute_flags : 5'd0);
      end
    end

    // age: every entry present at allocation is older
    always_ff @(posedge clk) begin
      if (new_entry) begin
        entry_older[entry] <= entry_valid;
      end else if (allocate) begin
        entry_older[entry] <= entry_older[entry] & ~allocate_entry;
      end
    end

    assign entry_finished[entry] = entry_valid[entry] & (&done[entry]);

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !new_entry || !entry_valid[entry]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !compute_hit || (entry_valid[entry] && issued[entry][compute_seg] && !done[entry][compute_seg]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !store_hit || (entry_valid[entry] && store_entry[entry]
                     && issued[entry][store_taken_seg] && !done[entry][store_taken_seg]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (win & (win - 16'd1)) == 16'd0);

endmodule
