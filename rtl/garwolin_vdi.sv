// Garwolin-VDI virtual-detector integrator, top level.
module garwolin_vdi #(
  parameter int NUM_MASKS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  input  logic        pix_sop,
  input  logic [11:0] pix_tag,
  input  logic [95:0] pix_data,
  output logic        res_valid,
  output logic [1:0]  res_beat,
  output logic [7:0]  res_pos,
  output logic [63:0] res_data,
  input  logic        ahb_hclk,
  // The AHB reset is also read as data by the core's synchroniser.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ahb_hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        test_mode,
  // Scan enable and chain inputs are wired by scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CORE RESET
  logic core_reset_n;

  vdi_reset_sync u_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // AHB SLAVE AND CROSSING
  logic        host_start;
  logic        host_cancel;
  logic [13:0] host_address;
  logic        host_write;
  logic        host_idle;
  logic        host_answer;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        host_core_ready;
  logic        access_start;
  logic [13:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        answer_error;

  vdi_ahb_slave u_ahb_slave (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .host_start      (host_start),
    .host_cancel     (host_cancel),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_idle       (host_idle),
    .host_answer     (host_answer),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .host_core_ready (host_core_ready)
  );

  vdi_cdc_handshake u_cdc (
    .hclk            (ahb_hclk),
    .hresetn         (ahb_hresetn),
    .host_start      (host_start),
    .host_cancel     (host_cancel),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_wdata      (ahb_hwdata),
    .host_idle       (host_idle),
    .host_answer     (host_answer),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .host_core_ready (host_core_ready),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .access_start    (access_start),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .answer_valid    (answer_valid),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error)
  );

  // REGISTERS
  logic                 mask_request;
  logic [31:0]          mask_rdata;
  logic                 busy;
  logic                 abort_event;
  logic                 orphan_event;
  logic                 tag_event;
  logic                 sat_event;
  logic                 enable;
  logic [8:0]           line_length;
  logic [4:0]           line_passes;
  logic [NUM_MASKS-1:0] mask_enable;
  logic                 started_clear;

  vdi_regs #(
    .NUM_MASKS (NUM_MASKS)
  ) u_regs (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .access_start   (access_start),
    .access_window  (access_address[13]),
    .access_offset  (access_address[2:0]),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .answer_valid   (answer_valid),
    .answer_rdata   (answer_rdata),
    .answer_error   (answer_error),
    .mask_request   (mask_request),
    .mask_rdata     (mask_rdata),
    .busy           (busy),
    .abort_event    (abort_event),
    .orphan_event   (orphan_event),
    .tag_event      (tag_event),
    .sat_event      (sat_event),
    .enable         (enable),
    .line_length    (line_length),
    .line_passes    (line_passes),
    .mask_enable    (mask_enable),
    .started_clear  (started_clear)
  );

  // PIXEL INPUT
  logic        mask_read;
  logic [10:0] mask_beat;
  logic        beat_valid_e3;
  logic        beat_high_e3;
  logic        beat_valid_e4;
  logic [95:0] pixel_e4;
  logic [10:0] beat_index_e4;
  logic        beat_valid_e5;
  logic        beat_valid_e6;
  logic        beat_first_e6;
  logic        pattern_close_e6;
  logic        prefetch_request;
  logic [7:0]  open_position;
  logic        open_valid;
  logic        open_pass_zero;
  logic        open_started;
  logic [7:0]  closed_position;
  logic        closed_last;

  vdi_pixel_in u_pixel_in (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .pix_valid        (pix_valid),
    .pix_sop          (pix_sop),
    .pix_tag          (pix_tag),
    .pix_data         (pix_data),
    .enable           (enable),
    .line_length      (line_length),
    .line_passes      (line_passes),
    .started_clear    (started_clear),
    .mask_read        (mask_read),
    .mask_beat        (mask_beat),
    .beat_valid_e3    (beat_valid_e3),
    .beat_high_e3     (beat_high_e3),
    .beat_valid_e4    (beat_valid_e4),
    .pixel_e4         (pixel_e4),
    .beat_index_e4    (beat_index_e4),
    .beat_valid_e5    (beat_valid_e5),
    .beat_valid_e6    (beat_valid_e6),
    .beat_first_e6    (beat_first_e6),
    .pattern_close_e6 (pattern_close_e6),
    .prefetch_request (prefetch_request),
    .open_position    (open_position),
    .open_valid       (open_valid),
    .open_pass_zero   (open_pass_zero),
    .open_started     (open_started),
    .closed_position  (closed_position),
    .closed_last      (closed_last),
    .busy             (busy),
    .abort_event      (abort_event),
    .orphan_event     (orphan_event),
    .tag_event        (tag_event)
  );

  // MASK STORE
  logic [NUM_MASKS-1:0]      product_enable;
  logic [8*NUM_MASKS*4-1:0]  weights;

  vdi_mask_store #(
    .NUM_MASKS (NUM_MASKS)
  ) u_mask_store (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .pixel_read     (mask_read),
    .pixel_beat     (mask_beat),
    .access         (mask_request),
    .access_write   (access_write),
    .access_word    (access_address[12:0]),
    .access_wdata   (access_wdata),
    .access_rdata   (mask_rdata),
    .mask_enable    (mask_enable),
    .beat_valid_e3  (beat_valid_e3),
    .beat_high_e3   (beat_high_e3),
    .beat_valid_e4  (beat_valid_e4),
    .product_enable (product_enable),
    .weights        (weights)
  );

  // WEIGHT LANES
  logic [8*NUM_MASKS*16-1:0] products;

  for (genvar l = 0; l < 8; l++) begin : gen_lane
    vdi_weight_lane #(
      .NUM_MASKS (NUM_MASKS)
    ) u_lane (
      .clk            (core_clk),
      .test_mode      (test_mode),
      .product_enable (product_enable),
      .pixel          (pixel_e4[12*l +: 12]),
      .weights        (weights[l*NUM_MASKS*4 +: NUM_MASKS*4]),
      .products       (products[l*NUM_MASKS*16 +: NUM_MASKS*16])
    );
  end

  // BEAT SUMS
  logic [18:0] mask_sum [NUM_MASKS];

  for (genvar m = 0; m < NUM_MASKS; m++) begin : gen_tree
    logic [127:0] mask_products;

    for (genvar l = 0; l < 8; l++) begin : gen_gather
      assign mask_products[16*l +: 16] = products[(l*NUM_MASKS + m)*16 +: 16];
    end

    vdi_adder_tree u_tree (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .beat_valid (beat_valid_e5),
      .products   (mask_products),
      .beat_sum   (mask_sum[m])
    );
  end

  logic [14:0] intensity;
  logic [21:0] moment_x;
  logic [21:0] moment_y;
  logic [35:0] moment_term [3];

  vdi_moments u_moments (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .beat_valid_e4 (beat_valid_e4),
    .beat_valid_e5 (beat_valid_e5),
    .pixels        (pixel_e4),
    .beat_index    (beat_index_e4),
    .intensity     (intensity),
    .moment_x      (moment_x),
    .moment_y      (moment_y)
  );

  assign moment_term[0] = 36'(intensity);
  assign moment_term[1] = 36'(moment_x);
  assign moment_term[2] = 36'(moment_y);

  // RUNNING SUMS
  // Sums 0 to 3 are the masks, then intensity, moment in x and moment in y. The loop steps
  // over sum 3 when the fourth mask is absent.
  logic [251:0] totals;

  for (genvar k = 0; k < 7; k = (k == NUM_MASKS - 1) ? 4 : k + 1) begin : gen_sum
    logic [35:0] beat_term;

    if (k < 4) begin : gen_mask_term
      assign beat_term = {{17{mask_sum[k][18]}}, mask_sum[k]};
    end else begin : gen_moment_term
      assign beat_term = moment_term[k - 4];
    end

    vdi_running_sum u_sum (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .beat_valid (beat_valid_e6),
      .beat_first (beat_first_e6),
      .beat_term  (beat_term),
      .total      (totals[36*k +: 36])
    );
  end

  if (NUM_MASKS < 4) begin : gen_no_mask3
    assign totals[143:108] = 36'd0;
  end

  // ACCUMULATOR
  logic [255:0] record;
  logic         result_start;

  vdi_accumulator #(
    .NUM_MASKS (NUM_MASKS)
  ) u_accumulator (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .totals           (totals),
    .pattern_close_e6 (pattern_close_e6),
    .closed_position  (closed_position),
    .closed_last      (closed_last),
    .prefetch_request (prefetch_request),
    .open_position    (open_position),
    .open_valid       (open_valid),
    .open_pass_zero   (open_pass_zero),
    .open_started     (open_started),
    .record           (record),
    .result_start     (result_start),
    .sat_event        (sat_event)
  );

  // RESULT PORT
  vdi_result_out u_result_out (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .test_mode (test_mode),
    .start     (result_start),
    .position  (closed_position),
    .record    (record),
    .res_valid (res_valid),
    .res_beat  (res_beat),
    .res_pos   (res_pos),
    .res_data  (res_data)
  );

  assign scan_out = 8'd0;

endmodule
