set sdc_mode func
set clk_period 1000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir rfc_slice_clock.sdc]

# CASE ANALYSIS
# Test pins are held at their functional values. The flow leaves them free (SDC_TEST_PINS_FREE)
# so that placement and hold repair also see the shift paths.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir rfc_slice_ports.sdc]
