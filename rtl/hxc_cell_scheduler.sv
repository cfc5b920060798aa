// Cell scheduler

module hxc_cell_scheduler #(
  parameter int NUM_SLICES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Column stations
  input  logic [7:0]       notice_valid,
  input  logic [7:0][2:0]  notice_ring,
  input  logic [7:0]       clear_valid,
  input  logic [7:0][2:0]  clear_ring,
  input  logic [7:0]       credit_pulse,

  // Configuration
  input  logic             credit_init_valid,
  input  logic [2:0]       credit_init_egress,
  input  logic [5:0]       credit_init_value,

  // Slot at T - 2
  input  logic [7:0]       bank_free,
  input  logic [7:0]       egress_free,
  input  logic [7:0]       start_diagonal,

  // Matching result at T - 1, loaded into the grant register
  output logic [7:0]       grant_bank_valid,
  output logic [7:0][2:0]  grant_bank_egress,
  output logic [7:0]       grant_egress_valid,
  output logic [7:0][2:0]  grant_egress_bank,

  // Counters, pair n = 8 x bank + egress
  output logic [63:0][9:0] occupancy,
  output logic [7:0][5:0]  credit,
  output logic [7:0][5:0]  credit_ceiling
);

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic several(input logic [7:0] bits);
    return (bits & (bits - 8'd1)) != 8'd0;
  endfunction

  logic [63:0]     request;
  logic [63:0]     request_rotated;
  logic [7:0]      request_start;
  logic [63:0]     cell_grant;

  logic [63:0]     ring_ready;
  logic [7:0]      credit_ready;
  logic [7:0]      credit_loaded;
  logic [7:0]      egress_granted;
  logic [7:0]      egress_charged;
  logic [7:0]      egress_requested;
  logic [63:0]     request_next;
  logic [63:0]     request_rotated_next;

  logic [7:0]      bank_taken [9];
  logic [7:0]      column_taken [9];
  logic [63:0]     match_rotated;
  logic [63:0]     match;
  logic [7:0][7:0] match_by_egress;

  // Sum each egress's grant and reservation
  always_comb begin
    egress_granted   = '0;
    egress_requested = '0;
    for (int bank = 0; bank < 8; bank++) begin
      egress_granted   = egress_granted | cell_grant[8*bank +: 8];
      egress_requested = egress_requested | request[8*bank +: 8];
    end
  end

  // A grant that the request register held when CREDIT_INIT landed was
  // reserved against the old count, so the written value never pays for it
  assign egress_charged = egress_granted & ~credit_loaded;

  // Subtract the uncounted grant and the open reservation. A CREDIT_INIT
  // write reaches the requests on the edge on which it lands, and nothing
  // reserved before it is charged to the written value.
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      case ({cell_grant[n], request[n]})
        2'b00:   ring_ready[n] = occupancy[n] != 10'd0;
        2'b11:   ring_ready[n] = occupancy[n] > 10'd2;
        default: ring_ready[n] = occupancy[n] > 10'd1;
      endcase
    end
    for (int egress = 0; egress < 8; egress++) begin
      if (credit_init_valid && credit_init_egress == 3'(egress)) begin
        credit_ready[egress] = credit_init_value != 6'd0;
      end else begin
        case ({egress_charged[egress], egress_requested[egress]})
          2'b00:   credit_ready[egress] = credit[egress] != 6'd0;
          2'b11:   credit_ready[egress] = credit[egress] > 6'd2;
          default: credit_ready[egress] = credit[egress] > 6'd1;
        endcase
      end
    end
  end

  // Form the requests of the next slot
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int egress = 0; egress < 8; egress++) begin
        request_next[8*bank + egress] = bank_free[bank]
                                      & egress_free[egress]
                                      & ring_ready[8*bank + egress]
                                      & credit_ready[egress];
      end
    end
  end

  // Rotate the columns so that the start diagonal becomes rank 0
  always_comb begin
    request_rotated_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int column = 0; column < 8; column++) begin
        for (int start = 0; start < 8; start++) begin
          if (start_diagonal[start] && request_next[8*bank + (column + start) % 8]) begin
            request_rotated_next[8*bank + column] = 1'b1;
          end
        end
      end
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request         <= '0;
      request_rotated <= '0;
      request_start   <= '0;
    end else begin
      request         <= request_next;
      request_rotated <= request_rotated_next;
      request_start   <= start_diagonal;
    end
  end

  // Match rank by rank, since the pairs of one rank share no bank and no egress
  assign bank_taken[0]   = '0;
  assign column_taken[0] = '0;

  for (genvar rank = 0; rank < 8; rank++) begin : g_rank
    for (genvar bank = 0; bank < 8; bank++) begin : g_cell
      localparam int COLUMN = (bank + rank) % 8;

      assign match_rotated[8*bank + COLUMN] = request_rotated[8*bank + COLUMN]
                                            & !bank_taken[rank][bank]
                                            & !column_taken[rank][COLUMN];
      assign bank_taken[rank + 1][bank]     = bank_taken[rank][bank]
                                            | match_rotated[8*bank + COLUMN];
      assign column_taken[rank + 1][COLUMN] = column_taken[rank][COLUMN]
                                            | match_rotated[8*bank + COLUMN];
    end
  end

  // Rotate the grants back to egress order
  always_comb begin
    match = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int egress = 0; egress < 8; egress++) begin
        for (int start = 0; start < 8; start++) begin
          if (request_start[start] && match_rotated[8*bank + (egress + 8 - start) % 8]) begin
            match[8*bank + egress] = 1'b1;
          end
        end
      end
    end
  end

  // Encode the grants for the grant register
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_bank_valid[bank]  = match[8*bank +: 8] != 8'd0;
      grant_bank_egress[bank] = encode(match[8*bank +: 8]);
      for (int egress = 0; egress < 8; egress++) begin
        match_by_egress[egress][bank] = match[8*bank + egress];
      end
    end
    for (int egress = 0; egress < 8; egress++) begin
      grant_egress_valid[egress] = match_by_egress[egress] != 8'd0;
      grant_egress_bank[egress]  = encode(match_by_egress[egress]);
    end
  end

  // Keep the granted pairs for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_grant <= '0;
    end else begin
      cell_grant <= match;
    end
  end

  // Check that the matching takes each bank and egress once at most
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < 8; index++) begin
        assert (!several(match[8*index +: 8]))
          else $error("bank %0d granted to several egresses", index);
        assert (!several(match_by_egress[index]))
          else $error("egress %0d granted several banks", index);
      end
    end
  end

  // Occupancy counters
  for (genvar bank = 0; bank < NUM_SLICES; bank++) begin : g_bank
    for (genvar egress = 0; egress < NUM_SLICES; egress++) begin : g_egress
      logic [9:0] count;
      logic       arrive;
      logic       leave;
      logic       clear;

      assign arrive = notice_valid[bank] && notice_ring[bank] == 3'(egress);
      assign leave  = cell_grant[8*bank + egress];
      assign clear  = clear_valid[bank] && clear_ring[bank] == 3'(egress);

      // Clear first and then count the notice of the same cycle. A grant
      // never meets a clear, since only an empty ring can be reprogrammed.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= {9'd0, arrive && !leave};
        end else if (arrive && !leave) begin
          count <= count + 10'd1;
        end else if (leave && !arrive) begin
          count <= count - 10'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(leave && (clear || count == 10'd0)))
            else $error("ring %0d of bank %0d occupancy underflow", egress, bank);
          assert (!(arrive && !leave && !clear && count == 10'h3FF))
            else $error("ring %0d of bank %0d occupancy overflow", egress, bank);
          assert (!(clear && arrive))
            else $error("ring %0d of bank %0d cleared and noticed in one cycle", egress, bank);
        end
      end

      assign occupancy[8*bank + egress] = count;
    end
  end

  // Credit counters
  for (genvar egress = 0; egress < NUM_SLICES; egress++) begin : g_credit
    logic [5:0] count;
    logic [5:0] ceiling;
    logic       enabled;
    logic       load;
    logic       returned;
    logic       spent;

    assign load     = credit_init_valid && credit_init_egress == 3'(egress);
    assign returned = credit_pulse[egress] && enabled;
    assign spent    = egress_charged[egress];

    // Mark the grant that a load absorbs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_loaded[egress] <= 1'b0;
      end else begin
        credit_loaded[egress] <= load;
      end
    end

    // Ignore returned credits until the first set-up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count   <= '0;
        ceiling <= '0;
        enabled <= 1'b0;
      end else if (load) begin
        count   <= credit_init_value;
        ceiling <= credit_init_value;
        enabled <= 1'b1;
      end else if (returned && !spent && count != ceiling) begin
        count <= count + 6'd1;
      end else if (spent && !returned) begin
        count <= count - 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (load || !(spent && count == 6'd0))
          else $error("egress %0d granted without credit", egress);
        assert (count <= ceiling)
          else $error("egress %0d credit above its ceiling", egress);
      end
    end

    assign credit[egress]         = count;
    assign credit_ceiling[egress] = ceiling;
  end

  // Tie off the pairs of absent slices
  for (genvar n = 0; n < 64; n++) begin : g_absent_ring
    if (n / 8 >= NUM_SLICES || n % 8 >= NUM_SLICES) begin : g_tie
      assign occupancy[n] = '0;
    end
  end

  for (genvar egress = NUM_SLICES; egress < 8; egress++) begin : g_absent_credit
    assign credit_loaded[egress]  = 1'b0;
    assign credit[egress]         = '0;
    assign credit_ceiling[egress] = '0;
  end

endmodule
