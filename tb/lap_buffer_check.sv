module lap_buffer_check (
  input logic clk,
  input logic rst_n
);

  int errors;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] slot_valid;
    logic [1:0] slot_write;
    logic       drain;
    int         held;

    assign slot_valid = lap_tb.dut.u_tracker.g_bank[b].slot_valid;
    assign slot_write = lap_tb.dut.u_tracker.g_bank[b].slot_write;
    assign drain = lap_tb.dut.u_tracker.g_bank[b].drain;

    // Slots left after this cycle's drain plus this cycle's launches; above two, a launch
    // address is lost or overwrites one that has not reached the macro.
    always @(posedge clk) begin
      if (rst_n === 1'b1 && !$isunknown({slot_valid, slot_write, drain})) begin
        held = int'(slot_valid[0]) + int'(slot_valid[1]) - int'(drain) + int'(slot_write[0]) + int'(slot_write[1]);
        if (held > 2) begin
          errors++;
          if (errors <= 10)
            $display("BENCH FAIL: cycle %0d: tracker write buffer of bank %0d would hold %0d entries (valid %b, write %b, drain %b)",
                     lap_tb.now, b, held, slot_valid, slot_write, drain);
        end
      end
    end
  end

endmodule
