# Late kit update ECO on a level's final database

# The stage runs in its output folder, which links the flow's scripts and constraints and
# gives them the updated kit under the names they expect (build/kit, FLOW_HOME), so that
# load.tcl and the other stage scripts serve unchanged. A block below this level is read from
# its own ECO folder.
set repo [pwd]
set level $::env(LEVEL)
set input [file normalize [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "build/$level"}]]
set run [file normalize [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/$level/eco"}]]
set block_root [file normalize [expr {[info exists ::env(ECO_BLOCK_ROOT)] ? $::env(ECO_BLOCK_ROOT) : "build"}]]
set kit_update [file normalize build/kit_update]

file mkdir $run/build
set links [list flow $repo/flow constraints $repo/constraints build/kit $kit_update build/$level $run]
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
  lappend links build/$block $block_root/$block/eco
}
foreach {name target} $links {
  file delete $run/$name
  file link -symbolic $run/$name $target
}
set ::env(FLOW_HOME) $kit_update/flow
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
cd $run
# The clock-pin slew limit is judged at the typical corner, hold at all three.
set ::env(CORNERS) {slow typical fast}
source flow/load.tcl
source flow/incremental_route.tcl
source flow/targeted_repair.tcl
source flow/vt_swap.tcl

set ::clock_tree_built 1
read_db $input/6_final.odb
restrict_cells
read_flow_constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
source flow/reports.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set timing_record {}

# Start of the change: outline, macros, pins and every net's connections
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
set start_outline [outline]
set start_instances [instance_table]
set start_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend start_macros [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
proc pin_shapes {} {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set start_pins [pin_shapes]
set start_connections [net_connections]
puts "start: [dict size $start_instances] instances, [llength $start_macros] macros, [llength $start_pins] pin shapes"

# Hardened blocks below: their updated views must keep the pins that this level was routed to.
proc lef_pins {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins [dict create]
  set pin {}
  set layer {}
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] || $pin eq {}} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin {}
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend pins $pin [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]]
    }
  }
  return $pins
}
foreach block_name [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
  set master [[ord::get_db] findMaster $block_name]
  set view_pins [lef_pins build/$block_name/$::env(BLOCK_VIEWS)/$block_name.lef]
  set differences 0
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set view [expr {[dict exists $view_pins [$mterm getName]] ? [dict get $view_pins [$mterm getName]] : {}}]
    if {[lsort $shapes] ne [lsort $view]} {
      puts "pin [$mterm getName] of $block_name differs from its updated view"
      incr differences
    }
    dict unset view_pins [$mterm getName]
  }
  incr differences [dict size $view_pins]
  if {$differences} {
    error "$differences pins of $block_name changed in its updated views"
  }
  puts "$block_name: updated views keep all [llength [$master getMTerms]] pins"
}

# Timing as signed off on the stock kit, from that run's parasitics
foreach corner $corners {
  read_spef -corner $corner $input/6_final.spef
}
read_flow_constraints
timing_summary "stock extraction"

# Banned cells. Each is replaced by the smallest allowed cell of the same function and Vt,
# an SLVT register by its LVT twin.
set banned {}
set stream [open build/kit/banned_cells.txt]
foreach line [split [read $stream] \n] {
  if {[llength $line]} {
    lappend banned [lindex $line 0]
  }
}
close $stream
if {[llength [get_lib_cells -quiet [lmap name $banned {string cat */ $name}]]]} {
  error "the stock Liberty was read, not the updated kit's"
}
sta::redirect_string_begin
report_dont_use
set dont_use [sta::redirect_string_end]
proc allowed {name} {
  set cells [get_lib_cells -quiet */$name]
  return [expr {[llength $cells] && ![regexp "\\m$name\\M" $::dont_use] && [[ord::get_db] findMaster $name] ne "NULL"}]
}

