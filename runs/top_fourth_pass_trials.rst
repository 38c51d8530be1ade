Top placement trials on the fourth-pass pipe
============================================

Trials of the top's floorplan toward a global route without overflow, on the abstract of the
fourth-pass pipe's placement (outline 110.16 x 218.70 um, its pins where the final pipe has them),
at four threads, judged at placement: the placement stage's own global route, with five extra
iterations, gives the overflow below. None of them went on to a detailed route. The third pass of
the top (run ``top_third_pass``) is the reference: a 40.5 um strip at 38%, pins spread evenly over
each pipe, the command and prefetch buses and residual lanes 1 and 2 together over the middle pipes,
and the bus registers' ready and valid flops with their occupancy copies beside the north pins.

Routing budget
--------------

Tracks across a vertical cut through the strip, which carries the shared buses along the row, and
over a pipe, which the north lanes cross (pitches from the technology LEF: M4 48 nm, M6 and M7
64 nm):

.. list-table::
   :header-rows: 1

   * - Where
     - Layer
     - Tracks
     - Demand
   * - Strip, 40.5 um (third pass)
     - M4 and M6
     - 820 and 560 (after the M6 straps)
     - prefetch bus 535, command bus 96, configuration 22, pipe scan chains up to 48, flags
       up to 122, line memories about 60 at each end, about 880 wires along the strip before the
       tracker's and the intake's own wiring
   * - Strip, 50.8 um (strip at 30%)
     - M4 and M6
     - 1,035 and 700
     - the same
   * - Over one pipe, 110.16 um
     - M7
     - 1,720, less about 110 for the M7 straps
     - its residual lane, 434; over pipes 1 and 2, also about 320 of the command and prefetch
       buses each
   * - Over one pipe, the M6 bands
     - M6
     - 18 bands of 4 um, 62 tracks each
     - jogs of the lanes and the north band's wires

Every demand fits with room on paper. The strip carries the shared buses at 64% of M4 and M6 at
40.5 um and 51% at 50.8 um, before its own logic, which is why the third pass overflowed on M4 and
M2 in the strip. Over the pipes, M7 stays under half full.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the third pass
     - Placed setup (SS, ideal clocks)
     - Placed route overflow
   * - Third pass
     - (reference, 40.5 um strip)
     - -35.5 ps
     - 2,243
   * - T1
     - strip at 30% (50.8 um), bus registers left to the placer
     - -120.5 ps
     - 131 (M6 119, M4 12)
   * - T3
     - strip at 30%, pins in line with the pipe's pins on M7 and M5, late clock leaves pulled up,
       wire capacitance x1.14
     - -296.1 ps; -510.8 ps after the tree
     - 11,401 after the tree (M6 10,569)
   * - T4
     - strip at 30%, pins in line with the pipe's pins, north pins on M7 alone
     - +26.6 ps
     - 3,026 (M6 2,817)
   * - T5
     - as T4, and the lanes left unbuffered
     - -65.9 ps
     - 6,571 (M6 5,923)
   * - T6
     - strip at 30%, pins spread as in the third pass, the second power grid
     - -279.2 ps
     - 189,245 (M6 102,287, M4 42,238, M2 41,360)
   * - T8
     - as T1 (strip at 30%, bus registers left to the placer), with the second power grid
     - -279.2 ps
     - 186,781 (M6 100,306, M4 42,757, M2 40,367)
   * - T9
     - as T8, with the repairs' slew target left at the kit's limit
     - -114.3 ps
     - 518
   * - T10
     - as T8, with the first power grid
     - -120.5 ps
     - 137
   * - T7
     - none: the third pass's floorplan and settings, on this pipe's abstract and with the second
       power grid
     - -273.1 ps; -391.8 ps after the tree
     - 1,733; 4,352 at global route after the tree (M6 2,780, M4 813, M2 756)

T1 shows that the taller strip takes nearly all of the overflow away, but without the bus registers
beside the north pins the ready's path runs from the prefetch bus's select bit at the pin,
combinationally through the ready decode, to ``u_intake.u_pf_register.in_ready[1]`` in the strip:
470 ps of input budget, then 285 ps through four buffers across the pipe row and 243 ps of logic
(-120.5 ps). The ready registers have to stay beside the pins.

