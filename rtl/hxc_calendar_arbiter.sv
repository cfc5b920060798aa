// Calendar arbiter

module hxc_calendar_arbiter #(
  parameter int NUM_SLICES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // Calendar stations, entry of slot s at T - 6
  input  logic [7:0][16:0] calendar_entry,

  // Free banks and egresses at T - 2
  output logic [7:0]      bank_free,
  output logic [7:0]      egress_free,

  // Cell grants at T - 1
  input  logic [7:0]      cell_bank_valid,
  input  logic [7:0][2:0] cell_bank_egress,
  input  logic [7:0]      cell_egress_valid,
  input  logic [7:0][2:0] cell_egress_bank,

  // Grant register at T, read command by bank and crossbar select by egress
  output logic [7:0]      grant_read_valid,
  output logic [7:0]      grant_read_cell,
  output logic [7:0][7:0] grant_read_addr,
  output logic [7:0]      grant_select_valid,
  output logic [7:0][2:0] grant_select_bank,

  // Sticky bit events
  output logic [7:0]      conflict_event,
  output logic [7:0]      cal_error_event
);

  localparam logic [3:0] BANK_LIMIT = 4'(NUM_SLICES);

  // Arbiter input register, T - 5
  logic [7:0][16:0] entry;

  // Entry check, T - 4
  logic [7:0]       check_connected;
  logic [7:0][2:0]  check_bank;
  logic [7:0][7:0]  check_slot;
  logic [7:0]       check_error;

  // TDM pairs, T - 3
  logic [7:0]       pair_busy;
  logic [7:0]       pair_win;
  logic [7:0][2:0]  pair_bank;
  logic [7:0][7:0]  pair_slot;
  logic [7:0]       pair_bank_busy;
  logic [7:1]       pair_conflict;

  // TDM reads and selects, T - 2 and T - 1
  logic [7:0]       egress_busy;
  logic [7:0]       tdm_read_valid;
  logic [7:0][7:0]  tdm_read_slot;
  logic [7:0]       tdm_select_valid;
  logic [7:0][2:0]  tdm_select_bank;
  logic [7:0]       slot_read_valid;
  logic [7:0][7:0]  slot_read_slot;
  logic [7:0]       slot_select_valid;
  logic [7:0][2:0]  slot_select_bank;

  logic [7:0]       parity_ok;
  logic [7:0]       bank_ok;
  logic [7:0][7:0]  pair_hit;
  logic [7:0]       win_next;
  logic [7:0]       bank_busy_next;
  logic [7:0][7:0]  read_slot_next;

  // Capture the entries at the spine centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= calendar_entry;
    end
  end

  // Check parity and the source bank
  always_comb begin
    for (int egress = 0; egress < 8; egress++) begin
      parity_ok[egress] = !(^entry[egress]);
      bank_ok[egress]   = entry[egress][11:8] < BANK_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_connected <= '0;
      check_bank      <= '0;
      check_slot      <= '0;
      check_error     <= '0;
    end else begin
      for (int egress = 0; egress < 8; egress++) begin
        check_connected[egress] <= entry[egress][15] && parity_ok[egress] && bank_ok[egress];
        check_bank[egress]      <= entry[egress][10:8];
        check_slot[egress]      <= entry[egress][7:0];
        check_error[egress]     <= !parity_ok[egress] || (entry[egress][15] && !bank_ok[egress]);
      end
    end
  end

  // Give each bank to the lowest egress that names it
  always_comb begin
    for (int egress = 0; egress < 8; egress++) begin
      for (int bank = 0; bank < 8; bank++) begin
        pair_hit[egress][bank] = check_connected[egress] && check_bank[egress] == 3'(bank);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_busy_next[bank] = 1'b0;
      for (int egress = 0; egress < 8; egress++) begin
        if (pair_hit[egress][bank]) begin
          bank_busy_next[bank] = 1'b1;
        end
      end
    end
    for (int egress = 0; egress < 8; egress++) begin
      win_next[egress] = check_connected[egress];
      for (int lower = 0; lower < egress; lower++) begin
        if (check_connected[lower] && check_bank[lower] == check_bank[egress]) begin
          win_next[egress] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_busy      <= '0;
      pair_win       <= '0;
      pair_bank      <= '0;
      pair_slot      <= '0;
      pair_bank_busy <= '0;
      pair_conflict  <= '0;
    end else begin
      pair_busy      <= check_connected;
      pair_win       <= win_next;
      pair_bank      <= check_bank;
      pair_slot      <= check_slot;
      pair_bank_busy <= bank_busy_next;
      pair_conflict  <= check_connected[7:1] & ~win_next[7:1];
    end
  end

  // Egress 0 always wins its bank
  assign conflict_event  = {pair_conflict, 1'b0};
  assign cal_error_event = check_error;

  // Route each winner's source slot to its bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_slot_next[bank] = '0;
      for (int egress = 0; egress < 8; egress++) begin
        if (pair_win[egress] && pair_bank[egress] == 3'(bank)) begin
          read_slot_next[bank] = read_slot_next[bank] | pair_slot[egress];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_busy      <= '0;
      tdm_read_valid   <= '0;
      tdm_read_slot    <= '0;
      tdm_select_valid <= '0;
      tdm_select_bank  <= '0;
    end else begin
      egress_busy      <= pair_busy;
      tdm_read_valid   <= pair_bank_busy;
      tdm_read_slot    <= read_slot_next;
      tdm_select_valid <= pair_win;
      tdm_select_bank  <= pair_bank;
    end
  end

  assign bank_free   = ~tdm_read_valid;
  assign egress_free = ~egress_busy;

  // Hold the TDM pairs while the cells are matched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read_valid   <= '0;
      slot_read_slot    <= '0;
      slot_select_valid <= '0;
      slot_select_bank  <= '0;
    end else begin
      slot_read_valid   <= tdm_read_valid;
      slot_read_slot    <= tdm_read_slot;
      slot_select_valid <= tdm_select_valid;
      slot_select_bank  <= tdm_select_bank;
    end
  end

  // Grant register, TDM and cell grants together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read_valid   <= '0;
      grant_read_cell    <= '0;
      grant_read_addr    <= '0;
      grant_select_valid <= '0;
      grant_select_bank  <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        grant_read_valid[bank] <= slot_read_valid[bank] || cell_bank_valid[bank];
        grant_read_cell[bank]  <= cell_bank_valid[bank];
        if (slot_read_valid[bank]) begin
          grant_read_addr[bank] <= slot_read_slot[bank];
        end else begin
          grant_read_addr[bank] <= {5'd0, cell_bank_egress[bank]};
        end
      end
      for (int egress = 0; egress < 8; egress++) begin
        grant_select_valid[egress] <= slot_select_valid[egress] || cell_egress_valid[egress];
        if (slot_select_valid[egress]) begin
          grant_select_bank[egress] <= slot_select_bank[egress];
        end else begin
          grant_select_bank[egress] <= cell_egress_bank[egress];
        end
      end
    end
  end

  // Check that no cell takes a bank or an egress of a TDM pair
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 8; index++) begin
        assert (!(slot_read_valid[index] && cell_bank_valid[index]))
          else $error("bank %0d granted to a TDM pair and a cell", index);
        assert (!(slot_select_valid[index] && cell_egress_valid[index]))
          else $error("egress %0d granted to a TDM pair and a cell", index);
      end
    end
  end

endmodule
