// Four-slice build check of hxc_top
`timescale 1ns/1ps
module small_build_tb;

  // Name the build under test and its expected identity
  localparam int PRESENT_SLICES = 4;
  localparam logic [31:0] ADDRESS_AHB_STATUS = 32'h0000_0000;
  localparam logic [31:0] ADDRESS_AHB_ID = 32'h0000_0004;
  localparam logic [31:0] EXPECTED_AHB_ID = 32'h4858_0104;

  // Bound the run in clk_core cycles: frame 0 starts near edge 268 after the
  // release, frame 1 near 524 and frame 2 near 780
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 1024;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int AHB_TIMEOUT = 2000;
  localparam int CORE_READY_POLLS = 400;
  localparam int MAX_REPORTS = 10;
  localparam real CORE_PERIOD = 0.740;
  localparam real AHB_PERIOD = 2.0;

  // Declare the clocks and resets
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  // Declare the line ports by slice
  logic [7:0][255:0] ing_data = '0;
  logic [7:0] ing_valid = '0;
  wire [7:0] ing_ready;
  wire [7:0] ing_sof;
  wire [7:0] ing_frame;
  wire [7:0][255:0] egr_data;
  wire [7:0] egr_valid;
  wire [7:0] egr_sof;
  wire [7:0] egr_err;
  logic [7:0] egr_credit = '0;

  // Declare the AHB port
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

  // Hold the test ports in functional mode
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  wire [79:0] scan_out;
  logic test_mode = 1'b0;

  // Tie the bus ready to the only slave's ready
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

  // Run both clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;

  // Keep tallies of the run
  int checks = 0;
  int mismatches = 0;
  int failures = 0;
  int core_edges = 0;
  bit core_released = 1'b0;
  int sof_pulses [PRESENT_SLICES];
  int frame_changes [PRESENT_SLICES];
  int first_sof_edge [PRESENT_SLICES];
  logic last_sof [PRESENT_SLICES];
  logic last_frame [PRESENT_SLICES];

  // Report a failed step of the run
  function automatic void fail(input string message);
    failures++;
    $display("%s at %0t ps", message, $realtime);
    $display("SMALL BUILD FAIL");
    $error("%s", message);
  endfunction

  // Compare one output of an absent slice with zero, four-state
  function automatic void check_port(input string port, input logic [255:0] value, input int width,
                                     input string moment);
    checks++;
    if (value !== '0) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS) begin
        $display("absent slice output %s = %0d'h%0h at %0t ps (%s), expected 0", port, width,
                 value, $realtime, moment);
        $display("SMALL BUILD FAIL");
        $error("absent slice output %s is not 0", port);
      end
    end
  endfunction

  // Compare every output of slices 4 to 7 with zero
  function automatic void check_absent(input string moment);
    for (int slice = PRESENT_SLICES; slice < 8; slice++) begin
      check_port($sformatf("ing%0d_ready", slice), 256'(ing_ready[slice]), 1, moment);
      check_port($sformatf("ing%0d_sof", slice), 256'(ing_sof[slice]), 1, moment);
      check_port($sformatf("ing%0d_frame", slice), 256'(ing_frame[slice]), 1, moment);
      check_port($sformatf("egr%0d_data", slice), egr_data[slice], 256, moment);
      check_port($sformatf("egr%0d_valid", slice), 256'(egr_valid[slice]), 1, moment);
      check_port($sformatf("egr%0d_sof", slice), 256'(egr_sof[slice]), 1, moment);
      check_port($sformatf("egr%0d_err", slice), 256'(egr_err[slice]), 1, moment);
      check_port($sformatf("scan_out[%0d:%0d]", 16 + 8 * slice + 7, 16 + 8 * slice),
                 256'(scan_out[16 + 8 * slice +: 8]), 8, moment);
    end
  endfunction

  // Check once the constant drivers of time 0 have settled
  initial begin
    #0;
    check_absent("time 0");
  end

  // Check at every edge of both clocks
  always @(posedge clk_core or negedge clk_core)
    check_absent("clk_core edge");
  always @(posedge clk_ahb or negedge clk_ahb)
    check_absent("clk_ahb edge");

  // Make a random 256-bit word
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = $urandom;
    return word;
  endfunction

  // Toggle the inputs of slices 4 to 7 at random, from time 0 on
  initial begin
    forever begin
      for (int slice = PRESENT_SLICES; slice < 8; slice++) begin
        ing_data[slice] = random_word();
        ing_valid[slice] = 1'($urandom);
        egr_credit[slice] = 1'($urandom);
      end
      @(negedge clk_core);
    end
  end

  // Count clk_core edges from the first one after rst_core_n rises, which is edge 1
  always @(posedge clk_core)
    if (core_released)
      core_edges++;

  // Count frame starts of slices 0 to 3 in the cycle after each edge
  always @(negedge clk_core) begin
    if (core_released) begin
      for (int slice = 0; slice < PRESENT_SLICES; slice++) begin
        if (last_sof[slice] === 1'b0 && ing_sof[slice] === 1'b1) begin
          sof_pulses[slice]++;
          if (first_sof_edge[slice] < 0)
            first_sof_edge[slice] = core_edges;
        end
        if (!$isunknown(last_frame[slice]) && !$isunknown(ing_frame[slice]) && last_frame[slice] !== ing_frame[slice])
          frame_changes[slice]++;
        last_sof[slice] = ing_sof[slice];
        last_frame[slice] = ing_frame[slice];
      end
    end
  end

  // Wait at falling clk_ahb edges for the bus ready, which is the slave's own
  task automatic wait_ready(input logic [31:0] address, input string phase);
    int cycles = 0;
    while (ahb_hreadyout !== 1'b1) begin
      cycles++;
      if (cycles > AHB_TIMEOUT) begin
        $display("AHB %s phase of %08h waits for %0d cycles", phase, address, AHB_TIMEOUT);
        $display("SMALL BUILD FAIL");
        $fatal(1, "AHB port hangs");
      end
      @(negedge clk_ahb);
    end
  endtask

  // Read a word over AHB-Lite: drive after a falling edge, sample at the
  // falling edge in the middle of each cycle, one transfer at a time
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, output bit error);
    // Drive the address phase of a single word read
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    // Hold it until a cycle with HREADY high, whose rising edge takes it
    wait_ready(address, "address");
    // Put the bus idle for the data phase
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b00;
    // Wait for the data phase cycle with HREADYOUT high, which ends it
    wait_ready(address, "data");
    error = (ahb_hresp !== 1'b0);
    data = ahb_hrdata;
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_CYCLES * CORE_PERIOD);
    $display("watchdog: no end after %0d clk_core cycles, at %0t ps", WATCHDOG_CYCLES, $realtime);
    $display("SMALL BUILD FAIL");
    $fatal(1, "small build run did not end");
  end

  initial begin
    logic [31:0] data;
    bit error;
    int polls;

    // Start the frame counters
    for (int slice = 0; slice < PRESENT_SLICES; slice++) begin
      sof_pulses[slice] = 0;
      frame_changes[slice] = 0;
      first_sof_edge[slice] = -1;
      last_sof[slice] = 1'bx;
      last_frame[slice] = 1'bx;
    end

    // Hold both resets low, then release each well clear of its clock's rising edge
    $display("small_build: reset, both resets low for %0d clk_core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    $display("small_build: reset released at %0t ps", $realtime);

    // Poll AHB_STATUS until core-ready
    polls = 0;
    do begin
      ahb_read(ADDRESS_AHB_STATUS, data, error);
      polls++;
      if (error)
        fail("AHB_STATUS read got ERROR");
      if (polls > CORE_READY_POLLS) begin
        $display("AHB_STATUS core-ready still low after %0d reads", CORE_READY_POLLS);
        $display("SMALL BUILD FAIL");
        $fatal(1, "no core-ready");
      end
    end while (data[0] !== 1'b1);
    $display("small_build: core-ready after %0d AHB_STATUS reads, at clk_core edge %0d", polls, core_edges);

    // Read AHB_ID and expect four slices
    ahb_read(ADDRESS_AHB_ID, data, error);
    if (error)
      fail("AHB_ID read got ERROR");
    else if (data !== EXPECTED_AHB_ID)
      fail($sformatf("AHB_ID reads %08h, expected %08h (NUM_SLICES = 4)", data, EXPECTED_AHB_ID));
    else
      $display("small_build: AHB_ID read %08h, four slices", data);

    // Run on through at least two frame starts
    while (core_edges < RUN_CYCLES)
      @(negedge clk_core);

    // Require two frame starts and a change of ing_frame on every present slice
    for (int slice = 0; slice < PRESENT_SLICES; slice++) begin
      $display("small_build: frames seen, slice %0d: %0d ing_sof pulses (first loads 1 at edge %0d), %0d ing_frame changes",
               slice, sof_pulses[slice], first_sof_edge[slice], frame_changes[slice]);
      if (sof_pulses[slice] < 2)
        fail($sformatf("slice %0d had %0d ing_sof pulses in %0d clk_core cycles, expected at least 2; the run missed the frame starts",
                       slice, sof_pulses[slice], RUN_CYCLES));
      if (frame_changes[slice] < 1)
        fail($sformatf("slice %0d ing_frame never changed in %0d clk_core cycles; the run missed the frame starts",
                       slice, RUN_CYCLES));
    end

    // Report the checks and end
    $display("small_build: end at clk_core edge %0d, %0d checks of absent slice outputs, %0d mismatches",
             core_edges, checks, mismatches);
    if (mismatches != 0 || failures != 0) begin
      $display("SMALL BUILD FAIL: %0d absent slice output mismatches, %0d other failures", mismatches, failures);
      $fatal(1, "small build check failed");
    end
    $display("SMALL BUILD PASS");
    $finish;
  end

endmodule
