# Launch skew, the stage after the routed repair at a level that the Makefile names in
# LAUNCH_SKEW_LEVELS (the top): a register whose own clock arrives so late that the paths it
# launches miss setup, while its inputs have slack to spare, is clocked earlier.
#
# The register gets a clock buffer of its own beside it, driven from a buffer of its clock's
# tree below the same port or clock gate that arrives earlier and lies within reach. The
# tree's buffers that feed a memory's or a hardened block's clock pin are left alone, since a
# load on them moves those clocks too. Each source and buffer size is tried and timed at
# every corner; the register keeps the try whose worse of launched setup slack and input
# setup slack (each less its reserve) is best, and only if that beats no change, makes no
# corner's setup worse where it is below the margin, and leaves no hold miss that a delay
# cell cannot mend. Then every hold miss whose setup slack can pay for it gets delay cells,
# in rounds, one more in front of each pin still short (flow/targeted_repair.tcl).
#
# The stage starts from the repair's database and extraction as the Makefile keeps them
# (5_6_repair_vt.odb and .spef), so it can run again without the repair. The new nets and
# those whose connections changed are routed in sessions of their own (flow/incremental_route.tcl),
# the route is extracted, and the repair's last Vt step (flow/route_repair_vt.tcl) runs on it
# and writes the stage's database, 5_6_repair.odb, which the final stage reads. With no
# register to advance and no hold miss to mend, the repair's database goes on unchanged.

set ::env(CORNERS) {slow typical fast}
source flow/load.tcl
source flow/extract.tcl
source flow/reports.tcl
source flow/incremental_route.tcl
source flow/targeted_repair.tcl
source flow/vt_swap.tcl
set ::clock_tree_built 1

# Reserves (ps). Launched paths keep the repair's setup margin. The register's inputs keep 20 ps
# more for the wires of the new nets, which are timed without parasitics here. Hold keeps
# the repair's margin. A source lies within reach (um) of the register, leads it by at least
# the minimum, and is tried in order of how near its lead is to the advance that balances the
# launched and input slacks, plus the new buffer's delay.
set launch_skew_margin $route_repair_setup_margin
set launch_skew_input_reserve 20.0
set launch_skew_hold_margin $route_repair_hold_margin
set launch_skew_reach 40.0
set launch_skew_min_lead 20.0
set launch_skew_buffer_delay 30.0
set launch_skew_sources 6
set launch_skew_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Rounds of delay cells for the hold misses that the new clocks leave
set launch_skew_hold_rounds 6

