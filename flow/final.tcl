# Final layout: fill, the final database, DEF, netlist and parasitics, and timing at SS, FF and TT

set corners {slow fast typical}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/hold/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/final

# Fill
# Fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v

# Parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build/final/$design.spef

# Timing by corner
set out [open $build/final/timing.rpt w]
foreach corner {slow fast typical} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
      [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]] 0]
    puts $out [format "%s %s worst slack %.1f ps at %s" $corner $kind [expr {[$path slack] * 1e12}] \
      [get_full_name [$path endpoint]]]
  }
}
puts $out [format "setup TNS %.1f ps" [total_negative_slack -max]]
puts $out [format "hold TNS %.1f ps" [total_negative_slack -min]]
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $build/final/paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $build/final/paths_fast.rpt
report_design_area > $build/final/area.rpt
