// Parallel-prefix adder

module latur_sc_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic carry_in,
    output logic [WIDTH-1:0] sum,
    output logic carry_out
);

  localparam int STEPS = WIDTH > 1 ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] generate_bits[STEPS+1];
  logic [WIDTH-1:0] propagate_bits[STEPS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0] carry;

  // Bit generate and propagate, with the carry in folded into bit 0
  assign half_sum = a ^ b;
  assign propagate_bits[0] = half_sum;
  assign generate_bits[0] = (a & b) | {{(WIDTH - 1) {1'b0}}, half_sum[0] & carry_in};

  // Kogge-Stone prefix steps
  for (genvar step = 0; step < STEPS; step++) begin : prefix
    localparam int SPAN = 1 << step;
    for (genvar i = 0; i < WIDTH; i++) begin : prefix_bit
      if (i >= SPAN) begin : combine
        assign generate_bits[step+1][i] = generate_bits[step][i] | (propagate_bits[step][i] & generate_bits[step][i-SPAN]);
        assign propagate_bits[step+1][i] = propagate_bits[step][i] & propagate_bits[step][i-SPAN];
      end else begin : keep
        assign generate_bits[step+1][i] = generate_bits[step][i];
        assign propagate_bits[step+1][i] = propagate_bits[step][i];
      end
    end
  end

  // Sum bits
  assign carry = {generate_bits[STEPS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
