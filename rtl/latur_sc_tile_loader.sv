// Tile loader

module latur_sc_tile_loader (
  input  logic         clk,
  input  logic         reset,

  // tile packet beats
  input  logic         tile_valid,
  input  logic [127:0] tile_data,
  input  logic         tile_last,
  input  logic         tile_half,
  output logic         tile_ready,

  // half ownership
  input  logic [1:0]   half_free,

  // write queues
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [1:0]   wr_pair,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // tile events
  output logic         tile_start,
  output logic         tile_done,
  output logic         tile_error
);

  logic       writing;
  logic       draining;
  logic [8:0] beat_count;
  logic       first_beat;
  logic       writable;
  logic       take;
  logic       final_beat;

  // Hold the first beat until the half is free
  assign first_beat = !writing && !draining;
  assign writable   = !draining && (writing || half_free[tile_half]);
  assign wr_valid   = tile_valid && writable;
  assign tile_ready = draining || (writable && wr_ready);
  assign take       = tile_valid && tile_ready;

  // Map the interleaved beat order onto a bank pair and word address. The
  // decoder holds tile_half from the tile's configuration through its tlast.
  assign wr_pair = beat_count[1:0];
  assign wr_addr = {tile_half, beat_count[8:2]};
  assign wr_data = tile_data;

  // End the tile at tlast or at beat 511, whichever comes first
  assign final_beat = tile_last || beat_count == 9'd511;
  assign tile_start = take && first_beat;
  assign tile_done  = take && !draining && final_beat;
  assign tile_error = !(tile_last && beat_count == 9'd511);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing    <= 1'b0;
      draining   <= 1'b0;
      beat_count <= '0;
    end else if (take) begin
      if (draining) begin
        if (tile_last)
          draining <= 1'b0;
      end else if (final_beat) begin
        writing    <= 1'b0;
        draining   <= !tile_last;
        beat_count <= '0;
      end else begin
        writing    <= 1'b1;
        beat_count <= beat_count + 9'd1;
      end
    end
  end

endmodule
