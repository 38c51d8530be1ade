# Global route with the level's layer adjustments, then antennas

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint 5_3_cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A level may take the tree's non-default rules off its clock nets. The router drops them one
# net at a time where they congest and starts its extra iterations again each time.
if {[info exists clear_clock_rules] && $clear_clock_rules} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "clock nets without their non-default rule: $cleared"
}

# A level may keep every other track of one layer free over its hardened blocks, by
# routing obstructions one wire wide on those tracks. Nets that run the length of a block
# then lie at least two tracks apart there.
if {[info exists lane_stripes]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $lane_stripes]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set half [expr {[$layer getWidth] / 2}]
  set stripes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
    set box [$inst getBBox]
    set index 0
    foreach x $tracks {
      if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} continue
      if {[incr index] % 2} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
        incr stripes
      }
    }
  }
  puts "$lane_stripes obstructions over the blocks: $stripes"
}

# A level may have the router weigh each layer's resistance when it assigns a net's layers,
# so that long nets go up to the thick top layers.
set route_options {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
  lappend route_options -resistance_aware
}
file delete $out/reports/grt_congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/reports/grt_congestion.rpt {*}$route_options

# Pictures of the routed level and of its congestion, for the run records
save_image -width 720 -display_option {{Misc/Instances/Names} false} $out/reports/grt_layout.png
save_image -width 720 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Misc/Instances/Names} false} $out/reports/grt_congestion.png
# The congestion map as numbers, for the run records' pictures. The map exists only once a
# picture has drawn it.
if {[catch {gui::dump_heatmap Routing $out/reports/grt_congestion.csv} message]} {
  puts "WARNING: no congestion map: $message"
}

# Detailed routing starts only from a route without overflow, unless the level's first pass
# goes on to its GDS with markers. The router lists each overflowing region in the report,
# and writes nothing when there is none.
set overflow 0
if {[file exists $out/reports/grt_congestion.rpt]} {
  set file [open $out/reports/grt_congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$overflow} {
  if {![info exists route_violations_allowed] || !$route_violations_allowed} {
    error "global route leaves $overflow regions with overflow"
  }
  puts "WARNING: global route leaves $overflow regions with overflow"
}

# The ASAP7 technology LEF states no antenna rules, so the check finds nothing there.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $out/reports/grt_antennas.rpt

# A route left with overflow keeps no routes for the estimate, so the reports then use the
# placement estimate.
if {$overflow} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
# The port budgets' reference register was chosen when the SDC was read, before any wire was
# known, and sat 60 ps before the registers' mean at the pipe's global route. Read again, the
# SDC picks the register nearest the mean on these wires.
read_flow_constraints

# A level may repair again on the global route's wires, which the router then follows.
if {[info exists grt_setup_margin] && !$overflow} {
  if {[info exists hold_delay_cells]} {
    foreach cell $hold_delay_cells {
      unset_dont_use [get_lib_cells */$cell]
    }
  }
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "WARNING: hold repair stopped: $message"
  }
  if {[info exists hold_delay_cells]} {
    source flow/hold_mend.tcl
    puts "hold mend: [mend_hold_round $hold_margin 20] delay cells"
  }
  global_route -start_incremental -allow_congestion
  detailed_placement
  file delete $out/reports/grt_congestion.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion.rpt
  if {[file exists $out/reports/grt_congestion.rpt]} {
    set file [open $out/reports/grt_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$overflow} {
      error "global route after repair leaves $overflow regions with overflow"
    }
  }
  check_placement -verbose
  estimate_parasitics -global_routing
  read_flow_constraints
}
source flow/reports.tcl
write_stage_reports grt
report_wire_length -net * -global_route -summary >> $out/reports/grt.rpt

write_checkpoint 5_4_grt
