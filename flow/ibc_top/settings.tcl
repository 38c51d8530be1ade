# ibc_top settings, by stage

# Floorplan. The pipes stand in a row along the north, between the two line memories, and
# the strip below them holds the top's own logic.
set pipe_master ibc_pipe
set pipe_regexp {^u_pipe(\d)$}
set pipe_count 4
set pipe_orientation R0
# Channels and margins are on the 0.432 um grid of the pipe's own pins and sites.
set channel_width 10.8
set channel_limit 12.0
set side_margin 1.296
set core_margin 1.08
# Rows above the pipes for the buffers of the north ports. The shared buses' input
# registers are left to the timing-driven placer: fenced into these rows (8.64 um of them),
# global placement diverged (GPL-0307, the fence's overflow stuck at 1.08).
set north_band 4.32
set macro_halo 1.08

set memory_master fakeram7_2048x39
set memory_regexp {^u_line_ram(\d)\.}
# Upright at the ends of the row, pins toward the pipes and control pins at the south
# end. Turned to lie along the south edge (R270), their M4 pins had no access point.
set memory_orientation {0 R180 1 MX}
set memory_channel 6.48

# The strip is sized from the synthesized area. Growth covers the scan flops' extra
# width, port buffers, repair and the clock tree. The strip carries the shared buses
# along the row and the scan chains of the pipes, so its horizontal tracks and not its
# cells set its height: at 55% the placed route overflowed by 116,564, and at 38% (40.5
# um) the third pass still overflowed on M4 and M2 in the strip. At 30% (50.76 um) the
# route after the tree had no overflow (run top_fourth_pass_trials, T17 onward), but the
# fifth pass's route left 1,159 markers where global route's guides asked for 90% to 110%
# of the M4 and M6 tracks across the strip's middle third. At 22% (68.58 um) that slice
# asked for 60% of M4 and 45% of M6, but the die passed the outline goal; 22.5% (66.96 um)
# is the nearest inside it and asks for 60% and 49% (run top_seventh_pass_trials).
set strip_utilization 0.225
set growth 1.15
set aspect_target 2.0
set aspect_tolerance 0.25

# Pins
set vertical_pin_layers {M7 M5}
set horizontal_pin_layers {M4 M6}
set pin_length 0.3

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Scan. The top's own chains are on scan ports 48 to 64, and chain 63 holds the flops of
# the hclk domain. The pipes' chains pass through on 0 to 47.
set scan_first_port 48
set scan_chains 17
set scan_fixed_ports {hclk 63}
set chain_limit 800
set pipe_scan_chains 12
set synchronizer_stages {*_sync.stage1* *_sync.stage2*}
# The two reset synchronizers keep their asynchronous reset and stay out of scan.
set async_flops_allowed 4

# Power grid. M8 and M9 carry the mesh over the whole die. M7 straps join it to the pipes'
# M6 supply bars and to the M6 straps of the strip, whose M5 straps reach its rails. Each
# rail has a bump every 50 um, 25 um from the other rail's.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# The strip's pairs from its bottom, with one more along its top (pdn.tcl)
set m6_strap {width 0.576 spacing 2.0 pitch 12.0 offset 1.5}
# M7 pairs across the middle of each pipe and on this pitch from there, one in each channel
set m7_strap {width 0.544 spacing 0.2 pitch 20.0}
# One M6 pair in the band above the pipes, centred in it
set north_strap {width 0.576 spacing 0.5}
# Two M8 pairs for each pitch of the pipes' bars. Straps of 1 um and wider need 1 um apart.
set m8_strap {width 1.5 per_bar_pitch 2 min_spacing 1.0}
set m9_strap {width 1.6 pitch 10.0}
set bump_pitch 50.0
set bump_size 16.0
set bump_origin 25.0

