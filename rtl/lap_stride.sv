// Stride table, speculative last-address table and stride guess for four rename lanes.
module lap_stride
  import lap_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // CLEAR WALK
  input  logic                           init_active,
  input  logic [7:0]                     init_row,

  // KILL
  input  logic                           kill_valid,
  input  logic                           kill_all,
  input  logic [CKPT_BITS-1:0]           kill_ckpt,

  // CONFIGURATION
  input  logic                           predict_enable,
  input  logic [COUNTER_BITS-1:0]        threshold,

  // RN LANES
  input  logic [LANES-1:0]               rn_valid,
  input  logic [LANES*2-1:0]             rn_bank,
  input  logic [LANES*8-1:0]             rn_row,
  input  logic [LANES*TAG_BITS-1:0]      rn_tag,
  input  logic [LANES*PC_LOW_BITS-1:0]   rn_pc_low,
  input  logic [LANES*PRD_BITS-1:0]      rn_prd,
  input  logic [LANES*ROB_BITS-1:0]      rn_rob,
  input  logic [LANES*CKPT_BITS-1:0]     rn_ckpt,
  input  logic [LANES-1:0]               rn_barred,

  // TRAINING SLOT AT RN
  input  logic                           train_valid,
  input  logic [1:0]                     train_bank,
  input  logic [7:0]                     train_row,
  input  logic [TAG_BITS-1:0]            train_tag,
  input  logic [PC_LOW_BITS-1:0]         train_pc_low,
  input  logic [ADDR_BITS-1:0]           train_address,
  input  logic [1:0]                     train_count,    // merged instances, 1 to 3
  input  logic                           train_clear,    // mismatch that raised a flush
  input  logic                           train_step_valid,
  input  logic [STRIDE_BITS-1:0]         train_step,     // between two results of the request
  output logic                           train_accept,

  // AGU RESULTS FOR THE SPECULATIVE TABLE
  input  logic [AGU_PORTS-1:0]           spec_agu_valid,
  input  logic [AGU_PORTS*KEY_BITS-1:0]  spec_agu_key,
  input  logic [AGU_PORTS*ROB_BITS-1:0]  spec_agu_rob,
  input  logic [AGU_PORTS*ADDR_BITS-1:0] spec_agu_address,

  // CA LANES
  output logic [LANES-1:0]               ca_valid,
  output logic [LANES-1:0]               ca_confident,
  output logic [LANES*PRD_BITS-1:0]      ca_prd,
  output logic [LANES*ROB_BITS-1:0]      ca_rob,
  output logic [LANES*CKPT_BITS-1:0]     ca_ckpt,
  output logic [LANES*ADDR_BITS-1:0]     ca_base,
  output logic [LANES*ADDR_BITS-1:0]     ca_guess,
  output logic [LANES*2-1:0]             ca_context_bank,
  output logic [LANES*8-1:0]             ca_context_row,
  output logic [LANES*TAG_BITS-1:0]      ca_context_tag,
  output logic [LANES-1:0]               ca_spec_live,
  output logic [LANES-1:0]               ca_spec_newest,
  output logic [LANES*4-1:0]             ca_spec_entry,
  output logic [LANES*2-1:0]             ca_spec_epoch,
  output logic [LANES*STRIDE_BITS-1:0]   ca_stride,

  // EQ REDIRECTS
  input  logic [LANES-1:0]               eq_valid,
  input  logic [LANES-1:0]               eq_redirect,
  input  logic [LANES-1:0]               eq_spec_live,
  input  logic [LANES-1:0]               eq_spec_newest,
  input  logic [LANES*4-1:0]             eq_spec_entry,
  input  logic [LANES*2-1:0]             eq_spec_epoch,
  input  logic [LANES*ADDR_BITS-1:0]     eq_addr,
  output logic [LANES-1:0]               eq_stale,

  // CA TRAINING
  output logic                           ca_train_valid,
  output logic [1:0]                     ca_train_bank,
  output logic [7:0]                     ca_train_row,
  output logic [TAG_BITS-1:0]            ca_train_tag,
  output logic [DELTA_BITS-1:0]          ca_train_delta,     // R - L, low bits
  output logic                           ca_train_fits,      // R - L fits the delta field

  // EVENTS
  output logic [2:0]                     lookup_count,
  output logic [2:0]                     bank_drop_count
);

  localparam int WB = WRITE_BUFFER_DEPTH;
  localparam int SE = SPEC_ENTRIES;

  // Signed stride times a small count, extended to an address
  function automatic logic [ADDR_BITS-1:0] stride_times(input logic [STRIDE_BITS-1:0] stride,
                                                        input logic [6:0] count);
    logic signed [17:0] product;
    product = 18'($signed(stride)) * $signed({11'd0, count});
    return ADDR_BITS'(product);
  endfunction

  // RN LANE FIELDS
  logic [1:0]                rn_lane_bank [LANES];
  logic [7:0]                rn_lane_row [LANES];
  logic [KEY_BITS-1:0]       rn_lane_key [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rn_unpack
    assign rn_lane_bank[lane] = rn_bank[lane*2 +: 2];
    assign rn_lane_row[lane] = rn_row[lane*8 +: 8];
    assign rn_lane_key[lane] = {rn_bank[lane*2 +: 2], rn_row[lane*8 +: 8], rn_tag[lane*TAG_BITS +: TAG_BITS]};
  end

  // BANK ARBITRATION
  // The lowest lane wins a bank. A lane on the winner's row shares its read, because it needs the same word.
  logic [BANKS-1:0]          bank_used;
  logic [7:0]                winner_row [BANKS];
  logic [LANES-1:0]          rn_has_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_used[bank] = 1'b0;
      winner_row[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (rn_valid[lane] && rn_lane_bank[lane] == 2'(bank)) begin
          bank_used[bank] = 1'b1;
          winner_row[bank] = rn_lane_row[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_has_data
    assign rn_has_data[lane] = rn_valid[lane] & (winner_row[rn_lane_bank[lane]] == rn_lane_row[lane]);
  end

  // LANE ORDER OF ONE PC
  // same_key bit pair (i, j), j < i, is set when both lanes carry one key; rank counts older lanes of the key.
  logic [5:0]                rn_same;
  logic [1:0]                rn_rank [LANES];

  assign rn_same[0] = rn_valid[0] & rn_valid[1] & (rn_lane_key[1] == rn_lane_key[0]);
  assign rn_same[1] = rn_valid[0] & rn_valid[2] & (rn_lane_key[2] == rn_lane_key[0]);
  assign rn_same[2] = rn_valid[1] & rn_valid[2] & (rn_lane_key[2] == rn_lane_key[1]);
  assign rn_same[3] = rn_valid[0] & rn_valid[3] & (rn_lane_key[3] == rn_lane_key[0]);
  assign rn_same[4] = rn_valid[1] & rn_valid[3] & (rn_lane_key[3] == rn_lane_key[1]);
  assign rn_same[5] = rn_valid[2] & rn_valid[3] & (rn_lane_key[3] == rn_lane_key[2]);

  assign rn_rank[0] = 2'd0;
  assign rn_rank[1] = 2'(rn_same[0]);
  assign rn_rank[2] = 2'(rn_same[1]) + 2'(rn_same[2]);
  assign rn_rank[3] = 2'(rn_same[3]) + 2'(rn_same[4]) + 2'(rn_same[5]);

  // WRITE BUFFER STATE
  logic [WB-1:0]             wb_valid;
  logic [9:0]                wb_index [WB];  // bank in bits 1:0
  logic [63:0]               wb_data [WB];
  logic [2:0]                wb_free;

  always_comb begin
    wb_free = '0;
    for (int entry = 0; entry < WB; entry++) begin
      wb_free = wb_free + 3'(~wb_valid[entry]);
    end
  end

  // TRAINING SLOT
  // A request needs an idle bank, or the row that a lookup reads there, and room for its entry, counting the one that SR may add this cycle.
  // Sharing the row matters: a loop load renamed every cycle keeps its own bank busy.
  logic                      sr_train_valid;
  logic [9:0]                sr_train_index;
  logic                      train_room;
  logic                      train_bank_free;

  assign train_room = (wb_free >= 3'd2) | ((wb_free == 3'd1) & ~sr_train_valid);
  assign train_bank_free = ~bank_used[train_bank] | (winner_row[train_bank] == train_row);
  assign train_accept = train_valid & ~init_active & train_bank_free & train_room;

  // WRITE BUFFER DRAIN
  // Each bank writes its lowest buffered entry in a cycle that no lookup or training read takes it.
  // The choice depends on buffer flops alone, so the macro's write data is settled early; the entry that this cycle's training merges into waits.
  logic [WB-1:0]             drained;
  logic [BANKS-1:0]          bank_write;
  logic [$clog2(WB)-1:0]     drain_entry [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_drain
    logic [WB-1:0] candidate;

    for (genvar entry = 0; entry < WB; entry++) begin : g_candidate
      assign candidate[entry] = wb_valid[entry]
                              & (wb_index[entry][1:0] == 2'(bank))
                              & ~(sr_train_valid & (sr_train_index == wb_index[entry]));
    end

    always_comb begin
      drain_entry[bank] = '0;
      for (int entry = WB - 1; entry >= 0; entry--) begin
        if (candidate[entry]) begin
          drain_entry[bank] = $clog2(WB)'(entry);
        end
      end
    end

    assign bank_write[bank] = (|candidate) & ~bank_used[bank] & ~(train_accept & (train_bank == 2'(bank))) & ~init_active;
  end

  always_comb begin
    drained = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank]) begin
        drained[drain_entry[bank]] = 1'b1;
      end
    end
  end

  // STRIDE BANKS
  logic [63:0]               bank_read_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       train_here;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign train_here = train_accept & (train_bank == 2'(bank));
    assign enable = init_active | bank_used[bank] | train_here | bank_write[bank];
    assign write = init_active | bank_write[bank];

    always_comb begin
      if (init_active) begin
        address = init_row;
      end else if (bank_used[bank]) begin
        address = winner_row[bank];
      end else if (train_here) begin
        address = train_row;
      end else begin
        address = wb_index[drain_entry[bank]][9:2];
      end
    end

    lap_sram_256x64 u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(init_active ? 64'd0 : wb_data[drain_entry[bank]]),
      .read_data (bank_read_data[bank])
    );
  end

  // RN TO SR REGISTERS
  logic [LANES-1:0]          sr_valid;
  logic [LANES-1:0]          sr_has_data;
  logic [KEY_BITS-1:0]       sr_key [LANES];
  logic [PC_LOW_BITS-1:0]    sr_pc_low [LANES];
  logic [PRD_BITS-1:0]       sr_prd [LANES];
  logic [ROB_BITS-1:0]       sr_rob [LANES];
  logic [CKPT_BITS-1:0]      sr_ckpt [LANES];
  logic [1:0]                sr_rank [LANES];
  logic [LANES-1:0]          sr_barred;
  logic [5:0]                sr_same;
  logic [TAG_BITS-1:0]       sr_train_tag;
  logic [PC_LOW_BITS-1:0]    sr_train_pc_low;
  logic [ADDR_BITS-1:0]      sr_train_address;
  logic [1:0]                sr_train_count;
  logic                      sr_train_clear;
  logic                      sr_train_step_valid;
  logic [STRIDE_BITS-1:0]    sr_train_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      sr_valid <= '0;
      sr_train_valid <= 1'b0;
    end else begin
      sr_valid <= rn_valid;
      sr_train_valid <= train_accept;
    end
  end

  always_ff @(posedge clk) begin
    sr_has_data <= rn_has_data;
    sr_barred <= rn_barred;
    sr_same <= rn_same;
    for (int lane = 0; lane < LANES; lane++) begin
      sr_key[lane] <= rn_lane_key[lane];
      sr_pc_low[lane] <= rn_pc_low[lane*PC_LOW_BITS +: PC_LOW_BITS];
      sr_prd[lane] <= rn_prd[lane*PRD_BITS +: PRD_BITS];
      sr_rob[lane] <= rn_rob[lane*ROB_BITS +: ROB_BITS];
      sr_ckpt[lane] <= rn_ckpt[lane*CKPT_BITS +: CKPT_BITS];
      sr_rank[lane] <= rn_rank[lane];
    end
    sr_train_index <= {train_row, train_bank};
    sr_train_tag <= train_tag;
    sr_train_pc_low <= train_pc_low;
    sr_train_address <= train_address;
    sr_train_count <= train_count;
    sr_train_clear <= train_clear;
    sr_train_step_valid <= train_step_valid;
    sr_train_step <= train_step;
  end

  // SR LOOKUP
  logic [LANES-1:0]          sr_alive;
  logic [LANES-1:0]          sr_tag_hit;
  logic [ADDR_BITS-1:0]      table_last [LANES];
  logic [STRIDE_BITS-1:0]    table_stride [LANES];
  logic [COUNTER_BITS-1:0]   table_counter [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sr_lane
    logic [9:0]  index;
    logic        forward_hit;
    logic [63:0] forward_data;
    logic [63:0] word;

    assign index = {sr_key[lane][16:9], sr_key[lane][18:17]};

    always_comb begin
      forward_hit = 1'b0;
      forward_data = '0;
      for (int entry = 0; entry < WB; entry++) begin
        if (wb_valid[entry] && wb_index[entry] == index) begin
          forward_hit = 1'b1;
          forward_data = wb_data[entry];
        end
      end
    end

    assign word = forward_hit ? forward_data : bank_read_data[sr_key[lane][18:17]];
    assign table_last[lane] = word[STRIDE_LAST_LSB +: ADDR_BITS];
    assign table_stride[lane] = word[STRIDE_STRIDE_LSB +: STRIDE_BITS];
    assign table_counter[lane] = word[COUNTER_BITS-1:0];
    assign sr_tag_hit[lane] = sr_has_data[lane] & (word[STRIDE_TAG_LSB +: TAG_BITS] == sr_key[lane][TAG_BITS-1:0]);
    assign sr_alive[lane] = sr_valid[lane] & ~(kill_valid & (kill_all | ckpt_at_or_younger(sr_ckpt[lane], kill_ckpt)));
  end

  // SAME KEY AMONG LIVE LANES
  // Kills remove a suffix of the group, so ranks from RN hold for the lanes that stay.
  logic [LANES-1:0]          same_key [LANES];
  logic [2:0]                key_lanes [LANES];
  logic [CKPT_BITS-1:0]      key_newest_ckpt [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      same_key[lane] = '0;
      same_key[lane][lane] = 1'b1;
    end
    same_key[1][0] = sr_same[0];
    same_key[0][1] = sr_same[0];
    same_key[2][0] = sr_same[1];
    same_key[0][2] = sr_same[1];
    same_key[2][1] = sr_same[2];
    same_key[1][2] = sr_same[2];
    same_key[3][0] = sr_same[3];
    same_key[0][3] = sr_same[3];
    same_key[3][1] = sr_same[4];
    same_key[1][3] = sr_same[4];
    same_key[3][2] = sr_same[5];
    same_key[2][3] = sr_same[5];
    for (int lane = 0; lane < LANES; lane++) begin
      key_lanes[lane] = '0;
      key_newest_ckpt[lane] = sr_ckpt[lane];
      for (int other = 0; other < LANES; other++) begin
        if (sr_alive[other] && same_key[lane][other]) begin
          key_lanes[lane] = key_lanes[lane] + 3'd1;
          key_newest_ckpt[lane] = sr_ckpt[other];
        end
      end
    end
  end

  // NEWEST LANE OF A KEY
  logic [LANES-1:0]          lane_newest;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_newest[lane] = 1'b1;
      for (int younger = lane + 1; younger < LANES; younger++) begin
        if (sr_alive[younger] && same_key[lane][younger]) begin
          lane_newest[lane] = 1'b0;
        end
      end
    end
  end

  // SPECULATIVE TABLE STATE
  logic [SE-1:0]             spec_valid;
  logic [SE-1:0]             spec_live;
  logic [SE-1:0]             spec_anchor_valid;
  logic [KEY_BITS-1:0]       spec_key [SE];
  logic [ADDR_BITS-1:0]      spec_last [SE];
  logic [STRIDE_BITS-1:0]    spec_stride [SE];
  logic [INFLIGHT_BITS-1:0]  spec_count [SE];
  logic [CKPT_BITS-1:0]      spec_ckpt [SE];
  logic [ROB_BITS-1:0]       spec_anchor_rob [SE];
  logic [INFLIGHT_BITS-1:0]  spec_since [SE];
  logic [1:0]                spec_epoch [SE];
  logic [SE-1:0]             spec_ctx;         // re-seed exactly
  logic [SE-1:0]             touch_q1;         // an instance at SR one and two cycles ago
  logic [SE-1:0]             touch_q2;

  // SPECULATIVE TABLE LOOKUP
  // The match is registered at RN, which keeps the 16-way compare out of SR.
  logic [SE-1:0]             spec_hit [LANES];
  logic [LANES-1:0]          lane_spec_any;
  logic [LANES-1:0]          lane_spec_live;
  logic [ADDR_BITS-1:0]      spec_last_lane [LANES];
  logic [STRIDE_BITS-1:0]    spec_stride_lane [LANES];
  logic [3:0]                spec_entry_lane [LANES];
  logic [1:0]                spec_epoch_lane [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_spec_lookup
    assign lane_spec_any[lane] = |spec_hit[lane];
    assign lane_spec_live[lane] = |(spec_hit[lane] & spec_live);

    always_comb begin
      spec_last_lane[lane] = '0;
      spec_stride_lane[lane] = '0;
      spec_entry_lane[lane] = '0;
      spec_epoch_lane[lane] = '0;
      for (int entry = 0; entry < SE; entry++) begin
        if (spec_hit[lane][entry]) begin
          spec_last_lane[lane] = spec_last_lane[lane] | spec_last[entry];
          spec_stride_lane[lane] = spec_stride_lane[lane] | spec_stride[entry];
          spec_entry_lane[lane] = spec_entry_lane[lane] | 4'(entry);
          spec_epoch_lane[lane] = spec_epoch_lane[lane] | spec_epoch[entry];
        end
      end
    end
  end

  // STRIDE GUESS
  // Both sources are summed apart, so the speculative path never waits for the macro output.
  logic [LANES-1:0]          lane_predict;
  logic [LANES-1:0]          lane_confident;
  logic [ADDR_BITS-1:0]      spec_guess [LANES];
  logic [ADDR_BITS-1:0]      lane_base [LANES];
  logic [ADDR_BITS-1:0]      lane_guess [LANES];
  logic [1:0]                lane_context_bank [LANES];
  logic [7:0]                lane_context_row [LANES];
  logic [TAG_BITS-1:0]       lane_context_tag [LANES];
  logic [STRIDE_BITS-1:0]    lane_stride [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_guess
    logic [ADDR_BITS-1:0]   spec_base;
    logic [ADDR_BITS-1:0]   table_base;
    logic [ADDR_BITS-1:0]   table_guess;
    logic [STRIDE_BITS-1:0] stride;
    logic [12:0]            previous;
    logic [9:0]             context_index;
    logic                   resync_hit;
    logic                   stride_changed;

    assign spec_base = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], 7'(sr_rank[lane]));
    assign spec_guess[lane] = spec_last_lane[lane] + stride_times(spec_stride_lane[lane], 7'(sr_rank[lane]) + 7'd1);
    assign table_base = table_last[lane] + stride_times(table_stride[lane], 7'(sr_rank[lane]));
    assign table_guess = table_last[lane] + stride_times(table_stride[lane], 7'(sr_rank[lane]) + 7'd1);

    assign lane_base[lane] = lane_spec_live[lane] ? spec_base : table_base;
    assign lane_guess[lane] = lane_spec_live[lane] ? spec_guess[lane] : table_guess;
    assign stride = lane_spec_live[lane] ? spec_stride_lane[lane] : table_stride[lane];
    assign previous = lane_base[lane][12:0] - 13'($signed(stride));

    assign context_index = context_hash({19'd0, sr_pc_low[lane]}, lane_base[lane], {27'd0, previous});
    assign lane_context_bank[lane] = context_index[1:0];
    assign lane_context_row[lane] = context_index[9:2];
    assign lane_context_tag[lane] = context_tag({19'd0, sr_pc_low[lane]}, lane_base[lane]);

    assign lane_stride[lane] = stride;
    assign resync_hit = lane_spec_any[lane] & ~lane_spec_live[lane];
    assign stride_changed = lane_spec_live[lane] & (table_stride[lane] != spec_stride_lane[lane]);
    assign lane_predict[lane] = sr_alive[lane] & sr_tag_hit[lane] & ~resync_hit & ~stride_changed & ~sr_barred[lane] & predict_enable;
    assign lane_confident[lane] = table_counter[lane] >= threshold;
  end

  // AGU RESULTS AGAINST THE SPECULATIVE TABLE
  // Only the lowest port with an anchor match resolves this cycle; another matched anchor is dropped and taken again by the next instance.
  logic [SE-1:0]             agu_hit [AGU_PORTS];
  logic [SE-1:0]             anchor_match [AGU_PORTS];
  logic [1:0]                agu_decrement [SE];
  logic [SE-1:0]             anchor_drop;
  logic                      pending_next;
  logic [$clog2(SE)-1:0]     pending_entry_next;
  logic [ADDR_BITS-1:0]      pending_address_next;

  for (genvar port = 0; port < AGU_PORTS; port++) begin : g_agu
    for (genvar entry = 0; entry < SE; entry++) begin : g_match
      assign agu_hit[port][entry] = spec_agu_valid[port] & spec_valid[entry] & (spec_key[entry] == spec_agu_key[port*KEY_BITS +: KEY_BITS]);
      assign anchor_match[port][entry] = agu_hit[port][entry] & ~spec_live[entry] & spec_anchor_valid[entry] & (spec_anchor_rob[entry] == spec_agu_rob[port*ROB_BITS +: ROB_BITS]);
    end
  end

  always_comb begin
    pending_next = 1'b0;
    pending_entry_next = '0;
    pending_address_next = '0;
    anchor_drop = '0;
    for (int port = 0; port < AGU_PORTS; port++) begin
      for (int entry = 0; entry < SE; entry++) begin
        if (anchor_match[port][entry]) begin
          if (pending_next) begin
            anchor_drop[entry] = 1'b1;
          end else begin
            pending_next = 1'b1;
            pending_entry_next = $clog2(SE)'(entry);
            pending_address_next = spec_agu_address[port*ADDR_BITS +: ADDR_BITS];
          end
        end
      end
    end
    for (int entry = 0; entry < SE; entry++) begin
      agu_decrement[entry] = '0;
      for (int port = 0; port < AGU_PORTS; port++) begin
        agu_decrement[entry] = agu_decrement[entry] + 2'(agu_hit[port][entry]);
      end
    end
  end

  // PENDING ANCHOR
  logic                      pending_valid;
  logic [$clog2(SE)-1:0]     pending_entry;
  logic [ADDR_BITS-1:0]      pending_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_entry <= pending_entry_next;
    pending_address <= pending_address_next;
  end

  // PER-ENTRY LANE SUMMARY
  logic [LANES-1:0]          entry_lanes [SE];
  logic [2:0]                entry_lane_count [SE];
  logic [1:0]                entry_leader [SE];
  logic [1:0]                entry_newest [SE];
  logic [SE-1:0]             entry_killed;

  for (genvar entry = 0; entry < SE; entry++) begin : g_entry_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign entry_lanes[entry][lane] = sr_alive[lane] & spec_hit[lane][entry];
    end

    always_comb begin
      entry_lane_count[entry] = '0;
      entry_leader[entry] = '0;
      entry_newest[entry] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (entry_lanes[entry][lane]) begin
          entry_leader[entry] = 2'(lane);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_lanes[entry][lane]) begin
          entry_lane_count[entry] = entry_lane_count[entry] + 3'd1;
          entry_newest[entry] = 2'(lane);
        end
      end
    end

    assign entry_killed[entry] = spec_valid[entry] & kill_valid & (kill_all | ckpt_at_or_younger(spec_ckpt[entry], kill_ckpt));
  end

  // EQ REDIRECTS
  // A redirect from the lane that was at SR three cycles ago corrects its entry
  // when no younger instance has read the entry since; otherwise those
  // instances used a stale base, and the entry goes to resync.
  logic [SE-1:0]             redirect_here;
  logic [SE-1:0]             redirect_conflict;
  logic [ADDR_BITS-1:0]      redirect_address [SE];
  logic [3:0]                eq_lane_entry [LANES];
  logic [1:0]                eq_lane_epoch [LANES];
  logic [LANES-1:0]          eq_lane_redirect;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eq_lane_entry[lane] = eq_spec_entry[lane*4 +: 4];
      eq_lane_epoch[lane] = eq_spec_epoch[lane*2 +: 2];
      eq_lane_redirect[lane] = eq_valid[lane] & eq_redirect[lane] & eq_spec_live[lane];
    end

    for (int entry = 0; entry < SE; entry++) begin
      logic hit;
      logic older_lane;
      hit = 1'b0;
      older_lane = 1'b0;
      redirect_address[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (eq_lane_redirect[lane] && eq_lane_entry[lane] == 4'(entry) && eq_lane_epoch[lane] == spec_epoch[entry]) begin
          hit = 1'b1;
          older_lane = older_lane | ~eq_spec_newest[lane];
          redirect_address[entry] = redirect_address[entry] | eq_addr[lane*ADDR_BITS +: ADDR_BITS];
        end
      end
      redirect_here[entry] = hit & spec_valid[entry] & spec_live[entry] & ~entry_killed[entry];
      redirect_conflict[entry] = older_lane | touch_q1[entry] | touch_q2[entry] | (|entry_lanes[entry]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      eq_stale[lane] = eq_spec_live[lane] & spec_ctx[eq_lane_entry[lane]] & (eq_lane_epoch[lane] != spec_epoch[eq_lane_entry[lane]]);
      for (int older = 0; older < lane; older++) begin
        if (eq_lane_redirect[older] && eq_spec_live[lane] && eq_lane_entry[older] == eq_lane_entry[lane]) begin
          eq_stale[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      touch_q1 <= '0;
      touch_q2 <= '0;
    end else begin
      for (int entry = 0; entry < SE; entry++) begin
        touch_q1[entry] <= |entry_lanes[entry];
      end
      touch_q2 <= touch_q1;
    end
  end

  // ANCHOR RESOLUTION
  // The anchor's real address plus one stride for every later instance gives the exact last address.
  logic                      resolve_valid;
  logic [ADDR_BITS-1:0]      resolve_last;
  logic [6:0]                resolve_instances;

  assign resolve_valid = pending_valid
                       & spec_valid[pending_entry]
                       & ~spec_live[pending_entry]
                       & spec_anchor_valid[pending_entry]
                       & ~entry_killed[pending_entry];
  assign resolve_instances = 7'(spec_since[pending_entry]) + 7'(entry_lane_count[pending_entry]);
  assign resolve_last = pending_address + stride_times(spec_stride[pending_entry], resolve_instances);

  // ALLOCATION
  // One new entry a cycle, for the oldest live lane whose key misses here and hits the stride table.
  logic [LANES-1:0]          alloc_candidate;
  logic                      alloc_valid;
  logic [1:0]                alloc_lane;
  logic [SE-1:0]             victim_free;
  logic [SE-1:0]             victim_idle;
  logic [$clog2(SE)-1:0]     victim;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_alloc
    assign alloc_candidate[lane] = sr_alive[lane] & sr_tag_hit[lane] & ~lane_spec_any[lane] & (sr_rank[lane] == 2'd0);
  end

  for (genvar entry = 0; entry < SE; entry++) begin : g_victim
    assign victim_free[entry] = ~spec_valid[entry];
    assign victim_idle[entry] = (spec_count[entry] == '0)
                              & ~(|entry_lanes[entry])
                              & ~(pending_valid & (pending_entry == $clog2(SE)'(entry)))
                              & ~entry_killed[entry];
  end

  always_comb begin
    alloc_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (alloc_candidate[lane]) begin
        alloc_lane = 2'(lane);
      end
    end
    victim = '0;
    for (int entry = SE - 1; entry >= 0; entry--) begin
      if (victim_idle[entry]) begin
        victim = $clog2(SE)'(entry);
      end
    end
    for (int entry = SE - 1; entry >= 0; entry--) begin
      if (victim_free[entry]) begin
        victim = $clog2(SE)'(entry);
      end
    end
  end

  assign alloc_valid = (|alloc_candidate) & ((|victim_free) | (|victim_idle));

  // SPECULATIVE TABLE MATCH AT RN
  // Keys change only by allocation, so the entry allocated at the end of this cycle is matched against the allocating lane's key.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rn_match
    logic [LANES-1:0] same_as_sr;
    logic [SE-1:0]    hit_next;

    for (genvar other = 0; other < LANES; other++) begin : g_same
      assign same_as_sr[other] = rn_lane_key[lane] == sr_key[other];
    end

    for (genvar entry = 0; entry < SE; entry++) begin : g_match
      assign hit_next[entry] = (alloc_valid && victim == $clog2(SE)'(entry)) ? same_as_sr[alloc_lane] : (spec_valid[entry] & (spec_key[entry] == rn_lane_key[lane]));
    end

    always_ff @(posedge clk) begin
      spec_hit[lane] <= hit_next;
    end
  end

  // SPECULATIVE TABLE UPDATE
  for (genvar entry = 0; entry < SE; entry++) begin : g_spec_entry
    logic                     alloc_here;
    logic                     resolve_here;
    logic                     any_lane;
    logic                     leader_tag_hit;
    logic [STRIDE_BITS-1:0]   leader_stride;
    logic [ROB_BITS-1:0]      leader_rob;
    logic [7:0]               count_sum;
    logic [6:0]               since_sum;
    logic                     write;
    logic                     valid_next;
    logic                     live_next;
    logic                     anchor_valid_next;
    logic [KEY_BITS-1:0]      key_next;
    logic [ADDR_BITS-1:0]     last_next;
    logic [STRIDE_BITS-1:0]   stride_next;
    logic [INFLIGHT_BITS-1:0] count_next;
    logic [CKPT_BITS-1:0]     ckpt_next;
    logic [ROB_BITS-1:0]      anchor_rob_next;
    logic [INFLIGHT_BITS-1:0] since_next;
    logic [1:0]               epoch_next;
    logic                     ctx_next;
    logic                     entry_clk;
    logic [KEY_BITS-1:0]      key_q;
    logic [ADDR_BITS-1:0]     last_q;
    logic [STRIDE_BITS-1:0]   stride_q;
    logic [INFLIGHT_BITS-1:0] count_q;
    logic [CKPT_BITS-1:0]     ckpt_q;
    logic [ROB_BITS-1:0]      anchor_rob_q;
    logic [INFLIGHT_BITS-1:0] since_q;
    logic [1:0]               epoch_q;

    assign alloc_here = alloc_valid & (victim == $clog2(SE)'(entry));
    assign resolve_here = resolve_valid & (pending_entry == $clog2(SE)'(entry));
    assign any_lane = |entry_lanes[entry];
    assign leader_tag_hit = sr_tag_hit[entry_leader[entry]];
    assign leader_stride = table_stride[entry_leader[entry]];
    assign leader_rob = sr_rob[entry_leader[entry]];
    assign count_sum = 8'(spec_count[entry]) + 8'(entry_lane_count[entry]) - 8'(agu_decrement[entry]);
    assign since_sum = 7'(spec_since[entry]) + 7'(entry_lane_count[entry]);

    always_comb begin
      valid_next = spec_valid[entry];
      live_next = spec_live[entry];
      anchor_valid_next = spec_anchor_valid[entry];
      key_next = spec_key[entry];
      last_next = spec_last[entry];
      stride_next = spec_stride[entry];
      count_next = spec_count[entry];
      ckpt_next = spec_ckpt[entry];
      anchor_rob_next = spec_anchor_rob[entry];
      since_next = spec_since[entry];
      epoch_next = spec_epoch[entry];
      ctx_next = spec_ctx[entry];

      if (entry_killed[entry]) begin
        live_next = 1'b0;
        anchor_valid_next = 1'b0;
        count_next = '0;
        since_next = '0;
        epoch_next = spec_epoch[entry] + 2'd1;
      end else if (alloc_here) begin
        valid_next = 1'b1;
        live_next = 1'b0;
        epoch_next = spec_epoch[entry] + 2'd1;
        ctx_next = 1'b0;
        anchor_valid_next = 1'b1;
        key_next = sr_key[alloc_lane];
        stride_next = table_stride[alloc_lane];
        count_next = INFLIGHT_BITS'(key_lanes[alloc_lane]);
        ckpt_next = key_newest_ckpt[alloc_lane];
        anchor_rob_next = sr_rob[alloc_lane];
        since_next = INFLIGHT_BITS'(key_lanes[alloc_lane] - 3'd1);
      end else if (spec_valid[entry]) begin
        if (count_sum[7]) begin
          count_next = '0;
        end else if (count_sum[6]) begin
          count_next = '1;
        end else begin
          count_next = count_sum[INFLIGHT_BITS-1:0];
        end
        if (any_lane) begin
          ckpt_next = sr_ckpt[entry_newest[entry]];
        end

        if (spec_live[entry]) begin
          if (redirect_here[entry] && redirect_conflict[entry]) begin
            live_next = 1'b0;
            anchor_valid_next = any_lane;
            anchor_rob_next = leader_rob;
            since_next = any_lane ? INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1) : '0;
            epoch_next = spec_epoch[entry] + 2'd1;
            ctx_next = 1'b1;
            if (any_lane && leader_tag_hit) begin
              stride_next = leader_stride;
            end
          end else if (any_lane && leader_tag_hit && leader_stride != spec_stride[entry]) begin
            live_next = 1'b0;
            stride_next = leader_stride;
            anchor_valid_next = 1'b1;
            anchor_rob_next = leader_rob;
            since_next = INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1);
            epoch_next = spec_epoch[entry] + 2'd1;
          end else if (redirect_here[entry]) begin
            last_next = redirect_address[entry];
          end else if (any_lane) begin
            last_next = spec_guess[entry_newest[entry]];
          end
        end else if (resolve_here && spec_ctx[entry] && resolve_instances != '0) begin
          anchor_valid_next = any_lane;
          anchor_rob_next = leader_rob;
          since_next = any_lane ? INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1) : '0;
          if (any_lane && leader_tag_hit) begin
            stride_next = leader_stride;
          end
        end else if (resolve_here) begin
          live_next = 1'b1;
          last_next = resolve_last;
          anchor_valid_next = 1'b0;
          since_next = '0;
          ctx_next = 1'b0;
        end else begin
          if (any_lane && leader_tag_hit) begin
            stride_next = leader_stride;
          end
          if (anchor_drop[entry]) begin
            anchor_valid_next = 1'b0;
            since_next = '0;
          end else if (spec_anchor_valid[entry] && any_lane) begin
            anchor_valid_next = ~since_sum[6];
            since_next = since_sum[INFLIGHT_BITS-1:0];
          end else if (any_lane) begin
            anchor_valid_next = 1'b1;
            anchor_rob_next = leader_rob;
            since_next = INFLIGHT_BITS'(entry_lane_count[entry] - 3'd1);
          end
        end
      end
    end

    assign write = entry_killed[entry]
                 | alloc_here
                 | resolve_here
                 | redirect_here[entry]
                 | any_lane
                 | anchor_drop[entry]
                 | (agu_decrement[entry] != 2'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        spec_valid[entry] <= 1'b0;
        spec_live[entry] <= 1'b0;
        spec_anchor_valid[entry] <= 1'b0;
        spec_ctx[entry] <= 1'b0;
        epoch_q <= '0;
      end else begin
        spec_valid[entry] <= valid_next;
        spec_live[entry] <= live_next;
        spec_anchor_valid[entry] <= anchor_valid_next;
        spec_ctx[entry] <= ctx_next;
        epoch_q <= epoch_next;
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
      last_q <= last_next;
      stride_q <= stride_next;
      count_q <= count_next;
      ckpt_q <= ckpt_next;
      anchor_rob_q <= anchor_rob_next;
      since_q <= since_next;
    end

    assign spec_key[entry] = key_q;
    assign spec_last[entry] = last_q;
    assign spec_stride[entry] = stride_q;
    assign spec_count[entry] = count_q;
    assign spec_ckpt[entry] = ckpt_q;
    assign spec_anchor_rob[entry] = anchor_rob_q;
    assign spec_since[entry] = since_q;
    assign spec_epoch[entry] = epoch_q;
  end

  // SR TRAINING
  // The new entry goes to the write buffer at the end of SR, so the next SR reads it.
  logic [63:0]               train_word;
  logic                      train_tag_hit;
  logic [ADDR_BITS-1:0]      train_last;
  logic [STRIDE_BITS-1:0]    train_stride;
  logic [COUNTER_BITS-1:0]   train_counter;
  logic [ADDR_BITS-1:0]      train_difference;
  logic                      train_repeat;
  logic                      train_near;
  logic [14:0]               train_distance;
  logic [STRIDE_BITS-1:0]    stride_size;
  logic [14:0]               stride_multiple [1:15];
  logic [15:1]               step_match;
  logic                      train_multiple;
  logic                      train_ahead;
  logic                      train_behind;
  logic                      train_restart;
  logic                      quotient_valid;
  logic [STRIDE_BITS-1:0]    quotient;
  logic [STRIDE_BITS-1:0]    step_size;
  logic                      step_shorter;
  logic                      relearn;
  logic [STRIDE_BITS-1:0]    learned_stride;
  logic [COUNTER_BITS-1:0]   new_counter;
  logic [STRIDE_BITS-1:0]    new_stride;
  logic [63:0]               new_word;

  always_comb begin
    train_word = bank_read_data[sr_train_index[1:0]];
    for (int entry = 0; entry < WB; entry++) begin
      if (wb_valid[entry] && wb_index[entry] == sr_train_index) begin
        train_word = wb_data[entry];
      end
    end
  end

  assign train_tag_hit = train_word[STRIDE_TAG_LSB +: TAG_BITS] == sr_train_tag;
  assign train_last = train_word[STRIDE_LAST_LSB +: ADDR_BITS];
  assign train_stride = train_word[STRIDE_STRIDE_LSB +: STRIDE_BITS];
  assign train_counter = train_word[COUNTER_BITS-1:0];
  assign train_difference = sr_train_address - train_last;
  assign train_repeat = train_difference == '0;

  // ORDER-FREE STRIDE CHECK
  // AGU results reach training in any order, so k merged results need not be the k instances after the last one trained.
  // A request a whole number of strides ahead, up to 15, counts as correct. One behind, or on the last address, is older than
  // the last trained instance and changes nothing. With stride 0 only the last address itself is correct.
  assign train_near = (train_difference[ADDR_BITS-1:14] == '0) | (train_difference[ADDR_BITS-1:14] == '1);
  assign train_distance = train_difference[ADDR_BITS-1] ? 15'(-train_difference[14:0]) : train_difference[14:0];
  assign stride_size = train_stride[STRIDE_BITS-1] ? -train_stride : train_stride;

  // Even multiples are shifts of smaller ones, so each odd multiple costs one adder.
  assign stride_multiple[1] = 15'(stride_size);
  assign stride_multiple[3] = stride_multiple[2] + stride_multiple[1];
  assign stride_multiple[5] = stride_multiple[4] + stride_multiple[1];
  assign stride_multiple[7] = stride_multiple[8] - stride_multiple[1];
  assign stride_multiple[9] = stride_multiple[8] + stride_multiple[1];
  assign stride_multiple[11] = stride_multiple[8] + stride_multiple[3];
  assign stride_multiple[13] = stride_multiple[8] + stride_multiple[5];
  assign stride_multiple[15] = (stride_multiple[1] << 4) - stride_multiple[1];

  for (genvar steps = 2; steps <= 14; steps += 2) begin : g_even
    assign stride_multiple[steps] = stride_multiple[steps/2] << 1;
  end

  for (genvar steps = 1; steps <= 15; steps++) begin : g_steps
    assign step_match[steps] = train_distance == stride_multiple[steps];
  end

  assign train_multiple = train_near & (|step_match);
  assign train_ahead = train_multiple & (train_difference[ADDR_BITS-1] == train_stride[STRIDE_BITS-1]);
  assign train_behind = ~train_ahead & (train_multiple | train_repeat);

  // A walk that starts again behind the last address would otherwise never retrain, so once the counter is clear, or the
  // request is the flushing mismatch, a result behind the last address becomes the new last address.
  assign train_restart = train_behind & (sr_train_clear | (train_counter == '0));

  // NEW STRIDE
  // A single result learns R - L. A merged request learns only the step between two of its results, because (R - L) / k is
  // wrong when the merged results skip an instance that arrives later.
  assign quotient = train_difference[STRIDE_BITS-1:0];
  assign quotient_valid = (sr_train_count == 2'd1)
                        & ((train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '0) | (train_difference[ADDR_BITS-1:STRIDE_BITS-1] == '1));
  assign learned_stride = sr_train_step_valid ? sr_train_step : (quotient_valid ? quotient : '0);

  // A step is never shorter than the true stride, so a shorter one, or one as long the other way, replaces the stride.
  assign step_size = sr_train_step[STRIDE_BITS-1] ? -sr_train_step : sr_train_step;
  assign step_shorter = sr_train_step_valid & (step_size <= stride_size) & (sr_train_step != train_stride);
  assign relearn = step_shorter | ~(train_ahead | train_behind);

  always_comb begin
    if (sr_train_clear || relearn) begin
      new_counter = '0;
    end else if (train_ahead && train_counter != '1) begin
      new_counter = train_counter + 4'd1;
    end else begin
      new_counter = train_counter;
    end
    new_stride = relearn ? learned_stride : train_stride;
    if (train_tag_hit && train_behind && !train_restart && !step_shorter) begin
      new_word = {sr_train_tag, train_last, new_stride, new_counter};
    end else if (train_tag_hit) begin
      new_word = {sr_train_tag, sr_train_address, new_stride, new_counter};
    end else begin
      new_word = {sr_train_tag, sr_train_address, sr_train_step_valid ? sr_train_step : 11'd0, 4'd0};
    end
  end

  // WRITE BUFFER UPDATE
  // Entries of one index merge, so no two entries share an index and drains may go in any order.
  logic [WB-1:0]             insert_match;
  logic [WB-1:0]             insert_here;
  logic [WB-1:0]             wb_clk;

  always_comb begin
    for (int entry = 0; entry < WB; entry++) begin
      insert_match[entry] = wb_valid[entry] & (wb_index[entry] == sr_train_index);
    end
    insert_here = '0;
    if (sr_train_valid) begin
      if (|insert_match) begin
        insert_here = insert_match;
      end else begin
        for (int entry = WB - 1; entry >= 0; entry--) begin
          if (!wb_valid[entry]) begin
            insert_here = '0;
            insert_here[entry] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < WB; entry++) begin : g_wb
    logic [9:0]  index_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        wb_valid[entry] <= 1'b0;
      end else begin
        wb_valid[entry] <= (wb_valid[entry] & ~drained[entry]) | insert_here[entry];
      end
    end

    lap_clock_gate u_gate (
      .clk        (clk),
      .enable     (insert_here[entry]),
      .test_enable(scan_en),
      .gated_clk  (wb_clk[entry])
    );

    always_ff @(posedge wb_clk[entry]) begin
      index_q <= sr_train_index;
      data_q <= new_word;
    end

    assign wb_index[entry] = index_q;
    assign wb_data[entry] = data_q;
  end

  // SR TO CA REGISTERS
  logic [ADDR_BITS-1:0]      train_previous;
  logic [9:0]                train_context_index;

  assign train_previous = train_last - ADDR_BITS'($signed(train_stride));
  assign train_context_index = context_hash({19'd0, sr_train_pc_low}, train_last, train_previous);

  always_ff @(posedge clk) begin
    if (reset) begin
      ca_valid <= '0;
      ca_train_valid <= 1'b0;
      lookup_count <= '0;
      bank_drop_count <= '0;
    end else begin
      ca_valid <= lane_predict;
      ca_train_valid <= sr_train_valid & train_tag_hit & (sr_train_count == 2'd1) & ~sr_train_clear & ~train_behind;
      lookup_count <= 3'($countones(rn_valid & rn_has_data));
      bank_drop_count <= 3'($countones(rn_valid & ~rn_has_data));
    end
  end

  always_ff @(posedge clk) begin
    ca_confident <= lane_confident;
    ca_spec_live <= lane_spec_live;
    ca_spec_newest <= lane_newest;
    for (int lane = 0; lane < LANES; lane++) begin
      ca_spec_entry[lane*4 +: 4] <= spec_entry_lane[lane];
      ca_spec_epoch[lane*2 +: 2] <= spec_epoch_lane[lane];
      ca_stride[lane*STRIDE_BITS +: STRIDE_BITS] <= lane_stride[lane];
      ca_prd[lane*PRD_BITS +: PRD_BITS] <= sr_prd[lane];
      ca_rob[lane*ROB_BITS +: ROB_BITS] <= sr_rob[lane];
      ca_ckpt[lane*CKPT_BITS +: CKPT_BITS] <= sr_ckpt[lane];
      ca_base[lane*ADDR_BITS +: ADDR_BITS] <= lane_base[lane];
      ca_guess[lane*ADDR_BITS +: ADDR_BITS] <= lane_guess[lane];
      ca_context_bank[lane*2 +: 2] <= lane_context_bank[lane];
      ca_context_row[lane*8 +: 8] <= lane_context_row[lane];
      ca_context_tag[lane*TAG_BITS +: TAG_BITS] <= lane_context_tag[lane];
    end
    ca_train_bank <= train_context_index[1:0];
    ca_train_row <= train_context_index[9:2];
    ca_train_tag <= context_tag({19'd0, sr_train_pc_low}, train_last);
    ca_train_delta <= train_difference[DELTA_BITS-1:0];
    ca_train_fits <= (train_difference[ADDR_BITS-1:DELTA_BITS-1] == '0) | (train_difference[ADDR_BITS-1:DELTA_BITS-1] == '1);
  end

endmodule
