# LAST SLEWS
# The repair's last rounds are undone for too little gain, and leave drivers too weak for the
# wires they got: through the crowded strip a net's wire ran up to seven times its pins' span on
# M6 and M7 (a BUFx2 on 141 um for 21 um, 206 ps at its output, run r18), and held cells of the
# scan_en tree and the clamps are not the repair's to size. Each driver of a pin over the target
# at the slow corner is swapped for the smallest cell of its kind and threshold voltage with at
# least three times its drive, or gets a buffer halfway to its loads where it is already the
# strongest or its wire is long. The new and resized cells are legalized with every other cell
# locked, and their nets are routed again. Each pass runs on a new extraction.
set slew_target 150               ;# ps, against the SDC's 160
set split_span 100.0              ;# um of pin span, beyond which a net is split rather than its driver swapped
set band_fill_most 0.9            ;# share of a band's area that swaps may fill
set drive_ladders {
  BUF {2 3 4f 5 6f 8 10 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
  AND2 {2 4 6}
  SDFH {1 2 3 4}
}

proc stronger_master {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind drive suffix]} {
    return ""
  }
  if {![dict exists $::drive_ladders $kind]} {
    return ""
  }
  set ladder [dict get $::drive_ladders $kind]
  set current [string trimright $drive f]
  set choice ""
  foreach step $ladder {
    set strength [string trimright $step f]
    if {$strength <= $current} continue
    set candidate ${kind}x${step}_$suffix
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
    set choice $candidate
    if {$strength >= 3 * $current} break
  }
  return $choice
}

proc slow_pins {target} {
  set_max_transition $target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
  read_constraints $::env(SDC)
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# BANDS
# The clamp and transit bands are closed regions, and hold repair fills some of them (896 hold
# buffers filled u_slice6's band, run r39). A swap in a band is made only while the band stays
# under the fill share, and a net split never puts its buffer inside a band.
proc band_fill {group} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set used 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list $used [expr {double([$box dx]) * [$box dy]}]]
}

proc outside_bands {x y toward_y} {
  set row_height [ord::microns_to_dbu 0.27]
  foreach group [[ord::get_db_block] getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {$toward_y >= ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $row_height}]
      } else {
        set y [expr {[$box yMin] - $row_height}]
      }
    }
  }
  return [list $x $y]
}

# LEGALIZATION
# The legalizer names the cells that it could not place. Only their swaps are taken back, and it
# runs again. Where it names none of them, the swaps in bands and then all are taken back.
proc legalize_placement {} {
  detailed_placement
}

proc take_back {block old_masters names} {
  set restored 0
  foreach name $names {
    if {![dict exists $old_masters $name]} continue
    set driver [$block findInst $name]
    set old_master [dict get $old_masters $name]
    if {[$driver getMaster] eq $old_master} continue
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster $old_master
    $driver setDoNotTouch $held
    incr restored
  }
  return $restored
}

proc legalize_swaps {block old_masters step} {
  set log $::env(BUILD)/eco_legalize.log
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {tee -file $log legalize_placement}]} {
      return
    }
    set channel [open $log]
    set names [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} [read $channel]]
    close $channel
    set failed [lmap {match name} $names {set name}]
    set restored [take_back $block $old_masters $failed]
    puts "eco: $step: legalization failed on [llength $failed] cells, $restored swaps taken back"
    if {$restored == 0} break
  }
  foreach scope {band all} {
    set names [dict keys $old_masters]
    if {$scope eq "band"} {
      set names [lmap name $names {expr {[[$block findInst $name] getGroup] eq "NULL" ? [continue] : $name}}]
    }
    set restored [take_back $block $old_masters $names]
    puts "eco: $step: legalization failed, $restored swaps taken back ($scope)"
    if {![catch {legalize_placement}]} {
      return
    }
  }
  error "eco: $step: legalization failed with every swap taken back"
}

