foreach file [list $::env(LAYOUT)] {
  if {![file readable $file]} {
    puts "ERROR: $file cannot be read"
    exit 1
  }
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# ABSTRACT
# Every occupied layer is obstructed over the whole block, as in the slice's own view.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# SUPPLY STRAPS
# The bump layers' straps of each rail, from which the hand-off view takes its supply pins.
set channel [open $::env(STRAPS) w]
set count 0
foreach rail $::env(RAILS) {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "ERROR: $::env(LAYOUT) has no net $rail"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(BUMP_LAYERS)} continue
      puts $channel [join [list $rail $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] \t]
      incr count
    }
  }
}
close $channel
puts "abstract: $::env(ABSTRACT) written, $count straps on $::env(BUMP_LAYERS) in $::env(STRAPS)"
