set upf_file upf/rfc_top.upf
if {[info exists ::env(UPF)]} {
  set upf_file $::env(UPF)
}
# The ECO stage may size a clamp up (AND2x6, run r21), so any drive of AND2 counts.
set clamp_cell {AND2x*_ASAP7_75t_*}
set expected_clamps 1760
set clamp_reach_um 5.0

# UPF FACTS
# The UPF is run in a safe interpreter in which each command only records its arguments.
set upf [interp create -safe]
set upf_calls {}
proc record_upf {command args} {
  lappend ::upf_calls [list $command {*}$args]
}
foreach command {
  upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
  set_domain_supply_net add_port_state create_pst add_pst_state set_isolation
} {
  $upf alias $command record_upf $command
}
set file [open $upf_file]
$upf eval [read $file]
close $file
interp delete $upf

proc option_of {call name} {
  set at [lsearch -exact $call $name]
  if {$at < 0} {
    return ""
  }
  return [lindex $call $at+1]
}

set slice_domain ""
set slice_power ""
set slice_ground ""
foreach call $upf_calls {
  set command [lindex $call 0]
  if {$command eq "create_power_domain" && [option_of $call -elements] ne ""} {
    set slice_domain [lindex $call 1]
    set slice_names [option_of $call -elements]
  }
}

# A strategy with -elements covers the listed slices. One without covers the whole domain.
set isolation_signals {}
set strategies 0
foreach call $upf_calls {
  set command [lindex $call 0]
  if {$command eq "set_domain_supply_net" && [lindex $call 1] eq $slice_domain} {
    set slice_power [option_of $call -primary_power_net]
    set slice_ground [option_of $call -primary_ground_net]
  }
  if {$command eq "set_isolation" && [option_of $call -domain] eq $slice_domain} {
    incr strategies
    set name [lindex $call 1]
    if {[option_of $call -clamp_value] ne "0" || [option_of $call -isolation_sense] ne "low" ||
        [option_of $call -applies_to] ne "outputs"} {
      puts "clamps: FAIL, isolation $name in $upf_file is not an active-low clamp to 0 on outputs"
      exit 1
    }
    set covered [option_of $call -elements]
    if {$covered eq ""} {
      set covered $slice_names
    }
    foreach element $covered {
      if {[dict exists $isolation_signals $element]} {
        puts "clamps: FAIL, $element is covered by two isolation strategies in $upf_file"
        exit 1
      }
      dict set isolation_signals $element [option_of $call -isolation_signal]
    }
  }
}
if {$slice_domain eq "" || $slice_power eq "" || $strategies == 0} {
  puts "clamps: FAIL, $upf_file names no switched domain with supplies and isolation"
  exit 1
}
foreach name $slice_names {
  if {![dict exists $isolation_signals $name] || [dict get $isolation_signals $name] eq ""} {
    puts "clamps: FAIL, $name has no isolation signal in $upf_file"
    exit 1
  }
}

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
  set placed 1
} else {
  read_verilog $::env(NETLIST)
  link_design rfc_top
  set placed 0
}
set block [ord::get_db_block]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Follow a net back through buffers and inverters to the cell or port that drives it.
# Returns the driving net, the driver's name and the number of inversions on the way.
proc trace_driver {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $net [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "QN" [[$driver getMTerm] getName]]} {
      incr inversions
    }
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      return [list $net [$inst getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# CLAMPS
set clamp_count 0
set roots {}
foreach name $slice_names {
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    fail "$name of $slice_domain is not in the netlist"
    continue
  }
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$pin is unconnected"
      continue
    }
    set sinks {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend sinks $other
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "$pin drives a port of the top"
      continue
    }
    if {[llength $sinks] != 1} {
      fail "$pin drives [llength $sinks] pins instead of one clamp"
      continue
    }
    set clamp [[lindex $sinks 0] getInst]
    if {![string match $clamp_cell [[$clamp getMaster] getName]]} {
      fail "$pin drives [$clamp getName], a [[$clamp getMaster] getName], instead of a clamp"
      continue
    }
    set enable ""
    foreach input [$clamp getITerms] {
      if {[$input isInputSignal] && $input ne [lindex $sinks 0]} {
        set enable $input
      }
    }
    if {$enable eq "" || [$enable getNet] eq "NULL"} {
      fail "clamp [$clamp getName] of $pin has no enable"
      continue
    }
    lassign [trace_driver [$enable getNet]] root_net root_driver inversions
    if {$inversions % 2} {
      fail "clamp [$clamp getName] of $pin sees the enable inverted"
    }
    dict set roots $name "[$root_net getName] $root_driver" 1
    if {$placed && [$clamp isPlaced]} {
      set box [$clamp getBBox]
      set above [ord::dbu_to_microns [expr {[$box yMin] - [$slice_box yMax]}]]
      if {$above < 0 || $above > $clamp_reach_um || [$box xMin] < [$slice_box xMin] || [$box xMax] > [$slice_box xMax]} {
        fail [format "clamp %s of %s is not in the %.1f um above its slice" [$clamp getName] $pin $clamp_reach_um]
      }
    }
    incr clamp_count
  }
}

# The clamps of one slice share one enable, which is the slice's isolation signal: the net
# itself or, where synthesis renamed the net, the register that drives it. The netlist
# separates hierarchy with a dot and may escape the bus brackets.
set enable_sources {}
foreach name $slice_names {
  if {![dict exists $roots $name]} continue
  set sources [dict keys [dict get $roots $name]]
  if {[llength $sources] != 1} {
    fail "the clamps of $name have [llength $sources] enable sources: $sources"
    continue
  }
  lassign [lindex $sources 0] root_net root_driver
  set signal [string map {/ .} [dict get $isolation_signals $name]]
  set net_name [string map {\\ ""} $root_net]
  set driver_name [string map {\\ ""} $root_driver]
  set register_name [lindex [split $driver_name \$] 0]
  if {$net_name ne $signal && $register_name ne $signal} {
    fail "the clamp enable of $name comes from $root_driver on $root_net, not from $signal"
  }
  if {[lindex $sources 0] in $enable_sources} {
    fail "the clamps of $name share their enable source [lindex $sources 0] with another slice"
  }
  lappend enable_sources [lindex $sources 0]
}
if {$clamp_count != $expected_clamps} {
  fail "$clamp_count clamped slice outputs instead of $expected_clamps"
}

# SUPPLIES
# A synthesized netlist has no supply connections, so this part needs a placed database.
if {$placed} {
  foreach name $slice_names {
    set slice [$block findInst $name]
    if {$slice eq "NULL"} continue
    foreach iterm [$slice getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set expected [expr {$type eq "POWER" ? $slice_power : $slice_ground}]
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$actual ne $expected} {
        fail "$name/[[$iterm getMTerm] getName] is on $actual instead of $expected"
      }
    }
  }
  set supplies "slice supplies on $slice_power and $slice_ground"
} else {
  set supplies "supplies not in a synthesized netlist"
}

foreach text [lrange $failures 0 19] {
  puts "clamps: $text"
}
if {[llength $failures]} {
  puts "clamps: FAIL, [llength $failures] of the checks above, $clamp_count clamps found"
  exit 1
}
puts "clamps: PASS, $clamp_count clamps on [llength [lsort -unique [dict values $isolation_signals]]] isolation signals, $supplies"
exit 0
