Flat timing of the fourth-pass top with the signed-off pipe (functional mode, FF)
================================================================================

Why
---

A block's hold can read worse inside a flat top than alone, and the pipe signs off with only
1.1 ps of hold at FF (run signoff_pipe_repair). Before the top is signed off, the question was
whether the pipe's own paths keep that slack with the top's clock tree in front of them. The
fourth pass's routed top (run top_fourth_pass) is the only routed top built on the signed-off
pipe's views, so it was read flat.

What ran
--------

- The top's netlist was written from the fourth pass's routed database (``5_5_route``, no
  routed repair, no fill) and read with the route's extraction; the pipe's netlist and
  extraction are those of its signed-off final database.
- ``scripts/flat_timing.tcl`` at FF in the functional mode, one thread. The other three corner
  and mode pairs were not run.
- Two more sessions of the same script, with reports added at its end (not committed): one on
  every endpoint inside a pipe, one on paths that both start and end inside a pipe.

What it showed
--------------

.. code-block:: text

   flat func fast: setup WNS -92.5 TNS -215.3, hold WNS -27.5 TNS -1359.9 (ps): FAIL, 2 problems

- Every run annotated all nets (0 unannotated).
- The worst setup and hold paths are the top's own. The top's route report read the same setup
  and hold WNS (-92.5 ps, -27.5 ps) from the pipe's timing views, with a hold TNS of -1268.8 ps
  against -1359.9 ps flat.
- Paths inside a pipe: worst hold +1.1 ps, at the same write-data pin of one window bank
  (``g_port[5].u_port.u_bank.u_ram/wd_in[40]``) in all four pipes. This is the slack that the pipe
  reads alone, so the top's clock in front of the pipe takes none of it. Worst setup
  inside a pipe at FF: +318.2 ps, on a window bank's address.
- Paths from the top into a pipe: hold down to -6.0 ps, from the intake's buffers into pipe 0's
  queue of prediction data (``u_pipe0/u_pf_queue.g_entry[0].stored[469]``). The fourth pass had
  no routed repair, which mends hold at the top's side of such paths.

What follows
------------

The pipe's hold margin holds in the flat top at FF in the functional mode. The other corner and
mode pairs, and the flat check as a whole, wait on a routed and repaired top.
