# Rhodolite-IBC

Rhodolite-IBC is the intra block copy (IBC) and reconstruction stage of an HEVC screen-content
decoder, implemented on ASAP7 for 1.06 GHz. Four identical pipes (`ibc_pipe`, twelve 256x64 SRAMs
each) rebuild CTU rows in wavefront order from commands, residuals and prefetched references. The
top (`ibc_top`, two 2048x39 line memories) steers the inputs, turns the pipes' unit records into
boundary-strength inputs for deblocking and holds the AHB-Lite configuration registers.

![Routed top level](runs/ibc_top_routed.png)

The top level's third pass (run `top_third_pass`, layout of commit e1d9da5) as routed, without the
M8 and M9 mesh: four pipes in a row, the line memories upright at the two ends, the strip along the
south edge, and the command and prefetch buses on M7 from the north pins down over the middle pipes.

**Status: not signed off.**

Closed:
- The RTL is complete at full size and frozen, with a reference model, a self-checking testbench
  and two Murphi models; the bench, its coverage and its mutants pass at both levels. Since the
  freeze the RTL has changed three times: the intake's readies read a copy of the buffers'
  occupancy (commit c9a8f84), and the pipe counts a 4:2:0 item's chroma read passes from the first
  word it uses and holds a gather behind any pair in flight of the other chroma format (commit
  6d82545). The bench's 16-lane pipe (`make bench-lanes16`) holds a dependent command to 11 cycles
  against the limit of 12.
- `ibc_pipe` is signed off on the current RTL: `SIGNOFF PASS` with 28 checks (run
  `signoff_pipe_fifth_pass`, recorded in `runs/signoff.csv`) on its fifth pass (runs
  `pipe_fifth_pass`, `pipe_fifth_pass_repair`), with setup +7.6 ps at SS and hold +1.6 ps at FF.
- The top's stock and ECO sign-off configurations read their bump feed points from one generated
  file (`signoff/ibc_top_bumps.toml`), and CI fails when the two configurations' power settings
  differ (`make power-sources-check`).

Open:
- `ibc_top` is not signed off and has no final database. The eighth pass, built on the signed-off
  fifth-pass pipe's views, routed in detail to 75 markers (run `top_eighth_pass_route`), and the
  routed repair ran to its end with 7 markers (run `top_eighth_pass_repair_second`), but left setup
  -97.8 ps at SS and hold -42.9 ps at FF: pipe 0's prefetch buffer's `spare_valid` is clocked about
  90 ps after the registers it feeds, and the repair's clock-pin buffers clock four head registers
  of pipe 3's command buffer later. A new stage after the repair, launch skew
  (`flow/launch_skew.tcl`, `make ibc_top-skew`), clocks such registers earlier from an earlier
  point of their tree and mends hold with delay cells in rounds; on the repaired database it read
  setup +3.5 ps at SS and hold +4.1 ps at FF before routing its 190 nets, with the new nets timed
  without parasitics (run `top_eighth_pass_skew`). Its route was ended by the landing in its
  second iteration; no routed result exists, and nothing is timed on a routed extraction yet.
- An early top run on `make BLOCK_VIEWS=abstract` takes the placed pipe's Liberty, which has
  ideal clocks and none of the pipe's internal latency, and misleads the top's tree (trial T52 in
  `runs.csv`). An abstract written from the pipe's clock-tree database (`DATABASE=... flow/abstract.tcl`)
  matches the top's own runs at global route (T52b, T53).
- The pipe's late kit update ECO has not run on the fifth pass. It passed sign-off on the fourth
  pass (run `signoff_pipe_eco_second`), whose layout no longer matches the RTL, and the record's
  `ibc_pipe_eco` rows still hold that pass.
- Everything that reads the top's final database waits on it: the top's sign-off, flat timing
  across both levels, the top's late kit update ECO, the hand-off views and release 1.0.

Each figure names the run that made it; the runs and their records are in `runs/`, and every miss
stands in `signoff/pending`. The sections below give the targets, how to build, and the open
items with their history.

## Targets and measured results

