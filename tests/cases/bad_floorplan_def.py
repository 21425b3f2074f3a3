#!/usr/bin/env python3
import sys

# A floorplan that breaks each rule once: a square outline, table macros all R0, trackers in
# the west half, a launch pin on the west edge, one flop outside any chain, and no M7 straps.
units = 1000


def component(name, master, x, y, orient="N", status="PLACED"):
    return f"- {name} {master} + {status} ( {int(x * units)} {int(y * units)} ) {orient} ;"


lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN lap ;",
         f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 130000 130000 ) ;"]
rows = [f"ROW ROW_{i} asap7sc7p5t 3000 {3000 + i * 270} N DO 2000 BY 1 STEP 54 0 ;" for i in range(20)]
components = []
for bank in range(4):
    components.append(component(f"u_stride.gen_bank\\[{bank}\\].u_bank.u_macro", "fakeram_256x64",
                                3 + bank * 17, 80, status="FIXED"))
    components.append(component(f"u_context.gen_bank\\[{bank}\\].u_bank.u_macro", "fakeram_256x64",
                                3 + (bank + 4) * 17, 80, status="FIXED"))
    components.append(component(f"u_tracker.gen_bank\\[{bank}\\].u_bank.u_macro", "fakeregfile_64x64",
                                3 + bank * 9, 3, status="FIXED"))
components.append(component("lost_flop", "SDFHx1_ASAP7_75t_L", 50, 20))
pins = [
    "- el_valid[0] + NET el_valid[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;",
    "- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 130000 ) N ;",
]
nets = ["- scan_in[0] ( PIN scan_in[0] ) ;", "- clk ( PIN clk ) ( lost_flop CLK ) ;"]

lines += rows
lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]
lines += ["SPECIALNETS 0 ;", "END SPECIALNETS"]
lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
