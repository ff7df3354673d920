module pmx #(
  parameter int VRF_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         vl_valid,
  output logic         vl_ready,
  input  logic [1:0]   vl_write,
  input  logic [9:0]   vl_slot,
  input  logic [159:0] vl_vertex,

  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [31:0]  fl_face,

  output logic [1:0]   pr_valid,
  output logic [511:0] pr_data,
  input  logic [1:0]   pr_credit,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // core reset synchronizer
  logic rst_n_stage2;
  logic rst_n_stage3;
  logic core_reset;
  logic port_reset;

  pmx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_stage2)
  );

  pmx_sync #(
    .STAGES (1),
    .WIDTH  (1)
  ) u_rst_stage3 (
    .clk (clk),
    .d   (rst_n_stage2),
    .q   (rst_n_stage3)
  );

  assign core_reset = !rst_n_stage3;
  assign port_reset = !rst_n_stage2 || !rst_n_stage3;

  // configuration reset synchronizers
  logic rst_cfg_n_synced;
  logic rst_cfg_n_core_synced;
  logic cfg_reset;
  logic cfg_reset_core;

  pmx_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_rst_cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (rst_cfg_n_synced)
  );

  pmx_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_rst_cfg_core_sync (
    .clk (clk),
    .d   (rst_cfg_n),
    .q   (rst_cfg_n_core_synced)
  );

  assign cfg_reset = !rst_cfg_n_synced;
  assign cfg_reset_core = !rst_cfg_n_core_synced;

  // face issue
  logic                   face_hold;
  logic                   issue_allow;
  logic                   faces_pending;
  logic                   issue_valid;
  logic [3:0]             issue_id;
  logic [2:0]             issue_edges;
  logic [1:0]             issue_provoking;
  logic [11:0]            issue_tag;
  logic [1:0]             vrf_write_enable;
  logic [1:0][4:0]        vrf_write_slot;
  logic [1:0][79:0]       vrf_write_data;
  logic [6:0][4:0]        vrf_read_slot;
  logic [6:0][79:0]       vrf_read_data;
  logic [VRF_ENTRIES-1:0] vrf_written;
  logic                   error_vertex_slot;
  logic                   error_face_slot;
  logic                   error_face_unwritten;
  logic                   error_beat_same_slot;

  pmx_link_in #(
    .VRF_ENTRIES (VRF_ENTRIES)
  ) u_link_in (
    .clk                  (clk),
    .core_reset           (core_reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .vl_valid             (vl_valid),
    .vl_ready             (vl_ready),
    .vl_write             (vl_write),
    .vl_slot              (vl_slot),
    .vl_vertex            (vl_vertex),
    .fl_valid             (fl_valid),
    .fl_ready             (fl_ready),
    .fl_face              (fl_face),
    .face_hold            (face_hold),
    .issue_allow          (issue_allow),
    .faces_pending        (faces_pending),
    .issue_valid          (issue_valid),
    .issue_id             (issue_id),
    .issue_edges          (issue_edges),
    .issue_provoking      (issue_provoking),
    .issue_tag            (issue_tag),
    .vrf_write_enable     (vrf_write_enable),
    .vrf_write_slot       (vrf_write_slot),
    .vrf_write_data       (vrf_write_data),
    .vrf_read_slot        (vrf_read_slot),
    .vrf_written          (vrf_written),
    .error_vertex_slot    (error_vertex_slot),
    .error_face_slot      (error_face_slot),
    .error_face_unwritten (error_face_unwritten),
    .error_beat_same_slot (error_beat_same_slot)
  );

  // vertex register file
  pmx_vrf #(
    .VRF_ENTRIES (VRF_ENTRIES)
  ) u_vrf (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .write_enable (vrf_write_enable),
    .write_slot   (vrf_write_slot),
    .write_data   (vrf_write_data),
    .read_slot    (vrf_read_slot),
    .read_data    (vrf_read_data),
    .written      (vrf_written)
  );

  // face setup
  logic [9:0]  config_raster;
  logic [2:0]  config_snap_bits;
  logic [15:0] config_line_width;
  logic [15:0] config_offset_factor;
  logic [15:0] config_offset_units;
  logic [8:0]  config_credit_limit;
  logic        decision_valid;
  logic [3:0]  decision_id;
  logic        decision_emit;
  logic [1:0]  decision_mode;
  logic        decision_back;
  logic        bias_valid;
  logic [3:0]  bias_id;
  logic [24:0] bias_value;

  pmx_setup u_setup (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_id             (issue_id),
    .issue_edges          (issue_edges),
    .vertex0              (vrf_read_data[0]),
    .vertex1              (vrf_read_data[1]),
    .vertex2              (vrf_read_data[2]),
    .config_raster        (config_raster),
    .config_snap_bits     (config_snap_bits),
    .config_offset_factor (config_offset_factor),
    .config_offset_units  (config_offset_units),
    .decision_valid       (decision_valid),
    .decision_id          (decision_id),
    .decision_emit        (decision_emit),
    .decision_mode        (decision_mode),
    .decision_back        (decision_back),
    .bias_valid           (bias_valid),
    .bias_id              (bias_id),
    .bias_value           (bias_value)
  );

  // dispatch
  logic [1:0] prims_sent;
  logic       face_done;
  logic       backend_busy;
  logic [8:0] rob_occupancy;
  logic       command_valid;
  logic [3:0] command_id;
  logic [1:0] command_kind;
  logic [2:0] command_mask;
  logic       command_back;
  logic [7:0] command_slot;

  pmx_dispatch u_dispatch (
    .clk            (clk),
    .core_reset     (core_reset),
    .issue_valid    (issue_valid),
    .issue_id       (issue_id),
    .issue_edges    (issue_edges),
    .decision_valid (decision_valid),
    .decision_id    (decision_id),
    .decision_emit  (decision_emit),
    .decision_mode  (decision_mode),
    .decision_back  (decision_back),
    .prims_sent     (prims_sent),
    .face_done      (face_done),
    .issue_allow    (issue_allow),
    .backend_busy   (backend_busy),
    .rob_occupancy  (rob_occupancy),
    .command_valid  (command_valid),
    .command_id     (command_id),
    .command_kind   (command_kind),
    .command_mask   (command_mask),
    .command_back   (command_back),
    .command_slot   (command_slot)
  );

  // lanes
  // lane 0 reads vertex 2 on port 3 one cycle after the issue, and lane 1
  // has no third operand. only lane 0 reports the end of a face.
  logic [1:0]        next_valid;
  logic [1:0][7:0]   next_slot;
  logic [1:0]        write_valid;
  logic [1:0][7:0]   write_slot;
  logic [1:0][255:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              lane1_face_done;
  /* verilator lint_on UNUSEDSIGNAL */

  pmx_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_id          (issue_id),
    .issue_provoking   (issue_provoking),
    .issue_tag         (issue_tag),
    .operand_first     (vrf_read_data[3]),
    .operand_second    (vrf_read_data[4]),
    .operand_third     (vrf_read_data[3]),
    .command_valid     (command_valid),
    .command_id        (command_id),
    .command_kind      (command_kind),
    .command_mask      (command_mask),
    .command_back      (command_back),
    .command_slot      (command_slot),
    .bias_valid        (bias_valid),
    .bias_id           (bias_id),
    .bias_value        (bias_value),
    .config_line_width (config_line_width),
    .next_valid        (next_valid[0]),
    .next_slot         (next_slot[0]),
    .write_valid       (write_valid[0]),
    .write_slot        (write_slot[0]),
    .write_data        (write_data[0]),
    .face_done         (face_done)
  );

  pmx_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_id          (issue_id),
    .issue_provoking   (issue_provoking),
    .issue_tag         (issue_tag),
    .operand_first     (vrf_read_data[5]),
    .operand_second    (vrf_read_data[6]),
    .operand_third     ('0),
    .command_valid     (command_valid),
    .command_id        (command_id),
    .command_kind      (command_kind),
    .command_mask      (command_mask),
    .command_back      (command_back),
    .command_slot      (command_slot),
    .bias_valid        (bias_valid),
    .bias_id           (bias_id),
    .bias_value        (bias_value),
    .config_line_width (config_line_width),
    .next_valid        (next_valid[1]),
    .next_slot         (next_slot[1]),
    .write_valid       (write_valid[1]),
    .write_slot        (write_slot[1]),
    .write_data        (write_data[1]),
    .face_done         (lane1_face_done)
  );

  // reorder buffer
  logic       error_credit_underflow;
  logic [8:0] outstanding;

  pmx_rob u_rob (
    .clk                    (clk),
    .core_reset             (core_reset),
    .port_reset             (port_reset),
    .scan_en                (scan_en),
    .config_credit_limit    (config_credit_limit),
    .next_valid             (next_valid),
    .next_slot              (next_slot),
    .write_valid            (write_valid),
    .write_slot             (write_slot),
    .write_data             (write_data),
    .pr_valid               (pr_valid),
    .pr_data                (pr_data),
    .pr_credit              (pr_credit),
    .error_credit_underflow (error_credit_underflow),
    .prims_sent             (prims_sent),
    .outstanding            (outstanding)
  );

  // configuration
  pmx_cfg #(
    .VRF_ENTRIES (VRF_ENTRIES)
  ) u_cfg (
    .clk                    (clk),
    .clk_cfg                (clk_cfg),
    .core_reset             (core_reset),
    .cfg_reset              (cfg_reset),
    .cfg_reset_core         (cfg_reset_core),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .config_raster          (config_raster),
    .config_snap_bits       (config_snap_bits),
    .config_line_width      (config_line_width),
    .config_offset_factor   (config_offset_factor),
    .config_offset_units    (config_offset_units),
    .config_credit_limit    (config_credit_limit),
    .face_hold              (face_hold),
    .faces_pending          (faces_pending),
    .backend_busy           (backend_busy),
    .issue_valid            (issue_valid),
    .decision_valid         (decision_valid),
    .decision_emit          (decision_emit),
    .prims_sent             (prims_sent),
    .outstanding            (outstanding),
    .rob_occupancy          (rob_occupancy),
    .error_vertex_slot      (error_vertex_slot),
    .error_face_slot        (error_face_slot),
    .error_face_unwritten   (error_face_unwritten),
    .error_beat_same_slot   (error_beat_same_slot),
    .error_credit_underflow (error_credit_underflow)
  );

endmodule
