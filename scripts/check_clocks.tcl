set flow_dir $::env(FLOW_DIR)
set hard_blocks {}
source $flow_dir/lib/setup.tcl
suppress_message STA 1212

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$flow_dir/../constraints/${level}_$mode.sdc"}]
# Port registers of a clock may spread over 3% of its period in the mode, 30 ps at 1 GHz.
set skew_share 0.03
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : ""}]  ;# ps, none by default
set name "check_clocks $level $mode $corner"
file mkdir $report_dir

proc give_up {message} {
  puts "FAIL $::name: $message"
  exit 1
}

set inputs [list $::env(NETLIST) $::env(SPEF) $sdc]
if {$level eq "rfc_top"} {
  lappend inputs $::env(SLICE_LEF) $::env(SLICE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "$file cannot be read"
  }
}

# DESIGN
read_physical
foreach file [concat [cell_libraries $corner] [list $lib_dir/fakeram_256x64.lib]] {
  read_liberty $file
}
if {$level eq "rfc_top"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_verilog $::env(NETLIST)
link_design $level

set divider /
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc

# LIMITS AS THE TIMER READ THEM
# The written SDC gives each limit and constant in one plain form, whatever the source files did.
set written [file join $report_dir ${level}_${mode}_$corner.written.sdc]
write_sdc -no_timestamp $written
set design_limit ""
set clock_limits {}
set constant_ports {}
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_max_transition\s+((?:-\S+\s+)*)([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> options value clocks] &&
      ![string match *-data_path* $options]} {
    foreach clock $clocks {
      dict set clock_limits $clock [expr {[dict exists $clock_limits $clock] ? min($value, [dict get $clock_limits $clock]) : $value}]
    }
  } elseif {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set design_limit $value
  } elseif {[regexp {^set_max_transition} $line]} {
    puts "note: limit not applied to the clock tree: $line"
  } elseif {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend constant_ports {*}$ports
  }
}
close $channel
if {$design_limit eq "" && [dict size $clock_limits] == 0} {
  give_up "the constraints set no max transition"
}
puts "limits: design [expr {$design_limit eq "" ? "none" : "$design_limit ps"}], clock paths [expr {[dict size $clock_limits] ? $clock_limits : "none"}]"

# CLOCK TREE SLEW
# Every pin of the clock network is held to the design limit and to its own clock's limit.
set tree_pins [get_pins -hierarchical -filter "is_clock == 1" *]
if {[llength $tree_pins] == 0} {
  give_up "no pin of the clock network was found"
}
set over 0
set worst_slew -1
set worst_pin ""
set worst_limit ""
set slews {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set limit $design_limit
  if {[dict size $clock_limits]} {
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      if {[dict exists $clock_limits $clock_name]} {
        set own [dict get $clock_limits $clock_name]
        set limit [expr {$limit eq "" ? $own : min($limit, $own)}]
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  lappend slews [list [get_full_name $pin] $slew $limit]
  if {$slew > $limit} {
    incr over
  }
  if {$slew - $limit > $worst_slew - ($worst_limit eq "" ? 0 : $worst_limit) || $worst_pin eq ""} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
    set worst_limit $limit
  }
}
set listing [open [file join $report_dir ${level}_${mode}_$corner.slew.txt] w]
foreach row [lrange [lsort -real -decreasing -index 1 $slews] 0 49] {
  puts $listing [format "%-70s %8.2f ps  limit %6.1f ps" {*}$row]
}
close $listing
set tree_line [format "clock tree %d pins, worst slew %.2f ps at %s (at most %.1f), %d over" \
  [llength $slews] $worst_slew $worst_pin $worst_limit $over]
puts $tree_line

# PORT REGISTERS
# A register is a port register when a path starts at an input port and ends at it, or starts at
# it and ends at an output port. Clock ports and ports held constant start no such path. Macros
# are left out, since the top's tree reaches a slice pin early by the slice's own insertion delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {$port_name ni $clock_ports && $port_name ni $constant_ports} {
    lappend data_inputs $port
  }
}

# Clock gates are tree cells, and their pins are judged with the tree's slew.
proc flip_flop {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match *_ASAP7_75t_* $cell] && ![string match ICG* $cell]}]
}

# Only paths that the mode times count, so scan inputs and outputs start or end none outside shift.
set port_registers {}
set data_pins [all_registers -data_pins]
foreach path_end [find_timing_paths -from $data_inputs -to $data_pins -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set instance [get_cells -of_objects [get_property $path_end endpoint]]
  foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] {
    if {[flip_flop $clock_pin]} {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
set outputs [all_outputs]
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port] || ![get_property $pin is_register_clock] || ![flip_flop $pin]} {
    continue
  }
  if {[llength [find_timing_paths -from $pin -to $outputs -path_delay max -group_path_count 1]] > 0} {
    dict set port_registers [get_full_name $pin] 1
  }
}

set failed [expr {$over > 0}]
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  # A clock gate whose test enable is held at 1 in shift passes no rising edge in the timer, so
  # its registers have no arrival in that mode. They are counted, and their tree is judged in the
  # functional modes.
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $port_registers [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
        continue
      }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {$unclocked > 0} {
    puts "$clock_name: $unclocked port registers have no clock arrival in $mode"
  }
  if {[llength $arrivals] == 0} {
    puts "$clock_name: no port registers"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach row $arrivals {
    set total [expr {$total + [lindex $row 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : $skew_share * [get_property $clock period]}]
  puts [format "%s: %d port registers, insertion %.2f to %.2f ps (mean %.2f), skew %.2f ps (at most %.1f)" \
    $clock_name [llength $arrivals] $earliest $latest $mean $skew $max_skew]
  puts "  earliest $earliest_pin, latest $latest_pin"
  if {$skew > $max_skew} {
    set failed 1
  }
  if {$max_insertion ne "" && $latest > $max_insertion} {
    puts [format "  insertion %.2f ps over %.1f" $latest $max_insertion]
    set failed 1
  }
  lappend summary [format "%s skew %.2f ps insertion %.2f ps" $clock_name $skew $latest]
}
if {[llength $summary] == 0} {
  give_up "no port register was found"
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s %s: %s, worst clock slew %.2f ps (at most %.1f)" $verdict $name [join $summary ", "] $worst_slew $worst_limit]
exit $failed
