Top, fifth pass: detailed route of T37 (stopped in iteration 14)
================================================================

What ran
--------

The committed flow's global route of the top (trial T37 in run top_fifth_pass_trials, rebuilt
in the build folder at eight threads: no overflow, setup -33.9 ps at SS on the scaled estimate)
was routed in detail with ``flow/drt.tcl`` at 14 threads (``route_threads``), from 05:43, with
the flow of commit ec4a6cb. For its first hours it shared the machine with one- and two-thread
reads (run top_flat_timing_fourth, run top_eco_trial) and, from 08:50, a CI trial at the lowest
priority.

Markers after each iteration, and each iteration's time, from the router's log:

.. code-block:: text

   iteration   0       1       2       3      4      5      6      7      8      9      10     11     12    13
   markers     51,470  20,654  18,229  7,431  5,193  4,321  3,503  3,164  2,822  2,373  1,613  1,128  928   755
   minutes     27.1    27.9    13.6    15.9   10.9   10.4   8.7    7.3    7.1    9.5    13.2   16.7   24.5  28.3

   fourth pass 57,125  19,703  16,974  6,134  4,164  3,084  2,588  2,240  2,022  1,672  1,140  826    650   440
   T35         59,765  25,509  24,130  11,693 9,107  7,581  6,937  6,558  6,142  5,526  4,011  2,804  2,399 2,064

The route starts below the fourth pass (51,470 markers after the first iteration against 57,125)
and runs about 40% above it from iteration 3 on; it is far below T35, which the placement on the
scaled estimate had crowded (run top_fifth_pass). The router peaked at 27.2 GB.

Markers after iteration 13, by layer and kind:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0     23      0      5      0      0      0
   EOL                 23      0     15      0     16      0      0      0      0
   Metal Spacing       19      0     86      0     47      0      0      0      9
   Recheck             34      0     12      0      0      0      0      0      0
   Short              140      8     36      3     68      0      1      7      0
   eolKeepOut          84      0     60      0     91      0      0      0      0

Stopped
-------

The iterations grew longer as the markers thinned: 24.5 and 28.3 minutes for iterations 12 and
13, with few cores busy. Six more at that pace would have ended the route at about 12:30, and
its extraction and reports after that, past the point where the session has to land. The router
writes its database only at its end, so the route was stopped at 09:30, 20% into iteration 14,
with no database written, and the machine went to a trial of the routed repair on the fourth
pass's route, which had never run on the top.

What follows
------------

- The top's detailed route does not fit a session together with the stages after it at twenty
  iterations. From iteration 11 on, each iteration took longer than the one before and removed
  fewer markers (1,128, 928, 755), and in the fourth pass the last six iterations took 440
  markers to 194. The routed repair takes the nets in the route's markers out and lays them
  again from the rest of the route (2,458 markers to none on the pipe, run
  pipe_fourth_pass_repair).
- Iterations 0 to 11 took 168 minutes here.
