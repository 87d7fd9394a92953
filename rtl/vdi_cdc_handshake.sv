// Four-phase request and acknowledge between ahb_hclk and core_clk.
module vdi_cdc_handshake (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_start,
  input  logic        host_cancel,
  input  logic [13:0] host_address,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_idle,
  output logic        host_answer,
  output logic [31:0] host_rdata,
  output logic        host_error,
  output logic        host_core_ready,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_start,
  output logic [13:0] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  // HCLK SIDE
  logic        request_q;
  logic [13:0] held_address_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;
  logic        ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (host_start) begin
      request_q <= 1'b1;
    end else if (host_answer || host_cancel) begin
      request_q <= 1'b0;
    end
  end

  // No reset here: these load only with request and acknowledge low, so neither reset
  // can move them while the core samples them.
  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_address_q <= host_address;
      held_write_q   <= host_write;
      held_wdata_q   <= host_wdata;
    end
  end

  // AHB RESET STATE
  // The core sees the AHB reset through this register, not the pin, so the
  // crossing starts at an hclk edge and keeps its bound inside the block.
  logic ahb_ready_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_ready_q <= 1'b0;
    end else begin
      ahb_ready_q <= 1'b1;
    end
  end

  assign host_idle   = ~request_q & ~ack_sync;
  assign host_answer = request_q & ack_sync;

  // SYNCHRONISERS
  logic request_sync;
  logic ahb_ready_sync;
  logic ack_q;

  vdi_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  vdi_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_reset_n),
    .sync_out (host_core_ready)
  );

  vdi_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  vdi_sync u_ahb_reset_sync (
    .clk      (core_clk),
    .async_in (ahb_ready_q),
    .sync_out (ahb_ready_sync)
  );

  // CORE SIDE
  logic        link_up;
  logic        take;
  logic        start_q;
  logic        access_busy_q;
  logic        answer_ready_q;
  logic [13:0] access_address_q;
  logic        access_write_q;
  logic [31:0] access_wdata_q;
  logic [31:0] answer_rdata_q;
  logic        answer_error_q;

  assign link_up = request_sync & ahb_ready_sync;
  assign take    = link_up & ~access_busy_q & ~answer_ready_q & ~ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_q        <= 1'b0;
      access_busy_q  <= 1'b0;
      answer_ready_q <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      start_q        <= take;
      access_busy_q  <= take | (access_busy_q & ~answer_valid);
      answer_ready_q <= answer_valid;
      ack_q          <= link_up & (answer_ready_q | ack_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_address_q <= held_address_q;
      access_write_q   <= held_write_q;
      access_wdata_q   <= held_wdata_q;
    end
  end

  // The answer loads a cycle before the acknowledge rises and holds until the next access.
  always_ff @(posedge core_clk) begin
    if (answer_valid) begin
      answer_rdata_q <= answer_rdata;
      answer_error_q <= answer_error;
    end
  end

  assign access_start   = start_q;
  assign access_address = access_address_q;
  assign access_write   = access_write_q;
  assign access_wdata   = access_wdata_q;
  assign host_rdata     = answer_rdata_q;
  assign host_error     = answer_error_q;

endmodule
