source [file dirname [info script]]/setup.tcl
load_stage pdn slow
read_constraints $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# FIRST PLACEMENT
# A quick placement without timing, only to order the scan chains by location.
global_placement -density $place_density -skip_io

# SCAN CHAINS
source $flow_dir/scan/stitch.tcl

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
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
