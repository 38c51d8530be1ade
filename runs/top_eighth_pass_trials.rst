Top, eighth pass: lanes spaced on M7 and the shared buses spread over the row (T51)
===================================================================================

Why
---

The probe sign-off of the seventh pass's route (run signoff_top_seventh_route) counted 205 pins
over the 320 ps slew limit at SS. We read the drivers and wires of the nets behind the flow's own
974 worst nets on the route's extraction (``5_5_route.spef``, slow corner, 1,142 pins over 250 ps):

.. code-block:: text

   driver                        nets   note
   BUFx12f (input port buffers)  794    north port to a register in the strip or a pipe's pin
   BUFx16f                       122
   SDFHx1 to SDFHx3              17
   TIELOx1                       1      28 pins, 1,968 ps at the far end
   other buffers and gates       40

   net        driver     load   M7 um  other um  slew ps  end
   net27077   BUFx12f    72.3   258    22        567.0    u_pf_register.held_data[288] D
   net28423   BUFx12f    73.1   226    45        520.3    u_pipe0/res_data[361]
   net27498   BUFx12f    71.7   224    42        501.7    u_pipe2/res_data[220]
   _35075_    TIELOx1    186.7  1      660       1,968.3  28 tied inputs across the die

A lane is a BUFx12f in the north band, about 230 um of M7 over a pipe and a few microns below. A
stronger driver cannot help: the slew is the wire's. In the extraction rules, an M7 wire at
the minimum spacing (0.032 um) couples about 0.105 fF/um to each neighbour and has 0.028 fF/um of
fringe. One free track between lanes (0.096 um) leaves 0.024 fF/um to each neighbour and 0.058
fF/um of fringe. Over 230 um that takes a lane from about 55 fF of wire to about 24 fF.

Synthesis leaves one tie cell for the level (``hilomap -singleton``), and the flow never split
it, so the top's single TIELOx1 drove both line memories' five unused write-data bits, 17 port
buffers of constant outputs and a register's D pin, 660 um of wire.

Trial T49 (run top_seventh_pass_repair_second) kept every other M7 track free over the pipes and
found no overflow, but with all the command and prefetch pins over the two middle pipes the
router took a tenth of M7's demand down the channels (91% of the middle channel's M7 tracks).

Changes
-------

- Floorplan: each pipe carries its own residual lane and a quarter of the command and prefetch
  buses' data bits on the north edge. The buses' control bits (valid, pipe select, readies) stay
  together at the east end of pipe 1. The architecture fixes the north edge for these buses and
  residual lane k over pipe k, and both still hold.
- Global route: routing obstructions one wire wide on every other M7 track over each pipe (3,444
  of them), kept in the database for the detailed router too.
- Placement: ``repair_tie_fanout`` for TIELOx1 and TIEHIx1 (28 and 7 new tie cells).
- Global route may take twenty extra iterations instead of five.

Results at global route
-----------------------

Trial T51 ran the stages from floorplan to global route in a scratch folder, at one thread
beside the seventh pass's routed repair (05:03 to 05:34, and global route again 05:50 to 06:16).
With five extra iterations, global route ended with one overflow: a prefetch lane that jogs on M6
into the east edge of pipe 1, where the pipe's M6 rows leave no capacity. The repair at global
route does not run on a route with overflow. With twenty allowed, the seventh extra iteration
cleared it.

.. code-block:: text

                                  seventh pass (committed)   T51
   placed: setup SS / slew misses +29.8 ps / 31              +89.4 ps / 9
   placed: wirelength             1,745,635 um               1,620,617 um
   after the tree: setup SS       -11.3 ps                   -0.5 ps
   after the tree: slew misses    123                        2
   global route: overflow         0                          0
   global route: setup SS         +11.6 ps                   +5.8 ps
   global route: hold FF          +10.1 ps                   +10.0 ps
   global route: slew misses      36                         0
   standard cells                 9,695.0 um2                9,725.3 um2

   guides' mean share of tracks (scripts/track_demand.py), x in um, y 69 to 286 um
   M7 over pipes 0 to 3           19%, 32%, 25%, 19%         18%, 19%, 19%, 19%
   M7 in channels 0-1, 1-2, 2-3   19%, 44%, 25%              9%, 13%, 4%
   M5 in channels 0-1, 1-2, 2-3   2%, 21%, 7%                19%, 28%, 17%

   strip below the middle pipes (x 200 to 330, y 40 to 68)
   M4 / M6 / M7 mean              83% / 73% / 21%            81% / 73% / 9%

