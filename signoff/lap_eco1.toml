include = ["signoff/lap.limits.toml", "signoff/lap.power.toml"]
design = "$build/src/design.json"
name = "lap_eco1"

related_clocks = [["clk", "cfg_clk"]]

# The timing audit of the speed grade's final layout, of the same size, ran past its
# 60 minutes in func at SS.
patience = 2

[vars]
build = "build/lap_eco1"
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
  "$base/kit/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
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
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops are new clock-tree sinks. The gates are those of the old read-data cones, and
# buffers of threshold that fed only moved pins, which drive nothing after the patch.
except = [
  "u_config.context_threshold*",
  "_077956_", "_092335_", "_092351_", "_100867_", "_100868_", "_100869_", "_100962_", "_100971_",
  "_100972_", "_100973_", "_100974_", "_100975_", "_100983_", "_100987_", "_100988_", "_100989_",
  "_100991_", "_100992_", "_100993_", "_100994_", "_100995_", "_100996_", "_100997_", "_100998_",
  "_100999_", "_101000_", "_101001_", "_101002_", "_101003_", "_101004_", "_101005_", "_101006_",
  "_101007_", "_101008_", "_104152_", "_104153_", "_104319_", "_104320_", "_104321_", "_107031_",
  "_107032_", "_107033_", "hold25613", "hold25838", "hold38027", "rebuffer5130", "rebuffer6054",
  "rebuffer6995", "rebuffer7110",
]
reason = "revision 2 is an ECO on release 1.1's final layout, which adds four flops and removes the gates of the cones it replaces"


# ECO GOALS
# Bounds from the patch's own count before the ECO ran (specification, Revision 2).
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 660
