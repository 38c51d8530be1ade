# Registers that belong beside their ports. A level lists them in port_registers (instance
# name patterns). Each such register, with the part of its fan-in cone that feeds nothing
# else, is moved to the core row nearest the mean of the ports that this logic reads or
# drives, and the detailed placer then legalizes it there. Logic that other cells also
# read stays where global placement put it, so only the register's own decode moves.
#
# At the top, the bus registers' per-pipe ready and valid flops take the bus's pipe-select
# bits from the north pins and the intake buffers' state from the strip in one cycle. The
# timing-driven placer put them in the strip, and the pin's side of the path then crossed
# the pipe row after half the cycle of input delay.

proc port_register_cone {inst} {
  # Combinational fan-in of the register's data pin, stopping at registers and ports
  set cone {}
  set queue {}
  # Only the data pin: scan-in and scan enable are not the register's function.
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "[$inst getName] has no connected data pin"
  }
  lappend queue [$data getNet]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver getName] in $cone} continue
      lappend cone [$driver getName]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cone
}

# Mean place of the cells, other than the register's own cone, on the nets of the register
# and its cone
proc port_register_others {register cone} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  set own [concat [list [$register getName]] $cone]
  foreach cell $own {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {$cell eq [$register getName] && [[$iterm getMTerm] getName] ni {D QN Q}} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getName] in $own || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# A point over a hardened block moves sideways to the middle of the nearer channel.
proc port_register_clear_of_blocks {x y} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocks [lsort -integer -index 0 $blocks]
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    lassign [lindex $blocks $index] x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set left [expr {$index > 0 ? ([lindex $blocks [expr {$index - 1}] 2] + $x1) / 2 : $x1 - 3000}]
    set right [expr {$index < [llength $blocks] - 1 ? ($x2 + [lindex $blocks [expr {$index + 1}] 0]) / 2 : $x2 + 3000}]
    return [expr {round(abs($x - $left) <= abs($right - $x) ? $left : $right)}]
  }
  return $x
}

