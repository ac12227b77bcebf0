source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
load_stage $::env(STAGE) slow

# Scan outputs are removed from the netlist as from the reference, since the RTL ties them to 0.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
