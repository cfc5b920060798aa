// Configuration router

module hxc_config_router #(
  parameter int NUM_SLICES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Configuration master
  input  logic            cfg_req_valid,
  input  logic [3:0]      cfg_req_block,
  input  logic            cfg_req_write,
  input  logic [9:0]      cfg_req_addr,
  input  logic [31:0]     cfg_req_wdata,
  output logic            cfg_rsp_valid,
  output logic            cfg_rsp_err,
  output logic [31:0]     cfg_rsp_rdata,

  // Requests after the centre station
  output logic [7:0]      slice_request_valid,
  output logic            spine_request_valid,
  output logic            request_write,
  output logic [9:0]      request_addr,
  output logic [31:0]     request_wdata,

  // Responses of the column stations and the spine registers
  input  logic [7:0]      slice_response_valid,
  input  logic [7:0]      slice_response_err,
  input  logic [7:0][31:0] slice_response_rdata,
  input  logic            spine_response_valid,
  input  logic            spine_response_err,
  input  logic [31:0]     spine_response_rdata
);

  localparam logic [3:0] SPINE_BLOCK = 4'd8;

  logic        request_valid;
  logic [3:0]  request_block;
  logic        response_valid;
  logic        response_err;
  logic [31:0] response_rdata;

  // Centre request station
  hxc_station #(
    .WIDTH (47)
  ) u_request_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (cfg_req_valid),
    .in_data   ({cfg_req_block, cfg_req_write, cfg_req_addr, cfg_req_wdata}),
    .out_valid (request_valid),
    .out_data  ({request_block, request_write, request_addr, request_wdata})
  );

  // Decode the block
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_request_valid[slice] = slice < NUM_SLICES
                                && request_valid
                                && request_block == 4'(slice);
    end
  end

  assign spine_request_valid = request_valid && request_block == SPINE_BLOCK;

  // Merge the responses of the one request in flight
  always_comb begin
    response_valid = spine_response_valid;
    response_err   = spine_response_valid && spine_response_err;
    response_rdata = spine_response_valid ? spine_response_rdata : 32'd0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (slice_response_valid[slice]) begin
        response_valid = 1'b1;
        response_err   = response_err | slice_response_err[slice];
        response_rdata = response_rdata | slice_response_rdata[slice];
      end
    end
  end

  // Centre response station
  hxc_station #(
    .WIDTH (33)
  ) u_response_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (response_valid),
    .in_data   ({response_err, response_rdata}),
    .out_valid (cfg_rsp_valid),
    .out_data  ({cfg_rsp_err, cfg_rsp_rdata})
  );

endmodule
