# BOUNDARY
# SDC_NO_DRIVING_CELL drops the drivers when timing views are written, because the view would
# otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DESIGN RULES
set_max_transition 160 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# INGEST FROM THE ROUTER
set ingest_inputs [get_ports {
  blk0_valid blk0_purge blk0_data[*] blk0_tag[*]
  blk1_valid blk1_purge blk1_data[*] blk1_tag[*]
  share0[*] rst_n
}]
set_input_delay {*}$clk_arrival -max 600 $ingest_inputs
set_input_delay {*}$clk_arrival -min 0 $ingest_inputs

# CREDITS AND ERRORS
set control_outputs [get_ports {blk0_credit blk1_credit err idle}]
set_output_delay {*}$clk_arrival -max 450 $control_outputs
set_output_delay {*}$clk_arrival -min 0 $control_outputs

# DESCRIPTOR AND PACKED STREAM
set merge_inputs [get_ports {desc_ready pk_ready}]
set merge_outputs [get_ports {
  desc_valid desc_ctx desc_frame desc_tile_y[*] desc_tile_col[*] desc_width[*]
  pk_valid pk_data[*] pk_last
}]
set_input_delay {*}$clk_arrival -max 600 $merge_inputs
set_input_delay {*}$clk_arrival -min 0 $merge_inputs
set_output_delay {*}$clk_arrival -max 450 $merge_outputs
set_output_delay {*}$clk_arrival -min 0 $merge_outputs

# TEST PORTS
# The scan ports carry the functional budgets, except in shift, where the top leaves them 4 ns.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_input_delay 600
set test_output_delay 450
if {$sdc_mode eq "shift"} {
  set test_input_delay 4000
  set test_output_delay 4000
}
set_input_delay {*}$clk_arrival -max $test_input_delay $test_inputs
set_input_delay {*}$clk_arrival -min 0 $test_inputs
set_output_delay {*}$clk_arrival -max $test_output_delay $test_outputs
set_output_delay {*}$clk_arrival -min 0 $test_outputs

if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
  # With the test pins free the flow would otherwise close the scan_en tree at the core period,
  # although scan_en only changes between shift and capture.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}
