// Four-state output bench

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int MAX_BEATS = 16384;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire  [3:0]   m_axis_tkeep;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  logic         m_axis_tready = 1'b0;
  wire  [7:0]   scan_out;

  latur_sc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

  always #0.5 clk = ~clk;

  logic [135:0] beats [MAX_BEATS];
  logic [47:0]  expected [MAX_BEATS];
  int input_count;
  int expected_count;
  int output_count;
  int unknown_cycles;
  int checked_cycles;
  int cycle;
  int mismatches;
  bit checking;
  string case_name;

  // Count the records of a vector file, which end at the first line without a marker
  function automatic int count_inputs();
    for (int n = 0; n < MAX_BEATS; n++)
      if (beats[n][135] !== 1'b1)
        return n;
    return MAX_BEATS;
  endfunction

  function automatic int count_expected();
    for (int n = 0; n < MAX_BEATS; n++)
      if (expected[n][47] !== 1'b1)
        return n;
    return MAX_BEATS;
  endfunction

  // Gather the control outputs into one vector first, because Icarus 13 reports a concatenation of nets as unknown
  wire [7:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep};

  // Check every control output, and the data while it is valid
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls) || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
        if (unknown_cycles < 10)
          $display("four state: cycle %0d unknown output, tready %b tvalid %b tlast %b tuser %b tkeep %b tdata %h",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata);
        unknown_cycles++;
      end
    end
  end

  // Compare each output beat with the model, bytes outside tkeep as zero
  logic [31:0] kept_data;

  always_comb
    for (int b = 0; b < 4; b++)
      kept_data[8 * b +: 8] = m_axis_tkeep[b] ? m_axis_tdata[8 * b +: 8] : 8'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (output_count >= expected_count
          || {m_axis_tuser, m_axis_tlast, m_axis_tkeep, kept_data} !== expected[output_count][37:0]) begin
        if (mismatches < 10)
          $display("four state: output beat %0d is %b %b %b %h, not as the model gives", output_count,
                   m_axis_tuser, m_axis_tlast, m_axis_tkeep, kept_data);
        mismatches <= mismatches + 1;
      end
      output_count <= output_count + 1;
    end
  end

  // Take output beats three cycles in four
  always @(negedge clk)
    m_axis_tready <= rst_n && (cycle % 4 != 3);

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "reset_clean.b";
    for (int n = 0; n < MAX_BEATS; n++) begin
      beats[n] = '0;
      expected[n] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".in.hex"}, beats);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, expected);
    input_count = count_inputs();
    expected_count = count_expected();
    if (input_count == 0 || expected_count == 0) begin
      $display("four state: FAIL, case %s has %0d input and %0d output beats", case_name, input_count, expected_count);
      $fatal(1);
    end
    $display("four state: case %s, %0d input beats, %0d output beats expected", case_name, input_count, expected_count);
    cycle = 0;
    output_count = 0;

    // Hold reset for the specification's minimum, with the stream data unknown
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    checking = 1'b1;
    $display("four state: reset held %0d cycles, checking outputs from here", RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;

    // Offer the beats, leaving every fifth cycle idle with unknown data
    for (int n = 0; n < input_count; n++) begin
      @(negedge clk);
      if (cycle % 5 == 4) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tuser = 1'bx;
        s_axis_tlast = 1'bx;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beats[n][129:0];
      while (s_axis_tready !== 1'b1 && cycle < 200000)
        @(negedge clk);
      @(posedge clk);
      if (n % 256 == 255)
        $display("four state: %0d of %0d input beats taken", n + 1, input_count);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;

    // Drain the output
    while (output_count < expected_count && cycle < 200000)
      @(posedge clk);
    repeat (50) @(posedge clk);
    $display("four state: %0d of %0d output beats, %0d of them wrong, %0d cycles checked, %0d with an unknown output",
             output_count, expected_count, mismatches, checked_cycles, unknown_cycles);
    if (unknown_cycles != 0 || output_count != expected_count || mismatches != 0) begin
      $display("four state bench: FAIL");
      $fatal(1);
    end
    $display("four state bench: PASS");
    $finish;
  end

endmodule
