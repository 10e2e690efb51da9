// Job start position

module latur_sc_start_position (
  input  logic             clk,
  input  logic             reset,

  // operands
  input  logic             load,
  input  logic             take,
  input  logic [15:0]      first_column,
  input  logic [15:0]      first_row,
  input  logic [2:0][23:0] plane_origin,
  input  logic [2:0][23:0] column_step,
  input  logic [2:0][23:0] row_step,

  // result
  output logic             busy,
  output logic             done,
  output logic [2:0][23:0] position,
  output logic [2:0][23:0] next_row
);

  logic [3:0]       step;
  logic             last_digits;
  logic [15:0]      column_digits;
  logic [15:0]      row_digits;
  logic [2:0][23:0] partial_sum;
  logic [2:0][23:0] partial_carry;
  logic [2:0][23:0] compressed_sum;
  logic [2:0][23:0] compressed_carry;

  function automatic logic [23:0] majority(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // Add two digits of each factor per cycle in carry-save form, most
  // significant first, so that the accumulator shifts instead of the steps.
  // The origin joins in the last cycle, when nothing shifts any more.
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [6:0][23:0] term;
    logic [23:0]      sum_1a;
    logic [23:0]      carry_1a;
    logic [23:0]      sum_1b;
    logic [23:0]      carry_1b;
    logic [23:0]      sum_2;
    logic [23:0]      carry_2;
    logic [23:0]      sum_3;
    logic [23:0]      carry_3;
    logic [23:0]      row_sum;
    logic [23:0]      row_carry;

    // Form the shifted accumulator and the selected multiples
    assign term[0] = partial_sum[axis] << 2;
    assign term[1] = partial_carry[axis] << 2;
    assign term[2] = column_digits[15] ? column_step[axis] << 1 : 24'd0;
    assign term[3] = column_digits[14] ? column_step[axis] : 24'd0;
    assign term[4] = row_digits[15] ? row_step[axis] << 1 : 24'd0;
    assign term[5] = row_digits[14] ? row_step[axis] : 24'd0;
    assign term[6] = last_digits ? plane_origin[axis] : 24'd0;

    // Reduce seven terms to two
    assign sum_1a   = term[0] ^ term[1] ^ term[2];
    assign carry_1a = majority(term[0], term[1], term[2]) << 1;
    assign sum_1b   = term[3] ^ term[4] ^ term[5];
    assign carry_1b = majority(term[3], term[4], term[5]) << 1;
    assign sum_2    = sum_1a ^ carry_1a ^ sum_1b;
    assign carry_2  = majority(sum_1a, carry_1a, sum_1b) << 1;
    assign sum_3    = sum_2 ^ carry_2 ^ carry_1b;
    assign carry_3  = majority(sum_2, carry_2, carry_1b) << 1;
    assign compressed_sum[axis]   = sum_3 ^ carry_3 ^ term[6];
    assign compressed_carry[axis] = majority(sum_3, carry_3, term[6]) << 1;

    // Resolve the sums, with one more row for the walker's first wrap
    assign row_sum        = partial_sum[axis] ^ partial_carry[axis] ^ row_step[axis];
    assign row_carry      = majority(partial_sum[axis], partial_carry[axis], row_step[axis]) << 1;
    assign position[axis] = partial_sum[axis] + partial_carry[axis];
    assign next_row[axis] = row_sum + row_carry;
  end

  assign last_digits = step == 4'd7;
  assign done        = busy && step == 4'd8;

  // Step through eight digit cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
    end else if (take) begin
      busy <= 1'b0;
    end else if (busy && !done) begin
      step <= step + 4'd1;
    end
  end

  // Shift the digits and keep the partial sum
  always_ff @(posedge clk) begin
    if (load) begin
      column_digits <= first_column;
      row_digits    <= first_row;
      partial_sum   <= '0;
      partial_carry <= '0;
    end else if (busy && !done) begin
      column_digits <= column_digits << 2;
      row_digits    <= row_digits << 2;
      partial_sum   <= compressed_sum;
      partial_carry <= compressed_carry;
    end
  end

endmodule
