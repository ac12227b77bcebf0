set flow_dir $::env(FLOW_DIR)
set hard_blocks {}
source $flow_dir/lib/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$flow_dir/../constraints/rfc_top_$mode.sdc"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set name "flat_timing $mode $corner"
file mkdir $report_dir

proc give_up {message} {
  puts "FAIL $::name: $message"
  exit 1
}

foreach file [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $sdc] {
  if {![file readable $file]} {
    give_up "$file cannot be read"
  }
}

# LIBRARIES AND NETLISTS
# The slice is read as its netlist, so its timing view must stay out of the session.
foreach file [concat [cell_libraries $corner] [list $lib_dir/fakeram_256x64.lib]] {
  read_liberty $file
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rfc_top

foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    give_up "$slice is not linked to the slice netlist"
  }
}

# PARASITICS
proc spef_divider {file} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $channel
      return $divider
    }
  }
  close $channel
  return /
}

# The sign-off extraction writes DIVIDER | where a flat layout has slashes in its names. Only
# OpenSTA's own reader can take that form, through its path divider.
proc read_parasitics {file args} {
  set divider [spef_divider $file]
  if {$divider eq "/"} {
    read_spef {*}$args $file
  } elseif {[llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  } else {
    give_up "$file has DIVIDER $divider, which this timer cannot read"
  }
}

read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
  read_parasitics $::env(SLICE_SPEF) -path $slice
}

# Drivers without parasitics count only where their net has a load. Unused SRAM outputs, ties
# and carry outputs drive nothing, and extraction leaves their nets out.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  give_up "no parasitic annotation count in: $annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {![string match " *" $line] || $pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $pin_name
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $missing] of them with loads"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# SLACK
proc slack_figure {command} {
  tee -variable text $command
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    give_up "no figure in '[string trim $text]' from '$command'"
  }
  return $value
}

set setup_wns [slack_figure {report_worst_slack -max -digits 2}]
set setup_tns [slack_figure {report_tns -max -digits 2}]
set hold_wns [slack_figure {report_worst_slack -min -digits 2}]
set hold_tns [slack_figure {report_tns -min -digits 2}]

set report [file join $report_dir ${mode}_$corner.rpt]
tee -quiet -file $report {report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 2}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 2}
tee -quiet -append -file $report {report_check_types -max_delay -min_delay -recovery -removal -violators -digits 2}

# CLOCK BALANCE
# The port budgets count from the mean arrival over both levels' registers, so the slices' and
# the top's own registers must be reached within 10 ps of each other on average.
set balance_limit 10.0            ;# ps
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  give_up "clock arrivals for [dict size $sinks] corners, where one was loaded"
}
set slice_arrivals {}
set top_arrivals {}
dict for {pin latency} [lindex $sinks 1] {
  if {[lindex [split [get_full_name $pin] /] 0] in $slices} {
    lappend slice_arrivals $latency
  } else {
    lappend top_arrivals $latency
  }
}
if {[llength $slice_arrivals] == 0 || [llength $top_arrivals] == 0} {
  give_up "no clock arrivals at the slices' or the top's registers"
}
set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set balance [expr {$top_mean - $slice_mean}]
puts [format "balance: %d slice registers at %.2f ps, %d top registers at %.2f ps, difference %.2f ps" \
  [llength $slice_arrivals] $slice_mean [llength $top_arrivals] $top_mean $balance]

set figures [format "setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps, clock means %.2f ps apart (at most %.1f)" \
  $setup_wns $setup_tns $hold_wns $hold_tns $balance $balance_limit]
if {[llength $missing] > 0} {
  give_up "$figures, but [llength $missing] loaded nets lack parasitics ([lrange $missing 0 4])"
}
if {$setup_wns < 0 || $hold_wns < 0 || abs($balance) > $balance_limit} {
  puts "FAIL $name: $figures (report $report)"
  exit 1
}
puts "PASS $name: $figures (report $report)"
