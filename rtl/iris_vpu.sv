module iris_vpu #(
  parameter int LQ_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [63:0]  disp_op,
  output logic         cmpl_valid,
  output logic [7:0]   cmpl_tag,
  output logic [4:0]   cmpl_flags,
  input  logic         lsu_alloc_valid,
  output logic         lsu_alloc_ready,
  output logic [3:0]   lsu_alloc_lqid,
  input  logic [7:0]   lsu_alloc_tag,
  input  logic [223:0] lsu_alloc_count,
  input  logic         lsu_ld_valid,
  output logic         lsu_ld_ready,
  input  logic [3:0]   lsu_ld_lqid,
  input  logic [4:0]   lsu_ld_seg,
  input  logic [63:0]  lsu_ld_mask,
  input  logic [511:0] lsu_ld_data,
  output logic         lsu_st_valid,
  input  logic         lsu_st_ready,
  output logic [7:0]   lsu_st_tag,
  output logic [4:0]   lsu_st_seg,
  output logic [511:0] lsu_st_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic                       core_clock;
  logic [3:0]                 column_clock;
  logic                       ring_clock;
  logic                       core_reset;
  logic                       ring_reset;
  logic                       lane_reset;

  logic [1:0]                 rounding_mode;
  logic                       config_ready;
  logic                       drained;
  logic                       dispatch_idle;

  logic                       allocate;
  logic [15:0]                allocate_entry;
  logic [1:0]                 op_kind;
  logic [3:0]                 op_func;
  logic                       op_elem64;
  logic [2:0]                 op_used;
  logic [5:0]                 op_src0;
  logic [5:0]                 op_src1;
  logic [5:0]                 op_src2;
  logic [5:0]                 op_dst;
  logic [7:0]                 op_tag;
  logic [31:0]                op_tail;
  logic                       clear;
  logic [5:0]                 clear_register;
  logic [31:0]                clear_row;
  logic [2:0][31:0]           source_row;

  logic                       record_pop;
  logic [2:0]                 record_count;
  logic                       record_push;
  logic [7:0]                 record_tag;
  logic [5:0]                 record_dst;
  logic [15:0]                record_older;

  logic [15:0]                entry_valid;
  logic [15:0]                entry_finished;
  logic [15:0][7:0]           entry_tag;
  logic [15:0][4:0]           entry_flags;
  logic [15:0][15:0]          entry_older;
  logic [15:0]                entry_release;

  logic                       select_valid;
  logic [3:0]                 select_entry;
  logic [1:0]                 select_kind;
  logic [3:0]                 select_func;
  logic                       select_elem64;
  logic [2:0]                 select_used;
  logic [5:0]                 select_src0;
  logic [5:0]                 select_src1;
  logic [5:0]                 select_src2;
  logic [5:0]                 select_dst;
  logic [4:0]                 select_seg;
  logic                       store_issued;
  logic                       operand_credit;
  logic                       store_credit;

  logic                       compute_valid;
  logic [3:0]                 compute_entry;
  logic [5:0]                 compute_dst;
  logic [4:0]                 compute_seg;
  logic [4:0]                 compute_flags;
  logic                       load_write_valid;
  logic [3:0]                 load_write_lqid;
  logic [4:0]                 load_write_seg;
  logic                       load_credit;
  logic                       load_event_valid;
  logic [5:0]                 load_event_register;
  logic [31:0]                load_event_mask;

  logic                       load_allocate;
  logic [LQ_ENTRIES-1:0]      load_allocate_entry;
  logic [15:0]                load_older_entries;
  logic [LQ_ENTRIES-1:0]      load_valid;
  logic [LQ_ENTRIES-1:0]      load_finished;
  logic [LQ_ENTRIES-1:0][7:0] load_tag;
  logic [LQ_ENTRIES-1:0]      load_release;
  logic [3:0]                 load_lookup_lqid;
  logic [5:0]                 load_lookup_dst;
  logic                       hold_returns;

  logic                       store_taken;
  logic [3:0]                 store_taken_entry;
  logic [4:0]                 store_taken_seg;
  logic [3:0]                 store_lookup_entry;

  logic [15:0]                completion_count;
  logic [4:0]                 completion_flags;

  logic                       iss_valid;
  logic [3:0]                 iss_entry;
  logic [1:0]                 iss_kind;
  logic [3:0]                 iss_func;
  logic                       iss_elem64;
  logic [2:0]                 iss_src_used;
  logic [5:0]                 iss_src0;
  logic [5:0]                 iss_src1;
  logic [5:0]                 iss_src2;
  logic [5:0]                 iss_dst;
  logic [4:0]                 iss_seg;
  logic                       ld_valid;
  logic [3:0]                 ld_lqid;
  logic [5:0]                 ld_dst;
  logic [4:0]                 ld_seg;
  logic                       ld_rmw;
  logic [63:0]                ld_mask;
  logic [511:0]               ld_data;
  logic [7:0]                 wb_cmp_valid;
  logic [7:0][3:0]            wb_cmp_entry;
  logic [7:0][5:0]            wb_cmp_dst;
  logic [7:0][4:0]            wb_cmp_seg;
  logic [7:0][4:0]            wb_cmp_flags;
  logic [7:0]                 wb_ld_valid;
  logic [7:0][3:0]            wb_ld_lqid;
  logic [7:0][4:0]            wb_ld_seg;
  logic [7:0]                 crd_opq;
  logic [7:0]                 crd_ld;
  logic [7:0]                 st_valid;
  logic [7:0][3:0]            st_entry;
  logic [7:0][4:0]            st_seg;
  logic [7:0][63:0]           st_data;

  // clocks and resets
  iris_clkrst u_clkrst (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk({scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_clock(core_clock),
    .column_clock(column_clock),
    .ring_clock(ring_clock),
    .core_reset(core_reset),
    .ring_reset(ring_reset),
    .lane_reset(lane_reset)
  );

  // configuration ring
  assign drained = dispatch_idle & ~|entry_valid & ~|load_valid;

  iris_ring u_ring (
    .clk(core_clock),
    .rst(core_reset),
    .ring_clk(ring_clock),
    .ring_rst(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .drained(drained),
    .completion_count(completion_count),
    .completion_flags(completion_flags),
    .rounding_mode(rounding_mode),
    .config_ready(config_ready)
  );

  // dispatch
  iris_dispatch u_dispatch (
    .clk(core_clock),
    .rst(core_reset),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_op(disp_op),
    .config_ready(config_ready),
    .entry_valid(entry_valid),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .op_kind(op_kind),
    .op_func(op_func),
    .op_elem64(op_elem64),
    .op_used(op_used),
    .op_src0(op_src0),
    .op_src1(op_src1),
    .op_src2(op_src2),
    .op_dst(op_dst),
    .op_tag(op_tag),
    .op_tail(op_tail),
    .clear(clear),
    .clear_register(clear_register),
    .clear_row(clear_row),
    .record_pop(record_pop),
    .record_count(record_count),
    .record_push(record_push),
    .record_tag(record_tag),
    .record_dst(record_dst),
    .record_older(record_older),
    .idle(dispatch_idle)
  );

  // segment valid array
  iris_vsa u_vsa (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .clear(clear),
    .clear_register(clear_register),
    .clear_row(clear_row),
    .compute_valid(compute_valid),
    .compute_dst(compute_dst),
    .compute_seg(compute_seg),
    .load_event_valid(load_event_valid),
    .load_event_register(load_event_register),
    .load_event_mask(load_event_mask),
    .read_register({op_src2, op_src1, op_src0}),
    .read_row(source_row)
  );

  // partly issued operation buffer
  iris_pib u_pib (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .op_kind(op_kind),
    .op_func(op_func),
    .op_elem64(op_elem64),
    .op_used(op_used),
    .op_src0(op_src0),
    .op_src1(op_src1),
    .op_src2(op_src2),
    .op_dst(op_dst),
    .op_tag(op_tag),
    .op_tail(op_tail),
    .source_row(source_row),
    .compute_valid(compute_valid),
    .compute_entry(compute_entry),
    .compute_dst(compute_dst),
    .compute_seg(compute_seg),
    .compute_flags(compute_flags),
    .load_event_valid(load_event_valid),
    .load_event_register(load_event_register),
    .load_event_mask(load_event_mask),
    .store_taken(store_taken),
    .store_taken_entry(store_taken_entry),
    .store_taken_seg(store_taken_seg),
    .operand_credit(operand_credit),
    .store_credit(store_credit),
    .issue_valid(iss_valid),
    .issue_entry(iss_entry),
    .issue_seg(iss_seg),
    .select_valid(select_valid),
    .select_entry(select_entry),
    .select_kind(select_kind),
    .select_func(select_func),
    .select_elem64(select_elem64),
    .select_used(select_used),
    .select_src0(select_src0),
    .select_src1(select_src1),
    .select_src2(select_src2),
    .select_dst(select_dst),
    .select_seg(select_seg),
    .entry_release(entry_release),
    .entry_valid(entry_valid),
    .entry_finished(entry_finished),
    .entry_tag(entry_tag),
    .entry_flags(entry_flags),
    .entry_older(entry_older)
  );

  // issue and lane reports
  iris_issue u_issue (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .select_valid(select_valid),
    .select_entry(select_entry),
    .select_kind(select_kind),
    .select_func(select_func),
    .select_elem64(select_elem64),
    .select_used(select_used),
    .select_src0(select_src0),
    .select_src1(select_src1),
    .select_src2(select_src2),
    .select_dst(select_dst),
    .select_seg(select_seg),
    .operand_credit(operand_credit),
    .store_issued(store_issued),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .wb_cmp_valid(wb_cmp_valid),
    .wb_cmp_entry(wb_cmp_entry),
    .wb_cmp_dst(wb_cmp_dst),
    .wb_cmp_seg(wb_cmp_seg),
    .wb_cmp_flags(wb_cmp_flags),
    .wb_ld_valid(wb_ld_valid),
    .wb_ld_lqid(wb_ld_lqid),
    .wb_ld_seg(wb_ld_seg),
    .crd_opq(crd_opq),
    .crd_ld(crd_ld),
    .compute_valid(compute_valid),
    .compute_entry(compute_entry),
    .compute_dst(compute_dst),
    .compute_seg(compute_seg),
    .compute_flags(compute_flags),
    .load_write_valid(load_write_valid),
    .load_write_lqid(load_write_lqid),
    .load_write_seg(load_write_seg),
    .load_credit(load_credit)
  );

  // load queue
  iris_lq #(
    .LQ_ENTRIES(LQ_ENTRIES)
  ) u_lq (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .lsu_alloc_valid(lsu_alloc_valid),
    .lsu_alloc_ready(lsu_alloc_ready),
    .lsu_alloc_lqid(lsu_alloc_lqid),
    .lsu_alloc_tag(lsu_alloc_tag),
    .lsu_alloc_count(lsu_alloc_count),
    .record_count(record_count),
    .record_push(record_push),
    .record_tag(record_tag),
    .record_dst(record_dst),
    .record_pop(record_pop),
    .load_write_valid(load_write_valid),
    .load_write_lqid(load_write_lqid),
    .load_write_seg(load_write_seg),
    .load_event_valid(load_event_valid),
    .load_event_register(load_event_register),
    .load_event_mask(load_event_mask),
    .load_allocate(load_allocate),
    .load_allocate_entry(load_allocate_entry),
    .load_valid(load_valid),
    .load_finished(load_finished),
    .load_tag(load_tag),
    .load_release(load_release),
    .load_lookup_lqid(load_lookup_lqid),
    .load_lookup_dst(load_lookup_dst),
    .hold_returns(hold_returns)
  );

  // load and store data
  iris_ldst u_ldst (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .lsu_ld_valid(lsu_ld_valid),
    .lsu_ld_ready(lsu_ld_ready),
    .lsu_ld_lqid(lsu_ld_lqid),
    .lsu_ld_seg(lsu_ld_seg),
    .lsu_ld_mask(lsu_ld_mask),
    .lsu_ld_data(lsu_ld_data),
    .load_lookup_lqid(load_lookup_lqid),
    .load_lookup_dst(load_lookup_dst),
    .load_credit(load_credit),
    .hold_returns(hold_returns),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask),
    .ld_data(ld_data),
    .store_issued(store_issued),
    .store_credit(store_credit),
    .st_valid(st_valid),
    .st_entry(st_entry),
    .st_seg(st_seg),
    .st_data(st_data),
    .store_lookup_entry(store_lookup_entry),
    .store_lookup_tag(entry_tag[store_lookup_entry]),
    .lsu_st_valid(lsu_st_valid),
    .lsu_st_ready(lsu_st_ready),
    .lsu_st_tag(lsu_st_tag),
    .lsu_st_seg(lsu_st_seg),
    .lsu_st_data(lsu_st_data),
    .store_taken(store_taken),
    .store_taken_entry(store_taken_entry),
    .store_taken_seg(store_taken_seg)
  );

  // completion
  assign load_older_entries = record_older;

  iris_cmpl #(
    .LQ_ENTRIES(LQ_ENTRIES)
  ) u_cmpl (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .entry_finished(entry_finished),
    .entry_tag(entry_tag),
    .entry_flags(entry_flags),
    .entry_older(entry_older),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .load_valid(load_valid),
    .load_finished(load_finished),
    .load_tag(load_tag),
    .load_allocate(load_allocate),
    .load_allocate_entry(load_allocate_entry),
    .load_older_entries(load_older_entries),
    .entry_release(entry_release),
    .load_release(load_release),
    .cmpl_valid(cmpl_valid),
    .cmpl_tag(cmpl_tag),
    .cmpl_flags(cmpl_flags),
    .completion_count(completion_count),
    .completion_flags(completion_flags)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[7:0] = 8'd0;

  // lanes 2g and 2g+1 take column g's clock
  iris_lane u_lane0 (
    .clk(column_clock[0]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[7:0]),
    .ld_data(ld_data[63:0]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[0]),
    .wb_cmp_entry(wb_cmp_entry[0]),
    .wb_cmp_dst(wb_cmp_dst[0]),
    .wb_cmp_seg(wb_cmp_seg[0]),
    .wb_cmp_flags(wb_cmp_flags[0]),
    .wb_ld_valid(wb_ld_valid[0]),
    .wb_ld_lqid(wb_ld_lqid[0]),
    .wb_ld_seg(wb_ld_seg[0]),
    .crd_opq(crd_opq[0]),
    .crd_ld(crd_ld[0]),
    .st_valid(st_valid[0]),
    .st_entry(st_entry[0]),
    .st_seg(st_seg[0]),
    .st_data(st_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  iris_lane u_lane1 (
    .clk(column_clock[0]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[15:8]),
    .ld_data(ld_data[127:64]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[1]),
    .wb_cmp_entry(wb_cmp_entry[1]),
    .wb_cmp_dst(wb_cmp_dst[1]),
    .wb_cmp_seg(wb_cmp_seg[1]),
    .wb_cmp_flags(wb_cmp_flags[1]),
    .wb_ld_valid(wb_ld_valid[1]),
    .wb_ld_lqid(wb_ld_lqid[1]),
    .wb_ld_seg(wb_ld_seg[1]),
    .crd_opq(crd_opq[1]),
    .crd_ld(crd_ld[1]),
    .st_valid(st_valid[1]),
    .st_entry(st_entry[1]),
    .st_seg(st_seg[1]),
    .st_data(st_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  iris_lane u_lane2 (
    .clk(column_clock[1]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[23:16]),
    .ld_data(ld_data[191:128]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[2]),
    .wb_cmp_entry(wb_cmp_entry[2]),
    .wb_cmp_dst(wb_cmp_dst[2]),
    .wb_cmp_seg(wb_cmp_seg[2]),
    .wb_cmp_flags(wb_cmp_flags[2]),
    .wb_ld_valid(wb_ld_valid[2]),
    .wb_ld_lqid(wb_ld_lqid[2]),
    .wb_ld_seg(wb_ld_seg[2]),
    .crd_opq(crd_opq[2]),
    .crd_ld(crd_ld[2]),
    .st_valid(st_valid[2]),
    .st_entry(st_entry[2]),
    .st_seg(st_seg[2]),
    .st_data(st_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  iris_lane u_lane3 (
    .clk(column_clock[1]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[31:24]),
    .ld_data(ld_data[255:192]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[3]),
    .wb_cmp_entry(wb_cmp_entry[3]),
    .wb_cmp_dst(wb_cmp_dst[3]),
    .wb_cmp_seg(wb_cmp_seg[3]),
    .wb_cmp_flags(wb_cmp_flags[3]),
    .wb_ld_valid(wb_ld_valid[3]),
    .wb_ld_lqid(wb_ld_lqid[3]),
    .wb_ld_seg(wb_ld_seg[3]),
    .crd_opq(crd_opq[3]),
    .crd_ld(crd_ld[3]),
    .st_valid(st_valid[3]),
    .st_entry(st_entry[3]),
    .st_seg(st_seg[3]),
    .st_data(st_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  iris_lane u_lane4 (
    .clk(column_clock[2]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[39:32]),
    .ld_data(ld_data[319:256]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[4]),
    .wb_cmp_entry(wb_cmp_entry[4]),
    .wb_cmp_dst(wb_cmp_dst[4]),
    .wb_cmp_seg(wb_cmp_seg[4]),
    .wb_cmp_flags(wb_cmp_flags[4]),
    .wb_ld_valid(wb_ld_valid[4]),
    .wb_ld_lqid(wb_ld_lqid[4]),
    .wb_ld_seg(wb_ld_seg[4]),
    .crd_opq(crd_opq[4]),
    .crd_ld(crd_ld[4]),
    .st_valid(st_valid[4]),
    .st_entry(st_entry[4]),
    .st_seg(st_seg[4]),
    .st_data(st_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  iris_lane u_lane5 (
    .clk(column_clock[2]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[47:40]),
    .ld_data(ld_data[383:320]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[5]),
    .wb_cmp_entry(wb_cmp_entry[5]),
    .wb_cmp_dst(wb_cmp_dst[5]),
    .wb_cmp_seg(wb_cmp_seg[5]),
    .wb_cmp_flags(wb_cmp_flags[5]),
    .wb_ld_valid(wb_ld_valid[5]),
    .wb_ld_lqid(wb_ld_lqid[5]),
    .wb_ld_seg(wb_ld_seg[5]),
    .crd_opq(crd_opq[5]),
    .crd_ld(crd_ld[5]),
    .st_valid(st_valid[5]),
    .st_entry(st_entry[5]),
    .st_seg(st_seg[5]),
    .st_data(st_data[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  iris_lane u_lane6 (
    .clk(column_clock[3]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[55:48]),
    .ld_data(ld_data[447:384]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[6]),
    .wb_cmp_entry(wb_cmp_entry[6]),
    .wb_cmp_dst(wb_cmp_dst[6]),
    .wb_cmp_seg(wb_cmp_seg[6]),
    .wb_cmp_flags(wb_cmp_flags[6]),
    .wb_ld_valid(wb_ld_valid[6]),
    .wb_ld_lqid(wb_ld_lqid[6]),
    .wb_ld_seg(wb_ld_seg[6]),
    .crd_opq(crd_opq[6]),
    .crd_ld(crd_ld[6]),
    .st_valid(st_valid[6]),
    .st_entry(st_entry[6]),
    .st_seg(st_seg[6]),
    .st_data(st_data[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32])
  );

  iris_lane u_lane7 (
    .clk(column_clock[3]),
    .rst(lane_reset),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_kind(iss_kind),
    .iss_func(iss_func),
    .iss_elem64(iss_elem64),
    .iss_src_used(iss_src_used),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_dst(iss_dst),
    .iss_seg(iss_seg),
    .ld_valid(ld_valid),
    .ld_lqid(ld_lqid),
    .ld_dst(ld_dst),
    .ld_seg(ld_seg),
    .ld_rmw(ld_rmw),
    .ld_mask(ld_mask[63:56]),
    .ld_data(ld_data[511:448]),
    .cfg_rm(rounding_mode),
    .wb_cmp_valid(wb_cmp_valid[7]),
    .wb_cmp_entry(wb_cmp_entry[7]),
    .wb_cmp_dst(wb_cmp_dst[7]),
    .wb_cmp_seg(wb_cmp_seg[7]),
    .wb_cmp_flags(wb_cmp_flags[7]),
    .wb_ld_valid(wb_ld_valid[7]),
    .wb_ld_lqid(wb_ld_lqid[7]),
    .wb_ld_seg(wb_ld_seg[7]),
    .crd_opq(crd_opq[7]),
    .crd_ld(crd_ld[7]),
    .st_valid(st_valid[7]),
    .st_entry(st_entry[7]),
    .st_seg(st_seg[7]),
    .st_data(st_data[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:36]),
    .scan_out(scan_out[39:36])
  );

endmodule
