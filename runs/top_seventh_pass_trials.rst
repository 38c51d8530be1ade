Top, seventh pass: the strip's height, judged at global route (T44 to T46)
=========================================================================

Why
---

The fifth pass's route left 1,159 markers after twelve iterations (run top_fifth_pass_route,
section on twelve iterations), and the routed repair that lays them again did not converge. Read
from the route's marker report, 1,141 of them lie in the strip between x 150 and 330 um, and
1,045 between x 230 and 290 um, below the two middle pipes.

The sixth pass's global route (trial T41 in run top_sixth_pass_trials, rebuilt in the build
folder) had the same placement. Its route was started at 17:22 with ``make ibc_top-route`` at 14
threads and stopped by hand at 17:32, in its first iteration, to give the machine to these
trials: at 50% of that iteration it stood at 46,208 markers, against 36,338 for the fifth pass
at the same point (router logs). No database was written.

Track demand in the strip
-------------------------

``scripts/track_demand.tcl`` writes global route's guides from a database, and
``scripts/track_demand.py`` counts each guide as one track along its length in its layer's
direction and sets that against the tracks of 10 x 5 um bins (pitches from the technology LEF;
power straps are not taken off, so a figure near 100% on M6, which has straps in the strip, is
over what the router has). On the sixth pass's global route, in the strip (y 0 to 51.84 um) and
in its middle third (x 150 to 330 um):

.. code-block:: text

   layer  dir  strip mean %  strip peak %  middle third mean %
   M2     H    50.1          87.8          64.7
   M3     V    38.1          88.9          42.2
   M4     H    53.7          108.7         76.1
   M5     V    12.8          45.9          17.8
   M6     H    50.0          111.4         75.9
   M7     V    10.2          65.8          13.7

The bins at 90% to 110% on M4 and M6 cover x 150 to 330 um from y 15 to 45 um, where the markers
are. The vertical layers are far from full: the strip is short of horizontal tracks where the
intake's buses fan out to the four pipes, and the layers are fixed (M1 to M7 for the top's
signals, M8 and M9 for power, *Rhodolite-IBC requirements*, Floorplan). The strip's height is
what adds horizontal tracks.

Trials
------

Each trial runs the committed flow from the floorplan to global route (``flow/ibc_top/floorplan.tcl``
to ``flow/grt.tcl``, with ``THREADS`` as named) in a scratch worktree, on the build folder's
synthesized netlist and the signed-off pipe's views, with ``strip_utilization`` changed in the
level's settings. The baseline is the sixth pass's global route (0.30).

.. code-block:: text

   trial  strip utilization  threads  strip um  die um           die um2   overflow  SS setup  FF hold  slew  cells um2
   T41    0.30 (baseline)    8        50.76     530.064 x 275.94  146,266   0         +39.2     +10.0    31    9,746.6
   T44    0.25               8        60.48     530.064 x 285.66  151,418   0         +16.3     +10.0    23    10,175.3
   T45    0.22               6        68.58     530.064 x 293.76  155,712   0         +7.5      +10.0    23    9,782.2

Track demand of the middle third, from the strip's bottom to the pipes' bottom edge:

.. code-block:: text

   trial  M2     M3     M4     M5     M6     M7     (mean %)
   T41    64.7   42.2   76.1   17.8   75.9   13.7
   T44    54.6   38.0   65.0   15.1   71.1   15.6
   T45    56.0   38.0   60.2   13.1   45.4   12.2

- **T44 (0.25).** Placement spread the intake wider than in T41: after the tree its setup read
  -143.5 ps at SS (a path from tracker 3 at the east end to the west line-order unit) and the
  repair took the cells to 10,175.3 um2, 429 um2 over T41. M6 stays at 90% to 112% from x 150 to
  380 um and y 30 to 45 um. Rejected.