| Target | Limit | Measured | Run or commit |
|---|---|---|---|
| CTU cycles, sustained workload (`bench_ctu_cycles`) | 384 | 341 (681 raw at LANES 8) | bench, workload run |
| Command to samples (`bench_cmd_latency`) | 12 | 9 (17 raw at LANES 8); 11 for a dependent CU at LANES 16 | bench, latency run; `make bench-lanes16`, commit e38e794 |
| Pipe cells | 26,000 planned, 52,000 ceiling | 40,560 | flow synthesis, commit 6d82545 (`pipe_fifth_pass`) |
| Top's own cells | 15,000 planned, 30,000 ceiling | 39,436, macros included | flow synthesis, commit 561a055 |
| Pipe utilization | 47% | 47.8% placed, 51.4% after the tree and repair | `pipe_fifth_pass`, own targets on its final database |
| Pipe outline | at most 24,100 um2 | 110.16 x 218.70 um, 24,092 um2 | `pipe_fourth_pass` |
| Top outline | at most 155,000 um2 | 526.608 x 263.520 um, 138,773 um2 | `top_third_pass` |
| Top channels | at most 12 um | 10.8 um | `top_second_pass` (targets on the final database) |
| Top strip utilization | 28% to 43% | 43.4% on the final database | `top_third_pass` |
| SLVT share | at most 35% | pipe 7.9% routed, top 2.8% routed | `pipe_fifth_pass_repair`, `top_third_pass` |
| Scan chains | at most 800 flops | pipe 11 x 703 and 1 x 693, top 16 chains of at most 779 on clk, 1 x 78 on hclk | `pipe_fifth_pass_repair`, `top_third_pass` (targets on the final databases) |
| Placed setup at SS, pipe | about -47 ps | -29.5 ps (ideal clocks) | `pipe_first_pass` run 2 |
| Setup and hold at SS after the tree, pipe | 0 | +17.3 ps and +11.1 ps; +10.5 ps and +10.8 ps at global route | `pipe_fifth_pass` |
| Placed setup at SS, top | about -47 ps | -35.5 ps (ideal clocks, routed first-pass pipe's views); -17.1 ps after the tree | `top_third_pass`, commit e1d9da5 |
| Line and branch coverage | 90% | top 99.75% and 99.28%, pipe 100% and 100% | sign-off command on commit e38e794 |
| Mutants caught, all and control | 85% and 70% | top 90% and 80%, pipe 93.3% and 70% | `mutants_survivors_top`, `signoff_pipe_fifth_pass` |
| Setup and hold after routing, pipe (sign-off) | 0 | +7.6 ps at SS, +1.6 ps at FF | `signoff_pipe_fifth_pass` |
| Static IR drop, pipe | 0.6% | VDD 0.53%, VSS 0.56% | `signoff_pipe_fifth_pass` |
| Clock-pin slew at TT, pipe | 60 ps | 45.7 ps | `signoff_pipe_fifth_pass` |
| Routing, DRC, LVS, pipe | clean | clean | `signoff_pipe_fifth_pass` |
| Power, pipe at TT | none set | 77.0 mW (60.1 mW in the banks) | `signoff_pipe_fifth_pass` |
| Setup and hold after routing, top | 0 | setup -97.8 ps at SS, hold -31.7 ps at SS and -42.9 ps at FF after the eighth pass's routed repair, on its own extraction (no sign-off run); the route before it read -86.6 ps, -10.6 ps and -6.4 ps; the seventh pass's route read -24.9 ps and -18.3 ps in a probe sign-off | `top_eighth_pass_repair_second`, `top_eighth_pass_route`; `signoff_top_seventh_route` (probe) |
| Routing, DRC, LVS, top | clean | 75 router markers on 11 nets after twelve iterations (eighth pass; DRC and LVS not run on it); the seventh pass's route: 1,005 markers, 233 DRC markers on 324 of 1,620 windows, 125 shorts | `top_eighth_pass_route`; `top_seventh_pass_route`, `signoff_top_seventh_route` (probe) |
| Static IR drop, top | 2.4% | VDD 1.55%, VSS 1.56% on the seventh pass's route with the second grid | `signoff_top_seventh_route` (probe) |
| Clock-pin slew at TT, top | 60 ps | 155.0 ps (70 of 12,518 pins), before the routed repair's clock-pin buffers | `signoff_top_seventh_route` (probe) |
| Power, whole block at TT | none set | 345.1 mW (pipes counted at 76.3 mW each) | `signoff_third_pass` |
| Flat timing across both levels | 0 | func: setup -62.3 ps at SS (residual lanes into pipe 2), hold -18.3 ps at FF; shift: hold -23.3 ps at SS | `top_flat_timing_seventh`, the seventh pass's route without its repair |
| Scan shift and four-state simulation | pass | pass at both levels (pipe: 8,426 scan flops on 12 chains; top: 12,514 on 65 chains through four pipes) | `pipe_sim_checks_fifth`, `top_sim_checks_seventh` |

Both cycle figures are scaled by LANES/16, as the plan prescribes for a pipe with fewer lanes. The
pipe is built with LANES = 8 because that comes nearest the planned cell count, so its raw cycle
counts are about twice the printed figures. The top's cell count exceeds its estimate mostly
through the per-pipe prefetch buffers, the bus registers and tracker state (*Rhodolite-IBC plan*,
Measured results).

## Using the repository

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's own checks, a comparison of the bump feed points in the top's stock and ECO
configurations, the sign-off command's lock, design, bench, mutant and coverage checks at both
levels, the bench's 16-lane pipe in Verilator (`make bench-lanes16`, whose tests the sign-off
command can't run because its pipe-level netlists have no LANES parameter), the pipe through global
placement held to its floorplan and scan targets, and `signoff run --early` on both levels. A
trial of commit e38e794 from a clean clone took 49 minutes on 15 cores, beside a detailed route.

    make signoff

rebuilds every level from a clean checkout to GDS and its views, runs `signoff run` on each
configuration (`signoff/ibc_pipe.toml`, then `signoff/ibc_top.toml`, each into `build/so/`), the
project's own checks (`make own-targets own-flat-timing scan-shift four-state`), and then the late
kit update (`make eco`, with `signoff/ibc_*_eco.toml`). It takes hours and runs outside CI. Its
last line counts what passed and what failed. `make handoff` collects each level's GDS, LEF,
Liberty and parasitics at SS, TT and FF, netlist and constraints, on the stock kit and on the
updated one, in `build/handoff/LEVEL/KIT/`.

Other targets: `make model` (Murphi models, outside CI), `make ibc_pipe-place`, `make
ibc_pipe-views` and `make ibc_top-final` (one level through a stage), `make kit-update` (the
updated kit for the ECO, checked by `make kit-update-check`), `make eco-changes` (each level's ECO
instance changes into `runs/`), `make cases` (regenerates the test cases from the reference model).
`build/` may be a link to a cache folder; stages are redone when the content of their inputs
changes. `flow/estimate_spef.tcl` writes global route's wire estimate of a checkpoint as SPEF, and
`scripts/wire_estimate_check.py` sets it beside a route's extraction, net by net (run
`top_fifth_pass_trials`).

### Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS at every
level is signed off. It also needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs rumur (`apt-get install rumur`), and fails when it is missing. No row of
`signoff/pending` is a fault of the sign-off command, so no own check stands in for one of its
checks.

## Open items

- The pipe's GDS is its fifth pass after the routed repair (runs `pipe_fifth_pass` and
  `pipe_fifth_pass_repair`), signed off (`signoff_pipe_fifth_pass`). The repair mends what the
  route leaves by the smallest changes (Vt swaps, a few buffers and delay cells, clock cells moved
  towards the straps) and lays only the changed nets and the route's markers again; its route
  converged in 2 hours 30 minutes at eight threads. Its hold margin at FF is 1.6 ps, less than the
  4 to 6 ps by which hold inside a block has read worse in flat timing at the top, so flat timing
  may call for more. The repair's own session misreads setup after its last Vt swaps (-1,116.6 ps
  at SS); the final stage's fresh session and sign-off read +7.6 ps.
- The flow's routed figures equal sign-off's: every routed report reads its parasitics at each
  corner.
- The top's GDS is its third pass, routed for one iteration on the first-pass pipe's views
  (runs `top_third_pass` and `signoff_third_pass`). Its sign-off run fails setup by 253.9 ps at SS
  over nets that the one-iteration route left long, hold by 111.2 ps at FF on the inputs of the
  registers beside the north pins, routing, DRC, LVS, slew, clock-pin slew, port-register skew
  (119.6 ps) and static drop (VSS 12.07%). The second power grid reads VDD 1.63% and VSS 1.57% on
  that layout (run `top_power_grid_second`), and VDD 1.55% and VSS 1.56% on the seventh pass's
  route, which carries it (run `signoff_top_seventh_route`). Its levels check fails
  while the pipe inside is the first pass.
