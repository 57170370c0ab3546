# Pin-placed abstract of the final layout

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(LAYOUT_DIR)/$design.odb
set lef $::env(OUT)
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef

# M9 holds nothing but the supply straps, which are the block's pins, so its obstruction is taken out.
# Over the whole block it would cover those pins, and a top's straps laid along them would short to it.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "$lef has no obstructions"
}
set obstructions [string range $text $start end]
set kept [regsub {\n    LAYER M9 ;(\n +RECT [^\n]*)+} $obstructions "" obstructions]
if {$kept != 1} {
  error "$lef: expected one M9 obstruction, found $kept"
}
set channel [open $lef w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
close $channel
