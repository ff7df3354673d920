module pmx_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   issue_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   issue_provoking,
  input  logic [11:0]  issue_tag,

  // the size of the second operand and the third operand of lane 1 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  operand_first,
  input  logic [79:0]  operand_second,
  input  logic [79:0]  operand_third,

  input  logic         command_valid,
  input  logic [3:0]   command_id,
  input  logic [1:0]   command_kind,
  input  logic [2:0]   command_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         command_back,
  input  logic [7:0]   command_slot,

  input  logic         bias_valid,
  input  logic [3:0]   bias_id,
  input  logic [24:0]  bias_value,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  config_line_width,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         next_valid,
  output logic [7:0]   next_slot,
  output logic         write_valid,
  output logic [7:0]   write_slot,
  output logic [255:0] write_data,
  output logic         face_done
);

  localparam int ENTRIES = 8;
  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_POINT = 2'd2;
  localparam logic HAS_THIRD = LANE == 0;

  // the carry of depth plus the low 24 bias bits, with the bias sign, gives the range:
  // a negative bias without a carry is below zero, a positive one with a carry is above
  // the maximum. the clamp waits for the next stage.
  function automatic logic [24:0] depth_sum(input logic [23:0] depth, input logic [23:0] bias_low);
    depth_sum = {1'b0, depth} + {1'b0, bias_low};
  endfunction

  function automatic logic [23:0] depth_clamp(input logic [24:0] sum, input logic negative);
    if (negative && !sum[24]) begin
      depth_clamp = 24'h000000;
    end else if (!negative && sum[24]) begin
      depth_clamp = 24'hffffff;
    end else begin
      depth_clamp = sum[23:0];
    end
  endfunction

  // abs(dy) > abs(dx) holds when (dx + dy) and (dx - dy) are nonzero with opposite signs.
  // each vertex's x + y and x - y are formed in the stage after the pick, so that the
  // signs need only one comparison each.
  function automatic logic [25:0] vertex_sum(input logic [47:0] vertex);
    vertex_sum = {{2{vertex[23]}}, vertex[23:0]} + {{2{vertex[47]}}, vertex[47:24]};
  endfunction

  function automatic logic [25:0] vertex_difference(input logic [47:0] vertex);
    vertex_difference = {{2{vertex[23]}}, vertex[23:0]} - {{2{vertex[47]}}, vertex[47:24]};
  endfunction

  function automatic logic [3:0] edge_signs(input logic [25:0] sum_a, input logic [25:0] difference_a,
                                            input logic [25:0] sum_b, input logic [25:0] difference_b);
    logic sum_negative;
    logic sum_positive;
    logic difference_negative;
    logic difference_positive;
    sum_negative = $signed(sum_b) < $signed(sum_a);
    sum_positive = $signed(sum_a) < $signed(sum_b);
    difference_negative = $signed(difference_b) < $signed(difference_a);
    difference_positive = $signed(difference_a) < $signed(difference_b);
    edge_signs = {sum_negative, sum_positive, difference_negative, difference_positive};
  endfunction

  function automatic logic x_major(input logic [3:0] signs);
    x_major = !((signs[2] && signs[1]) || (signs[3] && signs[0]));
  endfunction

  function automatic logic [23:0] offset_coordinate(input logic [23:0] coordinate, input logic [14:0] offset, input logic subtract);
    logic [24:0] sum;
    if (subtract) begin
      sum = {coordinate[23], coordinate} - {10'd0, offset};
    end else begin
      sum = {coordinate[23], coordinate} + {10'd0, offset};
    end
    if (sum[24] != sum[23]) begin
      offset_coordinate = {sum[24], {23{~sum[24]}}};
    end else begin
      offset_coordinate = sum[23:0];
    end
  endfunction

  // issue fields aligned with the operands
  logic        operands_valid;
  logic [2:0]  operands_index;
  logic [11:0] operands_tag;
  logic [1:0]  operands_provoking;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operands_valid <= 1'b0;
    end else begin
      operands_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      operands_index <= issue_id[2:0];
      operands_tag <= issue_tag;
      operands_provoking <= issue_provoking;
    end
  end

  // command decode for this lane
  logic       command_keep;
  logic       command_has_a;
  logic       command_has_b;
  logic [7:0] command_slot_a;
  logic [7:0] command_slot_b;

  if (LANE == 0) begin : g_command_lane0
    assign command_has_a = command_mask[0];
    assign command_has_b = command_mask[2];
    assign command_slot_a = command_slot;
    assign command_slot_b = command_slot + {7'd0, command_mask[0]} + {7'd0, command_mask[1]};
    assign command_keep = |command_mask;
  end else begin : g_command_lane1
    assign command_has_a = command_mask[1];
    assign command_has_b = 1'b0;
    assign command_slot_a = command_slot + {7'd0, command_mask[0]};
    assign command_slot_b = 8'd0;
    assign command_keep = command_mask[1];
  end

  // operand queue, indexed by face id
  logic [ENTRIES-1:0] entry_valid;
  logic [11:0]        entry_tag [ENTRIES];
  logic [1:0]         entry_provoking [ENTRIES];
  logic [79:0]        entry_first [ENTRIES];
  logic [71:0]        entry_second [ENTRIES];
  logic [79:0]        entry_third [ENTRIES];
  logic [1:0]         entry_kind [ENTRIES];
  logic               entry_back [ENTRIES];
  logic               entry_has_a [ENTRIES];
  logic               entry_has_b [ENTRIES];
  logic               entry_id_high [ENTRIES];
  logic [7:0]         entry_slot_a [ENTRIES];
  logic [7:0]         entry_slot_b [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        operands_clk;
    logic        command_clk;
    logic [11:0] tag;
    logic [1:0]  provoking;
    logic [79:0] first;
    logic [71:0] second;
    logic [1:0]  kind;
    logic        back;
    logic        has_a;
    logic        has_b;
    logic        id_high;
    logic [7:0]  slot_a;
    logic [7:0]  slot_b;

    pmx_clock_gate u_operands_gate (
      .clk         (clk),
      .enable      (core_reset || (operands_valid && operands_index == e)),
      .test_enable (scan_en),
      .gated_clk   (operands_clk)
    );

    always_ff @(posedge operands_clk) begin
      tag <= operands_tag;
      provoking <= operands_provoking;
      first <= operand_first;
      second <= operand_second[71:0];
    end

    pmx_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (core_reset || (command_valid && command_id[2:0] == e)),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      kind <= command_kind;
      back <= command_back;
      has_a <= command_has_a;
      has_b <= command_has_b;
      id_high <= command_id[3];
      slot_a <= command_slot_a;
      slot_b <= command_slot_b;
    end

    always_comb entry_tag[e] = tag;
    always_comb entry_provoking[e] = provoking;
    always_comb entry_first[e] = first;
    always_comb entry_second[e] = second;
    always_comb entry_kind[e] = kind;
    always_comb entry_back[e] = back;
    always_comb entry_has_a[e] = has_a;
    always_comb entry_has_b[e] = has_b;
    always_comb entry_id_high[e] = id_high;
    always_comb entry_slot_a[e] = slot_a;
    always_comb entry_slot_b[e] = slot_b;
  end

  // third operand, one cycle after the others
  if (HAS_THIRD) begin : g_third
    logic       third_valid;
    logic [2:0] third_index;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        third_valid <= 1'b0;
      end else begin
        third_valid <= operands_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (operands_valid) begin
        third_index <= operands_index;
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        third_clk;
      logic [79:0] third;

      pmx_clock_gate u_third_gate (
        .clk         (clk),
        .enable      (core_reset || (third_valid && third_index == e)),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
      );

      always_ff @(posedge third_clk) begin
        third <= operand_third;
      end

      always_comb entry_third[e] = third;
    end
  end else begin : g_no_third
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      always_comb entry_third[e] = 80'd0;
    end
  end

  // the bias picks its entry by face id; a face without primitives here has no entry
  logic [2:0] bias_index;
  logic       bias_hit;

  assign bias_index = bias_id[2:0];
  assign bias_hit = bias_valid && entry_valid[bias_index] && entry_id_high[bias_index] == bias_id[3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
    end else begin
      if (command_valid) begin
        entry_valid[command_id[2:0]] <= command_keep;
      end
      if (bias_hit) begin
        entry_valid[bias_index] <= 1'b0;
      end
    end
  end

  // pick stage, the queue entry of the biased face
  logic        pick_clk;
  logic        pick_valid;
  logic [24:0] pick_bias;
  logic [11:0] pick_tag;
  logic [1:0]  pick_provoking;
  logic [1:0]  pick_kind;
  logic        pick_back;
  logic        pick_has_a;
  logic        pick_has_b;
  logic [7:0]  pick_slot_a;
  logic [7:0]  pick_slot_b;
  logic [79:0] pick_first;
  logic [71:0] pick_second;
  logic [79:0] pick_third;

  pmx_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (core_reset || bias_hit),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_bias <= bias_value;
    pick_tag <= entry_tag[bias_index];
    pick_provoking <= entry_provoking[bias_index];
    pick_kind <= entry_kind[bias_index];
    pick_back <= entry_back[bias_index];
    pick_has_a <= entry_has_a[bias_index];
    pick_has_b <= entry_has_b[bias_index];
    pick_slot_a <= entry_slot_a[bias_index];
    pick_slot_b <= entry_slot_b[bias_index];
    pick_first <= entry_first[bias_index];
    pick_second <= entry_second[bias_index];
    pick_third <= entry_third[bias_index];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= bias_hit;
    end
  end

  // sum stage, vertex sums and biased depths of the picked face
  logic        sum_clk;
  logic        sum_valid;
  logic        sum_bias_negative;
  logic [11:0] sum_tag;
  logic [1:0]  sum_provoking;
  logic [1:0]  sum_kind;
  logic        sum_back;
  logic        sum_has_a;
  logic        sum_has_b;
  logic [7:0]  sum_slot_a;
  logic [7:0]  sum_slot_b;
  logic [47:0] sum_first_xy;
  logic [7:0]  sum_first_size;
  logic [47:0] sum_second_xy;
  logic [47:0] sum_third_xy;
  logic [7:0]  sum_third_size;
  logic [24:0] sum_first_depth;
  logic [24:0] sum_second_depth;
  logic [24:0] sum_third_depth;
  logic [25:0] sum_first_sum;
  logic [25:0] sum_first_difference;
  logic [25:0] sum_second_sum;
  logic [25:0] sum_second_difference;
  logic [25:0] sum_third_sum;
  logic [25:0] sum_third_difference;

  pmx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (core_reset || pick_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_bias_negative <= pick_bias[24];
    sum_tag <= pick_tag;
    sum_provoking <= pick_provoking;
    sum_kind <= pick_kind;
    sum_back <= pick_back;
    sum_has_a <= pick_has_a;
    sum_has_b <= pick_has_b;
    sum_slot_a <= pick_slot_a;
    sum_slot_b <= pick_slot_b;
    sum_first_xy <= pick_first[47:0];
    sum_first_size <= pick_first[79:72];
    sum_second_xy <= pick_second[47:0];
    sum_third_xy <= pick_third[47:0];
    sum_third_size <= pick_third[79:72];
    sum_first_depth <= depth_sum(pick_first[71:48], pick_bias[23:0]);
    sum_second_depth <= depth_sum(pick_second[71:48], pick_bias[23:0]);
    sum_third_depth <= depth_sum(pick_third[71:48], pick_bias[23:0]);
    sum_first_sum <= vertex_sum(pick_first[47:0]);
    sum_first_difference <= vertex_difference(pick_first[47:0]);
    sum_second_sum <= vertex_sum(pick_second[47:0]);
    sum_second_difference <= vertex_difference(pick_second[47:0]);
    sum_third_sum <= vertex_sum(pick_third[47:0]);
    sum_third_difference <= vertex_difference(pick_third[47:0]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pick_valid;
    end
  end

  // edge of primitive a, v0 to v1 (v1 to v2 in lane 1), and of primitive b, v2 to v0
  logic [3:0] signs_a;
  logic [3:0] signs_b;

  assign signs_a = edge_signs(sum_first_sum, sum_first_difference, sum_second_sum, sum_second_difference);
  assign signs_b = HAS_THIRD ? edge_signs(sum_third_sum, sum_third_difference, sum_first_sum, sum_first_difference) : 4'd0;

  // stage 1, face operands with biased depths
  logic        stage1_clk;
  logic        stage1_first;
  logic        stage1_second;
  logic [11:0] stage1_tag;
  logic [1:0]  stage1_provoking;
  logic [1:0]  stage1_kind;
  logic        stage1_back;
  logic        stage1_has_a;
  logic        stage1_has_b;
  logic [7:0]  stage1_slot_a;
  logic [7:0]  stage1_slot_b;
  logic [3:0]  stage1_signs_a;
  logic [3:0]  stage1_signs_b;
  logic        stage1_bias_negative;
  logic [47:0] stage1_first_xy;
  logic [24:0] stage1_first_sum;
  logic [7:0]  stage1_first_size;
  logic [47:0] stage1_second_xy;
  logic [24:0] stage1_second_sum;
  logic [47:0] stage1_third_xy;
  logic [24:0] stage1_third_sum;
  logic [7:0]  stage1_third_size;

  pmx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (core_reset || sum_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= sum_tag;
    stage1_provoking <= sum_provoking;
    stage1_kind <= sum_kind;
    stage1_back <= sum_back;
    stage1_has_a <= sum_has_a;
    stage1_has_b <= sum_has_b;
    stage1_slot_a <= sum_slot_a;
    stage1_slot_b <= sum_slot_b;
    stage1_signs_a <= signs_a;
    stage1_signs_b <= signs_b;
    stage1_bias_negative <= sum_bias_negative;
    stage1_first_xy <= sum_first_xy;
    stage1_first_sum <= sum_first_depth;
    stage1_first_size <= sum_first_size;
    stage1_second_xy <= sum_second_xy;
    stage1_second_sum <= sum_second_depth;
    stage1_third_xy <= sum_third_xy;
    stage1_third_sum <= sum_third_depth;
    stage1_third_size <= sum_third_size;
  end

  logic [23:0] stage1_first_z;
  logic [23:0] stage1_second_z;
  logic [23:0] stage1_third_z;

  assign stage1_first_z = depth_clamp(stage1_first_sum, stage1_bias_negative);
  assign stage1_second_z = depth_clamp(stage1_second_sum, stage1_bias_negative);
  assign stage1_third_z = depth_clamp(stage1_third_sum, stage1_bias_negative);

  // lane 0 holds a face for a second cycle when it emits both primitives
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_first <= 1'b0;
      stage1_second <= 1'b0;
    end else begin
      stage1_first <= sum_valid;
      stage1_second <= HAS_THIRD && stage1_first && stage1_has_a && stage1_has_b;
    end
  end

  // lane 0 takes v0, v1, v2 and emits the triangle, primitive a (edge or point 0) and
  // primitive b (edge or point 2). lane 1 takes v1, v2 and emits primitive a only, edge or
  // point 1. face_done marks the last write of a face and is taken from lane 0 only.
  logic        use_b;
  logic        primitive_valid;
  logic        primitive_last;
  logic        is_point;
  logic        is_triangle;
  logic [1:0]  primitive_index;
  logic [7:0]  primitive_slot;
  logic [47:0] a_xy;
  logic [23:0] a_z;
  logic [7:0]  a_size;
  logic [47:0] b_xy;
  logic [23:0] b_z;
  logic        x_major_edge;
  logic [14:0] line_half;
  logic [14:0] point_half;
  logic [14:0] half_x;
  logic [14:0] half_y;
  logic [15:0] header;
  logic [239:0] triangle_fields;
  logic [239:0] quad_fields;

  assign use_b = HAS_THIRD && (stage1_second || !stage1_has_a);
  assign primitive_valid = stage1_second || (stage1_first && (stage1_has_a || stage1_has_b));
  assign primitive_last = stage1_second || (stage1_first && !(stage1_has_a && stage1_has_b));
  assign is_point = stage1_kind == KIND_POINT;
  assign is_triangle = HAS_THIRD && stage1_kind == KIND_TRIANGLE;
  assign primitive_slot = use_b ? stage1_slot_b : stage1_slot_a;

  if (LANE == 0) begin : g_index_lane0
    assign primitive_index = use_b ? 2'd2 : 2'd0;
  end else begin : g_index_lane1
    assign primitive_index = 2'd1;
  end

  assign a_xy = use_b ? stage1_third_xy : stage1_first_xy;
  assign a_z = use_b ? stage1_third_z : stage1_first_z;
  assign a_size = use_b ? stage1_third_size : stage1_first_size;
  assign b_xy = use_b ? stage1_first_xy : stage1_second_xy;
  assign b_z = use_b ? stage1_first_z : stage1_second_z;

  assign x_major_edge = x_major(use_b ? stage1_signs_b : stage1_signs_a);

  assign line_half = config_line_width[15:1];
  assign point_half = {2'b00, a_size, 5'b00000};
  assign half_x = is_point ? point_half : (x_major_edge ? 15'd0 : line_half);
  assign half_y = is_point ? point_half : (x_major_edge ? line_half : 15'd0);

  assign header = {stage1_tag, primitive_index, stage1_kind};
  assign triangle_fields = {stage1_third_z, stage1_third_xy, stage1_second_z, stage1_second_xy, stage1_first_z, stage1_first_xy, 21'd0, stage1_provoking, stage1_back};

  // quads keep za, zb in place and corner 0, corner 2 fields carry vertex a and b
  assign quad_fields = {is_point ? a_z : b_z, a_z, 48'd0, is_point ? a_xy : b_xy, 48'd0, a_xy};

  // stage 2, one primitive before the corner offsets
  logic         stage2_clk;
  logic         stage2_valid;
  logic         stage2_last;
  logic [7:0]   stage2_slot;
  logic [255:0] stage2_record;
  logic [14:0]  stage2_half_x;
  logic [14:0]  stage2_half_y;

  pmx_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (core_reset || primitive_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_slot <= primitive_slot;
    stage2_record <= {is_triangle ? triangle_fields : quad_fields, header};
    stage2_half_x <= half_x;
    stage2_half_y <= half_y;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= primitive_valid;
      stage2_last <= HAS_THIRD && primitive_last;
    end
  end

  assign next_valid = stage2_valid;
  assign next_slot = stage2_slot;

  // corners with coordinate saturation
  logic         stage2_point;
  logic         stage2_triangle;
  logic [23:0]  xa_minus;
  logic [23:0]  xa_plus;
  logic [23:0]  ya_minus;
  logic [23:0]  ya_plus;
  logic [23:0]  xb_minus;
  logic [23:0]  xb_plus;
  logic [23:0]  yb_minus;
  logic [23:0]  yb_plus;
  logic [191:0] corners;
  logic [255:0] record;

  assign stage2_point = stage2_record[1:0] == KIND_POINT;
  assign stage2_triangle = HAS_THIRD && stage2_record[1:0] == KIND_TRIANGLE;

  assign xa_minus = offset_coordinate(stage2_record[39:16], stage2_half_x, 1'b1);
  assign xa_plus = offset_coordinate(stage2_record[39:16], stage2_half_x, 1'b0);
  assign ya_minus = offset_coordinate(stage2_record[63:40], stage2_half_y, 1'b1);
  assign ya_plus = offset_coordinate(stage2_record[63:40], stage2_half_y, 1'b0);
  assign xb_minus = offset_coordinate(stage2_record[135:112], stage2_half_x, 1'b1);
  assign xb_plus = offset_coordinate(stage2_record[135:112], stage2_half_x, 1'b0);
  assign yb_minus = offset_coordinate(stage2_record[159:136], stage2_half_y, 1'b1);
  assign yb_plus = offset_coordinate(stage2_record[159:136], stage2_half_y, 1'b0);

  assign corners = {stage2_point ? yb_plus : yb_minus, xb_minus, yb_plus, xb_plus, stage2_point ? ya_minus : ya_plus, xa_plus, ya_minus, xa_minus};
  assign record = stage2_triangle ? stage2_record : {stage2_record[255:208], corners, stage2_record[15:0]};

  // buffer write
  logic write_clk;

  pmx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (core_reset || stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= stage2_slot;
    write_data <= record;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
      face_done <= 1'b0;
    end else begin
      write_valid <= stage2_valid;
      face_done <= stage2_last;
    end
  end

endmodule
