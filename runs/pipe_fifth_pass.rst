Pipe, fifth pass: the layout of the chroma pass and scoreboard mend
==================================================================

Commit 6d82545 changes the pipe's walk and gather plan, so the signed-off layout (runs
pipe_fourth_pass_repair and signoff_pipe_repair) no longer matches the RTL and the pipe is laid out
again from synthesis with the flow as it stands (``make ibc_pipe-views``, flow unchanged since
pipe_rebuild). The run started at 21:38 on an empty build folder.

The RTL change
--------------

Two faults were found in the pipe. A 4:2:0 reference aligned to 8 luma samples with even vector
components needs one word in each chroma bank, but the walk counted chroma words from the word that
holds the 5x5 block's origin (rx - 1), which then holds only the unused margin column. Every such pair
took a second read pass and a later lane slot. The walk now counts passes from the first word used
and reads it in pass 0 into the second window data register of the chroma banks, whose slot the plan
now selects apart from the luma banks' slot.

The scoreboard kept only the producing pair's luma slot and tested chroma footprints in the reader's
own format. After a chroma-format change a flagged read could therefore overtake the previous
picture's pending writes. Each entry now keeps its pair's format, and a reader waits on any entry of
the other format until the pair is within two cycles of P8, where forwarding serves it.

New tests (commit d1b541b) were written from the specification and run on the RTL before and after.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit ec13f00
     - Commit e38e794
   * - ``chroma420`` run, cases ``format_read_444`` and ``format_read_420``, both levels
     - ``BENCH FAIL sample mismatch ... pic 2 ctu (0,0) unit (0,0) ... first wrong byte 40 (Cr)
       expected bc got 17``
     - pass
   * - ``lanes16_latency`` (``make bench-lanes16``)
     - ``command to samples takes up to 10 cycles into an idle pipe and 13 right behind, over 12``
     - pass, 9 and 11 cycles
   * - ``lanes16_format`` (``make bench-lanes16``)
     - ``first wrong byte 32 (Cr) expected 3c got 4a``
     - pass

With the new tests the sign-off command's bench, coverage and mutant checks pass at both levels
(``--only lock,design,bench,mutants,coverage``, two jobs): top 26 of 30 mutants and 16 of 20 on
control, lines 99.75%, branches 99.28%; pipe 28 of 30 and 14 of 20, lines and branches 100%. The
16-lane tests run outside the sign-off command, because its pipe-level mutants swap in a netlist
without the LANES parameter. They add no kill of the scoreboard's surviving mutants.

Layout
------

.. code-block:: text

                                      fourth pass (pipe_fourth_pass)    fifth pass
   synthesis cells (flow)             41,118 (commit 92d1e0b)           40,560
   placed utilization                 47.4%                             47.8% (7,146.1 um2)
   after the tree, SS setup / hold    -0.3 / +11.8 ps                   +17.3 / +11.1 ps
   global route, SS setup / hold      +7.5 / +11.6 ps                   +10.5 / +10.8 ps
   global route, FF hold              +10.0 ps                          +10.0 ps
   global route, cells                7,625.0 um2 51.0%                 7,682.1 um2 51.4%
   route markers by iteration         32,170 8,877 6,985 1,232 339      31,691 8,123 7,054 974 268
                                      176 86 43 27 19                   91 46 41 41 1
   routed, own extraction, SS         setup -2.1 ps                     setup -30.3 ps (TNS -191.1), hold +7.0
   routed, own extraction, FF         hold -1.7 ps                      hold -2.3 ps (TNS -4.5)
   routed, slew misses                -                                 42

On this machine an iteration of the detailed route took about 2.3 times as long as on the one that
ran the fourth pass (45, 61 and 53 minutes for the first three at eight threads, against 19, 26 and
24), with no other load on the cores that would explain it. The route took 4 hours 23 minutes,
peak 19.7 GB. Its worst setup paths start at the plan's slot register ``u_plan.slot[0][4]`` and end
in the rotator's chroma registers (-30.3, -20.9 and -19.8 ps), the class of path that the routed
repair of the fourth pass mended.

Routed repair
-------------

