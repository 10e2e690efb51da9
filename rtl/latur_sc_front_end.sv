// Front end

module latur_sc_front_end #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   loader_clk,
  input  logic                   reset,

  // s_axis port
  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  output logic                   s_ready_q,

  // write queues
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [1:0]             wr_pair,
  output logic [7:0]             wr_addr,
  output logic [127:0]           wr_data,
  input  logic [1:0]             half_queued,
  output logic                   loader_busy,

  // pipeline state
  input  logic                   advance,
  input  logic                   job_done,
  input  logic                   front_empty,

  // geometry registers
  output logic [15:0]            beam_scale,
  output logic [15:0]            beam_offset,
  output logic [15:0]            elev_scale,
  output logic [15:0]            elev_offset,
  output logic [15:0]            range_scale,
  output logic [15:0]            range_offset,
  output logic [7:0]             beam_count,
  output logic [7:0]             elev_count,
  output logic [7:0]             range_count,

  // pixel groups
  output logic [LANES-1:0]       walk_valid,
  output logic [LANES-1:0]       walk_last,
  output logic [LANES-1:0][23:0] walk_x,
  output logic [LANES-1:0][23:0] walk_y,
  output logic [LANES-1:0][23:0] walk_z,
  output logic                   walk_first_group,
  output logic                   walk_half,
  output logic                   walk_tile_error,
  output logic [7:0]             walk_tile_beam,
  output logic [7:0]             walk_tile_elev,
  output logic                   walker_idle
);

  logic             beat_valid;
  logic [127:0]     beat_data;
  logic             beat_user;
  logic             beat_last;
  logic             beat_ready;

  logic             tile_valid;
  logic             tile_ready;
  logic             tile_half;
  logic [7:0]       tile_beam;
  logic [7:0]       tile_elev;
  logic             tile_start;
  logic             tile_done;
  logic             tile_error;
  logic [1:0]       half_free;

  logic             job_push;
  logic [65:0]      job_record;
  logic             queue_pop;
  logic [65:0]      queue_head;
  logic             queue_empty;
  logic             queue_full;
  logic             jobs_idle;

  logic [2:0][23:0] plane_origin;
  logic [2:0][23:0] column_step;
  logic [2:0][23:0] row_step;

  logic             load_ready;
  logic             job_start;
  logic [2:0][23:0] job_position;
  logic [2:0][23:0] job_next_row;
  logic [15:0]      job_width;
  logic [15:0]      job_height;
  logic             job_half;
  logic             job_tile_error;
  logic [7:0]       job_tile_beam;
  logic [7:0]       job_tile_elev;

  // Input register
  latur_sc_stream_input u_stream_input (
    .clk           (clk),
    .reset         (reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_ready_q     (s_ready_q),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready)
  );

  // Packets and plane
  latur_sc_config_decoder u_config_decoder (
    .clk             (clk),
    .reset           (reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_half       (tile_half),
    .tile_beam       (tile_beam),
    .tile_elev       (tile_elev),
    .job_push        (job_push),
    .job_record      (job_record),
    .job_queue_full  (queue_full),
    .job_queue_empty (queue_empty),
    .jobs_idle       (jobs_idle),
    .front_empty     (front_empty),
    .plane_origin    (plane_origin),
    .column_step     (column_step),
    .row_step        (row_step),
    .beam_scale      (beam_scale),
    .beam_offset     (beam_offset),
    .elev_scale      (elev_scale),
    .elev_offset     (elev_offset),
    .range_scale     (range_scale),
    .range_offset    (range_offset),
    .beam_count      (beam_count),
    .elev_count      (elev_count),
    .range_count     (range_count)
  );

  // Tile beats to the write queues
  latur_sc_tile_loader u_tile_loader (
    .clk        (loader_clk),
    .reset      (reset),
    .tile_valid (tile_valid),
    .tile_data  (beat_data),
    .tile_last  (beat_last),
    .tile_half  (tile_half),
    .tile_ready (tile_ready),
    .half_free  (half_free),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_pair    (wr_pair),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .tile_start (tile_start),
    .tile_done  (tile_done),
    .tile_error (tile_error)
  );

  // Open the loader's clock gate while a tile beat is offered
  assign loader_busy = tile_valid;

  // Job records
  latur_sc_job_queue #(
    .WIDTH      (66),
    .INDEX_BITS (5)
  ) u_job_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (job_push),
    .push_data (job_record),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // Job start, halves and start positions
  latur_sc_job_control u_job_control (
    .clk               (clk),
    .reset             (reset),
    .job_push          (job_push),
    .job_push_reuse    (job_record[65]),
    .job_push_half     (job_record[64]),
    .queue_empty       (queue_empty),
    .queue_head        (queue_head),
    .queue_pop         (queue_pop),
    .plane_origin      (plane_origin),
    .column_step       (column_step),
    .row_step          (row_step),
    .tile_start        (tile_start),
    .tile_done         (tile_done),
    .tile_error        (tile_error),
    .tile_half         (tile_half),
    .tile_beam         (tile_beam),
    .tile_elev         (tile_elev),
    .half_queued       (half_queued),
    .half_free         (half_free),
    .walker_load_ready (load_ready),
    .job_start         (job_start),
    .job_position      (job_position),
    .job_next_row      (job_next_row),
    .job_width         (job_width),
    .job_height        (job_height),
    .job_half          (job_half),
    .job_tile_error    (job_tile_error),
    .job_tile_beam     (job_tile_beam),
    .job_tile_elev     (job_tile_elev),
    .job_done          (job_done),
    .jobs_idle         (jobs_idle)
  );

  // Pixel positions
  latur_sc_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk              (clk),
    .reset            (reset),
    .advance          (advance),
    .column_step      (column_step),
    .row_step         (row_step),
    .load_ready       (load_ready),
    .job_start        (job_start),
    .job_position     (job_position),
    .job_next_row     (job_next_row),
    .job_width        (job_width),
    .job_height       (job_height),
    .job_half         (job_half),
    .job_tile_error   (job_tile_error),
    .job_tile_beam    (job_tile_beam),
    .job_tile_elev    (job_tile_elev),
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

endmodule
