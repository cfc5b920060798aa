// Frame timer

module hxc_frame_timer (
  input  logic       clk,
  input  logic       rst_n,

  // Spine registers
  input  logic       swap_pending,
  input  logic       tdm_enable,

  // Frame marker at the spine centre, T0 - 12
  output logic       marker_frame,
  output logic       marker_swap,
  output logic       marker_tdm_en,

  // Slices switch calendars at T0 - 8, after this cycle
  output logic       frame_switch,
  output logic       switch_swap,
  output logic       switch_tdm_en,

  // Start diagonal of slot s at T - 2
  output logic [7:0] start_diagonal,

  // Page and first slot of the grant register's slot, T
  output logic       grant_page,
  output logic       grant_first
);

  // Slot counter phases, taken in the cycle before the register that they load
  localparam logic [7:0] MARKER_PHASE = 8'd243;
  localparam logic [7:0] SWITCH_PHASE = 8'd246;
  localparam logic [7:0] WRAP_PHASE   = 8'd255;
  localparam logic [7:0] START_WRAP   = 8'd253;

  // Slot of the grant register, and its frame modulo 8
  logic [7:0] slot;
  logic [2:0] frame;
  logic [2:0] start_next;

  // Count slots from the end of core reset. The partial frame before the
  // first marker counts as frame 7, so frame 0 follows it with start 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot  <= 8'd0;
      frame <= 3'd7;
    end else begin
      slot <= slot + 8'd1;
      if (slot == WRAP_PHASE) begin
        frame <= frame + 3'd1;
      end
    end
  end

  // Send the marker with the flags of the coming frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_frame  <= 1'b0;
      marker_swap   <= 1'b0;
      marker_tdm_en <= 1'b0;
      switch_swap   <= 1'b0;
      switch_tdm_en <= 1'b0;
      frame_switch  <= 1'b0;
    end else begin
      marker_frame  <= slot == MARKER_PHASE;
      marker_swap   <= slot == MARKER_PHASE && swap_pending;
      marker_tdm_en <= slot == MARKER_PHASE && tdm_enable;
      if (slot == MARKER_PHASE) begin
        switch_swap   <= swap_pending;
        switch_tdm_en <= tdm_enable;
      end
      frame_switch <= slot == SWITCH_PHASE;
    end
  end

  // Start slot s from diagonal (s + f) mod 8, three slots ahead of the grant
  assign start_next = slot[2:0] + frame + 3'd3 + 3'(slot >= START_WRAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_diagonal <= 8'b0000_0010;
    end else begin
      start_diagonal <= 8'd1 << start_next;
    end
  end

  // Read page (f - 1) mod 2 in frame f
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_page  <= 1'b0;
      grant_first <= 1'b0;
    end else begin
      grant_page  <= !(frame[0] ^ (slot == WRAP_PHASE));
      grant_first <= slot == WRAP_PHASE;
    end
  end

endmodule
