// Spine registers

module hxc_spine_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Request and response, word offsets in the spine window
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [9:0]       request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_valid,
  output logic             response_err,
  output logic [31:0]      response_rdata,

  // Frame timer
  output logic             tdm_enable,
  output logic             swap_pending,
  input  logic             frame_switch,
  input  logic             switch_swap,
  input  logic             switch_tdm_en,

  // Calendar arbiter
  input  logic [7:0]       conflict_event,
  input  logic [7:0]       cal_error_event,

  // Cell scheduler
  output logic             credit_init_valid,
  output logic [2:0]       credit_init_egress,
  output logic [5:0]       credit_init_value,
  input  logic [63:0][9:0] occupancy,
  input  logic [7:0][5:0]  credit,
  input  logic [7:0][5:0]  credit_ceiling
);

  localparam logic [9:0] CTRL_ADDR      = 10'h000;
  localparam logic [9:0] SWAP_ADDR      = 10'h001;
  localparam logic [9:0] STATUS_ADDR    = 10'h002;
  localparam logic [9:0] CONFLICT_ADDR  = 10'h003;
  localparam logic [9:0] CAL_ERROR_ADDR = 10'h004;
  localparam logic [6:0] CREDIT_INIT_ROW = 7'h01;
  localparam logic [6:0] CREDIT_ROW      = 7'h02;
  localparam logic [3:0] OCCUPANCY_ROW   = 4'h1;

  logic       tdm_active;
  logic       active_calendar;
  logic [7:0] conflict;
  logic [7:0] cal_error;

  logic        is_ctrl;
  logic        is_swap;
  logic        is_status;
  logic        is_conflict;
  logic        is_cal_error;
  logic        is_credit_init;
  logic        is_credit;
  logic        is_occupancy;
  logic        write;
  logic [7:0]  clear_mask;
  logic [31:0] read_data;

  // Decode the word offset
  assign is_ctrl        = request_addr == CTRL_ADDR;
  assign is_swap        = request_addr == SWAP_ADDR;
  assign is_status      = request_addr == STATUS_ADDR;
  assign is_conflict    = request_addr == CONFLICT_ADDR;
  assign is_cal_error   = request_addr == CAL_ERROR_ADDR;
  assign is_credit_init = request_addr[9:3] == CREDIT_INIT_ROW;
  assign is_credit      = request_addr[9:3] == CREDIT_ROW;
  assign is_occupancy   = request_addr[9:6] == OCCUPANCY_ROW;
  assign write          = request_valid && request_write;

  // Control and swap request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdm_enable <= 1'b0;
    end else if (write && is_ctrl) begin
      tdm_enable <= request_wdata[0];
    end
  end

  // Clear the swap when the slices switch, unless a new request comes in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (write && is_swap && request_wdata[0]) begin
      swap_pending <= 1'b1;
    end else if (frame_switch && switch_swap) begin
      swap_pending <= 1'b0;
    end
  end

  // Follow the calendar state of the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdm_active      <= 1'b0;
      active_calendar <= 1'b0;
    end else if (frame_switch) begin
      tdm_active <= switch_tdm_en;
      if (switch_swap) begin
        active_calendar <= !active_calendar;
      end
    end
  end

  // Keep an event that meets its clear
  always_comb begin
    clear_mask = '0;
    if (write && (is_conflict || is_cal_error)) begin
      clear_mask = request_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict  <= '0;
      cal_error <= '0;
    end else begin
      if (is_conflict) begin
        conflict <= (conflict & ~clear_mask) | conflict_event;
      end else begin
        conflict <= conflict | conflict_event;
      end
      if (is_cal_error) begin
        cal_error <= (cal_error & ~clear_mask) | cal_error_event;
      end else begin
        cal_error <= cal_error | cal_error_event;
      end
    end
  end

  // Credit set-up
  assign credit_init_valid  = write && is_credit_init;
  assign credit_init_egress = request_addr[2:0];
  assign credit_init_value  = request_wdata[5:0];

  // Select the read data
  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = tdm_enable;
    end
    if (is_swap) begin
      read_data[0] = swap_pending;
    end
    if (is_status) begin
      read_data[1:0] = {active_calendar, tdm_active};
    end
    if (is_conflict) begin
      read_data[7:0] = conflict;
    end
    if (is_cal_error) begin
      read_data[7:0] = cal_error;
    end
    if (is_credit_init) begin
      read_data[5:0] = credit_ceiling[request_addr[2:0]];
    end
    if (is_credit) begin
      read_data[5:0] = credit[request_addr[2:0]];
    end
    if (is_occupancy) begin
      read_data[9:0] = occupancy[request_addr[5:0]];
    end
  end

  // Answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_err   <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= request_valid;
      response_err   <= request_valid
                     && !(is_ctrl || is_swap || is_status || is_conflict || is_cal_error
                          || is_credit_init || is_credit || is_occupancy);
      if (request_valid && !request_write) begin
        response_rdata <= read_data;
      end else begin
        response_rdata <= '0;
      end
    end
  end

endmodule
