// Trilinear interpolator

module latur_sc_interpolator (
  input  logic            clk,
  input  logic            reset,

  // corner registers
  input  logic            corner_valid,
  input  logic            corner_last,
  input  logic            corner_error,
  input  logic [7:0][7:0] corner_sample,
  input  logic [5:0]      beam_frac,
  input  logic [5:0]      elev_frac,
  input  logic [5:0]      range_frac,

  // pixel
  output logic            busy,
  output logic            pixel_valid,
  output logic            pixel_last,
  output logic            pixel_error,
  output logic [7:0]      pixel
);

  // Add three rows into a sum row and a carry row
  function automatic logic [1:0][25:0] compress(logic [25:0] x, logic [25:0] y, logic [25:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Weigh two values by a 6-bit fraction as a*(64-f) + b*f, plus a bias.
  // Writing 64 as 1 + (1 + 2 + ... + 32) turns it into a plus one row for each
  // bit of f, each row a or b, so the step needs no multiplier or subtraction.
  function automatic logic [25:0] weigh(logic [19:0] a, logic [19:0] b, logic [5:0] fraction, logic [25:0] bias);
    logic [7:0][25:0] row;
    logic [1:0][25:0] first_a;
    logic [1:0][25:0] first_b;
    logic [1:0][25:0] second_a;
    logic [1:0][25:0] second_b;
    logic [1:0][25:0] third;
    logic [1:0][25:0] fourth;
    row[0] = 26'(a);
    for (int j = 0; j < 6; j++)
      row[j + 1] = 26'(fraction[j] ? b : a) << j;
    row[7]   = bias;
    first_a  = compress(row[0], row[1], row[2]);
    first_b  = compress(row[3], row[4], row[5]);
    second_a = compress(first_a[0], first_a[1], first_b[0]);
    second_b = compress(first_b[1], row[6], row[7]);
    third    = compress(second_a[0], second_a[1], second_b[0]);
    fourth   = compress(third[0], third[1], second_b[1]);
    return fourth[0] + fourth[1];
  endfunction

  logic             range_valid;
  logic             range_last;
  logic             range_error;
  logic [3:0][13:0] range_value;
  logic [5:0]       range_elev_frac;
  logic [5:0]       range_beam_frac;

  logic             elev_valid;
  logic             elev_last;
  logic             elev_error;
  logic [1:0][19:0] elev_value;
  logic [5:0]       elev_beam_frac;

  // Interpolate along range
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++)
      range_value[pair] <= 14'(weigh(20'(corner_sample[2 * pair]), 20'(corner_sample[2 * pair + 1]), range_frac, 26'd0));
    range_last      <= corner_last;
    range_error     <= corner_error;
    range_elev_frac <= elev_frac;
    range_beam_frac <= beam_frac;
  end

  // Interpolate along elevation
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++)
      elev_value[pair] <= 20'(weigh(20'(range_value[2 * pair]), 20'(range_value[2 * pair + 1]), range_elev_frac, 26'd0));
    elev_last      <= range_last;
    elev_error     <= range_error;
    elev_beam_frac <= range_beam_frac;
  end

  // Interpolate along beam and round half up
  logic [25:0] beam_value;

  assign beam_value = weigh(elev_value[0], elev_value[1], elev_beam_frac, 26'd131072);

  always_ff @(posedge clk) begin
    pixel       <= beam_value[25:18];
    pixel_last  <= elev_last;
    pixel_error <= elev_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      range_valid <= 1'b0;
      elev_valid  <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      range_valid <= corner_valid;
      elev_valid  <= range_valid;
      pixel_valid <= elev_valid;
    end
  end

  assign busy = range_valid || elev_valid || pixel_valid;

endmodule
