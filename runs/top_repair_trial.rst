Top: trial of the routed repair on the fourth pass's route
==========================================================

Why
---

The routed repair (``flow/route_repair.tcl``) had run only on the pipe (run
pipe_fourth_pass_repair). With the fifth pass's detailed route stopped (run
top_fifth_pass_route), the machine went to the one routed top there is, the fourth pass's (run
top_fourth_pass: 194 markers after twenty iterations, setup -229.2 ps at SS), to learn what the
stage does and costs at the top's size. It ran in a scratch folder outside the build folder, from
09:30, with the committed flow at 14 threads. Nothing of this trial is a result of the top.

What it did
-----------

.. code-block:: text

   routed               slow     setup WNS  -229.2 TNS  -20200.3  hold WNS     3.7 TNS      0.0
   routed               fast     setup WNS   -92.5 TNS    -215.3  hold WNS   -27.5 TNS  -1268.5
   Vt swaps for setup: 1685
   after Vt repair      slow     setup WNS  -216.5 TNS   -4238.9  hold WNS     3.7 TNS      0.0
   after the changes    slow     setup WNS  -216.5 TNS   -4316.6  hold WNS    -4.7 TNS     -8.2
   after the changes    typical  setup WNS  -137.0 TNS    -417.9  hold WNS   -27.2 TNS   -158.8
   after the changes    fast     setup WNS   -88.8 TNS    -200.7  hold WNS   -44.6 TNS   -453.2
   repair: 164 cells added, 0 moved or resized, 1514 Vt swaps; wires of 164 changed nets and of
   144 nets in the route's markers taken out

- Vt swaps took setup TNS at SS from -20,200 ps to -4,239 ps; the worst path, behind line
  memory 1's late clock (run top_fifth_pass_trials), gained 12.7 ps.
- 46 buffers went in beside clock pins over 50 ps of slew at TT, and 118 delay cells in front of
  hold endpoints. Hold TNS at FF fell from -1,268.5 ps to -453.2 ps, but its worst path went from
  -27.5 ps to -44.6 ps, and TT hold from -7.0 to -27.2 ps. These figures are read before the new
  cells' nets are routed, on global route's estimate for them. The hold worsening was not traced
  in this trial; the clock buffers were placed after the hold endpoints were read, on the same
  tree, so they are one candidate.
- No clock cell stood far enough from a strap to be moved.
- The route was laid again in sessions from the saved database. The first two stopped about
  ten minutes in on a pin without an access point (DRT-1231, on a scan enable and a data pin of
  nets that the repair had not touched); each time the flow took that net's wires out and
  started again, as it does on the pipe.
- The third session's first iteration took 15.7 minutes over the whole top and left 7,041
  markers: the 472 nets without wires went in across the die, and the router then worked them
  down iteration by iteration as in a full route:

  .. code-block:: text

     iteration   0      1      2      3    4    5    6    7    8    9    10
     markers     7,041  1,622  1,348  815  711  599  548  509  467  406  342
     minutes     15.7   15.6   1.8    6.4  4.6  4.0  3.1  3.3  4.0  7.6  7.2

Stopped
-------

The trial was stopped at 11:07, in the repair route's iteration 11 of 19, so that the session
could land; the stage writes its database only at its end, so none was written, and the
extraction and Vt swaps that end the stage did not run. From the start of the stage to that
point took 1 hour 38 minutes, of which about 20 minutes went to the two restarts.

What it shows
-------------

- At the top's size the routed repair's route, from about 300 changed nets and markers, cost
  about 75 minutes for eleven iterations and had not converged (342 markers). Its first two
  iterations, over the whole top, took over 40% of that.
- The hold worsening after the changes needs tracing before the stage runs on the fifth pass.
- Together, the route (twelve iterations, about three hours) and the routed repair do not fit a
  single session; each fits one, and each saves its database, which the next session takes up.
