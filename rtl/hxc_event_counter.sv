// Saturating event counter

module hxc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] value
);

  // Clear wins over a same-cycle increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (increment && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
