module iris_vsa (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            clear,
  input  logic [5:0]      clear_register,
  input  logic [31:0]     clear_row,
  input  logic            compute_valid,
  input  logic [5:0]      compute_dst,
  input  logic [4:0]      compute_seg,
  input  logic            load_event_valid,
  input  logic [5:0]      load_event_register,
  input  logic [31:0]     load_event_mask,
  input  logic [2:0][5:0] read_register,
  output logic [2:0][31:0] read_row
);

  localparam int Registers = 40;

  logic [Registers-1:0][31:0] valid_bits;
  logic [31:0] compute_mask;

  assign compute_mask = 32'd1 << compute_seg;

  // set by write events, cleared by destination dispatch
  for (genvar register = 0; register < Registers; register++) begin : g_register
    logic [31:0] set_bits;

    assign set_bits = ((compute_valid && compute_dst == register) ? compute_mask : 32'd0)
                    | ((load_event_valid && load_event_register == register) ? load_event_mask : 32'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_bits[register] <= '1;
      end else if (clear && clear_register == register) begin
        valid_bits[register] <= clear_row;
      end else begin
        valid_bits[register] <= valid_bits[register] | set_bits;
      end
    end
  end

  // source rows for a new entry, with this cycle's set events merged in
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      read_row[source] = ((compute_valid && compute_dst == read_register[source]) ? compute_mask : 32'd0)
                       | ((load_event_valid && load_event_register == read_register[source]) ? load_event_mask : 32'd0);
      for (int register = 0; register < Registers; register++) begin
        read_row[source] = read_row[source] | ((read_register[source] == 6'(register)) ? valid_bits[register] : 32'd0);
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

  // a segment is set once per write, and never while its register is being
  // named as a new destination
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !compute_valid || !valid_bits[compute_dst][compute_seg]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !load_event_valid || (valid_bits[load_event_register] & load_event_mask) == 32'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(clear && compute_valid && compute_dst == clear_register));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(clear && load_event_valid && load_event_register == clear_register));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(compute_valid && load_event_valid && compute_dst == load_event_register
      && (load_event_mask & compute_mask) != 32'd0));

endmodule
