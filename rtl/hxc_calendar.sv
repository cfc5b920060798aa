// Connection memories of the egress calendar

module hxc_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic [7:0]  clear_row,
  input  logic        clear_done,
  input  logic [7:0]  calendar_index,
  input  logic        frame_started,
  input  logic        active_calendar,
  input  logic        tdm_active,
  input  logic        software_access,
  input  logic        software_write,
  input  logic [7:0]  software_index,
  input  logic [31:0] software_data,
  output logic [31:0] software_read_data,
  output logic [16:0] fab_cal_entry
);

  logic        entry_read;
  logic [1:0]  enable;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [31:0] write_data;
  logic [31:0] read_data [2];
  logic        entry_pending;
  logic        entry_select;

  // Read the active memory 8 slots ahead while TDM runs
  assign entry_read = frame_started & tdm_active & clear_done;

  // Give software the standby memory, and both to the clear
  for (genvar k = 0; k < 2; k++) begin : g_port
    assign enable[k] = clear_active | ((active_calendar == 1'(k)) ? entry_read : software_access);
    assign write[k] = clear_active | (active_calendar != 1'(k) && software_access && software_write);
    assign address[k] = clear_active ? clear_row : ((active_calendar == 1'(k)) ? calendar_index : software_index);
  end

  assign write_data = clear_active ? 32'd0 : software_data;

  hxc_sram_256x32 u_cm0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0]),
    .addr   (address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0])
  );

  hxc_sram_256x32 u_cm1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1]),
    .addr   (address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1])
  );

  // Load the entry at T - 7, or a free entry when none was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
      entry_select <= 1'b0;
      fab_cal_entry <= '0;
    end else begin
      entry_pending <= entry_read;
      entry_select <= active_calendar;
      fab_cal_entry <= entry_pending ? read_data[entry_select][16:0] : 17'd0;
    end
  end

  // Return the standby entry that software read on the last edge
  assign software_read_data = read_data[~entry_select];

endmodule