# A banned master has no Liberty here, and swapMaster then stops the timer (a null cell in
# its arc comparison), so the instance is made again under its own name.
proc replace_instance {inst master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}
set replaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  set choice {}
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set candidates [list ${base}_ASAP7_75t_L]
  } else {
    set candidates [lmap drive {xp5 xp67 x1 x1p5 x2 x3} {string map [list xp33 $drive] $name}]
  }
  foreach candidate $candidates {
    if {[allowed $candidate]} {
      set choice $candidate
      break
    }
  }
  if {$choice eq {}} {
    error "no allowed replacement for [$inst getName] ($name)"
  }
  lappend replaced [list [$inst getName] $name $choice]
  replace_instance $inst [[ord::get_db] findMaster $choice]
}
puts "banned instances replaced: [llength $replaced]"
foreach item $replaced {
  puts "  [join $item { }]"
}

# The start, for the change table that flow/eco_changes.tcl writes at the end
set stream [open $out/eco_start_tables.tcl w]
puts $stream [list set start_instances $start_instances]
puts $stream [list set start_connections $start_connections]
puts $stream [list set replaced $replaced]
close $stream
file delete $out/eco_port_skew_made.txt $out/reports/eco_port_skew.rpt

# Timing with the new wire capacitance, extracted by the updated rules
set ::env(ECO_IN) $input
file delete $out/eco_start.spef
exec openroad -no_init -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $out/eco_start.spef]} {
  error "no parasitics were extracted from $input/6_final.odb"
}
foreach corner $corners {
  read_spef -corner $corner $out/eco_start.spef
}
read_flow_constraints
timing_summary "updated extraction"

# Port registers on the updated extraction, judged in a session of its own. A clock pin that
# it moves is laid by this ECO's route with everything else (flow/eco_port_skew.tcl).
proc port_skew_session {database spef label repair} {
  set ::env(PORT_SKEW_DB) $database
  set ::env(PORT_SKEW_SPEF) $spef
  set ::env(PORT_SKEW_LABEL) $label
  set ::env(PORT_SKEW_REPAIR) $repair
  set ::env(PORT_SKEW_LOG) $::repo/build/$::level/logs/eco.log
  exec openroad -no_init -no_splash -exit flow/eco_port_skew.tcl >@ stdout 2>@ stderr
  set stream [open $::out/eco_port_skew_moves.txt]
  set moves [split [string trim [read $stream]] \n]
  close $stream
  return $moves
}
set moves [port_skew_session $input/6_final.odb $out/eco_start.spef "updated extraction" 0]
if {[llength $moves]} {
  set stream [open $out/eco_port_skew_made.txt a]
  foreach move $moves {
    lassign $move name pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $to]
    puts $stream $move
  }
  close $stream
}
record "port-register clock pins moved on the updated extraction: [llength $moves]"

# Setup and hold by Vt swaps alone, before the global router follows any change, since a
# swap keeps every pin shape and wire (flow/vt_swap.tcl).
record "Vt swaps for setup: [swap_vt_on_paths $route_repair_setup_margin]"
timing_summary "after Vt repair"
record "Vt swaps for hold: [swap_vt_for_hold $route_repair_hold_vt_margin $route_repair_setup_margin]"
timing_summary "after Vt hold repair"

# Clock-pin slew and hold by new cells, with the fill taken out so that they find room and
# with the global router following each change (flow/targeted_repair.tcl)
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set clock_fixes [buffer_slow_clock_pins $route_repair_clock_slew $route_repair_clock_corner $route_repair_clock_buffer]

# The heavier wires leave some nets over the slew limit whose drivers are already of the
# fastest flavour, so these are buffered or resized, against a target below sign-off's.
set_max_transition $eco_max_transition [current_design]
repair_design
read_flow_constraints
# Only a miss that the Vt swaps left gets a delay cell, since any new cell costs a route.
set hold_cells [insert_hold_cells 0.0 $route_repair_setup_margin hold_eco]
legalize_changes $start_instances [dict create]
timing_summary "after the changes"

lassign [take_out_changed_wires $start_instances $start_connections] added changed_cells vt_swaps rerouted
record "ECO: $clock_fixes clock buffers and $hold_cells hold cells added, $changed_cells cells moved or resized, $vt_swaps Vt swaps; wires of $rerouted nets taken out"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion
set unrouted [unrouted_net_count]
record "nets without wires before the route: $unrouted"