# The driver of a net, or "" when it has none among the instances
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The root of the tree that a clock net hangs from through buffers alone: the clock port, or
# the clock gate whose output the buffers lead to; "" when an inverter or any other cell stands
# between
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      return "gate [$inst getName]"
    }
    if {![string match "BUF*" $master]} {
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

# Whether a net reaches a memory's or a hardened block's pin through buffers alone
proc feeds_blocks {net {depth 0}} {
  if {$depth > 64} {
    error "launch skew: buffer chain deeper than 64 below [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[string match "BUF*" [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [feeds_blocks [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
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

# The worse of the launched and the input setup slack, each less its reserve
proc launch_score {cell} {
  return [expr {min([pin_slacks $cell output slack_max] - $::launch_skew_margin,
                    [pin_slacks $cell input slack_max] - $::launch_skew_input_reserve)}]
}

proc corner_setup {} {
  set worst {}
  foreach corner $::corners {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  }
  return $worst
}

# The worst hold slack, at any corner, of the endpoints short of the margin that a delay cell
# cannot mend, since their setup slack cannot pay for it (1e9 when there are none)
proc unmendable_hold {} {
  # The path ends are read before any other query, which would leave them dangling.
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::launch_skew_hold_margin] {
    lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set worst 1e9
  foreach {name slack} $misses {
    # An output port takes no delay cell here.
    if {[string first / $name] < 0} {
      set worst [expr {min($worst, $slack)}]
      continue
    }
    set pin [get_pins $name]
    set shortfall [expr {$::launch_skew_hold_margin - $slack}]
    set setup [get_property $pin slack_max]
    if {[get_property $pin direction] ne "input" || $setup eq "" || $setup < $shortfall + $::launch_skew_margin} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A try may not take any corner's worst setup slack lower where it is below the margin, nor
# leave an unmendable hold miss worse than before
proc costs_elsewhere {setup_before hold_before} {
  foreach before $setup_before after [corner_setup] {
    if {$after < min($before, $::launch_skew_margin) - 0.5} {
      return 1
    }
  }
  set hold_after [unmendable_hold]
  return [expr {$hold_after < min($hold_before, $::launch_skew_hold_margin) - 0.5}]
}

# Hold misses take delay cells in rounds, one more cell in front of each pin still short in
# each round, since one cell gives at most the largest delay cell's delay. Returns the count.
proc mend_hold {} {
  set cells 0
  for {set round 1} {$round <= $::launch_skew_hold_rounds} {incr round} {
    set added [insert_hold_cells $::launch_skew_hold_margin $::launch_skew_margin launch_skew_hold_$round]
    incr cells $added
    if {!$added} break
  }
  return $cells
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
  # Registers whose output pins launch paths below the margin. The output pins are read one by
  # one: properties of the path ends that find_timing_paths gives crashed the tool (signal 11 in
  # Path::vertex) on this level's database a little past the paths that miss.
  set registers {}
  foreach pin [all_registers -edge_triggered -output_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack >= $::launch_skew_margin} continue
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] findITerm CLK] eq "NULL"} continue
    lappend registers [get_full_name $cell]
  }
  set choices {}
  foreach register [lsort -unique $registers] {
    set cell [get_cells $register]
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set root [clock_root $clock_net]
    set before [launch_score $cell]
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {$root eq ""} {
      record [format "launch skew: %s left, its clock passes an inverter or another cell (score %.1f ps)" $register $before]
      continue
    }
    set wanted [expr {($::launch_skew_margin - [pin_slacks $cell output slack_max]
                       + [pin_slacks $cell input slack_max] - $::launch_skew_input_reserve) / 2.0
                      + $::launch_skew_buffer_delay}]
    lassign [$inst getLocation] x y
    # Buffers of the same tree below the same port or gate, within reach, that arrive earlier
    # and feed no block,
    # their lead nearest the wanted one first
    set sources {}
    foreach other [$block getInsts] {
      if {![string match "BUF*" [[$other getMaster] getName]]} continue
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) > $reach || abs($oy - $y) > $reach} continue
      set output [$other findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] ne "CLOCK"} continue
      if {[clock_root $net] ne $root || [feeds_blocks $net]} continue
      if {[catch {get_pins [$other getName]/Y} source_pin] || ![llength $source_pin]} {
        error "launch skew: no timing pin for [$other getName]/Y"
      }
      set lead [expr {$arrival - [get_property $source_pin arrival_max_rise]}]
      if {$lead < $::launch_skew_min_lead} continue
      lappend sources [list [expr {abs($lead - $wanted)}] $lead $net [$net getName]]
    }
    set setup_before [corner_setup]
    set hold_before [unmendable_hold]
    set best [list $before {}]
    foreach source [lrange [lsort -real -index 0 $sources] 0 [expr {$::launch_skew_sources - 1}]] {
      lassign $source distance lead net net_name
      foreach master $::launch_skew_buffers {
        set hung [hang_clock_pin $clock_iterm $net $master launch_skew_try $x $y]
        set score [launch_score $cell]
        set clock [get_property [get_pins $register/CLK] arrival_max_rise]
        set refused [costs_elsewhere $setup_before $hold_before]
        unhang_clock_pin $clock_iterm $hung
        record [format "launch skew: try %s from %s (%.1f ps earlier) through %s: clock at %.1f ps, score %.1f ps%s" \
          $register $net_name $lead $master $clock $score [expr {$refused ? ", refused for its cost elsewhere" : ""}]]
        if {!$refused && $score > [lindex $best 0]} {
          set best [list $score [list $net $net_name $master $lead]]
        }
      }
    }
    if {![llength [lindex $best 1]]} {
      record [format "launch skew: %s left, no try beats %.1f ps (%d sources, wanted lead %.1f ps)" \
        $register $before [llength $sources] $wanted]
      continue
    }
    lassign [lindex $best 1] net net_name master lead
    lappend choices [list $register $net_name $master]
    record [format "launch skew: %s chooses %s (%.1f ps earlier) through %s, score %.1f to %.1f ps, clock at %.1f ps" \
      $register $net_name $lead $master $before [lindex $best 0] $arrival]
  }
  return $choices
}

