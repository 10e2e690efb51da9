// Dadda reduction tree

module latur_sc_dadda_tree #(
    parameter int WIDTH = 16,
    parameter int MAX_HEIGHT = 8,
    parameter logic [8*WIDTH-1:0] HEIGHTS = '0,
    parameter int REGISTER_LEVEL = -1,
    parameter bit REGISTER_OUTPUT = 1'b1
) (
    input  logic clk,
    input  logic advance,
    input  logic [WIDTH-1:0][MAX_HEIGHT-1:0] columns,
    output logic [WIDTH-1:0] result
);

  localparam int LEVEL_LIMIT = 8;
  localparam int SCHEDULE_BITS = (LEVEL_LIMIT + 1) * WIDTH * 32;

  // Locate one 8-bit field of the schedule (0 height, 1 compressors, 2 full adders, 3 half adders)
  function automatic int field_base(input int level, input int column, input int field);
    return ((level * WIDTH + column) * 4 + field) * 8;
  endfunction

  // Plan every level for the smallest height the column rules can reach.
  // A compressor takes its carry_in from the carry_out of the column below when one is left,
  // else from a fifth bit of its own column. Carries out of the top column are dropped,
  // because the result is taken modulo 2^WIDTH.
  function automatic logic [SCHEDULE_BITS-1:0] build_schedule();
    logic [SCHEDULE_BITS-1:0] schedule;
    logic [WIDTH-1:0][7:0] height;
    logic [WIDTH-1:0][7:0] next_height;
    logic [WIDTH-1:0][7:0] quads;
    logic [WIDTH-1:0][7:0] fulls;
    logic [WIDTH-1:0][7:0] halves;
    int tallest;
    int target;
    int feasible;
    int left_quads;
    int incoming;
    int used;
    int linked;
    int count;
    int need;
    int remaining;
    height = HEIGHTS;
    for (int level = 0; level <= LEVEL_LIMIT; level++) begin
      tallest = 0;
      for (int column = 0; column < WIDTH; column++) begin
        schedule[field_base(level, column, 0)+:8] = height[column];
        if (int'(height[column]) > tallest) begin
          tallest = int'(height[column]);
        end
      end
      quads = '0;
      fulls = '0;
      halves = '0;
      next_height = height;
      if (tallest > 2 && level < LEVEL_LIMIT) begin
        feasible = 0;
        target = 2;
        while (feasible == 0 && target < tallest) begin
          feasible = 1;
          for (int column = 0; column < WIDTH; column++) begin
            left_quads = 0;
            incoming = 0;
            if (column > 0) begin
              left_quads = int'(quads[column-1]);
              incoming = int'(quads[column-1]) + int'(fulls[column-1]) + int'(halves[column-1]);
            end
            quads[column] = '0;
            fulls[column] = '0;
            halves[column] = '0;
            used = 0;
            linked = 0;
            count = int'(height[column]) + left_quads + incoming;
            while (count > target && feasible == 1) begin
              need = count - target;
              remaining = int'(height[column]) - used;
              if (need >= 3 && linked < left_quads && remaining >= 4) begin
                quads[column] = quads[column] + 8'd1;
                linked = linked + 1;
                used = used + 4;
                count = count - 4;
              end else if (need >= 3 && linked == left_quads && remaining >= 5) begin
                quads[column] = quads[column] + 8'd1;
                used = used + 5;
                count = count - 4;
              end else if (need >= 2 && remaining >= 3) begin
                fulls[column] = fulls[column] + 8'd1;
                used = used + 3;
                count = count - 2;
              end else if (remaining >= 2) begin
                halves[column] = halves[column] + 8'd1;
                used = used + 2;
                count = count - 1;
              end else begin
                feasible = 0;
              end
            end
            next_height[column] = 8'(count);
          end
          target = target + 1;
        end
        height = next_height;
      end
      for (int column = 0; column < WIDTH; column++) begin
        schedule[field_base(level, column, 1)+:8] = quads[column];
        schedule[field_base(level, column, 2)+:8] = fulls[column];
        schedule[field_base(level, column, 3)+:8] = halves[column];
      end
    end
    return schedule;
  endfunction

  localparam logic [SCHEDULE_BITS-1:0] SCHEDULE = build_schedule();

  // Count the levels until every column holds two bits or fewer
  function automatic int count_levels();
    int levels;
    int tallest;
    levels = 0;
    for (int level = 0; level < LEVEL_LIMIT; level++) begin
      tallest = 0;
      for (int column = 0; column < WIDTH; column++) begin
        if (int'(SCHEDULE[field_base(level, column, 0)+:8]) > tallest) begin
          tallest = int'(SCHEDULE[field_base(level, column, 0)+:8]);
        end
      end
      if (tallest > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = count_levels();

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] total;

  // Levels, each with its own wires, so that no signal feeds back into itself
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    wire [MAX_HEIGHT-1:0] incoming[WIDTH];
    wire [MAX_HEIGHT-1:0] staged[WIDTH];
    wire [MAX_HEIGHT-1:0] outgoing[WIDTH];
    wire [MAX_HEIGHT-1:0] quad_carry[WIDTH];
    wire [MAX_HEIGHT-1:0] quad_carry_out[WIDTH];
    wire [MAX_HEIGHT-1:0] full_carry[WIDTH];
    wire [MAX_HEIGHT-1:0] half_carry[WIDTH];

    for (genvar column = 0; column < WIDTH; column++) begin : column_stage
      localparam int HEIGHT = int'(SCHEDULE[field_base(level, column, 0)+:8]);
      localparam int QUADS = int'(SCHEDULE[field_base(level, column, 1)+:8]);
      localparam int FULLS = int'(SCHEDULE[field_base(level, column, 2)+:8]);
      localparam int HALVES = int'(SCHEDULE[field_base(level, column, 3)+:8]);
      localparam int LEFT_QUADS = column > 0 ? int'(SCHEDULE[field_base(level, column - 1, 1)+:8]) : 0;
      localparam int LEFT_FULLS = column > 0 ? int'(SCHEDULE[field_base(level, column - 1, 2)+:8]) : 0;
      localparam int LEFT_HALVES = column > 0 ? int'(SCHEDULE[field_base(level, column - 1, 3)+:8]) : 0;
      localparam int LINKED = QUADS < LEFT_QUADS ? QUADS : LEFT_QUADS;
      localparam int FULL_BASE = 4 * QUADS + QUADS - LINKED;
      localparam int HALF_BASE = FULL_BASE + 3 * FULLS;
      localparam int USED = HALF_BASE + 2 * HALVES;
      localparam int PASSED = HEIGHT - USED;
      localparam int SPARE = LEFT_QUADS - LINKED;
      localparam int OUT_FULL = QUADS;
      localparam int OUT_HALF = OUT_FULL + FULLS;
      localparam int OUT_PASSED = OUT_HALF + HALVES;
      localparam int OUT_SPARE = OUT_PASSED + PASSED;
      localparam int OUT_QUAD_CARRY = OUT_SPARE + SPARE;
      localparam int OUT_FULL_CARRY = OUT_QUAD_CARRY + LEFT_QUADS;
      localparam int OUT_HALF_CARRY = OUT_FULL_CARRY + LEFT_FULLS;

      // Bits in from the level below
      if (HEIGHT > 0 && level == 0) begin : first_bits
        assign incoming[column][HEIGHT-1:0] = columns[column][HEIGHT-1:0];
      end else if (HEIGHT > 0) begin : next_bits
        assign incoming[column][HEIGHT-1:0] = stage[level-1].outgoing[column][HEIGHT-1:0];
      end

      // Pipeline register at one level
      if (HEIGHT > 0 && level == REGISTER_LEVEL) begin : held
        logic [HEIGHT-1:0] bits;
        always_ff @(posedge clk) begin
          if (advance) begin
            bits <= incoming[column][HEIGHT-1:0];
          end
        end
        assign staged[column][HEIGHT-1:0] = bits;
      end else if (HEIGHT > 0) begin : passed
        assign staged[column][HEIGHT-1:0] = incoming[column][HEIGHT-1:0];
      end

      if (level < LEVELS) begin : reduce
        // Compressors
        for (genvar k = 0; k < QUADS; k++) begin : quad
          logic carry_in;
          if (k < LINKED) begin : linked
            assign carry_in = quad_carry_out[column-1][k];
          end else begin : own
            assign carry_in = staged[column][4*QUADS+k-LINKED];
          end
          latur_sc_compressor_4_2 u_compressor (
              .x1       (staged[column][4*k]),
              .x2       (staged[column][4*k+1]),
              .x3       (staged[column][4*k+2]),
              .x4       (staged[column][4*k+3]),
              .carry_in (carry_in),
              .sum      (outgoing[column][k]),
              .carry    (quad_carry[column][k]),
              .carry_out(quad_carry_out[column][k])
          );
        end

        // Full adders
        for (genvar k = 0; k < FULLS; k++) begin : full
          latur_sc_full_adder u_full_adder (
              .a    (staged[column][FULL_BASE+3*k]),
              .b    (staged[column][FULL_BASE+3*k+1]),
              .c    (staged[column][FULL_BASE+3*k+2]),
              .sum  (outgoing[column][OUT_FULL+k]),
              .carry(full_carry[column][k])
          );
        end

        // Half adders
        for (genvar k = 0; k < HALVES; k++) begin : half
          latur_sc_half_adder u_half_adder (
              .a    (staged[column][HALF_BASE+2*k]),
              .b    (staged[column][HALF_BASE+2*k+1]),
              .sum  (outgoing[column][OUT_HALF+k]),
              .carry(half_carry[column][k])
          );
        end

        // Bits that pass to the next level
        for (genvar k = 0; k < PASSED; k++) begin : pass
          assign outgoing[column][OUT_PASSED+k] = staged[column][USED+k];
        end

        for (genvar k = 0; k < SPARE; k++) begin : spare
          assign outgoing[column][OUT_SPARE+k] = quad_carry_out[column-1][LINKED+k];
        end

        // Carries from the column below
        for (genvar k = 0; k < LEFT_QUADS; k++) begin : quad_carry_in
          assign outgoing[column][OUT_QUAD_CARRY+k] = quad_carry[column-1][k];
        end

        for (genvar k = 0; k < LEFT_FULLS; k++) begin : full_carry_in
          assign outgoing[column][OUT_FULL_CARRY+k] = full_carry[column-1][k];
        end

        for (genvar k = 0; k < LEFT_HALVES; k++) begin : half_carry_in
          assign outgoing[column][OUT_HALF_CARRY+k] = half_carry[column-1][k];
        end
      end
    end
  end

  // Two rows out
  for (genvar column = 0; column < WIDTH; column++) begin : final_column
    localparam int HEIGHT = int'(SCHEDULE[field_base(LEVELS, column, 0)+:8]);
    if (HEIGHT >= 1) begin : sum_bit
      assign sum_row[column] = stage[LEVELS].staged[column][0];
    end else begin : sum_zero
      assign sum_row[column] = 1'b0;
    end
    if (HEIGHT >= 2) begin : carry_bit
      assign carry_row[column] = stage[LEVELS].staged[column][1];
    end else begin : carry_zero
      assign carry_row[column] = 1'b0;
    end
  end

  // Carry-propagate adder
  latur_sc_prefix_adder #(
      .WIDTH(WIDTH)
  ) u_adder (
      .a        (sum_row),
      .b        (carry_row),
      .carry_in (1'b0),
      .sum      (total),
      .carry_out()
  );

  if (REGISTER_OUTPUT) begin : output_register
    always_ff @(posedge clk) begin
      if (advance) begin
        result <= total;
      end
    end
  end else begin : output_direct
    assign result = total;
  end

endmodule
