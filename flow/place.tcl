# Placement: timing-driven global placement, electrical repair, legalization and setup repair at SS

source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan/$design.odb
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -density 0.72

# Electrical repair
# buffer_ports passes over scan_en, which the functional constraints hold at 0, so its port buffer is
# put in by hand and kept through the repairs.
estimate_parasitics -placement
buffer_ports
set scan_en_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port \
  -net_name scan_en_port]
set_dont_touch $scan_en_buffer
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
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
