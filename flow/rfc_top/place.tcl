source [file dirname [info script]]/setup.tcl
load_netlist $::env(BUILD)/synth.v slow
read_constraints $::env(SDC)

# FLOORPLAN AND PINS
source $flow_dir/rfc_top/floorplan.tcl
source $flow_dir/pins/place_pins.tcl

# CLAMPS
# Each slice output must reach exactly one clamp AND2 over a net of its own, so repair may
# neither buffer these nets nor resize or swap the clamps.
set clamp_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rfc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        [$load getInst] setDoNotTouch 1
        incr clamp_count
      }
    }
  }
}
puts "clamps: $clamp_count held"

# SCAN FLOPS
source $flow_dir/scan/swap.tcl

# POWER GRID
source $flow_dir/rfc_top/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS
save_stage floorplan

# FIRST PLACEMENT
# A quick placement without timing, only to order the scan chains by location.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_placement -density $place_density -skip_io

# SCAN CHAINS
source $flow_dir/scan/stitch.tcl

# PLACEMENT
# Placement and repair put some of the buffers they add into the group of a band's cell,
# which holds them inside that band, far from the wires they drive. Every added cell
# therefore leaves its band, and a second placement pass, without timing so that it adds no
# buffers, moves them out onto their wires.
set band_members [dict create]
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    dict set band_members [$inst getName] 1
  }
}

proc release_added_cells {members} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {![dict exists $members [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "bands: $released added cells released"
}

global_placement -incremental -timing_driven -density $place_density
release_added_cells $band_members
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design

# The clamps and their nets are held, so repair works on the paths behind the landing registers.
repair_timing -setup -setup_margin 0.0
release_added_cells $band_members
detailed_placement
check_placement -verbose

# CHECKS
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
fail_on_unconstrained

save_stage place
