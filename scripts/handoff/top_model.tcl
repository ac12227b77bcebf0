set flow_dir $::env(FLOW_DIR)
set hard_blocks {}
source $flow_dir/lib/setup.tcl
suppress_message STA 1212

set corner $::env(CORNER)
foreach file [list $::env(LAYOUT) $::env(SPEF) $::env(SLICE_LIB) $::env(SDC)] {
  if {![file readable $file]} {
    puts "ERROR: $file cannot be read"
    exit 1
  }
}

# LAYOUT AT ONE CORNER
# Only this corner's libraries are loaded, so every arc of the model is of this corner.
foreach file [concat [cell_libraries $corner] [list $lib_dir/fakeram_256x64.lib $::env(SLICE_LIB)]] {
  read_liberty $file
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(SDC)
if {[llength [get_cells -hierarchical -filter "ref_name == rfc_slice"]] != 8} {
  puts "ERROR: $::env(LAYOUT) does not hold eight rfc_slice instances"
  exit 1
}
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name rfc_top_$corner -cell_name rfc_top $::env(MODEL)
puts "model: $corner written to $::env(MODEL)"
