Top, fifth pass: trials T33 to T37 (line memories' clock, wire estimate, ready ports)
=====================================================================================

What the fourth pass's route showed
-----------------------------------

Run top_fourth_pass routed T32's global route, and its own extraction read setup -229.2 ps at
SS, hold -27.5 ps at FF and 2,694 slew misses, against +0.3 ps, +10.0 ps and 65 on global
route's estimate. Two causes were read from that database.

**Line memory 1's clock.** Its worst path, read on the route's extraction at SS:

.. code-block:: text

   clkbuf_4_11_0_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)      40.4   599.9
   wire31724/Y (BUFx16f_ASAP7_75t_SL)                           23.6   623.5
   load_slew31723/Y (BUFx16f_ASAP7_75t_SL)                      81.5   705.1
   clkbuf_macro_u_line_ram1_u_macro/Y (BUFx4_ASAP7_75t_L)     144.9   850.0
   u_line_ram1.u_macro/clk                                             852.3
   u_line_ram1.u_macro/rd_out[11]                              239.8  1092.1
   place23651/Y (BUFx3_ASAP7_75t_L)                            253.1  1345.3
   place23649/Y (BUFx5_ASAP7_75t_SL)                           136.2  1481.5
   g_tracker[0].u_tracker.g_line_entry[0].entry[11]/D          187.7  1669.3   (slew 566.3)
   capture clock at that register                                     1527.8 - 943.0 = 584.8
   slack                                                               -229.2

The memory's buffer hung from the net above its nearest leaf, and that net had taken two
repair buffers on a long wire when the tree was built. The memory was clocked about 270 ps after
the registers that take its read data (852.3 against 584.8 ps). It was already 240 ps late on
global route's estimate (806.7 ps), where the read path still fitted. The BUFx4 alone took 141
to 145 ps to drive the memory's clock pin.

**Wire estimate.** Global route's estimate of T32's global route was written as SPEF
(``flow/estimate_spef.tcl``) and set beside the route's extraction, net by net
(``scripts/wire_estimate_check.py``):

.. code-block:: text

   nets: 58809 estimated, 58809 extracted, 55643 compared
    estimate (fF)    nets  C ratio  R ratio
              0-2   35381    0.788    0.746
              2-5    6227    1.130    0.953
             5-10    4006    1.146    0.960
            10-20    5293    1.212    0.990
            20-50    4734    1.270    0.992
               50-       2    0.963    0.876
   total wire capacitance: extracted / estimated = 1.171

Nets over 2 fF extracted 13% to 27% more capacitance than the estimate (medians), and about the
same resistance. The net of the path above is one of them: 41.4 fF and 5.85 kOhm estimated, 54.0
fF and 6.81 kOhm extracted. Wire-dominated slews grow by about the product, so a repair that
stops at the flow's 250 ps target on the estimate leaves many pins over sign-off's 320 ps once
routed. The clock nets compared alone gave a median of 1.06 (1.11 over 5 fF).

Changes
-------

1. The memories' buffers are BUFx12, aimed 40 ps ahead of the registers' mean as in the pipe
   (``clock_macro_offset``), and fed by a chain of repeaters at most 40 um apart
   (``clock_macro_feed_spacing``) from the tree net, on the path to the nearest leaf, that puts
   the memory's clock pin nearest that aim. Every tap is tried on the placement estimate. The
   pipe sets no feed spacing and keeps its climb.
2. ``wire_capacitance_scale 1.2`` at the top, as the pipe has 1.14. In T33 to T36 every stage's
   estimate read it, placement's too; after T37 only the stages from the tree on do.
3. Found in T33 (below): a ready register's port inverter hung from the far end of a chain of
   repair buffers that ran down to the strip and back. The port-register step now takes out
   the buffers that global placement's repair put on those registers' outputs, and gives each
   such register's other readers a buffer of their own beside it
   (``port_register_split_buffer``), so that it drives its port cells directly.

A trial with ``place_density 0.5`` (T34, to spread the strip's middle, where the fourth pass's
194 route markers lie) was stopped after placement: setup -652.2 ps, TNS -70,201.6 ps at SS.

Trials
------

T33 ran changes 1 and 2 from the floorplan. T33c ran them from the tree stage on the fourth
pass's placement, which was made without the scale. T35 ran all three from placement, on T33's
global placement (nothing before placement reads the port-register step). T36 ran T35's global
route again with one more step (below). All on the signed-off pipe's views, at eight threads
(T34 at four).

Memories' clock, after the tree, at SS on the placement estimate:

.. code-block:: text

   T33c  u_line_ram0  650.7 ps, registers' mean 681.1 ps, from clknet_0_clk_buffered_regs, 8 repeaters, input slew 22.0 ps
   T33c  u_line_ram1  658.7 ps, registers' mean 682.2 ps, from clknet_0_clk_buffered_regs, 8 repeaters, input slew 22.4 ps
   T35   u_line_ram0  620.8 ps, registers' mean 661.8 ps, from clknet_0_clk_buffered_regs, 8 repeaters, input slew 22.0 ps
   T35   u_line_ram1  630.8 ps, registers' mean 662.9 ps, from clknet_0_clk_buffered_regs, 8 repeaters, input slew 22.6 ps

T33's worst path at global route was the ready port (-34.7 ps at SS):

.. code-block:: text

   u_intake.u_pf_register.in_ready[0]/QN (SDFHx4_ASAP7_75t_L)    60.9   748.3
   wire36952 .. wire36865 (six BUFx16f, down to the strip and back)     1150.3
   _35207_/Y (INVx4_ASAP7_75t_SL)                                 26.2  1176.5
   pf_ready[0]                                                          1198.2

