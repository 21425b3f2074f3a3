// Load-address predictor and register-file prefetch block.
module lap #(
  parameter int LAUNCH_QUEUE_DEPTH = 8
) (
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // RENAME
  input  logic [3:0]   ren_valid,
  input  logic [151:0] ren_pc,             // 4 x PC[39:2]
  input  logic [35:0]  ren_prd,            // 4 x 9
  input  logic [35:0]  ren_rob,            // 4 x 9
  input  logic [19:0]  ren_ckpt,           // 4 x 5
  input  logic         ren_recover_valid,
  input  logic         ren_recover_all,
  input  logic [4:0]   ren_recover_ckpt,
  output logic         ren_ready,

  // FLUSH
  output logic         flush_valid,
  output logic [4:0]   flush_ckpt,
  output logic [8:0]   flush_rob,

  // EARLY LAUNCH
  output logic [1:0]   el_valid,
  output logic [79:0]  el_addr,            // 2 x 40
  output logic [17:0]  el_prd,             // 2 x 9
  output logic [17:0]  el_rob,             // 2 x 9
  input  logic [1:0]   el_ready,

  // AGU VALIDATION
  input  logic [2:0]   agu_valid,
  input  logic [26:0]  agu_rob,            // 3 x 9
  input  logic [119:0] agu_addr,           // 3 x 40
  input  logic [113:0] agu_pc,             // 3 x PC[39:2]

  // CONFIGURATION, AXI4-LITE ON CFG_CLK
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  import lap_pkg::*;

  // INTERNAL SIGNALS
  logic reset;
  logic init_active;
  logic [7:0] init_row;
  logic kill_valid;
  logic kill_all;
  logic [CKPT_BITS-1:0] kill_ckpt;

  logic [LANES-1:0] rn_valid;
  logic [LANES*2-1:0] rn_bank;
  logic [LANES*8-1:0] rn_row;
  logic [LANES*TAG_BITS-1:0] rn_tag;
  logic [LANES*PC_LOW_BITS-1:0] rn_pc_low;
  logic [LANES*PRD_BITS-1:0] rn_prd;
  logic [LANES*ROB_BITS-1:0] rn_rob;
  logic [LANES*CKPT_BITS-1:0] rn_ckpt;
  logic [LANES-1:0] rn_barred;
  logic flush_overflow;
  logic [LANES-1:0] rn_rob_valid;

  logic train_valid;
  logic [1:0] train_bank;
  logic [7:0] train_row;
  logic [TAG_BITS-1:0] train_tag;
  logic [PC_LOW_BITS-1:0] train_pc_low;
  logic [ADDR_BITS-1:0] train_address;
  logic [1:0] train_count;
  logic train_clear;
  logic train_step_valid;
  logic [STRIDE_BITS-1:0] train_step;
  logic train_accept;
  logic [AGU_PORTS-1:0] spec_agu_valid;
  logic [AGU_PORTS*KEY_BITS-1:0] spec_agu_key;
  logic [AGU_PORTS*ROB_BITS-1:0] spec_agu_rob;
  logic [AGU_PORTS*ADDR_BITS-1:0] spec_agu_address;

  logic [LANES-1:0] ca_valid;
  logic [LANES-1:0] ca_confident;
  logic [LANES*PRD_BITS-1:0] ca_prd;
  logic [LANES*ROB_BITS-1:0] ca_rob;
  logic [LANES*CKPT_BITS-1:0] ca_ckpt;
  logic [LANES*ADDR_BITS-1:0] ca_base;
  logic [LANES*ADDR_BITS-1:0] ca_guess;
  logic [LANES*2-1:0] ca_context_bank;
  logic [LANES*8-1:0] ca_context_row;
  logic [LANES*TAG_BITS-1:0] ca_context_tag;
  logic [LANES-1:0] ca_spec_live;
  logic [LANES-1:0] ca_spec_newest;
  logic [LANES*4-1:0] ca_spec_entry;
  logic [LANES*2-1:0] ca_spec_epoch;
  logic [LANES*STRIDE_BITS-1:0] ca_stride;
  logic ca_train_valid;
  logic [1:0] ca_train_bank;
  logic [7:0] ca_train_row;
  logic [TAG_BITS-1:0] ca_train_tag;
  logic [DELTA_BITS-1:0] ca_train_delta;
  logic ca_train_fits;

  logic [LANES-1:0] pred_valid;
  logic [LANES*ADDR_BITS-1:0] pred_addr;
  logic [LANES*PRD_BITS-1:0] pred_prd;
  logic [LANES*ROB_BITS-1:0] pred_rob;
  logic [LANES*CKPT_BITS-1:0] pred_ckpt;
  logic [LANES-1:0] pred_redirect;
  logic [LANES-1:0] pred_spec_live;
  logic [LANES-1:0] pred_spec_newest;
  logic [LANES*4-1:0] pred_spec_entry;
  logic [LANES*2-1:0] pred_spec_epoch;
  logic [LANES-1:0] pred_stale;

  logic [255:0] seen;
  logic [AGU_PORTS-1:0] a1_valid;
  logic [AGU_PORTS*ROB_BITS-1:0] a1_rob;
  logic [BANKS-1:0] bank_full;
  logic [1:0] track_valid;
  logic [17:0] track_rob;
  logic [9:0] track_ckpt;
  logic [79:0] track_addr;
  logic [1:0] pick_valid;
  logic [3:0] pick_bank;
  logic [5:0] a1_pick_hit;
  logic train_flush_valid;
  logic [PC_BITS-1:0] train_flush_pc;
  logic [ADDR_BITS-1:0] train_flush_addr;

  logic predict_enable;
  logic launch_enable;
  logic context_enable;
  logic train_enable;
  logic [COUNTER_BITS-1:0] threshold;

  logic [2:0] lookup_count;
  logic [2:0] bank_drop_count;
  logic [2:0] prediction_count;
  logic [2:0] count_queue_drops;
  logic [1:0] count_launches;
  logic [1:0] count_validations;
  logic [1:0] count_releases;
  logic count_flushes;
  logic [2:0] train_request_count;
  logic [2:0] train_drop_count;

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  // RENAME
  lap_rename u_rename (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ren_valid        (ren_valid),
    .ren_pc           (ren_pc),
    .ren_prd          (ren_prd),
    .ren_rob          (ren_rob),
    .ren_ckpt         (ren_ckpt),
    .ren_recover_valid(ren_recover_valid),
    .ren_recover_all  (ren_recover_all),
    .ren_recover_ckpt (ren_recover_ckpt),
    .ren_ready        (ren_ready),
    .flush_valid      (flush_valid),
    .flush_ckpt       (flush_ckpt),
    .flush_overflow   (flush_overflow),
    .reset            (reset),
    .init_active      (init_active),
    .init_row         (init_row),
    .kill_valid       (kill_valid),
    .kill_all         (kill_all),
    .kill_ckpt        (kill_ckpt),
    .rn_valid         (rn_valid),
    .rn_bank          (rn_bank),
    .rn_row           (rn_row),
    .rn_tag           (rn_tag),
    .rn_pc_low        (rn_pc_low),
    .rn_prd           (rn_prd),
    .rn_rob           (rn_rob),
    .rn_ckpt          (rn_ckpt),
    .rn_barred        (rn_barred),
    .rn_rob_valid     (rn_rob_valid)
  );

  // STRIDE TABLE
  lap_stride u_stride (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .init_row           (init_row),
    .kill_valid         (kill_valid),
    .kill_all           (kill_all),
    .kill_ckpt          (kill_ckpt),
    .predict_enable     (predict_enable),
    .threshold          (threshold),
    .rn_valid           (rn_valid),
    .rn_bank            (rn_bank),
    .rn_row             (rn_row),
    .rn_tag             (rn_tag),
    .rn_pc_low          (rn_pc_low),
    .rn_prd             (rn_prd),
    .rn_rob             (rn_rob),
    .rn_ckpt            (rn_ckpt),
    .rn_barred          (rn_barred),
    .train_valid        (train_valid),
    .train_bank         (train_bank),
    .train_row          (train_row),
    .train_tag          (train_tag),
    .train_pc_low       (train_pc_low),
    .train_address      (train_address),
    .train_count        (train_count),
    .train_clear        (train_clear),
    .train_step_valid   (train_step_valid),
    .train_step         (train_step),
    .train_accept       (train_accept),
    .spec_agu_valid     (spec_agu_valid),
    .spec_agu_key       (spec_agu_key),
    .spec_agu_rob       (spec_agu_rob),
    .spec_agu_address   (spec_agu_address),
    .ca_valid           (ca_valid),
    .ca_confident       (ca_confident),
    .ca_prd             (ca_prd),
    .ca_rob             (ca_rob),
    .ca_ckpt            (ca_ckpt),
    .ca_base            (ca_base),
    .ca_guess           (ca_guess),
    .ca_context_bank    (ca_context_bank),
    .ca_context_row     (ca_context_row),
    .ca_context_tag     (ca_context_tag),
    .ca_spec_live       (ca_spec_live),
    .ca_spec_newest     (ca_spec_newest),
    .ca_spec_entry      (ca_spec_entry),
    .ca_spec_epoch      (ca_spec_epoch),
    .ca_stride          (ca_stride),
    .eq_valid           (pred_valid),
    .eq_redirect        (pred_redirect),
    .eq_spec_live       (pred_spec_live),
    .eq_spec_newest     (pred_spec_newest),
    .eq_spec_entry      (pred_spec_entry),
    .eq_spec_epoch      (pred_spec_epoch),
    .eq_addr            (pred_addr),
    .eq_stale           (pred_stale),
    .ca_train_valid     (ca_train_valid),
    .ca_train_bank      (ca_train_bank),
    .ca_train_row       (ca_train_row),
    .ca_train_tag       (ca_train_tag),
    .ca_train_delta     (ca_train_delta),
    .ca_train_fits      (ca_train_fits),
    .lookup_count       (lookup_count),
    .bank_drop_count    (bank_drop_count)
  );

  // CONTEXT TABLE
  lap_context u_context (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .init_active       (init_active),
    .init_row          (init_row),
    .kill_valid        (kill_valid),
    .kill_all          (kill_all),
    .kill_ckpt         (kill_ckpt),
    .context_enable    (context_enable),
    .threshold         (threshold),
    .ca_valid          (ca_valid),
    .ca_confident      (ca_confident),
    .ca_prd            (ca_prd),
    .ca_rob            (ca_rob),
    .ca_ckpt           (ca_ckpt),
    .ca_base           (ca_base),
    .ca_guess          (ca_guess),
    .ca_context_bank   (ca_context_bank),
    .ca_context_row    (ca_context_row),
    .ca_context_tag    (ca_context_tag),
    .ca_spec_live      (ca_spec_live),
    .ca_spec_newest    (ca_spec_newest),
    .ca_spec_entry     (ca_spec_entry),
    .ca_spec_epoch     (ca_spec_epoch),
    .ca_stride         (ca_stride),
    .ca_train_valid    (ca_train_valid),
    .ca_train_bank     (ca_train_bank),
    .ca_train_row      (ca_train_row),
    .ca_train_tag      (ca_train_tag),
    .ca_train_delta    (ca_train_delta),
    .ca_train_fits     (ca_train_fits),
    .pred_valid        (pred_valid),
    .pred_addr         (pred_addr),
    .pred_prd          (pred_prd),
    .pred_rob          (pred_rob),
    .pred_ckpt         (pred_ckpt),
    .pred_redirect     (pred_redirect),
    .pred_spec_live    (pred_spec_live),
    .pred_spec_newest  (pred_spec_newest),
    .pred_spec_entry   (pred_spec_entry),
    .pred_spec_epoch   (pred_spec_epoch),
    .prediction_count  (prediction_count)
  );

  // TRAINING
  lap_train u_train (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .init_active         (init_active),
    .train_enable        (train_enable),
    .agu_valid           (agu_valid),
    .agu_rob             (agu_rob),
    .agu_addr            (agu_addr),
    .agu_pc              (agu_pc),
    .mismatch_valid      (train_flush_valid),
    .mismatch_pc         (train_flush_pc),
    .mismatch_address    (train_flush_addr),
    .train_valid         (train_valid),
    .train_bank          (train_bank),
    .train_row           (train_row),
    .train_tag           (train_tag),
    .train_pc_low        (train_pc_low),
    .train_address       (train_address),
    .train_count         (train_count),
    .train_clear         (train_clear),
    .train_step_valid    (train_step_valid),
    .train_step          (train_step),
    .train_accept        (train_accept),
    .spec_agu_valid      (spec_agu_valid),
    .spec_agu_key        (spec_agu_key),
    .spec_agu_rob        (spec_agu_rob),
    .spec_agu_address    (spec_agu_address),
    .train_request_count (train_request_count),
    .train_drop_count    (train_drop_count)
  );

  // EARLY-LAUNCH QUEUE AND ARBITER
  lap_launch_queue #(
    .LAUNCH_QUEUE_DEPTH(LAUNCH_QUEUE_DEPTH)
  ) u_launch_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .launch_enable     (launch_enable),
    .eq_valid          (pred_valid),
    .eq_addr           (pred_addr),
    .eq_prd            (pred_prd),
    .eq_rob            (pred_rob),
    .eq_ckpt           (pred_ckpt),
    .eq_stale          (pred_stale),
    .kill_valid        (kill_valid),
    .kill_all          (kill_all),
    .kill_ckpt         (kill_ckpt),
    .seen              (seen),
    .a1_valid          (a1_valid),
    .a1_rob            (a1_rob),
    .bank_full         (bank_full),
    .el_ready          (el_ready),
    .el_valid          (el_valid),
    .el_addr           (el_addr),
    .el_prd            (el_prd),
    .el_rob            (el_rob),
    .track_valid       (track_valid),
    .track_rob         (track_rob),
    .track_ckpt        (track_ckpt),
    .track_addr        (track_addr),
    .pick_valid        (pick_valid),
    .pick_bank         (pick_bank),
    .a1_pick_hit       (a1_pick_hit),
    .count_queue_drops (count_queue_drops),
    .count_launches    (count_launches)
  );

  // IN-FLIGHT TRACKER
  lap_tracker u_tracker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .walk_active       (init_active),
    .agu_valid         (agu_valid),
    .agu_rob           (agu_rob),
    .agu_addr          (agu_addr),
    .agu_pc            (agu_pc),
    .rn_valid          (rn_rob_valid),
    .rn_rob            (rn_rob),
    .kill_valid        (kill_valid),
    .kill_all          (kill_all),
    .kill_ckpt         (kill_ckpt),
    .track_valid       (track_valid),
    .track_rob         (track_rob),
    .track_ckpt        (track_ckpt),
    .track_addr        (track_addr),
    .pick_valid        (pick_valid),
    .pick_bank         (pick_bank),
    .a1_pick_hit       (a1_pick_hit),
    .seen              (seen),
    .a1_valid          (a1_valid),
    .a1_rob            (a1_rob),
    .bank_full         (bank_full),
    .flush_valid       (flush_valid),
    .flush_ckpt        (flush_ckpt),
    .flush_rob         (flush_rob),
    .flush_overflow    (flush_overflow),
    .train_flush_valid (train_flush_valid),
    .train_flush_pc    (train_flush_pc),
    .train_flush_addr  (train_flush_addr),
    .count_validations (count_validations),
    .count_releases    (count_releases),
    .count_flushes     (count_flushes)
  );

  // CONFIGURATION
  lap_config u_config (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .core_reset     (reset),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .predict_enable (predict_enable),
    .launch_enable  (launch_enable),
    .context_enable (context_enable),
    .train_enable   (train_enable),
    .threshold      (threshold),
    .ready          (ren_ready),
    .lookups        (lookup_count),
    .bank_drops     (bank_drop_count),
    .predictions    (prediction_count),
    .queue_drops    (count_queue_drops),
    .launches       ({1'b0, count_launches}),
    .validations    ({1'b0, count_validations}),
    .releases       ({1'b0, count_releases}),
    .flushes        ({2'b00, count_flushes}),
    .train_requests (train_request_count),
    .train_drops    (train_drop_count)
  );

endmodule
