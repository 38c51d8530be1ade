# NOT YET IN ANY STAGE: no make target runs this script, and its trial (T54 in the run record
# top_eighth_pass_route) found its guarded tries too weak; it is kept here to be finished and
# then run after the top's routed repair.
#
# Last step of the routed repair, for a level that sets launch_skew_margin: a register whose
# own clock arrives so late that the paths it launches miss setup, while its inputs have slack
# to spare, is clocked earlier. It gets a clock buffer of its own, driven from a buffer of the
# same clock's ungated tree that arrives earlier, within reach. Each try is timed, and the
# register keeps the try whose worst of launched setup slack, input setup slack and launched
# hold slack (each less its margin) is best, and only if that beats no change. The new nets are
# routed in sessions of their own (flow/incremental_route.tcl), the route is extracted, and the
# repair's last Vt step (flow/route_repair_vt.tcl) runs again and writes the stage's database.
# With no register to advance, the repair's database stays as it is.

set ::env(CORNERS) {slow typical fast}
source flow/load.tcl
source flow/extract.tcl
source flow/reports.tcl
source flow/incremental_route.tcl
source flow/targeted_repair.tcl
source flow/vt_swap.tcl
set ::clock_tree_built 1

# Registers with launched setup slack below zero are tried. A try must leave the launched paths
# the repair's setup margin, the register's inputs a reserve for the route of its new nets, and
# the launched paths the repair's hold margin. Sources are taken within reach (um) whose lead
# on the register's clock is nearest the advance that balances the first two, plus a buffer's
# delay.
set launch_skew_margin $route_repair_setup_margin
set launch_skew_input_reserve 20.0
set launch_skew_hold_margin $route_repair_hold_margin
set launch_skew_reach 30.0
set launch_skew_min_lead 20.0
set launch_skew_buffer_delay 30.0
set launch_skew_sources 4
set launch_skew_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The clock port that a clock net's tree reaches through buffers alone, or "" when a gate,
# an inverter or anything else stands between
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_slacks {cell direction kind} {
  set slacks {}
  foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} continue
    set slack [get_property $pin $kind]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} continue
    lappend slacks $slack
  }
  if {![llength $slacks]} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# The worst of the three slacks, each less its margin
proc launch_score {cell} {
  return [expr {min([pin_slacks $cell output slack_max] - $::launch_skew_margin,
                    [pin_slacks $cell input slack_max] - $::launch_skew_input_reserve,
                    [pin_slacks $cell output slack_min] - $::launch_skew_hold_margin)}]
}

# Worst setup and hold slack of each corner, to keep a try from costing paths elsewhere
proc corner_worst {} {
  set worst {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $worst
}

# A try may not take any corner's worst setup or hold slack lower than it was, where that is
# below the margin
proc costs_elsewhere {before after} {
  foreach {setup_before hold_before} $before {setup_after hold_after} $after {
    if {$setup_after < min($setup_before, $::launch_skew_margin) - 0.5} {
      return 1
    }
    if {$hold_after < min($hold_before, $::launch_skew_hold_margin) - 0.5} {
      return 1
    }
  }
  return 0
}

proc hang_clock_pin {clock_iterm source_net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old [$clock_iterm getNet]
  $clock_iterm disconnect
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $clock_iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $old]
}

