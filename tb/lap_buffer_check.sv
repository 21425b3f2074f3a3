module lap_buffer_check (
  input logic       clk,
  input logic       reset,
  input logic [1:0] slot_valid [4],
  input logic [1:0] slot_write [4],
  input logic [3:0] drain
);

  // Bound into the tracker, so a gate-level run, which has no tracker module, leaves it out
  for (genvar b = 0; b < 4; b++) begin : g_bank
    int held;

    // Slots left after this cycle's drain plus this cycle's launches; above two, a launch
    // address is lost or overwrites one that has not reached the macro.
    always @(posedge clk) begin
      if (reset === 1'b0 && !$isunknown({slot_valid[b], slot_write[b], drain[b]})) begin
        held = int'(slot_valid[b][0]) + int'(slot_valid[b][1]) - int'(drain[b]) + int'(slot_write[b][0]) + int'(slot_write[b][1]);
        if (held > 2) begin
          lap_model::buffer_overflows++;
          if (lap_model::buffer_overflows <= 10)
            $display("BENCH FAIL: %0t: tracker write buffer of bank %0d would hold %0d entries (valid %b, write %b, drain %b)",
                     $time, b, held, slot_valid[b], slot_write[b], drain[b]);
        end
      end
    end
  end

endmodule

bind lap_tracker lap_buffer_check u_buffer_check (
  .clk        (clk),
  .reset      (reset),
  .slot_valid ('{g_bank[0].slot_valid, g_bank[1].slot_valid, g_bank[2].slot_valid, g_bank[3].slot_valid}),
  .slot_write ('{g_bank[0].slot_write, g_bank[1].slot_write, g_bank[2].slot_write, g_bank[3].slot_write}),
  .drain      ({g_bank[3].drain, g_bank[2].drain, g_bank[1].drain, g_bank[0].drain})
);
