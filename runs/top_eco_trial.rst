Top: trial of the late kit update's ECO on the fourth pass
=========================================================

Why
---

The late kit update's ECO (``flow/eco.tcl``) had run only on the pipe (run
pipe_kit_update_eco). The top's own ECO starts from the top's signed-off database, which does
not exist yet. To find what breaks at the top before that database is there, the ECO was run on
the fourth pass's routed top (run top_fourth_pass: 194 router markers, no routed repair), beside
the fifth pass's detailed route, in a scratch folder outside the build folder. Nothing of this
trial is a result of the top.

What ran
--------

1. ``flow/finish.tcl`` on the fourth pass's routed database (``5_5_route``, taken as
   ``5_6_repair``), at two threads, low priority: fill, netlist, extraction, GDS. 06:21 to 06:27.
2. ``flow/eco.tcl`` on that final database, with the pipe's updated views
   (``build/ibc_pipe/eco/views``), at two threads, low priority, with ``ECO_IN``, ``ECO_OUT``
   and ``ECO_BLOCK_ROOT`` naming the scratch folders. 06:37 to 07:08.

What it showed
--------------

- The pipe's updated views keep all 1,594 of its pins, as the ECO checks.
- No banned cell stands in the top (0 replaced).
- The updated extraction rules (15% more wire capacitance on M1 to M7) cost the top about
  100 ps of setup at SS on its worst path, three times what they cost the pipe:

  .. code-block:: text

     stock extraction     slow     setup WNS  -229.2 TNS  -19597.0  hold WNS     4.9 TNS      0.0
     stock extraction     fast     setup WNS   -92.5 TNS    -215.3  hold WNS   -27.5 TNS  -1268.5
     stock extraction     slew violations 2702
     updated extraction   slow     setup WNS  -333.3 TNS  -61611.5  hold WNS    -3.5 TNS     -3.5
     updated extraction   fast     setup WNS  -185.2 TNS   -1007.0  hold WNS   -40.9 TNS  -2426.2
     updated extraction   slew violations 4784

- The ECO stopped, as it should, at its port-register step
  (``flow/eco_port_skew.tcl``): 300 of 727 port registers stood outside the window (42.15 ps of
  the mean, the specification's 47.15 ps less 5 ps), from -53.5 ps to +126.8 ps at SS. 77 could
  move to a nearby leaf; 223 had no leaf of their branch within 10 um that served, and the step
  failed with "223 port registers outside the window have no clock net to move to".
- ``flow/finish.tcl`` wrote the GDS in five minutes. Its GDS step reported
  "Macro not found in LEF file: ibc_pipe - creating dummy macro": the stage names the pipe's
  abstract by a path relative to the build folder, and the reader looks for it from the DEF's
  folder. The pipes stand unrotated (orientation N) and their cells are replaced by the pipe's
  own GDS, so the GDS comes out the same; the path should still be made absolute.

What follows
------------

- The fourth pass's port registers are far outside the window, which the ECO cannot mend by
  moving clock pins. The fifth pass taps the band's leaves at -10 ps against the mean at the
  tree stage (run top_fifth_pass_trials), so its routed top is where the window is judged.
- The top needs about 100 ps of setup margin at SS on its long wires before the kit update, or
  more repair in the ECO than Vt swaps, resizing and slew buffers give.
- The ECO's steps up to the port registers work at the top's size: the pin check against the
  block's updated views, the banned-cell swap, the extraction with the updated rules, and the
  port-register session.
