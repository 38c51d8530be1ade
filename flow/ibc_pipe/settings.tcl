# ibc_pipe settings, by stage

# Floorplan. Utilization is standard-cell area over the core area that macros leave free.
set utilization 0.47
set aspect_ratio 2.0
# Area added after synthesis by the clock tree, repair buffers and taps, over the scan
# netlist; measured again at the first full pass
set growth 1.10
set bank_master fakeram_256x64
# Bank ports 0 to 3 hold Y, 4 to 7 Cb and 8 to 11 Cr, each a plane's rows mod 4.
set bank_regexp {g_port\[(\d+)\]}
set banks_per_plane 4
set plane_order {y cb cr}
set orientation {y R0 cb MY cr R0}
set macro_halo 2.0
set core_margin 1.08
# Core outline, fixed from the first full pass (37,598 cells, 6,908 um2 placed), on the
# 0.432 um site and track grid and in pairs of rows
set core_size {107.136 214.38}

# M6 is kept open for the top's buses in 4 um bands every 12 um, a third of its tracks.
set band_pitch 12.0
set band_width 4.0
set band_offset 8.0

# Pins, all on the south edge
set pin_layers {M5 M3}
set pin_length 0.3
set pin_corner_margin 0.432

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan
set scan_chains 12
set chain_limit 800
set async_flops_allowed 0

# Power grid. M6 straps sit in the open rows between the bands and are the pipe's supply
# pins; M5 straps cross the banks' M4 supply pins.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.576 spacing 2.0 offset 1.5}

# Placement
set place_density 0.60
# The scan enable gets a buffer tree by location, at most 64 sinks a leaf (flow/scan_enable_tree.tcl).
set scan_enable_leaf 64
set scan_enable_buffer BUFx12_ASAP7_75t_R

# Clock tree. The banks' clock pins (25 fF each) leave the tree builder's macro tree and
# get a buffer of their own, driven from the parent of the nearest register leaf.
set clock_macro_pins {fakeram_256x64 clk}
set clock_port_buffer BUFx12_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_macro_buffer BUFx4_ASAP7_75t_L
set clock_cluster_size 12
set clock_cluster_diameter 30

# Timing repair after the tree (ps). The setup margin is for the routed wire: the first
# pass read -28.9 ps at global route and -88.6 ps in its sign-off run. The hold margin
# covers the 4 to 6 ps by which hold inside a block reads worse in flat timing at the top.
set setup_margin 20
set hold_margin 10

# Global route. No capacity is held back: the south edge, where every pin leaves, overflowed
# at any derating (0.3 on M2 and 0.15 on M3 left 1,182 overflows there), while the rest of
# the pipe stays under 63%. M1 carries no signal routes here.
set layer_adjustments {M1 0.0 M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0}
set route_congestion_iterations 20

# Detailed route
set route_threads 8
# The first four iterations took 19, 26, 24 and 16 minutes at eight threads and left 31,919,
# 8,794, 7,496 and 1,567 markers (run pipe_first_pass). With the scan-enable tree the router
# left 31,069, 7,945, 6,503, 738, 188, 78, 57, 53, 53 and 10 markers in its first ten
# iterations (about 110 minutes), then 9 in each of the next nine, until the machine ran out
# of memory in the nineteenth (run pipe_third_pass_route). So the route stops after ten.
set route_end_iteration 9
set route_violations_allowed 1

# Repair on the routed database. Hold at FF missed by 8.6 ps at sign-off on scan links that
# hold repair had judged from the placement estimate (run signoff_first_pass). The routed
# extraction, with the kit's via resistances, reads what sign-off read (-88.6 ps setup at SS),
# and the repair reaches 0.0 ps setup and +6.0 ps hold with 6 ps of margin before its route.
# But the router then lays every net again from the guides, not only the changed ones: its
# first iteration left 32,637 markers, as the first pass's did (31,919), against the 1,567 it
# started from (run pipe_route_repair). A repair therefore costs a whole detailed route, and
# until the pipe's route gets the iterations for that, the pipe sets no routed repair and its
# route goes to the GDS unchanged. The settings it was run with:
#   route_repair_setup_moves vt_swap,sizeup,swap,clone,split
#   route_repair_hold_margin 6
#   route_repair_neighbour_reach 0 (and 1.0 in the second try)
#   route_repair_iterations 3

# Fill, one set for each threshold voltage, since the placer fills each gap with fillers of
# its neighbours' implant. Plain fillers only, because decap cells added after routing can
# break spacing to the wires above them.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
