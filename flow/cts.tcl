# Clock tree, the macros' clock buffers, and timing repair against the built tree

source flow/load.tcl
load_checkpoint 5_2_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um_to_dbu {value} { return [expr {round($value * $::dbu)}] }
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock port buffer beside the pin. Without it the port's driving cell pulls the long
# wire to the tree's root buffer, whose input then slews at over 200 ps at the slow corner.
set port [$block findBTerm clk]
set port_net [$port getNet]
set tree_net [odb::dbNet_create $block clk_buffered]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clkbuf_port]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$port_buffer setLocation [$pin_box xMin] [$pin_box yMax]
$port_buffer setPlacementStatus PLACED

# Clock gates at a larger drive. The wrappers instantiate the x1 gate, whose branches
# came out about 300 ps deep, so the tree clocked the gates that much ahead of their
# registers and every enable lost it in the gating check.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates resized: $gates"

# Macros off the clock net. The tree builder would give them a macro tree of their own,
# which arrives well apart from the registers that drive and take their pins.
lassign $clock_macro_pins macro_master macro_pin
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm $macro_pin]
  lappend macro_pins $iterm
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# Hardened blocks off the tree as well. Their own trees are about 550 ps deep at SS, and the
# tree builder, balancing its registers against that, strung delay buffers unevenly through
# the register tree (latency from 416 to 937 ps, and 12,337 hold buffers). Instead each block
# gets one buffer from the port buffer's net, and the whole register tree hangs from a delay
# chain of the length that the level sets, so that its registers meet the blocks' own.
set block_pins {}
if {[info exists clock_block_pins]} {
  lassign $clock_block_pins block_master block_pin
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set iterm [$inst findITerm $block_pin]
    lappend block_pins $iterm
    $iterm disconnect
  }
  set early_net [odb::dbNet_create $block clk_early]
  $early_net setSigType CLOCK
  [$port_buffer findITerm Y] disconnect
  [$port_buffer findITerm Y] connect $early_net
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set previous $early_net
  for {set index 0} {$index < $clock_delay_stages} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$index]
    set net [expr {$index == $clock_delay_stages - 1 ? $tree_net : [odb::dbNet_create $block clk_delay_$index]}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [um_to_dbu 0.27] * ($index + 1)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  puts "block clock pins taken off the tree: [llength $block_pins], delay chain of $clock_delay_stages $clock_delay_buffer"
}

if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$clock_tree_options

