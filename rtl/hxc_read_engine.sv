// Read command and read-data registers

module hxc_read_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear_done,
  input  logic         fab_cmd_valid,
  input  logic         fab_cmd_cell,
  input  logic         fab_cmd_page,
  input  logic [7:0]   fab_cmd_addr,
  output logic         command_valid,
  output logic         command_cell,
  output logic [2:0]   command_ring,
  output logic [2:0]   pop_ring,
  output logic         tdm_read,
  output logic         tdm_read_page,
  output logic [7:0]   tdm_read_slot,
  input  logic         cell_read,
  input  logic         tdm_write,
  input  logic         tdm_write_page,
  input  logic [7:0]   tdm_write_slot,
  input  logic         page_clear,
  input  logic         page_clear_page,
  input  logic [287:0] read_word,
  output logic [287:0] fab_rd_data,
  output logic         fab_rd_valid
);

  logic         command_page;
  logic [7:0]   command_addr;
  logic [2:0]   ring_addr;
  logic [255:0] written [2];
  logic         slot_written;
  logic         read_issued;
  logic         read_hit;
  logic         data_clock;

  // Sample the command at T + 2, with copies of the ring for the address
  // path and for the ring update to share the load of the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_cell <= 1'b0;
      command_page <= 1'b0;
      command_addr <= '0;
      ring_addr <= '0;
      pop_ring <= '0;
    end else begin
      command_valid <= fab_cmd_valid;
      command_cell <= fab_cmd_cell;
      command_page <= fab_cmd_page;
      command_addr <= fab_cmd_addr;
      ring_addr <= fab_cmd_addr[2:0];
      pop_ring <= fab_cmd_addr[2:0];
    end
  end

  assign command_ring = ring_addr;
  assign tdm_read = command_valid & ~command_cell & clear_done;
  assign tdm_read_page = command_page;
  assign tdm_read_slot = command_addr;

  // Track written slots, clearing a page as it becomes the write page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      for (int page = 0; page < 2; page++) begin
        if (page_clear && page_clear_page == 1'(page)) begin
          written[page] <= '0;
        end
      end
      if (tdm_write) begin
        written[tdm_write_page][tdm_write_slot] <= 1'b1;
      end
    end
  end

  assign slot_written = written[command_page][command_addr];

  // Follow the macro access at T + 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_hit <= 1'b0;
      fab_rd_valid <= 1'b0;
    end else begin
      read_issued <= tdm_read | cell_read;
      read_hit <= cell_read | (tdm_read & slot_written);
      fab_rd_valid <= read_hit;
    end
  end

  // Load the read data at T + 4
  hxc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_issued),
    .test_mode (test_mode),
    .clk_gated (data_clock)
  );

  always_ff @(posedge data_clock) begin
    fab_rd_data <= read_word;
  end

endmodule
