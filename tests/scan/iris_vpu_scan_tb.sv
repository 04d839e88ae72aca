`timescale 1ns / 1ps

module iris_vpu_scan_tb;

  localparam int CHAINS = 40;
  localparam int TOP_CHAINS = 8;
  localparam int LANES = 8;
  localparam int LANE_CHAINS = 4;
  localparam int MAX_SHIFTS = 16384;
  localparam int MAX_ERRORS = 10;
  localparam real PERIOD = 10.0;
  localparam real QUARTER = 2.5;
  localparam real PULSE = 1.25;
  localparam real CHANGE = 1.875;
  localparam logic [3:0] STAGGER [3] = '{4'b0001, 4'b0011, 4'b0111};

  logic [3:0]  scan_clk;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  int length [CHAINS];
  int group [CHAINS];
  int shifts [CHAINS];
  int known_from [CHAINS];
  int compared [CHAINS];
  bit stream [CHAINS][MAX_SHIFTS];
  int errors;
  int periods;
  int max_length;

  iris_vpu dut (
    .clk             (1'b0),
    .rst_n           (1'b1),
    .ring_clk        (1'b0),
    .ring_rst_n      (1'b1),
    .disp_valid      (1'b0),
    .disp_ready      (),
    .disp_op         (64'h0),
    .cmpl_valid      (),
    .cmpl_tag        (),
    .cmpl_flags      (),
    .lsu_alloc_valid (1'b0),
    .lsu_alloc_ready (),
    .lsu_alloc_lqid  (),
    .lsu_alloc_tag   (8'h0),
    .lsu_alloc_count (224'h0),
    .lsu_ld_valid    (1'b0),
    .lsu_ld_ready    (),
    .lsu_ld_lqid     (4'h0),
    .lsu_ld_seg      (5'h0),
    .lsu_ld_mask     (64'h0),
    .lsu_ld_data     (512'h0),
    .lsu_st_valid    (),
    .lsu_st_ready    (1'b0),
    .lsu_st_tag      (),
    .lsu_st_seg      (),
    .lsu_st_data     (),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'h0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_clk0       (scan_clk[0]),
    .scan_clk1       (scan_clk[1]),
    .scan_clk2       (scan_clk[2]),
    .scan_clk3       (scan_clk[3]),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $error("scan at %0.2f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // chain lengths from a chain map
  task automatic read_map(string path, int expected, output int lengths[$]);
    int file;
    int index;
    int count;
    string line;
    string in_name;
    string out_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("chain map %s can't be read", path);
      $display("BENCH FAIL");
      $fatal(1);
    end
    lengths = {};
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) != "chain ")
        continue;
      if ($sscanf(line, "chain %d %s %s %d", index, in_name, out_name, count) != 4 || index != lengths.size()) begin
        $display("chain map %s: bad line %s", path, line);
        $display("BENCH FAIL");
        $fatal(1);
      end
      lengths.push_back(count);
    end
    $fclose(file);
    if (lengths.size() != expected) begin
      $display("chain map %s has %0d chains, not %0d", path, lengths.size(), expected);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  function automatic bit flush_bit(int index);
    return index >= 4 && index[1];
  endfunction

  // scan_out low whenever scan_en is low
  function automatic void check_low();
    if (scan_out !== 40'h0)
      fail($sformatf("scan_out %h with scan_en low", scan_out));
  endfunction

  // each chain's output against the bit it took exactly its length shifts ago
  function automatic void check_outputs();
    int index;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      index = shifts[chain] - length[chain];
      if (index < known_from[chain])
        continue;
      expected = stream[chain][index] ^ length[chain][0];
      compared[chain]++;
      if ($isunknown(scan_out[chain]))
        fail($sformatf("chain %0d: scan_out unknown after %0d shifts", chain, shifts[chain]));
      else if (scan_out[chain] !== expected)
        fail($sformatf("chain %0d: scan_out %b after %0d shifts, expected %b (bit %0d of the stream)",
                       chain, scan_out[chain], shifts[chain], expected, index));
    end
  endfunction

  // One tester period. Group g pulses its clock for 1.25 ns from 2.5 g ns, and its scan inputs
  // change 0.625 ns after its pulse, while all four test clocks are low. The scan enable changes
  // after the first group's pulse, and only in a period in which no other group pulses, so that
  // every group's next edge is at least 10 ns after the period's start, as the capture constraints
  // time it.
  task automatic run_period(logic [3:0] groups, logic enable, bit random);
    if (enable !== scan_en && groups[3:1] != 3'b000)
      fail($sformatf("scan_en changes in a period in which groups %b pulse", groups));
    for (int g = 0; g < 4; g++) begin
      scan_clk[g] = groups[g];
      #(PULSE);
      scan_clk[g] = 1'b0;
      if (groups[g] && scan_en === 1'b1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (group[chain] == g) begin
            stream[chain][shifts[chain]] = scan_in[chain];
            shifts[chain]++;
          end
        end
      end else if (groups[g] && g == 0) begin
        foreach (known_from[chain])
          known_from[chain] = shifts[chain];
      end
      if (scan_en === 1'b0)
        check_low();

      #(CHANGE - PULSE);
      if (g == 0)
        scan_en = enable;
      if (g == 3) begin
        if (scan_en === 1'b1)
          check_outputs();
        else
          check_low();
      end
      for (int chain = 0; chain < CHAINS; chain++)
        if (group[chain] == g)
          scan_in[chain] = random ? 1'($urandom) : flush_bit(shifts[chain]);
      #(QUARTER - CHANGE);
    end
    periods++;
  endtask

  initial begin
    string top_map;
    string lane_map;
    int top_lengths[$];
    int lane_lengths[$];
    int flush_periods;

    if (!$value$plusargs("top_map=%s", top_map) || !$value$plusargs("lane_map=%s", lane_map)) begin
      $display("+top_map and +lane_map must name the chain maps");
      $display("BENCH FAIL");
      $fatal(1);
    end
    read_map(top_map, TOP_CHAINS, top_lengths);
    read_map(lane_map, LANE_CHAINS, lane_lengths);

    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      length[chain] = top_lengths[chain];
      group[chain] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < LANE_CHAINS; k++) begin
        length[TOP_CHAINS + LANE_CHAINS * lane + k] = lane_lengths[k];
        group[TOP_CHAINS + LANE_CHAINS * lane + k] = lane / 2;
      end
    end
    max_length = 0;
    foreach (length[chain])
      max_length = length[chain] > max_length ? length[chain] : max_length;
    if (2 * max_length + 16 > MAX_SHIFTS) begin
      $display("chains of %0d flops exceed the bench's stream", max_length);
      $display("BENCH FAIL");
      $fatal(1);
    end

    // every flop starts unknown, so the outputs must already be low
    scan_clk = 4'b0000;
    scan_en = 1'b0;
    scan_in = '0;
    #(1.0);
    check_low();
    #(PERIOD - 1.0);
    run_period(4'b0000, 1'b1, 0);

    // flush: four zeros, then 0011 repeated
    // Once the chains are full, three periods pulse group 0 alone, then groups 0 and 1, then
    // groups 0 to 2, so that a chain clocked from the wrong group falls out of step with its stream.
    flush_periods = 2 * max_length + 8;
    for (int p = 0; p < flush_periods; p++) begin
      if (p >= max_length + 4 && p < max_length + 7)
        run_period(STAGGER[p - max_length - 4], 1'b1, 0);
      else
        run_period(4'b1111, 1'b1, 0);
    end
    $display("flush: %0d periods, every chain filled and emptied", flush_periods);

    // capture on scan_clk0, with the scan enable low from the period before
    run_period(4'b0000, 1'b0, 1);
    run_period(4'b0001, 1'b1, 1);

    // random load, then unload while loading a second vector
    for (int p = 0; p < 2 * max_length; p++)
      run_period(4'b1111, 1'b1, 1);
    // +enable_in_shift breaks the sequence, to show that the check above catches it
    run_period($test$plusargs("enable_in_shift") ? 4'b1111 : 4'b0000, 1'b0, 1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d group %0d length %4d %s shifts %4d bits compared %4d",
               chain, group[chain], length[chain], length[chain][0] ? "inverting    " : "non-inverting",
               shifts[chain], compared[chain]);
    foreach (compared[chain])
      if (compared[chain] < 2 * max_length - length[chain])
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
    $display("run scan chains %0d periods %0d errors %0d", CHAINS, periods, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
