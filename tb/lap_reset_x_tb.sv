// Four-state run that holds every control output of the block known after each reset.
`timescale 1ns/1ps

module lap_reset_x_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.625;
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
  logic [151:0] ren_pc;
  logic [35:0]  ren_prd;
  logic [35:0]  ren_rob;
  logic [19:0]  ren_ckpt;
  logic         ren_recover_valid = 1'b0;
  logic         ren_recover_all = 1'b0;
  logic [4:0]   ren_recover_ckpt;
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
  logic [26:0]  agu_rob;
  logic [119:0] agu_addr;
  logic [113:0] agu_pc;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  lap dut (.*);

  // UNKNOWN OUTPUTS
  // Payloads are judged only while their valid is high, and control outputs in every cycle
  // from the end of the first reset on.
  bit checking = 1'b0;
  int cycles_checked = 0;
  int faults = 0;
  int renames = 0;
  int launches = 0;
  int flushes = 0;
  int responses = 0;

  task automatic fault(input string what);
    faults++;
    if (faults <= 20) $display("X-FAULT at %0.3f ns: %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      renames += (ren_valid != 0 && ren_ready === 1'b1);
      launches += $countones(el_valid === 2'bxx ? 2'b00 : el_valid);
      flushes += (flush_valid === 1'b1);
      if ($isunknown(ren_ready)) fault("ren_ready");
      if ($isunknown(el_valid)) fault("el_valid");
      if ($isunknown(flush_valid)) fault("flush_valid");
      if ($isunknown({axi_awready, axi_wready, axi_arready})) fault("axi ready");
      if ($isunknown({axi_bvalid, axi_rvalid})) fault("axi valid");
      if ($isunknown({axi_bresp, axi_rresp})) fault("axi response");
      if ($isunknown(scan_out)) fault("scan_out");
      for (int port = 0; port < 2; port++) begin
        if (el_valid[port] === 1'b1 && $isunknown({el_addr[port*40 +: 40], el_prd[port*9 +: 9], el_rob[port*9 +: 9]}))
          fault($sformatf("el payload of port %0d", port));
      end
      if (flush_valid === 1'b1 && $isunknown({flush_ckpt, flush_rob})) fault("flush payload");
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) fault("axi_rdata");
    end
  end

  // STIMULUS
  // Payload inputs are unknown whenever their valid is low.
  task automatic idle_core();
    ren_valid = '0;
    ren_pc = 'x;
    ren_prd = 'x;
    ren_rob = 'x;
    ren_ckpt = 'x;
    ren_recover_ckpt = 'x;
    agu_valid = '0;
    agu_rob = 'x;
    agu_addr = 'x;
    agu_pc = 'x;
  endtask

  task automatic idle_axi();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;
  endtask

  task automatic wait_for(const ref logic signal, input int limit, input string what);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);
      if (signal === 1'b1) return;
    end
    fault($sformatf("%s not seen within %0d cycles", what, limit));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    fork
      begin
        wait_for(axi_awready, 40, "axi_awready");
        @(posedge cfg_clk);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      begin
        wait_for(axi_wready, 40, "axi_wready");
        @(posedge cfg_clk);
        @(negedge clk);
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
    join
    wait_for(axi_bvalid, 40, "axi_bvalid");
    responses++;
    @(posedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    wait_for(axi_arready, 40, "axi_arready");
    @(posedge cfg_clk);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    wait_for(axi_rvalid, 40, "axi_rvalid");
    responses++;
    @(posedge cfg_clk);
  endtask

  // Two loads a cycle from two strided PCs, which leaves bank slots for training. AGU results
  // follow about six cycles later, and one in 32 breaks the stride to raise a flush.
  task automatic traffic(input int cycles, inout int rob);
    logic [8:0] pending [$];
    for (int cycle = 0; cycle < cycles + 6; cycle++) begin
      @(negedge clk);
      idle_core();
      if (cycle < cycles && ren_ready === 1'b1) begin
        ren_valid = 4'h3;
        for (int lane = 0; lane < 2; lane++) begin
          ren_pc[lane*38 +: 38] = 38'h100 + lane;
          ren_prd[lane*9 +: 9] = 9'(rob + lane);
          ren_rob[lane*9 +: 9] = 9'(rob + lane);
          ren_ckpt[lane*5 +: 5] = 5'd0;
          pending.push_back(9'(rob + lane));
        end
        rob += 2;
      end
      for (int port = 0; port < 3 && pending.size() > 12; port++) begin
        logic [8:0] id = pending.pop_front();
        agu_valid[port] = 1'b1;
        agu_rob[port*9 +: 9] = id;
        agu_pc[port*38 +: 38] = 38'h100 + id[0];
        agu_addr[port*40 +: 40] = 40'h1000 + 40'(id) * 8 + (id[4:0] == 5'd9 ? 40'h40 : 40'h0);
      end
    end
    idle_core();
  endtask

  initial begin
    automatic int rob = 0;
    idle_core();
    idle_axi();

    // BOTH RESETS
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    wait_for(ren_ready, 300, "ren_ready after the table walk");
    axi_write(12'h004, 32'hF);
    axi_read(12'h000);
    axi_read(12'h00C);
    traffic(150, rob);

    // CONFIGURATION RESET ALONE, IN TRAFFIC
    fork
      traffic(20, rob);
      begin
        repeat (6) @(negedge clk);
        cfg_rst_n = 1'b0;
        repeat (8) @(negedge clk);
        cfg_rst_n = 1'b1;
      end
    join
    axi_read(12'h004);

    // CORE RESET ALONE, IN TRAFFIC
    fork
      traffic(20, rob);
      begin
        repeat (6) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_for(ren_ready, 300, "ren_ready after the core reset");
    traffic(20, rob);
    axi_read(12'h00C);
    repeat (20) @(negedge clk);

    $display("RESET_X cycles %0d renames %0d launches %0d flushes %0d axi_responses %0d",
             cycles_checked, renames, launches, flushes, responses);
    if (faults == 0) $display("RESET_X PASS %0d cycles checked", cycles_checked);
    else $error("RESET_X FAIL %0d unknown outputs in %0d cycles", faults, cycles_checked);
    $finish;
  end

endmodule
