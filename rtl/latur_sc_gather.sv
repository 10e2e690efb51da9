// Gather network

module latur_sc_gather #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,

  // bank address registers and macro outputs
  input  logic [7:0]                 bank_read,
  input  logic [7:0][63:0]           bank_read_data,

  // issued lanes
  input  logic [LANES-1:0]           issue_valid,
  input  logic [LANES-1:0]           issue_last,
  input  logic [LANES-1:0]           issue_error,
  input  logic [LANES-1:0]           issue_zero,
  input  logic [LANES-1:0][2:0]      issue_range_low,
  input  logic [LANES-1:0]           issue_beam_parity,
  input  logic [LANES-1:0]           issue_elev_parity,
  input  logic [LANES-1:0]           issue_word_parity,
  input  logic [LANES-1:0][5:0]      issue_beam_frac,
  input  logic [LANES-1:0][5:0]      issue_elev_frac,
  input  logic [LANES-1:0][5:0]      issue_range_frac,

  // corner registers
  output logic [LANES-1:0]           corner_valid,
  output logic [LANES-1:0]           corner_last,
  output logic [LANES-1:0]           corner_error,
  output logic [LANES-1:0][7:0][7:0] corner_sample,
  output logic [LANES-1:0][5:0]      corner_beam_frac,
  output logic [LANES-1:0][5:0]      corner_elev_frac,
  output logic [LANES-1:0][5:0]      corner_range_frac
);

  typedef struct packed {
    logic       last;
    logic       error;
    logic       zero;
    logic [2:0] range_low;
    logic       beam_parity;
    logic       elev_parity;
    logic       word_parity;
    logic [5:0] beam_frac;
    logic [5:0] elev_frac;
    logic [5:0] range_frac;
  } lane_side_t;

  // Assign and read the lane sidebands only as whole lanes, through a struct
  // variable per lane, because Icarus reads the members of a one-lane struct
  // array as unknown.
  lane_side_t [LANES-1:0] issued;
  lane_side_t [LANES-1:0] read_side;
  lane_side_t [LANES-1:0] bank_side;
  lane_side_t [LANES-1:0] steer_side;
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0]       bank_valid;
  logic [LANES-1:0]       steer_valid;

  for (genvar i = 0; i < LANES; i++) begin : g_issued
    lane_side_t side;

    assign side.last        = issue_last[i];
    assign side.error       = issue_error[i];
    assign side.zero        = issue_zero[i];
    assign side.range_low   = issue_range_low[i];
    assign side.beam_parity = issue_beam_parity[i];
    assign side.elev_parity = issue_elev_parity[i];
    assign side.word_parity = issue_word_parity[i];
    assign side.beam_frac   = issue_beam_frac[i];
    assign side.elev_frac   = issue_elev_frac[i];
    assign side.range_frac  = issue_range_frac[i];
    assign issued[i]        = side;
  end

  // Carry the lanes alongside the macro read
  logic [7:0] read_delayed;

  always_ff @(posedge clk) begin
    read_side  <= issued;
    bank_side  <= read_side;
    steer_side <= bank_side;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_delayed <= '0;
      read_valid   <= '0;
      bank_valid   <= '0;
      steer_valid  <= '0;
      corner_valid <= '0;
    end else begin
      read_delayed <= bank_read;
      read_valid   <= issue_valid;
      bank_valid   <= read_valid;
      steer_valid  <= bank_valid;
      corner_valid <= steer_valid;
    end
  end

  // Load bank output registers after a read of their bank
  logic [7:0][63:0] bank_word;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (read_delayed[k])
        bank_word[k] <= bank_read_data[k];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_side_t            bank_lane;
    lane_side_t            steer_lane;
    logic [2:0]            range_low;
    logic [2:0]            range_next;
    logic [1:0][7:0][7:0]  steer_byte;
    logic                  crossing;

    assign bank_lane  = bank_side[i];
    assign steer_lane = steer_side[i];

    // Steer the two candidate bytes of every bank to the lane
    assign range_low  = bank_lane.range_low;
    assign range_next = range_low + 3'd1;

    for (genvar k = 0; k < 8; k++) begin : g_bank
      always_ff @(posedge clk) begin
        steer_byte[0][k] <= bank_word[k][8 * range_low +: 8];
        steer_byte[1][k] <= bank_word[k][8 * range_next +: 8];
      end
    end

    // Pick each corner from its bank, zero for a pixel that reads nothing
    assign crossing = &steer_lane.range_low;

    for (genvar corner = 0; corner < 8; corner++) begin : g_corner
      localparam int STEP = corner % 2;
      logic [2:0] bank;

      assign bank = {steer_lane.beam_parity ^ 1'(corner / 4),
                     steer_lane.elev_parity ^ 1'((corner / 2) % 2),
                     steer_lane.word_parity ^ (STEP == 1 && crossing)};

      always_ff @(posedge clk) begin
        corner_sample[i][corner] <= steer_lane.zero ? 8'd0 : steer_byte[STEP][bank];
      end
    end

    always_ff @(posedge clk) begin
      corner_last[i]       <= steer_lane.last;
      corner_error[i]      <= steer_lane.error;
      corner_beam_frac[i]  <= steer_lane.beam_frac;
      corner_elev_frac[i]  <= steer_lane.elev_frac;
      corner_range_frac[i] <= steer_lane.range_frac;
    end
  end

  // Gather latency and bank register load checks
  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    gather_latency_check: assert property (@(posedge clk) disable iff (reset)
      corner_valid[i] == $past(issue_valid[i], 4));
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank_check
    bank_load_check: assert property (@(posedge clk) disable iff (reset)
      $past(bank_read[k], 2) || bank_word[k] == $past(bank_word[k]));
  end

endmodule
