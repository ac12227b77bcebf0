source [file dirname [info script]]/setup.tcl
load_stage_corners cts {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL ROUTE
# A few gcell edges of the strip stay short of tracks at the end of global routing. The route
# goes on, and detailed routing settles them or leaves violations that sign-off lists.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/route_congestion.rpt -verbose \
  -allow_congestion
set channel [open $::env(BUILD)/route_congestion.rpt]
puts "route: [regexp -all -line {^violation type} [read $channel]] gcell edges over the adjusted capacity"
close $channel

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# The margins are those of the clock tree stage.
set setup_margin 20               ;# ps
set hold_margin 5                 ;# ps
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: %s setup %.1f ps, tns %.1f ps, hold %.1f ps on global routes" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# FILL
# Fill goes in before detailed routing, so the router sees every cell of the GDS. Each
# threshold flavour has its own implant layer and gets its own fill.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The wires of the southern row that cross the northern slices on M6 and M7 meet the slices'
# straps there, and a first call can stop with violations left over a slice. A second call
# goes on from its wires.
proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

set report $::env(BUILD)/route_drc.rpt
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $report -verbose 1]
file delete -force $report
detailed_route {*}$route_options
set violations [route_violations $report]
for {set call 2} {$call <= 2 && $violations > 0} {incr call} {
  puts "route: $violations router violations, detailed routing call $call"
  detailed_route {*}$route_options
  set left [route_violations $report]
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

# CHECKS
# A layout with violations still goes on to the ECO stage and sign-off, which list them.
puts "route: $violations router violations"
if {$violations > 0} {
  puts "WARNING: detailed routing left $violations violations (see $report)"
}

save_stage route
