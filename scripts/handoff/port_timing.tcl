# Times every port of the top against its own clock with no external delay, no derating and no
# uncertainty, either on the extracted layout or on its timing model, so that the two can be set
# side by side. The model is written with the derates and port delays set aside, as here.
set corner $::env(CORNER)
set kind $::env(KIND)
set inputs [list $::env(MODE_SDC) $::env(CLOCKS_SDC)]
if {$kind eq "layout"} {
  lappend inputs $::env(LAYOUT) $::env(SPEF) $::env(SLICE_LIB)
} else {
  lappend inputs $::env(MODEL) $::env(WRAPPER)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "ERROR: $file cannot be read"
    exit 1
  }
}

# DESIGN
# The layout needs the router's database reader, and the model only a timer, so the model runs
# in OpenSTA alone.
if {$kind eq "layout"} {
  set flow_dir $::env(FLOW_DIR)
  set hard_blocks {}
  source $flow_dir/lib/setup.tcl
  suppress_message STA 1212
  foreach file [concat [cell_libraries $corner] [list $lib_dir/fakeram_256x64.lib $::env(SLICE_LIB)]] {
    read_liberty $file
  }
  read_db $::env(LAYOUT)
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design rfc_top_model
}

# CLOCKS
# The periods come from the mode's constraints, which set them before they source the clocks.
set channel [open $::env(MODE_SDC)]
foreach {line name value} [regexp -all -inline -line {^set (\w+_period) (\S+)$} [read $channel]] {
  set $name $value
}
close $channel
set ::clock_tree_built 1
source $::env(CLOCKS_SDC)
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# PORTS
# The test pins are held at their functional values, as in func_on.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set data_inputs [all_inputs -no_clocks]
set clocks [all_clocks]
foreach clock $clocks {
  set_input_delay -add_delay -clock $clock 0 $data_inputs
  set_output_delay -add_delay -clock $clock 0 [all_outputs]
}
set_clock_groups -asynchronous -name port_timing {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
set_load $::env(PORT_LOAD) [all_outputs]

set channel [open $::env(PORT_TIMING) w]
foreach clock $clocks {
  puts $channel [join [list clock [get_name $clock] [get_property $clock period]] \t]
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  puts $channel [join [list port [get_full_name $port] $direction \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
puts "ports: $kind at $corner written to $::env(PORT_TIMING)"
