// Address and conflict stage

module latur_sc_address_stage #(
  parameter int LANES        = 2,
  parameter int QUEUE_PIXELS = 32
) (
  input  logic                  clk,
  input  logic                  reset,

  // mapper output registers
  input  logic [LANES-1:0]      mapper_valid,
  input  logic [LANES-1:0]      mapper_last,
  input  logic [LANES-1:0]      mapper_first_group,
  input  logic [LANES-1:0]      mapper_half,
  input  logic [LANES-1:0]      mapper_tile_error,
  input  logic [LANES-1:0]      mapper_inside,
  input  logic [LANES-1:0]      mapper_in_tile,
  input  logic [LANES-1:0][2:0] mapper_beam_rel,
  input  logic [LANES-1:0][2:0] mapper_elev_rel,
  input  logic [LANES-1:0][6:0] mapper_range,
  input  logic [LANES-1:0][5:0] mapper_beam_frac,
  input  logic [LANES-1:0][5:0] mapper_elev_frac,
  input  logic [LANES-1:0][5:0] mapper_range_frac,

  // pipeline control
  output logic                  advance,
  output logic                  pipeline_holding,
  output logic                  job_done,

  // write queue heads
  input  logic [7:0]            queue_nonempty,
  input  logic [7:0]            queue_full,
  input  logic [7:0][7:0]       queue_address,
  output logic [7:0]            queue_pop,

  // pixel queue credits
  input  logic [2:0]            pixels_released,

  // bank address registers
  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write,
  output logic [7:0]            bank_read,
  output logic [7:0][7:0]       bank_address,

  // issued lanes
  output logic [LANES-1:0]      issue_valid,
  output logic [LANES-1:0]      issue_last,
  output logic [LANES-1:0]      issue_error,
  output logic [LANES-1:0]      issue_zero,
  output logic [LANES-1:0][2:0] issue_range_low,
  output logic [LANES-1:0]      issue_beam_parity,
  output logic [LANES-1:0]      issue_elev_parity,
  output logic [LANES-1:0]      issue_word_parity,
  output logic [LANES-1:0][5:0] issue_beam_frac,
  output logic [LANES-1:0][5:0] issue_elev_frac,
  output logic [LANES-1:0][5:0] issue_range_frac
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_PIXELS + 1) + 1;

  // Bank index is {beam parity, elevation parity, range-word parity}. A lane
  // keeps one row for each parity, so a bank's word address is pure wiring.
  typedef struct packed {
    logic                  valid;
    logic                  last;
    logic                  first;
    logic                  error;
    logic                  zero;
    logic [7:0]            need;
    logic                  half;
    logic [1:0][1:0]       beam_row;
    logic [1:0][1:0]       elev_row;
    logic [1:0][2:0]       word_row;
    logic [LANES-1:0]      conflict;
    logic [2:0]            range_low;
    logic                  beam_parity;
    logic                  elev_parity;
    logic                  word_parity;
    logic [5:0]            beam_frac;
    logic [5:0]            elev_frac;
    logic [5:0]            range_frac;
  } lane_record_t;

  // Assign and read the lane records only as whole lanes, through a struct
  // variable per lane. Icarus reads the members of a one-lane struct array as
  // unknown and drops assignments to parts of nested struct fields.
  lane_record_t [LANES-1:0]    mapper_lanes;
  lane_record_t [LANES-1:0]    skid_lanes;
  lane_record_t [LANES-1:0]    lanes_q;
  logic [LANES-1:0][7:0]       mapper_need;
  logic [LANES-1:0][LANES-1:0] mapper_conflict;
  logic [LANES-1:0][7:0][7:0]  mapper_address;
  logic                        source_valid;
  logic                        skid_holding;

  // Precompute bank needs, rows and word addresses from the mapper registers
  for (genvar i = 0; i < LANES; i++) begin : g_precompute
    lane_record_t    record;
    logic            reads;
    logic            crossing;
    logic [3:0]      first_word;
    logic [1:0][1:0] beam_row;
    logic [1:0][1:0] elev_row;
    logic [1:0][2:0] word_row;

    assign reads      = mapper_valid[i] && mapper_inside[i] && mapper_in_tile[i];
    assign crossing   = &mapper_range[i][2:0];
    assign first_word = mapper_range[i][6:3];

    assign beam_row[0] = mapper_beam_rel[i][2:1] + 2'(mapper_beam_rel[i][0]);
    assign beam_row[1] = mapper_beam_rel[i][2:1];
    assign elev_row[0] = mapper_elev_rel[i][2:1] + 2'(mapper_elev_rel[i][0]);
    assign elev_row[1] = mapper_elev_rel[i][2:1];
    assign word_row[0] = first_word[3:1] + 3'(first_word[0]);
    assign word_row[1] = first_word[3:1];

    assign record.valid       = mapper_valid[i];
    assign record.last        = mapper_last[i];
    assign record.first       = mapper_first_group[i];
    assign record.error       = mapper_tile_error[i] || (mapper_inside[i] && !mapper_in_tile[i]);
    assign record.zero        = !(mapper_inside[i] && mapper_in_tile[i]);
    assign record.need        = mapper_need[i];
    assign record.half        = mapper_half[i];
    assign record.beam_row    = beam_row;
    assign record.elev_row    = elev_row;
    assign record.word_row    = word_row;
    assign record.conflict    = mapper_conflict[i];
    assign record.range_low   = mapper_range[i][2:0];
    assign record.beam_parity = mapper_beam_rel[i][0];
    assign record.elev_parity = mapper_elev_rel[i][0];
    assign record.word_parity = first_word[0];
    assign record.beam_frac   = mapper_beam_frac[i];
    assign record.elev_frac   = mapper_elev_frac[i];
    assign record.range_frac  = mapper_range_frac[i];
    assign mapper_lanes[i]    = record;

    for (genvar k = 0; k < 8; k++) begin : g_bank
      assign mapper_need[i][k]    = reads && (crossing || first_word[0] == 1'(k % 2));
      assign mapper_address[i][k] = {mapper_half[i],
                                     beam_row[k / 4],
                                     elev_row[(k / 2) % 2],
                                     word_row[k % 2]};
    end
  end

  // Find the earlier lanes that need another word of one of the lane's banks
  for (genvar i = 0; i < LANES; i++) begin : g_conflict
    for (genvar j = 0; j < LANES; j++) begin : g_other
      if (j < i) begin : g_earlier
        logic [7:0] clash;
        for (genvar k = 0; k < 8; k++) begin : g_bank
          assign clash[k] = mapper_need[i][k] && mapper_need[j][k]
                         && mapper_address[i][k] != mapper_address[j][k];
        end
        assign mapper_conflict[i][j] = |clash;
      end else begin : g_later
        assign mapper_conflict[i][j] = 1'b0;
      end
    end
  end

  // Skid entry for the group in flight
  logic stall;

  latur_sc_skid_buffer #(
    .WIDTH ($bits(lane_record_t) * LANES)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .in_valid  (|mapper_valid),
    .in_data   (mapper_lanes),
    .stall     (stall),
    .out_valid (source_valid),
    .out_data  (skid_lanes),
    .holding   (skid_holding)
  );

  // Unpack the group register and the group that loads next
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_first;
  logic [LANES-1:0]            lane_last;
  logic [LANES-1:0][7:0]       lane_need;
  logic [LANES-1:0][LANES-1:0] lane_conflict;
  logic [LANES-1:0][7:0][7:0]  lane_address;
  logic [LANES-1:0]            source_lane_valid;
  logic [LANES-1:0]            source_lane_first;
  logic [LANES-1:0][7:0][7:0]  source_address;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_record_t held;
    lane_record_t source;

    assign held   = lanes_q[i];
    assign source = skid_lanes[i];

    assign lane_last[i]         = held.last;
    assign lane_need[i]         = held.need;
    assign lane_conflict[i]     = held.conflict;
    assign source_lane_valid[i] = source.valid && source_valid;
    assign source_lane_first[i] = source.first;
    for (genvar k = 0; k < 8; k++) begin : g_bank
      assign lane_address[i][k]   = {held.half,
                                     held.beam_row[k / 4],
                                     held.elev_row[(k / 2) % 2],
                                     held.word_row[k % 2]};
      assign source_address[i][k] = {source.half,
                                     source.beam_row[k / 4],
                                     source.elev_row[(k / 2) % 2],
                                     source.word_row[k % 2]};
    end
  end

  // Reuse and queue state
  logic [7:0]              last_valid;
  logic [7:0][7:0]         last_address;
  logic [LANES-1:0][7:0]   reuse_match;
  logic                    credit_ok;
  logic [CREDIT_WIDTH-1:0] credit_free;

  logic                    group_first;
  logic [7:0]              forced;
  logic [LANES-1:0][7:0]   want;
  logic [LANES-1:0]        blocked;
  logic [LANES-1:0]        issue;
  logic                    any_issue;
  logic [7:0]              read;
  logic [7:0][7:0]         read_address;

  // Find forced banks and the banks each lane must read
  assign group_first = |(lane_valid & lane_first);
  assign forced      = queue_nonempty & {8{|queue_full}};

  for (genvar i = 0; i < LANES; i++) begin : g_want
    for (genvar k = 0; k < 8; k++) begin : g_bank
      logic reuse;
      assign reuse      = last_valid[k] && !group_first && reuse_match[i][k];
      assign want[i][k] = lane_valid[i] && lane_need[i][k] && !reuse;
    end
    assign blocked[i] = |(want[i] & forced);
  end

  // Issue the longest conflict-free prefix of the group
  for (genvar i = 0; i < LANES; i++) begin : g_issue_lane
    logic [LANES-1:0] clear;
    for (genvar j = 0; j < LANES; j++) begin : g_earlier
      if (j < i) begin : g_check
        assign clear[j] = !lane_valid[j] || (issue[j] && !lane_conflict[i][j]);
      end else begin : g_skip
        assign clear[j] = 1'b1;
      end
    end
    assign issue[i] = lane_valid[i] && !blocked[i] && credit_ok && &clear;
  end

  assign any_issue = |issue;
  assign stall     = |(lane_valid & ~issue);

  // Select bank reads and writes. The lowest lane that needs a bank gives its
  // address, which every issuing lane that reads the bank shares.
  for (genvar k = 0; k < 8; k++) begin : g_read
    logic [LANES-1:0]    bank_want;
    logic [LANES:0][7:0] address_choice;

    assign address_choice[LANES] = lane_address[LANES-1][k];
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign bank_want[i]      = want[i][k];
      assign address_choice[i] = lane_valid[i] && lane_need[i][k] ? lane_address[i][k] : address_choice[i + 1];
    end

    assign read[k]         = |(issue & bank_want);
    assign read_address[k] = address_choice[0];
  end

  // Compare the next cycle's lanes with the next cycle's last read addresses,
  // to keep the address compare out of the same-cycle stall path
  for (genvar i = 0; i < LANES; i++) begin : g_match
    for (genvar k = 0; k < 8; k++) begin : g_bank
      logic held_last;
      logic held_read;
      logic source_last;
      logic source_read;

      assign held_last   = last_address[k] == lane_address[i][k];
      assign held_read   = read_address[k] == lane_address[i][k];
      assign source_last = last_address[k] == source_address[i][k];
      assign source_read = read_address[k] == source_address[i][k];

      always_ff @(posedge clk) begin
        if (stall)
          reuse_match[i][k] <= read[k] ? held_read : held_last;
        else
          reuse_match[i][k] <= read[k] ? source_read : source_last;
      end
    end
  end

  assign queue_pop = queue_nonempty & ~read;

  // Load the group register
  always_ff @(posedge clk) begin
    if (!stall)
      lanes_q <= skid_lanes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else if (!stall) begin
      lane_valid <= source_lane_valid;
      lane_first <= source_lane_first;
    end else begin
      lane_valid <= lane_valid & ~issue;
      lane_first <= lane_first & {LANES{!any_issue}};
    end
  end

  // Load the bank address registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
      bank_read   <= '0;
    end else begin
      bank_enable <= read | queue_nonempty;
      bank_write  <= queue_pop;
      bank_read   <= read;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_address
    always_ff @(posedge clk) begin
      bank_address[k] <= read[k] ? read_address[k] : queue_address[k];
      if (read[k])
        last_address[k] <= read_address[k];
    end
  end

  // Remember which banks hold a word read in this job
  always_ff @(posedge clk) begin
    if (reset)
      last_valid <= '0;
    else if (group_first && any_issue)
      last_valid <= read;
    else
      last_valid <= last_valid | read;
  end

  // Count free pixel queue entries
  // Each possible issue count has its credit test ready before the count is known,
  // so that only a select follows the stall decision.
  logic [$clog2(LANES + 1)-1:0]     issued_count;
  logic [LANES:0][CREDIT_WIDTH-1:0] credit_after;
  logic [LANES:0]                   credit_enough;

  always_comb begin
    issued_count = '0;
    for (int i = 0; i < LANES; i++)
      issued_count = issued_count + ($clog2(LANES + 1))'(issue[i]);
  end

  for (genvar n = 0; n <= LANES; n++) begin : g_credit
    assign credit_after[n]  = credit_free + CREDIT_WIDTH'(pixels_released) - CREDIT_WIDTH'(n);
    assign credit_enough[n] = credit_after[n] >= CREDIT_WIDTH'(LANES);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_free <= CREDIT_WIDTH'(QUEUE_PIXELS);
      credit_ok   <= 1'b1;
    end else begin
      credit_free <= credit_after[issued_count];
      credit_ok   <= credit_enough[issued_count];
    end
  end

  // Register the issued lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      job_done    <= 1'b0;
    end else begin
      issue_valid <= issue;
      job_done    <= |(issue & lane_last);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_issue
    lane_record_t held;

    assign held = lanes_q[i];

    always_ff @(posedge clk) begin
      issue_last[i]        <= held.last;
      issue_error[i]       <= held.error;
      issue_zero[i]        <= held.zero;
      issue_range_low[i]   <= held.range_low;
      issue_beam_parity[i] <= held.beam_parity;
      issue_elev_parity[i] <= held.elev_parity;
      issue_word_parity[i] <= held.word_parity;
      issue_beam_frac[i]   <= held.beam_frac;
      issue_elev_frac[i]   <= held.elev_frac;
      issue_range_frac[i]  <= held.range_frac;
    end
  end

  // Stall the mapper one cycle after detection
  logic stall_q;

  always_ff @(posedge clk) begin
    if (reset)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  assign advance          = !stall_q;
  assign pipeline_holding = skid_holding || |lane_valid;

  credit_check: assert property (@(posedge clk) disable iff (reset)
    credit_free <= CREDIT_WIDTH'(QUEUE_PIXELS));
  forced_read_check: assert property (@(posedge clk) disable iff (reset)
    (read & forced) == 8'd0);

endmodule
