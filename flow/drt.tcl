# Detailed route, on a fixed thread count so that runs repeat

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint 5_4_grt
set_propagated_clock [all_clocks]

set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/drt_violations.rpt -verbose 1

# A routed database with markers is kept for inspection under another name, and the stage
# fails, unless the level's settings let a first pass go on to its GDS with them, so that
# sign-off can judge the rest. Sign-off's routing and DRC checks then fail on the markers.
set file [open $out/reports/drt_violations.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} {
  write_db $out/5_5_route_violations.odb
  if {![info exists route_violations_allowed] || !$route_violations_allowed} {
    error "$violations routing violations remain"
  }
  puts "WARNING: $violations routing violations remain after iteration $route_end_iteration"
}

write_checkpoint 5_5_route

# Extraction drops the router's patches, so it comes after the checkpoint.
source flow/extract.tcl
extract_routed $out/5_5_route.spef
source flow/reports.tcl
write_stage_reports route