proc pin_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc fix_last_slews {label passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    extract_routed $::env(BUILD)/eco_$label.spef
    set pins [slow_pins $::slew_target]
    set drivers [dict create]
    set split_nets [dict create]
    set unmended {}
    set band_area [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        lappend unmended $name
        continue
      }
      set db_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set driver ""
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set output $iterm
        }
      }
      if {$driver eq "" || [$db_net getSigType] eq "CLOCK"} {
        lappend unmended $name
        continue
      }
      if {[dict exists $drivers [$driver getName]] || [dict exists $split_nets [$db_net getName]]} continue
      set splittable [expr {![$db_net isDoNotTouch] && [[$driver getMaster] getType] eq "CORE"}]
      set stronger [stronger_master [[$driver getMaster] getName]]

      # Room in the driver's band
      set group [$driver getGroup]
      set room 1
      if {$stronger ne "" && $group ne "NULL"} {
        if {![dict exists $band_area [$group getName]]} {
          dict set band_area [$group getName] [band_fill $group]
        }
        lassign [dict get $band_area [$group getName]] used area
        set master [[ord::get_db] findMaster $stronger]
        set grown [expr {double([$master getWidth] - [[$driver getMaster] getWidth]) * [$master getHeight]}]
        if {$used + $grown > $::band_fill_most * $area} {
          set room 0
        } else {
          dict set band_area [$group getName] [list [expr {$used + $grown}] $area]
        }
      }

      if {$splittable && ($stronger eq "" || !$room || [pin_span $db_net] > $::split_span)} {
        dict set split_nets [$db_net getName] [list $db_net $driver $output [get_nets -of_objects $pin]]
      } elseif {$stronger ne "" && $room} {
        dict set drivers [$driver getName] $driver
      } else {
        lappend unmended $name
      }
    }
    puts "eco: $label pass $pass: [llength $pins] pins over $::slew_target ps at the slow corner,\
      [dict size $drivers] drivers to swap, [dict size $split_nets] nets to split,\
      [llength $unmended] pins left: $unmended"
    if {[dict size $drivers] + [dict size $split_nets] == 0} {
      break
    }

    global_route -start_incremental
    set fixed_status [dict create]
    set old_masters [dict create]
    foreach driver [dict values $drivers] {
      dict set old_masters [$driver getName] [$driver getMaster]
      set master [[ord::get_db] findMaster [stronger_master [[$driver getMaster] getName]]]
      puts "eco: [$driver getName] [[$driver getMaster] getName] -> [$master getName]"
      if {[$driver getPlacementStatus] ne "PLACED"} {
        dict set fixed_status [$driver getName] [$driver getPlacementStatus]
        $driver setPlacementStatus PLACED
      }
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $master
      $driver setDoNotTouch $held
    }

    # SPLITS
    # The buffer goes halfway between the driver and the mean of its loads, or just outside the
    # band that this point falls in.
    set movable $drivers
    foreach {net_name entry} $split_nets {
      lassign $entry db_net driver output sta_net
      lassign [$output getAvgXY] found driver_x driver_y
      set load_x 0
      set load_y 0
      set loads 0
      foreach iterm [$db_net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        incr load_x $x
        incr load_y $y
        incr loads
      }
      set load_x [expr {$load_x / $loads}]
      set load_y [expr {$load_y / $loads}]
      lassign [outside_bands [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] $load_y] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> suffix
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      insert_buffer -net $sta_net \
        -buffer_cell BUFx6f_$suffix -location [list $x $y] -buffer_name slew_split -net_name slew_split_net
      $driver setDoNotTouch $held
      foreach iterm [[$output getNet] getITerms] {
        set buffer [$iterm getInst]
        if {$buffer ne $driver} {
          puts "eco: [$driver getName] [[$driver getMaster] getName] -> [$buffer getName] at $x $y"
          dict set movable [$buffer getName] $buffer
        }
      }
    }

    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    legalize_swaps $block $old_masters "$label pass $pass"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name status} $fixed_status {
      [$block findInst $name] setPlacementStatus $status
    }
    set nets [dict create]
    foreach cell [dict values $movable] {
      foreach iterm [$cell getITerms] {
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
    puts "eco: $label pass $pass: [dict size $nets] nets routed again, [route_violations $report] router violations"
  }
}
