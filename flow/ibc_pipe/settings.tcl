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
# Banks stacked edge to edge put each bank's lowest read_data pin within M4 spacing of the
# bank below (9 of the 10 router markers left in run pipe_third_pass), so the stack has gaps.
set bank_gap 0.48
set core_margin 1.08
# Core outline, fixed at 47% utilization of the 7,033 um2 placed in run pipe_third_pass
# (48.4% on the earlier 107.136 x 214.38 um), on the 0.432 um site and track grid and in
# pairs of rows. The die is 110.16 x 218.70 um (24,092 um2).
set core_size {108.0 216.54}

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
# The rows above the last band, at the banks' north end, are 9 um from the nearest M6 VSS
# strap (VSS drop 0.94% there in run pipe_third_pass), so one more pair runs in the open
# rows between that band and the core's edge.
set m6_edge_pair {width 0.416 spacing 0.2 offset 215.5}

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
# Leaves of at most 8 registers within 20 um: before repair, -102.7 ps setup against -137.1
# ps with 12 within 30 um, on the placement of run pipe_third_pass.
set clock_cluster_size 8
set clock_cluster_diameter 20
# The banks' inputs need 50 ps of hold, and on the register tree their clocks arrived from
# 360 to 517 ps at SS against the registers' 443 ps mean, so hold repair started at -87.5 ps
# on their write data. Each bank's buffer climbs the tree until the bank is clocked 40 ps
# (within 10 ps) ahead of the mean.
set clock_macro_offset 40
set clock_macro_tolerance 10
# Hold repair took 5,859 buffers in run pipe_third_pass, most of them on scan links between
# flops of different clock leaves (2,311 at a scan input, 1,905 more in chains of them, 196
# at the banks). The chains are regrouped by leaf after the tree (flow/scan_reorder.tcl),
# and hold repair may use the kit's delay cells.
set scan_regroup 1
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold repair left the residual inputs 11 to 15 ps short (RSZ-0064): the residual queue's
# first entries hang from a slow leaf, and their inputs count from 25 ps after the mean. The
# stragglers get delay cells of their own (flow/hold_mend.tcl). Pulling late leaves up the
# tree instead (up to 20 ps after the mean) did not converge in six rounds and left hold
# at -15.4 ps.

# Timing repair after the tree (ps). The third pass read +4.5 ps after the tree, -15.5 ps at
# global route and -63.7 ps routed, where its worst path took 71 ps longer. The hold margin
# covers the 4 to 6 ps by which hold inside a block reads worse in flat timing at the top.
set setup_margin 20
set hold_margin 10
# Wire estimates scaled to what extraction gives on long nets (flow/load.tcl), and repair again
# on the global route's wires, so that the route starts with margin
set wire_capacitance_scale 1.14
set grt_setup_margin 15

# Slew target of every repair (ps). Sign-off's limit is 320 ps at SS, and the route of run
# pipe_third_pass left 68 pins over it (worst 360.1 ps) from repair aimed at that limit.
set flow_max_transition 250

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

# Repair on the routed database (flow/route_repair.tcl), by the smallest changes: Vt swaps for
# setup, a buffer beside clock pins over the slew target, clock cells moved along their row
# towards the straps, a delay cell for each hold miss, and the route's markers laid again.
# The route of run pipe_fourth_pass left -2.1 ps setup at SS (2 endpoints), -1.7 ps hold at
# FF (6 scan links), clock-pin slew of 98.5 ps at TT against 60 ps (2 pins on long leaf
# wires), and static drop of 0.65% and 0.80% against 0.6% on the rails at the channel's west
# end, 4.7 um from the nearest M5 strap, where CTS had put the banks' clock buffers and the
# delay buffers of the clock (run signoff_fourth_pass_pipe). An earlier, general repair
# (sizing, cloning, 255 buffers and 397 Vt swaps inside the global router's incremental pass)
# left 1,979 nets to lay, and its route did not converge (runs pipe_incremental_repair,
# pipe_repair_route).
set route_repair_iterations 19
set route_repair_setup_margin 6
set route_repair_hold_margin 4
# What the new route leaves short of this (ps) is mended by Vt swaps on its extraction.
set route_repair_hold_vt_margin 1.0
set route_repair_clock_slew 50
set route_repair_clock_corner typical
set route_repair_clock_buffer BUFx4_ASAP7_75t_L
set route_repair_strap_layer M5
set route_repair_strap_reach 3.5
# The late kit update's 15% of extra wire capacitance took 16 pins of the pipe over sign-off's
# 320 ps slew limit (worst 348.6 ps), on nets whose drivers were already SLVT, so the ECO
# repairs slew against this target (ps).
set eco_max_transition 290

# Fill, one set for each threshold voltage, since the placer fills each gap with fillers of
# its neighbours' implant. Plain fillers only, because decap cells added after routing can
# break spacing to the wires above them.
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Units in the pictures' highlight colours, in this order
set image_units {u_*queue* u_walk* u_plan* g_port* u_rotate* u_filter* u_recon* u_combine*}
