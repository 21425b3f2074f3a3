// Early-launch queue: enqueue at EQ, pick at PK and the launch registers that drive el_*.
module lap_launch_queue
  import lap_pkg::*;
#(
  parameter int LAUNCH_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         launch_enable,

  // PREDICTIONS REGISTERED AT THE END OF CR
  input  logic [3:0]   eq_valid,
  input  logic [159:0] eq_addr,
  input  logic [35:0]  eq_prd,
  input  logic [35:0]  eq_rob,
  input  logic [19:0]  eq_ckpt,
  input  logic [3:0]   eq_stale,       // predicted from a base that a redirect made stale

  // KILL BROADCAST
  input  logic         kill_valid,
  input  logic         kill_all,
  input  logic [4:0]   kill_ckpt,

  // FROM THE TRACKER
  input  logic [255:0] seen,
  input  logic [2:0]   a1_valid,
  input  logic [26:0]  a1_rob,
  input  logic [3:0]   bank_full,

  // EARLY LAUNCH PORT
  input  logic [1:0]   el_ready,
  output logic [1:0]   el_valid,
  output logic [79:0]  el_addr,
  output logic [17:0]  el_prd,
  output logic [17:0]  el_rob,

  // TO THE TRACKER
  output logic [1:0]   track_valid,
  output logic [17:0]  track_rob,
  output logic [9:0]   track_ckpt,
  output logic [79:0]  track_addr,
  output logic [1:0]   pick_valid,
  output logic [3:0]   pick_bank,
  output logic [5:0]   a1_pick_hit,      // AGU lane k picked to port p at bit 2k+p

  // EVENTS
  output logic [2:0]   count_queue_drops,
  output logic [1:0]   count_launches
);

  localparam int DEPTH = LAUNCH_QUEUE_DEPTH;

  function automatic logic killed(input logic [CKPT_BITS-1:0] ckpt);
    return kill_valid & (kill_all | ckpt_at_or_younger(ckpt, kill_ckpt));
  endfunction

  // LANE FIELDS
  logic [ADDR_BITS-1:0] lane_addr [LANES];
  logic [PRD_BITS-1:0]  lane_prd [LANES];
  logic [ROB_BITS-1:0]  lane_rob [LANES];
  logic [CKPT_BITS-1:0] lane_ckpt [LANES];
  logic [ROB_BITS-1:0]  agu_rob [AGU_PORTS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_addr[lane] = eq_addr[lane*ADDR_BITS +: ADDR_BITS];
      lane_prd[lane] = eq_prd[lane*PRD_BITS +: PRD_BITS];
      lane_rob[lane] = eq_rob[lane*ROB_BITS +: ROB_BITS];
      lane_ckpt[lane] = eq_ckpt[lane*CKPT_BITS +: CKPT_BITS];
    end
    for (int k = 0; k < AGU_PORTS; k++) begin
      agu_rob[k] = a1_rob[k*ROB_BITS +: ROB_BITS];
    end
  end

  // ENTRY STATE
  logic [DEPTH-1:0]     entry_valid;
  logic [ADDR_BITS-1:0] entry_addr [DEPTH];
  logic [PRD_BITS-1:0]  entry_prd [DEPTH];
  logic [ROB_BITS-1:0]  entry_rob [DEPTH];
  logic [CKPT_BITS-1:0] entry_ckpt [DEPTH];
  logic [1:0]           entry_bank [DEPTH];

  // EQ FILTER

  // A prediction whose address-seen bit is set, or whose AGU result is at A1 in
  // this cycle, must never launch.
  logic [LANES-1:0] lane_ok;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic lane_seen;
      logic lane_killed;
      lane_seen = seen[lane_rob[lane][7:0]];
      for (int k = 0; k < AGU_PORTS; k++) begin
        lane_seen = lane_seen | (a1_valid[k] & (agu_rob[k] == lane_rob[lane]));
      end
      lane_killed = killed(lane_ckpt[lane]);
      lane_ok[lane] = eq_valid[lane] & ~eq_stale[lane] & launch_enable & ~lane_seen & ~lane_killed;
    end
  end

  // SLOT ALLOCATION

  // Lanes are in program order, so the k-th surviving lane takes the k-th free
  // entry and the youngest lanes are the ones left without a slot.
  // Only entries free at the start of the cycle are used, to keep the pick out
  // of this path.
  // Free entries are counted by a log-depth prefix of saturating thermometer
  // codes (bit k set: more than k free entries) to keep the EQ path short.
  logic [DEPTH-1:0]   entry_free;
  logic [3:0]         free_prefix [DEPTH];   // free entries at or below e
  logic [3:0]         free_below [DEPTH];
  logic [3:0]         free_total;
  logic [3:0]         lane_rank [LANES];     // one-hot position among surviving lanes
  logic [2:0]         lane_count;
  logic [LANES-1:0]   entry_select [DEPTH];  // lane written into each entry
  logic [DEPTH-1:0]   entry_write;
  logic [2*DEPTH-1:0] entry_lane;

  function automatic logic [3:0] saturating_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  always_comb begin
    entry_free = ~entry_valid;
    for (int e = 0; e < DEPTH; e++) begin
      free_prefix[e] = {3'b000, entry_free[e]};
    end
    for (int step = 1; step < DEPTH; step = step * 2) begin
      for (int e = 0; e < DEPTH; e++) begin
        if ((e / step) % 2 == 1) begin
          free_prefix[e] = saturating_sum(free_prefix[e], free_prefix[(e / step) * step - 1]);
        end
      end
    end
    free_below[0] = '0;
    for (int e = 1; e < DEPTH; e++) begin
      free_below[e] = free_prefix[e-1];
    end
    free_total = free_prefix[DEPTH-1];
  end

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = 4'b0001 << lane_count;
      lane_count = lane_count + 3'(lane_ok[lane]);
    end

    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] rank;
      rank = {free_below[e][2:0], 1'b1} & ~free_below[e];
      entry_lane[2*e +: 2] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_select[e][lane] = entry_free[e] & lane_ok[lane] & |(rank & lane_rank[lane]);
        if (entry_select[e][lane]) begin
          entry_lane[2*e +: 2] = 2'(lane);
        end
      end
      entry_write[e] = |entry_select[e];
    end
  end

  // ENTRY PAYLOAD
  logic [1:0]           lane_bank [LANES];
  logic [ADDR_BITS-1:0] select_addr [DEPTH];
  logic [PRD_BITS-1:0]  select_prd [DEPTH];
  logic [ROB_BITS-1:0]  select_rob [DEPTH];
  logic [CKPT_BITS-1:0] select_ckpt [DEPTH];
  logic [1:0]           select_bank [DEPTH];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = tracker_bank(lane_rob[lane]);
    end
    for (int e = 0; e < DEPTH; e++) begin
      select_addr[e] = '0;
      select_prd[e] = '0;
      select_rob[e] = '0;
      select_ckpt[e] = '0;
      select_bank[e] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        select_addr[e] = select_addr[e] | ({ADDR_BITS{entry_select[e][lane]}} & lane_addr[lane]);
        select_prd[e] = select_prd[e] | ({PRD_BITS{entry_select[e][lane]}} & lane_prd[lane]);
        select_rob[e] = select_rob[e] | ({ROB_BITS{entry_select[e][lane]}} & lane_rob[lane]);
        select_ckpt[e] = select_ckpt[e] | ({CKPT_BITS{entry_select[e][lane]}} & lane_ckpt[lane]);
        select_bank[e] = select_bank[e] | ({2{entry_select[e][lane]}} & lane_bank[lane]);
      end
    end
  end

  // Each entry's payload is clocked only in the cycle it is written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ADDR_BITS-1:0] addr_q;
    logic [PRD_BITS-1:0]  prd_q;
    logic [ROB_BITS-1:0]  rob_q;
    logic [CKPT_BITS-1:0] ckpt_q;
    logic [1:0]           bank_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= select_addr[e];
      prd_q <= select_prd[e];
      rob_q <= select_rob[e];
      ckpt_q <= select_ckpt[e];
      bank_q <= select_bank[e];
    end

    assign entry_addr[e] = addr_q;
    assign entry_prd[e] = prd_q;
    assign entry_rob[e] = rob_q;
    assign entry_ckpt[e] = ckpt_q;
    assign entry_bank[e] = bank_q;
  end

  // PK ELIGIBILITY

  // el_ready is registered at the pin, so a launch in cycle t+2 needs el_ready in t
  logic [1:0]       port_allowed;
  logic [DEPTH-1:0] entry_killed;
  logic [DEPTH-1:0] eligible;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_allowed <= '0;
    end else begin
      port_allowed <= el_ready & {2{launch_enable}};
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_killed[e] = killed(entry_ckpt[e]);
      eligible[e] = entry_valid[e] & ~entry_killed[e] & ~bank_full[entry_bank[e]];
    end
  end

  // PICK
  logic [DEPTH-1:0] grant_port0;
  logic [DEPTH-1:0] grant_port1;

  lap_launch_arbiter #(
    .DEPTH (DEPTH)
  ) u_arbiter (
    .clk          (clk),
    .write        (entry_write),
    .write_lane   (entry_lane),
    .eligible     (eligible),
    .port_allowed (port_allowed),
    .grant_port0  (grant_port0),
    .grant_port1  (grant_port1)
  );

  // A1 MATCH

  // An entry whose AGU result is at A1 leaves the queue at the end of the cycle;
  // if it is picked in that cycle the tracker validates the pick instead.
  logic [DEPTH-1:0] agu_match [AGU_PORTS];
  logic [DEPTH-1:0] seen_drop;

  always_comb begin
    seen_drop = '0;
    for (int k = 0; k < AGU_PORTS; k++) begin
      for (int e = 0; e < DEPTH; e++) begin
        agu_match[k][e] = a1_valid[k] & (entry_rob[e] == agu_rob[k]);
      end
      seen_drop = seen_drop | agu_match[k];
      a1_pick_hit[2*k] = |(agu_match[k] & grant_port0);
      a1_pick_hit[2*k+1] = |(agu_match[k] & grant_port1);
    end
  end

  // ENTRY VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant_port0 & ~grant_port1 & ~entry_killed & ~seen_drop)
                   | entry_write;
    end
  end

  // LAUNCH REGISTERS
  logic [1:0]           launch_valid;
  logic [ADDR_BITS-1:0] launch_addr [LAUNCH_PORTS];
  logic [PRD_BITS-1:0]  launch_prd [LAUNCH_PORTS];
  logic [ROB_BITS-1:0]  launch_rob [LAUNCH_PORTS];
  logic [CKPT_BITS-1:0] launch_ckpt [LAUNCH_PORTS];
  logic [DEPTH-1:0]     grant [LAUNCH_PORTS];
  logic [ADDR_BITS-1:0] pick_addr [LAUNCH_PORTS];
  logic [PRD_BITS-1:0]  pick_prd [LAUNCH_PORTS];
  logic [ROB_BITS-1:0]  pick_rob [LAUNCH_PORTS];
  logic [CKPT_BITS-1:0] pick_ckpt [LAUNCH_PORTS];

  always_comb begin
    grant[0] = grant_port0;
    grant[1] = grant_port1;
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      pick_valid[p] = |grant[p];
      pick_addr[p] = '0;
      pick_prd[p] = '0;
      pick_rob[p] = '0;
      pick_ckpt[p] = '0;
      pick_bank[2*p +: 2] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        pick_addr[p] = pick_addr[p] | ({ADDR_BITS{grant[p][e]}} & entry_addr[e]);
        pick_prd[p] = pick_prd[p] | ({PRD_BITS{grant[p][e]}} & entry_prd[e]);
        pick_rob[p] = pick_rob[p] | ({ROB_BITS{grant[p][e]}} & entry_rob[e]);
        pick_ckpt[p] = pick_ckpt[p] | ({CKPT_BITS{grant[p][e]}} & entry_ckpt[e]);
        pick_bank[2*p +: 2] = pick_bank[2*p +: 2] | ({2{grant[p][e]}} & entry_bank[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      launch_addr[p] <= pick_addr[p];
      launch_prd[p] <= pick_prd[p];
      launch_rob[p] <= pick_rob[p];
      launch_ckpt[p] <= pick_ckpt[p];
    end
  end

  // PORT AND TRACKER WRITE

  // A launch on el_* in the cycle after a recovery may carry a killed load; it
  // still goes out, but it makes no tracker entry.
  always_comb begin
    el_valid = launch_valid;
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      el_addr[p*ADDR_BITS +: ADDR_BITS] = launch_addr[p];
      el_prd[p*PRD_BITS +: PRD_BITS] = launch_prd[p];
      el_rob[p*ROB_BITS +: ROB_BITS] = launch_rob[p];
      track_valid[p] = launch_valid[p] & ~killed(launch_ckpt[p]);
      track_rob[p*ROB_BITS +: ROB_BITS] = launch_rob[p];
      track_ckpt[p*CKPT_BITS +: CKPT_BITS] = launch_ckpt[p];
      track_addr[p*ADDR_BITS +: ADDR_BITS] = launch_addr[p];
    end
  end

  // EVENT COUNTS

  // Drops are the surviving predictions beyond the free entries
  logic [2:0] free_count;
  logic [2:0] drops;

  always_comb begin
    free_count = 3'(free_total[0]) + 3'(free_total[1]) + 3'(free_total[2]) + 3'(free_total[3]);
    if (lane_count > free_count) begin
      drops = lane_count - free_count;
    end else begin
      drops = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_queue_drops <= '0;
    end else begin
      count_queue_drops <= drops;
    end
  end

  assign count_launches = {1'b0, launch_valid[0]} + {1'b0, launch_valid[1]};

endmodule
