// Testbench constants and word formats

`timescale 1ns/1ps

package hxc_tb_pkg;

  localparam int SLICES = 8;
  localparam int SLOTS = 256;
  localparam int TDM_LATENCY = 10;

  // AHB-side registers
  localparam logic [31:0] ADDR_AHB_STATUS = 32'h0000_0000;
  localparam logic [31:0] ADDR_AHB_ID = 32'h0000_0004;

  // Spine registers
  localparam logic [31:0] SPINE_BASE = 32'h0000_1000;
  localparam logic [31:0] ADDR_CTRL = SPINE_BASE + 32'h000;
  localparam logic [31:0] ADDR_SWAP = SPINE_BASE + 32'h004;
  localparam logic [31:0] ADDR_STATUS = SPINE_BASE + 32'h008;
  localparam logic [31:0] ADDR_CONFLICT = SPINE_BASE + 32'h00C;
  localparam logic [31:0] ADDR_CAL_ERROR = SPINE_BASE + 32'h010;

  // Slice register offsets
  localparam int SLICE_STATUS = 'h000;
  localparam int ECC_INJECT = 'h008;
  localparam int DROP_LATE = 'h010;
  localparam int DROP_FULL = 'h014;
  localparam int DROP_EGRESS = 'h018;
  localparam int DROP_DISABLED = 'h01C;
  localparam int ECC_CORRECTED = 'h020;
  localparam int ECC_UNCORRECT = 'h024;

  // Expected AHB responses
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR_AT_ONCE = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_ANY = 3;

  // Completed AHB responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // Egress slot expectations
  localparam byte SLOT_FREE = 0;
  localparam byte SLOT_TDM = 1;
  localparam byte SLOT_SILENT = 2;

  // AHB_ID of a build of a given slice count
  function automatic logic [31:0] ahb_id_value(int slices);
    return 32'h4858_0100 | 32'(slices);
  endfunction

  function automatic logic [31:0] addr_credit_init(int egress);
    return SPINE_BASE + 32'h020 + 32'(4 * egress);
  endfunction

  function automatic logic [31:0] addr_credit(int egress);
    return SPINE_BASE + 32'h040 + 32'(4 * egress);
  endfunction

  function automatic logic [31:0] addr_occupancy(int bank, int egress);
    return SPINE_BASE + 32'h100 + 32'(4 * (8 * bank + egress));
  endfunction

  function automatic logic [31:0] slice_base(int slice);
    return 32'h0001_0000 + 32'(32'h1000 * slice);
  endfunction

  function automatic logic [31:0] addr_slice(int slice, int offset);
    return slice_base(slice) + 32'(offset);
  endfunction

  function automatic logic [31:0] addr_ring_cfg(int slice, int egress);
    return slice_base(slice) + 32'h040 + 32'(4 * egress);
  endfunction

  function automatic logic [31:0] addr_ring_status(int slice, int egress);
    return slice_base(slice) + 32'h060 + 32'(4 * egress);
  endfunction

  function automatic logic [31:0] addr_cm(int slice, int entry);
    return slice_base(slice) + 32'h400 + 32'(4 * entry);
  endfunction

  function automatic logic [31:0] ring_cfg(int base, int size, bit enable);
    return {enable, 14'd0, 9'(size), 8'(base)};
  endfunction

  // Build a connected calendar entry with even parity over bits 16:0
  function automatic logic [31:0] cal_entry(int bank, int source_slot);
    logic [31:0] entry;
    entry = '0;
    entry[7:0] = 8'(source_slot);
    entry[11:8] = 4'(bank);
    entry[15] = 1'b1;
    entry[16] = ^entry[15:0];
    return entry;
  endfunction

  // Build a free entry that still names a bank, with good parity
  function automatic logic [31:0] free_entry(int bank, int source_slot);
    logic [31:0] entry;
    entry = '0;
    entry[7:0] = 8'(source_slot);
    entry[11:8] = 4'(bank);
    entry[16] = ^entry[15:0];
    return entry;
  endfunction

  // Step a xorshift generator
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = (value == 0) ? 32'h1234_5679 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [223:0] fill(logic [31:0] seed);
    logic [223:0] bits;
    logic [31:0] x;
    x = mix(seed ^ 32'h9E37_79B9);
    for (int i = 0; i < 7; i++) begin
      x = mix(x);
      bits[32*i +: 32] = x;
    end
    return bits;
  endfunction

  // TDM word: tag bit 31 set, frame number in 30:17, parity in 16, epoch in
  // 15:12, source bank in 11:8 and slot in 7:0
  function automatic logic [255:0] tdm_word(int bank, int slot, int frame, bit parity, int epoch,
                                            int version);
    logic [31:0] tag;
    logic [31:0] seed;
    tag = {1'b1, 14'(frame), parity, 4'(epoch), 4'(bank), 8'(slot)};
    seed = tag ^ 32'(version * 32'h0101_0ACB);
    return {tag, fill(seed)};
  endfunction

  // Cell word: number in tag 30:16 and data 31:0, epoch in tag 15:8,
  // source in 7:4 and egress in 3:0
  function automatic logic [255:0] cell_word(int source, int egress, int number, int epoch);
    logic [31:0] tag;
    logic [223:0] data;
    tag = {1'b0, 15'(number), 8'(epoch), 4'(source), 4'(egress)};
    data = fill(tag ^ 32'(number * 7));
    data[31:0] = 32'(number);
    return {tag, data};
  endfunction

  function automatic int word_bank(logic [255:0] word);
    return int'(word[235:232]);
  endfunction

  function automatic int word_slot(logic [255:0] word);
    return int'(word[231:224]);
  endfunction

  function automatic int cell_source(logic [255:0] word);
    return int'(word[231:228]);
  endfunction

  function automatic int cell_egress(logic [255:0] word);
    return int'(word[227:224]);
  endfunction

  function automatic int cell_epoch(logic [255:0] word);
    return int'(word[239:232]);
  endfunction

  function automatic int cell_sequence(logic [255:0] word);
    return int'(word[31:0]);
  endfunction

  // Data bits flipped by an injected error at codeword bit p of a lane
  function automatic logic [255:0] flip_mask(int lane, int bit_index, bit double_error);
    logic [255:0] mask;
    int second;
    mask = '0;
    if (bit_index >= 72)
      return mask;
    if (bit_index < 64)
      mask[64 * lane + bit_index] = 1'b1;
    if (double_error) begin
      second = (bit_index + 1) % 72;
      if (second < 64)
        mask[64 * lane + second] = 1'b1;
    end
    return mask;
  endfunction

endpackage
