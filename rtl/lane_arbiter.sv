module lane_arbiter (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [2:0]      read_valid,
  input  logic [2:0][4:0] read_bank,
  input  logic [2:0][7:0] read_row,
  input  logic [2:0][3:0] read_rank,
  input  logic [2:0]      read_forward,
  input  logic [2:0][4:0] read_forward_entry,
  output logic [2:0]      read_grant,
  input  logic            buffer_full,
  input  logic [4:0]      buffer_bank,
  input  logic [4:0]      drain_bank,
  input  logic [7:0]      drain_row,
  input  logic [4:0]      drain_entry,
  output logic            drain,
  input  logic            result_valid,
  input  logic [4:0]      result_bank,
  input  logic [7:0]      result_row,
  output logic            result_direct,
  input  logic            load_pending,
  input  logic            load_read,
  input  logic            load_urgent,
  input  logic            load_blocked,
  input  logic [4:0]      load_bank,
  input  logic [7:0]      load_row,
  output logic            load_grant,
  output logic [4:0]      bank_enable,
  output logic [4:0]      bank_write,
  output logic [4:0][7:0] bank_address,
  output logic [4:0]      write_drain,
  output logic [4:0]      write_result
);

  // buffer writes that win over reads

  logic       forced;
  logic [4:0] forced_bank;
  logic       load_ready;
  logic       load_first;
  logic [4:0] early_bank;

  assign forced = buffer_full
                | (load_urgent & load_pending & load_blocked & ((load_bank & drain_bank) != 5'd0));
  assign forced_bank = {5{forced}} & drain_bank;
  assign load_ready = load_pending & ~load_blocked;
  assign load_first = load_urgent & load_ready & ((load_bank & forced_bank) == 5'd0);
  assign early_bank = forced_bank | ({5{load_first}} & load_bank);

  // operand reads, oldest slot first
  // each bank gives one read a cycle, and the compute write buffer two forwarded words

  logic [2:0][2:0] older;
  logic [2:0][2:0] beaten;
  logic [2:0][2:0] forward_older;
  logic [2:0]      bank_grant;
  logic [2:0]      forward_grant;
  logic [4:0]      read_set;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        older[k][j] = (j != k) && read_valid[j]
                      && ((read_rank[j] < read_rank[k]) || ((read_rank[j] == read_rank[k]) && (j < k)));
        beaten[k][j] = older[k][j] && !read_forward[j] && ((read_bank[j] & read_bank[k]) != 5'd0);
        forward_older[k][j] = older[k][j] && read_forward[j];
      end
      bank_grant[k] = read_valid[k] && !read_forward[k]
                      && ((read_bank[k] & early_bank) == 5'd0) && (beaten[k] == 3'd0);
      // a full buffer hands its drained entry to the next result at once, so that entry is not forwarded
      forward_grant[k] = read_valid[k] && read_forward[k] && (forward_older[k] != ~(3'b001 << k))
                         && !(buffer_full && (read_forward_entry[k] == drain_entry));
    end
    read_grant = bank_grant | forward_grant;
  end

  always_comb begin
    read_set = 5'd0;
    for (int k = 0; k < 3; k++) begin
      read_set = read_set | ({5{bank_grant[k]}} & read_bank[k]);
    end
  end

  // writes into the banks left free

  logic [4:0] free_bank;
  logic [4:0] drain_set;
  logic [4:0] direct_set;
  logic       load_late;
  logic [4:0] load_set;

  assign free_bank = ~(early_bank | read_set);
  assign drain = forced | ((drain_bank & free_bank) != 5'd0);
  assign drain_set = {5{drain}} & drain_bank;
  assign result_direct = result_valid
                       & ((result_bank & buffer_bank) == 5'd0)
                       & ((result_bank & free_bank) != 5'd0);
  assign direct_set = {5{result_direct}} & result_bank;
  assign load_late = ~load_urgent & load_ready & ((load_bank & free_bank & ~drain_set & ~direct_set) != 5'd0);
  assign load_grant = load_first | load_late;
  assign load_set = {5{load_grant}} & load_bank;

  // bank controls

  assign write_drain = drain_set;
  assign write_result = direct_set;
  assign bank_write = drain_set | direct_set | ({5{~load_read}} & load_set);
  assign bank_enable = read_set | drain_set | direct_set | load_set;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_address[b] = ({8{drain_set[b]}} & drain_row)
                      | ({8{direct_set[b]}} & result_row)
                      | ({8{load_set[b]}} & load_row);
      for (int k = 0; k < 3; k++) begin
        bank_address[b] = bank_address[b] | ({8{bank_grant[k] & read_bank[k][b]}} & read_row[k]);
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

  a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    ((read_set & drain_set) | (read_set & direct_set) | (read_set & load_set)
     | (drain_set & direct_set) | (drain_set & load_set) | (direct_set & load_set)) == 5'd0);

endmodule
