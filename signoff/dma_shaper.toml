include = "signoff/dma_shaper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dma_shaper.v"
def = "build/final/dma_shaper.def"
gds = "build/final/dma_shaper.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memory macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-flop synchronizer"

# Reserved fields of the port words
[[allow]]
what = "constant_output"
names = [
  "rd_grant_data[11]", "rd_grant_data[12]", "rd_grant_data[13]", "rd_grant_data[14]",
  "rd_grant_data[15]", "rd_grant_data[22]", "rd_grant_data[23]", "rd_grant_data[32]",
  "rd_grant_data[33]", "rd_grant_data[34]", "rd_grant_data[35]", "rd_grant_data[36]",
  "rd_grant_data[37]", "rd_grant_data[38]", "rd_grant_data[39]", "rd_grant_data[40]",
  "rd_grant_data[41]", "rd_grant_data[42]", "rd_grant_data[43]", "rd_grant_data[44]",
  "rd_grant_data[45]", "rd_grant_data[46]", "rd_grant_data[47]", "rd_grant_data[48]",
  "rd_grant_data[49]", "rd_grant_data[50]", "rd_grant_data[51]", "rd_grant_data[52]",
  "rd_grant_data[53]", "rd_grant_data[54]", "rd_grant_data[55]", "rd_grant_data[56]",
  "rd_grant_data[57]", "rd_grant_data[58]", "rd_grant_data[59]", "rd_grant_data[60]",
  "rd_grant_data[61]", "rd_grant_data[62]", "rd_grant_data[63]", "wr_grant_data[11]",
  "wr_grant_data[12]", "wr_grant_data[13]", "wr_grant_data[14]", "wr_grant_data[15]",
  "wr_grant_data[22]", "wr_grant_data[23]", "wr_grant_data[32]", "wr_grant_data[33]",
  "wr_grant_data[34]", "wr_grant_data[35]", "wr_grant_data[36]", "wr_grant_data[37]",
  "wr_grant_data[38]", "wr_grant_data[39]", "wr_grant_data[40]", "wr_grant_data[41]",
  "wr_grant_data[42]", "wr_grant_data[43]", "wr_grant_data[44]", "wr_grant_data[45]",
  "wr_grant_data[46]", "wr_grant_data[47]", "wr_grant_data[48]", "wr_grant_data[49]",
  "wr_grant_data[50]", "wr_grant_data[51]", "wr_grant_data[52]", "wr_grant_data[53]",
  "wr_grant_data[54]", "wr_grant_data[55]", "wr_grant_data[56]", "wr_grant_data[57]",
  "wr_grant_data[58]", "wr_grant_data[59]", "wr_grant_data[60]", "wr_grant_data[61]",
  "wr_grant_data[62]", "wr_grant_data[63]"
]
reason = "reserved fields of the grant words, zero by the interface definition"


[[allow]]
what = "unread_input"
names = [
  "rd_demand_data[11]", "rd_demand_data[12]", "rd_demand_data[13]", "rd_demand_data[14]",
  "rd_demand_data[15]", "rd_demand_data[22]", "rd_demand_data[23]", "rd_demand_data[24]",
  "rd_demand_data[25]", "rd_demand_data[26]", "rd_demand_data[27]", "rd_demand_data[28]",
  "rd_demand_data[29]", "rd_demand_data[30]", "rd_demand_data[31]", "rd_demand_data[32]",
  "rd_demand_data[33]", "rd_demand_data[34]", "rd_demand_data[35]", "rd_demand_data[36]",
  "rd_demand_data[37]", "rd_demand_data[38]", "rd_demand_data[39]", "rd_demand_data[40]",
  "rd_demand_data[41]", "rd_demand_data[42]", "rd_demand_data[43]", "rd_demand_data[44]",
  "rd_demand_data[45]", "rd_demand_data[46]", "rd_demand_data[47]", "rd_demand_data[48]",
  "rd_demand_data[49]", "rd_demand_data[50]", "rd_demand_data[51]", "rd_demand_data[52]",
  "rd_demand_data[53]", "rd_demand_data[54]", "rd_demand_data[55]", "rd_demand_data[56]",
  "rd_demand_data[57]", "rd_demand_data[58]", "rd_demand_data[59]", "rd_demand_data[60]",
  "rd_demand_data[61]", "rd_demand_data[62]", "rd_demand_data[63]", "wr_demand_data[11]",
  "wr_demand_data[12]", "wr_demand_data[13]", "wr_demand_data[14]", "wr_demand_data[15]",
  "wr_demand_data[22]", "wr_demand_data[23]", "wr_demand_data[24]", "wr_demand_data[25]",
  "wr_demand_data[26]", "wr_demand_data[27]", "wr_demand_data[28]", "wr_demand_data[29]",
  "wr_demand_data[30]", "wr_demand_data[31]", "wr_demand_data[32]", "wr_demand_data[33]",
  "wr_demand_data[34]", "wr_demand_data[35]", "wr_demand_data[36]", "wr_demand_data[37]",
  "wr_demand_data[38]", "wr_demand_data[39]", "wr_demand_data[40]", "wr_demand_data[41]",
  "wr_demand_data[42]", "wr_demand_data[43]", "wr_demand_data[44]", "wr_demand_data[45]",
  "wr_demand_data[46]", "wr_demand_data[47]", "wr_demand_data[48]", "wr_demand_data[49]",
  "wr_demand_data[50]", "wr_demand_data[51]", "wr_demand_data[52]", "wr_demand_data[53]",
  "wr_demand_data[54]", "wr_demand_data[55]", "wr_demand_data[56]", "wr_demand_data[57]",
  "wr_demand_data[58]", "wr_demand_data[59]", "wr_demand_data[60]", "wr_demand_data[61]",
  "wr_demand_data[62]", "wr_demand_data[63]", "cfg_req_data[97]", "cfg_req_data[98]",
  "cfg_req_data[99]", "cfg_req_data[100]", "cfg_req_data[101]", "cfg_req_data[102]",
  "cfg_req_data[103]", "cfg_req_data[104]", "cfg_req_data[105]", "cfg_req_data[106]",
  "cfg_req_data[107]", "cfg_req_data[108]", "cfg_req_data[109]", "cfg_req_data[110]",
  "cfg_req_data[111]"
]
reason = "reserved fields of the demand words and of the configuration request, ignored by the interface definition"

# Reset synchronizer in scan shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
modes = ["shift"]
reason = "rst_n is asynchronous at the pin and passes the two-flop synchronizer in the shift mode too"

# Release 2.1 against release 2.0 (run 26): 8% less power outside the macros, whose share is an
# estimate, and 3% less area of placed cells
[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 30.3

[[goal]]
figure = "cell_area_um2"
max = 17700

# Power recovery keeps the functional setup slack at SS at or above the flow's own repair margin
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
