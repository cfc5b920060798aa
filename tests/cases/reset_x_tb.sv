// Four-state reset check of hxc_top
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 640;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic [255:0] ing0_data = '0;
  logic ing0_valid = 1'b0;
  logic ing0_ready;
  logic ing0_sof;
  logic ing0_frame;
  logic [255:0] egr0_data;
  logic egr0_valid;
  logic egr0_sof;
  logic egr0_err;
  logic egr0_credit = 1'b0;
  logic [255:0] ing1_data = '0;
  logic ing1_valid = 1'b0;
  logic ing1_ready;
  logic ing1_sof;
  logic ing1_frame;
  logic [255:0] egr1_data;
  logic egr1_valid;
  logic egr1_sof;
  logic egr1_err;
  logic egr1_credit = 1'b0;
  logic [255:0] ing2_data = '0;
  logic ing2_valid = 1'b0;
  logic ing2_ready;
  logic ing2_sof;
  logic ing2_frame;
  logic [255:0] egr2_data;
  logic egr2_valid;
  logic egr2_sof;
  logic egr2_err;
  logic egr2_credit = 1'b0;
  logic [255:0] ing3_data = '0;
  logic ing3_valid = 1'b0;
  logic ing3_ready;
  logic ing3_sof;
  logic ing3_frame;
  logic [255:0] egr3_data;
  logic egr3_valid;
  logic egr3_sof;
  logic egr3_err;
  logic egr3_credit = 1'b0;
  logic [255:0] ing4_data = '0;
  logic ing4_valid = 1'b0;
  logic ing4_ready;
  logic ing4_sof;
  logic ing4_frame;
  logic [255:0] egr4_data;
  logic egr4_valid;
  logic egr4_sof;
  logic egr4_err;
  logic egr4_credit = 1'b0;
  logic [255:0] ing5_data = '0;
  logic ing5_valid = 1'b0;
  logic ing5_ready;
  logic ing5_sof;
  logic ing5_frame;
  logic [255:0] egr5_data;
  logic egr5_valid;
  logic egr5_sof;
  logic egr5_err;
  logic egr5_credit = 1'b0;
  logic [255:0] ing6_data = '0;
  logic ing6_valid = 1'b0;
  logic ing6_ready;
  logic ing6_sof;
  logic ing6_frame;
  logic [255:0] egr6_data;
  logic egr6_valid;
  logic egr6_sof;
  logic egr6_err;
  logic egr6_credit = 1'b0;
  logic [255:0] ing7_data = '0;
  logic ing7_valid = 1'b0;
  logic ing7_ready;
  logic ing7_sof;
  logic ing7_frame;
  logic [255:0] egr7_data;
  logic egr7_valid;
  logic egr7_sof;
  logic egr7_err;
  logic egr7_credit = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;
  logic test_mode = 1'b0;

  // Run both clocks
  always #0.37 clk_core = ~clk_core;
  always #1.0 clk_ahb = ~clk_ahb;

  hxc_top dut (.*);
  // Control outputs that must be known once reset has acted
  wire [49:0] controls = {ing0_ready, ing0_sof, ing0_frame, egr0_valid, egr0_sof, egr0_err, ing1_ready, ing1_sof, ing1_frame, egr1_valid, egr1_sof, egr1_err, ing2_ready, ing2_sof, ing2_frame, egr2_valid, egr2_sof, egr2_err, ing3_ready, ing3_sof, ing3_frame, egr3_valid, egr3_sof, egr3_err, ing4_ready, ing4_sof, ing4_frame, egr4_valid, egr4_sof, egr4_err, ing5_ready, ing5_sof, ing5_frame, egr5_valid, egr5_sof, egr5_err, ing6_ready, ing6_sof, ing6_frame, egr6_valid, egr6_sof, egr6_err, ing7_ready, ing7_sof, ing7_frame, egr7_valid, egr7_sof, egr7_err, ahb_hreadyout, ahb_hresp};

  int unknown_cycles = 0;

  // Check every core cycle from the end of the reset pulse on
  task automatic check_controls(input string phase);
    if ($isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("unknown control output in %s at %0t: %b", phase, $time, controls);
    end
  endtask

  initial begin
    $display("reset_x: core and AHB reset asserted for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    check_controls("reset");
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    $display("reset_x: reset released, running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
      #0.1;
      check_controls("run");
    end
    if (unknown_cycles != 0) begin
      $display("reset_x: FAIL, %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $display("reset_x: PASS, %0d control outputs known in every cycle", $bits(controls));
    $finish;
  end

endmodule