# Leaves of the register tree: clock nets that reach register clock pins, found from the
# clock port down through the tree's buffers. Gated branches are left out.
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pin, driven from the net above the
# nearest leaf, since a 25 fF clock pin on a leaf would slow that leaf's registers.
set leaves {}
foreach net [register_leaves $tree_net] {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  set box [$driver getBBox]
  lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "register leaves: [llength $leaves]"
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set macro_buffers {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set best inf
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set inst [$iterm getInst]
  set name "clkbuf_macro_[string map {/ _ . _ \[ _ \] _ \\ {}} [$inst getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro %-40s leaf %-28s %6.1f um away" [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
  lappend macro_buffers $buffer
}

# A level may clock its macros early by a set offset (ps at SS) against the registers' mean
# arrival, to cover their input hold. Each macro's buffer climbs the tree from its leaf, one
# level at a time, until its clock pin arrives that early.
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}
if {[info exists clock_macro_offset] && ![info exists clock_macro_feed_spacing] && [llength $macro_pins]} {
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - $clock_macro_offset}]
    set moved 0
    foreach buffer $macro_buffers iterm $macro_pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      set input [$buffer findITerm A]
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {$arrival <= $target + $clock_macro_tolerance || [$driver findITerm A] eq "NULL"} continue
      set above [[$driver findITerm A] getNet]
      if {[llength [$above getBTerms]]} continue
      $input disconnect
      $input connect $above
      incr moved
    }
    puts [format "macro clock round %d: target %.1f ps, %d buffers moved up a level" $round $target $moved]
    if {$moved == 0} break
  }
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  foreach buffer $macro_buffers iterm $macro_pins {
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
    set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    puts [format "macro %-40s clock %6.1f ps, registers' mean %6.1f ps, from %s" $name $arrival $mean [$driver getName]]
  }
}
# A level may instead feed each macro's buffer by a chain of repeaters, at most the level's
# spacing apart, from the tree net on the path to its nearest leaf that brings its clock pin
# nearest the registers' mean less the offset. Climbing alone hangs the buffer on one long
# wire from a net further up, whose delay does not scale with the corner as the cells' do:
# on the top, line memory 1 hung from its leaf's parent net, which had taken two repair
# buffers on a long wire, and its clock pin arrived 240 ps after the registers' mean at SS
# after global route (run top_fourth_pass).
proc macro_feed_chain {name from to spacing} {
  set dx [expr {[lindex $to 0] - [lindex $from 0]}]
  set dy [expr {[lindex $to 1] - [lindex $from 1]}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(0, int(ceil($length / double([um_to_dbu $spacing]))) - 1)}]
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    # Across first, at the tap's height, then up or down to the buffer
    set distance [expr {$length * $index / double($count + 1)}]
    if {$distance <= abs($dx)} {
      set rx [expr {[lindex $from 0] + round(($dx < 0 ? -1 : 1) * $distance)}]
      set ry [lindex $from 1]
    } else {
      set rx [lindex $to 0]
      set ry [expr {[lindex $from 1] + round(($dy < 0 ? -1 : 1) * ($distance - abs($dx)))}]
    }
    set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_block_buffer] "${name}_feed_$index"]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    lappend chain $repeater
  }
  return $chain
}
proc connect_feed_chain {chain tap input name} {
  set previous $tap
  set index 1
  foreach repeater $chain {
    set net [odb::dbNet_create $::block "${name}_feed_${index}_net"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    set previous $net
    incr index
  }
  $input disconnect
  $input connect $previous
}
proc remove_feed_chain {chain input} {
  $input disconnect
  foreach repeater $chain {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
if {[info exists clock_macro_feed_spacing] && [llength $macro_pins]} {
  set_propagated_clock [all_clocks]
  foreach buffer $macro_buffers iterm $macro_pins {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set input [$buffer findITerm A]
    set start [$input getNet]
    # Taps: the tree nets from the root down to the buffer's own
    set taps {}
    set net $start
    while {1} {
      set taps [linsert $taps 0 $net]
      if {$net eq $tree_net} break
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm A] eq "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
    set best {}
    set best_gap inf
    set to [$buffer getLocation]
    foreach tap $taps {
      set chain [macro_feed_chain [$buffer getName] [[[$tap getFirstOutput] getInst] getLocation] $to $clock_macro_feed_spacing]
      connect_feed_chain $chain $tap $input [$buffer getName]
      estimate_parasitics -placement
      set target [expr {[register_mean_arrival] - $clock_macro_offset}]
      set gap [expr {[get_property $pin arrival_max_rise] - $target}]
      puts [format "macro %-24s from %-36s %d repeaters, %+.1f ps against the target" $name [$tap getName] [llength $chain] $gap]
      if {abs($gap) < abs($best_gap)} {
        set best $tap
        set best_gap $gap
      }
      remove_feed_chain $chain $input
    }
    set chain [macro_feed_chain [$buffer getName] [[[$best getFirstOutput] getInst] getLocation] $to $clock_macro_feed_spacing]
    connect_feed_chain $chain $best $input [$buffer getName]
    # Tree buffers left without a load by the move go.
    set net $start
    while {$net ne "NULL" && $net ne $tree_net && $net ne $best && [llength [lsearch -all -inline [lmap it [$net getITerms] {$it isInputSignal}] 1]] == 0} {
      set output [$net getFirstOutput]
      if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
      set driver [$output getInst]
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
    estimate_parasitics -placement
    set mean [register_mean_arrival]
    puts [format "macro %-40s clock %6.1f ps, registers' mean %6.1f ps, fed from %s by %d repeaters, input slew %.1f ps" \
      $name [get_property $pin arrival_max_rise] $mean [$best getName] [llength $chain] [get_property [get_pins [$buffer getName]/A] slew_max_rise]]
  }
}
# A level may pull late leaves in: a leaf whose registers arrive more than the tolerance (ps
# at SS) after the registers' mean takes its clock from one level further up the tree, until
# it is within it. Leaves at the far end of a long branch, such as the top's registers beside
# its north pins, would otherwise be clocked about 120 ps late.
proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
if {[info exists clock_leaf_tolerance]} {
  set_propagated_clock [all_clocks]
  set tree_nets [dict create [$tree_net getName] 1]
  set queue [list $tree_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $tree_nets [$output getName]]} {
          dict set tree_nets [$output getName] 1
          lappend queue $output
        }
      }
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set mean [register_mean_arrival]
    set late 0
    set moved 0
    foreach leaf [register_leaves $tree_net] {
      if {[leaf_arrival $leaf] <= $mean + $clock_leaf_tolerance} continue
      incr late
      set driver [[$leaf getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      if {$parent eq $tree_net || [$parent getFirstOutput] eq "NULL"} continue
      set parent_driver [[$parent getFirstOutput] getInst]
      if {![string match BUF* [[$parent_driver getMaster] getName]]} continue
      set above [[$parent_driver findITerm A] getNet]
      if {![dict exists $tree_nets [$above getName]]} continue
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $above
      incr moved
    }
    puts [format "late leaves round %d: mean %.1f ps, %d leaves later than %.1f ps, %d moved up a level" \
      $round $mean $late [expr {$mean + $clock_leaf_tolerance}] $moved]
    if {$moved == 0} break
  }
}

# Leaves above a row of hardened blocks. The tree builder reaches registers beside the north
# pins through its trunk in a channel and back, about 120 ps after the registers' mean, and
# hold repair then put that much delay on their input paths at the fast corner, which cost
# the same paths 110 ps of setup at the slow corner (trial T17). A level may give those
# leaves one buffer of their own at the top of the nearest channel, fed up the channel by a
# chain of repeaters from the tree net on the leaves' own path that brings their registers
# nearest the registers' mean.
# The chain keeps the feed's delay in cells, which scale with the corner as the tree's own
# do. Fed by one wire up the 218 um channel, the band's buffers read 680 ps of input slew at
# SS, and the wire's delay, which does not scale with the corner, put the band's registers
# 43 ps ahead of the mean at SS and 141 ps behind it at FF after global route (run T30).
if {[info exists clock_band_blocks]} {
  set_propagated_clock [all_clocks]
  set row_top {}
  set row_bottom {}
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_band_blocks} continue
    set box [$inst getBBox]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    lappend channels [list [$box xMin] [$box xMax]]
  }
  set channels [lsort -integer -index 0 $channels]
  set middles {}
  foreach left [lrange $channels 0 end-1] right [lrange $channels 1 end] {
    lappend middles [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  set band_leaves {}
  set sum_x 0
  foreach net [register_leaves $tree_net] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    if {$y > $row_top} {
      lappend band_leaves $driver
      set sum_x [expr {$sum_x + $x}]
    }
  }
  if {[llength $band_leaves]} {
    set centre [expr {$sum_x / [llength $band_leaves]}]
    set channel_x [lindex [lsort -real -command {apply {{a b} {expr {abs($a - $::centre) < abs($b - $::centre) ? -1 : 1}}}} $middles] 0]

    # Taps: the tree nets on the first leaf's path, from the root down
    set taps {}
    set net [[[lindex $band_leaves 0] findITerm A] getNet]
    while {$net ne $tree_net} {
      set taps [linsert $taps 0 $net]
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm A] eq "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
    set taps [linsert $taps 0 $tree_net]

    # One buffer a leaf, all at the top of the channel, on one net
    set band_net [odb::dbNet_create $block clkbuf_band_feed_net]
    $band_net setSigType CLOCK
    set band_buffers {}
    set old_parents {}
    set index 0
    set band_y [expr {$row_top - [um_to_dbu 1.08]}]
    foreach leaf $band_leaves {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_block_buffer] clkbuf_band_$index]
      set net [odb::dbNet_create $block clkbuf_band_${index}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $band_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($channel_x)}] [expr {$band_y - [um_to_dbu 0.27] * $index}]
      $buffer setPlacementStatus PLACED
      lappend old_parents [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      lappend band_buffers $buffer
      incr index
    }

    # Repeaters up the channel, from its mouth at the strip to the band buffers, at most the
    # level's spacing apart; the last one drives the band buffers' net.
    set span [expr {$band_y - $row_bottom}]
    set count [expr {max(1, int(ceil($span / double([um_to_dbu $clock_band_repeater_spacing]))))}]
    set chain {}
    set previous_net $band_net
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_block_buffer] clkbuf_band_repeater_$index]
      [$repeater findITerm Y] connect $previous_net
      $repeater setLocation [expr {round($channel_x)}] [expr {$row_bottom + round($span * $index / double($count)) - [um_to_dbu 1.08]}]
      $repeater setPlacementStatus PLACED
      set chain [linsert $chain 0 $repeater]
      if {$index > 0} {
        set previous_net [odb::dbNet_create $block clkbuf_band_repeater_${index}_net]
        $previous_net setSigType CLOCK
        [$repeater findITerm A] connect $previous_net
      }
    }
    set chain_input [[lindex $chain 0] findITerm A]

    # Every tap is tried, and the chain keeps the one that brings the band's registers
    # nearest the registers' mean.
    set best {}
    set best_gap inf
    foreach tap $taps {
      $chain_input disconnect
      $chain_input connect $tap
      estimate_parasitics -placement
      set mean [register_mean_arrival]
      set gaps {}
      set worst 0.0
      foreach leaf $band_leaves {
        set gap [expr {[leaf_arrival [[$leaf findITerm Y] getNet]] - $mean}]
        lappend gaps [format %+.1f $gap]
        if {abs($gap) > abs($worst)} {
          set worst $gap
        }
      }
      if {abs($worst) < abs($best_gap)} {
        set best $tap
        set best_gap $worst
      }
      puts [format "band leaves from %-36s %s ps against the registers' mean" [$tap getName] [join $gaps " "]]
    }
    $chain_input disconnect
    $chain_input connect $best
    # Tree buffers that the leaves left without a load go.
    set removed 0
    foreach net $old_parents {
      while {$net ne "NULL" && $net ne $tree_net && [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] == 0} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
        set driver [$output getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $above
      }
    }
    estimate_parasitics -placement
    set mean [register_mean_arrival]
    set gaps [lmap leaf $band_leaves {format %+.1f [expr {[leaf_arrival [[$leaf findITerm Y] getNet]] - $mean}]}]
    puts [format "band leaves: %d, buffers at %.1f um fed by %d repeaters from %s, %s ps against the registers' mean, input slew %.1f ps, %d tree buffers left without loads removed" \
      [llength $band_leaves] [expr {$channel_x / double($dbu)}] $count [$best getName] [join $gaps " "] \
      [get_property [get_pins [[lindex $band_buffers 0] getName]/A] slew_max_rise] $removed]
  }
}