- **T45 (0.22).** M6 in the middle third falls from 75.9% to 45.4% and M4 from 76.1% to 60.2%;
  the router's own usage reads 15.0% of M6 against 24.0% in T41. The bins above 100% shrink to
  x 220 to 280 um at the strip's top (y 45 to 60 um), where the north buses come down beside the
  middle pipes. Setup at SS is +7.5 ps, on residual lanes into pipe 2 as in T41. Its die,
  155,712 um2, is over the level's outline goal of at most 155,000 um2, so it is not taken as it
  stands.
- T45 ran at six threads, beside T44 at eight; the flow runs its stages at eight.

The strip inside the outline goal (run top_seventh_pass_grt and T46)
--------------------------------------------------------------------

Two strips between T44 and T45 whose dies stay inside 155,000 um2 ran side by side at eight
threads, the flow's count: 0.225 as the committed flow, by ``make ibc_top-route`` in the build
folder, which went on to the route, and 0.23 as trial T46 in a scratch worktree.

.. code-block:: text

   run    strip utilization  strip um  die um            die um2   overflow  SS setup  SS hold  FF hold  slew  cells um2
   grt7   0.225 (committed)  66.96     530.064 x 292.14  154,853   0         +11.6     +10.4    +10.1    36    9,695.0
   T46    0.23               65.34     530.064 x 290.52  153,994   0         +17.9     +18.9    +10.0    23    9,586.7

Track demand of the middle third (mean %), and the 10 x 5 um bins of the whole strip at 95% or
more of their tracks:

.. code-block:: text

   run    M2     M3     M4     M5     M6     M7     bins at 95% or more: M4  M6
   T41    64.7   42.2   76.1   17.8   75.9   13.7                        62  33
   T44    54.6   38.0   65.0   15.1   71.1   15.6                        44  76
   T45    56.0   38.0   60.2   13.1   45.4   12.2                        14  18
   grt7   58.0   40.2   60.0   12.9   49.4   12.0                        25  13
   T46    58.4   39.7   58.4   15.5   53.2   12.1                        55  39

At 0.225 the strip has less than half of T41's full bins on M4 and M6, next to T45; T46 at 0.23
reads 6.3 ps more setup but more full bins than T41 on M6 and nearly as many on M4, since its
placement crowded the middle again. The worst paths of both are the residual lanes into pipe 2
and a tracker's read path into the configuration registers, as in T41. The committed flow's
global route is the one routed (run top_seventh_pass_route).

The layer usage of the router's own table (share of each layer's resources):

.. code-block:: text

   run    M2      M3      M4      M5      M6      M7
   T41    33.10%  31.87%  36.82%  14.30%  24.04%  18.77%
   grt7   27.78%  31.22%  27.91%  11.97%  15.43%  16.51%

The landing window (T47)
------------------------

The seventh pass's route left 917 of its 1,005 markers between x 230 and 290 um and y 38 and
72 um (run top_seventh_pass_route), where the prefetch and command buses, whose north pins sat
together between x 216 and 314 um, turn down from M7 into the strip. T47 spreads them: in
``flow/ibc_top/floorplan.tcl`` the shared buses' pins are split in two halves, each merged in
proportion with the residual lane of pipe 1 or pipe 2 over that pipe's width, each list keeping
its own order. It ran from the floorplan to global route at one thread, on the committed flow
otherwise, beside the routed repair.

.. code-block:: text

   run    overflow  SS setup  FF hold  slew  cells um2  window M4  window M6  window M7  full bins M4  M6
   grt7   0         +11.6     +10.1    36    9,695.0    93.3%      86.1%      31.5%      25            13
   T47    0         +7.8      +10.0    30    9,717.1    87.5%      82.7%      14.2%      10            24

(window: mean demand between x 230 and 290 um and y 38 um and the pipes' bottom edge; full bins:
10 x 5 um bins of the whole strip at 95% or more.) The window eases on M4 and M7, but the buses
now run along the top of the strip from x 130 to 310 um on M6, whose rows at y 45 and 55 um read
95% to 113% over that span, so M6 has more full bins than before. T47 moves the congestion
rather than removing it, and is not taken. Its worst path is a sample ready into pipe 2
(+7.8 ps).
