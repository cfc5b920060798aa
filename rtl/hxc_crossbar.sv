// Crossbar

module hxc_crossbar #(
  parameter int NUM_SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Grant register, T
  input  logic [7:0]        select_valid,
  input  logic [7:0][2:0]   select_bank,
  input  logic              slot_first,

  // Data stations by bank, T + 5
  input  logic [7:0]        read_valid,
  input  logic [7:0][287:0] read_data,

  // Output register by egress, T + 7
  output logic [7:0]        egress_valid,
  output logic              egress_sof,
  output logic [7:0][287:0] egress_data
);

  // Stages from the grant register to the output mux and the output register
  localparam int SELECT_DELAY = 6;
  localparam int OUTPUT_DELAY = 7;

  logic [7:0]       select_valid_delay [1:SELECT_DELAY-1];
  logic [7:0][2:0]  select_bank_delay  [1:SELECT_DELAY-1];
  logic [7:0][7:0]  select_onehot;
  logic             first_delay        [1:OUTPUT_DELAY];

  logic [7:0]        input_valid;
  logic [7:0][287:0] input_data;
  logic [7:0]        output_valid_next;
  logic [7:0][287:0] output_data_next;

  // Delay the select and the first-slot flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < SELECT_DELAY; stage++) begin
        select_valid_delay[stage] <= '0;
        select_bank_delay[stage]  <= '0;
      end
      for (int stage = 1; stage <= OUTPUT_DELAY; stage++) begin
        first_delay[stage] <= 1'b0;
      end
    end else begin
      select_valid_delay[1] <= select_valid;
      select_bank_delay[1]  <= select_bank;
      first_delay[1]        <= slot_first;
      for (int stage = 2; stage < SELECT_DELAY; stage++) begin
        select_valid_delay[stage] <= select_valid_delay[stage - 1];
        select_bank_delay[stage]  <= select_bank_delay[stage - 1];
      end
      for (int stage = 2; stage <= OUTPUT_DELAY; stage++) begin
        first_delay[stage] <= first_delay[stage - 1];
      end
    end
  end

  // Decode the select one stage before the mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot <= '0;
    end else begin
      for (int egress = 0; egress < 8; egress++) begin
        for (int bank = 0; bank < 8; bank++) begin
          select_onehot[egress][bank] <= select_valid_delay[SELECT_DELAY-1][egress]
                                      && select_bank_delay[SELECT_DELAY-1][egress] == 3'(bank);
        end
      end
    end
  end

  // Input register, T + 6
  for (genvar bank = 0; bank < NUM_SLICES; bank++) begin : g_input
    hxc_station #(
      .WIDTH (288)
    ) u_input_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (read_valid[bank]),
      .in_data   (read_data[bank]),
      .out_valid (input_valid[bank]),
      .out_data  (input_data[bank])
    );
  end

  for (genvar bank = NUM_SLICES; bank < 8; bank++) begin : g_absent_input
    assign input_valid[bank] = 1'b0;
    assign input_data[bank]  = '0;
  end

  // Select one bank for each egress
  always_comb begin
    for (int egress = 0; egress < 8; egress++) begin
      output_valid_next[egress] = (select_onehot[egress] & input_valid) != 8'd0;
      output_data_next[egress]  = '0;
      for (int bank = 0; bank < 8; bank++) begin
        output_data_next[egress] = output_data_next[egress]
                                 | (input_data[bank] & {288{select_onehot[egress][bank]}});
      end
    end
  end

  // Output register, T + 7
  for (genvar egress = 0; egress < NUM_SLICES; egress++) begin : g_output
    hxc_station #(
      .WIDTH (288)
    ) u_output_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (output_valid_next[egress]),
      .in_data   (output_data_next[egress]),
      .out_valid (egress_valid[egress]),
      .out_data  (egress_data[egress])
    );
  end

  for (genvar egress = NUM_SLICES; egress < 8; egress++) begin : g_absent_output
    assign egress_valid[egress] = 1'b0;
    assign egress_data[egress]  = '0;
  end

  assign egress_sof = first_delay[OUTPUT_DELAY];

endmodule