- The top's floorplan is settled through global route (run `top_fourth_pass_trials`, trials T11
  to T32). The taller strip's global placement had diverged because the placer's own late timing
  repair strung buffers over the pipes on the nets that cross the pipe row, not because of the
  second power grid. Inputs are buffered before placement, those repeaters are taken out, vertical
  wires are estimated on M7, and the global-route stage repairs once more. The north band's clock
  leaves have buffers of their own at the top of the middle channel, fed up the channel by six
  repeaters: on one 254 um wire (T30) the band sat on the mean at SS and 141 ps behind it at FF,
  which cost 54.7 ps of hold at FF. The scan chains are regrouped by clock leaf after the tree,
  which took the tree stage's delay cells from 8,826 to 2,814. With both, global route has no
  overflow, setup +0.3 ps at SS and hold +10.0 ps at FF (T32).
- The top's fourth pass (run `top_fourth_pass`) routes that global route in detail. The router
  went from 57,125 markers to 194 in twenty iterations (five hours at eight threads, beside
  other runs) without converging. On its extraction setup is -229.2 ps at SS and -92.5 ps at FF,
  hold -27.5 ps at FF, with 2,694 slew misses: the line memories are clocked about 270 ps after the
  registers they feed, and the routed wires are heavier than global route's estimate. The routed
  repair, which lays the markers' nets again, has not run on it.
- The top's fifth pass (runs `top_fifth_pass_trials` and `top_fifth_pass`). Set beside the
  fourth pass's extraction, global route's estimate read 13% to 27% too little capacitance on nets
  over 2 fF, so the top now scales it by 1.2 from the placed checkpoint on. The line memories'
  clocks arrive 23 to 41 ps ahead of the registers' mean, fed through chains of repeaters, and the
  ready registers drive their port inverters directly (their worst placed path was -337.9 ps
  through six repair buffers to the strip and back). Global route of the current flow (T37): no
  overflow, setup -33.9 ps at SS (TNS -374.8 ps), hold +10.0 ps at FF. An earlier trial placed on
  the scaled estimate (T35) drew the strip's cells toward its middle, and its detailed route (run
  `top_fifth_pass`, 14 threads) had 2,064 markers after fourteen of twenty iterations against 440 in
  the fourth pass, and was stopped in its fifteenth, before the session's end, with no database
  written. T37's own detailed route (run `top_fifth_pass_route`, 14 threads) went from 51,470
  markers to 755 in fourteen iterations, about 40% above the fourth pass from the fourth iteration
  on, and was stopped 20% into its fifteenth, since the rest could not end before the session;
  no database was written. Its iterations grew from 7 to 28 minutes as the markers thinned.
  The top's route now ends after twelve iterations (168 minutes in that run), and the routed
  repair lays the rest again in a stage of its own, so that each fits a session and saves its
  database.
