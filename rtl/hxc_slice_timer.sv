// Slice frame timing

module hxc_slice_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fab_frame,
  input  logic       fab_swap,
  input  logic       fab_tdm_en,
  output logic [7:0] calendar_index,
  output logic       frame_started,
  output logic       active_calendar,
  output logic       tdm_active,
  output logic       ing_sof,
  output logic       ing_frame,
  output logic       ingress_frame,
  output logic       ingress_parity,
  output logic       ingress_open,
  output logic       page_clear,
  output logic       egress_slot_zero
);

  logic frame_marker;
  logic swap_request;
  logic tdm_request;
  logic frame_edge;
  logic frame_edge_delayed;

  // Sample the marker at T0 - 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_marker <= 1'b0;
      swap_request <= 1'b0;
      tdm_request <= 1'b0;
    end else begin
      frame_marker <= fab_frame;
      swap_request <= fab_swap;
      tdm_request <= fab_tdm_en;
    end
  end

  // Restart the read index at T0 - 9 and switch calendars with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_index <= '0;
      frame_started <= 1'b0;
      active_calendar <= 1'b0;
      tdm_active <= 1'b0;
    end else if (frame_marker) begin
      calendar_index <= '0;
      frame_started <= 1'b1;
      active_calendar <= active_calendar ^ swap_request;
      tdm_active <= tdm_request;
    end else begin
      calendar_index <= calendar_index + 8'd1;
    end
  end

  // Decode frame events, index k being held in the cycle that ends on T0 - 8 + k
  assign frame_edge = frame_started && calendar_index == 8'd7;
  assign page_clear = frame_started && calendar_index == 8'd11;
  assign egress_slot_zero = frame_started && calendar_index == 8'd18;

  // Drive ing_sof and ing_frame at T0 - 1 and move the ingress frame at T0.
  // The slice's logic reads ingress_frame, a copy of ing_frame, so that the
  // port's register drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_sof <= 1'b0;
      ing_frame <= 1'b1;
      ingress_frame <= 1'b1;
      frame_edge_delayed <= 1'b0;
      ingress_parity <= 1'b1;
      ingress_open <= 1'b0;
    end else begin
      ing_sof <= frame_edge;
      ing_frame <= ingress_frame ^ frame_edge;
      ingress_frame <= ingress_frame ^ frame_edge;
      frame_edge_delayed <= frame_edge;
      ingress_parity <= ingress_frame;
      ingress_open <= ingress_open | frame_edge_delayed;
    end
  end

endmodule
