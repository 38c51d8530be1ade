# ibc_top power grid: an M8 and M9 mesh over the die, stacked down through sparse M7 straps
# to the pipes' M6 supply pins and to the strip's own M1, M2, M5 and M6 grid

source flow/load.tcl
load_checkpoint 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh. VDD and VSS straps alternate every half pitch, so each 16 um bump pad covers two
# straps of its own net, wherever the 50 um bump grid falls.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc mesh_offset {origin} {
  dict with ::mesh_strap {
    return [expr {fmod($::bump_origin - $origin - $width / 2 + 100 * $pitch, $pitch)}]
  }
}
set mesh_x [mesh_offset [expr {[$core xMin] / double($dbu)}]]
set mesh_y [mesh_offset [expr {[$core yMin] / double($dbu)}]]

# The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m7_strap {
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with mesh_strap {
  set spacing [expr {$pitch / 2 - $width}]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $mesh_y
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $mesh_x
}
# The band above the pipes holds the north ports' buffers and the bus registers. No strap of
# the M6 pitch falls in it, so its rails met the grid only in the channels, about 120 um
# apart (VSS drop 9.37% there, run signoff_second_pass_top). It gets a pair of its own.
set pipe_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pipe_master} {
    set pipe_top [expr {max($pipe_top, [[$inst getBBox] yMax])}]
  }
}
dict with north_strap {
  set low [expr {$pipe_top / double($dbu) + $macro_halo}]
  set high [expr {[$core yMax] / double($dbu)}]
  set core_low [expr {[$core yMin] / double($dbu)}]
  if {$high - $low < 2 * $width + $spacing} {
    error "the north band ($low to $high um) is too low for a strap pair"
  }
  set offset [expr {($low + $high) / 2 - $width - $spacing / 2 - $core_low}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing \
    -pitch [expr {2 * ($high - $core_low)}] -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Above M6 the via arrays get a wider cut pitch than pdngen's default, whose cuts break the
# V6, V7 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Pipes: their M6 supply pins take vias from the M7 straps across them.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells $pipe_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

# Line memories: their M4 rails take vias from the M5 straps across them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The pipes' abstract obstructs M5 but not M6, so pdngen would run the strip's M6 straps
# through the pipes' bands. It keeps its straps off routing obstructions, so each pipe is
# covered on M6 while it runs.
set pipe_covers {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $pipe_master} continue
  set box [$inst getBBox]
  lappend pipe_covers [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach cover $pipe_covers {
  odb::dbObstruction_destroy $cover
}

# Every supply pin must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/grid_$net.rpt
}

write_checkpoint 4_pdn
