// Back end unit testbench
`timescale 1ns/1ps

module latur_sc_backend_tb;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  typedef struct {
    bit       valid;
    bit       last;
    bit       first;
    bit       half;
    bit       tile_error;
    bit       in_volume;
    bit       in_tile;
    bit [2:0] beam;
    bit [2:0] elev;
    bit [6:0] range;
    bit [5:0] beam_frac;
    bit [5:0] elev_frac;
    bit [5:0] range_frac;
  } pixel_t;

  typedef struct {
    pixel_t lane [LANES];
  } group_t;

  // Options
  int unsigned seed          = 1;
  int          backpressure  = 30;
  int          bubble        = 20;
  int          loader_gap    = 5;
  int          jobs_per_tile = 12;
  int          far           = 30;
  int          require_forced = 0;

  // Mapper output registers driven by the bench
  logic [LANES-1:0]      mapper_valid;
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

  logic                  advance;
  logic                  pipeline_holding;
  logic                  job_done;

  // Loader beats driven by the bench
  logic                  wr_valid;
  logic                  wr_ready;
  logic [1:0]            wr_pair;
  logic [7:0]            wr_addr;
  logic [127:0]          wr_data;
  logic [1:0]            half_queued;

  logic [7:0]            queue_nonempty;
  logic [7:0]            queue_full;
  logic [7:0][7:0]       queue_address;
  logic [7:0]            queue_pop;
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0]            bank_read;
  logic [7:0][7:0]       bank_address;
  logic [7:0][63:0]      bank_read_data;
  logic [2:0]            pixels_released;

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

  logic [LANES-1:0]           corner_valid;
  logic [LANES-1:0]           corner_last;
  logic [LANES-1:0]           corner_error;
  logic [LANES-1:0][7:0][7:0] corner_sample;
  logic [LANES-1:0][5:0]      corner_beam_frac;
  logic [LANES-1:0][5:0]      corner_elev_frac;
  logic [LANES-1:0][5:0]      corner_range_frac;

  logic [LANES-1:0]      pixel_valid;
  logic [LANES-1:0]      pixel_last;
  logic [LANES-1:0]      pixel_error;
  logic [LANES-1:0][7:0] pixel;

  logic                  m_valid;
  logic [31:0]           m_data;
  logic [3:0]            m_keep;
  logic                  m_last;
  logic                  m_user;
  logic                  m_ready;

  // Units under test
  latur_sc_address_stage #(.LANES(LANES)) u_address_stage (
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

  latur_sc_gather #(.LANES(LANES)) u_gather (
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

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    latur_sc_interpolator u_interpolator (
      .clk           (clk),
      .reset         (reset),
      .corner_valid  (corner_valid[i]),
      .corner_last   (corner_last[i]),
      .corner_error  (corner_error[i]),
      .corner_sample (corner_sample[i]),
      .beam_frac     (corner_beam_frac[i]),
      .elev_frac     (corner_elev_frac[i]),
      .range_frac    (corner_range_frac[i]),
      .busy          (),
      .pixel_valid   (pixel_valid[i]),
      .pixel_last    (pixel_last[i]),
      .pixel_error   (pixel_error[i]),
      .pixel         (pixel[i])
    );
  end

  latur_sc_output_packer #(.LANES(LANES)) u_packer (
    .clk             (clk),
    .reset           (reset),
    .pixel_valid     (pixel_valid),
    .pixel_last      (pixel_last),
    .pixel_error     (pixel_error),
    .pixel           (pixel),
    .pixels_released (pixels_released),
    .m_valid         (m_valid),
    .m_data          (m_data),
    .m_keep          (m_keep),
    .m_last          (m_last),
    .m_user          (m_user),
    .m_ready         (m_ready)
  );

  // Bench state
  byte unsigned tile [2][8][8][128];
  group_t       group_queue [$];
  logic [37:0]  expected_beats [$];
  int           errors        = 0;
  int           jobs_queued   = 0;
  int           jobs_done     = 0;
  int           beats_checked = 0;
  int           pixels_sent   = 0;
  longint       cycle         = 0;

  // Compute a pixel by the trilinear formula
  function automatic byte unsigned expected_pixel(pixel_t p);
    int v [2][2];
    int w [2];
    int u;
    if (!(p.in_volume && p.in_tile))
      return 8'd0;
    for (int db = 0; db < 2; db++) begin
      for (int de = 0; de < 2; de++) begin
        int s0;
        int s1;
        s0 = tile[p.half][p.beam + db][p.elev + de][p.range];
        s1 = tile[p.half][p.beam + db][p.elev + de][p.range + 1];
        v[db][de] = s0 * (64 - p.range_frac) + s1 * p.range_frac;
      end
      w[db] = v[db][0] * (64 - p.elev_frac) + v[db][1] * p.elev_frac;
    end
    u = w[0] * (64 - p.beam_frac) + w[1] * p.beam_frac;
    return 8'((u + 131072) >> 18);
  endfunction

  // Make one pixel, often near the one before so that lanes share or fight over words
  function automatic pixel_t random_pixel(pixel_t previous, bit half);
    pixel_t p;
    int     kind;
    p.valid      = 1'b1;
    p.half       = half;
    p.beam_frac  = 6'($urandom_range(63));
    p.elev_frac  = 6'($urandom_range(63));
    p.range_frac = 6'($urandom_range(63));
    kind = $urandom_range(99);
    if (kind < 8) begin
      p.in_volume  = 1'b0;
      p.in_tile = 1'b0;
      p.beam    = 3'($urandom_range(7));
      p.elev    = 3'($urandom_range(7));
      p.range   = 7'($urandom_range(127));
    end else if (kind < 12) begin
      p.in_volume  = 1'b1;
      p.in_tile = 1'b0;
      p.beam    = 3'($urandom_range(7));
      p.elev    = 3'($urandom_range(7));
      p.range   = 7'($urandom_range(126));
    end else begin
      p.in_volume  = 1'b1;
      p.in_tile = 1'b1;
      if ($urandom_range(99) < far) begin
        p.beam  = 3'($urandom_range(6));
        p.elev  = 3'($urandom_range(6));
        p.range = 7'(8 * $urandom_range(14) + 7);
      end else if (previous.valid && previous.in_tile && $urandom_range(99) < 70) begin
        p.beam  = previous.beam;
        p.elev  = previous.elev;
        p.range = previous.range;
        case ($urandom_range(5))
          0: p.range = 7'(previous.range < 126 ? previous.range + 1 : previous.range);
          1: p.range = 7'(previous.range < 119 ? previous.range + 8 : previous.range);
          2: p.beam  = 3'(previous.beam < 6 ? previous.beam + 1 : previous.beam);
          3: p.elev  = 3'(previous.elev < 6 ? previous.elev + 1 : previous.elev);
          default: ;
        endcase
      end else begin
        p.beam  = 3'($urandom_range(6));
        p.elev  = 3'($urandom_range(6));
        p.range = $urandom_range(3) == 0 ? 7'(8 * $urandom_range(15) + 7) : 7'($urandom_range(126));
        if (p.range > 126)
          p.range = 7'd126;
      end
    end
    return p;
  endfunction

  // Queue one job's groups and its expected beats. A job can repeat the
  // positions of the last group before it.
  pixel_t previous_job [$];

  task automatic queue_job(bit half, bit repeat_positions = 1'b0);
    int          length;
    bit          tile_error;
    bit          job_user;
    byte unsigned values [$];
    pixel_t      previous;
    pixel_t      positions [$];
    group_t      group;
    length     = $urandom_range(99) < 10 ? $urandom_range(1, 3) : $urandom_range(4, 90);
    if (repeat_positions)
      length = previous_job.size();
    tile_error = $urandom_range(99) < 5;
    job_user   = tile_error;
    previous.valid = 1'b0;
    for (int n = 0; n < length; n += LANES) begin
      for (int i = 0; i < LANES; i++) begin
        if (n + i < length) begin
          pixel_t p;
          p            = random_pixel(previous, half);
          if (repeat_positions)
            p = previous_job[n + i];
          p.half       = half;
          positions.push_back(p);
          p.first      = n == 0;
          p.last       = n + i == length - 1;
          p.tile_error = tile_error;
          if (p.in_volume && !p.in_tile)
            job_user = 1'b1;
          values.push_back(expected_pixel(p));
          group.lane[i] = p;
          previous      = p;
        end else begin
          group.lane[i]       = '{default: '0};
          group.lane[i].first = n == 0;
        end
      end
      group_queue.push_back(group);
    end
    for (int b = 0; b < length; b += 4) begin
      logic [31:0] data;
      logic [3:0]  keep;
      logic        last;
      data = '0;
      keep = '0;
      for (int t = 0; t < 4 && b + t < length; t++) begin
        data[8 * t +: 8] = values[b + t];
        keep[t]          = 1'b1;
      end
      last = b + 4 >= length;
      expected_beats.push_back({last && job_user, last, keep, data});
    end
    // Keep the last group of the job for a later repeat
    previous_job = {};
    for (int n = ((length - 1) / LANES) * LANES; n < length; n++)
      previous_job.push_back(positions[n]);
    jobs_queued++;
    pixels_sent += length;
  endtask

  // Mapper output register, held while advance is low
  always @(posedge clk) begin
    if (reset) begin
      mapper_valid <= '0;
    end else if (advance) begin
      if (group_queue.size() > 0 && $urandom_range(99) >= bubble) begin
        group_t g;
        g = group_queue.pop_front();
        for (int i = 0; i < LANES; i++) begin
          mapper_valid[i]       <= g.lane[i].valid;
          mapper_last[i]        <= g.lane[i].last;
          mapper_first_group[i] <= g.lane[i].first;
          mapper_half[i]        <= g.lane[i].half;
          mapper_tile_error[i]  <= g.lane[i].tile_error;
          mapper_inside[i]      <= g.lane[i].in_volume;
          mapper_in_tile[i]     <= g.lane[i].in_tile;
          mapper_beam_rel[i]    <= g.lane[i].beam;
          mapper_elev_rel[i]    <= g.lane[i].elev;
          mapper_range[i]       <= g.lane[i].range;
          mapper_beam_frac[i]   <= g.lane[i].beam_frac;
          mapper_elev_frac[i]   <= g.lane[i].elev_frac;
          mapper_range_frac[i]  <= g.lane[i].range_frac;
        end
      end else begin
        mapper_valid      <= '0;
        mapper_beam_rel   <= ($bits(mapper_beam_rel))'($urandom);
        mapper_range      <= ($bits(mapper_range))'($urandom);
      end
    end
  end

  // Tile loader beats in the interleaved line order
  int load_requests = 0;
  int load_served   = 0;
  bit request_half  = 1'b0;
  bit loading       = 1'b0;
  bit load_half     = 1'b0;
  int load_beat     = 0;

  function automatic logic [127:0] beat_data(bit half, int n);
    int g;
    int k;
    int q;
    int b;
    int e;
    logic [127:0] data;
    g = n >> 5;
    k = (n >> 2) & 7;
    q = n & 3;
    b = ((g >> 2) << 1) | (q >> 1);
    e = ((g & 3) << 1) | (q & 1);
    for (int j = 0; j < 16; j++)
      data[8 * j +: 8] = tile[half][b][e][16 * k + j];
    return data;
  endfunction

  function automatic logic [9:0] beat_place(bit half, int n);
    int g;
    int k;
    int q;
    int b;
    int e;
    g = n >> 5;
    k = (n >> 2) & 7;
    q = n & 3;
    b = ((g >> 2) << 1) | (q >> 1);
    e = ((g & 3) << 1) | (q & 1);
    return {2'(((b & 1) << 1) | (e & 1)), 1'(half), 2'(b >> 1), 2'(e >> 1), 3'(k)};
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      int next;
      bit active;
      bit half;
      next   = load_beat;
      active = loading;
      half   = load_half;
      if (wr_valid && wr_ready)
        next = load_beat + 1;
      if (load_served != load_requests) begin
        next        = 0;
        active      = 1'b1;
        half        = request_half;
        load_served <= load_requests;
      end
      if (next >= 512)
        active = 1'b0;
      load_beat <= next;
      loading   <= active;
      load_half <= half;
      if (active && $urandom_range(99) >= loader_gap) begin
        logic [9:0] place;
        place    = beat_place(half, next);
        wr_valid <= 1'b1;
        wr_pair  <= place[9:8];
        wr_addr  <= place[7:0];
        wr_data  <= beat_data(half, next);
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  task automatic start_load(bit half);
    for (int b = 0; b < 8; b++)
      for (int e = 0; e < 8; e++)
        for (int s = 0; s < 128; s++)
          tile[half][b][e][s] = 8'($urandom);
    request_half = half;
    load_requests++;
    repeat (2) @(posedge clk);
    $display("[%0d] loading a tile into half %0d", cycle, half);
  endtask

  // Output back-pressure
  always @(negedge clk) begin
    if ($urandom_range(999) < 3)
      m_ready <= 1'b0;
    else if (m_ready == 1'b0 && $urandom_range(99) < 10)
      m_ready <= 1'b1;
    else if (m_ready == 1'b1)
      m_ready <= $urandom_range(99) >= backpressure;
  end

  // Check every output beat and the stream rules
  logic        held_valid = 1'b0;
  logic [37:0] held_beat;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (held_valid && !(m_valid && {m_user, m_last, m_keep, m_data} == held_beat)) begin
        $display("ERROR [%0d] beat changed while m_ready was low", cycle);
        errors++;
      end
      held_valid <= m_valid && !m_ready;
      held_beat  <= {m_user, m_last, m_keep, m_data};
      if (m_valid && m_ready) begin
        if (expected_beats.size() == 0) begin
          $display("ERROR [%0d] unexpected beat %h", cycle, {m_user, m_last, m_keep, m_data});
          errors++;
        end else begin
          logic [37:0] want;
          want = expected_beats.pop_front();
          if (want != {m_user, m_last, m_keep, m_data}) begin
            $display("ERROR [%0d] beat %0d: expected user %b last %b keep %b data %h, seen user %b last %b keep %b data %h",
                     cycle, beats_checked, want[37], want[36], want[35:32], want[31:0], m_user, m_last, m_keep, m_data);
            errors++;
          end
        end
        beats_checked++;
      end
      if (job_done)
        jobs_done++;
    end
  end

  // Count the events the run must reach
  int forced_cycles   = 0;
  int partial_issues  = 0;
  int reuse_lanes     = 0;
  int skid_cycles     = 0;
  int credit_stalls   = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (|queue_full)
        forced_cycles++;
      if (|issue_valid && u_address_stage.stall)
        partial_issues++;
      if (u_address_stage.u_skid.skid_valid)
        skid_cycles++;
      if (!u_address_stage.credit_ok && |u_address_stage.lane_valid)
        credit_stalls++;
      for (int i = 0; i < LANES; i++)
        if (u_address_stage.issue[i] && (u_address_stage.lanes_q[i].need & ~u_address_stage.want[i]) != 0)
          reuse_lanes++;
    end
  end

  task automatic wait_until_idle();
    while (!(jobs_done == jobs_queued && !loading && half_queued == 2'b00))
      @(posedge clk);
  endtask

  // Run tiles on alternating halves, loading each while the one before is read
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("bubble=%d", bubble));
    void'($value$plusargs("loader_gap=%d", loader_gap));
    void'($value$plusargs("jobs=%d", jobs_per_tile));
    void'($value$plusargs("far=%d", far));
    void'($value$plusargs("require_forced=%d", require_forced));
    void'($urandom(seed));
    $display("backend unit test: seed %0d, back-pressure %0d%%, bubbles %0d%%, %0d jobs a tile, %0d%% far pixels",
             seed, backpressure, bubble, jobs_per_tile, far);
    m_ready  = 1'b1;
    repeat (10) @(posedge clk);
    reset = 1'b0;

    start_load(1'b0);
    wait_until_idle();

    for (int phase = 0; phase < 3; phase++) begin
      bit half;
      half = phase % 2;
      $display("[%0d] phase %0d: %0d jobs on half %0d", cycle, phase, jobs_per_tile, half);
      for (int j = 0; j < jobs_per_tile; j++)
        queue_job(half);
      if (phase < 2)
        start_load(!half);
      wait_until_idle();
    end

    // Reload half 0 behind a job of zero pixels, which sends no group, then
    // repeat the last positions on it, which is right only if reuse is cleared
    $display("[%0d] phase 3: reloading half 0 with no job between", cycle);
    start_load(1'b0);
    wait_until_idle();
    $display("[%0d] phase 4: the last group on half 0 again, on a new tile", cycle);
    queue_job(1'b0, 1'b1);
    wait_until_idle();

    while (expected_beats.size() > 0)
      @(posedge clk);
    repeat (20) @(posedge clk);

    $display("[%0d] %0d jobs, %0d pixels, %0d beats checked", cycle, jobs_done, pixels_sent, beats_checked);
    $display("forced write cycles %0d, partial issues %0d, reused reads %0d, skid cycles %0d, credit stalls %0d",
             forced_cycles, partial_issues, reuse_lanes, skid_cycles, credit_stalls);
    if ((require_forced != 0 && forced_cycles == 0) || partial_issues == 0 || reuse_lanes == 0 || skid_cycles == 0) begin
      $display("ERROR the run did not reach every event it is meant to test");
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("UNIT FAIL: watchdog at cycle %0d, %0d beats still expected", cycle, expected_beats.size());
    $finish;
  end

endmodule
