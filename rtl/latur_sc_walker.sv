// Plane walker

module latur_sc_walker #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,

  // plane steps
  input  logic [2:0][23:0]       column_step,
  input  logic [2:0][23:0]       row_step,

  // next job
  output logic                   load_ready,
  input  logic                   job_start,
  input  logic [2:0][23:0]       job_position,
  input  logic [2:0][23:0]       job_next_row,
  input  logic [15:0]            job_width,
  input  logic [15:0]            job_height,
  input  logic                   job_half,
  input  logic                   job_tile_error,
  input  logic [7:0]             job_tile_beam,
  input  logic [7:0]             job_tile_elev,

  // pixel groups
  output logic [LANES-1:0]       walk_valid,
  output logic [LANES-1:0]       walk_last,
  output logic [LANES-1:0][23:0] walk_x,
  output logic [LANES-1:0][23:0] walk_y,
  output logic [LANES-1:0][23:0] walk_z,
  output logic                   walk_first_group,
  output logic                   walk_half,
  output logic                   walk_tile_error,
  output logic [7:0]             walk_tile_beam,
  output logic [7:0]             walk_tile_elev,
  output logic                   walker_idle
);

  localparam logic [15:0] GROUP_PIXELS = 16'(LANES);

  // Job being walked, at the first pixel of the next group and of the next row
  logic             active;
  logic             first_group;
  logic [2:0][23:0] pixel_step;
  logic [2:0][23:0] position;
  logic [2:0][23:0] next_row;
  logic [15:0]      columns_left;
  logic [15:0]      rows_left;
  logic [15:0]      width;
  logic [15:0]      width_less_one;
  logic             half;
  logic             tile_error;
  logic [7:0]       tile_beam;
  logic [7:0]       tile_elev;

  logic             row_end;
  logic             row_pair_end;
  logic             last_row;
  logic [1:0]       lane_valid;
  logic [1:0]       lane_last;
  logic             lane_wrap;
  logic             final_group;
  logic             step;

  logic [2:0][23:0] group_step;
  logic [2:0][23:0] position_stepped;
  logic [2:0][23:0] position_column;
  logic [2:0][23:0] next_row_column;
  logic [2:0][23:0] row_after_next;
  logic [2:0][23:0] lane_one;
  logic [2:0][23:0] position_next;
  logic [2:0][23:0] next_row_next;
  logic [15:0]      columns_next;
  logic [15:0]      rows_next;

  // Place the lanes of the group
  assign row_end      = columns_left == 16'd1;
  assign row_pair_end = columns_left == 16'd2;
  assign last_row     = rows_left == 16'd1;

  assign lane_valid[0] = active;
  assign lane_last[0]  = row_end && last_row;

  if (LANES == 2) begin : g_pair
    assign lane_valid[1] = active && !lane_last[0];
    assign lane_last[1]  = row_pair_end && last_row;
    assign lane_wrap     = row_end;
    assign final_group   = lane_last[0] || lane_last[1];
  end else begin : g_single
    assign lane_valid[1] = 1'b0;
    assign lane_last[1]  = 1'b0;
    assign lane_wrap     = 1'b0;
    assign final_group   = lane_last[0];
  end

  assign step       = advance && active;
  assign load_ready = advance && (!active || final_group);

  // Form every candidate with one adder each
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign group_step[axis]       = LANES == 2 ? pixel_step[axis] << 1 : pixel_step[axis];
    assign position_stepped[axis] = position[axis] + group_step[axis];
    assign position_column[axis]  = position[axis] + pixel_step[axis];
    assign next_row_column[axis]  = next_row[axis] + column_step[axis];
    assign row_after_next[axis]   = next_row[axis] + row_step[axis];
    assign lane_one[axis]         = lane_wrap ? next_row[axis] : position_column[axis];
  end

  // Choose the next group's first pixel
  always_comb begin
    position_next = position_stepped;
    next_row_next = next_row;
    columns_next  = columns_left - GROUP_PIXELS;
    rows_next     = rows_left;
    if (columns_left == GROUP_PIXELS) begin
      position_next = next_row;
      next_row_next = row_after_next;
      columns_next  = width;
      rows_next     = rows_left - 16'd1;
    end else if (LANES == 2 && row_end) begin
      position_next = next_row_column;
      next_row_next = row_after_next;
      columns_next  = width_less_one;
      rows_next     = rows_left - 16'd1;
    end
  end

  // Sequence jobs and groups
  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      first_group <= 1'b0;
    end else if (job_start) begin
      active      <= 1'b1;
      first_group <= 1'b1;
    end else if (step) begin
      active      <= !final_group;
      first_group <= 1'b0;
    end
  end

  // Walk a job one column wide as a single row along the row step, so that
  // a group never spans more than two rows
  always_ff @(posedge clk) begin
    if (job_start) begin
      pixel_step     <= job_width == 16'd1 ? row_step : column_step;
      position       <= job_position;
      next_row       <= job_next_row;
      columns_left   <= job_width == 16'd1 ? job_height : job_width;
      rows_left      <= job_width == 16'd1 ? 16'd1 : job_height;
      width          <= job_width;
      width_less_one <= job_width - 16'd1;
      half           <= job_half;
      tile_error     <= job_tile_error;
      tile_beam      <= job_tile_beam;
      tile_elev      <= job_tile_elev;
    end else if (step) begin
      position     <= position_next;
      next_row     <= next_row_next;
      columns_left <= columns_next;
      rows_left    <= rows_next;
    end
  end

  // Register the group for the mappers
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid       <= '0;
      walk_last        <= '0;
      walk_first_group <= 1'b0;
    end else if (advance) begin
      walk_valid       <= lane_valid[LANES-1:0];
      walk_last        <= lane_last[LANES-1:0];
      walk_first_group <= active && first_group;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      walk_x[0]       <= position[0];
      walk_y[0]       <= position[1];
      walk_z[0]       <= position[2];
      walk_half       <= half;
      walk_tile_error <= tile_error;
      walk_tile_beam  <= tile_beam;
      walk_tile_elev  <= tile_elev;
      if (LANES == 2) begin
        walk_x[LANES-1] <= lane_one[0];
        walk_y[LANES-1] <= lane_one[1];
        walk_z[LANES-1] <= lane_one[2];
      end
    end
  end

  assign walker_idle = !active && !(|walk_valid);

endmodule