# Only new or changed nets are laid; a Vt swap alone leaves the route as it was.
file mkdir $out/reports
if {$unrouted} {
  route_with_retry $route_repair_iterations $out/reports/eco_drt_violations.rpt $repo/build/$level/logs/eco.log
  set stream [open $out/reports/eco_drt_violations.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$violations} {
    write_db $out/eco_violations.odb
    error "$violations routing violations remain"
  }
}

# Fill, and supplies for every new cell
filler_placement $fill_masters
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The frozen parts: outline, macros and pins as they were, and no banned cell left
set failures {}
if {[outline] ne $start_outline} {
  lappend failures "die or core area changed"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
if {$macros ne $start_macros} {
  lappend failures "macro placement changed"
}
if {[pin_shapes] ne $start_pins} {
  lappend failures "pin shapes changed"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend failures "banned cell [[$inst getMaster] getName] at [$inst getName]"
  }
}
if {[llength $failures]} {
  write_db $out/eco_failed.odb
  error "ECO breaks the frozen design: [join $failures {; }]"
}
puts "outline, [llength $macros] macros and [llength $start_pins] pin shapes unchanged; no banned cell"

# Repair swaps Vt, and SLVT must stay within its share of the level's cells.
set slvt_limit 0.35
set final_instances [instance_table]
set slvt [llength [lsearch -all -regexp [lmap entry [dict values $final_instances] {lindex $entry 0}] {_ASAP7_75t_SL$}]]
set slvt_share [expr {double($slvt) / [dict size $final_instances]}]
lappend timing_record [format "SLVT cells %d of %d (%.1f%%)" $slvt [dict size $final_instances] [expr {100 * $slvt_share}]]

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_masters $out/6_final.v

# Extraction drops the router's patches, so it comes after the database and the DEF.
source flow/extract.tcl
extract_routed $out/6_final.spef
timing_summary "after ECO"

# Vt swaps on the ECO's extraction, then the port registers, each in a fresh session. A clock
# pin moved at this point is routed in that session, and the round starts again.
for {set round 1} {$round <= 3} {incr round} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    exec openroad -no_init -no_splash -exit flow/eco_vt.tcl >@ stdout 2>@ stderr
    set stream [open $out/reports/eco_vt.rpt]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    lappend timing_record {*}$lines
    if {![regexp {setup on the ECO's extraction: (\d+)} $lines -> setup_swaps] || ![regexp {hold on the ECO's extraction: (\d+)} $lines -> hold_swaps]} {
      error "flow/eco_vt.tcl wrote no swap counts"
    }
    if {$setup_swaps + $hold_swaps == 0} break
  }
  if {$setup_swaps + $hold_swaps} {
    error "Vt repair on the ECO's extraction still swapping after [expr {$pass - 1}] passes"
  }
  set moves [port_skew_session $out/6_final.odb $out/6_final.spef "ECO routed" 1]
  record "port-register clock pins moved on the ECO's extraction, round $round: [llength $moves]"
  if {![llength $moves]} break
}
if {[llength $moves]} {
  error "port registers still outside the window after [expr {$round - 1}] rounds"
}

# Instance changes against the start, on the database as it now stands
exec openroad -no_init -no_splash -exit flow/eco_changes.tcl >@ stdout 2>@ stderr
set stream [open $out/reports/eco_timing.rpt w]
puts $stream [join $timing_record \n]
close $stream
if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# GDS as the final stage writes it, with hardened blocks from their own ECO
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set gds_files [lmap flavour $flavours {string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
set block_gds_files {}
set empty_cells $::env(MACROS)
foreach block_name $::env(BLOCKS) {
  lappend lefs build/$block_name/$::env(BLOCK_VIEWS)/$block_name.lef
  lappend block_gds_files build/$block_name/6_final.gds
  lappend empty_cells {*}$block_macros($block_name)
}
exec klayout -zz -r flow/stream.py \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd def_file=$out/6_final.def -rd top_cell=$level \
  -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] -rd block_gds_files=[join $block_gds_files ,] \
  -rd empty_cells=[join $empty_cells ,] -rd out_file=$out/6_final.gds >@ stdout 2>@ stderr
