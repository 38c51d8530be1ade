# ibc_top floorplan: pipe row, south strip, line memories, pins, taps and pin access

source flow/load.tcl

load_netlist

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# The top's own cell area after scan replacement, the tree and repair. Each DFFHQN becomes
# the SDFH of its drive strength, which is wider.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * $growth}]

# Macros by query: the pipes by master and number, the line memories by their wrapper
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      error "[$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  return $found
}
set pipes [macros_of $pipe_master $pipe_regexp]
set memories [macros_of $memory_master $memory_regexp]
if {[dict size $pipes] != $pipe_count || [dict size $memories] != 2} {
  error "found [dict size $pipes] pipes and [dict size $memories] line memories"
}
set pipe_db [$db findMaster $pipe_master]
set pipe_width [expr {[$pipe_db getWidth] / double($dbu)}]
set pipe_height [expr {[$pipe_db getHeight] / double($dbu)}]
set memory_db [$db findMaster $memory_master]
set memory_width [expr {[$memory_db getWidth] / double($dbu)}]
set memory_height [expr {[$memory_db getHeight] / double($dbu)}]

# Outline. The line memories stand upright at the two ends of the pipe row, since the
# router finds no access to their M4 pins when they are turned to lie along the south
# edge. The width is the row with the memories and their channels. The strip below holds
# the top's cells at the strip utilization, and a band of rows above the pipes takes the
# north ports' buffers.
if {$channel_width > $channel_limit || $memory_channel > $channel_limit} {
  error "channels of $channel_width and $memory_channel um, limit $channel_limit um"
}
set row_width [expr {$pipe_count * $pipe_width + ($pipe_count - 1) * $channel_width}]
set row_left [snap_up [expr {$side_margin + $memory_width + $memory_channel}] 0.432]
set width [expr {$row_width + 2 * $row_left}]
set core_width [expr {$width - 2 * $side_margin}]
set strip_height [snap_up [expr {$placed_area / $strip_utilization / $core_width + $macro_halo}] 0.54]
set pipe_y [expr {$core_margin + $strip_height}]
set core_top [expr {$pipe_y + $pipe_height + $north_band}]
set core_top [expr {$core_margin + [snap_up [expr {$core_top - $core_margin}] 0.54]}]
set height [expr {$core_top + $core_margin}]
set aspect [expr {$width / $height}]
puts [format "outline: cells %.0f um2, scan %.0f um2, placed estimate %.0f um2, strip %.2f um, die %.3f x %.3f um, aspect %.2f" \
  $cell_area $scan_area $placed_area $strip_height $width $height $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  error "aspect $aspect is more than $aspect_tolerance from $aspect_target"
}

set core_left $side_margin
set core_right [expr {$width - $side_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_margin $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pipes in a row, pins south toward the strip, on the 0.432 um grid of their own tracks
proc pipe_left {k} { expr {$::row_left + $k * ($::pipe_width + $::channel_width)} }
proc pipe_right {k} { expr {[pipe_left $k] + $::pipe_width} }
dict for {index inst} $pipes {
  place_macro -macro_name [$inst getName] -location [list [pipe_left $index] $pipe_y] -orientation $pipe_orientation
  $inst setPlacementStatus LOCKED
  puts [format "pipe %d  %-10s %8.3f %8.3f %s" $index [$inst getName] [pipe_left $index] $pipe_y [$inst getOrient]]
}

# M6 over each pipe outside its bands, as the top's own routing obstructions. The pipe's
# abstract leaves these rows out, because the global router would give the pipe's M6
# obstruction to M7 as well and close M7 over two thirds of the pipe.
set file [open build/$pipe_master/$::env(BLOCK_VIEWS)/${pipe_master}_m6_rows.txt]
set pipe_m6_rows [split [string trim [read $file]] \n]
close $file
if {[llength $pipe_m6_rows] == 0} {
  error "no M6 rows for $pipe_master"
}
set m6 [$tech findLayer M6]
dict for {index inst} $pipes {
  if {[$inst getOrient] ne "R0"} {
    error "M6 rows are given for R0, [$inst getName] is [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach row $pipe_m6_rows {
    lassign $row low high
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + [um $low]}] [$box xMax] [expr {[$box yMin] + [um $high]}]
  }
}
puts "M6 obstructions over the pipes: [expr {[llength $pipe_m6_rows] * $pipe_count}]"

