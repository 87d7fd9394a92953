// Mask weight macro (1024 x 64) behind registered input pins.
module vdi_sram_mask (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic        write_high,
  output logic [63:0] read_data
);

  // PIN REGISTERS
  logic        enable_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic [1:0]  half_q;

  always_ff @(posedge clk) begin
    enable_q  <= enable;
    write_q   <= write;
    address_q <= address;
    data_q    <= write_data;
    half_q    <= {write_high, ~write_high};
  end

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (1'b1),
    .A_ADDR      (address_q),
    .A_DIN       ({data_q, data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({{32{half_q[1]}}, {32{half_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
