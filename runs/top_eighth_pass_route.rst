Top, eighth pass: detailed route on the fifth-pass pipe
=====================================================

What ran
--------

``make ibc_top-route`` in the build folder, on the flow and RTL of commit 4f17548 (the eighth
pass of commit c319bca: lanes spaced on M7, the shared buses' data pins over all four pipes, a
tie cell for each tied input), with the signed-off fifth-pass pipe's final views (run
signoff_pipe_fifth_pass), each corner's view written in a session of its own.

- Floorplan to global route (``make ibc_top-grt``, eight threads), in the session of 29 December
  from 07:34 to 09:18: run top_eighth_pass_grt.
- Detailed route (``flow/drt.tcl``) at 14 threads (``route_threads``) for twelve iterations
  (``route_end_iteration 11``), from 18:21 to 22:01, with its extraction and reports. A clean-clone
  CI trial of commit 4f17548 ran beside it at the lowest priority from 18:23 and passed
  (``ci: 5 passed, 0 failed``). The router peaked at 27.1 GB.

Global route (run top_eighth_pass_grt)
--------------------------------------

``reports/grt.rpt`` and the global router's log:

.. code-block:: text

   overflow                0 on every layer (M2 30.6% to M7 27.1% of resources used)
   wirelength              2,037,841 um, 58,751 nets
   SS setup / hold         +6.2 ps / +12.7 ps
   FF setup / hold         +202.5 ps / +10.0 ps
   slew misses             5 (flow's 250 ps)
   instances               68,191; standard cells 9,866.3 um2, 19.8% of the free core

These match trial T53 (+8.9 ps setup at SS, +10.0 ps hold at FF, no overflow) to within the
difference between the placed pipe's clock-tree abstract that T53 used and the routed pipe's
views.

Detailed route
--------------

Markers after each iteration and each iteration's time, from the router's log, against the seventh
pass's route (run top_seventh_pass_route, on the old machine, whose iterations ran about 2.3 times
faster):

.. code-block:: text

   iteration      0       1       2       3      4      5      6      7      8      9      10     11
   markers        57,444  16,010  13,100  1,851  773    578    518    487    417    369    339    75
   minutes        54.5    66.2    29.0    18.0   8.4    6.2    6.4    3.6    5.3    6.4    9.0    2.3

   seventh pass   43,803  14,715  13,025  5,056  4,059  3,482  2,869  2,672  2,281  1,921  1,261  940

The route ends with 75 markers (1,005 in the seventh pass), on 11 nets: 41 shorts, 33 metal
spacing and 1 cut spacing (V6), from ``reports/drt_violations.rpt``:

.. code-block:: text

   net        markers  where (x, y um)             layers
   net28988   21       447, 139 to 263 (pipe 3)    M6 shorts to VSS and the pipe's obstruction, M7
   net28975   18       444 to 446, 109 (pipe 3)    M6, M7
   net29749   16       204, 103 (pipe 1)           M7
   net28205   11       103, 108 (pipe 0)           M6, M7, V6 cut spacing to VDD
   net28984   7        447, 139 to 251 (pipe 3)    M7 short to net28988
   net28847   4        426, 223 (pipe 2)           M7
   five more  1 or 2   pipes 1 and 2, the strip    M3, M6, M7

72 of the markers lie over the pipes, where a net running on M7 steps down to M6 among a pipe's
M6 supply bars (the M6 shorts over pipe 3 repeat at 24 um in y); one is at a pipe's south edge,
one in the strip and one in the band north of the pipes. The window below the middle
pipes, which held 917 of the seventh pass's 1,005 markers, holds none. The routed repair takes out
the wires of these 11 nets and lays them again.

.. image:: ibc_top_eighth_pass.png

The route's database by unit (``flow/image.tcl``, ``CHECKPOINT=5_5_route``, keys in the order of
the level's ``image_units``: the intake's per-pipe buffers red, its shared registers green, the
trackers yellow, line order blue).

Timing on the route's own extraction
------------------------------------

``reports/route.rpt``:

.. code-block:: text

                       global route        route                       seventh pass's route
   SS setup WNS        +6.2 ps             -86.6 ps (TNS -5,535.0)     -24.9 ps (TNS -80.0)
   SS hold WNS         +12.7 ps            -10.6 ps (TNS -10.6)        -5.1 ps
   FF hold WNS         +10.0 ps            -6.4 ps (TNS -15.6)         -18.3 ps
   slew misses         5                   605                         1,142
   wirelength          2,037,841 um (GR)   1,945,541 um, 1,021,750 vias

172 endpoints fail setup at SS. 161 of them are launched by one register, pipe 0's prefetch
buffer's ``spare_valid``, the select of its 535 head registers' input multiplexers
(``head_part <= spare_valid ? spare_part : in_data``), reached through a chain of ten buffers;
the worst is -86.6 ps into slice 4's head register bit 16. One is launched by pipe 1's
``spare_valid``, and the other ten are input ports into the command and prefetch registers and
residual lanes into pipe 2, each within a few picoseconds. The same register was the seventh
pass's worst (-24.9 ps).

