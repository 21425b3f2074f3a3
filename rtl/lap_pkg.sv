// Shared widths, types and ordering helpers for Syrma-LAP.
package lap_pkg;

  // WIDTHS
  localparam int LANES = 4;
  localparam int LAUNCH_PORTS = 2;
  localparam int AGU_PORTS = 3;
  localparam int PC_BITS = 38;      // PC[39:2]
  localparam int ADDR_BITS = 40;
  localparam int PRD_BITS = 9;
  localparam int ROB_BITS = 9;      // 8 index bits and a wrap bit
  localparam int CKPT_BITS = 5;     // 4 index bits and a wrap bit

  // TABLE GEOMETRY
  localparam int BANKS = 4;
  localparam int TRACKER_ROWS = 64;
  localparam int TAG_BITS = 9;
  localparam int STRIDE_BITS = 11;
  localparam int COUNTER_BITS = 4;
  localparam int DELTA_BITS = 24;

  // Checkpoint id at or younger than reference: (id - ref) mod 32 < 16
  function automatic logic ckpt_at_or_younger(input logic [CKPT_BITS-1:0] id,
                                              input logic [CKPT_BITS-1:0] ref_id);
    logic [CKPT_BITS-1:0] difference;
    difference = id - ref_id;
    return ~difference[CKPT_BITS-1];
  endfunction

  // ROB id a strictly older than b: (b - a) mod 512 in 1..255
  function automatic logic rob_older(input logic [ROB_BITS-1:0] a,
                                     input logic [ROB_BITS-1:0] b);
    logic [ROB_BITS-1:0] difference;
    difference = b - a;
    return ~difference[ROB_BITS-1] & (difference != '0);
  endfunction

  // Stride-table index and tag from PC[39:2]
  function automatic logic [9:0] pc_hash(input logic [PC_BITS-1:0] pc);
    return pc[9:0] ^ pc[19:10] ^ pc[29:20];
  endfunction

  function automatic logic [TAG_BITS-1:0] pc_tag(input logic [PC_BITS-1:0] pc);
    return pc[18:10] ^ pc[37:29];
  endfunction

  // Context-table index and tag from PC, last address and the address before it
  function automatic logic [9:0] context_hash(input logic [PC_BITS-1:0] pc,
                                              input logic [ADDR_BITS-1:0] last,
                                              input logic [ADDR_BITS-1:0] previous);
    return pc[9:0] ^ last[12:3] ^ {previous[7:3], previous[12:8]};
  endfunction

  function automatic logic [TAG_BITS-1:0] context_tag(input logic [PC_BITS-1:0] pc,
                                                      input logic [ADDR_BITS-1:0] last);
    return pc[18:10] ^ last[21:13];
  endfunction

  // Tracker bank and row from a ROB id
  function automatic logic [1:0] tracker_bank(input logic [ROB_BITS-1:0] rob);
    return rob[1:0] ^ rob[3:2] ^ rob[5:4] ^ rob[7:6];
  endfunction

  function automatic logic [5:0] tracker_row(input logic [ROB_BITS-1:0] rob);
    return rob[7:2];
  endfunction

  // FRONT-END TABLES
  localparam int KEY_BITS = 19;            // stride bank, row and tag
  localparam int PC_LOW_BITS = 19;         // PC[20:2], enough for the context hash and tag
  localparam int SPEC_ENTRIES = 16;
  localparam int INFLIGHT_BITS = 6;
  localparam int TRAIN_QUEUE_DEPTH = 8;
  localparam int WRITE_BUFFER_DEPTH = 4;

  // Stride entry: tag, last address, stride and counter
  localparam int STRIDE_TAG_LSB = 55;
  localparam int STRIDE_LAST_LSB = 15;
  localparam int STRIDE_STRIDE_LSB = 4;

  // Context entry: tag, delta and counter; bits 54:28 are zero
  localparam int CONTEXT_TAG_LSB = 55;
  localparam int CONTEXT_DELTA_LSB = 4;

endpackage