Over the pipes the share counts all tracks, half of which T51 closes. The worst setup paths at
global route are now the prefetch valid into its per-pipe valid registers beside the pins (+5.8
and +9.2 ps); in the seventh pass they were residual lanes into pipe 2 (+19.8 ps).

What this does not show
-----------------------

Global route's estimate has no coupling, so the lanes' slew can be judged only on a routed
extraction. Whether the strip's middle routes with fewer markers, now that the buses come down
along the whole row and not only below the middle pipes, shows only at detailed route.

Trial T53: the eighth pass on the fifth-pass pipe
-------------------------------------------------

T53 repeats trial T52b (run pipe_rebuild) on the pipe of commit 6d82545 (run pipe_fifth_pass): its abstract was written from
that pipe's global-route database with its clock tree (``DATABASE=build/ibc_pipe/5_4_grt.odb``,
``flow/abstract.tcl`` once per corner), and the top ran floorplan to global route in a scratch
folder at six threads (``make BLOCK_VIEWS=abstract ibc_top-grt``), beside the pipe's detailed route.

.. code-block:: text

                                  T52b (rebuilt fourth pass)  T53 (fifth pass)
   placed: setup SS / hold        +85.3 ps / -               +93.8 ps / -37.6 ps (ideal)
   after the tree: SS setup/hold  -                          +0.6 / +10.2 ps, 2 slew misses
   global route: overflow         0                          0
   global route: setup SS         +8.9 ps                    +8.9 ps
   global route: hold FF          +10.0 ps                   +10.0 ps
   global route: slew misses      0                          0
   instances                      67,101                     67,626
   wirelength                     1,801,976 um               1,780,393 um

The new pipe changes nothing that the top's floorplan relies on. T53 was not routed in detail,
because the pipe's route and the top's together need more memory than the machine has.

Trial T55: the launch skew stage's procedures on the eighth pass's route
------------------------------------------------------------------------

T55 ran the procedures of ``flow/launch_skew.tcl``, as the launch skew stage now runs them, on the
route's database and extraction (run top_eighth_pass_route) in a session of our own at three
corners and one thread, without routing the result. The new buffers and nets are timed without
parasitics. Trial T54 had drawn sources from the buffers named ``clkbuf*`` alone and refused every
try that took any corner's worst hold lower; T55 takes every buffer of the ungated ``clk`` tree
within 40 um that feeds no memory or pipe clock pin, and refuses a try only for hold misses that a
delay cell cannot mend, since their setup slack cannot pay for it.

.. code-block:: text

   register (prefetch spare_valid)  source net                      buffer  clock at SS      launched / input setup
   pipe 0                           clknet_leaf_51_clk_buffered     BUFx4   750.4 -> 615.3   -86.6 -> +90.7 / +197.8 -> +40.7 ps
   pipe 1                           clknet_2_0_0_clk_buffered_regs  BUFx3   688.8 -> 544.1   -32.1 -> +120.9 / +271.9 -> +141.2 ps

                         setup SS    hold SS    hold FF
   route                 -86.6       -10.6      -6.4
   after launch skew     -17.9       -85.7      -79.6
   after 62 delay cells  -17.9       +5.1       +4.2

The hold misses after the skew were scan paths from the two registers (``u_config_regs.flag_count[8]``
and ``g_tracker[3].u_tracker.open_row_number[1]`` shift inputs, with over 700 ps of setup), which
one delay cell could not mend, so the stage adds cells in rounds, one more in front of each pin
still short. 45 of the 62 cells mend the route's own misses, which the routed repair works on before
the stage runs. Setup -17.9 ps at SS is left on input ``cmd_data[4]``, which the routed repair's and
the stage's Vt swaps work on.

An earlier form of the stage crashed the tool (signal 11 in ``Path::vertex``) when it read the
path ends of ``find_timing_paths`` with other queries between its reads; the stage now reads every path end
before any other query and finds its registers by their output pins' slack.
