# CLOCK BALANCE AFTER ROUTING
# The tree builder balanced the slices' clock pins against one latency from the slice's timing
# view, and the top's own registers against the same target. The routed tree reached the eight
# slice pins over 47 ps at the slow corner (289 to 336 ps, run r26), so the slices' registers came
# 12 ps ahead of the top's on average, and left the top's port registers spread over 37.9 ps.
set slice_pin_window 10            ;# ps behind the latest slice pin
set port_spread_target 22          ;# ps at the slow corner, against 30
set port_bulk_share 0.02           ;# earliest port registers left to the early pass

proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] for $corner"
  }
  return [list $early $late]
}

# SLICE PIN LATENCY
# The slice's view gives the latency from its clock pin to its registers as the min and max clock
# tree paths, each a table over the pin's slew. The mean of the two at the table's 20 ps slew
# stands for the slice's registers here; the flat check measures them in the layouts.
proc slice_view_latency {corner} {
  set channel [open $::env(BUILD)/../rfc_slice/views/rfc_slice.$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in the slice view for $corner"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> row]} {
      error "no $kind in the slice view for $corner"
    }
    lappend values [lindex [split $row ,] 4]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc report_clock_means {label} {
  set sinks [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set top [::clock_arrival::mean [dict get $sinks $corner]]
    set pins {}
    foreach slice [get_cells -filter "ref_name == rfc_slice" *] {
      lassign [clock_arrival_at [get_pins [get_full_name $slice]/clk] $corner] early late
      lappend pins [expr {($early + $late) / 2}]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set slice [expr {$pin_mean + [slice_view_latency $corner]}]
    puts [format "eco: %s clock means at %s: top registers %.1f ps, slice pins %.1f ps (%.1f to %.1f),\
      slice registers by the view %.1f ps, difference %.1f ps" $label $corner $top $pin_mean \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $slice [expr {$top - $slice}]]
  }
}

# MASTER SWAPS
# A swap between threshold voltages keeps the cell's footprint and pins, so its wires stay. Any
# other swapped cell is legalized with all others locked, and its nets are routed again.
proc same_footprint {old_name new_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $old_name {} old_cell
  regsub {_ASAP7_75t_[A-Z]+$} $new_name {} new_cell
  return [expr {$old_cell eq $new_cell}]
}

proc swap_and_route {swaps label} {
  set block [ord::get_db_block]
  set resized [dict create]
  dict for {name master_name} $swaps {
    set inst [$block findInst $name]
    if {![same_footprint [[$inst getMaster] getName] $master_name]} {
      dict set resized $name $master_name
      continue
    }
    puts "eco: $name [[$inst getMaster] getName] -> $master_name"
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $held
  }
  if {[dict size $resized] == 0} {
    puts "eco: $label: [dict size $swaps] threshold voltage swaps, no nets routed again"
    return
  }
  set swaps $resized
  global_route -start_incremental
  set fixed_status [dict create]
  dict for {name master_name} $swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    puts "eco: $name [[$inst getMaster] getName] -> $master_name"
    if {[$inst getPlacementStatus] ne "PLACED"} {
      dict set fixed_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swaps [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name status} $fixed_status {
    [$block findInst $name] setPlacementStatus $status
  }
  set nets [dict create]
  foreach name [dict keys $swaps] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(BUILD)/eco_${label}_drc.rpt
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $report -verbose 1
  puts "eco: $label: [dict size $nets] nets routed again, [route_violations $report] router violations"
}

# SLICE CLOCK PINS
# Every slice pin more than the window ahead of the latest one has the buffers that drive it
# alone moved from LVT to RVT, about 9 ps each at the slow corner, past any RVT buffer such as a
# slice clock delay buffer. The cells keep their footprints and pins, so their wires stay as routed.
proc balance_slice_clocks {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rfc_slice"} continue
    set pin [get_pins [$slice getName]/clk]
    lappend arrivals [list [get_property $pin arrival_max_rise] $slice]
  }
  set latest [tcl::mathfunc::max {*}[lmap row $arrivals {lindex $row 0}]]
  set swaps [dict create]
  foreach row $arrivals {
    lassign $row arrival slice
    if {$arrival >= $latest - $::slice_pin_window} continue
    set net [[$slice findITerm clk] getNet]
    while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF\S+)_ASAP7_75t_([LR])$} [[$driver getMaster] getName] -> cell voltage]} break
      if {$voltage eq "L"} {
        dict set swaps [$driver getName] ${cell}_ASAP7_75t_R
      }
      set net [[$driver findITerm A] getNet]
    }
    puts [format "eco: slice clocks: %s clk at %.1f ps, %.1f ps ahead of the latest" [$slice getName] \
      $arrival [expr {$latest - $arrival}]]
  }
  dict for {name master_name} $swaps {
    set inst [$block findInst $name]
    puts "eco: [$inst getName] [[$inst getMaster] getName] -> $master_name"
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $held
  }
  puts "eco: slice clocks: [dict size $swaps] buffers moved to RVT"
}

