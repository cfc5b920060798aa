// Cell ring state and half choice

module hxc_ring_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,
  input  logic        command_valid,
  input  logic        command_cell,
  input  logic [2:0]  command_ring,
  input  logic [2:0]  pop_ring,
  input  logic        write_cell,
  input  logic [2:0]  write_ring,
  input  logic [7:0]  write_ring_select,
  output logic        cell_read,
  output logic        cell_read_request,
  output logic        cell_read_half,
  output logic [7:0]  cell_read_row,
  output logic [1:0]  cell_write,
  output logic [7:0]  cell_write_row [2],
  output logic        cell_written,
  output logic        fab_arr_valid,
  output logic [2:0]  fab_arr_ring,
  output logic        fab_clear_valid,
  output logic [2:0]  fab_clear_ring,
  output logic        drop_full,
  output logic [7:0]  ring_enable,
  input  logic        config_write,
  input  logic [2:0]  config_ring,
  input  logic [7:0]  config_base,
  input  logic [8:0]  config_size,
  input  logic        config_enable,
  output logic        config_error,
  output logic [31:0] config_word,
  output logic [31:0] status_word
);

  localparam int RINGS = 8;

  // Ring configuration
  logic [7:0] base [RINGS];
  logic [8:0] size [RINGS];
  logic [8:0] limit [RINGS];
  logic [7:0] last [RINGS];

  // Ring state, halves indexed 0 even and 1 odd
  logic [7:0]       write_row [RINGS][2];
  logic [7:0]       read_row [RINGS][2];
  logic [8:0]       count [RINGS][2];
  logic [1:0]       full [RINGS];
  logic [RINGS-1:0] head_half;
  logic [8:0]       order_write [RINGS];
  logic [8:0]       order_next [RINGS];
  logic [511:0]     order_bits;

  logic [RINGS-1:0] empty;
  logic [RINGS-1:0] several;
  logic [RINGS-1:0] odd_fewer;
  logic [7:0]       head_row [RINGS];
  logic [1:0]       near_full [RINGS];

  logic       read_request;
  logic       read_half;
  logic       write_fewer;
  logic [1:0] write_full_half;
  logic [1:0] write_near_full;
  logic [7:0] write_base;
  logic [7:0] write_last;
  logic [8:0] write_order;
  logic [8:0] write_count [2];
  logic [7:0] write_row_half [2];
  logic       write_half;
  logic       write_full;
  logic [7:0] push_row_next [2];
  logic [8:0] push_count_next [2];
  logic [8:0] push_order_next;
  logic [7:0] pop_row_next [2];
  logic [8:0] pop_count_next [2];
  logic [8:0] pop_order_next;
  logic       pop_several;
  logic       order_bit;

  logic [9:0] config_end;
  logic       config_changes;
  logic       config_empty;
  logic       config_idle;
  logic       config_changed;
  logic             apply_write;
  logic             apply_change;
  logic [RINGS-1:0] apply_ring;
  logic [2:0]       apply_number;
  logic [7:0]       apply_base;
  logic [8:0]       apply_size;
  logic [7:0]       apply_last;
  logic             apply_ring_enable;

  function automatic logic [7:0] row_step(input logic [7:0] row, input logic [7:0] ring_base, input logic [7:0] ring_last);
    row_step = (row == ring_last) ? ring_base : row + 8'd1;
  endfunction

  function automatic logic [8:0] order_step(input logic [8:0] position, input logic [7:0] ring_base, input logic [7:0] ring_last);
    order_step = (position == {ring_last, 1'b1}) ? {ring_base, 1'b0} : position + 9'd1;
  endfunction

  // Summarize each ring
  for (genvar e = 0; e < RINGS; e++) begin : g_summary
    assign empty[e] = count[e][0] == 9'd0 && count[e][1] == 9'd0;
    assign several[e] = (|count[e][0][8:1]) || (|count[e][1][8:1]) || (count[e][0] != 9'd0 && count[e][1] != 9'd0);
    assign odd_fewer[e] = count[e][1] < count[e][0];
    assign head_row[e] = read_row[e][head_half[e]];
    assign near_full[e][0] = count[e][0] == limit[e];
    assign near_full[e][1] = count[e][1] == limit[e];
  end

  // Read the head of the commanded ring
  assign read_request = command_valid & command_cell & clear_done;
  assign read_half = head_half[command_ring];
  assign cell_read = read_request & ~empty[command_ring];
  assign cell_read_request = read_request;
  assign cell_read_half = read_half;
  assign cell_read_row = head_row[command_ring];

  // Select the state of the written ring
  always_comb begin
    write_fewer = 1'b0;
    write_full_half = '0;
    write_near_full = '0;
    write_base = '0;
    write_last = '0;
    write_order = '0;
    for (int h = 0; h < 2; h++) begin
      write_row_half[h] = '0;
      write_count[h] = '0;
    end
    for (int e = 0; e < RINGS; e++) begin
      write_fewer |= write_ring_select[e] & odd_fewer[e];
      write_full_half |= {2{write_ring_select[e]}} & full[e];
      write_near_full |= {2{write_ring_select[e]}} & near_full[e];
      write_base |= {8{write_ring_select[e]}} & base[e];
      write_last |= {8{write_ring_select[e]}} & last[e];
      write_order |= {9{write_ring_select[e]}} & order_write[e];
      for (int h = 0; h < 2; h++) begin
        write_row_half[h] |= {8{write_ring_select[e]}} & write_row[e][h];
        write_count[h] |= {9{write_ring_select[e]}} & count[e][h];
      end
    end
  end

  // Choose the half that the read leaves free, else the one with fewer cells
  assign write_half = read_request ? ~read_half : write_fewer;
  assign write_full = write_full_half[write_half];
  assign cell_write[0] = write_cell & ~write_full_half[0] & (read_request ? read_half : ~write_fewer);
  assign cell_write[1] = write_cell & ~write_full_half[1] & (read_request ? ~read_half : write_fewer);
  assign cell_written = cell_write[0] | cell_write[1];
  assign cell_write_row = write_row_half;

  // Step the written ring
  for (genvar h = 0; h < 2; h++) begin : g_push
    assign push_row_next[h] = row_step(write_row_half[h], write_base, write_last);
    assign push_count_next[h] = write_count[h] + 9'd1;
  end

  assign push_order_next = order_step(write_order, write_base, write_last);

  // Step the read ring and fetch the order bit of its next cell
  for (genvar h = 0; h < 2; h++) begin : g_pop
    assign pop_row_next[h] = row_step(read_row[pop_ring][h], base[pop_ring], last[pop_ring]);
    assign pop_count_next[h] = count[pop_ring][h] - 9'd1;
  end

  assign pop_order_next = order_step(order_next[pop_ring], base[pop_ring], last[pop_ring]);
  assign pop_several = several[pop_ring];
  assign order_bit = order_bits[order_next[pop_ring]];

  // Check a configuration write
  assign config_end = {2'b00, config_base} + {1'b0, config_size};
  assign config_changes = config_base != base[config_ring] || config_size != size[config_ring];
  assign config_empty = empty[config_ring] & ~(write_cell && write_ring == config_ring);
  assign config_idle = ~ring_enable[config_ring] & config_empty;
  assign config_error = config_changes & ~(config_idle & config_end <= 10'd256);
  assign config_changed = config_changes & ~config_error;

  // Apply an accepted write on the next edge, which no cell or read of the
  // idle ring can reach in between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_write <= 1'b0;
      apply_change <= 1'b0;
    end else begin
      apply_write <= config_write & ~config_error;
      apply_change <= config_write & config_changed;
    end
  end

  always_ff @(posedge clk) begin
    apply_ring <= RINGS'(1) << config_ring;
    apply_number <= config_ring;
    apply_base <= config_base;
    apply_size <= config_size;
    apply_last <= config_base + config_size[7:0] - 8'd1;
    apply_ring_enable <= config_enable;
  end

  // Report the selected ring
  assign config_word = {ring_enable[config_ring], 14'd0, size[config_ring], base[config_ring]};
  assign status_word = {config_empty, 21'd0, {1'b0, count[config_ring][0]} + {1'b0, count[config_ring][1]}};

  // Update the ring state on the macro edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_enable <= '0;
      head_half <= '0;
      for (int e = 0; e < RINGS; e++) begin
        base[e] <= '0;
        size[e] <= '0;
        limit[e] <= 9'h1FF;
        last[e] <= 8'hFF;
        full[e] <= 2'b11;
        order_write[e] <= '0;
        order_next[e] <= 9'd1;
        for (int h = 0; h < 2; h++) begin
          write_row[e][h] <= '0;
          read_row[e][h] <= '0;
          count[e][h] <= '0;
        end
      end
    end else begin
      for (int e = 0; e < RINGS; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (cell_write[h] && write_ring_select[e]) begin
            write_row[e][h] <= push_row_next[h];
            count[e][h] <= push_count_next[h];
            full[e][h] <= write_near_full[h];
          end
        end
        if (cell_written && write_ring_select[e]) begin
          order_write[e] <= push_order_next;
          if (empty[e]) begin
            head_half[e] <= write_half;
          end
        end
        if (cell_read && pop_ring == 3'(e)) begin
          read_row[e][read_half] <= pop_row_next[read_half];
          count[e][read_half] <= pop_count_next[read_half];
          full[e][read_half] <= 1'b0;
          order_next[e] <= pop_order_next;
          head_half[e] <= pop_several ? order_bit : write_half;
        end
        if (apply_write && apply_ring[e]) begin
          ring_enable[e] <= apply_ring_enable;
        end
        if (apply_change && apply_ring[e]) begin
          base[e] <= apply_base;
          size[e] <= apply_size;
          limit[e] <= apply_size - 9'd1;
          last[e] <= apply_last;
          full[e] <= {2{apply_size == 9'd0}};
          head_half[e] <= 1'b0;
          order_write[e] <= {apply_base, 1'b0};
          order_next[e] <= {apply_base, 1'b1};
          for (int h = 0; h < 2; h++) begin
            write_row[e][h] <= apply_base;
            read_row[e][h] <= apply_base;
            count[e][h] <= '0;
          end
        end
      end
    end
  end

  // Record the half of each written cell
  always_ff @(posedge clk) begin
    if (cell_written) begin
      order_bits[write_order] <= write_half;
    end
  end

  // Send the arrival notice with the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_arr_valid <= 1'b0;
      fab_arr_ring <= '0;
      drop_full <= 1'b0;
    end else begin
      fab_arr_valid <= cell_written;
      drop_full <= write_cell & write_full;
      if (cell_written) begin
        fab_arr_ring <= write_ring;
      end
    end
  end

  // Send the ring clear on the edge that applies the new base and size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_clear_valid <= 1'b0;
      fab_clear_ring <= '0;
    end else begin
      fab_clear_valid <= apply_change;
      if (apply_change) begin
        fab_clear_ring <= apply_number;
      end
    end
  end

  // Check reads against the ring contents and notices against drops
  always_ff @(posedge clk) begin
    if (rst_n && read_request) begin
      assert (!empty[command_ring]) else $error("cell read of empty ring %0d", command_ring);
    end
    if (rst_n && cell_read) begin
      assert (count[command_ring][read_half] != 9'd0) else $error("cell read of ring %0d passes the write row of its half", command_ring);
    end
    if (rst_n && cell_written) begin
      assert (write_cell && !write_full && cell_write != 2'b11) else $error("arrival notice for a dropped cell of ring %0d", write_ring);
    end
    if (rst_n && apply_change && cell_written) begin
      assert (write_ring != apply_number) else $error("cell written into ring %0d on the edge of its clear", write_ring);
    end
  end

endmodule
