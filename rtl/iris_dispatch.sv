module iris_dispatch (
  input  logic        clk,
  input  logic        rst,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_op,
  input  logic        config_ready,
  input  logic [15:0] entry_valid,
  output logic        allocate,
  output logic [15:0] allocate_entry,
  output logic [1:0]  op_kind,
  output logic [3:0]  op_func,
  output logic        op_elem64,
  output logic [2:0]  op_used,
  output logic [5:0]  op_src0,
  output logic [5:0]  op_src1,
  output logic [5:0]  op_src2,
  output logic [5:0]  op_dst,
  output logic [7:0]  op_tag,
  output logic [31:0] op_tail,
  output logic        clear,
  output logic [5:0]  clear_register,
  output logic [31:0] clear_row,
  input  logic        record_pop,
  output logic [2:0]  record_count,
  output logic        record_push,
  output logic [7:0]  record_tag,
  output logic [5:0]  record_dst,
  output logic [15:0] record_older,
  output logic        idle
);

  localparam logic [1:0] KindFloat = 2'd0;
  localparam logic [1:0] KindInteger = 2'd1;
  localparam logic [1:0] KindLoad = 2'd2;
  localparam logic [1:0] KindStore = 2'd3;

  logic        fire;
  logic        op_valid;
  logic [43:0] op;
  logic [4:0]  seg_last;
  logic        needs_entry;
  logic [15:0] entry_free;
  logic [4:0]  free_count;
  logic [2:0]  entries_claimed;
  logic [2:0]  records_claimed;
  logic        ready_if_fire;
  logic        ready_if_idle;

  logic [7:0]  record_tags [4];
  logic [5:0]  record_dsts [4];
  logic [15:0] record_olders [4];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;

  // input register
  assign fire = disp_valid & disp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    op <= {disp_op[63:56], disp_op[39:16], disp_op[12:8], disp_op[6:0]};
  end

  // decode
  assign op_func = op[3:0];
  assign op_kind = op[5:4];
  assign op_elem64 = op[6];
  assign seg_last = op[11:7];
  assign op_dst = op[17:12];
  assign op_src0 = op[23:18];
  assign op_src1 = op[29:24];
  assign op_src2 = op[35:30];
  assign op_tag = op[43:36];

  always_comb begin
    case (op_kind)
      KindFloat:   op_used = (op_func < 4'd4) ? 3'b111 : (op_func < 4'd7) ? 3'b011 : 3'b000;
      KindInteger: op_used = (op_func < 4'd12) ? 3'b011 : 3'b000;
      KindStore:   op_used = 3'b001;
      default:     op_used = 3'b000;
    endcase
  end

  assign op_tail = 32'hffff_fffe << seg_last;

  // buffer entry, lowest free
  assign needs_entry = op_kind != KindLoad;
  assign entry_free = ~entry_valid;
  assign allocate = op_valid & needs_entry;
  assign allocate_entry = entry_free & (~entry_free + 16'd1);

  // valid array row of the destination, in program order
  assign clear = op_valid & (op_kind != KindStore);
  assign clear_register = op_dst;
  assign clear_row = (op_kind == KindLoad) ? 32'd0 : op_tail;

  // load records, oldest at the head
  assign record_push = op_valid & (op_kind == KindLoad);
  assign record_tag = record_tags[record_head];
  assign record_dst = record_dsts[record_head];
  assign record_older = record_olders[record_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= 2'd0;
      record_tail <= 2'd0;
      record_count <= 3'd0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count + {2'd0, record_push} - {2'd0, record_pop};
    end
  end

  // a load's older buffer entries, kept for completion order
  for (genvar slot = 0; slot < 4; slot++) begin : g_record
    always_ff @(posedge clk) begin
      if (record_push && record_tail == slot) begin
        record_tags[slot] <= op_tag;
        record_dsts[slot] <= op_dst;
        record_olders[slot] <= entry_valid;
      end else if (allocate) begin
        record_olders[slot] <= record_olders[slot] & ~allocate_entry;
      end
    end
  end

  // ready for the next cycle, counting operations not yet allocated
  always_comb begin
    free_count = 5'd0;
    for (int entry = 0; entry < 16; entry++) begin
      free_count = free_count + {4'd0, entry_free[entry]};
    end
  end

  assign entries_claimed = {2'd0, allocate} + 3'd1;
  // a record that the load queue takes in this cycle is free for the next dispatch
  assign records_claimed = {2'd0, record_push} + 3'd1 - {2'd0, record_pop};
  assign ready_if_idle = config_ready
                       & ({2'd0, free_count} >= {4'd0, entries_claimed})
                       & ({4'd0, record_count} + {4'd0, records_claimed} <= 7'd4);
  assign ready_if_fire = config_ready
                       & ({2'd0, free_count} >= {4'd0, entries_claimed} + 7'd1)
                       & ({4'd0, record_count} + {4'd0, records_claimed} <= 7'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= fire ? ready_if_fire : ready_if_idle;
    end
  end

  assign idle = ~disp_ready & ~op_valid & (record_count == 3'd0);

endmodule
