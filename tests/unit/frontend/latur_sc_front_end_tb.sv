// Front end unit testbench

`timescale 1ns / 1ps

module latur_sc_front_end_tb #(
  parameter int LANES = 2
);

  localparam int LINE_DEPTH  = 12;
  localparam int QUEUE_WORDS = 4;
  localparam int WATCHDOG    = 20000;

  localparam logic [7:0] TAG_FULL = 8'hC0;
  localparam logic [7:0] TAG_RECT = 8'hCA;

  typedef struct {
    logic [2:0][23:0] origin;
    logic [2:0][23:0] column_step;
    logic [2:0][23:0] row_step;
    logic [15:0]      beam_scale;
    logic [15:0]      beam_offset;
    logic [15:0]      elev_scale;
    logic [15:0]      elev_offset;
    logic [15:0]      range_scale;
    logic [15:0]      range_offset;
    logic [7:0]       beam_count;
    logic [7:0]       elev_count;
    logic [7:0]       range_count;
  } plane_t;

  typedef struct {
    plane_t      plane;
    logic [15:0] first_column;
    logic [15:0] first_row;
    logic [15:0] width;
    logic [15:0] height;
    int          tile;
  } job_t;

  typedef struct {
    logic [1:0]   pair;
    logic [7:0]   address;
    logic [127:0] data;
    int           tile;
    bit           final_beat;
  } write_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;

  always #0.5 clk = !clk;

  always_ff @(posedge clk)
    reset <= !rst_n;

  // Device under test
  logic [127:0]           s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tuser;
  logic                   s_axis_tlast;
  logic                   s_ready_q;
  logic                   s_axis_tready;
  logic                   wr_valid;
  logic                   wr_ready;
  logic [1:0]             wr_pair;
  logic [7:0]             wr_addr;
  logic [127:0]           wr_data;
  logic [1:0]             half_queued;
  logic                   loader_busy;
  logic                   advance;
  logic                   job_done;
  logic                   front_empty;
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

  assign s_axis_tready = s_ready_q && rst_n;

`ifdef NETLIST
  latur_sc_front_end dut (
`else
  latur_sc_front_end #(
    .LANES (LANES)
  ) dut (
`endif
    .clk              (clk),
    .loader_clk       (clk),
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

  // Run settings
`ifdef NETLIST
  localparam bit netlist_run = 1'b1;
`else
  localparam bit netlist_run = 1'b0;
`endif
  string test_case;
  int    seed;
  int    gap_percent;
  int    stall_percent;
  int    drain_percent;
  int    stall_long;
  int    reset_count;
  int    errors;
  int    cycle;

  // Checker state
  logic [129:0] source[$];
  logic [65:0]  expected_records[$];
  write_t       expected_writes[$];
  job_t         expected_jobs[$];
  job_t         walked_jobs[$];
  int           open_jobs[int];
  bit           tile_failed[int];
  logic [15:0]  tile_origin[int];
  int           tile_beats_written[int];
  bit           tile_written[int];

  // Reference packet model
  bit           model_plane_valid;
  plane_t       model_plane;
  plane_t       model_next_plane;
  bit           model_tile_known;
  bit           model_awaiting;
  int           model_tiles;
  int           model_state;
  int           model_beat;
  int           model_writing;
  logic [127:0] model_header;

  localparam int STATE_START   = 0;
  localparam int STATE_FULL    = 1;
  localparam int STATE_TILE    = 2;
  localparam int STATE_DISCARD = 3;

  // Statistics
  int records_seen;
  int writes_seen;
  int pixels_seen;
  int jobs_walked;
  int jobs_ended;
  int discarded_packets;
  int idle_gaps;
  int walk_cycles;
  int last_progress;
  int queue_full_cycles;
  int header_wait_cycles;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Model the reference rules on transferred beats

  function automatic logic [23:0] position_of(input job_t job, input int axis, input longint column, input longint row);
    longint value;
    value = longint'(job.plane.origin[axis]) + column * longint'(job.plane.column_step[axis]) + row * longint'(job.plane.row_step[axis]);
    return value[23:0];
  endfunction

  task automatic model_reset();
    model_plane_valid = 1'b0;
    model_tile_known  = 1'b0;
    model_awaiting    = 1'b0;
    model_tiles       = 0;
    model_state       = STATE_START;
    model_beat        = 0;
    model_writing     = -1;
  endtask

  task automatic model_add_job(input logic [127:0] header, input plane_t plane);
    job_t job;
    logic reuse;
    logic half;
    reuse = header[112];
    if (reuse && !model_tile_known)
      return;
    job.plane        = plane;
    job.first_column = header[15:0];
    job.first_row    = header[31:16];
    job.width        = header[47:32];
    job.height       = header[63:48];
    if (reuse) begin
      job.tile = model_tiles - 1;
    end else begin
      job.tile = model_tiles;
      model_tiles++;
      model_awaiting   = 1'b1;
      model_tile_known = 1'b1;
      tile_origin[job.tile]        = header[79:64];
      tile_beats_written[job.tile] = 0;
      tile_written[job.tile]       = 1'b0;
      open_jobs[job.tile]          = 0;
    end
    half = job.tile[0];
    expected_records.push_back({reuse, half, header[63:0]});
    if (job.width != 0 && job.height != 0) begin
      expected_jobs.push_back(job);
      open_jobs[job.tile]++;
    end
  endtask

  task automatic model_tile_beat(input logic last, input logic [127:0] data);
    write_t write;
    bit     final_beat;
    if (model_writing < 0)
      return;
    final_beat = last || model_beat == 511;
    write.pair       = model_beat[1:0];
    write.address    = {model_writing[0], model_beat[8:2]};
    write.data       = data;
    write.tile       = model_writing;
    write.final_beat = final_beat;
    expected_writes.push_back(write);
    if (final_beat) begin
      tile_failed[model_writing] = !(last && model_beat == 511);
      if (!last)
        model_state = STATE_DISCARD;
      model_writing = -1;
    end
  endtask

  task automatic model_discard(input logic last);
    discarded_packets++;
    if (!last)
      model_state = STATE_DISCARD;
  endtask

  task automatic model_feed(input logic user, input logic last, input logic [127:0] data);
    logic [7:0] tag;
    tag = data[127:120];
    case (model_state)
      STATE_START: begin
        model_beat = 0;
        if (!user) begin
          if (!model_awaiting) begin
            model_discard(last);
          end else begin
            model_awaiting = 1'b0;
            model_writing  = model_tiles - 1;
            model_state    = STATE_TILE;
            model_tile_beat(last, data);
          end
        end else if (model_awaiting) begin
          model_discard(last);
        end else if (tag == TAG_RECT) begin
          if (!last)
            model_discard(last);
          else if (model_plane_valid)
            model_add_job(data, model_plane);
          else
            discarded_packets++;
        end else if (tag == TAG_FULL) begin
          model_plane_valid = 1'b0;
          model_header      = data;
          if (!last)
            model_state = STATE_FULL;
          else
            discarded_packets++;
        end else begin
          model_discard(last);
        end
      end
      STATE_FULL: begin
        if (tag != TAG_FULL + 8'(model_beat)) begin
          model_discard(last);
        end else begin
          case (model_beat)
            1: begin
              model_next_plane.beam_count  = data[119:112];
              model_next_plane.beam_scale  = data[111:96];
              model_next_plane.beam_offset = data[95:80];
              model_next_plane.origin      = data[71:0];
            end
            2: begin
              model_next_plane.elev_count  = data[119:112];
              model_next_plane.elev_scale  = data[111:96];
              model_next_plane.elev_offset = data[95:80];
              model_next_plane.column_step = data[71:0];
            end
            default: begin
              model_next_plane.range_count  = data[119:112];
              model_next_plane.range_scale  = data[111:96];
              model_next_plane.range_offset = data[95:80];
              model_next_plane.row_step     = data[71:0];
            end
          endcase
          if (model_beat < 3) begin
            if (last)
              discarded_packets++;
          end else if (!last) begin
            model_discard(last);
          end else begin
            model_plane       = model_next_plane;
            model_plane_valid = 1'b1;
            model_add_job(model_header, model_plane);
          end
        end
      end
      STATE_TILE: model_tile_beat(last, data);
      default: ;
    endcase
    model_beat++;
    if (last)
      model_state = STATE_START;
  endtask

  // Build packets

  function automatic plane_t random_plane();
    plane_t plane;
    for (int axis = 0; axis < 3; axis++) begin
      plane.origin[axis]      = 24'($urandom);
      plane.column_step[axis] = 24'($urandom);
      plane.row_step[axis]    = 24'($urandom);
    end
    plane.beam_scale   = 16'($urandom);
    plane.beam_offset  = 16'($urandom);
    plane.elev_scale   = 16'($urandom);
    plane.elev_offset  = 16'($urandom);
    plane.range_scale  = 16'($urandom);
    plane.range_offset = 16'($urandom);
    plane.beam_count   = 8'($urandom);
    plane.elev_count   = 8'($urandom);
    plane.range_count  = 8'($urandom);
    return plane;
  endfunction

  function automatic logic [127:0] header_word(input logic [7:0] tag, input logic reuse, input int column, input int row,
                                               input int width, input int height);
    logic [127:0] word;
    word = '0;
    word[127:120] = tag;
    word[119:113] = 7'($urandom);
    word[112]     = reuse;
    word[111:80]  = 32'($urandom);
    word[79:64]   = 16'($urandom);
    word[63:48]   = 16'(height);
    word[47:32]   = 16'(width);
    word[31:16]   = 16'(row);
    word[15:0]    = 16'(column);
    return word;
  endfunction

  function automatic logic [127:0] plane_word(input int beat, input plane_t plane);
    logic [127:0] word;
    word = '0;
    word[127:120] = TAG_FULL + 8'(beat);
    word[79:72]   = 8'($urandom);
    case (beat)
      1: word[119:0] = {plane.beam_count, plane.beam_scale, plane.beam_offset, word[79:72], plane.origin};
      2: word[119:0] = {plane.elev_count, plane.elev_scale, plane.elev_offset, word[79:72], plane.column_step};
      default: word[119:0] = {plane.range_count, plane.range_scale, plane.range_offset, word[79:72], plane.row_step};
    endcase
    return word;
  endfunction

  task automatic send_beat(input logic user, input logic last, input logic [127:0] data);
    source.push_back({user, last, data});
  endtask

  task automatic send_full(input logic reuse, input int column, input int row, input int width, input int height);
    plane_t plane;
    plane = random_plane();
    send_beat(1'b1, 1'b0, header_word(TAG_FULL, reuse, column, row, width, height));
    for (int beat = 1; beat < 4; beat++)
      send_beat(1'b1, beat == 3, plane_word(beat, plane));
  endtask

  task automatic send_rect(input logic reuse, input int column, input int row, input int width, input int height);
    send_beat(1'b1, 1'b1, header_word(TAG_RECT, reuse, column, row, width, height));
  endtask

  // Send a tile packet whose tlast sits on beat last_beat (511 when well formed)
  task automatic send_tile(input int beats, input int last_beat);
    logic [127:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      send_beat(1'b0, beat == last_beat, data);
    end
  endtask

  function automatic int small_size();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 3)
      return $urandom_range(1, 3);
    if (pick < 8)
      return $urandom_range(1, 12);
    return $urandom_range(13, 40);
  endfunction

  task automatic send_job_group(input bit full, input int rectangles);
    int column;
    int row;
    if (full)
      send_full(1'b0, $urandom_range(0, 65535), $urandom_range(0, 65535), small_size(), small_size());
    else
      send_rect(1'b0, $urandom_range(0, 300), $urandom_range(0, 300), small_size(), small_size());
    send_tile(512, 511);
    for (int n = 0; n < rectangles; n++) begin
      column = $urandom_range(0, 9) == 0 ? $urandom_range(0, 65535) : $urandom_range(0, 200);
      row    = $urandom_range(0, 9) == 0 ? $urandom_range(0, 65535) : $urandom_range(0, 200);
      send_rect(1'b1, column, row, small_size(), small_size());
    end
  endtask

  // Scenarios

  task automatic build_basic();
    send_full(1'b0, 0, 0, 1, 1);
    send_tile(512, 511);
    send_rect(1'b1, 3, 4, 1, 5);
    send_rect(1'b1, 7, 2, 5, 1);
    send_rect(1'b1, 0, 0, 2, 2);
    send_rect(1'b1, 10, 20, 3, 2);
    send_rect(1'b1, 65535, 65535, 3, 3);
    send_rect(1'b1, 1, 1, 7, 3);
    send_rect(1'b1, 5, 5, 0, 4);
    send_rect(1'b1, 5, 5, 4, 0);
    send_rect(1'b0, 12, 13, 6, 6);
    send_tile(512, 511);
    send_rect(1'b1, 100, 200, 9, 1);
    send_rect(1'b0, 0, 0, 0, 0);
    send_tile(512, 511);
    send_rect(1'b1, 30000, 40000, 2, 9);
    send_full(1'b1, 1234, 4321, 8, 3);
    send_rect(1'b1, 0, 0, 4, 4);
    send_full(1'b0, 65535, 0, 1, 7);
    send_tile(512, 511);
    for (int n = 0; n < 6; n++)
      send_job_group($urandom_range(0, 1), $urandom_range(0, 6));
  endtask

  task automatic build_malformed();
    logic [127:0] word;
    // Configurations before any plane or tile
    send_rect(1'b0, 1, 1, 2, 2);
    send_rect(1'b1, 1, 1, 2, 2);
    send_full(1'b1, 0, 0, 3, 3);
    send_rect(1'b1, 0, 0, 2, 2);
    send_tile(512, 511);
    send_full(1'b0, 4, 5, 3, 3);
    send_tile(512, 511);
    // Unknown tags, with and without a body
    word = header_word(8'h5A, 1'b0, 0, 0, 1, 1);
    send_beat(1'b1, 1'b1, word);
    send_beat(1'b1, 1'b0, header_word(TAG_FULL + 8'd2, 1'b0, 0, 0, 1, 1));
    send_beat(1'b1, 1'b0, header_word(TAG_RECT, 1'b1, 0, 0, 1, 1));
    send_beat(1'b1, 1'b1, header_word(TAG_RECT, 1'b1, 0, 0, 1, 1));
    // Long RECT
    send_beat(1'b1, 1'b0, header_word(TAG_RECT, 1'b1, 2, 2, 2, 2));
    send_beat(1'b1, 1'b1, header_word(TAG_RECT, 1'b1, 2, 2, 2, 2));
    send_rect(1'b1, 6, 6, 3, 3);
    // FULL ending on its header, then a RECT with no plane
    send_beat(1'b1, 1'b1, header_word(TAG_FULL, 1'b1, 0, 0, 1, 1));
    send_rect(1'b1, 0, 0, 2, 2);
    send_full(1'b1, 1, 2, 3, 4);
    // FULL with a wrong tag on beat 2
    send_beat(1'b1, 1'b0, header_word(TAG_FULL, 1'b1, 0, 0, 1, 1));
    send_beat(1'b1, 1'b0, plane_word(1, random_plane()));
    send_beat(1'b1, 1'b0, plane_word(3, random_plane()));
    send_beat(1'b1, 1'b1, plane_word(3, random_plane()));
    send_rect(1'b1, 0, 0, 2, 2);
    // FULL ending early on beat 2
    send_beat(1'b1, 1'b0, header_word(TAG_FULL, 1'b1, 0, 0, 1, 1));
    send_beat(1'b1, 1'b0, plane_word(1, random_plane()));
    send_beat(1'b1, 1'b1, plane_word(2, random_plane()));
    send_rect(1'b1, 0, 0, 2, 2);
    // FULL with no tlast on beat 3
    send_beat(1'b1, 1'b0, header_word(TAG_FULL, 1'b1, 0, 0, 1, 1));
    send_beat(1'b1, 1'b0, plane_word(1, random_plane()));
    send_beat(1'b1, 1'b0, plane_word(2, random_plane()));
    send_beat(1'b1, 1'b0, plane_word(3, random_plane()));
    send_beat(1'b1, 1'b0, plane_word(3, random_plane()));
    send_beat(1'b1, 1'b1, header_word(TAG_RECT, 1'b1, 0, 0, 1, 1));
    send_rect(1'b1, 0, 0, 2, 2);
    // Recover, then configurations while a tile is awaited
    send_full(1'b0, 9, 9, 4, 3);
    send_rect(1'b1, 0, 0, 2, 2);
    send_full(1'b0, 0, 0, 2, 2);
    send_tile(512, 511);
    send_rect(1'b1, 3, 3, 3, 3);
    // Tile packets that no job awaits
    send_tile(40, 39);
    send_rect(1'b1, 4, 4, 2, 2);
    // Short tile, then its reuse keeps the error
    send_rect(1'b0, 1, 2, 3, 4);
    send_tile(100, 99);
    send_rect(1'b1, 5, 6, 2, 3);
    // Long tile, the rest discarded through tlast
    send_rect(1'b0, 7, 8, 3, 2);
    send_tile(530, 529);
    send_rect(1'b1, 2, 2, 5, 1);
    // Tile with a single beat
    send_rect(1'b0, 1, 1, 1, 1);
    send_tile(1, 0);
    send_rect(1'b1, 1, 1, 2, 1);
    // Well formed again
    send_rect(1'b0, 0, 0, 3, 3);
    send_tile(512, 511);
    send_rect(1'b1, 1, 1, 1, 1);
  endtask

  task automatic build_random(input int groups);
    int pick;
    for (int n = 0; n < groups; n++) begin
      pick = $urandom_range(0, 19);
      if (pick == 0)
        send_tile($urandom_range(1, 20), $urandom_range(0, 25));
      else if (pick == 1)
        send_beat(1'b1, 1'($urandom_range(0, 1)), {8'h77 + 8'($urandom_range(0, 64)), 120'({$urandom, $urandom, $urandom, $urandom})});
      else if (pick == 2)
        send_rect($urandom_range(0, 1), 0, 0, 0, $urandom_range(0, 3));
      else
        send_job_group(pick < 6, $urandom_range(0, 8));
    end
    send_job_group(1'b1, 2);
  endtask

  // More jobs than the queue holds, on one tile
  task automatic build_queue();
    send_full(1'b0, 100, 200, 5, 3);
    send_tile(512, 511);
    for (int n = 0; n < 60; n++)
      send_rect(1'b1, $urandom_range(0, 65535), $urandom_range(0, 65535), small_size(), small_size());
    send_rect(1'b0, 1, 2, 3, 4);
    send_tile(512, 511);
  endtask

  // Short reuse jobs of nine groups, the shortest that issue back to back
  task automatic build_burst();
    send_full(1'b0, 0, 0, 4, 4);
    send_tile(512, 511);
    for (int n = 0; n < 40; n++)
      send_rect(1'b1, n, 2 * n, 3 * LANES, 3);
    send_rect(1'b0, 0, 0, 3, 4);
    send_tile(512, 511);
    for (int n = 0; n < 30; n++)
      send_rect(1'b1, 3 * n, n, 1, 9 * LANES);
  endtask

  // Drive the stream

  logic [129:0] offered;
  logic         offer;

  assign s_axis_tvalid = offer;
  assign {s_axis_tuser, s_axis_tlast, s_axis_tdata} = offered;

  always @(posedge clk) begin
    if (offer && s_axis_tready) begin
      model_feed(s_axis_tuser, s_axis_tlast, s_axis_tdata);
      last_progress = cycle;
    end
    if (!offer || s_axis_tready) begin
      if (source.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        offered <= source.pop_front();
        offer   <= 1'b1;
      end else begin
        offer <= 1'b0;
      end
    end
  end

  // Write queues, drained at random

  int           queue_half[4][$];
  logic [1:0]   queued_halves;

  always_comb begin
    queued_halves = '0;
    for (int pair = 0; pair < 4; pair++)
      for (int n = 0; n < queue_half[pair].size(); n++)
        queued_halves[queue_half[pair][n]] = 1'b1;
  end

  assign half_queued = queued_halves;

  always_comb
    wr_ready = queue_half[wr_pair].size() < QUEUE_WORDS;

  always @(posedge clk) begin
    if (reset) begin
      for (int pair = 0; pair < 4; pair++)
        queue_half[pair].delete();
    end else begin
      for (int pair = 0; pair < 4; pair++)
        if (queue_half[pair].size() > 0 && $urandom_range(0, 99) < drain_percent)
          void'(queue_half[pair].pop_front());
      if (wr_valid && wr_ready)
        queue_half[wr_pair].push_back(int'(wr_addr[7]));
    end
  end

  // Stand in for the mappers and stage A

  logic             stall_q;
  int               stall_left;
  logic             line_valid[LINE_DEPTH];
  logic             line_last[LINE_DEPTH];
  int               line_tile[LINE_DEPTH];
  logic             line_busy;

  assign advance = !stall_q;
  assign job_done = advance && line_valid[LINE_DEPTH-1] && line_last[LINE_DEPTH-1];

  always_comb begin
    line_busy = 1'b0;
    for (int n = 0; n < LINE_DEPTH; n++)
      line_busy |= line_valid[n];
  end

  assign front_empty = walker_idle && !line_busy;

  always @(posedge clk) begin
    if (reset) begin
      stall_q    <= 1'b0;
      stall_left <= 0;
    end else begin
      if (stall_left > 0) begin
        stall_q    <= 1'b1;
        stall_left <= stall_left - 1;
      end else if (stall_long > 0 && $urandom_range(0, 999) == 0) begin
        stall_q    <= 1'b1;
        stall_left <= stall_long;
      end else begin
        stall_q <= $urandom_range(0, 99) < stall_percent;
      end
    end
  end

`ifndef NETLIST
  // Check job records as they enter the queue
  always @(posedge clk) begin
    if (!reset && dut.job_push) begin
      records_seen++;
      if (expected_records.size() == 0)
        fail($sformatf("unexpected job record %h", dut.job_record));
      else if (dut.job_record != expected_records[0])
        fail($sformatf("job record %h, expected %h", dut.job_record, expected_records[0]));
      if (expected_records.size() > 0)
        void'(expected_records.pop_front());
      last_progress = cycle;
    end
  end

`endif

  // Check write pushes, and that no job of the half's old tile is left
  always @(posedge clk) begin
    write_t expected;
    if (!reset && wr_valid && wr_ready) begin
      writes_seen++;
      last_progress = cycle;
      if (expected_writes.size() == 0) begin
        fail("unexpected tile write");
      end else begin
        expected = expected_writes.pop_front();
        if (wr_pair != expected.pair || wr_addr != expected.address || wr_data != expected.data)
          fail($sformatf("tile %0d write pair %0d address %h, expected pair %0d address %h", expected.tile, wr_pair,
                         wr_addr, expected.pair, expected.address));
        if (open_jobs.exists(expected.tile - 2) && open_jobs[expected.tile - 2] != 0)
          fail($sformatf("tile %0d written while %0d jobs of tile %0d may still read the half", expected.tile,
                         open_jobs[expected.tile - 2], expected.tile - 2));
        tile_beats_written[expected.tile]++;
        if (expected.final_beat)
          tile_written[expected.tile] = 1'b1;
      end
    end
  end

  // Jobs of the burst case that must follow each other without a gap
  function automatic bit burst_window(input int walked);
    return test_case == "burst" && ((walked >= 2 && walked <= 40) || (walked >= 43 && walked <= 71));
  endfunction

  // Check every pixel position of every group
  job_t current_job;
  int   current_pixel;
  bit   job_open;

  always @(posedge clk) begin
    longint pixels;
    longint column;
    longint row;
    bit     ended;
    if (reset) begin
      job_open = 1'b0;
      for (int n = 0; n < LINE_DEPTH; n++)
        line_valid[n] <= 1'b0;
    end else if (advance) begin
      if (|walk_valid)
        walk_cycles++;
      else if (job_open || (burst_window(jobs_walked)))
        idle_gaps++;

      // Count the job ended by the group leaving stage A
      if (job_done) begin
        jobs_ended++;
        open_jobs[line_tile[LINE_DEPTH-1]]--;
      end

      ended = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 0 && walk_valid[0]) begin
          if (walk_first_group) begin
            if (job_open)
              fail("first group before the last pixel of the previous job");
            if (expected_jobs.size() == 0) begin
              fail("walker started a job that was not expected");
            end else begin
              current_job   = expected_jobs.pop_front();
              current_pixel = 0;
              job_open      = 1'b1;
              jobs_walked++;
              if (!tile_written[current_job.tile] || queued_halves[current_job.tile % 2])
                fail($sformatf("job started before tile %0d was complete", current_job.tile));
            end
          end else if (!job_open) begin
            fail("group without a first group");
          end
        end
        if (walk_valid[lane] && (ended || !job_open)) begin
          fail($sformatf("lane %0d valid after the last pixel of its job", lane));
        end else if (walk_valid[lane]) begin
          pixels = longint'(current_job.width) * longint'(current_job.height);
          column = longint'(current_job.first_column) + current_pixel % current_job.width;
          row    = longint'(current_job.first_row) + current_pixel / current_job.width;
          if (walk_x[lane] != position_of(current_job, 0, column, row) ||
              walk_y[lane] != position_of(current_job, 1, column, row) ||
              walk_z[lane] != position_of(current_job, 2, column, row))
            fail($sformatf("lane %0d pixel %0d at column %0d row %0d: %h %h %h, expected %h %h %h", lane, current_pixel,
                           column, row, walk_x[lane], walk_y[lane], walk_z[lane],
                           position_of(current_job, 0, column, row), position_of(current_job, 1, column, row),
                           position_of(current_job, 2, column, row)));
          if (walk_last[lane] != (current_pixel == pixels - 1))
            fail($sformatf("lane %0d pixel %0d of %0d has last %0b", lane, current_pixel, pixels, walk_last[lane]));
          if (walk_half != current_job.tile[0] || walk_tile_error != tile_failed[current_job.tile] ||
              {walk_tile_elev, walk_tile_beam} != tile_origin[current_job.tile])
            fail($sformatf("job tile %0d: half %0b error %0b origin %h, expected %0b %0b %h", current_job.tile,
                           walk_half, walk_tile_error, {walk_tile_elev, walk_tile_beam}, current_job.tile[0],
                           tile_failed[current_job.tile], tile_origin[current_job.tile]));
          if (beam_scale != current_job.plane.beam_scale || range_offset != current_job.plane.range_offset ||
              elev_count != current_job.plane.elev_count || range_count != current_job.plane.range_count)
            fail("geometry registers changed under a running job");
          pixels_seen++;
          current_pixel++;
          if (current_pixel == pixels) begin
            ended    = 1'b1;
            job_open = 1'b0;
          end
        end else if (lane + 1 < LANES && walk_valid[lane + 1]) begin
          fail("lanes of a group are not contiguous");
        end
      end
      if (|walk_valid)
        last_progress = cycle;

      // Pass the group on towards stage A
      line_valid[0] <= |walk_valid;
      line_last[0]  <= |walk_last;
      line_tile[0]  <= current_job.tile;
      for (int n = 1; n < LINE_DEPTH; n++) begin
        line_valid[n] <= line_valid[n-1];
        line_last[n]  <= line_last[n-1];
        line_tile[n]  <= line_tile[n-1];
      end
    end
  end

`ifndef NETLIST
  // Count cycles with a full job queue and with a FULL header held
  always @(posedge clk) begin
    if (!reset && dut.queue_full)
      queue_full_cycles++;
    if (!reset && dut.beat_valid && !dut.beat_ready && dut.u_config_decoder.full_accept)
      header_wait_cycles++;
  end
`endif

  // No transfer while rst_n is low, and ready stays low once reset has acted
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (!rst_n && s_axis_tvalid && s_axis_tready)
      fail("beat transferred while rst_n is low");
    if (reset && reset_seen && s_ready_q)
      fail("ready register high during reset");
  end

  // Forget everything that a reset clears
  always @(posedge clk) begin
    if (reset) begin
      model_reset();
      expected_records.delete();
      expected_writes.delete();
      expected_jobs.delete();
      open_jobs.delete();
    end
  end

  // Pulse rst_n low in mid-traffic
  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 10;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 20;
    if (!$value$plusargs("drain=%d", drain_percent))
      drain_percent = 70;
    if (!$value$plusargs("stall_long=%d", stall_long))
      stall_long = 0;
    if (!$value$plusargs("resets=%d", reset_count))
      reset_count = 0;
    void'($urandom(seed));
    errors = 0;
    offer  = 1'b0;
    model_reset();

    $display("front end bench: case %s, seed %0d, LANES %0d", test_case, seed, LANES);
    case (test_case)
      "basic":     build_basic();
      "malformed": build_malformed();
      "random":    build_random(60);
      "burst":     build_burst();
      "queue":     build_queue();
      "reset":     build_random(40);
      default:     fail($sformatf("unknown case %s", test_case));
    endcase
    $display("  %0d input beats queued", source.size());

    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Reset again at random points, at the minimum length and longer
    for (int n = 0; n < reset_count; n++) begin
      repeat ($urandom_range(20, 1500)) @(negedge clk);
      $display("  reset at cycle %0d with %0d beats left", cycle, source.size());
      reset_pulse(n % 2 == 0 ? 8 : $urandom_range(8, 30));
    end

    // Wait until every beat is taken and everything expected has been seen
    forever begin
      @(negedge clk);
      if (netlist_run)
        expected_records.delete();
      if (source.size() == 0 && !offer && expected_records.size() == 0 && expected_writes.size() == 0 &&
          expected_jobs.size() == 0 && !job_open && walker_idle && !line_busy)
        break;
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("no progress for %0d cycles: %0d beats left, %0d records, %0d writes, %0d jobs expected",
                       WATCHDOG, source.size(), expected_records.size(), expected_writes.size(),
                       expected_jobs.size()));
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (wr_valid || |walk_valid)
      fail("activity after the stream ended");

    $display("  %0d cycles, %0d records, %0d tile writes, %0d jobs walked, %0d jobs ended, %0d pixels", cycle,
             records_seen, writes_seen, jobs_walked, jobs_ended, pixels_seen);
    $display("  %0d packets discarded by the model, %0d idle walker cycles inside %0d busy ones", discarded_packets,
             idle_gaps, walk_cycles);
    $display("  job queue full for %0d cycles, FULL header held for %0d cycles", queue_full_cycles, header_wait_cycles);
`ifndef NETLIST
    if (test_case == "queue" && queue_full_cycles == 0)
      fail("the job queue never filled");
`endif
    if (test_case == "burst" && idle_gaps != 0 && stall_percent == 0)
      fail($sformatf("%0d bubbles between back-to-back jobs", idle_gaps));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial cycle = 0;

endmodule
