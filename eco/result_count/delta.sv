// Logic that the RESULT_COUNT ECO adds beside the netlist of release 1.1.
module result_count_delta (
  // SLAVE
  input  logic        ahb_hsel,
  input  logic        ahb_htrans1,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [2:0]  ahb_hsize,
  input  logic        host_core_ready,
  input  logic [2:0]  state_q,
  input  logic        state1_next,
  output logic        state1_next_eco,
  // REGISTER BLOCK
  input  logic        reset_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic        access_window,
  input  logic        access_result,
  input  logic        mask_answer,
  input  logic        res_valid,
  input  logic [1:0]  res_beat,
  output logic        register_write,
  input  logic [15:0] count_q,
  output logic [15:0] count_next,
  input  logic [31:0] rdata_next,
  output logic [31:0] rdata_next_eco,
  // RESULT PORT
  input  logic        result_reset_n,
  input  logic        result_advance,
  output logic        result_advance_eco
);

  // SLAVE
  // Release 1.1 answers word 8 with ERROR_FIRST (011) from IDLE, ERROR_LAST and the
  // unused codes, and release 1.2 goes to REQUEST (001), so only bit 1 changes.
  logic accept;
  logic other_state;
  logic word8;
  logic word8_taken;

  assign accept          = ahb_hsel & ahb_htrans1 & ahb_hready;
  assign other_state     = (state_q != 3'b001) & (state_q != 3'b101) & (state_q != 3'b011);
  assign word8           = (ahb_haddr == 16'h0020) & (ahb_hsize == 3'b010);
  assign word8_taken     = accept & other_state & word8 & host_core_ready;
  assign state1_next_eco = state1_next & ~word8_taken;

  // REGISTER BLOCK
  logic result_access;
  logic record_sent;
  logic select;

  assign result_access  = access_result & ~access_window;
  assign register_write = access_write & ~result_access;

  result_count_event u_event (
    .res_valid   (res_valid),
    .res_beat    (res_beat),
    .record_sent (record_sent)
  );

  always_comb begin
    if (!reset_n) begin
      count_next = 16'd0;
    end else if (access_start && access_write && result_access) begin
      count_next = {15'd0, record_sent};
    end else if (record_sent && count_q != 16'hFFFF) begin
      count_next = count_q + 16'd1;
    end else begin
      count_next = count_q;
    end
  end

  assign select         = access_start & ~mask_answer & result_access;
  assign rdata_next_eco = select ? {16'd0, count_q} : rdata_next;

  // RESULT PORT
  // The beat registers' clock gate stays shut in the cycle of a core reset.
  result_count_hold u_hold (
    .reset_n     (result_reset_n),
    .advance     (result_advance),
    .advance_eco (result_advance_eco)
  );

endmodule

// Kept apart, so that one net crosses from the result port to the counter.
module result_count_event (
  input  logic       res_valid,
  input  logic [1:0] res_beat,
  output logic       record_sent
);

  assign record_sent = res_valid & res_beat[0] & res_beat[1];

endmodule

// Kept apart, beside the result port's clock gate.
module result_count_hold (
  input  logic reset_n,
  input  logic advance,
  output logic advance_eco
);

  assign advance_eco = reset_n & advance;

endmodule
