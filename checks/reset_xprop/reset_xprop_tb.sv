// Four-state reset check: no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_xprop_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        res_valid;
  logic [1:0]  res_beat;
  logic [7:0]  res_pos;
  logic [63:0] res_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;
  integer      errors = 0;

  always #4.7615 core_clk = ~core_clk;
  always #10.0 ahb_hclk = ~ahb_hclk;

  garwolin_vdi dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_valid     (1'b0),
    .pix_sop       (1'b0),
    .pix_tag       (12'd0),
    .pix_data      (96'd0),
    .res_valid     (res_valid),
    .res_beat      (res_beat),
    .res_pos       (res_pos),
    .res_data      (res_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS AFTER RESET
  task automatic check_known(input string when);
    if ($isunknown(res_valid)) begin
      if (errors < 5) $display("X-CHECK FAIL %s: res_valid is %b", when, res_valid);
      errors = errors + 1;
    end
    if ($isunknown(ahb_hreadyout)) begin
      if (errors < 5) $display("X-CHECK FAIL %s: ahb_hreadyout is %b", when, ahb_hreadyout);
      errors = errors + 1;
    end
    if ($isunknown(ahb_hresp)) begin
      if (errors < 5) $display("X-CHECK FAIL %s: ahb_hresp is %b", when, ahb_hresp);
      errors = errors + 1;
    end
  endtask

  initial begin
    // minimum lengths: 32 core_clk cycles and 4 ahb_hclk cycles
    #(32 * 9.523 + 1.0);
    ahb_hresetn = 1'b1;
    check_known("in core reset");
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    check_known("after release");
    repeat (200) begin
      @(negedge core_clk);
      check_known("idle");
    end
    if (errors == 0) begin
      $display("X-CHECK PASS");
    end else begin
      $display("X-CHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
