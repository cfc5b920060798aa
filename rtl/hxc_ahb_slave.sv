// AHB-Lite slave

module hxc_ahb_slave #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk_ahb,
  input  logic        ahb_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        busy,
  output logic        start,
  output logic [3:0]  start_block,
  output logic [9:0]  start_offset,
  output logic        start_write,
  input  logic        request,
  input  logic        acknowledge_sync,
  input  logic        ready_sync,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [4:0]  SLICE_COUNT = 5'(NUM_SLICES);
  localparam logic [31:0] AHB_ID = 32'h4858_0100 | 32'(NUM_SLICES);
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [1:0]  SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    START,
    BUSY,
    CLOSE,
    DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       accept;
  logic       word_access;
  logic       local_hit;
  logic       spine_hit;
  logic       slice_hit;
  logic       local_access;
  logic       core_access;
  logic [6:0] spine_word;
  logic [9:0] slice_word;
  logic       finish;
  logic       handshake_open;
  logic       draining;
  logic       ready;

  // Decode the address map
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign local_hit = (ahb_haddr[31:3] == 29'd0);
  assign spine_word = ahb_haddr[8:2];
  assign slice_word = ahb_haddr[11:2];

  assign spine_hit = (ahb_haddr[31:9] == 23'h000008)
                  && ((spine_word <= 7'h04)
                   || ((spine_word >= 7'h08) && (spine_word <= 7'h17))
                   || (spine_word >= 7'h40));

  assign slice_hit = (ahb_haddr[31:16] == 16'h0001)
                  && ({1'b0, ahb_haddr[15:12]} < SLICE_COUNT)
                  && ((slice_word == 10'h000)
                   || (slice_word == 10'h002)
                   || ((slice_word >= 10'h004) && (slice_word <= 10'h009))
                   || ((slice_word >= 10'h010) && (slice_word <= 10'h01F))
                   || ((slice_word >= 10'h100) && (slice_word <= 10'h1FF)));

  assign local_access = word_access && local_hit;
  assign core_access = word_access && (spine_hit || slice_hit);

  // Take a new address phase only while the data phase is ready. After a
  // reset, DRAIN waits for a transfer that the reset cut off, and is idle
  // once the handshake has closed.
  assign draining = (state == DRAIN) && handshake_open;

  assign accept = ahb_hsel
               && ((ahb_htrans == NONSEQ) || (ahb_htrans == SEQ))
               && ahb_hready
               && ((state == IDLE) || (state == ERROR_SECOND) || ((state == DRAIN) && !draining));

  // Step the data phase
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND, DRAIN: begin
        if (draining) begin
          state_next = DRAIN;
        end else if (!accept) begin
          state_next = IDLE;
        end else if (core_access && ready_sync) begin
          state_next = START;
        end else if (local_access) begin
          state_next = IDLE;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      START: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!handshake_open) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (acknowledge_sync) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (!handshake_open && response_error) begin
          state_next = ERROR_FIRST;
        end else if (!handshake_open) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A transfer ends only once its handshake has closed, so START never
  // waits and a transfer that the slave has taken always raises the request
  // on the next edge. The reset stays out of start, because the request and
  // the held transfer that start loads are never cleared by it.
  assign handshake_open = request || acknowledge_sync;

  assign start = (state == START)
              && ready_sync
              && !handshake_open;

  assign finish = (state == CLOSE) && !handshake_open && !response_error;
  assign busy = (state == BUSY);

  // The reset's state is a constant, since the handshake is unknown at
  // power-up until core reset clears it. A response that comes in DRAIN is
  // discarded.
  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      state <= DRAIN;
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ready <= (state_next == IDLE) || (state_next == ERROR_SECOND) || (state_next == DRAIN);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // Check that a taken transfer starts at once
  always_ff @(posedge clk_ahb) begin
    if (ahb_rst_n && state == START) begin
      assert (!handshake_open) else $error("core transfer taken while the handshake is open");
    end
  end

  // Gate HREADYOUT with the synchronized reset, which asserts without a
  // clock, so that an address phase driven during the reset release waits,
  // and hold it low while a cut-off transfer drains
  assign ahb_hreadyout = ready && ahb_rst_n && !draining;

  // Capture the address phase of a core transfer
  always_ff @(posedge clk_ahb) begin
    if (accept && core_access) begin
      start_block <= ahb_haddr[16] ? {1'b0, ahb_haddr[14:12]} : 4'd8;
      start_offset <= ahb_haddr[11:2];
      start_write <= ahb_hwrite;
    end
  end

  // Load read data from the local registers or the core. An ERROR leaves
  // the old value, because HRDATA must hold while HREADYOUT is low.
  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (accept && local_access && !ahb_hwrite) begin
      ahb_hrdata <= ahb_haddr[2] ? AHB_ID : {31'd0, ready_sync};
    end else if (finish && !response_error) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
