// Age matrix of the early-launch queue and the pick of its two oldest eligible entries.
module lap_launch_arbiter #(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic [DEPTH-1:0]   write,          // entries enqueued this cycle
  input  logic [2*DEPTH-1:0] write_lane,     // rename lane of each enqueued entry
  input  logic [DEPTH-1:0]   eligible,
  input  logic [1:0]         port_allowed,
  output logic [DEPTH-1:0]   grant_port0,
  output logic [DEPTH-1:0]   grant_port1
);

  // AGE MATRIX

  // One flop per pair i < j holds "i older than j"; the lower half is its inverse.
  // The pairs need no reset because a pair is read only while both entries are valid,
  // and both entries have been written since reset by then.
  logic [DEPTH-1:0] older_than [DEPTH];     // bit j of row i: entry j older than entry i

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign older_than[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic i_older;

      always_ff @(posedge clk) begin
        if (write[i] && write[j]) begin
          i_older <= write_lane[2*i +: 2] < write_lane[2*j +: 2];
        end else if (write[i]) begin
          i_older <= 1'b0;
        end else if (write[j]) begin
          i_older <= 1'b1;
        end
      end

      assign older_than[j][i] = i_older;
      assign older_than[i][j] = ~i_older;
    end
  end

  // OLDEST AND SECOND OLDEST

  // Both picks come from one count of older eligible entries, so the second pick
  // does not wait for the first.
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] older_eligible;
      logic any;
      logic many;
      older_eligible = eligible & older_than[i];
      any = 1'b0;
      many = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        many = many | (any & older_eligible[j]);
        any = any | older_eligible[j];
      end
      first[i] = eligible[i] & ~any;
      second[i] = eligible[i] & any & ~many;
    end
  end

  // PORT ASSIGNMENT

  // The oldest goes to the lowest-numbered allowed port
  always_comb begin
    grant_port0 = port_allowed[0] ? first : '0;
    if (!port_allowed[1]) begin
      grant_port1 = '0;
    end else if (port_allowed[0]) begin
      grant_port1 = second;
    end else begin
      grant_port1 = first;
    end
  end

endmodule
