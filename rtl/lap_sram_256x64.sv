// Single-port 256x64 table bank around the kit's fakeram_256x64.
module lap_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data      // valid in the cycle after a read, held until the next access
);

  // The bank is clocked only in the cycles it is enabled, because the macro draws its clock
  // energy on every edge. Shift clocks it in every cycle.
  logic bank_clk;

  lap_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
