// Rename-port registers, PC hash, kill broadcast, core reset and table clear walk.
module lap_rename
  import lap_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // RENAME PORT
  input  logic [LANES-1:0]               ren_valid,
  input  logic [LANES*PC_BITS-1:0]       ren_pc,
  input  logic [LANES*PRD_BITS-1:0]      ren_prd,
  input  logic [LANES*ROB_BITS-1:0]      ren_rob,
  input  logic [LANES*CKPT_BITS-1:0]     ren_ckpt,
  input  logic                           ren_recover_valid,
  input  logic                           ren_recover_all,
  input  logic [CKPT_BITS-1:0]           ren_recover_ckpt,
  output logic                           ren_ready,

  // OWN FLUSH
  input  logic                           flush_valid,
  input  logic                           flush_overflow,
  input  logic [CKPT_BITS-1:0]           flush_ckpt,

  // RESET AND CLEAR WALK
  output logic                           reset,
  output logic                           init_active,
  output logic [7:0]                     init_row,

  // KILL BROADCAST
  output logic                           kill_valid,
  output logic                           kill_all,
  output logic [CKPT_BITS-1:0]           kill_ckpt,

  // RN LANES
  output logic [LANES-1:0]               rn_valid,       // taken and not killed
  output logic [LANES*2-1:0]             rn_bank,
  output logic [LANES*8-1:0]             rn_row,
  output logic [LANES*TAG_BITS-1:0]      rn_tag,
  output logic [LANES*PC_LOW_BITS-1:0]   rn_pc_low,
  output logic [LANES*PRD_BITS-1:0]      rn_prd,
  output logic [LANES*ROB_BITS-1:0]      rn_rob,
  output logic [LANES*CKPT_BITS-1:0]     rn_ckpt,
  output logic [LANES-1:0]               rn_barred,      // predicts nothing

  // ADDRESS-SEEN CLEAR
  output logic [LANES-1:0]               rn_rob_valid    // taken, killed or not
);

  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0]               lane_enable;
  logic [LANES-1:0]               lane_clk;
  logic [LANES-1:0]               lane_killed;
  logic [PC_BITS-1:0]             lane_pc [LANES];
  logic [PRD_BITS-1:0]            lane_prd [LANES];
  logic [ROB_BITS-1:0]            lane_rob [LANES];
  logic [CKPT_BITS-1:0]           lane_ckpt [LANES];
  logic                           recover;
  logic                           flush_older;
  logic [CKPT_BITS-1:0]           kill_ckpt_next;
  logic                           bar_pending;
  logic                           bar_active;
  logic [CKPT_BITS-1:0]           bar_ckpt;

  // CORE RESET
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // CLEAR WALK AND READY
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= '0;
      ren_ready <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      init_active <= (init_row != 8'hff);
      ren_ready <= (init_row == 8'hff);
    end else begin
      ren_ready <= 1'b1;
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= ren_valid & {LANES{ren_ready}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0]           hash;
    logic [PC_BITS-1:0]   pc_q;
    logic [PRD_BITS-1:0]  prd_q;
    logic [ROB_BITS-1:0]  rob_q;
    logic [CKPT_BITS-1:0] ckpt_q;

    assign lane_enable[lane] = ren_valid[lane] & ren_ready;

    lap_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_enable[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      pc_q <= ren_pc[lane*PC_BITS +: PC_BITS];
      prd_q <= ren_prd[lane*PRD_BITS +: PRD_BITS];
      rob_q <= ren_rob[lane*ROB_BITS +: ROB_BITS];
      ckpt_q <= ren_ckpt[lane*CKPT_BITS +: CKPT_BITS];
    end

    assign lane_pc[lane] = pc_q;
    assign lane_prd[lane] = prd_q;
    assign lane_rob[lane] = rob_q;
    assign lane_ckpt[lane] = ckpt_q;

    // PC hash and RN kill
    assign hash = pc_hash(lane_pc[lane]);
    assign lane_killed[lane] = kill_valid & (kill_all | ckpt_at_or_younger(lane_ckpt[lane], kill_ckpt));
    assign rn_valid[lane] = lane_valid[lane] & ~lane_killed[lane];
    assign rn_bank[lane*2 +: 2] = hash[1:0];
    assign rn_row[lane*8 +: 8] = hash[9:2];
    assign rn_tag[lane*TAG_BITS +: TAG_BITS] = pc_tag(lane_pc[lane]);
    assign rn_pc_low[lane*PC_LOW_BITS +: PC_LOW_BITS] = lane_pc[lane][PC_LOW_BITS-1:0];
    assign rn_prd[lane*PRD_BITS +: PRD_BITS] = lane_prd[lane];
    assign rn_rob[lane*ROB_BITS +: ROB_BITS] = lane_rob[lane];
    assign rn_ckpt[lane*CKPT_BITS +: CKPT_BITS] = lane_ckpt[lane];
    assign rn_barred[lane] = bar_active & (lane_ckpt[lane] == bar_ckpt);
  end

  assign rn_rob_valid = lane_valid;

  // KILL REGISTER
  // A recovery and a flush in one cycle are merged into one kill at the older checkpoint, which covers both.
  assign recover = ren_recover_valid & ren_ready;
  assign flush_older = ~recover | ~ckpt_at_or_younger(flush_ckpt, ren_recover_ckpt);
  assign kill_ckpt_next = (flush_valid & flush_older) ? flush_ckpt : ren_recover_ckpt;

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_valid <= 1'b0;
      kill_all <= 1'b0;
    end else begin
      kill_valid <= recover | flush_valid;
      kill_all <= recover & ren_recover_all;
    end
  end

  always_ff @(posedge clk) begin
    kill_ckpt <= kill_ckpt_next;
  end

  // LAUNCH BAR
  // A flush for a full validation queue can name right predictions. Renamed
  // under the same checkpoint they would meet the same queue again, so after
  // the core's recovery to it they predict nothing until rename moves on.
  logic                 bar_pending_next;
  logic                 bar_active_next;
  logic [CKPT_BITS-1:0] bar_ckpt_next;
  logic                 bar_passed;

  always_comb begin
    bar_passed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      bar_passed = bar_passed | (rn_valid[lane] & (lane_ckpt[lane] != bar_ckpt));
    end

    bar_pending_next = bar_pending;
    bar_active_next = bar_active & ~bar_passed;
    bar_ckpt_next = bar_ckpt;
    if (flush_valid && flush_overflow) begin
      bar_pending_next = 1'b1;
      bar_active_next = 1'b0;
      bar_ckpt_next = flush_ckpt;
    end

    if (recover && (bar_pending_next || bar_active_next)) begin
      if (ren_recover_all || !ckpt_at_or_younger(ren_recover_ckpt, bar_ckpt_next)) begin
        bar_pending_next = 1'b0;
        bar_active_next = 1'b0;
      end else if (ren_recover_ckpt == bar_ckpt_next) begin
        bar_pending_next = 1'b0;
        bar_active_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bar_pending <= 1'b0;
      bar_active <= 1'b0;
    end else begin
      bar_pending <= bar_pending_next;
      bar_active <= bar_active_next;
    end
    bar_ckpt <= bar_ckpt_next;
  end

endmodule
