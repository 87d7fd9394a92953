// One 36-bit pattern sum, cleared by the first beat of a pattern.
module vdi_running_sum (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [35:0] beat_term,
  output logic [35:0] total
);

  logic        sum_clk;
  logic [35:0] total_q;

  vdi_clock_gate u_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  // A pattern cannot overflow 36 bits, so this is a plain add.
  always_ff @(posedge sum_clk) begin
    if (beat_first) begin
      total_q <= beat_term;
    end else begin
      total_q <= total_q + beat_term;
    end
  end

  assign total = total_q;

endmodule
