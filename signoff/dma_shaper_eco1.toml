# Release 1.1: the functional ECO on the release 1.0 final database
include = "signoff/dma_shaper.limits.toml"
design = "eco/eco1_design.json"

[files]
synth = "build/eco1/synth/dma_shaper.v"
def = "build/eco1/final/dma_shaper.def"
gds = "build/eco1/final/dma_shaper.gds"

# Everything but the patched cones stays as released
[frozen]
start = "build/final/dma_shaper.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The released cells that the patched cones leave without loads, as scripts/eco_cones.py lists them in
# its summary (build/eco1/cones.txt); copied here from that list
except = [
  "_135286_", "_136326_", "_136677_", "_136727_", "_146477_", "_146478_", "_146479_", "_146480_",
  "_146481_", "_146482_", "_146483_", "_146484_", "_146485_", "_146498_", "_146502_", "_146503_",
  "_146513_", "_146514_", "_146515_", "_146516_", "_146517_", "_146518_", "_146519_", "_146520_",
  "_146521_", "_146522_", "_146523_", "_146524_", "_146525_", "_146526_", "_146527_", "_146528_",
  "_146529_", "_146530_", "_146531_", "_146532_", "_146533_", "_146534_", "_146535_", "_146536_",
  "_146537_", "_146538_", "_146593_", "_146594_", "_146595_", "_146596_", "_146597_", "_146598_",
  "_146599_", "_146600_", "_146601_", "_146602_", "_146603_", "_146604_", "_146605_", "_146606_",
  "_146607_", "_146608_", "_146609_", "_146610_", "_146629_", "_146630_", "_146631_", "_146632_",
  "_146633_", "_146634_", "_146635_", "_146636_", "_146637_", "_146638_", "_146639_", "_146640_",
  "_146641_", "_146642_", "_146643_", "_146644_", "_146645_", "_146646_", "_146647_", "_146648_",
  "_146649_", "_146650_", "_146651_", "_146652_", "_146653_", "_146654_", "_146655_", "_146656_",
  "_146657_", "_146658_", "_146659_", "_146660_", "_146661_", "_146662_", "_146663_", "_146664_",
  "_146665_", "_146666_", "_146667_", "_146668_", "_146669_", "_146670_", "_146671_", "_146672_",
  "_146673_", "_146674_", "_146675_", "_146676_", "_146677_", "_146678_", "_146679_", "_146680_",
  "_146681_", "_146682_", "_146692_", "_146694_", "_146696_", "_146698_", "_146700_", "_146756_",
  "_146757_", "_146758_", "_146759_", "_146760_", "_146761_", "_146762_", "_146763_", "_146764_",
  "_146765_", "_146766_", "_146767_", "_146768_", "_146769_", "_146770_", "_146771_", "_146772_",
  "_146773_", "_146792_", "_146793_", "_146794_", "_146795_", "_146796_", "_146797_", "_146798_",
  "_146799_", "_146800_", "_146801_", "_146864_", "_146865_", "_146866_", "_146867_", "_146868_",
  "_146869_", "_146870_", "_146871_", "_146890_", "_146977_", "_147167_", "_147168_", "_151905_",
  "_157272_", "_157273_", "_157274_", "_157289_", "_157290_", "_157291_", "_157292_", "_157293_",
  "_157426_", "_157427_", "_157428_", "_157429_", "_157430_", "_157431_", "_157432_", "_157433_",
  "_157434_", "_157435_", "_157436_", "_157437_", "_157438_", "_157439_", "_157440_", "_157441_",
  "_157442_", "_157443_", "_157444_", "_169346_", "_169390_"
]
reason = "the gates and buffers of the six released skip-flag cones are removed once the patched cones replace them; fill under new cells is not counted as a cell"

# Bounds of the ECO, from the cones of the patch (scripts/eco_cones.py) before the layout run
# Every copied cone cell is added, and the stage adds no repair cell.
[[goal]]
figure = "cells_added"
max = 230

# The released cells left without loads are removed, and no other.
[[goal]]
figure = "cells_removed"
max = 189

# No cell is sized, and every start cell is locked while the new ones are legalized.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 760 nets change pins (new nets, released nets that the new cones read, released nets that lose a
# load). The router may move the wires of a neighbour to make way, at most one for each of them.
[[goal]]
figure = "nets_rerouted"
max = 1520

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
