// Configuration master

module hxc_config_master (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        transfer_valid,
  input  logic [3:0]  transfer_block,
  input  logic [9:0]  transfer_offset,
  input  logic        transfer_write,
  input  logic [31:0] transfer_wdata,
  output logic        transfer_done,
  output logic [31:0] transfer_rdata,
  output logic        transfer_error,
  output logic        cfg_req_valid,
  output logic [3:0]  cfg_req_block,
  output logic        cfg_req_write,
  output logic [9:0]  cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_err,
  input  logic [31:0] cfg_rsp_rdata,
  input  logic        swap_pending
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t state;
  logic   withdrawn;
  logic   memory_access;

  // Classify the request
  assign memory_access = !cfg_req_block[3] && (cfg_req_addr[9:8] == 2'b01);

  // Return the response only to the request that started the transfer
  assign transfer_done = core_rst_n && (state == WAIT) && cfg_rsp_valid && transfer_valid && !withdrawn;
  assign transfer_rdata = cfg_rsp_rdata;
  assign transfer_error = cfg_rsp_err;

  // Issue one request and wait for its response. A connection-memory
  // access waits while a swap is pending. A request withdrawn by the AHB
  // side is dropped before issue, or its response is discarded after.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= 1'b0;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (transfer_valid) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!transfer_valid) begin
            state <= IDLE;
          end else if (!(memory_access && swap_pending)) begin
            state <= WAIT;
            cfg_req_valid <= 1'b1;
          end
        end
        WAIT: begin
          if (!transfer_valid) begin
            withdrawn <= 1'b1;
          end
          if (cfg_rsp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the request fields from the held transfer
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_req_block <= 4'd0;
      cfg_req_write <= 1'b0;
      cfg_req_addr <= 10'd0;
    end else if ((state == IDLE) && transfer_valid) begin
      cfg_req_block <= transfer_block;
      cfg_req_write <= transfer_write;
      cfg_req_addr <= transfer_offset;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((state == IDLE) && transfer_valid) begin
      cfg_req_wdata <= transfer_wdata;
    end
  end

  // Check one response for each request
  always_ff @(posedge clk_core) begin
    if (core_rst_n && core_ready && cfg_rsp_valid) begin
      assert (state == WAIT) else $error("configuration response without a request");
    end
    if (transfer_done) begin
      assert ((transfer_block == cfg_req_block)
           && (transfer_offset == cfg_req_addr)
           && (transfer_write == cfg_req_write)
           && (transfer_wdata == cfg_req_wdata))
        else $error("held transfer changed while the request was high");
    end
  end

endmodule
