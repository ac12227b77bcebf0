set sdc_mode func_off
set clk_period 1000
set reg_clk_period 4000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir rfc_top_clocks.sdc]

# CASE ANALYSIS
# Test pins are held at their functional values. The flow leaves them free (SDC_TEST_PINS_FREE)
# so that placement and hold repair also see the shift paths.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# VDD_SW is off and every clamp is set, so the enable pin of each clamp is held at 0. The clamp
# outputs are then constant and no path from an unpowered slice output is timed.
set_case_analysis 0 [get_pins {*g_bit*u_and/B}]

source [file join $constraints_dir rfc_top_ports.sdc]
source [file join $constraints_dir rfc_top_crossings.sdc]
