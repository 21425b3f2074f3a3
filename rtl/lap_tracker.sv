// In-flight tracker: records each launch, checks it against its AGU result and raises flushes.
module lap_tracker
  import lap_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         walk_active,

  // AGU VALIDATION PORT
  input  logic [2:0]   agu_valid,
  input  logic [26:0]  agu_rob,
  input  logic [119:0] agu_addr,
  input  logic [113:0] agu_pc,

  // ROB IDS RENAMED AT RN
  input  logic [3:0]   rn_valid,
  input  logic [35:0]  rn_rob,

  // KILL BROADCAST
  input  logic         kill_valid,
  input  logic         kill_all,
  input  logic [4:0]   kill_ckpt,

  // LAUNCHES AND PICKS FROM THE QUEUE
  input  logic [1:0]   track_valid,
  input  logic [17:0]  track_rob,
  input  logic [9:0]   track_ckpt,
  input  logic [79:0]  track_addr,
  input  logic [1:0]   pick_valid,
  input  logic [3:0]   pick_bank,
  input  logic [5:0]   a1_pick_hit,

  // TO THE QUEUE
  output logic [255:0] seen,
  output logic [2:0]   a1_valid,
  output logic [26:0]  a1_rob,
  output logic [3:0]   bank_full,

  // FLUSH PORT
  output logic         flush_valid,
  output logic [4:0]   flush_ckpt,
  output logic [8:0]   flush_rob,
  output logic         flush_overflow,       // the flushed load found its validation queue full

  // FLUSHING MISMATCH TO TRAINING
  output logic         train_flush_valid,
  output logic [37:0]  train_flush_pc,
  output logic [39:0]  train_flush_addr,

  // EVENTS
  output logic [1:0]   count_validations,
  output logic [1:0]   count_releases,
  output logic         count_flushes
);

  localparam int ENTRIES = 256;
  localparam int ROWS = TRACKER_ROWS;
  localparam int BUFFER_SLOTS = 2;
  localparam int STAGES = 4;                 // S2, S3, S4 and A3
  localparam int FLUSH_WINDOW = 8;
  localparam int RECOVER_WINDOW = 6;         // a kill acts on A3 itself in its own cycle

  function automatic logic killed(input logic [CKPT_BITS-1:0] ckpt);
    return kill_valid & (kill_all | ckpt_at_or_younger(ckpt, kill_ckpt));
  endfunction

  typedef struct packed {
    logic                 pick;              // prediction is in launch register `port`
    logic                 port;
    logic                 waiting;           // stored address not compared yet
    logic                 late;              // second in its bank's validation queue
    logic [1:0]           bank;
    logic                 mismatch;
    logic                 overflow;          // no room in the validation queue
    logic [ROB_BITS-1:0]  rob;
    logic [CKPT_BITS-1:0] ckpt;
    logic [ADDR_BITS-1:0] addr;
    logic [PC_BITS-1:0]   pc;
  } validation_t;

  // LAUNCH FIELDS
  logic [ROB_BITS-1:0]  launch_rob [LAUNCH_PORTS];
  logic [CKPT_BITS-1:0] launch_ckpt [LAUNCH_PORTS];
  logic [ADDR_BITS-1:0] launch_addr [LAUNCH_PORTS];
  logic [1:0]           launch_bank [LAUNCH_PORTS];

  always_comb begin
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      launch_rob[p] = track_rob[p*ROB_BITS +: ROB_BITS];
      launch_ckpt[p] = track_ckpt[p*CKPT_BITS +: CKPT_BITS];
      launch_addr[p] = track_addr[p*ADDR_BITS +: ADDR_BITS];
      launch_bank[p] = tracker_bank(launch_rob[p]);
    end
  end

  // A1 REGISTERS

  // AGU results are taken only after the table clear walk
  logic [AGU_PORTS-1:0] a1_valid_q;
  logic [ROB_BITS-1:0]  a1_rob_q [AGU_PORTS];
  logic [ADDR_BITS-1:0] a1_addr_q [AGU_PORTS];
  logic [PC_BITS-1:0]   a1_pc_q [AGU_PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      a1_valid_q <= '0;
    end else begin
      a1_valid_q <= agu_valid & {AGU_PORTS{~walk_active}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < AGU_PORTS; k++) begin
      a1_rob_q[k] <= agu_rob[k*ROB_BITS +: ROB_BITS];
      a1_addr_q[k] <= agu_addr[k*ADDR_BITS +: ADDR_BITS];
      a1_pc_q[k] <= agu_pc[k*PC_BITS +: PC_BITS];
    end
  end

  always_comb begin
    a1_valid = a1_valid_q;
    for (int k = 0; k < AGU_PORTS; k++) begin
      a1_rob[k*ROB_BITS +: ROB_BITS] = a1_rob_q[k];
    end
  end

  // TRACKER STATE
  logic [ENTRIES-1:0]   entry_valid;
  logic [CKPT_BITS-1:0] entry_ckpt [ENTRIES];
  logic [ENTRIES-1:0]   seen_q;

  assign seen = seen_q;

  // A1 LOOKUP
  logic [AGU_PORTS-1:0]    tracked;
  logic [CKPT_BITS-1:0]    tracked_ckpt [AGU_PORTS];
  logic [AGU_PORTS-1:0]    tracked_killed;
  logic [LAUNCH_PORTS-1:0] launch_hit [AGU_PORTS];
  logic [LAUNCH_PORTS-1:0] pick_hit [AGU_PORTS];
  logic [AGU_PORTS-1:0]    request;
  logic [1:0]              a1_bank [AGU_PORTS];

  always_comb begin
    for (int k = 0; k < AGU_PORTS; k++) begin
      tracked[k] = entry_valid[a1_rob_q[k][7:0]];
      tracked_ckpt[k] = entry_ckpt[a1_rob_q[k][7:0]];
      tracked_killed[k] = killed(tracked_ckpt[k]);
      a1_bank[k] = tracker_bank(a1_rob_q[k]);
      for (int p = 0; p < LAUNCH_PORTS; p++) begin
        launch_hit[k][p] = track_valid[p] & (launch_rob[p] == a1_rob_q[k]);
        pick_hit[k][p] = a1_pick_hit[2*k+p];
      end
      request[k] = a1_valid_q[k] & ~|launch_hit[k] & ~|pick_hit[k] & tracked[k] & ~tracked_killed[k];
    end
  end

  // VALIDATION QUEUE ADMISSION

  // A bank's queue gives up its head to the read port every cycle, so a new
  // request finds room unless the second place stays taken. Same-cycle requests
  // for one bank are taken in AGU port order; one that finds no room is flushed.
  logic                 queue_head_valid [BANKS];
  logic [5:0]           queue_head_row [BANKS];
  logic                 queue_next_valid [BANKS];
  logic [5:0]           queue_next_row [BANKS];
  logic [1:0]           new_valid [BANKS];
  logic [5:0]           new_row [BANKS][2];
  logic [AGU_PORTS-1:0] admitted;
  logic [AGU_PORTS-1:0] admitted_late;

  always_comb begin
    admitted = '0;
    admitted_late = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] taken;
      logic [1:0] room;
      taken = '0;
      room = queue_next_valid[b] ? 2'd1 : 2'd2;
      new_valid[b] = '0;
      new_row[b][0] = '0;
      new_row[b][1] = '0;
      for (int k = 0; k < AGU_PORTS; k++) begin
        if (request[k] && a1_bank[k] == 2'(b) && taken < room) begin
          admitted[k] = 1'b1;
          admitted_late[k] = queue_next_valid[b] | (taken != 2'd0);
          new_valid[b][taken[0]] = 1'b1;
          new_row[b][taken[0]] = tracker_row(a1_rob_q[k]);
          taken = taken + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        queue_head_valid[b] <= 1'b0;
        queue_next_valid[b] <= 1'b0;
      end else begin
        queue_head_valid[b] <= queue_next_valid[b] | new_valid[b][0];
        queue_next_valid[b] <= queue_next_valid[b] ? new_valid[b][0] : new_valid[b][1];
      end
      queue_head_row[b] <= queue_next_valid[b] ? queue_next_row[b] : new_row[b][0];
      queue_next_row[b] <= queue_next_valid[b] ? new_row[b][0] : new_row[b][1];
    end
  end

  // TRACKER WRITE

  // A launch makes an entry unless its AGU result has already been at A1 (seen
  // bit set) or is there now; those launches are validated from the launch
  // registers instead. track_valid already excludes killed launches.
  logic [LAUNCH_PORTS-1:0] entry_set;

  always_comb begin
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      logic at_a1;
      at_a1 = 1'b0;
      for (int k = 0; k < AGU_PORTS; k++) begin
        at_a1 = at_a1 | (a1_valid_q[k] & launch_hit[k][p]);
      end
      entry_set[p] = track_valid[p] & ~seen_q[launch_rob[p][7:0]] & ~at_a1;
    end
  end

  // WRITE BUFFERS AND REGISTER FILE BANKS
  logic [ADDR_BITS-1:0] bank_predicted [BANKS];
  logic [1:0]           buffer_count_next [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BUFFER_SLOTS-1:0] slot_valid;
    logic [5:0]              slot_row [BUFFER_SLOTS];
    logic [ADDR_BITS-1:0]    slot_addr [BUFFER_SLOTS];
    logic                    write_pointer;
    logic                    read_pointer;
    logic [LAUNCH_PORTS-1:0] incoming;
    logic [1:0]              incoming_count;
    logic [BUFFER_SLOTS-1:0] slot_write;
    logic [LAUNCH_PORTS-1:0] slot_source;   // launch port written into each slot
    logic                    drain;

    // Incoming launches fill slots from the write pointer in port order
    always_comb begin
      for (int p = 0; p < LAUNCH_PORTS; p++) begin
        incoming[p] = entry_set[p] & (launch_bank[p] == 2'(b));
      end
      incoming_count = {1'b0, incoming[0]} + {1'b0, incoming[1]};
      slot_write = '0;
      slot_source = '0;
      if (incoming[0]) begin
        slot_write[write_pointer] = 1'b1;
        slot_source[write_pointer] = 1'b0;
      end
      if (incoming[1]) begin
        slot_write[write_pointer ^ incoming[0]] = 1'b1;
        slot_source[write_pointer ^ incoming[0]] = 1'b1;
      end
      drain = slot_valid[read_pointer];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        for (int s = 0; s < BUFFER_SLOTS; s++) begin
          slot_valid[s] <= (slot_valid[s] & ~(drain & (read_pointer == 1'(s)))) | slot_write[s];
        end
        write_pointer <= write_pointer ^ (incoming_count == 2'd1);
        read_pointer <= read_pointer ^ drain;
      end
    end

    for (genvar s = 0; s < BUFFER_SLOTS; s++) begin : g_slot
      logic slot_clk;

      lap_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [5:0]           row_q;
      logic [ADDR_BITS-1:0] addr_q;

      always_ff @(posedge slot_clk) begin
        row_q <= tracker_row(launch_rob[slot_source[s]]);
        addr_q <= launch_addr[slot_source[s]];
      end

      assign slot_row[s] = row_q;
      assign slot_addr[s] = addr_q;
    end

    assign buffer_count_next[b] = 2'(slot_valid[0]) + 2'(slot_valid[1]) - 2'(drain) + incoming_count;

    // Read of the validation queue head; a write-buffer hit supplies the
    // address instead, and also avoids reading a row in its write cycle.
    logic [BUFFER_SLOTS-1:0] search;
    logic                    search_hit;
    logic [ADDR_BITS-1:0]    search_addr;
    logic                    hit_q;
    logic [ADDR_BITS-1:0]    hit_addr_q;
    logic                    hit_clk;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]             read_data;      // bits 63:40 are written as zero
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      search_addr = '0;
      for (int s = 0; s < BUFFER_SLOTS; s++) begin
        search[s] = slot_valid[s] & (slot_row[s] == queue_head_row[b]);
        search_addr = search_addr | ({ADDR_BITS{search[s]}} & slot_addr[s]);
      end
      search_hit = queue_head_valid[b] & |search;
    end

    lap_clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (search_hit),
      .test_enable (scan_en),
      .gated_clk   (hit_clk)
    );

    always_ff @(posedge clk) begin
      hit_q <= search_hit;
    end

    always_ff @(posedge hit_clk) begin
      hit_addr_q <= search_addr;
    end

    lap_regfile_64x64 u_regfile (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (queue_head_valid[b] & ~search_hit),
      .read_address  (queue_head_row[b]),
      .read_data     (read_data),
      .write_enable  (drain),
      .write_address (slot_row[read_pointer]),
      .write_data    ({{(64-ADDR_BITS){1'b0}}, slot_addr[read_pointer]})
    );

    assign bank_predicted[b] = hit_q ? hit_addr_q : read_data[ADDR_BITS-1:0];
  end

  // ENTRY VALID, CHECKPOINT AND SEEN BITS

  // A kill wins over a set in the same cycle through track_valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic cleared;
      logic set;
      logic entry_killed;
      cleared = 1'b0;
      set = 1'b0;
      for (int k = 0; k < AGU_PORTS; k++) begin
        cleared = cleared | (a1_valid_q[k] & (a1_rob_q[k][7:0] == 8'(i)));
      end
      for (int p = 0; p < LAUNCH_PORTS; p++) begin
        set = set | (entry_set[p] & (launch_rob[p][7:0] == 8'(i)));
      end
      entry_killed = killed(entry_ckpt[i]);
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= (entry_valid[i] & ~entry_killed & ~cleared) | set;
      end
    end
  end

  // Seen bits are set at A1 and cleared when the ROB id is renamed; the clear
  // wins because an AGU result always comes after its own rename.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic set;
      logic cleared;
      set = 1'b0;
      cleared = 1'b0;
      for (int k = 0; k < AGU_PORTS; k++) begin
        set = set | (a1_valid_q[k] & (a1_rob_q[k][7:0] == 8'(i)));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        cleared = cleared | (rn_valid[lane] & (rn_rob[lane*ROB_BITS +: 8] == 8'(i)));
      end
      if (reset) begin
        seen_q[i] <= 1'b0;
      end else begin
        seen_q[i] <= (seen_q[i] | set) & ~cleared;
      end
    end
  end

  // Checkpoints are clocked by row, four ROB ids to a row
  for (genvar row = 0; row < ROWS; row++) begin : g_ckpt_row
    logic                 row_write;
    logic                 row_clk;
    logic [CKPT_BITS-1:0] field [4];

    always_comb begin
      row_write = 1'b0;
      for (int p = 0; p < LAUNCH_PORTS; p++) begin
        row_write = row_write | (entry_set[p] & (launch_rob[p][7:2] == 6'(row)));
      end
    end

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (entry_set[0] && launch_rob[0][7:0] == 8'(4*row + j)) begin
          field[j] <= launch_ckpt[0];
        end else if (entry_set[1] && launch_rob[1][7:0] == 8'(4*row + j)) begin
          field[j] <= launch_ckpt[1];
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_field
      assign entry_ckpt[4*row + j] = field[j];
    end
  end

  // VALIDATION PIPELINE

  // Every AGU result with a launch reaches A3 exactly four cycles after A1,
  // whichever way its prediction is found.
  logic [AGU_PORTS-1:0] stage_valid [STAGES];
  validation_t          stage [STAGES][AGU_PORTS];
  logic [AGU_PORTS-1:0] stage_valid_next [STAGES];
  validation_t          stage_next [STAGES][AGU_PORTS];
  logic [AGU_PORTS-1:0] stage_load [STAGES];

  always_comb begin
    // A1 to S2
    for (int k = 0; k < AGU_PORTS; k++) begin
      validation_t entry;
      logic        port;
      port = launch_hit[k][1] | (~launch_hit[k][0] & pick_hit[k][1]);
      entry.pick = ~|launch_hit[k] & |pick_hit[k];
      entry.port = port;
      entry.waiting = admitted[k];
      entry.late = admitted_late[k];
      entry.bank = a1_bank[k];
      entry.mismatch = |launch_hit[k] ? (launch_addr[port] != a1_addr_q[k]) : ~admitted[k];
      entry.overflow = request[k] & ~admitted[k];
      entry.rob = a1_rob_q[k];
      entry.ckpt = |launch_hit[k] ? launch_ckpt[port] : tracked_ckpt[k];
      entry.addr = a1_addr_q[k];
      entry.pc = a1_pc_q[k];
      stage_next[0][k] = entry;
      stage_valid_next[0][k] = a1_valid_q[k] & (|launch_hit[k] | |pick_hit[k] | request[k]);
    end
    stage_load[0] = a1_valid_q;

    // S2 to S3: a prediction picked at A1 is now in its launch register
    for (int k = 0; k < AGU_PORTS; k++) begin
      validation_t entry;
      entry = stage[0][k];
      if (entry.pick) begin
        entry.ckpt = launch_ckpt[entry.port];
        entry.mismatch = launch_addr[entry.port] != entry.addr;
        entry.pick = 1'b0;
      end
      stage_next[1][k] = entry;
      stage_valid_next[1][k] = stage_valid[0][k] & ~killed(entry.ckpt);
    end
    stage_load[1] = stage_valid[0];

    // S3 to S4 and S4 to A3: stored addresses from the first and second read
    for (int stage_index = 1; stage_index < 3; stage_index++) begin
      for (int k = 0; k < AGU_PORTS; k++) begin
        validation_t entry;
        entry = stage[stage_index][k];
        if (entry.waiting && (entry.late == (stage_index == 2))) begin
          entry.mismatch = bank_predicted[entry.bank] != entry.addr;
          entry.waiting = 1'b0;
        end
        stage_next[stage_index+1][k] = entry;
        stage_valid_next[stage_index+1][k] = stage_valid[stage_index][k] & ~killed(entry.ckpt);
      end
      stage_load[stage_index+1] = stage_valid[stage_index];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage_index = 0; stage_index < STAGES; stage_index++) begin
      if (reset) begin
        stage_valid[stage_index] <= '0;
      end else begin
        stage_valid[stage_index] <= stage_valid_next[stage_index];
      end
    end
  end

  // Stage payloads are clocked only behind a valid result
  for (genvar stage_index = 0; stage_index < STAGES; stage_index++) begin : g_stage
    for (genvar k = 0; k < AGU_PORTS; k++) begin : g_lane
      logic        lane_clk;
      validation_t payload;

      lap_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[stage_index][k]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        payload <= stage_next[stage_index][k];
      end

      assign stage[stage_index][k] = payload;
    end
  end

  // A3 FLUSH SELECT

  // The held checkpoint holds back a second flush for loads that the last flush
  // or kill already covers, until that kill has reached every stage.
  logic                 held_all;
  logic [CKPT_BITS-1:0] held_ckpt;
  logic [3:0]           held_timer;
  logic                 held_active;
  logic [AGU_PORTS-1:0] candidate;
  logic [AGU_PORTS-1:0] release_lane;
  logic [AGU_PORTS-1:0] winner;
  validation_t          chosen;

  assign held_active = held_timer != '0;

  always_comb begin
    for (int k = 0; k < AGU_PORTS; k++) begin
      logic lane_killed;
      logic held;
      lane_killed = killed(stage[3][k].ckpt);
      held = held_active & (held_all | ckpt_at_or_younger(stage[3][k].ckpt, held_ckpt));
      candidate[k] = stage_valid[3][k] & stage[3][k].mismatch & ~lane_killed & ~held;
      release_lane[k] = stage_valid[3][k] & ~stage[3][k].mismatch & ~lane_killed;
    end

    for (int k = 0; k < AGU_PORTS; k++) begin
      winner[k] = candidate[k];
      for (int j = 0; j < AGU_PORTS; j++) begin
        if (j != k && candidate[j]) begin
          if (rob_older(stage[3][j].rob, stage[3][k].rob) || (j < k && stage[3][j].rob == stage[3][k].rob)) begin
            winner[k] = 1'b0;
          end
        end
      end
    end

    chosen = '0;
    for (int k = 0; k < AGU_PORTS; k++) begin
      chosen = chosen | ({$bits(validation_t){winner[k]}} & stage[3][k]);
    end
  end

  // HELD CHECKPOINT

  // A kill replaces the held checkpoint when it is at or older than it. The
  // kill of the block's own flush arrives one cycle after the flush register at
  // the held checkpoint, so it only restarts a window that ends in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_all <= 1'b0;
      held_timer <= '0;
    end else if (|candidate) begin
      held_all <= 1'b0;
      held_ckpt <= chosen.ckpt;
      held_timer <= 4'(FLUSH_WINDOW);
    end else if (kill_valid && kill_all) begin
      held_all <= 1'b1;
      held_timer <= 4'(RECOVER_WINDOW);
    end else if (kill_valid && (!held_active || (!held_all && ckpt_at_or_younger(held_ckpt, kill_ckpt)))) begin
      held_all <= 1'b0;
      held_ckpt <= kill_ckpt;
      held_timer <= 4'(RECOVER_WINDOW);
    end else if (held_active) begin
      held_timer <= held_timer - 4'd1;
    end
  end

  // FLUSH REGISTER
  logic                 flush_clk;
  logic                 flush_valid_q;
  logic                 flush_overflow_q;
  logic [CKPT_BITS-1:0] flush_ckpt_q;
  logic [ROB_BITS-1:0]  flush_rob_q;
  logic [PC_BITS-1:0]   flush_pc_q;
  logic [ADDR_BITS-1:0] flush_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid_q <= 1'b0;
      flush_overflow_q <= 1'b0;
    end else begin
      flush_valid_q <= |candidate;
      flush_overflow_q <= |candidate & chosen.overflow;
    end
  end

  // The port fields are reset so that flush_* is never unknown after reset
  lap_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (|candidate | reset),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (reset) begin
      flush_ckpt_q <= '0;
      flush_rob_q <= '0;
    end else begin
      flush_ckpt_q <= chosen.ckpt;
      flush_rob_q <= chosen.rob;
    end
    flush_pc_q <= chosen.pc;
    flush_addr_q <= chosen.addr;
  end

  assign flush_valid = flush_valid_q;
  assign flush_overflow = flush_overflow_q;
  assign flush_ckpt = flush_ckpt_q;
  assign flush_rob = flush_rob_q;
  assign train_flush_valid = flush_valid_q;
  assign train_flush_pc = flush_pc_q;
  assign train_flush_addr = flush_addr_q;

  // WRITE-BUFFER FULL MASK

  // Picks of cycle t write their buffer in t+1. The mask for t+1 adds this
  // cycle's picks to what is left after this cycle's writes and one drain; two
  // or more would leave no room for two picks to one bank in t+1.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] picks;
      logic [1:0] after_drain;
      picks = 2'(pick_valid[0] & (pick_bank[1:0] == 2'(b))) + 2'(pick_valid[1] & (pick_bank[3:2] == 2'(b)));
      after_drain = (buffer_count_next[b] == 2'd0) ? 2'd0 : buffer_count_next[b] - 2'd1;
      if (reset) begin
        bank_full[b] <= 1'b0;
      end else begin
        bank_full[b] <= ({1'b0, after_drain} + {1'b0, picks}) >= 3'd2;
      end
    end
  end

  // EVENT COUNTS
  assign count_validations = 2'(a1_valid_q[0]) + 2'(a1_valid_q[1]) + 2'(a1_valid_q[2]);
  assign count_releases = 2'(release_lane[0]) + 2'(release_lane[1]) + 2'(release_lane[2]);
  assign count_flushes = flush_valid_q;

endmodule
