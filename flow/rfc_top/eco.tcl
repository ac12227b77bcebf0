source [file dirname [info script]]/setup.tcl
load_stage_corners route {slow fast}
set ::clock_tree_built 1

read_constraints $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, so one extraction serves both corners.
set rules $platform_dir/rcx_patterns.rules
proc extract {rules spef} {
  extract_routed $spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

extract $rules $::env(BUILD)/eco_before.spef

# TIMING BEFORE
report_corners before
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
set fill_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_cells [[$inst getMaster] getName] 1
  }
}
set fill_cells [dict keys $fill_cells]
remove_fillers

# CLAMPS NEAR THEIR PINS
# Placement leaves some clamps far along their band from the slice pin that each takes (up to
# 107 um, run r14), and the slice's output buffer misses the slew limit on that wire, which may
# take no cell. Each clamp over 40 um from its pin moves to the free sites of its band nearest
# the pin, and the nets on it are routed again. With every clamp over its pin, detailed routing
# did not close (runs r11 and r17), so the others stay.
set clamp_reach [ord::microns_to_dbu 40.0]

proc row_gaps {left right occupied} {
  set gaps {}
  set start $left
  foreach interval [lsort -integer -index 0 $occupied] {
    lassign $interval low high
    if {$low > $start} {
      lappend gaps [list $start [expr {min($low, $right)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $right} {
    lappend gaps [list $start $right]
  }
  return $gaps
}

# Moves a cell to the free sites of a band nearest to x, and returns how far it moved along, or -1
# when the band has no free site for it.
proc move_into_band {inst band x} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
      lappend rows $row
      set occupied($row) {}
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$band yMin] || [$other_box yMin] >= [$band yMax]} continue
    foreach row $rows {
      set box [$row getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend occupied($row) [list [$other_box xMin] [$other_box xMax]]
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set target [expr {$x - $width / 2}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {max([$box xMin], [$band xMin])}]
    set right [expr {min([$box xMax], [$band xMax])}]
    foreach gap [row_gaps $left $right $occupied($row)] {
      lassign $gap low high
      set first [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$box xMin] + (($high - $width - [$box xMin]) / $site) * $site}]
      if {$last < $first} continue
      set place [expr {[$box xMin] + (($target - [$box xMin]) / $site) * $site}]
      set place [expr {min(max($place, $first), $last)}]
      if {$best eq "" || abs($place - $target) < [lindex $best 0]} {
        set best [list [expr {abs($place - $target)}] $row $place]
      }
    }
  }
  if {$best eq ""} {
    return -1
  }
  lassign $best distance row place
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $place [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $distance
}

global_route -start_incremental
set moved_clamps 0
set followed_buffers 0
set unmoved_cells 0
set clamp_nets [dict create]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "rfc_slice"} continue
  set band [lindex [[$block findRegion clamps_[$slice getName]] getBoundaries] 0]
  set group [$block findGroup clamps_[$slice getName]]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $slice} continue
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $clamp_reach} continue
      # Repair buffers can fill a band. A clamp that finds no free site stays where placement
      # put it, and the slew passes below take its wire.
      if {[move_into_band $clamp $band $pin_x] < 0} {
        puts "eco: no free site for [$clamp getName] in its band, left in place"
        incr unmoved_cells
        continue
      }
      # A held buffer behind the clamp (each scan_out clamp's) follows it into the band. Left
      # behind, it was up to 95 um from the clamp, which missed the slew limit on that wire
      # (214 ps at scan_out_18_clamp21749/A, run r18).
      set moved [list $clamp]
      set clamp_output [[$clamp findITerm Y] getNet]
      if {$clamp_output ne "NULL" && [$clamp_output isDoNotTouch]} {
        foreach output_load [$clamp_output getITerms] {
          set follower [$output_load getInst]
          if {$follower eq $clamp || ![$output_load isInputSignal] || ![$follower isDoNotTouch] ||
              ![regexp {^BUF} [[$follower getMaster] getName]]} continue
          set joined 0
          if {[$follower getGroup] eq "NULL"} {
            $group addInst $follower
            set joined 1
          } elseif {[$follower getGroup] ne $group} {
            continue
          }
          if {[move_into_band $follower $band $pin_x] < 0} {
            if {$joined} {
              $group removeInst $follower
            }
            puts "eco: no free site for [$follower getName] in its band, left in place"
            incr unmoved_cells
            continue
          }
          lappend moved $follower
          incr followed_buffers
        }
      }
      foreach cell $moved {
        foreach cell_iterm [$cell getITerms] {
          set cell_net [$cell_iterm getNet]
          if {$cell_net ne "NULL" && ![$cell_net isSpecial]} {
            dict set clamp_nets [$cell_net getName] $cell_net
          }
        }
      }
      incr moved_clamps
    }
  }
}
# SLICE CLOCK DELAY
# The tree reached u_slice6 and u_slice7 about 33 ps ahead of the latest slice pin at the slow
# corner (run r39), more than a threshold voltage swap of their pin buffers can take up, and left
# the slices' registers 12.3 ps ahead of the top's on average. A slice pin more than the window
# ahead of the latest gets a BUFx12f beside its pin buffer, about 20 ps. This runs ahead of the
# repair, so that hold repair sees the later slice clock.
set slice_delay_window 20.0       ;# ps at the slow corner
set slice_delay_cell BUFx12f_ASAP7_75t_R
set slice_pins {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] eq "rfc_slice"} {
    lappend slice_pins [list [get_property [get_pins [$slice getName]/clk] arrival_max_rise] $slice]
  }
}
set latest_slice_pin [tcl::mathfunc::max {*}[lmap row $slice_pins {lindex $row 0}]]
set delay_buffers {}
foreach row $slice_pins {
  lassign $row arrival slice
  if {$arrival >= $latest_slice_pin - $slice_delay_window} continue
  set clock_net [[$slice findITerm clk] getNet]
  set pin_buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_buffer [$iterm getInst]
    }
  }
  lassign [$pin_buffer getLocation] x y
  set held [$pin_buffer isDoNotTouch]
  $pin_buffer setDoNotTouch 0
  insert_buffer -net [get_nets [$clock_net getName]] -buffer_cell $slice_delay_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slice_clock_delay -net_name slice_clock_delay_net
  $pin_buffer setDoNotTouch $held
  set buffer ""
  foreach iterm [[[$slice findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSigType CLOCK
      dict set clamp_nets [$net getName] $net
    }
  }
  lappend delay_buffers $buffer
  puts [format "eco: slice clock delay: %s clk at %.1f ps, %.1f ps ahead of the latest, %s added" \
    [$slice getName] $arrival [expr {$latest_slice_pin - $arrival}] [$buffer getName]]
}
if {[llength $delay_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $delay_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $delay_buffers {
    $buffer setPlacementStatus FIRM
  }
}

foreach net [dict values $clamp_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set clamp_report $::env(BUILD)/eco_clamps_drc.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $clamp_report -verbose 1
puts "eco: $moved_clamps clamps moved to their pins with $followed_buffers held buffers behind them,\
  $unmoved_cells cells without a free site, [llength $delay_buffers] slice clock delay buffers,\
  [dict size $clamp_nets] nets routed again,\
  [route_violations $clamp_report] router violations"

# The scan_en tree below its root is released for the repair. The tree builder moved clock
# gates away from their leaves, and those leaves missed the slew limit (231 ps at a gate's SE
# pin, run r16). The tree's cells stay fixed where they stand.
set tree_nets {}
set tree_cells {}
set next [list [[$block findBTerm scan_en] getNet]]
while {[llength $next] > 0} {
  set nets $next
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {[$output isDoNotTouch]} {
          lappend tree_cells $inst
          lappend tree_nets $output
          lappend next $output
        }
      }
    }
  }
}
# The root buffer is the port's own buffer, and stays held.
set tree_cells [lrange $tree_cells 1 end]
foreach object [concat $tree_cells $tree_nets] {
  $object setDoNotTouch 0
}
set tree_cell_names [lmap inst $tree_cells {$inst getName}]
set tree_net_names [lmap net $tree_nets {$net getName}]
puts "eco: [llength $tree_cells] scan_en tree buffers released"

