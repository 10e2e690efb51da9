// Geometry mapper

module latur_sc_mapper #(
    parameter int SIDE_WIDTH = 4
) (
    input  logic clk,
    input  logic reset,
    input  logic advance,
    input  logic in_valid,
    input  logic [23:0] in_x,
    input  logic [23:0] in_y,
    input  logic [23:0] in_z,
    input  logic [7:0] in_tile_beam,
    input  logic [7:0] in_tile_elev,
    input  logic [SIDE_WIDTH-1:0] in_side,
    input  logic [15:0] beam_scale,
    input  logic [15:0] beam_offset,
    input  logic [15:0] elev_scale,
    input  logic [15:0] elev_offset,
    input  logic [15:0] range_scale,
    input  logic [15:0] range_offset,
    input  logic [7:0] beam_count,
    input  logic [7:0] elev_count,
    input  logic [7:0] range_count,
    output logic out_valid,
    output logic [SIDE_WIDTH-1:0] out_side,
    output logic out_inside,
    output logic out_in_tile,
    output logic [2:0] out_beam_rel,
    output logic [2:0] out_elev_rel,
    output logic [6:0] out_range,
    output logic [5:0] out_beam_frac,
    output logic [5:0] out_elev_frac,
    output logic [5:0] out_range_frac,
    output logic busy
);

  localparam int STAGES = 15;

  // Valid bits
  logic [STAGES-1:0] valid_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else if (advance) begin
      valid_stage <= {valid_stage[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_stage[STAGES-1];
  assign busy = |valid_stage;

  // Sideband and tile origin
  logic [7:0] tile_beam_s14;
  logic [7:0] tile_elev_s14;

  latur_sc_delay_line #(
      .WIDTH (SIDE_WIDTH),
      .STAGES(STAGES)
  ) u_side_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (in_side),
      .out_data(out_side)
  );

  latur_sc_delay_line #(
      .WIDTH (16),
      .STAGES(STAGES - 1)
  ) u_tile_delay (
      .clk     (clk),
      .advance (advance),
      .in_data ({in_tile_elev, in_tile_beam}),
      .out_data({tile_elev_s14, tile_beam_s14})
  );

  // Take magnitudes, signs, the depth test and the depth's leading zeros in stage 1
  logic [23:0] magnitude_x;
  logic [23:0] magnitude_y;
  logic [23:0] magnitude_z;
  logic [4:0] depth_zeros;
  logic near;
  logic depth_positive;
  logic [21:0] ax_s1;
  logic [21:0] ay_s1;
  logic [21:0] az_s1;
  logic [4:0] depth_zeros_s1;
  logic sign_x_s1;
  logic sign_y_s1;
  logic depth_ok_s1;

  latur_sc_prefix_adder #(
      .WIDTH(24)
  ) u_magnitude_x (
      .a        (in_x ^ {24{in_x[23]}}),
      .b        (24'd0),
      .carry_in (in_x[23]),
      .sum      (magnitude_x),
      .carry_out()
  );

  latur_sc_prefix_adder #(
      .WIDTH(24)
  ) u_magnitude_y (
      .a        (in_y ^ {24{in_y[23]}}),
      .b        (24'd0),
      .carry_in (in_y[23]),
      .sum      (magnitude_y),
      .carry_out()
  );

  latur_sc_prefix_adder #(
      .WIDTH(24)
  ) u_magnitude_z (
      .a        (in_z ^ {24{in_z[23]}}),
      .b        (24'd0),
      .carry_in (in_z[23]),
      .sum      (magnitude_z),
      .carry_out()
  );

  latur_sc_leading_zeros #(
      .WIDTH(22)
  ) u_depth_zeros (
      .value(magnitude_z[21:0]),
      .count(depth_zeros)
  );

  assign near = magnitude_x[23:22] == 2'b00 && magnitude_y[23:22] == 2'b00 && magnitude_z[23:22] == 2'b00;
  assign depth_positive = !in_z[23] && in_z != 24'd0;

  always_ff @(posedge clk) begin
    if (advance) begin
      ax_s1 <= magnitude_x[21:0];
      ay_s1 <= magnitude_y[21:0];
      az_s1 <= magnitude_z[21:0];
      depth_zeros_s1 <= depth_zeros;
      sign_x_s1 <= in_x[23];
      sign_y_s1 <= in_y[23];
      depth_ok_s1 <= near && depth_positive;
    end
  end

  // Normalize the depth and look up the reciprocal seed in stage 2.
  // The table reads the shifted depth, not a register, so that synthesis
  // keeps it in this stage and does not pull it into stage 1.
  logic [21:0] depth_normalized;
  logic [15:0] y0;
  logic [16:0] m17_s2;
  logic [15:0] y0_s2;
  logic [4:0] ratio_shift_s2;

  assign depth_normalized = az_s1 << depth_zeros_s1;

  latur_sc_recip_seed_rom u_recip_seed_rom (
      .index(depth_normalized[20:14]),
      .data (y0)
  );

  // Keep the ratio shift p + 2 as 23 minus the leading zeros of the depth
  always_ff @(posedge clk) begin
    if (advance) begin
      m17_s2 <= depth_normalized[21:5];
      y0_s2 <= y0;
      ratio_shift_s2 <= 5'd23 - depth_zeros_s1;
    end
  end

  // Sum the squares in stages 2 and 3
  logic [37:0] sum_squares_s3;

  latur_sc_dadda_squarer #(
      .WIDTH         (18),
      .COUNT         (3),
      .REGISTER_LEVEL(3)
  ) u_sum_squares (
      .clk     (clk),
      .advance (advance),
      .operands({az_s1[21:4], ay_s1[21:4], ax_s1[21:4]}),
      .addend  (1'b0),
      .result  (sum_squares_s3)
  );

  // Form the Newton term in stages 3 and 4
  logic [15:0] y0_s4;
  logic [32:0] newton_term_s4;

  latur_sc_delay_line #(
      .WIDTH (16),
      .STAGES(2)
  ) u_y0_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (y0_s2),
      .out_data(y0_s4)
  );

  // Form d = 2^18 - floor(m17 * y0 / 2^15) as floor((2^33 + 2^15 - 1 - m17 * y0) / 2^15)
  latur_sc_dadda_multiplier #(
      .A_WIDTH       (17),
      .B_WIDTH       (16),
      .NEGATE        (1'b1),
      .CONSTANT      (33'h0_0000_7fff),
      .REGISTER_LEVEL(3)
  ) u_newton_term (
      .clk    (clk),
      .advance(advance),
      .a      (m17_s2),
      .b      (y0_s2),
      .addend (1'b0),
      .result (newton_term_s4)
  );

  // Count the leading zeros of the sum of squares in stage 4
  logic [5:0] root_zeros;
  logic [37:0] sum_squares_s4;
  logic [5:0] root_zeros_s4;

  latur_sc_leading_zeros #(
      .WIDTH(40)
  ) u_root_zeros (
      .value({2'b00, sum_squares_s3}),
      .count(root_zeros)
  );

  // Round the shift down to an even count, so that the root scale k is a whole bit shift
  always_ff @(posedge clk) begin
    if (advance) begin
      sum_squares_s4 <= sum_squares_s3;
      root_zeros_s4 <= {root_zeros[5:1], 1'b0};
    end
  end

  // Normalize the sum of squares and look up the square-root tables in stage 5
  logic [39:0] root_normalized;
  logic [16:0] root_seed;
  logic [15:0] half_recip;
  logic [11:0] m18_low_s5;
  logic [16:0] root_seed_s5;
  logic [15:0] half_recip_s5;
  logic [4:0] root_scale_s5;

  assign root_normalized = {2'b00, sum_squares_s4} << root_zeros_s4;

  latur_sc_sqrt_seed_rom u_sqrt_seed_rom (
      .index(root_normalized[39:33]),
      .data (root_seed)
  );

  latur_sc_sqrt_recip_rom u_sqrt_recip_rom (
      .index(root_normalized[39:33]),
      .data (half_recip)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      m18_low_s5 <= root_normalized[33:22];
      root_seed_s5 <= root_seed;
      half_recip_s5 <= half_recip;
      root_scale_s5 <= 5'd19 - root_zeros_s4[5:1];
    end
  end

  // Take the reciprocal y1 = y0 * d / 2^15 in stages 5 and 6
  logic [33:0] reciprocal_s6;

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (16),
      .B_WIDTH       (18),
      .REGISTER_LEVEL(3)
  ) u_reciprocal (
      .clk    (clk),
      .advance(advance),
      .a      (y0_s4),
      .b      (newton_term_s4[32:15]),
      .addend (1'b0),
      .result (reciprocal_s6)
  );

  // Take the residue m18 * 2^16 - seed^2 in stages 6 and 7
  logic [16:0] root_seed_s7;
  logic [15:0] half_recip_s7;
  logic [27:0] residue_s7;

  latur_sc_delay_line #(
      .WIDTH (33),
      .STAGES(2)
  ) u_root_seed_delay (
      .clk     (clk),
      .advance (advance),
      .in_data ({half_recip_s5, root_seed_s5}),
      .out_data({half_recip_s7, root_seed_s7})
  );

  // The residue fits in 28 bits, so only m18[11:0] reaches the tree
  latur_sc_dadda_squarer #(
      .WIDTH         (17),
      .NEGATE        (1'b1),
      .ADDEND_WIDTH  (12),
      .ADDEND_SHIFT  (16),
      .RESULT_WIDTH  (28),
      .REGISTER_LEVEL(3)
  ) u_residue (
      .clk     (clk),
      .advance (advance),
      .operands(root_seed_s5),
      .addend  (m18_low_s5),
      .result  (residue_s7)
  );

  // Multiply the lateral magnitudes by the reciprocal in stages 7 and 8
  logic [21:0] ax_s6;
  logic [21:0] ay_s6;
  logic [39:0] ratio_x_s8;
  logic [39:0] ratio_y_s8;

  latur_sc_delay_line #(
      .WIDTH (44),
      .STAGES(5)
  ) u_lateral_delay (
      .clk     (clk),
      .advance (advance),
      .in_data ({ay_s1, ax_s1}),
      .out_data({ay_s6, ax_s6})
  );

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (22),
      .B_WIDTH       (18),
      .REGISTER_LEVEL(3)
  ) u_ratio_x (
      .clk    (clk),
      .advance(advance),
      .a      (ax_s6),
      .b      (reciprocal_s6[32:15]),
      .addend (1'b0),
      .result (ratio_x_s8)
  );

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (22),
      .B_WIDTH       (18),
      .REGISTER_LEVEL(3)
  ) u_ratio_y (
      .clk    (clk),
      .advance(advance),
      .a      (ay_s6),
      .b      (reciprocal_s6[32:15]),
      .addend (1'b0),
      .result (ratio_y_s8)
  );

  // Take the root r1 = seed * 4 + floor(residue * half_recip / 2^30) in stages 8 and 9
  logic [48:0] root_s9;

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (28),
      .B_WIDTH       (16),
      .A_SIGNED      (1'b1),
      .ADDEND_WIDTH  (17),
      .ADDEND_SHIFT  (32),
      .RESULT_WIDTH  (49),
      .REGISTER_LEVEL(3)
  ) u_root (
      .clk    (clk),
      .advance(advance),
      .a      (residue_s7),
      .b      (half_recip_s7),
      .addend (root_seed_s7),
      .result (root_s9)
  );

  // Shift the ratios and test their limit in stage 9
  logic [4:0] ratio_shift_s8;
  logic depth_ok_s8;
  logic [39:0] ratio_x_shifted;
  logic [39:0] ratio_y_shifted;
  logic [16:0] tx_s9;
  logic [16:0] ty_s9;
  logic ratio_ok_s9;

  latur_sc_delay_line #(
      .WIDTH (5),
      .STAGES(6)
  ) u_ratio_shift_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (ratio_shift_s2),
      .out_data(ratio_shift_s8)
  );

  latur_sc_delay_line #(
      .WIDTH (1),
      .STAGES(7)
  ) u_depth_ok_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (depth_ok_s1),
      .out_data(depth_ok_s8)
  );

  assign ratio_x_shifted = ratio_x_s8 >> ratio_shift_s8;
  assign ratio_y_shifted = ratio_y_s8 >> ratio_shift_s8;

  always_ff @(posedge clk) begin
    if (advance) begin
      tx_s9 <= ratio_x_shifted[16:0];
      ty_s9 <= ratio_y_shifted[16:0];
      ratio_ok_s9 <= depth_ok_s8 && ratio_x_shifted[39:17] == '0 && ratio_y_shifted[39:17] == '0;
    end
  end

  // Multiply the root by the range scale in stages 10 and 11.
  // A zero sum of squares needs no special case, because the seed table is zero
  // below index 32, so r1 and the range product come out zero whatever the scale k.
  logic [34:0] range_product_s11;

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (19),
      .B_WIDTH       (16),
      .REGISTER_LEVEL(3)
  ) u_range_product (
      .clk    (clk),
      .advance(advance),
      .a      (root_s9[48:30]),
      .b      (range_scale),
      .addend (1'b0),
      .result (range_product_s11)
  );

  // Interpolate the arctangents in stages 10 and 11
  logic [16:0] atan_base_x;
  logic [10:0] atan_delta_x;
  logic [16:0] atan_base_y;
  logic [10:0] atan_delta_y;
  logic [27:0] angle_x_s11;
  logic [27:0] angle_y_s11;

  latur_sc_atan_base_rom u_atan_base_x_rom (
      .index(tx_s9[16:10]),
      .data (atan_base_x)
  );

  latur_sc_atan_delta_rom u_atan_delta_x_rom (
      .index(tx_s9[16:10]),
      .data (atan_delta_x)
  );

  latur_sc_atan_base_rom u_atan_base_y_rom (
      .index(ty_s9[16:10]),
      .data (atan_base_y)
  );

  latur_sc_atan_delta_rom u_atan_delta_y_rom (
      .index(ty_s9[16:10]),
      .data (atan_delta_y)
  );

  // Add the base at weight 2^10 inside the tree, so one carry-propagate adder gives the angle
  latur_sc_dadda_multiplier #(
      .A_WIDTH       (11),
      .B_WIDTH       (10),
      .ADDEND_WIDTH  (17),
      .ADDEND_SHIFT  (10),
      .RESULT_WIDTH  (28),
      .REGISTER_LEVEL(3)
  ) u_angle_x (
      .clk    (clk),
      .advance(advance),
      .a      (atan_delta_x),
      .b      (tx_s9[9:0]),
      .addend (atan_base_x),
      .result (angle_x_s11)
  );

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (11),
      .B_WIDTH       (10),
      .ADDEND_WIDTH  (17),
      .ADDEND_SHIFT  (10),
      .RESULT_WIDTH  (28),
      .REGISTER_LEVEL(3)
  ) u_angle_y (
      .clk    (clk),
      .advance(advance),
      .a      (atan_delta_y),
      .b      (ty_s9[9:0]),
      .addend (atan_base_y),
      .result (angle_y_s11)
  );

  // Shift the range product by the root scale in stage 12
  logic [4:0] root_scale_s11;
  logic [5:0] range_shift;
  logic [34:0] range_shifted;
  logic [20:0] range_scaled_s12;

  latur_sc_delay_line #(
      .WIDTH (5),
      .STAGES(6)
  ) u_root_scale_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (root_scale_s5),
      .out_data(root_scale_s11)
  );

  assign range_shift = 6'd32 - 6'(root_scale_s11);
  assign range_shifted = range_product_s11 >> range_shift;

  always_ff @(posedge clk) begin
    if (advance) begin
      range_scaled_s12 <= range_shifted[20:0];
    end
  end

  // Scale the angles in stages 12 and 13
  logic [32:0] beam_product_s13;
  logic [32:0] elev_product_s13;

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (17),
      .B_WIDTH       (16),
      .REGISTER_LEVEL(3)
  ) u_beam_product (
      .clk    (clk),
      .advance(advance),
      .a      (angle_x_s11[26:10]),
      .b      (beam_scale),
      .addend (1'b0),
      .result (beam_product_s13)
  );

  latur_sc_dadda_multiplier #(
      .A_WIDTH       (17),
      .B_WIDTH       (16),
      .REGISTER_LEVEL(3)
  ) u_elev_product (
      .clk    (clk),
      .advance(advance),
      .a      (angle_y_s11[26:10]),
      .b      (elev_scale),
      .addend (1'b0),
      .result (elev_product_s13)
  );

  // Add the range offset in stage 13
  logic [22:0] range_index;
  logic [22:0] range_index_s13;

  latur_sc_prefix_adder #(
      .WIDTH(23)
  ) u_range_index (
      .a        ({2'b00, range_scaled_s12}),
      .b        ({{7{range_offset[15]}}, range_offset}),
      .carry_in (1'b0),
      .sum      (range_index),
      .carry_out()
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      range_index_s13 <= range_index;
    end
  end

  // Add the beam and elevation offsets and test the range in stage 14
  logic sign_x_s13;
  logic sign_y_s13;
  logic ratio_ok_s13;
  logic [16:0] beam_term;
  logic [16:0] elev_term;
  logic beam_round;
  logic elev_round;
  logic [16:0] beam_index;
  logic [16:0] elev_index;
  logic [16:0] beam_index_s14;
  logic [16:0] elev_index_s14;
  logic ratio_ok_s14;
  logic range_ok_s14;
  logic [6:0] range_cell_s14;
  logic [5:0] range_frac_s14;
  logic range_ok;

  latur_sc_delay_line #(
      .WIDTH (2),
      .STAGES(12)
  ) u_sign_delay (
      .clk     (clk),
      .advance (advance),
      .in_data ({sign_y_s1, sign_x_s1}),
      .out_data({sign_y_s13, sign_x_s13})
  );

  latur_sc_delay_line #(
      .WIDTH (1),
      .STAGES(4)
  ) u_ratio_ok_delay (
      .clk     (clk),
      .advance (advance),
      .in_data (ratio_ok_s9),
      .out_data(ratio_ok_s13)
  );

  assign range_ok = !range_index_s13[22] && {1'b0, range_index_s13[21:6]} + 17'd1 < {9'd0, range_count};

  // A negative angle gives floor(-P / 2^19) = ~(P >> 19) + (P[18:0] == 0)
  assign beam_term = {3'b000, beam_product_s13[32:19]} ^ {17{sign_x_s13}};
  assign elev_term = {3'b000, elev_product_s13[32:19]} ^ {17{sign_y_s13}};
  assign beam_round = sign_x_s13 && beam_product_s13[18:0] == 19'd0;
  assign elev_round = sign_y_s13 && elev_product_s13[18:0] == 19'd0;

  latur_sc_prefix_adder #(
      .WIDTH(17)
  ) u_beam_index (
      .a        ({beam_offset[15], beam_offset}),
      .b        (beam_term),
      .carry_in (beam_round),
      .sum      (beam_index),
      .carry_out()
  );

  latur_sc_prefix_adder #(
      .WIDTH(17)
  ) u_elev_index (
      .a        ({elev_offset[15], elev_offset}),
      .b        (elev_term),
      .carry_in (elev_round),
      .sum      (elev_index),
      .carry_out()
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      beam_index_s14 <= beam_index;
      elev_index_s14 <= elev_index;
      ratio_ok_s14 <= ratio_ok_s13;
      range_ok_s14 <= range_ok;
      range_cell_s14 <= range_index_s13[12:6];
      range_frac_s14 <= range_index_s13[5:0];
    end
  end

  // Test the volume and the tile in stage 15
  logic beam_ok;
  logic elev_ok;
  logic inside_volume;
  logic [8:0] beam_rel;
  logic [8:0] elev_rel;
  logic in_tile;

  assign beam_ok = !beam_index_s14[16] && {1'b0, beam_index_s14[15:6]} + 11'd1 < {3'd0, beam_count};
  assign elev_ok = !elev_index_s14[16] && {1'b0, elev_index_s14[15:6]} + 11'd1 < {3'd0, elev_count};
  assign inside_volume = ratio_ok_s14 && range_ok_s14 && beam_ok && elev_ok;
  assign beam_rel = {1'b0, beam_index_s14[13:6]} - {1'b0, tile_beam_s14};
  assign elev_rel = {1'b0, elev_index_s14[13:6]} - {1'b0, tile_elev_s14};
  assign in_tile = inside_volume && !beam_rel[8] && beam_rel[7:0] < 8'd7 && !elev_rel[8] && elev_rel[7:0] < 8'd7;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_inside <= inside_volume;
      out_in_tile <= in_tile;
      out_beam_rel <= beam_rel[2:0];
      out_elev_rel <= elev_rel[2:0];
      out_range <= range_cell_s14;
      out_beam_frac <= beam_index_s14[5:0];
      out_elev_frac <= elev_index_s14[5:0];
      out_range_frac <= range_frac_s14;
    end
  end

endmodule
