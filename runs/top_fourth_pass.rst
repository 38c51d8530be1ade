Fourth pass of the top
======================

The top on the signed-off pipe's views (run ``signoff_pipe_repair``), from T30's floorplan,
placement and settings through the clock tree, global route and detailed route, at eight threads.
The tree and global route are trial T32 (run ``top_fourth_pass_trials``), which the committed
settings now give: the north band's clock fed up the middle channel by six repeaters, and the
scan chains regrouped by clock leaf after the tree. The stages ran one after the other from a
driver script in the build folder, not by ``make``, because ``flow/cts.tcl`` is also an input to
the pipe's frozen stages and ``make`` would have redone the pipe from its tree.

Global route
------------

No overflow on any layer after the tree, nor after the repair at global route (25.3% of the
resources used). The repair put 1,071 buffers on 929 slew misses and 99 hold buffers on the
global route's wires:

.. code-block:: text

   slow     setup WNS     0.3  TNS        0.0  hold WNS    10.8  hold TNS      0.0
   fast     setup WNS   113.0  TNS        0.0  hold WNS    10.0  hold TNS      0.0
   slew violations 65

Standard cells take 9,620.0 um\ :sup:`2` of the 41,269.4 um\ :sup:`2` that the macros leave free
(23.3%), with 2,814 delay cells from the tree stage.

Detailed route
--------------

The router ran its twenty iterations (``route_end_iteration`` 19) without reaching zero. Its
markers after each iteration:

.. code-block:: text

   iteration   0       1       2      3      4      5      6      7      8      9
   markers     57,125  19,703  16,974  6,134  4,164  3,084  2,588  2,240  2,022  1,672

   iteration   10      11      12     13     14     15     16     17     18     19
   markers     1,140   826     650    440    365    366    301    313    241    194

The route took five hours at eight threads (15:53 to 20:53), beside the pipe's ECO at four
threads and, for its last hour and a half, a CI trial. It peaked at 23.8 GB. The 194 markers left
after the last iteration are spread over M2 to M4:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     M6
   CutSpcTbl            0      0      0      3      0      0
   EOL                  5      0      0      0      0      0
   Metal Spacing        2      0     34      0     25      0
   Recheck             28      0      9      0      0      0
   Short               21      2     15      0     28      1
   eolKeepOut          15      0      1      0      5      0

The router's later iterations gained little: 365 after iteration 14, then 366, 301, 313, 241 and
194. The routed repair takes the nets in these markers out and lays them again from the rest of
the route, which took the pipe's 2,458 markers to none (run ``pipe_fourth_pass_repair``).

Timing on the route's extraction
--------------------------------

The route stage's own reports, on the extracted parasitics read at each corner, are far from
global route's:

.. code-block:: text

   slow     setup WNS  -229.2  TNS   -20187.5  hold WNS     3.7  hold TNS      0.0
   fast     setup WNS   -92.5  TNS     -215.3  hold WNS   -27.5  hold TNS  -1268.8
   slew violations 2694

The worst paths start at the line memory ``u_line_ram1``, whose clock pin arrives at 852.3 ps at
SS against 584.8 ps at the tracker registers it feeds, and whose read data then crosses to the
tracker through a BUFx3 with 566 ps of slew at the register. The memory's clock buffer hangs from
the register tree by way of two repair buffers on a long wire, which the placement estimate of the
tree stage already showed (935 ps there). The 2,694 slew misses against 65 at global route say
that the routed wires are heavier than global route's estimate, as on the pipe before its
estimates were scaled (``wire_capacitance_scale``). Neither has been worked on yet, and the
stage stamps of the top's floorplan to placement were renewed by hand, since the settings that
changed are read only from the tree stage on.

What was not run
----------------

The routed repair (``flow/route_repair.tcl``), which lays the markers' nets again and mends
setup, hold and clock-pin slew on the extracted route, the fill and GDS stage, the top's views and
its sign-off run have not run on this route. Flat timing, scan shift, four-state and the targets
were not run on it either.
