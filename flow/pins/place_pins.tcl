set pins_dir [file dirname [info script]]

# Bits of a range go in the order the range is written, first index at the west end.
proc expand_bits {name} {
  if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $name -> base first last]} {
    return [list $name]
  }
  set step [expr {$first > $last ? -1 : 1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

proc read_port_list {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line neighbour ours
    set theirs [expand_bits $neighbour]
    set bits [expand_bits $ours]
    if {[llength $theirs] != [llength $bits]} {
      error "$path: $neighbour and $ours differ in width"
    }
    lappend ports {*}$bits
  }
  return $ports
}

# Spread the pins evenly from begin to end along one edge, alternating two layers.
proc place_edge {names edge begin end layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [expr {($end - $begin) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name of the pin order is not a port of [$block getName]"
    }
    set along [expr {$begin + ($index + 0.5) * $pitch}]
    if {$edge eq "north"} {
      set location [list $along [ord::dbu_to_microns [$die yMax]]]
    } else {
      set location [list [ord::dbu_to_microns [$die xMin]] $along]
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bus bits in index order, for the ports that have no neighbour order.
proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern} {
      lappend found [list -1 $name]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] && $base eq $pattern} {
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set corner_keepout 2.0
set middle [expr {($die_left + $die_right) / 2}]

# NORTH EDGE
# The codec cluster faces the western half and the fabric the eastern half, each in its own order.
set codec_pins [read_port_list [file join $pins_dir codec_cluster.ports]]
set fabric_pins [read_port_list [file join $pins_dir fabric.ports]]
place_edge $codec_pins north [expr {$die_left + $corner_keepout}] [expr {$middle - 1.0}] {M5 M7}
place_edge $fabric_pins north [expr {$middle + 1.0}] [expr {$die_right - $corner_keepout}] {M5 M7}

# WEST EDGE
# Listed north to south: the register port next to its logic in the north strip, then the core
# clock and reset, then the test pins.
set west_pins {}
foreach pattern {
  reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  clk rst_n
  test_mode scan_en scan_in scan_out
} {
  set names [ports_like $pattern]
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lappend west_pins {*}$names
}
place_edge [lreverse $west_pins] west [expr {$die_bottom + $corner_keepout}] [expr {$die_top - $corner_keepout}] {M4 M6}

# CHECK
set placed [concat $codec_pins $fabric_pins $west_pins]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the north or west edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is placed twice"
}
puts "pins: [llength $codec_pins] codec cluster and [llength $fabric_pins] fabric on the north edge, [llength $west_pins] on the west edge"
