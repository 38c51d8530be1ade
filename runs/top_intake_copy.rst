Top placement with the intake's occupancy copies
=================================================

Placement trials of the top after the RTL change of commit c9a8f84, in which each bus register keeps
a copy of its four intake buffers' occupancy and the readies decode that copy instead of the buffers'
next state. Each trial ran the floorplan to placement (``flow/place.tcl``) at four threads on the
routed first-pass pipe's views, in a folder of its own. Figures are the flow's placed report at SS with
ideal clocks, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Bus control registers
     - Setup WNS
     - Setup TNS
     - Slew misses
   * - ``top_intake_copy_place``
     - ready and valid flops beside the pins, copies left to the placer
     - -606.7 ps
     - -6,519.4 ps
     - 439
   * - ``top_intake_copy_place_pull``
     - as above, pulled halfway into the channel (the earlier variant)
     - -268.9 ps
     - -2,718.8 ps
     - 377
   * - ``top_intake_companions_place``
     - copies and their decode moved with the readies
     - -422.8 ps
     - -7,424.4 ps
     - 497
   * - ``top_intake_all_data``
     - every data register beside its pin as well
     - detailed placement failed
     -
     -
   * - ``top_third_pass_place`` (trial)
     - the select bits' data registers beside their pins; buffers on the moved cones removed; wires
       estimated after the moves
     - -35.5 ps
     - -134.7 ps
     - 88

What each trial showed
----------------------

``top_intake_copy_place``: the worst path ran from ``held_valid[3]`` beside the pins through an OR4
in the strip (64 fF, 570 ps of slew) back to ``in_ready[3]``. The flow moves only the logic that
feeds nothing but the listed registers, and the decode of the occupancy copy also feeds the copy's own
flops, so it stayed where global placement had put it, in the strip. The path crossed the pipe row
twice again, now through the copy's logic.

``top_intake_companions_place``: ``flow/port_registers.tcl`` now takes companions, registers that reach
no port but that the port registers decode. The copies went to the pins, but the worst path, from
``pf_data[529]`` to ``in_ready[1]``, still had four buffers of 375 ps between the pin and the decode.
Global placement's repair had buffered the select bit's net toward its data register, which the
placer had drawn to the intake buffers in the strip, and those buffers stayed there. The flow's wires
were also estimated before the moves, so the repair after them did not see the moved nets (439 to 497
slew misses).

``top_intake_all_data``: with every data register of both buses listed, the first attempt passed a
list of instance objects to ``remove_buffers``, which matched no name and removed every buffer of the
design (RSZ-0026, 7,589 buffers; -765.9 ps). With names, the 631 data registers did not fit in the
north band beside the port buffers, and detailed placement failed (DPL-0036 on three copy flops).

``top_third_pass_place``: only the four select bits' data registers join the ready flops; 51 buffers
on the moved cones are removed and the wires estimated afterwards. Worst paths:

.. code-block:: text

   pf_data[517] -> u_intake.u_pf_register.held_data[517]                          -35.5 ps
   pf_data[505] -> u_intake.u_pf_register.held_data[505]                          -16.8 ps
   u_intake.g_pipe[0].u_cmd_buffer...head_part[4] -> u_intake.u_cmd_register.occupancy[0]  -15.5 ps

The first two are data registers that the placer drew toward the strip; the third is the command
buffer's head through the row-start check to the copy, one crossing of the pipe row. This is within
the target of about -47 ps. These settings are committed (commit d28c571) and the top's third pass
starts from them.

Not checked
-----------

The trials are estimates on placement parasitics with ideal clocks, on the first-pass pipe's views.
