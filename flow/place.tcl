# Placement: cells into their unit regions, timing-driven global placement, spares, electrical repair,
# legalization and setup repair at SS

source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan/$design.odb
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Unit regions
# The unit of every cell comes from scripts/unit_groups.py, which reads the scan stage's DEF.
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ ""} [$inst getName]] $inst
}
set groups [open $build/place/unit_groups.txt]
set grouped 0
while {[gets $groups line] >= 0} {
  lassign $line name region
  [$block findGroup $region] addInst [dict get $names $name]
  incr grouped
}
close $groups
puts "place: $grouped cells in their unit regions"

# Global placement
global_placement -timing_driven -density 0.72

# Spares
# They are placed after global placement, so that they take no part in it, and before the tree.
source [file join [file dirname [info script]] spares.tcl]

# Electrical repair
# buffer_ports passes over scan_en, which the functional constraints hold at 0, so its port buffer is
# put in by hand and kept through the repairs.
estimate_parasitics -placement
buffer_ports
set scan_en_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port \
  -net_name scan_en_port]
set_dont_touch $scan_en_buffer

# Inputs that buffer_ports passed over
# It leaves an input that feeds only a register's data pin without a buffer: cfg_req_data[5] to [12]
# and cfg_rsp_ready went unbuffered in run 23, and setup repair then put the first buffer on their wires
# next to the registers, 100 um from the pins. Each such input gets one here.
set added_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || $name in {clk scan_en} || [string match scan_in* $name] || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name input_port_$added_inputs \
      -net_name input_port_net_$added_inputs
    incr added_inputs
  }
}
puts "place: $added_inputs inputs buffered beside buffer_ports"

# Port buffers at their pins (setup.tcl, place_at_pin)
set at_pins 0
set pin_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$|^input_port_\d+$|^scan_en_port$} [$inst getName]]} {
      place_at_pin $inst $bterm
      lappend pin_buffers [$inst getName]
      incr at_pins
    }
  }
}
puts "place: $at_pins port buffers at their pins"

# Port nets
# Repair may otherwise take a port buffer into a cone that it rebuilds, and leave the port on logic:
# cfg_rsp_ready ended on a rebuilt gate in run 21. Holding the nets between the ports and their
# buffers keeps every buffer. The supplies, the clock and the scan ports are
# left free for the tree and the chains.
set held_ports {}
foreach port [get_ports *] {
  if {[get_name $port] ni {clk scan_en VDD VSS} && ![string match scan_in* [get_name $port]]
      && ![string match scan_out* [get_name $port]]} {
    lappend held_ports $port
  }
}
set_dont_touch [get_nets -of_objects $held_ports]
# The buffers at the pins are held, so that they keep their place and the size that buffer_ports gave
# them, and repair buffers the wire behind them.
set_dont_touch [get_cells $pin_buffers]
repair_design

# Tie cells at their macro pins: join_regions puts them there (see setup)

join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
join_regions
detailed_placement
check_placement

# Results
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place/timing.rpt
report_tns -digits 1 >> $build/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $build/place/timing.rpt
report_design_area >> $build/place/timing.rpt

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