# Each block's clock buffer sits beside the block's clock pin.
set block_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
foreach iterm $block_pins {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set name "clkbuf_block_[$inst getName]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_block_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $early_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {$y - [um_to_dbu 1.08]}]
  $buffer setPlacementStatus PLACED
  puts [format "block %-10s clock buffer at %.1f %.1f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # Repeaters from the port buffer to the block's buffer, evenly along the path up from the
  # port and then across, the same number for every block. Without them one net reached
  # all the blocks, and the buffers of the outer blocks saw 280 ps of slew at TT.
  if {[info exists clock_block_repeaters] && $clock_block_repeaters > 0} {
    set from [$port_buffer getLocation]
    set to [list $x [expr {$y - [um_to_dbu 1.08]}]]
    set dx [expr {[lindex $to 0] - [lindex $from 0]}]
    set dy [expr {[lindex $to 1] - [lindex $from 1]}]
    set length [expr {abs($dx) + abs($dy)}]
    set input [$buffer findITerm A]
    $input disconnect
    set previous $early_net
    for {set index 1} {$index <= $clock_block_repeaters} {incr index} {
      set distance [expr {$length * $index / double($clock_block_repeaters + 1)}]
      if {$distance <= abs($dy)} {
        set rx [lindex $from 0]
        set ry [expr {[lindex $from 1] + round(($dy < 0 ? -1 : 1) * $distance)}]
      } else {
        set rx [expr {[lindex $from 0] + round(($dx < 0 ? -1 : 1) * ($distance - abs($dy)))}]
        set ry [lindex $to 1]
      }
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_block_buffer] "${name}_repeater_$index"]
      set repeater_net [odb::dbNet_create $block "${name}_repeater_${index}_net"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $repeater_net
      $repeater setLocation $rx $ry
      $repeater setPlacementStatus PLACED
      set previous $repeater_net
    }
    $input connect $previous
    puts [format "block %-10s %d clock repeaters over %.1f um" [$inst getName] $clock_block_repeaters [expr {$length / double($dbu)}]]
  }
}
detailed_placement

