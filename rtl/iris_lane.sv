module iris_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        iss_valid,
  input  logic [3:0]  iss_entry,
  input  logic [1:0]  iss_kind,
  input  logic [3:0]  iss_func,
  input  logic        iss_elem64,
  input  logic [2:0]  iss_src_used,
  input  logic [5:0]  iss_src0,
  input  logic [5:0]  iss_src1,
  input  logic [5:0]  iss_src2,
  input  logic [5:0]  iss_dst,
  input  logic [4:0]  iss_seg,
  input  logic        ld_valid,
  input  logic [3:0]  ld_lqid,
  input  logic [5:0]  ld_dst,
  input  logic [4:0]  ld_seg,
  input  logic        ld_rmw,
  input  logic [7:0]  ld_mask,
  input  logic [63:0] ld_data,
  input  logic [1:0]  cfg_rm,
  output logic        wb_cmp_valid,
  output logic [3:0]  wb_cmp_entry,
  output logic [5:0]  wb_cmp_dst,
  output logic [4:0]  wb_cmp_seg,
  output logic [4:0]  wb_cmp_flags,
  output logic        wb_ld_valid,
  output logic [3:0]  wb_ld_lqid,
  output logic [4:0]  wb_ld_seg,
  output logic        crd_opq,
  output logic        crd_ld,
  output logic        st_valid,
  output logic [3:0]  st_entry,
  output logic [4:0]  st_seg,
  output logic [63:0] st_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

  // reset and rounding mode port registers

  logic       reset;
  logic [1:0] rounding_mode;

  always_ff @(posedge clk) begin
    reset <= rst;
    rounding_mode <= cfg_rm;
  end

  // issue register

  logic            issue_valid;
  logic [3:0]      issue_entry;
  logic [1:0]      issue_kind;
  logic [3:0]      issue_func;
  logic            issue_elem64;
  logic [2:0]      issue_src_used;
  logic [5:0]      issue_dst;
  logic [4:0]      issue_seg;
  logic [2:0][4:0] issue_src_bank;
  logic [2:0][2:0] issue_src_row_high;

  lane_issue u_issue (
    .clk                (clk),
    .rst                (reset),
    .iss_valid          (iss_valid),
    .iss_entry          (iss_entry),
    .iss_kind           (iss_kind),
    .iss_func           (iss_func),
    .iss_elem64         (iss_elem64),
    .iss_src_used       (iss_src_used),
    .iss_src0           (iss_src0),
    .iss_src1           (iss_src1),
    .iss_src2           (iss_src2),
    .iss_dst            (iss_dst),
    .iss_seg            (iss_seg),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .issue_kind         (issue_kind),
    .issue_func         (issue_func),
    .issue_elem64       (issue_elem64),
    .issue_src_used     (issue_src_used),
    .issue_dst          (issue_dst),
    .issue_seg          (issue_seg),
    .issue_src_bank     (issue_src_bank),
    .issue_src_row_high (issue_src_row_high)
  );

  // operand queue

  logic [2:0]       read_valid;
  logic [2:0][4:0]  read_bank;
  logic [2:0][7:0]  read_row;
  logic [2:0][3:0]  read_rank;
  logic [2:0]       read_forward;
  logic [2:0][4:0]  read_forward_entry;
  logic [4:0]       read_demand;
  logic [2:0]       read_grant;
  logic [1:0]       forward_take;
  logic [1:0][4:0]  forward_entry;
  logic [2:0][4:0]  take_bank;
  logic [1:0][2:0]  take_forward;
  logic [2:0]       issue_forward;
  logic [2:0][4:0]  issue_forward_entry;
  logic             drain;
  logic [4:0]       drain_entry;
  logic [2:0][63:0] operand_word;
  logic             fma_valid;
  logic             alu_valid;
  logic [3:0]       head_entry;
  logic [3:0]       head_func;
  logic             head_elem64;
  logic [5:0]       head_dst;
  logic [4:0]       head_seg;
  logic [2:0][63:0] head_word;

  lane_operand_queue u_operand_queue (
    .clk                (clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .issue_kind         (issue_kind),
    .issue_func         (issue_func),
    .issue_elem64       (issue_elem64),
    .issue_src_used     (issue_src_used),
    .issue_dst          (issue_dst),
    .issue_seg          (issue_seg),
    .issue_src_bank     (issue_src_bank),
    .issue_src_row_high (issue_src_row_high),
    .issue_forward      (issue_forward),
    .issue_forward_entry (issue_forward_entry),
    .drain              (drain),
    .drain_entry        (drain_entry),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_rank           (read_rank),
    .read_forward       (read_forward),
    .read_forward_entry (read_forward_entry),
    .read_demand        (read_demand),
    .read_grant         (read_grant),
    .forward_take       (forward_take),
    .forward_entry      (forward_entry),
    .take_bank          (take_bank),
    .take_forward       (take_forward),
    .operand_word       (operand_word),
    .fma_valid          (fma_valid),
    .alu_valid          (alu_valid),
    .head_entry         (head_entry),
    .head_func          (head_func),
    .head_elem64        (head_elem64),
    .head_dst           (head_dst),
    .head_seg           (head_seg),
    .head_word          (head_word),
    .st_valid           (st_valid),
    .st_entry           (st_entry),
    .st_seg             (st_seg),
    .st_data            (st_data),
    .crd_opq            (crd_opq)
  );

  // arithmetic units

  logic [1:0]       fma_out_valid;
  logic [1:0][31:0] fma_result;
  logic [1:0][4:0]  fma_flags;
  logic             alu_out_valid;
  logic [63:0]      alu_result;

  for (genvar h = 0; h < 2; h++) begin : g_fma
    lane_fma u_fma (
      .clk        (clk),
      .rst        (reset),
      .in_valid   (fma_valid),
      .in_func    (head_func),
      .in_rm      (rounding_mode),
      .in_a       (head_word[0][32*h +: 32]),
      .in_b       (head_word[1][32*h +: 32]),
      .in_c       (head_word[2][32*h +: 32]),
      .out_valid  (fma_out_valid[h]),
      .out_result (fma_result[h]),
      .out_flags  (fma_flags[h])
    );
  end

  lane_alu u_alu (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (alu_valid),
    .in_func    (head_func),
    .in_elem64  (head_elem64),
    .in_a       (head_word[0]),
    .in_b       (head_word[1]),
    .out_valid  (alu_out_valid),
    .out_result (alu_result)
  );

  // results and write reports

  logic        result_valid;
  logic [4:0]  result_bank;
  logic [7:0]  result_row;
  logic [63:0] result_data;
  logic        result_direct;

  lane_writeback u_writeback (
    .clk             (clk),
    .rst             (reset),
    .fma_valid       (fma_valid),
    .alu_valid       (alu_valid),
    .head_entry      (head_entry),
    .head_dst        (head_dst),
    .head_seg        (head_seg),
    .fma_low_result  (fma_result[0]),
    .fma_high_result (fma_result[1]),
    .fma_low_flags   (fma_flags[0]),
    .fma_high_flags  (fma_flags[1]),
    .alu_result      (alu_result),
    .result_valid    (result_valid),
    .result_bank     (result_bank),
    .result_row      (result_row),
    .result_data     (result_data),
    .wb_cmp_valid    (wb_cmp_valid),
    .wb_cmp_entry    (wb_cmp_entry),
    .wb_cmp_dst      (wb_cmp_dst),
    .wb_cmp_seg      (wb_cmp_seg),
    .wb_cmp_flags    (wb_cmp_flags)
  );

  // compute write buffer

  logic [4:0]       drain_bank;
  logic [7:0]       drain_row;
  logic [63:0]      drain_data;
  logic             buffer_full;
  logic [4:0]       buffer_bank;
  logic [1:0][63:0] forward_data;
  logic             load_pending;
  logic             load_read;
  logic             load_urgent;
  logic [4:0]       load_bank;
  logic [7:0]       load_row;
  logic             load_blocked;
  logic [4:0]       next_bank;
  logic [7:0]       next_row;
  logic             head_match;
  logic             next_match;
  logic             load_grant;
  logic [63:0]      load_data;
  logic [4:0]       merge_bank;
  logic [63:0]      merge_word;

  lane_compute_buffer u_compute_buffer (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .enter         (result_valid & ~result_direct),
    .enter_bank    (result_bank),
    .enter_row     (result_row),
    .enter_data    (result_data),
    .drain_bank    (drain_bank),
    .drain_row     (drain_row),
    .drain_data    (drain_data),
    .drain         (drain),
    .full          (buffer_full),
    .pending_bank  (buffer_bank),
    .read_demand   (read_demand),
    .issue_valid         (issue_valid),
    .issue_src_bank      (issue_src_bank),
    .issue_src_row_high  (issue_src_row_high),
    .issue_seg           (issue_seg),
    .issue_forward       (issue_forward),
    .issue_forward_entry (issue_forward_entry),
    .drain_entry         (drain_entry),
    .forward_take        (forward_take),
    .forward_entry       (forward_entry),
    .forward_data        (forward_data),
    .load_pending  (load_pending),
    .load_urgent   (load_urgent),
    .load_blocked  (load_blocked),
    .load_bank     (load_bank),
    .load_row      (load_row),
    .next_bank     (next_bank),
    .next_row      (next_row),
    .head_match    (head_match),
    .next_match    (next_match)
  );

  // load beat buffer

  lane_load_buffer u_load_buffer (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_lqid      (ld_lqid),
    .ld_dst       (ld_dst),
    .ld_seg       (ld_seg),
    .ld_rmw       (ld_rmw),
    .ld_mask      (ld_mask),
    .ld_data      (ld_data),
    .load_pending (load_pending),
    .load_read    (load_read),
    .load_urgent  (load_urgent),
    .load_blocked (load_blocked),
    .load_bank    (load_bank),
    .load_row     (load_row),
    .next_bank    (next_bank),
    .next_row     (next_row),
    .head_match   (head_match),
    .next_match   (next_match),
    .load_grant   (load_grant),
    .load_data    (load_data),
    .merge_bank   (merge_bank),
    .merge_word   (merge_word),
    .wb_ld_valid  (wb_ld_valid),
    .wb_ld_lqid   (wb_ld_lqid),
    .wb_ld_seg    (wb_ld_seg),
    .crd_ld       (crd_ld)
  );

  // bank arbitration

  logic [4:0]      bank_enable;
  logic [4:0]      bank_write;
  logic [4:0][7:0] bank_address;
  logic [4:0]      write_drain;
  logic [4:0]      write_result;

  lane_arbiter u_arbiter (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_rank      (read_rank),
    .read_forward  (read_forward),
    .read_forward_entry (read_forward_entry),
    .read_grant    (read_grant),
    .buffer_full   (buffer_full),
    .buffer_bank   (buffer_bank),
    .drain_bank    (drain_bank),
    .drain_row     (drain_row),
    .drain_entry   (drain_entry),
    .drain         (drain),
    .result_valid  (result_valid),
    .result_bank   (result_bank),
    .result_row    (result_row),
    .result_direct (result_direct),
    .load_pending  (load_pending),
    .load_read     (load_read),
    .load_urgent   (load_urgent),
    .load_blocked  (load_blocked),
    .load_bank     (load_bank),
    .load_row      (load_row),
    .load_grant    (load_grant),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .write_drain   (write_drain),
    .write_result  (write_result)
  );

  // register banks

  lane_regfile u_regfile (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .write_drain   (write_drain),
    .write_result  (write_result),
    .drain_data    (drain_data),
    .result_data   (result_data),
    .load_data     (load_data),
    .take_bank     (take_bank),
    .take_forward  (take_forward),
    .forward_data  (forward_data),
    .operand_word  (operand_word),
    .merge_bank    (merge_bank),
    .merge_word    (merge_word)
  );

  // The assertions judge nothing until a core reset has been seen, and nothing from a shift until
  // the next one: from a random start the reset register can read low before the core reset has
  // reached it, and a shift loads every register with scan data.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      reset_seen <= 1'b0;
    end else if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // the arithmetic units must match the side information
  a_result_timing: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (result_valid == (fma_out_valid[0] | alu_out_valid)) && (fma_out_valid[0] == fma_out_valid[1]));

  // a segment that leaves for the arithmetic units two cycles after it is taken, and whose
  // result goes straight into its bank, is reported eight cycles after it is taken
  a_report_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    $past(issue_valid, 8) && $past(fma_valid | alu_valid, 6) && $past(result_direct, 1)
    && ($past(head_entry, 6) == $past(issue_entry, 8))
    && ($past(head_dst, 6) == $past(issue_dst, 8))
    && ($past(head_seg, 6) == $past(issue_seg, 8))
    |-> wb_cmp_valid
        && (wb_cmp_entry == $past(issue_entry, 8))
        && (wb_cmp_dst == $past(issue_dst, 8))
        && (wb_cmp_seg == $past(issue_seg, 8)));

endmodule
