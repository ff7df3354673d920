`timescale 1ns/1ps

module pmx_xcheck_tb;

  logic         clk = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         vl_valid = 1'b0;
  logic         vl_ready;
  logic [1:0]   vl_write = '0;
  logic [9:0]   vl_slot = '0;
  logic [159:0] vl_vertex = '0;
  logic         fl_valid = 1'b0;
  logic         fl_ready;
  logic [31:0]  fl_face = '0;
  logic [1:0]   pr_valid;
  logic [511:0] pr_data;
  logic [1:0]   pr_credit = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pmx dut (.*);

  always #0.5 clk = ~clk;
  always #2.5 clk_cfg = ~clk_cfg;

  int failures = 0;
  int cycles_held = 20;

  // a bad input for the check itself: +skip_reset leaves both resets high from the start
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      rst_cfg_n = 1'b1;
    end
    repeat (cycles_held) @(posedge clk_cfg);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (20) @(posedge clk);

    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge clk);
      if ((^{vl_ready, fl_ready, pr_valid}) === 1'bx) begin
        $display("XCHECK unknown link control at cycle %0d: vl_ready=%b fl_ready=%b pr_valid=%b", cycle, vl_ready, fl_ready, pr_valid);
        failures++;
      end
      if ((^{cfg_ack, scan_out}) === 1'bx) begin
        $display("XCHECK unknown cfg_ack or scan_out at cycle %0d: cfg_ack=%b scan_out=%b", cycle, cfg_ack, scan_out);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d unknown samples)", failures);
    end
    $finish;
  end

endmodule
