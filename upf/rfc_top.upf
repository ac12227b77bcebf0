upf_version 2.1

# POWER DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
# VDD_SW is switched off the die by the board regulator, so no switch cell is described.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst rfc_pst -supplies {VDD VDD_SW VSS}
add_pst_state SLICES_ON -pst rfc_pst -state {ON ON GND}
add_pst_state SLICES_OFF -pst rfc_pst -state {ON OFF GND}

# ISOLATION
# The clamps are AND2 cells that the RTL instantiates in rfc_clamp, in the parent next to each
# slice, so this strategy describes them and no tool is to insert cells for it. A clamped output
# reads 0 while the registered clamp_enable_n is low.
set_isolation iso_slice_outputs -domain PD_SLICE -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal clamp_enable_n -isolation_sense low -location parent

# Both domains run at the same voltage, so there are no level shifters, and no state is retained.
