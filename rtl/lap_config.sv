// Configuration registers and event counters behind the AXI4-Lite port.
module lap_config (
  // CLOCKS, RESETS, TEST
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        core_reset,          // registered rst_n, active high, on clk
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // AXI4-LITE ON CFG_CLK
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CORE SETTINGS AND STATUS
  output logic        predict_enable,
  output logic        launch_enable,
  output logic        context_enable,
  output logic        train_enable,
  output logic [3:0]  threshold,
  input  logic        ready,

  // EVENTS PER CLK CYCLE
  input  logic [2:0]  lookups,
  input  logic [2:0]  bank_drops,
  input  logic [2:0]  predictions,
  input  logic [2:0]  queue_drops,
  input  logic [2:0]  launches,
  input  logic [2:0]  validations,
  input  logic [2:0]  releases,
  input  logic [2:0]  flushes,
  input  logic [2:0]  train_requests,
  input  logic [2:0]  train_drops
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR_COUNTERS = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam int COUNTERS = 10;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;
  localparam logic [3:0] THRESHOLD_DEFAULT = 4'd3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        cfg_reset;
  logic        write_ready;
  logic        write_accept;
  logic [11:0] write_address;
  logic        write_error;
  logic        write_control;
  logic        write_threshold;
  logic        clear_request;
  logic        clear_seen;
  logic        clear_now;
  logic        write_response_valid;
  logic        write_response_error;
  logic        read_ready;
  logic        read_accept;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_error;
  logic        read_data_clk;
  logic        read_response_valid;
  logic        read_response_error;
  logic [31:0] read_data;
  logic [2:0]  event_increment [COUNTERS];
  logic [31:0] event_count [COUNTERS];

  // UNUSED INPUT BITS
  // The byte offset and the bytes above every field are ignored, as the register map allows.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_bits;
  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:4], axi_wstrb[3:1]};
  // verilator lint_on UNUSEDSIGNAL

  // CONFIGURATION RESET
  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_rst_n;
  end

  // WRITE HANDSHAKE
  // Ready is registered, so no port input reaches a port output in the same cycle.
  // The reset flop also masks it, because a ready set at the edge that first samples
  // cfg_rst_n low would otherwise accept a transfer in reset.
  assign axi_awready = write_ready & ~cfg_reset;
  assign axi_wready = write_ready & ~cfg_reset;
  assign write_accept = axi_awready & axi_awvalid & axi_wvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & (~write_response_valid | axi_bready);
    end
  end

  // WRITE DECODE
  assign write_address = {axi_awaddr[11:2], 2'b00};
  assign write_error = (write_address != ADDR_CONTROL)
                     & (write_address != ADDR_THRESHOLD)
                     & (write_address != ADDR_CLEAR_COUNTERS);
  assign write_control = write_accept & (write_address == ADDR_CONTROL) & axi_wstrb[0];
  assign write_threshold = write_accept & (write_address == ADDR_THRESHOLD) & axi_wstrb[0];

  // CONTROL AND THRESHOLD
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      predict_enable <= 1'b1;
      launch_enable <= 1'b1;
      context_enable <= 1'b1;
      train_enable <= 1'b1;
      threshold <= THRESHOLD_DEFAULT;
    end else begin
      if (write_control) begin
        predict_enable <= axi_wdata[0];
        launch_enable <= axi_wdata[1];
        context_enable <= axi_wdata[2];
        train_enable <= axi_wdata[3];
      end
      if (write_threshold) begin
        threshold <= axi_wdata[3:0];
      end
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_accept) begin
      write_response_valid <= 1'b1;
      write_response_error <= write_error;
    end else if (axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  assign axi_bvalid = write_response_valid & ~cfg_reset;
  assign axi_bresp = write_response_error ? RESP_SLVERR : RESP_OKAY;

  // CLEAR REQUEST
  // The request stays high for one cfg_clk cycle, which spans two clk edges.
  // Only the first edge clears, so the counters count from the second.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_accept
                       & (write_address == ADDR_CLEAR_COUNTERS)
                       & axi_wstrb[0]
                       & axi_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_now = clear_request & ~clear_seen;

  // EVENT COUNTERS
  assign event_increment[0] = lookups;
  assign event_increment[1] = bank_drops;
  assign event_increment[2] = predictions;
  assign event_increment[3] = queue_drops;
  assign event_increment[4] = launches;
  assign event_increment[5] = validations;
  assign event_increment[6] = releases;
  assign event_increment[7] = flushes;
  assign event_increment[8] = train_requests;
  assign event_increment[9] = train_drops;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset | clear_now) begin
        event_count[i] <= '0;
      end else begin
        event_count[i] <= event_count[i] + 32'(event_increment[i]);
      end
    end
  end

  // READ HANDSHAKE
  assign axi_arready = read_ready & ~cfg_reset;
  assign read_accept = axi_arready & axi_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= axi_arvalid & ~read_ready & (~read_response_valid | axi_rready);
    end
  end

  // READ DECODE
  // Counters and ready come from clk flops and are sampled at a cfg_clk edge.
  // The clocks are related, so this is a single-cycle path with no synchroniser.
  assign read_address = {axi_araddr[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {28'd0, train_enable, context_enable, launch_enable, predict_enable};
      ADDR_THRESHOLD:      read_value = {28'd0, threshold};
      ADDR_STATUS:         read_value = {31'd0, ready};
      ADDR_CLEAR_COUNTERS: read_value = '0;
      default:             read_error = 1'b1;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_address == ADDR_COUNTERS + 12'(4 * i)) begin
        read_value = event_count[i];
        read_error = 1'b0;
      end
    end
  end

  // READ DATA
  // Read data is loaded only at a read handshake or in reset, so its 33 flops sit behind one clock gate.
  lap_clock_gate u_read_data_gate (
    .clk        (cfg_clk),
    .enable     (read_accept | cfg_reset),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_reset) begin
      read_data <= '0;
      read_response_error <= 1'b0;
    end else begin
      read_data <= read_value;
      read_response_error <= read_error;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_response_valid <= 1'b0;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
    end else if (axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  assign axi_rvalid = read_response_valid & ~cfg_reset;
  assign axi_rdata = read_data;
  assign axi_rresp = read_response_error ? RESP_SLVERR : RESP_OKAY;

endmodule
