// Ingress port and write register

module hxc_ingress #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic [255:0] ing_data,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         clear_done,
  input  logic         ingress_parity,
  input  logic         ingress_open,
  input  logic [7:0]   ring_enable,
  input  logic [3:0]   inject_lane_armed,
  input  logic [71:0]  inject_position,
  output logic         write_tdm,
  output logic         write_cell,
  output logic         write_page,
  output logic [7:0]   write_slot,
  output logic [2:0]   write_ring,
  output logic [7:0]   write_ring_select,
  output logic [287:0] write_data,
  output logic         drop_late,
  output logic         drop_egress,
  output logic         drop_disabled
);

  localparam logic [4:0] SLICE_LIMIT = 5'(NUM_SLICES);

  logic         port_clock;
  logic [255:0] port_data;
  logic         port_ready;
  logic         port_valid;
  logic         port_parity;
  logic         port_open;
  logic         tag_tdm;
  logic         tag_parity;
  logic [7:0]   tag_slot;
  logic [3:0]   tag_egress;
  logic         parity_match;
  logic         egress_present;
  logic         tdm_accept;
  logic         cell_accept;
  logic [31:0]  port_check;
  logic         write_clock;
  logic [287:0] write_word;
  logic [287:0] inject_mask;

  // Sample the line port
  hxc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ing_valid),
    .test_mode (test_mode),
    .clk_gated (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= ing_data;
  end

  // Keep ing_ready low from the edge that samples the reset. The port logic
  // reads its own copy, so that the port's register drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      port_ready <= 1'b0;
      port_valid <= 1'b0;
      port_parity <= 1'b1;
      port_open <= 1'b0;
    end else begin
      ing_ready <= rst_core_n & clear_done;
      port_ready <= rst_core_n & clear_done;
      port_valid <= ing_valid & port_ready;
      port_parity <= ingress_parity;
      port_open <= ingress_open;
    end
  end

  // Decode the tag
  assign tag_tdm = port_data[255];
  assign tag_parity = port_data[240];
  assign tag_slot = port_data[231:224];
  assign tag_egress = port_data[227:224];
  assign parity_match = port_open && tag_parity == port_parity;
  assign egress_present = {1'b0, tag_egress} < SLICE_LIMIT;
  assign tdm_accept = port_valid & tag_tdm & parity_match;
  assign cell_accept = port_valid & ~tag_tdm & egress_present & ring_enable[tag_egress[2:0]];

  // Encode the four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hxc_ecc_encode u_encode (
      .data  (port_data[64 * lane +: 64]),
      .check (port_check[8 * lane +: 8])
    );
  end

  // Load the write register, with zeros in reset for the memory clear
  hxc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (port_valid | ~rst_n),
    .test_mode (test_mode),
    .clk_gated (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= rst_n ? {port_check, port_data} : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tdm <= 1'b0;
      write_cell <= 1'b0;
      write_page <= 1'b0;
      write_slot <= '0;
      write_ring <= '0;
      write_ring_select <= '0;
      drop_late <= 1'b0;
      drop_egress <= 1'b0;
      drop_disabled <= 1'b0;
    end else begin
      write_tdm <= tdm_accept;
      write_cell <= cell_accept;
      write_page <= port_parity;
      write_slot <= tag_slot;
      write_ring <= tag_egress[2:0];
      write_ring_select <= 8'(1) << tag_egress[2:0];
      drop_late <= port_valid & tag_tdm & ~parity_match;
      drop_egress <= port_valid & ~tag_tdm & ~egress_present;
      drop_disabled <= port_valid & ~tag_tdm & egress_present & ~ring_enable[tag_egress[2:0]];
    end
  end

  // Flip the armed codeword bits on their way to the macros, so that the
  // injection lands on the word that is written even when a cell before it
  // is dropped for a full half
  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign inject_mask[64 * lane +: 64] = {64{inject_lane_armed[lane]}} & inject_position[63:0];
    assign inject_mask[256 + 8 * lane +: 8] = {8{inject_lane_armed[lane]}} & inject_position[71:64];
  end

  assign write_data = write_word ^ inject_mask;

endmodule
