// Mask weight store: four macros, read addressing, data capture and lane weight registers.
module vdi_mask_store #(
  parameter int NUM_MASKS = 4
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  input  logic                      pixel_read,
  input  logic [10:0]               pixel_beat,
  input  logic                      access,
  input  logic                      access_write,
  input  logic [12:0]               access_word,
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,
  input  logic [NUM_MASKS-1:0]      mask_enable,
  input  logic                      beat_valid_e3,
  input  logic                      beat_high_e3,
  input  logic                      beat_valid_e4,
  output logic [NUM_MASKS-1:0]      product_enable,
  output logic [8*NUM_MASKS*4-1:0]  weights
);

  // PIN INPUTS
  // Macro k holds lanes 4*k[0] to 4*k[0]+3 of beats 1024*k[1] to 1024*k[1]+1023.
  logic [3:0]  pair_select;
  logic [3:0]  access_select;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [9:0]  macro_address;
  logic [63:0] macro_data [4];

  assign pair_select   = pixel_beat[10] ? 4'b1100 : 4'b0011;
  assign access_select = 4'b0001 << {access_word[12], access_word[1]};
  assign macro_enable  = ({4{pixel_read}} & pair_select) | ({4{access}} & access_select);
  assign macro_write   = {4{access & access_write}} & access_select;
  assign macro_address = access ? access_word[11:2] : pixel_beat[9:0];

  // MACROS
  vdi_sram_mask u_mask0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address),
    .write_data (access_wdata),
    .write_high (access_word[0]),
    .read_data  (macro_data[0])
  );

  vdi_sram_mask u_mask1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address),
    .write_data (access_wdata),
    .write_high (access_word[0]),
    .read_data  (macro_data[1])
  );

  vdi_sram_mask u_mask2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address),
    .write_data (access_wdata),
    .write_high (access_word[0]),
    .read_data  (macro_data[2])
  );

  vdi_sram_mask u_mask3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address),
    .write_data (access_wdata),
    .write_high (access_word[0]),
    .read_data  (macro_data[3])
  );

  // CAPTURE
  logic [63:0] capture_q [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      capture_q[k] <= macro_data[k];
    end
  end

  logic [63:0] access_word_data;

  assign access_word_data = capture_q[{access_word[12], access_word[1]}];
  assign access_rdata     = access_word[0] ? access_word_data[63:32] : access_word_data[31:0];

  // LANE WEIGHTS
  // A mask that is switched off, and every mask in reset, keeps its gates open for two cycles
  // so that its weights and then its products load zero.
  logic [NUM_MASKS-1:0] enable_q1;
  logic [NUM_MASKS-1:0] enable_q2;
  logic [NUM_MASKS-1:0] settle;

  always_ff @(posedge clk) begin
    enable_q1 <= mask_enable;
    enable_q2 <= enable_q1;
  end

  assign settle            = {NUM_MASKS{~reset_n}} | (~mask_enable & (enable_q1 | enable_q2));
  assign product_enable    = (mask_enable & {NUM_MASKS{beat_valid_e4}}) | settle;

  for (genvar m = 0; m < NUM_MASKS; m++) begin : gen_weight
    logic        weight_clk;
    logic        keep;
    logic [31:0] weight_d;
    logic [31:0] weight_q;

    assign keep = mask_enable[m] & reset_n;

    for (genvar l = 0; l < 4; l++) begin : gen_entry
      assign weight_d[4*l +: 4]      = {4{keep}} & (beat_high_e3 ? capture_q[2][16*l + 4*m +: 4] : capture_q[0][16*l + 4*m +: 4]);
      assign weight_d[4*l + 16 +: 4] = {4{keep}} & (beat_high_e3 ? capture_q[3][16*l + 4*m +: 4] : capture_q[1][16*l + 4*m +: 4]);
    end

    vdi_clock_gate u_gate (
      .clk       (clk),
      .enable    ((mask_enable[m] & beat_valid_e3) | settle[m]),
      .test_mode (test_mode),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= weight_d;
    end

    for (genvar l = 0; l < 8; l++) begin : gen_lane
      assign weights[(l*NUM_MASKS + m)*4 +: 4] = weight_q[4*l +: 4];
    end
  end

endmodule
