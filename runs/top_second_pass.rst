Second pass of the top
======================

The top from its floorplan to its GDS on the pipe's hand-off views (``BLOCK_VIEWS=views``, the routed
first-pass pipe of commit d8efcf9) instead of the trial pipe's early views, at commit 9527e65, eight
threads. The floorplan and the pins are those of the first pass. Its changes over the first pass:

- The bus registers' per-pipe ready and valid flops, with the logic that feeds only them, are moved
  beside the bus pins before the placed repair (``flow/port_registers.tcl``).
- Three BUFx12 repeaters on each pipe's clock branch from the port buffer.
- Hold repair after the tree goes on at the resizer's buffer limit and reports what is left.

Placement
---------

.. code-block:: text

   port registers: 16, cells moved: 70 (to 215.7 or 310.7 um, 261.9 um: the north band)
   standard cells 9735.1 um2, free core 35515.0 um2, utilization 27.4%
   worst slack max -758.7   (no timing repair at this stage)
   tns max -9375.3

The worst path runs from ``held_valid`` beside the pins through the intake buffers' next state in the
strip and back to ``in_ready`` beside the pins: the buffer's ``spare_free_next`` depends on the held
beat in the same cycle, so with both flops at the north edge the path crosses the pipe row twice.

Clock tree, with ten delay stages
---------------------------------

With the ten delay stages of the first pass, setup repair ended at -135.0 ps on ``u_pipe2/res_data[105]``
and hold repair stopped at the resizer's buffer limit (RSZ-0060) with 12,731 buffers and -52.6 ps left on
``u_line_order.g_memory[0].write_data_pin[6]/SI``. The clock arrivals at SS after the tree, before
repair (``clock_tree_synthesis`` alone, one session at SS):

.. code-block:: text

   strip registers   658 to 826 ps (mean about 725)
   pipe clock pins   159 to 210 ps
   line memories     793 and 798 ps

In the routed pipe the registers' mean arrival is about 390 ps behind its clock pin at SS (run
signoff_first_pass), so the strip's registers came 125 to 175 ps after the pipes' registers, while both
levels' port budgets count from the registers' mean arrival. The residuals run from the north pins
straight to the pipes' pins, and lost that difference. The tree builder's ``-balance_levels`` option,
tried against the gated branches' spread, is obsolete in this OpenROAD (CTS-0132) and changed nothing.

Clock tree, with five delay stages
----------------------------------

.. code-block:: text

   standard cells 11155.2 um2, free core 35515.0 um2, utilization 31.4%
   slow     setup WNS  -202.2  TNS    -3888.6  hold WNS   -32.4  hold TNS   -345.8
   fast     setup WNS   -97.4  TNS     -647.8  hold WNS   -50.1  hold TNS  -3388.7
   hold repair: 13,281 buffers, stopped at the buffer limit (RSZ-0060), -50.4 ps left

Setup is worst from ``pf_data[529]`` into ``in_ready[1]`` (-202.2 ps), with 490 ps in four wire and
repair buffers between the pin at 310.4 um and the flop, which was meant to stand beside it: the north
band, 4.32 um high, also holds the north ports' buffers, and where the flop and its logic came to
stand after legalization was not read. Hold is worst on scan links between the strip's registers
(``u_line_order`` scan inputs), whose clock arrivals spread over 168 ps at SS.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1345270        476715           35.44%             4 /  0 / 430
   M4             1324615        542015           40.92%             5 /  0 / 476
   M6             1424268        391026           27.45%             3 /  0 / 933
   Total         10765875       2914107           27.07%            13 /  1 / 1842

   slow     setup WNS  -320.3  TNS    -9688.2  hold WNS  -113.3  hold TNS   -8596.0
   fast     setup WNS  -209.2  TNS    -1427.9  hold WNS  -156.3  hold TNS  -79078.3

Overflow fell from 4,295 to 1,842. The timing here is on placement parasitics after the route. The worst
setup path runs from ``in_ready[3]``, clocked at 888.7 ps beside the pins (the strip's mean is about
635 ps), through the inverter after its QN output, which stayed in the strip, back to ``cmd_ready[3]``
at the north pins.

Detailed route and GDS
----------------------

One router iteration (0) took 36 minutes and ended with 151,394 markers (198,590 in the first pass),
most of them M2 to M4 shorts and end-of-line spacing in the strip. The route's extraction, with the
via resistances, read:

.. code-block:: text

   slow     setup WNS   -76.4  TNS     -653.3  hold WNS   -72.3  hold TNS -59496.9
   fast     setup WNS   187.3  TNS        0.0  hold WNS   -64.0  hold TNS -136598.6

The repair stage passed the route on unchanged (the top sets none), and the final stage merged the
first-pass pipe's GDS into the top's. The full sign-off run of this GDS is *Full sign-off run of the
top, second pass*.

Placement experiments for the next pass
---------------------------------------

Judged at placement, before timing repair, in a separate build folder on the same views:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed setup WNS (SS, no repair)
   * - this run: ready and valid flops at the north pins
     - -758.7 ps
   * - and each bus's valid, select bits and readies side by side in the pin order, both buses
       between the middle pipes (the prefetch bus's from 311 to 231 um), and the logic that a
       register drives only toward ports moved with it
     - -580.3 ps
   * - and the flops halfway between their ports and the rest of their logic, in the channel between
       two pipes (``port_register_pull`` 0.5)
     - -252.4 ps

The remaining path runs from the north pins after 470 ps of input delay into the flops in the channel.
Beside the pins or halfway, one of the two paths has to cross the pipe row inside the cycle, because
the ready depends on the buffers' next state, which depends on the beat held in the same cycle.

The last variant was taken on through the tree and the global route (four threads), against this
run's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (commit 9527e65)
     - Variant (commit 4352270)
   * - setup WNS at SS after the tree
     - -202.2 ps
     - -98.7 ps
   * - hold WNS at FF after the tree; hold buffers
     - -50.1 ps; 13,281 (limit)
     - -56.0 ps; 13,132 (limit)
   * - setup WNS at SS after global route (placement parasitics)
     - -320.3 ps
     - -64.8 ps
   * - global route overflow (M6)
     - 1,842 (933)
     - 3,994 (2,124)

The variant's worst setup after global route is the ready outputs at the north pins (-64.8 ps from
``in_ready[0]`` in the channel to ``pf_ready[0]``); its overflow doubles on M6 over the middle pipes,
where both buses' control pins now stand.

