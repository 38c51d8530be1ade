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
118.5 ps. The north band is the farthest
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

Own checks
----------

On the final databases of this top and the first-pass pipe (``make -k own-flat-timing``,
``own-targets-ibc_top``, ``scan-shift-ibc_top`` and ``four-state-ibc_top``, with ``PIPE_DIR``,
``BLOCK_VIEWS`` and ``PIPE_NETLIST`` naming the first-pass pipe):

.. code-block:: text

   flat func slow:  setup WNS -583.6 TNS -205031.9, hold WNS -97.5 TNS -3512.4 (ps): FAIL
   flat func fast:  setup WNS -231.8 TNS -683.5, hold WNS -123.6 TNS -23398.4 (ps): FAIL
   flat shift slow: setup WNS 3012.9 TNS 0.0, hold WNS -98.6 TNS -3522.7 (ps): FAIL
   flat shift fast: setup WNS 4649.9 TNS 0.0, hold WNS -118.9 TNS -23285.8 (ps): FAIL
   FAIL  utilization    strip 43.4% (9209 of 21223 um2), band 28% to 43%
   PASS  scan           chains of 779 778 ... 78 765 flops, limit 800
   PASS  slvt           2.8% (1814 of 64799 cells), limit 35%
   PASS  channels       edge to edge 0.00 6.89 10.80 10.80 10.80 6.89 0.00 um, limit 12.0 um
   scan_shift ibc_top: PASS (300 s), 12,514 scan flops of the top and 8,424 of each pipe on 65 chains
   four_state ibc_top: PASS (60 s)

Shift setup, which missed by 2,692.9 ps in the second pass on the scan enable's strung buffers, now
passes. The scan check first failed here: the chain tracer looked through BUF* cells only and found
33 of 12,514 flops on chains, since hold repair had put delay cells on the scan links. It now looks
through the kit's delay cells too (commit 3ff148a), and the scan shift simulation flushes every chain.
The top's clock arrivals on the final database (flow's clock report, SS): 591.2 to 802.2 ps over
12,438 registers (mean 676.7 ps).

Sign-off
--------

See run record *Sign-off of the top's third pass*.

Not checked
-----------

The pipe inside is the first-pass pipe, not the one built with the scan-enable tree. The route has
one iteration and is far from clean, so every timing figure after the route is on detoured wires.
