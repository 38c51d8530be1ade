# Port buffers, electrical repair and detailed placement, with the placed reports

source flow/load.tcl
load_checkpoint 5_1_gplace

# The scan enable's buffers, strung along its net by the global placer's repair, give way to
# a tree by location.
if {[info exists scan_enable_leaf]} {
  source flow/scan_enable_tree.tcl
  puts [build_scan_enable_tree scan_en $scan_enable_buffer $scan_enable_leaf]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Registers that the level keeps beside their ports
if {[info exists port_registers]} {
  source flow/port_registers.tcl
  place_port_registers $port_registers [expr {[info exists port_register_companions] ? $port_register_companions : {}}]
}

# Repeaters beside the pipe row
if {[info exists row_repeater_blocks]} {
  source flow/row_repeaters.tcl
  take_out_row_repeaters $row_repeater_blocks
}

# Tie cells, one beside each tied input
if {[info exists tie_separation]} {
  foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$pin
  }
}

# The wires are estimated once every cell has its place, so that the repair below sees the
# moved registers' nets as they now run.
estimate_parasitics -placement

# Every switching port gets a buffer of its own.
if {[info exists input_port_buffer]} {
  buffer_ports -inputs -buffer_cell $input_port_buffer
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set file [open $out/reports/place.rpt w]
lassign [cell_utilization] cells free utilization
puts $file [format "standard cells %.1f um2, free core %.1f um2, utilization %.1f%%" $cells $free [expr {100 * $utilization}]]
puts $file [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $file
report_worst_slack -max -digits 1 >> $out/reports/place.rpt
report_tns -digits 1 >> $out/reports/place.rpt
report_worst_slack -min -digits 1 >> $out/reports/place.rpt
set file [open $out/reports/place.rpt a]
puts $file "slew violations [sta::max_slew_violation_count]"
puts $file "capacitance violations [sta::max_capacitance_violation_count]"
puts $file "fanout violations [sta::max_fanout_violation_count]"
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/reports/place_paths.rpt
report_cell_usage -file $out/reports/place_cells.rpt

write_checkpoint 5_2_place

# Congestion from a global route, which the checkpoint does not keep. A level may limit the
# router's extra iterations, which only shorten the report's overflow.
set congestion_args {}
if {[info exists congestion_iterations]} {
  lappend congestion_args -congestion_iterations $congestion_iterations
}
global_route -allow_congestion -verbose {*}$congestion_args -congestion_report_file $out/reports/place_congestion.rpt
report_wire_length -net * -global_route -summary >> $out/reports/place.rpt