# The margins are those of the clock tree stage.
set setup_margin 20               ;# ps
set hold_margin 5                 ;# ps
set report $::env(BUILD)/eco_drc.rpt
file delete -force $report
if {[repair_routed $setup_margin $hold_margin]} {
  source $flow_dir/rfc_top/last_slews.tcl
  fix_last_slews slews 3

  # CLOCK BALANCE
  # The clock moves follow the repair, which they would otherwise send elsewhere (run r27).
  source $flow_dir/rfc_top/clock_balance.tcl
  report_clock_means before
  balance_slice_clocks
  balance_port_clocks port_clocks
  source $flow_dir/rfc_top/last_setup.tcl
  fix_last_setup
  hold_early_port_clocks_again port_clocks_last

  # The clock and setup moves can leave a few slews over the target again (scan_out_7_clamp23281/A
  # at 169 ps, run r40), so two more slews passes follow them. One left a split buffer over the
  # limit (rebuffer13114/A at 163 ps, run r41), which the second makes stronger.
  fix_last_slews final_slews 2
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set violations [check_routes $report $report]
} else {
  proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort $pins]
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # TOUCHED NETS
  # Every net on a cell that is new, resized or moved, and every net whose pins changed, loses
  # its wires and is routed again.
  set added 0
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $now} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets routed again"

  # ROUTE AGAIN
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1
  set channel [open $report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
# Repair may have removed some of them, so they are found again by name.
foreach name $tree_cell_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $tree_net_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# CHECKS
puts "eco: $violations router violations"
if {$violations > 0} {
  puts "WARNING: the ECO left $violations router violations (see $report)"
}

# The database is written ahead of the last extraction, which can drop the router's patches.
save_stage final

# TIMING AFTER
extract $rules $::env(BUILD)/eco_after.spef
report_corners after
report_clock_means after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