- The fifth pass's route of twelve iterations (run `top_fifth_pass_route`, 14 threads, 2 hours
  44 minutes, peak 26.6 GB) repeated the stopped run's markers one for one and left 1,159. On its
  own extraction setup was -115.2 ps at SS (TNS -8,503 ps) and hold -18.1 ps at FF, with 1,961
  slew misses, against -33.9 ps, +10.0 ps and 176 on global route's scaled estimate, which still
  matched the extraction in total (0.977 of its capacitance). The worst paths are wire: residual
  lanes that the router laid down the channels on M3 and M5 (358 of 1,728 nets with over 100 um
  there; the worst 8.5 kOhm and 260 ps into pipe 2), and the intake's steering paths, whose long
  nets extracted 10% to 20% heavier than estimated and whose launch clocks sit late. The routed
  repair's Vt swaps took setup to -96.4 ps; sizing alone gained nothing on the worst path. Its
  route went from 18,726 markers to 2,378 in eight iterations, above the 1,159 it started from,
  and was stopped as not converging, with no database written.
- The sixth pass (run `top_sixth_pass_trials`) changes only the top's global route: the router
  weighs layer resistance (T40: setup -33.9 to +0.1 ps at SS, slew misses 176 to 95) and the
  repair there aims 50 ps above zero (T41: +39.2 ps, 5.7 um2 more cells). The router's region
  adjustment, tried first to push the lanes off the channels' lower layers (T38, T39), raised the
  capacity it should have cut in this build, and is not used. The sixth pass's route was stopped
  in its first iteration to give the machine to the seventh pass's trials.
- The seventh pass (runs `top_seventh_pass_trials` and `top_seventh_pass_route`) raises the strip
  to 66.96 um. Global route's guides (counted by `scripts/track_demand.py`) asked for 76% of the
  M4 and 76% of the M6 tracks in the strip's middle third at 50.76 um, and ask for 60% and 49%
  now. Its route left 1,005 markers after twelve iterations, in half the fifth pass's time, and
  917 of them lie in one window below the middle pipes where the prefetch and command buses come
  down from M7. Spreading those pins over both middle pipes is the next idea, judged at global
  route.
- The routed repair on the seventh pass's route (run `top_seventh_pass_repair_second`). Every
  stop of its route (DRT-1231) was at a scan flop's scan-enable or data pin. Those pins carry an
  M2 bar, the route joins them anywhere along it, and a later router session stops where a
  worker's box takes in such a join but none of the pin's access points (read in the router's
  public source). Laying the scan-enable nets again did not suffice, since data and scan-in pins
  are joined the same way (30,493 pins on 15,757 nets in all). The repair now lays every such
  net again (`flow/release_off_access.py`, set for the top): in trial T50 its route passed the
  iteration where every earlier run stopped and went from 55,723 markers to 797 in
  twelve iterations before it was ended at the session's end, with no stop. The committed stage
  (run `top_seventh_pass_repair_third`) repeated T50 marker for marker and went on to 673 after
  fourteen iterations, each of the last four longer than the one before (5.6 to 17.4 minutes)
  as fewer and fewer workers had markers, and was ended as not converging. The route's slew misses
  are mostly lanes that lie on adjacent M7 tracks for 220 um (about 60 of their 72 fF is
  coupling to their neighbours). A non-default rule of twice the width and spacing stopped the
  global router (GRT-0228) and made the detailed router about seven times slower (T48); keeping
  every other M7 track free over the pipes (T49) spreads the lanes there without overflow but
  moves about a tenth of M7's demand down the channels. The eighth pass takes up the second.
- The eighth pass (run `top_eighth_pass_trials`). Of the seventh route's 974 worst nets on its
  extraction, 794 are input port buffers driving a lane: about 230 um of M7 over a pipe at the
  minimum spacing, where each neighbour couples about 0.105 fF/um against 0.024 fF/um with one
  free track between (the extraction rules), so the slew is the wire's and a stronger driver
  cannot mend it. Every other M7 track over each pipe is now closed by a routing obstruction one
  wire wide (3,444), kept for the detailed router. With all the shared buses' pins over the two
  middle pipes that sent a tenth of M7's demand down the channels (T49), so each pipe now carries
  its own residual lane and a quarter of the command and prefetch data bits, with the buses'
  control bits at the east end of pipe 1. Synthesis leaves one tie cell per level, and the
  top's drove 28 inputs over 660 um (1,968 ps); placement now gives each tied input its own.
  Global route may take twenty extra iterations, since five left one overflow on this floorplan.
  At global route (T51) setup is +5.8 ps at SS, hold +10.0 ps at FF, no slew misses, no
  overflow. Its detailed route on the fifth-pass pipe (run `top_eighth_pass_route`) left 75
  markers, none in the window below the middle pipes that held 917 of the seventh pass's 1,005,
  and 605 slew misses on its extraction against 1,142; setup at SS fell to -86.6 ps on one
  late-clocked register's paths (pipe 0's prefetch `spare_valid`), which the routed repair can't
  yet mend.
