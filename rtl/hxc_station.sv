// Pipeline station

module hxc_station #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             clk_data;
  logic             valid;
  logic [WIDTH-1:0] data;

  // Clock the data only with a valid word
  hxc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .clk_gated (clk_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk_data) begin
    data <= in_data;
  end

  assign out_valid = valid;
  assign out_data  = data;

endmodule
