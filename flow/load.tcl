# Kit, corners and design loading shared by every OpenROAD stage

# Runs repeat exactly only at a fixed thread count, so it is pinned; eight unless a run
# that shares the machine names fewer.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
set level $::env(LEVEL)
set out build/$level
file mkdir $out/reports

# Settings of the level, and of a trial run where one is named
source flow/$level/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}

# Corners. LVT comes first so that the flops and the clock tree stay LVT.
set flavours {L R SL}
proc kit_liberty {corner} {
  set files {}
  foreach flavour $::flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $::kit/lib/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib]
    }
  }
  return $files
}
source $platform/liberty_suppressions.tcl
# A view is written with its own corner alone, so the flow can narrow the list.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set kit_corners {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty [dict get $kit_corners $corner]] {
    read_liberty -corner $corner $file
  }
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Macros of this level, by their typical view at every corner
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Hardened blocks of this level, by the abstract and views of their own run
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
  read_lef build/$block/$::env(BLOCK_VIEWS)/$block.lef
  foreach corner $corners {
    read_liberty -corner $corner build/$block/$::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Cells the flow must not pick: the kit's bars, DFFHQx4, which has no scan twin, and every
# sequential cell outside LVT
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
  foreach flavour {R SL} {
    set_dont_use [list *DFF*_ASAP7_75t_$flavour *DHL*_ASAP7_75t_$flavour *DLL*_ASAP7_75t_$flavour *ICG*_ASAP7_75t_$flavour *SDF*_ASAP7_75t_$flavour]
  }
}

# The functional SDC, with scan_en left free: repair then buffers its net and shift
# paths get hold repair, while sign-off holds it by case analysis in each mode. Its setup
# counts only in shift mode, at ten times the period, so the flow leaves it out.
proc read_flow_constraints {} {
  read_checked_sdc constraints/$::level\_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Repair aims below sign-off's slew limit, since routed wires come out longer than
  # the estimates it works from.
  if {[info exists ::flow_max_transition]} {
    set_max_transition $::flow_max_transition [current_design]
  }
}

# Any warning while the SDC is read, such as a name that matches nothing, stops the flow.
proc read_checked_sdc {file} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error $result
  }
  if {[llength $::sdc_warnings]} {
    error "$file: [join $::sdc_warnings {; }]"
  }
}

# Wire estimates from the kit's layer RC. A level may scale the layers' capacitance: long nets
# of the pipe's third pass extracted 14% more wire capacitance than global route's estimate of
# them, and its worst path took 71 ps longer routed. A level may also estimate vertical wires
# on one layer's RC, where its long vertical wires can run on that layer alone.
# A level may apply the scale only from one checkpoint on (wire_capacitance_scale_from): its
# placement then spreads the cells as the kit's own RC has them, and the stages from the tree on
# repair against the scaled wires.
set checkpoint_order {2_floorplan 3_scan 4_pdn 5_1_gplace 5_2_place 5_3_cts 5_4_grt 5_5_route 5_6_repair 6_final}
proc read_wire_rc {{checkpoint {}}} {
  source $::platform/setRC.tcl
  if {![info exists ::wire_capacitance_scale] && ![info exists ::vertical_wire_layer]} {
    return
  }
  set scale [expr {[info exists ::wire_capacitance_scale] ? $::wire_capacitance_scale : 1.0}]
  if {[info exists ::wire_capacitance_scale_from]} {
    set from [lsearch -exact $::checkpoint_order $::wire_capacitance_scale_from]
    if {$from < 0} {
      error "wire_capacitance_scale_from: no checkpoint $::wire_capacitance_scale_from"
    }
    set at [lsearch -exact $::checkpoint_order $checkpoint]
    if {$at >= 0 && $at < $from || $checkpoint eq {}} {
      set scale 1.0
    }
  }
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set layer_rc {}
  foreach {line layer ohms farads} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text] {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    dict set layer_rc $layer [list $ohms [expr {$farads * $scale}]]
  }
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> ohms farads]} {
    error "no signal wire RC in $::platform/setRC.tcl"
  }
  set farads [expr {$farads * $scale}]
  if {![info exists ::vertical_wire_layer]} {
    set_wire_rc -signal -resistance $ohms -capacitance $farads
    return
  }
  if {![dict exists $layer_rc $::vertical_wire_layer]} {
    error "no RC for $::vertical_wire_layer in $::platform/setRC.tcl"
  }
  lassign [dict get $layer_rc $::vertical_wire_layer] vertical_ohms vertical_farads
  set_wire_rc -signal -h_resistance $ohms -h_capacitance $farads -v_resistance $vertical_ohms -v_capacitance $vertical_farads
}

proc load_netlist {} {
  read_verilog $::out/synth.v
  link_design $::level
  restrict_cells
  read_flow_constraints
  read_wire_rc
}

proc load_checkpoint {name} {
  read_db $::out/$name.odb
  restrict_cells
  read_flow_constraints
  read_wire_rc $name
}

proc write_checkpoint {name} {
  write_db $::out/$name.odb
}

# Utilization as the plan defines it: standard cells (taps and buffers too) over the core
# area that macros leave free
proc cell_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells [expr {$core_area - $macros}] [expr {$cells / ($core_area - $macros)}]]
}
