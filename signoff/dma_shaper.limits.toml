# Albertite-SHP DMA shaper: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.851

# Functional clock, 1.175 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# DMA engines, west and east
[[timing.port]]
name = ["rd_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]

# Management fabric, north
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.430]

# Scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Static IR: each macro is taken as 3 mW
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0

# Sustained workload: at least 1.8 grants per cycle
[[goal]]
figure = "bench_grants_per_kcycle"
min = 1800

# Candidate selection to grant out, worst bank and run
[[goal]]
figure = "bench_max_select_to_grant_cycles"
max = 12

# Selection to queue write-back, worst bank and run
[[goal]]
figure = "bench_max_select_to_writeback_cycles"
max = 14

# Outline fixed at RTL freeze: core 221.076 x 176.85 um (62% starting
# utilization at 1.25:1 from the frozen netlist), die 223.236 x 179.01 um
[[goal]]
figure = "die_area_um2"
min = 39960
max = 39963
