source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
load_stage cts $corner

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

file mkdir $::env(BUILD)/views
write_timing_model -library_name ${design}_$corner $::env(BUILD)/views/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$design.lef
}
