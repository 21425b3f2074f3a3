`timescale 1ns/1ps

module lap_tb;

  import lap_pkg::*;
  import lap_model::*;

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit = 40000;
  bit trace;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   ren_valid = '0;
  logic [151:0] ren_pc = '0;
  logic [35:0]  ren_prd = '0;
  logic [35:0]  ren_rob = '0;
  logic [19:0]  ren_ckpt = '0;
  logic         ren_recover_valid = 1'b0;
  logic         ren_recover_all = 1'b0;
  logic [4:0]   ren_recover_ckpt = '0;
  logic         ren_ready;
  logic         flush_valid;
  logic [4:0]   flush_ckpt;
  logic [8:0]   flush_rob;
  logic [1:0]   el_valid;
  logic [79:0]  el_addr;
  logic [17:0]  el_prd;
  logic [17:0]  el_rob;
  logic [1:0]   el_ready = 2'b11;
  logic [2:0]   agu_valid = '0;
  logic [26:0]  agu_rob = '0;
  logic [119:0] agu_addr = '0;
  logic [113:0] agu_pc = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  lap dut (.*);

  // BENCH STATE
  lap_reference model = new();
  int now;
  int bench_errors;
  event cycle_done;
  longint launch_total;

  typedef struct {
    int cycle;
    bit [CKPT_BITS-1:0] ckpt;
    bit [ROB_BITS-1:0] rob;
  } flush_event_t;
  flush_event_t flush_log[$];

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 40) $error("cycle %0d: %s", now, message);
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps both simulators on the same stimulus for one seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed_random();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // CORE MODEL
  class core_load;
    bit [PC_BITS-1:0] pc;
    bit [ADDR_BITS-1:0] address;
    int agu_delay = 8;
    int agu_rank;
    bit agu_hold;
    int rob_skip;
    bit force_rob;
    bit [ROB_BITS-1:0] forced_rob;
    bit same_tracker_bank;
    bit other_tracker_bank;
    bit new_ckpt;
    int expect_launch;
    bit exact_latency;

    bit presented;
    bit accepted;
    bit killed;
    bit agu_sent;
    int serial;
    bit [ROB_BITS-1:0] rob;
    bit [CKPT_BITS-1:0] ckpt;
    bit [PRD_BITS-1:0] prd;
    int rename_cycle;
    int agu_due;
    int agu_cycle;
    lap_load record;
  endclass

  class core_group;
    core_load lane[LANES];
    bit recover;
    bit recover_all;
    core_load recover_load;
    bit [CKPT_BITS-1:0] recover_ckpt;
    bit force_present;
    bit recover_live;
    int unsigned recover_pick;
  endclass

  typedef struct {
    bit [ROB_BITS-1:0] rob;
    bit [ADDR_BITS-1:0] address;
    bit [PC_BITS-1:0] pc;
  } raw_agu_t;

  core_group plan[$];
  core_load pending[$];
  core_load live[$];
  core_load slot_owner[256];
  raw_agu_t raw_agu[$];
  bit [ROB_BITS-1:0] next_rob;
  bit [CKPT_BITS-1:0] current_ckpt;
  bit [PRD_BITS-1:0] next_prd;
  int load_sequence;
  int agu_limit = AGU_PORTS;
  bit agu_spread_banks;
  int core_reset_left = 6;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_FIXED = 2;
  localparam int READY_PATTERN = 3;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  bit [1:0] ready_value = 2'b11;

  core_load drive_lane[LANES];
  core_load drive_agu[AGU_PORTS];
  raw_agu_t drive_raw[$];
  bit drive_recover;
  bit drive_recover_all;
  bit [CKPT_BITS-1:0] drive_recover_ckpt;

  function automatic core_load make_load(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] address, int agu_delay);
    core_load load = new();
    load.pc = pc;
    load.address = address;
    load.agu_delay = agu_delay;
    return load;
  endfunction

  function automatic core_group make_group();
    core_group group = new();
    return group;
  endfunction

  function automatic bit slot_free(bit [7:0] slot);
    core_load owner = slot_owner[slot];
    if (owner == null || owner.killed) return 1;
    return owner.agu_sent && now >= owner.agu_cycle + FLUSH_DEADLINE + 1;
  endfunction

  // Live checkpoints stay within 14 of the newest, so age order by checkpoint holds.
  function automatic bit ckpt_can_advance(bit [CKPT_BITS-1:0] ckpt);
    bit [CKPT_BITS-1:0] next_ckpt = ckpt + 1'b1;
    foreach (live[i]) begin
      bit [CKPT_BITS-1:0] distance = next_ckpt - live[i].ckpt;
      if (distance > 13) return 0;
    end
    return 1;
  endfunction

  function automatic bit allocate(core_group group);
    bit [ROB_BITS-1:0] rob = next_rob;
    bit [CKPT_BITS-1:0] ckpt = current_ckpt;
    bit [1:0] previous_bank;
    bit have_previous;
    bit [ROB_BITS-1:0] robs[LANES];
    bit [CKPT_BITS-1:0] ckpts[LANES];

    for (int i = 0; i < LANES; i++) begin
      core_load load = group.lane[i];
      if (load == null) continue;
      if (load.new_ckpt) begin
        if (!ckpt_can_advance(ckpt)) return 0;
        ckpt = ckpt + 1'b1;
      end
      rob = load.force_rob ? load.forced_rob : rob + ROB_BITS'(load.rob_skip);
      if (have_previous && load.same_tracker_bank)
        while (tracker_bank(rob) != previous_bank) rob = rob + 1'b1;
      if (have_previous && load.other_tracker_bank)
        while (tracker_bank(rob) == previous_bank) rob = rob + 1'b1;
      if (!slot_free(rob[7:0])) return 0;
      robs[i] = rob;
      ckpts[i] = ckpt;
      previous_bank = tracker_bank(rob);
      have_previous = 1;
      rob = rob + 1'b1;
    end

    for (int i = 0; i < LANES; i++) begin
      core_load load = group.lane[i];
      if (load == null) continue;
      load.rob = robs[i];
      load.ckpt = ckpts[i];
      load.prd = next_prd;
      next_prd = next_prd + 9'd7;
    end
    next_rob = rob;
    current_ckpt = ckpt;
    return 1;
  endfunction

  function automatic void present(core_group group);
    for (int i = 0; i < LANES; i++) begin
      core_load load = group.lane[i];
      if (load == null) continue;
      ren_valid[i] = 1'b1;
      ren_pc[i*PC_BITS +: PC_BITS] = load.pc;
      ren_prd[i*PRD_BITS +: PRD_BITS] = load.prd;
      ren_rob[i*ROB_BITS +: ROB_BITS] = load.rob;
      ren_ckpt[i*CKPT_BITS +: CKPT_BITS] = load.ckpt;
      load.presented = 1;
      drive_lane[i] = load;
    end
    if (group.recover && group.recover_live) begin
      if (live.size() > 0) group.recover_load = live[group.recover_pick % live.size()];
      else group.recover = group.recover_all;
    end
    if (group.recover) begin
      drive_recover = 1;
      drive_recover_all = group.recover_all;
      drive_recover_ckpt = group.recover_load != null ? group.recover_load.ckpt : group.recover_ckpt;
      ren_recover_valid = 1'b1;
      ren_recover_all = group.recover_all;
      ren_recover_ckpt = drive_recover_ckpt;
    end
  endfunction

  function automatic bit better(core_load a, core_load b);
    if (b == null) return 1;
    if (a.agu_rank != b.agu_rank) return a.agu_rank < b.agu_rank;
    if (a.agu_due != b.agu_due) return a.agu_due < b.agu_due;
    return a.serial < b.serial;
  endfunction

  function automatic void schedule_agu();
    int port_count = 0;
    bit [3:0] banks_used;
    core_load picks[$];

    while (raw_agu.size() > 0 && port_count < AGU_PORTS) begin
      raw_agu_t entry = raw_agu.pop_front();
      int port = (now + port_count) % AGU_PORTS;
      agu_valid[port] = 1'b1;
      agu_rob[port*ROB_BITS +: ROB_BITS] = entry.rob;
      agu_addr[port*ADDR_BITS +: ADDR_BITS] = entry.address;
      agu_pc[port*PC_BITS +: PC_BITS] = entry.pc;
      drive_raw.push_back(entry);
      port_count++;
    end

    while (port_count + picks.size() < AGU_PORTS && picks.size() < agu_limit) begin
      int best = -1;
      for (int pass = 0; pass < 2 && best < 0; pass++) begin
        foreach (pending[i]) begin
          core_load load = pending[i];
          if (load.agu_hold || load.agu_due > now) continue;
          if (pass == 0 && agu_spread_banks && banks_used[tracker_bank(load.rob)]) continue;
          if (best < 0 || better(load, pending[best])) best = i;
        end
        if (!agu_spread_banks) break;
      end
      if (best < 0) break;
      banks_used[tracker_bank(pending[best].rob)] = 1'b1;
      picks.push_back(pending[best]);
      pending.delete(best);
    end

    foreach (picks[k]) begin
      core_load load = picks[k];
      int port = (now + port_count + k) % AGU_PORTS;
      agu_valid[port] = 1'b1;
      agu_rob[port*ROB_BITS +: ROB_BITS] = load.rob;
      agu_addr[port*ADDR_BITS +: ADDR_BITS] = load.address;
      agu_pc[port*PC_BITS +: PC_BITS] = load.pc;
      load.agu_sent = 1;
      load.agu_cycle = now;
      drive_agu[port] = load;
    end
  endfunction

  function automatic bit [1:0] next_el_ready();
    case (ready_mode)
      READY_RANDOM: begin
        bit [1:0] value;
        value[0] = chance(ready_percent);
        value[1] = chance(ready_percent);
        return value;
      end
      READY_FIXED: return ready_value;
      READY_PATTERN: return {(now % 5) >= 2, (now % 7) >= 3};
      default: return 2'b11;
    endcase
  endfunction

  function automatic void core_clear();
    pending.delete();
    live.delete();
    foreach (slot_owner[i]) slot_owner[i] = null;
    next_rob = '0;
    current_ckpt = '0;
  endfunction

  // CORE DRIVE, MID-CYCLE
  always @(negedge clk) core_drive();

  function automatic void core_drive();
    ren_valid = '0;
    ren_pc = '0;
    ren_prd = '0;
    ren_rob = '0;
    ren_ckpt = '0;
    ren_recover_valid = 1'b0;
    ren_recover_all = 1'b0;
    ren_recover_ckpt = '0;
    agu_valid = '0;
    agu_rob = '0;
    agu_addr = '0;
    agu_pc = '0;
    drive_recover = 0;
    drive_raw.delete();
    foreach (drive_lane[i]) drive_lane[i] = null;
    foreach (drive_agu[i]) drive_agu[i] = null;
    el_ready = next_el_ready();

    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
      core_clear();
    end else begin
      rst_n = 1'b1;
      if (plan.size() > 0) begin
        core_group group = plan[0];
        if (group.force_present || ren_ready === 1'b1) begin
          if (allocate(group)) begin
            void'(plan.pop_front());
            present(group);
          end
        end
      end
      schedule_agu();
    end
  endfunction

  // CORE KILL ON RECOVERY OR FLUSH
  function automatic void core_kill(bit all, bit [CKPT_BITS-1:0] ckpt);
    core_load survivors[$];
    core_load waiting[$];
    int oldest = -1;
    bit [ROB_BITS-1:0] rollback;
    foreach (live[i]) begin
      core_load load = live[i];
      if (load.rename_cycle <= now && (all || ckpt_at_or_younger(load.ckpt, ckpt))) begin
        bit [ROB_BITS-1:0] distance = next_rob - load.rob;
        load.killed = 1;
        if (int'(distance) > oldest) begin
          oldest = int'(distance);
          rollback = load.rob;
        end
      end else begin
        survivors.push_back(load);
      end
    end
    live = survivors;
    foreach (pending[i]) if (!pending[i].killed) waiting.push_back(pending[i]);
    pending = waiting;
    if (oldest >= 0) next_rob = rollback;
    if (!all && ckpt_at_or_younger(current_ckpt, ckpt)) current_ckpt = ckpt;
  endfunction

  function automatic void core_retire();
    core_load keep[$];
    foreach (live[i]) begin
      if (live[i].agu_sent && now >= live[i].agu_cycle + FLUSH_DEADLINE + 1) continue;
      keep.push_back(live[i]);
    end
    live = keep;
  endfunction

  // MONITOR, AT THE CLOCK EDGE
  bit powered_up;
  bit [ROB_BITS-1:0] dropped_rob;

  always @(posedge clk) begin
    monitor_sample();
    -> cycle_done;
  end

  function automatic void monitor_sample();
    bit dropped;
    model.begin_cycle(now, rst_n !== 1'b1, ren_ready, el_ready);

    if (model.powered && (!model.in_reset || now >= model.reset_cycle + RESET_LAG)) begin
      if ($isunknown(ren_ready) || $isunknown(el_valid) || $isunknown(flush_valid))
        bench_fail($sformatf("control output unknown: ren_ready %b el_valid %b flush_valid %b",
                             ren_ready, el_valid, flush_valid));
    end

    // renames
    dropped = 0;
    for (int i = 0; i < LANES; i++) begin
      core_load load = drive_lane[i];
      if (load == null) continue;
      if (rst_n === 1'b1 && ren_ready === 1'b1) begin
        load.accepted = 1;
        load.rename_cycle = now;
        load.serial = load_sequence++;
        load.agu_due = now + load.agu_delay;
        load.record = model.rename(i, load.rob, load.pc, load.prd, load.ckpt, load.address);
        if (trace) $display("trace %0d: rename lane %0d rob %03h ckpt %02h pc %010h address %010h agu in %0d",
                            now, i, load.rob, load.ckpt, load.pc, load.address, load.agu_delay);
        load.record.expect_launch = load.expect_launch;
        load.record.exact_latency = load.exact_latency;
        if (load.record.barred != BAR_NONE && (load.expect_launch == EXPECT_RIGHT || load.expect_launch == EXPECT_ANY))
          bench_fail($sformatf("bench: ROB %03h (checkpoint %02h) must launch, but it is renamed under a launch bar",
                               load.rob, load.ckpt));
        pending.push_back(load);
        live.push_back(load);
        slot_owner[load.rob[7:0]] = load;
      end else if (!dropped) begin
        dropped = 1;
        dropped_rob = load.rob;
      end
    end
    if (dropped) next_rob = dropped_rob;

    // AGU results
    foreach (drive_raw[i]) model.agu(drive_raw[i].rob, drive_raw[i].address);
    for (int p = 0; p < AGU_PORTS; p++)
      if (drive_agu[p] != null) begin
        model.agu(drive_agu[p].rob, drive_agu[p].address);
        if (trace) $display("trace %0d: agu port %0d rob %03h address %010h", now, p, drive_agu[p].rob, drive_agu[p].address);
      end

    // launches
    for (int p = 0; p < LAUNCH_PORTS; p++) begin
      if (el_valid[p] === 1'b1) begin
        lap_load launched;
        if ($isunknown({el_addr[p*ADDR_BITS +: ADDR_BITS], el_rob[p*ROB_BITS +: ROB_BITS], el_prd[p*PRD_BITS +: PRD_BITS]}))
          bench_fail($sformatf("launch on port %0d with unknown bits", p));
        launch_total++;
        if (trace) $display("trace %0d: launch port %0d rob %03h address %010h", now, p,
                            el_rob[p*ROB_BITS +: ROB_BITS], el_addr[p*ADDR_BITS +: ADDR_BITS]);
        launched = model.launch(p, el_rob[p*ROB_BITS +: ROB_BITS], el_prd[p*PRD_BITS +: PRD_BITS],
                                el_addr[p*ADDR_BITS +: ADDR_BITS]);
      end
    end

    if (el_valid === 2'b11) model.launch_order(el_rob[ROB_BITS-1:0], el_rob[2*ROB_BITS-1:ROB_BITS]);

    // flush
    if (flush_valid === 1'b1) begin
      flush_event_t event_record;
      if ($isunknown({flush_ckpt, flush_rob})) bench_fail("flush with unknown checkpoint or ROB");
      if (trace) $display("trace %0d: flush checkpoint %02h rob %03h", now, flush_ckpt, flush_rob);
      model.flush(flush_ckpt, flush_rob);
      event_record.cycle = now;
      event_record.ckpt = flush_ckpt;
      event_record.rob = flush_rob;
      flush_log.push_back(event_record);
      if (model.accepting()) core_kill(1'b0, flush_ckpt);
    end

    // recovery
    if (drive_recover) begin
      if (trace) $display("trace %0d: recovery all %0d checkpoint %02h", now, drive_recover_all, drive_recover_ckpt);
      model.recovery(drive_recover_all, drive_recover_ckpt);
      core_kill(drive_recover_all, drive_recover_ckpt);
    end

    model.end_cycle();
    core_retire();

    now++;
    if (now > cycle_limit) begin
      bench_fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  endfunction

  // AXI4-LITE MASTER ON CFG_CLK
  // Inputs change half a clk period after the cfg_clk edge, away from both clocks' edges.
  int cfg_cycle;
  int axi_timeout = 64;
  int ar_cycle;                 // clk cycle of the last read address handshake

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int waited = 0;
    done = 0;
    response = 2'bxx;
    cfg_step();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        if (waited + 1 != 2)
          bench_fail($sformatf("write to %03h taken at the %0d. edge after its valid signals rose, expected the 2.",
                               address, waited + 1));
        break;
      end
      if (axi_awready === 1'b1 || axi_wready === 1'b1)
        bench_fail($sformatf("write to %03h: awready and wready not taken together", address));
      if (++waited > axi_timeout) begin
        bench_fail($sformatf("write to %03h not accepted", address));
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) break;
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        done = 1;
        if (waited != 0) bench_fail($sformatf("write to %03h: bvalid came %0d cycles after the handshake", address, waited + 1));
        break;
      end
      if (++waited > axi_timeout) begin
        bench_fail($sformatf("write to %03h got no response", address));
        break;
      end
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    int waited = 0;
    done = 0;
    data = 'x;
    response = 2'bxx;
    cfg_step();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        @(negedge clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
      if (axi_arready === 1'b1) begin
        if (waited + 1 != 2)
          bench_fail($sformatf("read of %03h taken at the %0d. edge after arvalid rose, expected the 2.",
                               address, waited + 1));
        break;
      end
      if (++waited > axi_timeout) begin
        bench_fail($sformatf("read of %03h not accepted", address));
        @(negedge clk);
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        return;
      end
    end
    ar_cycle = now;
    @(negedge clk);
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n !== 1'b1) break;
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        done = 1;
        if (waited != 0) bench_fail($sformatf("read of %03h: rvalid came %0d cycles after the handshake", address, waited + 1));
        break;
      end
      if (++waited > axi_timeout) begin
        bench_fail($sformatf("read of %03h got no data", address));
        break;
      end
    end
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (!done || response !== RESP_OKAY)
      bench_fail($sformatf("write of %08h to %03h: response %b", data, address, response));
    if (address == REG_CONTROL) model.set_control(data[3:0]);
    if (address == REG_THRESHOLD) model.set_threshold(data[3:0]);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done || response !== RESP_OKAY)
      bench_fail($sformatf("read of %03h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      bench_fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic cfg_reset(int cycles);
    cfg_step();
    cfg_rst_n = 1'b0;
    model.set_control(CONTROL_DEFAULT);
    model.set_threshold(THRESHOLD_DEFAULT);
    repeat (cycles) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  // AXI MONITOR
  // An edge that sees cfg_rst_n low holds the handshake signals low from the next cycle on.
  bit cfg_seen_low = 1'b0;
  bit cfg_started = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_seen_low && cfg_started && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      bench_fail($sformatf("AXI handshake signals %b in a cycle after an edge that saw cfg_rst_n low",
                           {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
    if (!cfg_seen_low && cfg_started && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      bench_fail("AXI handshake signal unknown after configuration reset");
    if (cfg_seen_low) cfg_started = 1'b1;
    cfg_seen_low = cfg_rst_n !== 1'b1;
    cfg_cycle++;
  end

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_plan();
    int start = now;
    while (plan.size() > 0) begin
      @(cycle_done);
      if (now - start > 5000) begin
        bench_fail("rename plan did not drain");
        plan.delete();
      end
    end
  endtask

  task automatic drain(int settle = 24);
    int start;
    wait_plan();
    start = now;
    while (pending.size() > 0) begin
      @(cycle_done);
      if (now - start > 5000) begin
        bench_fail("AGU results did not drain");
        pending.delete();
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_ready();
    int start = now;
    while (!(model.ready && ren_ready === 1'b1)) begin
      @(cycle_done);
      if (now - start > READY_AFTER_RESET + 100) begin
        bench_fail("ren_ready never rose after reset");
        return;
      end
    end
  endtask

  function automatic void issue(core_group group);
    plan.push_back(group);
  endfunction

  function automatic void idle(int cycles);
    repeat (cycles) plan.push_back(make_group());
  endfunction

  // LOOPS AND PCS
  lap_loop loops[$];
  int next_row[BANKS] = '{16, 16, 16, 16};
  int spare_row[BANKS] = '{0, 0, 0, 0};

  function automatic lap_loop new_loop(int bank, longint stride);
    lap_loop loop;
    int row = next_row[bank];
    bit [PC_BITS-1:0] pc;
    next_row[bank] = row + 1;
    pc = make_pc(bank, row, 1 + (row * 37 + bank * 101) % 500);
    if (stride_bank(pc) != bank) bench_fail("PC construction missed its bank");
    loop = new(pc, 40'h20_0000_0000 + 40'(loops.size()) * 40'h1_0000, stride);
    loops.push_back(loop);
    return loop;
  endfunction

  // A PC that no loop uses, for loads that must not hit a trained entry
  function automatic bit [PC_BITS-1:0] fresh_pc(int bank);
    int row = spare_row[bank] % 16;
    int tag = 200 + spare_row[bank] / 16;
    spare_row[bank]++;
    return make_pc(bank, row, tag);
  endfunction

  function automatic core_load loop_load(lap_loop loop, int agu_delay, bit wrong = 0);
    core_load load = make_load(loop.pc, loop.advance(), agu_delay);
    if (wrong) load.address = load.address ^ 40'h100;
    return load;
  endfunction

  // TABLE WARM-UP
  // Each round renames one instance of every loop, then hands out the AGU results two
  // cycles apart with no renames, so every request trains alone and no bank is busy.
  // The first round renames two instances back to back, so both miss and the second
  // sets the stride. Two last rounds rename one load a cycle, so every PC gets a
  // speculative entry of its own, anchored and resolved.
  task automatic train_round(lap_loop set[$], int instances, bit single);
    core_load order[$];
    core_load later[$];
    for (int copy = 0; copy < instances; copy++) begin
      lap_loop remaining[$] = set;
      while (remaining.size() > 0) begin
        core_group group = make_group();
        bit [3:0] used;
        int lane = 0;
        lap_loop rest[$];
        foreach (remaining[i]) begin
          int bank = stride_bank(remaining[i].pc);
          if (lane < (single ? 1 : LANES) && !used[bank]) begin
            core_load load = loop_load(remaining[i], 1);
            load.agu_hold = 1;
            group.lane[lane] = load;
            lane++;
            used[bank] = 1'b1;
            if (copy == 0) order.push_back(load);
            else later.push_back(load);
          end else begin
            rest.push_back(remaining[i]);
          end
        end
        issue(group);
        remaining = rest;
      end
    end
    wait_plan();
    wait_cycles(2);
    foreach (later[i]) order.push_back(later[i]);
    foreach (order[i]) begin
      order[i].agu_due = now + 2 + 2 * i + (i >= set.size() ? 8 : 0);
      order[i].agu_hold = 0;
      foreach (set[j]) if (set[j].pc == order[i].pc) set[j].entry.train(1, order[i].address);
    end
    drain(set.size() + 16);
  endtask

  task automatic train(lap_loop set[$]);
    int rounds = 0;
    bit all_confident = 0;
    foreach (set[j]) set[j].entry = new();
    while (!all_confident) begin
      train_round(set, rounds == 0 ? 2 : 1, 0);
      rounds++;
      all_confident = 1;
      foreach (set[j]) if (!set[j].entry.confident(model.threshold)) all_confident = 0;
      if (rounds > 20) begin
        bench_fail("training model never became confident");
        break;
      end
    end
    train_round(set, 1, 1);
    train_round(set, 1, 1);
  endtask

  // Right instances, one at a time, bring a spoiled or killed loop back: after the first
  // the stride is set, and each later one adds to the counter.
  task automatic retrain(lap_loop set[$]);
    for (int i = 0; i < model.threshold + 3; i++) begin
      core_group group = make_group();
      bit [3:0] used;
      foreach (set[j]) begin
        int bank = stride_bank(set[j].pc);
        if (used[bank]) bench_fail("bench: retrain set shares a stride bank");
        used[bank] = 1'b1;
        group.lane[j] = loop_load(set[j], 2 + 2 * j);
      end
      issue(group);
      idle(10);
    end
    drain(16);
  endtask

  // A kill may leave a PC's speculative entry waiting for a new anchor, so one instance of
  // each loop is renamed and validated before loads that must launch.
  task automatic warm(lap_loop set[$]);
    foreach (set[j]) begin
      core_group group = make_group();
      group.lane[0] = loop_load(set[j], 2);
      issue(group);
    end
    idle(4);
    drain(8);
  endtask

  // COUNTERS
  task automatic check_counters(string where);
    logic [31:0] value[COUNTERS];
    drain();
    for (int i = 0; i < COUNTERS; i++) begin
      longint low;
      longint high;
      read_register(counter_address(i), value[i]);
      model.counter_range(i, low, high);
      if (!(longint'(value[i]) >= low && longint'(value[i]) <= high))
        bench_fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d",
                             where, counter_name(i), value[i], low, high));
    end
    if (value[COUNT_PREDICTIONS] < value[COUNT_LAUNCHES] + value[COUNT_QUEUE_DROPS])
      bench_fail($sformatf("%s: PREDICTIONS %0d is less than LAUNCHES %0d plus QUEUE_DROPS %0d",
                           where, value[COUNT_PREDICTIONS], value[COUNT_LAUNCHES], value[COUNT_QUEUE_DROPS]));
    if (value[COUNT_TRAIN_DROPS] > value[COUNT_TRAIN_REQUESTS] + value[COUNT_FLUSHES])
      bench_fail($sformatf("%s: TRAIN_DROPS %0d is more than TRAIN_REQUESTS %0d plus FLUSHES %0d",
                           where, value[COUNT_TRAIN_DROPS], value[COUNT_TRAIN_REQUESTS], value[COUNT_FLUSHES]));
  endtask

  task automatic clear_counters();
    drain();
    write_register(REG_CLEAR, 32'h1);
    model.clear_counts();
  endtask

  task automatic boot();
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    wait_ready();
  endtask

  function automatic bit launched(core_load load);
    return load.record != null && load.record.launched && !load.record.launch_ignored;
  endfunction

  // ------------------------------------------------------------------
  // TESTS
  // ------------------------------------------------------------------

  // LATENCY WITHOUT CONTENTION
  task automatic test_latency();
    lap_loop set[$];
    int worst = 0;
    logic [31:0] drops;
    core_load probes[$];
    for (int b = 0; b < BANKS; b++) set.push_back(new_loop(b, 8 * (b + 1)));
    train(set);
    for (int i = 0; i < 24; i++) begin
      core_group group = make_group();
      int lanes = (i % 3 == 2) ? 2 : 1;
      for (int lane = 0; lane < lanes; lane++) begin
        core_load load = loop_load(set[(i + lane) % BANKS], 12);
        load.expect_launch = EXPECT_RIGHT;
        load.exact_latency = 1;
        group.lane[lane] = load;
        probes.push_back(load);
      end
      issue(group);
      idle(3);
    end
    drain();
    foreach (probes[i]) begin
      if (launched(probes[i])) begin
        int latency = probes[i].record.launch_cycle - probes[i].rename_cycle;
        if (latency > worst) worst = latency;
      end
    end
    if (worst == 0) bench_fail("no launch measured");
    else $display("FIGURE rename_to_launch_cycles %0d", worst);
    check_counters("latency");

    // at most one request every second cycle on idle banks never fills the training queue
    read_register(counter_address(COUNT_TRAIN_DROPS), drops);
    if (drops != 0) bench_fail($sformatf("TRAIN_DROPS reads %0d after light training, expected 0", drops));
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    lap_loop set[$];
    logic [31:0] lookups_start, lookups_end, validations_start, validations_end;
    int lookups_cycle_start, lookups_cycle_end, validations_cycle_start, validations_cycle_end;
    longint launches_start, launches_end;
    int window_start, window_end;
    real lookups_rate, validations_rate, launches_rate;

    for (int b = 0; b < BANKS; b++) set.push_back(new_loop(b, 8 + 8 * b));
    train(set);
    clear_counters();

    // Three AGU results a cycle in three tracker banks, behind four renames a cycle
    agu_spread_banks = 1;
    for (int i = 0; i < 160; i++) begin
      core_group group = make_group();
      for (int lane = 0; lane < LANES; lane++) begin
        core_load load = loop_load(set[lane], 16);
        load.expect_launch = EXPECT_RIGHT_IF;
        group.lane[lane] = load;
      end
      issue(group);
    end

    wait_cycles(20);
    read_register(counter_address(COUNT_LOOKUPS), lookups_start);
    lookups_cycle_start = ar_cycle;
    launches_start = launch_total;
    window_start = now;
    read_register(counter_address(COUNT_VALIDATIONS), validations_start);
    validations_cycle_start = ar_cycle;
    wait_cycles(100);
    read_register(counter_address(COUNT_LOOKUPS), lookups_end);
    lookups_cycle_end = ar_cycle;
    launches_end = launch_total;
    window_end = now;
    read_register(counter_address(COUNT_VALIDATIONS), validations_end);
    validations_cycle_end = ar_cycle;

    lookups_rate = real'(lookups_end - lookups_start) / real'(lookups_cycle_end - lookups_cycle_start);
    validations_rate = real'(validations_end - validations_start) / real'(validations_cycle_end - validations_cycle_start);
    launches_rate = real'(launches_end - launches_start) / real'(window_end - window_start);
    $display("FIGURE lookups_per_cycle %0.3f", lookups_rate);
    $display("FIGURE launches_per_cycle %0.3f", launches_rate);
    $display("FIGURE validations_per_cycle %0.3f", validations_rate);
    if (plan.size() == 0) bench_fail("workload ran out of renames inside the window");
    if (model.flushes != 0) bench_fail($sformatf("workload of right predictions raised %0d flushes", model.flushes));
    if (launches_end == launches_start) bench_fail("scenario not reached: no launch in the workload window");
    drain();
    agu_spread_banks = 0;
    check_counters("workload");
  endtask

  // A wrong launch left outstanding and four wrong launches whose AGU results come on
  // consecutive cycles, youngest first, so that each is older than the last and raises its
  // own flush, one in each validation stage.
  task automatic outstanding_mismatches(lap_loop set[$], output core_load held, output core_load wrong[$]);
    core_group first = make_group();
    core_group second = make_group();
    held = loop_load(set[0], 1, 1);
    held.new_ckpt = 1;
    held.agu_hold = 1;
    first.lane[0] = held;
    issue(first);
    for (int lane = 0; lane < LANES; lane++) begin
      core_load load = loop_load(set[4 + lane], 1, 1);
      load.new_ckpt = 1;
      load.agu_hold = 1;
      second.lane[lane] = load;
      wrong.push_back(load);
    end
    issue(second);
    wait_plan();
    wait_cycles(12);
    if (!launched(held)) bench_fail("scenario not reached: the outstanding wrong load did not launch");
    foreach (wrong[i]) if (!launched(wrong[i])) bench_fail($sformatf("scenario not reached: wrong load %0d did not launch", i));
    for (int i = 0; i < LANES; i++) begin
      wrong[LANES - 1 - i].agu_due = now + 1 + i;
      wrong[LANES - 1 - i].agu_hold = 0;
    end
  endtask

  // R7: CORE RESET ALONE, IN MID-TRAFFIC
  task automatic test_reset_core();
    lap_loop set[$];
    core_load held;
    core_load wrong[$];
    core_group group;
    logic [31:0] data;
    raw_agu_t stray;
    int flushes_before;

    write_register(REG_THRESHOLD, 32'd4);
    for (int i = 0; i < 8; i++) set.push_back(new_loop(i % BANKS, 16));
    train(set);

    for (int i = 0; i < 12; i++) begin
      group = make_group();
      group.lane[0] = loop_load(set[1 + i % 3], 10);
      group.lane[0].expect_launch = EXPECT_RIGHT_IF;
      issue(group);
    end
    outstanding_mismatches(set, held, wrong);
    flushes_before = flush_log.size();
    wait_cycles(5);
    core_reset_left = 6;
    wait_cycles(6);
    $display("reset_core: %0d flushes between the mismatches and the reset", flush_log.size() - flushes_before);

    // first cycle after reset: every port, nothing taken or raised
    group = make_group();
    group.force_present = 1;
    for (int lane = 0; lane < LANES; lane++) group.lane[lane] = make_load(set[lane].pc, set[lane].address(99), 1);
    group.recover = 1;
    group.recover_all = 1;
    plan.push_front(group);
    stray.rob = held.rob;
    stray.address = held.address;
    stray.pc = held.pc;
    raw_agu.push_back(stray);
    ready_mode = READY_PATTERN;
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b0) bench_fail("STATUS.ready set during the clear walk");
    ready_mode = READY_ALWAYS;
    wait_ready();

    // first cycle after the walk: cleared tables predict nothing, configuration kept
    group = make_group();
    for (int lane = 0; lane < LANES; lane++) begin
      core_load load = loop_load(set[lane], 1 + lane);
      load.expect_launch = EXPECT_NONE;
      group.lane[lane] = load;
    end
    issue(group);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    expect_register(REG_THRESHOLD, 32'hF, 32'd4);
    expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
    drain();
    check_counters("after core reset");

    // prediction works again after retraining
    train(set);
    for (int i = 0; i < 8; i++) begin
      group = make_group();
      group.lane[0] = loop_load(set[i], 12);
      group.lane[0].expect_launch = EXPECT_RIGHT;
      group.lane[0].exact_latency = 1;
      issue(group);
      idle(2);
    end
    check_counters("after retraining");
  endtask

  // CONFIGURATION REGISTERS
  task automatic check_registers();
    logic [1:0] response;
    logic [31:0] data;
    bit done;

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
    expect_register(REG_STATUS, 32'h1, 32'h1);
    expect_register(REG_CLEAR, 32'hFFFF_FFFF, 32'h0);

    axi_write(REG_THRESHOLD, 32'd9, 4'h0, response, done);
    if (!done || response !== RESP_OKAY) bench_fail("THRESHOLD write with no strobes not answered OKAY");
    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
    axi_write(REG_THRESHOLD, 32'd9, 4'h1, response, done);
    model.set_threshold(4'd9);
    expect_register(REG_THRESHOLD, 32'hF, 32'd9);
    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});

    for (int value = 0; value < 16; value += 5) begin
      write_register(REG_CONTROL, value);
      expect_register(REG_CONTROL, 32'hF, value);
    end
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});

    axi_write(REG_ID, 32'h0, 4'hF, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("write to ID answered %b, expected SLVERR", response));
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    axi_write(REG_STATUS, 32'h0, 4'hF, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("write to STATUS answered %b, expected SLVERR", response));
    axi_write(counter_address(COUNT_LOOKUPS), 32'h0, 4'hF, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("write to LOOKUPS answered %b, expected SLVERR", response));
    axi_write(12'h100, 32'h0, 4'hF, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("write to 0x100 answered %b, expected SLVERR", response));
    axi_read(12'h014, data, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("read of 0x014 answered %b, expected SLVERR", response));
    axi_read(12'hFFC, data, response, done);
    if (response !== RESP_SLVERR) bench_fail($sformatf("read of 0xFFC answered %b, expected SLVERR", response));
  endtask

  // Read and write issued at one cfg_clk edge; where both are accepted there, the read sees the old value.
  task automatic same_cycle_access();
    int waited = 0;
    logic [31:0] old_value;
    logic [31:0] read_data;
    bit write_taken = 0;
    bit read_taken = 0;
    bit write_done = 0;
    bit read_done = 0;
    bit together = 0;
    read_register(REG_THRESHOLD, old_value);
    cfg_step();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_THRESHOLD;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd7;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = REG_THRESHOLD;
    axi_rready = 1'b1;
    while (!(write_done && read_done) && waited < axi_timeout) begin
      bit write_now;
      bit read_now;
      @(posedge cfg_clk);
      waited++;
      write_now = !write_taken && axi_awready === 1'b1 && axi_wready === 1'b1;
      read_now = !read_taken && axi_arready === 1'b1;
      if (write_now && read_now) together = 1;
      if (write_taken && axi_bvalid === 1'b1) write_done = 1;
      if (read_taken && axi_rvalid === 1'b1) begin
        read_data = axi_rdata;
        read_done = 1;
      end
      write_taken |= write_now;
      read_taken |= read_now;
      @(negedge clk);
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_taken) axi_arvalid = 1'b0;
      if (write_done) axi_bready = 1'b0;
      if (read_done) axi_rready = 1'b0;
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!(write_done && read_done)) bench_fail("read and write of THRESHOLD together did not both complete");
    if (together && read_data[3:0] !== old_value[3:0])
      bench_fail($sformatf("read accepted with a write of THRESHOLD returned %0d, expected the old %0d",
                           read_data[3:0], old_value[3:0]));
    if (!together) $display("note: read and write of THRESHOLD were accepted in different cycles");
    model.set_threshold(4'd7);
    expect_register(REG_THRESHOLD, 32'hF, 32'd7);
    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
  endtask

  // R7: CONFIGURATION RESET ALONE, IN MID-TRAFFIC
  task automatic test_reset_cfg();
    lap_loop set[$];
    lap_loop fresh[$];
    core_load held;
    core_load wrong[$];
    core_group group;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    longint launches_before;

    check_registers();
    same_cycle_access();
    for (int i = 0; i < 8; i++) set.push_back(new_loop(i % BANKS, 24));
    train(set);

    // mismatches in flight while the configuration side resets; the core side owes every flush
    for (int i = 0; i < 10; i++) begin
      group = make_group();
      group.lane[0] = loop_load(set[1 + i % 3], 9);
      group.lane[0].expect_launch = EXPECT_RIGHT_IF;
      issue(group);
    end
    outstanding_mismatches(set, held, wrong);
    fork
      axi_write(REG_THRESHOLD, 32'd9, 4'hF, response, done);
      begin
        wait_cycles(2);
        cfg_reset(4);
      end
    join
    held.agu_due = now + 2;
    held.agu_hold = 0;
    expect_register(REG_THRESHOLD, 32'hF, {28'h0, THRESHOLD_DEFAULT});
    drain();

    // launches disabled, then a configuration reset brings the default back at once
    for (int i = 0; i < 4; i++) fresh.push_back(new_loop(i, 32));
    train(fresh);
    write_register(REG_CONTROL, 32'hD);
    for (int i = 0; i < 40; i++) begin
      group = make_group();
      group.lane[0] = loop_load(fresh[i % 4], 20);
      issue(group);
    end
    wait_cycles(20);
    launches_before = launch_total;
    cfg_reset(3);
    // first cfg_clk cycle after the reset: a write and a read together, with renames going on
    fork
      begin
        axi_write(REG_THRESHOLD, 32'd5, 4'hF, response, done);
        if (!done || response !== RESP_OKAY) bench_fail("write in the first cycle after configuration reset failed");
      end
      begin
        logic [1:0] read_response;
        bit read_done;
        axi_read(REG_ID, data, read_response, read_done);
        if (!read_done || data !== ID_VALUE) bench_fail($sformatf("ID read after configuration reset returned %08h", data));
      end
    join
    model.set_threshold(4'd5);
    wait_plan();
    if (launch_total == launches_before) bench_fail("no launch after a configuration reset restored CONTROL.launch_enable");
    expect_register(REG_THRESHOLD, 32'hF, 32'd5);
    expect_register(REG_CONTROL, 32'hF, {28'h0, CONTROL_DEFAULT});
    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
    drain();
    for (int i = 0; i < 8; i++) begin
      group = make_group();
      group.lane[0] = loop_load(fresh[i % 4], 12);
      group.lane[0].expect_launch = EXPECT_RIGHT;
      group.lane[0].exact_latency = 1;
      issue(group);
      idle(2);
    end
    check_counters("configuration reset");
  endtask

  // R1: TRACKER BANK CONFLICTS
  task automatic test_banks();
    lap_loop right[$];
    lap_loop spare[$];
    lap_loop set[$];
    core_group group;
    int launches_start;

    for (int b = 0; b < BANKS; b++) right.push_back(new_loop(b, 8 * (1 + b % 3)));
    for (int b = 0; b < 2; b++) spare.push_back(new_loop(b, 40));
    foreach (right[i]) set.push_back(right[i]);
    foreach (spare[i]) set.push_back(spare[i]);
    train(set);

    // two launches into one tracker bank in one cycle, right and wrong in every combination,
    // with the AGU results starting on each port, so each port takes the second place
    for (int case_index = 0; case_index < 12; case_index++) begin
      core_load pair[2];
      int combination = case_index % 4;
      int first_port = case_index / 4;
      bit older_wrong = combination[0];
      bit younger_wrong = combination[1];
      int due;
      if (case_index > 0) begin
        lap_loop pair_loops[$];
        retrain(spare);
        pair_loops.push_back(right[0]);
        pair_loops.push_back(right[1]);
        warm(pair_loops);
      end
      group = make_group();
      pair[0] = older_wrong ? loop_load(spare[0], 1, 1) : loop_load(right[0], 1);
      pair[1] = (older_wrong || younger_wrong) ? loop_load(spare[1], 1, younger_wrong) : loop_load(right[1], 1);
      pair[0].expect_launch = older_wrong ? EXPECT_FREE : EXPECT_RIGHT;
      pair[1].expect_launch = (older_wrong || younger_wrong) ? EXPECT_FREE : EXPECT_RIGHT;
      foreach (pair[k]) begin
        pair[k].exact_latency = pair[k].expect_launch == EXPECT_RIGHT;
        pair[k].agu_hold = 1;
        pair[k].new_ckpt = 1;
        group.lane[k] = pair[k];
      end
      pair[1].same_tracker_bank = 1;
      issue(group);
      wait_plan();
      wait_cycles(10);
      if (tracker_bank(pair[0].rob) != tracker_bank(pair[1].rob)) bench_fail("bench: pair not in one tracker bank");
      if (!launched(pair[0]) || !launched(pair[1]) || pair[0].record.launch_cycle != pair[1].record.launch_cycle)
        bench_fail($sformatf("scenario not reached: combination %0d did not launch both loads in one cycle", combination));
      due = now + 1;
      while (due % AGU_PORTS != first_port) due++;
      foreach (pair[k]) begin
        pair[k].agu_due = due;
        pair[k].agu_hold = 0;
      end
      drain();
    end

    // three launched loads of one tracker bank validated in each of six cycles
    begin
      core_load batch[$];
      for (int cycle_index = 0; cycle_index < 6; cycle_index++) begin
        group = make_group();
        for (int lane = 0; lane < 3; lane++) begin
          core_load load = loop_load(right[lane], 1);
          load.agu_hold = 1;
          load.same_tracker_bank = lane > 0;
          load.expect_launch = EXPECT_RIGHT_IF;
          group.lane[lane] = load;
          batch.push_back(load);
        end
        issue(group);
      end
      wait_plan();
      wait_cycles(16);
      foreach (batch[i]) begin
        batch[i].agu_due = now + 1 + i / 3;
        batch[i].agu_hold = 0;
      end
      drain();
    end

    // ROB strides 4, 5 and 16 with el_ready dropped and raised
    ready_mode = READY_PATTERN;
    launches_start = launch_total;
    for (int pass = 0; pass < 3; pass++) begin
      int stride = pass == 0 ? 4 : (pass == 1 ? 5 : 16);
      for (int i = 0; i < 40; i++) begin
        group = make_group();
        for (int lane = 0; lane < 2; lane++) begin
          core_load load = loop_load(right[2 * (i % 2) + lane], 9 + (i % 4));
          load.rob_skip = stride - 1;
          load.expect_launch = EXPECT_RIGHT_IF;
          group.lane[lane] = load;
        end
        issue(group);
      end
      drain();
    end
    ready_mode = READY_ALWAYS;
    $display("banks: %0d launches with ROB strides of 4, 5 and 16", launch_total - launches_start);
    if (launch_total == launches_start) bench_fail("scenario not reached: no launch with strided ROB IDs");
    late_port_zero(right, spare);
    tracker_rows(right[0]);
    tracker_row_ports(right[0]);
    tracker_kills(right[1]);
    check_counters("tracker banks");
  endtask

  // Two right results fill one bank's validation queue, and in the next cycle a wrong one on
  // AGU port 0 takes the second place
  task automatic late_port_zero(lap_loop right[$], lap_loop spare[$]);
    lap_loop pair_loops[$];
    core_load loads[3];
    core_group group = make_group();
    int due;
    retrain(spare);
    pair_loops.push_back(right[2]);
    pair_loops.push_back(right[3]);
    warm(pair_loops);
    loads[0] = loop_load(right[2], 1);
    loads[1] = loop_load(right[3], 1);
    loads[2] = loop_load(spare[0], 1, 1);
    foreach (loads[k]) begin
      loads[k].agu_hold = 1;
      loads[k].new_ckpt = k == 2;
      loads[k].same_tracker_bank = k > 0;
      group.lane[k] = loads[k];
    end
    loads[0].expect_launch = EXPECT_RIGHT;
    loads[1].expect_launch = EXPECT_RIGHT;
    issue(group);
    wait_plan();
    wait_cycles(10);
    if (!launched(loads[2])) bench_fail("scenario not reached: the wrong load for the second place did not launch");
    due = now + 1;
    while (due % AGU_PORTS != AGU_PORTS - 1) due++;
    loads[0].agu_due = due;
    loads[1].agu_due = due;
    loads[2].agu_due = due + 1;
    foreach (loads[k]) loads[k].agu_hold = 0;
    drain();
    if (!loads[2].record.flushed) bench_fail("wrong launch validated in the second place from AGU port 0 was not flushed");
  endtask

  // Every ROB index: a launched load killed by a recovery before its AGU result, and the ROB
  // ID taken at once by the loop's next instance at another address, which anchors and does
  // not launch. Its AGU result must find no tracker entry. The context table is off, because
  // the trained addresses step by two strides and would teach it a delta of two.
  task automatic tracker_kills(lap_loop loop);
    lap_loop one[$];
    one.push_back(loop);
    write_register(REG_CONTROL, 32'hB);
    warm(one);
    for (int i = 0; i < 256; i++) begin
      core_group group = make_group();
      core_group recovery = make_group();
      core_load load = loop_load(loop, 40);
      core_load anchor;
      load.new_ckpt = 1;
      load.expect_launch = EXPECT_RIGHT;
      load.exact_latency = 1;
      group.lane[0] = load;
      issue(group);
      idle(8);
      recovery.recover = 1;
      recovery.recover_load = load;
      issue(recovery);
      group = make_group();
      anchor = loop_load(loop, 2);
      anchor.expect_launch = EXPECT_NONE;
      group.lane[0] = anchor;
      issue(group);
      drain(4);
      if (anchor.rob != load.rob) bench_fail("bench: the anchor did not reuse the killed ROB ID");
    end
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
  endtask

  // Every tracker checkpoint row takes a right and a wrong launch in one cycle, the wrong one
  // a checkpoint younger. Every fourth row has the older one wrong instead and a recovery to
  // the younger from two cycles before to one cycle after their AGU results. Training is off,
  // so the loop stays confident through its flushes.
  task automatic tracker_rows(lap_loop loop);
    lap_loop one[$];
    int pairs = 0;
    one.push_back(loop);
    write_register(REG_CONTROL, 32'h7);
    for (int row = 0; row < 64; row++) begin
      core_group group = make_group();
      core_load older;
      core_load younger;
      bit recover = row % 4 == 3;
      int offset = (row / 4) % 4 - 2;
      int target = 4 * row + row % 3;
      warm(one);
      older = loop_load(loop, 12, recover);
      younger = loop_load(loop, 12, !recover);
      older.rob_skip = (target - int'(next_rob[7:0]) + 256) % 256;
      older.new_ckpt = 1;
      younger.new_ckpt = 1;
      older.expect_launch = recover ? EXPECT_FREE : EXPECT_RIGHT;
      older.exact_latency = !recover;
      older.agu_hold = 1;
      younger.agu_hold = 1;
      group.lane[0] = older;
      group.lane[1] = younger;
      issue(group);
      wait_plan();
      wait_cycles(9);
      if (older.rob[7:0] != target) bench_fail("bench: tracker row pair not on its row");
      if (launched(older) && launched(younger) && older.record.launch_cycle == younger.record.launch_cycle) pairs++;
      older.agu_due = now + 2;
      older.agu_hold = 0;
      younger.agu_due = now + 2;
      younger.agu_hold = 0;
      if (recover) begin
        core_group recovery = make_group();
        recovery.recover = 1;
        recovery.recover_load = younger;
        idle(2 + offset);
        issue(recovery);
      end
      drain(16);
    end
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
    $display("banks: %0d of 64 tracker rows took two launches in one cycle", pairs);
    if (pairs < 60) bench_fail("scenario not reached: tracker row pairs did not launch together");
  endtask

  // CHECKPOINT ROWS WRITTEN FROM ONE LAUNCH PORT
  // Each tracker row takes a right launch on one port alone under a new checkpoint, and then
  // a wrong launch of the same ROB ID on the other port alone under the next checkpoint.
  // Both are validated from the tracker's own state, so the flush names the checkpoint that
  // the second launch wrote, whichever port it came from. Training is off, so the loop stays
  // confident through its flushes.
  task automatic tracker_row_ports(lap_loop loop);
    lap_loop one[$];
    int missed = 0;
    one.push_back(loop);
    write_register(REG_CONTROL, 32'h7);
    ready_mode = READY_FIXED;
    for (int row = 0; row < 64; row++) begin
      for (int order = 0; order < 2; order++) begin
        int target = 4 * row + (row + order) % 4;
        ready_value = order == 0 ? 2'b10 : 2'b01;
        warm(one);
        for (int step = 0; step < 2; step++) begin
          core_group group = make_group();
          core_load load = loop_load(loop, 12, step == 1);
          int port = (order + step + 1) % 2;
          ready_value = 2'b01 << port;
          wait_cycles(2);
          load.rob_skip = (target - int'(next_rob[7:0]) + 256) % 256;
          load.new_ckpt = 1;
          load.agu_hold = 1;
          load.expect_launch = step == 0 ? EXPECT_RIGHT : EXPECT_ANY;
          load.exact_latency = 1;
          group.lane[0] = load;
          issue(group);
          wait_plan();
          wait_cycles(10);
          if (load.rob[7:0] != target) bench_fail("bench: tracker row load not on its ROB ID");
          if (!launched(load) || load.record.launch_port != port) missed++;
          load.agu_due = now + 1;
          load.agu_hold = 0;
          drain(12);
          if (step == 1 && !load.record.flushed)
            bench_fail($sformatf("wrong launch of ROB %03h on port %0d raised no flush", load.rob, port));
        end
      end
    end
    ready_mode = READY_ALWAYS;
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
    if (missed > 0) bench_fail($sformatf("scenario not reached: %0d tracker row loads not launched on their port", missed));
  endtask

  // R2: AGU ARRIVAL SWEEP
  task automatic test_agu_sweep();
    lap_loop right_loops[$];
    lap_loop wrong_loops[$];
    lap_loop fillers[$];
    lap_loop set[$];
    bit wrong_used[8];
    int wrong_launches = 0;

    for (int b = 0; b < BANKS; b++) right_loops.push_back(new_loop(b, 8));
    for (int i = 0; i < 8; i++) wrong_loops.push_back(new_loop(i % BANKS, 16));
    for (int b = 0; b < BANKS; b++) fillers.push_back(new_loop(b, 32));
    foreach (right_loops[i]) set.push_back(right_loops[i]);
    foreach (wrong_loops[i]) set.push_back(wrong_loops[i]);
    foreach (fillers[i]) set.push_back(fillers[i]);
    train(set);

    for (int backed = 0; backed < 2; backed++) begin
      for (int delay = 1; delay <= 12; delay++) begin
        for (int wrong = 0; wrong < 2; wrong++) begin
          core_group group;
          core_load load;
          core_load reuse;
          int start_flushes = flush_log.size();
          int pick = (delay + 4 * backed) % 8;
          if (wrong && wrong_used[pick]) begin
            lap_loop one[$];
            one.push_back(wrong_loops[pick]);
            retrain(one);
          end
          if (!wrong) begin
            lap_loop one[$];
            one.push_back(right_loops[delay % BANKS]);
            warm(one);
          end
          if (backed) begin
            ready_mode = READY_FIXED;
            ready_value = 2'b00;
            for (int c = 0; c < 3; c++) begin
              group = make_group();
              for (int lane = 0; lane < LANES; lane++) group.lane[lane] = loop_load(fillers[lane], 40);
              issue(group);
            end
          end
          group = make_group();
          if (wrong) begin
            load = loop_load(wrong_loops[pick], delay, 1);
            wrong_used[pick] = 1;
          end else begin
            load = loop_load(right_loops[delay % BANKS], delay);
          end
          load.new_ckpt = 1;
          if (!wrong) begin
            if (backed) load.expect_launch = EXPECT_RIGHT_IF;
            else if (delay <= LATENCY - SEEN_LIMIT - 1) load.expect_launch = EXPECT_NONE;
            else if (delay >= LATENCY - 1) begin
              load.expect_launch = EXPECT_RIGHT;
              load.exact_latency = 1;
            end else load.expect_launch = EXPECT_RIGHT_IF;
          end else if (!backed && delay <= LATENCY - SEEN_LIMIT - 1) begin
            load.expect_launch = EXPECT_NONE;
          end
          group.lane[0] = load;
          issue(group);
          // protocol model case M1: the ROB row comes back within 10 cycles of the AGU
          // result, and the old instance must not launch under the new ID
          reuse = null;
          if (!backed && delay <= LATENCY - 1) begin
            reuse = make_load(fresh_pc(3), 40'h60_0000_0000 + 40'(delay * 8), 3);
            reuse.force_rob = 1;
            reuse.expect_launch = EXPECT_NONE;
            group = make_group();
            group.lane[0] = reuse;
            wait_plan();
            reuse.forced_rob = load.rob ^ 9'h100;
            issue(group);
          end
          if (backed) begin
            wait_plan();
            wait_cycles(8);
            ready_mode = READY_ALWAYS;
          end
          drain(16);
          for (int i = start_flushes; i < flush_log.size(); i++)
            if (!wrong && flush_log[i].rob == load.rob)
              bench_fail($sformatf("right prediction with AGU %0d cycles after rename was flushed", delay));
          if (reuse != null && reuse.rename_cycle - load.agu_cycle > 10)
            bench_fail($sformatf("bench: ROB row reused %0d cycles after the AGU result", reuse.rename_cycle - load.agu_cycle));
          if (wrong && launched(load)) begin
            wrong_launches++;
            if (!load.record.flushed && !load.record.killed)
              bench_fail($sformatf("wrong launch with AGU %0d cycles after rename was not flushed", delay));
          end
        end
      end
    end
    $display("agu_sweep: %0d wrong launches", wrong_launches);
    if (wrong_launches == 0) bench_fail("scenario not reached: no wrong prediction launched");
    check_counters("AGU sweep");
  endtask

  // R3: STRIDED LOOP AT ONE, TWO OR FOUR INSTANCES A CYCLE
  task automatic steady_loop(lap_loop loop, int rate, int cycles, int window);
    core_load last_loads[$];
    int first_cycle;
    int launched_count = 0;
    for (int i = 0; i < cycles; i++) begin
      core_group group = make_group();
      for (int lane = 0; lane < rate; lane++) begin
        core_load load = loop_load(loop, 5 + random_below(4));
        load.agu_rank = lane < 2 ? 0 : 1;
        load.expect_launch = EXPECT_RIGHT_IF;
        if (rate == 1 && i >= cycles - window && load.agu_delay >= LATENCY - 1) begin
          load.expect_launch = EXPECT_RIGHT;
          load.exact_latency = 1;
        end
        if (i >= cycles - window) last_loads.push_back(load);
        group.lane[lane] = load;
      end
      issue(group);
    end
    drain();
    first_cycle = last_loads[0].rename_cycle;
    foreach (last_loads[i]) if (launched(last_loads[i])) launched_count++;
    $display("stride_loops: %0d a cycle, %0d of the last %0d instances launched", rate, launched_count, last_loads.size());
    if (launched_count < window / 2)
      bench_fail($sformatf("strided loop at %0d a cycle launched only %0d of its last %0d instances",
                           rate, launched_count, last_loads.size()));
    foreach (flush_log[i])
      if (flush_log[i].cycle >= first_cycle)
        bench_fail($sformatf("strided loop at %0d a cycle raised a flush in cycle %0d", rate, flush_log[i].cycle));
  endtask

  // R11: ONE LAST ADDRESS REACHED FROM TWO HISTORIES
  // Sixteen loads with their AGU results held fill the speculative table, so the two probe
  // PCs get no entry and predict from the stride table. Every step of their path is a wrong
  // stride, so their counters stay at 0 and only the context table can launch them.
  task automatic context_histories();
    core_group group;
    core_load blockers[$];
    core_load probes[$];
    int launches = 0;
    bit [PC_BITS-1:0] blocker_pc[16];
    bit [PC_BITS-1:0] pc[2];
    bit [ADDR_BITS-1:0] middle = 40'h20_0070_0000;
    bit [ADDR_BITS-1:0] path[6];

    path = '{middle - 40'd240, middle, middle + 40'd120, middle + 40'd72, middle, middle - 40'd352};
    pc = '{make_pc(1, 60, 77), make_pc(2, 61, 81)};
    for (int step = 0; step < 12; step++)
      for (int other = 0; other < step; other++)
        if (context_hash(pc[step / 6], path[(step + 5) % 6], path[(step + 4) % 6]) ==
            context_hash(pc[other / 6], path[(other + 5) % 6], path[(other + 4) % 6]))
          bench_fail("bench: two steps of the context paths share a row");

    for (int i = 0; i < 16; i++) begin
      blocker_pc[i] = fresh_pc(i % BANKS);
      group = make_group();
      group.lane[0] = make_load(blocker_pc[i], 40'h70_0000_0000 + 40'(i * 64), 2);
      issue(group);
      idle(2);
    end
    drain(8);
    for (int i = 0; i < 16; i++) begin
      group = make_group();
      group.lane[0] = make_load(blocker_pc[i], 40'h70_0000_0000 + 40'(i * 64), 2);
      group.lane[0].agu_hold = 1;
      blockers.push_back(group.lane[0]);
      issue(group);
    end
    wait_plan();

    // confident from the fifth visit of a row; the last period runs with context_enable clear
    for (int period = 0; period < 9; period++) begin
      // drain() would wait for the held blockers
      if (period == 8) begin
        wait_plan();
        wait_cycles(16);
        write_register(REG_CONTROL, 32'hB);
      end
      for (int step = 0; step < 6; step++) begin
        // the second path trains two cycles behind the first, in other context banks
        for (int probe = 0; probe < 2; probe++) begin
          core_load load = make_load(pc[probe], path[step] + 40'(probe * 'h1_0000), 9);
          load.new_ckpt = period == 0 && step == 0 && probe == 0;
          if (period < 6) begin
            load.expect_launch = EXPECT_RIGHT_IF;
          end else if (period < 8) begin
            load.expect_launch = EXPECT_RIGHT;
            load.exact_latency = 1;
          end else begin
            load.expect_launch = EXPECT_NONE;
          end
          group = make_group();
          group.lane[0] = load;
          probes.push_back(load);
          issue(group);
          idle(probe == 0 ? 1 : 11);
        end
      end
    end
    wait_plan();
    wait_cycles(16);
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});

    foreach (blockers[i]) begin
      blockers[i].agu_due = now + 1 + i;
      blockers[i].agu_hold = 0;
    end
    drain();
    foreach (probes[i]) if (launched(probes[i])) launches++;
    $display("stride_loops: %0d of %0d loads on the two-history path launched", launches, probes.size());
    if (launches == 0) bench_fail("scenario not reached: no context launch");
  endtask

  // CONTEXT WORD FORWARDED FROM THE WRITE BUFFER
  // Two PCs that differ only above PC[20:2] share one context row. One of them trains that
  // row, and the other, newly allocated with its counter at 0, launches only through the
  // override. Its own training keeps the row's word in the write buffer while its lookups
  // hold the bank, behind the words of up to three loads whose lookups hold other banks, so
  // the word is forwarded from each buffer entry in turn.
  task automatic context_forwarding(int holders);
    bit [PC_BITS-1:0] pc = make_pc(0, 90 + holders, 95 + holders);
    bit [ADDR_BITS-1:0] address = 40'h20_0080_0000 + 40'(holders * 'h1000);
    lap_loop alias_loop = new(pc | (PC_BITS'(1) << 25), address, 0);
    lap_loop probe = new(pc, address, 0);
    lap_loop holder[$];
    lap_loop set[$];
    core_load held[$];
    core_group group;

    if (stride_bank(alias_loop.pc) != 0 || pc_hash(alias_loop.pc) == pc_hash(pc))
      bench_fail("bench: the aliasing PC does not have a stride entry of its own");
    set.push_back(alias_loop);
    for (int k = 0; k < holders; k++) begin
      lap_loop loop = new_loop(k + 1, 0);
      while (context_hash(pc, address, address) % 4 == context_hash(loop.pc, loop.base, loop.base) % 4)
        loop.base = loop.base + 40'd8;
      holder.push_back(loop);
      set.push_back(loop);
    end
    train(set);
    retrain(set);

    // the probe gets a stride entry with counter 0
    group = make_group();
    group.lane[0] = loop_load(probe, 2);
    issue(group);
    drain(8);

    // the holders' words enter the buffer first; their later AGU results are held
    for (int i = 0; i < 36; i++) begin
      group = make_group();
      foreach (holder[k]) begin
        core_load load = loop_load(holder[k], 3);
        load.agu_hold = i > 0;
        if (i > 0) held.push_back(load);
        group.lane[k + 1] = load;
      end
      if (i >= 12) begin
        core_load lead = loop_load(probe, 8);
        lead.expect_launch = i >= 22 ? EXPECT_RIGHT : EXPECT_RIGHT_IF;
        group.lane[0] = lead;
      end
      issue(group);
    end
    wait_plan();
    foreach (held[i]) begin
      held[i].agu_due = now + 1 + i / 3;
      held[i].agu_hold = 0;
    end
    drain();
  endtask

  // CONTEXT WORD FORWARDED TO LANE 0
  // A PC that differs from the probe in PC[22] has another stride entry but the same context
  // row and tag, and trains that row to a high counter. The probe's stride counter stays
  // below the threshold, because all but one of its AGU results are held, so it launches only
  // through the context override. That one result writes the row's word into the buffer,
  // after the words of up to three holders, whose own lookups hold their banks as the probe's
  // lookups hold the row's bank. The word therefore waits in entry 0, 1, 2 or 3.
  // The other PC's warm-up and the probe's second result leave the row's counter at 11 in the
  // macro, and the probe result that is not held raises it to 12 in the buffer. THRESHOLD is set to
  // 12 for the case, so only the buffered word can launch the probe.
  task automatic context_lane_zero(int holders);
    bit [PC_BITS-1:0] probe_pc = make_pc(0, 110 + holders, 130 + holders);
    bit [ADDR_BITS-1:0] address = 40'h20_0090_0000 + 40'(holders * 'h1000);
    lap_loop trainer = new(probe_pc ^ (PC_BITS'(1) << 20), address, 0);
    lap_loop probe = new(probe_pc, address, 0);
    lap_loop holder[$];
    lap_loop set[$];
    core_load held[$];
    core_group group;
    bit [3:0] context_banks;
    int launches = 0;

    if (stride_bank(trainer.pc) == stride_bank(probe_pc))
      bench_fail("bench: the training PC shares the probe's stride bank");
    context_banks[context_hash(probe_pc, address, address) % 4] = 1'b1;
    set.push_back(trainer);
    for (int k = 0; k < holders; k++) begin
      lap_loop loop = new_loop(1 + k, 0);
      while (context_banks[context_hash(loop.pc, loop.base, loop.base) % 4]) loop.base = loop.base + 40'd8;
      context_banks[context_hash(loop.pc, loop.base, loop.base) % 4] = 1'b1;
      holder.push_back(loop);
    end
    train(set);
    retrain(set);
    if (holders > 0) begin
      train(holder);
      retrain(holder);
    end

    // the first probe allocates its stride entry, the second a live speculative entry, counter 1
    for (int i = 0; i < 2; i++) begin
      group = make_group();
      group.lane[0] = loop_load(probe, 2);
      issue(group);
      drain(8);
    end
    write_register(REG_THRESHOLD, 32'd12);
    wait_cycles(8);

    for (int i = 0; i < 32; i++) begin
      core_load load = loop_load(probe, 8);
      load.agu_hold = i > 0;
      load.expect_launch = i >= 16 ? EXPECT_RIGHT : EXPECT_RIGHT_IF;
      if (i > 0) held.push_back(load);
      group = make_group();
      group.lane[0] = load;
      foreach (holder[k]) begin
        core_load other = loop_load(holder[k], 1);
        other.agu_hold = i > 0;
        if (i > 0) held.push_back(other);
        group.lane[k + 1] = other;
      end
      issue(group);
    end
    wait_plan();
    wait_cycles(4);
    foreach (held[i]) begin
      held[i].agu_due = now + 1 + i / 2;
      held[i].agu_hold = 0;
    end
    drain();
    write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
    foreach (held[i]) if (held[i].pc == probe_pc && launched(held[i])) launches++;
    $display("stride_loops: %0d of 31 loads launched through a context word forwarded to lane 0, %0d holders",
             launches, holders);
  endtask

  // R20: A SHORT ARRAY WALK REPEATED BY AN OUTER LOOP
  // Each pass walks the same 8 addresses, one load every 16 cycles, so every result has
  // trained before the next rename. From the second pass on, the restart launches last +
  // stride and flushes, which moves last back to the start with a clear counter. The load
  // must then launch again once the counter reaches the threshold within the pass.
  task automatic short_walk();
    lap_loop walk = new_loop(1, 8);
    lap_loop set[$];
    set.push_back(walk);
    train(set);
    walk.base = walk.address(walk.index);

    for (int pass = 0; pass < 8; pass++) begin
      core_load loads[$];
      int start_flushes = flush_log.size();
      int expected = 0;
      int launches = 0;
      walk.index = 0;
      for (int k = 0; k < 8; k++) begin
        core_group group = make_group();
        core_load load = loop_load(walk, 8);
        bit confident = walk.entry.confident(model.threshold);
        bit right = walk.entry.guess() == load.address;
        if (confident && right) begin
          load.expect_launch = EXPECT_RIGHT;
          expected++;
        end else begin
          load.expect_launch = confident ? EXPECT_FREE : EXPECT_RIGHT_IF;
        end
        walk.entry.train(1, load.address, confident && !right);
        group.lane[0] = load;
        loads.push_back(load);
        issue(group);
        idle(15);
      end
      drain();
      foreach (loads[i]) if (launched(loads[i]) && !loads[i].record.wrong()) launches++;
      $display("stride_loops: short walk pass %0d, %0d of 8 launched right, %0d flushes",
               pass, launches, flush_log.size() - start_flushes);
      if (expected < 8 - model.threshold - 1)
        bench_fail($sformatf("short walk pass %0d: the training model expects only %0d launches", pass, expected));
      if (flush_log.size() - start_flushes > (pass == 0 ? 0 : 1))
        bench_fail($sformatf("short walk pass %0d raised %0d flushes", pass, flush_log.size() - start_flushes));
    end
  endtask

  // R3, R4, R5, R11: STRIDED LOOPS AND TRAINING
  task automatic test_stride_loops();
    lap_loop steady[$];
    lap_loop triple[$];
    lap_loop recovering;
    lap_loop still;
    lap_loop back_to_back;
    lap_loop set[$];
    core_group group;
    bit [ADDR_BITS-1:0] last;
    logic [31:0] drops;

    // R11: one last address, two histories, two context rows
    last = 40'h12_3456_7800;
    if (context_hash(make_pc(1, 40, 7), last, last - 40'd8) == context_hash(make_pc(1, 40, 7), last, last - 40'd16))
      bench_fail("two histories with one last address share a context row");

    // R4: back-to-back training of one PC, one AGU result a cycle
    back_to_back = new_loop(2, 8);
    begin
      core_load batch[$];
      for (int i = 0; i < 4; i++) begin
        group = make_group();
        group.lane[0] = loop_load(back_to_back, 1);
        group.lane[0].agu_hold = 1;
        batch.push_back(group.lane[0]);
        issue(group);
      end
      wait_plan();
      wait_cycles(4);
      foreach (batch[i]) begin
        batch[i].agu_due = now + 1 + i;
        batch[i].agu_hold = 0;
        back_to_back.entry.train(1, batch[i].address);
      end
      drain(16);
      while (!back_to_back.entry.confident(model.threshold)) begin
        group = make_group();
        group.lane[0] = loop_load(back_to_back, 12);
        group.lane[0].expect_launch = EXPECT_NONE;
        back_to_back.entry.train(1, group.lane[0].address);
        issue(group);
        drain(16);
      end
      for (int i = 0; i < 3; i++) begin
        group = make_group();
        group.lane[0] = loop_load(back_to_back, 12);
        group.lane[0].expect_launch = EXPECT_RIGHT;
        group.lane[0].exact_latency = 1;
        issue(group);
        drain(16);
      end
    end

    // R3: one, two and four instances a cycle
    for (int i = 0; i < 3; i++) steady.push_back(new_loop(i, 8 * (i + 1)));
    for (int i = 0; i < 3; i++) triple.push_back(new_loop(i, 24 + 8 * i));
    recovering = new_loop(3, 40);
    still = new_loop(3, 0);
    foreach (steady[i]) set.push_back(steady[i]);
    foreach (triple[i]) set.push_back(triple[i]);
    set.push_back(recovering);
    set.push_back(still);
    train(set);
    steady_loop(steady[0], 1, 48, 20);
    steady_loop(steady[1], 2, 48, 20);
    steady_loop(steady[2], 4, 32, 12);

    // one address every cycle: both tables train one row while lookups hold its banks
    steady_loop(still, 1, 40, 16);

    // more than 63 instances of one loop in flight
    begin
      core_load held[$];
      for (int i = 0; i < 17; i++) begin
        group = make_group();
        for (int lane = 0; lane < LANES; lane++) begin
          core_load load = loop_load(steady[0], 1);
          load.agu_hold = 1;
          load.expect_launch = EXPECT_RIGHT_IF;
          group.lane[lane] = load;
          held.push_back(load);
        end
        issue(group);
      end
      wait_plan();
      wait_cycles(4);
      foreach (held[i]) begin
        held[i].agu_due = now + 1 + i / 3;
        held[i].agu_hold = 0;
      end
      drain();
    end

    // R5: three interleaved strided loads, three AGU results a cycle on rotating ports
    begin
      core_load final_loads[$];
      bit launched_pc[3];
      for (int i = 0; i < 68; i++) begin
        group = make_group();
        for (int lane = 0; lane < 3; lane++) begin
          core_load load = loop_load(triple[lane], 5 + random_below(4));
          load.expect_launch = EXPECT_RIGHT_IF;
          group.lane[lane] = load;
          if (i >= 48) final_loads.push_back(load);
        end
        issue(group);
      end
      drain();
      foreach (final_loads[i]) begin
        if (!launched(final_loads[i])) continue;
        foreach (triple[k]) if (triple[k].pc == final_loads[i].pc) launched_pc[k] = 1;
      end
      foreach (triple[k])
        if (!launched_pc[k]) bench_fail($sformatf("interleaved strided load %0d never launched after warm-up", k));
      foreach (flush_log[i])
        if (flush_log[i].cycle >= final_loads[0].rename_cycle)
          bench_fail($sformatf("interleaved strided loads raised a flush in cycle %0d", flush_log[i].cycle));
      read_register(counter_address(COUNT_TRAIN_DROPS), drops);
      $display("stride_loops: %0d training requests dropped by three interleaved loads", drops);
    end

    // R3: a recovery in the middle of a loop raises at most one flush
    begin
      core_load middle;
      int start_flushes;
      for (int i = 0; i < 24; i++) begin
        group = make_group();
        group.lane[0] = loop_load(recovering, 5 + random_below(4));
        group.lane[0].new_ckpt = (i % 2) == 0;
        if (i == 16) middle = group.lane[0];
        issue(group);
      end
      wait_plan();
      start_flushes = flush_log.size();
      group = make_group();
      group.recover = 1;
      group.recover_load = middle;
      plan.push_front(group);
      recovering.index = recovering.index - 8;
      for (int i = 0; i < 24; i++) begin
        group = make_group();
        group.lane[0] = loop_load(recovering, 5 + random_below(4));
        group.lane[0].expect_launch = EXPECT_RIGHT_IF;
        issue(group);
      end
      drain();
      if (flush_log.size() - start_flushes > 1)
        bench_fail($sformatf("recovery in a strided loop was followed by %0d flushes", flush_log.size() - start_flushes));
    end
    context_histories();
    for (int holders = 0; holders < LANES; holders++) context_forwarding(holders);
    for (int holders = 0; holders < LANES; holders++) context_lane_zero(holders);
    short_walk();
    check_counters("strided loops");
  endtask

  // R18: THREE STRIDED LOADS TRAINED FROM COLD, ONE RESULT EACH A CYCLE
  // Three new PCs are renamed with their AGU results held, and the results then come three
  // a cycle, one of each PC in program order, with no renames. No lookup holds a bank, so
  // one request issues every cycle, and from the second cycle on each PC's results merge
  // into its queued request. Training is then turned off, so the probes see the entries as
  // the regular stream left them, and each must launch its own address.
  task automatic regular_training();
    lap_loop trio[$];
    core_load held[$];
    int launches[3];

    for (int k = 0; k < 3; k++) trio.push_back(new_loop(k, 16 + 8 * k));
    for (int i = 0; i < 24; i++) begin
      core_group group = make_group();
      foreach (trio[k]) begin
        core_load load = loop_load(trio[k], 2);
        load.agu_hold = 1;
        load.expect_launch = EXPECT_NONE;
        group.lane[k] = load;
        held.push_back(load);
      end
      issue(group);
    end
    wait_plan();
    wait_cycles(4);
    foreach (held[i]) begin
      held[i].agu_due = now + 1 + i / 3;
      held[i].agu_hold = 0;
    end
    drain(16);

    write_register(REG_CONTROL, 32'h7);
    wait_cycles(8);
    warm(trio);
    for (int round = 0; round < 6; round++) begin
      core_group group = make_group();
      foreach (trio[k]) begin
        core_load load = loop_load(trio[k], 12);
        load.expect_launch = EXPECT_RIGHT;
        load.exact_latency = k < LAUNCH_PORTS;
        group.lane[k] = load;
      end
      issue(group);
      idle(5);
      wait_plan();
      drain(4);
      foreach (trio[k]) if (launched(group.lane[k])) launches[k]++;
    end
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
    $display("stride_loops: regular training from cold, %0d, %0d and %0d of 6 probes launched",
             launches[0], launches[1], launches[2]);
    foreach (trio[k])
      if (launches[k] < 6)
        bench_fail($sformatf("strided load %0d of three trained one result a cycle is not confident", k));
    check_counters("regular training");
  endtask

  // STRIDE FROM SAME-CYCLE PAIRS
  // A new strided PC is renamed with its AGU results held, and the results then come three a
  // cycle in program order, every second cycle. Each request is a group of three, which never
  // merges, so its only step is the pair of the group's two youngest results, and all of them
  // lie in one 4 KiB page. Training is then turned off before the probes, because a single
  // result would teach the stride from R - L.
  task automatic same_cycle_pairs();
    lap_loop walk = new_loop(0, 40);
    lap_loop set[$];
    core_load held[$];
    int launches = 0;

    set.push_back(walk);
    for (int i = 0; i < 8; i++) begin
      core_group group = make_group();
      for (int k = 0; k < AGU_PORTS; k++) begin
        core_load load = loop_load(walk, 2);
        load.agu_hold = 1;
        load.expect_launch = EXPECT_NONE;
        group.lane[k] = load;
        held.push_back(load);
      end
      issue(group);
    end
    wait_plan();
    wait_cycles(4);
    foreach (held[i]) begin
      held[i].agu_due = now + 2 + 2 * (i / AGU_PORTS);
      held[i].agu_hold = 0;
    end
    drain(16);
    for (int i = 0; i < held.size(); i += AGU_PORTS) begin
      longint step;
      if (held[i + 1].agu_cycle != held[i].agu_cycle || held[i + 2].agu_cycle != held[i].agu_cycle)
        bench_fail("bench: grouped results not in one cycle");
      if (!pair_step(held[i + 1].address, held[i + 2].address, step) || step != walk.stride)
        bench_fail("bench: grouped pair does not give the stride");
    end

    write_register(REG_CONTROL, 32'h7);
    wait_cycles(8);
    warm(set);
    for (int round = 0; round < 6; round++) begin
      core_group group = make_group();
      core_load probe = loop_load(walk, 12);
      probe.expect_launch = EXPECT_RIGHT;
      probe.exact_latency = 1;
      group.lane[0] = probe;
      issue(group);
      idle(5);
      wait_plan();
      drain(4);
      if (launched(probe)) launches++;
    end
    write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
    $display("stride_loops: stride from same-cycle pairs, %0d of 6 probes launched", launches);
    if (launches < 6) bench_fail("strided load trained by same-cycle pairs alone is not confident");
    check_counters("same-cycle pairs");
  endtask

  // R6: RECOVERY AT EVERY OFFSET
  task automatic test_recovery();
    lap_loop victims[$];
    lap_loop survivors[$];
    lap_loop witness;
    lap_loop followers[$];
    lap_loop quad[$];
    lap_loop extra[$];
    lap_loop set[$];
    int victim_launches = 0;

    for (int b = 1; b < BANKS; b++) victims.push_back(new_loop(b, 8));
    for (int i = 0; i < 2; i++) survivors.push_back(new_loop(0, 24));
    witness = new_loop(0, 16);
    for (int i = 0; i < 2; i++) followers.push_back(new_loop(2 * i + 1, 32));
    for (int b = 0; b < BANKS; b++) quad.push_back(new_loop(b, 40 + 8 * b));
    for (int b = 0; b < BANKS; b++) extra.push_back(new_loop(b, 16 + 8 * b));
    foreach (victims[i]) set.push_back(victims[i]);
    foreach (survivors[i]) set.push_back(survivors[i]);
    set.push_back(witness);
    foreach (followers[i]) set.push_back(followers[i]);
    foreach (quad[i]) set.push_back(quad[i]);
    foreach (extra[i]) set.push_back(extra[i]);
    train(set);

    for (int all = 0; all < 2; all++) begin
      for (int low = 0; low < 2; low++) begin
        for (int offset = 0; offset <= 9; offset++) begin
          core_group group = make_group();
          core_group recovery;
          core_load older;
          core_load victim;
          core_load follower;
          lap_loop victim_loop = victims[offset % 3];
          int start_flushes;

          begin
            lap_loop ahead[$];
            ahead.push_back(victim_loop);
            ahead.push_back(all ? witness : survivors[offset % 2]);
            ahead.push_back(followers[offset % 2]);
            warm(ahead);
          end
          start_flushes = flush_log.size();

          older = all ? loop_load(witness, 40) : loop_load(survivors[offset % 2], 40);
          older.new_ckpt = 1;
          if (!all) begin
            older.expect_launch = low ? EXPECT_RIGHT_IF : EXPECT_RIGHT;
            older.exact_latency = !low;
          end
          victim = loop_load(victim_loop, 30);
          victim.new_ckpt = 1;
          group.lane[0] = older;
          group.lane[1] = victim;

          recovery = offset == 0 ? group : make_group();
          recovery.recover = 1;
          recovery.recover_all = all;
          recovery.recover_load = victim;

          if (low) begin
            ready_mode = READY_FIXED;
            ready_value = 2'b00;
          end
          issue(group);
          if (offset > 0) begin
            idle(offset - 1);
            issue(recovery);
          end
          group = make_group();
          // after recover_all the follower's own entry may wait for a new anchor
          follower = loop_load(followers[offset % 2], 40);
          follower.expect_launch = (low || all) ? EXPECT_RIGHT_IF : EXPECT_RIGHT;
          follower.exact_latency = !low && !all;
          group.lane[0] = follower;
          issue(group);
          wait_plan();
          if (low) begin
            wait_cycles(12);
            ready_mode = READY_ALWAYS;
          end
          drain(16);

          // killed instances never execute: the core repeats their addresses
          victim_loop.index--;
          if (all) witness.index--;
          if (launched(victim)) victim_launches++;
          if (!all && follower.rob != victim.rob)
            bench_fail("bench: follower did not reuse the killed ROB ID");
          if (flush_log.size() != start_flushes)
            bench_fail($sformatf("recovery %0d cycles after rename (all %0d, el_ready low %0d) was followed by a flush",
                                 offset, all, low));
        end
      end
    end
    // protocol model cases P1 and P2: a killed loop predicts again, also after an anchor
    // whose AGU result came one cycle after its rename
    foreach (victims[i]) begin
      core_group group = make_group();
      group.lane[0] = loop_load(victims[i], 1);
      issue(group);
      idle(6);
    end
    warm(victims);
    foreach (victims[i]) begin
      core_group group = make_group();
      group.lane[0] = loop_load(victims[i], 12);
      group.lane[0].expect_launch = EXPECT_RIGHT;
      group.lane[0].exact_latency = 1;
      issue(group);
      idle(3);
    end
    drain();
    $display("recovery: %0d killed loads had launched before their recovery", victim_launches);
    if (victim_launches == 0) bench_fail("scenario not reached: no killed load had launched");
    recovery_lanes(quad);
    recovery_entries(set);
    check_counters("recovery");
  endtask

  // R6: a recovery that splits a four-lane group after each lane, 0 to 9 cycles after rename
  task automatic recovery_lanes(lap_loop quad[$]);
    for (int split = 1; split < LANES; split++) begin
      for (int offset = 0; offset <= 9; offset++) begin
        core_group group = make_group();
        core_group recovery;
        core_load lanes[LANES];
        int start_flushes;
        warm(quad);
        start_flushes = flush_log.size();
        for (int lane = 0; lane < LANES; lane++) begin
          lanes[lane] = loop_load(quad[lane], 30);
          lanes[lane].new_ckpt = lane == 0 || lane == split;
          if (lane < split) lanes[lane].expect_launch = EXPECT_RIGHT;
          group.lane[lane] = lanes[lane];
        end
        recovery = offset == 0 ? group : make_group();
        recovery.recover = 1;
        recovery.recover_load = lanes[split];
        issue(group);
        if (offset > 0) begin
          idle(offset - 1);
          issue(recovery);
        end
        drain(16);
        for (int lane = split; lane < LANES; lane++) quad[lane].index--;
        if (flush_log.size() != start_flushes)
          bench_fail($sformatf("recovery after lane %0d, %0d cycles after rename, was followed by a flush", split - 1, offset));
      end
    end
  endtask

  // Every speculative entry is killed at its newest instance, once with each value of the
  // checkpoint's wrap bit. The resumed instance must not launch from the killed advance,
  // the loop launches again once re-anchored, and the previous loop's entry stays live.
  task automatic recovery_entries(lap_loop every[$]);
    int count = every.size();
    warm(every);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < count; i++) begin
        lap_loop loop = every[i];
        lap_loop one[$];
        core_group group;
        core_load kept;
        core_load dropped;
        core_load load;
        one.push_back(loop);
        warm(one);

        group = make_group();
        kept = loop_load(loop, 12);
        kept.new_ckpt = 1;
        kept.expect_launch = EXPECT_RIGHT;
        kept.exact_latency = 1;
        group.lane[0] = kept;
        issue(group);
        group = make_group();
        dropped = loop_load(loop, 12);
        dropped.new_ckpt = 1;
        group.lane[0] = dropped;
        issue(group);
        idle(2);
        group = make_group();
        group.recover = 1;
        group.recover_load = dropped;
        issue(group);
        loop.index--;

        group = make_group();
        load = loop_load(loop, 3);
        load.expect_launch = EXPECT_RIGHT_IF;
        group.lane[0] = load;
        issue(group);
        idle(8);
        group = make_group();
        load = loop_load(loop, 12);
        load.expect_launch = EXPECT_RIGHT;
        load.exact_latency = 1;
        group.lane[0] = load;
        issue(group);
        idle(2);
        // The previous loop's newest checkpoint is two behind the kill. The first loop of the
        // second pass follows sixteen new checkpoints, so its compare may wrap.
        group = make_group();
        load = loop_load(every[(i + count - 1) % count], 12);
        load.expect_launch = pass == 1 && i == 0 ? EXPECT_RIGHT_IF : EXPECT_RIGHT;
        load.exact_latency = load.expect_launch == EXPECT_RIGHT;
        group.lane[0] = load;
        issue(group);
        drain(16);

        // killed again, now that the entry has been live; its next anchor resolves with three
        // later instances counted, which re-seeds it by the stride
        group = make_group();
        dropped = loop_load(loop, 12);
        dropped.new_ckpt = 1;
        group.lane[0] = dropped;
        issue(group);
        idle(2);
        group = make_group();
        group.recover = 1;
        group.recover_load = dropped;
        issue(group);
        loop.index--;
        for (int k = 0; k < 4; k++) begin
          group = make_group();
          load = loop_load(loop, k == 0 ? 4 : 12);
          load.expect_launch = EXPECT_NONE;
          group.lane[0] = load;
          issue(group);
        end
        idle(3);
        group = make_group();
        load = loop_load(loop, 12);
        load.expect_launch = EXPECT_RIGHT;
        load.exact_latency = 1;
        group.lane[0] = load;
        issue(group);
        drain(16);
      end

      // sixteen more checkpoints, so the second pass kills at the other wrap bit
      for (int step = 0; step < 4; step++) begin
        core_group group = make_group();
        for (int lane = 0; lane < LANES; lane++) begin
          group.lane[lane] = make_load(fresh_pc(lane), 40'h68_0000_0000 + 40'(step * 256 + lane * 64), 2);
          group.lane[lane].new_ckpt = 1;
        end
        issue(group);
        drain(4);
      end
    end
  endtask

  // R8: TWO WRONG LAUNCHES IN BOTH AGE ORDERS
  task automatic test_flush_filter();
    lap_loop set[$];
    int both_launched = 0;

    for (int b = 0; b < BANKS; b++) set.push_back(new_loop(b, 8 + 8 * b));
    train(set);

    for (int variant = 0; variant < 3; variant++) begin
      for (int younger_first = 0; younger_first < 2; younger_first++) begin
        for (int gap = (variant == 0 ? 0 : 2); gap <= 4; gap++) begin
          core_group group = make_group();
          lap_loop pair[$];
          core_load older;
          core_load younger;
          core_load first;
          core_load second;
          int start;
          int older_flushes = 0;
          int younger_flushes = 0;
          int older_cycle = -1;
          int younger_cycle = -1;
          bit older_wrong;
          bit younger_wrong;

          pair.push_back(set[(gap + younger_first) % BANKS]);
          pair.push_back(set[(gap + younger_first + 1 + variant) % BANKS]);
          retrain(pair);
          start = flush_log.size();
          older = loop_load(pair[0], 1, 1);
          younger = loop_load(pair[1], 1, 1);
          older.new_ckpt = 1;
          younger.new_ckpt = 1;
          younger.other_tracker_bank = 1;
          older.agu_hold = 1;
          younger.agu_hold = 1;
          group.lane[0] = older;
          group.lane[1] = younger;
          issue(group);
          wait_plan();
          wait_cycles(12);
          older_wrong = launched(older);
          younger_wrong = launched(younger);
          if (older_wrong && younger_wrong) both_launched++;
          first = younger_first ? younger : older;
          second = younger_first ? older : younger;
          first.agu_due = now + 1;
          first.agu_hold = 0;
          second.agu_due = now + 1 + gap;
          second.agu_hold = 0;
          if (variant > 0) begin
            core_group recovery = make_group();
            recovery.recover = 1;
            recovery.recover_load = variant == 1 ? younger : older;
            idle(2);
            issue(recovery);
          end
          drain(16);

          for (int i = start; i < flush_log.size(); i++) begin
            if (flush_log[i].rob == older.rob) begin
              older_flushes++;
              older_cycle = flush_log[i].cycle;
            end else if (flush_log[i].rob == younger.rob) begin
              younger_flushes++;
              younger_cycle = flush_log[i].cycle;
            end
          end

          // the flushes the specification lists for each case
          if (variant == 0) begin
            int expect_older = older_wrong;
            int expect_younger = younger_wrong && (!older_wrong || (younger_first && gap > 0));
            if (older_flushes != expect_older || younger_flushes != expect_younger)
              bench_fail($sformatf("wrong launches %0d apart (launched %0d%0d, younger first %0d): flushes older %0d younger %0d, expected %0d and %0d",
                                   gap, older_wrong, younger_wrong, younger_first, older_flushes, younger_flushes,
                                   expect_older, expect_younger));
            else if (expect_older && expect_younger && younger_cycle > older_cycle)
              bench_fail($sformatf("wrong launches %0d apart, younger first: the older was flushed before the younger", gap));
          end else if (variant == 1) begin
            if (older_flushes != int'(older_wrong))
              bench_fail($sformatf("recovery of the younger between wrong launches %0d apart: %0d flushes for the older",
                                   gap, older_flushes));
          end else begin
            if (older_flushes + younger_flushes > 1)
              bench_fail($sformatf("recovery of both between wrong launches %0d apart: %0d flushes",
                                   gap, older_flushes + younger_flushes));
          end
        end
      end
    end
    // protocol model case P3: recover_all, then within 8 cycles a recovery to a younger
    // checkpoint, with a wrong launch on the new path; its flush is owed
    begin
      core_group group;
      core_load anchor;
      core_load fresh_load;
      core_load wrong_load;
      int start;
      retrain(set);
      group = make_group();
      anchor = loop_load(set[0], 30);
      anchor.new_ckpt = 1;
      group.lane[0] = anchor;
      issue(group);
      group = make_group();
      group.recover = 1;
      group.recover_all = 1;
      issue(group);
      // recover_all leaves every speculative entry waiting for an anchor
      group = make_group();
      group.lane[0] = loop_load(set[1], 1);
      issue(group);
      idle(3);
      group = make_group();
      wrong_load = loop_load(set[1], 9, 1);
      wrong_load.new_ckpt = 1;
      group.lane[0] = wrong_load;
      fresh_load = loop_load(set[2], 9);
      fresh_load.new_ckpt = 1;
      group.lane[1] = fresh_load;
      issue(group);
      group = make_group();
      group.recover = 1;
      group.recover_load = fresh_load;
      issue(group);
      start = flush_log.size();
      drain(16);
      set[0].index--;
      set[2].index--;
      if (launched(wrong_load) && (flush_log.size() == start || flush_log[start].rob != wrong_load.rob))
        bench_fail("wrong new-path launch after recover_all and a younger recovery was not flushed");
      $display("flush_filter: P3 wrong new-path load launched %0d", launched(wrong_load));
    end

    // protocol model case P5: a recovery in the A3 cycle of a covered mismatch, then a
    // new-path load on the reused checkpoint that launches wrong with its AGU result two
    // cycles before the launch; its flush is owed
    begin
      core_group group;
      core_load covered;
      core_load reused;
      int start;
      retrain(set);
      group = make_group();
      covered = loop_load(set[0], 1, 1);
      covered.new_ckpt = 1;
      covered.agu_hold = 1;
      group.lane[0] = covered;
      issue(group);
      wait_plan();
      wait_cycles(10);
      covered.agu_due = now + 1;
      covered.agu_hold = 0;
      idle(4);
      group = make_group();
      group.recover = 1;
      group.recover_load = covered;
      issue(group);
      group = make_group();
      reused = loop_load(set[1], LATENCY - SEEN_LIMIT, 1);
      group.lane[0] = reused;
      issue(group);
      start = flush_log.size();
      drain(16);
      if (reused.ckpt != covered.ckpt) bench_fail("bench: new-path load did not reuse the recovered checkpoint");
      if (launched(reused) && !reused.record.flushed)
        bench_fail("wrong launch on a reused checkpoint after a recovery in the A3 cycle was not flushed");
      $display("flush_filter: P5 wrong load on the reused checkpoint launched %0d", launched(reused));
    end

    $display("flush_filter: %0d cases launched both wrong loads", both_launched);
    if (both_launched == 0) bench_fail("scenario not reached: no case launched both wrong loads");
    check_counters("flush filter");
  endtask

  // R9: COUNTERS UNDER THREE EVENTS A CYCLE
  // Lookups keep the stride banks of every request busy, so the training queue never
  // drains and holds exactly its depth; every later request is dropped. A request may
  // share the read of a lookup on its own row, so every cycle renames a new row.
  int busy_row;

  task automatic busy_banks(int cycles, int lanes, int agu_delay, output core_load batch[$]);
    for (int i = 0; i < cycles; i++) begin
      core_group group = make_group();
      int row = busy_row % 256;
      busy_row++;
      for (int lane = 0; lane < lanes; lane++) begin
        bit [PC_BITS-1:0] pc = make_pc(lane, row, 450 + busy_row / 256);
        core_load load = make_load(pc, 40'h30_0000_0000 + 40'(i * 8 + lane) * 40'h40, agu_delay);
        load.agu_hold = 1;
        group.lane[lane] = load;
        batch.push_back(load);
      end
      issue(group);
    end
  endtask

  task automatic drain_by(int count, core_load batch[$]);
    int start = now;
    int sent;
    do begin
      @(cycle_done);
      sent = 0;
      for (int i = 0; i < count && i < batch.size(); i++) if (batch[i].agu_sent) sent++;
    end while (sent < count && now - start < 2000);
    wait_cycles(4);
  endtask

  task automatic release_slowly(core_load batch[$]);
    int due = now + 30;
    foreach (batch[i]) begin
      if (!batch[i].agu_hold) continue;
      batch[i].agu_due = due;
      batch[i].agu_hold = 0;
      due += 3;
    end
  endtask

  task automatic test_counters();
    core_load batch[$];
    logic [31:0] drops;
    logic [31:0] drops_after;
    logic [31:0] requests;
    int first;

    clear_counters();
    check_counters("after clear");

    // four lookups a cycle, counted exactly
    begin
      core_load quick[$];
      busy_banks(20, LANES, 2, quick);
      foreach (quick[i]) quick[i].agu_hold = 0;
      drain();
      check_counters("four lookups a cycle");
    end

    // three dropped requests a cycle for 100 cycles
    clear_counters();
    busy_banks(125, 3, 1, batch);
    wait_cycles(6);
    first = now + 2;
    for (int i = 0; i < 300; i++) begin
      batch[i].agu_due = first + i / 3;
      batch[i].agu_hold = 0;
    end
    wait_plan();
    drain_by(300, batch);
    read_register(counter_address(COUNT_TRAIN_DROPS), drops);
    read_register(counter_address(COUNT_TRAIN_REQUESTS), requests);
    if (drops != 300 - TRAIN_QUEUE_REQUESTS)
      bench_fail($sformatf("TRAIN_DROPS reads %0d after 300 requests into a full queue, expected %0d",
                           drops, 300 - TRAIN_QUEUE_REQUESTS));
    if (requests != 300)
      bench_fail($sformatf("TRAIN_REQUESTS reads %0d after 300 requests, queued or dropped, expected 300", requests));
    release_slowly(batch);
    drain(40);
    check_counters("three drops a cycle");

    // single drops on alternate cycles
    clear_counters();
    batch = {};
    busy_banks(120, 2, 1, batch);
    wait_cycles(6);
    first = now + 2;
    for (int i = 0; i < 50; i++) begin
      batch[i].agu_due = first + 2 * i;
      batch[i].agu_hold = 0;
    end
    wait_plan();
    drain_by(50, batch);
    read_register(counter_address(COUNT_TRAIN_DROPS), drops);
    if (drops != 50 - TRAIN_QUEUE_REQUESTS)
      bench_fail($sformatf("TRAIN_DROPS reads %0d after 50 single requests into a full queue, expected %0d",
                           drops, 50 - TRAIN_QUEUE_REQUESTS));
    release_slowly(batch);
    drain(40);
    read_register(counter_address(COUNT_TRAIN_DROPS), drops_after);
    if (drops_after != drops) bench_fail("TRAIN_DROPS grew while requests trickled into a draining queue");
    check_counters("single drops");

    // four confident predictions a cycle with both launch ports held off: the queue keeps
    // its depth and drops the rest
    begin
      lap_loop set[$];
      logic [31:0] predictions;
      logic [31:0] queue_drops;
      logic [31:0] launches;
      for (int b = 0; b < BANKS; b++) set.push_back(new_loop(b, 8 * (b + 1)));
      train(set);
      clear_counters();
      ready_mode = READY_FIXED;
      ready_value = 2'b00;
      for (int i = 0; i < 10; i++) begin
        core_group group = make_group();
        for (int lane = 0; lane < LANES; lane++) begin
          core_load load = loop_load(set[lane], 80);
          load.expect_launch = EXPECT_RIGHT_IF;
          group.lane[lane] = load;
        end
        issue(group);
      end
      wait_plan();
      wait_cycles(8);
      read_register(counter_address(COUNT_PREDICTIONS), predictions);
      read_register(counter_address(COUNT_QUEUE_DROPS), queue_drops);
      read_register(counter_address(COUNT_LAUNCHES), launches);
      if (predictions != 40 || queue_drops != 40 - LAUNCH_QUEUE_ENTRIES || launches != 0)
        bench_fail($sformatf("launch ports held off: PREDICTIONS %0d, QUEUE_DROPS %0d, LAUNCHES %0d, expected 40, %0d and 0",
                             predictions, queue_drops, launches, 40 - LAUNCH_QUEUE_ENTRIES));
      ready_mode = READY_ALWAYS;
      drain();
      read_register(counter_address(COUNT_LAUNCHES), launches);
      if (launches != LAUNCH_QUEUE_ENTRIES)
        bench_fail($sformatf("LAUNCHES reads %0d after the ports opened on a full queue, expected %0d",
                             launches, LAUNCH_QUEUE_ENTRIES));
      check_counters("queue drops");
    end
  endtask

  // THREE SINGLE RESULTS MERGED INTO ONE REQUEST
  // The strided load has no speculative entry, so it predicts from the stride table's last
  // address. Three of its instances in one rename group get their AGU results one a cycle,
  // each cycle after three requests of fresh PCs, so they merge into one queued request,
  // which must keep the youngest address. The next instance must then launch right. The
  // second instance's ROB ID is a multiple of 16 plus 1, so the three IDs differ only in
  // their low two bits. Each round appends five requests, so over eight rounds the merged
  // request takes every place of an eight-entry queue.
  task automatic merged_requests();
    lap_loop walk = new_loop(1, 8);
    lap_loop set[$];
    int launches = 0;

    set.push_back(walk);
    train(set);
    block_speculative_table();
    for (int round = 0; round < 8; round++) begin
      core_group group = make_group();
      core_load merged[$];
      core_load fresh[$];
      core_load probe;
      int first;

      wait_plan();
      for (int k = 0; k < 3; k++) begin
        core_load load = loop_load(walk, 1);
        load.agu_hold = 1;
        load.expect_launch = EXPECT_RIGHT_IF;
        if (k == 0) load.rob_skip = (16 - int'(next_rob[3:0])) % 16;
        group.lane[k] = load;
        merged.push_back(load);
      end
      issue(group);
      group = make_group();
      for (int k = 0; k < 3; k++) begin
        core_load load = make_load(fresh_pc(k == 1 ? 3 : k), 40'h50_0000_0000 + 40'(round * 64 + k * 8), 1);
        load.agu_hold = 1;
        group.lane[k] = load;
        fresh.push_back(load);
      end
      issue(group);
      wait_plan();
      if (merged[1].rob[3:0] != 4'd1) bench_fail("bench: merged instances not on their ROB IDs");
      wait_cycles(12);
      first = now + 2;
      foreach (fresh[k]) begin
        fresh[k].agu_due = first;
        fresh[k].agu_hold = 0;
      end
      foreach (merged[k]) begin
        merged[k].agu_due = first + 1 + k;
        merged[k].agu_hold = 0;
      end
      wait_cycles(24);
      foreach (merged[k]) if (merged[k].agu_cycle != first + 1 + k) bench_fail("bench: merged results not one a cycle");
      probe = loop_load(walk, 12);
      probe.expect_launch = EXPECT_RIGHT;
      probe.exact_latency = 1;
      group = make_group();
      group.lane[0] = probe;
      issue(group);
      wait_plan();
      wait_cycles(24);
      if (launched(probe)) launches++;
    end
    release_blockers();
    $display("counters: %0d of 8 loads launched after three merged results", launches);
    check_counters("merged requests");
  endtask

  // R12 AND RANDOM TRAFFIC
  task automatic random_traffic(lap_loop set[$], int cycles, int recover_percent, bit config_changes);
    for (int i = 0; i < cycles; i++) begin
      core_group group = make_group();
      int lanes = random_below(5);
      for (int lane = 0; lane < lanes; lane++) begin
        // one draw a statement, so that both simulators draw in the same order
        core_load load;
        int kind = random_below(100);
        int pick = random_below(1 << 16);
        int delay = 1 + random_below(14);
        int flip = random_below(4);
        bit spoil = chance(4);
        bit [31:0] bits = random32();
        if (kind < 65) begin
          load = loop_load(set[pick % set.size()], delay, spoil);
        end else if (kind < 85) begin
          load = make_load(fresh_pc(pick % BANKS) ^ PC_BITS'(flip << 12), 40'h40_0000_0000 + 40'(bits & 32'h3FF8), delay);
        end else begin
          load = make_load(make_pc(pick % BANKS, 10, 300 + pick % BANKS),
                           40'h50_0000_0000 + 40'(8 * ((flip % 3) * 5 + (i % 3))), delay);
        end
        load.new_ckpt = chance(25);
        if (chance(20)) load.rob_skip = random_below(4);
        group.lane[lane] = load;
      end
      if (live.size() > 0 && chance(recover_percent)) begin
        group.recover = 1;
        group.recover_all = chance(10);
        group.recover_live = 1;
        group.recover_pick = random32();
      end
      issue(group);
      if (config_changes && i == cycles / 2) begin
        wait_plan();
        write_register(REG_CONTROL, 32'hD);
        wait_cycles(60);
        write_register(REG_CONTROL, 32'hE);
        wait_cycles(60);
        write_register(REG_CONTROL, 32'h3);
        write_register(REG_THRESHOLD, 32'd1);
        wait_cycles(60);
        write_register(REG_CONTROL, {28'h0, CONTROL_DEFAULT});
        write_register(REG_THRESHOLD, {28'h0, THRESHOLD_DEFAULT});
      end
      if (plan.size() > 32) wait_cycles(16);
    end
    drain();
  endtask

  task automatic test_el_ready();
    lap_loop set[$];
    for (int i = 0; i < 8; i++) set.push_back(new_loop(i % BANKS, 8 * (1 + i)));
    train(set);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    random_traffic(set, 1200, 0, 0);
    ready_percent = 85;
    random_traffic(set, 600, 0, 0);
    ready_mode = READY_ALWAYS;
    check_counters("random el_ready");
  endtask

  task automatic test_random();
    lap_loop set[$];
    for (int i = 0; i < 12; i++) begin
      int size = 8 * (1 + random_below(16));
      bit down = chance(20);
      set.push_back(new_loop(i % BANKS, down ? -size : size));
    end
    train(set);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    random_traffic(set, 2000, 2, 1);
    ready_mode = READY_ALWAYS;
    check_counters("random traffic");
  endtask

  // NEW-PATH FLUSHES AFTER THE HELD CHECKPOINT
  task automatic wait_until(int cycle);
    while (now < cycle) @(cycle_done);
  endtask

  // A load under checkpoint C meets a flush (wrong launch) or a core recovery. The core
  // recovers to C the given number of cycles after the flush cycle a + 6 and renames one
  // new-path load at once, under C or C + 1, which launches a wrong address. Its flush is
  // owed however close it comes to the held window.
  task automatic held_end_case(lap_loop cause, lap_loop probe, int delay, bit from_flush, bit same_ckpt, int agu_delay);
    lap_loop pair[$];
    core_group group = make_group();
    core_group recovery = make_group();
    core_load old_load;
    core_load fresh;
    int answer;

    pair.push_back(cause);
    pair.push_back(probe);
    retrain(pair);
    old_load = loop_load(cause, 1, from_flush);
    old_load.new_ckpt = 1;
    old_load.agu_hold = 1;
    old_load.expect_launch = EXPECT_ANY;
    group.lane[0] = old_load;
    issue(group);
    wait_plan();
    wait_cycles(10);
    old_load.agu_due = now + 1;
    old_load.agu_hold = 0;
    while (!old_load.agu_sent) @(cycle_done);
    answer = old_load.agu_cycle + FLUSH_CYCLE + delay;

    // the plan is empty, so the recovery is on ren_* in cycle answer
    wait_until(answer);
    if (now != answer) bench_fail($sformatf("bench: recovery due in cycle %0d, now %0d", answer, now));
    recovery.recover = 1;
    recovery.recover_ckpt = old_load.ckpt;
    issue(recovery);
    group = make_group();
    fresh = loop_load(probe, agu_delay, 1);
    fresh.new_ckpt = !same_ckpt;
    fresh.expect_launch = EXPECT_ANY;
    group.lane[0] = fresh;
    issue(group);
    drain(16);
    cause.index--;

    if (from_flush && !old_load.record.flushed)
      bench_fail($sformatf("held_end: the wrong launch under checkpoint %02h raised no flush", old_load.ckpt));
    if (fresh.ckpt != old_load.ckpt + CKPT_BITS'(!same_ckpt))
      bench_fail("bench: new-path load not on the intended checkpoint");
    if (fresh.rename_cycle != answer + 1)
      bench_fail($sformatf("bench: new-path load renamed in cycle %0d, expected %0d", fresh.rename_cycle, answer + 1));
    if (!fresh.record.flushed)
      bench_fail($sformatf("held_end: wrong new-path load under checkpoint %02h (%s, recovery %0d cycles after a + 6, AGU %0d after rename) raised no flush",
                           fresh.ckpt, from_flush ? "block flush" : "core recovery", delay, agu_delay));
    else if (fresh.record.flush_cycle != fresh.agu_cycle + FLUSH_CYCLE)
      bench_fail($sformatf("held_end: new-path flush in cycle %0d, expected %0d", fresh.record.flush_cycle, fresh.agu_cycle + FLUSH_CYCLE));
  endtask

  task automatic test_held_end();
    lap_loop cause = new_loop(0, 8);
    lap_loop probe = new_loop(1, 16);
    lap_loop set[$];
    int agu_delays[5] = '{5, 6, 7, 8, 12};
    set.push_back(cause);
    set.push_back(probe);
    train(set);

    // block flush, answer 0 to 20 cycles later, wrong load under C + 1
    for (int delay = 0; delay <= 20; delay++) held_end_case(cause, probe, delay, 1, 0, agu_delays[delay % 5]);

    // block flush, wrong load under C itself
    for (int delay = 0; delay <= 20; delay += 4) held_end_case(cause, probe, delay, 1, 1, agu_delays[delay % 5]);

    // plain core recovery to C, wrong load under C and under C + 1
    for (int delay = 0; delay <= 20; delay += 2) begin
      held_end_case(cause, probe, delay - FLUSH_CYCLE + 1, 0, 1, agu_delays[delay % 5]);
      held_end_case(cause, probe, delay - FLUSH_CYCLE + 1, 0, 0, agu_delays[(delay + 1) % 5]);
    end
    $display("held_end: %0d flushes", flush_log.size());
    check_counters("held checkpoint end");
  endtask

  // LAUNCH BAR AFTER A FULL-QUEUE FLUSH
  // Sixteen loads with held AGU results keep every speculative entry busy, so the constant
  // load has no entry and predicts from the stride table. A kill would otherwise leave its
  // entry waiting for an anchor, and the renamed loads could not launch in any case.
  bit [PC_BITS-1:0] blocker_pc[16];
  core_load blockers[$];
  bit blockers_trained;

  task automatic block_speculative_table();
    core_group group;
    if (!blockers_trained) begin
      for (int i = 0; i < 16; i++) begin
        blocker_pc[i] = fresh_pc(i % BANKS);
        group = make_group();
        group.lane[0] = make_load(blocker_pc[i], 40'h71_0000_0000 + 40'(i * 64), 2);
        issue(group);
        idle(2);
      end
      drain(8);
      blockers_trained = 1;
    end
    // ROB IDs of the blockers stay clear of the barred loads' rows
    next_rob = 9'h0C0;
    for (int i = 0; i < 16; i++) begin
      group = make_group();
      group.lane[0] = make_load(blocker_pc[i], 40'h71_0000_0000 + 40'(i * 64), 2);
      group.lane[0].agu_hold = 1;
      blockers.push_back(group.lane[0]);
      issue(group);
    end
    wait_plan();
  endtask

  task automatic release_blockers();
    foreach (blockers[i]) begin
      blockers[i].agu_due = now + 1 + i;
      blockers[i].agu_hold = 0;
    end
    blockers = {};
    drain();
  endtask

  // Nine loads of one checkpoint in tracker bank 0, renamed one a cycle, launched before
  // their AGU results, which then come three a cycle from the given cycle after the first
  // rename. A new checkpoint is opened by the first load when asked.
  localparam int OVERFLOW_LOADS = 9;
  int overflow_rob[OVERFLOW_LOADS] = '{0, 5, 10, 15, 17, 20, 27, 30, 34};

  task automatic overflow_group(lap_loop still, bit open_ckpt, int expect_launch, int agu_offset, output core_load loads[$]);
    int first;
    loads = {};
    for (int k = 0; k < OVERFLOW_LOADS; k++) begin
      core_group group = make_group();
      core_load load = loop_load(still, 1);
      load.force_rob = 1;
      load.forced_rob = 9'h100 | ROB_BITS'(overflow_rob[k]);
      load.new_ckpt = open_ckpt && k == 0;
      load.agu_hold = 1;
      load.expect_launch = expect_launch;
      group.lane[0] = load;
      loads.push_back(load);
      issue(group);
    end
    wait_plan();
    first = loads[0].rename_cycle;
    foreach (loads[k]) if (tracker_bank(loads[k].rob) != 0 || loads[k].ckpt != loads[0].ckpt)
      bench_fail("bench: overflow loads not in tracker bank 0 under one checkpoint");
    wait_until(first + agu_offset - 1);
    foreach (loads[k]) begin
      loads[k].agu_due = first + agu_offset + k / 3;
      loads[k].agu_hold = 0;
    end
    while (!loads[OVERFLOW_LOADS - 1].agu_sent) @(cycle_done);
    foreach (loads[k]) if (loads[k].agu_cycle != first + agu_offset + k / 3)
      bench_fail("bench: overflow AGU results not three a cycle");
  endtask

  function automatic int flushes_since(int start);
    return flush_log.size() - start;
  endfunction

  task automatic recover_to(bit [CKPT_BITS-1:0] ckpt, int cycle);
    core_group recovery = make_group();
    wait_until(cycle);
    if (now != cycle) bench_fail($sformatf("bench: recovery due in cycle %0d, now %0d", cycle, now));
    recovery.recover = 1;
    recovery.recover_ckpt = ckpt;
    issue(recovery);
  endtask

  // drain() would wait for the held blockers
  task automatic settle(int cycles = 12);
    bit waiting;
    int start = now;
    wait_plan();
    do begin
      waiting = 0;
      foreach (pending[i]) if (!pending[i].agu_hold) waiting = 1;
      if (waiting) @(cycle_done);
    end while (waiting && now - start < 2000);
    wait_cycles(cycles);
  endtask

  // Overflow round under a new checkpoint, which must raise exactly one flush to it. The
  // task returns in the cycle after the flush, where the core can answer at once.
  task automatic overflow_flush(lap_loop still, int agu_offset, output core_load loads[$], output int flush_cycle);
    int start = flush_log.size();
    overflow_group(still, 1, EXPECT_RIGHT, agu_offset, loads);
    wait_until(loads[0].agu_cycle + FLUSH_CYCLE + 1);
    while (flushes_since(start) == 0 && now < loads[0].agu_cycle + FLUSH_DEADLINE + 1) @(cycle_done);
    flush_cycle = now;
    if (flushes_since(start) != 1) begin
      bench_fail($sformatf("overflow_bar: nine right launches with AGU results three a cycle raised %0d flushes, expected 1",
                           flushes_since(start)));
    end else begin
      flush_cycle = flush_log[start].cycle;
      if (flush_log[start].ckpt != loads[0].ckpt)
        bench_fail($sformatf("overflow_bar: flush to checkpoint %02h, expected %02h", flush_log[start].ckpt, loads[0].ckpt));
    end
  endtask

  task automatic test_overflow_bar();
    lap_loop still = new_loop(0, 0);
    lap_loop other = new_loop(1, 8);
    lap_loop set[$];
    core_load loads[$];
    core_load again[$];
    core_group group;
    int flush_cycle;
    int start;
    int offset;
    bit [CKPT_BITS-1:0] barred;

    set.push_back(still);
    set.push_back(other);
    train(set);

    // the answer and the same loads three times: one flush, then nothing launches under C
    block_speculative_table();
    start = flush_log.size();
    overflow_flush(still, 20, loads, flush_cycle);
    barred = loads[0].ckpt;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      recover_to(barred, repeat_index == 0 ? now : now + 2);
      overflow_group(still, 0, EXPECT_NONE, 20, again);
      wait_cycles(FLUSH_CYCLE + 4);
      foreach (again[k]) if (again[k].ckpt != barred) bench_fail("bench: renamed load not under the barred checkpoint");
    end
    settle();
    if (flushes_since(start) > 1)
      bench_fail($sformatf("overflow_bar: the same nine loads renamed three times after a full-queue flush raised %0d flushes, expected 1",
                           flushes_since(start)));

    // the first load under another checkpoint ends the bar and launches
    for (int i = 0; i < 3; i++) begin
      group = make_group();
      group.lane[0] = loop_load(still, 12);
      group.lane[0].new_ckpt = i == 0;
      group.lane[0].expect_launch = EXPECT_RIGHT;
      group.lane[0].exact_latency = 1;
      issue(group);
      idle(2);
    end
    settle();
    release_blockers();

    // a recovery to an older checkpoint clears the bar, active or pending
    for (int variant = 0; variant < 2; variant++) begin
      block_speculative_table();
      group = make_group();
      group.lane[0] = make_load(fresh_pc(2), 40'h72_0000_0000 + 40'(variant * 64), 2);
      group.lane[0].new_ckpt = 1;
      issue(group);
      settle();
      start = flush_log.size();
      overflow_flush(still, 20, loads, flush_cycle);
      barred = loads[0].ckpt;
      if (variant == 0) begin
        recover_to(barred, flush_cycle + 3);
        group = make_group();
        group.lane[0] = loop_load(still, 12);
        group.lane[0].expect_launch = EXPECT_NONE;
        issue(group);
        idle(4);
        wait_plan();
        recover_to(barred - 1'b1, now + 1);
      end else begin
        recover_to(barred - 1'b1, flush_cycle + 3);
      end
      for (int i = 0; i < 4; i++) begin
        group = make_group();
        group.lane[0] = loop_load(still, 12);
        group.lane[0].new_ckpt = i == 0;
        group.lane[0].expect_launch = EXPECT_RIGHT;
        group.lane[0].exact_latency = 1;
        issue(group);
        idle(2);
      end
      settle();
      if (group.lane[0].ckpt != barred) bench_fail("bench: loads after the older recovery not under the barred checkpoint");
      if (flushes_since(start) != 1)
        bench_fail($sformatf("overflow_bar: %0d flushes around a recovery to an older checkpoint, expected 1", flushes_since(start)));
      release_blockers();
    end

    // a flush for a wrong address sets no bar
    begin
      lap_loop mismatch[$];
      mismatch.push_back(other);
      retrain(mismatch);
    end
    block_speculative_table();
    start = flush_log.size();
    group = make_group();
    group.lane[0] = loop_load(other, 1, 1);
    group.lane[0].new_ckpt = 1;
    group.lane[0].agu_hold = 1;
    group.lane[0].expect_launch = EXPECT_ANY;
    loads = {group.lane[0]};
    issue(group);
    wait_plan();
    wait_cycles(10);
    loads[0].agu_due = now + 1;
    loads[0].agu_hold = 0;
    while (!loads[0].agu_sent) @(cycle_done);
    recover_to(loads[0].ckpt, loads[0].agu_cycle + FLUSH_CYCLE + 1);
    other.index--;
    for (int i = 0; i < 4; i++) begin
      group = make_group();
      group.lane[0] = loop_load(still, 12);
      group.lane[0].expect_launch = EXPECT_RIGHT;
      group.lane[0].exact_latency = 1;
      issue(group);
      idle(2);
    end
    settle();
    if (group.lane[0].ckpt != loads[0].ckpt) bench_fail("bench: loads after the mismatch flush not under its checkpoint");
    if (!loads[0].record.flushed) bench_fail("overflow_bar: the wrong launch raised no flush");
    if (flushes_since(start) != 1)
      bench_fail($sformatf("overflow_bar: %0d flushes around a mismatch flush, expected 1", flushes_since(start)));
    release_blockers();
    check_counters("launch bar");
  endtask

  // TRACKER WRITE BUFFER UNDER THE PICK MASK
  // Six loads of tracker bank 0, each under its own checkpoint, wait in the queue while both
  // launch ports are held off, then launch as el_ready allows. Their AGU results come
  // youngest first, one a cycle, so every wrong launch is older than the last flush and
  // raises its own. A wrong load's real address is the address that the previous batch
  // launched for its ROB ID, still in the macro row, so a lost buffer write shows as a
  // release of a wrong launch, and for a right load as a needless flush.
  localparam int MASK_LOADS = 6;

  task automatic test_buffer_mask();
    lap_loop walk = new_loop(2, 8);
    lap_loop one[$];
    int robs[MASK_LOADS] = '{0, 5, 10, 15, 17, 20};
    bit [MASK_LOADS-1:0] wrong_masks[9] = '{6'b111111, 6'b010101, 6'b101010, 6'b100110, 6'b011001,
                                            6'b000000, 6'b111111, 6'b001100, 6'b110011};
    bit [ADDR_BITS-1:0] stale[MASK_LOADS];
    bit have_stale;
    int wrong_total = 0;

    one.push_back(walk);
    train(one);
    for (int batch = 0; batch < 9; batch++) begin
      core_load loads[MASK_LOADS];
      bit [MASK_LOADS-1:0] wrong = wrong_masks[batch];
      int start;
      if (batch > 0) retrain(one);

      // ROB IDs alternate wrap bits, with the core's pointer just behind them
      next_rob = {batch[0], 8'hF0};
      ready_mode = READY_FIXED;
      ready_value = 2'b00;
      for (int pair = 0; pair < MASK_LOADS / 2; pair++) begin
        core_group group = make_group();
        for (int lane = 0; lane < 2; lane++) begin
          int k = 2 * pair + lane;
          core_load load = loop_load(walk, 1);
          load.force_rob = 1;
          load.forced_rob = {~batch[0], 8'(robs[k])};
          load.new_ckpt = 1;
          load.agu_hold = 1;
          if (wrong[k]) begin
            load.address = have_stale ? stale[k] : load.address ^ 40'h100;
            load.expect_launch = EXPECT_ANY;
          end else begin
            load.expect_launch = EXPECT_RIGHT;
          end
          loads[k] = load;
          group.lane[lane] = load;
        end
        issue(group);
      end
      wait_plan();
      wait_cycles(8);
      foreach (loads[k]) if (tracker_bank(loads[k].rob) != 0) bench_fail("bench: buffer load not in tracker bank 0");

      // both ports, port 0 alone, port 1 alone, and gaps
      case (batch % 5)
        0: ready_mode = READY_ALWAYS;
        1: ready_value = 2'b01;
        2: ready_value = 2'b10;
        3: ready_mode = READY_PATTERN;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 60;
        end
      endcase
      start = now;
      while (now - start < 100) begin
        bit all_out = 1;
        foreach (loads[k]) if (!launched(loads[k])) all_out = 0;
        if (all_out) break;
        @(cycle_done);
      end
      foreach (loads[k]) if (!launched(loads[k]))
        bench_fail($sformatf("scenario not reached: buffer batch %0d load %0d did not launch", batch, k));
      ready_mode = READY_ALWAYS;
      for (int k = 0; k < MASK_LOADS; k++) begin
        loads[k].agu_due = now + MASK_LOADS - k;
        loads[k].agu_hold = 0;
      end
      drain(16);

      foreach (loads[k]) begin
        if (!launched(loads[k])) continue;
        if (wrong[k] && !loads[k].record.flushed)
          bench_fail($sformatf("buffer_mask: batch %0d, wrong launch of ROB %03h was not flushed", batch, loads[k].rob));
        if (!wrong[k] && loads[k].record.flushed)
          bench_fail($sformatf("buffer_mask: batch %0d, right launch of ROB %03h was flushed", batch, loads[k].rob));
        if (wrong[k]) wrong_total++;
        stale[k] = loads[k].record.launch_address;
      end
      have_stale = 1;
    end
    $display("buffer_mask: %0d wrong launches each flushed", wrong_total);
    tracker_row_checkpoints(walk, one);
    check_counters("write buffer mask");
  endtask

  // CHECKPOINTS OF NEIGHBOURING ROB IDS IN ONE TRACKER ROW
  // Five loads on consecutive ROB IDs around tracker row 33 (ROB IDs 0x84 to 0x87), each
  // under its own checkpoint, wait with both ports held off and then launch two a cycle. The
  // first batch starts at 0x83 and the second at 0x84, so every ROB ID of the row goes out
  // on port 1 beside a port 0 launch, and on port 0 before a later launch into the row. All
  // launches are wrong and their AGU results come youngest first, so each raises a flush to
  // its own checkpoint.
  task automatic tracker_row_checkpoints(lap_loop walk, lap_loop one[$]);
    for (int batch = 0; batch < 2; batch++) begin
      core_load loads[5];
      retrain(one);
      next_rob = 9'h07C;
      ready_mode = READY_FIXED;
      ready_value = 2'b00;
      for (int first = 0; first < 5; first += 2) begin
        core_group group = make_group();
        for (int lane = 0; lane < 2 && first + lane < 5; lane++) begin
          int k = first + lane;
          core_load load = loop_load(walk, 1);
          load.force_rob = 1;
          load.forced_rob = 9'h083 + ROB_BITS'(batch + k);
          load.new_ckpt = 1;
          load.agu_hold = 1;
          load.address = load.address ^ 40'h100;
          load.expect_launch = EXPECT_ANY;
          loads[k] = load;
          group.lane[lane] = load;
        end
        issue(group);
      end
      wait_plan();
      wait_cycles(8);
      ready_mode = READY_ALWAYS;
      wait_cycles(6);
      for (int k = 0; k < 5; k += 2) begin
        if (!launched(loads[k])) continue;
        if (loads[k].record.launch_port != 0 ||
            (k < 4 && !(launched(loads[k + 1]) && loads[k + 1].record.launch_port == 1 &&
                        loads[k + 1].record.launch_cycle == loads[k].record.launch_cycle)))
          bench_fail($sformatf("scenario not reached: tracker row batch %0d did not launch in pairs from ROB %03h",
                               batch, loads[k].rob));
      end
      for (int k = 0; k < 5; k++) begin
        loads[k].agu_due = now + 5 - k;
        loads[k].agu_hold = 0;
      end
      drain(16);
      foreach (loads[k])
        if (launched(loads[k]) && !loads[k].record.flushed)
          bench_fail($sformatf("tracker row: wrong launch of ROB %03h was not flushed", loads[k].rob));
    end
  endtask

  // CONTEXT PREDICTIONS CHAINED THROUGH THE SPECULATIVE TABLE
  // The load walks 24 addresses with deltas of 8 and 56, and an outer loop repeats the walk,
  // so every context row is visited once a pass with the same history. The restart of each
  // pass launches a wrong stride guess and flushes, and the first instances after it re-seed
  // the entry one at a time.
  localparam int CHAIN_LENGTH = 24;
  localparam int CHAIN_SETTLE = 6;            // instances renamed one at a time after a restart

  typedef struct {
    int gap;                                  // cycles from the previous rename
    int lane;                                 // 1 shares the previous instance's group
    int agu_delay;
    int expect_launch;
  } chain_step_t;

  function automatic bit [ADDR_BITS-1:0] chain_address(bit [ADDR_BITS-1:0] base, int i);
    return base + ADDR_BITS'(64 * (i / 2) + 8 * (i % 2));
  endfunction

  // After a conflict the entry predicts again only through an anchor whose result resolves
  // before the next instance passes SR: rename of the next instance at or after a + 2.
  function automatic void chain_expect(ref chain_step_t steps[CHAIN_LENGTH], input int conflict);
    int rename[CHAIN_LENGTH];
    bit may_seed = 0;
    rename[0] = 0;
    for (int i = 1; i < CHAIN_LENGTH; i++) rename[i] = rename[i - 1] + steps[i].gap;
    for (int i = conflict + 1; i < CHAIN_LENGTH; i++) begin
      if (i > conflict + 1 && rename[i] >= rename[i - 1] + steps[i - 1].agu_delay + 2) may_seed = 1;
      steps[i].expect_launch = may_seed ? EXPECT_RIGHT_IF : EXPECT_NONE;
    end
  endfunction

  task automatic chain_pass(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base, chain_step_t steps[CHAIN_LENGTH],
                            string label, output core_load loads[CHAIN_LENGTH]);
    core_group group;
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      core_load load = make_load(pc, chain_address(base, i), steps[i].agu_delay);
      load.expect_launch = steps[i].expect_launch;
      loads[i] = load;
      if (steps[i].lane == 0) begin
        if (i > 0) begin
          issue(group);
          idle(steps[i].gap - 1);
        end
        group = make_group();
      end
      group.lane[steps[i].lane] = load;
    end
    issue(group);
    idle(16);
    drain(16);
    for (int i = 1; i < CHAIN_LENGTH; i++) begin
      if (!loads[i].accepted || !loads[i - 1].accepted || loads[i].killed) continue;
      if (loads[i].rename_cycle - loads[i - 1].rename_cycle != steps[i].gap)
        bench_fail($sformatf("bench: %s instance %0d renamed %0d cycles after the previous, planned %0d",
                             label, i, loads[i].rename_cycle - loads[i - 1].rename_cycle, steps[i].gap));
      if (loads[i].agu_cycle - loads[i].rename_cycle != steps[i].agu_delay)
        bench_fail($sformatf("bench: %s instance %0d AGU result %0d cycles after rename, planned %0d",
                             label, i, loads[i].agu_cycle - loads[i].rename_cycle, steps[i].agu_delay));
    end
  endtask

  function automatic void chain_plain(ref chain_step_t steps[CHAIN_LENGTH]);
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      steps[i].gap = i == 0 ? 1 : 16;
      steps[i].lane = 0;
      steps[i].agu_delay = 8;
      steps[i].expect_launch = EXPECT_FREE;
    end
  endfunction

  // CONTEXT WORDS TRAINED BESIDE ANOTHER TRAINING READ
  // The chain load of the context_chain part warms up with a constant-address load in the
  // next lane, whose AGU result comes two cycles after each chain result. The constant load's
  // training read then falls in the cycle in which the chain's new context word leaves the
  // write buffer, and reads another context bank. The chain pass must then launch every
  // instance right, including the redirects whose rows are in context bank 3.
  task automatic context_companion();
    bit [PC_BITS-1:0] pc = make_pc(3, 72, 93);
    bit [ADDR_BITS-1:0] base = 40'h20_00B0_0000;
    lap_loop still = new_loop(1, 0);
    lap_loop one[$];
    chain_step_t steps[CHAIN_LENGTH];
    core_load loads[CHAIN_LENGTH];
    int redirects = 0;

    while (context_hash(still.pc, still.base, still.base) % 4 == 3) still.base = still.base + 40'd8;
    for (int i = 2; i < CHAIN_LENGTH; i += 2) begin
      bit [ADDR_BITS-1:0] last = chain_address(base, i - 1);
      if (context_hash(pc, last, last - 40'd8) % 4 == 3) redirects++;
    end
    if (redirects == 0) bench_fail("bench: no redirect of the chain has its context row in bank 3");
    one.push_back(still);
    train(one);

    for (int pass = 0; pass < 6; pass++) begin
      for (int i = 0; i < CHAIN_LENGTH; i++) begin
        core_group group = make_group();
        group.lane[0] = make_load(pc, chain_address(base, i), 8);
        group.lane[1] = loop_load(still, 10);
        issue(group);
        idle(15);
      end
      drain(16);
    end

    chain_plain(steps);
    for (int i = CHAIN_SETTLE; i < CHAIN_LENGTH - 2; i++) begin
      steps[i].gap = 4 + i % 3;
      steps[i].agu_delay = 24;
      steps[i].expect_launch = EXPECT_RIGHT;
    end
    chain_pass(pc, base, steps, "companion", loads);
    $display("counters: chain with a training read beside it, %0d redirects in context bank 3", redirects);
    check_counters("context companion");
  endtask

  task automatic test_context_chain();
    bit [PC_BITS-1:0] pc = make_pc(3, 70, 91);
    bit [ADDR_BITS-1:0] base = 40'h20_00A0_0000;
    chain_step_t steps[CHAIN_LENGTH];
    core_load loads[CHAIN_LENGTH];
    lap_loop still = new_loop(1, 0);
    lap_loop one[$];
    int launches;
    int start_flushes;

    // warm-up passes, one instance at a time, each result trained before the next rename
    chain_plain(steps);
    for (int pass = 0; pass < 6; pass++) chain_pass(pc, base, steps, "warm-up", loads);

    // instances four to six cycles apart at SR with AGU results 24 cycles after rename: every
    // one after the re-seed launches its own address, the redirected ones included
    chain_plain(steps);
    for (int i = CHAIN_SETTLE; i < CHAIN_LENGTH - 2; i++) begin
      steps[i].gap = 4 + i % 3;
      steps[i].agu_delay = 24;
      steps[i].expect_launch = EXPECT_RIGHT;
    end
    start_flushes = flush_log.size();
    chain_pass(pc, base, steps, "chain", loads);
    for (int i = start_flushes; i < flush_log.size(); i++)
      if (flush_log[i].rob != loads[0].rob)
        bench_fail($sformatf("context_chain: flush of ROB %03h in cycle %0d, only the restart may flush",
                             flush_log[i].rob, flush_log[i].cycle));

    // two instances in one rename group, the older redirecting: a conflict
    chain_plain(steps);
    for (int i = CHAIN_SETTLE; i < 16; i++) begin
      steps[i].gap = 5;
      steps[i].agu_delay = 24;
      steps[i].expect_launch = i < 10 ? EXPECT_RIGHT : EXPECT_FREE;
    end
    steps[11].gap = 0;
    steps[11].lane = 1;
    steps[16].gap = 40;
    chain_expect(steps, 10);
    steps[10].expect_launch = EXPECT_RIGHT_IF;
    start_flushes = flush_log.size();
    chain_pass(pc, base, steps, "group conflict", loads);
    if (!launched(loads[10])) bench_fail("scenario not reached: the redirect older in its rename group did not launch");
    launches = 0;
    for (int i = 16; i < CHAIN_LENGTH; i++) if (launched(loads[i])) launches++;
    $display("context_chain: group conflict, %0d of %0d instances after the pause launched", launches, CHAIN_LENGTH - 16);
    if (launches == 0) bench_fail("context_chain: the entry never re-seeded after a conflict in one rename group");
    if (flush_log.size() - start_flushes > 1)
      bench_fail($sformatf("context_chain: group conflict pass raised %0d flushes", flush_log.size() - start_flushes));

    // one instance every cycle from a redirecting one on
    chain_plain(steps);
    for (int i = CHAIN_SETTLE; i < 16; i++) begin
      steps[i].gap = i <= 10 ? 5 : 1;
      steps[i].agu_delay = 24;
      steps[i].expect_launch = i < 10 ? EXPECT_RIGHT : EXPECT_FREE;
    end
    steps[16].gap = 40;
    chain_expect(steps, 10);
    steps[10].expect_launch = EXPECT_RIGHT_IF;
    start_flushes = flush_log.size();
    chain_pass(pc, base, steps, "dense conflict", loads);
    if (!launched(loads[10])) bench_fail("scenario not reached: the redirect followed a cycle later did not launch");
    launches = 0;
    for (int i = 16; i < CHAIN_LENGTH; i++) if (launched(loads[i])) launches++;
    $display("context_chain: one a cycle, %0d of %0d instances after the pause launched", launches, CHAIN_LENGTH - 16);
    if (launches == 0) bench_fail("context_chain: the entry never re-seeded after instances one a cycle");
    if (flush_log.size() - start_flushes > 1)
      bench_fail($sformatf("context_chain: dense conflict pass raised %0d flushes", flush_log.size() - start_flushes));

    // a constant address: the context delta equals the stride, so dense instances keep launching
    one.push_back(still);
    train(one);
    retrain(one);
    retrain(one);
    for (int i = 0; i < 24; i++) begin
      core_group group = make_group();
      int lanes = i < 12 ? 1 : 2;
      for (int lane = 0; lane < lanes; lane++) begin
        core_load load = loop_load(still, 20);
        load.expect_launch = EXPECT_RIGHT;
        group.lane[lane] = load;
      end
      issue(group);
      if (lanes == 2) idle(1);
    end
    drain();
    speculative_entries(pc, base);
    check_counters("context chain");
  endtask

  // EVERY SPECULATIVE ENTRY IN TURN
  // Sixteen filler PCs with constant addresses hold the table. Held instances of the fillers
  // in entries 0 to N - 1 keep loads in flight there, so a load of another PC that misses
  // takes entry N as the lowest idle entry. The filler that lost the entry then takes it
  // back the same way.
  bit [PC_BITS-1:0] filler_pc[SPEC_ENTRIES];
  int occupant[SPEC_ENTRIES];                 // filler held in each entry
  bit [ADDR_BITS-1:0] filler_address[SPEC_ENTRIES];
  bit [9:0] chain_rows[$];

  // Other loads of the sweep must not train a context row of the chain load's walk.
  function automatic bit chain_row(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] last, longint stride);
    bit [9:0] row = context_hash(pc, last, last - ADDR_BITS'(stride));
    foreach (chain_rows[i]) if (chain_rows[i] == row) return 1;
    return 0;
  endfunction

  function automatic core_load filler_load(int filler, int agu_delay);
    return make_load(filler_pc[filler], filler_address[filler], agu_delay);
  endfunction

  task automatic hold_entries(int first, output core_load held[$]);
    held = {};
    for (int k = 0; k < first; k++) begin
      core_group group = make_group();
      group.lane[0] = filler_load(occupant[k], 2);
      group.lane[0].agu_hold = 1;
      held.push_back(group.lane[0]);
      issue(group);
    end
  endtask

  function automatic void release_held(core_load held[$]);
    foreach (held[i]) begin
      held[i].agu_due = now + 1 + i;
      held[i].agu_hold = 0;
    end
  endfunction

  // The strided load allocates with its AGU result two cycles after rename, so it resolves
  // with three later instances counted, and loads from the fourth on launch from the entry.
  // Two more instances are followed by loads of another PC under a younger checkpoint, and a
  // recovery to that checkpoint comes while those loads pass SR and the two instances' AGU
  // results update the entry. The entry must stay live.
  task automatic strided_in_entry(lap_loop strided, int entry);
    core_group group;
    core_load first;
    core_load other;
    core_load probe;
    for (int k = 0; k < 14; k++) begin
      core_load load = loop_load(strided, k == 0 ? 2 : 6);
      load.expect_launch = k < 4 ? EXPECT_NONE : EXPECT_RIGHT;
      if (k == 0) first = load;
      group = make_group();
      group.lane[0] = load;
      issue(group);
    end
    settle(4);
    if (first.agu_cycle != first.rename_cycle + 2)
      bench_fail($sformatf("bench: entry %0d anchor AGU result %0d cycles after rename, planned 2",
                           entry, first.agu_cycle - first.rename_cycle));

    for (int k = 0; k < 2; k++) begin
      group = make_group();
      group.lane[0] = loop_load(strided, 8);
      group.lane[0].expect_launch = EXPECT_RIGHT;
      issue(group);
    end
    for (int k = 0; k < 10; k++) begin
      group = make_group();
      group.lane[0] = make_load(make_pc(0, 250, 300 + entry), 40'h75_0000_0000 + 40'(entry * 1024 + k * 64), 12);
      group.lane[0].new_ckpt = k == 0;
      if (k == 0) other = group.lane[0];
      issue(group);
    end
    group = make_group();
    group.recover = 1;
    group.recover_load = other;
    issue(group);
    idle(2);
    group = make_group();
    probe = loop_load(strided, 12);
    probe.expect_launch = EXPECT_RIGHT;
    probe.exact_latency = 1;
    group.lane[0] = probe;
    issue(group);
    settle(4);
  endtask

  // The chain pass in one entry. From the re-seed on, each instance moves through the lanes
  // beside three loads of an untrained PC, which predict nothing and take no context bank,
  // so lanes of another key that are not their key's newest reach EQ beside every redirect.
  int companion_count;

  function automatic bit [PC_BITS-1:0] companion_pc();
    bit [PC_BITS-1:0] pc = make_pc(companion_count % 3, 150 + (companion_count / 3) % 80, 300 + companion_count / 240);
    companion_count++;
    return pc;
  endfunction

  task automatic chain_in_entry(bit [PC_BITS-1:0] pc, bit [ADDR_BITS-1:0] base, int entry);
    chain_step_t steps[CHAIN_LENGTH];
    core_load loads[CHAIN_LENGTH];
    int start_flushes;

    chain_plain(steps);
    for (int i = CHAIN_SETTLE; i < CHAIN_LENGTH - 2; i++) begin
      steps[i].gap = 4 + i % 3;
      steps[i].agu_delay = 24;
      steps[i].expect_launch = EXPECT_RIGHT;
    end
    start_flushes = flush_log.size();
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      core_group group = make_group();
      core_load load = make_load(pc, chain_address(base, i), steps[i].agu_delay);
      int lane = 0;
      load.expect_launch = steps[i].expect_launch;
      if (steps[i].expect_launch == EXPECT_RIGHT) begin
        bit [PC_BITS-1:0] other = companion_pc();
        bit [ADDR_BITS-1:0] address = 40'h76_0000_0000 + 40'(companion_count * 256);
        while (chain_row(other, address, 0)) address = address + 40'd8;
        lane = (i / 2) % LANES;
        for (int k = 0; k < LANES; k++) begin
          if (k == lane) continue;
          group.lane[k] = make_load(other, address, 3);
          group.lane[k].agu_rank = 1;
        end
      end
      group.lane[lane] = load;
      loads[i] = load;
      if (i > 0) idle(steps[i].gap - 1);
      issue(group);
    end
    idle(16);
    drain(16);

    for (int i = 1; i < CHAIN_LENGTH; i++) begin
      if (loads[i].rename_cycle - loads[i - 1].rename_cycle != steps[i].gap)
        bench_fail($sformatf("bench: entry %0d chain instance %0d renamed %0d cycles after the previous, planned %0d",
                             entry, i, loads[i].rename_cycle - loads[i - 1].rename_cycle, steps[i].gap));
      if (loads[i].agu_cycle - loads[i].rename_cycle != steps[i].agu_delay)
        bench_fail($sformatf("bench: entry %0d chain instance %0d AGU result %0d cycles after rename, planned %0d",
                             entry, i, loads[i].agu_cycle - loads[i].rename_cycle, steps[i].agu_delay));
    end
    for (int i = start_flushes; i < flush_log.size(); i++)
      if (flush_log[i].rob != loads[0].rob)
        bench_fail($sformatf("context_chain: entry %0d, flush of ROB %03h in cycle %0d, only the restart may flush",
                             entry, flush_log[i].rob, flush_log[i].cycle));
  endtask

  task automatic speculative_entries(bit [PC_BITS-1:0] chain_pc, bit [ADDR_BITS-1:0] chain_base);
    lap_loop strided = new_loop(2, 24);
    lap_loop one[$];
    core_group group;
    core_load held[$];

    for (int i = 0; i < CHAIN_LENGTH; i++)
      chain_rows.push_back(context_hash(chain_pc, chain_address(chain_base, i), chain_address(chain_base, i) - 40'd8));
    for (int f = 0; f < SPEC_ENTRIES; f++) begin
      filler_pc[f] = make_pc(f % BANKS, 240 + f / BANKS, 150 + f);
      filler_address[f] = 40'h74_0000_0000 + 40'(f * 64);
      while (chain_row(filler_pc[f], filler_address[f], 0)) filler_address[f] = filler_address[f] + 40'd8;
    end

    // first instances write the fillers' stride tags
    for (int f = 0; f < SPEC_ENTRIES; f++) begin
      group = make_group();
      group.lane[0] = filler_load(f, 2);
      issue(group);
      idle(2);
    end
    drain(8);

    // The chain load and the constant load hold entries 0 and 1 since the core reset, so
    // fourteen fillers take the free entries and the last two evict those. Each filler keeps
    // its entry busy until the next one has allocated.
    for (int f = 0; f < SPEC_ENTRIES; f++) begin
      group = make_group();
      group.lane[0] = filler_load(f, 20);
      issue(group);
      occupant[f < SPEC_ENTRIES - 2 ? f + 2 : f - (SPEC_ENTRIES - 2)] = f;
    end
    drain(8);

    // The context load takes each entry with an instance on the last address of its walk,
    // whose AGU result two cycles after rename comes before it can launch, so the entry
    // resolves as the end of a pass leaves it.
    for (int entry = 0; entry < SPEC_ENTRIES; entry++) begin
      hold_entries(entry, held);
      group = make_group();
      group.lane[0] = make_load(chain_pc, chain_address(chain_base, CHAIN_LENGTH - 1), 2);
      issue(group);
      idle(2);
      wait_plan();
      release_held(held);
      drain(8);
      chain_in_entry(chain_pc, chain_base, entry);
      restore_filler(entry);
    end

    // The strided load trains its own rows only after the context load's passes. Its
    // training allocates entry 0, which the filler then takes back.
    one.push_back(strided);
    train(one);
    restore_filler(0);
    for (int entry = 0; entry < SPEC_ENTRIES; entry++) begin
      hold_entries(entry, held);
      strided_in_entry(strided, entry);
      release_held(held);
      drain(8);
      restore_filler(entry);
    end
    $display("context_chain: context load and strided load each in all 16 speculative entries");
  endtask

  // the displaced filler takes its entry back
  task automatic restore_filler(int entry);
    core_load held[$];
    core_group group = make_group();
    hold_entries(entry, held);
    group.lane[0] = filler_load(occupant[entry], 20);
    issue(group);
    wait_plan();
    release_held(held);
    drain(8);
  endtask

  // SECOND PART OF A RUN
  // A core reset and its clear walk empty the tables, counters and checkpoints. The bench's
  // own loop rows, random stream and flush log start over too, so the next part renames the
  // same loads as it would straight after boot.
  task automatic restart_core();
    drain();
    ready_mode = READY_ALWAYS;
    core_reset_left = 6;
    wait_cycles(6);
    wait_ready();
    loops.delete();
    next_row = '{16, 16, 16, 16};
    spare_row = '{0, 0, 0, 0};
    blockers_trained = 0;
    flush_log.delete();
    seed_random();
  endtask

  // RUN
  function automatic void finish_run();
    model.summary();
    if (lap_model::buffer_overflows > 0) $display("tracker write buffer check: %0d overflows", lap_model::buffer_overflows);
    if (model.errors == 0 && bench_errors == 0 && lap_model::buffer_overflows == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model errors, %0d bench errors, %0d write buffer overflows",
               model.errors, bench_errors, lap_model::buffer_overflows);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    seed_random();
    $display("lap_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    boot();
    // Each test runs in a fork of its own, so that the C++ of each becomes a separate coroutine.
    // Every task call is inlined, and one coroutine that held all tests took over 15 minutes to compile.
    case (test_name)
      "workload":     fork test_workload(); join
      "latency":      fork test_latency(); join
      "reset_core":   fork test_reset_core(); join
      "reset_cfg":    fork test_reset_cfg(); join
      "agu_sweep":    fork test_agu_sweep(); join
      "counters": begin
        fork test_counters(); join
        restart_core();
        fork merged_requests(); join
        fork context_companion(); join
      end
      "el_ready":     fork test_el_ready(); join
      "random":       fork test_random(); join
      "banks": begin
        fork test_banks(); join
        restart_core();
        fork test_buffer_mask(); join
      end
      "stride_loops": begin
        fork test_stride_loops(); join
        restart_core();
        fork test_context_chain(); join
        restart_core();
        fork regular_training(); join
        restart_core();
        fork same_cycle_pairs(); join
      end
      "recovery": begin
        fork test_recovery(); join
        restart_core();
        fork test_overflow_bar(); join
      end
      "flush_filter": begin
        fork test_flush_filter(); join
        restart_core();
        fork test_held_end(); join
      end
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
