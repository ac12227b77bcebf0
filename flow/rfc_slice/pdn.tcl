source [file dirname [info script]]/setup.tcl
load_stage floorplan slow

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails rise straight to M5 because M4 straps would block their via stacks. The M5 straps
# are also the block's supply pins, so the top can reach them from M6 anywhere over the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# BANK GRID
# The bank supply pins are horizontal M4 bars. The core M5 straps run on over the banks and
# drop vias onto them.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $bank_halo_x $bank_halo_y $bank_halo_x $bank_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
