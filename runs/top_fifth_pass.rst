Top, fifth pass: detailed route of T35 (stopped in iteration 14)
================================================================

What ran
--------

T35's global route (run top_fifth_pass_trials; settings of commit 9018985: the memories' clocks
fed by repeaters, the wire capacitance scaled 1.2 at every stage, the ready registers driving
their port cells directly) was routed in detail with ``flow/drt.tcl`` at 14 threads
(``route_threads``), from 23:30, alone on the machine but for the T37 trial at two threads and a
CI trial at low priority. The stage goes on by itself to the routed repair, the GDS and the
views.

Markers after each iteration, and each iteration's time, from the router's log:

.. code-block:: text

   iteration   0       1       2       3       4      5      6      7      8      9      10     11     12     13
   markers     59,765  25,509  24,130  11,693  9,107  7,581  6,937  6,558  6,142  5,526  4,011  2,804  2,399  2,064
   minutes     21.8    23.2    12.0    13.4    11.8   12.7   12.3   12.8   8.5    14.1   15.5   21.3   21.9   31.1

   fourth pass 57,125  19,703  16,974  6,134   4,164  3,084  2,588  2,240  2,022  1,672  1,140  826    650    440

Iteration 0 took 21.8 minutes at 14 threads against 29.3 at eight in the fourth pass (12.9 cores
busy on average); from iteration 4 on, 3.8 to 8.7 cores were busy, fewer as the markers
thinned. The router peaked
at 27.4 GB.

What it showed
--------------

The markers fell far more slowly than in the fourth pass, mostly M2 shorts (1,286 of 6,142 after
iteration 8) and end-of-line keep-outs on M2 to M4. T35's cells stand closer together in the
middle of the strip than T32's and leave its east end almost empty (run top_fifth_pass_trials,
T37): the placer had read the scaled wire estimate. The flow now scales the estimate only from
the placed checkpoint on (commit 1ce2c4d), and its global route (T37) is the start of the next
detailed route.

Stopped
-------

The route was stopped at 04:02, 27.8 minutes into iteration 14 (1,807 markers at 90% of it), with
one to two cores busy. Five more iterations at 20 to 30 minutes each could not end before the
session did, and the flow had already moved on to T37. The router writes its database only at
the end, so this run left none: its markers at the end, its timing on its own extraction (which
would show whether the 1.2 scale matches the routed wires), the routed repair, the GDS and the
views were not reached. The route rebuilds from commit 9018985. The committed flow's floorplan to
global route was then run in the build folder at eight threads, the count ``make`` uses, for the
next detailed route (04:02 to 05:03). It gave T37's figures, which ran at two threads: placed
+13.8 ps, global route with no overflow, setup -33.9 ps (TNS -374.8 ps) at SS, hold +10.0 ps at
FF, 176 pins over the 250 ps target, 9,804.0 um2.
