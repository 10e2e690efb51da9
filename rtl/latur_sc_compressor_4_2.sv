// Exact 4:2 compressor

module latur_sc_compressor_4_2 (
    input  logic x1,
    input  logic x2,
    input  logic x3,
    input  logic x4,
    input  logic carry_in,
    output logic sum,
    output logic carry,
    output logic carry_out
);

  logic pair;
  logic quad;

  assign pair = x1 ^ x2;
  assign quad = pair ^ x3 ^ x4;

  // Take carry_out from x1 to x3 only, so that no carry ripples along a row
  assign carry_out = pair ? x3 : x1;

  assign sum = quad ^ carry_in;
  assign carry = quad ? carry_in : x4;

endmodule
