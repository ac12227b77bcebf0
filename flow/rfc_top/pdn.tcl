set block [ord::get_db_block]

# SUPPLY NETS
# Every supply pin goes to VDD and VSS, except the slices' VDD pins, which are the switched
# rail. The slice rule comes first because the first rule that takes a pin wins.
add_global_connection -net VDD_SW -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0 -nets {VDD VSS}

# BUMP LAYERS
# M8 and M9 carry the three rails in turn, 10 um a set, so a set lies under every bump of the
# 50 um array. The straps are 1.6 um wide and 1.733 um apart, which keeps the 1.0 um spacing
# of wide metal. The offset centres the middle strap of each set on the bump grid.
set rail_pitch 10.0
set rail_width 1.6
set rail_spacing [expr {$rail_pitch / 3 - $rail_width}]
set rail_offset [expr {$rail_pitch / 2 - $rail_pitch / 3}]
add_pdn_stripe -grid top -layer M8 -width $rail_width -spacing $rail_spacing -pitch $rail_pitch \
  -offset $rail_offset -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width $rail_width -spacing $rail_spacing -pitch $rail_pitch \
  -offset $rail_offset -nets {VDD VSS VDD_SW}

# The stock via arrays above M6 break the deck's cut spacing, so these connections get their
# own cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Over the slices M6 and M7 carry VDD_SW and VSS from the slices' M5 pins up to the bump layers.
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_slice"} {
    lappend slice_names [$inst getName]
  }
}
define_pdn_grid -macro -name slice -instances $slice_names -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54} -grid_over_boundary
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_SW VSS}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

pdngen

# M8 and M9 have no resistance in the platform, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BUMPS
# The bumps stand in a 50 um array from 25 um inside the die's lower left corner. VSS returns the
# current of both supplies, so it takes every other bump, in a checkerboard. Of the rest, the
# bumps over the north strip feed VDD and those over the slices VDD_SW. Each bump of a rail
# feeds the M9 straps of that rail under its 16 um pad, at points 4 um apart, which is the form
# the sign-off power sources take.
set bump_pitch 50.0
set bump_pad 16.0
set rails {VDD VSS VDD_SW}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set straps [dict create]
foreach rail $rails {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $rail [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}

set sources [dict create]
set bump_counts [dict create]
for {set row 0} {25.0 + $row * $bump_pitch + $bump_pad / 2 <= $die_height} {incr row} {
  for {set column 0} {25.0 + $column * $bump_pitch + $bump_pad / 2 <= $die_width} {incr column} {
    set bump_x [expr {25.0 + $column * $bump_pitch}]
    set bump_y [expr {25.0 + $row * $bump_pitch}]
    if {($row + $column) % 2 == 1} {
      set rail VSS
    } elseif {$bump_y > $strip_bottom} {
      set rail VDD
    } else {
      set rail VDD_SW
    }
    dict incr bump_counts $rail
    foreach strap_x [dict get $straps $rail] {
      if {abs($strap_x - $bump_x) > $bump_pad / 2} continue
      foreach step {-6.0 -2.0 2.0 6.0} {
        dict lappend sources $rail [format {["M9", %.3f, %.3f]} $strap_x [expr {$bump_y + $step}]]
      }
    }
  }
}

set sources_file power_sources.toml
if {[info exists ::env(BUILD)]} {
  set sources_file $::env(BUILD)/power_sources.toml
}
set file [open $sources_file w]
puts $file "\[power\]"
foreach rail $rails {
  puts $file "sources.$rail = \[[join [dict get $sources $rail] {, }]\]"
}
close $file
puts "pdn: bumps $bump_counts, power sources in $sources_file"
