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
set reg_clk_arrival [at_mean_arrival reg_clk]

# INGEST PORTS
set ingest_inputs [get_ports {enc_valid enc_data[*] enc_tag[*] dec_valid dec_data[*] dec_tag[*]}]
set ingest_outputs [get_ports {enc_ready dec_ready}]
set_input_delay {*}$clk_arrival -max 400 $ingest_inputs
set_input_delay {*}$clk_arrival -min 0 $ingest_inputs
set_output_delay {*}$clk_arrival -max 400 $ingest_outputs
set_output_delay {*}$clk_arrival -min 0 $ingest_outputs

# STATUS PORT
set status_inputs [get_ports {st_req_valid st_req_ctx st_req_frame[*] st_req_tile_x[*] st_req_tile_y[*]}]
set status_outputs [get_ports {st_rsp_valid st_rsp_released}]
set_input_delay {*}$clk_arrival -max 450 $status_inputs
set_input_delay {*}$clk_arrival -min 0 $status_inputs
set_output_delay {*}$clk_arrival -max 450 $status_outputs
set_output_delay {*}$clk_arrival -min 0 $status_outputs

# AXI WRITE PORT
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {
  axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast
  axi_bready
}]
set_input_delay {*}$clk_arrival -max 500 $axi_inputs
set_input_delay {*}$clk_arrival -min 0 $axi_inputs
set_output_delay {*}$clk_arrival -max 500 $axi_outputs
set_output_delay {*}$clk_arrival -min 0 $axi_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_arrival -max 1600 $register_inputs
set_input_delay {*}$reg_clk_arrival -min 0 $register_inputs
set_output_delay {*}$reg_clk_arrival -max 1600 $register_outputs
set_output_delay {*}$reg_clk_arrival -min 0 $register_outputs

# TEST PORTS
# The last chain holds the register port's reg_clk flops, so its pins are timed against reg_clk.
set core_scan_inputs {test_mode scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports $core_scan_inputs]
set test_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$clk_arrival -max 2500 $test_inputs
set_input_delay {*}$clk_arrival -min 0 $test_inputs
set_output_delay {*}$clk_arrival -max 2500 $test_outputs
set_output_delay {*}$clk_arrival -min 0 $test_outputs
set_input_delay {*}$reg_clk_arrival -max 2500 [get_ports {scan_in[55]}]
set_input_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$reg_clk_arrival -max 2500 [get_ports {scan_out[55]}]
set_output_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_out[55]}]

if {$sdc_mode ne "shift"} {
  # Scan data is only captured while scan_en is high, which is the shift mode. Functional modes
  # keep the hold check on these ports and drop their setup check.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
  if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
    # With the test pins free the flow would otherwise close the scan_en tree at the core period.
    set_false_path -setup -from [get_ports {test_mode scan_en}]
  }
}
