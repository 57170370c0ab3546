# Scan: swap every flop for its scan twin; the chains are stitched after the clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn/$design.odb
read_sdc constraints/shift.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# The synchronizer's first stage stays a plain flop, since a chain through it would cross from the
# asynchronous reset pin. ASAP7's SDFH has only QN, so every chain inverts at each stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    continue
  }
  if {[regexp {u_reset\.u_sync\.stage1} [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ($master)"
  }

  # The twin has two pins more, which swapMaster refuses, so the flop is built again under its name.
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend scan_flops $inst
}
puts "scan: [llength $scan_flops] flops swapped, kept plain: $kept"

# Test enable of the clock gates
# Synthesis ties the test enable of the gates that it infers low. Each goes to scan_en, as the RTL's
# gates have it, so that shift clocks every register.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates had their test enable moved to scan_en"

write_db $build/scan/$design.odb
write_def $build/scan/$design.def
