// Latur-SC top-level testbench

`timescale 1ns/1ps

// Give LANES the DUT's lane count. The sign-off bench may not override a design
// parameter, so the two-lane bench passes LANES to the DUT in a copy of this file.
module latur_sc_tb #(
  parameter int LANES = 1
);

  localparam int INPUT_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 16;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_INTERVAL = 20000;
  localparam int MISMATCH_LIMIT = 16;

  // Clock, reset and scan
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // Range-line stream
  logic [127:0] s_axis_tdata = 128'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  // Pixel stream
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b0;

  latur_sc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // Run options
  real period_ns = 0.889;
  string case_name = "";
  string after_name = "";
  string reset_mode = "none";
  int unsigned seed = 1;
  int gap_percent = 0;
  int backpressure_percent = 0;
  int stall_long = 0;
  int reset_beat = -1;
  int timeout_cycles = 400000;
  bit measure = 1'b0;
  int pause_beat = -1;
  int pause_cycles = 0;
  int hold_limit = 0;

  // Case data, segment a before a reset and segment b after it
  logic [135:0] input_a [INPUT_DEPTH];
  logic [135:0] input_b [INPUT_DEPTH];
  logic [47:0] expected_a [OUTPUT_DEPTH];
  logic [47:0] expected_b [OUTPUT_DEPTH];
  int input_count [2];
  int expected_count [2];

  // Run state
  int cycle = 0;
  int segment = 0;
  int input_index = 0;
  int output_index = 0;
  int error_count = 0;
  int mismatch_count = 0;
  int idle_cycles = 0;
  int idle_limit = 20000;
  int reset_left = RESET_CYCLES;
  bit reset_pending = 1'b0;
  int reset_delay = 0;
  bit released = 1'b0;
  bit draining = 1'b0;
  int drain_left = 0;
  int stall_left = 0;
  bit stall_low = 1'b0;
  logic [31:0] random_state = 32'd1;
  bit segment_b_due = 1'b0;
  bit accepted = 1'b0;
  event never;

  // Throughput window
  longint pixel_count = 0;
  int first_input_cycle = -1;
  int last_output_cycle = -1;
  realtime first_input_time = 0.0;
  realtime last_output_time = 0.0;

  // Back-pressure seen on both streams
  int input_held_cycles = 0;
  int output_held_cycles = 0;

  // Input pause and tile beat holds
  bit pause_done = 1'b0;
  int pause_left = 0;
  bit packet_open = 1'b0;
  bit packet_tile = 1'b0;
  int packet_beats = 0;
  int hold_cycles = 0;
  int longest_hold = 0;

  // Held output beat of the previous cycle
  bit previous_rst_n = 1'b0;
  bit previous_held = 1'b0;
  logic [37:0] previous_beat = 38'd0;

  // Step the xorshift generator
  function automatic logic [31:0] draw_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Draw an event of the given percentage
  function automatic bit chance(int percent);
    return (draw_random() % 100) < percent;
  endfunction

  // Look up a beat of either segment
  function automatic logic [135:0] input_beat(int which, int index);
    if (which == 0)
      return input_a[index];
    return input_b[index];
  endfunction

  function automatic logic [47:0] expected_beat(int which, int index);
    if (which == 0)
      return expected_a[index];
    return expected_b[index];
  endfunction

  // Name the segment in messages
  function automatic string segment_label(int which);
    if (reset_mode == "none")
      return case_name;
    if (which == 0)
      return $sformatf("%s (before reset)", case_name);
    return $sformatf("%s (after reset)", after_name);
  endfunction

  // Record an error
  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    $display("cycle %0d: input %0d of %0d beats, output %0d of %0d beats, %0d pixels",
             cycle, input_index, input_count[segment], output_index, expected_count[segment], pixel_count);
    $display("back-pressure: input beat held %0d cycles, output beat held %0d cycles", input_held_cycles, output_held_cycles);
    $display("longest hold of a tile beat from the fourth of its packet: %0d cycles", longest_hold);
    if (measure)
      report_figures();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;

    // Block the caller so that nothing prints after the verdict
    @(never);
  endtask

  // Print the throughput and its window
  task automatic report_figures();
    int window;
    real per_lane;
    if (first_input_cycle < 0 || last_output_cycle < first_input_cycle) begin
      fail("no traffic window to measure");
      return;
    end
    window = last_output_cycle - first_input_cycle + 1;
    per_lane = real'(pixel_count) / real'(LANES) / real'(window);
    $display("workload: %0d pixels in %0d cycles from the first input beat to the last output beat", pixel_count, window);
    $display("FIGURE pixels_per_lane_cycle %.3f", per_lane);
    $display("FIGURE traffic_start_ns %.3f", first_input_time);
    $display("FIGURE traffic_end_ns %.3f", last_output_time);
  endtask

  // Load one segment of a case
  task automatic load_segment(int which, string name);
    string input_path;
    string expected_path;
    int handle;
    int count;
    logic [135:0] record;
    logic [47:0] result;
    input_path = $sformatf("tests/cases/%s.in.hex", name);
    expected_path = $sformatf("tests/cases/%s.out.hex", name);

    // Check that both files open
    handle = $fopen(input_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", input_path));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", expected_path));
      finish_run();
    end
    $fclose(handle);

    // Clear the arrays, then read
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (which == 0)
        input_a[i] = 136'd0;
      else
        input_b[i] = 136'd0;
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (which == 0)
        expected_a[i] = 48'd0;
      else
        expected_b[i] = 48'd0;
    end
    if (which == 0) begin
      $readmemh(input_path, input_a);
      $readmemh(expected_path, expected_a);
    end
    else begin
      $readmemh(input_path, input_b);
      $readmemh(expected_path, expected_b);
    end

    // Count records up to the first unmarked line
    count = 0;
    record = input_beat(which, 0);
    while (count < INPUT_DEPTH - 1 && record[135]) begin
      count++;
      record = input_beat(which, count);
    end
    input_count[which] = count;
    count = 0;
    result = expected_beat(which, 0);
    while (count < OUTPUT_DEPTH - 1 && result[47]) begin
      count++;
      result = expected_beat(which, count);
    end
    expected_count[which] = count;
    $display("loaded %s: %0d input beats, %0d expected output beats", name, input_count[which], expected_count[which]);
    if (input_count[which] >= INPUT_DEPTH - 1 || expected_count[which] >= OUTPUT_DEPTH - 1)
      fail($sformatf("case %s fills the bench arrays", name));
  endtask

  // Read the run options
  task automatic read_options();
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("after=%s", after_name));
    void'($value$plusargs("reset=%s", reset_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("backpressure=%d", backpressure_percent));
    void'($value$plusargs("stall_long=%d", stall_long));
    if ($value$plusargs("reset_beat=%s", text))
      reset_beat = (text == "end") ? INPUT_DEPTH : text.atoi();
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("pause_beat=%d", pause_beat));
    void'($value$plusargs("pause=%d", pause_cycles));
    void'($value$plusargs("hold_limit=%d", hold_limit));
    measure = $test$plusargs("measure");
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 32'd0)
      random_state = 32'd1;
    idle_limit = 20000 + 4 * stall_long + pause_cycles;
    $display("options: case %s, after %s, reset %s, seed %0d, gaps %0d%%, back-pressure %0d%%, long stall %0d, clock %.3f ns",
             case_name, after_name, reset_mode, seed, gap_percent, backpressure_percent, stall_long, period_ns);
    if (pause_cycles > 0)
      $display("options: input pause of %0d cycles after beat %0d", pause_cycles, pause_beat);
    if (hold_limit > 0)
      $display("options: a tile beat from the fourth of its packet may be held at most %0d cycles", hold_limit);
  endtask

  // Choose when the mid-traffic reset falls
  task automatic plan_reset();
    int span;
    if (reset_mode == "none")
      return;
    if (reset_mode != "mid" && reset_mode != "held_in" && reset_mode != "held_out") begin
      fail($sformatf("unknown reset mode %s", reset_mode));
      finish_run();
    end
    if (after_name == "") begin
      fail("a reset run needs +after=CASE");
      finish_run();
    end
    if (reset_beat < 0) begin
      span = input_count[0] * 3 / 4;
      if (span < 1)
        span = 1;
      reset_beat = input_count[0] / 8 + int'(draw_random() % span);
    end
    if (reset_beat > input_count[0])
      reset_beat = input_count[0];
    reset_delay = int'(draw_random() % 8);
    reset_pending = 1'b1;
    $display("reset planned: %s, after input beat %0d of segment a", reset_mode, reset_beat);
  endtask

  // Check that no handshake completes in reset
  task automatic check_reset_handshakes();
    if (rst_n)
      return;
    if (s_axis_tvalid && s_axis_tready)
      fail("s_axis handshake completed while rst_n is low");
    if (m_axis_tvalid && m_axis_tready)
      fail("m_axis handshake completed while rst_n is low");
  endtask

  // Take an accepted input beat
  task automatic take_input();
    if (!(s_axis_tvalid && s_axis_tready))
      return;
    if (first_input_cycle < 0) begin
      first_input_cycle = cycle;
      first_input_time = $realtime;
    end

    // Track packet framing for the hold check
    if (!packet_open) begin
      packet_tile = !s_axis_tuser;
      packet_beats = 0;
    end
    packet_beats++;
    packet_open = !s_axis_tlast;
    input_index++;
    idle_cycles = 0;
  endtask

  // Check how long a tile beat waits while the loader writes its packet. From the fourth beat on,
  // the input and skid registers hold beats after the first, so only a full write queue holds
  // the port, and a full queue is written in the next cycle.
  task automatic check_tile_hold();
    if (!(rst_n && s_axis_tvalid && !s_axis_tready && packet_open && packet_tile && packet_beats >= 3)) begin
      hold_cycles = 0;
      return;
    end
    hold_cycles++;
    if (hold_cycles > longest_hold)
      longest_hold = hold_cycles;
    if (hold_limit > 0 && hold_cycles == hold_limit + 1)
      fail($sformatf("tile beat %0d of case %s held for more than %0d cycles", input_index,
                     segment_label(segment), hold_limit));
  endtask

  // Compare an output beat with the next expected beat
  task automatic take_output();
    logic [37:0] seen;
    logic [47:0] record;
    logic [37:0] expected;
    if (!(m_axis_tvalid && m_axis_tready))
      return;
    seen = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    idle_cycles = 0;
    if (output_index >= expected_count[segment]) begin
      fail($sformatf("case %s: extra output beat %0d (only %0d expected), seen data %h keep %b last %b user %b",
                     segment_label(segment), output_index, expected_count[segment],
                     seen[31:0], seen[35:32], seen[36], seen[37]));
      mismatch_count++;
    end
    else begin
      record = expected_beat(segment, output_index);
      expected = record[37:0];
      if (seen != expected) begin
        fail($sformatf("case %s beat %0d: expected data %h keep %b last %b user %b, seen data %h keep %b last %b user %b",
                       segment_label(segment), output_index,
                       expected[31:0], expected[35:32], expected[36], expected[37],
                       seen[31:0], seen[35:32], seen[36], seen[37]));
        mismatch_count++;
      end
    end
    for (int i = 0; i < 4; i++)
      pixel_count += m_axis_tkeep[i];
    last_output_cycle = cycle;
    last_output_time = $realtime;
    output_index++;
    if (mismatch_count >= MISMATCH_LIMIT) begin
      $display("stopping after %0d mismatched beats", mismatch_count);
      finish_run();
    end
  endtask

  // Check that a held output beat stays as it was
  task automatic check_output_hold();
    logic [37:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (rst_n && previous_rst_n && previous_held) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell while the beat was held by m_axis_tready low");
      else if (beat != previous_beat)
        fail($sformatf("held output beat changed from data %h keep %b last %b user %b to data %h keep %b last %b user %b",
                       previous_beat[31:0], previous_beat[35:32], previous_beat[36], previous_beat[37],
                       beat[31:0], beat[35:32], beat[36], beat[37]));
    end
    previous_held = rst_n && m_axis_tvalid && !m_axis_tready;
    previous_beat = beat;
    previous_rst_n = rst_n;
  endtask

  // Pull rst_n low for the minimum length
  task automatic start_reset(string reason);
    rst_n <= 1'b0;
    reset_left = RESET_CYCLES;
    reset_pending = 1'b0;
    segment_b_due = 1'b1;
    packet_open = 1'b0;
    $display("cycle %0d: rst_n low for %0d cycles, %s, input beat %0d, output beat %0d of segment a",
             cycle, RESET_CYCLES, reason, input_index, output_index);
  endtask

  // Count down a reset, or start the planned one
  task automatic control_reset();
    released = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        released = 1'b1;
      end
      return;
    end
    if (!reset_pending || segment != 0 || input_index < reset_beat)
      return;
    if (reset_mode == "mid") begin
      if (reset_delay == 0)
        start_reset("mid-traffic");
      else
        reset_delay--;
    end
    else if (reset_mode == "held_in") begin
      if (s_axis_tvalid && !s_axis_tready)
        start_reset("input beat held");
    end
    else if (reset_mode == "held_out") begin
      if (m_axis_tvalid && !m_axis_tready)
        start_reset("output beat held");
    end
  endtask

  // Switch to segment b when a mid-traffic reset ends
  task automatic begin_segment_b();
    segment = 1;
    segment_b_due = 1'b0;
    input_index = 0;
    output_index = 0;
    previous_held = 1'b0;
    $display("cycle %0d: rst_n high, segment b offered from its first beat", cycle);
  endtask

  // Drive the range-line source for the next cycle
  task automatic drive_source();
    logic [135:0] beat;
    bit in_reset;
    bit offer;
    in_reset = (reset_left > 0);
    if (s_axis_tvalid && !accepted && !released)
      return;
    if (input_index >= input_count[segment]) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    beat = input_beat(segment, input_index);

    // Pause the source once after the given beat
    if (!pause_done && pause_cycles > 0 && segment == 0 && input_index == pause_beat && !in_reset) begin
      pause_done = 1'b1;
      pause_left = pause_cycles;
      $display("cycle %0d: input paused for %0d cycles after beat %0d", cycle, pause_cycles, pause_beat);
    end
    if (pause_left > 0) begin
      pause_left--;
      s_axis_tvalid <= 1'b0;
      return;
    end

    // Offer a beat through every reset cycle so that a handshake in reset shows. The first beat of segment b
    // replaces a held beat of segment a when reset ends, because the block has forgotten that beat.
    offer = released || in_reset || !chance(gap_percent);
    s_axis_tvalid <= offer;
    s_axis_tuser <= beat[129];
    s_axis_tlast <= beat[128];
    s_axis_tdata <= beat[127:0];
  endtask

  // Drive the pixel sink for the next cycle
  task automatic drive_sink();
    bit ready;
    ready = 1'b1;
    if (stall_long > 0) begin
      if (stall_left == 0) begin
        stall_low = !stall_low;
        if (stall_low)
          stall_left = stall_long;
        else
          stall_left = 1 + int'(draw_random() % stall_long);
      end
      stall_left--;
      if (stall_low)
        ready = 1'b0;
    end
    if (ready && chance(backpressure_percent))
      ready = 1'b0;

    // Accept output in reset and while draining, so that a stray beat shows
    if (draining || reset_left > 0 || released)
      ready = 1'b1;
    m_axis_tready <= ready;
  endtask

  // Detect the end of the run
  task automatic check_completion();
    int final_segment;
    final_segment = (reset_mode == "none") ? 0 : 1;
    if (draining) begin
      drain_left--;
      if (drain_left == 0) begin
        $display("cycle %0d: no further output beat in %0d drain cycles", cycle, DRAIN_CYCLES);
        finish_run();
      end
      return;
    end
    if (reset_left > 0 || input_index < input_count[segment] || output_index < expected_count[segment])
      return;

    // Wait for a timed reset, but a held transfer can no longer come
    if (segment != final_segment) begin
      if (reset_mode == "mid")
        return;
      fail($sformatf("segment a finished before a transfer was held for reset mode %s", reset_mode));
      finish_run();
    end
    $display("cycle %0d: every input beat taken and every expected output beat seen", cycle);
    draining = 1'b1;
    drain_left = DRAIN_CYCLES;
  endtask

  // Stop a run that makes no progress
  task automatic watchdog();
    idle_cycles++;
    if (idle_cycles > idle_limit) begin
      fail($sformatf("no transfer on either stream for %0d cycles, case %s, input %0d of %0d, output %0d of %0d",
                     idle_limit, segment_label(segment), input_index, input_count[segment],
                     output_index, expected_count[segment]));
      finish_run();
    end
    if (cycle >= timeout_cycles) begin
      fail($sformatf("timeout after %0d cycles, case %s, input %0d of %0d, output %0d of %0d",
                     cycle, segment_label(segment), input_index, input_count[segment],
                     output_index, expected_count[segment]));
      finish_run();
    end
    if (cycle % REPORT_INTERVAL == 0)
      $display("cycle %0d: %s, input %0d of %0d, output %0d of %0d",
               cycle, segment_label(segment), input_index, input_count[segment],
               output_index, expected_count[segment]);
  endtask

  // Toggle the clock at the given period
  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  // Load the case and start the clock
  initial begin
    read_options();
    if (case_name == "") begin
      fail("no case given, use +case=NAME");
      finish_run();
    end
    load_segment(0, case_name);
    if (reset_mode != "none")
      load_segment(1, after_name);
    plan_reset();
    if (error_count != 0)
      finish_run();
    run_clock();
  end

  // Check and drive one cycle
  always @(posedge clk) begin
    cycle++;

    // Sample this edge
    check_reset_handshakes();
    accepted = rst_n && s_axis_tvalid && s_axis_tready;
    if (rst_n) begin
      take_input();
      take_output();
      input_held_cycles += int'(s_axis_tvalid && !s_axis_tready);
      output_held_cycles += int'(m_axis_tvalid && !m_axis_tready);
    end
    check_tile_hold();
    check_output_hold();

    // Drive the next cycle
    control_reset();
    if (released && segment_b_due)
      begin_segment_b();
    drive_source();
    drive_sink();

    check_completion();
    watchdog();
  end

endmodule
