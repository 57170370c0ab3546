# Routing: global route on M2 to M7, repair on routed estimates, detailed route

# Hold is also repaired at TT here, where sign-off found shift hold from scan_en 14 ps short on a
# layout that met 8 ps at SS and FF (run 19).
set corners {slow fast typical}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/chains/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The router prints its final congestion report, whose total is the overflow that the stage reports.
global_route -verbose -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing

# Shift mode hold
# The functional constraints hold scan_en at 0, so its paths to the scan flops are repaired in the
# shift mode's constraints first, and the functional ones are read back for the functional repair.
# The shift mode's setup has 10 ns, and this repair spends functional setup slack freely. Run after
# the functional repair, it left the functional setup at -13 ps at global routing. It sizes no cell
# down, because cells sized down to make room for its buffers cost the functional setup 6 ps at a
# margin of 12 ps and 14 ps at 20 ps.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_hold -hold_margin $shift_hold_margin -skip_size_down
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Functional repair
# Scan-in pins are timed in the functional mode too, though scan_en holds their mux off. The hold of a
# chain link was repaired above in the shift mode, where it is real, and the functional repair leaves
# it, so that a link is not padded a second time to the functional margin. Sign-off still times the
# links in both modes. The first flop of each chain, fed from its scan_in port over up to 100 um,
# stays in the functional repair: repaired to the shift margin alone it ended 2.5 ps short at FF.
set_false_path -hold -from [all_registers] \
  -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
# Setup is repaired to 30 ps here. Detailed routing and extraction took 22 ps from a lane path that
# met 20 ps at global routing with the deeper 2.0 tree (run 20).
set route_setup_margin 30
repair_timing -setup -setup_margin $route_setup_margin

# Power recovery
# Cells on paths with slack to spare go back to LVT and to smaller sizes, down to 40 ps on these
# estimates. In release 2.0 19.5% of the cells were SLVT while the worst setup slack at SS was +45.9 ps.
# Recovered down to 30 ps, the worst setup came to +9.9 ps once extracted (run 27), and the
# specification keeps +20 ps in sign-off.
repair_timing -recover_power 100 -setup_margin 40

# Hold repair keeps the setup margin that the two repairs above left.
repair_hold -hold_margin $hold_margin -setup_margin $route_setup_margin

join_regions
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
# The port nets were held against repair since placement. Antenna repair may need to put diodes on them.
unset_dont_touch [get_nets -of_objects [get_ports *]]
repair_antennas
check_antennas

# Detailed route
detailed_route -output_drc $build/route/drc.rpt
check_wiring

# Nets left with router violations are routed again on their own
route_again $build/route/drc.rpt
global_connect

# The database goes out before extraction, which drops the router's patches.
write_db $build/route/$design.odb
write_def $build/route/$design.def
write_verilog $build/route/$design.v

# Results
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $build/route/timing.rpt
report_worst_slack -min -digits 1 >> $build/route/timing.rpt
report_tns -digits 1 >> $build/route/timing.rpt
