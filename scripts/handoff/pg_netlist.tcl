if {![file readable $::env(LAYOUT)]} {
  puts "ERROR: $::env(LAYOUT) cannot be read"
  exit 1
}
read_db $::env(LAYOUT)

# Every instance is written, taps, decaps and fillers too, since each of them sits on the rails.
write_verilog -include_pwr_gnd $::env(NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances with their supply pins in $::env(NETLIST)"
