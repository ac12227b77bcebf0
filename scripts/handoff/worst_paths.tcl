# Full paths of the worst endpoints of one mode and corner of the top, setup and hold, on the
# sign-off run's layout, parasitics and effective constraints, for the hand-off's timing reports.
# The sign-off reports hold five paths of each path group; these hold COUNT endpoints of each.
set corner $::env(CORNER)
set count $::env(COUNT)
foreach file [list $::env(LAYOUT) $::env(SPEF) $::env(MODE_SDC) $::env(SLICE_LIB)] {
  if {![file readable $file]} {
    puts "ERROR: $file cannot be read"
    exit 1
  }
}

set flow_dir $::env(FLOW_DIR)
set hard_blocks {}
source $flow_dir/lib/setup.tcl
suppress_message STA 1212
foreach file [concat [cell_libraries $corner] [list $lib_dir/fakeram_256x64.lib $::env(SLICE_LIB)]] {
  read_liberty $file
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
# The sign-off run wrote its constraints in ns and fF, where the platform's Liberty is in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(MODE_SDC)

foreach {check kind} {setup max hold min} {
  set report $::env(OUTPUT_PREFIX).$check.rpt
  report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {fanout cap slew} -digits 5 > $report
  puts "worst_paths: $check [format %.4f [worst_slack -$kind]] ns, written to $report"
}
