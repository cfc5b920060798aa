// Slice registers and counters

module hxc_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_cfg_req,
  input  logic        fab_cfg_write,
  input  logic [9:0]  fab_cfg_addr,
  input  logic [31:0] fab_cfg_wdata,
  output logic        fab_cfg_ack,
  output logic        fab_cfg_err,
  output logic [31:0] fab_cfg_rdata,
  input  logic        clear_done,
  input  logic        tdm_active,
  input  logic        active_calendar,
  output logic [3:0]  inject_lane_armed,
  output logic [71:0] inject_position,
  input  logic        bank_write,
  input  logic        drop_late,
  input  logic        drop_full,
  input  logic        drop_egress,
  input  logic        drop_disabled,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrect,
  output logic        ring_config_write,
  output logic [2:0]  ring_config_ring,
  output logic [7:0]  ring_config_base,
  output logic [8:0]  ring_config_size,
  output logic        ring_config_enable,
  input  logic        ring_config_error,
  input  logic [31:0] ring_config_word,
  input  logic [31:0] ring_status_word,
  output logic        software_access,
  output logic        software_write,
  output logic [7:0]  software_index,
  output logic [31:0] software_data,
  input  logic [31:0] software_read_data
);

  localparam int COUNTERS = 6;

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_data;

  logic        decode_status;
  logic        decode_inject;
  logic        decode_counter;
  logic        decode_ring_config;
  logic        decode_ring_status;
  logic        decode_memory;

  logic        pending;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        select_status;
  logic        select_inject;
  logic        select_counter;
  logic        select_ring_config;
  logic        select_ring_status;
  logic        select_memory;
  logic        select_none;

  logic        execute;
  logic        execute_write;
  logic [15:0] counter_value [COUNTERS];
  logic [5:0]  counter_event;
  logic [5:0]  counter_clear;
  logic [15:0] counter_read;
  logic [31:0] read_value;

  logic        inject_write;
  logic        inject_armed;
  logic        inject_double;
  logic [1:0]  inject_lane;
  logic [6:0]  inject_bit;
  logic [6:0]  inject_next_bit;

  logic        respond;
  logic        response_error;
  logic        response_memory;
  logic [31:0] response_data;

  // Sample the request at the fabric edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= fab_cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= fab_cfg_write;
    request_addr <= fab_cfg_addr;
    request_data <= fab_cfg_wdata;
  end

  // Decode the word offset
  assign decode_status = request_addr == 10'd0;
  assign decode_inject = request_addr == 10'd2;
  assign decode_counter = request_addr >= 10'd4 && request_addr <= 10'd9;
  assign decode_ring_config = request_addr[9:3] == 7'd2;
  assign decode_ring_status = request_addr[9:3] == 7'd3;
  assign decode_memory = request_addr[9:8] == 2'b01;

  // Hold the request until the memory clear is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request) begin
      pending <= 1'b1;
    end else if (execute) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      held_write <= request_write;
      held_addr <= request_addr[7:0];
      held_data <= request_data;
      select_status <= decode_status;
      select_inject <= decode_inject;
      select_counter <= decode_counter;
      select_ring_config <= decode_ring_config;
      select_ring_status <= decode_ring_status;
      select_memory <= decode_memory;
      select_none <= ~(decode_status | decode_inject | decode_counter | decode_ring_config | decode_ring_status | decode_memory);
    end
  end

  // Run the request
  assign execute = pending & clear_done;
  assign execute_write = execute & held_write;

  assign ring_config_write = execute_write & select_ring_config;
  assign ring_config_ring = held_addr[2:0];
  assign ring_config_base = held_data[7:0];
  assign ring_config_size = held_data[16:8];
  assign ring_config_enable = held_data[31];

  assign software_access = execute & select_memory;
  assign software_write = held_write;
  assign software_index = held_addr[7:0];
  assign software_data = held_data;

  // Keep the error injection armed until a word is written. The lane and
  // the codeword bits are decoded here, so that the write data to the far
  // sub-banks passes only an AND and an XOR.
  assign inject_write = execute_write & select_inject;
  assign inject_armed = |inject_lane_armed;
  // A position beyond the codeword has no second bit either
  always_comb begin
    if (held_data[10:4] == 7'd71) begin
      inject_next_bit = 7'd0;
    end else if (held_data[10:4] > 7'd71) begin
      inject_next_bit = 7'd127;
    end else begin
      inject_next_bit = held_data[10:4] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_lane_armed <= '0;
      inject_double <= 1'b0;
      inject_lane <= '0;
      inject_bit <= '0;
    end else if (inject_write) begin
      inject_lane_armed <= {4{held_data[0]}} & (4'(1) << held_data[3:2]);
      inject_double <= held_data[1];
      inject_lane <= held_data[3:2];
      inject_bit <= held_data[10:4];
    end else if (bank_write) begin
      inject_lane_armed <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_write) begin
      for (int position = 0; position < 72; position++) begin
        inject_position[position] <= held_data[10:4] == 7'(position) || (held_data[1] && inject_next_bit == 7'(position));
      end
    end
  end

  // Count drops and corrections
  assign counter_event = {ecc_uncorrect, ecc_corrected, drop_disabled, drop_egress, drop_full, drop_late};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    assign counter_clear[n] = execute_write && select_counter && held_addr[3:0] == 4'(n + 4);

    hxc_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (counter_event[n]),
      .clear     (counter_clear[n]),
      .value     (counter_value[n])
    );
  end

  always_comb begin
    case (held_addr[3:0])
      4'd4: counter_read = counter_value[0];
      4'd5: counter_read = counter_value[1];
      4'd6: counter_read = counter_value[2];
      4'd7: counter_read = counter_value[3];
      4'd8: counter_read = counter_value[4];
      default: counter_read = counter_value[5];
    endcase
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (select_status) begin
      read_value = {29'd0, active_calendar, tdm_active, clear_done};
    end
    if (select_inject) begin
      read_value = {21'd0, inject_bit, inject_lane, inject_double, inject_armed};
    end
    if (select_counter) begin
      read_value = {16'd0, counter_read};
    end
    if (select_ring_config) begin
      read_value = ring_config_word;
    end
    if (select_ring_status) begin
      read_value = ring_status_word;
    end
  end

  // Answer one edge after the access, so that a memory read has its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond <= 1'b0;
      response_error <= 1'b0;
      response_memory <= 1'b0;
      response_data <= '0;
    end else begin
      respond <= execute;
      response_error <= select_none | (select_ring_config & held_write & ring_config_error);
      response_memory <= select_memory & ~held_write;
      response_data <= held_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_cfg_ack <= 1'b0;
      fab_cfg_err <= 1'b0;
      fab_cfg_rdata <= '0;
    end else begin
      fab_cfg_ack <= respond;
      fab_cfg_err <= respond & response_error;
      if (respond) begin
        fab_cfg_rdata <= (response_memory & ~response_error) ? software_read_data : response_data;
      end
    end
  end

endmodule
