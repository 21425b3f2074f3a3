// Model of the fakeregfile_64x64 macro that also loses its read word in every cycle it is not read.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // With its read clock gated the macro holds its last word, so the word is made unknown at
  // every edge of the free-running clock at which the port is not read, as the ungated macro did.
  always @(posedge lap_tb.clk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end
  end

endmodule
