// Memory clear after reset

module hxc_page_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic       clear_done,
  output logic [7:0] clear_row
);

  // Start one cycle after reset and sweep all 256 rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end else if (!clear_done) begin
      clear_active <= 1'b1;
    end
  end

endmodule
