// Cross-connect top

module hxc_top (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  input  logic         rst_ahb_n,

  // Line ports of slice 0
  input  logic [255:0] ing0_data,
  input  logic         ing0_valid,
  output logic         ing0_ready,
  output logic         ing0_sof,
  output logic         ing0_frame,
  output logic [255:0] egr0_data,
  output logic         egr0_valid,
  output logic         egr0_sof,
  output logic         egr0_err,
  input  logic         egr0_credit,

  // Line ports of slice 1
  input  logic [255:0] ing1_data,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  output logic         ing1_sof,
  output logic         ing1_frame,
  output logic [255:0] egr1_data,
  output logic         egr1_valid,
  output logic         egr1_sof,
  output logic         egr1_err,
  input  logic         egr1_credit,

  // Line ports of slice 2
  input  logic [255:0] ing2_data,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  output logic         ing2_sof,
  output logic         ing2_frame,
  output logic [255:0] egr2_data,
  output logic         egr2_valid,
  output logic         egr2_sof,
  output logic         egr2_err,
  input  logic         egr2_credit,

  // Line ports of slice 3
  input  logic [255:0] ing3_data,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  output logic         ing3_sof,
  output logic         ing3_frame,
  output logic [255:0] egr3_data,
  output logic         egr3_valid,
  output logic         egr3_sof,
  output logic         egr3_err,
  input  logic         egr3_credit,

  // Line ports of slice 4
  input  logic [255:0] ing4_data,
  input  logic         ing4_valid,
  output logic         ing4_ready,
  output logic         ing4_sof,
  output logic         ing4_frame,
  output logic [255:0] egr4_data,
  output logic         egr4_valid,
  output logic         egr4_sof,
  output logic         egr4_err,
  input  logic         egr4_credit,

  // Line ports of slice 5
  input  logic [255:0] ing5_data,
  input  logic         ing5_valid,
  output logic         ing5_ready,
  output logic         ing5_sof,
  output logic         ing5_frame,
  output logic [255:0] egr5_data,
  output logic         egr5_valid,
  output logic         egr5_sof,
  output logic         egr5_err,
  input  logic         egr5_credit,

  // Line ports of slice 6
  input  logic [255:0] ing6_data,
  input  logic         ing6_valid,
  output logic         ing6_ready,
  output logic         ing6_sof,
  output logic         ing6_frame,
  output logic [255:0] egr6_data,
  output logic         egr6_valid,
  output logic         egr6_sof,
  output logic         egr6_err,
  input  logic         egr6_credit,

  // Line ports of slice 7
  input  logic [255:0] ing7_data,
  input  logic         ing7_valid,
  output logic         ing7_ready,
  output logic         ing7_sof,
  output logic         ing7_frame,
  output logic [255:0] egr7_data,
  output logic         egr7_valid,
  output logic         egr7_sof,
  output logic         egr7_err,
  input  logic         egr7_credit,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out,
  input  logic         test_mode
);

  localparam int NUM_SLICES = hxc_pkg::NUM_SLICES;

  // Line ports by slice
  logic [7:0][255:0] ing_data;
  logic [7:0]        ing_valid;
  logic [7:0]        ing_ready;
  logic [7:0]        ing_sof;
  logic [7:0]        ing_frame;
  logic [7:0][255:0] egr_data;
  logic [7:0]        egr_valid;
  logic [7:0]        egr_sof;
  logic [7:0]        egr_err;
  logic [7:0]        egr_credit;

  // Resets and configuration master
  logic [7:0]        slice_rst_n;
  logic              core_rst_n;
  logic              cfg_req_valid;
  logic [3:0]        cfg_req_block;
  logic              cfg_req_write;
  logic [9:0]        cfg_req_addr;
  logic [31:0]       cfg_req_wdata;
  logic              cfg_rsp_valid;
  logic              cfg_rsp_err;
  logic [31:0]       cfg_rsp_rdata;

  // Configuration at the spine centre
  logic [7:0]        slice_request_valid;
  logic              spine_request_valid;
  logic              request_write;
  logic [9:0]        request_addr;
  logic [31:0]       request_wdata;
  logic [7:0]        slice_response_valid;
  logic [7:0]        slice_response_err;
  logic [7:0][31:0]  slice_response_rdata;
  logic              spine_response_valid;
  logic              spine_response_err;
  logic [31:0]       spine_response_rdata;

  // Spine registers and frame timer
  logic              tdm_enable;
  logic              swap_pending;
  logic              marker_frame;
  logic              marker_swap;
  logic              marker_tdm_en;
  logic              frame_switch;
  logic              switch_swap;
  logic              switch_tdm_en;
  logic [7:0]        start_diagonal;
  logic              grant_page;
  logic              grant_first;
  logic [7:0]        conflict_event;
  logic [7:0]        cal_error_event;
  logic              credit_init_valid;
  logic [2:0]        credit_init_egress;
  logic [5:0]        credit_init_value;
  logic [63:0][9:0]  occupancy;
  logic [7:0][5:0]   credit;
  logic [7:0][5:0]   credit_ceiling;

  // Arbiter and scheduler
  logic [7:0][16:0]  calendar_entry;
  logic [7:0]        bank_free;
  logic [7:0]        egress_free;
  logic [7:0]        cell_bank_valid;
  logic [7:0][2:0]   cell_bank_egress;
  logic [7:0]        cell_egress_valid;
  logic [7:0][2:0]   cell_egress_bank;
  logic [7:0]        grant_read_valid;
  logic [7:0]        grant_read_cell;
  logic [7:0][7:0]   grant_read_addr;
  logic [7:0]        grant_select_valid;
  logic [7:0][2:0]   grant_select_bank;
  logic [7:0]        notice_valid;
  logic [7:0][2:0]   notice_ring;
  logic [7:0]        clear_valid;
  logic [7:0][2:0]   clear_ring;
  logic [7:0]        credit_pulse;

  // Crossbar
  logic [7:0]        read_data_valid;
  logic [7:0][287:0] read_data;
  logic [7:0]        egress_valid;
  logic              egress_sof;
  logic [7:0][287:0] egress_data;

  // Gather the line ports by slice
  assign ing_data[0]   = ing0_data;
  assign ing_valid[0]  = ing0_valid;
  assign egr_credit[0] = egr0_credit;
  assign ing_data[1]   = ing1_data;
  assign ing_valid[1]  = ing1_valid;
  assign egr_credit[1] = egr1_credit;
  assign ing_data[2]   = ing2_data;
  assign ing_valid[2]  = ing2_valid;
  assign egr_credit[2] = egr2_credit;
  assign ing_data[3]   = ing3_data;
  assign ing_valid[3]  = ing3_valid;
  assign egr_credit[3] = egr3_credit;
  assign ing_data[4]   = ing4_data;
  assign ing_valid[4]  = ing4_valid;
  assign egr_credit[4] = egr4_credit;
  assign ing_data[5]   = ing5_data;
  assign ing_valid[5]  = ing5_valid;
  assign egr_credit[5] = egr5_credit;
  assign ing_data[6]   = ing6_data;
  assign ing_valid[6]  = ing6_valid;
  assign egr_credit[6] = egr6_credit;
  assign ing_data[7]   = ing7_data;
  assign ing_valid[7]  = ing7_valid;
  assign egr_credit[7] = egr7_credit;

  assign ing0_ready  = ing_ready[0];
  assign ing0_sof    = ing_sof[0];
  assign ing0_frame  = ing_frame[0];
  assign egr0_data   = egr_data[0];
  assign egr0_valid  = egr_valid[0];
  assign egr0_sof    = egr_sof[0];
  assign egr0_err    = egr_err[0];

  assign ing1_ready  = ing_ready[1];
  assign ing1_sof    = ing_sof[1];
  assign ing1_frame  = ing_frame[1];
  assign egr1_data   = egr_data[1];
  assign egr1_valid  = egr_valid[1];
  assign egr1_sof    = egr_sof[1];
  assign egr1_err    = egr_err[1];

  assign ing2_ready  = ing_ready[2];
  assign ing2_sof    = ing_sof[2];
  assign ing2_frame  = ing_frame[2];
  assign egr2_data   = egr_data[2];
  assign egr2_valid  = egr_valid[2];
  assign egr2_sof    = egr_sof[2];
  assign egr2_err    = egr_err[2];

  assign ing3_ready  = ing_ready[3];
  assign ing3_sof    = ing_sof[3];
  assign ing3_frame  = ing_frame[3];
  assign egr3_data   = egr_data[3];
  assign egr3_valid  = egr_valid[3];
  assign egr3_sof    = egr_sof[3];
  assign egr3_err    = egr_err[3];

  assign ing4_ready  = ing_ready[4];
  assign ing4_sof    = ing_sof[4];
  assign ing4_frame  = ing_frame[4];
  assign egr4_data   = egr_data[4];
  assign egr4_valid  = egr_valid[4];
  assign egr4_sof    = egr_sof[4];
  assign egr4_err    = egr_err[4];

  assign ing5_ready  = ing_ready[5];
  assign ing5_sof    = ing_sof[5];
  assign ing5_frame  = ing_frame[5];
  assign egr5_data   = egr_data[5];
  assign egr5_valid  = egr_valid[5];
  assign egr5_sof    = egr_sof[5];
  assign egr5_err    = egr_err[5];

  assign ing6_ready  = ing_ready[6];
  assign ing6_sof    = ing_sof[6];
  assign ing6_frame  = ing_frame[6];
  assign egr6_data   = egr_data[6];
  assign egr6_valid  = egr_valid[6];
  assign egr6_sof    = egr_sof[6];
  assign egr6_err    = egr_err[6];

  assign ing7_ready  = ing_ready[7];
  assign ing7_sof    = ing_sof[7];
  assign ing7_frame  = ing_frame[7];
  assign egr7_data   = egr_data[7];
  assign egr7_valid  = egr_valid[7];
  assign egr7_sof    = egr_sof[7];
  assign egr7_err    = egr_err[7];

  // AHB slave, configuration master and reset stations
  hxc_control #(
    .NUM_SLICES (NUM_SLICES)
  ) u_control (
    .clk_ahb          (clk_ahb),
    .clk_core         (clk_core),
    .rst_ahb_n        (rst_ahb_n),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .slice_rst_n      (slice_rst_n),
    .core_rst_n       (core_rst_n),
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

  // Configuration requests and responses at the spine centre
  hxc_config_router #(
    .NUM_SLICES (NUM_SLICES)
  ) u_config_router (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_block        (cfg_req_block),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_err          (cfg_rsp_err),
    .cfg_rsp_rdata        (cfg_rsp_rdata),
    .slice_request_valid  (slice_request_valid),
    .spine_request_valid  (spine_request_valid),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .slice_response_valid (slice_response_valid),
    .slice_response_err   (slice_response_err),
    .slice_response_rdata (slice_response_rdata),
    .spine_response_valid (spine_response_valid),
    .spine_response_err   (spine_response_err),
    .spine_response_rdata (spine_response_rdata)
  );

  hxc_spine_regs u_spine_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .request_valid      (spine_request_valid),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .response_valid     (spine_response_valid),
    .response_err       (spine_response_err),
    .response_rdata     (spine_response_rdata),
    .tdm_enable         (tdm_enable),
    .swap_pending       (swap_pending),
    .frame_switch       (frame_switch),
    .switch_swap        (switch_swap),
    .switch_tdm_en      (switch_tdm_en),
    .conflict_event     (conflict_event),
    .cal_error_event    (cal_error_event),
    .credit_init_valid  (credit_init_valid),
    .credit_init_egress (credit_init_egress),
    .credit_init_value  (credit_init_value),
    .occupancy          (occupancy),
    .credit             (credit),
    .credit_ceiling     (credit_ceiling)
  );

  hxc_frame_timer u_frame_timer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .swap_pending   (swap_pending),
    .tdm_enable     (tdm_enable),
    .marker_frame   (marker_frame),
    .marker_swap    (marker_swap),
    .marker_tdm_en  (marker_tdm_en),
    .frame_switch   (frame_switch),
    .switch_swap    (switch_swap),
    .switch_tdm_en  (switch_tdm_en),
    .start_diagonal (start_diagonal),
    .grant_page     (grant_page),
    .grant_first    (grant_first)
  );

  hxc_calendar_arbiter #(
    .NUM_SLICES (NUM_SLICES)
  ) u_calendar_arbiter (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .calendar_entry     (calendar_entry),
    .bank_free          (bank_free),
    .egress_free        (egress_free),
    .cell_bank_valid    (cell_bank_valid),
    .cell_bank_egress   (cell_bank_egress),
    .cell_egress_valid  (cell_egress_valid),
    .cell_egress_bank   (cell_egress_bank),
    .grant_read_valid   (grant_read_valid),
    .grant_read_cell    (grant_read_cell),
    .grant_read_addr    (grant_read_addr),
    .grant_select_valid (grant_select_valid),
    .grant_select_bank  (grant_select_bank),
    .conflict_event     (conflict_event),
    .cal_error_event    (cal_error_event)
  );

  hxc_cell_scheduler #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cell_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .notice_valid       (notice_valid),
    .notice_ring        (notice_ring),
    .credit_pulse       (credit_pulse),
    .clear_valid        (clear_valid),
    .clear_ring         (clear_ring),
    .credit_init_valid  (credit_init_valid),
    .credit_init_egress (credit_init_egress),
    .credit_init_value  (credit_init_value),
    .bank_free          (bank_free),
    .egress_free        (egress_free),
    .start_diagonal     (start_diagonal),
    .grant_bank_valid   (cell_bank_valid),
    .grant_bank_egress  (cell_bank_egress),
    .grant_egress_valid (cell_egress_valid),
    .grant_egress_bank  (cell_egress_bank),
    .occupancy          (occupancy),
    .credit             (credit),
    .credit_ceiling     (credit_ceiling)
  );

  hxc_crossbar #(
    .NUM_SLICES (NUM_SLICES)
  ) u_crossbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .select_valid (grant_select_valid),
    .select_bank  (grant_select_bank),
    .slot_first   (grant_first),
    .read_valid   (read_data_valid),
    .read_data    (read_data),
    .egress_valid (egress_valid),
    .egress_sof   (egress_sof),
    .egress_data  (egress_data)
  );

  // Slices and their column stations
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    logic [16:0]  fab_cal_entry;
    logic         fab_cmd_valid;
    logic         fab_cmd_cell;
    logic         fab_cmd_page;
    logic [7:0]   fab_cmd_addr;
    logic         fab_rd_valid;
    logic [287:0] fab_rd_data;
    logic         fab_egr_valid;
    logic         fab_egr_sof;
    logic [287:0] fab_egr_data;
    logic         fab_arr_valid;
    logic [2:0]   fab_arr_ring;
    logic         fab_clear_valid;
    logic [2:0]   fab_clear_ring;
    logic         fab_credit;
    logic         fab_frame;
    logic         fab_swap;
    logic         fab_tdm_en;
    logic         fab_cfg_req;
    logic         fab_cfg_write;
    logic [9:0]   fab_cfg_addr;
    logic [31:0]  fab_cfg_wdata;
    logic         fab_cfg_ack;
    logic         fab_cfg_err;
    logic [31:0]  fab_cfg_rdata;

    hxc_slice_stations u_stations (
      .clk                   (clk_core),
      .rst_n                 (core_rst_n),
      .test_mode             (test_mode),
      .fab_cal_entry         (fab_cal_entry),
      .calendar_entry        (calendar_entry[k]),
      .read_valid            (grant_read_valid[k]),
      .read_cell             (grant_read_cell[k]),
      .read_page             (grant_page),
      .read_addr             (grant_read_addr[k]),
      .fab_cmd_valid         (fab_cmd_valid),
      .fab_cmd_cell          (fab_cmd_cell),
      .fab_cmd_page          (fab_cmd_page),
      .fab_cmd_addr          (fab_cmd_addr),
      .fab_rd_valid          (fab_rd_valid),
      .fab_rd_data           (fab_rd_data),
      .read_data_valid       (read_data_valid[k]),
      .read_data             (read_data[k]),
      .egress_valid          (egress_valid[k]),
      .egress_sof            (egress_sof),
      .egress_data           (egress_data[k]),
      .fab_egr_valid         (fab_egr_valid),
      .fab_egr_sof           (fab_egr_sof),
      .fab_egr_data          (fab_egr_data),
      .fab_arr_valid         (fab_arr_valid),
      .fab_arr_ring          (fab_arr_ring),
      .fab_clear_valid       (fab_clear_valid),
      .fab_clear_ring        (fab_clear_ring),
      .fab_credit            (fab_credit),
      .notice_valid          (notice_valid[k]),
      .notice_ring           (notice_ring[k]),
      .clear_valid           (clear_valid[k]),
      .clear_ring            (clear_ring[k]),
      .credit_pulse          (credit_pulse[k]),
      .marker_frame          (marker_frame),
      .marker_swap           (marker_swap),
      .marker_tdm_en         (marker_tdm_en),
      .fab_frame             (fab_frame),
      .fab_swap              (fab_swap),
      .fab_tdm_en            (fab_tdm_en),
      .config_request_valid  (slice_request_valid[k]),
      .config_request_write  (request_write),
      .config_request_addr   (request_addr),
      .config_request_wdata  (request_wdata),
      .fab_cfg_req           (fab_cfg_req),
      .fab_cfg_write         (fab_cfg_write),
      .fab_cfg_addr          (fab_cfg_addr),
      .fab_cfg_wdata         (fab_cfg_wdata),
      .fab_cfg_ack           (fab_cfg_ack),
      .fab_cfg_err           (fab_cfg_err),
      .fab_cfg_rdata         (fab_cfg_rdata),
      .config_response_valid (slice_response_valid[k]),
      .config_response_err   (slice_response_err[k]),
      .config_response_rdata (slice_response_rdata[k])
    );

    hxc_slice u_slice (
      .clk_core        (clk_core),
      .rst_core_n      (slice_rst_n[k]),
      .ing_data        (ing_data[k]),
      .ing_valid       (ing_valid[k]),
      .ing_ready       (ing_ready[k]),
      .ing_sof         (ing_sof[k]),
      .ing_frame       (ing_frame[k]),
      .egr_data        (egr_data[k]),
      .egr_valid       (egr_valid[k]),
      .egr_sof         (egr_sof[k]),
      .egr_err         (egr_err[k]),
      .egr_credit      (egr_credit[k]),
      .fab_cmd_valid   (fab_cmd_valid),
      .fab_cmd_cell    (fab_cmd_cell),
      .fab_cmd_page    (fab_cmd_page),
      .fab_cmd_addr    (fab_cmd_addr),
      .fab_rd_data     (fab_rd_data),
      .fab_rd_valid    (fab_rd_valid),
      .fab_cal_entry   (fab_cal_entry),
      .fab_arr_valid   (fab_arr_valid),
      .fab_arr_ring    (fab_arr_ring),
      .fab_clear_valid (fab_clear_valid),
      .fab_clear_ring  (fab_clear_ring),
      .fab_credit      (fab_credit),
      .fab_egr_data    (fab_egr_data),
      .fab_egr_valid   (fab_egr_valid),
      .fab_egr_sof     (fab_egr_sof),
      .fab_frame       (fab_frame),
      .fab_swap        (fab_swap),
      .fab_tdm_en      (fab_tdm_en),
      .fab_cfg_req     (fab_cfg_req),
      .fab_cfg_write   (fab_cfg_write),
      .fab_cfg_addr    (fab_cfg_addr),
      .fab_cfg_wdata   (fab_cfg_wdata),
      .fab_cfg_ack     (fab_cfg_ack),
      .fab_cfg_err     (fab_cfg_err),
      .fab_cfg_rdata   (fab_cfg_rdata),
      .scan_en         (scan_en),
      .scan_in         (scan_in[16 + 8*k +: 8]),
      .scan_out        (scan_out[16 + 8*k +: 8]),
      .test_mode       (test_mode)
    );
  end

  // Tie off the ports of absent slices
  for (genvar k = NUM_SLICES; k < 8; k++) begin : g_absent
    assign ing_ready[k]            = 1'b0;
    assign ing_sof[k]              = 1'b0;
    assign ing_frame[k]            = 1'b0;
    assign egr_data[k]             = '0;
    assign egr_valid[k]            = 1'b0;
    assign egr_sof[k]              = 1'b0;
    assign egr_err[k]              = 1'b0;
    assign calendar_entry[k]       = '0;
    assign read_data_valid[k]      = 1'b0;
    assign read_data[k]            = '0;
    assign notice_valid[k]         = 1'b0;
    assign notice_ring[k]          = '0;
    assign clear_valid[k]          = 1'b0;
    assign clear_ring[k]           = '0;
    assign credit_pulse[k]         = 1'b0;
    assign slice_response_valid[k] = 1'b0;
    assign slice_response_err[k]   = 1'b0;
    assign slice_response_rdata[k] = '0;
    assign scan_out[16 + 8*k +: 8] = '0;
  end

  // Tie the spine chain outputs low, because layout stitches the spine chains
  assign scan_out[15:0] = '0;

endmodule
