module lane_regfile (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [4:0]       bank_enable,
  input  logic [4:0]       bank_write,
  input  logic [4:0][7:0]  bank_address,
  input  logic [4:0]       write_drain,
  input  logic [4:0]       write_result,
  input  logic [63:0]      drain_data,
  input  logic [63:0]      result_data,
  input  logic [63:0]      load_data,
  input  logic [2:0][4:0]  take_bank,
  input  logic [1:0][2:0]  take_forward,
  input  logic [1:0][63:0] forward_data,
  output logic [2:0][63:0] operand_word,
  input  logic [4:0]       merge_bank,
  output logic [63:0]      merge_word
);

  logic [4:0][63:0] read_data;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    logic [63:0] write_data;

    always_comb begin
      if (write_drain[b]) begin
        write_data = drain_data;
      end else if (write_result[b]) begin
        write_data = result_data;
      end else begin
        write_data = load_data;
      end
    end

    iris_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (read_data[b])
    );
  end

  // read words to the operand queue and the load merge

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      operand_word[k] = '0;
      for (int b = 0; b < 5; b++) begin
        operand_word[k] = operand_word[k] | ({64{take_bank[k][b]}} & read_data[b]);
      end
      if (take_forward[0][k]) begin
        operand_word[k] = forward_data[0];
      end
      if (take_forward[1][k]) begin
        operand_word[k] = forward_data[1];
      end
    end
  end

  always_comb begin
    merge_word = '0;
    for (int b = 0; b < 5; b++) begin
      merge_word = merge_word | ({64{merge_bank[b]}} & read_data[b]);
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

  for (genvar b = 0; b < 5; b++) begin : g_check
    a_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      (take_bank[0][b] | take_bank[1][b] | take_bank[2][b] | merge_bank[b])
      |-> $past(bank_enable[b] & ~bank_write[b]));
  end

endmodule
