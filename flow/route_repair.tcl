# Repair on the routed database: slew, setup and hold from the routed parasitics, then the
# detailed router goes on from its own wires, with the changed nets and whatever markers the
# route left. Cells of the route keep their place; new cells are legalized around them.

source flow/load.tcl
source flow/extract.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# A level that sets no repair passes its route on unchanged.
if {![info exists route_repair_iterations]} {
  puts "WARNING: $level sets no routed repair; the route goes on unchanged"
  load_checkpoint 5_5_route
  write_checkpoint 5_6_repair
  exit
}

# Parasitics of the route, extracted in a session of their own
exec env CHECKPOINT=5_5_route openroad -no_init -no_splash -exit flow/extract_checkpoint.tcl >@ stdout 2>@ stderr

load_checkpoint 5_5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out/5_5_route.spef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc timing_summary {label} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-18s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %8.1f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lappend lines [format "%-18s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [join $lines \n]
  lappend ::timing_record {*}$lines
}
set timing_record {}
timing_summary "routed"

# The route's instances and connections
proc instance_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
proc net_connections {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}
set start_instances [instance_table]
set start_connections [net_connections]

# Repair, with the global router following each change. Buffers are not removed, and setup
# repair does not rebuffer: on a routed database the guides no longer reach every pin.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
  -sequence $route_repair_setup_moves
timing_summary "after setup repair"
# Hold repair can stop at the resizer's buffer limit (RSZ-0060); the misses left are reported.
if {[catch {repair_timing -hold -hold_margin $route_repair_hold_margin -skip_buffer_removal} message]} {
  puts "WARNING: hold repair stopped: $message"
  lappend timing_record "hold repair stopped: $message"
}
timing_summary "after hold repair"

# A resized cell that no longer fits where it stands gets its start size back.
proc restore_misfits {} {
  set block [ord::get_db_block]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $::start_instances [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_instances $name] || [[$inst getMaster] isBlock]} continue
    set start_master [lindex [dict get $::start_instances $name] 0]
    if {[[$inst getMaster] getName] eq $start_master} continue
    set box [$inst getBBox]
    set fits 1
    foreach other [dict get $occupied [$box yMin]] {
      lassign $other low high neighbour
      if {$neighbour ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
        set fits 0
      }
    }
    # A taller or wider cell may also cross into a macro's halo; the placement check says so.
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster $start_master]
      incr restored
    }
  }
  puts "resized cells given their start size back: $restored"
  return $restored
}
restore_misfits

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
timing_summary "after legalization"

# Sizes given back and the legalized places of new cells cost setup again, so a last round
# swaps Vt alone, which keeps every footprint and wire.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -sequence vt_swap
timing_summary "after Vt repair"

# Wires of every net whose connections changed, or whose cells are new, resized with other
# pins, or moved, are taken out and laid again. A Vt swap keeps every pin shape.
proc pin_geometry {master_name} {
  if {[info exists ::pin_geometries($master_name)]} {
    return $::pin_geometries($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set ::pin_geometries($master_name) [lsort $shapes]
  return $::pin_geometries($master_name)
}
set added 0
set resized 0
set vt_swaps 0
dict for {name entry} [instance_table] {
  if {![dict exists $start_instances $name]} {
    set changed($name) 1
    incr added
    continue
  }
  set before [dict get $start_instances $name]
  if {$before eq $entry} continue
  if {[lrange $before 1 end] eq [lrange $entry 1 end] && [pin_geometry [lindex $before 0]] eq [pin_geometry [lindex $entry 0]]} {
    incr vt_swaps
    continue
  }
  set changed($name) 1
  incr resized
}
set connections [net_connections]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $start_connections $name] || [dict get $start_connections $name] ne [dict get $connections $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[info exists changed([[$iterm getInst] getName])]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Pins beside a new or moved cell can lose every access point to the old wires of their own
# nets (DRT-1231 on the pipe, on nets that were not touched). The nets of the cells within a
# micron of a changed cell are laid again too.
proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set reach [expr {round(1.0 * $dbu)}]
set boxes {}
foreach name [array names changed] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[info exists changed([$inst getName])] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          incr rerouted [destroy_wires $net]
        }
      }
      break
    }
  }
}
set summary "repair: $added cells added, $resized resized or moved, $vt_swaps Vt swaps, $neighbours cells beside them; $rerouted nets routed again"
puts $summary
lappend timing_record $summary

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion

# The route keeps the level's thread count unless a run that shares the machine names fewer.
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), $route_threads) : $route_threads}]
# Should a pin still find no access point (DRT-1231), the router stops; the pins come from
# this stage's log, their nets' wires are taken out as well, and the route starts again.
set log $out/logs/repair.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $route_repair_iterations -output_drc $out/reports/repair_drt_violations.rpt -verbose 1} message]} {
    break
  }
  flush stdout
  if {$attempt >= 3 || ![regexp {DRT-1231} $message] || ![file exists $log]} {
    error "detailed route stopped: $message"
  }
  set file [open $log]
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $file]] {
    lappend pins $pin
  }
  close $file
  set nets 0
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "pin $pin of the router's message is not in the design"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr nets [destroy_wires [$iterm getNet]]
    }
  }
  puts "route attempt $attempt stopped on pins without access: wires of $nets more nets taken out"
  lappend timing_record "route attempt $attempt stopped on DRT-1231: $nets more nets laid again"
  if {$nets == 0} {
    error "detailed route stopped on pins whose nets have no wires left: $message"
  }
  global_route -start_incremental -allow_congestion
  global_route -end_incremental -allow_congestion
}
set file [open $out/reports/repair_drt_violations.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend timing_record "routing violations after repair: $violations"
set file [open $out/reports/route_repair.rpt w]
puts $file [join $timing_record \n]
close $file
if {$violations} {
  write_db $out/5_6_repair_violations.odb
  if {![info exists route_violations_allowed] || !$route_violations_allowed} {
    error "$violations routing violations remain"
  }
  puts "WARNING: $violations routing violations remain after the repair's route"
}

write_checkpoint 5_6_repair
