// Dadda squarer

module latur_sc_dadda_squarer #(
    parameter int WIDTH = 16,
    parameter int COUNT = 1,
    parameter bit NEGATE = 1'b0,
    parameter int ADDEND_WIDTH = 0,
    parameter int ADDEND_SHIFT = 0,
    parameter int RESULT_WIDTH = 2 * WIDTH + $clog2(COUNT),
    parameter logic [RESULT_WIDTH-1:0] CONSTANT = '0,
    parameter int REGISTER_LEVEL = -1,
    parameter bit REGISTER_OUTPUT = 1'b1
) (
    input  logic clk,
    input  logic advance,
    input  logic [COUNT-1:0][WIDTH-1:0] operands,
    input  logic [(ADDEND_WIDTH > 0 ? ADDEND_WIDTH : 1)-1:0] addend,
    output logic [RESULT_WIDTH-1:0] result
);

  // Square bits on the diagonal, cross products once at twice their weight
  function automatic int diagonal_height(input int column);
    return (column % 2 == 0 && column / 2 < WIDTH) ? 1 : 0;
  endfunction

  function automatic int pair_low(input int column);
    return column - WIDTH > 0 ? column - WIDTH : 0;
  endfunction

  function automatic int pair_height(input int column);
    int high;
    if (column < 2) begin
      return 0;
    end
    high = (column - 2) / 2;
    return high >= pair_low(column) ? high - pair_low(column) + 1 : 0;
  endfunction

  function automatic int square_height(input int column);
    return diagonal_height(column) + pair_height(column);
  endfunction

  // Fold the constant and the offset of inverted bits into one set of constant bits
  function automatic logic [RESULT_WIDTH-1:0] constant_bits();
    logic [127:0] total;
    logic [127:0] offset;
    offset = '0;
    for (int column = 0; column < RESULT_WIDTH; column++) begin
      offset = offset + (128'(COUNT * square_height(column)) << column);
    end
    total = 128'(CONSTANT);
    if (NEGATE) begin
      total = total - offset;
    end
    return total[RESULT_WIDTH-1:0];
  endfunction

  localparam logic [RESULT_WIDTH-1:0] CONSTANT_BITS = constant_bits();

  function automatic int column_height(input int column);
    int height;
    height = COUNT * square_height(column) + int'(CONSTANT_BITS[column]);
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
    localparam int DIAGONAL = diagonal_height(column);
    localparam int PAIRS = pair_height(column);
    localparam int LOW = pair_low(column);
    localparam int SQUARE = DIAGONAL + PAIRS;
    localparam int CONSTANT_BIT = int'(CONSTANT_BITS[column]);
    localparam int HEIGHT = column_height(column);

    for (genvar operand = 0; operand < COUNT; operand++) begin : operand_bits
      if (DIAGONAL != 0) begin : diagonal
        assign columns[column][operand*SQUARE] = NEGATE ? ~operands[operand][column/2] : operands[operand][column/2];
      end

      for (genvar k = 0; k < PAIRS; k++) begin : pair
        localparam int I = LOW + k;
        localparam int J = column - 1 - I;
        logic bit_and;
        assign bit_and = operands[operand][I] & operands[operand][J];
        assign columns[column][operand*SQUARE+DIAGONAL+k] = NEGATE ? ~bit_and : bit_and;
      end
    end

    if (CONSTANT_BIT != 0) begin : constant_one
      assign columns[column][COUNT*SQUARE] = 1'b1;
    end

    if (column >= ADDEND_SHIFT && column < ADDEND_SHIFT + ADDEND_WIDTH) begin : addend_bit
      assign columns[column][COUNT*SQUARE+CONSTANT_BIT] = addend[column-ADDEND_SHIFT];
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
