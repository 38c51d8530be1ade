# Bump feed points of the top for sign-off's IR check (openroad scripts/bump_sources.tcl)
#
# Each rail has a 16 um bump on a 50 um grid, the two rails 25 um apart in x and y. A bump
# is read as points on the M9 straps of its own net whose middle lies under its pad. The
# points go to signoff/ibc_top_bumps.toml, which the stock and ECO configurations both include.

set level ibc_top
source flow/$level/settings.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/4_pdn.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 straps by net, as x ranges with their y extent
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

# Pads inside the die, VSS offset by half the bump pitch in both directions
set half [expr {$bump_size / 2}]
set lines {}
set counts {}
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set points {}
  set pads 0
  for {set x [expr {$bump_origin + $shift}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_origin + $shift}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set found 0
      foreach strap [dict get $straps $net] {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) >= $half} continue
        foreach dy {-6.0 -2.0 2.0 6.0} {
          set py [expr {$y + $dy}]
          if {$py < $y0 || $py > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $py]
          incr found
        }
      }
      if {$found == 0} {
        error "no $net strap under the pad at $x $y"
      }
      incr pads
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  lappend counts "$net $pads pads, [llength $points] points"
}

# Generated file
set file [open signoff/${level}_bumps.toml w]
puts $file "# Bump feed points of $level, which $level.toml and ${level}_eco.toml both include. Written by"
puts $file "# scripts/bump_sources.tcl from $database (make bump-sources); do not edit."
puts $file {[power]}
puts $file [join $lines \n]
close $file
puts "bump feed points: [join $counts {; }]"
