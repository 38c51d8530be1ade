# Port-register skew of the ECO, in a session of its own: registers on port paths must sit
# within a share of the period of the registers' mean clock arrival at every corner. A register
# outside it, less a margin, has its clock pin moved to a nearby clock net of the same ungated
# branch whose registers arrive inside it. With PORT_SKEW_REPAIR set the moves are made here and
# the two nets of each are routed again; otherwise they are only listed, for the caller to make.

set ::env(CORNERS) {slow typical fast}
source flow/load.tcl
source flow/targeted_repair.tcl
source flow/incremental_route.tcl
set ::clock_tree_built 1
set database $::env(PORT_SKEW_DB)
read_db $database
restrict_cells
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SKEW_SPEF)
}
read_flow_constraints
# Port paths as in functional mode, where the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

set label $::env(PORT_SKEW_LABEL)
set repair [expr {[info exists ::env(PORT_SKEW_REPAIR)] && $::env(PORT_SKEW_REPAIR)}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set timing_record {}
timing_summary $label

# Arrivals, midway between early and late, and their mean, as the SDC's port budgets count them
# The specification's window is 5% of the period either side of the mean; the ECO keeps its
# registers 5 ps inside it. They are set here and not in the level's settings, which every stage
# of the frozen flow reads.
set window_share 0.05
set margin 5.0
set clock [get_clocks clk]
lassign [::clock_arrival::measure clk] clock_name arrival_pins means
set period [get_property $clock period]
set limit [expr {$window_share * $period - $margin}]
set offsets [dict create]
dict for {pin times} $arrival_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict for {corner time} $times {
    dict set offsets [$inst getName] $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
  }
}

# Registers that read an input port or drive an output port through logic alone
set port_registers [dict create]
proc add_registers {pins} {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq {}} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] && [dict exists $::offsets [$inst getName]]} {
      dict set ::port_registers [$inst getName] $inst
    }
  }
}
add_registers [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled]
add_registers [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]

set outside {}
foreach corner $corners {
  set early {}
  set late {}
  dict for {name inst} $port_registers {
    set offset [dict get $offsets $name $corner]
    if {$early eq {} || $offset < [lindex $early 1]} {
      set early [list $name $offset]
    }
    if {$late eq {} || $offset > [lindex $late 1]} {
      set late [list $name $offset]
    }
    if {abs($offset) > $limit && $name ni $outside} {
      lappend outside $name
    }
  }
  record [format "%-20s %-8s mean clock %6.1f ps, earliest port register %6.1f ps (%s), latest %+6.1f ps (%s)" $label $corner \
    [sta::time_sta_ui [dict get $means $corner]] [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0]]
}
record [format "%-20s %d port registers, %d outside %.2f ps of the mean (window %.2f ps less %.1f ps)" $label \
  [dict size $port_registers] [llength $outside] $limit [expr {$window_share * $period}] $margin]

# A net's branch: up through buffers to the first net driven by anything else (a clock
# gate or the port). Nets of one branch carry the same clock.
proc clock_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock branch of [$net getName] deeper than 40 buffers"
}

# Each register outside gets the nearest buffer output of its branch, within 10 um, whose own
# registers arrive inside the window at every corner.
set reach_um 10
set reach [expr {round($reach_um * $dbu)}]
set moves {}
foreach name $outside {
  set register [dict get $port_registers $name]
  set clock_pin {}
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_pin $iterm
    }
  }
  set current [$clock_pin getNet]
  set branch [clock_branch $current]
  lassign [$register getLocation] x y
  set best {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance > $reach} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || $net eq $current || [clock_branch $net] ne $branch} continue
    set sinks 0
    foreach corner $corners {
      set sum($corner) 0.0
    }
    foreach iterm [$net getITerms] {
      set sink [[$iterm getInst] getName]
      if {![dict exists $offsets $sink]} continue
      incr sinks
      foreach corner $corners {
        set sum($corner) [expr {$sum($corner) + [dict get $offsets $sink $corner]}]
      }
    }
    if {!$sinks} continue
    set predicted [lmap corner $corners {expr {$sum($corner) / $sinks}}]
    if {[tcl::mathfunc::max {*}[lmap value $predicted {expr {abs($value)}}]] > $limit} continue
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance $predicted [$inst getName] $sinks]
    }
  }
  set now [lmap corner $corners {dict get $offsets $name $corner}]
  if {$best eq {}} {
    record [format "%-20s %s at %s ps: no buffer of its branch within %.1f um serves" $label $name \
      [join [lmap value $now {format %.1f $value}] /] $reach_um]
    continue
  }
  lassign $best net distance predicted driver sinks
  lappend moves [list $name [[$clock_pin getMTerm] getName] [$current getName] [$net getName]]
  record [format "%-20s %s/%s from %s (%s ps) to %s of %s, %.1f um away, whose %d registers sit at %s ps" $label \
    $name [[$clock_pin getMTerm] getName] [$current getName] [join [lmap value $now {format %.1f $value}] /] \
    [$net getName] $driver [expr {$distance / double($dbu)}] $sinks [join [lmap value $predicted {format %.1f $value}] /]]
}

# The moves for the caller, and the record of every move the ECO made
set stream [open $out/eco_port_skew_moves.txt w]
foreach move $moves {
  puts $stream $move
}
close $stream
set stream [open $out/reports/eco_port_skew.rpt a]
puts $stream [join $timing_record \n]
close $stream
if {[llength $moves] < [llength $outside]} {
  error "[expr {[llength $outside] - [llength $moves]}] port registers outside the window have no clock net to move to"
}

if {$repair && [llength $moves]} {
  # Moves on the routed database: the wires of both nets of each go, and only those are laid again.
  set start_connections [net_connections]
  set start_instances [instance_table]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental -allow_congestion
  foreach move $moves {
    lassign $move name pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $to]
  }
  set stream [open $out/eco_port_skew_made.txt a]
  foreach move $moves {
    puts $stream $move
  }
  close $stream
  lassign [take_out_changed_wires $start_instances $start_connections] added changed_cells vt_swaps rerouted
  record "$label: [llength $moves] clock pins moved, wires of $rerouted nets taken out"
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -end_incremental -allow_congestion
  route_with_retry $route_repair_iterations $out/reports/eco_port_skew_drt.rpt $::env(PORT_SKEW_LOG)
  set stream [open $out/reports/eco_port_skew_drt.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$violations} {
    write_db $out/eco_violations.odb
    error "$violations routing violations remain after the port-skew moves"
  }
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog -remove_cells $fill_masters $out/6_final.v
  set stream [open $out/reports/eco_port_skew.rpt a]
  puts $stream [lindex $timing_record end]
  close $stream
  source flow/extract.tcl
  extract_routed $out/6_final.spef
}
