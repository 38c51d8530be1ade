run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
pipe_synthesis_first,ibc_pipe,synth,,,,,,8504,"69,065 cells; 9,294 flops; standard-cell area"
top_synthesis_early,ibc_top,synth,,,,,,,"33,557 cells of its own; 11,539 flops; early sign-off PARTIAL"
pipe_placement_first,ibc_pipe,place,-523.1,-1014949.0,0.8,0,,12388.3,"utilization 57.7%; trial chain limit 1,000; ideal clocks"
pipe_placement_second,ibc_pipe,place,-494.4,-721057.8,-4.5,0,,10362.5,"utilization 48.8%; trial chain limit 1,000; ideal clocks; plain repair_design"
pipe_placement_lanes8,ibc_pipe,place,-210.4,-11869.1,-9.7,0,,6724.7,"utilization 46.9%; 36,965 cells; twelve chains of 688; ideal clocks"
top_floorplan_first,ibc_top,floorplan,,,,,,,"line memories at R270 along the south edge: DRT-0073, no access point; upright at the row's ends (R180, MX): 0 of 1,790 macro pins without access; die 524.880 x 248.400 um"
top_power_grid_first,ibc_top,pdn,,,,,,,"PDN-0179 with M6 stacked to M9; M7 straps every 20 um added; M9 straps are the supply pins"
top_placement_first,ibc_top,place,-332.5,-101537.2,-0.5,135327,,9696.9,"estimate: unrouted pipe views, typical-only SRAM; strip utilization 56.2%; 59,337 instances; sixteen chains, at most 765; M7 overflow 97,951; early sign-off PARTIAL, 5 passed"
top_placement_m7,ibc_top,place,-475.9,-101710.1,-1.8,12237,,9622.3,"estimate: unrouted pipe views, typical-only SRAM; abstract obstructs M1-M5, M6 rows over the pipes as the top's own obstructions; M7 overflow 33 (was 97,951); strip utilization 56.0%; 59,055 instances"
pipe_placement_port_budgets,ibc_pipe,place,-65.1,-1188.8,-9.6,,,6740.1,"commit a0197cf; 37,598 cells; utilization 46.4%; ideal clocks; worst paths in the P8 to P4 forwarding loop"
pipe_clock_tree_first,ibc_pipe,cts,-197.5,-50979.2,-38.8,,,7781.5,"commit 87f2cf8; ICGx4 clock gates and a BUFx12 port buffer; 6,215 hold buffers; 54,019 instances; utilization 53.5%; hold misses only at residual inputs; worst register clock pin slew 59.3 ps at TT; placement parasitics"
pipe_global_route_first,ibc_pipe,grt,-211.0,-83479.9,-35.1,0,,7781.5,"commit 87f2cf8; no layer adjustment, since 0.3 on M2 and 0.15 on M3 left 1,182 overflows along the south edge; 577,410 um; 39 slew violations"
pipe_detailed_route_first,ibc_pipe,drt,,,,0,,7781.5,"commit 87f2cf8; stopped in iteration 0 with DRT-0255: pin res_data[0] sits on M5 track 0 at the die's west corner; 11.6 GB at 20% of the first iteration"
top_placement_strip55,ibc_top,place,-292.9,-149682.1,-2.5,116564,,,"commit 2010460; estimate on the placed pipe's abstract; strip 27.0 um at 55%; overflow under and over the middle pipes"
top_placement_strip_height,ibc_top,place,-207.3,-145641.8,1.5,2155,,9635.5,"commit 2010460; estimate on the placed pipe's abstract; strip 38.3 um at 38%; die 526.6 x 261.4 um; worst paths the prefetch bus into the skid buffers"
pipe_first_pass_run1,ibc_pipe,cts,-66.0,-42503.7,-36.5,0,,7952.9,"commit 92d1e0b's parent; gated queue entries; 5,187 hold buffers; utilization 54.7%; stopped in detailed route"
pipe_first_pass_run2,ibc_pipe,grt,-28.9,-1643.4,7.5,0,,7918.6,"commit d23b882; placed -29.5 ps; after the tree +0.1 ps setup and +11.6 ps hold at SS; 5,716 hold buffers; utilization 54.5%; detailed route 31,919 markers after its first iteration, stopped"
top_placement_fence,ibc_top,gplace,,,,,,,"commit a641db1; bus registers fenced in the north band; GPL-0304, then GPL-0307 with the region's overflow at 1.08"
top_placement_bus_registers,ibc_top,place,-216.3,-1243.2,-11.3,2105,,9696.9,"commit 561a055; estimate on the trial pipe's views; worst paths the bus registers' per-pipe ready flops"
pipe_first_pass_run3,ibc_pipe,final,54.3,0.0,-29.8,0,1567,7918.6,"commit 646c3a8 flow on run 2's global route; four detailed-route iterations; markers 31,919 -> 8,794 -> 7,496 -> 1,567; hold misses on scan links; flow's own extracted figures"
signoff_first_pass_pipe,ibc_pipe,signoff,-88.6,-22640,-8.6,,1454,7816.7,"commit d8efcf9; full sign-off run: 21 passed; failed structure, ir, electrical; open routing, drc, lvs, slack"
top_first_pass,ibc_top,cts,-116.7,-673.8,-4.7,,,11012.0,"commit 561a055; estimate on the trial pipe's views; pipes off the tree, register tree behind a ten-buffer chain; 12,592 hold buffers; global route stopped after 55 minutes (GRT-0273 restarts)"
top_first_pass_grt,ibc_top,grt,-112.2,-561.4,-85.4,4295,,11012.0,"commit ef0de3f flow; clock nets' non-default rules taken off before the route; placement parasitics; estimate on the trial pipe's views"
top_first_pass_drt,ibc_top,drt,,,,4295,198590,11012.0,"commit e3a4d45 flow; one detailed-route iteration from a global route with overflow; stopped in the second"
top_second_pass_place,ibc_top,place,-758.7,-9375.3,,,,9735.1,"commit 9527e65; routed first-pass pipe views; bus ready and valid flops at the north pins; no timing repair at this stage"
top_second_pass_cts,ibc_top,cts,-202.2,-3888.6,-50.1,,,11155.2,"commit 9527e65; five delay stages; hold repair stopped at the buffer limit with 13,281 buffers"
top_second_pass_grt,ibc_top,grt,-320.3,-9688.2,-156.3,1842,,11155.2,"commit 9527e65; placement parasitics after the route"
top_second_pass_drt,ibc_top,drt,-76.4,-653.3,-72.3,1842,151394,11155.2,"commit 9527e65; one router iteration; extracted with via resistances on a route with markers; hold at SS"
top_variant_place,ibc_top,place,-252.4,-3037.6,,,,9993.9,"commit 4352270; pins of each bus's control together, port registers halfway into a channel; no timing repair at this stage"
top_variant_grt,ibc_top,grt,-64.8,-892.2,-80.9,3994,,11418.2,"commit 4352270; after the tree -98.7 ps setup, 13,132 hold buffers (limit)"
pipe_route_repair_neighbours,ibc_pipe,repair,0.0,0.0,6.0,,32680,,"commit 583a3b1; estimate before the route; nets of 8,578 neighbouring cells laid again; stopped in the router's second iteration"
signoff_second_pass_top,ibc_top,signoff,-239.9,-65970,-78.1,,18515,10857.2,"commit 9527e65 layout; full sign-off run on the first-pass pipe: 10 passed, 9 passing but for stale pending rows; 81,376 router markers; 2,207 shorts; VSS drop 9.37%; 345.3 mW at TT"
flat_second_pass,both,flat timing,-260.3,-200337,-78.1,,,,"both levels' final netlists and parasitics in sta; shift SS setup -2,692.9 ps on the scan enable"
pipe_route_repair_changed,ibc_pipe,repair,0.0,0.0,6.0,,32637,,"commit b11a5c6; estimate before the route; the router laid every net again and was stopped in its second iteration"
top_intake_copy_place,ibc_top,place,-606.7,-6519.4,-33.0,,,9834.0,"commit c9a8f84 RTL; ready and valid flops beside the pins; occupancy copies and their decode left in the strip"
top_intake_copy_place_pull,ibc_top,place,-268.9,-2718.8,-33.0,,,9835.4,"commit c9a8f84 RTL; as above, pulled halfway into the channel"
top_intake_companions_place,ibc_top,place,-422.8,-7424.4,-33.0,,,9834.0,"copies moved with the readies; select bits' buffers left in the strip; wires estimated before the moves"
top_intake_all_data,ibc_top,place,,,,,,,"every data register beside its pin: DPL-0036 in the north band"
top_third_pass_place_trial,ibc_top,place,-35.5,-134.7,-33.0,,,9903.5,"commit d28c571 settings; select bits' data registers at the pins; 51 buffers on moved cones removed"
top_third_pass_place,ibc_top,place,-35.5,-134.7,-33.0,2243,,9903.5,"commit e1d9da5; RTL of commit c9a8f84; first-pass pipe views; scan-enable tree; bus control registers and the occupancy copies at the pins; overflow after five extra iterations"
top_third_pass_cts,ibc_top,cts,-17.1,-77.0,-76.5,,,11170.7,"commit e1d9da5; 8,167 HB4 hold cells; hold repair unable to meet its margin (RSZ-0064); FF hold -118.5 ps on the select bits' input registers, whose clock arrives 176 ps after the mean"
top_third_pass_grt,ibc_top,grt,-90.8,-9895.1,-227.3,2833,,11170.7,"commit e1d9da5; placement parasitics after the route; FF hold -257.9 ps; M6 overflow 2,164"
top_third_pass_drt,ibc_top,drt,-64.4,-391.7,-87.2,2833,150767,11170.7,"commit e1d9da5; one router iteration (57,744 markers in its report); extracted; FF hold -75.6 ps"
pipe_third_pass_route,ibc_pipe,drt,,,,0,9,7830.6,"commit d28c571; scan-enable tree, setup margin 20; after the tree +4.5 ps setup and +10.3 ps hold, global route -15.5 ps; markers 31,069 -> 7,945 -> 6,503 -> 738 -> 188 -> 78 -> 57 -> 53 -> 53 -> 10 -> 9 (x9); killed by the kernel for memory in iteration 19"
signoff_third_pass_top,ibc_top,signoff,-253.9,-73280,-111.2,,19082,10872.7,"layout of commit e1d9da5 on the first-pass pipe: SIGNOFF OPEN, 21 passed; 125,735 router markers; 1,980 shorts; VSS drop 12.07%; port skew 119.6 ps; 345.1 mW at TT"
flat_third_pass,both,flat timing,-583.6,-205031.9,-123.6,,,,"top third pass with the first-pass pipe; shift setup +3,012.9 ps at SS with the scan-enable tree at the top"
pipe_third_pass,ibc_pipe,final,-63.7,-5163.3,-6.7,0,10,7830.6,"commit feb2d08; scan-enable tree; setup margin 20; ten router iterations (31,069 -> 10 markers); its SPEF read at each corner (run pipe_fourth_pass); the flow's report had read +55.5 ps with no parasitics"
signoff_third_pass_pipe,ibc_pipe,signoff,-63.7,-5097,-6.7,,0,7830.6,"layout of commit feb2d08: 22 passed; DRC failed only on its stale pending row; 10 router markers; 1 short; 68 slew pins; VSS 0.94%"
top_power_grid_second,ibc_top,place,-36.0,-165.9,-32.6,1959,,9875.6,"grid from the floorplan: M5 reaches the strip's top rail, M7 pair over each pipe's bar middles, M8 over the bars; static drop VDD 1.63% and VSS 1.57% by sign-off's ir on the third-pass final with this grid (was 3.97% and 12.07%); flow solver on the placed top 1.51% and 1.43%"
pipe_incremental_repair,ibc_pipe,repair (route stopped),10.1,0.0,8.0,,908,,"trial stage that held unchanged nets as special wiring (not kept in the flow); repair on the third pass's route read at each corner, margins 10 ps setup and 8 ps hold; figures before its route; held-wire route of 1,931 nets stopped after seven iterations (10,069 -> 908 markers, 37 min, 19.0 GB at 4 threads)"
top_trial_t1,ibc_top,place,-120.5,-2247.3,,131,,9479.4,"fourth-pass pipe's placed abstract; strip at 30% (50.8 um); bus registers left to the placer"
top_trial_t3,ibc_top,cts,-510.8,-219719.3,-175.3,11401,,12746.3,"strip at 30%; pins in line with the pipe's pins on M7 and M5; late leaves climbed; capacitance x1.14; placed -296.1 ps"
top_trial_t4,ibc_top,place,26.6,0.0,,3026,,8426.9,"strip at 30%; pins in line with the pipe's pins, north on M7 alone"
top_trial_t5,ibc_top,place,-65.9,-111.0,,6571,,8173.8,"as T4 with the lanes left unbuffered"
top_trial_t6,ibc_top,place,-279.2,-42853.5,,189245,,10772.2,"strip at 30%; pins spread as in the third pass; second power grid; global placement spread every unit over the strip"
pipe_repair_route,ibc_pipe,repair (route stopped),10.1,0.0,8.0,,3682,,"router's own incremental mode, each attempt in a session of its own, 4 threads, on the third pass's repair (figures before its route); attempt 1 stopped on DRT-1231 in iteration 0 and its net was released; attempt 2 left 13,388 then 3,682 markers (35 min per iteration, 18.7 GB peak) and stopped on DRT-1231 in iteration 2; attempt 3 killed by the kernel for memory in iteration 0"
top_trial_t7,ibc_top,grt,-409.6,-185702.5,-141.1,4352,,12655.1,"third pass floorplan and settings on the fourth-pass pipe's placed abstract (ideal clock) and the second grid; placed -273.1 ps and 1,733 overflow"
pipe_fourth_pass,ibc_pipe,final,-2.1,-2.5,-1.7,0,19,7625.0,"flow of commit 6df75e3; outline 108.0 x 216.54 um core; banks 40 ps early; chains regrouped by leaf; 1,323 hold delay cells; capacitance x1.14; repair at global route (+7.5 ps); ten router iterations (32,170 -> 19); its SPEF read at each corner"
signoff_fourth_pass_pipe,ibc_pipe,signoff,-2.1,-2.5,-1.7,,19,7625.0,"22 passed; electrical failed only on its stale pending row; clocks: 98.5 ps slew at 2 pins, port skew 47.19 ps; VDD 0.65%, VSS 0.80%; 3 shorts"
top_trial_t8,ibc_top,place,-279.2,-43018.6,,186781,,10676.3,"as T1 with the second power grid; global placement spread every unit over the strip, as in T6"
top_trial_t9,ibc_top,place,-114.3,-2351.3,,518,,9895.0,"as T8 with the repairs' slew target at the kit's limit; global placement converged (weighted congestion 1.09)"
top_trial_t10,ibc_top,place,-120.5,-2247.3,,137,,9479.4,"as T8 with the first power grid; repeats T1"
pipe_fourth_pass_repair,ibc_pipe,repair,6.1,0.0,1.1,,0,,"routed repair: 56 + 148 Vt swaps for setup, 5 for hold, 4 clock-slew buffers, 39 clock cells moved towards the straps, 20 hold cells; 115 nets laid again, 2,458 markers to 0 in eight iterations (65 min)"
signoff_pipe_repair,ibc_pipe,signoff,7.0,0.0,1.1,,0,7523.6,"SIGNOFF PASS, 29 checks; VDD 0.53%, VSS 0.56%; clock-pin slew 33.8 ps; port skew 46.99 ps; a first run failed only on the five stale pending rows"
top_trial_t8r,ibc_top,place,-279.2,-43018.6,10.8,186645,,10676.3,"T8 repeated at four threads; diverged after the global placer's second timing repair (wire length 1.33 to 2.51 m in 66 iterations)"
top_trial_t11,ibc_top,place,-55.4,-96.8,-18.6,1555,,8450.3,"pipe's views; strip at 30%; second grid; slew target; bus registers at the pins; 3,900 repair buffers in the channels; M6 1,517 over pipes 1 and 2"
top_trial_t13,ibc_top,place,-629.1,-112895.1,-22.1,2376,,9702.6,"T11 with vertical wires on M7 and the global placer's repair virtual; 20 buffers in series on the intake's nets"
top_trial_t15,ibc_top,grt,-96.7,-4501.9,-236.7,683,,9634.5,"T11 with vertical wires on M7 and inputs buffered by BUFx12f before global placement; placement estimate after the route; placed +66.1 ps, 848 overflows"
top_trial_t17,ibc_top,grt,-335.4,-6419.6,-10.1,0,,9737.7,"T15 with the repeaters beside the pipe row taken out; no overflow at placement or global route; line memories' output buffers lost"
top_trial_t21,ibc_top,grt,-91.9,-1772.0,-13.3,0,,9766.1,"T17 with the memories' repeaters kept and every buffer on the inputs' nets taken out; FF hold -79.6 ps"
top_trial_t24,ibc_top,grt,-187.3,-2534.3,-35.0,0,,9773.9,"T21 with a clock buffer for each leaf beside the north pins; hold met after the tree; FF hold -49.4 ps at global route"
top_trial_t26,ibc_top,grt,-139.0,-1882.9,3.9,0,,10160.2,"T25's tree with the repair at global route; repeaters moved to the row's edges before the incremental route; FF hold +4.8 ps"
top_trial_t28,ibc_top,grt,-7.6,-19.4,10.6,0,,10184.0,"the committed settings from T15's global placement; band leaves at the mean; repair at global route (849 buffers); no overflow after the tree or the incremental route; FF hold +6.4 ps; strip 33.3%"
top_trial_t29,ibc_top,grt,-68.3,-189.6,-76.8,0,,,"T28 with the band leaves on the tree builder's tree; FF hold -112.1 ps"
pipe_kit_update_eco,ibc_pipe,eco,8.2,0.0,2.0,,0,,"updated kit: no banned instance; 1,006 + 51 Vt swaps, 4 buffers, 1 resize; 12 nets routed again, 1,008 markers to 0 (53 min); last step rerun by hand"
signoff_pipe_eco,ibc_pipe,signoff,8.4,0.0,2.0,,0,7524.1,"28 passed; port skew 51.9 ps against 47.15 ps; record row missing (written by signoff_pipe_eco_record, SIGNOFF OPEN)"
top_trial_t30,ibc_top,grt,-48.3,-261.7,-54.7,0,,10284.5,"T28's settings from the floorplan in one piece (make ibc_top-grt, eight threads) on the signed-off pipe's views; no overflow; hold at FF -54.7 ps from pf_data[529] into in_ready[1]; T28's timing not repeated"
top_trial_t31,ibc_top,cts,-18.0,-27.6,-20.7,,,9881.1,"T30's placement; the band's clock fed up the middle channel by six repeaters, -4.3 to -2.5 ps against the mean at SS; 8,826 delay cells after the tree, 6,796 of them on scan links between clock leaves; stopped before global route"
top_trial_t32,ibc_top,grt,0.3,0.0,10.0,0,,9620.0,"T31 with the scan chains regrouped by clock leaf after the tree (10,288 of 12,497 links within one leaf, 2,814 delay cells); repair at global route 1,071 slew buffers and 99 hold buffers; no overflow"
signoff_pipe_eco_frozen_probe,ibc_pipe,signoff,,,,,,,"--only frozen on the first ECO run's database with the residual queue register's clock pin moved alone: clock_tree fails on that register, whose name the frozen exceptions take"
pipe_kit_update_eco_second,ibc_pipe,eco,8.2,0.0,2.0,,0,,"committed ECO from start to end (make ibc_pipe-eco, four threads, 1 h 58 min): 1,003 + 4 + 50 Vt swaps, 4 buffers, 1 resize, 1 clock pin moved for port skew; 14 nets routed, 1,010 markers to 0 (1 h 40 min); port registers within 37.5 ps of the mean"
signoff_pipe_eco_second_stopped,ibc_pipe,signoff,,,,,,,"stopped after clocks failed only on the stale pending row ibc_pipe_eco:clocks (every port-skew item passed); frozen and slack passed"
signoff_pipe_eco_second,ibc_pipe,signoff,8.4,0.0,2.0,,0,7524.1,"SIGNOFF PASS, 28 passed (--record); port skew 37.5 ps against 47.15 ps; lock not compared in the worktree"
top_fourth_pass,ibc_top,route,-229.2,-20187.5,-27.5,0,194,9620.0,"T32's global route (no overflow, setup +0.3 ps at SS, hold +10.0 ps at FF) routed in detail for twenty iterations at eight threads: 57,125 markers to 194 in five hours, not converged; routed repair, GDS and sign-off not run; area is at global route"
top_fifth_pass_trials_T33,ibc_top,grt,-34.7,-97.7,10.0,0,,9717.0,"from the floorplan: memories' clocks fed by repeaters toward 40 ps ahead of the mean, wire capacitance scaled 1.2; worst the ready port pf_ready[0] through six repair buffers to the strip and back"
top_fifth_pass_trials_T33c,ibc_top,grt,-40.1,-359.2,10.0,0,,9822.3,"T33's settings from the tree stage on the fourth pass's placement (made unscaled)"
top_fifth_pass_trials_T34,ibc_top,place,-652.2,-70201.6,,,,,"T33 with place_density 0.5; stopped after placement"
top_fifth_pass_trials_T35,ibc_top,grt,-69.2,-132.5,10.0,0,,9730.8,"T33 with the ready registers driving their port cells directly, from placement; worst u_pipe3/cmd_valid after setup repair took out its slew buffer (599.7 ps at the pin); goes to the detailed route"
top_fifth_pass_trials_T36,ibc_top,grt,-96.8,-1071.5,10.0,0,,9751.7,"T35's global route with one more slew repair after the timing repairs; rejected"
top_fifth_pass_trials_T37,ibc_top,grt,-33.9,-374.8,10.0,0,,9804.0,"scale from the placed checkpoint on: placement on the kit's RC (+13.8 ps, spread as in the fourth pass), tree and global route scaled; two threads beside the route; not routed"
top_fifth_pass,ibc_top,route,,,,0,2064,9730.8,"T35's global route (flow of commit 9018985) in detailed route at 14 threads from 23:30: 59,765 markers to 2,064 after fourteen of twenty iterations; stopped at 04:02 in iteration 14 (no database written); peak 27.4 GB; area is at global route"
top_fifth_pass_route,ibc_top,route,,,,0,755,9804.0,"T37's global route (flow of commit ec4a6cb) in detailed route at 14 threads from 05:43: 51,470 markers to 755 after fourteen of twenty iterations; stopped at 09:30 in iteration 14 (no database written); peak 27.2 GB; area is at global route"
top_eco_trial,ibc_top,eco,-333.3,-61611.5,-40.9,,,,"trial of the kit update's ECO on the fourth pass's routed top (no routed repair): slack on the updated extraction before repair; stopped at the port-register step (223 registers outside the window with no leaf to move to)"
top_repair_trial,ibc_top,repair,-216.5,-4316.6,-44.6,,342,,"trial of the routed repair on the fourth pass's route: slack after Vt swaps, 46 clock-pin buffers and 118 delay cells, on global route's estimate for the new nets (hold worst at FF went from -27.5 to -44.6 ps; traced in top_repair_hold_trace); repair route 7,041 markers to 342 in eleven iterations, stopped at 11:07 (no database written)"
top_repair_hold_trace,ibc_top,repair,,,-44.5,,,,"trace of the routed repair's first steps on the fourth pass's route at TT and FF: clock-pin buffers -27.5 to -29.9 ps at FF; delay cells -29.9 to -44.5 ps as read, because the extraction of a split wire no longer reaches the new cell (44.3 ps of wire delay dropped on the worst path)"
top_fifth_pass_route12,ibc_top,route,-115.2,-8503.3,-18.1,0,1159,9804.0,"T37's global route in detailed route for twelve iterations (route_end_iteration 11) at 14 threads from 11:47, 2 h 44 min, peak 26.6 GB; same markers as the stopped run; slack on the route's own extraction; 1,961 slew misses; worst the intake's steering paths and residual lanes laid down the channels on M3"
top_fifth_pass_repair,ibc_top,repair,-96.4,-1529.3,-18.1,,2378,,"routed repair on top_fifth_pass_route12 from 14:36: slack after 1,033 Vt swaps; 44 clock-pin buffers, 58 delay cells, 3 clock-cell moves; its route 18,726 markers to 2,378 in eight iterations, stopped at 15:52 as not converging (no database written)"
top_sixth_pass_trials_T38,ibc_top,grt,,,,322,,,"T37's tree with M3 and M5 capacity cut 90% in the channels by region adjustment; the router's own table read M3 capacity raised 98.9%; rejected"
top_sixth_pass_trials_T39,ibc_top,grt,,,,35,,,"as T38 at 60%; M3 and M5 capacity read 27 and 48 times the layer's; rejected"
top_sixth_pass_trials_T40,ibc_top,grt,0.1,0.0,10.0,0,,9740.9,"T37's tree, global route weighing layer resistance (-resistance_aware); 95 slew misses; one thread beside the routed repair"
top_sixth_pass_trials_T41,ibc_top,grt,39.2,0.0,10.0,0,,9746.6,"T40 with the repair at global route aiming 50 ps above zero; 31 slew misses; worst residual lanes into pipe 2; committed (commit 1a3e974), not routed"
top_sixth_pass_trials_T42,ibc_top,grt,15.7,0.0,10.0,0,,9743.0,"T40 with the repair at global route aiming 25 ps above zero; 42 slew misses"
top_sixth_pass_trials_T43,ibc_top,grt,38.9,0.0,10.0,0,,9759.2,"T40 with the repair at global route aiming 100 ps above zero; 33 slew misses; worst the same residual lanes; rejected (no gain over T41)"
top_sixth_pass_grt,ibc_top,grt,39.2,0.0,10.0,0,,9746.6,"committed flow (commit 1a3e974) by make ibc_top-grt at eight threads in the build folder: T41's figures exactly; not routed"
top_sixth_pass_route,ibc_top,route,,,,0,,,"make ibc_top-route on the sixth pass's global route (T41) at 14 threads from 17:22; stopped by hand at 17:32 in the first iteration (46,208 markers at 50%, against 36,338 for the fifth pass) to give the machine to the strip trials; no database written"
top_seventh_pass_trials_T44,ibc_top,grt,16.3,0.0,10.0,0,,10175.3,"strip utilization 0.25 (60.48 um strip, die 151,418 um2), eight threads; placement spread wider, 429 um2 more cells than T41, M6 still 90% to 112% of its tracks over x 150 to 380 um; rejected"
top_seventh_pass_trials_T45,ibc_top,grt,7.5,0.0,10.0,0,,9782.2,"strip utilization 0.22 (68.58 um strip), six threads; middle third of the strip at 60% of M4 and 45% of M6 (T41 76% and 76%); die 155,712 um2 over the 155,000 um2 outline goal; not taken"
top_seventh_pass_trials_T46,ibc_top,grt,17.9,0.0,10.0,0,,9586.7,"strip utilization 0.23 (65.34 um strip, die 153,994 um2), eight threads beside the committed flow; 55 and 39 bins of the strip at 95% or more of their M4 and M6 tracks (T41 62 and 33); not taken"
top_seventh_pass_grt,ibc_top,grt,11.6,0.0,10.1,0,,9695.0,"committed flow with the strip at 0.225 (66.96 um strip, die 530.064 x 292.14 um, 154,853 um2) by make at eight threads in the build folder; middle third of the strip at 60% of M4 and 49% of M6; 25 and 13 full bins; 36 slew misses"
top_seventh_pass_route,ibc_top,route,-24.9,-80.0,-18.3,0,1005,9695.0,"committed flow (strip 66.96 um) by make ibc_top-route, detailed route of twelve iterations at 14 threads from 19:06, 1 h 32 min, peak 27.0 GB; slack on the route's own extraction; 1,142 slew misses; 917 markers below the middle pipes where the north buses turn down"
top_seventh_pass_trials_T47,ibc_top,grt,7.8,0.0,10.0,0,,9717.1,"committed flow with the shared north buses' pins split over pipes 1 and 2, merged with their residual lanes; one thread beside the routed repair; the landing window eases on M4 (93% to 88%) but M6 along the strip's top reads 95% to 113% from x 130 to 310 um (24 full bins against 13); not taken"
top_seventh_pass_repair,ibc_top,repair,-1.0,-1.0,-18.3,,,,"routed repair on top_seventh_pass_route from 20:46: slack after 47 Vt swaps (hold as routed); 15 clock-pin buffers and 62 delay cells; 559 marker nets and 80 changed nets taken out; its route stopped three times in its third iteration on scan-enable pins without access (DRT-1231) after 14,064 to 4,147 markers in two iterations; stage failed at 22:09, no database written"
top_seventh_pass_repair_second,ibc_top,repair,-1.0,-1.0,-18.3,,,,"routed repair on top_seventh_pass_route with the scan-enable nets (264) laid again too, from 23:45: first two route iterations 22,228 and 5,453 markers (14,630 and 4,215 without them), then DRT-1231 at a prefetch-buffer register's data pin joined on its M2 bar 36 nm from its access point; stopped by hand at 00:28 in its second attempt; change not committed"
top_seventh_pass_trials_T48,ibc_top,grt,,,,,,,"twice the width and spacing on M7 (create_ndr) for nets whose pins span over 110 um: at global route GRT-0228 (edge usage 5,009, 4,809 and 3,612 over 3,300 at the pipes' pin row, with the rule on M6 and M7, on M7, and on pipe-pin nets only); given to the detailed router alone in the routed repair, its first iteration ran about seven times slower and was stopped; not taken"
top_seventh_pass_trials_T49,ibc_top,grt,12.7,0.0,10.0,0,,9823.9,"every other M7 track over the pipes closed by routing obstructions (3,444), four threads in a scratch folder: no overflow; M7 demand 659,708 to 588,418, M3 and M5 up 42,653 and 32,956; M7 guides in the channels beside pipe 1 at 63% and beside pipe 3 at 79% of their tracks (30% and 47%); 31 slew misses; not routed"
signoff_top_seventh_route,ibc_top,signoff,-24.9,-80.1,-18.3,,233,,"probe: sign-off of top_seventh_pass_route as routed (no repair), final stage and signoff run -j 6 in a scratch folder from 00:55, ended at 02:12 before routing, levels, goals and record; PASS ir (VDD 1.55%, VSS 1.56%, failing only on its stale pending row) and 18 more; OPEN lvs (125 shorts), drc (233 markers on 324 of 1,620 windows), electrical (205 slew misses over 320 ps at SS), slack, clocks (clock-pin slew 155.0 ps at TT, port skew 64.0 ps)"
top_flat_timing_seventh,ibc_top,flat timing,-62.3,-3453.3,-18.3,,,,"make own-flat-timing on the probe's final database (seventh pass's route without repair) and the signed-off pipe, two threads: func SS setup -62.3 ps (residual lanes into pipe 2) and hold -14.0 ps; func FF hold -18.3 ps (and -8.5 ps from pipe 0's prefetch buffer into the pipe's prefetch queue); shift hold -23.3 ps at SS and -18.3 ps at FF"
top_sim_checks_seventh,ibc_top,simulation,,,,,,,"make scan-shift-ibc_top and four-state-ibc_top on the probe's final netlist (seventh pass's route without repair): both PASS; 12,514 scan flops on 65 chains; 276 s and 55 s"
top_seventh_pass_repair_T50,ibc_top,repair,-1.0,-1.0,-18.3,,797,,"routed repair of the committed flow on top_seventh_pass_route with every net joined on a pin's M2 shape away from its access points laid again (15,513 nets; flow/release_off_access.py), scratch folder, route at 14 threads from 02:46: 55,723 markers after the first iteration, 797 after twelve, no DRT-1231 stop; ended by hand at 04:22 in its thirteenth of nineteen iterations, no database written; slack as before its route (Vt swaps)"
top_seventh_pass_repair_third,ibc_top,repair,-1.0,-1.0,-18.3,,673,,"make ibc_top-repair (flow of commit a2d321c) on top_seventh_pass_route, route at 14 threads from 04:51: the same changes and the same markers as T50 through twelve iterations, 55,723 after the first and 673 after the fourteenth; iterations of 14.2 and 17.4 minutes on under two busy cores at the end; ended at 06:46 as not converging, no database written; slack as before its route (Vt swaps)"
top_eighth_pass_T51,ibc_top,grt,5.8,0.0,10.0,0,,9725.3,"scratch folder, one thread, floorplan to global route: command and prefetch data pins over all four pipes, every other M7 track over the pipes closed (3,444 obstructions), a tie cell for each tied input (35); placed setup +89.4 ps and 9 slew misses, after the tree -0.5 ps and 2; global route with five extra iterations left one overflow (a lane's M6 jog into pipe 1's edge), with twenty the seventh cleared it; then setup +5.8 ps at SS, hold +10.0 ps at FF, no slew misses; M7 in the channels 4% to 13% of tracks against 19% to 44%"
top_eighth_pass_T52,ibc_top,grt,-303.4,-47638.8,-23.6,63,,10991.5,"eighth pass (flow of commit b8ec5dc) in a scratch folder at six threads on the abstract of the placed pipe (make BLOCK_VIEWS=abstract), whose Liberty has ideal clocks and so none of the pipe's internal latency: the tree balanced the pipes' clock pins against the wrong insertion, 83,437 instances against 67,239, global route left 63 regions with overflow; rejected as a basis and stopped at the start of detailed route"
top_eighth_pass_T52b,ibc_top,grt,8.9,0.0,10.0,0,,9772.8,"as T52 on an abstract written from the rebuilt pipe's global-route database with its clock tree (DATABASE, propagated clocks, placement estimate): placed setup +85.3 ps and 8 slew misses (T51 +89.4 ps and 9), no overflow, setup +8.9 ps at SS, hold +10.0 ps at FF, no slew misses, 67,101 instances; then detailed route at six threads from 10:10: 54,925 markers after the first iteration (seventh pass 43,803), ended for memory by the kernel at 23.2 GB in the second, beside the pipe's repair; no route figures"
pipe_rebuild,ibc_pipe,final,6.4,0.0,1.8,,0,7625.0,"make ibc_pipe-views from an empty build folder on a new machine (flow of commit 4764f1f): placement to route repeat pipe_fourth_pass exactly (19 markers after ten iterations); the routed repair's route differs slightly (2,453 markers after its first iteration against 2,458) and ends with 0 markers, setup +6.4 ps at SS and hold +1.8 ps at FF on the flow's extraction; not yet signed off"
top_eighth_pass_T53,ibc_top,grt,8.9,0.0,10.0,0,,9829.7,"eighth pass in a scratch folder at six threads on an abstract from pipe_fifth_pass's global-route database with its clock tree: placed +93.8 ps; after the tree +0.6 ps and 2 slew misses; global route no overflow, setup +8.9 ps at SS, hold +10.0 ps at FF, no slew misses, 67,626 instances, wirelength 1,780,393 um; not routed in detail"
pipe_fifth_pass,ibc_pipe,route,-30.3,-191.1,-2.3,,1,7682.1,"make ibc_pipe-views from an empty build folder (RTL of commit 6d82545, flow as in pipe_rebuild), eight threads: 40,560 cells from synthesis; placed 47.8%; after the tree +17.3 ps setup and +11.1 ps hold at SS; global route +10.5 ps setup and +10.8 ps hold at SS, +10.0 ps hold at FF, 51.4%; detailed route 31,691 markers after its first iteration and 1 after its tenth, 4 h 23 min (iterations about 2.3 times the fourth pass's), routed extraction setup -30.3 ps at SS (plan slot register into the rotator), hold -2.3 ps at FF, 42 slew misses; routed repair ended with the session"
mutants_survivors_top,ibc_top,mutants,,,,,,,"signoff run signoff/ibc_top.toml --only mutants -j 2 on commit 0a21523: PASS, 27 of 30 caught and 16 of 20 on control logic; survivors 18, 19, 23, 99, 100, 101, 107 (reasons in the plan's bench section); 2,430 s"
mutants_survivors_pipe,ibc_pipe,mutants,,,,,,,"signoff run signoff/ibc_pipe.toml --only mutants -j 2 on commit 0a21523: PASS, 28 of 30 caught and 14 of 20 on control logic (at the bar); survivors 11, 30, 102, 105, 106, 107, 109, 114 (reasons in the plan's bench section); 955 s"
pipe_fifth_pass_repair,ibc_pipe,final,7.6,0.0,1.6,,0,7580.4,"make ibc_pipe-views from the fifth pass's route (flow as in pipe_rebuild), eight threads, from 04:00: 140 Vt swaps before the route, 23 cells added, 40 moved or resized; repair route 2,384 markers to 0 in eight iterations, 2 h 30 min, peak 20.7 GB; 55 Vt swaps for setup and 3 for hold on its extraction; final stage in a fresh session setup +7.6 ps at SS, hold +1.6 ps at FF (the repair's own session read -1,116.6 ps after the hold swaps, a timer fault)"
signoff_pipe_fifth_pass,ibc_pipe,signoff,7.6,0.0,1.6,,0,7580.4,"signoff run signoff/ibc_pipe.toml -j 6 --record on pipe_fifth_pass_repair, from 07:34: SIGNOFF PASS, 28 passed; static drop VDD 0.53% and VSS 0.56%, clock-pin slew 45.7 ps at TT, port skew 35.6 ps at SS, worst slew 266.4 ps, 77.0 mW at TT; runs/signoff.csv renewed"
pipe_sim_checks_fifth,ibc_pipe,simulation,,,,,,,"make own-targets-ibc_pipe, scan-shift-ibc_pipe and four-state-ibc_pipe on the fifth pass's final database and netlist (pipe_fifth_pass_repair): targets all passed (placed 47.8%, SLVT 7.9%, chains of 703 x 11 and 693); scan shift PASS, 8,426 scan flops on 12 chains, 67 s; four-state PASS, 27 s"
top_eighth_pass_grt,ibc_top,grt,6.2,0.0,10.0,0,,9866.3,"make ibc_top-grt (flow and RTL as in commit 4f17548) at eight threads in the build folder on the signed-off fifth-pass pipe's final views (one corner per session), 29 December 07:34 to 09:18: no overflow, setup +6.2 ps and hold +12.7 ps at SS, hold +10.0 ps at FF, 5 slew misses, 68,191 instances, wirelength 2,037,841 um"
top_eighth_pass_route,ibc_top,route,-86.6,-5535.0,-10.6,0,75,9866.3,"make ibc_top-route on top_eighth_pass_grt, detailed route of twelve iterations at 14 threads from 18:21 to 22:01, peak 27.1 GB: 57,444 markers after the first iteration, 75 on 11 nets after the twelfth (1,005 in the seventh pass), 72 of them over the pipes; on its own extraction setup -86.6 ps at SS (172 endpoints, 161 from pipe 0's prefetch spare_valid, clocked 63 to 88 ps after the registers it feeds), hold -10.6 ps at SS and -6.4 ps at FF, 605 slew misses; a clean-clone CI trial of commit 4f17548 beside it passed (ci: 5 passed, 0 failed)"
top_eighth_pass_repair,ibc_top,repair,-81.8,-3735.8,-10.6,,,,"make ibc_top-repair on top_eighth_pass_route from 22:11: 352 Vt swaps for setup take SS setup to -81.8 ps (pipe 0's prefetch spare_valid, mostly SLVT already); 64 cells added (clock-pin buffers for 38 clock nets up to 180.8 ps at TT), wires of 65 changed nets and 11 marker nets taken out, then 15,416 nets released off their access points; its route's first iteration left 65,288 markers in 57 min 50 s (peak 27.2 GB); ended by hand at 23:34 before the session's landing, no database written"
top_eighth_pass_T54,ibc_top,route,-74.5,-3795.0,-10.6,,,,"trial of flow/launch_skew.tcl's procedures (no stage runs it) on top_eighth_pass_route's database and extraction, three corners, in a session of our own: unguarded, pipe 0's spare_valid hung on a line memory's clock feed net through a BUFx4 gave SS setup -30.0 ps but FF hold -27.1 ps; guarded against any corner's worst slack getting worse, the best try (clknet_leaf_121, BUFx3) gave SS setup -74.5 ps and unchanged hold; pipe 1's register had no better try among 22 sources; not taken"
top_eighth_pass_T55,ibc_top,route,-17.9,-41.5,4.2,,,,"trial of flow/launch_skew.tcl's procedures as committed with the launch skew stage (sources among all buffers of the ungated clk tree within 40 um that feed no memory or pipe, delay cells in rounds) on top_eighth_pass_route's database and extraction, three corners, one thread, in a session of our own, 30 December: pipe 0's spare_valid hung from clknet_leaf_51_clk_buffered through a BUFx4 (clock 750.4 to 615.3 ps at SS; launched +90.7 ps, input +40.7 ps), pipe 1's from clknet_2_0_0_clk_buffered_regs through a BUFx3 (688.8 to 544.1 ps; +120.9 and +141.2 ps); hold then -85.7 ps at SS and -79.6 ps at FF on scan paths from the two registers, mended by 62 delay cells in rounds (45 of them for the route's own misses, which the repair works on first) to +5.1 ps at SS and +4.2 ps at FF; setup -17.9 ps at SS left on input cmd_data[4]; new nets timed without parasitics; not routed"
top_eighth_pass_repair_second,ibc_top,repair,-97.8,-5418.5,-42.9,,7,,"make ibc_top-repair (flow and RTL as in commit b5a5fae) on top_eighth_pass_route, 30 December 01:05 to 04:38, route at 14 threads from 02:12, peak 35.9 GB: 64 cells (38 clock-pin buffers, 26 hold cells), 305 Vt swaps, 15,416 nets released off their access points; 65,288 markers after the first route iteration, 7 after the twentieth; on its own extraction setup -109.5 ps and hold -56.0 ps at SS, after its last Vt swaps setup -97.8 ps at SS (pipe 0's prefetch spare_valid; pipe 3 command-buffer head registers -37.3 ps), hold -31.7 ps at SS and -42.9 ps at FF, 584 slew misses; kept as 5_6_repair_vt for the launch skew stage; record runs/top_eighth_pass_repair_second.rst"
top_eighth_pass_skew,ibc_top,skew,3.5,0.0,4.1,,,,"make ibc_top-skew (flow/launch_skew.tcl of commit d3bcb4f) on top_eighth_pass_repair_second, 30 December from 04:48, at 8 threads and its route at 14: 5 registers clocked earlier (pipe 0's prefetch spare_valid 765.4 to 624.4 ps at SS; four head registers of pipe 3's command buffer, below their clock gate), 105 delay cells; before its route, new nets without parasitics, setup +3.5 ps at SS, hold +7.0 ps at SS and +4.1 ps at FF; 190 nets to route: attempt 1 stopped on DRT-1231 (a shift-enable pin) after 34 min, attempt 2 left 668 markers after its first iteration (37 min); ended by the session's landing in its second iteration, no database written; record runs/top_eighth_pass_repair_second.rst"