Pins in line with the pipe's own pins (T3 to T5) were meant to take the lanes' jogs off the pipes'
M6 bands. The pipe's pins, though, sit in groups a few microns wide at each channel, so each lane's
north pins crowd into those few microns, where they fight the command and prefetch buses and the
bus registers' wires for the same tracks. The overflow sat over the pipes next to the channel between
pipes 0 and 1 and in the north band above it (x 125 to 175 um): with M7 and M5 pins, every M5 pin
needed an M6 landing in the thin north band (T3), and with M7 pins alone the repeaters that global
placement put on the lanes could stand only in the channel, so the lanes ran sideways along the bands
to reach them (T4). Left unbuffered (T5), the lanes' own wires crowded the same bands. The pins are
spread evenly again (commit 3ab6cba), and the jogs belong in the strip, which has the horizontal
tracks.

T6 was to separate the strip's height from the pins, and it did not. Its global placement ran 1,499
of its 1,866 iterations in the routability mode, ended with a weighted congestion of 1.48, and spread
every unit over the whole strip (the tracker of pipe 3 reaches the west end). T8 repeats T1 on the current flow: its
global placement ran the same 1,499 routability iterations to the same weighted congestion of 1.48 as
T6's, and its route overflowed as much (186,781), so the bus registers are not the cause. Between T1
and T8 the second power grid came in (and the repairs' 250 ps slew target), and with the 40.5 um strip
the same grid placed normally (T7, and 1,959 in the grid's own run ``top_power_grid_second``). T9 and T10
separate the two. With the first grid the placement repeats T1 (the same cell area and slack, 137 overflows against 131, T10), and with the
second grid but without the 250 ps slew target global placement converges again (weighted congestion
1.09 against 1.48) and leaves 518 overflows (T9). So the second grid, sized and checked on the 40.5 um
strip, takes routing room from the taller strip, and together with the slew target's extra buffers it
tips global placement over. Its strap positions on a 50.8 um strip read normally (pairs at 2.3 and
4.9 um and every 12 um up to 38.3 and 40.9 um, and the extra pair at 47.6 and 50.2 um); the M5 straps,
which now reach the strip's top rail under the pipes, and the via stacks that come with them are not
yet measured against it.

T7 repeats the third pass on this pipe's abstract. Its placed overflow (1,733) is close to the third
pass's, but its timing is not comparable: the third pass ran on the routed first-pass pipe's views,
whose clock pin carries the pipe's insertion delay, while the placed abstract's clock is ideal, so
every path between the top's delayed register tree and the pipes is off by about the pipe's
insertion delay (-391.8 ps after the tree). Its worst placed path is the prefetch bus's ready to its
port (-273.1 ps), where buffers that the global placer had strung along the wire stayed on the output
side after the ready flop moved to its pin.

The late-leaf climb of T3 did not converge at the top either: the late leaves went from 7 to 23 over
six rounds, since each leaf that moved up loaded the level above it.

Trials on the pipe's views
--------------------------

From T11 on, the trials run on the fourth-pass pipe's final timing views (``BLOCK_VIEWS=views``),
so the pipe's clock pin carries its insertion delay and the port budgets count. All have the strip
at 30% (50.76 um, die 530.064 x 275.940 um), the second power grid, the 250 ps slew target and the
bus registers beside the north pins, and run at four threads. Trials from T17 on change only the
stages after global placement and start from T15's global placement, whose settings are theirs.
They go on to global route after the clock tree (stage ``grt``, five extra iterations). Setup and
hold at global route are on the global route's parasitics wherever it left no overflow, and on
the placement estimate otherwise.

Why global placement diverged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second grid takes no more routing room than the first. Counted in the strip and in the
channel between pipes 1 and 2, its M2 to M6 shapes and vias are the first grid's within a few
percent: the same M5 straps every 5.4 um with the same 3,626 stacks of V2 to V4 in every 10 um of
strip height, and one more M6 pair along the strip's top. The router's resources differ by under
0.3% on every layer (M4 1,532,836 against 1,533,004; M6 1,565,006 against 1,569,976).

T8 repeated at four threads (T8r) diverged as T8 did (186,645 overflows, -279.2 ps), and its log
shows how. Global placement keeps the buffers of both of its timing-driven repairs. The first, at
63% overflow, put in 11,754 buffers (+22% of the cell area), most of them on the 2,869 nets that
it counts as long wires: the residual lanes and the two buses, which cross the pipe row. The
second came at iteration 1800, with the cells nearly spread and the density penalty at its late
value. It took 13,863 buffers out and put 15,136 in at split points over the pipes, and the
density force threw them and their neighbours across the strip. The wire length doubled in 66
iterations:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
        1800 |   0.2413 |  1.333816e+06 |   -4.16% |  2.69e-06
        1820 |   0.1758 |  1.609764e+06 |  +18.85% |  5.70e-06
        1866 |   0.0878 |  2.514137e+06 |          |  3.06e-05
   [INFO GPL-1005] Routability final weighted congestion: 1.4812

The same flow on the pipe's views (T11) came through its second repair and converged (weighted
congestion 1.12). So the divergence comes from the late repair on the nets that cross the row, and
whether it tips over depends on small differences: the views' clock, the grid's straps, or the
4,100 buffers more that the slew target asks for (T9's first repair put in 7,668). The grid was
left as it is.

Where the overflow was
~~~~~~~~~~~~~~~~~~~~~~

T11 placed with 1,555 overflows, 1,517 of them on M6 over pipes 1 and 2. The nets in them are the
repair's buffer nets. The global placer's repair had split every lane and bus at points over the
pipes, and their buffers could stand only in the channels (3,900 of them) and the memory columns
(830). The wires ran from the pins across the pipes on the M6 bands to reach them. Of the repair
buffers beside the row in T13, 3,122 were on residual lanes, 1,058 on the prefetch bus and 185 on
the command bus.

Two estimates made the repair split these nets. Wires were estimated on the kit's mean RC (32
ohm/um), but over the pipes only M7 (12.5 ohm/um) is free, so a 230 um crossing read about 300 ps
of slew where M7 gives about 130, and the inputs' buffers were BUFx2. Besides, the global placer's
repair splits any net longer than its own length limit, whatever the slew, and takes that limit
from the mean of both directions' RC.

Fixes
~~~~~

==========================  ==========================================================================
Setting                     Effect
==========================  ==========================================================================
``vertical_wire_layer``     Vertical wires estimated on M7's RC. Over the pipes only M7 is free for
M7                          them, and the strip is 50 um tall.
``input_port_buffer``       Inputs buffered by BUFx12f before global placement, so that its repair
BUFx12f_ASAP7_75t_R         sees the drivers of the crossing nets. On T13's placement, with M7
                            vertical, the placed repair left 474 of its 4,294 buffers beside the
                            row, against 5,016 of 7,462 with BUFx2 and every wire on M7.
``row_repeater_blocks``     After global placement, the repair's buffers beside the pipe row and every
ibc_pipe                    buffer on an input's nets are taken out (4,308 in T21), and the line
                            memories' own stay (``flow/row_repeaters.tcl``). The ports get their
                            buffers again, and the placed repair buffers the nets (369 to 441
                            buffers).
``clock_band_blocks``       The leaves above the pipe row get buffers of their own at the top of the
ibc_pipe                    middle channel, each fed from the tree net that puts its registers
                            nearest the registers' mean.
==========================  ==========================================================================

Making the global placer's repair virtual (``-keep_resize_below_overflow 0``, T13 and T14) stopped
its buffers, but the placed repair then strung up to 20 buffers in series on the intake's
high-fanout nets (-629.1 ps placed). One timing-driven repair instead of two (T16) left 448
overflows, and its port buffers stood in the channels. Horizontal wires estimated on M4 (T22,
T23) made every stage's repair do less, and setup at global route came out 60 to 100 ps worse.
Moving the later repairs' repeaters out of the channels, to the row's edge (T25) or beside their
drivers (T27), left the crossings unbuffered, and setup at global route was worse each time
(-220.6 and -323.4 ps against -187.3 ps in T24), so they stay where legalization puts them.

The clock of the registers beside the north pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the overflow gone (T17), the worst path after the tree was an input to a bus register beside
the north pins. The tree builder put its trunk in the channel between pipes 1 and 2 (buffers at
107.7 and 142.8 um), came down to the strip and went up the channel again to the north band, so
those registers were clocked 120 ps after the registers' mean at both corners (779.1 against 658.8
ps at SS, 513.6 against 395.9 ps at FF). Hold repair at FF then put up to three delay cells on
their inputs, 400 ps at SS:

