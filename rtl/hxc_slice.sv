// Cross-connect slice

module hxc_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] ing_data,
  input  logic         ing_valid,
  output logic         ing_ready,
  output logic         ing_sof,
  output logic         ing_frame,
  output logic [255:0] egr_data,
  output logic         egr_valid,
  output logic         egr_sof,
  output logic         egr_err,
  input  logic         egr_credit,
  input  logic         fab_cmd_valid,
  input  logic         fab_cmd_cell,
  input  logic         fab_cmd_page,
  input  logic [7:0]   fab_cmd_addr,
  output logic [287:0] fab_rd_data,
  output logic         fab_rd_valid,
  output logic [16:0]  fab_cal_entry,
  output logic         fab_arr_valid,
  output logic [2:0]   fab_arr_ring,
  output logic         fab_clear_valid,
  output logic [2:0]   fab_clear_ring,
  output logic         fab_credit,
  input  logic [287:0] fab_egr_data,
  input  logic         fab_egr_valid,
  input  logic         fab_egr_sof,
  input  logic         fab_frame,
  input  logic         fab_swap,
  input  logic         fab_tdm_en,
  input  logic         fab_cfg_req,
  input  logic         fab_cfg_write,
  input  logic [9:0]   fab_cfg_addr,
  input  logic [31:0]  fab_cfg_wdata,
  output logic         fab_cfg_ack,
  output logic         fab_cfg_err,
  output logic [31:0]  fab_cfg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  localparam int NUM_SLICES = hxc_pkg::NUM_SLICES;

  logic         rst_n;

  logic         clear_active;
  logic         clear_done;
  logic [7:0]   clear_row;

  logic [7:0]   calendar_index;
  logic         frame_started;
  logic         active_calendar;
  logic         tdm_active;
  logic         ingress_frame;
  logic         ingress_parity;
  logic         ingress_open;
  logic         page_clear;
  logic         egress_slot_zero;

  logic         write_tdm;
  logic         write_cell;
  logic         write_page;
  logic [7:0]   write_slot;
  logic [2:0]   write_ring;
  logic [7:0]   write_ring_select;
  logic [287:0] write_data;
  logic         drop_late;
  logic         drop_egress;
  logic         drop_disabled;
  logic         drop_full;

  logic         command_valid;
  logic         command_cell;
  logic [2:0]   command_ring;
  logic [2:0]   pop_ring;
  logic         tdm_read;
  logic         tdm_read_page;
  logic [7:0]   tdm_read_slot;
  logic         cell_read;
  logic         cell_read_request;
  logic         cell_read_half;
  logic [7:0]   cell_read_row;
  logic [1:0]   cell_write;
  logic [7:0]   cell_write_row [2];
  logic         cell_written;
  logic [287:0] read_word;

  logic [7:0]   ring_enable;
  logic         ring_config_write;
  logic [2:0]   ring_config_ring;
  logic [7:0]   ring_config_base;
  logic [8:0]   ring_config_size;
  logic         ring_config_enable;
  logic         ring_config_error;
  logic [31:0]  ring_config_word;
  logic [31:0]  ring_status_word;

  logic [3:0]   inject_lane_armed;
  logic [71:0]  inject_position;

  logic         software_access;
  logic         software_write;
  logic [7:0]   software_index;
  logic [31:0]  software_data;
  logic [31:0]  software_read_data;

  logic         ecc_corrected;
  logic         ecc_uncorrect;
  logic         scan_unused;

  // Sample the core reset at the slice edge
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Tie off the scan ports, which the layout stitches into chains
  assign scan_out = '0;
  assign scan_unused = scan_en ^ (^scan_in);

  hxc_page_clear u_page_clear (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .clear_active (clear_active),
    .clear_done   (clear_done),
    .clear_row    (clear_row)
  );

  hxc_slice_timer u_timer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .fab_frame        (fab_frame),
    .fab_swap         (fab_swap),
    .fab_tdm_en       (fab_tdm_en),
    .calendar_index   (calendar_index),
    .frame_started    (frame_started),
    .active_calendar  (active_calendar),
    .tdm_active       (tdm_active),
    .ing_sof          (ing_sof),
    .ing_frame        (ing_frame),
    .ingress_frame    (ingress_frame),
    .ingress_parity   (ingress_parity),
    .ingress_open     (ingress_open),
    .page_clear       (page_clear),
    .egress_slot_zero (egress_slot_zero)
  );

  hxc_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .ing_data          (ing_data),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .clear_done        (clear_done),
    .ingress_parity    (ingress_parity),
    .ingress_open      (ingress_open),
    .ring_enable       (ring_enable),
    .inject_lane_armed (inject_lane_armed),
    .inject_position   (inject_position),
    .write_tdm         (write_tdm),
    .write_cell        (write_cell),
    .write_page        (write_page),
    .write_slot        (write_slot),
    .write_ring        (write_ring),
    .write_ring_select (write_ring_select),
    .write_data        (write_data),
    .drop_late         (drop_late),
    .drop_egress       (drop_egress),
    .drop_disabled     (drop_disabled)
  );

  hxc_read_engine u_read_engine (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clear_done      (clear_done),
    .fab_cmd_valid   (fab_cmd_valid),
    .fab_cmd_cell    (fab_cmd_cell),
    .fab_cmd_page    (fab_cmd_page),
    .fab_cmd_addr    (fab_cmd_addr),
    .command_valid   (command_valid),
    .command_cell    (command_cell),
    .command_ring    (command_ring),
    .pop_ring        (pop_ring),
    .tdm_read        (tdm_read),
    .tdm_read_page   (tdm_read_page),
    .tdm_read_slot   (tdm_read_slot),
    .cell_read       (cell_read),
    .tdm_write       (write_tdm),
    .tdm_write_page  (write_page),
    .tdm_write_slot  (write_slot),
    .page_clear      (page_clear),
    .page_clear_page (ingress_frame),
    .read_word       (read_word),
    .fab_rd_data     (fab_rd_data),
    .fab_rd_valid    (fab_rd_valid)
  );

  hxc_ring_manager u_ring_manager (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .clear_done        (clear_done),
    .command_valid     (command_valid),
    .command_cell      (command_cell),
    .command_ring      (command_ring),
    .pop_ring          (pop_ring),
    .write_cell        (write_cell),
    .write_ring        (write_ring),
    .write_ring_select (write_ring_select),
    .cell_read         (cell_read),
    .cell_read_request (cell_read_request),
    .cell_read_half    (cell_read_half),
    .cell_read_row     (cell_read_row),
    .cell_write        (cell_write),
    .cell_write_row    (cell_write_row),
    .cell_written      (cell_written),
    .fab_arr_valid     (fab_arr_valid),
    .fab_arr_ring      (fab_arr_ring),
    .fab_clear_valid   (fab_clear_valid),
    .fab_clear_ring    (fab_clear_ring),
    .drop_full         (drop_full),
    .ring_enable       (ring_enable),
    .config_write      (ring_config_write),
    .config_ring       (ring_config_ring),
    .config_base       (ring_config_base),
    .config_size       (ring_config_size),
    .config_enable     (ring_config_enable),
    .config_error      (ring_config_error),
    .config_word       (ring_config_word),
    .status_word       (ring_status_word)
  );

  hxc_bank u_bank (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .clear_active      (clear_active),
    .clear_row         (clear_row),
    .tdm_write         (write_tdm),
    .tdm_write_page    (write_page),
    .tdm_write_slot    (write_slot),
    .tdm_read          (tdm_read),
    .tdm_read_page     (tdm_read_page),
    .tdm_read_slot     (tdm_read_slot),
    .cell_write        (cell_write),
    .cell_write_row    (cell_write_row),
    .cell_read         (cell_read),
    .cell_read_request (cell_read_request),
    .cell_read_half    (cell_read_half),
    .cell_read_row     (cell_read_row),
    .write_data        (write_data),
    .read_word         (read_word)
  );

  hxc_calendar u_calendar (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .clear_active       (clear_active),
    .clear_row          (clear_row),
    .clear_done         (clear_done),
    .calendar_index     (calendar_index),
    .frame_started      (frame_started),
    .active_calendar    (active_calendar),
    .tdm_active         (tdm_active),
    .software_access    (software_access),
    .software_write     (software_write),
    .software_index     (software_index),
    .software_data      (software_data),
    .software_read_data (software_read_data),
    .fab_cal_entry      (fab_cal_entry)
  );

  hxc_egress u_egress (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .fab_egr_data     (fab_egr_data),
    .fab_egr_valid    (fab_egr_valid),
    .fab_egr_sof      (fab_egr_sof),
    .frame_started    (frame_started),
    .egress_slot_zero (egress_slot_zero),
    .egr_credit       (egr_credit),
    .egr_data         (egr_data),
    .egr_valid        (egr_valid),
    .egr_sof          (egr_sof),
    .egr_err          (egr_err),
    .fab_credit       (fab_credit),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrect    (ecc_uncorrect)
  );

  hxc_slice_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .fab_cfg_req         (fab_cfg_req),
    .fab_cfg_write       (fab_cfg_write),
    .fab_cfg_addr        (fab_cfg_addr),
    .fab_cfg_wdata       (fab_cfg_wdata),
    .fab_cfg_ack         (fab_cfg_ack),
    .fab_cfg_err         (fab_cfg_err),
    .fab_cfg_rdata       (fab_cfg_rdata),
    .clear_done          (clear_done),
    .tdm_active          (tdm_active),
    .active_calendar     (active_calendar),
    .inject_lane_armed   (inject_lane_armed),
    .inject_position     (inject_position),
    .bank_write          (write_tdm | cell_written),
    .drop_late           (drop_late),
    .drop_full           (drop_full),
    .drop_egress         (drop_egress),
    .drop_disabled       (drop_disabled),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrect       (ecc_uncorrect),
    .ring_config_write   (ring_config_write),
    .ring_config_ring    (ring_config_ring),
    .ring_config_base    (ring_config_base),
    .ring_config_size    (ring_config_size),
    .ring_config_enable  (ring_config_enable),
    .ring_config_error   (ring_config_error),
    .ring_config_word    (ring_config_word),
    .ring_status_word    (ring_status_word),
    .software_access     (software_access),
    .software_write      (software_write),
    .software_index      (software_index),
    .software_data       (software_data),
    .software_read_data  (software_read_data)
  );

endmodule
