Rhodolite-IBC integration notes
===============================

Rhodolite-IBC is delivered as one hard block, ``ibc_top``, with the four ``ibc_pipe`` partitions
inside it. Each decoder of the chip holds one. The ports, fields, registers and behaviour are specified
in *Rhodolite-IBC interface*, and the design itself in *Rhodolite-IBC plan*. The design is not signed
off (see Sign-off status).

The plan set the outline at about 440 x 245 um. The top of the third pass, the last one taken to a
GDS, is 526.608 x 263.520 um, because the pipes came out wider than planned, the line memories
stand at the two ends of the pipe row instead of along the south edge, and the strip needs height
for the wiring along the row. The outline's goal is at most 155,000 um\ :sup:`2`. The pipe's
outline is now fixed at 110.16 x 218.70 um, and the top's current flow sets a die of 530.064 x
292.140 um (154,853 um\ :sup:`2`) around it, with a 66.96 um strip, whose horizontal tracks the
buses along the row need (runs ``top_seventh_pass_trials`` and ``top_seventh_pass_grt``). Take the
top's outline as provisional until the top is signed off.

Placement and pins
------------------

Commands, residuals and prefetch items enter on the north edge, samples and flags leave on the south
edge, and the AHB port, ``hclk``, ``hresetn`` and the scan ports are on the west edge. ``clk`` and
``rst_n`` are at the centre of the south edge. Residual lane ``k`` enters above pipe ``k`` and sample lane
``k`` leaves below it, so the chip's wiring to each lane should come from the part of the edge above
or below its pipe. The block uses every metal layer up to M9 (signals up to M7, power on M8 and M9), so
no chip signal may be routed over it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns

Both resets (``rst_n`` for the core, ``hresetn`` for the AHB front end) are active low and may be
asserted asynchronously. The block synchronizes their release itself. Every other flop is reset
synchronously, so each clock must run for the minimum length of its reset. After that ``clk`` may
stop while ``rst_n`` stays low. The minimum lengths, and what a reset of one domain alone clears, are
given in the interface (Resets).

After a core reset the registers return to their reset values (PIC_SIZE to 1920x1080), commands and
units in flight are lost, and the window and line memories hold stale data. The next picture must
therefore start at CTU row 0. No port accepts a transfer while the logic behind it is in reset, and an
AHB transfer during a core reset ends with an ERROR response instead of waiting.

Port timing
-----------

Budgets are external delays against the mean clock arrival at the block's port registers, in mode
``func``. The minimum delay is 0 ps on every port. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``cmd_valid``, ``cmd_data``, ``res_valid``, ``res_data``
     - ``clk``
     - input delay 425 ps
   * - ``pf_valid``, ``pf_data``
     - ``clk``
     - input delay 470 ps
   * - ``smp_valid``, ``smp_data``, ``smp_tag``, ``flg_valid``, ``flg_data``
     - ``clk``
     - output delay 375 ps
   * - ``cmd_ready``, ``res_ready``
     - ``clk``
     - output delay 425 ps
   * - ``pf_ready``
     - ``clk``
     - output delay 470 ps
   * - ``smp_ready``, ``flg_ready``
     - ``clk``
     - input delay 375 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns each way

The readies have no figure of their own in the targets, so each takes its interface's figure in the
other direction. They leave registers or go straight to one, so they meet these budgets with room to
spare. Note that the residual lanes are not registered at the block's north pins. They cross the pipe
row and are first registered in the pipe, which the 425 ps budget already allows for.

What the upstream must do
-------------------------

* Offer a command or prefetch item only to the pipe that takes it, and only while that pipe's ready
  (``cmd_ready[ctu_y mod 4]``, ``pf_ready[ctu_y mod 4]``) is high. Choosing among ready pipes round robin
  keeps all four busy. Waiting on a pipe whose ready is low holds up the other three.
* Send exactly one residual beat for every unit on its pipe's lane, with zeros where nothing is coded.
* Send exactly one prefetch item for every unit of a marked PB and every unit of an ``intra`` CU, even
  where the reference turns out to lie inside the window.
* Send each pipe's CUs in decoding order, covering every CTU exactly inside the picture.
* Use one chroma format for all CUs of a picture.
* Write PIC_SIZE only while STATUS reads zero.
* After a core reset, start the next picture at CTU row 0.
* Never lower a valid, or change its data, before the beat has transferred, and never make a valid
  depend on a ready.

The sample lanes are independent, and each delivers its units in order with a tag that names the
unit. The flag records of the four pipes are merged into one stream. Holding ``smp_ready[k]`` low stalls
pipe ``k``, and holding ``flg_ready`` low stalls all four. A stalled row can in turn hold the row below
it through the line-memory order.

Configuration port
------------------

The AHB-Lite port serves 32-bit accesses to the registers in the interface (Configuration registers)
and answers every other access with ERROR. Each transfer crosses into the core clock domain and back,
so ``ahb_hreadyout`` is low for a few ``hclk`` cycles of every transfer at the rated clocks.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 selects mode ``shift`` and enables every clock gate
   * - ``scan_in[64:0]``, ``scan_out[64:0]``
     - 65 chains of at most 800 flops. Pipe ``k`` uses bits ``[12k+11:12k]`` and the top's own logic
       bits ``[64:48]``. Chain 63 holds the ``hclk`` flops

