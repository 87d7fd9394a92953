`timescale 1ns/1ps

module result_count_tb;

  localparam real PERIOD = 10.0;
  localparam logic [15:0] FULL = 16'hFFFF;

  logic        clk;
  logic        reset_n;
  logic        access_start;
  logic        access_window;
  logic [2:0]  access_offset;
  logic        access_result;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        mask_request;
  logic        record_event;
  logic        enable;
  logic [8:0]  line_length;
  logic [4:0]  line_passes;
  logic [3:0]  mask_enable;
  logic        started_clear;
  int          errors;
  int          checks;

  vdi_regs #(
    .NUM_MASKS (4)
  ) dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .access_start  (access_start),
    .access_window (access_window),
    .access_offset (access_offset),
    .access_result (access_result),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .answer_valid  (answer_valid),
    .answer_rdata  (answer_rdata),
    .answer_error  (answer_error),
    .mask_request  (mask_request),
    .mask_rdata    (32'hDEAD_BEEF),
    .busy          (1'b0),
    .abort_event   (1'b0),
    .orphan_event  (1'b0),
    .tag_event     (1'b0),
    .sat_event     (1'b0),
    .record_event  (record_event),
    .enable        (enable),
    .line_length   (line_length),
    .line_passes   (line_passes),
    .mask_enable   (mask_enable),
    .started_clear (started_clear)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // DRIVERS
  // Inputs change at the falling edge, and the answer is read just before the rising edge.
  task automatic idle_inputs();
    access_start  = 1'b0;
    access_window = 1'b0;
    access_offset = 3'd0;
    access_result = 1'b0;
    access_write  = 1'b0;
    access_wdata  = $urandom;
    record_event  = 1'b0;
  endtask

  task automatic cycle_end();
    @(posedge clk);
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic read_count(input bit with_event, output logic [31:0] value);
    access_start  = 1'b1;
    access_result = 1'b1;
    record_event  = with_event;
    #(PERIOD / 2.0 - 1.0);
    check(answer_valid === 1'b1 && answer_error === 1'b0, "read of RESULT_COUNT not answered OKAY");
    value = answer_rdata;
    cycle_end();
  endtask

  task automatic clear_count(input bit with_event);
    access_start  = 1'b1;
    access_result = 1'b1;
    access_write  = 1'b1;
    access_wdata  = $urandom;
    record_event  = with_event;
    #(PERIOD / 2.0 - 1.0);
    check(answer_valid === 1'b1 && answer_error === 1'b0, "write of RESULT_COUNT not answered OKAY");
    cycle_end();
  endtask

  task automatic events(input int count);
    record_event = 1'b1;
    repeat (count) @(negedge clk);
    record_event = 1'b0;
  endtask

  task automatic expect_count(input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_count(1'b0, value);
    check(value === expected, $sformatf("%s: RESULT_COUNT reads %08h, expected %08h", when, value, expected));
  endtask

  // MAIN
  logic [31:0] value;

  initial begin
    errors = 0;
    checks = 0;
    idle_inputs();
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    expect_count(32'd0, "after reset");

    // COUNTING
    events(1000);
    expect_count(32'd1000, "after 1000 records");
    clear_count(1'b0);
    expect_count(32'd0, "after a clearing write");

    // SATURATION
    events(int'(FULL) - 1);
    expect_count(32'(FULL - 1), "one record below saturation");
    events(1);
    expect_count(32'(FULL), "at saturation");
    events(300);
    expect_count(32'(FULL), "300 records after saturation");
    read_count(1'b1, value);
    check(value === 32'(FULL), $sformatf("read with a record in its cycle at saturation: %08h", value));
    check(value[31:16] === 16'd0, $sformatf("bits 31:16 read %04h", value[31:16]));

    // CLEARING WRITES
    clear_count(1'b1);
    expect_count(32'd1, "clearing write with a record in its cycle, from saturation");
    events(5);
    read_count(1'b1, value);
    check(value === 32'd6, $sformatf("read with a record in its cycle reads %08h, expected the count before it (6)", value));
    expect_count(32'd7, "after the read with a record");
    clear_count(1'b1);
    expect_count(32'd1, "clearing write with a record in its cycle");
    clear_count(1'b0);
    expect_count(32'd0, "clearing write without a record");

    // OTHER REGISTERS
    // A write to CTRL has the same low offset bits, and must neither clear the count nor be taken for it.
    events(9);
    access_start = 1'b1;
    access_write = 1'b1;
    access_wdata = 32'h1;
    cycle_end();
    check(enable === 1'b1, "write of 1 to CTRL did not set ENABLE");
    expect_count(32'd9, "after a write to CTRL");
    access_start  = 1'b1;
    access_result = 1'b1;
    access_write  = 1'b1;
    access_wdata  = 32'h0;
    cycle_end();
    check(enable === 1'b1, "write of 0 to RESULT_COUNT cleared ENABLE");
    expect_count(32'd0, "after a write of 0 to RESULT_COUNT");
    access_start  = 1'b1;
    access_write  = 1'b1;
    access_wdata  = 32'h0;
    cycle_end();

    // RESET
    events(40);
    @(negedge clk);
    reset_n = 1'b0;
    record_event = 1'b1;
    @(negedge clk);
    reset_n = 1'b1;
    record_event = 1'b0;
    expect_count(32'd0, "after a core reset with a record in its cycle");

    $display("summary: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 400000);
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
