// Result port: the four record beats on consecutive cycles.
module vdi_result_out (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   position,
  input  logic [255:0] record,
  output logic         res_valid,
  output logic [1:0]   res_beat,
  output logic [7:0]   res_pos,
  output logic [63:0]  res_data
);

  logic       valid_q;
  logic [1:0] beat_q;
  logic       advance;
  logic [1:0] beat_next;

  assign advance   = start | (valid_q & (beat_q != 2'd3));
  assign beat_next = start ? 2'd0 : beat_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= advance;
    end
  end

  // BEAT REGISTERS
  // Beat number, position and data hold the last beat while res_valid is low, also
  // through a core reset.
  logic        data_clk;
  logic [7:0]  position_q;
  logic [63:0] data_q;

  vdi_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_q     <= beat_next;
    position_q <= position;
    data_q     <= record[64*beat_next +: 64];
  end

  assign res_valid = valid_q;
  assign res_beat  = beat_q;
  assign res_pos   = position_q;
  assign res_data  = data_q;

endmodule
