// AHB to core handshake

module hxc_ahb_bridge (
  input  logic        clk_ahb,
  input  logic        busy,
  input  logic        start,
  input  logic [3:0]  start_block,
  input  logic [9:0]  start_offset,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        request,
  output logic        acknowledge_sync,
  output logic        ready_sync,
  output logic [31:0] response_rdata,
  output logic        response_error,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        core_ready,
  output logic        transfer_valid,
  output logic [3:0]  transfer_block,
  output logic [9:0]  transfer_offset,
  output logic        transfer_write,
  output logic [31:0] transfer_wdata,
  input  logic        transfer_done,
  input  logic [31:0] transfer_rdata,
  input  logic        transfer_error
);

  logic request_sync;
  logic acknowledge;

  // Synchronize the handshake into each domain
  hxc_sync u_request_sync (
    .clk        (clk_core),
    .data_async (request),
    .data_sync  (request_sync)
  );

  hxc_sync u_acknowledge_sync (
    .clk        (clk_ahb),
    .data_async (acknowledge),
    .data_sync  (acknowledge_sync)
  );

  hxc_sync u_ready_sync (
    .clk        (clk_ahb),
    .data_async (core_ready),
    .data_sync  (ready_sync)
  );

  // Keep the request through an AHB reset. While the slave waits, only the
  // acknowledge ends the request, so the core alone decides whether a
  // transfer is done or refused and the two sides never race.
  always_ff @(posedge clk_ahb) begin
    if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (!ready_sync && !busy) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // Hold the transfer without reset while the request is high
  always_ff @(posedge clk_ahb) begin
    if (start) begin
      transfer_block <= start_block;
      transfer_offset <= start_offset;
      transfer_write <= start_write;
      transfer_wdata <= start_wdata;
    end
  end

  // Check the request side of the handshake
  always_ff @(posedge clk_ahb) begin
    if (start) begin
      assert (!request) else $error("held transfer reloaded while the request is high");
      assert (!acknowledge_sync) else $error("request raised while the acknowledge is high");
    end
  end

  // Raise core-ready after core reset only once the request is seen low, so
  // that a request cut off by the reset has been answered first.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // Answer a request with ERROR while core-ready is low. Drop the
  // acknowledge only when the request is low, never on core reset.
  always_ff @(posedge clk_core) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (transfer_done || !core_ready) begin
      acknowledge <= 1'b1;
    end
  end

  assign transfer_valid = core_ready && request_sync && !acknowledge;

  // Keep the response stable while the acknowledge is high
  always_ff @(posedge clk_core) begin
    if (transfer_done) begin
      response_rdata <= transfer_rdata;
      response_error <= transfer_error;
    end else if (request_sync && !acknowledge && !core_ready) begin
      response_error <= 1'b1;
    end
  end

  // Check the acknowledge side of the handshake
  always_ff @(posedge clk_core) begin
    if (transfer_done) begin
      assert (request_sync && !acknowledge) else $error("transfer finished outside its request");
    end
  end

endmodule
