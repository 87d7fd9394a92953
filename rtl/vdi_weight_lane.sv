// One pixel weighted by every mask, products registered at E5.
module vdi_weight_lane #(
  parameter int NUM_MASKS = 4
) (
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic [NUM_MASKS-1:0]    product_enable,
  input  logic [11:0]             pixel,
  input  logic [NUM_MASKS*4-1:0]  weights,
  output logic [NUM_MASKS*16-1:0] products
);

  for (genvar m = 0; m < NUM_MASKS; m++) begin : gen_mask
    logic               product_clk;
    logic signed [15:0] product_q;

    vdi_clock_gate u_gate (
      .clk       (clk),
      .enable    (product_enable[m]),
      .test_mode (test_mode),
      .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_q <= $signed({1'b0, pixel}) * $signed(weights[4*m +: 4]);
    end

    assign products[16*m +: 16] = product_q;
  end

endmodule
