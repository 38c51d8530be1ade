# Buffer tree on the scan enable
#
# The scan enable reaches every scan flop and clock gate. Its setup is left out of the flow
# (see read_flow_constraints), so the electrical repair inside timing-driven global placement
# buffers it for slew and wire length alone, and strings its buffers along the net's Steiner
# tree: the first full pass had 779 buffers on the pipe's scan enable, up to 77 of them in
# series, and flat timing in shift mode missed by 2.7 ns on that net at both levels.
#
# We take those buffers out and build a tree by location instead. The sinks are split in four,
# at the median x and then the median y, until a group has at most $leaf_size sinks. Each group
# gets a buffer that drives its sinks, and each larger group a buffer that drives the buffers of
# its four parts. A buffer stands on the sink, or the part's buffer, nearest the centre of its
# group, so that it lies in a row and legalization moves it little. The electrical repair after
# this may still add repeaters on the tree's longer nets.

namespace eval scan_enable_tree {
  variable block
  variable master
  variable leaf_size
  variable count 0
}

# Loads of a net, found through the buffers that drive other loads of it. Returns the sinks
# and the buffers.
proc scan_enable_tree::loads {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^BUFx} $cell] && ![[$inst getMaster] isBlock]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(INV|HB|BUF)} $cell]} {
          error "scan enable tree: $cell [$inst getName] on the scan enable is not a plain buffer"
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return [list $sinks $buffers]
}

# Location of a sink: its instance's origin
proc scan_enable_tree::place_of {iterm} {
  return [[$iterm getInst] getLocation]
}

# Builds the node for a list of {item x y}, where an item is a sink's iterm or a child
# buffer's instance. Returns {instance x y} of the node's buffer.
proc scan_enable_tree::node {items} {
  variable block
  variable master
  variable leaf_size
  variable count
  set n [llength $items]
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]

  set children {}
  if {$n <= $leaf_size} {
    set loads $items
  } else {
    set loads {}
    set by_x [lsort -real -index 1 $items]
    set half [expr {$n / 2}]
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set by_y [lsort -real -index 2 $part]
      set quarter [expr {[llength $by_y] / 2}]
      foreach group [list [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]] {
        if {[llength $group]} {
          lappend loads [node $group]
        }
      }
    }
  }

  # The buffer stands where the load nearest the centre stands.
  set best {}
  set best_distance {}
  foreach item $loads {
    set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $item
      set best_distance $d
    }
  }

  incr count
  set name "scan_enable_tree_$count"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $inst setLocation [expr {int([lindex $best 1])}] [expr {int([lindex $best 2])}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach item $loads {
    set load [lindex $item 0]
    if {$n <= $leaf_size} {
      $load connect $net
    } else {
      foreach iterm [$load getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
  }
  return [list $inst [lindex $best 1] [lindex $best 2]]
}

# Replaces the buffers behind a port with a tree. Returns a line for the log.
proc build_scan_enable_tree {port cell leaf} {
  set scan_enable_tree::block [ord::get_db_block]
  set block $scan_enable_tree::block
  set scan_enable_tree::master [[ord::get_db] findMaster $cell]
  if {$scan_enable_tree::master eq "NULL"} {
    error "scan enable tree: no cell $cell"
  }
  set scan_enable_tree::leaf_size $leaf
  set root [[$block findBTerm $port] getNet]
  lassign [scan_enable_tree::loads $root] sinks buffers

  # The old buffers go, with the nets that they drove.
  set old_nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
  }
  foreach net $old_nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }

  set items {}
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lassign [scan_enable_tree::place_of $iterm] x y
    lappend items [list $iterm $x $y]
  }
  lassign [scan_enable_tree::node $items] top
  foreach iterm [$top getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $root
    }
  }
  return "scan enable tree on $port: [llength $sinks] sinks, [llength $buffers] buffers taken out, $scan_enable_tree::count placed"
}
