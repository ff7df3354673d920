module pmx_dispatch (
  input  logic       clk,
  input  logic       core_reset,

  input  logic       issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] issue_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0] issue_edges,

  input  logic       decision_valid,
  input  logic [3:0] decision_id,
  input  logic       decision_emit,
  input  logic [1:0] decision_mode,
  input  logic       decision_back,

  input  logic [1:0] prims_sent,
  input  logic       face_done,

  output logic       issue_allow,
  output logic       backend_busy,
  output logic [8:0] rob_occupancy,

  output logic       command_valid,
  output logic [3:0] command_id,
  output logic [1:0] command_kind,
  output logic [2:0] command_mask,
  output logic       command_back,
  output logic [7:0] command_slot
);

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;

  // edges of issued faces until their decision
  logic [2:0] face_edges [8];

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      face_edges[issue_id[2:0]] <= issue_edges;
    end
  end

  // primitives of the decided face
  logic [1:0] decision_kind;
  logic [2:0] decision_mask;
  logic [1:0] decision_count;

  always_comb begin
    case (decision_mode)
      2'd1:    decision_kind = KIND_LINE;
      2'd2:    decision_kind = KIND_POINT;
      default: decision_kind = KIND_TRIANGLE;
    endcase
  end

  always_comb begin
    if (!decision_emit) begin
      decision_mask = 3'b000;
    end else if (decision_kind == KIND_TRIANGLE) begin
      decision_mask = 3'b001;
    end else begin
      decision_mask = face_edges[decision_id[2:0]];
    end
  end

  assign decision_count = {1'b0, decision_mask[0]} + {1'b0, decision_mask[1]} + {1'b0, decision_mask[2]};

  // the decoded decision is registered before the slot arithmetic, so that the
  // decision wires from setup end in flops
  logic       allocate_valid;
  logic [3:0] allocate_id;
  logic [1:0] allocate_kind;
  logic [2:0] allocate_mask;
  logic [1:0] allocate_count;
  logic       allocate_back;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allocate_valid <= 1'b0;
    end else begin
      allocate_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      allocate_id <= decision_id;
      allocate_kind <= decision_kind;
      allocate_mask <= decision_mask;
      allocate_count <= decision_count;
      allocate_back <= decision_back;
    end
  end

  // slot allocation in API order
  logic [7:0] tail;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= '0;
    end else if (allocate_valid) begin
      tail <= tail + {6'd0, allocate_count};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      command_id <= allocate_id;
      command_kind <= allocate_kind;
      command_mask <= allocate_mask;
      command_back <= allocate_back;
      command_slot <= tail;
    end
  end

  // admission against free slots
  logic [2:0]  undecided;
  logic [2:0]  undecided_next;
  logic [8:0]  occupancy_next;
  logic [9:0]  committed_next;
  logic [1:0]  allocated;

  assign allocated = allocate_valid ? allocate_count : 2'd0;
  assign undecided_next = undecided + {2'd0, issue_valid} - {2'd0, allocate_valid};
  assign occupancy_next = rob_occupancy + {7'd0, allocated} - {7'd0, prims_sent};
  assign committed_next = {1'b0, occupancy_next} + {6'd0, undecided_next, 1'b0} + {7'd0, undecided_next};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      undecided <= '0;
      rob_occupancy <= '0;
      issue_allow <= 1'b0;
    end else begin
      undecided <= undecided_next;
      rob_occupancy <= occupancy_next;
      issue_allow <= committed_next <= 10'd253;
    end
  end

  // faces between issue and their last buffer write
  logic [3:0] backend_faces;
  logic [3:0] backend_faces_next;
  logic       face_dropped;

  assign face_dropped = allocate_valid && allocate_mask == 3'b000;
  assign backend_faces_next = backend_faces + {3'd0, issue_valid} - {3'd0, face_dropped} - {3'd0, face_done};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      backend_faces <= '0;
      backend_busy <= 1'b0;
    end else begin
      backend_faces <= backend_faces_next;
      backend_busy <= backend_faces_next != 4'd0;
    end
  end

endmodule
