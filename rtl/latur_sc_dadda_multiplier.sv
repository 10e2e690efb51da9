// Dadda multiplier

module latur_sc_dadda_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter bit A_SIGNED = 1'b0,
    parameter bit NEGATE = 1'b0,
    parameter int ADDEND_WIDTH = 0,
    parameter int ADDEND_SHIFT = 0,
    parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH,
    parameter logic [RESULT_WIDTH-1:0] CONSTANT = '0,
    parameter int REGISTER_LEVEL = -1,
    parameter bit REGISTER_OUTPUT = 1'b1
) (
    input  logic clk,
    input  logic advance,
    input  logic [A_WIDTH-1:0] a,
    input  logic [B_WIDTH-1:0] b,
    input  logic [(ADDEND_WIDTH > 0 ? ADDEND_WIDTH : 1)-1:0] addend,
    output logic [RESULT_WIDTH-1:0] result
);

  // Count the partial products of one column
  function automatic int product_height(input int column);
    int low;
    int high;
    low = column - B_WIDTH + 1 > 0 ? column - B_WIDTH + 1 : 0;
    high = column < A_WIDTH - 1 ? column : A_WIDTH - 1;
    return high >= low ? high - low + 1 : 0;
  endfunction

  // Fold the constant, the Baugh-Wooley correction of a signed A and the
  // offset of inverted partial products into one set of constant bits.
  // A negated product uses -p = ~p - 1 for every partial product bit.
  function automatic logic [RESULT_WIDTH-1:0] constant_bits();
    logic [127:0] total;
    logic [127:0] correction;
    logic [127:0] offset;
    correction = '0;
    if (A_SIGNED) begin
      correction = (128'd1 << (A_WIDTH - 1)) - (128'd1 << (A_WIDTH - 1 + B_WIDTH));
    end
    offset = '0;
    for (int column = 0; column < RESULT_WIDTH; column++) begin
      offset = offset + (128'(product_height(column)) << column);
    end
    total = 128'(CONSTANT);
    if (NEGATE) begin
      total = total - offset - correction;
    end else begin
      total = total + correction;
    end
    return total[RESULT_WIDTH-1:0];
  endfunction

  localparam logic [RESULT_WIDTH-1:0] CONSTANT_BITS = constant_bits();

  function automatic int column_height(input int column);
    int height;
    height = product_height(column) + int'(CONSTANT_BITS[column]);
    if (column >= ADDEND_SHIFT && column < ADDEND_SHIFT + ADDEND_WIDTH) begin
      height = height + 1;
    end
    return height;
  endfunction

  function automatic logic [8*RESULT_WIDTH-1:0] build_heights();
    logic [8*RESULT_WIDTH-1:0] heights;
    for (int column = 0; column < RESULT_WIDTH; column++) begin
      heights[8*column+:8] = 8'(column_height(column));
    end
    return heights;
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 1;
    for (int column = 0; column < RESULT_WIDTH; column++) begin
      if (column_height(column) > tallest) begin
        tallest = column_height(column);
      end
    end
    return tallest;
  endfunction

  localparam logic [8*RESULT_WIDTH-1:0] HEIGHTS = build_heights();
  localparam int MAX_HEIGHT = tallest_column();

  wire [RESULT_WIDTH-1:0][MAX_HEIGHT-1:0] columns;

  // Partial product matrix
  for (genvar column = 0; column < RESULT_WIDTH; column++) begin : matrix_column
    localparam int LOW = column - B_WIDTH + 1 > 0 ? column - B_WIDTH + 1 : 0;
    localparam int PRODUCTS = product_height(column);
    localparam int CONSTANT_BIT = int'(CONSTANT_BITS[column]);
    localparam int HEIGHT = column_height(column);

    for (genvar k = 0; k < PRODUCTS; k++) begin : product
      localparam int I = LOW + k;
      localparam int J = column - I;
      logic bit_and;
      assign bit_and = a[I] & b[J];
      if (A_SIGNED && I == A_WIDTH - 1) begin : sign_row
        assign columns[column][k] = NEGATE ? bit_and : ~bit_and;
      end else begin : plain_row
        assign columns[column][k] = NEGATE ? ~bit_and : bit_and;
      end
    end

    if (CONSTANT_BIT != 0) begin : constant_one
      assign columns[column][PRODUCTS] = 1'b1;
    end

    if (column >= ADDEND_SHIFT && column < ADDEND_SHIFT + ADDEND_WIDTH) begin : addend_bit
      assign columns[column][PRODUCTS+CONSTANT_BIT] = addend[column-ADDEND_SHIFT];
    end

    if (HEIGHT < MAX_HEIGHT) begin : empty
      assign columns[column][MAX_HEIGHT-1:HEIGHT] = '0;
    end
  end

  latur_sc_dadda_tree #(
      .WIDTH          (RESULT_WIDTH),
      .MAX_HEIGHT     (MAX_HEIGHT),
      .HEIGHTS        (HEIGHTS),
      .REGISTER_LEVEL (REGISTER_LEVEL),
      .REGISTER_OUTPUT(REGISTER_OUTPUT)
  ) u_tree (
      .clk    (clk),
      .advance(advance),
      .columns(columns),
      .result (result)
  );

endmodule
