Top, seventh pass: the routed repair as committed, stopped after fourteen iterations
===================================================================================

The committed repair stage (``make ibc_top-repair``, flow of commit a2d321c) ran on the seventh
pass's route (run top_seventh_pass_route) from 04:51, its route at 14 threads. It made the same
changes as trial T50 (run top_seventh_pass_repair_second), from the same database and code:

.. code-block:: text

   routed               slow     setup WNS   -24.9 TNS     -79.9  hold WNS    -5.3 TNS    -19.4
   routed               fast     setup WNS   127.6 TNS       0.0  hold WNS   -18.3 TNS    -99.0
   routed               slew violations 1142, capacitance violations 0
   Vt swaps for setup: 47
   after Vt repair      slow     setup WNS    -1.0 TNS      -1.0  hold WNS    -5.3 TNS    -19.4
   repair: 77 cells added, 2 moved or resized, 47 Vt swaps; wires of 80 changed nets and of 559 nets in the route's markers taken out
   wires of 15513 nets taken out

The 77 cells are 15 clock-pin buffers and 62 hold delay cells. Its route repeated T50's
markers one for one through the twelve iterations that T50 reached, so the route is repeatable
at 14 threads across sessions.

.. code-block:: text

   iteration   0       1      2      3      4      5      6      7      8      9      10     11     12    13
   markers     55,723  9,369  6,916  3,909  2,968  2,516  2,186  1,886  1,701  1,451  1,005  797    748   673
   minutes     15.7    14.2   4.7    5.4    4.5    3.5    3.4    3.0    4.5    5.6    6.8    9.0    14.2  17.4
   CPU / wall  12.8    12.8   11.8   10.5   8.4    8.4    8.2    8.2    6.2    5.0    3.6    2.8    2.0   1.9

From the eighth iteration on, each took longer and gained less, and the router's threads stood
idle (under two busy cores of fourteen in the last two), as they do when what is left lies in a
few workers' boxes. The router writes its markers only at its end, so their places in this run
were not read; the route's own 1,005 markers lay 917 in the window below the middle pipes where
the prefetch and command buses come down from M7 (run top_seventh_pass_route). At that pace the
remaining five iterations would have taken until about 09:00 and left several hundred markers,
so the run was ended at 06:46 as not converging, 1 hour 55 minutes in. No repair database was
written.

This is the second run to show that the routed repair no longer stops on pins without access
points. What it cannot clear is the congested window itself, which the eighth pass takes on at
its cause by spreading the buses over the row (run top_eighth_pass_trials).
