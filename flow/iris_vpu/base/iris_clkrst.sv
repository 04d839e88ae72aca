module iris_clkrst (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic [3:0] scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_clock,
  output logic [3:0] column_clock,
  output logic       ring_clock,
  output logic       core_reset,
  output logic       ring_reset,
  output logic       lane_reset
);

  logic [3:0] column_test_clock;
  logic       core_reset_sync;
  logic       ring_reset_sync;
  logic [2:0] core_reset_hold;
  logic [2:0] ring_reset_hold;

  // root multiplexers
  iris_clock_mux u_core_clock_mux (
    .clk0(clk),
    .clk1(scan_clk[0]),
    .select(test_mode),
    .clk_out(core_clock)
  );

  // a column takes its own test clock only while shifting, because every group
  // captures on scan_clk0
  assign column_test_clock[0] = scan_clk[0];

  for (genvar column = 1; column < 4; column++) begin : g_column_test
    iris_clock_mux u_test_clock_mux (
      .clk0(scan_clk[0]),
      .clk1(scan_clk[column]),
      .select(scan_en),
      .clk_out(column_test_clock[column])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    iris_clock_mux u_column_clock_mux (
      .clk0(clk),
      .clk1(column_test_clock[column]),
      .select(test_mode),
      .clk_out(column_clock[column])
    );
  end

  iris_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(scan_clk[0]),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  // core reset, asserted straight from the synchronizer and held a few cycles
  // after it releases
  iris_sync u_core_reset_sync (
    .clk(core_clock),
    .d(~rst_n),
    .q(core_reset_sync)
  );

  always_ff @(posedge core_clock) begin
    if (core_reset_sync) begin
      core_reset_hold <= '1;
    end else begin
      core_reset_hold <= {core_reset_hold[1:0], 1'b0};
    end
  end

  assign core_reset = test_mode ? ~rst_n : core_reset_sync | core_reset_hold[2];

  always_ff @(posedge core_clock) begin
    lane_reset <= core_reset;
  end

  // ring reset
  iris_sync u_ring_reset_sync (
    .clk(ring_clock),
    .d(~ring_rst_n),
    .q(ring_reset_sync)
  );

  always_ff @(posedge ring_clock) begin
    if (ring_reset_sync) begin
      ring_reset_hold <= '1;
    end else begin
      ring_reset_hold <= {ring_reset_hold[1:0], 1'b0};
    end
  end

  assign ring_reset = test_mode ? ~ring_rst_n : ring_reset_sync | ring_reset_hold[2];

endmodule
