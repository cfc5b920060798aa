// Egress correction and line output

module hxc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic [287:0] fab_egr_data,
  input  logic         fab_egr_valid,
  input  logic         fab_egr_sof,
  input  logic         frame_started,
  input  logic         egress_slot_zero,
  input  logic         egr_credit,
  output logic [255:0] egr_data,
  output logic         egr_valid,
  output logic         egr_sof,
  output logic         egr_err,
  output logic         fab_credit,
  output logic         ecc_corrected,
  output logic         ecc_uncorrect
);

  logic         input_clock;
  logic [287:0] input_word;
  logic         input_valid;
  logic         input_sof;
  logic [255:0] corrected;
  logic [3:0]   lane_correctable;
  logic [3:0]   lane_uncorrectable;
  logic         word_corrected;
  logic         word_uncorrectable;
  logic         output_clock;

  // Sample the egress word at T + 9
  hxc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (fab_egr_valid),
    .test_mode (test_mode),
    .clk_gated (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= fab_egr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      input_valid <= fab_egr_valid;
      input_sof <= fab_egr_sof;
    end
  end

  // Correct each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hxc_ecc_decode u_decode (
      .data          (input_word[64 * lane +: 64]),
      .check         (input_word[256 + 8 * lane +: 8]),
      .corrected     (corrected[64 * lane +: 64]),
      .correctable   (lane_correctable[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  assign word_corrected = input_valid & (|lane_correctable);
  assign word_uncorrectable = input_valid & (|lane_uncorrectable);

  // Load the output register at T + 10
  hxc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (input_valid),
    .test_mode (test_mode),
    .clk_gated (output_clock)
  );

  always_ff @(posedge output_clock) begin
    egr_data <= corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_err <= 1'b0;
      egr_sof <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrect <= 1'b0;
    end else begin
      egr_valid <= rst_core_n & input_valid;
      egr_err <= rst_core_n & word_uncorrectable;
      egr_sof <= egress_slot_zero;
      ecc_corrected <= word_corrected;
      ecc_uncorrect <= word_uncorrectable;
    end
  end

  // Forward credit pulses to the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_credit <= 1'b0;
    end else begin
      fab_credit <= egr_credit;
    end
  end

  // Check that the spine marks slot 0 on the local frame timing
  always_ff @(posedge clk) begin
    if (rst_n && input_valid && input_sof && frame_started) begin
      assert (egress_slot_zero) else $error("egress word marked slot 0 off the frame timing");
    end
  end

endmodule
