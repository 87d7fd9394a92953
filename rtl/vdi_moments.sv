// Beat intensity and first moments in x and y, registered at E6.
module vdi_moments (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        beat_valid_e4,
  input  logic        beat_valid_e5,
  input  logic [95:0] pixels,
  input  logic [10:0] beat_index,
  output logic [14:0] intensity,
  output logic [21:0] moment_x,
  output logic [21:0] moment_y
);

  // LANE SUMS
  // L = sum of l * p_l is built from the three bits of the lane number.
  logic [11:0] pixel [8];
  logic [14:0] beat_intensity;
  logic [13:0] ones_sum;
  logic [13:0] twos_sum;
  logic [13:0] fours_sum;
  logic [16:0] beat_lever;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      pixel[l] = pixels[12*l +: 12];
    end
  end

  assign beat_intensity = 15'(pixel[0]) + 15'(pixel[1]) + 15'(pixel[2]) + 15'(pixel[3])
                        + 15'(pixel[4]) + 15'(pixel[5]) + 15'(pixel[6]) + 15'(pixel[7]);
  assign ones_sum       = 14'(pixel[1]) + 14'(pixel[3]) + 14'(pixel[5]) + 14'(pixel[7]);
  assign twos_sum       = 14'(pixel[2]) + 14'(pixel[3]) + 14'(pixel[6]) + 14'(pixel[7]);
  assign fours_sum      = 14'(pixel[4]) + 14'(pixel[5]) + 14'(pixel[6]) + 14'(pixel[7]);
  assign beat_lever     = 17'(ones_sum) + {2'b0, twos_sum, 1'b0} + {1'b0, fours_sum, 2'b0};

  // E5
  logic        clk_e5;
  logic [14:0] intensity_e5;
  logic [16:0] lever_e5;
  logic [3:0]  column_e5;
  logic [6:0]  row_e5;

  vdi_clock_gate u_gate_e5 (
    .clk       (clk),
    .enable    (beat_valid_e4),
    .test_mode (test_mode),
    .gated_clk (clk_e5)
  );

  always_ff @(posedge clk_e5) begin
    intensity_e5 <= beat_intensity;
    lever_e5     <= beat_lever;
    column_e5    <= beat_index[3:0];
    row_e5       <= beat_index[10:4];
  end

  // E6
  logic        clk_e6;
  logic [14:0] intensity_q;
  logic [21:0] moment_x_q;
  logic [21:0] moment_y_q;

  vdi_clock_gate u_gate_e6 (
    .clk       (clk),
    .enable    (beat_valid_e5),
    .test_mode (test_mode),
    .gated_clk (clk_e6)
  );

  always_ff @(posedge clk_e6) begin
    intensity_q <= intensity_e5;
    moment_x_q  <= 22'({column_e5, 3'b000}) * 22'(intensity_e5) + 22'(lever_e5);
    moment_y_q  <= 22'(row_e5) * 22'(intensity_e5);
  end

  assign intensity = intensity_q;
  assign moment_x  = moment_x_q;
  assign moment_y  = moment_y_q;

endmodule
