module iris_cmpl #(
  parameter int LQ_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [15:0]                 entry_finished,
  input  logic [15:0][7:0]            entry_tag,
  input  logic [15:0][4:0]            entry_flags,
  input  logic [15:0][15:0]           entry_older,
  input  logic                        allocate,
  input  logic [15:0]                 allocate_entry,
  input  logic [LQ_ENTRIES-1:0]       load_valid,
  input  logic [LQ_ENTRIES-1:0]       load_finished,
  input  logic [LQ_ENTRIES-1:0][7:0]  load_tag,
  input  logic                        load_allocate,
  input  logic [LQ_ENTRIES-1:0]       load_allocate_entry,
  input  logic [15:0]                 load_older_entries,
  output logic [15:0]                 entry_release,
  output logic [LQ_ENTRIES-1:0]       load_release,
  output logic                        cmpl_valid,
  output logic [7:0]                  cmpl_tag,
  output logic [4:0]                  cmpl_flags,
  output logic [15:0]                 completion_count,
  output logic [4:0]                  completion_flags
);

  // buffer entries older than each load, and loads older than each load
  logic [LQ_ENTRIES-1:0][15:0]           load_after;
  logic [LQ_ENTRIES-1:0][LQ_ENTRIES-1:0] load_older;
  logic [7:0]                            tag_next;
  logic [4:0]                            flags_next;
  logic [15+LQ_ENTRIES:0]                released;

  always_ff @(posedge clk) begin
    for (int load = 0; load < LQ_ENTRIES; load++) begin
      if (load_allocate && load_allocate_entry[load]) begin
        load_after[load] <= load_older_entries & ~(allocate ? allocate_entry : 16'd0);
        load_older[load] <= load_valid;
      end else begin
        if (allocate) begin
          load_after[load] <= load_after[load] & ~allocate_entry;
        end
        if (load_allocate) begin
          load_older[load] <= load_older[load] & ~load_allocate_entry;
        end
      end
    end
  end

  // oldest finished first
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [LQ_ENTRIES-1:0] loads_before;

    for (genvar load = 0; load < LQ_ENTRIES; load++) begin : g_load
      assign loads_before[load] = ~load_after[load][entry];
    end

    assign entry_release[entry] = entry_finished[entry]
                                & ~|(entry_older[entry] & entry_finished)
                                & ~|(loads_before & load_finished);
  end

  for (genvar load = 0; load < LQ_ENTRIES; load++) begin : g_load
    assign load_release[load] = load_finished[load]
                              & ~|(load_after[load] & entry_finished)
                              & ~|(load_older[load] & load_finished);
  end

  always_comb begin
    tag_next = 8'd0;
    flags_next = 5'd0;
    for (int entry = 0; entry < 16; entry++) begin
      tag_next = tag_next | (entry_release[entry] ? entry_tag[entry] : 8'd0);
      flags_next = flags_next | (entry_release[entry] ? entry_flags[entry] : 5'd0);
    end
    for (int load = 0; load < LQ_ENTRIES; load++) begin
      tag_next = tag_next | (load_release[load] ? load_tag[load] : 8'd0);
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_valid <= 1'b0;
    end else begin
      cmpl_valid <= |{entry_release, load_release};
    end
  end

  always_ff @(posedge clk) begin
    cmpl_tag <= tag_next;
    cmpl_flags <= flags_next;
  end

  // status counts
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_count <= 16'd0;
      completion_flags <= 5'd0;
    end else if (cmpl_valid) begin
      completion_count <= completion_count + 16'd1;
      completion_flags <= completion_flags | cmpl_flags;
    end
  end

  assign released = {entry_release, load_release};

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
    (released & (released - 1'b1)) == '0);

endmodule
