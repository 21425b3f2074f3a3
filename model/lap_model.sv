package lap_model;

  import lap_pkg::*;

  // Write-buffer overflows seen by the checker bound into the tracker
  int buffer_overflows;

  // TIMING RULES
  localparam int LATENCY = 7;                 // rename to launch without contention
  localparam int FLUSH_DEADLINE = 8;          // flush no later than AGU cycle + 8
  localparam int FLUSH_CYCLE = 6;             // and exactly in AGU cycle + 6
  localparam int HOLD_CYCLES = 8;
  localparam int SEEN_LIMIT = 2;              // no launch later than AGU cycle + 2
  localparam int KILL_WINDOW = 1;             // killed load may launch in the cycle after the kill
  localparam int RESET_LAG = 2;               // reset registered once, outputs registered
  localparam int READY_AFTER_RESET = 257;     // first cycle with rst_n high + 257
  localparam int VALIDATION_QUEUE_DEPTH = 2;
  localparam int LAUNCH_QUEUE_ENTRIES = 8;    // the specification's queue depth
  localparam int TRAIN_QUEUE_REQUESTS = 8;
  localparam int CONFIG_SETTLE = 6;           // clk cycles from a write response to the core side

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CLEAR = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;
  localparam logic [3:0] CONTROL_DEFAULT = 4'hF;
  localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // EVENT COUNTERS
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_BANK_DROPS = 1;
  localparam int COUNT_PREDICTIONS = 2;
  localparam int COUNT_QUEUE_DROPS = 3;
  localparam int COUNT_LAUNCHES = 4;
  localparam int COUNT_VALIDATIONS = 5;
  localparam int COUNT_RELEASES = 6;
  localparam int COUNT_FLUSHES = 7;
  localparam int COUNT_TRAIN_REQUESTS = 8;
  localparam int COUNT_TRAIN_DROPS = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      COUNT_LOOKUPS:        return "LOOKUPS";
      COUNT_BANK_DROPS:     return "BANK_DROPS";
      COUNT_PREDICTIONS:    return "PREDICTIONS";
      COUNT_QUEUE_DROPS:    return "QUEUE_DROPS";
      COUNT_LAUNCHES:       return "LAUNCHES";
      COUNT_VALIDATIONS:    return "VALIDATIONS";
      COUNT_RELEASES:       return "RELEASES";
      COUNT_FLUSHES:        return "FLUSHES";
      COUNT_TRAIN_REQUESTS: return "TRAIN_REQUESTS";
      default:              return "TRAIN_DROPS";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return REG_COUNTERS + 12'(4 * index);
  endfunction

  // EXPECTATIONS A TEST PUTS ON ONE LOAD
  localparam int EXPECT_FREE = 0;
  localparam int EXPECT_RIGHT = 1;            // launches, with its real address
  localparam int EXPECT_NONE = 2;             // never launches
  localparam int EXPECT_ANY = 3;              // launches, right or wrong
  localparam int EXPECT_RIGHT_IF = 4;         // if it launches, with its real address

  typedef enum int {KILL_RECOVERY, KILL_FLUSH} kill_t;

  // LAUNCH BAR AFTER A FULL-QUEUE FLUSH
  localparam int BAR_NONE = 0;
  localparam int BAR_SURE = 1;
  localparam int BAR_MAYBE = 2;

  // PC WITH A CHOSEN STRIDE BANK, ROW AND TAG
  // PC[37:19] stay zero, so the hash is PC[9:0] ^ {0, tag} and the tag is PC[18:10].
  function automatic logic [PC_BITS-1:0] make_pc(int bank, int row, int tag);
    logic [PC_BITS-1:0] pc;
    logic [9:0] index;
    pc = '0;
    index = {row[7:0], bank[1:0]};
    pc[18:10] = tag[8:0];
    pc[9:0] = index ^ {1'b0, tag[8:0]};
    return pc;
  endfunction

  function automatic int stride_bank(logic [PC_BITS-1:0] pc);
    logic [9:0] hash;
    hash = pc_hash(pc);
    return int'(hash[1:0]);
  endfunction

  // STRIDE ENTRY UNDER THE TRAINING RULE
  class lap_stride_entry;
    bit valid;
    bit [ADDR_BITS-1:0] last;
    longint stride;
    int counter;

    // Results arrive in any order, so a request is judged by its whole strides from last. A merged
    // request may carry the step between two of its results (pair_step), which is never shorter
    // than the true stride.
    function void train(int instances, bit [ADDR_BITS-1:0] real_address, bit clear = 0,
                        bit has_step = 0, longint step = 0);
      longint delta;
      longint steps;
      bit whole;
      bit shorter;
      delta = longint'(real_address) - longint'(last);
      whole = stride != 0 && delta % stride == 0;
      steps = whole ? delta / stride : 0;
      shorter = has_step && step != stride && (step < 0 ? -step : step) <= (stride < 0 ? -stride : stride);
      if (!valid) begin
        valid = 1;
        last = real_address;
        stride = has_step ? step : 0;
        counter = 0;
      end else if (!shorter && ((stride == 0 && delta == 0) || (whole && steps >= 1 && steps <= 15))) begin
        if (clear) counter = 0;
        else if (counter < 15) counter++;
        last = real_address;
      end else if (!shorter && whole && steps >= -15 && steps <= 0) begin
        // A request behind last is normally older than the last instance trained. With a
        // clear counter or the clear flag it is a restart of the walk and becomes last.
        if (clear || counter == 0) begin
          counter = 0;
          last = real_address;
        end
      end else begin
        counter = 0;
        last = real_address;
        if (has_step) stride = step;
        else if (instances == 1 && delta >= -1024 && delta <= 1023) stride = delta;
        else stride = 0;
      end
    endfunction

    function bit confident(int threshold);
      return valid && counter >= threshold;
    endfunction

    function bit [ADDR_BITS-1:0] guess();
      return last + ADDR_BITS'(stride);
    endfunction
  endclass

  // STEP BETWEEN TWO RESULTS OF ONE REQUEST
  // Only two results in one 4 KiB page give a step, and only a step that fits the stride field.
  function automatic bit pair_step(bit [ADDR_BITS-1:0] older, bit [ADDR_BITS-1:0] newer, output longint step);
    step = longint'(newer[11:0]) - longint'(older[11:0]);
    return older[ADDR_BITS-1:12] == newer[ADDR_BITS-1:12] && step >= -1024 && step <= 1023;
  endfunction

  // STRIDED LOOP LOAD
  class lap_loop;
    bit [PC_BITS-1:0] pc;
    bit [ADDR_BITS-1:0] base;
    longint stride;
    int index;
    lap_stride_entry entry;

    function new(bit [PC_BITS-1:0] pc_value, bit [ADDR_BITS-1:0] base_value, longint stride_value);
      pc = pc_value;
      base = base_value;
      stride = stride_value;
      index = 0;
      entry = new();
    endfunction

    function bit [ADDR_BITS-1:0] address(int n);
      return base + ADDR_BITS'(longint'(n) * stride);
    endfunction

    function bit [ADDR_BITS-1:0] advance();
      advance = address(index);
      index++;
    endfunction
  endclass

  // ONE RENAMED LOAD INSTANCE
  class lap_load;
    int id;
    bit [ROB_BITS-1:0] rob;
    bit [PC_BITS-1:0] pc;
    bit [PRD_BITS-1:0] prd;
    bit [CKPT_BITS-1:0] ckpt;
    bit [ADDR_BITS-1:0] address;
    int rename_cycle;
    int lane;
    bit lost_bank;
    bit predict_off;
    int barred;                               // BAR_NONE, BAR_SURE or BAR_MAYBE

    bit launched;
    int launch_cycle;
    int launch_port;
    bit [ADDR_BITS-1:0] launch_address;
    bit launch_ignored;                       // killed load on el_* in the cycle after its kill

    bit agu_done;
    int agu_cycle;

    bit killed;
    int kill_cycle;
    kill_t kill_kind;

    bit flushed;
    int flush_cycle;
    bit decided;

    int expect_launch;
    bit exact_latency;

    function bit wrong();
      return launch_address != address;
    endfunction
  endclass

  // SCOREBOARD
  class lap_reference;
    int cycle;
    int errors;
    int error_prints;
    int next_id;

    lap_load active[$];
    int hold_cycle[$];                        // flushes and recoveries, for the held checkpoint
    bit hold_all[$];
    bit [CKPT_BITS-1:0] hold_ckpt[$];
    bit hold_recovery[$];
    lap_load by_rob[1 << ROB_BITS][$];
    bit [LAUNCH_PORTS-1:0] ready_log[8];
    int ready_logged;
    int arrivals[256][BANKS];
    bit [BANKS-1:0] banks_taken;
    bit [7:0] bank_row[BANKS];

    // reset state
    bit powered;
    bit in_reset;
    int reset_cycle;
    bit walking;
    int release_cycle;
    bit ready;
    int ready_cycle;

    // configuration as the core side sees it
    bit [3:0] control;
    int control_cycle;
    bit [3:0] threshold;

    // counters
    longint count[COUNTERS];
    longint releases_open;
    longint lookups_open;                     // lanes killed in their rename cycle
    longint train_slack_low;                  // results near a train_enable change
    longint train_slack_high;
    int agu_history[8];                       // AGU results taken in each recent cycle

    // launch bar
    bit bar_pending;
    bit bar_active;
    bit bar_unsure;                           // a case the rules leave open touched the bar
    int bar_from;                             // first RN cycle of an active bar
    bit [CKPT_BITS-1:0] bar_ckpt;
    int bars_set;
    int bars_activated;

    // statistics
    int loads;
    int launches;
    int wrong_launches;
    int ignored_launches;
    int flushes;
    int releases;
    int max_latency;

    function new();
      control = CONTROL_DEFAULT;
      threshold = THRESHOLD_DEFAULT;
      control_cycle = -1000;
      cycle = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $error("cycle %0d: %s", cycle, message);
      end
    endfunction

    function void clear_counts();
      foreach (count[i]) count[i] = 0;
      releases_open = 0;
      lookups_open = 0;
      train_slack_low = 0;
      train_slack_high = 0;
    endfunction

    // The core side switches train_enable a few cycles before the bench learns of the
    // write, so results of those cycles may fall on either side of the change.
    function void set_control(bit [3:0] value);
      if (value != control) control_cycle = cycle;
      if (value[3] != control[3]) begin
        longint recent = 0;
        for (int back = 0; back <= CONFIG_SETTLE; back++) recent += agu_history[(cycle - back + 8) % 8];
        if (value[3]) train_slack_high += recent;
        else train_slack_low += recent;
      end
      control = value;
    endfunction

    function void set_threshold(bit [3:0] value);
      threshold = value;
    endfunction

    function bit launch_disabled();
      return !control[1] && cycle > control_cycle + CONFIG_SETTLE;
    endfunction

    // CYCLE START
    function void begin_cycle(int t, bit core_reset, logic ren_ready, bit [LAUNCH_PORTS-1:0] el_ready);
      cycle = t;
      banks_taken = '0;
      agu_history[t % 8] = 0;
      for (int b = 0; b < BANKS; b++) arrivals[t % 256][b] = 0;

      if (core_reset) begin
        if (!in_reset) begin
          in_reset = 1;
          powered = 1;
          reset_cycle = t;
          discard_all();
        end
        walking = 0;
        ready = 0;
      end else if (in_reset) begin
        in_reset = 0;
        walking = 1;
        release_cycle = t;
        clear_counts();
      end

      if (in_reset && t >= reset_cycle + RESET_LAG && ren_ready !== 1'b0)
        fail($sformatf("ren_ready is %b during core reset", ren_ready));
      if (walking) begin
        if (ren_ready === 1'b1) begin
          if (t - release_cycle != READY_AFTER_RESET)
            fail($sformatf("ren_ready rose %0d cycles after the first cycle with rst_n high, expected %0d",
                           t - release_cycle, READY_AFTER_RESET));
          walking = 0;
          ready = 1;
          ready_cycle = t;
        end else if (ren_ready !== 1'b0) begin
          fail($sformatf("ren_ready is %b during the clear walk", ren_ready));
        end else if (t - release_cycle > READY_AFTER_RESET) begin
          fail($sformatf("ren_ready still low %0d cycles after reset ended", t - release_cycle));
          walking = 0;
          ready = 1;
          ready_cycle = t;
        end
      end else if (ready && ren_ready !== 1'b1) begin
        fail($sformatf("ren_ready is %b outside reset and the clear walk", ren_ready));
      end

      ready_log[t % 8] = el_ready;
      ready_logged++;
    endfunction

    function bit accepting();
      return powered && !in_reset && !walking;
    endfunction

    function void discard_all();
      bar_pending = 0;
      bar_active = 0;
      bar_unsure = 0;
      active.delete();
      hold_cycle.delete();
      hold_all.delete();
      hold_ckpt.delete();
      hold_recovery.delete();
      foreach (by_rob[i]) by_rob[i].delete();
    endfunction

    // RENAME, IN LANE ORDER
    function lap_load rename(int lane, bit [ROB_BITS-1:0] rob, bit [PC_BITS-1:0] pc,
                             bit [PRD_BITS-1:0] prd, bit [CKPT_BITS-1:0] ckpt,
                             bit [ADDR_BITS-1:0] address);
      lap_load load;
      int bank;
      load = new();
      load.id = next_id++;
      load.rob = rob;
      load.pc = pc;
      load.prd = prd;
      load.ckpt = ckpt;
      load.address = address;
      load.rename_cycle = cycle;
      load.lane = lane;
      load.predict_off = !control[0] && cycle > control_cycle + CONFIG_SETTLE;
      loads++;

      // the lowest lane takes the bank and lanes on its row share the read
      bank = stride_bank(pc);
      if (!banks_taken[bank]) begin
        banks_taken[bank] = 1;
        bank_row[bank] = pc_hash(pc) >> 2;
      end else if (bank_row[bank] != 8'(pc_hash(pc) >> 2)) begin
        load.lost_bank = 1;
      end
      if (load.lost_bank) count[COUNT_BANK_DROPS]++;
      else count[COUNT_LOOKUPS]++;

      // the load is at RN in the next cycle; another checkpoint there ends an active bar
      if (bar_active && cycle + 1 >= bar_from) begin
        if (ckpt == bar_ckpt) begin
          load.barred = bar_unsure ? BAR_MAYBE : BAR_SURE;
        end else begin
          bar_active = 0;
          bar_unsure = 0;
        end
      end

      for (int i = 0; i < by_rob[rob].size(); i++) begin
        if (!by_rob[rob][i].killed && !by_rob[rob][i].agu_done)
          fail($sformatf("bench: ROB %03h renamed again before the AGU result of its load", rob));
      end
      while (by_rob[rob].size() > 0 && by_rob[rob][0].rename_cycle < cycle - 64)
        void'(by_rob[rob].pop_front());
      by_rob[rob].push_back(load);
      active.push_back(load);
      return load;
    endfunction

    // CORE RECOVERY
    function void recovery(bit all, bit [CKPT_BITS-1:0] ckpt);
      if (!accepting()) return;
      if (bar_pending || bar_active) begin
        if (all || (ckpt_at_or_younger(bar_ckpt, ckpt) && ckpt != bar_ckpt)) begin
          bar_pending = 0;
          bar_active = 0;
          bar_unsure = 0;
        end else if (ckpt == bar_ckpt) begin
          // loads on ren_* in this cycle reach RN when the bar acts
          foreach (active[i])
            if (active[i].rename_cycle == cycle && active[i].ckpt != ckpt) bar_unsure = 1;
          if (!bar_active) bar_from = cycle + 1;
          bar_pending = 0;
          bar_active = 1;
          bars_activated++;
        end
      end
      hold(1, all, ckpt);
      kill(KILL_RECOVERY, all, ckpt);
    endfunction

    // AGU RESULT
    function void agu(bit [ROB_BITS-1:0] rob, bit [ADDR_BITS-1:0] address);
      lap_load load;
      if (!accepting()) return;
      count[COUNT_VALIDATIONS]++;
      agu_history[cycle % 8]++;
      if (control[3]) count[COUNT_TRAIN_REQUESTS]++;   // queued, merged or dropped
      for (int i = by_rob[rob].size() - 1; i >= 0; i--) begin
        if (!by_rob[rob][i].agu_done) begin
          load = by_rob[rob][i];
          break;
        end
      end
      if (load == null) begin
        fail($sformatf("bench: AGU result for ROB %03h, which has no load waiting for it", rob));
        return;
      end
      if (load.killed && load.kill_cycle < cycle)
        fail($sformatf("bench: AGU result for killed ROB %03h", rob));
      if (cycle <= load.rename_cycle)
        fail($sformatf("bench: AGU result for ROB %03h in its rename cycle", rob));
      if (address != load.address)
        fail($sformatf("bench: AGU address for ROB %03h differs from the load's", rob));
      load.agu_done = 1;
      load.agu_cycle = cycle;
      if (load.launched && !load.launch_ignored && !load.killed)
        arrivals[cycle % 256][tracker_bank(rob)]++;
    endfunction

    // EARLY LAUNCH
    function lap_load launch(int port, bit [ROB_BITS-1:0] rob, bit [PRD_BITS-1:0] prd,
                             bit [ADDR_BITS-1:0] address);
      lap_load load;
      lap_load early;
      int latency;
      if (!powered) return null;
      count[COUNT_LAUNCHES]++;
      if (in_reset) begin
        if (cycle >= reset_cycle + RESET_LAG)
          fail($sformatf("launch on port %0d during core reset", port));
        return null;
      end
      if (walking) begin
        fail($sformatf("launch on port %0d during the clear walk", port));
        return null;
      end
      if (ready_logged > 2 && !ready_log[(cycle - 2) % 8][port])
        fail($sformatf("launch of ROB %03h on port %0d, but el_ready[%0d] was low in cycle %0d",
                       rob, port, port, cycle - 2));
      if (launch_disabled())
        fail($sformatf("launch of ROB %03h while CONTROL.launch_enable is clear", rob));

      for (int i = by_rob[rob].size() - 1; i >= 0; i--) begin
        lap_load candidate = by_rob[rob][i];
        if (candidate.launched) continue;
        if (early == null) early = candidate;
        if (cycle - candidate.rename_cycle < LATENCY) continue;
        if (candidate.killed && cycle > candidate.kill_cycle + KILL_WINDOW) continue;
        load = candidate;
        break;
      end
      if (load == null) begin
        if (early == null)
          fail($sformatf("launch on port %0d of ROB %03h, which has no unlaunched load", port, rob));
        else if (early.killed && cycle > early.kill_cycle + KILL_WINDOW)
          fail($sformatf("launch on port %0d of ROB %03h, killed by the %s in cycle %0d",
                         port, rob, early.kill_kind == KILL_FLUSH ? "flush" : "recovery",
                         early.kill_cycle));
        else
          fail($sformatf("launch on port %0d of ROB %03h only %0d cycles after its rename",
                         port, rob, cycle - early.rename_cycle));
        return null;
      end

      launches++;
      load.launched = 1;
      load.launch_cycle = cycle;
      load.launch_port = port;
      load.launch_address = address;
      latency = cycle - load.rename_cycle;
      if (latency > max_latency) max_latency = latency;
      if (load.killed && cycle > load.kill_cycle) begin
        load.launch_ignored = 1;
        ignored_launches++;
        return load;
      end

      if (prd != load.prd)
        fail($sformatf("launch of ROB %03h carries prd %03h, renamed with %03h", rob, prd, load.prd));
      if (load.lost_bank)
        fail($sformatf("launch of ROB %03h, which lost its stride bank in lane %0d", rob, load.lane));
      if (load.predict_off)
        fail($sformatf("launch of ROB %03h, renamed while CONTROL.predict_enable was clear", rob));
      if (load.exact_latency && latency != LATENCY)
        fail($sformatf("launch of ROB %03h %0d cycles after rename, expected %0d", rob, latency, LATENCY));
      if (load.agu_done) begin
        if (cycle > load.agu_cycle + SEEN_LIMIT)
          fail($sformatf("launch of ROB %03h in cycle %0d, its AGU result was in cycle %0d",
                         rob, cycle, load.agu_cycle));
        else
          arrivals[load.agu_cycle % 256][tracker_bank(rob)]++;
      end
      if (load.wrong()) wrong_launches++;
      if (load.expect_launch == EXPECT_NONE)
        fail($sformatf("launch of ROB %03h, which the specification says cannot launch", rob));
      if (load.barred == BAR_SURE)
        fail($sformatf("launch of ROB %03h, renamed under the launch bar on checkpoint %02h", rob, load.ckpt));
      if ((load.expect_launch == EXPECT_RIGHT || load.expect_launch == EXPECT_RIGHT_IF) && load.wrong())
        fail($sformatf("trained load ROB %03h launched address %010h, expected %010h",
                       rob, address, load.address));
      return load;
    endfunction

    // BOTH PORTS IN ONE CYCLE: PORT 0 CARRIES THE OLDER LOAD
    function void launch_order(bit [ROB_BITS-1:0] rob_0, bit [ROB_BITS-1:0] rob_1);
      if (!accepting()) return;
      if (!rob_older(rob_0, rob_1))
        fail($sformatf("launches of ROB %03h on port 0 and %03h on port 1, port 0 must carry the older", rob_0, rob_1));
    endfunction

    // FLUSH FROM THE BLOCK
    function void flush(bit [CKPT_BITS-1:0] ckpt, bit [ROB_BITS-1:0] rob);
      lap_load load;
      bit right;
      bit overflow;
      if (!powered) return;
      count[COUNT_FLUSHES]++;
      if (in_reset) begin
        if (cycle >= reset_cycle + RESET_LAG) fail("flush during core reset");
        return;
      end
      if (walking) begin
        fail("flush during the clear walk");
        return;
      end
      flushes++;

      for (int i = by_rob[rob].size() - 1; i >= 0; i--) begin
        lap_load candidate = by_rob[rob][i];
        if (candidate.launched && !candidate.launch_ignored && candidate.agu_done && !candidate.flushed) begin
          load = candidate;
          break;
        end
      end

      if (load == null) begin
        fail($sformatf("flush to checkpoint %02h for ROB %03h, which has no validated launch", ckpt, rob));
      end else begin
        if (ckpt != load.ckpt)
          fail($sformatf("flush for ROB %03h to checkpoint %02h, the load's checkpoint is %02h",
                         rob, ckpt, load.ckpt));
        if (cycle <= load.agu_cycle)
          fail($sformatf("flush for ROB %03h before its AGU result", rob));
        if (cycle != load.agu_cycle + FLUSH_CYCLE)
          fail($sformatf("flush for ROB %03h in cycle %0d, its AGU result was in cycle %0d, expected the flush in cycle %0d",
                         rob, cycle, load.agu_cycle, load.agu_cycle + FLUSH_CYCLE));
        if (!load.wrong() && !overflow_possible(load))
          fail($sformatf("flush for ROB %03h whose launch was right and whose validation queue was not full", rob));
        if (load.killed && load.kill_kind == KILL_RECOVERY && cycle > load.kill_cycle + KILL_WINDOW)
          fail($sformatf("flush for ROB %03h, killed by the recovery in cycle %0d", rob, load.kill_cycle));
        if (load.killed && load.kill_kind == KILL_FLUSH)
          fail($sformatf("flush for ROB %03h, already covered by the flush in cycle %0d", rob, load.kill_cycle));
        load.flushed = 1;
        load.flush_cycle = cycle;
      end

      // held checkpoint: no flush at or younger than a recent flush or recovery
      for (int i = 0; i < hold_cycle.size(); i++) begin
        int first = hold_cycle[i] + (hold_recovery[i] ? 2 : 1);
        if (cycle >= first && cycle <= hold_cycle[i] + HOLD_CYCLES &&
            (hold_all[i] || ckpt_at_or_younger(ckpt, hold_ckpt[i])))
          fail($sformatf("flush to checkpoint %02h in cycle %0d, inside the hold of the %s to %02h in cycle %0d",
                         ckpt, cycle, hold_recovery[i] ? "recovery" : "flush", hold_ckpt[i], hold_cycle[i]));
      end
      // A right launch is flushed only from a full validation queue, which sets a bar. A wrong
      // one that met a full queue may set one too, and a mismatch flush at or older than the
      // barred checkpoint is not named by the bar rules.
      // Both flags are worked out under the null test, because Verilator evaluates the whole condition.
      right = 0;
      overflow = 0;
      if (load != null) begin
        right = !load.wrong();
        overflow = overflow_possible(load);
      end
      if (right) begin
        bar_pending = 1;
        bar_active = 0;
        bar_unsure = 0;
        bar_ckpt = ckpt;
        bars_set++;
      end else if (overflow) begin
        bar_pending = 1;
        bar_active = 0;
        bar_unsure = 1;
        bar_ckpt = ckpt;
      end else if ((bar_pending || bar_active) && ckpt_at_or_younger(bar_ckpt, ckpt)) begin
        bar_unsure = 1;
      end
      hold(0, 0, ckpt);
      kill(KILL_FLUSH, 0, ckpt);
    endfunction

    function void hold(bit recovery, bit all, bit [CKPT_BITS-1:0] ckpt);
      while (hold_cycle.size() > 0 && hold_cycle[0] < cycle - HOLD_CYCLES) begin
        void'(hold_cycle.pop_front());
        void'(hold_all.pop_front());
        void'(hold_ckpt.pop_front());
        void'(hold_recovery.pop_front());
      end
      hold_cycle.push_back(cycle);
      hold_all.push_back(all);
      hold_ckpt.push_back(ckpt);
      hold_recovery.push_back(recovery);
    endfunction

    // KILL BY RECOVERY OR FLUSH
    function void kill(kill_t kind, bit all, bit [CKPT_BITS-1:0] ckpt);
      foreach (active[i]) begin
        lap_load load = active[i];
        if (load.killed || load.rename_cycle > cycle) continue;
        if (!all && !ckpt_at_or_younger(load.ckpt, ckpt)) continue;
        load.killed = 1;
        load.kill_cycle = cycle;
        load.kill_kind = kind;
        if (load.rename_cycle == cycle) lookups_open++;
        if (load.launched && !load.launch_ignored && load.agu_done && !load.decided) begin
          if (!load.wrong() && !load.flushed) releases_open++;
          load.decided = 1;
        end
      end
    endfunction

    // VALIDATION QUEUE OVERFLOW BOUND
    // Arrivals are counted before service with a two-entry queue, which over-estimates the
    // occupancy, so a right launch may be flushed only where the real queue could be full.
    function bit overflow_possible(lap_load load);
      int occupancy;
      int bank;
      bank = tracker_bank(load.rob);
      occupancy = 0;
      for (int c = load.agu_cycle - 24; c <= load.agu_cycle; c++) begin
        if (c < 0) continue;
        occupancy += arrivals[c % 256][bank];
        if (c == load.agu_cycle && occupancy > VALIDATION_QUEUE_DEPTH) return 1;
        if (occupancy > VALIDATION_QUEUE_DEPTH) occupancy = VALIDATION_QUEUE_DEPTH;
        if (occupancy > 0) occupancy--;
      end
      return 0;
    endfunction

    // CYCLE END
    function void end_cycle();
      lap_load keep[$];
      foreach (active[i]) begin
        lap_load load = active[i];
        if (load.killed) begin
          if (cycle < load.kill_cycle + 2) keep.push_back(load);
          continue;
        end

        if (load.launched && !load.launch_ignored && load.agu_done && !load.decided) begin
          if (load.flushed) begin
            load.decided = 1;
          end else if (cycle >= load.agu_cycle + FLUSH_DEADLINE) begin
            if (load.wrong())
              fail($sformatf("wrong launch of ROB %03h (checkpoint %02h, address %010h, real %010h, AGU cycle %0d) got no flush",
                             load.rob, load.ckpt, load.launch_address, load.address, load.agu_cycle));
            else begin
              count[COUNT_RELEASES]++;
              releases++;
            end
            load.decided = 1;
          end
        end

        if ((load.expect_launch == EXPECT_RIGHT || load.expect_launch == EXPECT_ANY) && !load.launched) begin
          if (load.exact_latency && cycle >= load.rename_cycle + LATENCY) begin
            fail($sformatf("trained load ROB %03h (pc %010h) did not launch %0d cycles after rename",
                           load.rob, load.pc, LATENCY));
            load.expect_launch = EXPECT_FREE;
          end else if (load.agu_done && cycle >= load.agu_cycle + SEEN_LIMIT) begin
            fail($sformatf("trained load ROB %03h (pc %010h) never launched", load.rob, load.pc));
            load.expect_launch = EXPECT_FREE;
          end
        end

        if (load.agu_done && (load.decided || !load.launched) && cycle >= load.agu_cycle + FLUSH_DEADLINE)
          continue;
        keep.push_back(load);
      end
      active = keep;
    endfunction

    // OWED WORK STILL OPEN
    function int open_loads();
      return active.size();
    endfunction

    // EXPECTED COUNTER RANGE
    function void counter_range(int index, output longint low, output longint high);
      low = count[index];
      high = count[index];
      case (index)
        COUNT_LOOKUPS: low = count[COUNT_LOOKUPS] - lookups_open;
        COUNT_BANK_DROPS: low = count[COUNT_BANK_DROPS] - lookups_open;
        COUNT_PREDICTIONS: begin
          low = count[COUNT_LAUNCHES];
          high = count[COUNT_LOOKUPS] - count[COUNT_BANK_DROPS];
        end
        COUNT_QUEUE_DROPS: begin
          low = 0;
          high = count[COUNT_LOOKUPS];
        end
        COUNT_RELEASES: high = count[COUNT_RELEASES] + releases_open;
        COUNT_TRAIN_REQUESTS: begin
          low = count[COUNT_TRAIN_REQUESTS] - train_slack_low;
          high = count[COUNT_TRAIN_REQUESTS] + train_slack_high;
        end
        // dropped instances, and flushing mismatches that found the reserved slot taken
        COUNT_TRAIN_DROPS: begin
          low = 0;
          high = count[COUNT_TRAIN_REQUESTS] + train_slack_high + count[COUNT_FLUSHES];
        end
        default: ;
      endcase
    endfunction

    function void summary();
      $display("model: %0d loads, %0d launches (%0d wrong, %0d ignored after a kill), %0d flushes, %0d releases, longest latency %0d",
               loads, launches, wrong_launches, ignored_launches, flushes, releases, max_latency);
      if (bars_set > 0) $display("model: %0d launch bars set, %0d made active", bars_set, bars_activated);
    endfunction
  endclass

endpackage