.. code-block:: text

   pf_data[528] (in)                                 1143.2
   input27184/Y (BUFx12f_ASAP7_75t_R)         28.6   1171.8
   ...
   hold30893/Y (HB4xp67_ASAP7_75t_R)         156.2   1402.5
   hold30894/Y (HB4xp67_ASAP7_75t_R)         123.7   1557.7
   hold_mend_639079/Y (HB3xp67_ASAP7_75t_R)  120.6   1678.3
   u_intake.u_pf_register.held_valid[3]/D            1679.2   slack -109.9 (SS, after the tree)

With buffers of their own at the top of the middle channel, the three leaves there arrive within
11 ps of the mean (-10.8, -9.4 and -10.2 ps in T25), and the tree stage ends with hold met at both
corners (+10.6 ps at SS, +5.8 ps at FF). One buffer for all three (T20) had left one leaf 124 ps
early.

Timing at global route
~~~~~~~~~~~~~~~~~~~~~~

Every trial from T17 on leaves the global route after the tree without overflow, on every layer.
Setup at global route, on the route's parasitics, is another matter. The estimates that the
repairs work from (the placement estimate, with M7 for vertical wires) read the crossing nets
better than the route does, and the route found about a thousand slew misses against the flow's
250 ps target (936 to 1,034 from T17 to T25, 23 to 26 after the tree). Which paths miss depends on
where the leftover repeaters stand and on the band's clock. All of them cross the row once:

