# Worst setup and hold slack of the paths from each input and to each output, in ps
# A path under set_max_delay is marked as bound instead, since a view has no arc for it.

proc write_port_slacks {file} {
  set table [open $file w]
  puts $table "port\tdirection\tsetup_ps\thold_ps"
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach name [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    # Paths from the clock port are those of every register, and are left out.
    if {$name in $sources} {
      puts $table "$name\t$direction\tclock\tclock"
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst ""
      set bound 0
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set bound [$end is_path_delay]
        }
      }
      if {$worst eq ""} {
        lappend slacks -
      } elseif {$bound} {
        lappend slacks bound
      } else {
        lappend slacks [format %.2f $worst]
      }
    }
    # A port that the mode holds constant is marked, since a view keeps no constants.
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$slacks eq {- -} && $value in {0 1}} {
      set slacks [list constant$value constant$value]
    }
    puts $table "$name\t$direction\t[join $slacks \t]"
  }
  close $table
}