# Placement
set place_density 0.62
# Vertical wires are estimated on M7's RC: over the pipes only M7 is free, and the strip is
# 50 um tall. On the kit's mean RC the lanes and buses that cross the row read about 300 ps
# of slew and were split over the pipes.
set vertical_wire_layer M7
# Wire capacitance scaled to what the route's extraction gives. Against global route's own
# estimate of the same nets, the fourth pass's routed nets of over 2 fF extracted 13% to 27%
# more capacitance (medians by size), and about the same resistance (run top_fourth_pass).
set wire_capacitance_scale 1.2
# The stages from the tree on read it, as the placed checkpoint is loaded there. Placed on the
# scaled estimate, the strip's cells drew together toward its middle (about 48% of the densest
# 50 um of strip against 43%, and its east end almost empty), and the route left 6,142 markers
# after nine iterations against 2,022 (runs top_fifth_pass, top_fourth_pass; trial T37 in run
# top_fifth_pass_trials).
set wire_capacitance_scale_from 5_2_place
# Inputs get a BUFx12f before global placement, so that its repair sees the drivers of the
# nets that cross the row.
set input_port_buffer BUFx12f_ASAP7_75t_R
# The repair inside global placement still splits those nets at points over the pipes, and
# their repeaters then stood in the channels, reached by jogs over the middle pipes on the
# M6 bands (1,517 overflows there, T11). After global placement they go, with every buffer on
# an input's nets (flow/row_repeaters.tcl).
set row_repeater_blocks ibc_pipe
# The scan enable gets a buffer tree by location, at most 64 sinks a leaf (flow/scan_enable_tree.tcl).
set scan_enable_leaf 64
set scan_enable_buffer BUFx12_ASAP7_75t_R
# The shared buses' per-pipe ready and valid flops read the pipe-select bits at the north
# pins in one cycle. Left to the timing-driven placer, they went to the strip and missed by
# 216 ps on the pins' side (run top_placement_bus_registers), so they and their own decode
# are put beside the pins. So are the select bits' data registers: the timing-driven placer
# drew them toward the intake buffers, and the buffers on the select bits' nets stayed with
# them, 375 ps of the ready's path (run top_intake_companions_place). With every data register
# beside the pins, the north band had no room left (DPL-0036).
set port_registers {u_intake.u_cmd_register.in_ready* u_intake.u_cmd_register.held_valid*
  u_intake.u_pf_register.in_ready* u_intake.u_pf_register.held_valid*
  u_intake.u_cmd_register.held_data??9??$_* u_intake.u_cmd_register.held_data??10??$_*
  u_intake.u_pf_register.held_data??528??$_* u_intake.u_pf_register.held_data??529??$_*}
# The readies decode the copies of the intake buffers' occupancy, which reach no port. Left
# where global placement put them, in the strip, that shared decode made the path from the
# held beat to the ready cross the pipe row twice even with the registers beside the pins
# (-606.7 ps placed, run top_intake_copy_place), so the copies go with the readies, and the
# only path back from the strip is the consumers' ready.
set port_register_companions {u_intake.u_cmd_register.occupancy* u_intake.u_pf_register.occupancy*}
# A ready register drives its port's inverter alone and the strip's readers through a buffer
# beside it (flow/port_registers.tcl).
set port_register_split_buffer BUFx4_ASAP7_75t_R
# Both resets have set_max_delay bounds and no input delay.
set async_inputs {rst_n hresetn}
# The placed top's congestion is read after a few of the router's extra iterations.
set congestion_iterations 5
# Each tied input gets a tie cell of its own. Synthesis leaves one for the whole level, and
# on the seventh pass its net ran 660 um to 28 pins, among them both line memories' unused
# write-data bits, with 1.97 ns of slew at SS on the route's extraction.
set tie_separation 1.0

# Clock tree. The line memories' clock pins leave the tree builder's macro tree and get a
# buffer of their own from the register tree, as in the pipe. The pipes stay on the macro
# tree, which reaches them ahead of the strip's registers by about their own insertion
# delay.
set clock_macro_pins {fakeram7_2048x39 clk}
set clock_port_buffer BUFx12_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The memories' own buffers are BUFx12: a BUFx4 took 141 ps at SS to drive a memory's clock
# pin (run top_fourth_pass).
set clock_macro_buffer BUFx12_ASAP7_75t_L
# The memories take data from registers of the strip and give it to the trackers' registers.
# Their clock pins are aimed 40 ps ahead of the registers' mean, as in the pipe, which covers
# their 50 ps input hold, and fed by a chain of repeaters at most this far apart (um). Hung
# from the nearest leaf's parent, line memory 1 was clocked 240 ps after the mean at SS, and
# its read paths missed setup by 229 ps routed (run top_fourth_pass).
set clock_macro_offset 40
set clock_macro_tolerance 10
set clock_macro_feed_spacing 40
set clock_cluster_size 12
set clock_cluster_diameter 30
# The pipes leave the tree too. Each takes one BUFx12 from the port buffer's net, and the
# register tree hangs from a chain of BUFx12 (about 21 ps each at SS), so that the strip's
# registers are clocked about as late as the pipes' own registers. Both levels' port budgets
# count from their registers' mean arrival, which is about 390 ps behind the pipe's clock pin
# at SS in the routed pipe (run signoff_first_pass). Ten stages, set from the output
# registers' clock-to-output in the early views, put the strip's registers at 725 ps on
# average against the pipes' 550 to 600 on the routed pipe's views, and the residuals into
# the pipes missed setup by 135 ps after the tree (run top_second_pass).
set clock_block_pins {ibc_pipe clk}
set clock_block_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx12_ASAP7_75t_L
set clock_delay_stages 5
# Hold repair ran out of buffers at 13,281 with -50.1 ps left (run top_second_pass_cts), and
# hold missed by 78.1 ps at sign-off. The kit's delay cells, barred with every *xp* cell,
# give several times a buffer's delay for their area, so hold repair may use them here.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The net from the port buffer to the four blocks' buffers needs repeaters: alone it gave 280
# ps of slew at TT at the outer blocks (run top_first_pass). Three for each block, about 60
# um apart for the outer ones.
set clock_block_repeaters 3
# The tree reached the registers beside the north pins by way of its trunk in the middle
# channel, 120 ps after the registers' mean, and hold repair then loaded their inputs with
# delay cells that missed setup by 110 ps. Their leaves get buffers of their own at the top
# of the middle channel, each fed from the tree net that puts it nearest the mean.
set clock_band_blocks ibc_pipe
# Their feed climbs the middle channel by repeaters at most this far apart (um). One wire
# there read 680 ps of slew at SS and put the band 141 ps behind the mean at FF (run T30).
set clock_band_repeater_spacing 40

