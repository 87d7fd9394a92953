`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER = 4;        // position of the walking one
  localparam int EXTRA = 64;        // pattern bits beyond the longest chain
  localparam int MAX_BITS = 4096;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        res_valid;
  logic [1:0]  res_beat;
  logic [7:0]  res_pos;
  logic [63:0] res_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Both clocks come from one 25 MHz source, so they are in phase.
  always #20.0 clock = ~clock;

  garwolin_vdi dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .pix_valid     (1'b0),
    .pix_sop       (1'b0),
    .pix_tag       (12'd0),
    .pix_data      (96'd0),
    .res_valid     (res_valid),
    .res_beat      (res_beat),
    .res_pos       (res_pos),
    .res_data      (res_data),
    .ahb_hclk      (clock),
    .ahb_hresetn   (1'b1),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets zeros with a single one at MARKER, then random bits, so
  // the one gives the measured length and the random bits catch any slip.
  int lengths [CHAINS];
  int length;
  int longest = 0;
  int pattern_length;
  bit pattern [CHAINS][MAX_BITS];
  integer seed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    pattern_length = longest + EXTRA;
    if (pattern_length > MAX_BITS) begin
      $fatal(1, "SCAN SHIFT FAIL: chains of %0d flops exceed the pattern store", longest);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < pattern_length; index++) begin
        if (index <= MARKER + 8) pattern[chain][index] = (index == MARKER);
        else pattern[chain][index] = $random(seed);
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are read at the falling edge. After edge k the
  // first flop holds bit k, so bit k is on scan_out before edge k + length.
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int marker_seen [CHAINS];
  int failed = 0;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      marker_seen[chain] = -1;
    end

    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - lengths[chain];
        if (marker_seen[chain] < 0 && scan_out[chain] === 1'b1) marker_seen[chain] = cycle - MARKER;
        if (index >= 0 && index < pattern_length && scan_out[chain] !== pattern[chain][index]) begin
          if (first_mismatch[chain] < 0) first_mismatch[chain] = index;
          mismatches[chain]++;
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN SHIFT chain %0d: %0d flops, %0d bits out in order", chain, lengths[chain], pattern_length);
      end else begin
        failed++;
        if (marker_seen[chain] < 0)
          $display("SCAN SHIFT chain %0d FAIL: %0d flops expected, %0d of %0d bits wrong from bit %0d, the marker never came out",
                   chain, lengths[chain], mismatches[chain], pattern_length, first_mismatch[chain]);
        else
          $display("SCAN SHIFT chain %0d FAIL: %0d flops expected, %0d of %0d bits wrong from bit %0d, the marker came out after %0d shifts",
                   chain, lengths[chain], mismatches[chain], pattern_length, first_mismatch[chain], marker_seen[chain]);
      end
    end
    if (failed != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
