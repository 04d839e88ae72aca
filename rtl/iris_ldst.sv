module iris_ldst (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             lsu_ld_valid,
  output logic             lsu_ld_ready,
  input  logic [3:0]       lsu_ld_lqid,
  input  logic [4:0]       lsu_ld_seg,
  input  logic [63:0]      lsu_ld_mask,
  input  logic [511:0]     lsu_ld_data,
  output logic [3:0]       load_lookup_lqid,
  input  logic [5:0]       load_lookup_dst,
  input  logic             load_credit,
  input  logic             hold_returns,
  output logic             ld_valid,
  output logic [3:0]       ld_lqid,
  output logic [5:0]       ld_dst,
  output logic [4:0]       ld_seg,
  output logic             ld_rmw,
  output logic [63:0]      ld_mask,
  output logic [511:0]     ld_data,
  input  logic             store_issued,
  output logic             store_credit,
  input  logic [7:0]       st_valid,
  input  logic [7:0][3:0]  st_entry,
  input  logic [7:0][4:0]  st_seg,
  input  logic [7:0][63:0] st_data,
  output logic [3:0]       store_lookup_entry,
  input  logic [7:0]       store_lookup_tag,
  output logic             lsu_st_valid,
  input  logic             lsu_st_ready,
  output logic [7:0]       lsu_st_tag,
  output logic [4:0]       lsu_st_seg,
  output logic [511:0]     lsu_st_data,
  output logic             store_taken,
  output logic [3:0]       store_taken_entry,
  output logic [4:0]       store_taken_seg
);

  localparam int QueueSlots = 7;

  logic         load_fire;
  logic [3:0]   load_credits;
  logic [3:0]   load_credits_next;
  logic         load_in_valid;
  logic [3:0]   load_in_lqid;
  logic [4:0]   load_in_seg;
  logic [63:0]  load_in_mask;
  logic [511:0] load_in_data;

  logic [3:0]   store_credits;
  logic         beat_in;
  logic [7:0]   beat_tag;
  logic         take;
  logic         output_free;
  logic [2:0]   queue_count;
  logic [QueueSlots-1:0] queue_read;
  logic [QueueSlots-1:0] queue_write;
  logic [7:0]   head_tag;
  logic [3:0]   head_entry;
  logic [4:0]   head_seg;
  logic [511:0] head_data;
  logic         queue_pop;
  logic         queue_push;
  logic [7:0]   queue_tag [QueueSlots];
  logic [3:0]   queue_entry [QueueSlots];
  logic [4:0]   queue_seg [QueueSlots];
  logic [511:0] queue_data [QueueSlots];
  logic [3:0]   lsu_st_entry;

  // load beat credits, one count for all lanes
  assign load_fire = lsu_ld_valid & lsu_ld_ready;
  assign load_credits_next = load_credits - {3'd0, load_fire} + {3'd0, load_credit};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_credits <= 4'd8;
      lsu_ld_ready <= 1'b0;
    end else begin
      load_credits <= load_credits_next;
      lsu_ld_ready <= (load_credits_next != 4'd0) & ~hold_returns;
    end
  end

  // load input register
  always_ff @(posedge clk) begin
    if (rst) begin
      load_in_valid <= 1'b0;
    end else begin
      load_in_valid <= load_fire;
    end
  end

  always_ff @(posedge clk) begin
    load_in_lqid <= lsu_ld_lqid;
    load_in_seg <= lsu_ld_seg;
    load_in_mask <= lsu_ld_mask;
    load_in_data <= lsu_ld_data;
  end

  // beat to the lanes, one read-modify-write decision for all of them
  assign load_lookup_lqid = load_in_lqid;
  assign ld_valid = load_in_valid;
  assign ld_lqid = load_in_lqid;
  assign ld_dst = load_lookup_dst;
  assign ld_seg = load_in_seg;
  assign ld_rmw = ~&load_in_mask;
  assign ld_mask = load_in_mask;
  assign ld_data = load_in_data;

  // store queue credits, charged from the issue register and returned when a
  // beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      store_credits <= 4'd8;
    end else begin
      store_credits <= store_credits - {3'd0, store_issued} + {3'd0, store_taken};
    end
  end

  assign store_credit = (store_credits != 4'd0) & ~(store_issued & (store_credits == 4'd1));

  // store beats from the lanes
  assign beat_in = &st_valid;
  assign store_lookup_entry = st_entry[0];
  assign beat_tag = store_lookup_tag;

  // output register, fed from the queue or straight from the lanes
  assign take = lsu_st_valid & lsu_st_ready;
  assign output_free = ~lsu_st_valid | lsu_st_ready;
  assign queue_pop = output_free & (queue_count != 3'd0);
  assign queue_push = beat_in & ~(output_free & (queue_count == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_st_valid <= 1'b0;
    end else if (output_free) begin
      lsu_st_valid <= (queue_count != 3'd0) | beat_in;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lsu_st_tag <= head_tag;
      lsu_st_entry <= head_entry;
      lsu_st_seg <= head_seg;
      lsu_st_data <= head_data;
    end else if (output_free) begin
      lsu_st_tag <= beat_tag;
      lsu_st_entry <= st_entry[0];
      lsu_st_seg <= st_seg[0];
      lsu_st_data <= st_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_read <= QueueSlots'(1);
      queue_write <= QueueSlots'(1);
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop) begin
        queue_read <= {queue_read[QueueSlots-2:0], queue_read[QueueSlots-1]};
      end
      if (queue_push) begin
        queue_write <= {queue_write[QueueSlots-2:0], queue_write[QueueSlots-1]};
      end
    end
  end

  // slots are clock gated, since each is written once per beat
  for (genvar slot = 0; slot < QueueSlots; slot++) begin : g_slot
    logic         slot_clock;
    logic [7:0]   tag;
    logic [3:0]   entry;
    logic [4:0]   seg;
    logic [511:0] data;

    iris_clock_gate u_slot_gate (
      .clk(clk),
      .enable(queue_push & queue_write[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      tag <= beat_tag;
      entry <= st_entry[0];
      seg <= st_seg[0];
      data <= st_data;
    end

    assign queue_tag[slot] = tag;
    assign queue_entry[slot] = entry;
    assign queue_seg[slot] = seg;
    assign queue_data[slot] = data;
  end

  always_comb begin
    head_tag = 8'd0;
    head_entry = 4'd0;
    head_seg = 5'd0;
    head_data = 512'd0;
    for (int slot = 0; slot < QueueSlots; slot++) begin
      head_tag = head_tag | (queue_read[slot] ? queue_tag[slot] : 8'd0);
      head_entry = head_entry | (queue_read[slot] ? queue_entry[slot] : 4'd0);
      head_seg = head_seg | (queue_read[slot] ? queue_seg[slot] : 5'd0);
      head_data = head_data | (queue_read[slot] ? queue_data[slot] : 512'd0);
    end
  end

  // beat taken, done bit and credit follow a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      store_taken <= 1'b0;
    end else begin
      store_taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    store_taken_entry <= lsu_st_entry;
    store_taken_seg <= lsu_st_seg;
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

  // lockstep and capacity
  for (genvar lane = 1; lane < 8; lane++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      st_valid[lane] == st_valid[0]
      && (!st_valid[0] || (st_entry[lane] == st_entry[0] && st_seg[lane] == st_seg[0])));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(queue_push && !queue_pop && queue_count == 3'(QueueSlots)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    load_credits <= 4'd8 && store_credits <= 4'd8);

endmodule
