// Spine control block

module hxc_control #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk_ahb,
  input  logic        clk_core,
  input  logic        rst_ahb_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [7:0]  slice_rst_n,
  output logic        core_rst_n,
  output logic        cfg_req_valid,
  output logic [3:0]  cfg_req_block,
  output logic        cfg_req_write,
  output logic [9:0]  cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_err,
  input  logic [31:0] cfg_rsp_rdata,
  input  logic        swap_pending
);

  logic        ahb_rst_n;
  logic        busy;
  logic        start;
  logic [3:0]  start_block;
  logic [9:0]  start_offset;
  logic        start_write;
  logic        request;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;
  logic        transfer_valid;
  logic [3:0]  transfer_block;
  logic [9:0]  transfer_offset;
  logic        transfer_write;
  logic [31:0] transfer_wdata;
  logic        transfer_done;
  logic [31:0] transfer_rdata;
  logic        transfer_error;

  // Resets
  hxc_reset_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reset_ctrl (
    .clk_core    (clk_core),
    .clk_ahb     (clk_ahb),
    .rst_core_n  (rst_core_n),
    .rst_ahb_n   (rst_ahb_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .core_rst_n  (core_rst_n),
    .ahb_rst_n   (ahb_rst_n)
  );

  // AHB-Lite slave
  hxc_ahb_slave #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ahb_slave (
    .clk_ahb          (clk_ahb),
    .ahb_rst_n        (ahb_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .busy             (busy),
    .start            (start),
    .start_block      (start_block),
    .start_offset     (start_offset),
    .start_write      (start_write),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .ready_sync       (ready_sync),
    .response_rdata   (response_rdata),
    .response_error   (response_error)
  );

  // Clock crossing
  hxc_ahb_bridge u_ahb_bridge (
    .clk_ahb          (clk_ahb),
    .busy             (busy),
    .start            (start),
    .start_block      (start_block),
    .start_offset     (start_offset),
    .start_write      (start_write),
    .start_wdata      (ahb_hwdata),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .ready_sync       (ready_sync),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .transfer_valid   (transfer_valid),
    .transfer_block   (transfer_block),
    .transfer_offset  (transfer_offset),
    .transfer_write   (transfer_write),
    .transfer_wdata   (transfer_wdata),
    .transfer_done    (transfer_done),
    .transfer_rdata   (transfer_rdata),
    .transfer_error   (transfer_error)
  );

  // Configuration master
  hxc_config_master u_config_master (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .transfer_valid   (transfer_valid),
    .transfer_block   (transfer_block),
    .transfer_offset  (transfer_offset),
    .transfer_write   (transfer_write),
    .transfer_wdata   (transfer_wdata),
    .transfer_done    (transfer_done),
    .transfer_rdata   (transfer_rdata),
    .transfer_error   (transfer_error),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_block    (cfg_req_block),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_err      (cfg_rsp_err),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .swap_pending     (swap_pending)
  );

endmodule
