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
# slice, so these strategies describe them and no tool is to insert cells for them. Each slice
# has its own clamp enable register, so each slice has its own strategy. A clamped output reads
# 0 while its registered enable is low.
set_isolation iso_slice0_outputs -domain PD_SLICE -elements {u_slice0} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[0]} -isolation_sense low -location parent
set_isolation iso_slice1_outputs -domain PD_SLICE -elements {u_slice1} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[1]} -isolation_sense low -location parent
set_isolation iso_slice2_outputs -domain PD_SLICE -elements {u_slice2} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[2]} -isolation_sense low -location parent
set_isolation iso_slice3_outputs -domain PD_SLICE -elements {u_slice3} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[3]} -isolation_sense low -location parent
set_isolation iso_slice4_outputs -domain PD_SLICE -elements {u_slice4} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[4]} -isolation_sense low -location parent
set_isolation iso_slice5_outputs -domain PD_SLICE -elements {u_slice5} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[5]} -isolation_sense low -location parent
set_isolation iso_slice6_outputs -domain PD_SLICE -elements {u_slice6} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[6]} -isolation_sense low -location parent
set_isolation iso_slice7_outputs -domain PD_SLICE -elements {u_slice7} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
  -isolation_signal {u_power/clamp_enable_n[7]} -isolation_sense low -location parent

# Both domains run at the same voltage, so there are no level shifters, and no state is retained.
