Third pass of the top
=====================

The top from its synthesis to its GDS on the RTL of commit c9a8f84 (the intake's readies read a copy
of the buffers' occupancy), with the flow of commit e1d9da5, at eight threads. The pipe inside is the
routed first-pass pipe (its views and GDS, kept from run ``pipe_first_pass``), as in the second pass.
The changes over the second pass:

- The scan enable gets a buffer tree by location at placement (341 buffers for 12,729 sinks) in place
  of the 1,124 buffers that global placement's repair had strung along it.
- The bus registers' ready and valid flops, the occupancy copies with their decode, and the select
  bits' data registers stand at the bus pins, and buffers that global placement put on those cones
  are removed first (run record *Top placement with the intake's occupancy copies*).
- One M6 pair in the band above the pipes, which no strap of the M6 pitch reached.
- Hold repair after the tree may use the kit's delay cells (HB1xp67 to HB4xp67, RVT).

Placement
---------

.. code-block:: text

   port registers: 36, cells moved: 191, buffers removed: 51
   standard cells 9903.5 um2, free core 35515.0 um2, utilization 27.9%
   worst slack max -35.5   (SS, ideal clocks, no timing repair at this stage)
   tns max -134.7
   global route overflow 2,243 after five extra iterations

The placed setup is within the target of about -47 ps, for the first time at the top (the second
pass read -758.7 ps). The worst paths are two prefetch data registers that the placer drew toward the
strip (-35.5 and -16.8 ps) and the command buffer's head through the row-start check to the occupancy
copy (-15.5 ps), each one crossing of the pipe row.

Clock tree
----------

.. code-block:: text

   before repair     setup -128.0 ps, hold -189.0 ps (SS)
   after repair      SS setup -17.1 ps, hold -76.5 ps; FF setup +105.9 ps, hold -118.5 ps
   hold cells        8,167 HB4xp67 (the second pass: 13,281 buffers at the resizer's limit)
   utilization       31.5%

Setup repair stopped at -14.8 ps on a prefetch data register (RSZ-0062). Hold repair stopped with
RSZ-0064 (unable to repair within its margin). The worst hold paths are the inputs of the select
bits' data registers beside the north pins: their clock arrives at 494 ps at FF against the mean
arrival of 318.6 ps that the port budgets count from, so an input with no delay of its own misses by
118.5 ps, and the delay that would mend it is not available to setup. The north band is the farthest
point of the register tree from its root in the strip. A tree that reaches the north band earlier is
open.

Global route
------------

.. code-block:: text

   Layer   Overflow
   M2      309
   M3        5
   M4      348
   M6    2,164
   M7        7
   Total 2,833

   placement parasitics after the route: SS setup -90.8 ps, hold -227.3 ps; FF hold -257.9 ps

The M6 overflow is over the middle pipes, where both buses' control pins stand. Hold reads worse
than after the tree because the route's clock wires to the north band are longer than estimated.

Detailed route and GDS
----------------------

One router iteration (0), as in the second pass: 150,767 markers at its end, 57,744 in the report
that the flow writes. The route's extraction read SS setup -64.4 ps and hold -87.2 ps, FF hold
-75.6 ps, no slew or capacitance misses. The GDS merges the first-pass pipe's GDS.

.. image:: ibc_top_routed.png

Clock network on the final database (flow's clock report, extracted): worst clock-pin slew 242.2 ps
at TT, on an intake buffer's register.

Sign-off
--------

See run record *Sign-off of the top's third pass*.

Not checked
-----------

The pipe inside is the first-pass pipe, not the one built with the scan-enable tree. The route has
one iteration and is far from clean, so every timing figure after the route is on detoured wires.
