Pipe rebuilt from the committed files on a new machine
======================================================

The build folder of every earlier run was lost with its machine, so ``make ibc_pipe-views``
rebuilt the pipe from an empty ``build/`` (flow of commit 4764f1f, which changes no pipe input
since run pipe_fourth_pass_repair), from 07:46 to 11:54. Trial T52b of the top ran beside it in a
scratch folder from 10:10.

.. code-block:: text

                              recorded (runs pipe_fourth_pass, pipe_fourth_pass_repair)   rebuilt
   global route, SS           setup +7.5 ps, hold +11.6 ps                               +7.5, +11.6
   global route, cells        7,625.0 um2, 51.0%                                          7,625.0, 51.0%
   route markers by iteration 32,170 8,877 6,985 1,232 339 176 86 43 27 19               same, each
   repair route, iterations   2,458 1,775 1,753 101 14 9 9 0                             2,453 1,775 1,759 ... 22 22 0
   repair, flow's figures     setup +6.1 ps at SS, hold +1.1 ps at FF                      +6.4 ps, +1.8 ps
   repair route markers left  0                                                           0

Placement, tree, global route and the route stage repeat the recorded run exactly. The routed
repair's route does not: its first iteration left 2,453 markers against 2,458, and it ended on
slightly different wires, with 0 markers and flow slack of +6.4 ps at SS and +1.8 ps at FF against
+6.1 ps and +1.1 ps. The cause of the difference was not read. The rebuilt pipe's sign-off has not
been run, so ``SIGNOFF PASS`` stands on run signoff_pipe_repair, whose database was the recorded
one; the top's levels check will need a new sign-off run of this database.

Trial T52b (the eighth pass of the top on an abstract from this pipe's global-route database, six
threads) reached detailed route; its first iteration left 54,925 markers (the seventh pass's
43,803 at 14 threads), and the kernel ended it for memory at 23.2 GB in its second iteration,
beside the pipe's repair, as its raised out-of-memory score meant. No route figures came of it.
