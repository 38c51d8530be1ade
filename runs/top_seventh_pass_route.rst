Top, seventh pass: detailed route with the 66.96 um strip
==========================================================

What ran
--------

``make ibc_top-route`` in the build folder, on commit 9b64ae0's flow (the strip at 22.5%, run
top_seventh_pass_trials): floorplan to global route at eight threads from 18:29 (global route's
figures as in run top_seventh_pass_grt), then ``flow/drt.tcl`` at 14 threads (``route_threads``)
for twelve iterations (``route_end_iteration 11``), from 19:06. A CI trial ran beside it at the
lowest priority from 19:18 to 20:15. The router took 1 hour 32 minutes and peaked at 27.0 GB;
with its extraction and reports the stage ended at 20:41.

Markers after each iteration (each iteration's sweep; 1,005 in the router's own final count), and
each iteration's time, from the router's log, against the fifth pass's route (run
top_fifth_pass_route, section on twelve iterations):

.. code-block:: text

   iteration      0       1       2       3      4      5      6      7      8      9      10     11
   markers        43,803  14,715  13,025  5,056  4,059  3,482  2,869  2,672  2,281  1,921  1,261  940
   minutes        15.7    16.8    8.0     6.4    4.6    4.2    3.3    3.1    4.3    6.0    9.7    9.4

   fifth pass     51,470  20,654  18,229  7,431  5,193  4,321  3,503  3,164  2,822  2,373  1,613  1,128
   minutes        27.1    27.9    13.6    15.9   10.9   10.4   8.7    7.3    7.1    9.5    13.2   16.7

Markers left, by layer and kind, from the router's log:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     27      0     10      0      1      0      2      0
   EOL                 42      0     14      0     23      0      5      0      0      0      0
   Metal Spacing       24      0     80      0     48      0      4      0      1      0     15
   Recheck             48      0     18      0      0      0      0      0      0      0      0
   Short              152      5     36      2     76      0      2      0     30      0     24
   eolKeepOut         132      0     44      0    119      0     18      0      3      0      0

Where they are
--------------

.. image:: ibc_top_seventh_pass.png

The routed database's cells by unit (``flow/image.tcl``, keys in the order of the level's
``image_units``: the intake's per-pipe buffers red, its shared registers green, the trackers
yellow, line order blue): the strip is now 66.96 um tall below the four pipes, with the intake's
buffers along its top and the trackers below them.


Read from the route's marker report: 917 of the 1,005 markers lie between x 230 and 290 um and
y 38 and 72 um, at the top of the strip below pipes 1 and 2 and the channel between them, where
the prefetch bus (pins at x 231 to 314 um on the north edge) and the command bus come down from
M7 over the middle pipes. 229 markers have a supply net as one of their sources (M3 and M4
spacing and M4 shorts, mostly). Standard cells fill 34% of that window (605 um2 of 1,800 um2), so
the markers are the wires that turn down there, not crowded pins. This is the one window that the
global route's demand map of the committed flow still had at or above 100% of its M4 and M6
tracks (run top_seventh_pass_trials); the middle of the strip, where the fifth pass's markers were,
is clean.

Timing on the route's own extraction
------------------------------------

``reports/route.rpt``, against global route's scaled estimate of the same design and against the
fifth pass's route:

.. code-block:: text

                       global route (grt7)   route                          fifth pass's route
   SS setup WNS        +11.6 ps              -24.9 ps (TNS -80.0)           -115.2 ps (TNS -8,503.3)
   SS hold WNS         +10.4 ps              -5.1 ps (TNS -17.9)            +3.2 ps
   FF hold WNS         +10.1 ps              -18.3 ps (TNS -94.5)           -18.1 ps (TNS -115.8)
   slew misses         36 (flow's 250 ps)    1,142                          1,961

- **Setup.** The worst paths leave the pipe 0 prefetch buffer's ``spare_valid`` for its slice 4
  head registers (-24.9 to -0.6 ps, about ten endpoints), then pipe 3's ready into the command
  register's occupancy (-4.0 ps) and a residual lane into pipe 2 (-1.1 ps). The residual lanes,
  T37's and T41's worst, are now above -1.1 ps.
- **Hold.** The worst are a tracker's store into line order 1 (-18.3 ps at FF) and the prefetch
  register's valid and data inputs from their ports (-9.1 to -5.1 ps).

What follows
------------

- The routed repair (``flow/route_repair.tcl``, ``make ibc_top-repair``) started on this route
  at 20:46 (section below).
- The markers' window is where the north buses land. Spreading the prefetch pins wider along the
  north edge, or keeping standard cells out of the landing window, would spread their turns; that
  needs a new global route and is judged there.

Routed repair
-------------

``make ibc_top-repair`` started at 20:46 on this route, at 14 threads for its route:

.. code-block:: text

   routed               slow     setup WNS   -24.9 TNS     -79.9  hold WNS    -5.3 TNS    -19.4
   routed               fast     setup WNS   127.6 TNS       0.0  hold WNS   -18.3 TNS    -99.0
   Vt swaps for setup: 47
   after Vt repair      slow     setup WNS    -1.0 TNS      -1.0  hold WNS    -5.3 TNS    -19.4
   repair: 77 cells added, 2 moved or resized, 47 Vt swaps; wires of 80 changed nets and of
   559 nets in the route's markers taken out
   nets without wires before the route: 716

15 clock-pin buffers (the worst pin at 155.0 ps at TT against the stage's 50 ps, on pipe 3's
command buffer head) and 62 delay cells went in. The hold figures after the changes are read
with the new nets unrouted (run top_repair_hold_trace), so they are not listed here.

Its route ran in sessions of its own (``flow/incremental_route.tcl``), each from the saved
database. All three stopped 21 s to 79 s into the router's third iteration on a scan-enable pin
of a prefetch-buffer register without an access point (DRT-1231), each on another register:

.. code-block:: text

   attempt  markers after iteration 0, 1   minutes for 0, 1   stopped on (SDFHx1 at x, y um)
   1        14,064  4,147                  12.3  11.6         u_intake.g_pipe[2].u_pf_buffer.g_slice[0].spare_part[89]/SE (243.3, 55.4)
   2        14,080  4,091                  12.2  12.0         u_intake.g_pipe[3].u_pf_buffer.g_slice[1].head_part[68]/SE (454.8, 46.7)
   3        14,092  4,076                  12.3  13.6         u_intake.g_pipe[3].u_pf_buffer.g_slice[4].head_part[20]/SE (482.7, 45.4)

After each stop the stage took out the wires of that one pin's net and started the route again
from its first iteration; after the third it failed, as it is written to (``make`` error at
22:09), and no repair database was written. The registers lie far apart, two of them far from
the markers' window, so the stops are not confined to the congested window; their cause was not traced. The first two iterations of
each attempt reached about 4,100 markers, against 5,810 in the fifth pass's repair.

What follows, for the repair
----------------------------

- Three restarts of 25 minutes each, one net at a time, do not reach the iterations that clear
  markers. Before the repair's route, the wires of every net on the scan-enable pins of the
  registers next to changed cells and in the markers' nets could be taken out at once, so that the
  router lays them in its first iteration; or the repair's sessions could take out the wires of
  every net of a stopped pin's cell and of its neighbours, as the stage already does around
  changed cells. Neither has run.
- The route with its markers and its extraction are kept in the build folder (``5_5_route.odb``,
  ``5_5_route_violations.odb``) and in a cache folder.
