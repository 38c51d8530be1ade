# Global route's own estimate of a checkpoint's wires, written as SPEF, so that it can be set
# beside the route's extraction of the same nets (scripts/wire_estimate_check.py). Not a stage.
#   LEVEL=... MACROS=... BLOCKS=... BLOCK_VIEWS=... CORNERS=slow CHECKPOINT=5_4_grt SPEF=out.spef

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint $::env(CHECKPOINT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(SPEF)
