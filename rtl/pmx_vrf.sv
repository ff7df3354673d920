module pmx_vrf #(
  parameter int VRF_ENTRIES = 12
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [1:0]             write_enable,
  input  logic [1:0][4:0]        write_slot,
  input  logic [1:0][79:0]       write_data,

  input  logic [6:0][4:0]        read_slot,
  output logic [6:0][79:0]       read_data,

  output logic [VRF_ENTRIES-1:0] written
);

  logic [1:0][VRF_ENTRIES-1:0] write_hit;
  logic [79:0]                 entry [VRF_ENTRIES];

  // entries
  for (genvar e = 0; e < VRF_ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [79:0] value;

    assign write_hit[0][e] = write_enable[0] & (write_slot[0] == 5'(e));
    assign write_hit[1][e] = write_enable[1] & (write_slot[1] == 5'(e));

    pmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[0][e] | write_hit[1][e] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_hit[1][e] ? write_data[1] : write_data[0];
    end

    assign entry[e] = value;
  end

  // written bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      written <= '0;
    end else begin
      written <= written | write_hit[0] | write_hit[1];
    end
  end

  // registered operands
  // a decoded and-or read maps to about two thirds of the cells of a mux tree on ASAP7
  for (genvar port = 0; port < 7; port++) begin : g_read
    logic [79:0] selected;

    always_comb begin
      selected = '0;
      for (int e = 0; e < VRF_ENTRIES; e++) begin
        selected |= entry[e] & {80{read_slot[port] == 5'(e)}};
      end
    end

    always_ff @(posedge clk) begin
      read_data[port] <= selected;
    end
  end

endmodule
