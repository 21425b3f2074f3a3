#!/usr/bin/env python3
import argparse

# Two short chains as the flow leaves them: chain 0 on clk through a buffer and an inverter,
# chain 1 on cfg_clk behind a clock gate whose test enable is scan_en.
parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--broken", action="store_true", help="chain 1 also taps chain 0, so one net feeds two scan inputs")
parser.add_argument("--slvt", action="store_true", help="make the flops and buffers SLVT")
args = parser.parse_args()
flavour = "SL" if args.slvt else "L"
second_in = "chain0_first" if args.broken else "scan_in[1]"

text = f"""module lap (clk, cfg_clk, scan_en, scan_in, scan_out);
 input clk;
 input cfg_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire gated;
 wire low;
 wire scan_in_buffered;
 wire chain0_first;
 wire chain0_inverted;
 wire chain0_last;
 wire chain1_first;
 wire chain1_last;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 BUFx4_ASAP7_75t_{flavour} clock_buffer (.A(clk), .Y(clk_leaf));
 ICGx1_ASAP7_75t_L gate (.CLK(cfg_clk), .ENA(low), .SE(scan_en), .GCLK(gated));
 BUFx2_ASAP7_75t_{flavour} hold_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
 SDFHx1_ASAP7_75t_{flavour} \\flop0[0]  (.CLK(clk_leaf), .D(low), .SE(scan_en), .SI(scan_in_buffered), .QN(chain0_first));
 INVx1_ASAP7_75t_L chain_inverter (.A(chain0_first), .Y(chain0_inverted));
 SDFHx2_ASAP7_75t_L \\flop0[1]  (.CLK(clk_leaf), .D(low), .SE(scan_en), .SI(chain0_inverted), .QN(chain0_last));
 SDFHx1_ASAP7_75t_L \\flop1[0]  (.CLK(gated), .D(low), .SE(scan_en), .SI({second_in}), .QN(chain1_first));
 SDFHx1_ASAP7_75t_L \\flop1[1]  (.CLK(gated), .D(low), .SE(scan_en), .SI(chain1_first), .QN(chain1_last));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[0] = chain0_last;
 assign scan_out[1] = chain1_last;
endmodule
"""
with open(args.out, "w") as out:
    out.write(text)
