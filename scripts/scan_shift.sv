// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [3:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;

  // Hold the stream idle and out of reset, so that only the scan enable opens the clock gates
  latur_sc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  int inversions [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][];
  int cycles;
  int longest;
  int failures;

  // Read the traced chains
  initial begin
    string chain_file;
    string first_flop;
    string last_flop;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int fields;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: FAIL, no +chains= file given");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan shift: FAIL, cannot open %s", chain_file);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %s %s\n", chain, chain_length, chain_inversions, first_flop, last_flop);
      if (fields <= 0) begin
        break;
      end
      if (fields != 5 || chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("scan shift: FAIL, unreadable chain line %0d in %s", chain, chain_file);
        $fatal(1);
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("scan shift: FAIL, chain %0d is missing from %s", c, chain_file);
        $fatal(1);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Fill each chain's pattern from its own generator, so that no two chains carry the same bits
    cycles = 2 * longest + 16;
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      pattern[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[0];
      end
      $display("scan shift: chain %0d, %0d flops, %0d inverting stages", c, length[c], inversions[c]);
    end

    // Shift, comparing scan_out with the bit that entered one chain length earlier
    $display("scan shift: shifting %0d cycles with scan_en high", cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][t - length[c]] ^ inversions[c][0])) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = t;
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern[c][t];
      end
      if (t % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", t + 1, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || checked[c] < length[c]) begin
        failures++;
        $display("scan shift: chain %0d FAIL, %0d of %0d bits wrong, the first at cycle %0d",
                 c, mismatches[c], checked[c], first_mismatch[c]);
      end else begin
        $display("scan shift: chain %0d ok, %0d bits checked", c, checked[c]);
      end
    end
    if (failures != 0) begin
      $display("scan shift bench: FAIL (%0d chains)", failures);
      $fatal(1);
    end
    $display("scan shift bench: PASS");
    $finish;
  end

endmodule
