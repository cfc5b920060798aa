// Shared memory bank

module hxc_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_active,
  input  logic [7:0]   clear_row,
  input  logic         tdm_write,
  input  logic         tdm_write_page,
  input  logic [7:0]   tdm_write_slot,
  input  logic         tdm_read,
  input  logic         tdm_read_page,
  input  logic [7:0]   tdm_read_slot,
  input  logic [1:0]   cell_write,
  input  logic [7:0]   cell_write_row [2],
  input  logic         cell_read,
  input  logic         cell_read_request,
  input  logic         cell_read_half,
  input  logic [7:0]   cell_read_row,
  input  logic [287:0] write_data,
  output logic [287:0] read_word
);

  logic [3:0]   write_enable;
  logic [3:0]   read_enable;
  logic [3:0]   read_select;
  logic [7:0]   write_row [4];
  logic [7:0]   read_row [4];
  logic [7:0]   address [4];
  logic [287:0] read_data [4];
  logic [1:0]   read_sub_bank;

  // Route the accesses to sub-banks, pages 0 and 1 then cell halves 2 and 3
  assign write_enable[0] = clear_active | (tdm_write & ~tdm_write_page);
  assign write_enable[1] = clear_active | (tdm_write & tdm_write_page);
  assign write_enable[2] = cell_write[0];
  assign write_enable[3] = cell_write[1];

  assign read_enable[0] = tdm_read & ~tdm_read_page;
  assign read_enable[1] = tdm_read & tdm_read_page;
  assign read_enable[2] = cell_read & ~cell_read_half;
  assign read_enable[3] = cell_read & cell_read_half;

  assign read_select[0] = read_enable[0];
  assign read_select[1] = read_enable[1];
  assign read_select[2] = cell_read_request & ~cell_read_half;
  assign read_select[3] = cell_read_request & cell_read_half;

  assign write_row[0] = clear_active ? clear_row : tdm_write_slot;
  assign write_row[1] = write_row[0];
  assign write_row[2] = cell_write_row[0];
  assign write_row[3] = cell_write_row[1];

  assign read_row[0] = tdm_read_slot;
  assign read_row[1] = tdm_read_slot;
  assign read_row[2] = cell_read_row;
  assign read_row[3] = cell_read_row;

  // Place two data macros and one check macro in each sub-bank. The row
  // follows a read request, even one that finds its ring empty, because the
  // cell write is steered away from that sub-bank all the same.
  for (genvar k = 0; k < 4; k++) begin : g_sub
    assign address[k] = read_select[k] ? read_row[k] : write_row[k];

    hxc_sram_256x128 u_data_lo (
      .clk    (clk),
      .enable (write_enable[k] | read_enable[k]),
      .write  (write_enable[k]),
      .addr   (address[k]),
      .wdata  (write_data[127:0]),
      .rdata  (read_data[k][127:0])
    );

    hxc_sram_256x128 u_data_hi (
      .clk    (clk),
      .enable (write_enable[k] | read_enable[k]),
      .write  (write_enable[k]),
      .addr   (address[k]),
      .wdata  (write_data[255:128]),
      .rdata  (read_data[k][255:128])
    );

    hxc_sram_256x32 u_check (
      .clk    (clk),
      .enable (write_enable[k] | read_enable[k]),
      .write  (write_enable[k]),
      .addr   (address[k]),
      .wdata  (write_data[287:256]),
      .rdata  (read_data[k][287:256])
    );
  end

  // Select the sub-bank read on the last edge
  always_ff @(posedge clk) begin
    read_sub_bank <= {cell_read, cell_read ? cell_read_half : tdm_read_page};
  end

  assign read_word = read_data[read_sub_bank];

  // Check the access rule of the bank
  always_ff @(posedge clk) begin
    if (rst_n && !clear_active) begin
      assert ((write_enable & (write_enable - 4'd1)) == 4'd0) else $error("bank takes more than one write");
      assert ((read_enable & (read_enable - 4'd1)) == 4'd0) else $error("bank takes more than one read");
      assert ((write_enable & read_enable) == 4'd0) else $error("write and read meet in sub-bank %b", write_enable & read_enable);
    end
    if (rst_n) begin
      assert (!(tdm_write && tdm_read && tdm_write_page == tdm_read_page)) else $error("TDM write and read meet in page %0d", tdm_read_page);
    end
  end

endmodule
