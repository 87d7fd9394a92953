// Pixel stream input: pin registers, pattern tracking, started vector and beat pipeline.
module vdi_pixel_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic        pix_sop,
  input  logic [11:0] pix_tag,
  input  logic [95:0] pix_data,
  input  logic        enable,
  input  logic [8:0]  line_length,
  input  logic [4:0]  line_passes,
  input  logic        started_clear,
  output logic        mask_read,
  output logic [10:0] mask_beat,
  output logic        beat_valid_e3,
  output logic        beat_high_e3,
  output logic        beat_valid_e4,
  output logic [95:0] pixel_e4,
  output logic [10:0] beat_index_e4,
  output logic        beat_valid_e5,
  output logic        beat_valid_e6,
  output logic        beat_first_e6,
  output logic        pattern_close_e6,
  output logic        prefetch_request,
  output logic [7:0]  open_position,
  output logic        open_valid,
  output logic        open_pass_zero,
  output logic        open_started,
  output logic [7:0]  closed_position,
  output logic        closed_last,
  output logic        busy,
  output logic        abort_event,
  output logic        orphan_event,
  output logic        tag_event
);

  // Cycles from the closing beat on the pins to the end of result beat 3.
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  // PATTERN STATE AT THE PINS
  logic        open_q;
  logic [10:0] beat_count_q;    // index of the next beat of the open pattern
  logic        beat_accept;
  logic        beat_open;
  logic        beat_next;
  logic        beat_in;
  logic        beat_last;

  assign beat_accept = pix_valid & enable;
  assign beat_open   = beat_accept & pix_sop;
  assign beat_next   = beat_accept & ~pix_sop & open_q;
  assign beat_in     = beat_open | beat_next;
  assign beat_last   = beat_next & (&beat_count_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 1'b0;
    end else if (beat_open) begin
      open_q <= 1'b1;
    end else if (beat_last || !enable) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_open) begin
      beat_count_q <= 11'd1;
    end else if (beat_next) begin
      beat_count_q <= beat_count_q + 11'd1;
    end
  end

  // The mask pair is addressed from the arriving beat, so the weights leave the macros at E3.
  assign mask_read = beat_in;
  assign mask_beat = {11{~pix_sop}} & beat_count_q;

  // E1
  logic        valid_e1;
  logic        first_e1;
  logic        last_e1;
  logic        clk_e1;
  logic [95:0] pixel_e1;
  logic [10:0] index_e1;
  logic [11:0] tag_e1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e1     <= 1'b0;
      first_e1     <= 1'b0;
      last_e1      <= 1'b0;
      abort_event  <= 1'b0;
      orphan_event <= 1'b0;
    end else begin
      valid_e1     <= beat_in;
      first_e1     <= beat_open;
      last_e1      <= beat_last;
      abort_event  <= open_q & (beat_open | ~enable);
      orphan_event <= beat_accept & ~pix_sop & ~open_q;
    end
  end

  vdi_clock_gate u_gate_e1 (
    .clk       (clk),
    .enable    (beat_in),
    .test_mode (test_mode),
    .gated_clk (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    pixel_e1 <= pix_data;
    index_e1 <= mask_beat;
    tag_e1   <= pix_tag;
  end

  // PATTERN OPEN AND CLOSE
  logic [7:0]   tag_position;
  logic [3:0]   tag_pass;
  logic         tag_ok;
  logic         open_last_q;
  logic [7:0]   open_position_q;
  logic         open_valid_q;
  logic         open_pass_zero_q;
  logic         open_started_q;
  logic         close_e1;
  logic [255:0] started_q;

  assign tag_position = tag_e1[7:0];
  assign tag_pass     = tag_e1[11:8];
  assign tag_ok       = ({1'b0, tag_position} < line_length) & ({1'b0, tag_pass} < line_passes);
  assign close_e1     = last_e1 & open_valid_q;

  always_ff @(posedge clk) begin
    if (first_e1) begin
      open_position_q  <= tag_position;
      open_valid_q     <= tag_ok;
      open_pass_zero_q <= tag_pass == 4'd0;
      open_last_q      <= {1'b0, tag_pass} + 5'd1 == line_passes;
      open_started_q   <= started_q[tag_position];
    end
  end

  always_ff @(posedge clk) begin
    if (close_e1) begin
      closed_position <= open_position_q;
      closed_last     <= open_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_event <= 1'b0;
    end else begin
      tag_event <= first_e1 & ~tag_ok;
    end
  end

  // STARTED VECTOR
  // One event at most per cycle, in beat order: a pass-0 opening clears, a closing sets
  // unless it is of the last pass.
  logic       started_write;
  logic [7:0] started_index;
  logic       started_value;

  assign started_write = (first_e1 & (tag_pass == 4'd0)) | close_e1;
  assign started_index = first_e1 ? tag_position : open_position_q;
  assign started_value = ~first_e1 & ~open_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n || started_clear) begin
      started_q <= '0;
    end else if (started_write) begin
      started_q[started_index] <= started_value;
    end
  end

  // BEAT PIPELINE
  logic        valid_e2;
  logic        valid_e3;
  logic        valid_e4;
  logic        valid_e5;
  logic        valid_e6;
  logic        first_e2;
  logic        first_e3;
  logic        first_e4;
  logic        first_e5;
  logic        first_e6;
  logic        close_e2;
  logic        close_e3;
  logic        close_e4;
  logic        close_e5;
  logic        close_e6;
  logic        clk_e2;
  logic        clk_e3;
  logic        clk_e4;
  logic [95:0] pixel_e2;
  logic [95:0] pixel_e3;
  logic [95:0] pixel_e4_q;
  logic [10:0] index_e2;
  logic [10:0] index_e3;
  logic [10:0] index_e4;
  logic        prefetch_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e2   <= 1'b0;
      valid_e3   <= 1'b0;
      valid_e4   <= 1'b0;
      valid_e5   <= 1'b0;
      valid_e6   <= 1'b0;
      close_e2   <= 1'b0;
      close_e3   <= 1'b0;
      close_e4   <= 1'b0;
      close_e5   <= 1'b0;
      close_e6   <= 1'b0;
      prefetch_q <= 1'b0;
    end else begin
      valid_e2   <= valid_e1;
      valid_e3   <= valid_e2;
      valid_e4   <= valid_e3;
      valid_e5   <= valid_e4;
      valid_e6   <= valid_e5;
      close_e2   <= close_e1;
      close_e3   <= close_e2;
      close_e4   <= close_e3;
      close_e5   <= close_e4;
      close_e6   <= close_e5;
      prefetch_q <= valid_e1 & (index_e1 == 11'd32);
    end
  end

  always_ff @(posedge clk) begin
    first_e2 <= first_e1;
    first_e3 <= first_e2;
    first_e4 <= first_e3;
    first_e5 <= first_e4;
    first_e6 <= first_e5;
  end

  vdi_clock_gate u_gate_e2 (
    .clk       (clk),
    .enable    (valid_e1),
    .test_mode (test_mode),
    .gated_clk (clk_e2)
  );

  vdi_clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (valid_e2),
    .test_mode (test_mode),
    .gated_clk (clk_e3)
  );

  vdi_clock_gate u_gate_e4 (
    .clk       (clk),
    .enable    (valid_e3),
    .test_mode (test_mode),
    .gated_clk (clk_e4)
  );

  always_ff @(posedge clk_e2) begin
    pixel_e2 <= pixel_e1;
    index_e2 <= index_e1;
  end

  always_ff @(posedge clk_e3) begin
    pixel_e3 <= pixel_e2;
    index_e3 <= index_e2;
  end

  always_ff @(posedge clk_e4) begin
    pixel_e4_q <= pixel_e3;
    index_e4   <= index_e3;
  end

  // BUSY
  logic [3:0] drain_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_q <= 4'd0;
    end else if (beat_last) begin
      drain_q <= DRAIN_CYCLES;
    end else if (drain_q != 4'd0) begin
      drain_q <= drain_q - 4'd1;
    end
  end

  // OUTPUTS
  assign beat_valid_e3    = valid_e3;
  assign beat_high_e3     = index_e3[10];
  assign beat_valid_e4    = valid_e4;
  assign pixel_e4         = pixel_e4_q;
  assign beat_index_e4    = index_e4;
  assign beat_valid_e5    = valid_e5;
  assign beat_valid_e6    = valid_e6;
  assign beat_first_e6    = first_e6;
  assign pattern_close_e6 = close_e6;
  assign prefetch_request = prefetch_q;
  assign open_position    = open_position_q;
  assign open_valid       = open_valid_q;
  assign open_pass_zero   = open_pass_zero_q;
  assign open_started     = open_started_q;
  assign busy             = drain_q != 4'd0;

endmodule