``make ibc_pipe-views`` redid the routed repair, the final stage and the views from the saved route,
at eight threads, from 04:00 (run pipe_fifth_pass_repair). The repair is the fourth pass's
(run pipe_fourth_pass_repair) without a change. Setup needed 140 Vt swaps before the route,
against 56 in the fourth pass, because the worst paths, from the plan's slot register into the
rotator, were 28 ps further off.

.. code-block:: text

   after Vt repair      slow     setup WNS     6.3 TNS       0.0  hold WNS     6.6 TNS      0.0
   after the changes    fast     setup WNS   101.8 TNS       0.0  hold WNS    -1.2 TNS     -1.2
   repair: 23 cells added, 40 moved or resized, 140 Vt swaps; wires of 77 changed nets and of 1 nets in the route's markers taken out
   nets without wires before the route: 101
   routing violations after repair: 0
   repair routed        slow     setup WNS    -3.2 TNS      -7.6  hold WNS     9.9 TNS      0.0
   repair routed        fast     setup WNS    91.8 TNS       0.0  hold WNS    -8.7 TNS    -11.1
   last Vt repair for setup: 55 swaps
   hold Vt swap: place10254 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   hold Vt swap: clkbuf_macro_g_port_5__u_port_u_bank_u_ram BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
   hold Vt swap: delaybuf_23_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL

The repair's route went from 2,384 markers to none in eight iterations (2,384, 1,820, 1,798, 106,
12, 7, 7, 0), in 2 h 30 min, peak 20.7 GB. Its first two iterations took 40 and 41 minutes, 2.5
times the fourth pass's.

After the three hold swaps the repair's own session read setup at -1,116.6 ps at SS. That figure is
the timer's, not the layout's. The timer of the kit-update ECO's session went wrong the same way
after its swaps (run pipe_kit_update_eco), and the final stage, in a fresh session on the
database that the repair wrote, reads:

.. code-block:: text

   final (fresh session)   slow     setup WNS     7.6  TNS        0.0  hold WNS     9.2  hold TNS      0.0
   final (fresh session)   fast     setup WNS    91.5  TNS        0.0  hold WNS     1.6  hold TNS      0.0

The flow's report counts 41 pins over the Liberty's own slew limits. Sign-off judges slew at 320 ps
and passes electrical (below).

.. image:: ibc_pipe_fifth_pass.png

The picture is of the final database, with cells coloured by unit (``flow/image.tcl``).

Sign-off
--------

``signoff run signoff/ibc_pipe.toml -j 6 --record`` on the final database, from 07:34 (run
signoff_pipe_fifth_pass), with the pipe's pending rows taken out beforehand:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 637 s
   PASS  electrical   13 of 13 items passed, 634 s
   PASS  ir           2 of 2 items passed, 2007 s
   PASS  clocks       10 of 10 items passed, 2450 s
   PASS  mutants      2 of 2 items passed, 2546 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (signoff_pipe_repair)
     - Fifth pass (signoff_pipe_fifth_pass)
   * - Setup at SS
     - +7.0 ps
     - +7.6 ps (plan queue into the filter's luma register)
   * - Hold at FF
     - +1.1 ps
     - +1.6 ps
   * - Static drop, VDD and VSS (limit 0.6%)
     - 0.53%, 0.56%
     - 0.53%, 0.56%
   * - Clock-pin slew at TT (limit 60 ps)
     - 33.8 ps
     - 45.7 ps
   * - Port-register skew at SS (limit 47.15 ps)
     - 46.99 ps
     - 35.6 ps
   * - Worst slew at SS (limit 320 ps)
     -
     - 266.4 ps
   * - Cell area, wire length
     - 7,524 um2
     - 7,580 um2, 488,636 um
   * - Power at TT, workload
     -
     - 77.0 mW (60.1 mW in the banks)

The record ``runs/signoff.csv`` now holds this run for ``ibc_pipe``.

Not done
--------

The late kit update's ECO has not run on this layout: at about 2.3 times the fourth pass's route
times it needs about three hours, more than was left before landing. The top has been taken to
global route on this pipe's views and has not been routed.
