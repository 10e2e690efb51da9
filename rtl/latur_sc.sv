// Latur-SC volume reslicer

module latur_sc #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // range-line stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // pixel stream
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready
);

  localparam int SIDE_WIDTH = 4;

  // Register the reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Front end
  logic                   s_ready_q;
  logic                   loader_clk;
  logic                   loader_busy;
  logic                   wr_valid;
  logic                   wr_ready;
  logic [1:0]             wr_pair;
  logic [7:0]             wr_addr;
  logic [127:0]           wr_data;
  logic [1:0]             half_queued;
  logic                   advance;
  logic                   job_done;
  logic                   front_empty;
  logic                   pipeline_holding;

  logic [15:0]            beam_scale;
  logic [15:0]            beam_offset;
  logic [15:0]            elev_scale;
  logic [15:0]            elev_offset;
  logic [15:0]            range_scale;
  logic [15:0]            range_offset;
  logic [7:0]             beam_count;
  logic [7:0]             elev_count;
  logic [7:0]             range_count;

  logic [LANES-1:0]       walk_valid;
  logic [LANES-1:0]       walk_last;
  logic [LANES-1:0][23:0] walk_x;
  logic [LANES-1:0][23:0] walk_y;
  logic [LANES-1:0][23:0] walk_z;
  logic                   walk_first_group;
  logic                   walk_half;
  logic                   walk_tile_error;
  logic [7:0]             walk_tile_beam;
  logic [7:0]             walk_tile_elev;
  logic                   walker_idle;

  latur_sc_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_busy || reset),
    .scan_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  latur_sc_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk              (clk),
    .loader_clk       (loader_clk),
    .reset            (reset),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_ready_q        (s_ready_q),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_pair          (wr_pair),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .half_queued      (half_queued),
    .loader_busy      (loader_busy),
    .advance          (advance),
    .job_done         (job_done),
    .front_empty      (front_empty),
    .beam_scale       (beam_scale),
    .beam_offset      (beam_offset),
    .elev_scale       (elev_scale),
    .elev_offset      (elev_offset),
    .range_scale      (range_scale),
    .range_offset     (range_offset),
    .beam_count       (beam_count),
    .elev_count       (elev_count),
    .range_count      (range_count),
    .walk_valid       (walk_valid),
    .walk_last        (walk_last),
    .walk_x           (walk_x),
    .walk_y           (walk_y),
    .walk_z           (walk_z),
    .walk_first_group (walk_first_group),
    .walk_half        (walk_half),
    .walk_tile_error  (walk_tile_error),
    .walk_tile_beam   (walk_tile_beam),
    .walk_tile_elev   (walk_tile_elev),
    .walker_idle      (walker_idle)
  );

  // Lanes
  logic [LANES-1:0]      mapper_valid;
  logic [LANES-1:0]      mapper_busy;
  logic [LANES-1:0]      mapper_last;
  logic [LANES-1:0]      mapper_first_group;
  logic [LANES-1:0]      mapper_half;
  logic [LANES-1:0]      mapper_tile_error;
  logic [LANES-1:0]      mapper_inside;
  logic [LANES-1:0]      mapper_in_tile;
  logic [LANES-1:0][2:0] mapper_beam_rel;
  logic [LANES-1:0][2:0] mapper_elev_rel;
  logic [LANES-1:0][6:0] mapper_range;
  logic [LANES-1:0][5:0] mapper_beam_frac;
  logic [LANES-1:0][5:0] mapper_elev_frac;
  logic [LANES-1:0][5:0] mapper_range_frac;

  logic [LANES-1:0]           corner_valid;
  logic [LANES-1:0]           corner_last;
  logic [LANES-1:0]           corner_error;
  logic [LANES-1:0][7:0][7:0] corner_sample;
  logic [LANES-1:0][5:0]      corner_beam_frac;
  logic [LANES-1:0][5:0]      corner_elev_frac;
  logic [LANES-1:0][5:0]      corner_range_frac;

  logic [LANES-1:0]      interpolator_busy;
  logic [LANES-1:0]      pixel_valid;
  logic [LANES-1:0]      pixel_last;
  logic [LANES-1:0]      pixel_error;
  logic [LANES-1:0][7:0] pixel;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                  lane_clk;
    logic                  lane_enable;
    logic [SIDE_WIDTH-1:0] mapper_side;

    // Open the lane's clock while it holds or receives a pixel
    assign lane_enable = reset
                      || (advance && (walk_valid[i] || mapper_busy[i]))
                      || corner_valid[i]
                      || interpolator_busy[i];

    latur_sc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .scan_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    latur_sc_mapper #(
      .SIDE_WIDTH (SIDE_WIDTH)
    ) u_mapper (
      .clk            (lane_clk),
      .reset          (reset),
      .advance        (advance),
      .in_valid       (walk_valid[i]),
      .in_x           (walk_x[i]),
      .in_y           (walk_y[i]),
      .in_z           (walk_z[i]),
      .in_tile_beam   (walk_tile_beam),
      .in_tile_elev   (walk_tile_elev),
      .in_side        ({walk_last[i], walk_first_group, walk_half, walk_tile_error}),
      .beam_scale     (beam_scale),
      .beam_offset    (beam_offset),
      .elev_scale     (elev_scale),
      .elev_offset    (elev_offset),
      .range_scale    (range_scale),
      .range_offset   (range_offset),
      .beam_count     (beam_count),
      .elev_count     (elev_count),
      .range_count    (range_count),
      .out_valid      (mapper_valid[i]),
      .out_side       (mapper_side),
      .out_inside     (mapper_inside[i]),
      .out_in_tile    (mapper_in_tile[i]),
      .out_beam_rel   (mapper_beam_rel[i]),
      .out_elev_rel   (mapper_elev_rel[i]),
      .out_range      (mapper_range[i]),
      .out_beam_frac  (mapper_beam_frac[i]),
      .out_elev_frac  (mapper_elev_frac[i]),
      .out_range_frac (mapper_range_frac[i]),
      .busy           (mapper_busy[i])
    );

    assign mapper_last[i]        = mapper_side[3];
    assign mapper_first_group[i] = mapper_side[2];
    assign mapper_half[i]        = mapper_side[1];
    assign mapper_tile_error[i]  = mapper_side[0];

    latur_sc_interpolator u_interpolator (
      .clk           (lane_clk),
      .reset         (reset),
      .corner_valid  (corner_valid[i]),
      .corner_last   (corner_last[i]),
      .corner_error  (corner_error[i]),
      .corner_sample (corner_sample[i]),
      .beam_frac     (corner_beam_frac[i]),
      .elev_frac     (corner_elev_frac[i]),
      .range_frac    (corner_range_frac[i]),
      .busy          (interpolator_busy[i]),
      .pixel_valid   (pixel_valid[i]),
      .pixel_last    (pixel_last[i]),
      .pixel_error   (pixel_error[i]),
      .pixel         (pixel[i])
    );
  end

  assign front_empty = walker_idle && !(|mapper_busy) && !pipeline_holding;

  // Address and conflict stage
  logic [7:0]            queue_nonempty;
  logic [7:0]            queue_full;
  logic [7:0][7:0]       queue_address;
  logic [7:0]            queue_pop;
  logic [2:0]            pixels_released;
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0]            bank_read;
  logic [7:0][7:0]       bank_address;
  logic [7:0][63:0]      bank_read_data;

  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0]      issue_last;
  logic [LANES-1:0]      issue_error;
  logic [LANES-1:0]      issue_zero;
  logic [LANES-1:0][2:0] issue_range_low;
  logic [LANES-1:0]      issue_beam_parity;
  logic [LANES-1:0]      issue_elev_parity;
  logic [LANES-1:0]      issue_word_parity;
  logic [LANES-1:0][5:0] issue_beam_frac;
  logic [LANES-1:0][5:0] issue_elev_frac;
  logic [LANES-1:0][5:0] issue_range_frac;

  latur_sc_address_stage #(
    .LANES (LANES)
  ) u_address_stage (
    .clk                (clk),
    .reset              (reset),
    .mapper_valid       (mapper_valid),
    .mapper_last        (mapper_last),
    .mapper_first_group (mapper_first_group),
    .mapper_half        (mapper_half),
    .mapper_tile_error  (mapper_tile_error),
    .mapper_inside      (mapper_inside),
    .mapper_in_tile     (mapper_in_tile),
    .mapper_beam_rel    (mapper_beam_rel),
    .mapper_elev_rel    (mapper_elev_rel),
    .mapper_range       (mapper_range),
    .mapper_beam_frac   (mapper_beam_frac),
    .mapper_elev_frac   (mapper_elev_frac),
    .mapper_range_frac  (mapper_range_frac),
    .advance            (advance),
    .pipeline_holding   (pipeline_holding),
    .job_done           (job_done),
    .queue_nonempty     (queue_nonempty),
    .queue_full         (queue_full),
    .queue_address      (queue_address),
    .queue_pop          (queue_pop),
    .pixels_released    (pixels_released),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .issue_valid        (issue_valid),
    .issue_last         (issue_last),
    .issue_error        (issue_error),
    .issue_zero         (issue_zero),
    .issue_range_low    (issue_range_low),
    .issue_beam_parity  (issue_beam_parity),
    .issue_elev_parity  (issue_elev_parity),
    .issue_word_parity  (issue_word_parity),
    .issue_beam_frac    (issue_beam_frac),
    .issue_elev_frac    (issue_elev_frac),
    .issue_range_frac   (issue_range_frac)
  );

  // Tile buffer
  latur_sc_tile_buffer u_tile_buffer (
    .clk            (clk),
    .reset          (reset),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_pair        (wr_pair),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_queued    (half_queued),
    .queue_nonempty (queue_nonempty),
    .queue_full     (queue_full),
    .queue_address  (queue_address),
    .queue_pop      (queue_pop),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_read_data (bank_read_data)
  );

  // Gather network
  latur_sc_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk               (clk),
    .reset             (reset),
    .bank_read         (bank_read),
    .bank_read_data    (bank_read_data),
    .issue_valid       (issue_valid),
    .issue_last        (issue_last),
    .issue_error       (issue_error),
    .issue_zero        (issue_zero),
    .issue_range_low   (issue_range_low),
    .issue_beam_parity (issue_beam_parity),
    .issue_elev_parity (issue_elev_parity),
    .issue_word_parity (issue_word_parity),
    .issue_beam_frac   (issue_beam_frac),
    .issue_elev_frac   (issue_elev_frac),
    .issue_range_frac  (issue_range_frac),
    .corner_valid      (corner_valid),
    .corner_last       (corner_last),
    .corner_error      (corner_error),
    .corner_sample     (corner_sample),
    .corner_beam_frac  (corner_beam_frac),
    .corner_elev_frac  (corner_elev_frac),
    .corner_range_frac (corner_range_frac)
  );

  // Output packer
  logic m_valid_q;

  latur_sc_output_packer #(
    .LANES (LANES)
  ) u_output_packer (
    .clk             (clk),
    .reset           (reset),
    .pixel_valid     (pixel_valid),
    .pixel_last      (pixel_last),
    .pixel_error     (pixel_error),
    .pixel           (pixel),
    .pixels_released (pixels_released),
    .m_valid         (m_valid_q),
    .m_data          (m_axis_tdata),
    .m_keep          (m_axis_tkeep),
    .m_last          (m_axis_tlast),
    .m_user          (m_axis_tuser),
    .m_ready         (m_axis_tready)
  );

  // Refuse every transfer while rst_n is low, including the first cycle of reset
  assign s_axis_tready = s_ready_q && rst_n;
  assign m_axis_tvalid = m_valid_q && rst_n;

  reset_handshake_check: assert property (@(posedge clk)
    rst_n || (!(s_axis_tvalid && s_axis_tready) && !(m_axis_tvalid && m_axis_tready)));

endmodule
