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

proc place_port_registers {patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "port_registers matched no instance: $patterns"
  }
  set core [$block getCoreArea]

  # Each register's place: the mean of the ports on the nets of the register and its cone
  set members [dict create]
  foreach register $registers {
    set name [$register getName]
    dict set members $name 1
    set cone($name) [port_register_cone $register]
    set xs {}
    set ys {}
    foreach cell [concat [list $name] $cone($name)] {
      dict set members $cell 1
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
    set target($name) [list [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu / 2)}]]
    set port_count($name) [llength $xs]
  }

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

  # A cone cell goes to the mean place of the registers whose cones hold it.
  set moved 0
  foreach name [dict keys $members] {
    set owners {}
    if {[info exists target($name)]} {
      set owners [list $name]
    } else {
      foreach register $registers {
        if {$name in $cone([$register getName])} {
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
    puts [format "port register %-45s %2d own cone cells, to %.1f %.1f um (mean of %d port pins)" $name $own \
      {*}[lmap value $target($name) {expr {$value / double($dbu)}}] $port_count($name)]
  }
  puts "port registers: [llength $registers], cells moved: $moved"
}
