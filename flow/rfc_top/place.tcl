source [file dirname [info script]]/setup.tcl
load_netlist $::env(BUILD)/synth.v slow
read_constraints $::env(SDC)

# FLOORPLAN AND PINS
source $flow_dir/rfc_top/floorplan.tcl
source $flow_dir/pins/place_pins.tcl

# CLAMPS
# Each slice output must reach exactly one clamp AND2 over a net of its own, so repair may
# neither buffer these nets nor resize or swap the clamps.
set clamp_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rfc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        [$load getInst] setDoNotTouch 1
        incr clamp_count
      }
    }
  }
}
puts "clamps: $clamp_count held"

# SCAN FLOPS
source $flow_dir/scan/swap.tcl

# POWER GRID
source $flow_dir/rfc_top/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS
save_stage floorplan

# FIRST PLACEMENT
# A quick placement without timing, only to order the scan chains by location.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_placement -density $place_density -skip_io

# REFERENCE PLACEMENT
# Each register that the closed layout also has starts where that layout placed it, before the
# chains are ordered and the timing-driven pass places the rest around them. A small change of the
# RTL otherwise lets the placement settle into an arrangement of the strip that detailed routing
# cannot finish.
set reference [open $flow_dir/rfc_top/reference_placement.tsv]
set seeded 0
set missing 0
foreach line [split [string trimright [read $reference]] "\n"] {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name x y orient
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isFixed]} {
    incr missing
    continue
  }
  $inst setOrient [dict get {N R0 S R180 FS MX FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr seeded
}
close $reference
puts "reference: $seeded registers at their reference places, $missing not found or fixed"

# SCAN CHAINS
source $flow_dir/scan/stitch.tcl

# PLACEMENT
# Placement and repair put some of the buffers they add into the group of a band's cell,
# which holds them inside that band, far from the wires they drive. Every added cell
# therefore leaves its band, and a second placement pass, without timing so that it adds no
# buffers, moves them out onto their wires.
set band_members [dict create]
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    dict set band_members [$inst getName] 1
  }
}

