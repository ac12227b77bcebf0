set sdc_mode shift
set clk_period 10000
set reg_clk_period 10000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir rfc_top_clocks.sdc]

# CASE ANALYSIS
# Shift opens the clamps and releases the slice reset through test_mode, and selects the
# scan inputs of every flop and clock gate through scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir rfc_top_ports.sdc]
source [file join $constraints_dir rfc_top_crossings.sdc]
