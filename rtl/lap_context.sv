// Context table lookup, confidence filter and override of the stride guess.
module lap_context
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
  input  logic                           context_enable,
  input  logic [COUNTER_BITS-1:0]        threshold,

  // CA LANES
  input  logic [LANES-1:0]               ca_valid,
  input  logic [LANES-1:0]               ca_confident,
  input  logic [LANES*PRD_BITS-1:0]      ca_prd,
  input  logic [LANES*ROB_BITS-1:0]      ca_rob,
  input  logic [LANES*CKPT_BITS-1:0]     ca_ckpt,
  input  logic [LANES*ADDR_BITS-1:0]     ca_base,
  input  logic [LANES*ADDR_BITS-1:0]     ca_guess,
  input  logic [LANES*2-1:0]             ca_context_bank,
  input  logic [LANES*8-1:0]             ca_context_row,
  input  logic [LANES*TAG_BITS-1:0]      ca_context_tag,
  input  logic [LANES-1:0]               ca_spec_live,
  input  logic [LANES-1:0]               ca_spec_newest,
  input  logic [LANES*4-1:0]             ca_spec_entry,
  input  logic [LANES*2-1:0]             ca_spec_epoch,
  input  logic [LANES*STRIDE_BITS-1:0]   ca_stride,

  // CA TRAINING
  input  logic                           ca_train_valid,
  input  logic [1:0]                     ca_train_bank,
  input  logic [7:0]                     ca_train_row,
  input  logic [TAG_BITS-1:0]            ca_train_tag,
  input  logic [DELTA_BITS-1:0]          ca_train_delta,
  input  logic                           ca_train_fits,

  // PREDICTIONS, REGISTERED AT THE END OF CR
  output logic [LANES-1:0]               pred_valid,
  output logic [LANES*ADDR_BITS-1:0]     pred_addr,
  output logic [LANES*PRD_BITS-1:0]      pred_prd,
  output logic [LANES*ROB_BITS-1:0]      pred_rob,
  output logic [LANES*CKPT_BITS-1:0]     pred_ckpt,
  output logic [LANES-1:0]               pred_redirect,  // context guess off the stride
  output logic [LANES-1:0]               pred_spec_live,
  output logic [LANES-1:0]               pred_spec_newest,
  output logic [LANES*4-1:0]             pred_spec_entry,
  output logic [LANES*2-1:0]             pred_spec_epoch,

  // EVENTS
  output logic [2:0]                     prediction_count
);

  localparam int WB = WRITE_BUFFER_DEPTH;

  // CA LANE FIELDS
  logic [LANES-1:0]          ca_alive;
  logic [LANES-1:0]          ca_lookup;
  logic [1:0]                ca_lane_bank [LANES];
  logic [7:0]                ca_lane_row [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ca_lane
    assign ca_alive[lane] = ca_valid[lane] & ~(kill_valid & (kill_all | ckpt_at_or_younger(ca_ckpt[lane*CKPT_BITS +: CKPT_BITS], kill_ckpt)));
    assign ca_lookup[lane] = ca_alive[lane] & context_enable;
    assign ca_lane_bank[lane] = ca_context_bank[lane*2 +: 2];
    assign ca_lane_row[lane] = ca_context_row[lane*8 +: 8];
  end

  // BANK ARBITRATION
  // The lowest lane wins a bank, and a lane on the winner's row shares its read.
  logic [BANKS-1:0]          bank_used;
  logic [7:0]                winner_row [BANKS];
  logic [LANES-1:0]          ca_has_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_used[bank] = 1'b0;
      winner_row[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (ca_lookup[lane] && ca_lane_bank[lane] == 2'(bank)) begin
          bank_used[bank] = 1'b1;
          winner_row[bank] = ca_lane_row[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_has_data
    assign ca_has_data[lane] = ca_lookup[lane] & (winner_row[ca_lane_bank[lane]] == ca_lane_row[lane]);
  end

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

  // TRAINING READ
  // Training has no second chance here: without a free or shared bank and write-buffer room its context update is dropped.
  logic                      cr_train_valid;
  logic [9:0]                cr_train_index;
  logic                      train_room;
  logic                      train_bank_free;
  logic                      train_read;

  assign train_room = (wb_free >= 3'd2) | ((wb_free == 3'd1) & ~cr_train_valid);
  assign train_bank_free = ~bank_used[ca_train_bank] | (winner_row[ca_train_bank] == ca_train_row);
  assign train_read = ca_train_valid & context_enable & ~init_active & train_bank_free & train_room;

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
                              & ~(cr_train_valid & (cr_train_index == wb_index[entry]));
    end

    always_comb begin
      drain_entry[bank] = '0;
      for (int entry = WB - 1; entry >= 0; entry--) begin
        if (candidate[entry]) begin
          drain_entry[bank] = $clog2(WB)'(entry);
        end
      end
    end

    assign bank_write[bank] = (|candidate) & ~bank_used[bank] & ~(train_read & (ca_train_bank == 2'(bank))) & ~init_active;
  end

  always_comb begin
    drained = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank]) begin
        drained[drain_entry[bank]] = 1'b1;
      end
    end
  end

  // CONTEXT BANKS
  logic [63:0]               bank_read_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       train_here;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign train_here = train_read & (ca_train_bank == 2'(bank));
    assign enable = init_active | bank_used[bank] | train_here | bank_write[bank];
    assign write = init_active | bank_write[bank];

    always_comb begin
      if (init_active) begin
        address = init_row;
      end else if (bank_used[bank]) begin
        address = winner_row[bank];
      end else if (train_here) begin
        address = ca_train_row;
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

  // CA TO CR REGISTERS
  // The training delta is formed here, off the CR path.
  logic [LANES-1:0]          cr_valid;
  logic [LANES-1:0]          cr_has_data;
  logic [LANES-1:0]          cr_confident;
  logic [9:0]                cr_index [LANES];
  logic [TAG_BITS-1:0]       cr_tag [LANES];
  logic [ADDR_BITS-1:0]      cr_base [LANES];
  logic [ADDR_BITS-1:0]      cr_guess [LANES];
  logic [PRD_BITS-1:0]       cr_prd [LANES];
  logic [ROB_BITS-1:0]       cr_rob [LANES];
  logic [CKPT_BITS-1:0]      cr_ckpt [LANES];
  logic [LANES-1:0]          cr_spec_live;
  logic [LANES-1:0]          cr_spec_newest;
  logic [3:0]                cr_spec_entry [LANES];
  logic [1:0]                cr_spec_epoch [LANES];
  logic [STRIDE_BITS-1:0]    cr_stride [LANES];
  logic [TAG_BITS-1:0]       cr_train_tag;
  logic [DELTA_BITS-1:0]     cr_train_delta;
  logic                      cr_train_fits;

  always_ff @(posedge clk) begin
    if (reset) begin
      cr_valid <= '0;
      cr_train_valid <= 1'b0;
    end else begin
      cr_valid <= ca_alive;
      cr_train_valid <= train_read;
    end
  end

  always_ff @(posedge clk) begin
    cr_has_data <= ca_has_data;
    cr_confident <= ca_confident;
    cr_spec_live <= ca_spec_live;
    cr_spec_newest <= ca_spec_newest;
    for (int lane = 0; lane < LANES; lane++) begin
      cr_spec_entry[lane] <= ca_spec_entry[lane*4 +: 4];
      cr_spec_epoch[lane] <= ca_spec_epoch[lane*2 +: 2];
      cr_stride[lane] <= ca_stride[lane*STRIDE_BITS +: STRIDE_BITS];
      cr_index[lane] <= {ca_lane_row[lane], ca_lane_bank[lane]};
      cr_tag[lane] <= ca_context_tag[lane*TAG_BITS +: TAG_BITS];
      cr_base[lane] <= ca_base[lane*ADDR_BITS +: ADDR_BITS];
      cr_guess[lane] <= ca_guess[lane*ADDR_BITS +: ADDR_BITS];
      cr_prd[lane] <= ca_prd[lane*PRD_BITS +: PRD_BITS];
      cr_rob[lane] <= ca_rob[lane*ROB_BITS +: ROB_BITS];
      cr_ckpt[lane] <= ca_ckpt[lane*CKPT_BITS +: CKPT_BITS];
    end
    cr_train_index <= {ca_train_row, ca_train_bank};
    cr_train_tag <= ca_train_tag;
    cr_train_delta <= ca_train_delta;
    cr_train_fits <= ca_train_fits;
  end

  // CR LOOKUP AND OVERRIDE
  logic [LANES-1:0]          cr_alive;
  logic [LANES-1:0]          cr_override;
  logic [LANES-1:0]          cr_redirect;
  logic [ADDR_BITS-1:0]      cr_address [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cr_lane
    logic                    forward_hit;
    logic [TAG_BITS-1:0]     forward_tag;
    logic [DELTA_BITS-1:0]   forward_delta;
    logic [COUNTER_BITS-1:0] forward_counter;
    logic [TAG_BITS-1:0]     word_tag;
    logic [DELTA_BITS-1:0]   word_delta;
    logic [COUNTER_BITS-1:0] word_counter;
    logic                    tag_hit;
    logic [ADDR_BITS-1:0]    context_guess;

    always_comb begin
      forward_hit = 1'b0;
      forward_tag = '0;
      forward_delta = '0;
      forward_counter = '0;
      for (int entry = 0; entry < WB; entry++) begin
        if (wb_valid[entry] && wb_index[entry] == cr_index[lane]) begin
          forward_hit = 1'b1;
          forward_tag = wb_data[entry][CONTEXT_TAG_LSB +: TAG_BITS];
          forward_delta = wb_data[entry][CONTEXT_DELTA_LSB +: DELTA_BITS];
          forward_counter = wb_data[entry][COUNTER_BITS-1:0];
        end
      end
    end

    assign word_tag = forward_hit ? forward_tag : bank_read_data[cr_index[lane][1:0]][CONTEXT_TAG_LSB +: TAG_BITS];
    assign word_delta = forward_hit ? forward_delta : bank_read_data[cr_index[lane][1:0]][CONTEXT_DELTA_LSB +: DELTA_BITS];
    assign word_counter = forward_hit ? forward_counter : bank_read_data[cr_index[lane][1:0]][COUNTER_BITS-1:0];
    assign tag_hit = cr_has_data[lane] & (word_tag == cr_tag[lane]);
    assign cr_override[lane] = tag_hit & (word_counter >= threshold);
    assign context_guess = cr_base[lane] + ADDR_BITS'($signed(word_delta));
    assign cr_address[lane] = cr_override[lane] ? context_guess : cr_guess[lane];
    assign cr_redirect[lane] = cr_override[lane] & (word_delta != DELTA_BITS'($signed(cr_stride[lane])));
    assign cr_alive[lane] = cr_valid[lane] & ~(kill_valid & (kill_all | ckpt_at_or_younger(cr_ckpt[lane], kill_ckpt)));
  end

  // CR TRAINING
  // The new entry goes to the write buffer at the end of CR, so the next CR reads it.
  logic [TAG_BITS-1:0]       train_word_tag;
  logic                      train_tag_hit;
  logic [DELTA_BITS-1:0]     train_delta;
  logic [COUNTER_BITS-1:0]   train_counter;
  logic [63:0]               new_word;

  always_comb begin
    train_word_tag = bank_read_data[cr_train_index[1:0]][CONTEXT_TAG_LSB +: TAG_BITS];
    train_delta = bank_read_data[cr_train_index[1:0]][CONTEXT_DELTA_LSB +: DELTA_BITS];
    train_counter = bank_read_data[cr_train_index[1:0]][COUNTER_BITS-1:0];
    for (int entry = 0; entry < WB; entry++) begin
      if (wb_valid[entry] && wb_index[entry] == cr_train_index) begin
        train_word_tag = wb_data[entry][CONTEXT_TAG_LSB +: TAG_BITS];
        train_delta = wb_data[entry][CONTEXT_DELTA_LSB +: DELTA_BITS];
        train_counter = wb_data[entry][COUNTER_BITS-1:0];
      end
    end
  end

  assign train_tag_hit = train_word_tag == cr_train_tag;

  always_comb begin
    new_word = '0;
    new_word[CONTEXT_TAG_LSB +: TAG_BITS] = cr_train_tag;
    if (train_tag_hit && cr_train_fits && cr_train_delta == train_delta) begin
      new_word[CONTEXT_DELTA_LSB +: DELTA_BITS] = train_delta;
      new_word[COUNTER_BITS-1:0] = (train_counter == '1) ? train_counter : train_counter + 4'd1;
    end else if (cr_train_fits) begin
      new_word[CONTEXT_DELTA_LSB +: DELTA_BITS] = cr_train_delta;
    end
  end

  // WRITE BUFFER UPDATE
  logic [WB-1:0]             insert_match;
  logic [WB-1:0]             insert_here;
  logic [WB-1:0]             wb_clk;

  always_comb begin
    for (int entry = 0; entry < WB; entry++) begin
      insert_match[entry] = wb_valid[entry] & (wb_index[entry] == cr_train_index);
    end
    insert_here = '0;
    if (cr_train_valid) begin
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
      index_q <= cr_train_index;
      data_q <= new_word;
    end

    assign wb_index[entry] = index_q;
    assign wb_data[entry] = data_q;
  end

  // OUTPUT REGISTERS
  logic [LANES-1:0]          pred_next;

  assign pred_next = cr_alive & (cr_override | cr_confident);

  always_ff @(posedge clk) begin
    if (reset) begin
      pred_valid <= '0;
    end else begin
      pred_valid <= pred_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pred_addr[lane*ADDR_BITS +: ADDR_BITS] <= cr_address[lane];
      pred_prd[lane*PRD_BITS +: PRD_BITS] <= cr_prd[lane];
      pred_rob[lane*ROB_BITS +: ROB_BITS] <= cr_rob[lane];
      pred_ckpt[lane*CKPT_BITS +: CKPT_BITS] <= cr_ckpt[lane];
      pred_spec_entry[lane*4 +: 4] <= cr_spec_entry[lane];
      pred_spec_epoch[lane*2 +: 2] <= cr_spec_epoch[lane];
    end
    pred_redirect <= cr_redirect;
    pred_spec_live <= cr_spec_live;
    pred_spec_newest <= cr_spec_newest;
  end

  assign prediction_count = 3'($countones(pred_valid));

endmodule
