`timescale 1ns/1ps

module garwolin_vdi_tb;

  // COMMANDS AND RESPONSES
  localparam int OP_END = 8'h00;
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_RANGE = 8'h03;
  localparam int OP_MASK_LOAD = 8'h04;
  localparam int OP_MASK_CHECK = 8'h05;
  localparam int OP_PIX = 8'h06;
  localparam int OP_DRAIN = 8'h07;
  localparam int OP_CYCLES = 8'h08;
  localparam int OP_BEAT = 8'h09;
  localparam int OP_CORE_RESET = 8'h0A;
  localparam int OP_AHB_RESET = 8'h0B;
  localparam int OP_BOTH_RESET = 8'h0C;
  localparam int OP_SWEEP = 8'h0D;
  localparam int OP_GROUP = 8'h0E;
  localparam int OP_BUSY_PROBE = 8'h0F;
  localparam int OP_BUSY_CHECK = 8'h10;
  localparam int OP_TEST_MODE = 8'h11;
  localparam int OP_MARK = 8'h12;
  localparam int OP_RESET_STREAM = 8'h13;
  localparam int OP_WATCHDOG = 8'h14;
  localparam int OP_RESET_QUEUE = 8'h15;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] EITHER = 2'd2;
  localparam logic [1:0] ABANDONED = 2'd3;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] LINE = 16'h0008;
  localparam logic [15:0] MASK_BASE = 16'h8000;
  localparam logic [31:0] LINE_RESET = 32'h0001_0100;

  localparam int FULL_SCALE = 1;
  localparam int DIFFRACTION = 2;
  localparam int LATENCY_LIMIT = 14;
  localparam real HCLK_PERIOD = 20.0;
  localparam int MAX_WAIT_STATES = 400;

  // PINS
  logic core_clk;
  logic core_rst_n;
  logic pix_valid;
  logic pix_sop;
  logic [11:0] pix_tag;
  logic [95:0] pix_data;
  wire res_valid;
  wire [1:0] res_beat;
  wire [7:0] res_pos;
  wire [63:0] res_data;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  garwolin_vdi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_sop(pix_sop),
    .pix_tag(pix_tag),
    .pix_data(pix_data),
    .res_valid(res_valid),
    .res_beat(res_beat),
    .res_pos(res_pos),
    .res_data(res_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  string group_name;
  real period_ns;
  int errors;
  int group_errors;
  int group_checks;
  int checks;
  bit checking;
  bit quiet_pixels;
  longint core_cycle;
  longint hclk_cycle;
  real watchdog_ns = 40.0e6;

  logic [127:0] command_mem [0:16383];
  logic [263:0] result_mem [0:4095];

  function automatic void fail(input string text);
    errors++;
    group_errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns in %s: %s", $realtime, group_name, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    group_checks++;
    if (!condition)
      fail(text);
  endfunction

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    bit deselect;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    bit ranged;
    logic [31:0] low;
    logic [31:0] high;
    int id;
  } xfer_t;

  // PSEUDO-RANDOM DATA
  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] hashed(input logic [31:0] seed, input logic [31:0] index);
    return mix32(seed + index * 32'h9e3779b9);
  endfunction

  function automatic logic [31:0] mask_word(input logic [31:0] seed, input int word, input int mode);
    return mode == FULL_SCALE ? seed : hashed(seed, word);
  endfunction

  function automatic logic [95:0] beat_data(input logic [31:0] seed, input int beat, input int mode);
    logic [95:0] bits;
    int centre_x;
    int centre_y;
    int x;
    int y;
    logic [11:0] raw;
    if (mode == FULL_SCALE)
      return {8{12'hfff}};
    bits = {hashed(seed, 3 * beat + 2), hashed(seed, 3 * beat + 1), hashed(seed, 3 * beat)};
    if (mode == DIFFRACTION) begin
      centre_x = 56 + int'((seed >> 8) & 15);
      centre_y = 56 + int'((seed >> 12) & 15);
      y = beat / 16;
      for (int lane = 0; lane < 8; lane++) begin
        x = 8 * (beat % 16) + lane;
        raw = bits[12 * lane +: 12];
        bits[12 * lane +: 12] = (x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y) < 400 ? {1'b1, raw[10:0]} : {7'd0, raw[4:0]};
      end
    end
    return bits;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0 - 0.2);
      core_sample();
      #0.2;
      core_clk = 1'b1;
      core_cycle++;
      #0.5;
      core_drive();
      #(period_ns / 2.0 - 0.5);
      core_clk = 1'b0;
    end
  end

  // The 3.37 ns offset and the 20 ns period keep ahb_hclk at a drifting phase to core_clk.
  initial begin
    ahb_hclk = 1'b0;
    #3.37;
    forever begin
      #(HCLK_PERIOD / 2.0 - 0.2);
      ahb_sample();
      #0.2;
      ahb_hclk = 1'b1;
      hclk_cycle++;
      #1.0;
      ahb_drive();
      #(HCLK_PERIOD / 2.0 - 1.0);
      ahb_hclk = 1'b0;
    end
  end

  // CORE RESET CONTROL
  int core_reset_request;
  int core_reset_left;
  longint core_reset_edge;
  real core_release_time;
  int test_mode_request;

  // PIXEL DRIVER
  typedef struct {
    bit sop;
    bit [11:0] tag;
    bit due;
    bit ratios;
    int mode;
    logic [31:0] seed;
    int beats;
    int gap;
    int repeats;
  } segment_t;

  segment_t pixel_queue[$];
  segment_t segment;
  bit segment_active;
  int segment_left;
  bit segment_first;
  int repeats_left;
  int gap_left;
  int pattern_beat;
  logic [31:0] pattern_seed;
  int pattern_mode;
  int result_index;

  typedef struct {
    longint close_edge;
    int index;
    bit ratios;
  } close_t;

  close_t close_queue[$];
  real close_time [int];
  real beat3_time [int];
  real any_close_time[$];

  bit marking;
  longint first_sop_cycle;
  longint last_sop_cycle;
  int sop_count;
  real stream_start_ns;
  real stream_end_ns;

  int probe_left;
  int probe_count;
  int probe_delay;
  int probe_ids[$];

  function automatic void drive_noise();
    pix_valid = 1'b0;
    if (!marking) begin
      pix_sop = 1'($urandom);
      pix_tag = 12'($urandom);
      pix_data = {$urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void load_segment();
    segment = pixel_queue.pop_front();
    segment_active = 1'b1;
    segment_left = segment.beats;
    segment_first = 1;
    repeats_left = segment.repeats;
  endfunction

  function automatic void drive_beat();
    if (segment_first && segment.sop) begin
      pattern_beat = 0;
      pattern_seed = segment.seed;
      pattern_mode = segment.mode;
      if (marking) begin
        if (sop_count == 0)
          first_sop_cycle = core_cycle;
        last_sop_cycle = core_cycle;
        sop_count++;
      end
    end
    pix_valid = 1'b1;
    pix_sop = segment_first && segment.sop;
    pix_tag = pix_sop ? segment.tag : 12'($urandom);
    pix_data = beat_data(pattern_seed, pattern_beat, pattern_mode);
    if (segment.due && pattern_beat == 2040 && probe_left > 0) begin
      probe_delay = 1 + probe_count % 12;
      probe_count++;
      probe_left--;
    end
    if (pattern_beat == 2047 && (probe_left > 0 || probe_ids.size() > 0))
      any_close_time.push_back($realtime - 0.5 + period_ns);
    if (segment.due && pattern_beat == 2047) begin
      close_queue.push_back('{close_edge: core_cycle + 1, index: result_index, ratios: segment.ratios});
      close_time[result_index] = $realtime - 0.5 + period_ns;
      result_index++;
    end
    pattern_beat++;
    segment_first = 0;
    segment_left--;
    if (segment_left == 0) begin
      gap_left = segment.gap;
      repeats_left--;
      if (repeats_left > 0) begin
        segment_left = segment.beats;
        segment_first = 1;
      end else
        segment_active = 1'b0;
    end
  endfunction

  function automatic void core_drive();
    xfer_t probe;
    if (core_reset_request > 0) begin
      core_rst_n = 1'b0;
      core_reset_edge = core_cycle + 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
    end
    if (test_mode_request >= 0) begin
      test_mode = 1'(test_mode_request);
      test_mode_request = -1;
    end

    if (probe_delay > 0) begin
      probe_delay--;
      if (probe_delay == 0) begin
        probe = transfer(0, STATUS, 0);
        probe.response = OKAY;
        probe_ids.push_back(ahb_push(probe));
      end
    end

    if (gap_left > 0) begin
      gap_left--;
      drive_noise();
    end else begin
      if (!segment_active && pixel_queue.size() > 0)
        load_segment();
      if (segment_active)
        drive_beat();
      else
        drive_noise();
    end
  endfunction

  function automatic bit pixels_idle();
    return !segment_active && gap_left == 0 && pixel_queue.size() == 0;
  endfunction

  // RESULT MONITOR
  bit result_open;
  int result_beat;
  close_t result_current;
  int results_checked;
  int results_dropped;
  int latency_max;
  bit held_known;
  logic [1:0] held_beat;
  logic [7:0] held_pos;
  logic [63:0] held_data;

  function automatic logic [63:0] expected_word(input int index, input int beat);
    return result_mem[index][64 * beat +: 64];
  endfunction

  // RATIO CHECK
  // A pattern streamed with test_mode high also sums its idle cycles, so its record has no
  // expected value. Under a constant mask fill each mask sum must still be its weight times I.
  bit constant_known;
  logic [15:0] constant_entry;
  logic [255:0] ratio_record;

  function automatic void check_ratios(input int index, input logic [255:0] record);
    longint intensity;
    longint sum;
    longint weight;
    intensity = longint'(record[179:144]);
    check(record[255:252] == 4'd0, $sformatf("result %0d: flags %01h set", index, record[255:252]));
    check(intensity > 0, $sformatf("result %0d: intensity is zero", index));
    for (int m = 0; m < 4; m++) begin
      sum = longint'({{28{record[36 * m + 35]}}, record[36 * m +: 36]});
      weight = longint'($signed(constant_entry[4 * m +: 4]));
      check(sum == weight * intensity, $sformatf("result %0d: mask %0d sum %0d is not %0d times the intensity %0d",
                                                 index, m, sum, weight, intensity));
    end
  endfunction

  function automatic void core_sample();
    longint edge_number;
    bit in_grace;
    int latency;
    edge_number = core_cycle + 1;
    if (!checking)
      return;
    // With test_mode high the sums are not judged, only that the core reset acts at the first edge.
    if (test_mode) begin
      held_known = 1'b0;
      if (core_reset_edge > 0 && edge_number > core_reset_edge && edge_number <= core_reset_edge + 40)
        check(!res_valid, "res_valid high one cycle after core_rst_n fell with test_mode high");
      return;
    end
    in_grace = core_reset_edge > 0 && edge_number >= core_reset_edge && edge_number <= core_reset_edge + 2;
    if (core_reset_edge > 0 && edge_number == core_reset_edge + 3) begin
      results_dropped += close_queue.size() + int'(result_open);
      close_queue.delete();
      result_open = 1'b0;
    end

    // Beat, position and data hold the last result beat while res_valid is low, also through a core reset.
    if (res_valid === 1'b1) begin
      held_known = 1'b1;
      held_beat = res_beat;
      held_pos = res_pos;
      held_data = res_data;
    end else if (held_known) begin
      checks++;
      group_checks++;
      if (res_beat !== held_beat || res_pos !== held_pos || res_data !== held_data) begin
        fail($sformatf("result port moved with res_valid low: beat %0d position %0d data %016h, last beat %0d position %0d data %016h",
                       res_beat, res_pos, res_data, held_beat, held_pos, held_data));
        held_beat = res_beat;
        held_pos = res_pos;
        held_data = res_data;
      end
    end

    if (res_valid) begin
      if (!result_open) begin
        if (close_queue.size() == 0) begin
          fail("res_valid is high with no result due");
          return;
        end
        result_current = close_queue.pop_front();
        result_open = 1'b1;
        result_beat = 0;
      end
      checks++;
      group_checks++;
      if (res_beat !== 2'(result_beat) || res_pos !== result_mem[result_current.index][263:256]
          || !result_current.ratios && res_data !== expected_word(result_current.index, result_beat))
        fail($sformatf("result %0d beat %0d: got beat %0d position %0d data %016h, expected position %0d data %016h",
                       result_current.index, result_beat, res_beat, res_pos, res_data,
                       result_mem[result_current.index][263:256], expected_word(result_current.index, result_beat)));
      if (result_current.ratios) begin
        ratio_record[64 * result_beat +: 64] = res_data;
        if (result_beat == 3)
          check_ratios(result_current.index, ratio_record);
      end
      if (result_beat == 3) begin
        latency = int'(edge_number - result_current.close_edge);
        beat3_time[result_current.index] = $realtime + 0.2;
        if (latency > latency_max)
          latency_max = latency;
        check(latency <= LATENCY_LIMIT, $sformatf("result %0d latency %0d cycles is over %0d", result_current.index, latency, LATENCY_LIMIT));
        results_checked++;
        result_open = 1'b0;
      end else
        result_beat++;
    end else begin
      if (result_open && !in_grace) begin
        fail($sformatf("result %0d stopped after %0d beats", result_current.index, result_beat));
        result_open = 1'b0;
      end
      if (result_open && in_grace) begin
        results_dropped++;
        result_open = 1'b0;
      end
      if (close_queue.size() > 0 && edge_number > close_queue[0].close_edge + LATENCY_LIMIT - 3 && !in_grace) begin
        fail($sformatf("result %0d has not started %0d cycles after its last beat", close_queue[0].index, LATENCY_LIMIT - 2));
        void'(close_queue.pop_front());
        results_dropped++;
      end
    end
  endfunction

  // AHB MASTER

  xfer_t ahb_queue[$];
  xfer_t address_phase;
  xfer_t data_phase;
  bit address_valid;
  bit data_valid;
  bit error_first;
  int wait_states;
  bit ahb_taken;
  bit bus_other;
  bit other_ready;
  int next_id;
  real ahb_reset_until;
  bit ghost;
  bit hrdata_known;
  logic [31:0] hrdata_last;

  logic [1:0] xfer_resp [int];
  logic [31:0] xfer_data [int];
  real xfer_start [int];
  real xfer_end [int];

  assign ahb_hready = bus_other ? other_ready : ahb_hreadyout;

  function automatic int ahb_push(input xfer_t transfer);
    transfer.id = next_id;
    next_id++;
    ahb_queue.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic void ahb_complete(input xfer_t transfer, input logic [1:0] response, input logic [31:0] data);
    string what;
    xfer_resp[transfer.id] = response;
    xfer_data[transfer.id] = data;
    xfer_end[transfer.id] = $realtime + 0.2;
    what = $sformatf("%s %04h size %0d", transfer.write ? "write" : "read", transfer.address, transfer.size);
    if (transfer.response != EITHER)
      check(response == transfer.response, $sformatf("%s answered %s, expected %s", what, response == OKAY ? "OKAY" : "ERROR",
                                                   transfer.response == OKAY ? "OKAY" : "ERROR"));
    if (response == OKAY && !transfer.write) begin
      if (transfer.ranged)
        check((data & transfer.mask) >= transfer.low && (data & transfer.mask) <= transfer.high,
              $sformatf("%s read %08h, expected %0d to %0d", what, data, transfer.low, transfer.high));
      else if (transfer.mask != 0)
        check((data & transfer.mask) == (transfer.expected & transfer.mask),
              $sformatf("%s read %08h, expected %08h under mask %08h", what, data, transfer.expected, transfer.mask));
    end
  endfunction

  function automatic void drive_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endfunction

  function automatic void ahb_abandon();
    if (address_valid)
      ahb_complete_abandoned(address_phase);
    if (data_valid)
      ahb_complete_abandoned(data_phase);
    foreach (ahb_queue[index])
      ahb_complete_abandoned(ahb_queue[index]);
    ahb_queue.delete();
    address_valid = 1'b0;
    data_valid = 1'b0;
    bus_other = 1'b0;
    other_ready = 1'b1;
    drive_bus_idle();
  endfunction

  function automatic void ahb_complete_abandoned(input xfer_t transfer);
    xfer_resp[transfer.id] = ABANDONED;
    xfer_data[transfer.id] = 0;
    xfer_end[transfer.id] = $realtime;
  endfunction

  function automatic void ahb_sample();
    bit to_dut;
    bit ending;
    string when;
    ahb_taken = 1'b0;
    if (!ahb_hresetn) begin
      if (checking)
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or hresp high while ahb_hresetn is low");
      hrdata_known = 1'b0;
      return;
    end
    if (!checking)
      return;
    to_dut = data_valid && !data_phase.deselect && data_phase.trans[1];

    // Read data holds except in the last cycle of OKAY or the first cycle of ERROR
    ending = to_dut && (ahb_hreadyout ? !ahb_hresp : ahb_hresp && !error_first);
    if (hrdata_known && !ending) begin
      checks++;
      group_checks++;
      if (ahb_hrdata !== hrdata_last) begin
        when = "between transfers";
        if (to_dut)
          when = "in a wait state";
        fail($sformatf("ahb_hrdata moved from %08h to %08h %s", hrdata_last, ahb_hrdata, when));
      end
    end
    hrdata_known = 1'b1;
    hrdata_last = ahb_hrdata;

    if (data_valid) begin
      if (to_dut) begin
        if (!ahb_hreadyout) begin
          if (ahb_hresp) begin
            if (error_first)
              fail("first ERROR cycle lasts more than one cycle");
            error_first = 1'b1;
          end else if (error_first)
            fail("hresp fell between the two ERROR cycles");
          wait_states++;
          if (wait_states == MAX_WAIT_STATES)
            fail($sformatf("transfer to %04h has %0d wait states", data_phase.address, wait_states));
        end else begin
          if (ahb_hresp && !error_first)
            fail("ERROR response without its first cycle");
          if (!ahb_hresp && error_first)
            fail("ERROR response without its second cycle");
          ahb_complete(data_phase, ahb_hresp ? ERROR : OKAY, ahb_hrdata);
          data_valid = 1'b0;
        end
      end else begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
              data_phase.deselect ? "hreadyout or hresp moved for a transfer to another slave" : "IDLE or BUSY transfer not given a zero-wait OKAY");
        if (ahb_hready) begin
          ahb_complete(data_phase, OKAY, 0);
          data_valid = 1'b0;
        end
      end
    end else
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or hresp high with no data phase");
    ahb_taken = ahb_hready;
    if (ahb_taken && address_valid) begin
      data_phase = address_phase;
      data_valid = 1'b1;
      address_valid = 1'b0;
      error_first = 1'b0;
      wait_states = 0;
      xfer_start[data_phase.id] = $realtime + 0.2;
    end
  endfunction

  function automatic void ahb_drive();
    if (!ahb_hresetn) begin
      if ($realtime < ahb_reset_until) begin
        if (ghost) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'd2;
          ahb_haddr = LINE;
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'd2;
          ahb_hwdata = 32'h0005_0005;
        end
        return;
      end
      ahb_hresetn = 1'b1;
      ahb_taken = 1'b1;
      drive_bus_idle();
    end
    if (ahb_taken) begin
      ahb_hwdata = data_valid && data_phase.write ? data_phase.data : $urandom;
      if (ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
        ahb_hsel = !address_phase.deselect;
        ahb_htrans = address_phase.trans;
        ahb_haddr = address_phase.address;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
      end else begin
        address_valid = 1'b0;
        drive_bus_idle();
      end
    end
    bus_other = data_valid && data_phase.deselect;
    other_ready = bus_other ? $urandom_range(0, 2) == 0 : 1'b1;
  endfunction

  function automatic void ahb_reset_start(input int hclk_cycles);
    ahb_hresetn = 1'b0;
    ahb_reset_until = $realtime + hclk_cycles * HCLK_PERIOD;
    ahb_abandon();
  endfunction

  task automatic ahb_wait(input int id);
    while (!xfer_resp.exists(id))
      @(posedge ahb_hclk);
  endtask

  function automatic xfer_t transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    return '{write: write, address: address, size: 2, trans: 2, deselect: 0, data: data, response: EITHER,
             expected: 0, mask: 0, ranged: 0, low: 0, high: 0, id: 0};
  endfunction

  task automatic ahb_call(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [1:0] response, output logic [31:0] read_data);
    int id;
    id = ahb_push(transfer(write, address, data));
    ahb_wait(id);
    response = xfer_resp[id];
    read_data = xfer_data[id];
  endtask

  task automatic ahb_expect(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] response, input logic [31:0] expected);
    xfer_t item;
    int id;
    item = transfer(write, address, data);
    item.response = response;
    item.expected = expected;
    item.mask = write ? 0 : 32'hffff_ffff;
    id = ahb_push(item);
    ahb_wait(id);
  endtask

  // WAITS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic settle_after_reset();
    while (core_reset_request > 0 || core_reset_left > 0 || !ahb_hresetn)
      @(posedge core_clk);
    // The slave sees a core release at most two core cycles and three hclk cycles after the pin.
    #(2.0 * period_ns + 5.0 * HCLK_PERIOD);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    core_reset_request = cycles;
    @(posedge core_clk);
  endtask

  // RESET SWEEPS
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_AHB = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int WRITE_MASK = 0;
  localparam int READ_MASK = 1;
  localparam int WRITE_CTRL = 2;
  localparam int READ_LINE = 3;
  localparam logic [31:0] LINE_HELD = 32'h000B_0037;

  task automatic sweep_one(input int domain, input int kind, input int offset, input logic [31:0] seed, input int mode);
    int word;
    logic [31:0] original;
    logic [31:0] observed;
    logic [31:0] written;
    logic [15:0] address;
    int id;
    int blocked_id;
    int first_id;
    xfer_t item;
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] main_response;
    logic [31:0] main_data;
    string where;

    word = 1000 + 7 * offset + 211 * kind + 1999 * domain;
    address = MASK_BASE + 16'(4 * word);
    original = mask_word(seed, word, mode);
    written = ~original ^ 32'(offset);
    where = $sformatf("%s reset at offset %0d of a %s", domain == SWEEP_CORE ? "core" : domain == SWEEP_AHB ? "AHB" : "double",
                      offset, kind == WRITE_MASK ? "mask write" : kind == READ_MASK ? "mask read" : kind == WRITE_CTRL ? "CTRL write" : "LINE read");
    ahb_expect(1, LINE, LINE_HELD, OKAY, 0);

    case (kind)
      WRITE_MASK: id = ahb_push(transfer(1, address, written));
      READ_MASK: id = ahb_push(transfer(0, address, 0));
      WRITE_CTRL: id = ahb_push(transfer(1, CTRL, 1));
      default: id = ahb_push(transfer(0, LINE, 0));
    endcase
    while (!(address_valid && address_phase.id == id) && !xfer_resp.exists(id))
      @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    #0.1;
    if (domain != SWEEP_AHB)
      core_reset_request = 32;
    #0.4;
    if (domain != SWEEP_CORE) begin
      ghost = domain == SWEEP_AHB && kind == READ_LINE;
      ahb_reset_start(4);
      // Queued now, so that it is on the bus in the first hclk cycle after ahb_hresetn rises
      case (kind)
        WRITE_MASK: first_id = ahb_push(transfer(0, address, 0));
        READ_MASK: first_id = ahb_push(transfer(1, CTRL, 1));
        WRITE_CTRL: first_id = ahb_push(transfer(1, CTRL, 0));
        default: first_id = ahb_push(transfer(0, LINE, 0));
      endcase
    end else begin
      // An access that starts after the slave has seen the reset must end with ERROR.
      core_cycles(12);
      blocked_id = ahb_push(transfer(0, CTRL, 0));
    end
    ahb_wait(id);
    main_response = xfer_resp[id];
    main_data = xfer_data[id];

    if (domain != SWEEP_CORE) begin
      ahb_wait(first_id);
      ghost = 1'b0;
      response = xfer_resp[first_id];
      data = xfer_data[first_id];
      if (domain == SWEEP_AHB)
        check(response == OKAY, $sformatf("%s: access in the first hclk cycle after ahb_hresetn rose answered %0d", where, response));
      else
        check(response == ERROR, $sformatf("%s: access after ahb_hresetn rose with the core in reset answered %0d", where, response));
      if (response == OKAY && kind == WRITE_MASK)
        check(data == original || data == written, $sformatf("%s: mask word %0d reads %08h, expected %08h or %08h", where, word, data, original, written));
      if (response == OKAY && kind == READ_LINE)
        check(data == LINE_HELD, $sformatf("%s: LINE reads %08h after a write during the AHB reset", where, data));
    end

    while (core_reset_request > 0 || core_reset_left > 0)
      @(posedge core_clk);
    if (domain == SWEEP_CORE) begin
      ahb_wait(blocked_id);
      if (xfer_start[blocked_id] < core_release_time)
        check(xfer_resp[blocked_id] == ERROR, $sformatf("%s: access with the core in reset answered %0d", where, xfer_resp[blocked_id]));
      // An access in the first hclk cycle after the core release may be refused, and must be true if served.
      item = transfer(0, LINE, 0);
      item.mask = 32'hffff_ffff;
      item.expected = LINE_RESET;
      id = ahb_push(item);
      ahb_wait(id);
    end
    settle_after_reset();

    if (main_response == OKAY && kind == READ_MASK)
      check(main_data == original, $sformatf("%s: answered OKAY with %08h, expected %08h", where, main_data, original));
    if (main_response == OKAY && kind == READ_LINE)
      check(main_data == LINE_HELD, $sformatf("%s: answered OKAY with %08h, expected %08h", where, main_data, LINE_HELD));
    if (domain == SWEEP_AHB && kind == READ_MASK) begin
      ahb_expect(0, CTRL, 0, OKAY, 1);
      ahb_expect(1, CTRL, 0, OKAY, 0);
    end
    ahb_expect(0, CTRL, 0, OKAY, 0);
    ahb_expect(0, LINE, 0, OKAY, domain == SWEEP_AHB ? LINE_HELD : LINE_RESET);
    if (kind == WRITE_MASK) begin
      ahb_call(0, address, 0, response, observed);
      check(response == OKAY, $sformatf("%s: mask read after the reset refused", where));
      if (main_response == OKAY)
        check(observed == written, $sformatf("%s: write answered OKAY but word %0d reads %08h", where, word, observed));
      else
        check(observed == original || observed == written, $sformatf("%s: mask word %0d reads %08h, expected %08h or %08h", where, word, observed, original, written));
    end else
      ahb_expect(0, address, 0, OKAY, original);
    ahb_expect(0, address - 4, 0, OKAY, mask_word(seed, word - 1, mode));
    ahb_expect(0, address + 4, 0, OKAY, mask_word(seed, word + 1, mode));
    ahb_expect(0, MASK_BASE, 0, OKAY, mask_word(seed, 0, mode));
    ahb_expect(1, address, original, OKAY, 0);
  endtask

  task automatic sweep(input int domain, input int kind, input logic [31:0] seed, input int offsets, input int mode);
    for (int offset = 0; offset < offsets; offset++)
      sweep_one(domain, kind, offset, seed, mode);
    core_reset_pulse(32);
    settle_after_reset();
  endtask

  // Core reset falling during a stream of mask writes
  task automatic reset_stream(input logic [31:0] seed, input logic [31:0] new_seed, input int mode);
    localparam int FIRST = 3000;
    localparam int COUNT = 48;
    int ids[COUNT];
    logic [31:0] value;
    logic [1:0] response;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < COUNT; index++)
        ids[index] = ahb_push(transfer(1, MASK_BASE + 16'(4 * (FIRST + index)), hashed(new_seed, FIRST + index)));
      ahb_wait(ids[7 + 23 * round]);
      core_reset_pulse(32);
      ahb_wait(ids[COUNT - 1]);
      settle_after_reset();
      for (int word = FIRST - 4; word < FIRST + COUNT + 4; word++) begin
        ahb_call(0, MASK_BASE + 16'(4 * word), 0, response, value);
        check(response == OKAY, "mask read after a reset refused");
        if (word < FIRST || word >= FIRST + COUNT)
          check(value == mask_word(seed, word, mode), $sformatf("mask word %0d outside the stream changed to %08h", word, value));
        else if (xfer_resp[ids[word - FIRST]] == OKAY)
          check(value == hashed(new_seed, word), $sformatf("mask word %0d written with OKAY reads %08h", word, value));
        else
          check(value == hashed(new_seed, word) || value == mask_word(seed, word, mode),
                $sformatf("mask word %0d refused reads %08h", word, value));
      end
      for (int word = FIRST; word < FIRST + COUNT; word++)
        ahb_expect(1, MASK_BASE + 16'(4 * word), mask_word(seed, word, mode), OKAY, 0);
    end
    core_reset_pulse(32);
    settle_after_reset();
  endtask

  // Core reset falling at each offset into a queue of back-to-back mask accesses, so that it meets
  // a transfer in every phase of the slave, including one that waits for the previous acknowledge.
  task automatic reset_queue(input logic [31:0] seed, input int offsets, input int mode);
    localparam int FIRST = 5000;
    localparam int COUNT = 8;
    int ids[COUNT];
    logic [31:0] original;
    logic [31:0] written;
    logic [31:0] value;
    logic [1:0] response;
    for (int offset = 0; offset < offsets; offset++) begin
      for (int index = 0; index < COUNT; index++) begin
        original = mask_word(seed, FIRST + index, mode);
        written = ~original ^ 32'(offset);
        ids[index] = ahb_push(transfer(index % 2 == 0, MASK_BASE + 16'(4 * (FIRST + index)), written));
      end
      while (!xfer_start.exists(ids[2]))
        @(posedge core_clk);
      core_cycles(offset);
      core_reset_pulse(32);
      ahb_wait(ids[COUNT - 1]);
      settle_after_reset();
      for (int index = 0; index < COUNT; index++) begin
        original = mask_word(seed, FIRST + index, mode);
        written = ~original ^ 32'(offset);
        check(xfer_resp[ids[index]] == OKAY || xfer_resp[ids[index]] == ERROR,
              $sformatf("offset %0d: transfer %0d of the queue was not answered", offset, index));
        if (index % 2 == 1 && xfer_resp[ids[index]] == OKAY)
          check(xfer_data[ids[index]] == original, $sformatf("offset %0d: mask word %0d read as %08h, expected %08h",
                                                             offset, FIRST + index, xfer_data[ids[index]], original));
        if (index % 2 == 0) begin
          ahb_call(0, MASK_BASE + 16'(4 * (FIRST + index)), 0, response, value);
          check(response == OKAY, "mask read after a reset refused");
          if (xfer_resp[ids[index]] == OKAY)
            check(value == written, $sformatf("offset %0d: mask word %0d written with OKAY reads %08h", offset, FIRST + index, value));
          else
            check(value == written || value == original, $sformatf("offset %0d: mask word %0d refused reads %08h", offset, FIRST + index, value));
          ahb_expect(1, MASK_BASE + 16'(4 * (FIRST + index)), original, OKAY, 0);
        end
      end
    end
  endtask

  // BUSY PROBE
  task automatic busy_check();
    real start;
    real finish;
    bit must;
    bit may;
    bit busy;
    int seen;
    int judged;
    real shortest;
    seen = 0;
    judged = 0;
    shortest = 1.0e9;
    foreach (probe_ids[index]) begin
      ahb_wait(probe_ids[index]);
      if (xfer_resp[probe_ids[index]] != OKAY)
        continue;
      busy = xfer_data[probe_ids[index]][0];
      start = xfer_start[probe_ids[index]];
      finish = xfer_end[probe_ids[index]] - HCLK_PERIOD;
      if (finish - start < shortest)
        shortest = finish - start;
      must = 1'b0;
      may = 1'b0;
      foreach (close_time[result])
        if (beat3_time.exists(result) && start >= close_time[result] + 3.0 * period_ns && finish <= beat3_time[result] - period_ns)
          must = 1'b1;
      // Any pattern that reached its last beat may keep BUSY set through its update, so the allowed windows are wide.
      foreach (any_close_time[index])
        if (finish >= any_close_time[index] - period_ns && start <= any_close_time[index] + (LATENCY_LIMIT + 6) * period_ns)
          may = 1'b1;
      seen += int'(busy);
      judged += int'(must);
      if (busy)
        check(may, $sformatf("BUSY read as set at %0.1f ns with no closed pattern in the pipeline", start));
      if (must)
        check(busy, $sformatf("BUSY read as clear at %0.1f ns while a closed pattern was in the pipeline", start));
    end
    check(seen > 0, "BUSY never read as set while results were being sent");
    $display("busy probe: %0d reads, %0d with BUSY set, %0d inside a busy window, shortest window %0.1f ns", probe_ids.size(), seen, judged, shortest);
    probe_ids.delete();
    any_close_time.delete();
    probe_left = 0;
  endtask

  // COMMAND INTERPRETER
  task automatic end_group();
    if (group_name != "")
      $display("check %-12s %s (%0d checks)", group_name, group_errors == 0 ? "passed" : $sformatf("FAILED with %0d errors", group_errors), group_checks);
    group_errors = 0;
    group_checks = 0;
  endtask

  task automatic run_commands();
    logic [127:0] command;
    int op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    xfer_t item;
    int last_id;
    segment_t piece;

    if (command_mem[0][127:120] != 8'(OP_WATCHDOG)) begin
      fail($sformatf("tests/cases/%s.hex is missing or does not start with a watchdog command", test_name));
      return;
    end
    for (int pc = 0; pc < 16384; pc++) begin
      command = command_mem[pc];
      op = int'(command[127:120]);
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        OP_END: begin
          check(result_index == int'(a), $sformatf("%0d results were due, the model sent %0d", result_index, a));
          return;
        end
        OP_WRITE, OP_READ, OP_RANGE: begin
          item = transfer(op == OP_WRITE, a[15:0], op == OP_WRITE ? b : 0);
          if (op != OP_RANGE) begin
            item.size = a[18:16];
            item.trans = a[20:19];
            item.deselect = a[21];
            item.response = c[1:0];
          end else begin
            item.response = OKAY;
            item.ranged = 1'b1;
            item.low = b;
            item.high = c;
          end
          item.expected = b;
          item.mask = op == OP_WRITE ? 0 : d;
          if (op == OP_WRITE && a[15])
            constant_known = 1'b0;
          last_id = ahb_push(item);
          // Transfers that the slave must not serve go back to back with the next command's transfer.
          if (item.trans[1] && !item.deselect)
            ahb_wait(last_id);
        end
        OP_MASK_LOAD, OP_MASK_CHECK: begin
          if (op == OP_MASK_LOAD) begin
            constant_known = a[14:13] == 2'(FULL_SCALE) && a[12:0] == 0 && c == 8192 && b[15:0] == b[31:16];
            constant_entry = b[15:0];
          end
          for (int word = int'(a[12:0]); word < int'(a[12:0]) + int'(c); word += (op == OP_MASK_CHECK && d[31:16] > 1 ? int'(d[31:16]) : 1)) begin
            item = transfer(op == OP_MASK_LOAD, MASK_BASE + 16'(4 * word), mask_word(b, word, int'(a[14:13])));
            item.response = d[1:0];
            item.expected = item.data;
            item.mask = op == OP_MASK_CHECK && d[1:0] == OKAY ? 32'hffff_ffff : 0;
            last_id = ahb_push(item);
          end
          ahb_wait(last_id);
        end
        OP_PIX: begin
          piece.tag = a[11:0];
          piece.sop = a[12];
          piece.due = a[13];
          piece.ratios = a[16];
          if (piece.ratios && !constant_known)
            fail("a result judged by its ratios needs a constant mask fill");
          piece.mode = int'(a[15:14]);
          piece.seed = b;
          piece.beats = int'(c[15:0]);
          piece.gap = int'(c[31:16]);
          piece.repeats = int'(d);
          pixel_queue.push_back(piece);
        end
        OP_DRAIN: begin
          while (!pixels_idle())
            @(posedge core_clk);
          core_cycles(LATENCY_LIMIT + 2);
          while (close_queue.size() > 0 || result_open)
            @(posedge core_clk);
          core_cycles(int'(a));
        end
        OP_CYCLES: core_cycles(int'(a));
        OP_BEAT: begin
          while (pixel_queue.size() > 0 || segment_active && pattern_beat <= int'(a))
            @(posedge core_clk);
        end
        OP_CORE_RESET: begin
          core_reset_pulse(int'(a));
          settle_after_reset();
        end
        OP_AHB_RESET: begin
          @(posedge core_clk);
          #0.5;
          ahb_reset_start(int'(a));
          settle_after_reset();
        end
        OP_BOTH_RESET: begin
          @(posedge core_clk);
          #0.1;
          core_reset_request = int'(a);
          #0.4;
          ahb_reset_start(int'(b));
          settle_after_reset();
        end
        OP_SWEEP: begin
          constant_known = 1'b0;
          sweep(int'(a[3:0]), int'(a[7:4]), b, int'(c), int'(d));
        end
        OP_RESET_STREAM: begin
          constant_known = 1'b0;
          reset_stream(b, c, int'(d));
        end
        OP_RESET_QUEUE: begin
          constant_known = 1'b0;
          reset_queue(b, int'(c), int'(d));
        end
        OP_WATCHDOG: watchdog_ns = real'(a) * 1.0e3;
        OP_GROUP: begin
          end_group();
          group_name = "";
          for (int index = 11; index >= 0; index--)
            group_name = $sformatf("%s%c", group_name, {b, c, d}[8 * index +: 8]);
          while (group_name.len() > 0 && group_name[group_name.len() - 1] == " ")
            group_name = group_name.substr(0, group_name.len() - 2);
        end
        OP_BUSY_PROBE: probe_left = int'(a);
        OP_BUSY_CHECK: busy_check();
        OP_TEST_MODE: begin
          test_mode_request = int'(a[0]);
          core_cycles(2);
        end
        OP_MARK: begin
          if (a == 1) begin
            marking = 1'b1;
            sop_count = 0;
            stream_start_ns = $realtime;
          end else begin
            marking = 1'b0;
            stream_end_ns = $realtime;
          end
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    while ($realtime < watchdog_ns)
      #100us;
    fail($sformatf("watchdog: the run did not finish within %0.1f ms of simulated time", watchdog_ns / 1.0e6));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    errors = 0;
    checks = 0;
    group_errors = 0;
    group_checks = 0;
    group_name = "";
    checking = 1'b0;
    marking = 1'b0;
    core_cycle = 0;
    hclk_cycle = 0;
    core_reset_request = 0;
    core_reset_edge = 0;
    core_release_time = 0.0;
    test_mode_request = -1;
    segment_active = 1'b0;
    gap_left = 0;
    pattern_beat = 0;
    pattern_seed = 32'h1;
    pattern_mode = 0;
    result_index = 0;
    result_open = 1'b0;
    results_checked = 0;
    results_dropped = 0;
    latency_max = 0;
    held_known = 1'b0;
    probe_left = 0;
    probe_count = 0;
    probe_delay = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    bus_other = 1'b0;
    other_ready = 1'b1;
    ahb_taken = 1'b0;
    next_id = 1;
    ghost = 1'b0;
    hrdata_known = 1'b0;
    constant_known = 1'b0;
    sop_count = 0;
    first_sop_cycle = 0;
    last_sop_cycle = 0;
    stream_start_ns = 0.0;
    stream_end_ns = 0.0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.523;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Both resets from time zero, at least at their minimum lengths
    core_rst_n = 1'b0;
    core_reset_left = 40;
    ahb_hresetn = 1'b0;
    ahb_reset_until = 6.0 * HCLK_PERIOD;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pix_valid = 1'b0;
    pix_sop = 1'b0;
    pix_tag = 12'h000;
    pix_data = 96'h0;
    ahb_hwdata = 32'h0;
    drive_bus_idle();

    $readmemh($sformatf("tests/cases/%s.hex", test_name), command_mem);
    $readmemh($sformatf("tests/cases/%s_results.hex", test_name), result_mem);
    $display("garwolin_vdi_tb: test %s, core_clk %0.3f ns, ahb_hclk %0.1f ns", test_name, period_ns, HCLK_PERIOD);

    core_cycles(4);
    checking = 1'b1;
    settle_after_reset();
    run_commands();
    end_group();

    if (results_checked > 0)
      $display("FIGURE result_latency_cycles %0d", latency_max);
    if (sop_count > 1 && errors == 0) begin
      $display("FIGURE cycles_per_pattern %0d", (last_sop_cycle - first_sop_cycle) / (sop_count - 1));
      $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
      $display("FIGURE stream_end_ns %0.1f", stream_end_ns);
    end
    $display("summary: %0d checks, %0d results checked, %0d cut by a core reset, %0d errors", checks, results_checked, results_dropped, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
