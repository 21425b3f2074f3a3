// Training request queue from AGU results, with same-PC merging and a slot for flush mismatches.
module lap_train
  import lap_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           init_active,

  // CONFIGURATION
  input  logic                           train_enable,

  // AGU RESULTS
  input  logic [AGU_PORTS-1:0]           agu_valid,
  input  logic [AGU_PORTS*ROB_BITS-1:0]  agu_rob,
  input  logic [AGU_PORTS*ADDR_BITS-1:0] agu_addr,
  input  logic [AGU_PORTS*PC_BITS-1:0]   agu_pc,

  // FLUSH MISMATCH
  input  logic                           mismatch_valid,
  input  logic [PC_BITS-1:0]             mismatch_pc,
  input  logic [ADDR_BITS-1:0]           mismatch_address,

  // TRAINING SLOT
  output logic                           train_valid,
  output logic [1:0]                     train_bank,
  output logic [7:0]                     train_row,
  output logic [TAG_BITS-1:0]            train_tag,
  output logic [PC_LOW_BITS-1:0]         train_pc_low,
  output logic [ADDR_BITS-1:0]           train_address,
  output logic [1:0]                     train_count,
  output logic                           train_clear,
  output logic                           train_step_valid,
  output logic [STRIDE_BITS-1:0]         train_step,
  input  logic                           train_accept,

  // AGU RESULTS FOR THE SPECULATIVE TABLE
  output logic [AGU_PORTS-1:0]           spec_agu_valid,
  output logic [AGU_PORTS*KEY_BITS-1:0]  spec_agu_key,
  output logic [AGU_PORTS*ROB_BITS-1:0]  spec_agu_rob,
  output logic [AGU_PORTS*ADDR_BITS-1:0] spec_agu_address,

  // EVENTS
  output logic [2:0]                     train_request_count,
  output logic [2:0]                     train_drop_count
);

  localparam int QD = TRAIN_QUEUE_DEPTH;
  localparam int QB = $clog2(QD);

  function automatic logic [KEY_BITS-1:0] key_of(input logic [PC_BITS-1:0] pc);
    logic [9:0] hash;
    hash = pc_hash(pc);
    return {hash[1:0], hash[9:2], pc_tag(pc)};
  endfunction

  // INTAKE REGISTERS
  logic [AGU_PORTS-1:0]      in_valid;
  logic [AGU_PORTS-1:0]      in_clk;
  logic [ROB_BITS-1:0]       in_rob [AGU_PORTS];
  logic [ADDR_BITS-1:0]      in_addr [AGU_PORTS];
  logic [PC_BITS-1:0]        in_pc [AGU_PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= agu_valid & {AGU_PORTS{~init_active}};
    end
  end

  for (genvar port = 0; port < AGU_PORTS; port++) begin : g_intake
    logic [ROB_BITS-1:0]  rob_q;
    logic [ADDR_BITS-1:0] addr_q;
    logic [PC_BITS-1:0]   pc_q;

    lap_clock_gate u_gate (
      .clk        (clk),
      .enable     (agu_valid[port]),
      .test_enable(scan_en),
      .gated_clk  (in_clk[port])
    );

    always_ff @(posedge in_clk[port]) begin
      rob_q <= agu_rob[port*ROB_BITS +: ROB_BITS];
      addr_q <= agu_addr[port*ADDR_BITS +: ADDR_BITS];
      pc_q <= agu_pc[port*PC_BITS +: PC_BITS];
    end

    assign in_rob[port] = rob_q;
    assign in_addr[port] = addr_q;
    assign in_pc[port] = pc_q;
  end

  // PROGRAM ORDER
  // A result's slot is the number of valid results older than it.
  logic [1:0]                in_slot [AGU_PORTS];
  logic [AGU_PORTS-1:0]      slot_valid_next;
  logic [KEY_BITS-1:0]       slot_key_next [AGU_PORTS];
  logic [PC_LOW_BITS-1:0]    slot_pc_low_next [AGU_PORTS];
  logic [ADDR_BITS-1:0]      slot_addr_next [AGU_PORTS];
  logic [ROB_BITS-1:0]       slot_rob_next [AGU_PORTS];

  always_comb begin
    for (int port = 0; port < AGU_PORTS; port++) begin
      in_slot[port] = '0;
      for (int other = 0; other < AGU_PORTS; other++) begin
        if (other != port && in_valid[other] && rob_older(in_rob[other], in_rob[port])) begin
          in_slot[port] = in_slot[port] + 2'd1;
        end
      end
    end
    for (int slot = 0; slot < AGU_PORTS; slot++) begin
      slot_valid_next[slot] = 1'b0;
      slot_key_next[slot] = '0;
      slot_pc_low_next[slot] = '0;
      slot_addr_next[slot] = '0;
      slot_rob_next[slot] = '0;
      for (int port = 0; port < AGU_PORTS; port++) begin
        if (in_valid[port] && in_slot[port] == 2'(slot)) begin
          slot_valid_next[slot] = 1'b1;
          slot_key_next[slot] = key_of(in_pc[port]);
          slot_pc_low_next[slot] = in_pc[port][PC_LOW_BITS-1:0];
          slot_addr_next[slot] = in_addr[port];
          slot_rob_next[slot] = in_rob[port];
        end
      end
    end
  end

  // ORDERED RESULTS
  logic [AGU_PORTS-1:0]      slot_valid;
  logic [KEY_BITS-1:0]       slot_key [AGU_PORTS];
  logic [PC_LOW_BITS-1:0]    slot_pc_low [AGU_PORTS];
  logic [ADDR_BITS-1:0]      slot_addr [AGU_PORTS];
  logic [ROB_BITS-1:0]       slot_rob [AGU_PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < AGU_PORTS; slot++) begin
      slot_key[slot] <= slot_key_next[slot];
      slot_pc_low[slot] <= slot_pc_low_next[slot];
      slot_addr[slot] <= slot_addr_next[slot];
      slot_rob[slot] <= slot_rob_next[slot];
    end
  end

  for (genvar slot = 0; slot < AGU_PORTS; slot++) begin : g_spec_feed
    assign spec_agu_key[slot*KEY_BITS +: KEY_BITS] = slot_key[slot];
    assign spec_agu_rob[slot*ROB_BITS +: ROB_BITS] = slot_rob[slot];
    assign spec_agu_address[slot*ADDR_BITS +: ADDR_BITS] = slot_addr[slot];
  end

  assign spec_agu_valid = slot_valid;

  // QUEUE STATE
  logic [QB-1:0]             head;
  logic [QB:0]               occupancy;
  logic [QD-1:0]             q_valid;
  logic [QD-1:0]             q_newest;       // newest entry of its key, the only one that merges
  logic [KEY_BITS-1:0]       q_key [QD];
  logic [PC_LOW_BITS-1:0]    q_pc_low [QD];
  logic [ADDR_BITS-1:0]      q_addr [QD];
  logic [ROB_BITS-1:0]       q_rob [QD];
  logic [1:0]                q_count [QD];
  logic [QD-1:0]             q_clear;
  logic [QD-1:0]             q_pair;         // two of its results in one 4 KiB page
  logic [11:0]               q_pair_low [QD];  // page offset of the older one

  for (genvar entry = 0; entry < QD; entry++) begin : g_q_valid
    logic [QB-1:0] offset;

    assign offset = QB'(entry) - head;
    assign q_valid[entry] = (QB+1)'(offset) < occupancy;
  end

  // RESERVED SLOT
  logic                      reserved_valid;
  logic [KEY_BITS-1:0]       reserved_key;
  logic [PC_LOW_BITS-1:0]    reserved_pc_low;
  logic [ADDR_BITS-1:0]      reserved_addr;

  // ISSUE
  // The reserved slot goes first, so a flush mismatch trains ahead of later results of its PC.
  logic                      issue_reserved;
  logic                      issue_queue;
  logic [KEY_BITS-1:0]       issue_key;

  assign train_valid = reserved_valid | (occupancy != '0);
  assign issue_reserved = train_accept & reserved_valid;
  assign issue_queue = train_accept & ~reserved_valid;
  assign issue_key = reserved_valid ? reserved_key : q_key[head];
  assign train_bank = issue_key[18:17];
  assign train_row = issue_key[16:9];
  assign train_tag = issue_key[TAG_BITS-1:0];
  assign train_pc_low = reserved_valid ? reserved_pc_low : q_pc_low[head];
  assign train_address = reserved_valid ? reserved_addr : q_addr[head];
  assign train_count = reserved_valid ? 2'd1 : q_count[head];
  assign train_clear = reserved_valid | q_clear[head];

  // PAIR STEP
  // The step between two results of one request is a whole number of strides in the walk's direction, so it can teach a stride.
  logic [12:0]               pair_difference;

  assign pair_difference = {1'b0, q_addr[head][11:0]} - {1'b0, q_pair_low[head]};
  assign train_step_valid = ~reserved_valid & q_pair[head] & ((pair_difference[12:10] == '0) | (pair_difference[12:10] == '1));
  assign train_step = pair_difference[STRIDE_BITS-1:0];

  // SAME-CYCLE GROUPS
  // Results of one key in one cycle form a group, led by its oldest, that carries the youngest address.
  logic [AGU_PORTS-1:0]      request;
  logic [AGU_PORTS-1:0]      leader;
  logic [1:0]                group_size [AGU_PORTS];
  logic [ADDR_BITS-1:0]      group_addr [AGU_PORTS];
  logic [ROB_BITS-1:0]       group_rob [AGU_PORTS];
  logic [AGU_PORTS-1:0]      group_pair;
  logic [11:0]               group_pair_low [AGU_PORTS];
  logic                      same_page [AGU_PORTS][AGU_PORTS];

  assign request = slot_valid & {AGU_PORTS{train_enable}};

  always_comb begin
    for (int older = 0; older < AGU_PORTS; older++) begin
      for (int younger = 0; younger < AGU_PORTS; younger++) begin
        same_page[older][younger] = (younger > older) & (slot_addr[older][ADDR_BITS-1:12] == slot_addr[younger][ADDR_BITS-1:12]);
      end
    end
  end

  always_comb begin
    int youngest;
    for (int slot = 0; slot < AGU_PORTS; slot++) begin
      leader[slot] = request[slot];
      for (int older = 0; older < slot; older++) begin
        if (request[older] && slot_key[older] == slot_key[slot]) begin
          leader[slot] = 1'b0;
        end
      end
      group_size[slot] = '0;
      group_addr[slot] = slot_addr[slot];
      group_rob[slot] = slot_rob[slot];
      group_pair[slot] = 1'b0;
      group_pair_low[slot] = slot_addr[slot][11:0];
      youngest = slot;
      for (int member = slot; member < AGU_PORTS; member++) begin
        if (request[member] && slot_key[member] == slot_key[slot]) begin
          if (member != slot) begin
            group_pair[slot] = same_page[youngest][member];
            group_pair_low[slot] = slot_addr[youngest][11:0];
          end
          group_size[slot] = group_size[slot] + 2'd1;
          group_addr[slot] = slot_addr[member];
          group_rob[slot] = slot_rob[member];
          youngest = member;
        end
      end
    end
  end

  // MERGE OR APPEND
  logic [QD-1:0]             dequeued;
  logic [QD-1:0]             merge_target [AGU_PORTS];
  logic [AGU_PORTS-1:0]      merges;
  logic [AGU_PORTS-1:0]      appends;
  logic [QB:0]               room;
  logic [QB-1:0]             append_entry [AGU_PORTS];
  logic [QB:0]               append_total;
  logic [2:0]                dropped_instances;

  always_comb begin
    dequeued = '0;
    dequeued[head] = issue_queue;
  end

  for (genvar slot = 0; slot < AGU_PORTS; slot++) begin : g_merge
    for (genvar entry = 0; entry < QD; entry++) begin : g_target
      assign merge_target[slot][entry] = leader[slot]
                                       & q_valid[entry]
                                       & q_newest[entry]
                                       & ~dequeued[entry]
                                       & (q_key[entry] == slot_key[slot])
                                       & ((3'(q_count[entry]) + 3'(group_size[slot])) <= 3'd3);
    end

    assign merges[slot] = |merge_target[slot];
  end

  assign room = (QB+1)'(QD) - occupancy + (QB+1)'(issue_queue);

  always_comb begin
    append_total = '0;
    dropped_instances = '0;
    for (int slot = 0; slot < AGU_PORTS; slot++) begin
      append_entry[slot] = head + QB'(occupancy) + QB'(append_total);
      appends[slot] = 1'b0;
      if (leader[slot] && !merges[slot]) begin
        if (append_total < room) begin
          appends[slot] = 1'b1;
          append_total = append_total + 1'b1;
        end else begin
          dropped_instances = dropped_instances + 3'(group_size[slot]);
        end
      end
    end
  end

  // MISMATCH
  // A mismatch marks a queued request of its PC, so that it trains after that request; else it takes the reserved slot.
  logic [KEY_BITS-1:0]       mismatch_key;
  logic [QD-1:0]             mismatch_match;
  logic                      mismatch_marks;
  logic                      mismatch_takes_slot;
  logic                      mismatch_dropped;

  assign mismatch_key = key_of(mismatch_pc);

  for (genvar entry = 0; entry < QD; entry++) begin : g_mismatch
    assign mismatch_match[entry] = mismatch_valid & train_enable & q_valid[entry] & ~dequeued[entry] & (q_key[entry] == mismatch_key);
  end

  assign mismatch_marks = |mismatch_match;
  assign mismatch_takes_slot = mismatch_valid & train_enable & ~mismatch_marks & (~reserved_valid | issue_reserved);
  assign mismatch_dropped = mismatch_valid & train_enable & ~mismatch_marks & reserved_valid & ~issue_reserved & (reserved_key != mismatch_key);

  // RESERVED SLOT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_valid <= 1'b0;
    end else begin
      reserved_valid <= (reserved_valid & ~issue_reserved) | mismatch_takes_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch_takes_slot) begin
      reserved_key <= mismatch_key;
      reserved_pc_low <= mismatch_pc[PC_LOW_BITS-1:0];
      reserved_addr <= mismatch_address;
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      occupancy <= '0;
    end else begin
      head <= head + QB'(issue_queue);
      occupancy <= occupancy - (QB+1)'(issue_queue) + append_total;
    end
  end

  for (genvar entry = 0; entry < QD; entry++) begin : g_entry
    logic                    append_here;
    logic                    merge_here;
    logic [1:0]              source;
    logic                    superseded;
    logic                    write;
    logic                    entry_clk;
    logic [KEY_BITS-1:0]     key_next;
    logic [PC_LOW_BITS-1:0]  pc_low_next;
    logic [ADDR_BITS-1:0]    addr_next;
    logic [ROB_BITS-1:0]     rob_next;
    logic [1:0]              count_next;
    logic                    clear_next;
    logic                    group_younger;
    logic                    pair_next;
    logic [11:0]             pair_low_next;
    logic [KEY_BITS-1:0]     key_q;
    logic [PC_LOW_BITS-1:0]  pc_low_q;
    logic [ADDR_BITS-1:0]    addr_q;
    logic [ROB_BITS-1:0]     rob_q;
    logic [1:0]              count_q;
    logic                    clear_q;
    logic                    pair_q;
    logic [11:0]             pair_low_q;

    always_comb begin
      append_here = 1'b0;
      merge_here = 1'b0;
      source = '0;
      superseded = 1'b0;
      for (int slot = 0; slot < AGU_PORTS; slot++) begin
        if (appends[slot] && append_entry[slot] == QB'(entry)) begin
          append_here = 1'b1;
          source = 2'(slot);
        end
        if (merge_target[slot][entry]) begin
          merge_here = 1'b1;
          source = 2'(slot);
        end
        if (appends[slot] && slot_key[slot] == q_key[entry]) begin
          superseded = 1'b1;
        end
      end

      key_next = q_key[entry];
      pc_low_next = q_pc_low[entry];
      addr_next = q_addr[entry];
      rob_next = q_rob[entry];
      count_next = q_count[entry];
      clear_next = q_clear[entry] | mismatch_match[entry];
      pair_next = q_pair[entry];
      pair_low_next = q_pair_low[entry];
      group_younger = rob_older(q_rob[entry], group_rob[source]);
      if (append_here) begin
        key_next = slot_key[source];
        pc_low_next = slot_pc_low[source];
        addr_next = group_addr[source];
        rob_next = group_rob[source];
        count_next = group_size[source];
        clear_next = 1'b0;
        pair_next = group_pair[source];
        pair_low_next = group_pair_low[source];
      end else if (merge_here) begin
        count_next = q_count[entry] + group_size[source];
        if (group_younger) begin
          addr_next = group_addr[source];
          rob_next = group_rob[source];
        end

        // newest pair of results
        if (group_younger && group_size[source] != 2'd1) begin
          pair_next = group_pair[source];
          pair_low_next = group_pair_low[source];
        end else begin
          pair_next = q_addr[entry][ADDR_BITS-1:12] == group_addr[source][ADDR_BITS-1:12];
          pair_low_next = group_younger ? q_addr[entry][11:0] : group_addr[source][11:0];
        end
      end
    end

    assign write = append_here | merge_here | mismatch_match[entry];

    always_ff @(posedge clk) begin
      if (append_here) begin
        q_newest[entry] <= 1'b1;
      end else if (superseded) begin
        q_newest[entry] <= 1'b0;
      end
    end

    lap_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= key_next;
      pc_low_q <= pc_low_next;
      addr_q <= addr_next;
      rob_q <= rob_next;
      count_q <= count_next;
      clear_q <= clear_next;
      pair_q <= pair_next;
      pair_low_q <= pair_low_next;
    end

    assign q_key[entry] = key_q;
    assign q_pc_low[entry] = pc_low_q;
    assign q_addr[entry] = addr_q;
    assign q_rob[entry] = rob_q;
    assign q_count[entry] = count_q;
    assign q_clear[entry] = clear_q;
    assign q_pair[entry] = pair_q;
    assign q_pair_low[entry] = pair_low_q;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      train_request_count <= '0;
      train_drop_count <= '0;
    end else begin
      train_request_count <= 3'($countones(request));
      train_drop_count <= dropped_instances + 3'(mismatch_dropped);
    end
  end

endmodule
