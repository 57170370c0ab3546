# Functional mode, in ps and fF

# Core clock
create_clock -name core_clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memory macros
# The macros have a typical view only (0.7 V, 25 C). Their arcs, delays and checks alike, are taken at each
# corner outside two windows, so that neither is easier: 10% about the typical view, as the specification
# (Memories) asks, and 10% about the typical view scaled by the kit's own corner ratio. The ratio is that of
# DFFHQNx1 (LVT), clock to QN falling, at the first point of its table: 34.77 ps at TT, 50.13 at SS and
# 25.98 at FF, so 1.442 at SS and 0.747 at FF. Hold checks take the early check derate, so both check
# derates get the late value. Sign-off names the corner; a session of the layout flow times several corners
# at once and reads views of the macros scaled by the same ratios, so it takes the window about 1 here.
set macro_ratio [dict get {SS 1.442 TT 1.0 FF 0.747} [expr {[info exists ::SIGNOFF_CORNER] ? $::SIGNOFF_CORNER : "TT"}]]
set macro_early [expr {min(0.90, 0.90 * $macro_ratio)}]
set macro_late [expr {max(1.10, 1.10 * $macro_ratio)}]
set memories [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay $macro_early $memories
set_timing_derate -late -cell_delay $macro_late $memories
set_timing_derate -early -cell_check $macro_late $memories
set_timing_derate -late -cell_check $macro_late $memories

# Scan is off in functional operation, so scan_en is tied low here and timed as a port in shift.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West and east edges, DMA read and write engines
set engine_inputs [get_ports {rd_* wr_*} -filter "direction == input"]
set engine_outputs [get_ports {rd_* wr_*} -filter "direction == output"]
set_input_delay {*}$outside -max 380 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 340 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# North edge, management fabric
set fabric_inputs [get_ports cfg_* -filter "direction == input"]
set fabric_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$outside -max 465 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 430 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Scan chains, 40% of the period
set_input_delay {*}$outside -max 340.4 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 340.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous at the pin and only enters the two-flop synchronizer, so it gets a bound of one
# period instead of a port budget, and no hold check.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_max_delay 851 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