- A trial of the routed repair on the fourth pass's route (run `top_repair_trial`), the stage's
  first run at the top's size: Vt swaps took setup TNS at SS from -20,200 ps to -4,239 ps, and 46
  clock-pin buffers and 118 delay cells went in; hold TNS at FF fell from -1,268.5 ps to
  -453.2 ps, but its worst path read -44.6 ps against -27.5 ps before the new nets were routed.
  A trace (run `top_repair_hold_trace`) found the cause in how that figure is read: a delay cell
  set beside a register at a long wire's far end takes the wire's delay (44.3 ps on the worst
  path) out of the timer's view, since the wire's extraction no longer reaches the new pin, and
  new nets have no wires yet. The stage reads hold again on its new route's extraction. The repair's route took the nets of 144 markers and 164 changed nets out
  and, after two restarts on pins without access points, its first iteration over the whole top
  took 15.7 minutes and left 7,041 markers; eleven iterations in about 75 minutes took them to
  342, and the trial was stopped there, unconverged, before the session's end.
- A trial of the late kit update's ECO on the fourth pass's routed top (run `top_eco_trial`)
  stopped, as it should, at its port-register step: 300 of 727 port registers stood outside the
  window there and 223 had no leaf near enough to move to. On the way it read the updated
  extraction about 100 ps worse at SS than the stock one (-333.3 ps against -229.2 ps), about
  three times what the update cost the pipe, so the top needs that margin or more repair in its
  ECO.
- Flat timing of the fourth pass's routed top with the signed-off pipe, at FF in the functional
  mode only (run `top_flat_timing_fourth`): the pipe's own paths keep their +1.1 ps of hold.
- Flat timing across both levels fails on the seventh pass's route without its repair (run
  `top_flat_timing_seventh`): setup -62.3 ps at SS on the residual lanes into pipe 2, whose slew
  the pipe's input budget does not allow for, and hold -18.3 ps at FF, with -8.5 ps from pipe 0's
  prefetch buffer into the pipe's own prefetch queue, which only flat timing sees.
- The late kit update's ECO on the pipe's fourth pass, run from start to end as committed (run
  `pipe_kit_update_eco_second`), passed sign-off on the updated kit (`SIGNOFF PASS`, run
  `signoff_pipe_eco_second`): setup +8.4 ps at SS, hold +2.0 ps at FF, port-register skew 37.5 ps
  against 47.15 ps. No banned instance stood there; 1,045 Vt swaps, 4 buffers and one resize repair
  the 15% heavier wires, and one residual-queue register's clock pin moved to a leaf buffer of its
  branch to keep it inside the port-skew window. It has not yet run on the fifth pass, and the
  top's ECO waits on the top.
- At LANES 16 the shared prefetch bus makes the worst CTU 462 cycles (review row 15); the built
  LANES 8 meets the limit only through the scaling rule. With the bus registers one pipe takes at
  most two prefetch items in three cycles.
- Every miss stands in `signoff/pending` with its figure. None is a fault of the sign-off command.

## Documents

- `doc/plan.rst`: the specification as a plan, with floorplan, clocking, budgets and margins
- `doc/interface.rst`: ports, registers and behaviour, fully enough to verify from
- `doc/design_review.rst`: review findings and how each is covered
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table (`runs.csv`), the sign-off command's recorded figures (`signoff.csv`), a
  record of each run that decided something, and the layout pictures