proc unhang_clock_pin {clock_iterm hung} {
  lassign $hung buffer net old
  $clock_iterm disconnect
  $clock_iterm connect $old
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc advance_late_launchers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::launch_skew_reach * $dbu}]
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    # A register's paths start at its output pin
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "output"} continue
    set cell [get_cells -of_objects $start]
    if {[[sta::sta_to_db_inst $cell] findITerm CLK] eq "NULL"} continue
    lappend registers [get_full_name $cell]
  }
  set count 0
  foreach register [lsort -unique $registers] {
    set cell [get_cells $register]
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set root [ungated_root $clock_net]
    set before [launch_score $cell]
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {$root eq ""} {
      record [format "launch skew: %s left, its clock is gated or inverted (score %.1f ps)" $register $before]
      continue
    }
    set wanted [expr {($::launch_skew_margin - [pin_slacks $cell output slack_max]
                       + [pin_slacks $cell input slack_max] - $::launch_skew_input_reserve) / 2.0
                      + $::launch_skew_buffer_delay}]
    lassign [$inst getLocation] x y
    # Buffers of the same ungated tree within reach that arrive earlier, their lead nearest
    # the wanted one first
    set sources {}
    foreach other [$block getInsts] {
      if {![string match "clkbuf*" [$other getName]] || ![string match "BUF*" [[$other getMaster] getName]]} continue
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) > $reach || abs($oy - $y) > $reach} continue
      set output [$other findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq $clock_net || [ungated_root $net] ne $root} continue
      if {[catch {get_pins [$other getName]/Y} source_pin] || ![llength $source_pin]} {
        error "launch skew: no timing pin for [$other getName]/Y"
      }
      set lead [expr {$arrival - [get_property $source_pin arrival_max_rise]}]
      if {$lead < $::launch_skew_min_lead} continue
      lappend sources [list [expr {abs($lead - $wanted)}] $lead $net [$net getName]]
    }
    set worst_before [corner_worst]
    set best [list $before {}]
    foreach source [lrange [lsort -real -index 0 $sources] 0 [expr {$::launch_skew_sources - 1}]] {
      lassign $source distance lead net net_name
      foreach master $::launch_skew_buffers {
        set hung [hang_clock_pin $clock_iterm $net $master launch_skew_try $x $y]
        set score [launch_score $cell]
        if {[costs_elsewhere $worst_before [corner_worst]]} {
          set score -1e9
        }
        unhang_clock_pin $clock_iterm $hung
        if {$score > [lindex $best 0]} {
          set best [list $score [list $net $net_name $master $lead]]
        }
      }
    }
    if {![llength [lindex $best 1]]} {
      record [format "launch skew: %s left, no try beats %.1f ps (%d sources)" $register $before [llength $sources]]
      continue
    }
    lassign [lindex $best 1] net net_name master lead
    incr count
    hang_clock_pin $clock_iterm $net $master launch_skew_$count $x $y
    record [format "launch skew: %s from %s (%.1f ps earlier) through %s launch_skew_%d, score %.1f to %.1f ps, clock at %.1f ps, was %.1f ps" \
      $register $net_name $lead $master $count $before [lindex $best 0] \
      [get_property [get_pins $register/CLK] arrival_max_rise] $arrival]
  }
  return $count
}

read_db $out/5_6_repair.odb
restrict_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $out/5_6_repair_routed.spef
}
read_flow_constraints

set timing_record {}
timing_summary "repaired"
set start_instances [instance_table]
set start_connections [net_connections]
global_route -start_incremental -allow_congestion
set count [advance_late_launchers]
record "launch skew: $count registers clocked earlier"
if {!$count} {
  set file [open $out/reports/launch_skew.rpt w]
  puts $file [join $timing_record \n]
  close $file
  exit
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
legalize_changes $start_instances {}
timing_summary "after launch skew"
lassign [take_out_changed_wires $start_instances $start_connections] added changed_cells vt_swaps rerouted
record "launch skew: $added cells added, $changed_cells moved or resized; wires of $rerouted nets taken out"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion
write_db $out/5_6_skew_unrouted.odb
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), $route_threads) : $route_threads}]
lassign [route_in_sessions $out/5_6_skew_unrouted.odb $out/5_6_skew_routed.odb $route_repair_iterations \
  $out/reports/skew_drt_violations.rpt $out/logs/skew_route] restarts released_pins
set file [open $out/reports/skew_drt_violations.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
record "routing violations after the launch skew's route: $violations"
set file [open $out/reports/launch_skew.rpt w]
puts $file [join $timing_record \n]
close $file
if {$violations} {
  error "$violations routing violations remain after the launch skew's route"
}
# The repair's own routed database and extraction give way to the new ones, and its last Vt
# step runs again on them and writes the stage's database.
file rename -force $out/5_6_repair_routed.odb $out/5_6_repair_before_skew.odb
file rename -force $out/5_6_skew_routed.odb $out/5_6_repair_routed.odb
exec env CHECKPOINT=5_6_repair_routed openroad -no_init -no_splash -exit flow/extract_checkpoint.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit flow/route_repair_vt.tcl >@ stdout 2>@ stderr
