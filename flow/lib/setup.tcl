# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT comes first because the first flavour gives the flops, clock buffers and taps.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set corner_tags {slow SS fast FF typical TT}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

set_thread_count $::env(THREADS)

# LIBRARIES
proc cell_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt $::vt_names {
    lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# The SRAM has one typical view, which stands in at every corner.
proc macro_libraries {corner} {
  set files [list $::lib_dir/fakeram_256x64.lib]
  foreach block $::hard_blocks {
    lappend files $::env(BUILD)/../$block/views/$block.$corner.lib
  }
  return $files
}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/fakeram_256x64.lef
  foreach block $::hard_blocks {
    read_lef $::env(BUILD)/../$block/views/$block.lef
  }
}

# WIRES
# Clock nets are routed on M4 and M5, which have far less resistance than the platform's
# blended clock value.
proc set_wires {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# DESIGN LOADING
proc load_netlist {netlist corner} {
  read_physical
  foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $::design
  set_wires
  set_dont_use $::dont_use_cells
}

proc load_stage {stage corner} {
  read_physical
  foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $file
  }
  read_db $::env(BUILD)/$stage.odb
  set_wires
  set_dont_use $::dont_use_cells
}

proc load_stage_corners {stage corners} {
  define_corners {*}$corners
  read_physical
  foreach corner $corners {
    foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(BUILD)/$stage.odb
  set_wires
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
  write_verilog $::env(BUILD)/$stage.v
}

# EXTRACTION
# One set of extraction rules serves every corner on this platform.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# ROUTER STEPS
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args
}

proc repair_placed {args} {
  repair_timing {*}$args
}

# Repairs a routed layout on extracted wires and routes what it changed. It returns 0 where the
# router has no such step, and the stage then makes its own round.
proc repair_routed {setup_margin hold_margin} {
  return 0
}

proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Counts the violations of the wires as they stand. Without a check of its own, the report of
# the router's last call stands.
proc check_routes {report last_report} {
  return [route_violations $last_report]
}

# ROUTER HOOKS
# A router with options beyond OpenROAD's may redefine the procs above in a file of its own.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# CHECKS
# Sign-off fails a constraint that matches nothing, so the flow stops on the timer's warnings.
proc read_constraints {sdc} {
  set log [file join $::env(BUILD) [file rootname [file tail $sdc]].read.log]
  tee -file $log [list read_sdc $sdc]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach pattern {{not found} {matched nothing} {unmatched} {does nothing}} {
    if {[string match -nocase "*$pattern*" $text]} {
      puts "ERROR: $sdc names objects that do not exist (see $log)"
      exit 1
    }
  }
}

proc fail_on_unconstrained {} {
  tee -variable report {check_setup -verbose -unconstrained_endpoints}
  if {[string trim $report] ne ""} {
    puts "ERROR: check_setup reports unconstrained endpoints"
    exit 1
  }
}

# CELLS
# Every DFFHQN size has an SDFH twin with the same D, CLK and QN pins plus SE and SI.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    return SDFH$size$flavour
  }
  return ""
}

proc master_area {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
}
