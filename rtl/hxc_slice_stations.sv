// Column stations of one slice

module hxc_slice_stations (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Calendar entry, T - 6
  input  logic [16:0]  fab_cal_entry,
  output logic [16:0]  calendar_entry,

  // Read command, T + 1
  input  logic         read_valid,
  input  logic         read_cell,
  input  logic         read_page,
  input  logic [7:0]   read_addr,
  output logic         fab_cmd_valid,
  output logic         fab_cmd_cell,
  output logic         fab_cmd_page,
  output logic [7:0]   fab_cmd_addr,

  // Read data, T + 5
  input  logic         fab_rd_valid,
  input  logic [287:0] fab_rd_data,
  output logic         read_data_valid,
  output logic [287:0] read_data,

  // Egress word, T + 8
  input  logic         egress_valid,
  input  logic         egress_sof,
  input  logic [287:0] egress_data,
  output logic         fab_egr_valid,
  output logic         fab_egr_sof,
  output logic [287:0] fab_egr_data,

  // Arrival notices, ring clears and credits
  input  logic         fab_arr_valid,
  input  logic [2:0]   fab_arr_ring,
  input  logic         fab_clear_valid,
  input  logic [2:0]   fab_clear_ring,
  input  logic         fab_credit,
  output logic         notice_valid,
  output logic [2:0]   notice_ring,
  output logic         clear_valid,
  output logic [2:0]   clear_ring,
  output logic         credit_pulse,

  // Frame marker, T0 - 11
  input  logic         marker_frame,
  input  logic         marker_swap,
  input  logic         marker_tdm_en,
  output logic         fab_frame,
  output logic         fab_swap,
  output logic         fab_tdm_en,

  // Configuration request and response
  input  logic         config_request_valid,
  input  logic         config_request_write,
  input  logic [9:0]   config_request_addr,
  input  logic [31:0]  config_request_wdata,
  output logic         fab_cfg_req,
  output logic         fab_cfg_write,
  output logic [9:0]   fab_cfg_addr,
  output logic [31:0]  fab_cfg_wdata,
  input  logic         fab_cfg_ack,
  input  logic         fab_cfg_err,
  input  logic [31:0]  fab_cfg_rdata,
  output logic         config_response_valid,
  output logic         config_response_err,
  output logic [31:0]  config_response_rdata
);

  // Narrow stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_entry <= '0;
      fab_cmd_valid  <= 1'b0;
      fab_cmd_cell   <= 1'b0;
      fab_cmd_page   <= 1'b0;
      fab_cmd_addr   <= '0;
      notice_valid   <= 1'b0;
      notice_ring    <= '0;
      clear_valid    <= 1'b0;
      clear_ring     <= '0;
      credit_pulse   <= 1'b0;
      fab_frame      <= 1'b0;
      fab_swap       <= 1'b0;
      fab_tdm_en     <= 1'b0;
      fab_egr_sof    <= 1'b0;
    end else begin
      calendar_entry <= fab_cal_entry;
      fab_cmd_valid  <= read_valid;
      fab_cmd_cell   <= read_cell;
      fab_cmd_page   <= read_page;
      fab_cmd_addr   <= read_addr;
      notice_valid   <= fab_arr_valid;
      notice_ring    <= fab_arr_ring;
      clear_valid    <= fab_clear_valid;
      clear_ring     <= fab_clear_ring;
      credit_pulse   <= fab_credit;
      fab_frame      <= marker_frame;
      fab_swap       <= marker_swap;
      fab_tdm_en     <= marker_tdm_en;
      fab_egr_sof    <= egress_sof;
    end
  end

  // Read data station
  hxc_station #(
    .WIDTH (288)
  ) u_data_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (fab_rd_valid),
    .in_data   (fab_rd_data),
    .out_valid (read_data_valid),
    .out_data  (read_data)
  );

  // Egress station
  hxc_station #(
    .WIDTH (288)
  ) u_egress_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (egress_valid),
    .in_data   (egress_data),
    .out_valid (fab_egr_valid),
    .out_data  (fab_egr_data)
  );

  // Configuration stations
  hxc_station #(
    .WIDTH (43)
  ) u_config_request_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (config_request_valid),
    .in_data   ({config_request_write, config_request_addr, config_request_wdata}),
    .out_valid (fab_cfg_req),
    .out_data  ({fab_cfg_write, fab_cfg_addr, fab_cfg_wdata})
  );

  hxc_station #(
    .WIDTH (33)
  ) u_config_response_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (fab_cfg_ack),
    .in_data   ({fab_cfg_err, fab_cfg_rdata}),
    .out_valid (config_response_valid),
    .out_data  ({config_response_err, config_response_rdata})
  );

endmodule
