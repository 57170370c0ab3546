# Worst setup and hold slack of paths from and into the memory macros, on a sign-off run's layout and
# parasitics, in one mode and corner. SDC selects the constraints, so two versions can be compared.

set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)

# The sign-off's own views and layout
set script [open $out/timing/$mode/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs (\[list [^\n]*\])\n} $text match libs]} {
  error "macro_paths: no library list in $out/timing/$mode/$corner/sta.tcl"
}
foreach lib [eval [string range $libs 1 end-1]] {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
source $sdc
set_propagated_clock [all_clocks]

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "macro_paths: no path for $args"
  }
  set end [lindex $ends 0]
  return [format "%.1f ps, %s to %s" [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
set macros [get_cells -filter "ref_name =~ fake*"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "macro_paths: $mode $corner from a macro, setup [worst -path_delay max -from $macros]"
puts "macro_paths: $mode $corner from a macro, hold [worst -path_delay min -from $macros]"
puts "macro_paths: $mode $corner into a macro, setup [worst -path_delay max -to $inputs]"
puts "macro_paths: $mode $corner into a macro, hold [worst -path_delay min -to $inputs]"
