module iris_issue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             select_valid,
  input  logic [3:0]       select_entry,
  input  logic [1:0]       select_kind,
  input  logic [3:0]       select_func,
  input  logic             select_elem64,
  input  logic [2:0]       select_used,
  input  logic [5:0]       select_src0,
  input  logic [5:0]       select_src1,
  input  logic [5:0]       select_src2,
  input  logic [5:0]       select_dst,
  input  logic [4:0]       select_seg,
  output logic             operand_credit,
  output logic             store_issued,
  output logic             iss_valid,
  output logic [3:0]       iss_entry,
  output logic [1:0]       iss_kind,
  output logic [3:0]       iss_func,
  output logic             iss_elem64,
  output logic [2:0]       iss_src_used,
  output logic [5:0]       iss_src0,
  output logic [5:0]       iss_src1,
  output logic [5:0]       iss_src2,
  output logic [5:0]       iss_dst,
  output logic [4:0]       iss_seg,
  input  logic [7:0]       wb_cmp_valid,
  input  logic [7:0][3:0]  wb_cmp_entry,
  input  logic [7:0][5:0]  wb_cmp_dst,
  input  logic [7:0][4:0]  wb_cmp_seg,
  input  logic [7:0][4:0]  wb_cmp_flags,
  input  logic [7:0]       wb_ld_valid,
  input  logic [7:0][3:0]  wb_ld_lqid,
  input  logic [7:0][4:0]  wb_ld_seg,
  input  logic [7:0]       crd_opq,
  input  logic [7:0]       crd_ld,
  output logic             compute_valid,
  output logic [3:0]       compute_entry,
  output logic [5:0]       compute_dst,
  output logic [4:0]       compute_seg,
  output logic [4:0]       compute_flags,
  output logic             load_write_valid,
  output logic [3:0]       load_write_lqid,
  output logic [4:0]       load_write_seg,
  output logic             load_credit
);

  logic [7:0]      compute_report;
  logic [3:0]      compute_report_entry;
  logic [5:0]      compute_report_dst;
  logic [4:0]      compute_report_seg;
  logic [7:0][4:0] compute_report_flags;
  logic [7:0]      load_report;
  logic [3:0]      load_report_lqid;
  logic [4:0]      load_report_seg;
  logic            operand_return;
  logic [3:0]      operand_credits;

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    iss_entry <= select_entry;
    iss_kind <= select_kind;
    iss_func <= select_func;
    iss_elem64 <= select_elem64;
    iss_src_used <= select_used;
    iss_src0 <= select_src0;
    iss_src1 <= select_src1;
    iss_src2 <= select_src2;
    iss_dst <= select_dst;
    iss_seg <= select_seg;
  end

  // operand queue credits, one count for all lanes. The count is charged from
  // the issue register, a cycle after select, to keep the select path short,
  // and select sees the count less the segment in that register
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_credits <= 4'd8;
    end else begin
      operand_credits <= operand_credits - {3'd0, iss_valid} + {3'd0, operand_return};
    end
  end

  assign operand_credit = (operand_credits != 4'd0) & ~(iss_valid & (operand_credits == 4'd1));
  assign store_issued = iss_valid & (iss_kind == 2'd3);

  // report registers
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_report <= 8'd0;
      load_report <= 8'd0;
      operand_return <= 1'b0;
      load_credit <= 1'b0;
    end else begin
      compute_report <= wb_cmp_valid;
      load_report <= wb_ld_valid;
      operand_return <= crd_opq[0];
      load_credit <= crd_ld[0];
    end
  end

  always_ff @(posedge clk) begin
    compute_report_entry <= wb_cmp_entry[0];
    compute_report_dst <= wb_cmp_dst[0];
    compute_report_seg <= wb_cmp_seg[0];
    compute_report_flags <= wb_cmp_flags;
    load_report_lqid <= wb_ld_lqid[0];
    load_report_seg <= wb_ld_seg[0];
  end

  // set events, all eight lanes together
  assign compute_valid = &compute_report;
  assign compute_entry = compute_report_entry;
  assign compute_dst = compute_report_dst;
  assign compute_seg = compute_report_seg;

  always_comb begin
    compute_flags = 5'd0;
    for (int lane = 0; lane < 8; lane++) begin
      compute_flags = compute_flags | compute_report_flags[lane];
    end
  end

  assign load_write_valid = &load_report;
  assign load_write_lqid = load_report_lqid;
  assign load_write_seg = load_report_seg;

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

  // lockstep
  for (genvar lane = 1; lane < 8; lane++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      wb_cmp_valid[lane] == wb_cmp_valid[0]
      && (!wb_cmp_valid[0] || (wb_cmp_entry[lane] == wb_cmp_entry[0]
                               && wb_cmp_dst[lane] == wb_cmp_dst[0]
                               && wb_cmp_seg[lane] == wb_cmp_seg[0])));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      wb_ld_valid[lane] == wb_ld_valid[0]
      && (!wb_ld_valid[0] || (wb_ld_lqid[lane] == wb_ld_lqid[0]
                              && wb_ld_seg[lane] == wb_ld_seg[0])));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      crd_opq[lane] == crd_opq[0] && crd_ld[lane] == crd_ld[0]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    compute_valid == $past(&wb_cmp_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    operand_credits <= 4'd8 && !(iss_valid && operand_credits == 4'd0));

endmodule
