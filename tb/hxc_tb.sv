// Top-level testbench

`timescale 1ns/1ps

module hxc_tb;

  import hxc_tb_pkg::*;

  // Reset and clear timing
  localparam int CLEAR_CYCLES = 256;
  localparam int MIN_RESET = 8;

  // Line ports after rst_core_n rises, in clk_core edges from the first edge
  // after the rise. The reset synchronizer may release one edge late.
  localparam int FIRST_TRANSFER_EDGE = 271;
  localparam int FRAME0_EDGE = 268;
  localparam int RELEASE_SPREAD = 1;

  // Bounds that the interface leaves open; each is far above the design's own
  // latency, so that a late port fails without the bench guessing the stations
  localparam int RESET_SETTLE = 12;
  localparam int CLEAR_SLACK = 64;
  localparam int MARKER_MARGIN = 40;
  localparam int DELIVERY_BOUND = 200;

  // Run limits
  localparam int AHB_TIMEOUT = 4000;
  localparam int AHB_RESULTS = 4096;
  localparam int MAX_ERRORS = 8;

  // Clocks and resets
  real core_period = 0.740;
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  // Line ports
  logic [255:0] ing_data [SLICES];
  logic [SLICES-1:0] ing_valid = '0;
  wire [SLICES-1:0] ing_ready;
  wire [SLICES-1:0] ing_sof;
  wire [SLICES-1:0] ing_frame;
  wire [255:0] egr_data [SLICES];
  wire [SLICES-1:0] egr_valid;
  wire [SLICES-1:0] egr_sof;
  wire [SLICES-1:0] egr_err;
  logic [SLICES-1:0] egr_credit = '0;

  // AHB port
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Test ports
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  wire [79:0] scan_out;
  logic test_mode = 1'b0;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  hxc_top dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .ing0_data     (ing_data[0]),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_sof      (ing_sof[0]),
    .ing0_frame    (ing_frame[0]),
    .egr0_data     (egr_data[0]),
    .egr0_valid    (egr_valid[0]),
    .egr0_sof      (egr_sof[0]),
    .egr0_err      (egr_err[0]),
    .egr0_credit   (egr_credit[0]),
    .ing1_data     (ing_data[1]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_sof      (ing_sof[1]),
    .ing1_frame    (ing_frame[1]),
    .egr1_data     (egr_data[1]),
    .egr1_valid    (egr_valid[1]),
    .egr1_sof      (egr_sof[1]),
    .egr1_err      (egr_err[1]),
    .egr1_credit   (egr_credit[1]),
    .ing2_data     (ing_data[2]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_sof      (ing_sof[2]),
    .ing2_frame    (ing_frame[2]),
    .egr2_data     (egr_data[2]),
    .egr2_valid    (egr_valid[2]),
    .egr2_sof      (egr_sof[2]),
    .egr2_err      (egr_err[2]),
    .egr2_credit   (egr_credit[2]),
    .ing3_data     (ing_data[3]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_sof      (ing_sof[3]),
    .ing3_frame    (ing_frame[3]),
    .egr3_data     (egr_data[3]),
    .egr3_valid    (egr_valid[3]),
    .egr3_sof      (egr_sof[3]),
    .egr3_err      (egr_err[3]),
    .egr3_credit   (egr_credit[3]),
    .ing4_data     (ing_data[4]),
    .ing4_valid    (ing_valid[4]),
    .ing4_ready    (ing_ready[4]),
    .ing4_sof      (ing_sof[4]),
    .ing4_frame    (ing_frame[4]),
    .egr4_data     (egr_data[4]),
    .egr4_valid    (egr_valid[4]),
    .egr4_sof      (egr_sof[4]),
    .egr4_err      (egr_err[4]),
    .egr4_credit   (egr_credit[4]),
    .ing5_data     (ing_data[5]),
    .ing5_valid    (ing_valid[5]),
    .ing5_ready    (ing_ready[5]),
    .ing5_sof      (ing_sof[5]),
    .ing5_frame    (ing_frame[5]),
    .egr5_data     (egr_data[5]),
    .egr5_valid    (egr_valid[5]),
    .egr5_sof      (egr_sof[5]),
    .egr5_err      (egr_err[5]),
    .egr5_credit   (egr_credit[5]),
    .ing6_data     (ing_data[6]),
    .ing6_valid    (ing_valid[6]),
    .ing6_ready    (ing_ready[6]),
    .ing6_sof      (ing_sof[6]),
    .ing6_frame    (ing_frame[6]),
    .egr6_data     (egr_data[6]),
    .egr6_valid    (egr_valid[6]),
    .egr6_sof      (egr_sof[6]),
    .egr6_err      (egr_err[6]),
    .egr6_credit   (egr_credit[6]),
    .ing7_data     (ing_data[7]),
    .ing7_valid    (ing_valid[7]),
    .ing7_ready    (ing_ready[7]),
    .ing7_sof      (ing_sof[7]),
    .ing7_frame    (ing_frame[7]),
    .egr7_data     (egr_data[7]),
    .egr7_valid    (egr_valid[7]),
    .egr7_sof      (egr_sof[7]),
    .egr7_err      (egr_err[7]),
    .egr7_credit   (egr_credit[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  longint test_start = 0;
  bit tracing = 1'b0;
  int error_limit = MAX_ERRORS;
  logic [SLICES-1:0] last_ready = '0;

  // Build under test, from +slices. Slices at or above the count are absent:
  // their inputs are driven from a generator of their own and their outputs
  // must stay low.
  int present_slices = SLICES;
  logic [SLICES-1:0] present_mask = '1;
  bit slices_read = 1'b0;
  logic [31:0] absent_seed = 32'h6A09_E667;
  logic [2*SLICES-1:0] bad_egress_sent = '0;

  // Core reset tracking
  bit waiting_ready_fall = 1'b1;
  bit ready_low = 1'b0;
  bit clear_overdue = 1'b0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  longint ready_fall_cycle = 0;
  bit core_running = 1'b0;
  int epoch = 1;

  // Release window of the line ports
  longint release_cycle = 0;
  bit release_hold = 1'b0;
  logic [SLICES-1:0] release_reached = '0;
  longint first_transfer_edge = 0;

  // Frame tracking
  bit frames_on = 1'b0;
  longint frame0_t0 = 0;
  bit frame0_parity = 1'b0;

  // Calendar model: memory index per slice, one active index for all
  logic [31:0] cm [SLICES][2][SLOTS];
  int active_mem = 0;
  bit tdm_on = 1'b0;

  typedef struct {
    int frame;
    bit swap;
    logic [31:0] data;
  } frame_event_t;
  frame_event_t frame_events[$];

  // Expected egress slots of the last two frames
  byte exp_kind [2][SLICES][SLOTS];
  logic [255:0] exp_word [2][SLICES][SLOTS];
  byte exp_bank [2][SLICES][SLOTS];
  logic [SLICES-1:0] exp_conflict = '0;
  logic [SLICES-1:0] exp_cal_error = '0;

  // Ingress pages as written
  logic [255:0] page_word [SLICES][2][SLOTS];
  bit page_written [SLICES][2][SLOTS];

  // Ingress traffic
  int tdm_plan [SLICES][SLOTS];
  bit tdm_send_on [SLICES];
  bit tdm_parity_flip [SLICES];
  int tdm_version [SLICES];
  int cell_rate [SLICES];
  logic [SLICES-1:0] cell_mask [SLICES];
  int cell_phase [SLICES];
  int cell_period [SLICES];
  int bad_egress_rate [SLICES];
  int cell_budget [SLICES][SLICES];
  logic [31:0] traffic_seed [SLICES];
  bit ring_quiet [SLICES][SLICES];

  typedef struct {
    longint at;
    logic [255:0] word;
  } forced_word_t;
  forced_word_t forced [SLICES][$];

  // Cell flows (source, egress)
  int sent_seq [SLICES][SLICES];
  int recv_seq [SLICES][SLICES];
  longint accepted [SLICES][SLICES];
  longint delivered [SLICES][SLICES];
  longint accept_time [SLICES][SLICES][$];
  int accept_front [SLICES][SLICES];
  bit delivery_bound_on = 1'b0;
  longint window_flow [SLICES][SLICES];

  // Expected drop counts per slice
  longint exp_drop_late [SLICES];
  longint exp_drop_egress [SLICES];
  longint exp_drop_disabled [SLICES];

  // Ring model; a cell that meets a RING_CFG write changing the enable may go either way
  bit ring_enabled [SLICES][SLICES];
  bit ring_pending [SLICES][SLICES];
  bit ring_pending_enable [SLICES][SLICES];
  longint exp_drop_unsure [SLICES];

  // Downstream model and credits
  bit credit_known [SLICES];
  int credit_ceiling [SLICES];
  int credit_model [SLICES];
  bit saved_known [SLICES];
  int saved_ceiling [SLICES];
  int saved_model [SLICES];
  longint credit_due [SLICES][$];
  int credit_delay = 16;
  bit credit_hold [SLICES];
  int extra_pulses [SLICES];
  int downstream_held [SLICES];
  int downstream_size [SLICES];

  // An egress whose credits a test checks itself, and its cell arrivals
  bit credit_unchecked [SLICES];
  longint arrival_cycle [SLICES][$];

  // Injected ECC errors
  bit ecc_armed [SLICES];
  int ecc_lane [SLICES];
  int ecc_bit [SLICES];
  bit ecc_double [SLICES];
  bit ecc_pending = 1'b0;
  logic [255:0] ecc_clean = '0;
  logic [255:0] ecc_flip = '0;
  bit ecc_pending_double = 1'b0;
  int ecc_seen = 0;
  longint exp_corrected [SLICES];
  longint exp_uncorrect [SLICES];

  // Measurements
  bit load_phase = 1'b0;
  longint measure_from = -1;
  longint measure_to = -1;
  longint measure_words = 0;
  longint measure_cells = 0;
  longint measure_free = 0;
  longint last_cell_cycle = 0;
  int latency_min [2][SLICES][SLICES];
  int latency_max [2][SLICES][SLICES];

  // Report a failed check; stop after a few so that a broken run ends early
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s: %s", cycle, test_name, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Read the slice count of the build once; a count outside 4 to 8 ends the run
  function automatic void read_slices();
    int count;
    if (slices_read)
      return;
    slices_read = 1'b1;
    if (!$value$plusargs("slices=%d", count))
      count = SLICES;
    if (count < 4 || count > SLICES) begin
      errors++;
      $display("ERROR [%0d] bench: +slices=%0d is outside 4 to %0d", cycle, count, SLICES);
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    present_slices = count;
    present_mask = SLICES'((1 << count) - 1);
  endfunction

  // Number of a slice or egress, or a present stand-in in a smaller build
  function automatic int present_or(int index, int other);
    return index < present_slices ? index : other;
  endfunction

  function automatic longint t0_of(int frame);
    return frame0_t0 + 64'(SLOTS) * 64'(frame);
  endfunction

  // Parity that ing_frame gave the frame; the framer model tags its words with it
  function automatic bit frame_parity(int frame);
    return frame0_parity ^ frame[0];
  endfunction

  // Frame in which an ingress word transferring in this cycle falls
  function automatic int frame_of(longint at);
    if (!frames_on || at < frame0_t0)
      return -1;
    return int'((at - frame0_t0) / SLOTS);
  endfunction

  // Generate the core clock from the run's period
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.740;
    half = core_period / 2.0;
    forever begin
      #(half);
      clk_core = ~clk_core;
    end
  end

  // Generate the AHB clock with an odd phase to the core clock
  initial begin
    #0.617;
    forever begin
      clk_ahb = 1'b1;
      #1.0;
      clk_ahb = 1'b0;
      #1.0;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      cycle++;
    end
  end

  // AHB master
  typedef struct {
    logic [31:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    int expected_resp;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit ahb_pipelined = 1'b1;
  int data_cycles = 0;
  int address_cycles = 0;
  int reset_samples = 0;
  bit reset_pulse = 1'b0;
  int reset_tail = 0;
  bit ready_after_reset = 1'b0;
  bit reset_wait = 1'b0;
  bit error_first = 1'b0;
  logic [31:0] last_hrdata = '0;
  int next_id = 1;
  longint ahb_cycles = 0;
  int result_id [AHB_RESULTS];
  int result_resp [AHB_RESULTS];
  logic [31:0] result_rdata [AHB_RESULTS];
  longint result_accept [AHB_RESULTS];
  longint result_done [AHB_RESULTS];
  longint result_start_cycle [AHB_RESULTS];
  longint result_start_core [AHB_RESULTS];
  longint result_ahb_accept [AHB_RESULTS];
  longint result_ahb_done [AHB_RESULTS];
  event address_started;

  function automatic string ahb_text(ahb_request_t request);
    return $sformatf("%s 0x%08h", request.write ? "write" : "read", request.addr);
  endfunction

  function automatic bit is_cm(logic [31:0] addr, output int slice, output int entry);
    slice = int'((addr - 32'h0001_0000) >> 12);
    entry = int'(addr[11:2]) - 'h100;
    return addr >= 32'h0001_0000 && addr < 32'h0001_8000 && addr[11:0] >= 12'h400 &&
           addr[11:0] < 12'h800;
  endfunction

  // CREDIT_INIT of a present egress; those of absent egresses ignore writes
  function automatic bit is_credit_init(logic [31:0] addr, output int egress);
    egress = int'((addr - addr_credit_init(0)) >> 2);
    return addr >= addr_credit_init(0) && addr <= addr_credit_init(7) && egress < present_slices;
  endfunction

  function automatic bit is_ring_cfg(logic [31:0] addr, output int slice, output int egress);
    slice = int'((addr - 32'h0001_0000) >> 12);
    egress = int'(addr[4:2]);
    return addr >= 32'h0001_0000 && addr < 32'h0001_8000 && addr[11:0] >= 12'h040 && addr[11:0] < 12'h060;
  endfunction

  // Take model effects of a transfer as soon as its address is accepted
  function automatic void on_ahb_accept(ahb_request_t request);
    int slice;
    int egress;
    if (request.write && is_ring_cfg(request.addr, slice, egress)) begin
      ring_pending[slice][egress] = 1'b1;
      ring_pending_enable[slice][egress] = request.wdata[31];
    end
    if (request.write && is_credit_init(request.addr, egress)) begin
      saved_known[egress] = credit_known[egress];
      saved_ceiling[egress] = credit_ceiling[egress];
      saved_model[egress] = credit_model[egress];
      credit_known[egress] = 1'b1;
      credit_ceiling[egress] = int'(request.wdata[5:0]);
      credit_model[egress] = int'(request.wdata[5:0]);
      downstream_size[egress] = int'(request.wdata[5:0]);
    end
  endfunction

  // Schedule a swap or enable at the frame whose marker follows the write
  function automatic void schedule_frame_event(ahb_request_t request, longint accepted_at, longint done_at);
    frame_event_t event_entry;
    int frame;
    if (!frames_on) begin
      fail("bench: calendar control written before frame 0");
      return;
    end
    frame = 0;
    while (t0_of(frame) - MARKER_MARGIN <= done_at)
      frame++;
    if (frame > 0 && accepted_at < t0_of(frame - 1) - 9)
      fail($sformatf("bench: %s straddles the marker of frame %0d", ahb_text(request), frame - 1));
    event_entry.frame = frame;
    event_entry.swap = request.addr == ADDR_SWAP;
    event_entry.data = request.wdata;
    if (event_entry.swap && !request.wdata[0])
      return;
    foreach (frame_events[i])
      if (event_entry.swap && frame_events[i].swap && frame_events[i].frame == frame)
        return;
    frame_events.push_back(event_entry);
  endfunction

  // Take model effects of a completed transfer
  function automatic void on_ahb_done(ahb_request_t request, int resp, longint accepted_at, longint done_at);
    int slice;
    int entry;
    int egress;
    if (request.write && is_credit_init(request.addr, egress) && resp != RESP_OKAY) begin
      credit_known[egress] = saved_known[egress];
      credit_ceiling[egress] = saved_ceiling[egress];
      credit_model[egress] = saved_model[egress];
    end
    if (request.write && is_ring_cfg(request.addr, slice, egress))
      ring_pending[slice][egress] = 1'b0;
    if (resp != RESP_OKAY)
      return;
    if (is_cm(request.addr, slice, entry)) begin
      foreach (frame_events[i])
        if (frame_events[i].swap)
          fail($sformatf("%s done at %0d while a swap was pending (switch at %0d)", ahb_text(request),
                         done_at, t0_of(frame_events[i].frame) - 8));
      if (request.write)
        cm[slice][1 - active_mem][entry] = request.wdata;
    end
    if (request.write && (request.addr == ADDR_SWAP || request.addr == ADDR_CTRL))
      schedule_frame_event(request, accepted_at, done_at);
    if (request.write && is_ring_cfg(request.addr, slice, egress))
      ring_enabled[slice][egress] = request.wdata[31];
  endfunction

  function automatic void ahb_complete(int resp);
    int slot;
    slot = data_request.id % AHB_RESULTS;
    result_resp[slot] = resp;
    result_rdata[slot] = ahb_hrdata;
    result_done[slot] = cycle;
    result_ahb_done[slot] = ahb_cycles;
    result_id[slot] = data_request.id;
    data_valid = 1'b0;
    case (data_request.expected_resp)
      EXPECT_OKAY:
        if (resp != RESP_OKAY)
          fail($sformatf("%s got %s, expected OKAY", ahb_text(data_request),
                         resp == RESP_ERROR ? "ERROR" : "no response"));
      EXPECT_ERROR, EXPECT_ERROR_AT_ONCE:
        if (resp != RESP_ERROR)
          fail($sformatf("%s got %s, expected ERROR", ahb_text(data_request),
                         resp == RESP_OKAY ? "OKAY" : "no response"));
      default: ;
    endcase
    on_ahb_done(data_request, resp, result_accept[slot], cycle);
  endfunction

  function automatic void ahb_abort();
    int slot;
    if (data_valid) begin
      slot = data_request.id % AHB_RESULTS;
      result_resp[slot] = RESP_ABORTED;
      result_done[slot] = cycle;
      result_ahb_done[slot] = ahb_cycles;
      result_id[slot] = data_request.id;
      on_ahb_done(data_request, RESP_ABORTED, result_accept[slot], cycle);
    end
    if (address_valid) begin
      slot = address_request.id % AHB_RESULTS;
      result_resp[slot] = RESP_ABORTED;
      result_done[slot] = cycle;
      result_ahb_done[slot] = ahb_cycles;
      result_accept[slot] = -1;
      result_id[slot] = address_request.id;
    end
    data_valid = 1'b0;
    address_valid = 1'b0;
    error_first = 1'b0;
  endfunction

  // Check the response of the cycle that ends at the coming edge
  function automatic void ahb_sample();
    bit ready;
    bit resp;
    int slot;
    ahb_cycles++;
    if (tracing && !rst_ahb_n)
      $display("trace ahb [%0d] in reset, hreadyout=%0d hresp=%0d", cycle, ahb_hreadyout, ahb_hresp);
    reset_samples = rst_ahb_n ? 0 : reset_samples + 1;
    if (reset_samples > 2 && ahb_hreadyout)
      fail("ahb_hreadyout high while rst_ahb_n is low");
    if (!rst_ahb_n || reset_pulse) begin
      reset_pulse = 1'b0;
      reset_wait = ready_after_reset;
      reset_tail = 2;
      ahb_abort();
      last_hrdata = ahb_hrdata;
      return;
    end
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    if (ready)
      reset_wait = 1'b0;

    // Read data may change only in a cycle that ends a data phase, once the
    // slave's synchronized reset has ended two edges after rst_ahb_n rose
    if (reset_tail > 0) begin
      reset_tail--;
      last_hrdata = ahb_hrdata;
    end
    if (!ready && ahb_hrdata !== last_hrdata)
      fail($sformatf("HRDATA changed from %08h to %08h while HREADYOUT is low", last_hrdata, ahb_hrdata));
    last_hrdata = ahb_hrdata;
    if (tracing && (address_valid || data_valid || !ready || resp))
      $display("trace ahb [%0d] rst=%0d addr %0d:%08h data %0d:%08h hreadyout=%0d hresp=%0d hrdata=%08h", cycle,
               rst_ahb_n, address_valid, address_request.addr, data_valid, data_request.addr, ready, resp,
               ahb_hrdata);
    if (data_valid) begin
      data_cycles++;
      if (data_cycles == 1 && data_request.expected_resp == EXPECT_ERROR_AT_ONCE && !(resp && !ready))
        fail($sformatf("%s: first data phase cycle HREADYOUT=%0d HRESP=%0d, expected ERROR at once",
                       ahb_text(data_request), ready, resp));
      if (resp && !ready) begin
        if (error_first)
          fail($sformatf("%s: ERROR first cycle repeated", ahb_text(data_request)));
        error_first = 1'b1;
      end else if (resp && ready) begin
        if (!error_first)
          fail($sformatf("%s: one-cycle ERROR response", ahb_text(data_request)));
        error_first = 1'b0;
        ahb_complete(RESP_ERROR);
      end else if (ready) begin
        if (error_first)
          fail($sformatf("%s: ERROR first cycle without the second", ahb_text(data_request)));
        ahb_complete(RESP_OKAY);
      end else begin
        if (error_first)
          fail($sformatf("%s: wait state after an ERROR first cycle", ahb_text(data_request)));
        if (data_cycles > AHB_TIMEOUT) begin
          fail($sformatf("%s: no response in %0d cycles", ahb_text(data_request), AHB_TIMEOUT));
          $display("BENCH FAIL: AHB port hangs");
          $finish;
        end
      end
    end else if (resp) begin
      fail("HRESP high outside a data phase");
    end
    if (address_valid && !ready) begin
      address_cycles++;
      if (address_cycles > AHB_TIMEOUT) begin
        fail($sformatf("%s: HREADYOUT low for %0d cycles of its address phase", ahb_text(address_request),
                       AHB_TIMEOUT));
        $display("BENCH FAIL: AHB port hangs");
        $finish;
      end
    end
    if (address_valid && ready) begin
      address_cycles = 0;
      data_request = address_request;
      data_valid = 1'b1;
      address_valid = 1'b0;
      data_cycles = 0;
      error_first = 1'b0;
      slot = data_request.id % AHB_RESULTS;
      result_accept[slot] = cycle;
      result_ahb_accept[slot] = ahb_cycles;
      on_ahb_accept(data_request);
    end
  endfunction

  // Catch AHB reset pulses that fall between two samples
  always @(negedge rst_ahb_n)
    reset_pulse = 1'b1;

  // Drive at the falling edge, sample just before the rising edge. With
  // ready_after_reset, the master starts no address phase after an AHB reset
  // until it has seen HREADY high.
  initial begin
    forever begin
      @(negedge clk_ahb);
      if (!rst_ahb_n || reset_pulse) begin
        ahb_abort();
        reset_wait = ready_after_reset;
      end else if (!address_valid && ahb_queue.size() != 0 && (ahb_pipelined || !data_valid) && !reset_wait) begin
        address_request = ahb_queue.pop_front();
        address_valid = 1'b1;
        result_start_cycle[address_request.id % AHB_RESULTS] = ahb_cycles;
        result_start_core[address_request.id % AHB_RESULTS] = cycle;
        -> address_started;
      end
      ahb_hsel = address_valid;
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_haddr = address_valid ? address_request.addr : 32'h0;
      ahb_hwrite = address_valid && address_request.write;
      ahb_hsize = address_valid ? address_request.size : 3'b010;
      ahb_hwdata = (data_valid && data_request.write) ? data_request.wdata : {16'hA5C3, 16'(ahb_cycles)};
      #0.9;
      ahb_sample();
    end
  end

  task automatic ahb_start(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                           input int expected_resp, input logic [2:0] size, output int id);
    ahb_request_t request;
    while (ahb_queue.size() >= 64)
      @(posedge clk_ahb);
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.expected_resp = expected_resp;
    request.id = next_id;
    next_id++;
    result_id[request.id % AHB_RESULTS] = -1;
    result_start_core[request.id % AHB_RESULTS] = -1;
    ahb_queue.push_back(request);
    id = request.id;
  endtask

  task automatic ahb_wait(input int id);
    while (result_id[id % AHB_RESULTS] != id)
      @(posedge clk_ahb);
  endtask

  function automatic int ahb_resp_of(int id);
    return result_resp[id % AHB_RESULTS];
  endfunction

  task automatic ahb_idle_wait();
    while (ahb_queue.size() != 0 || address_valid || data_valid)
      @(posedge clk_ahb);
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input int expected_resp = EXPECT_OKAY);
    int id;
    ahb_start(addr, 1'b1, data, expected_resp, 3'b010, id);
    ahb_wait(id);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input int expected_resp = EXPECT_OKAY);
    int id;
    ahb_start(addr, 1'b0, 32'h0, expected_resp, 3'b010, id);
    ahb_wait(id);
    data = result_rdata[id % AHB_RESULTS];
  endtask

  // Queue a write and go on; the engine checks its response
  task automatic ahb_post(input logic [31:0] addr, input logic [31:0] data);
    int id;
    ahb_start(addr, 1'b1, data, EXPECT_OKAY, 3'b010, id);
  endtask

  task automatic ahb_check(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%08h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     expected, mask));
  endtask

  // Clear the models when the core enters reset
  function automatic void enter_core_reset();
    if (delivery_bound_on)
      foreach (accept_time[source, egress])
        if (accept_time[source][egress].size() != 0 && !credit_hold[egress] &&
            accept_time[source][egress][0] < reset_fall_cycle - DELIVERY_BOUND)
          fail($sformatf("cell %0d of flow %0d->%0d, accepted at %0d, lost without a count before the reset",
                         accept_front[source][egress], source, egress, accept_time[source][egress][0]));
    epoch++;
    frames_on = 1'b0;
    frame_events.delete();
    tdm_on = 1'b0;
    active_mem = 0;
    exp_conflict = '0;
    exp_cal_error = '0;
    ecc_pending = 1'b0;
    for (int b = 0; b < SLICES; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        cm[b][0][s] = '0;
        cm[b][1][s] = '0;
        page_written[b][0][s] = 1'b0;
        page_written[b][1][s] = 1'b0;
      end
      for (int e = 0; e < SLICES; e++) begin
        sent_seq[b][e] = 0;
        recv_seq[b][e] = -1;
        accepted[b][e] = 0;
        delivered[b][e] = 0;
        accept_time[b][e].delete();
        accept_front[b][e] = 0;
        ring_enabled[b][e] = 1'b0;
        ring_pending[b][e] = 1'b0;
      end
      exp_drop_unsure[b] = 0;
      exp_drop_late[b] = 0;
      exp_drop_egress[b] = 0;
      exp_drop_disabled[b] = 0;
      exp_corrected[b] = 0;
      exp_uncorrect[b] = 0;
      ecc_armed[b] = 1'b0;
      credit_known[b] = 1'b0;
      credit_model[b] = 0;
      credit_ceiling[b] = 0;
      forced[b].delete();
    end
  endfunction

  // Follow rst_core_n and the ready level of the line ports
  function automatic void track_reset();
    if (!rst_core_n && core_running) begin
      core_running = 1'b0;
      reset_fall_cycle = cycle;
      if (!ready_low)
        waiting_ready_fall = 1'b1;
    end
    if (rst_core_n && !core_running) begin
      core_running = 1'b1;
      reset_rise_cycle = cycle;
    end

    // At power-up, take ing_ready low as the reset's arrival only once the
    // reset has had time to pass the stations, since a gate netlist starts
    // from any state
    if (waiting_ready_fall) begin
      if (ing_ready == '0 && (reset_fall_cycle > 0 || cycle >= RESET_SETTLE)) begin
        waiting_ready_fall = 1'b0;
        ready_low = 1'b1;
        clear_overdue = 1'b0;
        ready_fall_cycle = cycle;
        enter_core_reset();
      end else if (cycle - reset_fall_cycle > RESET_SETTLE) begin
        fail($sformatf("ing_ready=%02h %0d cycles after rst_core_n fell", ing_ready, cycle - reset_fall_cycle));
        waiting_ready_fall = 1'b0;
        ready_low = 1'b1;
        ready_fall_cycle = cycle;
        enter_core_reset();
      end
      return;
    end

    if (ready_low) begin
      if ((egr_valid & present_mask) != '0)
        fail($sformatf("egr_valid=%02h while the core is in reset or clearing", egr_valid));
      if ((egr_err & present_mask) != '0)
        fail($sformatf("egr_err=%02h while the core is in reset or clearing", egr_err));
      if (!core_running || cycle <= reset_rise_cycle + 1) begin
        if ((ing_sof & present_mask) != '0)
          fail($sformatf("ing_sof=%02h in reset", ing_sof));
        if ((egr_sof & present_mask) != '0)
          fail($sformatf("egr_sof=%02h in reset", egr_sof));
      end
      if ((ing_ready & present_mask) != '0) begin
        if ((ing_ready & present_mask) != present_mask)
          fail($sformatf("ing_ready=%02h: slices leave the clear on different cycles", ing_ready));
        if (!core_running)
          fail("ing_ready high while rst_core_n is low");
        else if (cycle - ready_fall_cycle < CLEAR_CYCLES + MIN_RESET)
          fail($sformatf("ing_ready low for %0d cycles, under 8 of reset and 256 of clear", cycle - ready_fall_cycle));
        else if (cycle - reset_rise_cycle < CLEAR_CYCLES)
          fail($sformatf("ing_ready rose %0d cycles after the reset ended, before the 256-cycle clear",
                         cycle - reset_rise_cycle));
        ready_low = 1'b0;
        note($sformatf("core out of reset and clear (%0d cycles after rst_core_n rose)", cycle - reset_rise_cycle));
      end else if (core_running && !clear_overdue && cycle - reset_rise_cycle > CLEAR_CYCLES + CLEAR_SLACK) begin
        fail("ing_ready still low long after the clear");
        clear_overdue = 1'b1;
      end
      return;
    end

    if ((ing_ready & present_mask) != present_mask)
      fail($sformatf("ing_ready=%02h outside reset and clear", ing_ready));
  endfunction

  // Follow ing_sof and ing_frame
  function automatic void track_frames();
    longint next;
    if (!core_running || waiting_ready_fall || (ready_low && cycle <= reset_rise_cycle + 1))
      return;
    if ((ing_sof & present_mask) != '0 && (ing_sof & present_mask) != present_mask)
      fail($sformatf("ing_sof=%02h differs between slices", ing_sof));
    if ((ing_frame & present_mask) != '0 && (ing_frame & present_mask) != present_mask)
      fail($sformatf("ing_frame=%02h differs between slices", ing_frame));
    next = cycle + 1;
    if (ing_sof[0]) begin
      if (!frames_on) begin
        frames_on = 1'b1;
        frame0_t0 = next;
        frame0_parity = ing_frame[0];
        note("frame 0 starts");
        if (frame0_parity)
          fail("ing_frame=1 for frame 0, the first after the reset");
        if (next - release_cycle < FRAME0_EDGE || next - release_cycle > FRAME0_EDGE + RELEASE_SPREAD)
          fail($sformatf("frame 0 starts on edge %0d after rst_core_n rose, outside edges %0d to %0d",
                         next - release_cycle, FRAME0_EDGE, FRAME0_EDGE + RELEASE_SPREAD));
      end else if ((next - frame0_t0) % SLOTS != 0) begin
        fail($sformatf("ing_sof %0d cycles into frame %0d", (next - frame0_t0) % SLOTS, frame_of(next)));
      end
    end else if (frames_on && (next - frame0_t0) % SLOTS == 0) begin
      fail($sformatf("no ing_sof before frame %0d", frame_of(next)));
    end
    if (frames_on && ing_frame[0] != frame_parity(frame_of(next)))
      fail($sformatf("ing_frame=%0d in frame %0d", ing_frame[0], frame_of(next)));
    if (!frames_on && ing_frame[0] != 1'b1)
      fail("ing_frame=0 before the first frame marker");
  endfunction

  // Apply swaps and enables at T0 - 8 of their frame
  function automatic void apply_frame_events();
    int i;
    if (!frames_on)
      return;
    i = 0;
    while (i < frame_events.size()) begin
      if (t0_of(frame_events[i].frame) - 8 == cycle) begin
        if (frame_events[i].swap) begin
          active_mem = 1 - active_mem;
          note($sformatf("calendars swap at frame %0d", frame_events[i].frame));
        end else begin
          tdm_on = frame_events[i].data[0];
          note($sformatf("TDM %s at frame %0d", tdm_on ? "enabled" : "disabled", frame_events[i].frame));
        end
        frame_events.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // Build the expected egress slots of a frame from the pages of the last one
  function automatic void frame_start(int frame);
    int index;
    int read_page;
    logic [31:0] entry;
    bit usable [SLICES];
    int bank [SLICES];
    logic [SLICES-1:0] taken;
    index = frame % 2;
    read_page = (frame + 1) % 2;
    for (int b = 0; b < SLICES; b++)
      for (int s = 0; s < SLOTS; s++)
        page_written[b][index][s] = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      taken = '0;
      for (int e = 0; e < SLICES; e++) begin
        entry = tdm_on ? cm[e][active_mem][s] : 32'h0;
        bank[e] = int'(entry[11:8]);
        usable[e] = entry[15] && !(^entry[16:0]) && entry[11:8] < present_slices;
        if (^entry[16:0] || (entry[15] && entry[11:8] >= present_slices))
          exp_cal_error[e] = 1'b1;
        exp_kind[index][e][s] = SLOT_FREE;
        exp_bank[index][e][s] = 8'(bank[e]);
        if (usable[e]) begin
          if (taken[bank[e]]) begin
            exp_kind[index][e][s] = SLOT_SILENT;
            exp_conflict[e] = 1'b1;
          end else begin
            taken[bank[e]] = 1'b1;
            if (page_written[bank[e]][read_page][entry[7:0]]) begin
              exp_kind[index][e][s] = SLOT_TDM;
              exp_word[index][e][s] = page_word[bank[e]][read_page][entry[7:0]];
            end else begin
              exp_kind[index][e][s] = SLOT_SILENT;
            end
          end
        end
      end
    end
  endfunction

  function automatic void note_latency(int bank, int egress, int latency);
    if (latency < latency_min[load_phase][bank][egress])
      latency_min[load_phase][bank][egress] = latency;
    if (latency > latency_max[load_phase][bank][egress])
      latency_max[load_phase][bank][egress] = latency;
  endfunction

  // Take an injected error into the expected word
  function automatic bit ecc_match(logic [255:0] clean, logic [255:0] seen, bit err, int egress);
    if (!ecc_pending || clean !== ecc_clean)
      return 1'b0;
    ecc_pending = 1'b0;
    ecc_seen++;
    if (ecc_pending_double) begin
      exp_uncorrect[egress]++;
      if (seen !== (clean ^ ecc_flip) || !err)
        fail($sformatf("egress %0d: double error gave err=%0d and data %s the stored word", egress, err,
                       seen === (clean ^ ecc_flip) ? "equal to" : "unlike"));
    end else begin
      exp_corrected[egress]++;
      if (seen !== clean || err)
        fail($sformatf("egress %0d: single error not corrected (err=%0d)", egress, err));
    end
    return 1'b1;
  endfunction

  function automatic void check_tdm(int egress, logic [255:0] word, bit err, int frame, int slot);
    logic [255:0] expected;
    int index;
    int found;
    index = frame % 2;
    expected = exp_word[index][egress][slot];
    if (ecc_match(expected, word, err, egress)) begin
      note_latency(int'(exp_bank[index][egress][slot]), egress, TDM_LATENCY);
      return;
    end
    if (err)
      fail($sformatf("egress %0d slot %0d: egr_err with no injected error", egress, slot));
    if (word === expected) begin
      note_latency(int'(exp_bank[index][egress][slot]), egress, TDM_LATENCY);
      return;
    end
    found = -1;
    for (int shift = -8; shift <= 8; shift++) begin
      int other;
      int other_frame;
      other = slot - shift;
      other_frame = frame;
      if (other < 0) begin
        other += SLOTS;
        other_frame--;
      end else if (other >= SLOTS) begin
        other -= SLOTS;
        other_frame++;
      end
      if (other_frame >= 0 && other_frame <= frame && exp_kind[other_frame % 2][egress][other] == SLOT_TDM &&
          exp_word[other_frame % 2][egress][other] === word) begin
        found = TDM_LATENCY + shift;
        note_latency(int'(exp_bank[other_frame % 2][egress][other]), egress, found);
      end
    end
    fail($sformatf("egress %0d frame %0d slot %0d: TDM word bank %0d slot %0d frame %0d, %s%s", egress, frame, slot,
                   word_bank(word), word_slot(word), int'(word[254:241]),
                   $sformatf("expected bank %0d slot %0d frame %0d", word_bank(expected), word_slot(expected),
                             int'(expected[254:241])),
                   found >= 0 ? $sformatf(" (matches latency %0d)", found) : ""));
  endfunction

  function automatic void check_cell(int egress, logic [255:0] word, bit err);
    logic [255:0] clean;
    int source;
    int number;
    clean = word;
    if (ecc_pending && ecc_pending_double && (word ^ ecc_flip) === ecc_clean)
      clean = ecc_clean;
    if (!ecc_match(clean, word, err, egress) && err)
      fail($sformatf("egress %0d: egr_err on a cell with no injected error", egress));
    source = cell_source(clean);
    number = cell_sequence(clean);
    if (tracing)
      $display("trace [%0d] cell %0d->%0d number %0d", cycle, source, egress, number);
    last_cell_cycle = cycle;
    if (cell_egress(clean) != egress) begin
      fail($sformatf("cell for egress %0d left egress %0d", cell_egress(clean), egress));
      return;
    end
    if (source >= present_slices || clean !== cell_word(source, egress, number, cell_epoch(clean))) begin
      fail($sformatf("egress %0d: corrupt cell word, tag 0x%08h", egress, clean[255:224]));
      return;
    end
    if (cell_epoch(clean) != epoch % 256) begin
      fail($sformatf("egress %0d: cell %0d of source %0d from before the core reset", egress, number, source));
      return;
    end
    if (number <= recv_seq[source][egress]) begin
      fail($sformatf("flow %0d->%0d: cell %0d after cell %0d (duplicate or out of order)", source, egress,
                     number, recv_seq[source][egress]));
      return;
    end
    if (number >= sent_seq[source][egress]) begin
      fail($sformatf("flow %0d->%0d: cell %0d was never sent", source, egress, number));
      return;
    end
    recv_seq[source][egress] = number;
    delivered[source][egress]++;
    if (cycle >= measure_from && cycle < measure_to)
      window_flow[source][egress]++;
    while (accept_time[source][egress].size() != 0 && accept_front[source][egress] <= number) begin
      void'(accept_time[source][egress].pop_front());
      accept_front[source][egress]++;
    end
  endfunction

  // Check every egress word against the calendar, the pages and the flows
  function automatic void check_egress();
    int frame;
    int slot;
    byte kind;
    bit expect_sof;
    bit in_window;
    if (ready_low || waiting_ready_fall)
      return;
    in_window = cycle >= measure_from && cycle < measure_to;
    frame = -1;
    slot = 0;
    if (frames_on && cycle >= frame0_t0 + TDM_LATENCY) begin
      frame = int'((cycle - frame0_t0 - TDM_LATENCY) / SLOTS);
      slot = int'((cycle - frame0_t0 - TDM_LATENCY) % SLOTS);
    end
    expect_sof = frame >= 0 && slot == 0;
    if (!waiting_ready_fall && (egr_sof & present_mask) != ({SLICES{expect_sof}} & present_mask))
      fail($sformatf("egr_sof=%02h in %s", egr_sof, frame >= 0 ? $sformatf("slot %0d of frame %0d", slot, frame) :
                     "the output cycles before frame 0"));
    for (int e = 0; e < present_slices; e++) begin
      kind = frame >= 0 ? exp_kind[frame % 2][e][slot] : SLOT_FREE;
      if (egr_err[e] && !egr_valid[e])
        fail($sformatf("egr_err[%0d] without egr_valid", e));
      if (in_window) begin
        measure_words += egr_valid[e];
        if (kind == SLOT_FREE)
          measure_free++;
      end
      if (kind == SLOT_TDM) begin
        if (egr_valid[e])
          check_tdm(e, egr_data[e], egr_err[e], frame, slot);
        else if (!waiting_ready_fall)
          fail($sformatf("egress %0d frame %0d slot %0d: no word, expected bank %0d slot %0d", e, frame, slot,
                         exp_bank[frame % 2][e][slot], word_slot(exp_word[frame % 2][e][slot])));
      end else if (egr_valid[e]) begin
        if (kind == SLOT_SILENT)
          fail($sformatf("egress %0d frame %0d slot %0d: egr_valid in a slot with nothing to send (tag 0x%08h)",
                         e, frame, slot, egr_data[e][255:224]));
        else if (egr_data[e][255])
          fail($sformatf("egress %0d frame %0d slot %0d: TDM word bank %0d slot %0d in a free slot", e, frame,
                         slot, word_bank(egr_data[e]), word_slot(egr_data[e])));
        else begin
          if (in_window)
            measure_cells++;
          check_cell(e, egr_data[e], egr_err[e]);
          downstream_held[e]++;
          credit_due[e].push_back(cycle + credit_delay);
          if (credit_unchecked[e])
            arrival_cycle[e].push_back(cycle);
          else if (!credit_known[e])
            fail($sformatf("egress %0d sent a cell with no CREDIT_INIT since reset", e));
          else begin
            credit_model[e]--;
            if (credit_model[e] < 0)
              fail($sformatf("egress %0d overspent its credits (%0d)", e, credit_model[e]));
          end
          if (!credit_unchecked[e] && downstream_held[e] > downstream_size[e])
            fail($sformatf("egress %0d overran the downstream buffer (%0d cells held, %0d places)", e,
                           downstream_held[e], downstream_size[e]));
        end
      end
    end
  endfunction

  // Return credits after the downstream delay
  function automatic void drive_credits();
    bit pulse;
    for (int e = 0; e < present_slices; e++) begin
      pulse = 1'b0;
      if (!credit_hold[e] && credit_due[e].size() != 0 && credit_due[e][0] <= cycle) begin
        void'(credit_due[e].pop_front());
        downstream_held[e]--;
        pulse = 1'b1;
      end else if (!credit_hold[e] && extra_pulses[e] > 0) begin
        extra_pulses[e]--;
        pulse = 1'b1;
      end
      if (tracing && pulse)
        $display("trace [%0d] credit %0d", cycle, e);
      if (pulse && credit_known[e] && credit_model[e] < credit_ceiling[e])
        credit_model[e]++;
      egr_credit[e] = pulse;
    end
  endfunction

  // Record a word that the slice accepted
  function automatic void record_ingress(int slice, logic [255:0] word);
    int frame;
    int egress;
    bit written;
    written = 1'b0;
    if (word[255]) begin
      frame = frame_of(cycle);
      if (frame < 0) begin
        fail("bench: TDM word sent before frame 0");
        return;
      end
      if (word[240] == frame_parity(frame)) begin
        page_word[slice][frame % 2][word_slot(word)] = word;
        page_written[slice][frame % 2][word_slot(word)] = 1'b1;
        written = 1'b1;
      end else begin
        exp_drop_late[slice]++;
      end
    end else begin
      egress = cell_egress(word);
      if (egress >= present_slices) begin
        exp_drop_egress[slice]++;
      end else begin
        if (tracing)
          $display("trace [%0d] accepted %0d->%0d number %0d", cycle, slice, egress, sent_seq[slice][egress]);
        sent_seq[slice][egress]++;
        accepted[slice][egress]++;
        accept_time[slice][egress].push_back(cycle);
        if (ring_pending[slice][egress] && ring_pending_enable[slice][egress] != ring_enabled[slice][egress]) begin
          exp_drop_unsure[slice]++;
          if (tracing)
            $display("trace [%0d] cell %0d->%0d number %0d meets a RING_CFG write", cycle, slice, egress,
                     sent_seq[slice][egress] - 1);
        end
        else if (!ring_enabled[slice][egress])
          exp_drop_disabled[slice]++;
        else
          written = 1'b1;
      end
    end
    if (written && ecc_armed[slice]) begin
      ecc_armed[slice] = 1'b0;
      if (ecc_pending)
        fail("bench: two injected errors in flight");
      ecc_pending = 1'b1;
      ecc_clean = word;
      ecc_pending_double = ecc_double[slice];
      ecc_flip = flip_mask(ecc_lane[slice], ecc_bit[slice], ecc_double[slice]);
    end
  endfunction

  // Pick the egress of the next cell of a slice. A missing egress is drawn
  // from the first absent one up to 15.
  function automatic int pick_egress(int slice);
    logic [31:0] draw;
    int allowed [SLICES];
    int count;
    int missing;
    traffic_seed[slice] = mix(traffic_seed[slice]);
    draw = traffic_seed[slice];
    if (int'(draw[31:24]) < bad_egress_rate[slice]) begin
      missing = present_slices + int'(draw[7:0]) % (2 * SLICES - present_slices);
      bad_egress_sent[missing] = 1'b1;
      return missing;
    end
    count = 0;
    for (int e = 0; e < present_slices; e++)
      if (cell_mask[slice][e] && !ring_quiet[slice][e] && cell_budget[slice][e] != 0) begin
        allowed[count] = e;
        count++;
      end
    if (count == 0)
      return -1;
    return allowed[int'(draw[15:8]) % count];
  endfunction

  // Drive the ingress ports for the cycle that starts now
  function automatic void drive_ingress();
    logic [255:0] word;
    bit send;
    int frame;
    int position;
    int slot;
    int egress;
    for (int b = 0; b < present_slices; b++) begin
      send = 1'b0;
      word = {fill(32'(cycle) ^ 32'(b)), 32'hFFFF_FFFF};
      frame = frame_of(cycle);
      position = frame >= 0 ? int'((cycle - frame0_t0) % SLOTS) : 0;
      while (forced[b].size() != 0 && forced[b][0].at < cycle) begin
        fail($sformatf("bench: forced word for slice %0d at %0d not sent", b, forced[b][0].at));
        void'(forced[b].pop_front());
      end
      if (forced[b].size() != 0 && forced[b][0].at == cycle) begin
        word = forced[b][0].word;
        void'(forced[b].pop_front());
        send = 1'b1;
        if (!ing_ready[b])
          fail($sformatf("bench: forced word for slice %0d found ing_ready low", b));
      end else if (tdm_send_on[b] && frame >= 0 && tdm_plan[b][position] >= 0) begin
        slot = tdm_plan[b][position];
        word = tdm_word(b, slot, frame, frame_parity(frame) ^ tdm_parity_flip[b], epoch, tdm_version[b]);
        send = 1'b1;
      end else if (cell_rate[b] > 0 && (cell_period[b] == 0 || position % cell_period[b] == cell_phase[b])) begin
        traffic_seed[b] = mix(traffic_seed[b] ^ 32'h5bd1_e995);
        if (int'(traffic_seed[b][15:8]) < cell_rate[b]) begin
          egress = pick_egress(b);
          if (egress >= present_slices) begin
            word = cell_word(b, egress, 0, epoch);
            send = 1'b1;
          end else if (egress >= 0) begin
            word = cell_word(b, egress, sent_seq[b][egress], epoch);
            if (cell_budget[b][egress] > 0)
              cell_budget[b][egress]--;
            send = 1'b1;
          end
        end
      end

      // Keep ing_valid high through the release window, with a cell that is
      // dropped for its egress wherever no traffic is due
      if (release_hold && !send) begin
        word = cell_word(b, SLICES + b, 0, epoch);
        send = 1'b1;
      end

      if (send && ing_ready[b] && core_running) begin
        ing_valid[b] = 1'b1;
        ing_data[b] = word;
        record_ingress(b, word);
      end else begin
        ing_valid[b] = send && release_hold;
        ing_data[b] = word;
      end
    end
  endfunction

  // Drive the inputs of absent slices at random
  function automatic void drive_absent();
    for (int b = present_slices; b < SLICES; b++) begin
      absent_seed = mix(absent_seed);
      ing_valid[b] = absent_seed[0];
      egr_credit[b] = absent_seed[1];
      ing_data[b] = {absent_seed, fill(absent_seed)};
    end
  endfunction

  // Check that every output of the absent slices is low
  function automatic void check_absent_ports();
    for (int b = present_slices; b < SLICES; b++)
      if (ing_ready[b] !== 1'b0 || ing_sof[b] !== 1'b0 || ing_frame[b] !== 1'b0 || egr_valid[b] !== 1'b0 ||
          egr_sof[b] !== 1'b0 || egr_err[b] !== 1'b0 || egr_data[b] !== '0)
        fail($sformatf("absent slice %0d: ing_ready=%b ing_sof=%b ing_frame=%b egr_valid=%b egr_sof=%b egr_err=%b egr_data %s",
                       b, ing_ready[b], ing_sof[b], ing_frame[b], egr_valid[b], egr_sof[b], egr_err[b],
                       egr_data[b] === '0 ? "0" : $sformatf("tag 0x%08h", egr_data[b][255:224])));
  endfunction

  // Check the edge that ends this cycle against the release window: no
  // transfer before it opens, and a transfer at every slice on its last edge.
  // After a pulse of a cycle or two the reset reaches a slice only after
  // rst_core_n has risen, so its words count from the edge that finds
  // ing_ready low.
  function automatic void check_release();
    longint edge_number;
    logic [SLICES-1:0] transfer;
    if (!release_hold)
      return;
    if (!rst_core_n) begin
      release_hold = 1'b0;
      return;
    end
    edge_number = cycle + 1 - release_cycle;
    release_reached |= ~ing_ready;
    transfer = ing_valid & ing_ready & release_reached & present_mask;
    if (transfer != '0 && first_transfer_edge == 0) begin
      first_transfer_edge = edge_number;
      if (edge_number < FIRST_TRANSFER_EDGE)
        fail($sformatf("ingress transfer (ing_ready=%02h) on edge %0d after rst_core_n rose, before edges %0d to %0d",
                       ing_ready, edge_number, FIRST_TRANSFER_EDGE, FIRST_TRANSFER_EDGE + RELEASE_SPREAD));
    end
    if (edge_number == FIRST_TRANSFER_EDGE + RELEASE_SPREAD) begin
      if (release_reached != '1)
        fail($sformatf("ing_ready never low at slices %02h between the rise of rst_core_n and edge %0d",
                       ~release_reached, edge_number));
      else if (transfer != present_mask)
        fail($sformatf("ing_ready=%02h with ing_valid high on edge %0d after rst_core_n rose, the last of the window",
                       ing_ready, edge_number));
      if (first_transfer_edge == 0)
        note("no ingress transfer in the window");
      else
        note($sformatf("first ingress transfer on edge %0d after rst_core_n rose", first_transfer_edge));
      release_hold = 1'b0;
    end
  endfunction

  // Print frame markers and ready changes with +trace
  function automatic void trace_ports();
    if (ing_sof != '0 || egr_sof != '0 || ing_ready != last_ready)
      $display("trace [%0d] ing_sof=%02h ing_frame=%02h egr_sof=%02h ing_ready=%02h egr_valid=%02h", cycle, ing_sof,
               ing_frame, egr_sof, ing_ready, egr_valid);
    last_ready = ing_ready;
  endfunction

  // Return the traffic, credit and AHB settings to their start values
  function automatic void bench_defaults();
    credit_delay = 16;
    ready_after_reset = 1'b0;
    delivery_bound_on = 1'b0;
    load_phase = 1'b0;
    measure_from = -1;
    measure_to = -1;
    bad_egress_sent = '0;
    for (int b = 0; b < SLICES; b++) begin
      for (int s = 0; s < SLOTS; s++)
        tdm_plan[b][s] = -1;
      for (int e = 0; e < SLICES; e++) begin
        cell_budget[b][e] = -1;
        latency_min[0][b][e] = 1000;
        latency_min[1][b][e] = 1000;
        latency_max[0][b][e] = -1;
        latency_max[1][b][e] = -1;
        window_flow[b][e] = 0;
        ring_quiet[b][e] = 1'b0;
      end
      tdm_send_on[b] = 1'b0;
      tdm_parity_flip[b] = 1'b0;
      tdm_version[b] = 0;
      cell_rate[b] = 0;
      cell_mask[b] = '1;
      cell_phase[b] = 0;
      cell_period[b] = 0;
      bad_egress_rate[b] = 0;
      traffic_seed[b] = 32'h0BAD_5EED + 32'(b * 7919);
      credit_hold[b] = 1'b0;
      extra_pulses[b] = 0;
      downstream_held[b] = 0;
      downstream_size[b] = 0;
      credit_ceiling[b] = 0;
      credit_model[b] = 0;
      credit_unchecked[b] = 1'b0;
      credit_due[b].delete();
      arrival_cycle[b].delete();
    end
  endfunction

  // One step per core cycle, at the falling edge
  initial begin
    read_slices();
    for (int b = 0; b < SLICES; b++)
      ing_data[b] = '0;
    bench_defaults();
    enter_core_reset();
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = MAX_ERRORS;
    forever begin
      @(negedge clk_core);
      if (tracing)
        trace_ports();
      track_reset();
      track_frames();
      apply_frame_events();
      if (frames_on && cycle >= frame0_t0 && (cycle - frame0_t0) % SLOTS == 0)
        frame_start(frame_of(cycle));
      check_egress();
      check_absent_ports();
      drive_credits();
      drive_ingress();
      drive_absent();
      check_release();
      if (cycle - test_start > watchdog_limit) begin
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

  // Wait helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_position(input int position);
    while (!(frames_on && cycle >= frame0_t0 && (cycle - frame0_t0) % SLOTS == position))
      @(negedge clk_core);
  endtask

  task automatic wait_frame(input int frame);
    while (frame_of(cycle) < frame)
      @(negedge clk_core);
  endtask

  task automatic wait_events();
    while (frame_events.size() != 0)
      @(negedge clk_core);
  endtask

  task automatic wait_clear();
    while (ready_low || waiting_ready_fall)
      @(negedge clk_core);
  endtask

  task automatic wait_frame0();
    while (!frames_on)
      @(negedge clk_core);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_AHB_STATUS, status);
      polls++;
      if (polls > 4000) begin
        fail("AHB_STATUS core-ready never rose");
        $display("BENCH FAIL: no core-ready");
        $finish;
      end
    end while (!status[0]);
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #0.13;
    rst_core_n = 1'b0;
  endtask

  // Raise ing_valid with the reset, so that every edge of the window is tried
  task automatic release_core_reset();
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    ing_valid = '1;
    release_cycle = cycle;
    release_reached = '0;
    first_transfer_edge = 0;
    release_hold = 1'b1;
    check_release();
  endtask

  // Hold the design's assertions off until the power-up reset has passed
  // the reset stations, which hold no value before it reaches them, so that
  // a random start state of a gate netlist does not trip them
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk_core);
    $asserton(0, dut);
  end

  // Apply both resets from power-up and wait for frame 0
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (8) @(posedge clk_ahb);
    #0.5;
    rst_ahb_n = 1'b1;
    repeat (24) @(posedge clk_core);
    release_core_reset();
    note("resets released");
    wait_core_ready();
    ahb_check(ADDR_AHB_ID, ahb_id_value(present_slices), '1, "AHB_ID");
    wait_clear();
    wait_frame0();
  endtask

  // Configuration
  task automatic setup_rings(input int size);
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        ahb_post(addr_ring_cfg(b, e), ring_cfg(size * e, size, 1'b1));
    ahb_idle_wait();
  endtask

  task automatic setup_credits(input int count);
    for (int e = 0; e < SLICES; e++)
      ahb_post(addr_credit_init(e), 32'(count));
    ahb_idle_wait();
  endtask

  function automatic int latin_bank(int egress, int slot);
    return ((slot >> 1) + egress) % present_slices;
  endfunction

  // Odd slots below a limit, egress e slot t from bank (t/2 + e) mod the slice count
  task automatic load_latin(input int limit, input logic [SLICES-1:0] egresses = '1);
    for (int e = 0; e < present_slices; e++)
      if (egresses[e])
        for (int t = 1; t < limit; t += 2)
          ahb_post(addr_cm(e, t), cal_entry(latin_bank(e, t), t));
    ahb_idle_wait();
  endtask

  function automatic void plan_latin(int limit);
    for (int b = 0; b < present_slices; b++) begin
      for (int t = 1; t < limit; t += 2)
        tdm_plan[b][t] = t;
      tdm_send_on[b] = 1'b1;
    end
  endfunction

  // Write SWAP and CTRL early in a frame, so that both take the next marker
  task automatic swap_and_enable(input bit swap = 1'b1, input bit enable = 1'b1);
    wait_position(8);
    if (swap)
      ahb_post(ADDR_SWAP, 32'h1);
    ahb_post(ADDR_CTRL, 32'(enable));
    ahb_idle_wait();
    wait_events();
  endtask

  task automatic frame_control(input logic [31:0] addr, input logic [31:0] data);
    wait_position(8);
    ahb_write(addr, data);
  endtask

  task automatic set_cells(input int rate, input logic [SLICES-1:0] sources = '1,
                           input logic [SLICES-1:0] egresses = '1);
    for (int b = 0; b < SLICES; b++) begin
      cell_rate[b] = sources[b] ? rate : 0;
      cell_mask[b] = egresses;
    end
  endtask

  function automatic longint delivered_to(int egress);
    longint total;
    total = 0;
    for (int b = 0; b < SLICES; b++)
      total += delivered[b][egress];
    return total;
  endfunction

  // Wait until no cell has left for a while and the downstream has returned every credit
  task automatic drain_cells(input int quiet = 400);
    longint start;
    start = cycle;
    core_cycles(2);
    while (cycle - last_cell_cycle < quiet || cycle - start < quiet)
      @(negedge clk_core);
    for (int e = 0; e < SLICES; e++)
      while (credit_due[e].size() != 0 && !credit_hold[e])
        @(negedge clk_core);
  endtask

  function automatic longint saturate(longint count);
    return count > 65535 ? 65535 : count;
  endfunction

  // Compare the drop counters with the cells that never arrived
  task automatic check_accounting();
    logic [31:0] value;
    longint lost;
    longint sent;
    longint arrived;
    longint disabled;
    for (int b = 0; b < present_slices; b++) begin
      lost = 0;
      sent = 0;
      arrived = 0;
      for (int e = 0; e < SLICES; e++) begin
        lost += accepted[b][e] - delivered[b][e];
        sent += accepted[b][e];
        arrived += delivered[b][e];
      end
      ahb_read(addr_slice(b, DROP_DISABLED), value);
      disabled = longint'(value[15:0]);
      if (disabled < saturate(exp_drop_disabled[b]) || disabled > saturate(exp_drop_disabled[b] + exp_drop_unsure[b]))
        fail($sformatf("slice %0d: DROP_DISABLED=%0d, expected %0d to %0d", b, disabled, exp_drop_disabled[b],
                       exp_drop_disabled[b] + exp_drop_unsure[b]));
      ahb_read(addr_slice(b, DROP_FULL), value);
      if (longint'(value[15:0]) != saturate(lost - disabled)) begin
        fail($sformatf("slice %0d: DROP_FULL=%0d but %0d cells were lost and %0d of them counted in DROP_DISABLED",
                       b, value[15:0], lost, disabled));
        for (int e = 0; e < SLICES; e++)
          if (accepted[b][e] != delivered[b][e])
            note($sformatf("flow %0d->%0d: %0d accepted, %0d delivered, last %0d", b, e, accepted[b][e],
                           delivered[b][e], recv_seq[b][e]));
      end
      ahb_read(addr_slice(b, DROP_EGRESS), value);
      if (longint'(value[15:0]) != saturate(exp_drop_egress[b]))
        fail($sformatf("slice %0d: DROP_EGRESS=%0d, expected %0d", b, value[15:0], exp_drop_egress[b]));
      ahb_read(addr_slice(b, DROP_LATE), value);
      if (longint'(value[15:0]) != saturate(exp_drop_late[b]))
        fail($sformatf("slice %0d: DROP_LATE=%0d, expected %0d", b, value[15:0], exp_drop_late[b]));
      note($sformatf("slice %0d: %0d cells accepted, %0d delivered, %0d dropped", b, sent, arrived, lost));
    end
    for (int e = 0; e < present_slices; e++) begin
      ahb_check(addr_slice(e, ECC_CORRECTED), 32'(exp_corrected[e]), 32'hFFFF, $sformatf("ECC_CORRECTED[%0d]", e));
      ahb_check(addr_slice(e, ECC_UNCORRECT), 32'(exp_uncorrect[e]), 32'hFFFF, $sformatf("ECC_UNCORRECT[%0d]", e));
    end
  endtask

  // Every ring, and the occupancy counter of every pair, absent ones included
  task automatic check_rings_empty();
    for (int b = 0; b < SLICES; b++)
      for (int e = 0; e < SLICES; e++) begin
        if (b < present_slices)
          ahb_check(addr_ring_status(b, e), 32'h8000_0000, 32'h8000_03FF, $sformatf("RING_STATUS %0d/%0d", b, e));
        ahb_check(addr_occupancy(b, e), 32'h0, b < present_slices && e < present_slices ? 32'h3FF : '1,
                  $sformatf("OCCUPANCY %0d/%0d", b, e));
      end
  endtask

  // CREDIT_INIT and CREDIT of the absent egresses, and OCCUPANCY of every
  // pair with an absent bank or egress, read 0. With writes, each register
  // is written with a value other than 0 and read straight behind the write.
  task automatic check_absent_registers(input string when, input bit write);
    int ids [$];
    string names [$];
    int id;
    if (present_slices == SLICES)
      return;
    note($sformatf("registers of absent egresses and banks %s", when));
    for (int e = present_slices; e < SLICES; e++) begin
      if (write)
        ahb_start(addr_credit_init(e), 1'b1, 32'hA5A5_A500 | 32'(6'h3F ^ 6'(5 * e)), EXPECT_OKAY, 3'b010, id);
      ahb_start(addr_credit_init(e), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, id);
      ids.push_back(id);
      names.push_back($sformatf("CREDIT_INIT[%0d]", e));
      ahb_start(addr_credit(e), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, id);
      ids.push_back(id);
      names.push_back($sformatf("CREDIT[%0d]", e));
    end
    for (int b = 0; b < SLICES; b++)
      for (int e = 0; e < SLICES; e++)
        if (b >= present_slices || e >= present_slices) begin
          if (write)
            ahb_start(addr_occupancy(b, e), 1'b1, 32'h0000_03FF, EXPECT_OKAY, 3'b010, id);
          ahb_start(addr_occupancy(b, e), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, id);
          ids.push_back(id);
          names.push_back($sformatf("OCCUPANCY %0d/%0d", b, e));
        end
    ahb_wait(id);
    foreach (ids[i])
      if (result_rdata[ids[i] % AHB_RESULTS] !== 32'h0)
        fail($sformatf("%s reads 0x%08h %s, expected 0", names[i], result_rdata[ids[i] % AHB_RESULTS], when));
  endtask

  // Latency of every bank-egress pair, with and without cells
  task automatic report_latency();
    int most;
    int least;
    most = -1;
    least = 1000;
    for (int phase = 0; phase < 2; phase++)
      for (int b = 0; b < present_slices; b++)
        for (int e = 0; e < present_slices; e++) begin
          if (latency_max[phase][b][e] < 0)
            fail($sformatf("pair %0d->%0d not measured %s cells", b, e, phase ? "with" : "without"));
          if (latency_max[phase][b][e] > most)
            most = latency_max[phase][b][e];
          if (latency_min[phase][b][e] < least)
            least = latency_min[phase][b][e];
        end
    $display("FIGURE tdm_latency_cycles %0d", most);
    $display("FIGURE tdm_latency_spread_cycles %0d", most - least);

    // Print every pair for the latency table
    for (int phase = 0; phase < 2; phase++)
      for (int b = 0; b < present_slices; b++)
        for (int e = 0; e < present_slices; e++)
          if (latency_max[phase][b][e] < 0)
            $display("TDM_PAIR bank %0d egress %0d cells %0d none", b, e, phase);
          else
            $display("TDM_PAIR bank %0d egress %0d cells %0d min %0d max %0d", b, e, phase,
                     latency_min[phase][b][e], latency_max[phase][b][e]);
  endtask

  // Half the calendar TDM, saturated uniform cells in the free cycles
  task automatic test_workload();
    int enabled_frame;
    int first;
    real fill_pct;
    real gbps;
    watchdog_limit = 55000;
    power_up();
    setup_rings(32);
    setup_credits(32);
    note("loading 1024 calendar entries");
    plan_latin(SLOTS);
    load_latin(SLOTS);
    swap_and_enable();
    enabled_frame = frame_of(cycle) + 1;
    note($sformatf("TDM from frame %0d, no cells", enabled_frame));
    load_phase = 1'b0;
    wait_frame(enabled_frame + 2);
    core_cycles(TDM_LATENCY + 2);
    note("saturated cells on");
    load_phase = 1'b1;
    set_cells(256);
    first = frame_of(cycle) + 3;
    measure_from = t0_of(first) + TDM_LATENCY;
    measure_to = t0_of(first + 8) + TDM_LATENCY;
    while (cycle < measure_to)
      @(negedge clk_core);
    fill_pct = 100.0 * real'(measure_cells) / real'(measure_free);
    gbps = real'(measure_words) * 256.0 / (real'(measure_to - measure_from) * core_period);
    note($sformatf("window of 8 frames: %0d words, %0d cells in %0d free slots", measure_words, measure_cells,
                   measure_free));
    $display("FIGURE cell_fill_pct %.1f", fill_pct);
    $display("FIGURE egress_gbps %.1f", gbps);
    if (fill_pct < 85.0)
      fail($sformatf("cells fill %.1f%% of the free slots, below 85%%", fill_pct));
    note("cells off, draining");
    set_cells(0);
    drain_cells();
    check_accounting();
    ahb_check(ADDR_CONFLICT, 32'h0, 32'hFF, "CONFLICT with a Latin-square calendar");
    ahb_check(ADDR_CAL_ERROR, 32'h0, 32'hFF, "CAL_ERROR with a Latin-square calendar");
    report_latency();
  endtask

  // Core reset under traffic, with AHB accesses around core-ready. The
  // CREDIT_INIT writes go to the last egress, which takes no cells.
  task automatic reset_with_poll(input int length);
    logic [31:0] status;
    int id;
    int resp;
    int polls;
    bit seen_low;
    bit okay_while_low;
    int last_okay;
    int data;
    int refused;
    int polled;
    polled = present_slices - 1;
    refused = 0;
    seen_low = 1'b0;
    okay_while_low = 1'b0;
    last_okay = 0;
    data = 1;
    polls = 0;
    fork
      begin
        core_cycles(16);
        assert_core_reset();
        repeat (length) @(posedge clk_core);
        release_core_reset();
      end
    join_none
    forever begin
      ahb_read(ADDR_AHB_STATUS, status);
      if (status[0] && seen_low)
        break;
      if (!status[0]) begin
        if (okay_while_low)
          fail("a core write got OKAY between two AHB_STATUS reads of core-ready low");
        seen_low = 1'b1;
      end
      ahb_start(addr_credit_init(polled), 1'b1, 32'(data), EXPECT_ANY, 3'b010, id);
      ahb_wait(id);
      resp = ahb_resp_of(id);
      okay_while_low = seen_low && !status[0] && resp == RESP_OKAY;
      if (!status[0] && resp == RESP_ERROR)
        refused++;
      if (seen_low && resp == RESP_OKAY)
        last_okay = data;
      data = data % 63 + 1;
      polls++;
      if (polls > 3000) begin
        fail("core-ready did not fall and rise around the core reset");
        return;
      end
    end

    if (refused == 0)
      fail("no core access was tried and refused while core-ready was low");

    // First cycle after core-ready rises; the slice holds it until its clear ends
    ahb_write(addr_ring_cfg(present_slices - 2, polled), ring_cfg(200, 8, 1'b0));
    note($sformatf("core-ready back after %0d polls, %0d core writes refused", polls, refused));
    ahb_check(addr_ring_cfg(present_slices - 2, polled), ring_cfg(200, 8, 1'b0), 32'h8001_FFFF,
              "RING_CFG written first after core-ready");
    ahb_check(addr_credit_init(polled), 32'(last_okay), 32'h3F,
              $sformatf("CREDIT_INIT[%0d] after the writes around reset", polled));
  endtask

  // Three-cycle core reset while a connection-memory write waits
  task automatic short_reset_during_write();
    int first;
    int second;
    int slice;
    logic [31:0] status;
    slice = present_or(4, present_slices - 1);
    ahb_start(addr_cm(slice, 77), 1'b1, 32'h0001_ABCD, EXPECT_ANY, 3'b010, first);
    while (!(data_valid && data_request.id == first))
      @(posedge clk_ahb);
    #0.3;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    release_core_reset();
    ahb_wait(first);
    do
      ahb_read(ADDR_AHB_STATUS, status);
    while (!status[0]);
    ahb_start(addr_cm(slice, 78), 1'b1, 32'h0001_1234, EXPECT_OKAY, 3'b010, second);
    ahb_wait(second);
    if (result_done[second % AHB_RESULTS] < reset_rise_cycle + CLEAR_CYCLES)
      fail("connection-memory write done during the clear");
    ahb_check(addr_cm(slice, 77), 32'h0, '1, "CM entry of the write cut by the core reset");
    ahb_check(addr_cm(slice, 78), 32'h0001_1234, '1, "CM entry written first after core-ready");
  endtask

  // Registers after the reset of reset_with_poll. The rings of egress held
  // were full when it came.
  task automatic check_reset_values(input int held);
    logic [31:0] value;
    ahb_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL after core reset");
    ahb_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS after core reset");
    for (int e = 0; e < SLICES; e++)
      if (e != present_slices - 1)
        ahb_check(addr_credit_init(e), 32'h0, 32'h3F, $sformatf("CREDIT_INIT[%0d] after core reset", e));
    ahb_read(addr_slice(0, SLICE_STATUS), value);
    if (!value[0] || value[1])
      fail($sformatf("SLICE_STATUS=0x%08h after the clear", value));
    if (result_done[(next_id - 1) % AHB_RESULTS] < reset_rise_cycle + CLEAR_CYCLES)
      fail("slice register read done during the clear");
    for (int b = 0; b < present_slices; b++) begin
      ahb_check(addr_ring_status(b, held), 32'h8000_0000, 32'h8000_03FF, "RING_STATUS of a ring that held cells");
      ahb_check(addr_ring_cfg(b, (b + 2) % present_slices), 32'h0, '1, "RING_CFG after core reset");
      ahb_check(addr_cm(b, 1), 32'h0, '1, "CM entry after core reset");
      ahb_check(addr_slice(b, DROP_FULL), 32'h0, 32'hFFFF, "DROP_FULL after core reset");
      ahb_check(addr_occupancy(b, (b + 1) % present_slices), 32'h0, 32'h3FF, "OCCUPANCY after core reset");
    end
  endtask

  // Core reset while every ring holds cells and each bank reads one of them
  // in every cycle. Slot s of frame f grants the pairs of diagonal
  // (s + f) mod 8, so a reset started at a given value of that sum always
  // meets the reads of one diagonal; eight resets meet every ring's read.
  task automatic reset_busy_rings(input int diagonal, input int length);
    int frame;
    int position;
    longint reset_at;
    longint taken_before [SLICES];
    setup_rings(SLOTS / present_slices);
    set_cells(256);
    if (present_slices == SLICES) begin
      core_cycles(250);
      setup_credits(32);
      core_cycles(100);

      // Start the reset at the wanted diagonal
      wait_frame(frame_of(cycle) + 1);
      frame = frame_of(cycle);
      position = 64 + ((diagonal - frame - 64) % SLICES + SLICES) % SLICES;
      wait_position(position - 64);
      for (int e = 0; e < present_slices; e++)
        taken_before[e] = delivered_to(e);
      wait_position(position);
    end else begin
      // With fewer slices some diagonals hold fewer pairs, so some rings are
      // read faster than they fill. Fill every ring to the top with no
      // credits, then write the credits and reset soon after.
      core_cycles(600);
      for (int e = 0; e < present_slices; e++)
        ahb_post(addr_credit_init(e), 32'd32);
      ahb_idle_wait();
      reset_at = cycle + 80;
      while ((frame_of(reset_at) + int'((reset_at - frame0_t0) % SLOTS)) % SLICES != diagonal)
        reset_at++;
      frame = frame_of(reset_at);
      position = int'((reset_at - frame0_t0) % SLOTS);
      while (cycle < reset_at - 64)
        @(negedge clk_core);
      for (int e = 0; e < present_slices; e++)
        taken_before[e] = delivered_to(e);
      while (cycle < reset_at)
        @(negedge clk_core);
    end
    for (int e = 0; e < present_slices; e++)
      if (delivered_to(e) - taken_before[e] < 60)
        fail($sformatf("bench: egress %0d took %0d cells in the 64 cycles before the reset, so its rings ran dry", e,
                       delivered_to(e) - taken_before[e]));
    note($sformatf("core reset of %0d cycles at slot %0d of frame %0d with every ring backlogged", length,
                   position, frame));
    assert_core_reset();
    repeat (length) @(posedge clk_core);
    release_core_reset();
    wait_clear();
    wait_core_ready();

    // Read back every ring of every slice
    for (int b = 0; b < SLICES; b++)
      for (int e = 0; e < SLICES; e++) begin
        if (b < present_slices)
          ahb_check(addr_ring_status(b, e), 32'h8000_0000, 32'h8000_03FF,
                    $sformatf("RING_STATUS %0d/%0d after a reset that cut its reads", b, e));
        ahb_check(addr_occupancy(b, e), 32'h0, 32'h3FF,
                  $sformatf("OCCUPANCY %0d/%0d after a reset that cut its reads", b, e));
      end
    for (int e = 0; e < SLICES; e++)
      ahb_check(addr_credit(e), 32'h0, 32'h3F, $sformatf("CREDIT[%0d] after core reset", e));
    wait_frame0();
  endtask

  // Core reset around two back-to-back CREDIT_INIT writes. The second starts
  // its data phase once the first one's handshake has closed; moving the
  // reset 1 ns at a time puts it before, across and after that data phase.
  // A second write with ERROR was never done. One with OKAY was done, before
  // the reset, which then cleared it, or after core-ready rose.
  task automatic reset_behind_transfer(input int offset_ns, inout int refused);
    int first;
    int second;
    int first_egress;
    int second_egress;
    logic [31:0] value;
    first_egress = present_slices - 3;
    second_egress = present_slices - 2;
    ahb_idle_wait();
    ahb_start(addr_credit_init(first_egress), 1'b1, 32'd17, EXPECT_ANY, 3'b010, first);
    ahb_start(addr_credit_init(second_egress), 1'b1, 32'd19, EXPECT_ANY, 3'b010, second);
    do
      @(address_started);
    while (address_request.id != first);
    #(real'(offset_ns));
    rst_core_n = 1'b0;
    repeat (MIN_RESET) @(posedge clk_core);
    release_core_reset();
    ahb_wait(first);
    ahb_wait(second);
    if (ahb_resp_of(second) == RESP_ERROR)
      refused++;
    wait_clear();
    wait_core_ready();

    // Check that no refused write was done after the reset
    ahb_check(addr_credit_init(first_egress), 32'h0, 32'h3F,
              $sformatf("CREDIT_INIT[%0d] after a reset %0d ns into the first write", first_egress, offset_ns));
    ahb_read(addr_credit_init(second_egress), value);
    if (ahb_resp_of(second) == RESP_ERROR ? value[5:0] != 6'd0 : !(value[5:0] inside {6'd0, 6'd19}))
      fail($sformatf("CREDIT_INIT[%0d] after a reset %0d ns into the first write reads 0x%08h after %s",
                     second_egress, offset_ns, value, ahb_resp_of(second) == RESP_ERROR ? "ERROR" : "OKAY"));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int refused;
    int held;
    int queued;
    watchdog_limit = 120000;
    power_up();
    credit_delay = 100;
    setup_rings(32);
    setup_credits(32);
    plan_latin(32);
    load_latin(32);
    swap_and_enable();
    // Offer each egress the same load as in the 8-slice build
    set_cells(64 * SLICES * (present_slices - 1) / ((SLICES - 1) * present_slices), '1,
              present_mask & ~(SLICES'(1) << (present_slices - 1)));
    delivery_bound_on = 1'b1;
    wait_frame(frame_of(cycle) + 3);
    for (int b = 0; b < present_slices; b++)
      ahb_check(addr_slice(b, DROP_FULL), 32'h0, 32'hFFFF, "DROP_FULL before the core reset");

    // Hold one egress's credits so that its rings hold cells when the reset comes
    held = present_slices - 2;
    credit_hold[held] = 1'b1;
    core_cycles(150);
    note("core reset under traffic");
    reset_with_poll(64);
    credit_hold[held] = 1'b0;
    delivery_bound_on = 1'b0;
    wait_clear();
    check_reset_values(held);
    for (int e = 0; e < SLICES; e++)
      while (credit_due[e].size() != 0)
        @(negedge clk_core);
    for (int e = 0; e < SLICES; e++)
      ahb_check(addr_credit(e), 32'(credit_model[e]), 32'h3F, $sformatf("CREDIT[%0d] after late credit pulses", e));

    note("cells queue with no credits");
    setup_rings(32);
    core_cycles(300);
    queued = present_slices - 3;
    ahb_read(addr_occupancy(2, queued), value);
    if (value[9:0] == 0)
      fail($sformatf("OCCUPANCY of ring 2/%0d is zero with cells queued and no credits", queued));
    setup_credits(32);
    set_cells(64);
    wait_frame0();
    load_latin(32);
    swap_and_enable();
    wait_frame(frame_of(cycle) + 2);

    note("three-cycle core reset with a connection-memory write in flight");
    short_reset_during_write();
    wait_clear();
    wait_frame0();
    setup_rings(32);
    setup_credits(32);
    load_latin(32);
    swap_and_enable();
    wait_frame(frame_of(cycle) + 2);
    set_cells(0);
    drain_cells();
    check_accounting();
    check_rings_empty();

    note("core resets that cut the cell reads of every diagonal");
    frame_control(ADDR_CTRL, 32'h0);
    wait_events();
    for (int b = 0; b < present_slices; b++)
      tdm_send_on[b] = 1'b0;
    setup_credits(0);
    credit_delay = 4;

    // Disable the empty rings, which a smaller build then makes larger
    if (present_slices < SLICES) begin
      for (int b = 0; b < present_slices; b++)
        for (int e = 0; e < present_slices; e++)
          ahb_post(addr_ring_cfg(b, e), ring_cfg(32 * e, 32, 1'b0));
      ahb_idle_wait();
    end
    for (int diagonal = 0; diagonal < SLICES; diagonal++)
      reset_busy_rings(diagonal, 1 + 5 * diagonal);

    note("core resets behind a core write, 1 ns apart");
    set_cells(0);
    refused = 0;
    for (int offset = 4; offset <= 30; offset++)
      reset_behind_transfer(offset, refused);
    note($sformatf("%0d of 27 second writes ended with ERROR", refused));
    if (refused == 0)
      fail("no write behind a core write was cut by the core reset");

    note("traffic after the resets");
    setup_rings(32);
    setup_credits(32);
    set_cells(64);
    core_cycles(600);
    set_cells(0);
    drain_cells();
    check_accounting();
    check_rings_empty();
  endtask

  // AHB reset in each cycle of a write and of a read, under traffic. Writes
  // go to slice 2, reads to the slice given by reader.
  task automatic ahb_reset_case(input bit write, input int step, input int length, input int reader);
    logic [31:0] target;
    logic [31:0] follow;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int id;
    int next;
    int slice;
    realtime start;
    slice = write ? 2 : reader;
    target = write ? addr_cm(2, 100 + step) : addr_cm(reader, 50);
    follow = write ? addr_cm(2, 150 + step) : addr_cm(reader, 51);
    old_value = cm[slice][1 - active_mem][write ? 100 + step : 50];
    new_value = 32'h00C0_005A | 32'(step << 8);
    ahb_idle_wait();
    ahb_start(target, write, new_value, EXPECT_ANY, 3'b010, id);
    do
      @(address_started);
    while (address_request.id != id);
    start = $realtime;
    #(start + 0.5 + 2.0 * step - $realtime);
    rst_ahb_n = 1'b0;
    ahb_start(follow, write, 32'h00D0_00A5 | 32'(step << 8), EXPECT_OKAY, 3'b010, next);
    #3.0;
    rst_ahb_n = 1'b1;
    ahb_wait(next);
    if (!write && result_rdata[next % AHB_RESULTS] !== cm[reader][1 - active_mem][51])
      fail($sformatf("first read after the AHB reset in cycle %0d returned 0x%08h", step,
                     result_rdata[next % AHB_RESULTS]));
    ahb_check(follow, cm[slice][1 - active_mem][write ? 150 + step : 51], '1,
              $sformatf("register of the first transfer after the AHB reset in cycle %0d", step));
    ahb_read(target, value);
    if (write) begin
      if (step == 0 && value !== old_value)
        fail($sformatf("write cut in its address phase was done (0x%08h)", value));
      else if (step >= 2 && value !== new_value)
        fail($sformatf("write in flight at the AHB reset in cycle %0d not finished (0x%08h)", step, value));
      else if (value !== old_value && value !== new_value)
        fail($sformatf("write cut in cycle %0d left 0x%08h", step, value));
      cm[2][1 - active_mem][100 + step] = value;
    end else if (value !== old_value) begin
      fail($sformatf("read cut by the AHB reset in cycle %0d changed its register to 0x%08h", step, value));
    end
  endtask

  task automatic test_ahb_reset();
    int id;
    int write_length;
    int read_length;
    int reader;
    logic [31:0] value;
    watchdog_limit = 20000;
    reader = present_or(5, 1);
    power_up();
    setup_rings(32);
    setup_credits(32);
    plan_latin(32);
    load_latin(32);
    swap_and_enable();
    set_cells(96);
    ahb_write(addr_cm(reader, 50), 32'h0003_5050);
    ahb_write(addr_cm(reader, 51), 32'h0003_5151);

    ahb_start(addr_cm(2, 99), 1'b1, 32'h0000_0099, EXPECT_OKAY, 3'b010, id);
    ahb_wait(id);
    write_length = int'(result_ahb_done[id % AHB_RESULTS] - result_start_cycle[id % AHB_RESULTS]);
    ahb_start(addr_cm(2, 99), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, id);
    ahb_wait(id);
    read_length = int'(result_ahb_done[id % AHB_RESULTS] - result_start_cycle[id % AHB_RESULTS]);
    note($sformatf("a write takes %0d AHB cycles, a read %0d", write_length, read_length));

    for (int step = 0; step <= write_length; step++) begin
      note($sformatf("AHB reset in cycle %0d of a write", step));
      ahb_reset_case(1'b1, step, write_length, reader);
    end
    for (int step = 0; step <= read_length; step++) begin
      note($sformatf("AHB reset in cycle %0d of a read", step));
      ahb_reset_case(1'b0, step, read_length, reader);
    end

    note("reading back every written register");
    for (int step = 0; step <= write_length; step++) begin
      ahb_check(addr_cm(2, 100 + step), cm[2][1 - active_mem][100 + step], '1, "CM entry");
      ahb_check(addr_cm(2, 150 + step), cm[2][1 - active_mem][150 + step], '1, "CM entry");
    end
    ahb_check(addr_cm(reader, 50), 32'h0003_5050, '1, "CM entry");
    ahb_check(addr_cm(reader, 51), 32'h0003_5151, '1, "CM entry");
    for (int e = 0; e < SLICES; e++) begin
      ahb_check(addr_credit_init(e), e < present_slices ? 32'd32 : 32'd0, 32'h3F, "CREDIT_INIT");
      if (e < present_slices)
        ahb_check(addr_ring_cfg(e, 3), ring_cfg(96, 32, 1'b1), '1, "RING_CFG");
    end
    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Calendar A: slots 0 to 15 and 100 to 103; calendar B moves them
  function automatic logic [31:0] entry_a(int egress, int slot);
    if (slot < 16)
      return cal_entry((slot + egress) % present_slices, (5 * slot + egress) % 128);
    if (slot >= 100 && slot < 104)
      return cal_entry((slot + egress + 4) % present_slices, 64 + 8 * (slot - 100) + egress);
    return 32'h0;
  endfunction

  function automatic int move_slot(int slot);
    if (slot == 4)
      return 101;
    if (slot == 101)
      return (4 * 7 + 3) % 16;
    if (slot < 16)
      return (slot * 7 + 3) % 16;
    return slot;
  endfunction

  // Egresses of calendar B's special entries: the loser of bank 3 in slot 20
  // against egress 2, a bad parity in slot 21 and bank 9 in slot 22
  function automatic int conflict_egress();
    return present_or(6, present_slices - 1);
  endfunction

  function automatic int parity_egress();
    return present_or(7, present_slices - 2);
  endfunction

  function automatic int far_bank_egress();
    return present_or(5, 1);
  endfunction

  function automatic logic [31:0] entry_b(int egress, int slot);
    logic [31:0] bad;
    if (slot == 20 && egress == 2)
      return cal_entry(3, 10);
    if (slot == 20 && egress == conflict_egress())
      return cal_entry(3, 11);
    if (slot == 21 && egress == parity_egress()) begin
      bad = cal_entry(1, 12);
      bad[16] = ~bad[16];
      return bad;
    end
    if (slot == 22 && egress == far_bank_egress())
      return cal_entry(9, 13);
    for (int from = 0; from < 104; from++)
      if ((from < 16 || from >= 100) && move_slot(from) == slot)
        return entry_a(egress, from);
    return 32'h0;
  endfunction

  task automatic load_calendar(input bit second);
    for (int e = 0; e < present_slices; e++)
      for (int s = 0; s < 104; s++)
        if (second ? entry_b(e, s) != 0 || entry_a(e, s) != 0 : entry_a(e, s) != 0)
          ahb_post(addr_cm(e, s), second ? entry_b(e, s) : entry_a(e, s));
    ahb_idle_wait();
  endtask

  task automatic check_status(input bit tdm, input int memory);
    logic [31:0] value;
    ahb_read(ADDR_STATUS, value);
    if (value[0] != tdm || value[1] != memory[0])
      fail($sformatf("STATUS=0x%08h, expected TDM %0d and calendar %0d", value, tdm, memory));
    for (int b = 0; b < present_slices; b += 3) begin
      ahb_read(addr_slice(b, SLICE_STATUS), value);
      if (value[1] != tdm || value[2] != memory[0])
        fail($sformatf("SLICE_STATUS[%0d]=0x%08h, expected TDM %0d and calendar %0d", b, value, tdm, memory));
    end
  endtask

  task automatic test_swap();
    logic [31:0] value;
    int frame;
    int memory;
    int swap_frame;
    int id;
    logic [SLICES-1:0] conflicts;
    logic [SLICES-1:0] cal_errors;
    watchdog_limit = 28000;
    conflicts = SLICES'(1) << conflict_egress();
    cal_errors = (SLICES'(1) << parity_egress()) | (SLICES'(1) << far_bank_egress());
    power_up();
    setup_rings(32);
    setup_credits(32);
    for (int b = 0; b < present_slices; b++) begin
      for (int p = 0; p < 128; p++)
        tdm_plan[b][p] = p;
      tdm_send_on[b] = 1'b1;
    end
    set_cells(128);
    load_calendar(1'b0);
    ahb_read(ADDR_STATUS, value);
    memory = value[1];
    check_status(1'b0, memory);

    note("swap with TDM disabled");
    wait_position(8);
    ahb_write(ADDR_SWAP, 32'h1);
    ahb_check(ADDR_SWAP, 32'h1, 32'h1, "SWAP just after the request");
    wait_events();
    wait_position(40);
    ahb_check(ADDR_SWAP, 32'h0, 32'h1, "SWAP after the swap");
    memory = 1 - memory;
    check_status(1'b0, memory);
    wait_frame(frame_of(cycle) + 1);

    note("TDM enable");
    frame_control(ADDR_CTRL, 32'h1);
    wait_events();
    wait_position(40);
    check_status(1'b1, memory);
    wait_frame(frame_of(cycle) + 2);

    note("swap to calendar B with a connection-memory write behind it");
    load_calendar(1'b1);
    wait_position(8);
    ahb_write(ADDR_SWAP, 32'h1);
    swap_frame = frame_events[0].frame;
    ahb_start(addr_cm(3, 200), 1'b1, cal_entry(present_or(6, 2), 40), EXPECT_OKAY, 3'b010, id);
    ahb_wait(id);
    if (result_done[id % AHB_RESULTS] < t0_of(swap_frame) - 8)
      fail("connection-memory write done before the swap it waited for");
    memory = 1 - memory;
    ahb_check(addr_cm(3, 200), cal_entry(present_or(6, 2), 40), '1, "CM entry written behind the swap");
    wait_frame(swap_frame + 1);
    wait_position(100);
    ahb_check(ADDR_CONFLICT, 32'(exp_conflict), 32'hFF, "CONFLICT");
    ahb_check(ADDR_CAL_ERROR, 32'(exp_cal_error), 32'hFF, "CAL_ERROR");
    if (exp_conflict != conflicts || exp_cal_error != cal_errors)
      fail("bench: conflict and error entries not in calendar B");
    ahb_write(ADDR_CONFLICT, 32'hFF);
    ahb_write(ADDR_CAL_ERROR, 32'hFF);
    exp_conflict = '0;
    exp_cal_error = '0;
    if (cycle < t0_of(swap_frame + 2) + 16) begin
      ahb_check(ADDR_CONFLICT, 32'h0, 32'hFF, "CONFLICT after clearing");
      ahb_check(ADDR_CAL_ERROR, 32'h0, 32'hFF, "CAL_ERROR after clearing");
    end
    check_status(1'b1, memory);
    wait_frame(swap_frame + 3);
    wait_position(100);
    ahb_check(ADDR_CONFLICT, 32'(conflicts), 32'hFF, "CONFLICT set again");

    note("two swap requests in one frame");
    wait_position(8);
    ahb_write(ADDR_SWAP, 32'h1);
    ahb_write(ADDR_SWAP, 32'h1);
    swap_frame = frame_events[0].frame;
    wait_events();
    memory = 1 - memory;
    wait_frame(swap_frame + 1);
    wait_position(40);
    check_status(1'b1, memory);

    note("source of bank 2 slot 10 stops for one frame");
    wait_position(250);
    tdm_plan[2][10] = -1;
    wait_frame(frame_of(cycle) + 2);
    wait_position(250);
    tdm_plan[2][10] = 10;
    wait_frame(frame_of(cycle) + 1);

    note("slot written twice in one frame");
    wait_position(150);
    frame = frame_of(cycle);
    forced[1].push_back('{t0_of(frame) + 200, tdm_word(1, 33, frame, frame_parity(frame), epoch, 9)});
    wait_frame(frame + 2);

    note("TDM disable");
    frame_control(ADDR_CTRL, 32'h0);
    wait_events();
    wait_position(40);
    check_status(1'b0, memory);
    wait_frame(frame_of(cycle) + 1);
    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Rings that keep their cells while the others move. In a smaller build a
  // ring number with an odd count of ones holds, so that a clear sent to a
  // moving ring with one bit wrong lands on a held ring. The 8-slice build
  // keeps rings 1, 4 and 7 so that its runs stay as recorded.
  function automatic bit holds_cells(int egress);
    if (present_slices == SLICES)
      return egress % 3 == 1;
    return ^3'(egress);
  endfunction

  function automatic string ring_list(logic [SLICES-1:0] rings);
    string text;
    int left;
    text = "";
    left = $countones(rings);
    for (int e = 0; e < SLICES; e++)
      if (rings[e]) begin
        left--;
        text = {text, $sformatf("%0d", e), left > 1 ? ", " : left == 1 ? " and " : ""};
      end
    return text;
  endfunction

  // Reprogram a ring that holds cells. Egress drained gets no credit until
  // its rings are full, and its ring moves in the later steps.
  task automatic test_rings();
    logic [31:0] value;
    logic [SLICES-1:0] held;
    int drained;
    int upper;
    watchdog_limit = 40000;
    drained = present_or(5, 3);
    power_up();
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        ahb_post(addr_ring_cfg(b, e), ring_cfg(8 * e, 8, 1'b1));
    for (int e = 0; e < SLICES; e++)
      if (e != drained)
        ahb_post(addr_credit_init(e), 32'd32);
    ahb_idle_wait();

    // With no cell read in a slice, cells alternate halves until both are full
    note($sformatf("every ring x/%0d of 8 rows takes 16 of 20 cells with no credit", drained));
    set_cells(256, '1, SLICES'(1) << drained);
    for (int b = 0; b < present_slices; b++)
      cell_budget[b][drained] = 20;
    core_cycles(200);
    for (int b = 0; b < present_slices; b++) begin
      ahb_check(addr_ring_status(b, drained), 32'd16, 32'h8000_03FF,
                $sformatf("RING_STATUS %0d/%0d of a full ring", b, drained));
      ahb_check(addr_slice(b, DROP_FULL), 32'd4, 32'hFFFF, $sformatf("DROP_FULL[%0d] after filling ring %0d", b,
                                                                     drained));
    end
    ahb_check(addr_occupancy(3, drained), 32'd16, 32'h3FF, "OCCUPANCY of a full ring");
    set_cells(24, ~8'b0000_1000, ~(SLICES'(1) << drained));

    note($sformatf("base write to the busy ring 3/%0d", drained));
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(100, 4, 1'b1), EXPECT_ERROR);
    ahb_check(addr_ring_cfg(3, drained), ring_cfg(8 * drained, 8, 1'b1), 32'h8001_FFFF,
              "RING_CFG after a refused write");
    ring_quiet[3][drained] = 1'b1;
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(8 * drained, 8, 1'b0));
    ring_quiet[3][drained] = 1'b0;
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(100, 4, 1'b0), EXPECT_ERROR);
    ahb_check(addr_ring_cfg(3, drained), ring_cfg(8 * drained, 8, 1'b0), 32'h8001_FFFF,
              "RING_CFG of the disabled ring");

    note("cells for the disabled ring");
    cell_mask[3] = SLICES'(1) << drained;
    cell_budget[3][drained] = 2;
    cell_rate[3] = 256;
    core_cycles(40);
    ahb_check(addr_slice(3, DROP_DISABLED), 32'd2, 32'hFFFF, "DROP_DISABLED");
    ahb_check(addr_ring_status(3, drained), 32'd16, 32'h8000_03FF, "RING_STATUS of the disabled ring");

    note("credits drain the disabled ring");
    ahb_write(addr_credit_init(drained), 32'd32);
    core_cycles(400);
    if (delivered_to(drained) != 16 * present_slices)
      fail($sformatf("egress %0d delivered %0d of the %0d cells in its rings", drained, delivered_to(drained),
                     16 * present_slices));
    ahb_check(addr_ring_status(3, drained), 32'h8000_0000, 32'h8000_03FF, "RING_STATUS after draining");
    ahb_check(addr_occupancy(3, drained), 32'h0, 32'h3FF, "OCCUPANCY after draining");

    note("resize the drained ring");
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(200, 60, 1'b0), EXPECT_ERROR);
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(100, 4, 1'b0));
    ahb_check(addr_ring_cfg(3, drained), ring_cfg(100, 4, 1'b0), 32'h8001_FFFF, "RING_CFG after resizing");
    ahb_check(addr_occupancy(3, drained), 32'h0, 32'h3FF, "OCCUPANCY after resizing");
    ahb_write(addr_ring_cfg(3, drained), ring_cfg(100, 4, 1'b1));

    note("traffic through the resized ring");
    set_cells(96);
    core_cycles(1200);
    set_cells(0);
    drain_cells();
    check_accounting();
    check_rings_empty();

    // Rings 1, 4 and 7 hold cells while rings 0, 3, 5 and 6 move: a clear that
    // reaches a ring number with one bit wrong always lands on a held ring
    held = '0;
    for (int e = 0; e < present_slices; e++)
      held[e] = holds_cells(e);
    if (present_slices == SLICES)
      note("rings 0, 3, 5 and 6 of every slice move while rings 1, 4 and 7 hold cells");
    else
      note($sformatf("rings %s of every slice move while rings %s hold cells", ring_list(present_mask & ~held),
                     ring_list(held)));
    for (int e = 0; e < present_slices; e++)
      if (held[e])
        ahb_post(addr_credit_init(e), 32'd0);
    ahb_idle_wait();
    set_cells(256, '1, held);
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        if (held[e])
          cell_budget[b][e] = 3;
    core_cycles(60);
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        if (!held[e])
          ahb_post(addr_ring_cfg(b, e), (b == 3 && e == drained) ? ring_cfg(100, 4, 1'b0) : ring_cfg(8 * e, 8, 1'b0));
    ahb_idle_wait();
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        if (!held[e])
          ahb_post(addr_ring_cfg(b, e), ring_cfg(64 + 8 * e, 8, 1'b1));
    ahb_idle_wait();
    for (int b = 0; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        if (held[e])
          ahb_check(addr_occupancy(b, e), 32'd3, 32'h3FF, $sformatf("OCCUPANCY %0d/%0d after its neighbours moved", b,
                                                                    e));
    for (int e = 0; e < present_slices; e++)
      if (held[e])
        ahb_post(addr_credit_init(e), 32'd32);
    ahb_idle_wait();
    set_cells(0);
    drain_cells();
    check_accounting();

    upper = present_slices / 2;
    note($sformatf("rings of slices %0d to %0d disabled, moved and enabled while their cells arrive", upper,
                   present_slices - 1));
    set_cells(128);
    for (int b = upper; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        ahb_post(addr_ring_cfg(b, e), ring_cfg(held[e] ? 8 * e : 64 + 8 * e, 8, 1'b0));
    ahb_idle_wait();
    core_cycles(300);
    for (int b = upper; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        ahb_check(addr_ring_status(b, e), 32'h8000_0000, 32'h8000_03FF, "RING_STATUS of a disabled ring");
    for (int b = upper; b < present_slices; b++)
      for (int e = 0; e < present_slices; e++)
        ahb_post(addr_ring_cfg(b, e), ring_cfg(128 + 8 * e, 8, 1'b1));
    ahb_idle_wait();
    core_cycles(800);
    set_cells(0);
    drain_cells();
    check_accounting();
    check_rings_empty();
  endtask

  // Single cells and single credits, on egress single with one credit
  task automatic test_credits();
    int single;
    int second;
    watchdog_limit = present_slices == SLICES ? 14000 : 40000;
    single = present_or(4, present_slices - 1);
    second = present_or(6, present_slices - 1);
    power_up();
    check_absent_registers("after core reset", 1'b0);
    credit_delay = 8;
    setup_rings(8);
    for (int e = 0; e < SLICES; e++)
      ahb_post(addr_credit_init(e), e == single ? 32'd1 : 32'd32);
    ahb_idle_wait();
    ahb_check(addr_credit(single), 32'd1, 32'h3F, $sformatf("CREDIT[%0d] after CREDIT_INIT", single));
    check_absent_registers("after CREDIT_INIT writes", 1'b1);

    note("two banks, one credit");
    credit_hold[single] = 1'b1;
    set_cells(0);
    cell_mask[2] = SLICES'(1) << single;
    cell_mask[second] = SLICES'(1) << single;
    cell_budget[2][single] = 1;
    cell_budget[second][single] = 1;
    cell_rate[2] = 256;
    cell_rate[second] = 256;
    core_cycles(300);
    if (delivered_to(single) != 1)
      fail($sformatf("egress %0d sent %0d cells on one credit", single, delivered_to(single)));
    ahb_check(addr_credit(single), 32'd0, 32'h3F, $sformatf("CREDIT[%0d] with its credit spent", single));
    credit_hold[single] = 1'b0;
    core_cycles(200);
    if (delivered_to(single) != 2)
      fail($sformatf("egress %0d sent %0d of 2 cells", single, delivered_to(single)));
    ahb_check(addr_credit(single), 32'd1, 32'h3F, $sformatf("CREDIT[%0d] after the credits returned", single));

    note("bursts on one credit");
    set_cells(0);
    for (int b = 0; b < present_slices; b++) begin
      cell_mask[b] = SLICES'(1) << single;
      cell_budget[b][single] = 3;
      cell_rate[b] = 256;
    end
    core_cycles(800);
    if (delivered_to(single) != 2 + 3 * present_slices)
      fail($sformatf("egress %0d delivered %0d of %0d cells", single, delivered_to(single), 2 + 3 * present_slices));

    note("single cells through an idle ring");
    set_cells(0);
    cell_mask[3] = 8'b0000_0010;
    for (int n = 0; n < 12; n++) begin
      cell_budget[3][1] = 1;
      cell_rate[3] = 256;
      core_cycles(17 + n);
    end
    core_cycles(100);
    if (delivered[3][1] != 12)
      fail($sformatf("ring 3/1 delivered %0d of 12 single cells", delivered[3][1]));

    note("credit ceiling");
    set_cells(0);
    ahb_write(addr_credit_init(0), 32'd3);
    extra_pulses[0] = 5;
    core_cycles(40);
    ahb_check(addr_credit(0), 32'd3, 32'h3F, "CREDIT[0] after surplus pulses");
    credit_hold[0] = 1'b1;
    cell_mask[1] = 8'b0000_0001;
    cell_budget[1][0] = 6;
    cell_rate[1] = 256;
    core_cycles(200);
    if (delivered_to(0) != 3)
      fail($sformatf("egress 0 sent %0d cells on 3 credits", delivered_to(0)));
    ahb_check(addr_credit(0), 32'd0, 32'h3F, "CREDIT[0] with its credits spent");
    credit_hold[0] = 1'b0;
    core_cycles(200);
    if (delivered_to(0) != 6)
      fail($sformatf("egress 0 delivered %0d of 6 cells", delivered_to(0)));

    note("steady traffic on small credits");
    ahb_write(addr_credit_init(2), 32'd2);
    credit_delay = 3;
    set_cells(40);
    fork
      core_cycles(1500);
      begin
        core_cycles(200);
        check_absent_registers("while cells flow", 1'b1);
      end
    join
    set_cells(0);
    drain_cells();
    ahb_check(addr_credit_init(2), 32'd2, 32'h3F, "CREDIT_INIT[2]");
    for (int e = 0; e < SLICES; e++)
      ahb_check(addr_credit(e), 32'(credit_ceiling[e]), 32'h3F, $sformatf("CREDIT[%0d] when idle", e));
    check_accounting();
    check_absent_registers("after the cells", 1'b1);
  endtask

  // Arm one error in a source slice and send the word that takes it
  task automatic inject(input int source, input int egress, input int lane, input int bit_index,
                        input bit double_error, input bit as_cell, input int version);
    logic [31:0] setting;
    int seen;
    int frame;
    seen = ecc_seen;
    setting = 32'(bit_index << 4) | 32'(lane << 2) | 32'(double_error << 1) | 32'h1;
    ahb_write(addr_slice(source, ECC_INJECT), setting);
    ahb_check(addr_slice(source, ECC_INJECT), setting, 32'h7FF, "ECC_INJECT armed");
    ecc_armed[source] = 1'b1;
    ecc_lane[source] = lane;
    ecc_bit[source] = bit_index;
    ecc_double[source] = double_error;
    if (as_cell) begin
      forced[source].push_back('{cycle + 4, cell_word(source, egress, sent_seq[source][egress], epoch)});
    end else begin
      wait_position(60);
      frame = frame_of(cycle);
      forced[source].push_back('{cycle + 4, tdm_word(source, 10, frame, frame_parity(frame), epoch, version)});
    end
    while (ecc_seen == seen)
      @(negedge clk_core);
    ahb_check(addr_slice(source, ECC_INJECT), 32'h0, 32'h1, "ECC_INJECT after the word");
  endtask

  task automatic check_ecc_counters();
    for (int e = 0; e < present_slices; e++) begin
      ahb_check(addr_slice(e, ECC_CORRECTED), 32'(exp_corrected[e]), 32'hFFFF, $sformatf("ECC_CORRECTED[%0d]", e));
      ahb_check(addr_slice(e, ECC_UNCORRECT), 32'(exp_uncorrect[e]), 32'hFFFF, $sformatf("ECC_UNCORRECT[%0d]", e));
    end
  endtask

  task automatic test_ecc();
    longint delivered_before;
    int bank;
    watchdog_limit = 24000;
    bank = present_or(5, present_slices - 1);
    power_up();
    setup_rings(8);
    setup_credits(32);
    ahb_write(addr_cm(1, 10), cal_entry(bank, 10));
    swap_and_enable();
    note($sformatf("single and double errors on the TDM word of bank %0d slot 10", bank));
    inject(bank, 1, 0, 5, 1'b0, 1'b0, 1);
    inject(bank, 1, 2, 70, 1'b0, 1'b0, 3);
    inject(bank, 1, 1, 20, 1'b1, 1'b0, 4);
    inject(bank, 1, 3, 63, 1'b1, 1'b0, 6);
    check_ecc_counters();

    note("errors in cells of every lane at every egress");
    for (int e = 0; e < present_slices; e++) begin
      for (int lane = 0; lane < 4; lane++) begin
        inject((e + lane + 1) % present_slices, e, lane, 64 + (e + 2 * lane) % 8, 1'b0, 1'b1, 0);
        inject((e + 2 * lane + 3) % present_slices, e, lane, (13 * e + 17 * lane) % 64, 1'b0, 1'b1, 0);
      end
      inject((e + 5) % present_slices, e, e % 4, 71 - e, 1'b1, 1'b1, 0);
    end
    inject(bank, 2, 3, 63, 1'b0, 1'b1, 0);
    inject(bank, 2, 2, 71, 1'b1, 1'b1, 0);
    inject(bank, 2, 0, 64, 1'b1, 1'b1, 0);
    check_ecc_counters();

    note("counters clear on write");
    ahb_write(addr_slice(1, ECC_CORRECTED), 32'h0);
    ahb_write(addr_slice(2, ECC_UNCORRECT), 32'h0);
    ahb_check(addr_slice(1, ECC_CORRECTED), 32'h0, 32'hFFFF, "ECC_CORRECTED after a write");
    ahb_check(addr_slice(2, ECC_UNCORRECT), 32'h0, 32'hFFFF, "ECC_UNCORRECT after a write");
    exp_corrected[1] = 0;
    exp_uncorrect[2] = 0;

    note("bit position beyond the codeword");
    delivered_before = delivered[bank][2];
    ahb_write(addr_slice(bank, ECC_INJECT), 32'(100 << 4) | 32'h3);
    forced[bank].push_back('{cycle + 4, cell_word(bank, 2, sent_seq[bank][2], epoch)});
    while (delivered[bank][2] == delivered_before)
      @(negedge clk_core);
    ahb_check(addr_slice(bank, ECC_INJECT), 32'h0, 32'h1, "ECC_INJECT after a word with no bit to flip");
    ahb_check(addr_slice(2, ECC_CORRECTED), 32'(exp_corrected[2]), 32'hFFFF,
              "ECC_CORRECTED after a word with no bit to flip");
    ahb_check(addr_slice(2, ECC_UNCORRECT), 32'(exp_uncorrect[2]), 32'hFFFF,
              "ECC_UNCORRECT after a word with no bit to flip");
    note("traffic after the errors");
    set_cells(64);
    core_cycles(800);
    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Saturated cells with every slot free, small rings. The ring of slice 0
  // for the last egress stays disabled. In a smaller build the rings of the
  // absent egresses are set up and enabled as well, and the cells sent to
  // them must still count as cells for a missing egress.
  task automatic test_collide();
    int base;
    int size;
    logic [31:0] setting [SLICES][SLICES];
    watchdog_limit = 14000;
    power_up();
    credit_delay = 4;
    for (int b = 0; b < present_slices; b++) begin
      base = 0;
      for (int e = 0; e < SLICES; e++) begin
        size = (e % 2 == 0) ? 2 : 12;
        setting[b][e] = ring_cfg(base, size, !(b == 0 && e == present_slices - 1));
        ahb_post(addr_ring_cfg(b, e), setting[b][e]);
        base += size;
      end
    end
    ahb_idle_wait();
    if (present_slices < SLICES) begin
      note("rings of the absent egresses enabled");
      for (int b = 0; b < present_slices; b++)
        for (int e = present_slices; e < SLICES; e++)
          ahb_check(addr_ring_cfg(b, e), setting[b][e], '1, $sformatf("RING_CFG %0d/%0d of an absent egress", b, e));
    end
    setup_credits(32);
    note("cells in every cycle from every ingress");
    set_cells(256);
    for (int b = 0; b < SLICES; b++)
      bad_egress_rate[b] = 6;
    measure_from = cycle + 100;
    measure_to = cycle + 1636;
    core_cycles(1640);
    note($sformatf("%0d cells left the egresses in %0d cycles", measure_cells, measure_to - measure_from));
    if (measure_cells < (measure_to - measure_from) * 6 * present_slices / SLICES)
      fail($sformatf("egresses below %0d cells a cycle with every slot free", 6 * present_slices / SLICES));
    set_cells(0);
    drain_cells();
    check_accounting();
    check_bad_egresses();
    check_rings_empty();
  endtask

  // Every egress number from the first absent one to 15 must have been drawn
  task automatic check_bad_egresses();
    if (present_slices == SLICES)
      return;
    for (int e = present_slices; e < 2 * SLICES; e++)
      if (!bad_egress_sent[e])
        fail($sformatf("bench: no cell for egress %0d was sent", e));
    note($sformatf("cells for egresses %0d to 15 sent and counted in DROP_EGRESS", present_slices));
  endtask

  // Egress slot 0 from source slot 255 and slot 255 from source slot 0
  task automatic test_page_edge();
    int frame;
    int early;
    int rewritten;
    watchdog_limit = 12000;
    power_up();
    setup_rings(32);
    setup_credits(32);
    for (int e = 0; e < present_slices; e++) begin
      ahb_post(addr_cm(e, 0), cal_entry((e + 1) % present_slices, 255));
      ahb_post(addr_cm(e, 255), cal_entry((e + 2) % present_slices, 0));
      ahb_post(addr_cm(e, 1), cal_entry((e + 3) % present_slices, 1));
      ahb_post(addr_cm(e, 2), cal_entry((e + 4) % present_slices, 2));
      ahb_post(addr_cm(e, 128), cal_entry((e + 5) % present_slices, 128));
    end
    ahb_idle_wait();
    for (int b = 0; b < present_slices; b++) begin
      tdm_plan[b][255] = 255;
      tdm_plan[b][0] = 0;
      tdm_plan[b][128] = 128;
      tdm_send_on[b] = 1'b1;
    end
    set_cells(128);
    swap_and_enable();
    wait_frame(frame_of(cycle) + 2);

    note("late word in the first cycle of a frame, early word in the last");
    wait_position(100);
    frame = frame_of(cycle) + 1;
    early = 4 % present_slices;
    rewritten = 5 % present_slices;
    forced[3].push_back('{t0_of(frame), tdm_word(3, 0, frame - 1, frame_parity(frame - 1), epoch, 2)});
    forced[early].push_back('{t0_of(frame) + 255, tdm_word(early, 255, frame + 1, frame_parity(frame + 1), epoch, 2)});
    forced[rewritten].push_back('{t0_of(frame) + 200, tdm_word(rewritten, 128, frame, frame_parity(frame), epoch, 3)});
    forced[rewritten].push_back('{t0_of(frame) + 201, tdm_word(rewritten, 1, frame, frame_parity(frame), epoch, 3)});
    forced[2].push_back('{t0_of(frame) + 1, tdm_word(2, 2, frame + 1, frame_parity(frame + 1), epoch, 3)});
    wait_frame(frame + 2);

    note($sformatf("framer of slice %0d one frame out of step", 6 % present_slices));
    wait_position(100);
    tdm_parity_flip[6 % present_slices] = 1'b1;
    wait_frame(frame_of(cycle) + 1);
    wait_position(100);
    tdm_parity_flip[6 % present_slices] = 1'b0;
    wait_frame(frame_of(cycle) + 2);
    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Unmapped addresses, illegal transfers and read-only registers
  task automatic test_unmapped();
    logic [31:0] holes [$];
    logic [31:0] value;
    int ids [$];
    int id;
    int last;
    int offsets [$];
    watchdog_limit = present_slices == SLICES ? 10000 : 20000;
    last = present_slices - 1;
    power_up();
    ahb_check(ADDR_AHB_STATUS, 32'h1, 32'h1, "AHB_STATUS");
    holes = '{32'h0000_0008, 32'h0000_000C, 32'h0000_0100, 32'h0000_0FFC, 32'h0000_1014, 32'h0000_1018,
              32'h0000_101C, 32'h0000_1060, 32'h0000_107C, 32'h0000_10FC, 32'h0000_1200, 32'h0000_1FFC,
              32'h0000_2000, 32'h0000_8000, 32'h0000_FFFC, 32'h0001_0004, 32'h0001_000C, 32'h0001_0028,
              32'h0001_003C, 32'h0001_0080, 32'h0001_03FC, 32'h0001_0800, 32'h0001_0FFC, 32'h0001_7004,
              32'h0001_7800, 32'h0001_8000, 32'h0001_8008, 32'h0001_8400, 32'h0001_F000, 32'h0001_F7FC,
              32'h0002_0000, 32'h0002_0400, 32'h0010_1000, 32'h8000_0000, 32'hFFFF_FFFC};

    // Registers and connection memories of the absent slices
    offsets = '{'h000, 'h008, 'h010, 'h014, 'h018, 'h01C, 'h020, 'h024, 'h040, 'h05C, 'h060, 'h07C, 'h400, 'h404,
                'h600, 'h7FC};
    for (int b = present_slices; b < SLICES; b++)
      foreach (offsets[i])
        holes.push_back(addr_slice(b, offsets[i]));
    note($sformatf("%0d unmapped addresses", holes.size()));
    foreach (holes[i]) begin
      ahb_start(holes[i], 1'b0, 32'h0, EXPECT_ERROR_AT_ONCE, 3'b010, id);
      ahb_start(holes[i], 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR_AT_ONCE, 3'b010, id);
    end
    ahb_idle_wait();

    // Check that no refused write reached a present slice
    if (present_slices < SLICES) begin
      note($sformatf("windows of slices %0d to 7 unmapped; present slices unchanged", present_slices));
      for (int b = 0; b < present_slices; b++)
        foreach (offsets[i])
          if (offsets[i] == 'h008 || offsets[i] == 'h040 || offsets[i] == 'h05C || offsets[i] >= 'h400)
            ahb_check(addr_slice(b, offsets[i]), 32'h0, '1, $sformatf("slice %0d register 0x%03h after writes to absent slices",
                                                                     b, offsets[i]));
    end

    note("illegal sizes and alignment");
    ahb_start(ADDR_CTRL, 1'b0, 32'h0, EXPECT_ERROR_AT_ONCE, 3'b000, id);
    ahb_start(ADDR_CTRL, 1'b1, 32'h1, EXPECT_ERROR_AT_ONCE, 3'b001, id);
    ahb_start(addr_cm(2, 7), 1'b1, 32'h1, EXPECT_ERROR_AT_ONCE, 3'b011, id);
    ahb_start(ADDR_AHB_ID, 1'b0, 32'h0, EXPECT_ERROR_AT_ONCE, 3'b000, id);
    ahb_start(ADDR_CTRL + 1, 1'b1, 32'h1, EXPECT_ERROR_AT_ONCE, 3'b010, id);
    ahb_start(addr_cm(2, 7) + 2, 1'b1, 32'h1, EXPECT_ERROR_AT_ONCE, 3'b010, id);
    ahb_idle_wait();
    ahb_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL after refused writes");
    ahb_check(addr_cm(2, 7), 32'h0, '1, "CM entry after refused writes");

    note("mapped transfers back to back with refused ones");
    ahb_start(addr_cm(present_or(6, last), 255), 1'b1, 32'hFFFF_FFFF, EXPECT_OKAY, 3'b010, id);
    ahb_start(32'h0001_8400, 1'b1, 32'h1, EXPECT_ERROR_AT_ONCE, 3'b010, id);
    ahb_start(addr_cm(present_or(6, last), 0), 1'b1, 32'h1234_5678, EXPECT_OKAY, 3'b010, id);
    ahb_start(32'h0000_1014, 1'b0, 32'h0, EXPECT_ERROR_AT_ONCE, 3'b010, id);
    ahb_start(addr_cm(present_or(6, last), 255), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, id);
    ahb_wait(id);
    if (result_rdata[id % AHB_RESULTS] !== 32'hFFFF_FFFF)
      fail($sformatf("CM entry read back 0x%08h", result_rdata[id % AHB_RESULTS]));
    ahb_check(addr_cm(present_or(6, last), 0), 32'h1234_5678, '1, "CM entry");

    note("read-only registers ignore writes");
    ahb_write(ADDR_AHB_STATUS, 32'h0);
    ahb_write(ADDR_AHB_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'h3);
    ahb_write(addr_credit(0), 32'h3F);
    ahb_write(addr_occupancy(last, last), 32'h3FF);
    ahb_write(addr_slice(0, SLICE_STATUS), 32'h0);
    ahb_write(addr_ring_status(last, 0), 32'h0);
    ahb_check(ADDR_AHB_STATUS, 32'h1, 32'h1, "AHB_STATUS after a write");
    ahb_check(ADDR_AHB_ID, ahb_id_value(present_slices), '1, "AHB_ID after a write");
    ahb_check(ADDR_STATUS, 32'h0, 32'h3 & ~32'h2, "STATUS after a write");
    ahb_check(addr_credit(0), 32'h0, 32'h3F, "CREDIT after a write");
    ahb_check(addr_occupancy(last, last), 32'h0, 32'h3FF, "OCCUPANCY after a write");
    ahb_check(addr_slice(0, SLICE_STATUS), 32'h1, 32'h3, "SLICE_STATUS after a write");
    ahb_check(addr_ring_status(last, 0), 32'h8000_0000, 32'h8000_03FF, "RING_STATUS after a write");

    note("read-write registers");
    ahb_write(addr_credit_init(3), 32'hFFFF_FFFF);
    ahb_check(addr_credit_init(3), 32'h3F, 32'h3F, "CREDIT_INIT");
    ahb_write(addr_ring_cfg(1, 2), ring_cfg(10, 5, 1'b0));
    ahb_check(addr_ring_cfg(1, 2), ring_cfg(10, 5, 1'b0), 32'h8001_FFFF, "RING_CFG");
    ahb_write(addr_ring_cfg(last, last), ring_cfg(0, 256, 1'b0));
    ahb_check(addr_ring_cfg(last, last), ring_cfg(0, 256, 1'b0), 32'h8001_FFFF, "RING_CFG of 256 rows");
    ahb_write(addr_ring_cfg(last, last - 1), ring_cfg(1, 256, 1'b0), EXPECT_ERROR);
    for (int b = 0; b < present_slices; b++) begin
      ahb_write(addr_ring_cfg(b, (b + 3) % present_slices), ring_cfg(200, 57, 1'b0), EXPECT_ERROR);
      ahb_check(addr_ring_cfg(b, (b + 3) % present_slices), 32'h0, '1, "RING_CFG after a refused write");
    end
    ahb_write(addr_slice(0, ECC_INJECT), 32'h7FE);
    ahb_check(addr_slice(0, ECC_INJECT), 32'h7FE, 32'h7FF, "ECC_INJECT");
    ahb_write(addr_slice(0, ECC_INJECT), 32'h0);
    for (int b = 0; b < present_slices; b++)
      ahb_check(addr_slice(b, DROP_LATE), 32'h0, 32'hFFFF, "DROP_LATE");

    // A CTRL write must stay clear of a frame marker. A smaller build waits
    // for the start of a frame, and the 8-slice build keeps its recorded timing.
    if (present_slices == SLICES)
      ahb_write(ADDR_CTRL, 32'h0);
    else
      frame_control(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL");

    // The rings of absent egresses keep their reset value, disabled
    note("cells for missing egresses");
    setup_rings(16);
    setup_credits(32);
    set_cells(64);
    for (int b = 0; b < SLICES; b++)
      bad_egress_rate[b] = 40;
    core_cycles(600);
    set_cells(0);
    drain_cells();
    check_accounting();
    check_bad_egresses();
    for (int b = 0; b < present_slices; b += last) begin
      ahb_write(addr_slice(b, DROP_EGRESS), 32'h0);
      exp_drop_egress[b] = 0;
      ahb_check(addr_slice(b, DROP_EGRESS), 32'h0, 32'hFFFF, "DROP_EGRESS after a write");
    end
  endtask

  // Backlogged rings into egress 0 through the free slots of a half-TDM calendar.
  // Every slot sees each starting diagonal once in eight frames, so each ring
  // wins exactly the slots that start on the diagonals up to its own.
  task automatic fairness_window(input logic [SLICES-1:0] banks);
    longint total;
    longint share;
    longint expected;
    int diagonal;
    int previous;
    for (int b = 0; b < SLICES; b++)
      for (int e = 0; e < SLICES; e++)
        window_flow[b][e] = 0;
    set_cells(256, banks, 8'b0000_0001);
    measure_from = t0_of(frame_of(cycle) + 3) + TDM_LATENCY;
    measure_to = measure_from + 8 * SLOTS;
    while (cycle < measure_to)
      @(negedge clk_core);
    total = 0;
    for (int b = 0; b < SLICES; b++)
      total += window_flow[b][0];
    if (total < 8 * 128 - 2)
      fail($sformatf("egress 0 filled %0d of %0d free slots with backlogged rings", total, 8 * 128));
    for (int b = 0; b < SLICES; b++)
      if (banks[b]) begin
        diagonal = (SLICES - b) % SLICES;
        previous = diagonal;
        do
          previous = (previous + SLICES - 1) % SLICES;
        while (!banks[(SLICES - previous) % SLICES]);
        share = (diagonal - previous + SLICES) % SLICES;
        if (share == 0)
          share = SLICES;
        expected = 128 * share;
        note($sformatf("egress 0 took %0d cells from bank %0d in 8 frames, %0d expected", window_flow[b][0], b,
                       expected));
        if (window_flow[b][0] < expected - 2 || window_flow[b][0] > expected + 2)
          fail($sformatf("bank %0d had %0d of the free slots of egress 0, %0d by the diagonal rule", b,
                         window_flow[b][0], expected));
      end
  endtask

  task automatic test_fairness();
    int last;
    int other;
    watchdog_limit = 40000;
    last = present_slices - 1;
    other = present_or(6, 1);
    power_up();
    setup_rings(16);
    setup_credits(32);
    plan_latin(SLOTS);
    load_latin(SLOTS, 8'b0000_0001);

    // Free entries that name banks must leave those banks free for cells
    for (int t = 0; t < SLOTS; t += 2) begin
      ahb_post(addr_cm(3, t), free_entry((t / 2) % SLICES, t));
      ahb_post(addr_cm(other, t), free_entry((t / 2 + 3) % SLICES, t));
    end

    // In a smaller build, every fourth slot of egress 0 is a connected entry
    // naming a missing bank. It sets CAL_ERROR and leaves the slot free for
    // cells, so the shares below count it like the other free slots. The
    // odd slots of the other egress name only the banks up to 7, so that
    // its CAL_ERROR bit comes from those alone.
    if (present_slices < SLICES) begin
      note($sformatf("egress 0 names banks %0d to 15 in every fourth slot, egress %0d banks %0d to 7", present_slices,
                     other, present_slices));
      for (int t = 0; t < SLOTS; t += 4) begin
        ahb_post(addr_cm(0, t), cal_entry(present_slices + (t / 4) % (2 * SLICES - present_slices), t));
        ahb_post(addr_cm(other, t + 1), cal_entry(present_slices + (t / 4) % (SLICES - present_slices), t));
      end
    end
    ahb_idle_wait();
    swap_and_enable();
    note("banks 0 and 1 send every free cycle to egress 0");
    fairness_window(8'b0000_0011);
    note($sformatf("banks 0 and %0d send every free cycle to egress 0", last));
    fairness_window(8'b0000_0001 | (SLICES'(1) << last));
    note("every bank sends every free cycle to egress 0");
    fairness_window(present_mask);
    set_cells(0);
    drain_cells();
    check_accounting();
    if (exp_cal_error != (present_slices < SLICES ? 8'h01 | (SLICES'(1) << other) : 8'h00))
      fail("bench: calendar errors not in the model");
    ahb_check(ADDR_CONFLICT, 32'(exp_conflict), 32'hFF, "CONFLICT");
    ahb_check(ADDR_CAL_ERROR, 32'(exp_cal_error), 32'hFF, "CAL_ERROR with free entries that name a bank");
  endtask

  // Run egress e at one cell in every slot, with each credit returned in the
  // cycle after its cell leaves
  task automatic credit_full_rate(input int egress);
    longint start_count;
    credit_hold[egress] = 1'b0;
    ahb_write(addr_credit_init(egress), 32'd63);
    core_cycles(200);
    start_count = delivered_to(egress);
    core_cycles(100);
    if (delivered_to(egress) - start_count < 100)
      fail($sformatf("bench: egress %0d took %0d cells in 100 cycles, not one in every slot", egress,
                     delivered_to(egress) - start_count));
  endtask

  // Write CREDIT_INIT, read CREDIT straight behind it, and return the value
  // read and the cycle of the write's OKAY
  task automatic credit_rewrite(input int egress, input int value, output logic [31:0] count,
                                output longint okay_cycle);
    int write_id;
    int read_id;
    ahb_start(addr_credit_init(egress), 1'b1, 32'(value), EXPECT_OKAY, 3'b010, write_id);
    ahb_start(addr_credit(egress), 1'b0, 32'h0, EXPECT_OKAY, 3'b010, read_id);
    ahb_wait(read_id);
    okay_cycle = result_done[write_id % AHB_RESULTS];
    count = result_rdata[read_id % AHB_RESULTS];
    if (count[5:0] > 6'(value))
      fail($sformatf("CREDIT[%0d] reads %0d right after CREDIT_INIT[%0d] = %0d", egress, count[5:0], egress,
                     value));
  endtask

  // Stop the credit pulses of a busy egress and write a small CREDIT_INIT.
  // The pulses stop a few cycles before the write, so that none is still on
  // its way to the counter when the write lands.
  task automatic credit_rewrite_held(input int egress, input int value);
    logic [31:0] count;
    longint okay_cycle;
    int lead;
    int late;
    credit_full_rate(egress);
    lead = $urandom_range(10, 40);
    credit_hold[egress] = 1'b1;
    core_cycles(lead);
    arrival_cycle[egress].delete();
    credit_rewrite(egress, value, count, okay_cycle);
    core_cycles(300);
    late = 0;
    for (int i = 0; i < arrival_cycle[egress].size(); i++)
      if (arrival_cycle[egress][i] > okay_cycle)
        late++;
    note($sformatf("CREDIT_INIT[%0d] = %0d, %0d cycles after the last pulse: CREDIT read %0d, %0d cells after the OKAY",
                   egress, value, lead, count[5:0], late));
    if (late > value + 2)
      fail($sformatf("egress %0d sent %0d cells after CREDIT_INIT[%0d] = %0d with no credit returned, at most %0d allowed",
                     egress, late, egress, value, value + 2));
    ahb_check(addr_credit(egress), 32'h0, 32'h3F, $sformatf("CREDIT[%0d] once its %0d credits are spent", egress,
                                                              value));
    ahb_check(addr_credit_init(egress), 32'(value), 32'h3F, $sformatf("CREDIT_INIT[%0d]", egress));
  endtask

  // Rewrite CREDIT_INIT between 8 and 1 while every credit returns
  task automatic credit_rewrite_flowing(input int egress, input int writes);
    logic [31:0] count;
    longint okay_cycle;
    int highest;
    credit_full_rate(egress);
    highest = 0;
    for (int n = 0; n < writes; n++) begin
      core_cycles($urandom_range(0, 40));
      credit_rewrite(egress, n % 2 == 0 ? 8 : 1, count, okay_cycle);
      if (n % 2 == 1 && int'(count[5:0]) > highest)
        highest = int'(count[5:0]);
    end
    note($sformatf("%0d writes of CREDIT_INIT[%0d], CREDIT read at most %0d after a write of 1", writes, egress,
                   highest));
    credit_full_rate(egress);
  endtask

  task automatic test_credit_rewrite();
    int source;
    int egress;
    watchdog_limit = 20000;
    power_up();
    source = $urandom_range(0, present_slices - 1);
    egress = $urandom_range(0, present_slices - 1);
    note($sformatf("ring %0d/%0d of 256 rows, a cell offered in every cycle", source, egress));
    credit_delay = 1;
    credit_unchecked[egress] = 1'b1;
    ahb_write(addr_ring_cfg(source, egress), ring_cfg(0, 256, 1'b1));
    set_cells(256, 8'(1 << source), 8'(1 << egress));
    core_cycles(100);

    note("CREDIT_INIT of 1 and 0 with the credit pulses held low");
    credit_rewrite_held(egress, 1);
    credit_rewrite_held(egress, 0);
    credit_rewrite_held(egress, 1);
    credit_rewrite_held(egress, 0);

    note("CREDIT_INIT alternating between 8 and 1 while credits return");
    credit_rewrite_flowing(egress, 24);

    set_cells(0);
    drain_cells();
    ahb_check(addr_credit(egress), 32'd63, 32'h3F, $sformatf("CREDIT[%0d] when idle", egress));
    check_accounting();
    check_rings_empty();
  endtask

  // Pulse rst_ahb_n low for a time in ns
  task automatic ahb_reset_pulse(input real length);
    rst_ahb_n = 1'b0;
    #(length);
    rst_ahb_n = 1'b1;
  endtask

  // Cut a connection-memory write that waits for a swap, then cut the
  // CREDIT_INIT write that follows it
  task automatic reset_during_swap_wait(input int slice, input int entry, input int delay, input real length,
                                        input int egress, input logic [31:0] value, input int cut);
    logic [31:0] entry_value;
    logic [31:0] data;
    int swap_frame;
    longint switch_cycle;
    longint ready_cycle;
    int memory_id;
    int credit_id;
    entry_value = cal_entry((slice + entry) % present_slices, entry);
    wait_position(8);
    ahb_write(ADDR_SWAP, 32'h1);
    swap_frame = frame_events[0].frame;
    switch_cycle = t0_of(swap_frame) - 8;
    ahb_start(addr_cm(slice, entry), 1'b1, entry_value, EXPECT_ANY, 3'b010, memory_id);
    while (!(data_valid && data_request.id == memory_id))
      @(negedge clk_core);
    core_cycles(delay);
    #(0.1 * $urandom_range(0, 6));
    note($sformatf("AHB reset of %.2f ns %0d cycles into CM[%0d] of slice %0d, %0d cycles before the switch",
                   length, delay, entry, slice, switch_cycle - cycle));
    ahb_reset_pulse(length);

    // Queue the next write, which starts once HREADY is high
    ahb_start(addr_credit_init(egress), 1'b1, value, EXPECT_ANY, 3'b010, credit_id);
    ready_cycle = -1;
    while (ready_cycle < 0 && cycle < switch_cycle + 2000) begin
      @(negedge clk_core);
      if (ahb_hreadyout)
        ready_cycle = cycle;
    end
    if (ready_cycle < 0)
      fail("ahb_hreadyout still low 2000 cycles after the swap");
    else if (ready_cycle <= switch_cycle)
      fail($sformatf("ahb_hreadyout high %0d cycles before the switch, with the cut write still waiting for it",
                     switch_cycle - ready_cycle + 1));
    else
      note($sformatf("ahb_hreadyout high %0d cycles after the switch", ready_cycle - switch_cycle));
    ahb_wait(memory_id);

    // Cut the CREDIT_INIT write a number of cycles after its address phase starts
    while (result_start_core[credit_id % AHB_RESULTS] < 0)
      @(negedge clk_core);
    while (cycle < result_start_core[credit_id % AHB_RESULTS] + cut)
      @(negedge clk_core);
    if (data_valid && data_request.id == credit_id)
      note($sformatf("AHB reset %0d cycles into CREDIT_INIT[%0d] = %0d, in its data phase", cut, egress, value));
    else
      note($sformatf("AHB reset %0d cycles after CREDIT_INIT[%0d] = %0d started, out of its data phase", cut, egress,
                     value));
    ahb_reset_pulse(0.5 + 0.25 * $urandom_range(0, 10));
    ahb_wait(credit_id);
    core_cycles(400);
    ahb_check(addr_credit_init(egress), value, 32'h3F, $sformatf("CREDIT_INIT[%0d] after an AHB reset cut its write",
                                                                 egress));
    ahb_read(addr_cm(slice, entry), data);
    if (data !== entry_value)
      fail($sformatf("CM[%0d] of slice %0d reads 0x%08h after an AHB reset cut its write, expected 0x%08h", entry,
                     slice, data, entry_value));
    cm[slice][1 - active_mem][entry] = data;
  endtask

  // Cut a CREDIT_INIT write in the middle of its first data phase cycle,
  // with the handshake idle
  task automatic reset_in_first_data_cycle(input int egress, input logic [31:0] value, input real length);
    int id;
    ahb_idle_wait();
    core_cycles(60);
    ahb_start(addr_credit_init(egress), 1'b1, value, EXPECT_ANY, 3'b010, id);
    do
      @(address_started);
    while (address_request.id != id);

    // The address phase is taken on the rising edge 1 ns after the master
    // drives it. The reset falls 1.1 ns after that edge, just after the
    // master has driven HWDATA at the falling edge.
    #2.1;
    if (!(data_valid && data_request.id == id))
      fail("bench: CREDIT_INIT write not in its data phase when the AHB reset falls");
    ahb_reset_pulse(length);
    ahb_wait(id);
    ahb_check(addr_credit_init(egress), value, 32'h3F, $sformatf(
              "CREDIT_INIT[%0d] after an AHB reset of %.2f ns in the first data phase cycle of its write", egress,
              length));
  endtask

  task automatic test_ahb_reset_cut();
    int egress;
    watchdog_limit = 16000;
    power_up();
    ready_after_reset = 1'b1;
    egress = present_or(6, present_slices - 1);
    setup_rings(32);
    setup_credits(32);
    set_cells(64, '1, ~8'(1 << egress));

    note("AHB resets while a connection-memory write waits for a swap");
    reset_during_swap_wait(3, 17, 10 + $urandom_range(0, 3), 0.5, egress, 32'd11, 20);
    reset_during_swap_wait(present_or(5, 1), 200, 25 + $urandom_range(0, 3), 1.75, egress, 32'd45, 12);
    reset_during_swap_wait(0, 255, 40 - $urandom_range(0, 3), 3.0, egress, 32'd7, 6);

    note("AHB resets in the first data phase cycle of a write, the handshake idle");
    for (int n = 0; n < 7; n++)
      reset_in_first_data_cycle(egress, 32'(1 + (9 * n + 20) % 63), 0.5 + 0.5 * n);

    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Arm ECC_INJECT with a bit position past the codeword and send one cell
  task automatic inject_outside(input int source, input int egress, input int lane, input int position,
                                input bit double_error);
    logic [31:0] setting;
    logic [31:0] corrected;
    logic [31:0] uncorrect;
    logic [31:0] value;
    longint start_count;
    longint start;
    string what;
    what = $sformatf("%s error at bit %0d of lane %0d", double_error ? "double" : "single", position, lane);
    setting = 32'(position << 4) | 32'(lane << 2) | 32'(double_error << 1) | 32'h1;
    ahb_read(addr_slice(egress, ECC_CORRECTED), corrected);
    ahb_read(addr_slice(egress, ECC_UNCORRECT), uncorrect);
    ahb_write(addr_slice(source, ECC_INJECT), setting);
    ahb_check(addr_slice(source, ECC_INJECT), setting, 32'h7FF, "ECC_INJECT armed");
    start_count = delivered[source][egress];
    forced[source].push_back('{cycle + 4, cell_word(source, egress, sent_seq[source][egress], epoch)});
    start = cycle;
    while (delivered[source][egress] == start_count) begin
      @(negedge clk_core);
      if (cycle - start > DELIVERY_BOUND) begin
        fail($sformatf("cell %0d->%0d with a %s not delivered", source, egress, what));
        return;
      end
    end
    ahb_check(addr_slice(source, ECC_INJECT), 32'h0, 32'h1, $sformatf("ECC_INJECT after a %s", what));

    // Compare the counters with their values before the cell, and follow
    // them after a miss so that one miss is reported once
    ahb_read(addr_slice(egress, ECC_CORRECTED), value);
    if (value[15:0] != corrected[15:0]) begin
      fail($sformatf("ECC_CORRECTED[%0d] went from %0d to %0d on a cell from slice %0d with a %s", egress,
                     corrected[15:0], value[15:0], source, what));
      exp_corrected[egress] = longint'(value[15:0]);
    end
    ahb_read(addr_slice(egress, ECC_UNCORRECT), value);
    if (value[15:0] != uncorrect[15:0]) begin
      fail($sformatf("ECC_UNCORRECT[%0d] went from %0d to %0d on a cell from slice %0d with a %s", egress,
                     uncorrect[15:0], value[15:0], source, what));
      exp_uncorrect[egress] = longint'(value[15:0]);
    end
  endtask

  task automatic test_ecc_position();
    int cases [13][3];
    watchdog_limit = 12000;
    power_up();
    setup_rings(8);
    setup_credits(32);

    note("ECC_INJECT = 0x000007FF: double error at bit 127 of lane 3");
    inject_outside(2, 5 % present_slices, 3, 127, 1'b1);

    // Lane, bit position and double for each further cell
    cases = '{'{0, 72, 0}, '{1, 72, 1}, '{2, 73, 0}, '{3, 79, 1}, '{0, 80, 1}, '{1, 95, 0}, '{2, 100, 1},
              '{3, 111, 0}, '{0, 120, 1}, '{1, 126, 1}, '{2, 126, 0}, '{1, 127, 0}, '{0, 127, 1}};
    note("single and double errors at bit positions 72 to 127");
    foreach (cases[n])
      inject_outside(n % present_slices, (3 * n + 1) % present_slices, cases[n][0], cases[n][1], cases[n][2] != 0);

    note("double errors at bit 71 of each lane, which take bits 71 and 0");
    for (int lane = 0; lane < 4; lane++)
      inject((lane + 4) % present_slices, (2 * lane + 3) % present_slices, lane, 71, 1'b1, 1'b1, 0);
    check_ecc_counters();

    note("traffic after the errors");
    set_cells(64);
    core_cycles(600);
    set_cells(0);
    drain_cells();
    check_accounting();
  endtask

  // Split a comma-separated list of test names
  function automatic void split_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Run the tests named by +test, each from its own power-up, and close
  // with the verdict
  initial begin
    string requested;
    string names[$];
    read_slices();
    if (!$value$plusargs("test=%s", requested))
      requested = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.740;
    split_names(requested, names);
    note($sformatf("build of %0d slices, AHB_ID 0x%08h", present_slices, ahb_id_value(present_slices)));
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0)
        bench_defaults();
      test_start = cycle;
      $display("test %s, clk_core period %.3f ns", test_name, core_period);
      case (test_name)
        "workload": test_workload();
        "core_reset": test_core_reset();
        "ahb_reset": test_ahb_reset();
        "swap": test_swap();
        "rings": test_rings();
        "credits": test_credits();
        "ecc": test_ecc();
        "collide": test_collide();
        "page_edge": test_page_edge();
        "unmapped": test_unmapped();
        "fairness": test_fairness();
        "credit_rewrite": test_credit_rewrite();
        "ahb_reset_cut": test_ahb_reset_cut();
        "ecc_position": test_ecc_position();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      ahb_idle_wait();
      core_cycles(4);
      if (ecc_pending)
        fail("an injected error never left an egress");
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