Read on the route's database and extraction at SS in a session of our own (not committed):

.. code-block:: text

   register                       clock arrival   D slack     Q slack     at (x, y um)
   pipe 0 spare_valid             752.4 ps        +197.8 ps   -86.6 ps    69.7, 45.1
   pipe 1 spare_valid             690.5 ps        +271.9 ps   -32.1 ps    213.1, 39.7
   pipe 2 spare_valid             670.9 ps        +392.6 ps   +175.0 ps   267.0, 38.6
   pipe 3 spare_valid             681.7 ps        +307.7 ps   +19.2 ps    309.5, 39.4

   pipe 0 head registers' clock arrival: 664.1 to 689.3 ps (535 pins, behind their clock gate)

Pipe 0's ``spare_valid`` is clocked 63 to 88 ps after the head registers that it feeds, and its
own input has 197.8 ps to spare. Its leaf (``clkbuf_leaf_10_clk_buffered_regs``) reaches its
output at 750.9 ps, and the register tree's other leaves within 40 um at 701.6 to 762.3 ps. The
tree's other branch (``clk_buffered``), whose three leaves there drive clock gates and one buffer
each, reaches them at 484.7 to 549.0 ps, too early by itself for the register's input.

Routed repair, started and ended
--------------------------------

``make ibc_top-repair`` started at 22:11 on this route. Its Vt step and its changes, from its log:

.. code-block:: text

   routed               slow     setup WNS   -86.6 TNS   -5535.0  hold WNS   -10.6 TNS    -10.6
   routed               fast     setup WNS   135.6 TNS       0.0  hold WNS    -6.4 TNS    -15.6
   Vt swaps for setup: 352
   after Vt repair      slow     setup WNS   -81.8 TNS   -3735.8  hold WNS   -10.6 TNS    -10.6
   repair: 64 cells added, 2 moved or resized, 305 Vt swaps; wires of 65 changed nets and of
   11 nets in the route's markers taken out
   nets without wires before the route: 140
   wires of 15416 nets taken out

The path from pipe 0's ``spare_valid`` is mostly SLVT already, so Vt swaps gain 4.8 ps on it, and
the stage has no step that could take the rest: it would end at about -81.8 ps whatever its route
does. Its route was left to run its first iteration, for the count of markers after taking out
the wires of the 15,416 nets that the route had joined on a pin's M2 shape away from its access
points, and was then ended by hand at 23:34, before the session's landing. No repair database
was written. That first iteration took 57 min 50 s and left 65,288 markers (the seventh pass's
repair: 55,723), with the router at 22.3 GB after it and a peak of 27.2 GB.

Trial T54: a launch-skew step, not yet in a stage
-------------------------------------------------

``flow/launch_skew.tcl`` (no make target runs it) gives a register whose launched paths miss
setup a clock buffer of its own, driven from an earlier buffer of the same ungated tree within
30 um, and keeps the try with the best of launched setup slack less 6 ps, input slack less 20 ps
and launched hold slack less 4 ps. Its procedures were run on this route's database and
extraction, all three corners, in a session of our own (not committed):

.. code-block:: text

   try                               chosen source (lead)             pipe 0 score     SS setup WNS / TNS     FF hold WNS
   routed                            -                                -92.6 ps         -86.6 / -5,535.0 ps    -6.4 ps
   unguarded                         a line memory's clock feed       -31.1 ps         -30.0 / -71.5 ps       -27.1 ps
                                     net (114.8 ps), BUFx4
   guarded (no corner's worst        clknet_leaf_121 (29.0 ps),       -80.5 ps         -74.5 / -3,795.0 ps    -6.4 ps
   setup or hold made worse)         BUFx3

Unguarded, the best try hung the register on a branch that clocks a line memory, and hold at FF
fell to -27.1 ps elsewhere; part of that may be the timer's, since a net that gains a pin loses
its extracted parasitics until it is routed again, which was not checked. Guarded, no source
early enough was left. Pipe 1's register found no try better than no change, among 22 sources.
The step therefore needs sources chosen among the register tree's own branches (a buffer added
at a branch point, not at a leaf), or a check of each try on estimated parasitics of the changed
nets, before it can go into the stage.

What follows
------------

- The miss is one register's clock arriving late against the registers it feeds, with slack to
  spare at its own input. No leaf of the register tree nearby is early enough, so the routed
  repair needs a step that gives such a register a clock buffer of its own, driven from an
  earlier point of the same ungated clock and sized for an arrival about 100 ps earlier, checked
  against the slack at its input and the hold at its outputs, much as the late kit update's ECO
  moves a port register's clock pin (``flow/eco_port_skew.tcl``). With pipe 0's register 100 ps
  earlier, its worst path would be near +13 ps and its input near +98 ps on this extraction;
  that has not run.
- The repair's route of the 15,416 released nets began at 65,288 markers, more than the seventh
  pass's; whether the release is still needed on a route with 75 markers can be judged by a
  repair without it, which has not run.
