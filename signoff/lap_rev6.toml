include = ["signoff/lap.limits.toml", "signoff/lap.power.toml"]
design = "$build/src/design.json"
name = "lap_rev6"

related_clocks = [["clk", "cfg_clk"]]

# The timing audit of a final layout of this size ran past its 60 minutes in func at SS.
patience = 2

[vars]
build = "build/lap_rev6"
base = "build/lap"

[files]
synth = "$build/synth/lap.v"
def = "$build/final/lap.def"
gds = "$build/final/lap.gds"

[[mode]]
name = "func"
sdc = ["constraints/lap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lap_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

[platform]
lef = [
  "$build/kit/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]

[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
  "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "registers are word-aligned and every configuration field sits in byte 0, so the byte offset, the upper data bits and the upper byte strobes carry nothing"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[frozen]
start = "$base/final/lap.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 6 is laid out anew and drops into release 1.1's slot in the core, so its outline, ports, pin shapes and pin order stay those of release 1.1's final layout"
