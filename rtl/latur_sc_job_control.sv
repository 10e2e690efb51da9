// Job control

module latur_sc_job_control (
  input  logic             clk,
  input  logic             reset,

  // job queue
  input  logic             job_push,
  input  logic             job_push_reuse,
  input  logic             job_push_half,
  input  logic             queue_empty,
  input  logic [65:0]      queue_head,
  output logic             queue_pop,

  // plane registers
  input  logic [2:0][23:0] plane_origin,
  input  logic [2:0][23:0] column_step,
  input  logic [2:0][23:0] row_step,

  // tile loader
  input  logic             tile_start,
  input  logic             tile_done,
  input  logic             tile_error,
  input  logic             tile_half,
  input  logic [7:0]       tile_beam,
  input  logic [7:0]       tile_elev,
  input  logic [1:0]       half_queued,
  output logic [1:0]       half_free,

  // walker
  input  logic             walker_load_ready,
  output logic             job_start,
  output logic [2:0][23:0] job_position,
  output logic [2:0][23:0] job_next_row,
  output logic [15:0]      job_width,
  output logic [15:0]      job_height,
  output logic             job_half,
  output logic             job_tile_error,
  output logic [7:0]       job_tile_beam,
  output logic [7:0]       job_tile_elev,

  // stage A
  input  logic             job_done,
  output logic             jobs_idle
);

  logic             compute_busy;
  logic             compute_done;
  logic             compute_take;
  logic [2:0][23:0] compute_position;
  logic [2:0][23:0] compute_next_row;
  logic [15:0]      compute_width;
  logic [15:0]      compute_height;
  logic             compute_half;
  logic             compute_reuse;

  logic             pending_valid;
  logic             pending_reuse;
  logic             pending_empty;
  logic             pending_take;
  logic             tile_ready;

  logic [1:0]       tile_loaded;
  logic [1:0]       tile_failed;
  logic [1:0][7:0]  tile_origin_beam;
  logic [1:0][7:0]  tile_origin_elev;
  logic             tile_done_q;
  logic             tile_error_q;
  logic             tile_half_q;

  logic             flight_half;
  logic             flight_pop;
  logic [1:0][6:0]  half_jobs;

  // Compute the next start position while the current job runs
  assign compute_take = compute_done && !pending_valid;
  assign queue_pop    = !queue_empty && (!compute_busy || compute_take);

  latur_sc_start_position u_start_position (
    .clk          (clk),
    .reset        (reset),
    .load         (queue_pop),
    .take         (compute_take),
    .first_column (queue_head[15:0]),
    .first_row    (queue_head[31:16]),
    .plane_origin (plane_origin),
    .column_step  (column_step),
    .row_step     (row_step),
    .busy         (compute_busy),
    .done         (compute_done),
    .position     (compute_position),
    .next_row     (compute_next_row)
  );

  // Keep the rest of the record beside it
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      compute_width  <= queue_head[47:32];
      compute_height <= queue_head[63:48];
      compute_half   <= queue_head[64];
      compute_reuse  <= queue_head[65];
    end
  end

  // Hold one job ready to start
  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (compute_take)
      pending_valid <= 1'b1;
    else if (pending_take)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (compute_take) begin
      job_position  <= compute_position;
      job_next_row  <= compute_next_row;
      job_width     <= compute_width;
      job_height    <= compute_height;
      job_half      <= compute_half;
      pending_reuse <= compute_reuse;
      pending_empty <= compute_width == 16'd0 || compute_height == 16'd0;
    end
  end

  assign jobs_idle = !compute_busy && !pending_valid;

  // Start a job when its tile is complete and the walker takes it. A job
  // without pixels ends at once and never reaches the walker.
  assign tile_ready     = pending_reuse || (tile_loaded[job_half] && !half_queued[job_half]);
  assign pending_take   = pending_valid && tile_ready && (pending_empty || walker_load_ready);
  assign job_start      = pending_take && !pending_empty;
  assign job_tile_error = tile_failed[job_half];
  assign job_tile_beam  = tile_origin_beam[job_half];
  assign job_tile_elev  = tile_origin_elev[job_half];

  // Mark a tile loaded one cycle after its last beat, so that the beat's
  // own words already count in half_queued
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_done_q  <= 1'b0;
      tile_error_q <= 1'b0;
      tile_half_q  <= 1'b0;
    end else begin
      tile_done_q  <= tile_done;
      tile_error_q <= tile_error;
      tile_half_q  <= tile_half;
    end
  end

  // Track the tile of each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic increment;
    logic decrement_done;
    logic decrement_empty;

    // Consume a complete tile with the job that brought it, so that the
    // next such job of the half waits for its own tile
    always_ff @(posedge clk) begin
      if (reset) begin
        tile_loaded[half] <= 1'b0;
        tile_failed[half] <= 1'b0;
      end else if (tile_done_q && tile_half_q == half) begin
        tile_loaded[half] <= 1'b1;
        tile_failed[half] <= tile_error_q;
      end else if (pending_take && !pending_reuse && job_half == half) begin
        tile_loaded[half] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (tile_start && tile_half == half) begin
        tile_origin_beam[half] <= tile_beam;
        tile_origin_elev[half] <= tile_elev;
      end
    end

    // Count the jobs that may still read the half. A job that brings a
    // tile counts from the tile's first beat, so that the old jobs of the
    // half alone decide when the new tile may enter.
    assign increment       = (job_push && job_push_reuse && job_push_half == half) || (tile_start && tile_half == half);
    assign decrement_done  = flight_pop && flight_half == half;
    assign decrement_empty = pending_take && pending_empty && job_half == half;

    always_ff @(posedge clk) begin
      if (reset)
        half_jobs[half] <= '0;
      else
        half_jobs[half] <= half_jobs[half] + {6'd0, increment} - {6'd0, decrement_done} - {6'd0, decrement_empty};
    end

    assign half_free[half] = half_jobs[half] == 7'd0;
  end

  // Remember the half of every job between the walker and stage A. Each
  // such job holds at least one group in the walker, mappers or skid
  // buffer, so 32 entries cover a pipeline of up to 30 stages.
  assign flight_pop = job_done;

  latur_sc_job_queue #(
    .WIDTH      (1),
    .INDEX_BITS (5)
  ) u_flight (
    .clk       (clk),
    .reset     (reset),
    .push      (job_start),
    .push_data (job_half),
    .pop       (flight_pop),
    .head_data (flight_half),
    .empty     (),
    .full      ()
  );

endmodule
