# Instance changes of the ECO against the level's start, from the final database after every
# pass, so that swaps and clock-pin moves made in the later sessions are counted too

set ::env(CORNERS) typical
source flow/load.tcl
source flow/targeted_repair.tcl
read_db $out/6_final.odb
source $out/eco_start_tables.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set port_skew_moves {}
if {[file exists $out/eco_port_skew_made.txt]} {
  set stream [open $out/eco_port_skew_made.txt]
  foreach move [split [string trim [read $stream]] \n] {
    if {[llength $move]} {
      lappend port_skew_moves [lindex $move 0]
    }
  }
  close $stream
}
set replaced_names [lmap item $replaced {lindex $item 0}]

# Pin to net, at the start and now
proc pin_nets {connections} {
  set nets [dict create]
  dict for {net pins} $connections {
    foreach pin $pins {
      dict set nets $pin $net
    }
  }
  return $nets
}
set start_nets [pin_nets $start_connections]
set final_nets [pin_nets [net_connections]]
set reconnected [dict create]
foreach pin [lsort -unique [concat [dict keys $start_nets] [dict keys $final_nets]]] {
  set before [expr {[dict exists $start_nets $pin] ? [dict get $start_nets $pin] : "-"}]
  set after [expr {[dict exists $final_nets $pin] ? [dict get $final_nets $pin] : "-"}]
  if {$before eq $after} continue
  set slash [string last / $pin]
  dict lappend reconnected [string range $pin 0 [expr {$slash - 1}]] "[string range $pin [expr {$slash + 1}] end] $before > $after"
}

proc change_fields {table name} {
  if {![dict exists $table $name]} {
    return {- - - -}
  }
  lassign [dict get $table $name] master x y orientation
  return [list $master [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double($y) / $::dbu}]] $orientation]
}

# An instance that is new or gone counts as added or removed, not as reconnected.
set final_instances [instance_table]
set rows {}
set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
foreach name [lsort -unique [concat [dict keys $start_instances] [dict keys $final_instances]]] {
  set before [change_fields $start_instances $name]
  set after [change_fields $final_instances $name]
  set pins "-"
  if {$before ne {- - - -} && $after ne {- - - -} && [dict exists $reconnected $name]} {
    set pins [join [dict get $reconnected $name] {; }]
    dict incr counts reconnected
  }
  if {$before eq $after && $pins eq "-"} continue
  if {$before eq {- - - -}} {
    dict incr counts added
  } elseif {$after eq {- - - -}} {
    dict incr counts removed
  } else {
    if {[lindex $before 0] ne [lindex $after 0]} {
      dict incr counts resized
    }
    if {[lrange $before 1 end] ne [lrange $after 1 end]} {
      dict incr counts moved
    }
  }
  if {$name in $replaced_names} {
    set cause banned
  } elseif {$name in $port_skew_moves} {
    set cause port_skew
  } else {
    set cause repair
  }
  lassign $before start_master start_x start_y start_orientation
  lassign $after final_master final_x final_y final_orientation
  lappend rows [join [list $name $start_master $final_master $start_x $start_y $start_orientation \
    $final_x $final_y $final_orientation $cause $pins] \t]
}

set stream [open $out/changes.tsv w]
puts $stream "# $level: [llength $rows] instances changed"
puts $stream [join {instance start_master final_master start_x start_y start_orientation final_x final_y final_orientation cause connections} \t]
foreach row $rows {
  puts $stream $row
}
close $stream
puts [format "added %d, removed %d, resized %d, moved %d, reconnected %d, banned replaced %d" \
  {*}[dict values $counts] [llength $replaced]]
