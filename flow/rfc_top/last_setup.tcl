# LAST SETUP
# The routed repair can take its own result back and leave a path on a string of weak buffers
# (four BUFx2 taking 334 ps to axi_wdata[250], run r23). Each buffer or inverter of at most 4x
# drive whose stage takes over 40 ps, on a path under the target at the slow corner, is swapped
# for the cell of its kind with three times its drive, as for the last slews. The held port
# buffers are among them.
set setup_stage_limit 40          ;# ps
set setup_target 10               ;# ps
# At the outputs the target is higher. With both corners loaded, the port reference falls 17.6 ps
# later than in a session of the slow corner alone, which the flat check runs (969.2 against
# 986.8 ps required at axi_wdata[474], run r26).
set output_setup_target 28        ;# ps

# A stage runs from one output on the path to the next, so it holds the wire as well as the cell.
proc weak_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$previous ne "" && [regexp {^(BUF|INV)x([0-9]+)f?_} $master -> kind drive] && $drive <= 4 &&
        $arrival - $previous > $::setup_stage_limit} {
      lappend stages [get_full_name $cell]
    }
    set previous $arrival
  }
  return $stages
}

# Up to three passes run, each on a new extraction.
proc fix_last_setup {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    extract_routed $::env(BUILD)/eco_setup.spef
    set path_ends [concat \
      [find_timing_paths -path_delay max -corner slow -slack_max $::setup_target \
         -group_path_count 200 -endpoint_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay max -corner slow -slack_max $::output_setup_target \
         -group_path_count 200 -endpoint_path_count 1]]
    set swaps [dict create]
    foreach path_end $path_ends {
      foreach name [weak_stages $path_end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set stronger [stronger_master [[$inst getMaster] getName]]
        if {$stronger ne ""} {
          dict set swaps $name $stronger
        }
      }
    }
    puts [format "eco: setup pass %d: %d endpoints under %d ps (outputs %d ps) at the slow corner, worst %.1f ps,\
      %d cells to swap" $pass [llength $path_ends] $::setup_target $::output_setup_target \
      [worst_slack -max -corner slow] [dict size $swaps]]
    if {[dict size $swaps] == 0} {
      break
    }
    swap_and_route $swaps setup_$pass
  }
}
