// Position records: prefetch, saturating add of the pattern sums, write-back.
module vdi_accumulator #(
  parameter int NUM_MASKS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  // Sum 3 is not read when the fourth mask is absent.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [251:0] totals,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pattern_close_e6,
  input  logic [7:0]   closed_position,
  input  logic         closed_last,
  input  logic         prefetch_request,
  input  logic [7:0]   open_position,
  input  logic         open_valid,
  input  logic         open_pass_zero,
  input  logic         open_started,
  output logic [255:0] record,
  output logic         result_start,
  output logic         sat_event
);

  localparam int SAT_BIT        = 252;
  localparam int INCOMPLETE_BIT = 253;

  // FETCH CONTROL
  // Pins load at E3, the macro reads at E4, data is captured at E5 and held from E6.
  logic [2:0] fetch_q;
  logic       use_stored_q;
  logic       incomplete_q;
  logic       read;

  assign read = prefetch_request & open_valid & ~open_pass_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_q <= 3'd0;
    end else begin
      fetch_q <= {fetch_q[1:0], prefetch_request};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_request) begin
      use_stored_q <= ~open_pass_zero & open_started;
      incomplete_q <= ~open_pass_zero & ~open_started;
    end
  end

  // MACRO PINS
  logic        record_ready_q;
  logic        write_back;
  logic        macro_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_data [4];
  logic [253:0] record_q;

  assign write_back    = record_ready_q & ~closed_last;
  assign macro_enable  = read | write_back;
  assign macro_address = write_back ? closed_position : open_position;

  vdi_sram_acc u_acc0 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_back),
    .address    (macro_address),
    .write_data (record_q[63:0]),
    .read_data  (macro_data[0])
  );

  vdi_sram_acc u_acc1 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_back),
    .address    (macro_address),
    .write_data (record_q[127:64]),
    .read_data  (macro_data[1])
  );

  vdi_sram_acc u_acc2 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_back),
    .address    (macro_address),
    .write_data (record_q[191:128]),
    .read_data  (macro_data[2])
  );

  vdi_sram_acc u_acc3 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_back),
    .address    (macro_address),
    .write_data ({2'b00, record_q[253:192]}),
    .read_data  (macro_data[3])
  );

  // CAPTURE
  // Bits 255:254 of the record are always zero and are not captured.
  logic [253:0] capture;

  for (genvar k = 0; k < 4; k++) begin : gen_capture
    localparam int WIDTH = (k == 3) ? 62 : 64;

    logic             capture_clk;
    logic [WIDTH-1:0] capture_q;

    vdi_clock_gate u_gate (
      .clk       (clk),
      .enable    (fetch_q[1]),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= macro_data[k][WIDTH-1:0];
    end

    assign capture[64*k +: WIDTH] = capture_q;
  end

  // PREFETCH
  // A pass-0 pattern, or a later pass whose position was not started, adds to zero.
  logic         prefetch_clk;
  logic [253:0] prefetch_q;

  vdi_clock_gate u_gate_prefetch (
    .clk       (clk),
    .enable    (fetch_q[2]),
    .test_mode (test_mode),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (use_stored_q) begin
      prefetch_q <= capture;
    end else begin
      prefetch_q <= {incomplete_q, 253'd0};
    end
  end

  // SATURATING ADD
  logic         close_e7_q;
  logic [6:0]   saturated;
  logic [253:0] record_d;

  for (genvar k = 0; k < 7; k++) begin : gen_field
    if (k == 3 && NUM_MASKS < 4) begin : gen_absent
      assign saturated[k]         = 1'b0;
      assign record_d[36*k +: 36] = 36'd0;
    end else if (k < 4) begin : gen_signed
      logic [35:0] stored;
      logic [35:0] pattern;
      logic [35:0] sum;

      assign stored               = prefetch_q[36*k +: 36];
      assign pattern              = totals[36*k +: 36];
      assign sum                  = stored + pattern;
      assign saturated[k]         = (stored[35] == pattern[35]) & (sum[35] != stored[35]);
      assign record_d[36*k +: 36] = saturated[k] ? {stored[35], {35{~stored[35]}}} : sum;
    end else begin : gen_unsigned
      logic [35:0] stored;
      logic [35:0] pattern;
      logic [36:0] sum;

      assign stored               = prefetch_q[36*k +: 36];
      assign pattern              = totals[36*k +: 36];
      assign sum                  = {1'b0, stored} + {1'b0, pattern};
      assign saturated[k]         = sum[36];
      assign record_d[36*k +: 36] = saturated[k] ? {36{1'b1}} : sum[35:0];
    end
  end

  assign record_d[SAT_BIT]        = prefetch_q[SAT_BIT] | (|saturated);
  assign record_d[INCOMPLETE_BIT] = prefetch_q[INCOMPLETE_BIT];

  // RECORD
  logic record_clk;

  vdi_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (close_e7_q),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record_d;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_e7_q     <= 1'b0;
      record_ready_q <= 1'b0;
      sat_event      <= 1'b0;
    end else begin
      close_e7_q     <= pattern_close_e6;
      record_ready_q <= close_e7_q;
      sat_event      <= close_e7_q & (|saturated);
    end
  end

  assign record       = {2'b00, record_q};
  assign result_start = record_ready_q & closed_last;

endmodule