The register and its inverter stood beside the pin, but the inverter took its input from a
BUFx3 that global placement's repair had put in the strip (``place28550``), and the place
stage's repair buffered that long net both ways. T35's placement took one such buffer out and
split 8 register outputs, and its worst placed path moved from -337.9 ps (the ready port) to
-91.1 ps (an occupancy register).

=================================  ========  ========  ========  ========  ========
Stage, figure                      T32       T33c      T33       T35       T36
=================================  ========  ========  ========  ========  ========
Placement, setup WNS SS (ps)       +13.8     (T32's)   -330.5    -91.1     (T35's)
Tree, setup WNS SS (ps)            -23.3     -25.0     -44.1     -9.3      (T35's)
Tree, hold WNS FF (ps)             -13.8     -20.3     +10.0     +10.0     (T35's)
Tree, delay cells                  2,814     2,754     2,685     2,682     (T35's)
Tree, standard cells (um2)         9,267.0   9,420.6   9,414.3   9,413.3   (T35's)
Global route, overflow             0         0         0         0         0
Global route, setup WNS SS (ps)    +0.3      -40.1     -34.7     -69.2     -96.8
Global route, setup TNS SS (ps)    0.0       -359.2    -97.7     -132.5    -1,071.5
Global route, hold WNS FF (ps)     +10.0     +10.0     +10.0     +10.0     +10.0
Global route, slew over 250 ps     65        211       106       99        76
Global route, cells (um2)          9,620.0   9,822.3   9,717.0   9,730.8   9,751.7
=================================  ========  ========  ========  ========  ========

T32's figures rest on the unscaled estimate, the others on the scaled one, so the rows after
the tree do not compare one to one: T32's +0.3 ps became -229.2 ps once routed. On the scaled
estimate, T35's global route read -163.1 ps at SS before its repair (TNS -37,469.6 ps over 153
endpoints) and -69.2 ps after it.

T35's two worst paths at global route:

- ``u_intake.g_pipe[3].u_cmd_buffer...head_part[6]`` to ``u_pipe3/cmd_valid``, -69.2 ps. The
  setup repair took out 67 buffers, among them the slew repair's buffer on this net, which
  then reached the pipe's pin from an AND2x6 with 599.7 ps of slew (sign-off's limit is 320 ps).
  In T33 the same path kept a BUFx16f and read -18.1 ps.
- ``pf_data[529]`` to ``u_intake.u_pf_register.in_ready[0]``, -43.4 ps, through a 114 ps delay
  cell that hold repair put on the input. The band's registers, placed on the mean at the tree
  stage (+7.6 to +9.4 ps on the placement estimate), read about 55 ps ahead of it on global
  route's estimate: the trunk to the band's tap is 43 ps faster there, while the leaves' mean
  is later.

T36 repeated T35's global route with one more slew repair after the timing repairs. It put 65
buffers on 61 nets, most of them input nets that cross the pipe row to the intake's registers,
and setup fell to -96.8 ps (TNS -1,071.5 ps). The step was taken back out.

T35's global route, made by the settings of commit 9018985, went to the detailed route (run
top_fifth_pass).

T37: placement on the kit's RC
-------------------------------

T35's detailed route (run top_fifth_pass) converged far more slowly than the fourth pass's: 6,142
markers after iteration 8 against 2,022, most of them M2 shorts and end-of-line keep-outs. T35's
cells stood closer together in the middle of the strip than T32's. Standard-cell area per 50 um
of strip at global route (um2):

.. code-block:: text

   x (um)        0     50    100    150    200    250    300    350    400    450    500
   T32 (4th)   502    719    866  1,072    999  1,048    993    748    516    538    340
   T35         437    699    776  1,212  1,105  1,099  1,140    868    720    296     25

Placed on the scaled estimate, the timing-driven placer drew the strip together toward its middle
and left its east end almost empty. The scale now applies from the placed checkpoint on
(``wire_capacitance_scale_from 5_2_place``): global placement and placement read the kit's own RC,
and the tree, global route and everything after read the scaled wires. T37 ran this from global
placement (the floorplan and grid do not read the wire RC), at two threads beside the route. Its
placement reproduced T32's spread and timing (+13.8 ps at SS, 8,481.3 um2 placed), with the
ready ports' eight split outputs of T35.

=================================  ========  ========
Stage, figure                      T35       T37
=================================  ========  ========
Placement, setup WNS SS (ps)       -91.1     +13.8
Tree, setup WNS SS (ps)            -9.3      -10.0
Tree, hold WNS FF (ps)             +10.0     -20.3
Tree, delay cells                  2,682     2,716
Global route, overflow             0         0
Global route, setup WNS SS (ps)    -69.2     -33.9
Global route, setup TNS SS (ps)    -132.5    -374.8
Global route, hold WNS FF (ps)     +10.0     +10.0
Global route, slew over 250 ps     99        176
Global route, delay cells          3,391     3,122
Global route, cells (um2)          9,730.8   9,804.0
Global route, strip middle (%)     77.8      77.3
=================================  ========  ========

T37's worst paths at global route are the pipe's ready into the top's ``res_ready[3]`` port
(-33.9 ps), the residual inputs into pipe 2 (-29.0 to -7.7 ps) and a few tracker paths (-24.7 ps
at most). Its global route is the start of the next detailed route; it was not routed in this
pass.

Not run
-------

No trial of this pass went to a detailed route. Static drop was not measured on these
placements. The middle of the strip, where the fourth pass's route markers lie (x 225 to 300 um,
y 10 to 50 um; 104 of the 194 markers touch VDD or VSS on M3 and M4), was not changed: its global
route congestion in T33 reads 77.8% on average over x 200 to 330 um against 53.5% for the whole
strip.
