// Control and status registers, error counters and mask window access rules.
module vdi_regs #(
  parameter int NUM_MASKS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 access_start,
  input  logic                 access_window,
  input  logic [2:0]           access_offset,
  input  logic                 access_write,
  // Register fields use only some of the data bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 answer_valid,
  output logic [31:0]          answer_rdata,
  output logic                 answer_error,
  output logic                 mask_request,
  input  logic [31:0]          mask_rdata,
  input  logic                 busy,
  input  logic                 abort_event,
  input  logic                 orphan_event,
  input  logic                 tag_event,
  input  logic                 sat_event,
  output logic                 enable,
  output logic [8:0]           line_length,
  output logic [4:0]           line_passes,
  output logic [NUM_MASKS-1:0] mask_enable,
  output logic                 started_clear
);

  localparam logic [2:0] REG_CTRL        = 3'd0;
  localparam logic [2:0] REG_STATUS      = 3'd1;
  localparam logic [2:0] REG_LINE        = 3'd2;
  localparam logic [2:0] REG_MASK_ENABLE = 3'd3;

  logic                 enable_q;
  logic                 started_clear_q;
  logic [8:0]           length_q;
  logic [4:0]           passes_q;
  logic [NUM_MASKS-1:0] mask_enable_q;
  logic [4:0]           sticky_q;       // access error, saturated, tag error, orphan, aborted
  logic [15:0]          count_q [4];    // abort, orphan, tag, saturation
  logic [3:0]           mask_stage_q;

  // DECODE
  logic       idle;
  logic       write;
  logic [7:0] reg_write;
  logic       length_ok;
  logic       passes_ok;
  logic       refused;
  logic       mask_go;

  assign idle      = ~enable_q & ~busy;
  assign write     = access_start & access_write & ~access_window;
  assign reg_write = {8{write}} & (8'd1 << access_offset);
  assign length_ok = (access_wdata[8:0] != 9'd0) & (access_wdata[8:0] <= 9'd256);
  assign passes_ok = (access_wdata[20:16] != 5'd0) & (access_wdata[20:16] <= 5'd16);

  always_comb begin
    refused = 1'b0;
    if (access_window) begin
      refused = ~idle;
    end else if (access_write && access_offset == REG_LINE) begin
      refused = ~idle | ~length_ok | ~passes_ok;
    end else if (access_write && access_offset == REG_MASK_ENABLE) begin
      refused = ~idle;
    end
  end

  assign mask_go = access_start & access_window & idle;

  // MASK WINDOW
  // Request, pin registers, macro and capture take four cycles before the data can be answered.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_stage_q <= 4'd0;
    end else begin
      mask_stage_q <= {mask_stage_q[2:0], mask_go};
    end
  end

  assign mask_request = mask_stage_q[0];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q        <= 1'b0;
      started_clear_q <= 1'b0;
      length_q        <= 9'd256;
      passes_q        <= 5'd1;
      mask_enable_q   <= '1;
    end else begin
      started_clear_q <= reg_write[REG_CTRL] & access_wdata[0] & ~enable_q;
      if (reg_write[REG_CTRL]) begin
        enable_q <= access_wdata[0];
      end
      if (reg_write[REG_LINE] && !refused) begin
        length_q <= access_wdata[8:0];
        passes_q <= access_wdata[20:16];
      end
      if (reg_write[REG_MASK_ENABLE] && !refused) begin
        mask_enable_q <= access_wdata[NUM_MASKS-1:0];
      end
    end
  end

  // STATUS AND COUNTERS
  logic [4:0] event_set;
  logic [4:0] sticky_clear;

  assign event_set    = {answer_valid & answer_error, sat_event, tag_event, orphan_event, abort_event};
  assign sticky_clear = {5{reg_write[REG_STATUS]}} & access_wdata[12:8];

  // An event in the cycle of a clear is kept, so the sticky bit stays set and the counter restarts at one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sticky_q <= 5'd0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | event_set;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q[i] <= 16'd0;
      end else if (reg_write[4 + i]) begin
        count_q[i] <= {15'd0, event_set[i]};
      end else if (event_set[i] && count_q[i] != 16'hFFFF) begin
        count_q[i] <= count_q[i] + 16'd1;
      end
    end
  end

  // ANSWER
  logic [31:0] read_data;
  logic [15:0] count_read;

  assign count_read = count_q[access_offset[1:0]];

  always_comb begin
    case (access_offset)
      REG_CTRL:        read_data = {31'd0, enable_q};
      REG_STATUS:      read_data = {19'd0, sticky_q, 7'd0, busy};
      REG_LINE:        read_data = {11'd0, passes_q, 7'd0, length_q};
      REG_MASK_ENABLE: read_data = 32'(mask_enable_q);
      default:         read_data = {16'd0, count_read};
    endcase
  end

  assign answer_valid = (access_start & ~mask_go) | mask_stage_q[3];
  assign answer_rdata = mask_stage_q[3] ? mask_rdata : read_data;
  assign answer_error = access_start & refused;

  assign enable        = enable_q;
  assign line_length   = length_q;
  assign line_passes   = passes_q;
  assign mask_enable   = mask_enable_q;
  assign started_clear = started_clear_q;

endmodule
