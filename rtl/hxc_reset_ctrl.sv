// Reset controller

module hxc_reset_ctrl #(
  parameter int NUM_SLICES = 8
) (
  input  logic       clk_core,
  input  logic       clk_ahb,
  input  logic       rst_core_n,
  input  logic       rst_ahb_n,
  input  logic       test_mode,
  output logic [7:0] slice_rst_n,
  output logic       core_rst_n,
  output logic       ahb_rst_n
);

  logic       core_sync_n;
  logic [2:0] hold_count;
  logic       hold_done;
  logic       centre_rst_n;
  logic [7:0] column_rst_n;
  logic       spine_column_rst_n;
  logic       spine_edge_rst_n;

  // Synchronize each reset once
  hxc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  hxc_reset_sync u_ahb_reset_sync (
    .clk         (clk_ahb),
    .rst_async_n (rst_ahb_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ahb_rst_n)
  );

  // Hold the core reset for at least eight cycles. A configuration request
  // issued on the edge before the reset is still in the stations when the
  // reset starts, and a shorter reset would let it reach its block afterwards.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      hold_count <= 3'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  assign hold_done = (hold_count == 3'd7);

  // Spine centre station
  always_ff @(posedge clk_core) begin
    centre_rst_n <= core_sync_n && hold_done;
  end

  // Column stations, one per slice so that each can be placed near its slice
  for (genvar k = 0; k < 8; k++) begin : g_column
    if (k < NUM_SLICES) begin : g_present
      always_ff @(posedge clk_core) begin
        column_rst_n[k] <= centre_rst_n;
      end
    end else begin : g_absent
      assign column_rst_n[k] = 1'b0;
    end
  end

  assign slice_rst_n = column_rst_n;

  // Match the slice edge register for the spine's own logic
  always_ff @(posedge clk_core) begin
    spine_column_rst_n <= centre_rst_n;
    spine_edge_rst_n <= spine_column_rst_n;
  end

  assign core_rst_n = spine_edge_rst_n;

endmodule
