// Model of the fakeram_256x64 macro that also loses its read word in every cycle it is not enabled.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // With its clock gated the macro holds its last word, so the word is made unknown at every
  // edge of the free-running clock at which the bank is idle, as the ungated macro did.
  always @(posedge lap_tb.clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end
  end

endmodule