# Line memories level with the bottom of the pipes, memory 0 at the west end and memory 1
# at the east end, pins facing the row and their control pins at the south end, nearest
# the trackers. place_macro moves each by less than a track so its M4 pins are on track.
dict for {index inst} $memories {
  set x [expr {$index == 0 ? $core_left : $core_right - $memory_width}]
  place_macro -macro_name [$inst getName] -location [list $x $pipe_y] -orientation [dict get $memory_orientation $index]
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  set pin_box [[$inst findITerm clk] getBBox]
  puts [format "line memory %d  %-22s %8.3f %8.3f %s, clk pin at %.3f %.3f" $index [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
    [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
}

# Rows around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Everything above the strip (channels, the columns of the memories and the north band)
# is kept free of the top's logic during global placement, so the strip holds it. Port
# and repair buffers may still be placed there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}
set row_top [expr {$pipe_y + $pipe_height}]
soft_blockage $core_left $pipe_y [pipe_left 0] $core_top
for {set index 1} {$index < $pipe_count} {incr index} {
  soft_blockage [pipe_right [expr {$index - 1}]] $pipe_y [pipe_left $index] $row_top
}
soft_blockage [pipe_right [expr {$pipe_count - 1}]] $pipe_y $core_right $core_top

soft_blockage [pipe_left 0] $row_top [pipe_right [expr {$pipe_count - 1}]] $core_top

# Pins. North: residual lane k above pipe k with a quarter of the command and prefetch
# buses' data, and the buses' control bits at the east end of pipe 1. South: sample lane k
# below pipe k, the flag stream, clk and rst_n in the middle channel. West: AHB, its clock
# and reset, and scan, level with the strip. Within a lane the luma bits lie west and the
# chroma bits east, in the order of the pipe's own pins.
proc bits {bus high low} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}
proc residual_lane {k} {
  set base [expr {432 * $k}]
  concat [bits res_data [expr {$base + 143}] $base] "res_valid\[$k\]" "res_ready\[$k\]" \
    [bits res_data [expr {$base + 431}] [expr {$base + 144}]]
}
proc sample_lane {k} {
  set base [expr {384 * $k}]
  concat [bits smp_data [expr {$base + 127}] $base] "smp_valid\[$k\]" "smp_ready\[$k\]" \
    [bits smp_tag [expr {26 * $k + 25}] [expr {26 * $k}]] [bits smp_data [expr {$base + 383}] [expr {$base + 128}]]
}
# A shared bus's valid, its two pipe-select bits and its four readies stand together: the
# bus register's per-pipe ready and valid flops read all of them in one cycle, and with the
# select bits at the far end of the data the placed paths ran 100 um along the edge.
proc bus_control {bus select} {
  concat [bits ${bus}_data [expr {$select + 1}] $select] ${bus}_valid [bits ${bus}_ready 3 0]
}
# The shared buses' data bits are dealt out over the four pipes, so that each pipe carries
# a like share of the lanes on M7. With all of them over the middle two pipes and every
# other M7 track there kept free (flow/grt.tcl), global route sent them down the channels,
# and the middle channel's M7 demand rose from 84% to 91% (run
# top_seventh_pass_repair_second, T49).
proc share {names k} {
  set count [llength $names]
  lrange $names [expr {$k * $count / $::pipe_count}] [expr {($k + 1) * $count / $::pipe_count - 1}]
}
set command_bits [concat [bits cmd_data 95 11] [bits cmd_data 8 0]]
set reference_bits [concat [bits pf_data 534 530] [bits pf_data 527 0]]
set north {}
for {set k 0} {$k < $pipe_count} {incr k} {
  set names [concat [residual_lane $k] [share $command_bits $k] [share $reference_bits $k]]
  if {$k == 1} {
    lappend names {*}[bus_control cmd 9] {*}[bus_control pf 528]
  }
  lappend north [list [pipe_left $k] [pipe_right $k] $names]
}
set south [list \
  [list [pipe_left 0] [pipe_right 0] [sample_lane 0]] \
  [list [pipe_left 1] [pipe_right 1] [sample_lane 1]] \
  [list [pipe_right 1] [pipe_left 2] [concat flg_valid [bits flg_data 22 0] clk rst_n [bits flg_data 45 23] flg_ready]] \
  [list [pipe_left 2] [pipe_right 2] [sample_lane 2]] \
  [list [pipe_left 3] [pipe_right 3] [sample_lane 3]]]
set west [list [list $core_margin [expr {$pipe_y - $macro_halo}] [concat \
  hclk hresetn ahb_hsel ahb_htrans[1] ahb_htrans[0] ahb_hwrite [bits ahb_hsize 2 0] ahb_hready \
  [bits ahb_haddr 31 0] [bits ahb_hwdata 31 0] ahb_hreadyout ahb_hresp [bits ahb_hrdata 31 0] \
  scan_en [bits scan_in 64 0] [bits scan_out 64 0]]]]

# Pins stay on their layer's tracks, one pin a track, and keep clear of the strip's M5 and
# M6 straps, which reach the core's edge.
set layer_pitch {}
foreach layer [concat $vertical_pin_layers $horizontal_pin_layers] {
  dict set layer_pitch $layer [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
}
proc under_strap {layer position} {
  switch $layer {
    M5 { set strap $::m5_strap; set origin $::core_left }
    M6 { set strap $::m6_strap; set origin $::core_margin }
    default { return 0 }
  }
  dict with strap {
    set start [expr {fmod($position - $origin - $offset + 100 * $pitch, $pitch)}]
    return [expr {$start > $pitch - 0.1 || $start < 2 * $width + $spacing + 0.1}]
  }
}
set used {}
proc place_group {edge low high names layers} {
  global tech dbu width height pin_length layer_pitch used
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [dict get $layer_pitch $layer]
    set position [expr {$low + ($index + 0.5) * $step}]
    set track [expr {round(($position - $pitch / 4.0) / $pitch)}]
    while {[dict exists $used $edge,$layer,$track] || [under_strap $layer [expr {$track * $pitch + $pitch / 4.0}]]} {
      incr track
    }
    dict set used $edge,$layer,$track 1
    set position [expr {$track * $pitch + $pitch / 4.0}]
    switch $edge {
      north { set location [list $position [expr {$height - $pin_length / 2}]]; set size [list [expr {$pitch / 2}] $pin_length] }
      south { set location [list $position [expr {$pin_length / 2}]]; set size [list [expr {$pitch / 2}] $pin_length] }
      west { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length [expr {$pitch / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins %-5s %4d from %7.3f to %7.3f um" $edge [llength $names] $low $high]
}
foreach group $north {
  place_group north {*}$group $vertical_pin_layers
}
foreach group $south {
  place_group south {*}$group $vertical_pin_layers
}
foreach group $west {
  place_group west {*}$group $horizontal_pin_layers
}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "pins placed: $placed"

report_design_area
write_checkpoint 2_floorplan

# Pin access of the macros in this orientation. The standard cells are not placed yet, so
# they are taken out of this session before the router's pin access runs on the macros.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal $signal_layers
if {[catch {pin_access} message]} {
  error "pin access failed: $message"
}
puts "pin access: every pin of the pipes and line memories has an access point"
