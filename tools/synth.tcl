set out $::env(SYN_OUT)
file mkdir $out

set_thread_count $::env(SYN_THREADS)

# LIBRARIES
foreach lib $::env(SYN_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYN_DONT_USE)

# RTL
# Registers keep their RTL names and polarity, and constant or equal ones stay, so the
# sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options [list -top $::env(SYN_TOP)]
foreach parameter $::env(SYN_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYN_RTL)
link_design $::env(SYN_TOP)

# CONSTRAINTS
read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# Instantiated clock gates and clamp gates must survive even where an enable is constant.
set kept [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set kept [concat $kept [get_cells -quiet -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_L"]]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

# SYNTHESIS
synthesize -effort medium -stages $out/stages

report_results
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns
write_netlist $out/synth.v
