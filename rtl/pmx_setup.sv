module pmx_setup (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [3:0]  issue_id,
  input  logic [2:0]  issue_edges,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] vertex0,
  input  logic [79:0] vertex1,
  input  logic [79:0] vertex2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  config_raster,
  input  logic [2:0]  config_snap_bits,
  input  logic [15:0] config_offset_factor,
  input  logic [15:0] config_offset_units,
  output logic        decision_valid,
  output logic [3:0]  decision_id,
  output logic        decision_emit,
  output logic [1:0]  decision_mode,
  output logic        decision_back,
  output logic        bias_valid,
  output logic [3:0]  bias_id,
  output logic [24:0] bias_value
);

  // reciprocal seed and newton offset
  function automatic logic [128*39-1:0] seed_entries();
    logic [128*39-1:0] entries;
    longint seed;
    for (int index = 0; index < 128; index++) begin
      seed = ((2 ** 25) / (257 + 2 * index) + 1) / 2;
      entries[index*39 +: 39] = {23'((64'd1 << 31) - (64'd32768 + 64'd256 * 64'(index)) * 64'(seed)), 16'(seed)};
    end
    return entries;
  endfunction

  localparam logic [128*39-1:0] SeedTable = seed_entries();

  // decode the table as an or of one-hot terms, because an indexed constant becomes a rom in yosys.
  function automatic logic [38:0] seed_lookup(input logic [6:0] index);
    logic [38:0] entry;
    entry = '0;
    for (int e = 0; e < 128; e++) begin
      entry = entry | ({39{index == 7'(e)}} & SeedTable[e*39 +: 39]);
    end
    return entry;
  endfunction

  function automatic logic [3:0] reduction_shift(input logic [23:0] magnitude);
    logic [3:0] shift;
    shift = '0;
    for (int b = 15; b < 24; b++) begin
      if (magnitude[b]) begin
        shift = 4'(b - 14);
      end
    end
    return shift;
  endfunction

  function automatic logic [23:0] operand_magnitude(input logic signed [24:0] value);
    return 24'(value ^ {25{value[24]}});
  endfunction

  // valid pipeline
  logic [17:2] stage_valid;
  logic [17:2] stage_enter;
  logic [17:2] stage_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[16:2], issue_valid};
    end
  end

  assign stage_enter = {stage_valid[16:2], issue_valid};

  for (genvar n = 2; n <= 17; n++) begin : g_stage_gate
    pmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enter[n] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  assign decision_valid = stage_valid[7];
  assign bias_valid = stage_valid[17];

  // settings copies
  // the copies trail the settings by one cycle. a settings write completes only with
  // the face pipeline empty, and the next face reaches the snap stage three cycles
  // after its acceptance, so no face sees the lag.
  logic snap_enable;
  logic [7:0] snap_step;
  logic [7:0] snap_half;
  // half the snap step is a wire from the step; a second register bank would hold the
  // same bits one place lower and synthesis would merge the two
  assign snap_half = snap_step >> 1;
  logic [7:0] snap_low_mask;
  logic [7:0] snap_carry_mask;
  logic [9:0] raster;
  logic [15:0] offset_factor;
  logic signed [20:0] units_rounded;

  always_ff @(posedge clk) begin
    snap_enable <= (config_snap_bits != 3'd0);
    snap_step <= 8'd1 << config_snap_bits;
    snap_low_mask <= (8'd1 << config_snap_bits) - 8'd1;
    snap_carry_mask <= (8'd1 << config_snap_bits >> 1) - 8'd1;
    raster <= config_raster;
    offset_factor <= config_offset_factor;
    units_rounded <= $signed({config_offset_units[15], config_offset_units, 4'd0}) + 21'sd2048;
  end

  // issue
  logic [3:0] face_id_2;
  logic [2:0] edges_2;

  always_ff @(posedge stage_clk[2]) begin
    face_id_2 <= issue_id;
    edges_2 <= issue_edges;
  end

  // snap and deltas
  // snap(c) is c + half - adjust(c), with the rounded-off bits and the saturation step in adjust(c).
  // the deltas add adjust as two narrow operands, so one wide adder follows the file read.
  function automatic logic [7:0] snap_adjust(input logic [23:0] coordinate);
    logic [7:0] rounded;
    logic saturate;
    rounded = (coordinate[7:0] + snap_half) & snap_low_mask;
    saturate = snap_enable && !coordinate[23] && (&(coordinate[22:0] | {15'd0, snap_carry_mask}));
    return rounded | (saturate ? snap_step : 8'd0);
  endfunction

  function automatic logic signed [24:0] snapped_delta(input logic [23:0] to, input logic [23:0] from);
    return $signed({to[23], to}) - $signed({from[23], from}) - $signed({17'd0, snap_adjust(to)}) + $signed({17'd0, snap_adjust(from)});
  endfunction

  logic [3:0] face_id_3;
  logic [2:0] edges_3;
  logic signed [24:0] delta_x1_3;
  logic signed [24:0] delta_y1_3;
  logic signed [24:0] delta_x2_3;
  logic signed [24:0] delta_y2_3;
  logic signed [24:0] delta_z1_3;
  logic signed [24:0] delta_z2_3;

  always_ff @(posedge stage_clk[3]) begin
    face_id_3 <= face_id_2;
    edges_3 <= edges_2;
    delta_x1_3 <= snapped_delta(vertex1[23:0], vertex0[23:0]);
    delta_y1_3 <= snapped_delta(vertex1[47:24], vertex0[47:24]);
    delta_x2_3 <= snapped_delta(vertex2[23:0], vertex0[23:0]);
    delta_y2_3 <= snapped_delta(vertex2[47:24], vertex0[47:24]);
    delta_z1_3 <= $signed({1'b0, vertex1[71:48]}) - $signed({1'b0, vertex0[71:48]});
    delta_z2_3 <= $signed({1'b0, vertex2[71:48]}) - $signed({1'b0, vertex0[71:48]});
  end

  // area partial products and operand reduction
  // each area term multiplies by the other delta in 7-bit digits, three unsigned and a signed top digit.
  logic [3:0] shift_xy;
  logic [3:0] shift_z;

  assign shift_xy = reduction_shift(operand_magnitude(delta_x1_3) | operand_magnitude(delta_y1_3) | operand_magnitude(delta_x2_3) | operand_magnitude(delta_y2_3));
  assign shift_z = reduction_shift(operand_magnitude(delta_z1_3) | operand_magnitude(delta_z2_3));

  logic [3:0] face_id_4;
  logic [2:0] edges_4;
  logic signed [31:0] area_first_digit_4 [3];
  logic signed [28:0] area_first_top_4;
  logic signed [31:0] area_second_digit_4 [3];
  logic signed [28:0] area_second_top_4;
  logic signed [15:0] reduced_x1_4;
  logic signed [15:0] reduced_y1_4;
  logic signed [15:0] reduced_x2_4;
  logic signed [15:0] reduced_y2_4;
  logic signed [15:0] reduced_z1_4;
  logic signed [15:0] reduced_z2_4;
  logic [3:0] shift_xy_4;
  logic [3:0] shift_z_4;

  always_ff @(posedge stage_clk[4]) begin
    face_id_4 <= face_id_3;
    edges_4 <= edges_3;
    for (int d = 0; d < 3; d++) begin
      area_first_digit_4[d] <= 32'(delta_x1_3) * 32'($signed({1'b0, delta_y2_3[7*d +: 7]}));
      area_second_digit_4[d] <= 32'(delta_x2_3) * 32'($signed({1'b0, delta_y1_3[7*d +: 7]}));
    end
    area_first_top_4 <= 29'(delta_x1_3) * 29'($signed(delta_y2_3[24:21]));
    area_second_top_4 <= 29'(delta_x2_3) * 29'($signed(delta_y1_3[24:21]));
    reduced_x1_4 <= 16'(delta_x1_3 >>> shift_xy);
    reduced_y1_4 <= 16'(delta_y1_3 >>> shift_xy);
    reduced_x2_4 <= 16'(delta_x2_3 >>> shift_xy);
    reduced_y2_4 <= 16'(delta_y2_3 >>> shift_xy);
    reduced_z1_4 <= 16'(delta_z1_3 >>> shift_z);
    reduced_z2_4 <= 16'(delta_z2_3 >>> shift_z);
    shift_xy_4 <= shift_xy;
    shift_z_4 <= shift_z;
  end

  // area terms and numerator partial products
  // the deltas stay within 2**24 - 1, so each term is below 2**48 in magnitude.
  // each numerator product splits its second operand into a low byte and a signed high byte.
  logic [3:0] face_id_5;
  logic [2:0] edges_5;
  logic signed [49:0] area_first_5;
  logic signed [49:0] area_second_5;
  logic signed [23:0] numerator_x_left_low_5;
  logic signed [23:0] numerator_x_left_high_5;
  logic signed [23:0] numerator_x_right_low_5;
  logic signed [23:0] numerator_x_right_high_5;
  logic signed [23:0] numerator_y_left_low_5;
  logic signed [23:0] numerator_y_left_high_5;
  logic signed [23:0] numerator_y_right_low_5;
  logic signed [23:0] numerator_y_right_high_5;
  logic [4:0] shift_sum_5;

  always_ff @(posedge stage_clk[5]) begin
    face_id_5 <= face_id_4;
    edges_5 <= edges_4;
    area_first_5 <= 50'(area_first_digit_4[0]) + 50'(area_first_digit_4[1]) * 50'sd128 + 50'(area_first_digit_4[2]) * 50'sd16384 + 50'(area_first_top_4) * 50'sd2097152;
    area_second_5 <= 50'(area_second_digit_4[0]) + 50'(area_second_digit_4[1]) * 50'sd128 + 50'(area_second_digit_4[2]) * 50'sd16384 + 50'(area_second_top_4) * 50'sd2097152;
    numerator_x_left_low_5 <= 24'(reduced_z1_4) * 24'($signed({1'b0, reduced_y2_4[7:0]}));
    numerator_x_left_high_5 <= 24'(reduced_z1_4) * 24'($signed(reduced_y2_4[15:8]));
    numerator_x_right_low_5 <= 24'(reduced_z2_4) * 24'($signed({1'b0, reduced_y1_4[7:0]}));
    numerator_x_right_high_5 <= 24'(reduced_z2_4) * 24'($signed(reduced_y1_4[15:8]));
    numerator_y_left_low_5 <= 24'(reduced_x1_4) * 24'($signed({1'b0, reduced_z2_4[7:0]}));
    numerator_y_left_high_5 <= 24'(reduced_x1_4) * 24'($signed(reduced_z2_4[15:8]));
    numerator_y_right_low_5 <= 24'(reduced_x2_4) * 24'($signed({1'b0, reduced_z1_4[7:0]}));
    numerator_y_right_high_5 <= 24'(reduced_x2_4) * 24'($signed(reduced_z1_4[15:8]));
    shift_sum_5 <= 5'(shift_xy_4) + 5'(shift_z_4);
  end

  // area magnitude and numerators
  // both differences are formed, so the magnitude needs no negation after the subtraction.
  logic signed [49:0] area_difference;
  logic [48:0] area_negated;

  assign area_difference = area_first_5 - area_second_5;
  assign area_negated = 49'(area_second_5 - area_first_5);

  logic [3:0] face_id_6;
  logic [2:0] edges_6;
  logic area_negative_6;
  logic [48:0] area_magnitude_6;
  logic signed [32:0] numerator_x_6;
  logic signed [32:0] numerator_y_6;
  logic [4:0] shift_sum_6;

  always_ff @(posedge stage_clk[6]) begin
    face_id_6 <= face_id_5;
    edges_6 <= edges_5;
    area_negative_6 <= area_difference[49];
    area_magnitude_6 <= area_difference[49] ? area_negated : 49'(area_difference);
    numerator_x_6 <= 33'(numerator_x_left_high_5) * 33'sd256 + 33'(numerator_x_left_low_5) - 33'(numerator_x_right_high_5) * 33'sd256 - 33'(numerator_x_right_low_5);
    numerator_y_6 <= 33'(numerator_y_left_high_5) * 33'sd256 + 33'(numerator_y_left_low_5) - 33'(numerator_y_right_high_5) * 33'sd256 - 33'(numerator_y_right_low_5);
    shift_sum_6 <= shift_sum_5;
  end

  // facing, culling, mode and leading zeros
  logic area_zero;
  logic front;
  logic culled;
  logic [1:0] mode_field;
  logic [1:0] mode;
  logic [5:0] area_leading_zeros;

  assign area_zero = (area_magnitude_6 == 49'd0);
  assign front = area_zero || (!area_negative_6 != raster[0]);
  assign culled = front ? raster[2] : raster[1];
  assign mode_field = front ? raster[4:3] : raster[6:5];
  assign mode = (mode_field == 2'd3) ? 2'd0 : mode_field;

  always_comb begin
    area_leading_zeros = 6'd49;
    for (int b = 0; b < 49; b++) begin
      if (area_magnitude_6[b]) begin
        area_leading_zeros = 6'(48 - b);
      end
    end
  end

  logic offset_enable_7;
  logic area_zero_7;
  logic [48:0] area_magnitude_7;
  logic [5:0] area_leading_zeros_7;
  logic [31:0] numerator_x_magnitude_7;
  logic [31:0] numerator_y_magnitude_7;
  logic [4:0] shift_sum_7;

  always_ff @(posedge stage_clk[7]) begin
    decision_id <= face_id_6;
    decision_emit <= !culled && ((mode == 2'd0) ? !area_zero : (edges_6 != 3'd0));
    decision_mode <= mode;
    decision_back <= !front;
    offset_enable_7 <= raster[7 + mode];
    area_zero_7 <= area_zero;
    area_magnitude_7 <= area_magnitude_6;
    area_leading_zeros_7 <= area_leading_zeros;
    numerator_x_magnitude_7 <= numerator_x_6[32] ? 32'(-numerator_x_6) : 32'(numerator_x_6);
    numerator_y_magnitude_7 <= numerator_y_6[32] ? 32'(-numerator_y_6) : 32'(numerator_y_6);
    shift_sum_7 <= shift_sum_6;
  end

  // normalize and seed
  logic [48:0] area_normalized;
  logic [14:0] mantissa;

  assign area_normalized = area_magnitude_7 << area_leading_zeros_7;
  assign mantissa = 15'(area_normalized >> 33);

  logic [3:0] face_id_8;
  logic offset_enable_8;
  logic area_zero_8;
  logic [7:0] mantissa_low_8;
  logic [15:0] seed_8;
  logic [22:0] newton_offset_8;
  logic [6:0] slope_shift_8;
  logic [31:0] numerator_max_8;

  always_ff @(posedge stage_clk[8]) begin
    face_id_8 <= decision_id;
    offset_enable_8 <= offset_enable_7;
    area_zero_8 <= area_zero_7;
    mantissa_low_8 <= mantissa[7:0];
    {newton_offset_8, seed_8} <= seed_lookup(mantissa[14:8]);
    // slope_shift is 14 - q, with p = 49 - leading zeros
    slope_shift_8 <= 7'd66 - 7'(area_leading_zeros_7) - 7'(shift_sum_7);
    // choose the larger numerator before the slope product, which is exact because the
    // product, shift and clamp are all monotonic in abs(N)
    numerator_max_8 <= (numerator_x_magnitude_7 > numerator_y_magnitude_7) ? numerator_x_magnitude_7 : numerator_y_magnitude_7;
  end

  // newton step
  // the table holds 2**31 - (M - low) * S, so only the low mantissa byte is multiplied here.
  // E >> 15 is 2**16 + newton_error, and newton_error lies in -254 to 255.
  logic signed [25:0] newton_residue;

  assign newton_residue = $signed({3'd0, newton_offset_8}) - $signed(26'(mantissa_low_8) * 26'(seed_8));

  logic [3:0] face_id_9;
  logic offset_enable_9;
  logic area_zero_9;
  logic [15:0] seed_9;
  logic signed [8:0] newton_error_9;
  logic [6:0] slope_shift_9;
  logic [31:0] numerator_max_9;

  always_ff @(posedge stage_clk[9]) begin
    face_id_9 <= face_id_8;
    offset_enable_9 <= offset_enable_8;
    area_zero_9 <= area_zero_8;
    seed_9 <= seed_8;
    newton_error_9 <= 9'(newton_residue >>> 15);
    slope_shift_9 <= slope_shift_8;
    numerator_max_9 <= numerator_max_8;
  end

  // reciprocal correction, with the error split into a low nibble and a signed high part
  logic [3:0] face_id_10;
  logic offset_enable_10;
  logic area_zero_10;
  logic [15:0] seed_10;
  logic [19:0] correction_low_10;
  logic signed [21:0] correction_high_10;
  logic [6:0] slope_shift_10;
  logic [31:0] numerator_max_10;

  always_ff @(posedge stage_clk[10]) begin
    face_id_10 <= face_id_9;
    offset_enable_10 <= offset_enable_9;
    area_zero_10 <= area_zero_9;
    seed_10 <= seed_9;
    correction_low_10 <= 20'(seed_9) * 20'(newton_error_9[3:0]);
    correction_high_10 <= 22'($signed({1'b0, seed_9})) * 22'($signed(newton_error_9[8:4]));
    slope_shift_10 <= slope_shift_9;
    numerator_max_10 <= numerator_max_9;
  end

  // the seed enters above the correction, so one adder gives seed + (correction >>> 16)
  logic [15:0] reciprocal;

  assign reciprocal = 16'(({seed_10, 16'd0} + 32'(correction_high_10) * 32'd16 + 32'(correction_low_10)) >> 16);

  logic [3:0] face_id_11;
  logic offset_enable_11;
  logic area_zero_11;
  logic [15:0] reciprocal_11;
  logic [6:0] slope_shift_11;
  logic [31:0] numerator_max_11;

  always_ff @(posedge stage_clk[11]) begin
    face_id_11 <= face_id_10;
    offset_enable_11 <= offset_enable_10;
    area_zero_11 <= area_zero_10;
    reciprocal_11 <= reciprocal;
    slope_shift_11 <= slope_shift_10;
    numerator_max_11 <= numerator_max_10;
  end

  // slope partial products, one per reciprocal nibble
  logic [3:0] face_id_12;
  logic offset_enable_12;
  logic area_zero_12;
  logic [6:0] slope_shift_12;
  logic [35:0] slope_digit_12 [4];

  always_ff @(posedge stage_clk[12]) begin
    face_id_12 <= face_id_11;
    offset_enable_12 <= offset_enable_11;
    area_zero_12 <= area_zero_11;
    slope_shift_12 <= slope_shift_11;
    for (int d = 0; d < 4; d++) begin
      slope_digit_12[d] <= 36'(numerator_max_11) * 36'(reciprocal_11[4*d +: 4]);
    end
  end

  // slope partial sums, one per reciprocal byte
  logic [3:0] face_id_13;
  logic offset_enable_13;
  logic area_zero_13;
  logic [6:0] slope_shift_13;
  logic [39:0] slope_low_13;
  logic [39:0] slope_high_13;

  always_ff @(posedge stage_clk[13]) begin
    face_id_13 <= face_id_12;
    offset_enable_13 <= offset_enable_12;
    area_zero_13 <= area_zero_12;
    slope_shift_13 <= slope_shift_12;
    slope_low_13 <= {slope_digit_12[1], 4'd0} + 40'(slope_digit_12[0]);
    slope_high_13 <= {slope_digit_12[3], 4'd0} + 40'(slope_digit_12[2]);
  end

  // slope product
  logic [3:0] face_id_14;
  logic offset_enable_14;
  logic area_zero_14;
  logic [6:0] slope_shift_14;
  logic [47:0] slope_product_14;

  always_ff @(posedge stage_clk[14]) begin
    face_id_14 <= face_id_13;
    offset_enable_14 <= offset_enable_13;
    area_zero_14 <= area_zero_13;
    slope_shift_14 <= slope_shift_13;
    slope_product_14 <= {slope_high_13, 8'd0} + 48'(slope_low_13);
  end

  // slope alignment and clamp
  logic [61:0] slope_aligned;

  assign slope_aligned = {slope_product_14, 14'd0} >> slope_shift_14;

  logic [3:0] face_id_15;
  logic offset_enable_15;
  logic [27:0] slope_15;

  always_ff @(posedge stage_clk[15]) begin
    face_id_15 <= face_id_14;
    offset_enable_15 <= offset_enable_14;
    if (area_zero_14) begin
      slope_15 <= '0;
    end else if (slope_aligned[61:28] != '0) begin
      slope_15 <= '1;
    end else begin
      slope_15 <= slope_aligned[27:0];
    end
  end

  // bias partial products, one per factor byte
  logic [3:0] face_id_16;
  logic offset_enable_16;
  logic [35:0] factor_low_16;
  logic signed [35:0] factor_high_16;

  always_ff @(posedge stage_clk[16]) begin
    face_id_16 <= face_id_15;
    offset_enable_16 <= offset_enable_15;
    factor_low_16 <= 36'(slope_15) * 36'(offset_factor[7:0]);
    factor_high_16 <= 36'($signed({1'b0, slope_15})) * 36'($signed(offset_factor[15:8]));
  end

  // bias sum and clamp
  logic signed [44:0] bias_sum;
  logic signed [32:0] bias_scaled;

  assign bias_sum = 45'(factor_high_16) * 45'sd256 + 45'($signed({1'b0, factor_low_16})) + 45'(units_rounded);
  assign bias_scaled = 33'(bias_sum >>> 12);

  always_ff @(posedge stage_clk[17]) begin
    bias_id <= face_id_16;
    if (!offset_enable_16) begin
      bias_value <= '0;
    end else if (bias_scaled > 33'sd16777215) begin
      bias_value <= 25'h0ffffff;
    end else if (bias_scaled < -33'sd16777216) begin
      bias_value <= 25'h1000000;
    end else begin
      bias_value <= 25'(bias_scaled);
    end
  end

endmodule
