set flow_dir $::env(FLOW_DIR)
set hard_blocks {}
source $flow_dir/lib/setup.tcl
suppress_message STA 1212

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set rails {VDD VDD_SW VSS}
set name "ir_modes $mode"
set table_file [file join $report_dir ir_$mode.txt]
file mkdir $report_dir
file delete $table_file

proc give_up {message} {
  puts "FAIL $::name: $message"
  exit 1
}

set inputs [list $::env(TOP_LAYOUT) $::env(TOP_SPEF) $::env(SLICE_LEF) $::env(SLICE_LIB) $::env(POWER_SOURCES)]
if {$mode eq "func_on"} {
  lappend inputs $::env(INSTANCE_POWER) $::env(SLICE_REPORT)
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "$file cannot be read"
  }
}

# DESIGN AT THE TYPICAL CORNER
# Power is taken at the typical corner, as the sign-off power and drop checks take it.
foreach file [concat [cell_libraries typical] [list $lib_dir/fakeram_256x64.lib $::env(SLICE_LIB)]] {
  read_liberty $file
}
if {[file extension $::env(TOP_LAYOUT)] eq ".odb"} {
  read_db $::env(TOP_LAYOUT)
} else {
  read_physical
  read_lef $::env(SLICE_LEF)
  read_def $::env(TOP_LAYOUT)
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rfc_top_$mode.sdc

set block [ord::get_db_block]
foreach rail $rails {
  if {[$block findNet $rail] eq "NULL"} {
    give_up "the layout has no net $rail"
  }
}

# M8 and M9 have no resistance in the platform. These are the extraction rules' figures, which
# the power grid script also sets.
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set seq_library [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]
set channel [open $seq_library]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $channel] -> supply
close $channel
foreach rail {VDD VDD_SW} {
  set_pdnsim_net_voltage -net $rail -voltage $supply
}
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER OF THE MODE
# func_on takes each top cell's power from the sign-off power table of the workload, and each
# slice at the power of its own sign-off run. func_off has VDD_SW off and the ingest and AXI
# ports quiet, so the top draws its clock, idle logic and leakage, at the timer's own estimate.
set scene [sta::cmd_scene]
set slice_milliwatts 0.0
if {$mode eq "func_off"} {
  set_power_activity -input -activity 0.0
}

# The analysis adds the power given to an instance to the timer's own estimate for it, which at
# the timer's default activity came to 114 mW over the top's cells against the workload's
# 46.6 mW (run r21). A given power is therefore set less that estimate.
set estimates [dict create]
foreach cell [get_cells *] {
  dict set estimates [string map {\\ {}} [get_full_name $cell]] [lindex [sta::instance_power $cell $scene] 3]
}
proc give_power {inst watts} {
  set cell_name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::estimates $cell_name]} {
    give_up "the timer has no instance $cell_name"
  }
  psm::set_inst_power $inst $::scene [expr {$watts - [dict get $::estimates $cell_name]}]
}

if {$mode eq "func_on"} {
  package require json
  set channel [open $::env(SLICE_REPORT)]
  set slice_report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $slice_report figures power_mw]} {
    give_up "$::env(SLICE_REPORT) gives no power_mw"
  }
  set slice_milliwatts [dict get $slice_report figures power_mw]

  # The power table names instances without the escapes that the layout keeps.
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $::env(INSTANCE_POWER)]
  gets $channel header
  set top_watts 0.0
  set given 0
  set given_names [dict create]
  set missing 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance_name cell internal switching leakage total
    if {![dict exists $by_name $instance_name]} {
      incr missing
      continue
    }
    give_power [dict get $by_name $instance_name] $total
    dict set given_names $instance_name 1
    set top_watts [expr {$top_watts + $total}]
    incr given
  }
  close $channel
  if {$missing > 0 || $given == 0} {
    give_up "$given instances have a power, $missing in the table are not in the layout"
  }
  # Cells that the table leaves out draw nothing.
  set unlisted 0
  dict for {cell_name inst} $by_name {
    if {![dict exists $given_names $cell_name] && [dict exists $estimates $cell_name] &&
        [dict get $estimates $cell_name] != 0.0} {
      give_power $inst 0.0
      incr unlisted
    }
  }
  puts "power: $given cells from the table, $unlisted others set to nothing"
} elseif {$mode eq "func_off"} {
  tee -variable power_report {report_power}
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> top_watts]} {
    give_up "no total in the power report"
  }
} else {
  give_up "no power is defined for mode $mode"
}
foreach slice $slices {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    give_up "the layout has no $slice"
  }
  give_power $inst [expr {$slice_milliwatts / 1000.0}]
}
puts [format "power: top %.2f mW, each slice %.2f mW" [expr {1000 * $top_watts}] $slice_milliwatts]

# SOURCES
# Each rail is fed at the points under its bumps that the power grid script wrote. Each point
# stands for a square as wide as the 1.6 um M9 strap under it.
set channel [open $::env(POWER_SOURCES)]
set text [read $channel]
close $channel
set results {}
set table [open $table_file w]
foreach rail $rails {
  # Each rail's list stands on a line of its own. Tcl takes a pattern's greediness from its first
  # quantifier, so a lazy match over the whole text ran on into the lists of the other rails.
  if {![regexp -line "^sources\\.$rail = (\\\[.*\\\])$" $text -> points]} {
    give_up "$::env(POWER_SOURCES) has no sources for $rail"
  }
  set vsrc [file join $report_dir ir_${mode}_$rail.vsrc]
  set channel [open $vsrc w]
  set count 0
  foreach {point x y} [regexp -all -inline {"M9",\s*([0-9.]+),\s*([0-9.]+)} $points] {
    puts $channel [format "%s, %s, 1.6, %s" $x $y [expr {$rail eq "VSS" ? 0 : $supply}]]
    incr count
  }
  close $channel
  if {$count == 0} {
    give_up "no M9 source point for $rail"
  }

  # DROP
  set log [file join $report_dir ir_${mode}_$rail.log]
  tee -file $log [list analyze_power_grid -net $rail -vsrc $vsrc \
    -voltage_file [file join $report_dir ir_${mode}_$rail.voltage.csv]]
  set channel [open $log]
  set output [read $channel]
  close $channel
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e+]+)\s*V} $output -> drop]} {
    give_up "no worst-case drop for $rail in $log"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "IR %s %s %.3f mV %.3f%% of %.2f V, %d sources" $mode $rail [expr {1000 * $drop}] $percent $supply $count]
  puts $table [format "%s %s %.6f %.6f" $mode $rail [expr {1000 * $drop}] $percent]
  lappend results [format "%s %.3f%%" $rail $percent]
}
close $table

puts "PASS $name: analysed, drop [join $results {, }] of the supply, judged in check_ir"