proc place_port_registers {patterns {companion_patterns {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers {}
  set companions {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
    foreach pattern $companion_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend companions $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "port_registers matched no instance: $patterns"
  }
  if {[llength $companions] == 0 && [llength $companion_patterns]} {
    error "port_register_companions matched no instance: $companion_patterns"
  }
  set core [$block getCoreArea]

  # Logic driven by a register that leads only to ports (the inverter after a QN output)
  # goes with its register too.
  foreach register $registers {
    set name [$register getName]
    set fanout($name) {}
    set queue {}
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst getName] in $fanout($name)} continue
        lappend fanout($name) [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set kept $fanout($name)
    set changed 1
    while {$changed} {
      set changed 0
      foreach cell $kept {
        set outside 0
        foreach output [[$block findInst $cell] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getName] ni $kept} {
              set outside 1
            }
          }
        }
        if {$outside} {
          set kept [lsearch -all -inline -exact -not $kept $cell]
          set changed 1
        }
      }
    }
    set fanout($name) $kept
  }

  # Each register's place: the mean of the ports on the nets of the register and its cone
  set members [dict create]
  foreach register $registers {
    set name [$register getName]
    dict set members $name 1
    set cone($name) [port_register_cone $register]
    set xs {}
    set ys {}
    foreach cell [concat [list $name] $cone($name) $fanout($name)] {
      if {$cell ni $fanout($name)} {
        dict set members $cell 1
      }
      foreach iterm [[$block findInst $cell] getITerms] {
        if {$cell eq $name && [[$iterm getMTerm] getName] ni {D QN Q}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      error "$name reaches no port through its cone"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    # A level may set the register part of the way from the rest of its logic (where
    # global placement put it) toward the ports, when the register reads both ends in one
    # cycle.
    if {[info exists ::port_register_pull]} {
      set others [port_register_others $register $cone($name)]
      if {[llength $others]} {
        lassign $others ox oy
        set x [expr {round($::port_register_pull * $x + (1 - $::port_register_pull) * $ox)}]
        set y [expr {round($::port_register_pull * $y + (1 - $::port_register_pull) * $oy)}]
      }
      set x [port_register_clear_of_blocks $x $y]
    }
    set target($name) [list [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu / 2)}]]
    set port_count($name) [llength $xs]
  }

  # A companion is a register that reaches no port but whose state the port registers read,
  # such as a count that their ready decodes. It goes to the mean place of the port
  # registers whose cones read it, and its own cone counts as theirs, so that logic shared
  # between them moves too.
  foreach companion $companions {
    set name [$companion getName]
    set cone($name) [port_register_cone $companion]
    set readers {}
    foreach iterm [$companion getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set reader [[$load getInst] getName]
        foreach register $registers {
          set register_name [$register getName]
          if {($reader eq $register_name || $reader in $cone($register_name)) && $register_name ni $readers} {
            lappend readers $register_name
          }
        }
      }
    }
    if {[llength $readers] == 0} {
      error "$name: no port register reads this companion"
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap reader $readers {lindex $target($reader) 0}]] / double([llength $readers]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap reader $readers {lindex $target($reader) 1}]] / double([llength $readers]))}]
    set target($name) [list $x $y]
    set port_count($name) 0
    set fanout($name) {}
    dict set members $name 1
    foreach cell $cone($name) {
      dict set members $cell 1
    }
  }
  set registers [concat $registers $companions]

  # Cone cells that feed only the registers and their cones move with them; logic that
  # anything else also reads stays.
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $members] {
      if {[info exists target($name)]} continue
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset members $name
          set changed 1
          break
        }
      }
    }
  }

  foreach register $registers {
    foreach cell $fanout([$register getName]) {
      dict set members $cell 1
    }
  }

  # Buffers that global placement's repair put on the moving cones served the places that
  # the cones had then, so they go, and the repair after this buffers the nets again.
  set buffers {}
  foreach name [dict keys $members] {
    if {[info exists target($name)]} continue
    set inst [$block findInst $name]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend buffers $name
      dict unset members $name
    }
  }
  # remove_buffers takes names; with none that it knows, it would remove every buffer.
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # A cone cell goes to the mean place of the registers whose cones hold it.
  set moved 0
  foreach name [dict keys $members] {
    set owners {}
    if {[info exists target($name)]} {
      set owners [list $name]
    } else {
      foreach register $registers {
        if {$name in $cone([$register getName]) || $name in $fanout([$register getName])} {
          lappend owners [$register getName]
        }
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap owner $owners {lindex $target($owner) 0}]] / double([llength $owners]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap owner $owners {lindex $target($owner) 1}]] / double([llength $owners]))}]
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  foreach register $registers {
    set name [$register getName]
    set own [llength [lmap cell $cone($name) {expr {[dict exists $members $cell] ? $cell : [continue]}}]]
    puts [format "port register %-45s %2d own cone cells, %d output cells, to %.1f %.1f um (mean of %d port pins)" $name $own \
      [llength $fanout($name)] {*}[lmap value $target($name) {expr {$value / double($dbu)}}] $port_count($name)]
  }
  puts "port registers: [llength $registers], cells moved: $moved, buffers removed: [llength $buffers]"

  # A register whose output reaches its port through its own cells and other logic as well
  # drives its port cells alone, and the other loads by a buffer beside it. On one net, the
  # repair after this buffered the register's output down to the strip, and its port's
  # inverter then hung from the far end of those buffers and back, 450 ps of the path to
  # the ready port (trial T33).
  if {[info exists ::port_register_split_buffer]} {
    set master [[ord::get_db] findMaster $::port_register_split_buffer]
    # Buffers that global placement's repair put on the outputs of these registers served
    # their old places, and the port cells may hang from one of them, so they go first.
    set output_buffers {}
    foreach register $registers {
      if {[llength $fanout([$register getName])] == 0} continue
      set queue {}
      foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {![regexp {^BUFx} [[$inst getMaster] getName]] || [$inst getName] in $output_buffers} continue
          lappend output_buffers [$inst getName]
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        }
      }
    }
    if {[llength $output_buffers]} {
      remove_buffers {*}$output_buffers
    }
    set split 0
    foreach register $registers {
      set name [$register getName]
      if {[llength $fanout($name)] == 0} continue
      foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set own 0
        set others {}
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {[[$load getInst] getName] in $fanout($name)} {
            incr own
          } else {
            lappend others $load
          }
        }
        if {$own == 0 || [llength $others] == 0 || [llength [$net getBTerms]]} continue
        set buffer [odb::dbInst_create $block $master "port_split_$split"]
        set far [odb::dbNet_create $block "port_split_${split}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $far
        foreach load $others {
          $load disconnect
          $load connect $far
        }
        lassign $target($name) x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split
      }
    }
    puts "port registers' outputs split from their port cells: $split, after [llength $output_buffers] buffers on them removed"
  }
}
