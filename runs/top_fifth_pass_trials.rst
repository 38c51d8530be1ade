Top, fifth pass: trials T33 to T35 (line memories' clock, wire estimate, ready ports)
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
2. ``wire_capacitance_scale 1.2`` at the top, as the pipe has 1.14. Every stage's estimate
   reads it, placement's too.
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
global placement (nothing before placement reads the port-register step). All on the signed-off
pipe's views.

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

===================================  ==========  ==========  ==========  ==========
Stage, figure                        T32         T33c        T33         T35
===================================  ==========  ==========  ==========  ==========
Placement, setup WNS SS (ps)         +13.8       (T32's)     -330.5      -91.1
Tree, setup WNS SS (ps)              -23.3       -25.0       -44.1       -9.3
Tree, hold WNS FF (ps)               -13.8       -20.3       +10.0       +10.0
Tree, standard cells (um2)           9,267.0     9,420.6     9,414.3     9,413.3
Global route, overflow               0           0           0           T35_GRT_OVERFLOW
Global route, setup WNS SS (ps)      +0.3        -40.1       -34.7       T35_GRT_SETUP
Global route, hold WNS FF (ps)       +10.0       +10.0       +10.0       T35_GRT_HOLD
Global route, slew misses (250 ps)   65          211         106         T35_GRT_SLEW
Global route, cells (um2)            9,620.0     9,822.3     9,717.0     T35_GRT_CELLS
===================================  ==========  ==========  ==========  ==========

T32's figures rest on the unscaled estimate, the others on the scaled one, so the rows after
the tree do not compare one to one: T32's +0.3 ps became -229.2 ps once routed.

Not run
-------

No trial of this pass went to a detailed route. Static drop was not measured on these
placements. The middle of the strip, where the fourth pass's route markers lie (x 225 to 300 um,
y 10 to 50 um; 104 of the 194 markers touch VDD or VSS on M3 and M4), was not changed: its global
route congestion in T33 reads 77.8% on average over x 200 to 330 um against 53.5% for the whole
strip.
