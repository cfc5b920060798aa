// Two-flop synchronizer

module hxc_sync (
  input  logic clk,
  input  logic data_async,
  output logic data_sync
);

  logic stage1;
  logic stage2;

  // No reset: the chain settles two edges after its clock starts, and a
  // reset here would let one domain's reset move the other's handshake.
  always_ff @(posedge clk) begin
    stage1 <= data_async;
    stage2 <= stage1;
  end

  assign data_sync = stage2;

endmodule
