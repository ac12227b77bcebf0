set sdc_mode shift
set clk_period 10000
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir rfc_slice_clock.sdc]

# CASE ANALYSIS
# Shift selects the scan inputs of every flop and clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir rfc_slice_ports.sdc]