# TIMING ROOM
# A leaf moves only where the paths it changes have room, judged on the repaired layout: a faster
# leaf takes setup time from the paths into its registers and hold time from the paths out of
# them, a slower one the reverse. Input paths into the write merge's select registers lost 70 ps
# where every late leaf was made faster ahead of the repair (run r27).
set faster_leaf_room {setup 25 hold 8}   ;# ps, setup at the slow corner and hold at the fast
set slower_leaf_room {setup 12 hold 10}  ;# ps, for a leaf about 9 ps later

proc room_at {direction cells delay corner} {
  set path_ends [find_timing_paths $direction $cells -path_delay $delay -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

# The registers below a clock buffer, through the buffers and gates under it.
proc leaf_registers {leaf} {
  set cells {}
  set nets [list [[$leaf findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set output [$other getNet]
        }
      }
      if {$output ne ""} {
        lappend nets $output
      } else {
        set cell [get_cells -quiet [$inst getName]]
        if {$cell ne ""} {
          lappend cells $cell
        }
      }
    }
  }
  return $cells
}

# Each leaf is judged once a pass.
proc leaf_has_room {change leaf} {
  set key $change,[$leaf getName]
  if {![info exists ::leaf_room($key)]} {
    set registers [leaf_registers $leaf]
    if {$change eq "faster"} {
      lassign [list -to -from $::faster_leaf_room] setup_side hold_side room
    } else {
      lassign [list -from -to $::slower_leaf_room] setup_side hold_side room
    }
    set ::leaf_room($key) [expr {[room_at $setup_side $registers max slow] >= [dict get $room setup] &&
                                 [room_at $hold_side $registers min fast] >= [dict get $room hold]}]
  }
  return $::leaf_room($key)
}

# PORT REGISTER CLOCKS
# The latest port registers sit on leaf buffers under the write merge's clock gates and on one
# BUFx4 leaf 37 ps behind its parent (clkbuf_leaf_262_clk, 577.6 ps in run r21). Each leaf buffer
# that clocks a port register later than the bulk by more than the target gets a faster cell.
# A faster threshold voltage comes first, since it keeps the wires and the parent's load (the
# drive steps of run r39 slowed their siblings, and the spread grew from 39.1 to 50.9 ps). Then
# the next faster buffer: at a leaf's few fF a BUFx8 is slower than a BUFx6f (26.5 against
# 20.7 ps at 5.8 fF in the slow Liberty), and a BUFx16f slower than a BUFx12f, so the steps end
# at BUFx12f.
set faster_buffers {BUFx4 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f}
set faster_voltages {R L L SL}

proc faster_buffer {master_name} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master_name -> cell voltage]} {
    return ""
  }
  if {[dict exists $::faster_voltages $voltage]} {
    return ${cell}_ASAP7_75t_[dict get $::faster_voltages $voltage]
  }
  if {![dict exists $::faster_buffers $cell]} {
    return ""
  }
  return [dict get $::faster_buffers $cell]_ASAP7_75t_$voltage
}

# Where a leaf buffer is already a BUFx12f, or the leaf is a clock gate, the buffer above it is
# taken, up to two levels up.
proc faster_driver {inst} {
  for {set level 0} {$level < 3 && $inst ne ""} {incr level} {
    if {[faster_buffer [[$inst getMaster] getName]] ne ""} {
      return $inst
    }
    set parent ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set parent [$other getInst]
        }
      }
    }
    set inst $parent
  }
  return ""
}

