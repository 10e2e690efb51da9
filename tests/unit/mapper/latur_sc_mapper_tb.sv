// Mapper unit bench

`timescale 1ns / 1ps

module latur_sc_mapper_tb;

  localparam int PIXEL_LIMIT = 32768;
  localparam int GEOMETRY_LIMIT = 1024;
  localparam int CYCLE_LIMIT = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [23:0] in_x = '0;
  logic [23:0] in_y = '0;
  logic [23:0] in_z = '0;
  logic [7:0] in_tile_beam = '0;
  logic [7:0] in_tile_elev = '0;
  logic [3:0] in_side = '0;
  logic [127:0] geometry_word = '0;
  logic out_valid;
  logic [3:0] out_side;
  logic out_inside;
  logic out_in_tile;
  logic [2:0] out_beam_rel;
  logic [2:0] out_elev_rel;
  logic [6:0] out_range;
  logic [5:0] out_beam_frac;
  logic [5:0] out_elev_frac;
  logic [5:0] out_range_frac;
  logic busy;

  logic [191:0] pixels[PIXEL_LIMIT];
  logic [127:0] geometries[GEOMETRY_LIMIT];

  latur_sc_mapper #(
      .SIDE_WIDTH(4)
  ) dut (
      .clk           (clk),
      .reset         (reset),
      .advance       (advance),
      .in_valid      (in_valid),
      .in_x          (in_x),
      .in_y          (in_y),
      .in_z          (in_z),
      .in_tile_beam  (in_tile_beam),
      .in_tile_elev  (in_tile_elev),
      .in_side       (in_side),
      .beam_scale    (geometry_word[127:112]),
      .beam_offset   (geometry_word[111:96]),
      .elev_scale    (geometry_word[95:80]),
      .elev_offset   (geometry_word[79:64]),
      .range_scale   (geometry_word[63:48]),
      .range_offset  (geometry_word[47:32]),
      .beam_count    (geometry_word[31:24]),
      .elev_count    (geometry_word[23:16]),
      .range_count   (geometry_word[15:8]),
      .out_valid     (out_valid),
      .out_side      (out_side),
      .out_inside    (out_inside),
      .out_in_tile   (out_in_tile),
      .out_beam_rel  (out_beam_rel),
      .out_elev_rel  (out_elev_rel),
      .out_range     (out_range),
      .out_beam_frac (out_beam_frac),
      .out_elev_frac (out_elev_frac),
      .out_range_frac(out_range_frac),
      .busy          (busy)
  );

  always #0.5 clk = ~clk;

  int pixel_count = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int cycles = 0;
  int stalled = 0;
  int current_set = -1;
  bit stall_mode = 1'b0;
  int seed = 1;
  logic [61:0] held_outputs;

  // Pack every mapper output, to check that a stall holds them
  function automatic logic [61:0] output_state();
    return {out_valid, out_side, out_inside, out_in_tile, out_beam_rel, out_elev_rel, out_range,
            out_beam_frac, out_elev_frac, out_range_frac, busy, 24'd0};
  endfunction

  // Compare one output with its expected record
  task automatic check_output();
    logic [191:0] record;
    logic [40:0] expected;
    bit match;
    record = pixels[checked];
    expected = record[40:0];
    match = out_inside == expected[40] && out_in_tile == expected[39] && out_side == 4'(checked);
    if (expected[40]) begin
      match = match && out_range == expected[32:26] && out_beam_frac == expected[25:20]
              && out_elev_frac == expected[19:14] && out_range_frac == expected[13:8];
    end
    if (expected[39]) begin
      match = match && out_beam_rel == expected[38:36] && out_elev_rel == expected[35:33];
    end
    if (!match) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at pixel %0d (x %h y %h z %h): got inside %b tile %b rel %0d,%0d range %0d frac %0d,%0d,%0d side %0d",
                 checked, record[159:136], record[135:112], record[111:88], out_inside, out_in_tile,
                 out_beam_rel, out_elev_rel, out_range, out_beam_frac, out_elev_frac, out_range_frac, out_side);
        $display("  expected inside %b tile %b rel %0d,%0d range %0d frac %0d,%0d,%0d", expected[40], expected[39],
                 expected[38:36], expected[35:33], expected[32:26], expected[25:20], expected[19:14], expected[13:8]);
      end
    end
    checked++;
    if (checked % 5000 == 0) begin
      $display("checked %0d of %0d pixels, %0d errors", checked, pixel_count, errors);
    end
  endtask

  // Load vectors
  initial begin
    if ($test$plusargs("stall")) begin
      stall_mode = 1'b1;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < PIXEL_LIMIT; i++) begin
      pixels[i] = '0;
    end
    $readmemh("tests/unit/mapper/mapper_pixels.hex", pixels);
    $readmemh("tests/unit/mapper/mapper_geometry.hex", geometries);
    while (pixel_count < PIXEL_LIMIT && pixels[pixel_count][191]) begin
      pixel_count++;
    end
    $display("loaded %0d pixels, stall mode %0d, seed %0d", pixel_count, stall_mode, seed);
    if (pixel_count == 0) begin
      $display("BENCH FAIL: no vectors");
      $finish;
    end
  end

  // Drive inputs between edges
  always @(negedge clk) begin
    cycles++;
    held_outputs = output_state();
    reset = cycles < 4;
    if (stall_mode) begin
      advance = ($urandom % 8) < 5;
      if ($urandom % 64 == 0) begin
        stalled = $urandom % 12;
      end
      if (stalled > 0) begin
        advance = 1'b0;
        stalled--;
      end
    end else begin
      advance = 1'b1;
    end
    in_valid = 1'b0;
    if (!reset && sent < pixel_count) begin
      if (int'(pixels[sent][175:160]) != current_set) begin
        // Change the geometry only once the pipeline has drained
        if (!busy && checked == sent) begin
          current_set = int'(pixels[sent][175:160]);
          geometry_word = geometries[current_set];
        end
      end else if (!stall_mode || $urandom % 8 != 0) begin
        in_valid = 1'b1;
        in_x = pixels[sent][159:136];
        in_y = pixels[sent][135:112];
        in_z = pixels[sent][111:88];
        in_tile_beam = pixels[sent][87:80];
        in_tile_elev = pixels[sent][79:72];
        in_side = 4'(sent);
      end
    end
    if (!in_valid) begin
      in_x = $urandom;
      in_y = $urandom;
      in_z = $urandom;
      in_tile_beam = $urandom;
      in_tile_elev = $urandom;
      in_side = $urandom;
    end
  end

  // Take and check outputs at each advancing edge
  always @(posedge clk) begin
    if (!reset) begin
      if (advance && out_valid) begin
        check_output();
      end
      if (advance && in_valid) begin
        sent++;
      end
    end
  end

  // Check that a stall holds every output
  always @(posedge clk) begin
    if (!reset && !advance) begin
      #0.1;
      if (output_state() !== held_outputs) begin
        errors++;
        if (errors <= 10) begin
          $display("outputs changed during a stall in cycle %0d", cycles);
        end
      end
    end
  end

  // Finish or time out
  always @(posedge clk) begin
    if (checked == pixel_count && pixel_count > 0) begin
      if (errors == 0) begin
        $display("checked %0d pixels in %0d cycles, no errors", checked, cycles);
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (cycles > CYCLE_LIMIT) begin
      $display("watchdog: %0d of %0d pixels checked after %0d cycles", checked, pixel_count, cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