# Chains stitched by location join flops of different clock leaves, and after the tree 6,796
# of those links took delay cells (run T31). The chains are regrouped by leaf after the
# tree, as in the pipe.
set scan_regroup 1

# Timing repair after the tree (ps)
set setup_margin 0
set hold_margin 10

# Slew target of every repair (ps), below sign-off's 320 ps at SS, as in the pipe
set flow_max_transition 250

# Global and detailed route
set layer_adjustments {M1 0.0 M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
# The router weighs each layer's resistance when it assigns layers. Without it, 358 of the
# 1,728 residual nets ran down the channels beside the pipes on M3 and M5 (the worst 8.5 kOhm
# and 260 ps of wire into pipe 2), and global route read -33.9 ps at SS; with it, +0.1 ps with
# 95 slew misses against 176 (run top_sixth_pass_trials, T37 and T40).
set grt_resistance_aware 1
# Every other M7 track over the pipes stays free. Laid on adjacent tracks for 220 um there,
# each lane read about 72 fF, 60 fF of it to its neighbours, and up to 567 ps of slew at SS
# behind a BUFx12f (run signoff_top_seventh_route). The extraction rules give M7 at one free
# track's spacing about a quarter of the coupling per um, so the lane's load falls to about
# 32 fF.
set lane_stripes M7
# Repair again on the global route's wires. The placement estimates read the nets that cross
# the pipe row better than the route does (about 800 slew misses at global route, 26 after
# the tree), and setup went from -139.3 to -7.6 ps there (run top_fourth_pass_trials, T28).
# The repair aims 50 ps above zero, since the fifth pass's worst paths lost 80 to 100 ps from
# global route's estimate to the route's extraction (run top_fifth_pass_route); at global route
# that cost 5.7 um2 of cells and left setup +39.2 ps at SS (T41).
set grt_setup_margin 50
# Up to twenty of the router's extra iterations. The first pass, far more congested, took
# five, since twenty had not ended after 45 minutes. On the eighth pass's floorplan five left
# one overflow, a lane's jog on M6 into the edge of pipe 1, and seven cleared it (trial T51).
set route_congestion_iterations 20
set clear_clock_rules 1
# The top's route runs alone, after the pipe's: at eight threads it took five hours (run
# top_fourth_pass), so it takes all but one of the machine's fifteen cores.
set route_threads 14
# The route runs until it converges or for twelve iterations, and the routed repair lays
# again the nets of whatever markers are left. Later iterations took longer each and gained
# little: 24.5 and 28.3 minutes for iterations 12 and 13, which took 1,128 markers to 755
# (run top_fifth_pass_route), and the fourth pass's last six took 440 to 194 (run
# top_fourth_pass). Twenty iterations took the route past what a session can hold together
# with the stages after it; twelve took 168 minutes.
set route_end_iteration 11
set route_violations_allowed 1

# Repair on the routed database (flow/route_repair.tcl), with the pipe's steps and margins
set route_repair_iterations 19
set route_repair_setup_margin 6
set route_repair_hold_margin 4
set route_repair_hold_vt_margin 1.0
set route_repair_clock_slew 50
set route_repair_clock_corner typical
set route_repair_clock_buffer BUFx4_ASAP7_75t_L
set route_repair_strap_layer M5
set route_repair_strap_reach 3.5
# The repair's route lays again every net joined on a pin's M2 shape away from its access
# points: 30,493 such pins on the seventh pass's route, whose repair's route stopped (DRT-1231)
# at scan flops' pins four times (run top_seventh_pass_repair_second).
set route_repair_release_off_access 1
set eco_max_transition 290

# Macros inside the hardened blocks, which stay empty in the GDS as the level's own do
set block_macros(ibc_pipe) {fakeram_256x64}

# Fill, one set for each threshold voltage
set fill_masters {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Layout picture: cells, macros and the M6 straps; the mesh above would hide them.
set image_hidden_layers {M2 M3 M4 M5 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set image_width 720
# A routed picture leaves out the M8 and M9 mesh, which covers the whole die.
set image_routed_hidden_layers {M8 M9 V7 V8}
# Units in the pictures' highlight colours, in this order
set image_units {u_intake.g_pipe* u_intake.u_* g_tracker* u_line_order* u_config_regs* u_ahb_port* u_flag_merge* u_line_ram*}
