// AHB-Lite slave for single 32-bit accesses, answered through the clock crossing.
module vdi_ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // SEQ is served like NONSEQ, so only bit 1 of HTRANS is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        host_start,
  output logic        host_cancel,
  output logic [13:0] host_address,
  output logic        host_write,
  input  logic        host_idle,
  input  logic        host_answer,
  input  logic [31:0] host_rdata,
  input  logic        host_error,
  input  logic        host_core_ready
);

  // Bit 0 is wait (HREADYOUT low) and bit 1 is HRESP, so both outputs come straight from the state.
  typedef enum logic [2:0] {
    SLAVE_IDLE        = 3'b000,
    SLAVE_REQUEST     = 3'b001,
    SLAVE_WAIT        = 3'b101,
    SLAVE_ERROR_FIRST = 3'b011,
    SLAVE_ERROR_LAST  = 3'b010
  } slave_state_t;

  slave_state_t state_q;
  slave_state_t state_d;
  logic [13:0]  address_q;
  logic         write_q;
  logic [31:0]  rdata_q;

  // ADDRESS PHASE
  logic accept;
  logic unmapped;
  logic refused;

  assign accept   = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign unmapped = ~ahb_haddr[15] & (ahb_haddr[14:5] != 10'd0);
  assign refused  = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | unmapped | ~host_core_ready;

  always_ff @(posedge ahb_hclk) begin
    if (accept) begin
      address_q <= ahb_haddr[15:2];
      write_q   <= ahb_hwrite;
    end
  end

  // DATA PHASE
  always_comb begin
    state_d     = state_q;
    host_start  = 1'b0;
    host_cancel = 1'b0;
    case (state_q)
      SLAVE_REQUEST: begin
        if (!host_core_ready) begin
          state_d = SLAVE_ERROR_FIRST;
        end else if (host_idle) begin
          host_start = 1'b1;
          state_d    = SLAVE_WAIT;
        end
      end
      SLAVE_WAIT: begin
        if (!host_core_ready) begin
          host_cancel = 1'b1;
          state_d     = SLAVE_ERROR_FIRST;
        end else if (host_answer && host_error) begin
          state_d = SLAVE_ERROR_FIRST;
        end else if (host_answer) begin
          state_d = SLAVE_IDLE;
        end
      end
      SLAVE_ERROR_FIRST: begin
        state_d = SLAVE_ERROR_LAST;
      end
      default: begin
        if (accept && refused) begin
          state_d = SLAVE_ERROR_FIRST;
        end else if (accept) begin
          state_d = SLAVE_REQUEST;
        end else begin
          state_d = SLAVE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state_q <= SLAVE_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      rdata_q <= 32'd0;
    end else if (host_answer) begin
      rdata_q <= host_rdata;
    end
  end

  // OUTPUTS
  assign ahb_hreadyout = ~state_q[0];
  assign ahb_hresp     = state_q[1];
  assign ahb_hrdata    = rdata_q;
  assign host_address  = address_q;
  assign host_write    = write_q;

endmodule