- into the bus registers beside the north pins, from the intake buffers' heads in the strip
  (``head_part`` to ``in_ready`` and ``occupancy``, -97 to -192 ps) and from the pipes'
  ``pf_ready`` (-221 ps in T25, whose repeaters the router took up a channel on M3, 320 ps for one
  wire);
- from the inputs to the same registers (-62 to -135 ps);
- the residual lanes into pipe 2 (-31 to -125 ps).

With the band clocked late (T21) the strip's paths into it gained what the inputs lost, and setup
at global route was at its best (-91.9 ps, hold -79.6 ps at FF). With the band at the mean (T24,
T25) hold was met after the tree, but the paths from the strip into the band missed by 140 to 221
ps at global route.

So the repair has to see the route's wires. The flow's repair at global route (``grt_setup_margin``,
as in the pipe) works on the route's parasitics and routes its changes incrementally. From T25's
tree (T26) it put 959 buffers on 863 slew misses and took setup from -181.7 to -20.7 ps, with five
endpoints left:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    | Viol
     0* |       0 |       0 |        0 | ... | -181.729 |   -33374.4 |    -2031.9 |   52
  final |      55 |     114 |       14 | ... |  -20.670 |   -29859.2 |      -60.0 |    5

T26 still moved the repair's repeaters to the row's edges before its incremental route, and lost
most of it again (-139.0 ps). Without that step (T28, and T29 with the band left on the tree
builder's tree), the repair's buffers stay where legalization puts them, and the incremental
route left no overflow in either:

.. code-block:: text

   T28  repair_design: 785 slew violations, 849 buffers
        repair_timing -setup:  -139.337 ps, 62 endpoints  ->  -7.584 ps, 3 endpoints
        repair_timing -hold:   RSZ-0064 (unable to repair all hold checks within margin)
        slow  setup WNS    -7.6  TNS  -19.4  hold WNS  10.6
        fast  setup WNS   125.5  TNS    0.0  hold WNS   6.4

With the band left on the tree builder's tree (T29), hold repair put its delay cells back on the
band's inputs, and setup ended at -68.3 ps with hold at -76.8 ps (SS) and -112.1 ps (FF).

Trials
~~~~~~

Placed setup is at SS with ideal clocks. After the tree and at global route, SS and FF are given as
setup/hold (ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed setup, overflow
     - After the tree
     - Global route overflow
     - At global route
   * - T11
     - strip at 30%, second grid, slew target, bus registers beside the pins
     - -55.4, 1,555 (M6 1,517)
     - not run
     - not run
     -
   * - T8r
     - T8 at four threads (abstract)
     - -279.2, 186,645 (M6 100,263, M4 43,286, M2 39,792)
     - not run
     - not run
     -
   * - T12
     - T11, vertical wires on M7
     - global placement only (stopped by an edit of its script during the run): 9,593 buffers
     -
     -
     -
   * - T13
     - T12, global placer's repair virtual
     - -629.1, 2,376 (M6 2,220)
     - stopped
     -
     -
   * - T14
     - T11, global placer's repair virtual
     - -779.2, 4,202 (M6 3,989)
     - stopped
     -
     -
   * - T15
     - T12, inputs buffered by BUFx12f before global placement
     - +66.1, 848 (M6 829)
     - SS -14.4/-83.1, FF +170.5/-106.9
     - 683 (M6 673)
     - estimate: SS -96.7/-236.7, FF +100.1/-253.1
   * - T16
     - T15, one timing-driven repair
     - -61.1, 448 (M6 442)
     - SS -22.6/+10.1, FF +169.4/-18.5
     - 510 (M6 496)
     - estimate: SS -131.9/-57.3, FF +85.8/-129.3
   * - T17
     - T15, repeaters beside the row taken out
     - +66.5, 0
     - SS -109.9/+10.8, FF +67.7/-51.8
     - 0
     - SS -335.4/-10.1, FF -283.5/-41.6
   * - T19
     - T17, line memories' repeaters kept
     - +73.8, 0
     - SS -109.9/+10.8, FF +193.6/-51.8
     - 0
     - SS -135.4/-19.5, FF +58.2/-60.2
   * - T21
     - T19, every buffer on the inputs' nets taken out too
     - +69.4, 0
     - SS -51.6/+10.7, FF +217.5/-58.1
     - 0
     - SS -91.9/-13.3, FF +47.9/-79.6
   * - T20
     - T21, one clock buffer for the band's leaves
     - +69.4, 0
     - SS -74.9/+10.6, FF +220.5/+10.0
     - 0
     - SS -130.5/-21.5, FF +96.6/-50.5
   * - T22
     - T20, horizontal wires on M4
     - +64.3, 0
     - SS -25.5/+10.4, FF +237.5/+5.8
     - 0
     - SS -192.1/-41.8, FF +64.0/-69.6
   * - T23
     - T22, a clock buffer for each band leaf
     - +64.3, 0
     - SS -54.8/+10.2, FF +234.2/-13.2
     - 0
     - SS -182.9/-30.0, FF +76.8/-60.8
   * - T24
     - T21, a clock buffer for each band leaf
     - +69.4, 0
     - SS -47.8/+10.1, FF +227.1/-0.4
     - 0
     - SS -187.3/-35.0, FF +84.8/-49.4
   * - T25
     - T24, later repeaters moved to the row's edges
     - -26.0, 0
     - SS -52.3/+10.6, FF +213.9/+5.8
     - 0
     - SS -220.6/+0.8, FF +82.3/-40.3
   * - T26
     - T25, repair at global route on its wires (from T25's tree)
     - as T25
     - as T25
     - 0, and none after the repair's incremental route
     - SS -139.0/+3.9, FF +89.6/+4.8
   * - T27
     - T24, later repeaters moved beside their drivers
     - -92.5, 0
     - SS -57.1/+10.3, FF +159.6/-8.2
     - 0
     - SS -323.4/-5.9, FF -20.3/-55.2
   * - T28
     - T24 (the committed settings), repair at global route
     - +69.4, 0
     - SS -47.8/+10.1, FF +227.1/-0.4
     - 0, and none after the repair's incremental route
     - SS -7.6/+10.6, FF +125.5/+6.4
   * - T29
     - T28, the band leaves on the tree builder's tree
     - +69.4, 0
     - SS -51.6/+10.7, FF +217.5/-58.1
     - 0, and none after the repair's incremental route
     - SS -68.3/-76.8, FF +117.8/-112.1

T28 is the best trial. Its global route after the tree had no overflow on any layer (M2 26.5%,
M3 28.4%, M4 33.1%, M5 17.4%, M6 21.8% and M7 16.4% used), nor did the incremental route after the
repair. The strip ends at 33.3% (8,925 of 26,774 um2, ``scripts/check_floorplan.tcl`` on its global
route). Its stages took 3 minutes (placement), 6 (tree) and 31 (global route with the repair), at
four threads and at most 3.2 GB. T15, whose global placement T28 starts from, took 10 minutes from
the floorplan through global placement and 23 to its global route. Without the repair, trials from
T17 on took 10 to 14 minutes from placement to global route. No run went over 3.2 GB, except the
diverged T8r (3.9 GB).

.. image:: ibc_top_congestion_fourth_trials.png

Congestion at global route after the tree in T28, from the router's own map (``flow/image.tcl``
with ``CONGESTION``): dark blue is unused, green half used, yellow three quarters, red full and
magenta over capacity, the worst layer at each point. The pipes read full because their
obstructions take every layer but M7 and the M6 bands. In the strip, 1% of the routing cells are
over 94% used, and no cell anywhere is over capacity.

T30: the settings in one piece
------------------------------

T30 ran the committed settings (T28's) with ``make ibc_top-grt`` from the floorplan through global
route in one piece, at eight threads, on the views of the signed-off pipe (the fourth pass after
its routed repair, run signoff_pipe_repair) rather than on the fourth pass's own views. Placement
and global route had no overflow on any layer (25.4% of the resources used), and the band leaves
came out 17.7 to 19.5 ps ahead of the registers' mean, as in T28. The timing at global route did
not repeat T28's:

.. code-block:: text

   slow     setup WNS   -48.3  TNS     -261.7  hold WNS    10.2  hold TNS      0.0
   fast     setup WNS   105.0  TNS        0.0  hold WNS   -54.7  hold TNS   -455.1
   slew violations 51

The worst hold path runs from the prefetch bus's select bit ``pf_data[529]`` into
``u_intake.u_pf_register.in_ready[1]``, where hold repair stopped short (RSZ-0064). After the tree
this run read -45.7 ps setup at SS and -20.7 ps hold at FF, against T28's -47.8 ps and -0.4 ps.
Whether the difference comes from the pipe's new views, from running the chain in one piece, or
from the thread count was not found out.

T31 and T32: the band's feed and the scan links
-----------------------------------------------

T30's hold miss came from the band's clock. Its three buffers at the top of the middle channel
hung on one wire from the strip, 254 um long, and the tree's own buffers stood at the bottom of
it. On the placement estimate their input slewed at 680 ps at SS, and 238 ps of the band's path
was that wire at FF as well as at SS. The wire does not speed up at the fast corner as the
tree's cells do, so the band sat on the mean at SS and 141 ps behind it at FF (509.7 against
368.7 ps on T30's global route), and hold repair loaded the north inputs with delay cells that
then cost setup at SS:

.. code-block:: text

   clkbuf_1_0_2_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)   31.4   256.0   (FF)
   clkbuf_band_0/Y (BUFx12_ASAP7_75t_L)                    238.5   494.5
   clkbuf_leaf_12_clk_buffered_regs/Y (BUFx8_ASAP7_75t_L)   25.3   519.8
   u_intake.u_pf_register.in_ready[1]/CLK                          520.2

The feed now climbs the channel through six repeaters, at most 40 um apart
(``clock_band_repeater_spacing``), and the chain keeps the tap that puts the band nearest the
mean. T31 took it from ``clknet_1_0_1``: -4.3, -2.5 and -2.7 ps against the mean at SS, with 25.7
ps of input slew at the band's buffers.

T31 also showed where most of the top's delay cells go. Of 8,826 delay cells after the tree,
6,796 began a chain into a scan input whose flop hung from another clock leaf than the flop
before it. Only 1,168 of the 12,497 scan links joined flops of one leaf, since the chains are
stitched by location before the tree. T32 regroups the chains by leaf after the tree, as the
pipe does (``scan_regroup``): 10,288 links then join flops of one leaf, and the tree stage needs
2,814 delay cells. T32 ran from T30's placement with the committed settings.

===============================  ===========  ===========  ===========
Stage, figure                    T30          T31          T32
===============================  ===========  ===========  ===========
Tree, setup WNS at SS (ps)       -45.7        -18.0        -23.3
Tree, hold WNS at FF (ps)        -20.7        -20.7        -13.8
Tree, delay cells                8,966        8,826        2,814
Tree, standard cells (um2)       9,892.8      9,881.1      9,267.0
Global route, overflow           0            not run      0
Global route, setup WNS SS (ps)  -48.3        not run      +0.3
Global route, hold WNS FF (ps)   -54.7        not run      +10.0
Global route, cells (um2)        10,284.5     not run      9,620.0
===============================  ===========  ===========  ===========

T32's repair at global route put 1,071 buffers on 929 slew misses and 99 hold buffers. Its
global route after that repair has no overflow either, and it goes on to the detailed route.

Not run
-------

No trial went to a detailed route. The first ten trials' timing rests on the placed pipe's
abstract, whose clock is ideal. Static drop was not measured on these placements; the grid is the
second grid unchanged, which read 1.63% (VDD) and 1.57% (VSS) at sign-off, and its strip pairs and
top pair reach every strip row on a 50.76 um strip as on the 49.14 um strip of its own run. T28's timing is on the global route's
parasitics, not extracted, and its hold repair stopped short of its 10 ps margin (RSZ-0064)
though every endpoint met hold. 59 slew misses against the flow's 250 ps target are left at
global route. A tie cell whose net had 1,900 ps of slew at global route (``_61749_``, 23 loads,
in T20) was not looked into. T28 and T29 start from T15's global placement and were not run from
the floorplan in one piece; the settings before placement are T15's, and T30, which ran them in
one piece, did not repeat T28's timing. The late-leaf climb was not tried again.