Shift runs at 10 ns on both ``clk`` and ``hclk``, and chain 63 shifts on ``hclk``. Only the modes
``func`` and ``shift`` are timed. The chains are stitched after synthesis, so RTL simulation drives
``scan_out`` low. The netlist view holds the chains. The longest chain is 702 flops in a pipe and 778
in the top's own logic (first full pass of each level).

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block is fed from 16 um pads on M9, each rail on a 50 um grid
and offset by 25 um from the other, and the chip's bump map must match them. Static drop inside the
block is limited to 3% per rail, measured from the pads (2.4% in the top's grid and 0.6% in each pipe).
Drop outside the pads is the chip's own budget. The SRAMs alone draw 4 x 12 x 2.0 + 2 x 3.0 = 102 mW.
The block's total power comes from the sustained workload run and is not measured yet.

Hand-off views
--------------

Both levels are handed off twice, once on the stock kit and once after the late kit
update's ECO on the updated kit. ``make handoff`` collects each set into
``build/handoff/LEVEL/KIT`` (``KIT`` is ``stock`` or ``updated``), and ``make handoff-stock``,
``make handoff-updated`` or ``make handoff-LEVEL-KIT`` collect part of it. Each target first brings
the level's views up to date, which can mean the whole flow or the ECO.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout, with the kit's cells and, in the top, the pipes. The SRAM macros are empty cells
   * - ``LEVEL.lef``
     - Abstract with pins, supply pins and routing blockages
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model at SS (0.63 V, 100 C), TT and FF, each written in a session with its corner
       alone and from the functional SDC without ``set_driving_cell``
   * - ``LEVEL.v``
     - Verilog netlist with scan chains, fill left out
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so the three files hold the same
       extraction, by the stock rules or by the updated ones
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the modes ``func`` and ``shift``
   * - ``LEVEL_eco_changes.txt``
     - On the updated kit only, the instance changes of the ECO
   * - ``MANIFEST.txt``
     - Size, SHA-256 and source of every file

A set is written only whole. The target fails, and removes an older set of that level and kit, when a
file is missing or empty, is older than the database that it comes from, or belongs to another level,
when a Liberty file is of another corner, when the views' SDC still sets a driving cell, or when the
netlist on the updated kit holds a banned cell.

The targets most used are:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make ci``
     - What CI runs: the reference model's tests, the comparison of the top's two sets of bump feed
       points, the sign-off command's lock, design, bench and mutant checks at both levels, the pipe
       through global placement with its floorplan check, and the early sign-off of both levels
   * - ``make model``
     - The Murphi models of the line-memory laps and the window pipeline (needs rumur, outside CI)
   * - ``make flow``
     - Both levels through placement
   * - ``make ibc_pipe-place``
     - The pipe from synthesis through placement
   * - ``make ibc_top-synth``
     - Synthesis of the top, with the pipes as black boxes
   * - ``make kit-update``
     - The updated kit in ``build/kit_update``, checked against the installed one
   * - ``make eco``
     - The ECO of both levels on the updated kit
   * - ``make eco-changes``
     - Each level's ECO instance changes, into ``runs/eco_changes_LEVEL.txt``
   * - ``make handoff``
     - The hand-off views of both levels on both kits

Each stage of a level also has its own target (``-synth``, ``-floorplan``, ``-scan``, ``-pdn``,
``-gplace``, ``-place`` after the level's name).

Sign-off status
---------------

The design is not signed off. No level has passed the sign-off command. Both levels have a GDS whose
detailed route was stopped with markers left: the pipe's third pass (10 router markers) and the top's
third pass, built on the pipe's first pass. The pipe's full sign-off run fails routing, LVS (one short),
slew, static drop on VSS (0.94%), setup at the slow corner (-63.7 ps) and hold at the fast one
(-6.7 ps); its DRC is clean. The top's fails setup (-253.9 ps at SS, over nets that its one-iteration route left
long) and hold (-111.2 ps at FF on the inputs of the registers beside the north pins), routing, DRC,
LVS, slew, clock-pin slew, port-register skew and static drop (VSS 12.07%), and its levels check waits
on the pipe (see the plan's Measured results). Flat timing across both levels fails in the functional
mode and on hold in shift mode. The scan enable is a buffer tree at the top since the third pass,
and shift setup passes; the first-pass pipe inside still has its enable's buffers strung along the
net. Still to come are the finished routes, timing closure and sign-off of both levels on the stock
kit, then the ECO for the late kit update and sign-off on the updated kit.

For the block's clock: the top hangs each pipe's clock pin from the port buffer through three repeaters
and a buffer beside the pin, and its own registers from a chain of delay stages, so that both are
clocked about together. On the third pass's final database the top's registers saw 591 to 802 ps at SS
(mean 677 ps), 439 to 632 ps at TT (mean 506 ps) and 351 to 535 ps at FF (mean 409 ps) after the
``clk`` pin, and each pipe's registers about 390 ps more than its pin (run top_third_pass, the flow's
clock report). The port budgets above count from the mean clock arrival at the top's registers, which
the sign-off run put at 637 ps at SS (run signoff_third_pass). The registers beside the north pins
are clocked about 120 ps after that mean.

The worst CTU meets its limit at the 8 lanes we build only through the scaling by 8/16.
Views delivered before sign-off are provisional.
