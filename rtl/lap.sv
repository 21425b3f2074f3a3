// Load-address predictor and register-file prefetch block.
module lap #(
  parameter int LAUNCH_QUEUE_DEPTH = 16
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
endmodule
