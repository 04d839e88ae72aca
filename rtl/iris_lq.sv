module iris_lq #(
  parameter int LQ_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        lsu_alloc_valid,
  output logic                        lsu_alloc_ready,
  output logic [3:0]                  lsu_alloc_lqid,
  input  logic [7:0]                  lsu_alloc_tag,
  input  logic [223:0]                lsu_alloc_count,
  input  logic [2:0]                  record_count,
  input  logic                        record_push,
  input  logic [7:0]                  record_tag,
  input  logic [5:0]                  record_dst,
  output logic                        record_pop,
  input  logic                        load_write_valid,
  input  logic [3:0]                  load_write_lqid,
  input  logic [4:0]                  load_write_seg,
  output logic                        load_event_valid,
  output logic [5:0]                  load_event_register,
  output logic [31:0]                 load_event_mask,
  output logic                        load_allocate,
  output logic [LQ_ENTRIES-1:0]       load_allocate_entry,
  output logic [LQ_ENTRIES-1:0]       load_valid,
  output logic [LQ_ENTRIES-1:0]       load_finished,
  output logic [LQ_ENTRIES-1:0][7:0]  load_tag,
  input  logic [LQ_ENTRIES-1:0]       load_release,
  input  logic [3:0]                  load_lookup_lqid,
  output logic [5:0]                  load_lookup_dst,
  output logic                        hold_returns
);

  localparam int Entries = LQ_ENTRIES;

  logic                    fire;
  logic                    alloc_valid;
  logic [3:0]              alloc_entry;
  logic [7:0]              alloc_tag;
  logic [31:0][6:0]        alloc_count;
  logic [31:0]             alloc_zero;
  logic [Entries-1:0]      available;
  logic [Entries-1:0]      granted;
  logic [Entries-1:0]      available_after_grant;
  logic [3:0]              lowest_available;
  logic [3:0]              lowest_after_grant;
  logic [3:0]              records_left;

  logic [5:0]              dst [Entries];
  logic [31:0][6:0]        count [Entries];
  logic [31:0]             row_mask [Entries];
  logic [6:0]              current;
  logic                    write_valid;
  logic [3:0]              write_lqid;
  logic [4:0]              write_seg;
  logic [6:0]              write_count;
  logic [6:0]              decremented;
  logic                    counter_event;
  logic [Entries-1:0]      row_waiting;
  logic [Entries-1:0]      row_older [Entries];
  logic [Entries-1:0]      row_sent;
  logic [Entries-1:0]      row_pick;
  logic                    row_event;
  logic [5:0]              row_register;
  logic [31:0]             row_bits;
  logic [2:0]              row_blocked;

  // allocation input register
  assign fire = lsu_alloc_valid & lsu_alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry <= lsu_alloc_lqid;
    alloc_tag <= lsu_alloc_tag;
    alloc_count <= lsu_alloc_count;
  end

  // the oldest dispatched load takes the entry granted
  assign record_pop = alloc_valid;
  assign load_allocate = alloc_valid;

  for (genvar entry = 0; entry < Entries; entry++) begin : g_allocate
    assign load_allocate_entry[entry] = alloc_valid & (alloc_entry == entry);
  end

  for (genvar seg = 0; seg < 32; seg++) begin : g_zero
    assign alloc_zero[seg] = alloc_count[seg] == 7'd0;
  end

  // grant for the next cycle, the lowest free entry
  assign available = (~load_valid | load_release) & ~load_allocate_entry;
  assign granted = Entries'(1) << lsu_alloc_lqid;
  assign available_after_grant = available & ~granted;
  assign records_left = {1'b0, record_count} + {3'd0, record_push} - {3'd0, alloc_valid};

  always_comb begin
    lowest_available = 4'd0;
    lowest_after_grant = 4'd0;
    for (int entry = Entries - 1; entry >= 0; entry--) begin
      if (available[entry]) begin
        lowest_available = 4'(entry);
      end
      if (available_after_grant[entry]) begin
        lowest_after_grant = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_alloc_ready <= 1'b0;
      lsu_alloc_lqid <= 4'd0;
    end else if (fire) begin
      lsu_alloc_ready <= (records_left >= 4'd2) & (|available_after_grant);
      lsu_alloc_lqid <= lowest_after_grant;
    end else begin
      lsu_alloc_ready <= (records_left >= 4'd1) & (|available);
      lsu_alloc_lqid <= lowest_available;
    end
  end

  // a counter is read in one cycle and written back decremented in the next.
  // A read of the counter being written takes the decremented value
  always_comb begin
    current = 7'd0;
    for (int entry = 0; entry < Entries; entry++) begin
      for (int seg = 0; seg < 32; seg++) begin
        if (load_write_lqid == 4'(entry) && load_write_seg == 5'(seg)) begin
          current = current | count[entry][seg];
        end
      end
    end
    if (write_valid && write_lqid == load_write_lqid && write_seg == load_write_seg) begin
      current = decremented;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_lqid <= load_write_lqid;
    write_seg <= load_write_seg;
    write_count <= current;
  end

  assign decremented = write_count - 7'd1;
  assign counter_event = write_valid & (write_count == 7'd1);

  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic new_entry;
    logic row_done;

    assign new_entry = load_allocate_entry[entry];
    assign row_done = row_event & row_pick[entry];

    always_ff @(posedge clk) begin
      if (rst) begin
        load_valid[entry] <= 1'b0;
      end else if (new_entry) begin
        load_valid[entry] <= 1'b1;
      end else if (load_release[entry]) begin
        load_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (new_entry) begin
        load_tag[entry] <= record_tag;
        dst[entry] <= record_dst;
      end
    end

    for (genvar seg = 0; seg < 32; seg++) begin : g_counter
      always_ff @(posedge clk) begin
        if (new_entry) begin
          count[entry][seg] <= alloc_count[seg];
        end else if (write_valid && write_lqid == 4'(entry) && write_seg == 5'(seg)) begin
          count[entry][seg] <= decremented;
        end
      end
    end

    // the row mask is kept from allocation, because one taken from the
    // counters when it is sent would also name segments set by their last return
    always_ff @(posedge clk) begin
      if (rst) begin
        row_mask[entry] <= 32'd0;
      end else if (new_entry) begin
        row_mask[entry] <= alloc_zero;
      end else if (row_done) begin
        row_mask[entry] <= 32'd0;
      end
    end

    // rows leave in allocation order, so that no row waits behind later ones
    always_ff @(posedge clk) begin
      if (new_entry) begin
        row_older[entry] <= row_waiting & ~row_sent;
      end else begin
        row_older[entry] <= row_older[entry] & ~row_sent;
      end
    end

    assign row_waiting[entry] = |row_mask[entry];
    assign row_pick[entry] = row_waiting[entry] & ~|(row_older[entry] & row_waiting);
    assign load_finished[entry] = load_valid[entry] & ~row_waiting[entry] & (count[entry] == '0);
  end

  // one registered load event a cycle. When both kinds meet, the row mask
  // waits
  assign row_event = ~counter_event & (|row_waiting);
  assign row_sent = {Entries{row_event}} & row_pick;

  always_comb begin
    row_register = 6'd0;
    row_bits = 32'd0;
    for (int entry = 0; entry < Entries; entry++) begin
      row_register = row_register | (row_pick[entry] ? dst[entry] : 6'd0);
      row_bits = row_bits | (row_pick[entry] ? row_mask[entry] : 32'd0);
    end
  end

  // returns are held back once row masks have waited seven cycles, and until every waiting row
  // has left, because a stream of returns that ends a segment every cycle could keep them out
  always_ff @(posedge clk) begin
    if (rst || !(|row_waiting)) begin
      row_blocked <= 3'd0;
    end else if (|row_waiting && row_blocked != 3'd7) begin
      row_blocked <= row_blocked + 3'd1;
    end
  end

  assign hold_returns = row_blocked == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_event_valid <= 1'b0;
    end else begin
      load_event_valid <= counter_event | row_event;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_event) begin
      load_event_register <= load_lookup(write_lqid);
      load_event_mask <= 32'd1 << write_seg;
    end else begin
      load_event_register <= row_register;
      load_event_mask <= row_bits;
    end
  end

  // destination of a load beat
  function automatic logic [5:0] load_lookup(input logic [3:0] lqid);
    load_lookup = 6'd0;
    for (int entry = 0; entry < Entries; entry++) begin
      load_lookup = load_lookup | ((lqid == 4'(entry)) ? dst[entry] : 6'd0);
    end
  endfunction

  assign load_lookup_dst = load_lookup(load_lookup_lqid);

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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !alloc_valid || (record_count != 3'd0 && alloc_tag == record_tag));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !load_write_valid || (load_write_lqid < 4'(Entries) && current != 7'd0));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !fire || (granted & load_valid) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !row_event || $onehot(row_pick));

endmodule