# A port register is one that a path from a data input reaches, or one that starts a path to an
# output. Scan ports are left out, since the functional modes hold scan_en at 0.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -to [all_registers -data_pins] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    dict set registers [get_full_name $cell] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $registers $cell] && ![string match ICG* $master]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Up to three passes of swaps run, each on a new extraction and checked on one more.
proc balance_port_clocks {label} {
  set block [ord::get_db_block]
  set clock_pins [port_register_clock_pins]
  puts "eco: $label: [llength $clock_pins] port registers on clk"
  for {set pass 1} {$pass <= 4} {incr pass} {
    extract_routed $::env(BUILD)/eco_clocks.spef
    array unset ::leaf_room
    set arrivals {}
    foreach pin $clock_pins {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set bulk [lindex $arrivals [expr {int($::port_bulk_share * [llength $arrivals])}] 0]
    set bound [expr {$bulk + $::port_spread_target}]
    set leaves [dict create]
    set unmended 0
    foreach row $arrivals {
      lassign $row arrival pin
      if {$arrival <= $bound} continue
      set db_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set leaf ""
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [faster_driver [$iterm getInst]]
        }
      }
      if {$leaf ne "" && [leaf_has_room faster $leaf]} {
        dict set leaves [$leaf getName] [faster_buffer [[$leaf getMaster] getName]]
      } else {
        incr unmended
      }
    }
    puts [format "eco: %s pass %d: port registers %.1f to %.1f ps at the slow corner, spread %.1f ps,\
      bulk from %.1f ps, latest %s" $label $pass $earliest $latest [expr {$latest - $earliest}] $bulk \
      [get_full_name [lindex $arrivals end 1]]]
    if {[dict size $leaves] == 0 || $pass == 4} {
      break
    }
    puts "eco: $label pass $pass: [dict size $leaves] clock buffers to swap, $unmended registers left"
    swap_and_route $leaves ${label}_$pass
  }
  hold_early_port_clocks $arrivals $label
}

# EARLY PORT REGISTERS
# The earliest port registers sit on leaves of the strip's east end under the write merge's select
# registers (17 registers at 687 to 690 ps against a bulk from 695 ps, run r39) and of its west
# end (123 registers under 542 ps, run r26). Each leaf buffer that clocks a port register more
# than the target ahead of the latest one gets a slower cell: an LVT or SLVT cell moves one
# threshold voltage up, about 9 ps at the slow corner, and an RVT BUFx12f becomes a BUFx8, about
# 5 ps later at a leaf's load. Two passes run, each on a new extraction.
set slower_voltages {SL L L R}
set slower_buffers {BUFx12f BUFx8}

proc slower_buffer {master_name} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master_name -> cell voltage]} {
    return ""
  }
  if {[dict exists $::slower_voltages $voltage]} {
    return ${cell}_ASAP7_75t_[dict get $::slower_voltages $voltage]
  }
  if {![dict exists $::slower_buffers $cell]} {
    return ""
  }
  return [dict get $::slower_buffers $cell]_ASAP7_75t_$voltage
}

proc hold_early_port_clocks {arrivals label} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set latest [lindex $arrivals end 0]
    set bound [expr {$latest - $::port_spread_target}]
    set swaps [dict create]
    array unset ::leaf_room
    foreach row $arrivals {
      lassign $row arrival pin
      if {$arrival >= $bound} break
      set db_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      foreach iterm [$db_net getITerms] {
        set leaf [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $swaps [$leaf getName]]} continue
        set slower [slower_buffer [[$leaf getMaster] getName]]
        if {$slower ne "" && [leaf_has_room slower $leaf]} {
          dict set swaps [$leaf getName] $slower
        }
      }
    }
    set refused [lsort -unique [lmap key [array names ::leaf_room -glob {slower,*}] {
      expr {$::leaf_room($key) ? [continue] : [string range $key 7 end]}}]]
    puts [format "eco: early port registers pass %d: %d leaf buffers under %.1f ps to swap, %d without room: %s" \
      $pass [dict size $swaps] $bound [llength $refused] $refused]
    if {[dict size $swaps] == 0} {
      return
    }
    swap_and_route $swaps ${label}_early_$pass
    extract_routed $::env(BUILD)/eco_clocks.spef
    set arrivals [lsort -real -index 0 [lmap row $arrivals {
      list [get_property [lindex $row 1] arrival_max_rise] [lindex $row 1]}]]
    puts [format "eco: early port registers pass %d: port registers %.1f to %.1f ps at the slow corner, spread %.1f ps" \
      $pass [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
  }
}

# Four early leaves under the write merge's data gates had no hold room in the early passes and
# had it after the setup moves (run r42), where they kept the spread at 30.8 ps at TT. The early
# pass therefore runs once more after those moves.
proc hold_early_port_clocks_again {label} {
  set clock_pins [port_register_clock_pins]
  extract_routed $::env(BUILD)/eco_clocks.spef
  set arrivals [lsort -real -index 0 [lmap pin $clock_pins {list [get_property $pin arrival_max_rise] $pin}]]
  hold_early_port_clocks $arrivals $label
}
