module pmx_cfg #(
  parameter int VRF_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        core_reset,
  input  logic        cfg_reset,
  input  logic        cfg_reset_core,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [9:0]  config_raster,
  output logic [2:0]  config_snap_bits,
  output logic [15:0] config_line_width,
  output logic [15:0] config_offset_factor,
  output logic [15:0] config_offset_units,
  output logic [8:0]  config_credit_limit,
  output logic        face_hold,

  input  logic        faces_pending,
  input  logic        backend_busy,
  input  logic        issue_valid,
  input  logic        decision_valid,
  input  logic        decision_emit,
  input  logic [1:0]  prims_sent,
  input  logic [8:0]  outstanding,
  input  logic [8:0]  rob_occupancy,

  input  logic        error_vertex_slot,
  input  logic        error_face_slot,
  input  logic        error_face_unwritten,
  input  logic        error_beat_same_slot,
  input  logic        error_credit_underflow
);

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_RASTER        = 6'h01;
  localparam logic [5:0] ADDR_SNAP          = 6'h02;
  localparam logic [5:0] ADDR_LINE_WIDTH    = 6'h03;
  localparam logic [5:0] ADDR_OFFSET_FACTOR = 6'h04;
  localparam logic [5:0] ADDR_OFFSET_UNITS  = 6'h05;
  localparam logic [5:0] ADDR_CREDIT_LIMIT  = 6'h06;
  localparam logic [5:0] ADDR_ERROR         = 6'h07;
  localparam logic [5:0] ADDR_FACE_COUNT    = 6'h08;
  localparam logic [5:0] ADDR_CULL_COUNT    = 6'h09;
  localparam logic [5:0] ADDR_PRIM_COUNT    = 6'h0A;
  localparam logic [5:0] ADDR_STATUS        = 6'h0B;

  localparam logic [31:0] ID_VALUE = {16'h504D, 8'(VRF_ENTRIES), 8'h01};

  // request capture on clk_cfg
  logic        request_cfg;
  logic        write_cfg;
  logic [5:0]  addr_cfg;
  logic [31:0] wdata_cfg;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      request_cfg <= 1'b0;
    end else begin
      request_cfg <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!request_cfg) begin
      write_cfg <= cfg_write;
      addr_cfg <= cfg_addr;
      wdata_cfg <= cfg_wdata;
    end
  end

  // acknowledge and read data on clk_cfg
  logic        core_ack;
  logic        ack_synced;
  logic [31:0] read_hold;

  pmx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ack_sync (
    .clk (clk_cfg),
    .d   (core_ack),
    .q   (ack_synced)
  );

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_synced;
      if (ack_synced && !cfg_ack) begin
        cfg_rdata <= read_hold;
      end
    end
  end

  // request crossing into clk
  logic request_synced;
  logic request_seen;
  logic request_rise;

  pmx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_cfg),
    .q   (request_synced)
  );

  assign request_rise = request_synced && !request_seen;

  // access fields
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (request_rise) begin
      access_write <= write_cfg;
      access_addr <= addr_cfg;
      access_wdata <= wdata_cfg;
    end
  end

  // drain wait
  // pipeline_empty takes two idle samples in a row to bridge a one-cycle gap
  // between faces_pending and backend_busy at an issue. hold_age gives a face
  // accepted as fl_ready falls three cycles to reach faces_pending.
  logic       drain_idle;
  logic       drain_idle_last;
  logic       pipeline_empty;
  logic [2:0] hold_age;
  logic       hold_settled;

  assign drain_idle = !faces_pending && !backend_busy && !issue_valid;

  always_ff @(posedge clk) begin
    drain_idle_last <= drain_idle;
    pipeline_empty <= drain_idle && drain_idle_last;
    hold_age <= face_hold ? {hold_age[1:0], 1'b1} : 3'b000;
  end

  assign hold_settled = hold_age[2];

  // handshake state
  logic access_pending;
  logic access_immediate;
  logic access_done;

  assign access_immediate = !access_write || access_addr == ADDR_CREDIT_LIMIT;
  assign access_done = access_pending
                    && !core_reset
                    && !cfg_reset_core
                    && (access_immediate || (hold_settled && pipeline_empty));

  // request_seen resets high so that a request still high after the
  // configuration reset is not taken for a new one
  always_ff @(posedge clk) begin
    if (cfg_reset_core) begin
      request_seen <= 1'b1;
      access_pending <= 1'b0;
      core_ack <= 1'b0;
      face_hold <= 1'b0;
    end else begin
      request_seen <= request_synced;

      if (request_rise) begin
        access_pending <= 1'b1;
      end else if (access_done) begin
        access_pending <= 1'b0;
      end

      if (access_done) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end

      if (request_rise) begin
        face_hold <= write_cfg && addr_cfg != ADDR_CREDIT_LIMIT;
      end else if (access_done) begin
        face_hold <= 1'b0;
      end
    end
  end

  // register writes
  logic write_done;
  logic limit_valid;
  logic limit_write;
  logic limit_error;
  logic error_write;

  assign write_done = access_done && access_write;
  assign limit_valid = access_wdata >= 32'd1 && access_wdata <= 32'd256;
  assign limit_write = write_done && access_addr == ADDR_CREDIT_LIMIT && limit_valid;
  assign limit_error = write_done && access_addr == ADDR_CREDIT_LIMIT && !limit_valid;
  assign error_write = write_done && access_addr == ADDR_ERROR;

  // settings registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_raster <= '0;
      config_snap_bits <= 3'd4;
      config_line_width <= 16'h0100;
      config_offset_factor <= '0;
      config_offset_units <= '0;
      config_credit_limit <= 9'd32;
    end else begin
      if (write_done && access_addr == ADDR_RASTER) begin
        config_raster <= access_wdata[9:0];
      end
      if (write_done && access_addr == ADDR_SNAP) begin
        config_snap_bits <= access_wdata[2:0];
      end
      if (write_done && access_addr == ADDR_LINE_WIDTH) begin
        config_line_width <= access_wdata[15:0];
      end
      if (write_done && access_addr == ADDR_OFFSET_FACTOR) begin
        config_offset_factor <= access_wdata[15:0];
      end
      if (write_done && access_addr == ADDR_OFFSET_UNITS) begin
        config_offset_units <= access_wdata[15:0];
      end
      if (limit_write) begin
        config_credit_limit <= access_wdata[8:0];
      end
    end
  end

  // error bits
  logic [5:0] error_bits;
  logic [5:0] error_events;
  logic [5:0] error_clear;

  assign error_events = {limit_error,
                         error_credit_underflow,
                         error_beat_same_slot,
                         error_face_unwritten,
                         error_face_slot,
                         error_vertex_slot};

  assign error_clear = error_write ? access_wdata[5:0] : 6'b000000;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_events;
    end
  end

  // counters
  logic [31:0] face_count;
  logic [31:0] cull_count;
  logic [31:0] prim_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      face_count <= '0;
      cull_count <= '0;
      prim_count <= '0;
    end else begin
      face_count <= face_count + 32'(issue_valid);
      cull_count <= cull_count + 32'(decision_valid && !decision_emit);
      prim_count <= prim_count + 32'(prims_sent);
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (access_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_RASTER:        read_data = 32'(config_raster);
      ADDR_SNAP:          read_data = 32'(config_snap_bits);
      ADDR_LINE_WIDTH:    read_data = 32'(config_line_width);
      ADDR_OFFSET_FACTOR: read_data = 32'(config_offset_factor);
      ADDR_OFFSET_UNITS:  read_data = 32'(config_offset_units);
      ADDR_CREDIT_LIMIT:  read_data = 32'(config_credit_limit);
      ADDR_ERROR:         read_data = 32'(error_bits);
      ADDR_FACE_COUNT:    read_data = face_count;
      ADDR_CULL_COUNT:    read_data = cull_count;
      ADDR_PRIM_COUNT:    read_data = prim_count;
      ADDR_STATUS:        read_data = {13'd0, pipeline_empty, rob_occupancy, outstanding};
      default:            read_data = '0;
    endcase
  end

  // read_hold has no reset. it is loaded with every acknowledge and only
  // sampled on clk_cfg while core_ack is high.
  always_ff @(posedge clk) begin
    if (access_done) begin
      read_hold <= access_write ? 32'd0 : read_data;
    end
  end

endmodule
