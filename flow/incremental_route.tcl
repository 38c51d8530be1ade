# Detailed routing after a change on a routed database: the nets to lay again and the
# router's run, shared by the routed repair and the ECO

proc destroy_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Pins beside a new or moved cell can lose every access point to the old wires of their own
# nets (DRT-1231 on the pipe, on nets that were not touched). The wires of every net of the
# cells within reach (um) of a changed cell are taken out too. Returns the number of such
# cells and of nets whose wires went.
proc destroy_neighbour_wires {changed_names reach} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set changed [dict create]
  set boxes {}
  foreach name $changed_names {
    dict set changed $name 1
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  # Boxes by row band, so that each cell is compared with the changed cells near it only
  set band [expr {10 * $margin + 1}]
  set bands [dict create]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    for {set key [expr {$y1 / $band}]} {$key <= $y2 / $band} {incr key} {
      dict lappend bands $key $area
    }
  }
  set neighbours 0
  set nets 0
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near {}
    for {set key [expr {[$box yMin] / $band}]} {$key <= [$box yMax] / $band} {incr key} {
      if {[dict exists $bands $key]} {
        lappend near {*}[dict get $bands $key]
      }
    }
    foreach area $near {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            incr nets [destroy_wires $net]
          }
        }
        break
      }
    }
  }
  return [list $neighbours $nets]
}

# The detailed router, started again if it stops on a pin without an access point
# (DRT-1231): the pins come from the stage's log, their nets' wires are taken out as well,
# and the incremental global route lays their guides again. At most three attempts.
proc route_with_retry {iterations report log} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1} message]} {
      return [expr {$attempt - 1}]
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
    if {$nets == 0} {
      error "detailed route stopped on pins whose nets have no wires left: $message"
    }
    global_route -start_incremental -allow_congestion
    global_route -end_incremental -allow_congestion
  }
}
