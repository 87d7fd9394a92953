// Beat sum of one mask over the eight lane products, registered at E6.
module vdi_adder_tree (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         beat_valid,
  input  logic [127:0] products,
  output logic [18:0]  beat_sum
);

  logic signed [16:0] pair_sum [4];
  logic signed [17:0] quad_sum [2];
  logic signed [18:0] total;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] = 17'($signed(products[32*i +: 16])) + 17'($signed(products[32*i + 16 +: 16]));
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] = 18'(pair_sum[2*i]) + 18'(pair_sum[2*i + 1]);
    end
    total = 19'(quad_sum[0]) + 19'(quad_sum[1]);
  end

  // SUM REGISTER
  logic        sum_clk;
  logic [18:0] sum_q;

  vdi_clock_gate u_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= total;
  end

  assign beat_sum = sum_q;

endmodule
