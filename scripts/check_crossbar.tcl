# Worst setup slack per bank on crossbar paths, and on the two paths out of configuration macros, at SS

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set report $::env(REPORT)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# The macros' SS views, scaled from the typical one as in the flow
foreach macro $macros {
  read_liberty $::env(BUILD_DIR)/macro_views/SS/$macro.lib
}

# Layout and constraints
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set failures {}
proc worst {what args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend ::failures "no path for $what"
    return [list Inf none none]
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  if {$slack < 0} {
    lappend ::failures [format "%s %.1f ps" $what $slack]
  }
  return [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# Banks
# A bank's crossbar paths run between its own registers and macros and those of the crossbar and the
# lanes, both ways. The parent VM id leaves the bank's configuration macro unregistered, and the parent
# tenant id the lane's VM configuration macro, so these two paths are reported on their own.
set out [open $report w]
puts $out "layout $layout, constraints $sdc, corner SS, setup"
puts $out [format "%-5s %10s %10s %10s  %s" bank to_lane from_lane parent_vm "worst crossbar path"]
set middle [get_cells {u_xbar.* g_lane*}]
set banks [llength [get_cells {g_bank[*].u_bank.u_config.u_macro}]]
if {$banks == 0 || [llength $middle] == 0} {
  lappend failures "found $banks banks and [llength $middle] crossbar and lane cells"
}
for {set bank 0} {$bank < $banks} {incr bank} {
  set own [get_cells "g_bank\\\[$bank\\\].*"]
  set config "g_bank\\\[$bank\\\].u_bank.u_config.u_macro"
  set parent [get_pins [lmap bit {120 121 122 123 124 125 126 127} { string cat $config "/rd_out\\\[$bit\\\]" }]]
  set outward [worst "B$bank to_lane" -from $own -to $middle]
  set inward [worst "B$bank from_lane" -from $middle -to $own]
  set parent_vm [worst "B$bank parent_vm" -through $parent -to $middle]
  set least [lindex [lsort -real -index 0 [list $outward $inward $parent_vm]] 0]
  puts $out [format "B%-4d %10.1f %10.1f %10.1f  %s -> %s" $bank [lindex $outward 0] [lindex $inward 0] \
    [lindex $parent_vm 0] [lindex $least 1] [lindex $least 2]]
}

# Lanes
puts $out ""
puts $out [format "%-6s %10s  %s" lane parent_tenant path]
foreach lane {0 1} {
  set config "g_lane\\\[$lane\\\].u_lane.u_vm_config.u_macro"
  set parent [get_pins [lmap bit {58 59 60 61 62 63} { string cat $config "/rd_out\\\[$bit\\\]" }]]
  set tenant [worst "L$lane parent_tenant" -through $parent]
  puts $out [format "L%-5d %10.1f  %s -> %s" $lane [lindex $tenant 0] [lindex $tenant 1] [lindex $tenant 2]]
}

# Verdict
puts $out ""
foreach failure $failures {
  puts $out "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts $out "check_crossbar: FAIL"
} else {
  puts $out "check_crossbar: PASS"
}
close $out
exit [expr {[llength $failures] > 0}]