proc release_added_cells {members} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {![dict exists $members [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "bands: $released added cells released"
}

# scan_en is held until its tree is built below, so that timing-driven placement adds no
# buffers to it.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
global_placement -incremental -timing_driven -density $place_density
release_added_cells $band_members
global_placement -incremental -density $place_density

# CLAMP DISTANCES
# Largest and mean distance from a slice output pin to its clamp's input pin.
proc clamp_distances {} {
  set block [ord::get_db_block]
  set distances {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "rfc_slice"} continue
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      foreach load [$net getITerms] {
        if {[$load getInst] eq $slice} continue
        lassign [$load getAvgXY] found load_x load_y
        lappend distances [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
      }
    }
  }
  puts [format "clamps: %d placed, pin to clamp at most %.1f um, mean %.1f um" [llength $distances] \
    [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and slice, about 16,900 pins. The pins are cut
# into clusters of at most 24 pins and 40 um by halving along the longer side, and each
# cluster gets a buffer at its centre. The buffers are clustered again in eights, in twice the
# span at each level, until one is left. A root buffer beside the port drives it.
set leaf_fanout 24
set branch_fanout 8
set leaf_span 40.0                ;# um, width and height of a cluster together
set short_span 160.0              ;# um, widest branch that is held before repair
set leaf_buffer BUFx6f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx12f_ASAP7_75t_L

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A cluster is halved while it has too many pins or spans too far. Each half gets a share of
# the clusters, so every cluster comes out close to the limit.
proc split_by_location {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && ($count == 1 || $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set clusters [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {max(1, round(double($count) * ($clusters / 2) / $clusters))}]
  return [concat [split_by_location [lrange $sorted 0 $first-1] $limit $span] \
    [split_by_location [lrange $sorted $first end] $limit $span]]
}

# Drives each cluster of pins from a new buffer and returns the buffers' input pins. Nets are
# named apart from their buffers, because a parasitics reader that meets one name for a net and
# an instance loses the instance's pins.
proc buffer_clusters {pins limit span master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach cluster [split_by_location $pins $limit [ord::microns_to_dbu $span]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach pin $cluster {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Counts the buffers on each level below the port, and the depths at which pins are reached.
proc describe_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set levels {}
  set sinks 0
  set widest 0
  set depths {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
          dict set depths [llength $levels] 1
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      lappend levels [llength $next]
    }
    set nets $next
  }
  set depths [lsort -integer [dict keys $depths]]
  puts "scan_en: [tcl::mathop::+ {*}$levels] buffers, [lindex $depths 0] to [lindex $depths end] deep,\
    fanout at most $widest, $sinks pins; buffers a level [join $levels { + }]"
}

set block [ord::get_db_block]
$scan_enable setDoNotTouch 0
set pins [lmap iterm [$scan_enable getITerms] {list $iterm {*}[pin_location $iterm]}]
set span $leaf_span
set pins [buffer_clusters $pins $leaf_fanout $span $leaf_buffer scan_enable_leaf]
set short_branches $pins
for {set level 1} {[llength $pins] > 1} {incr level} {
  set span [expr {2 * $span}]
  set pins [buffer_clusters $pins $branch_fanout $span $branch_buffer scan_enable_branch$level]
  if {$span <= $short_span} {
    lappend short_branches {*}$pins
  }
}
set root [buffer_clusters $pins 1 0 $root_buffer scan_enable_root]
set root_input [lindex $root 0 0]
$root_input connect $scan_enable
set port_box [[$block findBTerm scan_en] getBBox]
[$root_input getInst] setLocation [expr {[$port_box xMax] + [ord::microns_to_dbu 2.0]}] [$port_box yMin]

# The short branches already meet the slew limit and are held now, so that repair only puts
# repeaters on the long upper branches.
foreach pin $short_branches {
  set buffer [[lindex $pin 0] getInst]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
describe_tree scan_en

# PORT BUFFERS
# Every port that meets logic gets a buffer beside its pin, alone on the port's net. The buffer
# and that net are held, so that repair neither removes the buffer nor puts cells between it
# and the pin. A scan_out port is driven by a held clamp far from the pin, so that clamp gets a
# held buffer of its own beside it, and repair buffers the long wire between the two. Clock
# ports are left to the tree builder.
set input_port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx4_ASAP7_75t_R
set clamp_buffer BUFx4_ASAP7_75t_R
set port_reach 10.0               ;# um, farthest that a port's buffer may stand from its pin
set port_step 2.0                 ;# um, from the pin into the core

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port is buffered when its net holds exactly one cell pin, that of a buffer or inverter near
# the pin.
proc port_buffered {bterm reach} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set box [$bterm getBBox]
  set inst_box [$inst getBBox]
  set distance [expr {abs([$inst_box xCenter] - [$box xCenter]) + abs([$inst_box yCenter] - [$box yCenter])}]
  return [expr {[ord::dbu_to_microns $distance] <= $reach}]
}

proc signal_ports {clock_ports} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]] > 0} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc unbuffered_ports {reach clock_ports} {
  return [lmap bterm [signal_ports $clock_ports] {
    if {[port_buffered $bterm $reach]} continue
    set bterm
  }]
}

# A point the given distance inside the die from the pin, across the nearest die edge.
proc inside_pin {bterm step} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  set edges [list \
    [list [expr {$x - [ord::dbu_to_microns [$die xMin]]}] $step 0] \
    [list [expr {[ord::dbu_to_microns [$die xMax]] - $x}] -$step 0] \
    [list [expr {$y - [ord::dbu_to_microns [$die yMin]]}] 0 $step] \
    [list [expr {[ord::dbu_to_microns [$die yMax]] - $y}] 0 -$step]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap dx dy
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# The resizer inserts no buffer on a net whose driver is held, so a held clamp is released
# for the insertion alone.
proc insert_beside_held {net args} {
  set held {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

set buffered_ports 0
set buffered_clamps 0
set port_cells {}
foreach bterm [signal_ports $clock_ports] {
  if {[port_buffered $bterm $port_reach]} {
    set net [$bterm getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend port_cells $buffer
    continue
  }
  set port [$bterm getName]
  set name [string map {[ _ ] {}} $port]
  set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_port_buffer : $input_port_buffer}]
  insert_beside_held [$bterm getNet] -net [get_nets -of_objects [get_ports $port]] -buffer_cell $cell \
    -location [inside_pin $bterm $port_step] -buffer_name ${name}_port -net_name ${name}_port_net
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [[lindex [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0] getInst]
  } else {
    set buffer [[lindex [$net getITerms] 0] getInst]
  }

  # An output that the logic also reads keeps those loads on the driver's side of the buffer.
  set inner_net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $inner_net
    }
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend port_cells $buffer
  incr buffered_ports
  if {[$bterm getIoType] ne "OUTPUT"} continue

  set driver ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![$driver isDoNotTouch]} continue
  set box [$driver getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [expr {[$box yMax] + 1}]]]
  insert_beside_held [[$buffer findITerm A] getNet] -load_pins [get_pins [$buffer getName]/A] \
    -buffer_cell $clamp_buffer -location $location \
    -buffer_name ${name}_clamp -net_name ${name}_clamp_net
  set clamp_net [[$driver findITerm Y] getNet]
  foreach iterm [$clamp_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      [$iterm getInst] setDoNotTouch 1
      lappend port_cells [$iterm getInst]
    }
  }
  $clamp_net setDoNotTouch 1
  incr buffered_clamps
}
puts "ports: $buffered_ports port buffers added, $buffered_clamps of them behind a clamp buffer"

estimate_parasitics -placement
repair_design

# The rest of the tree is held from here on, since setup repair would otherwise chain its
# leaves behind one another while it recovers area.
set tree_nets [list $scan_enable]
set tree_cells {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}

# The clamps and their nets are held, so repair works on the paths behind the landing registers.
repair_timing -setup -setup_margin 0.0
release_added_cells $band_members
detailed_placement
check_placement -verbose

# The tree's buffers and the port and clamp buffers are fixed where they stand. Hold repair
# after the clock tree fills the channel with buffers, and legalising them otherwise pushed
# branch buffers 70 um away from their loads and port buffers off their pins.
foreach inst [concat $tree_cells $port_cells] {
  $inst setPlacementStatus FIRM
}

# CHECKS
describe_tree scan_en
clamp_distances
set unbuffered [lmap bterm [unbuffered_ports $port_reach $clock_ports] {$bterm getName}]
puts "ports: [llength $unbuffered] meet logic with no buffer beside the pin [lrange $unbuffered 0 9]"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
fail_on_unconstrained

save_stage place
