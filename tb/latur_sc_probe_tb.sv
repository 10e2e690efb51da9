// Latur-SC forced write probe

`timescale 1ns/1ps

module latur_sc_probe_tb;

  localparam int MAXIMUM_TILES = 4096;

  latur_sc_tb bench ();

  int tile_count = 0;
  int forced_total = 0;
  int forced_per_tile [MAXIMUM_TILES];
  bit packet_start = 1'b1;

  // Clear the counts
  initial begin
    for (int i = 0; i < MAXIMUM_TILES; i++)
      forced_per_tile[i] = 0;
  end

  // Count tile packets at the input port and forced write cycles inside the block
  always @(posedge bench.clk) begin
    if (bench.rst_n && bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (packet_start && !bench.s_axis_tuser && tile_count < MAXIMUM_TILES)
        tile_count++;
      packet_start = bench.s_axis_tlast;
    end
    if (bench.rst_n && |bench.dut.u_address_stage.forced) begin
      forced_total++;
      if (tile_count > 0)
        forced_per_tile[tile_count - 1]++;
    end
  end

  // Report the counts after the run
  final begin
    int largest;
    largest = 0;
    for (int i = 0; i < tile_count; i++) begin
      $display("tile %0d: %0d forced write cycles", i, forced_per_tile[i]);
      if (forced_per_tile[i] > largest)
        largest = forced_per_tile[i];
    end
    $display("probe: %0d tiles, %0d forced write cycles, at most %0d in one tile", tile_count, forced_total, largest);
    if (tile_count > 0)
      $display("FIGURE forced_write_cycles_per_tile %.1f", real'(forced_total) / real'(tile_count));
  end

endmodule
