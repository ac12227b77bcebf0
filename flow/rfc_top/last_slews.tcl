# LAST SLEWS
# The repair's last rounds are undone for too little gain, and leave drivers too weak for the
# wires they got: through the crowded strip a net's wire ran up to seven times its pins' span on
# M6 and M7 (a BUFx2 on 141 um for 21 um, 206 ps at its output, run r18), and held cells of the
# scan_en tree and the clamps are not the repair's to size. Each driver of a pin over the target
# at the slow corner is swapped for the smallest cell of its kind and threshold voltage with at
# least three times its drive, or gets a buffer halfway to its loads where it is already the
# strongest. The new and resized cells are legalized with every other cell locked, and their
# nets are routed again. Up to three passes run, each on a new extraction.
set slew_target 150               ;# ps, against the SDC's 160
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

proc fix_last_slews {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    extract_routed $::env(BUILD)/eco_slews.spef
    set pins [slow_pins $::slew_target]
    set drivers [dict create]
    set split_nets [dict create]
    set unmended {}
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
      } elseif {[stronger_master [[$driver getMaster] getName]] ne ""} {
        dict set drivers [$driver getName] $driver
      } elseif {![$db_net isDoNotTouch] && [[$driver getMaster] getType] eq "CORE"} {
        dict set split_nets [$db_net getName] [list $db_net $driver $output [get_nets -of_objects $pin]]
      } else {
        lappend unmended $name
      }
    }
    puts "eco: slews pass $pass: [llength $pins] pins over $::slew_target ps at the slow corner,\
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

    # A driver that is already the strongest of its kind gets a buffer halfway to its loads.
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
      set x [ord::dbu_to_microns [expr {($driver_x + $load_x / $loads) / 2}]]
      set y [ord::dbu_to_microns [expr {($driver_y + $load_y / $loads) / 2}]]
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
    # A band can be full, so a larger cell in it may find no site. The swaps are then taken back,
    # first those of the cells in a band and then all, until the legalizer places every cell.
    foreach scope {band all} {
      if {![catch {detailed_placement} message]} break
      set restored 0
      dict for {name old_master} $old_masters {
        set driver [$block findInst $name]
        if {$scope eq "band" && [$driver getGroup] eq "NULL"} continue
        if {[$driver getMaster] eq $old_master} continue
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster $old_master
        $driver setDoNotTouch $held
        incr restored
      }
      puts "eco: slews pass $pass: legalization failed, $restored swaps taken back ($scope)"
      if {$scope eq "all" && [catch {detailed_placement} message]} {
        error "eco: slews pass $pass: legalization failed with every swap taken back: $message"
      }
    }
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
    set report $::env(BUILD)/eco_slews_drc.rpt
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
      -output_drc $report -verbose 1
    puts "eco: slews pass $pass: [dict size $nets] nets routed again, [route_violations $report] router violations"
  }
}
