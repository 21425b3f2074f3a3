#!/usr/bin/env python3
import argparse
import pathlib

# A small block abstract and its netlist. The bad one drops a port's pin, has a supply pin
# reach down from V7 and an obstruction on M8, as an abstract of a grid above M7 would.
parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--clean", action="store_true")
args = parser.parse_args()
args.folder.mkdir(parents=True, exist_ok=True)

(args.folder / "lap.v").write_text("""module lap (clk, ren_valid, el_valid);
 input clk;
 input [1:0] ren_valid;
 output el_valid;

 BUFx4_ASAP7_75t_L u_buffer (.A(ren_valid[0]), .Y(el_valid));
endmodule
""")


def pin(name, direction, use, layer, rect):
    return f"""  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER {layer} ;
        RECT {rect} ;
    END
  END {name}
"""


pins = [
    pin("clk", "INPUT", "SIGNAL", "M5", "10 39.9 10.024 40"),
    pin("ren_valid[0]", "INPUT", "SIGNAL", "M4", "0 10 0.1 10.024"),
    pin("el_valid", "OUTPUT", "SIGNAL", "M4", "59.9 10 60 10.024"),
    pin("VDD", "INOUT", "POWER", "M7", "5 1 5.544 39"),
    pin("VSS", "INOUT", "GROUND", "M7", "15 1 15.544 39"),
]
obstruction = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
if args.clean:
    pins.insert(2, pin("ren_valid[1]", "INPUT", "SIGNAL", "M4", "0 20 0.1 20.024"))
else:
    pins[3] = pins[3].replace("    END\n", "      LAYER V7 ;\n        RECT 5 1 5.544 1.544 ;\n    END\n")
    obstruction.append("M8")

text = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO lap\n  CLASS BLOCK ;\n  SIZE 60 BY 40 ;\n"
text += "".join(pins)
text += "  OBS\n" + "".join(f"    LAYER {layer} ;\n     RECT 0 0 60 40 ;\n" for layer in obstruction) + "  END\n"
text += "END lap\nEND LIBRARY\n"
(args.folder / "lap.lef").write_text(text)
