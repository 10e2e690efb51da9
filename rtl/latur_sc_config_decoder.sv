// Configuration decoder

module latur_sc_config_decoder (
  input  logic              clk,
  input  logic              reset,

  // registered input beat
  input  logic              beat_valid,
  input  logic [127:0]      beat_data,
  input  logic              beat_user,
  input  logic              beat_last,
  output logic              beat_ready,

  // tile packet to the loader
  output logic              tile_valid,
  input  logic              tile_ready,
  output logic              tile_half,
  output logic [7:0]        tile_beam,
  output logic [7:0]        tile_elev,

  // job records
  output logic              job_push,
  output logic [65:0]       job_record,
  input  logic              job_queue_full,
  input  logic              job_queue_empty,
  input  logic              jobs_idle,
  input  logic              front_empty,

  // plane registers
  output logic [2:0][23:0]  plane_origin,
  output logic [2:0][23:0]  column_step,
  output logic [2:0][23:0]  row_step,
  output logic [15:0]       beam_scale,
  output logic [15:0]       beam_offset,
  output logic [15:0]       elev_scale,
  output logic [15:0]       elev_offset,
  output logic [15:0]       range_scale,
  output logic [15:0]       range_offset,
  output logic [7:0]        beam_count,
  output logic [7:0]        elev_count,
  output logic [7:0]        range_count
);

  localparam logic [7:0] TAG_FULL = 8'hC0;
  localparam logic [7:0] TAG_RECT = 8'hCA;

  typedef enum logic [1:0] {
    PACKET_START,
    PACKET_PLANE,
    PACKET_TILE,
    PACKET_DISCARD
  } packet_state_t;

  packet_state_t state;
  logic [1:0]    plane_beat;
  logic          plane_valid;
  logic          tile_known;
  logic          tile_awaited;
  logic          next_half;
  logic          front_quiet;
  logic [80:0]   header;

  logic [7:0]    beat_tag;
  logic          beat_reuse;
  logic          header_reuse;
  logic          is_full;
  logic          is_rect;
  logic          plane_idle;
  logic          take;
  logic          rect_accept;
  logic          full_accept;
  logic          full_commit;
  logic          plane_tag_ok;
  logic          plane_final;
  logic          discard_start;
  logic          tile_first;
  logic          new_tile;
  logic          new_reuse;
  logic [63:0]   new_rectangle;
  logic [15:0]   new_origin;

  // Decode the beat
  assign beat_tag     = beat_data[127:120];
  assign beat_reuse   = beat_data[112];
  assign header_reuse = header[80];
  assign is_full      = beat_tag == TAG_FULL;
  assign is_rect      = beat_tag == TAG_RECT;
  assign plane_tag_ok = beat_tag == (TAG_FULL + {6'd0, plane_beat});
  assign plane_final  = plane_beat == 2'd3;

  // Take the pipeline's empty flag one cycle late, for timing. The job
  // tests are repeated in the current cycle, so no job started in between.
  always_ff @(posedge clk) begin
    if (reset)
      front_quiet <= 1'b0;
    else
      front_quiet <= front_empty && jobs_idle && job_queue_empty;
  end

  assign plane_idle = front_quiet && jobs_idle && job_queue_empty;

  // Choose what to do with the beat at the register
  always_comb begin
    beat_ready    = 1'b0;
    tile_valid    = 1'b0;
    rect_accept   = 1'b0;
    full_accept   = 1'b0;
    discard_start = 1'b0;
    tile_first    = 1'b0;
    case (state)
      PACKET_START: begin
        if (!beat_user) begin
          // Tile packet
          if (tile_awaited) begin
            tile_valid = beat_valid;
            beat_ready = tile_ready;
            tile_first = 1'b1;
          end else begin
            beat_ready    = 1'b1;
            discard_start = 1'b1;
          end
        end else if (tile_awaited || !(is_full || is_rect)) begin
          // Configuration that cannot be used
          beat_ready    = 1'b1;
          discard_start = 1'b1;
        end else if (is_rect) begin
          // RECT packet
          if (!beat_last || !plane_valid || (beat_reuse && !tile_known)) begin
            beat_ready    = 1'b1;
            discard_start = 1'b1;
          end else begin
            beat_ready  = !job_queue_full;
            rect_accept = 1'b1;
          end
        end else begin
          // FULL packet header
          if (beat_last) begin
            beat_ready    = 1'b1;
            discard_start = 1'b1;
          end else begin
            beat_ready  = plane_idle;
            full_accept = 1'b1;
          end
        end
      end
      PACKET_TILE: begin
        tile_valid = beat_valid;
        beat_ready = tile_ready;
      end
      default: beat_ready = 1'b1;
    endcase
  end

  assign take        = beat_valid && beat_ready;
  assign full_commit = take && state == PACKET_PLANE && plane_tag_ok && plane_final && beat_last;

  // Form the job record from the beat or the held header
  assign new_reuse     = full_commit ? header_reuse : beat_reuse;
  assign new_rectangle = full_commit ? header[63:0] : beat_data[63:0];
  assign new_origin    = full_commit ? header[79:64] : beat_data[79:64];
  assign job_push      = (take && rect_accept) || (full_commit && (!header_reuse || tile_known));
  assign new_tile      = job_push && !new_reuse;

  // A reuse job reads the most recent tile, which went into the other half
  assign job_record = {new_reuse, new_reuse ? !next_half : next_half, new_rectangle};

  // Step through packets
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= PACKET_START;
      plane_beat   <= 2'd1;
      plane_valid  <= 1'b0;
      tile_known   <= 1'b0;
      tile_awaited <= 1'b0;
      next_half    <= 1'b0;
    end else begin
      if (take) begin
        case (state)
          PACKET_START: begin
            if (discard_start) begin
              if (!beat_last)
                state <= PACKET_DISCARD;
              // A FULL header that ends at once still clears the plane
              if (beat_user && !tile_awaited && is_full)
                plane_valid <= 1'b0;
            end else if (tile_first) begin
              tile_awaited <= 1'b0;
              if (!beat_last)
                state <= PACKET_TILE;
            end else if (full_accept) begin
              plane_valid <= 1'b0;
              plane_beat  <= 2'd1;
              state       <= PACKET_PLANE;
            end
          end
          PACKET_PLANE: begin
            // Leave the plane invalid after a wrong tag or a misplaced tlast
            plane_beat <= plane_beat + 2'd1;
            if (full_commit) begin
              plane_valid <= 1'b1;
              state       <= PACKET_START;
            end else if (beat_last) begin
              state <= PACKET_START;
            end else if (!plane_tag_ok || plane_final) begin
              state <= PACKET_DISCARD;
            end
          end
          default: begin
            if (beat_last)
              state <= PACKET_START;
          end
        endcase
      end

      // Await the tile of a job that brings one, in the other half
      if (new_tile) begin
        tile_known   <= 1'b1;
        tile_awaited <= 1'b1;
        next_half    <= !next_half;
      end
    end
  end

  // Hold the FULL header until its last beat
  always_ff @(posedge clk) begin
    if (take && full_accept)
      header <= {beat_reuse, beat_data[79:0]};
  end

  // Keep the origin of the awaited tile
  always_ff @(posedge clk) begin
    if (new_tile) begin
      tile_half <= next_half;
      tile_beam <= new_origin[7:0];
      tile_elev <= new_origin[15:8];
    end
  end

  // Load the plane registers beat by beat
  always_ff @(posedge clk) begin
    if (take && state == PACKET_PLANE) begin
      case (plane_beat)
        2'd1: begin
          beam_count   <= beat_data[119:112];
          beam_scale   <= beat_data[111:96];
          beam_offset  <= beat_data[95:80];
          plane_origin <= beat_data[71:0];
        end
        2'd2: begin
          elev_count  <= beat_data[119:112];
          elev_scale  <= beat_data[111:96];
          elev_offset <= beat_data[95:80];
          column_step <= beat_data[71:0];
        end
        default: begin
          range_count  <= beat_data[119:112];
          range_scale  <= beat_data[111:96];
          range_offset <= beat_data[95:80];
          row_step     <= beat_data[71:0];
        end
      endcase
    end
  end

endmodule
