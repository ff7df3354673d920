module pmx_link_in #(
  parameter int VRF_ENTRIES = 12
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   vl_valid,
  output logic                   vl_ready,
  input  logic [1:0]             vl_write,
  input  logic [9:0]             vl_slot,
  input  logic [159:0]           vl_vertex,

  input  logic                   fl_valid,
  output logic                   fl_ready,
  input  logic [31:0]            fl_face,

  input  logic                   face_hold,
  input  logic                   issue_allow,
  output logic                   faces_pending,

  output logic                   issue_valid,
  output logic [3:0]             issue_id,
  output logic [2:0]             issue_edges,
  output logic [1:0]             issue_provoking,
  output logic [11:0]            issue_tag,

  output logic [1:0]             vrf_write_enable,
  output logic [1:0][4:0]        vrf_write_slot,
  output logic [1:0][79:0]       vrf_write_data,
  output logic [6:0][4:0]        vrf_read_slot,
  input  logic [VRF_ENTRIES-1:0] vrf_written,

  output logic                   error_vertex_slot,
  output logic                   error_face_slot,
  output logic                   error_face_unwritten,
  output logic                   error_beat_same_slot
);

  logic                 beat_room;
  logic                 beat_accept;
  logic [1:0]           beat_valid;
  logic [1:0]           beat_valid_next;
  logic                 beat_head;
  logic                 beat_tail;
  logic [1:0]           beat_write [2];
  logic [9:0]           beat_slot [2];
  logic [159:0]         beat_vertex [2];
  logic [1:0]           beat_store [2];
  logic [1:0]           beat_blocked;
  logic                 beat_go;

  logic                 face_room;
  logic                 face_accept;
  logic [1:0]           face_valid;
  logic [1:0]           face_valid_next;
  logic                 face_head;
  logic                 face_tail;
  logic [31:0]          face_record [2];
  logic [1:0]           face_blocked;
  logic                 face_go;
  logic                 face_out_of_range;
  logic                 face_unwritten;
  logic                 face_drop;
  logic                 face_issue;

  logic [1:0]           beat_earlier [2];
  logic [1:0]           conflict [2];
  logic [14:0]          head_slot;
  logic [VRF_ENTRIES-1:0] write_pending;
  logic [31:0]          written_view;

  // link handshakes
  // port_reset closes the ports through a gate after the ready flops. a ready flop
  // cleared by port_reset would still be high in its first cycle and take a beat that
  // the core reset then discards.
  assign vl_ready = beat_room & ~port_reset;
  assign fl_ready = face_room & ~port_reset & ~face_hold;
  assign beat_accept = vl_valid & vl_ready;
  assign face_accept = fl_valid & fl_ready;

  // vertex skid entries
  // an entry loads whenever it is the free tail, valid or not, so that the port
  // inputs reach the flops without passing through the handshake logic.
  for (genvar j = 0; j < 2; j++) begin : g_beat_entry
    logic         entry_clk;
    logic [1:0]   write;
    logic [9:0]   slot;
    logic [159:0] vertex;

    pmx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_room & (beat_tail == 1'(j))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write <= vl_write;
      slot <= vl_slot;
      vertex <= vl_vertex;
    end

    assign beat_write[j] = write;
    assign beat_slot[j] = slot;
    assign beat_vertex[j] = vertex;

    assign beat_store[j][0] = write[0] & (slot[4:0] < 5'(VRF_ENTRIES));
    assign beat_store[j][1] = write[1] & (slot[9:5] < 5'(VRF_ENTRIES));
  end

  // face skid entries
  for (genvar i = 0; i < 2; i++) begin : g_face_entry
    logic        entry_clk;
    logic [31:0] record;

    pmx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((face_room & (face_tail == 1'(i))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= fl_face;
    end

    assign face_record[i] = record;
  end

  // slot conflicts
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        conflict[i][j] = 1'b0;
        for (int k = 0; k < 3; k++) begin
          for (int v = 0; v < 2; v++) begin
            conflict[i][j] |= beat_store[j][v]
                            & (face_record[i][5*k +: 5] == beat_slot[j][5*v +: 5]);
          end
        end
      end
    end
  end

  // acceptance order
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      face_blocked[i] = |(beat_valid & beat_earlier[i] & conflict[i]);
    end
    for (int j = 0; j < 2; j++) begin
      beat_blocked[j] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        beat_blocked[j] |= face_valid[i] & ~beat_earlier[i][j] & conflict[i][j];
      end
    end
  end

  // a face accepted in the same cycle as a beat counts as the earlier of the two.
  always_ff @(posedge clk) begin
    if (face_accept) begin
      beat_earlier[face_tail] <= beat_valid;
    end
    if (beat_accept) begin
      beat_earlier[0][beat_tail] <= 1'b0;
      beat_earlier[1][beat_tail] <= 1'b0;
    end
  end

  // beat write
  assign beat_go = beat_valid[beat_head] & ~beat_blocked[beat_head];

  always_comb begin
    beat_valid_next = beat_valid;
    if (beat_go) begin
      beat_valid_next[beat_head] = 1'b0;
    end
    if (beat_accept) begin
      beat_valid_next[beat_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= '0;
      beat_head <= 1'b0;
      beat_tail <= 1'b0;
      beat_room <= 1'b1;
      vrf_write_enable <= '0;
      error_vertex_slot <= 1'b0;
      error_beat_same_slot <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_room <= ~&beat_valid_next;
      if (beat_accept) begin
        beat_tail <= ~beat_tail;
      end
      if (beat_go) begin
        beat_head <= ~beat_head;
      end
      vrf_write_enable <= beat_go ? beat_store[beat_head] : 2'b00;
      error_vertex_slot <= beat_go & |(beat_write[beat_head] & ~beat_store[beat_head]);
      error_beat_same_slot <= beat_go & &beat_store[beat_head]
                            & (beat_slot[beat_head][4:0] == beat_slot[beat_head][9:5]);
    end
  end

  always_ff @(posedge clk) begin
    vrf_write_slot <= beat_slot[beat_head];
    vrf_write_data <= beat_vertex[beat_head];
  end

  // written slots
  // the write in flight this cycle is not yet in vrf_written, but a face issued now
  // reads after it.
  always_comb begin
    for (int s = 0; s < VRF_ENTRIES; s++) begin
      write_pending[s] = (vrf_write_enable[0] & (vrf_write_slot[0] == 5'(s)))
                       | (vrf_write_enable[1] & (vrf_write_slot[1] == 5'(s)));
    end
  end

  assign written_view = 32'(vrf_written | write_pending);

  // slot checks
  assign head_slot = face_record[face_head][14:0];

  always_comb begin
    face_out_of_range = 1'b0;
    face_unwritten = 1'b0;
    for (int k = 0; k < 3; k++) begin
      face_out_of_range |= head_slot[5*k +: 5] >= 5'(VRF_ENTRIES);
      face_unwritten |= ~written_view[head_slot[5*k +: 5]];
    end
  end

  // face issue
  assign face_go = face_valid[face_head] & ~face_blocked[face_head];
  assign face_drop = face_go & (face_out_of_range | face_unwritten);
  assign face_issue = face_go & ~face_out_of_range & ~face_unwritten & issue_allow & ~issue_valid;

  always_comb begin
    face_valid_next = face_valid;
    if (face_drop | face_issue) begin
      face_valid_next[face_head] = 1'b0;
    end
    if (face_accept) begin
      face_valid_next[face_tail] = 1'b1;
    end
  end

  // issue_id resets to 15 so that the first face issued is number 0.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      face_valid <= '0;
      face_head <= 1'b0;
      face_tail <= 1'b0;
      face_room <= 1'b1;
      faces_pending <= 1'b0;
      issue_valid <= 1'b0;
      issue_id <= 4'd15;
      error_face_slot <= 1'b0;
      error_face_unwritten <= 1'b0;
    end else begin
      face_valid <= face_valid_next;
      face_room <= ~&face_valid_next;
      faces_pending <= |face_valid_next | face_issue;
      if (face_accept) begin
        face_tail <= ~face_tail;
      end
      if (face_drop | face_issue) begin
        face_head <= ~face_head;
      end
      issue_valid <= face_issue;
      if (face_issue) begin
        issue_id <= issue_id + 4'd1;
      end
      error_face_slot <= face_drop & face_out_of_range;
      error_face_unwritten <= face_drop & ~face_out_of_range;
    end
  end

  // issue fields
  always_ff @(posedge clk) begin
    issue_edges <= face_record[face_head][17:15];
    issue_provoking <= face_record[face_head][19:18];
    issue_tag <= face_record[face_head][31:20];
  end

  // read slots
  always_ff @(posedge clk) begin
    if (face_issue) begin
      vrf_read_slot <= {head_slot[14:10], head_slot[9:5], head_slot[9:5], head_slot[4:0],
                        head_slot[14:0]};
    end else if (issue_valid) begin
      vrf_read_slot[3] <= vrf_read_slot[2];
    end
  end

endmodule