# The chosen buffers, each beside its register
proc apply_launch_skew {choices} {
  set block [ord::get_db_block]
  set count 0
  foreach choice $choices {
    lassign $choice register net_name master
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set clock_iterm [$inst findITerm CLK]
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    lassign [$inst getLocation] x y
    incr count
    hang_clock_pin $clock_iterm [$block findNet $net_name] $master launch_skew_$count $x $y
    record [format "launch skew: %s from %s through %s launch_skew_%d, clock at %.1f ps, was %.1f ps" \
      $register $net_name $master $count [get_property [get_pins $register/CLK] arrival_max_rise] $arrival]
  }
  return $count
}

read_db $out/5_6_repair_vt.odb
restrict_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $out/5_6_repair_vt.spef
}
read_flow_constraints

set timing_record {}
timing_summary "repaired"
set start_instances [instance_table]
set start_connections [net_connections]
# Each try's cells and nets are made and taken out again before the global router follows
# any change.
set choices [advance_late_launchers]
global_route -start_incremental -allow_congestion
set count [apply_launch_skew $choices]
record "launch skew: $count registers clocked earlier"
timing_summary "after launch skew"
# The hold misses that the repair left are mended here too, with or without a new clock.
set hold_cells [mend_hold]
record "hold cells after launch skew: $hold_cells"
if {!$count && !$hold_cells} {
  set file [open $out/reports/launch_skew.rpt w]
  puts $file [join $timing_record \n]
  close $file
  write_checkpoint 5_6_repair
  exit
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
legalize_changes $start_instances {}
timing_summary "after hold cells"
lassign [take_out_changed_wires $start_instances $start_connections] added changed_cells vt_swaps rerouted
record "launch skew: $added cells added, $changed_cells moved or resized; wires of $rerouted nets taken out"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -allow_congestion
record "nets without wires before the route: [unrouted_net_count]"
write_db $out/5_6_skew_unrouted.odb
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), $route_threads) : $route_threads}]
lassign [route_in_sessions $out/5_6_skew_unrouted.odb $out/5_6_repair_routed.odb $route_repair_iterations \
  $out/reports/skew_drt_violations.rpt $out/logs/skew_route] restarts released_pins
if {$restarts} {
  record "the router was started again $restarts times on pins without access (DRT-1231), wires of $released_pins more nets taken out"
}
set file [open $out/reports/skew_drt_violations.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
record "routing violations after the launch skew's route: $violations"
set file [open $out/reports/launch_skew.rpt w]
puts $file [join $timing_record \n]
close $file
if {$violations && (![info exists route_violations_allowed] || !$route_violations_allowed)} {
  error "$violations routing violations remain after the launch skew's route"
}

# The repair's last step, Vt swaps for setup and hold on the new route's own extraction, runs
# again and writes the stage's database.
exec env CHECKPOINT=5_6_repair_routed openroad -no_init -no_splash -exit flow/extract_checkpoint.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit flow/route_repair_vt.tcl >@ stdout 2>@ stderr
set file [open $out/reports/route_repair_vt.rpt]
lappend timing_record {*}[split [string trim [read $file]] \n]
close $file
set file [open $out/reports/launch_skew.rpt w]
puts $file [join $timing_record \n]
close $file
if {$violations} {
  puts "WARNING: $violations routing violations remain after the launch skew's route"
}