if {[info exists scan_regroup] && $scan_regroup} {
  source flow/scan_reorder.tcl
  regroup_chains $scan_chains
}

# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $out/reports/cts_before_repair.rpt
report_worst_slack -max -digits 1 >> $out/reports/cts_before_repair.rpt
report_tns -digits 1 >> $out/reports/cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $out/reports/cts_before_repair.rpt

# The tree's repairs leave slews over the flow's limit (52 pins in a trial on the pipe).
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level may free delay cells for hold repair, which the kit's bars on *xp* cells keep out
# of every other step.
if {[info exists hold_delay_cells]} {
  foreach cell $hold_delay_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
}
# Hold repair stops at the resizer's buffer limit (RSZ-0060) with misses left. The stage
# then goes on with them, reported, since the routed repair judges hold again on extracted
# parasitics.
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "WARNING: hold repair stopped: $message"
}
detailed_placement
if {[info exists hold_delay_cells]} {
  source flow/hold_mend.tcl
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mended [mend_hold_round $hold_margin 20]
    puts "hold mend round $round: $mended delay cells"
    if {$mended == 0} break
    detailed_placement
  }
}
check_placement -verbose

# Reports at both corners
estimate_parasitics -placement
source flow/reports.tcl
write_stage_reports cts

write_checkpoint 5_3_cts
